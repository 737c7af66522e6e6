# Jubbah-MIU

Jubbah-MIU is the scratchpad port of one tensor cluster of an AI training
accelerator. It holds 64 KB in sixteen 4 KB sub-banks, spread over four copies
of one hardened slice (`miu_slice`) under a top level (`jubbah_miu`), and moves
up to four 16-byte sectors per cycle between the cluster and the sub-banks. The
cluster sends 2D tensor descriptors; an eight-region table picks fine
XOR-hashed or coarse 4 KB striping, and reads return in tensor order through
four reorder lanes. It is built in ASAP7 at 1.1 GHz (909 ps) with 24 SRAM
macros, full scan, clock gating, MBIST on every macro and an IEEE 1149.1 TAP.

![Top level, routed](doc/images/jubbah_miu_routed.png)

The picture shows the metal (M1 to M9) of the top's GDS that run R08 signed
off, 565.0 x 282.5 um, drawn by `scripts/render_gds.py`: the four slices along
the south edge, the top's band above them with the eight reorder register
files, and the power straps of M7 to M9 over the whole die.
`doc/images/jubbah_miu_placed.png` (R06) and `doc/images/miu_slice_placed.png`
(R01) show the two levels after placement.

**Status: both levels signed off.** `miu_slice` and `jubbah_miu` each give
SIGNOFF PASS in run R09 at commit 9613008 (layout of d3f98b7, RTL of e6a1038),
as they did in R08, and their figures are recorded in `runs/signoff.csv`. RTL
freeze is declared at commit e6a1038 (see below). The figures in this file come
from R08 and R09, which share the layouts.

## RTL freeze and outlines

RTL freeze is declared at commit e6a1038, the last change to the RTL, after
both levels reached GDS and a whole sign-off run each (R05 and R07, then R08)
without a report or test that called for an RTL change. From then on an RTL
change needs a reason from a report, a review or a failing test. The outlines
are fixed as follows.

| Level | Outline | Die area | Basis |
|---|---|---|---|
| `miu_slice` | 128.736 x 128.790 um | 16,580 um2 | synthesized area at 54% utilization, square core |
| `jubbah_miu` | 565.000 x 282.500 um | 159,613 um2 (0.160 mm2) | 2:1, four slices in a row, channels of 10 um |

## Targets and measured results

Figures come from the runs named in the last column; each record in `runs/`
names its commit. Setup is at SS 0.63 V 100 C with 5% OCV and 27 ps
uncertainty, hold at SS and FF with 8 ps.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | R08, R09 |
| Setup slack | >= 0 | +42.8 ps | +61.9 ps | R08 sign-off |
| Hold slack | >= 0 | +3.1 ps | +7.9 ps | R08 sign-off |
| Flat timing across both levels, all corners and modes | >= 0 | | setup +55.2 ps, hold +5.6 ps | project flat timing on R08 |
| Clock skew across the hierarchy | 100 ps | 26.3 ps (slice alone) | 56.8 ps SS, 36.5 ps FF | project flat timing on R08 |
| Static IR drop at 1.25x virus power | 3% per rail (0.5% slice, 2.5% top) | 0.256% | 1.69% VDD, 1.74% VSS | project IR maps on R08 |
| Top current balance | within 2% | | 168.4 mA = 4 x 26.8 + 37.5 + 23.6 mA | project check on R08 |
| SLVT share of cells | 35% | 0.27% | 9.55% (4.06% over the design) | project check on R08 |
| Partition utilization | 54% | 55.8% placed, 59.2% final | | R03 |
| Channels | <= 12 um | | 10 um | R04 |
| Routing layers | slice M6, top M7, M8 and M9 power | M6 | M7, M8 and M9 power | sign-off routing, R08 |
| Unit-stride throughput | >= 85% | | 99% | bench `test=unit_stride`, R08 |
| 2D tile throughput | >= 85% | | 99% | bench `test=tile_2d`, R08 |
| Read latency | <= 13 cycles | | 12 | bench `test=unit_stride`, R08 |
| Lines and branches covered | 90% | 100%, 100% | 100%, 99.5% | sign-off coverage, R09 |
| Mutants caught (all, control) | 85%, 70% | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants, R09 |
| Cells at synthesis | plan 22,000 slice, 18,000 top | 13,278 | 32,567 | R08 |

The slice is about 40% under its planned size at the largest allowed queue
depth, and the top's own logic is about 80% over its plan (forty return buffer
slots of 137 bits), under the ceiling of 36,000. Figures on the SRAM macros'
timing rest on their typical-only abstract views and are estimates.

## What is closed and what is open

Closed:
- the full-size RTL of both levels, frozen at e6a1038; the self-checking bench
  (twelve runs), the reference model, the Murphi models and the unit benches;
- both levels from RTL to GDS, with scan chains, clock trees, timing views of
  the slice (one corner a session), the power grid with bump feed points
  written from the layout, and a whole sign-off each with SIGNOFF PASS (R08, and R09 with the final bench);
- the project's own checks on R08 (`make checks checks-fail`): flat timing and
  skew across the levels, scan shift through all 20 chains, SLVT share, IR
  maps of both rails at both levels, the top's current balance, the four-state
  reset check, each seen to fail on a bad input.

Open, or weak:
- One mutant survives the top bench (`signoff/pending`, row `top_mutant_17`):
  the slice reset term of slice 1's MBIST fail flags. No test at the top's
  ports can see it, since a test's start clears the flags before any slice
  reports; the slice unit bench catches it, but sign-off's mutants check does
  not run that bench.
- The bench's fault walk faults every bit column of every compare unit only
  across the four slices together, so a top-level mutant of one slice's
  compare column is caught about a quarter of the time, and the twelve bench
  runs take about 41 s, over the 40 s that sign-off notes as slowing gatesim
  and mutants (R09).
- The MBIST test-length check holds the bench to the measured 5,133 to 5,136
  cycles, since the documents give no tolerance.
- The slice's hold margin is thin: +3.1 ps alone, and +5.6 ps is the worst
  hold of the flat run at FF.
- The SDC sets no clock-path slew limit, so the project has no clock-slew check
  of its own; sign-off's clocks check holds tree slew to 60 ps (38.8 ps at TT).
- The documents leave the return crossbar's arbitration order free, so the
  bench checks a bounded wait, not the order.
- The specification's strap pitches and clock-trunk lengths are the plan's
  figures, not measured ones.
- The lane register, the AXI reset synchronizer on `aclk` and the MBIST start
  drain changed the plan after its reviews and have had no review of their own
  (Jubbah-MIU Design Review, section 3).

## Using the repository

The project needs the `signoff` command of this machine (it is the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Yosys, KLayout's Python module, Python 3 and, for `make model` only, rumur.

`.ci/run` installs the Debian packages that CI uses when one of them is
missing (make, bash, time, coreutils, diffutils, mawk, sed, grep, python3,
perl, g++, verilator, yosys and klayout), and needs no network when all are
present. It then checks that the sign-off command, the four tools of
`tools/README.rst`, OpenROAD with OpenSTA, and OpenROAD-flow-scripts with its
ASAP7 platform are installed, and that the flow's Python reads YAML, and stops
with a message that names what is missing. CI's own scripts need Python 3.11 or
newer and no package beyond its standard library. NumPy and KLayout's Python
module serve only the IR maps and the picture, which CI does not draw.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of this repository): the source checks with the bench, mutants and coverage, and the layout checks, as two lines of 4 threads side by side (11 minutes on a fresh clone of d8fff2f with an empty HOME) |
| `make unit` | unit benches of the slice, TAP and MBIST |
| `make model` | the Murphi models of the ordering and credit protocol |
| `make slice-place`, `make top-place` | a level from RTL to placement |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, the project's checks with their failing cases, the held pin order and the hand-off views (about 2 hours) |
| `make handoff` | the hand-off views of each level from its final database and sign-off run, in `build/handoff/LEVEL/`: GDS (the top's with the slices merged), abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode, the IR map data of both rails and, for the top, the pin table, each read back by the tool that takes it and listed in `manifest.txt` (46 seconds after sign-off, plus 28 seconds the first time for the top's views) |
| `make pin-order-doc` | `doc/pin_order.rst` from the top's final DEF |

The documents are in `doc/`: the specification, the interface, the pin order
and the design review table. `runs/` holds the run table and records, and
`runs/excerpts/` the sign-off output.

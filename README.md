# Jubbah-MIU

Jubbah-MIU is the scratchpad port of one tensor cluster of an AI training
accelerator. It holds 64 KB in sixteen 4 KB sub-banks, spread over four copies
of one hardened slice (`miu_slice`) under a top level (`jubbah_miu`), and moves
up to four 16-byte sectors per cycle between the cluster and the sub-banks. The
cluster sends 2D tensor descriptors; an eight-region table picks fine
XOR-hashed or coarse 4 KB striping, and reads return in tensor order through
four reorder lanes. It is built in ASAP7 at 1.1 GHz (909 ps) with 24 SRAM
macros, full scan, clock gating, MBIST on every macro and an IEEE 1149.1 TAP.

![Floorplan of the top level, run R15](doc/images/jubbah_miu_floorplan.png)

The floorplan of run R15 (565.0 x 282.5 um), drawn from the final DEFs by
`scripts/draw_floorplan.py` (`make image-floorplan RUN=R15`): the four slices
along the south edge with their sixteen 256x128 SRAMs, the top's logic as cell
density under the north edge where the 1,102 cluster pins pull it, the eight
128x64 register files of the reorder lanes, and the M8 and M9 straps in light
grey. `doc/images/jubbah_miu_routed.png` shows the metal of R08's top GDS.

**Status: release 1.2, both levels signed off.** Release 1.2 is the commit
that carries this line. Its design, scripts and settings are those of commit
b569862, on a clean clone of which run R15 ran `make signoff` with the
release bars, and it gave SIGNOFF PASS at both levels with the record
compared, passed every project check and built every hand-off view, in
85 minutes on 15 cores (`runs/r15_release_1_2.rst`). The figures below come
from R15.

Release 1.2 has the RTL, constraints and slice layout of release 1.1 (commit
4e3bce5, runs R13 and R14), whose RTL is that of release 1.0 (commit f2cfdf3,
runs R11 and R12). It changes only how the top's flow clocks the eight register files:
their clock pins took the tap of the tree nearest their aim, which left them
from 24 ps early to 46 ps late, and the earliest set the clock skew across
the levels at 80.0 ps. Each pin is now padded to its aim, which brings the
skew to 59.1 ps and the top's setup slack from +43.3 to +80.3 ps, since the
register files capture the worst paths.

## RTL freeze and outlines

RTL freeze is declared at commit e6a1038, the last change to the RTL then, after
both levels reached GDS and a whole sign-off run each (R05 and R07, then R08)
without a report or test that called for an RTL change. From then on an RTL
change needs a reason from a report, a review or a failing test. The outlines
are fixed as follows.

| Level | Outline | Die area | Basis |
|---|---|---|---|
| `miu_slice` | 128.736 x 128.790 um | 16,580 um2 | synthesized area at 54% utilization, square core |
| `jubbah_miu` | 565.000 x 282.500 um | 159,613 um2 (0.160 mm2) | 2:1, four slices in a row, channels of 10 um |

One RTL change followed the freeze, at commit cb00821, for a finding of the
review of the changes made after the design reviews (Jubbah-MIU Design Review,
section 3, change C2): with `rst_axil_n` reaching the AXI4-Lite handshake gates
only through the plain two-flop synchronizer, a write or read could be accepted
in the two `aclk` cycles after the port fell and then lost without a response.
A second synchronizer on `aclk`, asserted asynchronously, now drops the readies
and valids as the port falls. Only the top changed; the slice keeps the frozen
design, and its rebuilt layout gives R08's figures exactly.

## Targets and measured results

Figures come from run R15, `make signoff` with the release bars on a clean
clone of commit b569862 (record `runs/r15_release_1_2.rst`), unless the last
column names another run. Setup is at SS 0.63 V 100 C with 5% OCV and 27 ps
uncertainty, hold at SS and FF with 8 ps.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | sign-off |
| Setup slack | >= 0 | +42.8 ps | +80.3 ps | sign-off |
| Hold slack | >= 0 | +3.1 ps | +8.7 ps | sign-off |
| Flat timing across both levels, all corners and modes | >= 0 | | setup +81.7 ps, hold +4.8 ps (FF, shift), +16.1 ps (SS) | project flat timing |
| Clock skew across the hierarchy | 100 ps | 26.3 ps (slice alone, R08) | 59.1 ps SS, 31.5 ps FF | project flat timing |
| Static IR drop at 1.25x virus power | 3% per rail (0.5% slice, 2.5% top) | 0.256% VDD, 0.241% VSS | 1.69% VDD, 1.74% VSS | project IR maps |
| Top current balance | within 2% | | 167.9 mA = 4 x 26.8 + 37.0 + 23.6 mA | project check |
| SLVT share of cells | 35% | 0.27% | 11.42% (4.41% over the design) | project check |
| Partition utilization | 54% | 55.8% placed, 59.2% final | | R03 |
| Channels | <= 12 um | | 10 um | R04 |
| Routing layers | slice M6, top M7, M8 and M9 power | M6 | M7, M8 and M9 power | sign-off routing |
| Unit-stride throughput | >= 85% | | 99% | bench `test=unit_stride` |
| 2D tile throughput | >= 85% | | 99% | bench `test=tile_2d` |
| Read latency | <= 13 cycles | | 12 | bench `test=unit_stride` |
| Lines and branches covered | 90% | 100%, 100% | 100%, 99.5% | sign-off coverage |
| Mutants caught (all, control) | 85%, 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Cells at synthesis | plan 22,000 slice, 18,000 top | 13,278 | 32,134 | sign-off size |

The slice is about 40% under its planned size at the largest allowed queue
depth, and the top's own logic is about 80% over its plan (forty return buffer
slots of 137 bits), under the ceiling of 36,000; the specification gives the
measured sizes and the reason. Figures on the SRAM macros' timing and power
rest on their typical-only abstract views and are estimates.

## What is closed and what is open

Closed:
- the full-size RTL of both levels, frozen at e6a1038 with the one change of
  cb00821; the self-checking bench (twelve runs, with the review's cases of
  an AXI4-Lite reset under a fabric master that keeps presenting, and of a
  write taken at the last edge before an MBIST test), the reference model, the
  Murphi models and the unit benches;
- both levels from RTL to GDS with scan chains (the top's reordered by clock
  leaf after the tree), clock trees, timing views, the power grid with bump
  feed points written from the layout, and SIGNOFF PASS of each with the
  release bars from a clean clone (R15);
- the project's own checks on R15, each seen to fail on a bad input: flat
  timing and skew across the levels, scan shift through all 20 chains, the
  SLVT share, IR maps of both rails at both levels, the top's current balance,
  the four-state reset check, the macro power check, the held pin order, and
  the top bench's TAP test, single MBIST faults and the fault walk over all 24
  macros on the routed netlists of both levels together, with delays at SS
  and FF (`runs/check_gatesim.rst`);
- the hand-off views of both levels by `make handoff`, each read back, with
  the pin order document (Jubbah-MIU Pin Order) and the integration notes
  (`doc/integration.rst`);
- CI with coverage, installing what it uses, on a fresh clone with an empty
  HOME.

Open, or weak:
- Two mutants survive the top bench, each listed in `signoff/pending`:
  the slice reset term of slice 1's MBIST fail flags (`top_mutant_17`), which
  no test at the top's ports can see since a test's start clears the flags
  before any slice reports, and which the slice unit bench catches; and the
  first stage of the AXI4-Lite handshake gates' reset synchronizer left
  without reset (`top_mutant_21`), which changes the ports only for an
  `rst_axil_n` pulse shorter than the specified minimum.
- The clock skew across the levels at SS is 59.1 ps in R15, against 100 ps.
  It runs from the earliest register file read clock (403.3 ps, 19 ps before
  the median of the top's registers, where the flow aims 5 ps ahead) to the
  latest SRAM clock pin of slice 1; the slices' own spread is 45 ps. A larger
  setup margin in the flow (35 ps against 20) was tried in a working build
  and gave less setup at sign-off (R15 record).
- The flat hold slack at FF in shift mode is +4.8 ps, and the slice's own
  hold margin is thin (+3.1 ps), on paths from its input ports; the slice's
  chains are left as stitched (R10 record).
- Sign-off holds `scan_en` constant in both modes, so no check times its
  change between shift and capture. The flow times it over the 10 ns shift
  period (R13 record).
- The bench's fault walk faults every bit column of every compare unit only
  across the four slices together, so a top-level mutant of one slice's
  compare column is caught about a quarter of the time.
- The MBIST test-length check holds the bench to the measured 5,133 to 5,136
  cycles, since the documents give no tolerance; the final netlists with
  delays gave 5,135 and 5,136.
- The final-netlist simulation lists timing-check misses without failing on
  them. In R15, 688 of its 698 misses lie within 0.72 ns after one of the
  bench's core resets, which come at random points of a clock cycle, and 10
  at the first stages of two synchronizers (`runs/check_gatesim.rst`); the
  runs that placed them used an uncommitted copy of the bench.
- The hand-off read-back times every view in the layout tool, which gives the
  slice 16.2 ps of setup at SS against sign-off's 42.8 ps, since it takes the
  latency of an output delay's reference pin with the early derate. OpenSTA
  gives 41.0 ps on the same views (R13 record).
- The SDC sets no clock-path slew limit, so the project has no clock-slew check
  of its own; sign-off's clocks check holds tree slew to 60 ps.
- The documents leave the return crossbar's arbitration order free, so the
  bench checks a bounded wait, not the order.
- Each slice's current enters the top's IR analysis at the midpoints of its
  M6 straps, joined in one terminal, so the split between the levels is
  conservative in some respects and not in others (Jubbah-MIU Integration
  Notes, section 6.3); the latter are not quantified.

Not run for release 1.2: the bench's traffic, AXI4-Lite, reset and power
tests on the final netlists (only the TAP and MBIST tests run there); DRC on
every window of the die (sign-off samples windows; the counts are in
`runs/excerpts/`); LVS with extracted devices (ASAP7 has no LVS deck here, so
sign-off traces metal and vias to the cells' pins); dynamic IR drop; timing of
the SRAM and register-file macros beyond their typical-only views.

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
| `make ci` | the landing checks (the test command of this repository): the source checks with the bench, mutants and coverage, and the layout checks, as two lines of 4 threads side by side (9 minutes on a fresh clone of 6c1a851 with an empty HOME and a bare environment, beside a partial sign-off run on 15 cores) |
| `make unit` | unit benches of the slice, TAP and MBIST |
| `make model` | the Murphi models of the ordering and credit protocol |
| `make slice-place`, `make top-place` | a level from RTL to placement |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, the project's checks with their failing cases, the held pin order and the hand-off views, with the release bars (85 minutes on 15 cores in R15) |
| `make handoff` | the hand-off views of each level from its final database and sign-off run, in `build/handoff/LEVEL/`: GDS (the top's with the slices merged), abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode, the IR map data of both rails and, for the top, the pin table, each read back by the tool that takes it and listed in `manifest.txt` (46 seconds after sign-off, plus 28 seconds the first time for the top's views) |
| `make pin-order-doc` | `doc/pin_order.rst` from the top's final DEF |

The documents are in `doc/`: the specification, the interface, the pin order
and the design review table. `runs/` holds the run table and records, and
`runs/excerpts/` the sign-off output.

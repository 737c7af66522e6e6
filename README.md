# Jubbah-MIU

Jubbah-MIU is the scratchpad port of one tensor cluster of an AI training
accelerator. It holds 64 KB in sixteen 4 KB sub-banks, spread over four copies
of one hardened slice (`miu_slice`) under a top level (`jubbah_miu`), and moves
up to four 16-byte sectors per cycle between the cluster and the sub-banks. The
cluster sends 2D tensor descriptors; an eight-region table picks fine
XOR-hashed or coarse 4 KB striping, and reads return in tensor order through
four reorder lanes. It is built in ASAP7 at 1.1 GHz (909 ps) with 24 SRAM
macros, full scan, clock gating, MBIST on every macro and an IEEE 1149.1 TAP.

![Top level after placement](doc/images/jubbah_miu_placed.png)

The picture shows the top after placement in run R06 (565.0 x 282.5 um): the
four slices along the south edge, the reorder register files in the band above
them, and the top's logic in the band's centre under the north-edge pins.
`doc/images/miu_slice_placed.png` shows the slice after placement (R01).

**Status: not signed off.** The slice `miu_slice` gives SIGNOFF PASS (run R05,
commit 8973401). The top has been routed to GDS (run R06, RTL at commit
e6a1038, flow at af0d6ca), but it has no sign-off verdict yet. Every open item
is a row of `signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column; each record in `runs/`
names its commit.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, 27 ps | >= 0 | +42.8 ps (sign-off) | +47.7 ps (flow, extracted) | R05; R06 |
| Hold slack, SS and FF, 8 ps | >= 0 | +3.1 ps (sign-off) | +2.8 ps (flow, extracted) | R05; R06 |
| Static IR drop at 1.25x virus power | 3% per rail (0.5% slice, 2.5% top) | 0.256% VDD, 0.241% VSS | 1.69% VDD, 1.74% VSS | project IR map on R05; sign-off in R06, scaled by 1.25 |
| Clock skew across the hierarchy | 100 ps | 45.0 ps (slice alone) | not measured | project flat timing on R03 |
| SLVT share of cells | 35% | 0.27% | 5.36% placed | project check on R03; R04 |
| Partition utilization | 54% | 55.8% placed, 59.2% final | | R03 |
| Outline | near-square slice, top 2:1 | 128.7 x 128.8 um | 565.0 x 282.5 um | R03; R04 |
| Channels | <= 12 um | | 10 um | R04 |
| Routing layers | slice M6, top M7, M8 and M9 power | M6 (sign-off routing) | not yet judged | R05 |
| Unit-stride throughput | >= 85% | 99% | | bench `test=unit_stride` at 184356c |
| 2D tile throughput | >= 85% | 99% | | bench `test=tile_2d` at 184356c |
| Read latency | <= 13 cycles | 12 | | bench `test=unit_stride` at 184356c |
| Cells at synthesis | plan 22,000 slice, 18,000 top | 13,278 | 32,098 | R03; R04 |

The slice is about 40% under its planned size at the largest allowed queue
depth, and the top's own logic is about 78% over its plan (forty return buffer
slots of 137 bits), under the ceiling of 36,000. Figures on the SRAM macros'
timing rest on their typical-only abstract views and are estimates.

## What is closed and what is open

Closed:
- the full-size RTL of both levels, the self-checking bench (eleven runs, all
  passing, with coverage and mutants passing in sign-off), the reference model,
  the Murphi models and the unit benches;
- the slice from RTL to GDS and timing views, signed off (R05);
- the top placed and routed to GDS at 909 ps with no router violation (R06);
- CI: the lock, design, bench and mutant checks, the unit benches, the
  four-state reset check, the slice flow through placement with its checks and
  equivalence, and the early sign-off of both levels.

Open (rows of `signoff/pending`): the top's sign-off verdict, its structure,
port-buffer and DRC-deck misses, flat timing and skew across the levels on the routed top,
the top's IR maps, and RTL freeze with fixed outlines.

## Using the repository

The project needs the `signoff` command of this machine (it is the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Yosys, Python 3 and, for `make model` only, rumur.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of this repository; about 16 minutes on a clean checkout of 4f774c7) |
| `make unit` | unit benches of the slice, TAP and MBIST |
| `make model` | the Murphi models of the ordering and credit protocol |
| `make slice-place`, `make top-place` | a level from RTL to placement |
| `make signoff` | every level from RTL to GDS, the sign-off command and the project's checks |

The documents are in `doc/`: the specification, the interface and the design
review table. `runs/` holds the run table and records, and
`runs/excerpts/` the sign-off output.

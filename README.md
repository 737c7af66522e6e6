# Jubbah-MIU

Jubbah-MIU is the scratchpad port of one tensor cluster of an AI training
accelerator. It holds 64 KB in sixteen 4 KB sub-banks, spread over four copies
of one hardened slice (`miu_slice`) under a top level (`jubbah_miu`), and moves
up to four 16-byte sectors per cycle between the cluster and the sub-banks. The
cluster sends 2D tensor descriptors; an eight-region table picks fine
XOR-hashed or coarse 4 KB striping, and reads return in tensor order through
four reorder lanes. It is built in ASAP7 at 1.1 GHz (909 ps) with 24 SRAM
macros, full scan, clock gating, MBIST on every macro and an IEEE 1149.1 TAP.

![Floorplan of the top level, run R18](doc/images/jubbah_miu_floorplan.png)

The floorplan of run R18 (565.0 x 282.5 um), drawn from the final DEFs by
`scripts/draw_floorplan.py` (`make image-floorplan RUN=R18`): the four slices
along the south edge with their sixteen 256x128 SRAMs, the top's logic as cell
density under the north edge where the 1,102 cluster pins pull it, the eight
128x64 register files of the reorder lanes, and the M8 and M9 straps in light
grey. `doc/images/jubbah_miu_routed.png` shows the metal of R08's top GDS.

**Status: release 1.5, the slice with spares and the top after its
metal-only change signed off.** One requirement is not met in full: 2D
tile throughput reaches 85% only for the tiles that Jubbah-MIU Interface,
section 2.6, names (table of targets below). Release 1.5 is commit
b574321. The commits after it change documents only (Jubbah-MIU Interface and
Specification, a run record of RTL measurements, this file) and copy the
locked limits of a 1.2 GHz speed grade, which no configuration includes
yet. Release 1.5's design, scripts and settings are those of commit ff50be0,
apart from documents, pictures and commit 53d843c, which points CI's placed
pin-order check back to the flow's placement and is not part of
`make signoff`. On a clean clone of ff50be0, run R23 ran
`make signoff` once, with the release bars and without a stop: it gave
SIGNOFF PASS for the slice with spares and for the top after the change,
passed every project check on the two databases and built every hand-off
view, in 72 minutes (`runs/r23_release_1_5.rst`). The figures
below come from R23. A first attempt, R22 on commit 9907724, gave the same
sign-off verdicts and figures and stopped in a failing case of the flat
timing check, which read a variable meant for the top alone
(`runs/r22_release_attempt.rst`).

Release 1.5 makes the first metal-only change, on release 1.4's routed top
(Jubbah-MIU Specification, section 15): `STATUS.axil_error` (bit 5), a
sticky flag set by every SLVERR response and cleared by a write of 1 or a
reset, and the ID revision 0x0102 (Jubbah-MIU Interface, sections 4.3 and
4.5). The RTL, bench and reference model changes are a second patch set,
`eco/axil_error/`, applied after release 1.3's. The scripted stage
`flow/jubbah_miu/metal_axil_error.tcl` states the change, maps it onto 18
free spares of clusters 02 and 03 by `scripts/spare_mapping.py`, and only
reconnects them: two spare registers join an `aclk` leaf and a scan chain
each, and no cell is added, removed, moved or resized.
`flow/jubbah_miu/metal_route.tcl` then routes the 53 changed nets and the
26 nets with M1 or M2 wiring over the used spares on M2 and M3, with every
other wire held as fixed shapes. The masks that differ from release 1.4 are
V1 to V6 and M2 to M7 (`make gds-layers`); the base layers, M1, M8 and M9
are unchanged, and the slice is release 1.4's. `signoff/jubbah_miu_metal.toml`
signs off the changed top with the locked limits, a `[frozen]` table that
keeps ports, pins, pin order, outline, base layers, placement and clock tree
(the two spare registers excepted), and the change's goals
(`runs/r21_metal_development.rst`).

![The metal-only change on the top, run R23](doc/images/jubbah_miu_metal.png)

The change in R23 (`make image-metal RUN=R23`), drawn by
`scripts/draw_metal.py`: the used spares of clusters 02 and 03 with the
changed nets by layer and the neighbours that were routed again beside them,
and the whole die with the clusters' state.

Release 1.4 added spare cells to the base layers of both levels, so that a
later fix can be made in metal alone (Jubbah-MIU Specification, section 14).
A scripted stage, `flow/common/spare_cells.tcl`, placed clusters of 26
spares and two tie cells in free sites of the routed slice of release 1.2
and the routed top of release 1.3, with every start cell locked, and routed
only the tie nets: 22 clusters in the slice (616 cells, 2.77% of its logic
cells) and 51 at the top (1,428 cells, 2.72%), so that every logic cell had
a whole cluster within 25 um in the slice and 45 um at the top
(`runs/r19_spare_development.rst`, `runs/r20_release_1_4.rst`).

![Spare clusters of the top, run R20](doc/images/jubbah_miu_spares.png)

![Spare clusters of the slice, run R20](doc/images/miu_slice_spares.png)

The clusters of both levels in R20 (`make image-spares RUN=R20`), drawn by
`scripts/draw_spares.py` over each level's logic density, with each
cluster's index and its 45 um (top) or 25 um (slice) reach.

Release 1.3 is release 1.2 with one functional ECO of the top, made on its
routed database: software can clear `STATUS.wr_last_error` with a write of
1 to bit 2, and the ID register reads 0x4D49_0101 (Jubbah-MIU Interface,
sections 4.3 and 4.4). The RTL, bench and reference model changes are
patches in `eco/`, which make applies to a copy in `build/eco/src/`, and the
layout change is `flow/jubbah_miu/eco_status_clear.tcl` on the routed top
(`runs/r16_eco_development.rst` to `runs/r18_release_1_3.rst`).

![The ECO's cells on the top, run R18](doc/images/jubbah_miu_eco.png)

The frozen RTL, tests, constraints and flow are still those of release 1.2,
and every earlier release builds from this commit or from its tag:

| Release | Tag | Database on this commit | Sign-off on this commit |
|---|---|---|---|
| 1.2 | `v1.2` (c796cde) | `make -f flow/flow.mk LEVEL=miu_slice views`, then `make -f flow/flow.mk LEVEL=jubbah_miu finish` (`build/miu_slice/`, `build/jubbah_miu/`) | `make signoff-frozen-slice signoff-frozen-top` |
| 1.3 | `v1.3` (bbf6537) | then `make eco` (`build/jubbah_miu_eco/`) | then `make signoff-eco-top` |
| 1.4 | `v1.4` (4b952ea) | then `make spare` (`build/miu_slice_spare/`, `build/jubbah_miu_spare/`) | the slice as in 1.5, then `make signoff-spare-top` |
| 1.5 | `v1.5` | then `make metal` (`build/eco_metal/`, `build/jubbah_miu_metal/`) | `make signoff` (all of the above) |

On its tag, `make signoff` signs off that release as its record gives
(R15 for 1.2, R18 for 1.3, R20 for 1.4). `make signoff` on this commit
builds the databases of 1.2 to 1.4 as the starts of the later stages and
signs off release 1.5 alone: the slice with spares and the changed top.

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
design, and its rebuilt layout gives R08's figures exactly. The change of
release 1.3 is an ECO on the frozen design, not an RTL change, and the
spares of release 1.4 change no RTL: `rtl/` is still that of cb00821.

## Targets and measured results

Figures come from run R23, `make signoff` with the release bars on a clean
clone of commit ff50be0 (record `runs/r23_release_1_5.rst`), unless
the last column names another run. The slice column is the slice with
spares, and the top column the top after the metal-only change, which are
the released ones. Setup is at SS 0.63 V 100 C with 5% OCV and 27 ps
uncertainty, hold at SS and FF with 8 ps.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | sign-off |
| Setup slack | >= 0 | +41.5 ps | +79.1 ps | sign-off |
| Hold slack | >= 0 | +2.9 ps | +5.3 ps | sign-off |
| Flat timing across both levels, all corners and modes | >= 0 | | setup +81.6 ps, hold +0.65 ps (FF, shift), +15.65 ps (SS) | project flat timing |
| Clock skew across the hierarchy | 100 ps | 26.3 ps (slice alone) | 59.1 ps SS, 32.9 ps FF | project flat timing |
| Static IR drop at 1.25x virus power | 3% per rail (0.5% slice, 2.5% top) | 0.256% VDD, 0.241% VSS | 1.69% VDD, 1.74% VSS | project IR maps |
| Top current balance | within 2% | | 167.9 mA = 4 x 26.8 + 37.0 + 23.6 mA | project check |
| SLVT share of cells | 35% | 0.27% | 11.11% (4.29% over the design) | project check |
| Partition utilization | 54% | 55.8% placed, 59.2% final | | R03 |
| Channels | <= 12 um | | 10 um | R04 |
| Routing layers | slice M6, top M7, M8 and M9 power | M6 | M7, M8 and M9 power | sign-off routing |
| Unit-stride throughput | >= 85% | | 99% | bench `test=unit_stride` |
| 2D tile throughput | >= 85% | | Met for the tiles of Jubbah-MIU Interface, section 2.6: 89.5% worst. **Not met for other tiles:** 78.2% in reads of tiles from a base that is not a multiple of four sectors, 66.7% for tiles three sectors wide. The bench's tile streams, reads and writes in turn: 99% | RTL measurements of release 1.5 (`runs/interface_measurements_release_1_5.rst`, section 1); bench `test=tile_2d` |
| Read latency | <= 13 cycles | | 12 | bench `test=unit_stride` |
| Lines and branches covered | 90% | 100%, 100% | 100%, 99.6% (444 of 446) | sign-off coverage |
| Mutants caught (all, control) | 85%, 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Cells at synthesis | plan 22,000 slice, 18,000 top | 13,278 | 32,269 | sign-off size |
| Spares: share of logic cells | 1% to 3% | 616 cells, 2.77% | 1,428 cells, 2.72% | R20 |
| Spares: a whole cluster within | 25 um slice, 45 um top | 23.95 um worst | 43.15 um worst in release 1.4; after the change, 1,286 cells of the register file's strip have none within 45 um (81.3 um worst) | project spare checks |
| Metal-only change: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 | sign-off frozen |
| Metal-only change: base layers, placement, ports, pins, pin order, outline, clock tree | unchanged but the two spare registers on the tree | | unchanged | sign-off frozen |
| Metal-only change: nets rerouted | <= 79 | | 78 | sign-off frozen |
| Metal-only change: masks respun | | | 12: V1 to V6, M2 to M7 | project layer comparison |
| Global-route overflow | | 3 tracks (flow), 0 (spare route) | 39 tracks (flow), 0 (ECO, spare and change routes) | route logs |

The change's targets are derived in Jubbah-MIU Specification, section 15,
the spare stage's in section 14, and the ECO's of release 1.3 in section 13.

The slice is about 40% under its planned size at the largest allowed queue
depth, and the top's own logic is about 80% over its plan (forty return buffer
slots of 137 bits), under the ceiling of 36,000; the specification gives the
measured sizes and the reason. Figures on the SRAM macros' timing and power
rest on their typical-only abstract views and are estimates.

## What is closed and what is open

Closed:
- the full-size RTL of both levels, frozen at e6a1038 with the one change of
  cb00821; the self-checking bench (twelve runs), the reference model, the
  Murphi models and the unit benches;
- both levels from RTL to GDS with scan chains, clock trees, timing views,
  the power grid with bump feed points written from the layout, and SIGNOFF
  PASS of each with the release bars from a clean clone (R15, and again in
  R18);
- the ECO of release 1.3 (patches in `eco/`, the scripted change on the
  routed top, SIGNOFF PASS with its `[frozen]` table in R18, an independent
  review in Jubbah-MIU Design Review, section 4);
- the spare cells of release 1.4 (Jubbah-MIU Specification, section 14),
  signed off on both levels with the release bars in R20, with the spare
  coverage check of each level and the mapping report;
- the metal-only change of release 1.5 (Jubbah-MIU Specification, section
  15): the second patch set in `eco/axil_error/` with the bench's
  `test=axil_error`, the model's tests and 28 hand mutants of the changed
  lines, 27 of them caught; the plan and mapping before the routing; the
  scripted reconnection of 18 spares with the two spare registers on `aclk`
  leaves and in scan chains; the routing of only the changed nets and the
  nets over the used spares, with every other wire held; SIGNOFF PASS of the
  changed top with the release bars, the record and a `[frozen]` table that
  keeps the base layers, with no cell added, removed, resized or moved and
  78 nets rerouted against a bound of 79 derived before the run (R23); the
  layer comparison that names the 12 respun masks; the change compared with
  its prediction (`metal_compare.txt` of the change's build);
- the project's own checks on the slice with spares and the changed top in
  R23, each seen to fail on a bad input: flat timing and skew across the
  levels with the used spare registers' leaves reported apart, scan shift
  through all 20 chains (the two used spare registers in them, the other
  spare registers outside), the SLVT share, IR maps of both rails at both
  levels, the top's current balance, the four-state reset check, the macro
  power check, the held pin order, the route overflow, the spare coverage
  after the change with the depleted clusters, and the top bench's TAP test,
  single MBIST faults, the fault walk over all 24 macros and the change's
  `test=axil_error` on the final netlists of both levels together, with
  delays at SS and FF (`runs/check_gatesim.rst`);
- the findings of release 1.4: R23 is one uninterrupted `make signoff` on a
  clean clone, which checks the free disk first; every stream that the flow
  writes has fixed dates (`scripts/gds_stamp.py`), so a rebuild from the
  same inputs writes the same bytes; the register file's LEF copy is made by
  a rule of the level flow, not when `config.mk` is parsed, and the flow's
  sub-make prints no traceback;
- the hand-off views of both levels by `make handoff`, from the slice with
  spares and the changed top, each read back, with the manifests naming the
  metal-only change as the top's origin, the pin order document (Jubbah-MIU
  Pin Order, whose table is unchanged) and the integration notes
  (`doc/integration.rst`, section 10 on the change);
- CI with coverage, the ECO's bench and the lock, design and bench of the
  configurations with spares and of the changed top, installing what it
  uses, on a fresh clone with an empty HOME.

Open, or weak:
- The change respins 12 masks (V1 to V6 and M2 to M7), not the 4 of its own
  wiring (V1, M2, V2, M3): the changed nets and the neighbours are routed
  afresh, and 42 of them had wiring on M4 to M7. Keeping the wiring of the
  nets that only gain pins failed in two trials (R21 record); a branch
  router would lower the count.
- 26 neighbours (nets with M1 or M2 wiring over a used spare) were routed
  again beside the 53 changed nets, since the router found no access to
  some spare pins with every other wire held (R21 record).
- The hold at FF in shift mode is thin after the change: +5.3 ps at
  sign-off and +0.65 ps flat, on the path from `axil_awaddr[6]` to
  `write_word_q[4]`, whose clock leaf the change routed afresh on M2 and M3
  with a 36 um branch to its spare register. The slice's hold at FF is
  +2.9 ps.
- The register file's strip at the south edge has no whole free cluster
  within 45 um after the change: 1,286 logic cells, 81.3 um worst, with 34
  spares still free in the two used clusters.
- One hand mutant of the changed lines survives (the flag set on `arvalid`
  without its handshake), which differs only for a master that breaks
  AXI4-Lite. Four are caught by one check only
  (`runs/r21_axil_error_mutants.rst`).
- The bench is at its limit of twelve runs, so the change's test runs
  chained after release 1.3's status clear test, and later tests must chain
  too. The patched bench reads its test cases from a fixed folder of the
  patched copy.
- Two mutants survive the top bench, each listed in `signoff/pending`:
  the slice reset term of slice 1's MBIST fail flags (`top_mutant_17`), which
  no test at the top's ports can see since a test's start clears the flags
  before any slice reports, and which the slice unit bench catches; and the
  first stage of the AXI4-Lite handshake gates' reset synchronizer left
  without reset (`top_mutant_21`), which changes the ports only for an
  `rst_axil_n` pulse shorter than the specified minimum.
- The requirements' 85% for 2D tiles is not met outside the class of tiles
  that Jubbah-MIU Interface, section 2.6, names; the figures are in the row
  "2D tile throughput" of the table of targets. The bench's `test=tile_2d`
  reads and writes in turn, and its tiles are four or more sectors wide or
  one wide, so it does not show the miss, which appears in read streams and
  in tiles of other widths. The harnesses of the RTL measurements are not
  committed, so `make` cannot rebuild their figures.
- The clock skew across the levels at SS is 59.1 ps against 100 ps. It runs
  from the earliest register file read clock to the latest SRAM clock pin of
  slice 1 (R15 record).
- The spare coverage rule counts every standard cell but taps, fillers and
  decaps, repeaters and port buffers too, so the top's distance is 45 um,
  not 40 um.
- The mapping's assignment is a local search after an exact assignment of
  each type, not a proven optimum, and its wire lengths are Manhattan,
  centre to centre.
- Sign-off holds `scan_en` constant in both modes, so no check times its
  change between shift and capture. The flow times it over the 10 ns shift
  period (R13 record).
- The bench's fault walk faults every bit column of every compare unit only
  across the four slices together, so a top-level mutant of one slice's
  compare column is caught about a quarter of the time.
- The MBIST test-length check holds the bench to the measured 5,133 to 5,136
  cycles, since the documents give no tolerance.
- The final-netlist simulation lets timing-check misses stand within one
  clock period after a reset edge, at a listed synchronizer first stage, or
  at a free spare register at the start of a run, and fails on any other
  (`runs/check_gatesim.rst`).
- The frozen checks start from DEF, since sign-off's reader cannot read the
  layout tool's database (a newer schema). The scripts of releases 1.3 and
  1.5 read the structure of their start netlists and are written for them.
- `scripts/route_overflow.py` reads a full route's overflow from its last
  summary line; on a full route with no overflow it has not been seen.
- The hand-off read-back times every view in the layout tool, which gives the
  slice about 16 ps of setup at SS against sign-off's 41.5 ps, since it takes
  the latency of an output delay's reference pin with the early derate.
- The SDC sets no clock-path slew limit, so the project has no clock-slew
  check of its own; sign-off's clocks check holds tree slew to 60 ps.
- The documents leave the return crossbar's arbitration order free, so the
  bench checks a bounded wait, not the order.
- Each slice's current enters the top's IR analysis at the midpoints of its
  M6 straps, joined in one terminal, so the split between the levels is
  conservative in some respects and not in others (Jubbah-MIU Integration
  Notes, section 6.3); the latter are not quantified.

Not run for release 1.5: the bench's traffic, reset, power and other
AXI4-Lite tests on the final netlists with delays (sign-off runs every test
there without delays, and the project's run with delays takes the TAP,
MBIST and `axil_error` tests only); DRC on every window of the die (sign-off
samples windows; the counts are in `runs/excerpts/`); LVS with extracted
devices (ASAP7 has no LVS deck here, so sign-off traces metal and vias to
the cells' pins); dynamic IR drop; timing of the SRAM and register-file
macros beyond their typical-only views; a second metal-only change, or one
with the slice's spares.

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
| `make ci` | the landing checks (the test command of this repository): the source checks with the bench, mutants and coverage, the ECO's bench, the lock, design and bench of both configurations with spares and of the changed top, and the layout checks, as two lines of 4 threads side by side (10 minutes on a fresh clone of 53d843c with an empty HOME and a bare environment) |
| `make unit` | unit benches of the slice, TAP and MBIST |
| `make model` | the Murphi models of the ordering and credit protocol |
| `make slice-place`, `make top-place` | a level from RTL to placement |
| `make signoff` | release 1.5: both levels from RTL to GDS, the ECO of the top, the spare stages of both levels, the metal-only change of the top, the sign-off command on the slice with spares and the changed top, the project's checks on them with their failing cases (with the change's bench test on the final netlist with delays), the spare coverage checks, the mapping report, the layer comparison, the change against its prediction, the held pin order, the route overflow and the hand-off views, with the release bars (72 minutes on 15 cores in R23) |
| `make metal` | the metal-only change alone, on release 1.4's top: the sources with both patch sets, their synthesis as the reference, the plan and mapping, the reconnection, the routing of the changed nets, the final report and stream, and the views |
| `make metal-plan` | the change's plan, mapping report and lists of nets to route, before the routing |
| `make metal-bench` | the patched model's tests, and lock, design and bench of the changed top's configuration (part of `make ci`) |
| `make metal-netlist-diff` | release 1.3's and release 1.5's synthesized netlists compared, with the cells that the two new registers need alone |
| `make metal-checks` | the spare coverage after the change with its failing cases, the layer comparison of release 1.4's and 1.5's top streams with its failing cases, and the change against its prediction |
| `make image-metal RUN=R23` | the picture of the change's spares and nets |
| `make signoff-spare-top` | release 1.4's top with spares signed off as R20 did, on its database built by this commit |
| `make spare` | the spare stages alone, on the routed slice of release 1.2 and the top of release 1.3: the plan, the stage with its final report and stream, and the views of both levels |
| `make spare-bench` | lock, design and bench of both configurations with spares (part of `make ci`) |
| `make check-spares check-spares-fail spare-mapping` | the spare coverage check of each level with its failing cases, and the mapping report |
| `make image-spares RUN=R20` | the pictures of both levels with their spare clusters |
| `make signoff-frozen-slice signoff-frozen-top signoff-eco-top` | releases 1.2 and 1.3 signed off as those releases were, on their databases built by this commit |
| `make gds-layers GDS_BEFORE=... GDS_AFTER=...` | two streams compared layer by layer |
| `make eco` | the ECO alone, on the frozen top: the patched copy of the sources, the patched RTL's synthesis, the scripted layout change with its final report and stream, and the views |
| `make eco-bench` | the patched reference model's tests, and lock, design and bench of the ECO's configuration (part of `make ci`) |
| `make eco-netlist-diff` | the two synthesized netlists compared, for the ECO's bounds |
| `make image-eco RUN=R18` | the picture of the ECO's cells on the top |
| `make handoff` | the hand-off views of release 1.5 (the slice with spares and the top after its metal-only change) from their final databases and sign-off runs, in `build/handoff/LEVEL/`: GDS (the top's with the slices merged), abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode, the IR map data of both rails and, for the top, the pin table, each read back by the tool that takes it and listed in `manifest.txt` (46 seconds after sign-off, plus 28 seconds the first time for the top's views) |
| `make pin-order-doc` | `doc/pin_order.rst` from the top's final DEF |

The documents are in `doc/`: the specification, the interface, the pin order
and the design review table. `runs/` holds the run table and records, and
`runs/excerpts/` the sign-off output.

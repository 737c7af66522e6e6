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

**Status: release 1.3, both levels and the ECO's top signed off.** Release 1.3
is the commit that carries this line. Its design, scripts and settings are
those of commit 9382cea, apart from the legend of the ECO's picture. On a
clean clone of 9382cea, run R18 ran `make signoff` with the release bars in
95 minutes. It gave SIGNOFF PASS for the slice, for the frozen top
of release 1.2 and for the top after its ECO, with the record compared,
passed every project check on the ECO's database and built every hand-off
view (`runs/r18_release_1_3.rst`). The figures below come from R18.

Release 1.3 is release 1.2 with one functional ECO of the top, made on its
routed database. Software can now clear `STATUS.wr_last_error` with a write
of 1 to bit 2 (byte strobe 0 set), where only a core reset cleared it before,
and the ID register reads 0x4D49_0101, whose low half is the revision
(Jubbah-MIU Interface, sections 4.3 and 4.4). The frozen RTL, tests,
constraints and flow are those of release 1.2 and still rebuild its
databases exactly. The RTL, bench and reference model changes are patches
in `eco/`, which make applies to a copy in `build/eco/src/`, and the layout
change is the script `flow/jubbah_miu/eco_status_clear.tcl` on the routed
top. It adds 19 cells, among them one register (write data bit 2, which
nothing held before), and removes, resizes and moves none. The slice is
unchanged. `signoff/jubbah_miu_eco.toml` signs off the changed top with the
top's locked limits, the patched RTL's netlist as the equivalence reference
and a `[frozen]` table on the release 1.2 database
(`runs/r16_eco_development.rst`, `runs/r17_eco_record.rst`).

![The ECO's cells on the top, run R18](doc/images/jubbah_miu_eco.png)

The 19 cells of the ECO on the top of R18 (`make image-eco RUN=R18`): the new
register and the clear's decode beside the AXI4-Lite registers at the south
edge, the clear's buffer half way up, and its gate beside the flag in the
top's logic.

To build release 1.2, check out its tag `v1.2` (commit c796cde) and run
`make signoff`. On release 1.3's commit, `make signoff` rebuilds the same
release 1.2 databases of both levels (`build/miu_slice/`, `build/jubbah_miu/`)
and signs off the frozen top as release 1.2's (`build/signoff/jubbah_miu/`)
before it applies the ECO. `make -f flow/flow.mk LEVEL=miu_slice views` and
then `make -f flow/flow.mk LEVEL=jubbah_miu finish` build the frozen
databases alone.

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
release 1.3 is an ECO on the frozen design, not an RTL change: `rtl/` is
still that of cb00821.

## Targets and measured results

Figures come from run R18, `make signoff` with the release bars on a clean
clone of commit 9382cea (record `runs/r18_release_1_3.rst`), unless the last
column names another run. The top's column gives the top after its ECO,
which is the released top. Setup is at SS 0.63 V 100 C with 5% OCV and 27 ps
uncertainty, hold at SS and FF with 8 ps.

| Target | Limit | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS (and PASS for release 1.2's frozen top) | sign-off |
| Setup slack | >= 0 | +42.8 ps | +80.0 ps | sign-off |
| Hold slack | >= 0 | +3.1 ps | +7.7 ps | sign-off |
| Flat timing across both levels, all corners and modes | >= 0 | | setup +81.6 ps, hold +4.0 ps (FF, shift), +16.1 ps (SS) | project flat timing |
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
| Cells at synthesis | plan 22,000 slice, 18,000 top | 13,278 | 32,168 (32,134 frozen) | sign-off size |
| ECO: cells added | <= 34 | | 19 | sign-off frozen |
| ECO: cells removed, resized, moved | 0 | | 0, 0, 0 | sign-off frozen |
| ECO: nets rerouted | <= 142 | | 67 | sign-off frozen |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged | | unchanged but the new register on its clock leaf | sign-off frozen |
| Global-route overflow | | 3 tracks | 39 tracks (frozen route), 0 (ECO route) | route logs |

The ECO's bounds are derived in Jubbah-MIU Specification, section 13.2, from
the two synthesized netlists: the patched RTL maps to 34 cells more, and a
cell there has 4.19 signal pins on average.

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
  release bars from a clean clone (R15, and again in R18);
- the ECO of release 1.3: the patches in `eco/` (RTL, bench with
  `test=status_clear`, reference model and its vectors), the patched RTL
  synthesized as the equivalence reference, the scripted change on the
  routed top with its cells placed in free sites and only the touched nets
  routed again, its final report, stream and views, and SIGNOFF PASS of
  `signoff/jubbah_miu_eco.toml` with the release bars and its `[frozen]`
  table (R18); the patched bench fails on the frozen RTL and the frozen
  bench's ID check fails on the patched RTL (R17 record); an independent
  review of the change, whose six text findings are closed (Jubbah-MIU
  Design Review, section 4);
- the project's own checks on the ECO's database in R18, each seen to fail on a bad input: flat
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
- The clock skew across the levels at SS is 59.1 ps in R15 and R18, against 100 ps.
  It runs from the earliest register file read clock (403.3 ps, 19 ps before
  the median of the top's registers, where the flow aims 5 ps ahead) to the
  latest SRAM clock pin of slice 1; the slices' own spread is 45 ps. A larger
  setup margin in the flow (35 ps against 20) was tried in a working build
  and gave less setup at sign-off (R15 record).
- The flat hold slack at FF in shift mode is thin, +4.0 ps after the ECO
  (+4.8 ps in R15), where the new register's scan hop is the shortest path
  added, and so is the slice's own hold margin (+3.1 ps), on paths from its
  input ports; the slice's chains are left as stitched (R10 record).
- Sign-off holds `scan_en` constant in both modes, so no check times its
  change between shift and capture. The flow times it over the 10 ns shift
  period (R13 record).
- The bench's fault walk faults every bit column of every compare unit only
  across the four slices together, so a top-level mutant of one slice's
  compare column is caught about a quarter of the time.
- The MBIST test-length check holds the bench to the measured 5,133 to 5,136
  cycles, since the documents give no tolerance; the final netlists with
  delays gave 5,135 and 5,136.
- The final-netlist simulation lets timing-check misses stand where they lie
  within one clock period after a reset edge that the bench drives at a
  random point of a cycle, or at a listed synchronizer first stage, and fails
  on any other. The wrapper prints the reset edges and
  `scripts/gatesim_misses.py` sorts every miss against them
  (`runs/check_gatesim.rst`). The window of 909 ps is wider than the latest
  miss seen (721 ps at SS), so a miss of another cause inside it would pass,
  and the list allows all nine first stages of the top.
- No mutant that sign-off draws lands in the ECO's changed lines. Eleven
  mutants of those lines made by hand are each caught by `test=status_clear`,
  three of them by only one or two of its checks (R17 record). The test
  places every check edge by the interface's rule for an idle block, so a
  clear against a check under other traffic is not tested, and its reset
  cases send address and data together.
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

Not run for release 1.3: the bench's traffic, AXI4-Lite, reset, power and
STATUS clear tests on the final netlists with delays (sign-off runs every
test there without delays, and the project's run with delays takes the TAP
and MBIST tests only); DRC on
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
| `make ci` | the landing checks (the test command of this repository): the source checks with the bench, mutants and coverage, the ECO's bench, and the layout checks, as two lines of 4 threads side by side (11 minutes on a fresh clone of 9382cea with an empty HOME and a bare environment, beside the release run R18 on 15 cores) |
| `make unit` | unit benches of the slice, TAP and MBIST |
| `make model` | the Murphi models of the ordering and credit protocol |
| `make slice-place`, `make top-place` | a level from RTL to placement |
| `make signoff` | both levels from RTL to GDS, the ECO of the top, the sign-off command on the slice, on release 1.2's frozen top and on the top after the ECO, the project's checks on the ECO's database with their failing cases, the held pin order, the route overflow and the hand-off views, with the release bars (95 minutes on 15 cores in R18) |
| `make eco` | the ECO alone, on the frozen top: the patched copy of the sources, the patched RTL's synthesis, the scripted layout change with its final report and stream, and the views |
| `make eco-bench` | the patched reference model's tests, and lock, design and bench of the ECO's configuration (part of `make ci`) |
| `make eco-netlist-diff` | the two synthesized netlists compared, for the ECO's bounds |
| `make image-eco RUN=R18` | the picture of the ECO's cells on the top |
| `make handoff` | the hand-off views of each level from its final database and sign-off run (in `make signoff`, the top's from the ECO's), in `build/handoff/LEVEL/`: GDS (the top's with the slices merged), abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final netlist, the SDC of each mode, the IR map data of both rails and, for the top, the pin table, each read back by the tool that takes it and listed in `manifest.txt` (46 seconds after sign-off, plus 28 seconds the first time for the top's views) |
| `make pin-order-doc` | `doc/pin_order.rst` from the top's final DEF |

The documents are in `doc/`: the specification, the interface, the pin order
and the design review table. `runs/` holds the run table and records, and
`runs/excerpts/` the sign-off output.

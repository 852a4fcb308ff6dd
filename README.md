# Parana-RPD

Parana-RPD is the Hough-voting road-plane detector of a stereo driver-assist
SoC, on IHP SG13G2 with the fab's yield-approved cell list at 120 MHz. It
takes disparity samples from the stereo matcher, votes each one into a
32 pitch x 8 roll x 64 height accumulator held in four hardened vote
partitions (`rpd_part`, four 512x32 two-port SRAMs each), fits the strongest
peak at each frame end and sends one 64-bit plane estimate per frame. The top
level (`parana_rpd`) holds the partitions in a 2x2 array around a spine with
the 256x32 FIFO SRAM and the top's own logic. Both levels are routed to GDS and carry spare
cells in their base layers, and ECO 2, which makes result bit 16 the edge
flag, is made on the top's routed database in Metal1 to Metal4 alone. The
block is **not signed off**: the partition gives SIGNOFF PASS, the base
top SIGNOFF OPEN on its die-area goal alone, and ECO 2's top has no layout, since its routes end with two spacing violations on the rebuilt top,
each but ECO 2's routes on the pending list. The top's own power (9.964 mW against 9.9 mW),
its starting utilization and the skew loss at both tops are misses of
the own checks.

![The top level routed, release 1.6: four partitions around the spine, FIFO SRAM at its west end, spare cells in yellow](runs/parana_rpd_routed_1_6.png)

In detail, `make signoff` at commit 525f86e (run release-1.6) judged both
levels, rebuilt from the partition's synthesis on, and ECO 2 on the new
top. `rpd_part` gives SIGNOFF PASS with 30.69 mW against its 30.9 mW goal,
and `parana_rpd` SIGNOFF OPEN, every check passing but the die-area goal
(6,422,628 against 6,050,509 um2), with the block at 132.71 mW against
133.5 mW and setup at +0.368 ns against +0.173 ns. Every bank SRAM lags
its partition's flip-flop mean by at least release 1.1's figure again.
ECO 2's routes end with two Metal2 spacing violations on this top, with release 1.5's spare assignment and with the assignment by drive reach alike, so ECO 2 has no layout and `make signoff` ends FAIL on it (record Release 1.6, section 1). The skew loss (1,055 pairs over 0.1 ns, worst 0.207 ns) and the top's own power stay listed misses. `make handoff` wrote the base top's views with a late and an early timing model for each corner, whose read-back passes at every corner, and its manifest. By the
specification the block is signed off only when one `make signoff` gives
SIGNOFF PASS at every level and every own check passes.

## Targets and results

Figures from run release-1.6 (its record is Release 1.6 in `runs/`): `make
signoff` at commit 525f86e, with the RTL of the freeze at commit 0509943
and the locked testbench. The top's figures are the base top's, the
delivered top, since ECO 2 has no layout in this run; ECO 2's figures are
release 1.5's where given. Release 1.5's figure stands in braces where
release 1.6 changed it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, every own check passing | rpd_part PASS; base top **OPEN** on the die-area goal alone; **ECO 2 not routed** (two Metal2 spacing violations), so no sign-off run and no ECO 2 check; own checks of the base pass but the listed top utilization (reported), skew loss and the top's own power; `make signoff` **FAIL** on ECO 2 | release-1.6 |
| Spare cells | every logic cell within 200 um of a cluster, the mix of the specification, section 8 | partition 18 clusters, 315 cells, farthest 173.3 um; top 20 clusters, 421 cells, farthest 169.1 um | release-1.6 |
| ECO 2 | result bit 16 and RESULT_LOW bit 16 `edge`, in Metal1 to Metal4, `[frozen]` | **no layout**: its routes end with two Metal2 spacing violations on the rebuilt top; release 1.5's ECO 2 was frozen 12 of 12, equivalent 6 of 6, patched testbench 16 of 16, and failed its electrical check (15 pins over the slew limit, worst 1.766 ns) | release-1.6, release-1.5 |
| Power on the workload | at most 30.9 mW partition, 9.9 mW the top's own, 133.5 mW block | 30.69 mW partition {30.67}, **9.964 mW the top's own (listed miss)** {9.972}, 132.715 mW block {132.652} | release-1.6 |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow, typical and fast corners | partition setup +0.288 ns {+0.259}, hold +0.069 ns {+0.080}; top setup +0.368 ns {+0.375} (goal +0.173), hold +0.104 ns {+0.103} | release-1.6 |
| Flat timing over both levels | met in every mode and corner | func setup +0.288 ns (slow), hold +0.069 ns (fast); shift setup +21.528 ns (slow), hold +0.069 ns (fast) | release-1.6 |
| Setup lost to skew, top register pairs | 0.1 ns at most at slow | **1,055 of 34,552 pairs over, worst 0.207 ns (listed miss)** {197, 0.197 ns} | release-1.6 |
| Clock slew, every tree pin of both levels | 0.5 ns at every corner and mode | 0.346 ns (slow) {0.364}, 0.266 ns (typ), 0.213 ns (fast), both modes | release-1.6 |
| clk insertion, flat | 5.1 ns or less; mean within 0.1 ns of release 1.1's 3.217 ns at slow | 3.044 to 3.419 ns, mean 3.225 ns at slow {3.193}; 1.263 to 1.446 ns, mean 1.347 ns, at fast | release-1.6 |
| clk skew, flat | 0.7 ns at every corner, at most 0.625 ns at slow | 0.375 ns at slow {0.354}, 0.246 ns typical, 0.183 ns fast | release-1.6 |
| SRAM clock pins' lead, flat | at most 0.067 ns | -0.091 ns at slow {-0.063}, -0.055 ns typical, -0.022 ns fast | release-1.6 |
| Bank SRAM lag behind the partition's mean, slow | at least 0.091, 0.091, 0.076, 0.075 ns | 0.172, 0.180, 0.082, 0.083 ns {0.068, 0.082, 0.083, 0.084} | release-1.6 |
| Hold buffers | partition at most 1,741, top at most 1,722 | partition 1,492 {1,474}; top 1,100 {1,080} | release-1.6 |
| Hand-off read-back | through the Liberty within 2% of the period of the netlist's and at most 0.03 ns more optimistic, every corner, worst boundary path and each output | base top: every line passes, each output's setup and hold through the late and early models within 0.001 ns of the netlist's; manifest written {read-back failed at slow on `clk` hold, no manifest} | release-1.6 |
| Static IR drop | 2% partition, 1% top | 0.035% (VDD) and 0.034% (VSS) partition, 0.067% and 0.054% top {0.072%, 0.056%} | release-1.6 |
| Antennas | the sign-off check at both levels; a diode beside every pin of a hardened block and every gate that one drives; the kit's deck on each whole GDS with drivers and diodes counted from the joining metal, up to 220 against 200 | sign-off check passes at both levels; `antenna-gds` no gate over a limit at either level; 19 of the top's 741 pins have their diode only 44.4 to 113.0 um away, at the FIFO {16, 41.9 to 104.8 um} | release-1.6 |
| Four-state reset simulation, scan shift, off-list cells, TopMetal2 spacing | none unknown; every chain; 0; TM2.bR | RTL and both final netlists clear; 2 and 10 chains, none missed; 0 off-list in every final netlist and GDS; no place under 5 um | release-1.6 |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**, floorplan section 2.5) | release-1.6 |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss)** | release-1.6 |
| Tracked and acquisition cycles per sample | 4.0 and 16.0 | 4 and 16 | release-1.6 |
| Partition and top size | about 16,000 and 13,000 cells | 22,988 and 12,174 cells after synthesis | release-1.6 |

Runs are described in [runs/README.rst](runs/README.rst).

## Release 1.6

Release 1.6 is commit 525f86e with its run release-1.6: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone, over layouts built by
two earlier starts in the same, first empty, build folder, then `make
handoff` of the base top at the same commit. Its record is
Release 1.6 among the run records.

- Clock loads: the tree's procedures count a net's loads without its
  antenna diodes, so the partition's route repair again delays the clock
  leaves of banks 0 and 1, beside whose SRAM clock pins release 1.5 put
  diodes (design specification, section 3.1).
- Early timing model: each corner's hand-off has a late model of the top,
  `parana_rpd_CORNER.lib`, and an early one, `parana_rpd_CORNER_early.lib`,
  which holds the clock-to-output arrivals with launch clock and data
  early, for the SoC's hold check at the outputs. Both are timed at every
  load of their tables. The read-back reads them as maximum and minimum
  library and compares setup and hold at each output as well (integration
  datasheet, section 1.3).
- The hand-off's manifest matches ECO 2's sign-off report to ECO 2's
  layout, so the default `make handoff`, from ECO 2's top, can write one.
- ECO 2 routes with release 1.5's spare assignment. An assignment by each
  spare's drive reach cleared ECO 2's slew and fanout misses on release
  1.5's top (run eco2-slew, at commit bee31a5). On this release's top both
  assignments end their third route round with the same two Metal2
  spacing violations, one at a clock net, so ECO 2 has no layout.

The partition gives SIGNOFF PASS (29 passed), the base top SIGNOFF OPEN on its die-area goal alone (29 passed), and ECO 2's configuration no verdict, since its layout was not written. The release runs (`--release`) were not run for this release.

## Release 1.5

Release 1.5 is commit ea627c3 with its run release-1.5: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone, over layouts built by
earlier starts in the same, first empty, build folder, then `make -k
handoff` and `signoff run signoff/NAME.toml --release` on the three
configurations, each with its own `--out`. Its record is Release 1.5
among the run records.

- Diodes at hardened blocks: `flow/openroad/block_diodes.tcl` gives every
  input pin of an SRAM or a partition, clock pins included, and every gate
  that such a block's output drives an `sg13g2_antennanp` within 40 um of
  it, at global route and after each repair that buffers, at both levels
  (design specification, section 5); a tied pin's own tie cell within 40
  um stands in. The partition has 359 such diodes and the top 481.
- Stricter antenna check: the own check `antenna-gds` runs the kit's
  antenna deck on each level's whole GDS with drivers and diodes counted
  only from the metal that joins them. It finds release 1.4's partition
  over the limit in a bank SRAM and both rebuilt levels clear; CI sees it
  pass and fail on a small generated case.
- Both levels rebuilt from global route on, and ECO 2 made again on the
  new top. The top's ECO stage sizes cells up on the extraction toward its
  setup goal (design specification, section 3.6): two cells took it from
  +0.138 ns to +0.375 ns.

The release runs end SIGNOFF PASS for `rpd_part` (30 passed), the base top SIGNOFF FAIL on its die-area goal alone (30 passed), and `parana_rpd_eco2` SIGNOFF FAIL on electrical and its die-area goal (30 passed), since a release run admits nothing open.
The views of the base top were written but fail the read-back at slow on
`clk` hold, so release 1.5 has no manifest (integration datasheet,
section 1.3).

## Release 1.4

Release 1.4 is commit 18b883e with its run release-1.4: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone, whose base layouts had
been built by `make route-rpd_part views-rpd_part route-parana_rpd` at
commit a7a23f5 in the same, first empty, build folder (the commits between
change no input of a base stage, so `make signoff` rebuilt none), then
`make handoff` and `signoff run signoff/NAME.toml --release` on the three
configurations, each with its own `--out`. Its record is Release 1.4 among
the run records.

- Spare cells: `flow/openroad/spares.tcl` places clusters at the start of
  each level's scan-stitch stage, at points derived from the placed
  standard cells, with small clusters in the partition's bank channels;
  spare flip-flops are tree sinks on their domain's reset and scan chain,
  other inputs tied low, outputs open (design specification, section 8).
  The floorplan check holds every logic cell within 200 um of a cluster,
  and CI sees it fail with a cluster removed.
- The base of both levels rebuilt: chains walk each clock gate's group
  through (the hold buffers fell to 1,479 and 1,140), the partition's
  route repair balances its bank SRAMs on the extraction (`sram-lag`
  passes), and the top's clock trim repairs found on the way.
- ECO 2: result bit 16 becomes `edge` by patches in `eco/` applied to a
  copy, with its own testbench patch and cases in `tests/cases/eco2`, made
  on the routed top by `make route-parana_rpd_eco2` on spare cells in
  Metal1 to Metal4 alone and judged by `signoff/parana_rpd_eco2.toml`.
- Hand-off: the top's Liberty carries the block's derates in its boundary
  checks and clock-to-output arcs (integration datasheet, section 1.3), so
  the SoC must not derate the model again.

The release runs end SIGNOFF FAIL for `parana_rpd_eco2` (27 passed; failed
routing, antenna, parasitics, electrical and goals, the last on its die
area). `rpd_part` gives SIGNOFF PASS (30 passed) and the base top SIGNOFF FAIL on
its die-area goal alone (30 passed). The hand-off delivered with release 1.4 is the base
top's, written with `HANDOFF_TOP_SRC=build/parana_rpd`, because `make
handoff` from ECO 2's top stopped in its views stage (integration
datasheet, section 1.6).

## Release 1.3

Release 1.3 is commit ba5dc06 with its run release-1.3, whose record is
Release 1.3 among the run records. It rebuilt the top's clock trees from
their loads (3.29 mW against 8.87 mW) and wrote the views' clock-tree
figures from the flat tree. Its partition gave SIGNOFF PASS and its top
SIGNOFF OPEN on the die-area goal alone; the skew loss, the bank SRAM lag
and the hand-off's read-back through the Liberty were misses.

## Release 1.2

Release 1.2 is commit 10fe3d1 with its run release-1.2, whose record is
Release 1.2 among the run records. It rebuilt the partition's clock trees
with the project's builder for power (30.60 mW against 39.43 mW), limited
the clock slew to 0.5 ns at both levels, and absorbed ECO 1 into the top's
flow. Its partition gave SIGNOFF PASS and its top SIGNOFF OPEN on the
die-area goal alone, with the top's 2,370 hold buffers a listed miss.

## Release 1.1

Release 1.1 is commit f869014 with its run release-1.1, whose record is
Release 1.1 among the run records: release 1.0's build with ECO 1, which
put antenna figures into the partition's abstract and a diode beside every
partition input pin of release 1.0's routed top, in its own folder and with
its own sign-off configuration. Its partition gave SIGNOFF PASS and its
top SIGNOFF OPEN on the die-area goal alone. Release 1.2 absorbs the ECO
into the top's flow and leaves its stage, configuration and pending row
out.

Release 1.1 is rebuilt from its own commit. In a fresh clone, `git checkout
f869014`, point `build/` at an empty folder and run `make signoff
THREADS=8` (run release-1.1 added `SIGNOFF_ARGS=--record`). This builds
both levels of release 1.0 from the sources, applies ECO 1 to the top's
final database in `build/parana_rpd_eco1` through that commit's
`flow/eco1.mk`, and judges `rpd_part`, `parana_rpd` and `parana_rpd_eco1`;
it took 1 hour 25 minutes on 8 cores. `make handoff THREADS=4
HANDOFF_RUN=release-1.1` then writes the views with the top taken from the
ECO, and `signoff run signoff/NAME.toml --release` runs on `rpd_part` and
`parana_rpd_eco1`, each with its own `--out`.

## Release 1.0

Release 1.0 is commit 438b2b6 with its run release, whose record is Release
1.0 among the run records. Its top is ECO 1's start database.

## Using the repository

The tools are the ones of the machine image: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is required. ECO 2's patches need `patch` from Debian, which
`.ci/run` installs when it is missing, and `make model` needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, the skew-loss check on its small top, the views' clock-tree-path check on committed excerpts, the stricter antenna check on its small generated case, model unit tests, the flow's Python scripts compiled, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, ECO 2's patched copy and `signoff --only lock,design,bench` on ECO 2's configuration, the partition flow through placement and scan stitching with the floorplan check and its spare-reach fault, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, makes ECO 2 on the top's routed database, runs `signoff run` on the partition beside the top's build, on the top beside ECO 2's build and then on ECO 2, then every own check on the final views, the checks of the checks, and the checks that read a top layout again on ECO 2's; `SIGNOFF_ARGS=--record` records the figures |
| `make route-parana_rpd_eco2` | ECO 2 on the base's routed top in `build/parana_rpd_eco2`: the patched RTL synthesized, the new registers' cones mapped onto spare cells, data pins reconnected, the change routed on Metal1 to Metal4, and the mask list from a layer-by-layer XOR of the two GDS (`flow/eco2.mk`) |
| `make eco2-source eco2-design` | ECO 2's patches from `eco/` applied to a copy of `rtl/`, `model/` and `tb/` in `build/eco2/src`, and the design file that names them (`flow/eco2_source.mk`) |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views and its abstract with antenna figures |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree of `clk` and `ring_clk` with clock slew at three corners, bank SRAM lag, utilization, TopMetal2 spacing, antenna ratios on each whole GDS with drivers and diodes counted from the joining metal (`antenna-gds`), off-list cells, IR share, hold-buffer counts with spare buffers apart, setup lost to clock skew between the top's registers at slow (`skew-loss`), the clock-tree inventory and power breakdown with the top's own share of the power (`power-breakdown`) |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: the partition's and ECO 2's top's views for the SoC (GDS, LEF with antenna figures, Liberty and SPEF per corner, the top's Liberty as a late and an early model, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff`; the top's clock-tree paths are written from the flat tree, and both levels' are checked against it |
| `make power-breakdown`, `make compare-views OLD= NEW=` | clock-tree inventory of both final databases, with the spare flip-flops among the sinks listed apart, and the trees' and spare cells' shares of the sign-off power tables, the top's own share against its limit; the hand-off views of two releases compared (`flow/power.mk`) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

On 8 cores the partition takes about 26 minutes to its views and the top
about 20 minutes more to its GDS, while the partition's sign-off run (about
12 minutes) goes alongside. The top's sign-off run then takes about 12
minutes and the own checks with their tests about 16. One `make signoff`
from an empty build folder took 1 hour 14 minutes (run release-1.3). `make signoff` ends PASS only when every configuration gives
SIGNOFF PASS and every own check passes, OPEN when every miss is on
`signoff/pending`, and FAIL otherwise. A row of `signoff/pending` excuses
only the step that it names: a step's failure is looked up under the
step's own name, ECO 2's steps under `eco2-NAME`. The utilization step
reports the top's starting utilization without failing it
(`REPORT_ONLY=1`), so that it fails on the partition's utilization, on
either outline and on a channel; the reported miss is listed under the
row `top-utilization`.

Each stage is redone when the content of its inputs changes, not their
dates. `build/` may be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and arithmetic
- `doc/floorplan.rst`: outlines, utilization and channels derived
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: views, clocks, resets and start-up
- `model/murphi/README.rst`: the protocol models and their findings

## RTL freeze

The RTL was frozen at commit 8ef4242 ("Hold the command queue's head in a
register") and reopened once, for design review L8: ranks 1 to 3 of each
partition's peak list reached no output, so each partition now reports one
bin. The RTL is frozen again at commit 0509943 ("One-bin peak report: each
partition sends its strongest bin (review L8)"). Later RTL changes need a
reason from a report, a review or a failing test.

## Status

Release 1.6 stands as above: not signed off. What is open:

- Miss, on no pending row: ECO 2 has no layout. Its routes end their third
  round with two Metal2 spacing violations on the rebuilt top, one between
  two of the change's nets beside `spare_02_aoi21_0` and one between the
  tapped base net `_08853_` and a clock net, which ECO 2 may not route
  again. Release 1.5's assignment and the drive-reach assignment of run
  eco2-slew stop at the same two places. `make signoff` ends FAIL on it,
  and ECO 2's sign-off run, own checks and views did not run. ECO 2's
  pending rows keep release 1.5's figures.
- Listed miss (rows `parana_rpd:goals:die_area_um2`,
  `parana_rpd_eco2:goals:die_area_um2` and `top-utilization`): the top's
  outline, 6,422,628 um2 against 6,050,509 um2 and a starting utilization
  of 29.1% against 52% (floorplan document, section 2.5).
- Listed miss (rows `skew-loss` and `eco2-skew-loss`): 1,055 of the base
  top's 34,552 register pairs lose more than 0.1 ns of setup to clock skew
  at slow, worst 0.207 ns, against release 1.5's 197 and release 1.4's
  148. The route repair's clock edits are timed on estimates and routed
  afterwards, and three attempts of this release did not meet it (record
  Release 1.6, section 2).
- Listed miss (rows `power-breakdown` and `eco2-power-breakdown`): the
  top's own share of the power is 9.964 mW against 9.9 mW.
- Listed miss (row `parana_rpd_eco2:electrical`): ECO 2's slew and fanout
  (release 1.5's figures). The drive-reach assignment, which met them on
  release 1.5's top, runs at commit bee31a5.
- Weakness: 19 of the top's 741 hardened-block pins, all at the FIFO, have
  their diode 44.4 to 113.0 um away, since the FIFO's pin rows are full;
  `antenna-gds` finds no gate over a limit there.
- Deviation: ECO 2 takes eight spare flip-flops against the plan's four,
  since the edge test's faces are registered apart (design specification,
  section 8.4), and 42 gates against the plan's ten or so.
- Deviation: the top's `ring_clk` spare flip-flops and its flip-flops with
  reset tied high stand only in the seven clusters within 600 um of the
  ring registers, and the top's spares take 2.59% of its cell area against
  the plan's 2%.
- Weakness: the partition is 33% over the requirements' cell estimate;
  seven mutants change no top-level output; the top's tree has many
  balance delay buffers for its 0.1 ns window.

Closed in release 1.6: the bank SRAM lag (every bank at least release
1.1's figure), and the hand-off's read-back, with an early timing model
for hold at the outputs and a comparison at each output, and its manifest.

Closed in release 1.5: the antenna faults at the partition's bank SRAMs
that the stricter deck finds on release 1.4's GDS, and ECO 2's antenna,
routing and parasitics misses and flat timing.

Closed in release 1.4: spare cells at both levels within 200 um of every
logic cell, the bank SRAM lag (every bank at least release 1.1's), the
hand-off's read-back through the Liberty (within 1 ps of the netlist at
every corner on the base top), the hold buffers (1,479 and 1,140), and
ECO 2's function, frozen layers and equivalence.

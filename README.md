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
top SIGNOFF OPEN on its die-area goal alone, and ECO 2's top SIGNOFF OPEN
on four misses of its own (antenna ratios on four of its nets, Via1 cut
shorts, partial parasitics on two nets, slew and fanout on its long nets),
each on the pending list, with its die-area goal. The hand-off of release
1.4 is therefore the base top's.

![The top level routed, release 1.4: four partitions around the spine, FIFO SRAM at its west end, spare cells in yellow](runs/parana_rpd_routed_1_4.png)

In detail, `make signoff` at commit 18b883e (run release-1.4) built both
levels with spare cells, made ECO 2 and judged the three configurations.
`rpd_part` gives SIGNOFF PASS with 30.67 mW against its 30.9 mW goal, and
`parana_rpd` SIGNOFF OPEN, every check passing but the die-area goal
(6,422,628 against 6,050,509 um2), with the block at 132.60 mW against
133.5 mW and setup at +0.281 ns against +0.173 ns. ECO 2 adds, removes,
moves and resizes no cell, keeps the base layers, Metal5, TopMetal1 and
TopMetal2 with their vias and the clock trees unchanged (`[frozen]`, 12 of
12), proves equivalent to the patched RTL and passes the patched
testbench, setup (+0.267 ns) and hold, DRC and LVS, but fails antenna,
routing, parasitics and electrical checks on its own nets.
Run release-1.4 ended FAIL, on ECO 2's configuration and flat timing, whose
misses stood on no pending row at its commit, and on `test-sram-lag`.
Judged again with the current pending list and steps in which each row
excuses only the step it names (run release-1.4-rejudged: the same
layouts, built again from the release commit, every recorded figure
equal), `make signoff` ends OPEN, every miss on the pending list: both tops'
configurations, the top's starting utilization, the skew loss at both
tops and ECO 2's flat timing; every other step passes, `test-checks`
included. `make handoff` from ECO 2's top stopped in its views stage, and the base top's hand-off passed its read-back through the Liberty at every corner and wrote its manifest. By the specification the block is signed off only when
one `make signoff` gives SIGNOFF PASS at every level and every own check
passes.

## Targets and results

Figures from run release-1.4 (its record is Release 1.4 in `runs/`): `make
signoff` at commit 18b883e, with the RTL of the freeze at commit 0509943
and the locked testbench. Run release-1.4-rejudged (record Release 1.4
judged again) built the same layouts again from that commit on a new
machine, with every recorded figure equal, and judged them with the steps
of commit 15a6a40; the Sign-off row gives its verdicts. The top's figures
are ECO 2's where they differ from the base top's, the delivered top (the
base's in brackets), and release 1.3's figure stands in braces where
release 1.4 changed it or set a target against it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, every own check passing | rpd_part PASS; base top **OPEN** on the die-area goal alone; **ECO 2 OPEN** on antenna, routing, parasitics and electrical (listed) and die area; own checks pass but the listed top utilization (reported), skew loss at both tops and ECO 2's flat timing; `make signoff` **OPEN** {release-1.4: FAIL, ECO 2's misses on no row and `test-sram-lag`} | release-1.4-rejudged |
| Spare cells | every logic cell within 200 um of a cluster, the mix of the specification, section 8 | partition 18 clusters, 315 cells, 1.21% of its cell area, farthest 173.3 um; top 20 clusters, 421 cells, 2.59%, farthest 169.1 um | release-1.4 |
| ECO 2 frozen | no cell added, removed, moved or resized; base layers, clock trees, ports, pins, pin order and outline kept; Metal5 and above unchanged | `[frozen]` 12 of 12; 0 cells added, removed, moved or resized; masks that differ Metal1 to Metal4 and Via1 to Via3 | release-1.4 |
| ECO 2 function | result bit 16 and RESULT_LOW bit 16 `edge`; equivalence with the patched RTL | patched testbench 16 of 16 items on RTL and netlist, fails 7 of 12 runs on the base RTL; equivalence 6 of 6 | release-1.4 |
| Power on the workload | at most 30.9 mW partition, 9.9 mW the top's own, 133.5 mW block | 30.67 mW partition {30.60}, 9.90 mW the top's own {9.81}, 132.60 mW block {132.20} | release-1.4 |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow, typical and fast corners | partition setup +0.306 ns, hold +0.071 ns; top setup +0.267 ns (+0.281; goal +0.173), hold +0.110 ns | release-1.4 |
| Flat timing over both levels | met in every mode and corner | base: func setup +0.281 ns (slow), hold +0.071 ns (fast); ECO 2: setup +0.267 ns, hold +0.071 ns, **4 drivers unannotated (fail)** | release-1.4 |
| Setup lost to skew, top register pairs | 0.1 ns at most at slow | **148 of 34,552 pairs over, worst 0.186 ns (listed miss)**; ECO 2 138 of 34,596, 0.181 ns {523 pairs, 0.169 ns} | release-1.4 |
| Clock slew, every tree pin of both levels | 0.5 ns at every corner and mode | base top 0.421 ns (slow), 0.339 ns (typ), 0.279 ns (fast); ECO 2 0.427, 0.344, 0.284 ns | release-1.4-rejudged |
| clk insertion, flat | 5.1 ns or less; mean within 0.1 ns of release 1.1's 3.217 ns at slow | base top 3.073 to 3.399 ns, mean 3.232 ns at slow {3.265}; 1.281 to 1.441 ns at fast | release-1.4-rejudged |
| clk skew, flat | 0.7 ns at every corner, at most 0.625 ns at slow | 0.326 ns at slow, 0.209 ns typical, 0.160 ns fast | release-1.4 |
| SRAM clock pins' lead, flat | at most 0.067 ns | every SRAM behind the registers' mean (base top: lead -0.088 ns at slow, -0.012 ns at fast) | release-1.4-rejudged |
| Bank SRAM lag behind the partition's mean, slow | at least 0.091, 0.091, 0.076, 0.075 ns | 0.159, 0.158, 0.083, 0.086 ns {0.037, 0.050, 0.085, 0.086} | release-1.4 |
| Hold buffers | partition at most 1,741, top at most 1,722 | partition 1,479 {1,707}; top 1,140 {1,688} | release-1.4 |
| Hand-off read-back | through the Liberty within 2% of the period of the netlist's and at most 0.03 ns more optimistic, every corner | base top: every boundary figure within 1 ps of the netlist's, slow, typical and fast, manifest written {0.186 ns optimistic at slow}; **ECO 2's views not written** (views stage's own check on `plane_data[16]`) | release-1.4 |
| Static IR drop | 2% partition, 1% top | 0.035%, 0.070% | release-1.4 |
| Antennas | the sign-off check at both levels; a diode on the top net of every partition input pin | partition and base top pass; **ECO 2: 4 nets over on Metal3 (listed)** | release-1.4 |
| Four-state reset simulation, scan shift, off-list cells, TopMetal2 spacing | none unknown; every chain; 0; TM2.bR | RTL and both final netlists (base and ECO 2) clear, none unknown; 2 and 10 chains, none missed, on both tops; 0 off-list; no place under 5 um | release-1.4 |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**, floorplan section 2.5) | release-1.4 |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss)** | release-1.4 |
| Tracked and acquisition cycles per sample | 4.0 and 16.0 | 4 and 16 | release-1.4 |
| Partition and top size | about 16,000 and 13,000 cells | 22,988 and 12,174 cells after synthesis (12,339 with ECO 2's patch) | release-1.4 |

Runs are described in [runs/README.rst](runs/README.rst).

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
| `make ci` | the test command: cell-list check, the skew-loss check on its small top, the views' clock-tree-path check on committed excerpts, model unit tests, the flow's Python scripts compiled, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, ECO 2's patched copy and `signoff --only lock,design,bench` on ECO 2's configuration, the partition flow through placement and scan stitching with the floorplan check and its spare-reach fault, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, makes ECO 2 on the top's routed database, runs `signoff run` on the partition beside the top's build, on the top beside ECO 2's build and then on ECO 2, then every own check on the final views, the checks of the checks, and the checks that read a top layout again on ECO 2's; `SIGNOFF_ARGS=--record` records the figures |
| `make route-parana_rpd_eco2` | ECO 2 on the base's routed top in `build/parana_rpd_eco2`: the patched RTL synthesized, the new registers' cones mapped onto spare cells, data pins reconnected, the change routed on Metal1 to Metal4, and the mask list from a layer-by-layer XOR of the two GDS (`flow/eco2.mk`) |
| `make eco2-source eco2-design` | ECO 2's patches from `eco/` applied to a copy of `rtl/`, `model/` and `tb/` in `build/eco2/src`, and the design file that names them (`flow/eco2_source.mk`) |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views and its abstract with antenna figures |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree of `clk` and `ring_clk` with clock slew at three corners, bank SRAM lag, utilization, TopMetal2 spacing, off-list cells, IR share, hold-buffer counts with spare buffers apart, setup lost to clock skew between the top's registers at slow (`skew-loss`), the clock-tree inventory and power breakdown with the top's own share of the power (`power-breakdown`) |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: the partition's and ECO 2's top's views for the SoC (GDS, LEF with antenna figures, Liberty and SPEF per corner, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff`; the top's clock-tree paths are written from the flat tree, and both levels' are checked against it |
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

Release 1.4 stands as above: not signed off. What is open:

- Listed miss (`signoff/pending`, rows `parana_rpd:goals:die_area_um2`,
  `parana_rpd_eco2:goals:die_area_um2` and `top-utilization`): the top's
  outline, as die area (6,422,628 um2 against 6,050,509 um2, at both top
  configurations) and as starting utilization (29.1% against 52%), which
  the utilization step reports without failing. The floorplan document, section
  2.5, gives the bound of every FIFO placement.
- Listed miss (`signoff/pending`, rows `skew-loss` and `eco2-skew-loss`):
  148 of the base top's 34,552 register pairs (138 of 34,596 on ECO 2's) lose more than
  0.1 ns of setup to clock skew at slow, worst 0.186 ns, from the FIFO's
  read-data capture registers into the ingress buffer.
- Listed miss (`signoff/pending`, rows `parana_rpd_eco2:antenna`,
  `parana_rpd_eco2:routing`, `parana_rpd_eco2:parasitics`,
  `parana_rpd_eco2:electrical` and `eco2-flat-timing`): antenna ratios on
  four of ECO 2's nets on Metal3 (up to 603 against 200), four Via1 cut shorts and two nets
  with partial parasitics where a branch repeated its kept wire's via, which
  also leaves four drivers unannotated in ECO 2's flat timing, and 13 pins
  over the 1 ns slew limit and five `peak_index` outputs at fanout 10
  against 8 on the change's long nets between spare clusters. Since the
  run, the splice drops the repeated via and the diode search reaches 400
  um (commit 0e68e4d); trial eco2-trial-1 on a copy of the release's base
  then read no routing or parasitics miss, two nets over an antenna ratio
  and the same slew and fanout misses. These fixes have not been through a
  full `make signoff`.
- Miss of run release-1.4, fixed since: `test-checks` failed on
  `test-sram-lag`, whose planted fault no longer lowered bank 2's lag once
  the route repair delayed bank 0's leaf; commit 52a7886 plants it one
  buffer ahead, and `test-checks` passes in run release-1.4-rejudged.
- Hand-off: `make handoff` from ECO 2's top stopped in its views stage,
  whose self-check found the timing-model writer's clock-to-output arc of
  `plane_data[16]` at 3.881 ns against 3.954 ns timed directly, on the
  change's slow net. The hand-off of the base top, written with
  `HANDOFF_TOP_SRC=build/parana_rpd`, passed its read-back at every corner
  and wrote its manifest (46 files, origin release-1.4); it is the one delivered with
  release 1.4, and ECO 2's views are not delivered.
- Deviation: ECO 2 takes eight spare flip-flops against the plan's four,
  since the edge test's faces are registered apart (design specification,
  section 8.4), and 42 gates against the plan's ten or so.
- Deviation: the top's `ring_clk` spare flip-flops and its flip-flops with
  reset tied high stand only in the seven clusters within 600 um of the
  ring registers, and the top's spares take 2.59% of its cell area against
  the plan's 2%.
- Weakness: the top's own share of the power is 9.897 mW against 9.9 mW,
  with the spares at 0.248 mW.
- Weakness: output hold through the top's Liberty is optimistic, because
  the model has one clock-to-output arc for both checks; the integration
  datasheet, section 1.3, tells the SoC to time output hold on the netlist
  and SPEF.
- Weakness: the partition is 33% over the requirements' cell estimate;
  seven mutants change no top-level output; the top's tree has many
  balance delay buffers for its 0.1 ns window.
- Not run: the stricter antenna deck.

Closed in release 1.4: spare cells at both levels within 200 um of every
logic cell, the bank SRAM lag (every bank at least release 1.1's), the
hand-off's read-back through the Liberty (within 1 ps of the netlist at
every corner on the base top), the hold buffers (1,479 and 1,140), and
ECO 2's function, frozen layers and equivalence.

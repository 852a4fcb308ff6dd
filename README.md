# Parana-RPD

Parana-RPD is the Hough-voting road-plane detector of a stereo driver-assist
SoC, on IHP SG13G2 with the fab's yield-approved cell list at 120 MHz. It
takes disparity samples from the stereo matcher, votes each one into a
32 pitch x 8 roll x 64 height accumulator held in four hardened vote
partitions (`rpd_part`, four 512x32 two-port SRAMs each), fits the strongest
peak at each frame end and sends one 64-bit plane estimate per frame. The top
level (`parana_rpd`) holds the partitions in a 2x2 array around a spine with
the 256x32 FIFO SRAM and the top's own logic. Both levels are routed to GDS,
but the block is **not signed off**: the partition gives SIGNOFF PASS, the
top SIGNOFF OPEN on its die-area goal alone, and `make signoff` ends OPEN on
the rows of `signoff/pending`: the top's outline, measured as die area and
as starting utilization, and the top's hold-buffer count.

![The top level routed, release 1.2: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_routed_1_2.png)

In detail, one `make signoff` from a clean checkout (run release-1.2, commit
10fe3d1) builds both levels with release 1.2's clock trees and gives SIGNOFF
PASS for `rpd_part`, its die-area and power goals met, and SIGNOFF OPEN for
`parana_rpd`, whose every check passes but the die-area goal: the top's die
is 6,422,628 um2 against the specification's 6,050,509 um2. The project's
own checks pass but two listed misses: the same outline as a starting
utilization of 29.1% against 52%, and the top's 2,370 hold buffers against
release 1.1's 2,087. Release 1.2 rebuilt both clock trees for power: the
partition draws 30.60 mW on the workload against release 1.1's 39.43 mW, its
clock trees 4.42 mW against 12.90 mW, and the block 137.89 mW against 173.15
mW. By the specification the block is signed off only when one `make
signoff` gives SIGNOFF PASS at every level and every own check passes.
Release 1.2 (below) is this state, with the views for the SoC.

## Targets and results

Figures from run release-1.2 (its record is Release 1.2 in `runs/`): `make
signoff` at commit 10fe3d1, with the RTL of the freeze at commit 0509943
and the locked testbench. Release 1.1's figure stands in brackets where
release 1.2 set a target against it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, every own check passing | rpd_part PASS; **parana_rpd OPEN** on the die-area goal alone; own checks pass but the top's starting utilization and hold-buffer count | release-1.2 |
| Power on the workload | at most 31.5 mW partition, 141.5 mW block | 30.60 mW partition (39.43), 137.89 mW block (173.15); the top's own 15.50 mW (15.42) | release-1.2 |
| Clock trees' power | reported | partition 4.42 mW in 627 cells (12.90 mW in 944), top 8.87 mW in 964 cells (8.77 mW in 926) | release-1.2 |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow, typical and fast corners | partition setup +0.325 ns, hold +0.079 ns; top setup +0.055 ns, hold +0.093 ns | release-1.2 |
| Flat timing over both levels | met in every mode and corner | func setup +0.055 ns (slow), hold +0.079 ns (fast); shift setup +21.352 ns, hold +0.079 ns | release-1.2 |
| Clock slew, every tree pin of both levels | 0.5 ns at every corner and mode | 0.337 ns (slow), 0.278 ns (typ), 0.233 ns (fast), at the top's `ring_clk` root (release 1.1: 0.546 ns at slow) | release-1.2 |
| clk insertion, flat | 5.1 ns or less; mean within 0.1 ns of release 1.1's at slow | 2.885 to 3.317 ns, mean 3.159 ns at slow (3.217); 1.250 to 1.487 ns at fast | release-1.2 |
| clk skew, flat | 0.7 ns at every corner, no wider than release 1.1's at slow | 0.433 ns at slow (0.625), 0.268 ns typical, 0.237 ns fast | release-1.2 |
| SRAM clock pins' lead, flat | 0.2 ns, and at most release 1.1's | 0.043 ns at slow (0.067), -0.019 ns at fast | release-1.2 |
| Bank SRAM lag behind the partition's mean, slow | at least release 1.1's | banks 2 and 3: 0.085, 0.086 ns (0.076, 0.075); **banks 0 and 1: 0.037, 0.050 ns (0.091)**, a miss, with the SRAM inputs' setup +0.630 ns or more (+0.388) | release-1.2 |
| Hold buffers | not above release 1.1's | partition 1,707 (1,803); **top 2,370 (2,087), listed miss** | release-1.2 |
| Static IR drop | 2% partition, 1% top | 0.035%, 0.103% | release-1.2 |
| Antennas | the sign-off check at both levels; a diode on the top net of every partition input pin from the flow | both levels pass; 224 of 224 partition input pins have a diode on their top net, `check_antennas` with the partition's figures lists 0 nets at the top's last stage | release-1.2 |
| Four-state reset simulation | no output unknown after reset | RTL and both final netlists: none unknown, `scan_out` included | release-1.2 |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | release-1.2 |
| Off-list instances | 0 | 0 in both final netlists and both GDS | release-1.2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | release-1.2 |
| Tracked cycles per sample | 4.0 | 4 | release-1.2 |
| Acquisition cycles per sample | 16.0 | 16 | release-1.2 |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | release-1.2 |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 17 of 20 | release-1.2 |
| Coverage | 90% of lines and branches | 99.68% and 99.17% (top), 99.68% and 99.21% (partition RTL) | release-1.2 |
| Partition size | estimate about 16,000 cells; planned about 21,300 logic cells at LANES 4 (design specification, section 1) | 22,988 cells, 21,323 without buffers and ties, at LANES 4 | release-1.2 |
| Top-level size | estimate and plan about 13,000 cells | 12,174 cells, 11,181 without buffers and ties | release-1.2 |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**: the FIFO's short side under the 1.2:1 ratio, floorplan section 2.5) | release-1.2 |
| Outline ratio | 1.2:1 | partition 1274.88 x 1062.18 um (1.2002), top 2776.32 x 2313.36 um (1.2001) | release-1.2 |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss**, 6.1% over: the same outline miss as the starting utilization) | release-1.2 |
| Plain channel between partitions | 40 um or less | 19.20 um | release-1.2 |

Runs are described in [runs/README.rst](runs/README.rst).

## Release 1.2

Release 1.2 is commit 10fe3d1 with its run release-1.2: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder, then `make handoff` from that run, and `signoff run
signoff/NAME.toml --release` on `rpd_part` and `parana_rpd`. The table
above gives that run's figures; its record is Release 1.2 among the run
records, and the record Power recovery gives the trees that were tried.
Later commits change documents, records and the reasons in
`signoff/pending` only.

Release 1.2 rebuilds both clock trees for power, with the RTL, the
outlines, the macro placement and the pins of release 1.1:

- The partition builds its trees with the project's own builder,
  `flow/openroad/fanout_tree.tcl`: stages of at most eight loads on the
  smallest buffer that keeps the slew near 0.2 ns at slow, `buf_8` leaves
  for the bank capture registers and SRAM clock pins, a buffer beside each
  clock gate, gates joined to the free tree by latency, and delay
  balancing to a 0.22 ns window and to each SRAM's lag (design
  specification, section 3.1).
- The top keeps OpenROAD's builder. Its clock ports get a buffer beside
  each pin, its tap is sized for its loads, and the route repair's clock
  trim keeps the flat mean insertion near release 1.1's; the cells at the
  `clk` pin stay `sg13g2_buf_16`.
- Both levels' constraints limit the clock slew to 0.5 ns, which the own
  clock-tree check reads at every tree pin at three corners (section 3.4).
- The top reads the partition's abstract with antenna figures from its
  floorplan on, and its flow puts a diode on the top net of every
  partition input pin, clock pins included; ECO 1's stage, configuration
  and pending row are gone (integration datasheet, section 1.4).
- The project's configurations carry power goals of 31.5 mW for the
  partition and 141.5 mW for the block (section 3.5), and the own check
  `hold-buffers` holds both levels' hold buffers to release 1.1's counts.

The release runs end SIGNOFF PASS for `rpd_part` and SIGNOFF FAIL for
`parana_rpd`, on its die-area goal alone, since a release run admits
nothing open. `make handoff` delivers both levels' views; the integration
datasheet, section 1.5, lists how they differ from release 1.1's.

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
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, the skew-loss check on its small top, model unit tests, the flow's Python scripts compiled, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, runs `signoff run` on the partition beside the top's build and then on the top, then every own check on the final views and the checks of the checks; `SIGNOFF_ARGS=--record` records the figures |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views and its abstract with antenna figures |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree of `clk` and `ring_clk` with clock slew at three corners, bank SRAM lag, utilization, TopMetal2 spacing, off-list cells, IR share, hold-buffer counts, setup lost to clock skew between the top's registers at slow (`skew-loss`) |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: both levels' views for the SoC (GDS, LEF with antenna figures, Liberty and SPEF per corner, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff`; the top's clock-tree paths are written from the flat tree, and both levels' are checked against it |
| `make power-breakdown`, `make compare-views OLD= NEW=` | clock-tree inventory of both final databases and their share of the sign-off power tables; the hand-off views of two releases compared (`flow/power.mk`) |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

On 8 cores the partition takes about 30 minutes to its views and the top
about 25 minutes more to its GDS, while the partition's sign-off run (about
14 minutes on 6 threads) goes alongside. The top's sign-off run then takes
about 15 minutes and the own checks with their tests about 14. One `make
signoff` from an empty build folder took 1 hour 25 minutes (run
release-1.2). `make signoff` ends PASS only when every configuration gives
SIGNOFF PASS and every own check passes, OPEN when every miss is on
`signoff/pending`, and FAIL otherwise.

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

Release 1.2 stands as above: not signed off, on the top's outline alone
among the sign-off command's checks. What is open:

- Listed miss (`signoff/pending`): the top's outline, as die area
  (6,422,628 um2 against 6,050,509 um2) and as starting utilization (29.1%
  against 52%). The floorplan document, section 2.5, gives the bound of
  every FIFO placement and the two derived bounds.
- Listed miss (`signoff/pending`, own check `hold-buffers`): the top has
  2,370 hold buffers against release 1.1's 2,087 (the partition 1,707
  against 1,803). The partitions' new trees shrink more from the slow to
  the fast corner than release 1.1's, so partitions aligned at slow run
  early at fast and the boundary paths into the top need more hold delay.
  Aiming the tap later cut the count but broke the FIFO's lead, the flat
  mean or the window (record Power recovery, section 10). The hold buffers
  draw 0.159 mW, as release 1.1's 0.160 mW.
- Listed miss (`signoff/pending`, own check `sram-lag`): banks 0 and 1 of
  the partition lag its registers' mean by 0.037 and 0.050 ns at slow
  against release 1.1's 0.091 ns, so their SRAMs lead by up to 0.054 ns
  more than before; the tree stage had them 0.148 and 0.155 ns behind, and
  the routed clock came earlier. The SRAM inputs' setup slack rose to
  +0.630 ns or more (+0.388 ns in release 1.1), and the flat SRAM lead is
  0.043 ns against 0.067 ns.
- Miss: the top's own power is 15.50 mW against release 1.1's 15.42 mW
  (0.6% more), mostly 169 free-leaf padding buffers in place of 136; the
  block's goal of 141.5 mW is met with 137.89 mW.
- Weakness: the top's setup slack at slow is +0.055 ns (release 1.1:
  +0.173 ns), on a path of the top's own from `u_ingress.buffer_read[0]`
  to `u_window.held_keep`, whose capture clock arrives 0.30 ns before the
  launch clock in the top's tree.
- Weakness of release 1.2's views: the top's clock-tree-path figures
  disagree with each other, because the timing-model writer takes a
  partition's register as the extreme but writes only the delay to the
  partition's pin (record Clock views). `make handoff` now writes the
  top's figures from the flat tree and checks both levels' against it.
- Weakness: the partition is 33% over the requirements' cell estimate.
- Deviation: the top's boundary hold repair reads the partition's views
  with 0.04 ns of extra margin rather than the flat netlist.
- Weakness: seven mutants change no top-level output.
- Weakness: `flow/openroad/top_views.tcl` repeats about 15 lines of
  `flow/openroad/abstract.tcl`; they were kept apart because the
  partition's views depend on the latter's content.

Closed in release 1.2: the partition's power goal, the clock slew limit,
the flat window and mean insertion against release 1.1, the antenna repair
in the top's own flow (review E2 and release 1.1's open item), and ECO 1's
frozen-check note, since the ECO is gone.

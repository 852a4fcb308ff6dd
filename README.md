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
as starting utilization, the setup lost to clock skew between the top's
registers, and the partition's bank SRAM lag.

![The top level routed, release 1.3: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_routed_1_3.png)

In detail, one `make signoff` from a clean checkout (run release-1.3, commit
ba5dc06) builds both levels with release 1.3's clock trees and gives SIGNOFF
PASS for `rpd_part` and SIGNOFF OPEN for `parana_rpd`, whose every check
passes but the die-area goal: the top's die is 6,422,628 um2 against the
specification's 6,050,509 um2. Its power goal of 133.5 mW is met with
132.20 mW and its setup goal of +0.173 ns with +0.306 ns. The project's own
checks pass but three listed misses: the same outline as a starting
utilization of 29.1% against 52%, 523 of the top's 34,505 register pairs
losing more than 0.1 ns of setup to clock skew (worst 0.169 ns), and banks
0 and 1 of the partition lagging its registers by less than in release 1.1.
Release 1.3 rebuilt the top's clock trees from their loads: they draw 3.29
mW against release 1.2's 8.87 mW, the top's own cells 9.81 mW against 15.50
mW, and the top needs 1,688 hold buffers against 2,370. `make handoff` wrote
every view, with the top's clock-tree-path figures now equal to the flat
tree's, but its read-back through the top's Liberty missed at slow by
0.019 ns, so no manifest was written (integration datasheet, section 1.3).
By the specification the block is signed off only when one `make signoff`
gives SIGNOFF PASS at every level and every own check passes.

## Targets and results

Figures from run release-1.3 (its record is Release 1.3 in `runs/`): `make
signoff` at commit ba5dc06, with the RTL of the freeze at commit 0509943
and the locked testbench. Release 1.2's figure stands in brackets where
release 1.3 changed it or set a target against it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, every own check passing | rpd_part PASS; **parana_rpd OPEN** on the die-area goal alone; own checks pass but the top's starting utilization, skew loss and the bank SRAM lag | release-1.3 |
| Power on the workload | at most 31.5 mW partition, 133.5 mW block | 30.60 mW partition, 132.20 mW block (137.89); the top's own 9.81 mW (15.50) | release-1.3 |
| Clock trees' power | the top's at most half of release 1.2's 8.87 mW | partition 4.42 mW in 627 cells; top 3.29 mW in 783 cells (8.87 mW in 964) | release-1.3 |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow, typical and fast corners | partition setup +0.325 ns, hold +0.079 ns; top setup +0.306 ns (+0.055; goal +0.173), hold +0.102 ns | release-1.3 |
| Flat timing over both levels | met in every mode and corner | func setup +0.306 ns (slow), hold +0.079 ns (fast); shift setup +21.434 ns, hold +0.079 ns | release-1.3 |
| Setup lost to skew, top register pairs | 0.1 ns at most at slow | **523 of 34,505 pairs over, worst 0.169 ns (listed miss)** (4,600, 0.325 ns); worst top path +0.306 ns with 0.045 ns lost | release-1.3 |
| Clock slew, every tree pin of both levels | 0.5 ns at every corner and mode | 0.399 ns (slow), 0.323 ns (typ), 0.268 ns (fast), at a delay buffer of the top's tree | release-1.3 |
| clk insertion, flat | 5.1 ns or less; mean within 0.1 ns of release 1.1's 3.217 ns at slow | 3.104 to 3.403 ns, mean 3.265 ns at slow (3.159); 1.285 to 1.430 ns at fast | release-1.3 |
| clk skew, flat | 0.7 ns at every corner, at most release 1.1's 0.625 ns at slow | 0.299 ns at slow (0.433), 0.178 ns typical, 0.145 ns fast | release-1.3 |
| SRAM clock pins' lead, flat | 0.2 ns, and at most release 1.1's 0.067 ns | 0.014 ns at slow (0.043), 0.013 ns at fast | release-1.3 |
| Bank SRAM lag behind the partition's mean, slow | at least release 1.1's | banks 2 and 3: 0.085, 0.086 ns (0.076, 0.075); **banks 0 and 1: 0.037, 0.050 ns (0.091), listed miss**, with the SRAM inputs' setup +0.630 ns or more | release-1.3 |
| Hold buffers | partition at most release 1.2's 1,707, top at most release 1.1's 2,087 | partition 1,707; top 1,688 (2,370) | release-1.3 |
| Views' clock-tree paths | the flat tree's within 10 ps, min at most max, slow over typical over fast, both levels | 24 pairs equal to the flat tree, 0 misses (release 1.2's views: 17 misses) | release-1.3 |
| Hand-off read-back | sign-off figures and the netlist's boundary within 2% of the period | netlist: every figure; **boundary through the Liberty 0.186 ns over the netlist's at slow, allowed 0.167 ns**; typical and fast pass | release-1.3 |
| Static IR drop | 2% partition, 1% top | 0.035%, 0.068% | release-1.3 |
| Antennas | the sign-off check at both levels; a diode on the top net of every partition input pin and of each clock port | both levels pass; 224 of 224 partition input pins have a diode on their top net; each clock port's net has one | release-1.3 |
| Four-state reset simulation | no output unknown after reset | RTL and both final netlists: none unknown, `scan_out` included | release-1.3 |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | release-1.3 |
| Off-list instances | 0 | 0 in both final netlists and both GDS | release-1.3 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | release-1.3 |
| Tracked cycles per sample | 4.0 | 4 | release-1.3 |
| Acquisition cycles per sample | 16.0 | 16 | release-1.3 |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | release-1.3 |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 17 of 20 | release-1.3 |
| Coverage | 90% of lines and branches | 99.68% and 99.17% (top), 99.68% and 99.21% (partition RTL) | release-1.3 |
| Partition size | estimate about 16,000 cells; planned about 21,300 logic cells at LANES 4 (design specification, section 1) | 22,988 cells, 21,323 without buffers and ties, at LANES 4 | release-1.3 |
| Top-level size | estimate and plan about 13,000 cells | 12,174 cells, 11,181 without buffers and ties | release-1.3 |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**: the FIFO's short side under the 1.2:1 ratio, floorplan section 2.5) | release-1.3 |
| Outline ratio | 1.2:1 | partition 1274.88 x 1062.18 um (1.2002), top 2776.32 x 2313.36 um (1.2001) | release-1.3 |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss**, 6.1% over: the same outline miss as the starting utilization) | release-1.3 |
| Plain channel between partitions | 40 um or less | 19.20 um | release-1.3 |

Runs are described in [runs/README.rst](runs/README.rst).

## Release 1.3

Release 1.3 is commit ba5dc06 with its run release-1.3: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder, then `make handoff` from that run, and `signoff run
signoff/NAME.toml --release` on `rpd_part` and `parana_rpd`. The table
above gives that run's figures; its record is Release 1.3 among the run
records, and the record Power recovery, section 11, gives the top's trees
that were tried. Later commits change documents, records, the clock
inventory's name rules and the reasons in `signoff/pending` only.

Release 1.3 rebuilds the top's clock trees and fixes the views' clock
figures, with the RTL, the outlines, the macro placement, the pins and the
partition's database of release 1.2 (the partition's views come out byte
for byte as release 1.2's):

- Both top trees are built by the partition's builder,
  `flow/openroad/fanout_tree.tcl`, with the partition's rules, leaves of at
  most 150 um, every leaf balanced at slow to at least the latest leaf less
  0.1 ns with shared delays, and pairs of registers across leaves brought
  closer where their leaves allow; the route repair balances the leaves
  again on the extraction (design specification, section 3.1).
- One `sg13g2_buf_16` beside the `clk` pin drives a chain of buffers along
  the spine to the split into the partition tap and the top's tree, and
  `ring_clk`'s tree ends in one `sg13g2_buf_16` beside its pin; each port's
  net has an antenna diode.
- The views stage writes the top's clock-tree-path figures from the flat
  tree, and `make handoff` checks both levels' against the flat check by
  the same definition (integration datasheet, section 2.3).
- The top's configuration carries goals of 133.5 mW on `power_mw` and
  +0.173 ns on `setup_slack_ns`; the own checks `skew-loss` and `sram-lag`
  join `make signoff`, and `hold-buffers` holds the partition to release
  1.2's 1,707 and the top to release 1.1's 2,087.

The release runs end SIGNOFF PASS for `rpd_part` and SIGNOFF FAIL for
`parana_rpd`, on its die-area goal alone, since a release run admits
nothing open. `make handoff` delivers both levels' views but stops at the
top's read-back through its Liberty, which reads 0.186 ns more boundary
slack at slow than the netlist, against the 0.167 ns allowed, because the
timing-model writer leaves the 5% derates out; the manifest is therefore
missing. The integration datasheet, section 1.5, lists how the views
differ from release 1.2's.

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
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, the skew-loss check on its small top, the views' clock-tree-path check on committed excerpts, model unit tests, the flow's Python scripts compiled, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, runs `signoff run` on the partition beside the top's build and then on the top, then every own check on the final views and the checks of the checks; `SIGNOFF_ARGS=--record` records the figures |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views and its abstract with antenna figures |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree of `clk` and `ring_clk` with clock slew at three corners, bank SRAM lag, utilization, TopMetal2 spacing, off-list cells, IR share, hold-buffer counts with spare buffers apart, setup lost to clock skew between the top's registers at slow (`skew-loss`), the clock-tree inventory and power breakdown with the top's own share of the power (`power-breakdown`) |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: both levels' views for the SoC (GDS, LEF with antenna figures, Liberty and SPEF per corner, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff`; the top's clock-tree paths are written from the flat tree, and both levels' are checked against it |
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

Release 1.3 stands as above: not signed off, on the top's outline alone
among the sign-off command's checks. What is open:

- Listed miss (`signoff/pending`): the top's outline, as die area
  (6,422,628 um2 against 6,050,509 um2) and as starting utilization (29.1%
  against 52%). The floorplan document, section 2.5, gives the bound of
  every FIFO placement and the two derived bounds.
- Listed miss (`signoff/pending`, own check `skew-loss`): 523 of the top's
  34,505 launch and capture pairs lose more than 0.1 ns of setup to clock
  skew at slow, worst 0.169 ns; 230 are recovery pairs from the reset
  synchronizers' second stages (slack +2.9 ns or more) and the worst setup
  pair loses 0.143 ns. The tree stage balances the leaves on the placement's
  estimate and the route repair again on the extraction, but the routed
  clock nets move registers by up to 0.15 ns against the estimate and the
  later incremental routes by up to 0.05 ns, and a delay buffer's step is
  0.12 ns. Four routed trees and a repeater variant were tried (record
  Power recovery, section 11).
- Listed miss (`signoff/pending`, own check `sram-lag`): banks 0 and 1 of
  the partition lag its registers' mean by 0.037 and 0.050 ns at slow
  against release 1.1's 0.091 ns; the partition was not rebuilt, and its
  SRAM inputs have +0.630 ns of setup or more.
- Miss of the hand-off: the read-back through the top's Liberty reads
  0.186 ns more boundary setup slack at slow than the netlist, against the
  0.167 ns allowed, so `make handoff` writes no manifest. The timing-model
  writer leaves the 5% derates out, which on the worst boundary path's
  3.10 ns capture clock is 0.155 ns; release 1.2 read 0.141 ns on another
  path. The integration datasheet, section 1.3, asks the SoC for the margin.
- Weakness: the top's tree has 349 balance delay buffers (0.66 mW), the
  price of a 0.1 ns window on a 2.7 mm spine with a 0.12 ns delay step.
- Deviation: the plan expected the tap to carry the difference between the
  top tree's insertion and the partitions'; in this layout the alignment
  needed none, so the tap is its driver alone and the chain's five delay
  buffers carry all the delay that both branches share.
- Weakness: the partition is 33% over the requirements' cell estimate.
- Deviation: the top's boundary hold repair reads the partition's views
  with 0.04 ns of extra margin rather than the flat netlist.
- Weakness: seven mutants change no top-level output.
- Weakness: `flow/openroad/top_views.tcl` repeats about 15 lines of
  `flow/openroad/abstract.tcl`; they were kept apart because the
  partition's views depend on the latter's content.
- Not run: the stricter antenna deck.

Closed in release 1.3: the top's power (block 132.20 mW against the
133.5 mW goal, its trees 3.29 mW), its setup slack (+0.306 ns against
+0.173 ns), its hold-buffer count (1,688 against 2,087), the top's own
power rise of release 1.2, and the views' clock-tree-path figures, which
now equal the flat tree's at both levels (design review T2).

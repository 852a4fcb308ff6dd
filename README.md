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
the rows of `signoff/pending`, which are one miss (the top's outline)
measured as die area and as starting utilization.

![The top level routed, after ECO 1: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_eco1_routed.png)

In detail, one `make signoff` from a clean checkout (run release-1.1,
commit f869014) builds release 1.0's database of both levels, applies ECO 1
to the top and gives SIGNOFF PASS for `rpd_part`, its die-area goal met,
and SIGNOFF OPEN for `parana_rpd` and for the ECO's top,
`parana_rpd_eco1`, whose every check passes but the die-area goal: the
top's die is 6,422,628 um2 against the specification's 6,050,509 um2. The
project's own utilization check measures the same outline as a starting
utilization of 29.1% against 52%. By the specification the block is signed
off only when one `make signoff` gives SIGNOFF PASS at every level and
every own check passes. Release 1.1 (below) is this state, with the views
for the SoC.

## Targets and results

Figures from run release-1.1 (its record is Release 1.1 in `runs/`): `make
signoff` at commit f869014, with the RTL of the freeze at commit 0509943.
The top's figures are those of ECO 1's top, `parana_rpd_eco1`, which the
hand-off delivers.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, every own check passing | rpd_part PASS; **parana_rpd and parana_rpd_eco1 OPEN** on the die-area goal alone; own checks pass but the top's starting utilization | release-1.1 |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow and fast corners | partition setup +0.077 ns, hold +0.079 ns; top setup +0.173 ns, hold +0.095 ns | release-1.1 |
| Flat timing over both levels | met in every mode and corner | func setup +0.077 ns (slow), hold +0.074 ns (fast); shift setup +21.440 ns, hold +0.074 ns | release-1.1 |
| clk insertion, flat | 5.1 ns or less | 2.913 to 3.538 ns (slow), 1.292 to 1.515 ns (fast) | release-1.1 |
| clk skew, flat | 0.7 ns | 0.625 ns at slow, 0.224 ns at fast | release-1.1 |
| SRAM clock pins' lead | 0.2 ns at most | 0.067 ns (slow), -0.019 ns (fast), flat | release-1.1 |
| Static IR drop | 2% partition, 1% top | 0.059%, 0.102% | release-1.1 |
| Antennas | the sign-off check at both levels; a diode on the top net of every partition input pin | both levels pass; 43 diodes added by ECO 1, every partition input net has one, `check_antennas` with the partition's figures lists 0 nets | release-1.1 |
| ECO 1 frozen layout | no start cell added, removed, moved or resized; its nets only | frozen check passes, 25 nets rerouted (24 with a diode, 1 moved by the router) | release-1.1 |
| Four-state reset simulation | no output unknown after reset | RTL and both final netlists: none unknown, `scan_out` included | release-1.1 |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | release-1.1 |
| Off-list instances | 0 | 0 in both final netlists and both GDS | release-1.1 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | release-1.1 |
| Tracked cycles per sample | 4.0 | 4 | release-1.1 |
| Acquisition cycles per sample | 16.0 | 16 | release-1.1 |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | release-1.1 |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 17 of 20 | release-1.1 |
| Coverage | 90% of lines and branches | 99.68% and 99.17% (top), 99.68% and 99.21% (partition RTL) | release-1.1 |
| Bench runs | 12 at most, 40 s together | 12 runs pass, about 20 s of simulation together | release-1.1 |
| Partition size | estimate about 16,000 cells; planned about 21,300 logic cells at LANES 4 (design specification, section 1) | 22,988 cells, 21,323 without buffers and ties, at LANES 4 | release-1.1 |
| Top-level size | estimate and plan about 13,000 cells | 12,174 cells, 11,181 without buffers and ties | release-1.1 |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**: the FIFO's short side under the 1.2:1 ratio, floorplan section 2.5) | release-1.1 |
| Outline ratio | 1.2:1 | partition 1274.88 x 1062.18 um (1.2002), top 2776.32 x 2313.36 um (1.2001) | release-1.1 |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss**, 6.1% over: the same outline miss as the starting utilization) | release-1.1 |
| Plain channel between partitions | 40 um or less | 19.20 um | release-1.1 |
| Power on the workload | reported | partition 39.4 mW, top 173.2 mW | release-1.1 |

Runs are described in [runs/README.rst](runs/README.rst).

## Release 1.1

Release 1.1 is commit f869014 with its run release-1.1: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder, then `make handoff` from that run, and `signoff run
signoff/NAME.toml --release` on `rpd_part` and `parana_rpd_eco1`. The
table above gives that run's figures; the run's record is Release 1.1
among the run records. Later commits change documents and records, and the
ECO stage's antenna listing file, which the stage's later calls had
overwritten; the stage then writes the same database (record Release 1.1,
section 9).

Release 1.1 is release 1.0 with ECO 1. Release 1.0's RTL and flow scripts
are unchanged, so `make` rebuilds its databases; ECO 1 (`flow/eco1.mk`,
`make eco1`) is a script on the top's final database in its own folder,
`build/parana_rpd_eco1`, with its own sign-off configuration,
`signoff/parana_rpd_eco1.toml` (the top's limits, a `[frozen]` table and
its own targets):

- `flow/openroad/antenna_lef.py` adds antenna figures (gate and diffusion
  area on each pin's net, and the net's own metal and cut area by layer) to
  each signal pin of the partition's abstract and of both hand-off LEFs,
  which `write_abstract_lef` writes without them (integration datasheet,
  section 1.4).
- `flow/openroad/eco1_diodes.tcl` reads the partition's figures, puts an
  `sg13g2_antennanp` in free sites beside each of the 43 partition input
  pins whose top net had no diode (the four `clk` pins on the partition
  clock tap net, the four `ring_clk` pins, and 35 signal pins whose
  boundary diode a repair buffer had left on its input net), routes the 24
  nets again, and stops unless `check_antennas` then lists no net. Before
  the ECO it listed one, `net5270` at `u_part2/cmd_valid`. The flow's own
  fill, GDS and mode-timing steps follow.
- The frozen check passes with no start cell added, removed, moved or
  resized and 25 nets rerouted, the 24 and one that the router moved. It
  counts no antenna cell as added, so `cells_added` reads 0;
  `flow/openroad/layout_changes.py` counts the 43 diodes.

`make handoff` takes the top from the ECO and delivers, into
`build/handoff`, both levels' GDS and LEF with antenna figures, Liberty and
SPEF for the slow, typical and fast corners (each model written in a
session with its corner alone), netlists with and without supply pins, a
stand-alone SDC for each mode and corner, the yield-approved cell list with
every removed cell and its rule, the off-list count of each netlist and GDS
(0), the read-back of the top's views, and a manifest with each file's
SHA-256, the commit and the run (integration datasheet, section 1).

The release runs end SIGNOFF PASS for `rpd_part` and SIGNOFF FAIL for
`parana_rpd_eco1`, on its die-area goal alone, since a release run admits
nothing open. Known misses and deviations:

- **Top outline** (listed miss, the three rows of `signoff/pending`): die
  6,422,628 um2 against 6,050,509 um2, starting utilization 29.1% against
  52%; the ECO keeps release 1.0's outline. The FIFO's 136.97 um short side
  sets the spine at 181.44 um and the 1.2:1 ratio widens the die with it.
  Best built: the west strip, 6,380,610 um2 at 30.5%, routed, but its flat
  `clk` skew of 0.825 ns misses 0.7 ns (run closure-west). Best derived: a
  vertical spine at the FIFO's width, 6,291,490 um2 at 34.2%, which would
  fill 84.5% of the area within reach of the spine with the estimated final
  cells (at 65%: 6,483,123 um2 and 27.2%). Independent of placement, the
  final cells at 65% need 6,103,606 um2 and allow 45.9% (floorplan
  document, section 2.5).
- **Partition size**: 21,323 logic cells (22,988 synthesized) against the
  requirements' estimate of 16,000, 33% over, at LANES 4, the smallest lane
  count that meets both throughput goals. The design specification,
  section 1, now plans that size.
- **Deviation from the plan**: the top's boundary hold is repaired on the
  partition's views with 0.04 ns of extra margin (0.12 ns), not in a session
  that reads the partition flat. The flat timing check in `make signoff`
  judges the result on the ECO's top: +0.074 ns at the fast corner.
- **Mutants**: seven mutants of the two draws (two of the top draw, five of
  the partition draw) change no top-level output. The run record Tests
  for surviving mutants gives each reason and the runs that show it.
- **Antenna, open for a respin**: OpenROAD's `check_antennas` with the
  annotated abstract counts only the top's own wiring against a partition
  pin's gate area (the tap net reads 2.93), so the ECO places its diodes by
  query rather than by that list. The next full rebuild of the flow should
  read the annotated abstract at the top and let `repair_antennas` protect
  clock nets too; ECO 1 leaves the frozen flow as it is.

The antenna weakness of release 1.0, the partition clock tap net without a
diode, is closed by ECO 1.

## Release 1.0

Release 1.0 is commit 438b2b6 with its run release, whose record is Release
1.0 among the run records. Its top is ECO 1's start database: release 1.1
rebuilds it unchanged, and every figure of release 1.0 that the ECO does not
touch is the same in release 1.1.

## Using the repository

The tools are the ones of the machine image: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, model unit tests, ECO 1's sign-off configuration and Python scripts read, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views and applies ECO 1 to the top, runs `signoff run` on the partition beside the top's build, on the top beside the ECO's build and then on the ECO's top, then every own check on the ECO's views and the checks of the checks; `SIGNOFF_ARGS=--record` records the figures |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views (release 1.0's top) |
| `make eco1` | ECO 1 on the top's final database, in `build/parana_rpd_eco1`: the partition's abstract with antenna figures, the diodes, the flow's fill and GDS, both modes' timing and the count of changes against the start |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree, utilization, TopMetal2 spacing, off-list cells, IR share |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: both levels' views for the SoC, the top's from ECO 1 (GDS, LEF with antenna figures, Liberty and SPEF per corner, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff` |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

On 8 cores the partition takes about 31 minutes to its views and the top
about 25 minutes more to its GDS, while the partition's sign-off run (about
14 minutes) goes alongside. ECO 1 then takes about 4 minutes, beside the
top's sign-off run (about 15 minutes on 6 threads); the ECO's sign-off run
takes about 14 minutes and the own checks with their tests about 11. One
`make signoff` from an empty build folder took 1 hour 25 minutes (run
release-1.1). `make signoff` ends PASS only when every configuration gives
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

Release 1.1 stands as above: not signed off, on the top's outline alone.
What is open:

- Listed miss (`signoff/pending`, three rows): the top's outline, as die
  area (6,422,628 um2 against 6,050,509 um2) under the top's and the ECO's
  names, and as starting utilization (29.1% against 52%). The floorplan
  document, section 2.5, gives the bound of every FIFO placement and the
  two derived bounds.
- Weakness, open for a respin: OpenROAD's `check_antennas` with the
  partition's antenna figures counts only the top's own wiring against a
  partition pin's gate area, so its list is no complete check of nets that
  cross the partition's edge; ECO 1 placed its diodes by query. The next
  full rebuild should read the annotated abstract at the top and protect
  clock nets in its antenna repair.
- Sign-off command: its frozen check counts no antenna cell as added, so
  the ECO's `cells_added` reads 0 for 43 diodes and cannot fail on them;
  `flow/openroad/layout_changes.py` counts them (43, and no other cell
  changed). Nothing fails under it, so it has no row on `signoff/pending`.
- Weakness: the ECO's diodes lie 4.5 to 76 um from their pins, in the
  nearest free sites of a spine full of the top's logic.
- Weakness: the partition is 33% over the requirements' cell estimate.
- Deviation: the top's boundary hold repair reads the partition's views
  with 0.04 ns of extra margin rather than the flat netlist.
- Weakness: seven mutants change no top-level output.
- Weakness: `flow/openroad/top_views.tcl` repeats about 15 lines of
  `flow/openroad/abstract.tcl`; they were kept apart because the
  partition's views depend on the latter's content.
- Weakness: the west strip's clock tree overshoots on its free-leaf delay
  chains, so the 0.65% smaller die is not used.

Closed in release 1.1: the partition clock tap net without a diode (and
the `ring_clk` and 35 signal pins like it), by ECO 1; the abstracts without
antenna figures.

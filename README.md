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
the two rows of `signoff/pending`, which are one miss (the top's outline)
measured twice.

![The top level routed: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_routed.png)

In detail, one `make signoff` from a clean checkout (run release, commit
438b2b6) gives SIGNOFF PASS for `rpd_part`, its die-area goal met, and
SIGNOFF OPEN for `parana_rpd`, whose every check passes but its die-area
goal: the top's die is 6,422,628 um2 against the specification's 6,050,509
um2. The project's own utilization check measures the same outline as a
starting utilization of 29.1% against 52%. By the specification the block is
signed off only when one `make signoff` gives SIGNOFF PASS at every level
and every own check passes. Release 1.0 (below) is this state, with the
views for the SoC.

## Targets and results

Figures from run release (its record is Release 1.0 in `runs/`): `make
signoff` at commit 438b2b6, with the RTL of the freeze at commit 0509943.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, every own check passing | rpd_part PASS; **parana_rpd OPEN** on its die-area goal alone; own checks pass but the top's starting utilization | release |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow and fast corners | partition setup +0.077 ns, hold +0.079 ns; top setup +0.173 ns, hold +0.095 ns | release |
| Flat timing over both levels | met in every mode and corner | func setup +0.077 ns (slow), hold +0.074 ns (fast); shift setup +21.443 ns, hold +0.074 ns | release |
| clk insertion, flat | 5.1 ns or less | 2.913 to 3.519 ns (slow), 1.286 to 1.507 ns (fast) | release |
| clk skew, flat | 0.7 ns | 0.606 ns at slow, 0.221 ns at fast | release |
| SRAM clock pins' lead | 0.2 ns at most | 0.056 ns (slow), -0.022 ns (fast), flat | release |
| Static IR drop | 2% partition, 1% top | 0.059%, 0.102% | release |
| Four-state reset simulation | no output unknown after reset | RTL and both final netlists: none unknown, `scan_out` included | release |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | release |
| Off-list instances | 0 | 0 in both final netlists and both GDS | release |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | release |
| Tracked cycles per sample | 4.0 | 4 | release |
| Acquisition cycles per sample | 16.0 | 16 | release |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | release |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 17 of 20 | release |
| Coverage | 90% of lines and branches | 99.68% and 99.17% (top), 99.68% and 99.21% (partition RTL) | release |
| Bench runs | 12 at most, 40 s together | 12 runs pass, about 20 s of simulation together | release |
| Partition size | estimate about 16,000 cells; planned about 21,300 logic cells at LANES 4 (design specification, section 1) | 22,988 cells, 21,323 without buffers and ties, at LANES 4 | release |
| Top-level size | estimate and plan about 13,000 cells | 12,174 cells, 11,181 without buffers and ties | release |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**: the FIFO's short side under the 1.2:1 ratio, floorplan section 2.5) | release |
| Outline ratio | 1.2:1 | partition 1274.88 x 1062.18 um (1.2002), top 2776.32 x 2313.36 um (1.2001) | release |
| Die area | at most 1,354,153 um2 partition, 6,050,509 um2 top | 1,354,152 um2 partition; **6,422,628 um2 top (listed miss**, 6.1% over: the same outline miss as the starting utilization) | release |
| Plain channel between partitions | 40 um or less | 19.20 um | release |
| Power on the workload | reported | partition 39.4 mW, top 173.1 mW | release |

Runs are described in [runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is commit 438b2b6 with its run release: one `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder, then `make handoff` from that run, and `signoff run
signoff/LEVEL.toml --release` on each level. The table above gives that
run's figures; the run's record is Release 1.0 among the run records.

`make handoff` delivers, into `build/handoff`, both levels' GDS and LEF,
Liberty and SPEF for the slow, typical and fast corners (each model written
in a session with its corner alone), netlists with and without supply pins,
a stand-alone SDC for each mode and corner, the yield-approved cell list
with every removed cell and its rule, the off-list count of each netlist and
GDS (0), the read-back of the top's views, and a manifest with each file's
SHA-256, the commit and the run (integration datasheet, section 1).

The release runs end SIGNOFF PASS for `rpd_part` and SIGNOFF FAIL for
`parana_rpd`, on its die-area goal alone, since a release run admits
nothing open. Known misses and deviations:

- **Top outline** (listed miss, both rows of `signoff/pending`): die
  6,422,628 um2 against 6,050,509 um2, starting utilization 29.1% against
  52%. The FIFO's 136.97 um short side sets the spine at 181.44 um and the
  1.2:1 ratio widens the die with it. Best built: the west strip, 6,380,610
  um2 at 30.5%, routed, but its flat `clk` skew of 0.825 ns misses 0.7 ns
  (run closure-west). Best derived: a vertical spine at the FIFO's width,
  6,291,490 um2 at 34.2%, which would fill 84.5% of the area within reach
  of the spine with the estimated final cells (at 65%: 6,483,123 um2 and
  27.2%). Independent of placement, the final cells at 65% need 6,103,606
  um2 and allow 45.9% (floorplan document, section 2.5).
- **Partition size**: 21,323 logic cells (22,988 synthesized) against the
  requirements' estimate of 16,000, 33% over, at LANES 4, the smallest lane
  count that meets both throughput goals. The design specification,
  section 1, now plans that size.
- **Deviation from the plan**: the top's boundary hold is repaired on the
  partition's views with 0.04 ns of extra margin (0.12 ns), not in a session
  that reads the partition flat. The flat timing check after the top's
  route repair and in `make signoff` judges the result: +0.074 ns at the
  fast corner.
- **Mutants**: seven mutants of the two draws (two of the top draw, five of
  the partition draw) change no top-level output. The run record Tests
  for surviving mutants gives each reason and the runs that show it.
- **Antenna, beyond sign-off**: the partition clock tap net of the top
  carries no diode, and a stricter copy of the kit's antenna deck reads a
  ratio of 290 against 200 on it; the kit's deck passes (run record Release
  1.0, section 4).

## Using the repository

The tools are the ones of the machine image: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, model unit tests, the floorplan document's outline bounds, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, runs `signoff run` on the partition beside the top's build and then on the top, then every own check and the checks of the checks; `SIGNOFF_ARGS=--record` records the figures |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree, utilization, TopMetal2 spacing, off-list cells, IR share |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make handoff` | after `make signoff`: both levels' views for the SoC (GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins, stand-alone SDCs, cell list), with a manifest and a read-back, into `build/handoff` |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

On 8 cores the partition takes about 32 minutes to its views and the top
about 25 minutes more to its GDS, while the partition's sign-off run (about
14 minutes) goes alongside; the top's sign-off run takes about 12 minutes
and the own checks with their tests about 11. One `make signoff` from an
empty build folder took 1 hour 20 minutes (run release). `make signoff`
ends PASS only when both levels give SIGNOFF PASS and every own check
passes, OPEN when every miss is on `signoff/pending`, and FAIL otherwise.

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

Release 1.0 stands as above: not signed off, on the top's outline alone.
What is open:

- Listed miss (`signoff/pending`, two rows): the top's outline, as die area
  (6,422,628 um2 against 6,050,509 um2) and as starting utilization (29.1%
  against 52%). The floorplan document, section 2.5, gives the bound of
  every FIFO placement and the two derived bounds.
- Weakness: the partition is 33% over the requirements' cell estimate.
- Deviation: the top's boundary hold repair reads the partition's views
  with 0.04 ns of extra margin rather than the flat netlist.
- Weakness: seven mutants change no top-level output.
- Weakness: `flow/openroad/top_views.tcl` repeats about 15 lines of
  `flow/openroad/abstract.tcl`; they were kept apart because the
  partition's views depend on the latter's content.
- Weakness: the west strip's clock tree overshoots on its free-leaf delay
  chains, so the 0.65% smaller die is not used.
- Weakness found after the release run: a stricter copy of the kit's
  antenna deck, which credits only diodes, marks one net of the top's GDS,
  the partition clock tap net, at a ratio of 290 against 200 (Metal5 and
  below: 220). The kit's own deck and the sign-off command's antenna check
  pass. The top's boundary diodes leave clock nets out; the record of run
  release gives the repair, which release 1.0 does not carry.

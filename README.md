# Parana-RPD

Parana-RPD is the Hough-voting road-plane detector of a stereo driver-assist
SoC, on IHP SG13G2 with the fab's yield-approved cell list at 120 MHz. It
takes disparity samples from the stereo matcher, votes each one into a
32 pitch x 8 roll x 64 height accumulator held in four hardened vote
partitions (`rpd_part`, four 512x32 two-port SRAMs each), fits the strongest
peak at each frame end and sends one 64-bit plane estimate per frame. The top
level (`parana_rpd`) holds the partitions in a 2x2 array around a spine with
the 256x32 FIFO SRAM and the top's own logic.

![The top level routed: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_routed.png)

Both levels are routed to GDS and **signed off**: one `make signoff` from a
clean checkout (run closure, commit 386a1df) gives SIGNOFF PASS for
`rpd_part` (28 checks) and for `parana_rpd` (30 checks, the partition's run
included), and every own check passes but one. The top's starting
utilization of 29.1% misses the specification's 52%, a miss that the
specification lets stand; it is listed in `signoff/pending`, and `make
signoff` therefore ends OPEN.

## Targets and results

Figures from run closure (its record is Closure pass in `runs/`): `make
signoff` at commit 386a1df, with the RTL of the freeze at commit 0509943.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | rpd_part PASS, parana_rpd PASS | closure |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow and fast corners | partition setup +0.077 ns, hold +0.079 ns; top setup +0.173 ns, hold +0.095 ns | closure |
| Flat timing over both levels | met in every mode and corner | func setup +0.077 ns (slow), hold +0.074 ns (fast); shift setup +21.443 ns, hold +0.074 ns | closure |
| clk insertion, flat | 5.1 ns or less | 2.913 to 3.519 ns (slow), 1.286 to 1.507 ns (fast) | closure |
| clk skew, flat | 0.7 ns | 0.606 ns at slow, 0.221 ns at fast | closure |
| SRAM clock pins' lead | 0.2 ns at most | 0.056 ns (slow), -0.022 ns (fast), flat | closure |
| Static IR drop | 2% partition, 1% top | 0.059%, 0.102% | closure |
| Four-state reset simulation | no output unknown after reset | RTL and both final netlists: none unknown, `scan_out` included | closure |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | closure |
| Off-list instances | 0 | 0 in both final netlists and both GDS | closure |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | closure |
| Tracked cycles per sample | 4.0 | 4 | closure |
| Acquisition cycles per sample | 16.0 | 16 | closure |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | closure |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 17 of 20 | closure |
| Coverage | 90% of lines and branches | 99.68% and 99.17% (top), 99.68% and 99.21% (partition RTL) | closure |
| Bench runs | 12 at most, 40 s together | 12 runs pass, about 20 s of simulation together | closure |
| Partition size | about 16,000 cells | 22,988 cells, 21,323 without buffers and ties, at LANES 4 | closure |
| Top-level size | about 13,000 cells | 12,174 cells, 11,181 without buffers and ties | closure |
| Starting utilization | 53% partition, 52% top | 52.6% partition, **29.1% top (listed miss**: the FIFO's short side under the 1.2:1 ratio, floorplan section 2.5) | closure |
| Outline ratio | 1.2:1 | partition 1274.88 x 1062.18 um (1,354,152 um2), top 2776.32 x 2313.36 um (6,422,628 um2) | closure |
| Plain channel between partitions | 40 um or less | 19.20 um | closure |
| Power on the workload | reported | partition 39.4 mW, top 173.1 mW | closure |

Runs are described in [runs/README.rst](runs/README.rst).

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

On 8 cores the partition takes about 31 minutes to its views and the top
about 29 minutes to its GDS, while the partition's sign-off run (about
15 minutes) goes alongside; the top's sign-off run takes about 18 minutes
and the own checks about 5. One `make signoff` from an empty build folder
took 1 hour 17 minutes (run closure).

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

Both levels are signed off by the sign-off command in run closure, and
`make handoff` builds the views for the SoC from that run's databases. What
is open:

- Pending (`signoff/pending`): the top's starting utilization is 29.1%
  against 52%. The FIFO's 136.97 um short side must fit across the spine or
  a side strip, and the 1.2:1 ratio widens the die with it. The floorplan
  document, section 2.5, gives the bound of every FIFO placement. The west
  strip reaches 30.5% on a 0.65% smaller die and routes, but its clock tree
  misses the flat window (0.825 ns at the slow corner, run closure-west), so
  the spine layout is kept.
- The partition has 21,323 logic cells against the planned 16,000. LANES
  stays at 4, because 3 lanes miss the locked throughput goals (6 and 22
  cycles per sample). The lanes and banks are now the largest units.
- Seven mutants of the two draws change no top-level output; the mutant
  record gives each reason and the runs that show it.
- The top's hold repair reads the partition's views with 0.04 ns of extra
  margin, rather than the flat netlist, and the flat timing check after the
  route repair judges the result (+0.074 ns flat at the fast corner).
- The die-area goals of both levels wait for the next review of the locked
  limits, from the outlines of the floorplan document.
- `flow/openroad/top_views.tcl` repeats about 15 lines of
  `flow/openroad/abstract.tcl`; they were kept apart because the
  partition's views depend on the latter's content.

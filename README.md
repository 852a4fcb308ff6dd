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

Both levels are routed to GDS and **signed off**: `signoff run` gives
SIGNOFF PASS for `rpd_part` (28 checks) and for `parana_rpd` (30 checks,
the partition's run included), in run full-pass. Three of the project's own
targets are missed, and are listed under Status: the flat clk skew at the
slow corner, an unknown `scan_out` in the four-state netlist simulation,
and the top's starting utilization.

## Targets and results

Figures from run full-pass (its record is First full pass in `runs/`), at
the RTL freeze.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | rpd_part PASS, parana_rpd PASS | full-pass |
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV, both modes, slow and fast corners | partition setup +0.104 ns, hold +0.073 ns; top setup +0.011 ns, hold +0.068 ns | full-pass |
| Flat timing over both levels | met in every mode and corner | func setup +0.011 ns (slow), hold +0.027 ns (fast); shift setup +21.106 ns, hold +0.027 ns | full-pass |
| clk insertion, flat | 5.1 ns or less | 3.326 to 4.150 ns (slow), 1.454 to 1.771 ns (fast) | full-pass |
| clk skew, flat | 0.7 ns | **0.825 ns at slow (miss)**, 0.317 ns at fast | full-pass |
| SRAM clock pins' lead | 0.2 ns at most | 0.029 ns (flat), partition 0.030 ns | full-pass |
| Static IR drop | 2% partition, 1% top | 0.058%, 0.096% | full-pass |
| Four-state reset simulation | no control output unknown after reset | RTL: none unknown; netlists: no control output, but **`scan_out` unknown (miss)** | full-pass |
| Scan shift of the final netlists | every chain | partition 2 chains, top 10 chains, none missed | full-pass |
| Off-list instances | 0 | 0 in both final netlists and both GDS | full-pass |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no place closer | full-pass |
| Tracked cycles per sample | 4.0 | 4 | full-pass |
| Acquisition cycles per sample | 16.0 | 16 | full-pass |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | full-pass |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 28 of 30 and 18 of 20; partition draw 26 of 30 and 16 of 20 | full-pass |
| Coverage | 90% of lines and branches | 99.69% and 99.20% (top), 99.71% and 99.26% (partition RTL) | full-pass |
| Bench runs | 12 at most | 12 runs pass, about 40 s of simulation | full-pass |
| Partition size | about 16,000 cells | 34,544 cells, 26,873 without buffers and ties, at LANES 4 | full-pass |
| Top-level size | about 13,000 cells | 12,312 cells, 11,300 without buffers and ties | full-pass |
| Starting utilization | 53% partition, 52% top | 52.4% partition, **27.7% top (miss**: spine sized for the FIFO, floorplan section 2.1) | full-pass |
| Outline ratio | 1.2:1 | partition 1338.24 x 1115.10 um (1,492,271 um2), top 2903.04 x 2419.20 um (7,023,034 um2) | full-pass |
| Plain channel between partitions | 40 um or less | 19.20 um | full-pass |
| Power on the workload | reported | partition 40.9 mW, top 182.1 mW | full-pass |

Runs are described in [runs/README.rst](runs/README.rst).

## Using the repository

The tools are the ones of the machine image: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, model unit tests, `signoff --only lock,design,bench,coverage,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make signoff` | builds both levels to GDS and the partition's views, runs `signoff run` on the partition and then the top, then every own check and the checks of the checks; `SIGNOFF_ARGS=--record` records the figures |
| `make route-rpd_part views-rpd_part` | the partition from synthesis to GDS, and its LEF, Liberty and SPEF per corner, each written in a session with that corner alone |
| `make route-parana_rpd` | the top from synthesis to GDS, against the routed partition's views |
| `make -k checks` | the project's own checks on the final views: four-state reset simulation, scan shift, flat timing, flat clock tree, utilization, TopMetal2 spacing, off-list cells, IR share |
| `make -k test-checks` | plants one fault for each own check and passes when each check rejects it |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

On 8 cores the partition takes about 40 minutes to its views and the top
about 30 minutes to its GDS; a sign-off run takes 15 to 20 minutes at each
level (run full-pass).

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

The RTL is frozen at commit 8ef4242 ("Hold the command queue's head in a
register"). Later RTL changes need a reason from a report, a review or a
failing test.

## Status

Both levels are signed off by the sign-off command. What is open:

- Flat clk skew at the slow corner is 0.825 ns against 0.7 ns (insertion
  3.326 to 4.150 ns, from a partition register to a top register). The
  top's free leaves were delayed to its gated registers' mean of 3.77 ns,
  above the partitions' registers, whose pins need about 0.3 ns more delay
  in the top's tree. A trial that balanced every leaf group and the
  partition pins together brought the estimate after the tree to about
  0.6 ns, but cost hold margin (0.030 ns at the top) and left one FIFO
  output over its load limit, so it was not kept (run record, section 6).
  The fast corner's skew is 0.317 ns.
- `scan_out` is unknown after reset in the four-state simulation of both
  final netlists, because each chain ends on a flip-flop without a reset.
  No control output is unknown. The stitcher must end each chain on a
  flip-flop with a reset, which reruns both levels from the scan stitch.
- The top's starting utilization is 27.7% against 52%, because the spine
  must hold the 137 um FIFO macro. The floorplan document gives the cause
  and the comparison with a south band.
- The partition is about twice its planned cell count. LANES stays at 4,
  because 3 lanes miss the locked throughput goals (6 and 22 cycles per
  sample). The peak scan and the arbiter with its replay queues are the
  largest units.
- Ranks 1 to 3 of each partition's peak list change no top-level output,
  so two peak-scan mutants survive and cannot be caught at the top (design
  review L8). Four other survivors are equivalent or invisible at the ports;
  the mutant record gives each reason.
- The bench's twelve runs take about 40 s of simulation, at the bench
  budget.
- Views of the top level itself (LEF and Liberty for the SoC) are not built.
- Flat hold at the fast corner is 0.027 ns against 0.068 ns at the top
  alone: the partition's timing views hide some boundary spread.

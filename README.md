# Parana-RPD

Parana-RPD is the Hough-voting road-plane detector of a stereo driver-assist
SoC, on IHP SG13G2 with the fab's yield-approved cell list at 120 MHz. It
takes disparity samples from the stereo matcher, votes each one into a
32 pitch x 8 roll x 64 height accumulator held in four hardened vote
partitions (`rpd_part`, four 512x32 two-port SRAMs each), fits the strongest
peak at each frame end and sends one 64-bit plane estimate per frame. The top
level (`parana_rpd`) holds the partitions in a 2x2 array around a spine with
the 256x32 FIFO SRAM and the top's own logic.

![The top level placed: four partitions around the spine, FIFO SRAM at its west end](runs/parana_rpd_placed.png)

The design is **not signed off**: both levels are synthesized at full size
and placed with timing met, the partition has its clock tree, and routing,
GDS and the full sign-off runs are open (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 120 MHz, 0.25 ns setup uncertainty, 5% OCV | partition setup WNS 0 (worst +0.038 ns), top 0 (+0.173 ns) at placement, slow corner | placement-closure |
| Partition after its clock tree | setup and hold met | setup -0.001 ns at one endpoint, hold +0.030 ns (fast), shift hold +0.030 ns | placement-closure |
| clk insertion, skew | 5.1 ns, 0.7 ns, SRAM lead 0.2 ns | partition alone 2.05 to 2.35 ns, 0.30 ns, SRAM pins 0.06 ns late; flat figure open | placement-closure |
| Tracked cycles per sample | 4.0 | 4 | bench-rtl |
| Acquisition cycles per sample | 16.0 | 16 | bench-rtl |
| Conflict rate on the workload scene | reported | 34.16% of votes replayed | bench-rtl |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mutants-ci |
| Bench runs | 12 at most, under 40 s | 11 runs pass, 46 s including the build | mutants-ci |
| Partition size | about 16,000 cells | 31,774 cells (25,067 without buffers and ties) at LANES 4 | trial-synthesis |
| Top-level size | about 13,000 cells | 12,284 cells (11,283 without buffers and ties) | trial-synthesis |
| Starting utilization | 53% partition, 52% top | 52.5% partition, 28.2% top (spine sized for the FIFO, floorplan section 2) | first-placement |
| Outline ratio | 1.2:1 | partition 1315.68 x 1096.20 um, top 2857.92 x 2381.40 um | first-placement |
| Plain channel between partitions | 40 um or less | 19.20 um | first-placement |
| Off-list instances | 0 | 0 in both synthesized netlists (final netlists and GDS open) | trial-synthesis |
| Global-route overflow, partition | 0 | 0 | placement-closure |
| Static IR drop | 2% partition, 1% top | open | -- |

Runs are described in [runs/README.rst](runs/README.rst).

## Using the repository

The tools are the ones of the machine image: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: cell-list check, model unit tests, `signoff --only lock,design,bench,mutants` on the top, the partition flow through placement and scan stitching with the floorplan check, and `signoff --early` on both levels |
| `make synth` | synthesis of both levels into `build/LEVEL/synth` |
| `make place-rpd_part abstract-rpd_part place-parana_rpd` | both levels placed and repaired, the top from the partition's abstract |
| `make cts-rpd_part` | the partition's clock tree and hold repair |
| `make model` | the Murphi protocol models (outside CI) |
| `make cases` is `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |
| `make checks` | the project's own checks on the final views (open until routing) |

Each stage is redone when the content of its inputs changes, not their
dates. `build/` may be a link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and arithmetic
- `doc/floorplan.rst`: outlines, utilization and channels derived
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: views, clocks, resets and start-up
- `model/murphi/README.rst`: the protocol models and their findings

## Status

Open items, also listed in `signoff/pending`:

- Routing, fill, GDS, extracted timing and the full `signoff run` of both
  levels have not been run, so nothing here is signed off.
- The top level's clock tree is not built. Insertion and skew across both
  levels (`scripts/clock_tree.tcl`), flat timing, IR drop, TopMetal2 spacing,
  off-list counts in the final views and the scan shift of the final
  netlists are written and seen to fail on bad inputs, but have no final
  views to judge yet.
- The top's starting utilization is 28.2% against 52%, because the spine
  must hold the 137 um FIFO macro. The floorplan document gives the cause
  and the comparison with a south band.
- The partition is about twice its planned cell count. LANES stays at 4,
  because 3 lanes miss the locked throughput goals (6 and 22 cycles per
  sample). The peak scan (about 8,500 cells) and the arbiter with its replay
  queues (about 3,500) are the largest units.
- Five mutants survive the bench: a missing reset on the window's held
  beat, two in the peak scan's top-4 ranking, one in the replay packing of
  the arbiter and one on the tracker's filter enable. They need better
  tests.
- Two counter cases (a counter driven past 65,535, five or more saturated
  maxima) and frame-number wrap exist only as long cases of the generator
  (`--long`) and are not in the bench.

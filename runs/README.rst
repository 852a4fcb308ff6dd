.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

===============
Parana-RPD runs
===============

Each run that decided something has a record beside this table. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty in mode ``func``, from OpenROAD with estimated parasitics unless
stated. Top-level timing rests on the placed partition's abstract and is an
estimate. The runs are listed below.

====================  ===========  ==============  =========  ==========  ========  ========  ====  ==============
Run                   Level        Stage reached   WNS (ns)   TNS (ns)    Hold      Overflow  DRC   Cell area um2
====================  ===========  ==============  =========  ==========  ========  ========  ====  ==============
trial-synthesis       rpd_part     synthesis       --         --          --        --        --    438,137
trial-synthesis       parana_rpd   synthesis       --         --          --        --        --    220,411
first-placement       rpd_part     detail place    -1.765     -1,405      --        465       --    468,549
first-placement       parana_rpd   detail place    -1.351     -4.8        --        0         --    277,563
placement-closure     rpd_part     repair          0          0           -0.223    0         --    471,236
placement-closure     parana_rpd   repair          0          0           --        0         --    277,563
placement-closure     rpd_part     clock tree      -0.001     -0.001      +0.030    0         --    536,119
bench-rtl             parana_rpd   RTL bench       --         --          --        --        --    --
mutants-ci            parana_rpd   RTL mutants     --         --          --        --        --    --
full-pass             rpd_part     sign-off        +0.104     0           +0.073    0         0     569,005
full-pass             parana_rpd   sign-off        +0.011     0           +0.068    0         0     352,220
closure-trial         parana_rpd   route repair    +0.127     0           +0.096    0         --    338,175
closure-west          parana_rpd   route repair    +0.140     0           +0.118    0         --    347,900
closure               rpd_part     sign-off        +0.077     0           +0.079    0         0     480,268
closure               parana_rpd   sign-off        +0.173     0           +0.095    0         0     338,340
release               rpd_part     sign-off        +0.077     0           +0.079    0         0     480,268
release               parana_rpd   sign-off        +0.173     0           +0.095    0         0     338,340
release-1.1           rpd_part     sign-off        +0.077     0           +0.079    0         0     480,268
release-1.1           parana_rpd   sign-off        +0.173     0           +0.095    0         0     338,340
release-1.1           eco1 top     ECO sign-off    +0.173     0           +0.095    0         0     338,574
release-1.2           rpd_part     sign-off        +0.325     0           +0.079    0         0     449,343
release-1.2           parana_rpd   sign-off        +0.055     0           +0.093    0         0     340,307
clock-views           both         hand-off views  --         --          --        --        --    --
release-1.3           rpd_part     sign-off        +0.325     0           +0.079    0         0     449,343
release-1.3           parana_rpd   sign-off        +0.306     0           +0.102    0         0     310,761
handoff-derates       parana_rpd   hand-off views  --         --          --        --        --    --
sram-lag              rpd_part     sign-off        +0.327     0           +0.064    0         0     449,588
release-1.4           rpd_part     sign-off        +0.306     0           +0.071    0         0     451,341
release-1.4           parana_rpd   sign-off        +0.281     0           +0.110    0         0     312,625
release-1.4           eco2 top     ECO sign-off    +0.267     0           +0.110    0         0     312,625
eco2-trial-1          eco2 top     ECO routes      +0.268     0           +0.110    0         0     312,625
release-1.4-rejudged  rpd_part     sign-off        +0.306     0           +0.071    0         0     451,341
release-1.4-rejudged  parana_rpd   sign-off        +0.281     0           +0.110    0         0     312,625
release-1.4-rejudged  eco2 top     ECO sign-off    +0.267     0           +0.110    0         0     312,625
release-1.5           rpd_part     sign-off        +0.259     0           +0.080    0         0     453,299
release-1.5           parana_rpd   sign-off        +0.375     0           +0.103    0         0     313,517
release-1.5           eco2 top     ECO sign-off    +0.327     0           +0.101    0         0     313,517
eco2-slew             eco2 top     ECO checks      +0.337     0           +0.103    0         --    313,517
release-1.6           rpd_part     sign-off        +0.288     0           +0.069    0         0     453,475
release-1.6           parana_rpd   sign-off        +0.368     0           +0.104    0         0     313,488
====================  ===========  ==============  =========  ==========  ========  ========  ====  ==============

The hold figure of the repair stage is at the fast corner with ideal
clocks, before the clock tree and hold repair. The route-repair rows are the
stage's own figures on the routed stage's extraction. The full-pass,
closure and release figures are the sign-off command's, on extracted parasitics, with hold at the fast corner
and the cell area of the placed cells without fill. The records are:

- ``trial_synthesis.rst``: cell counts at 3, 4 and 5 lanes and the choice of LANES
- ``first_placement.rst``: both floorplans placed without timing repair
- ``placement_closure.rst``: modes, repair, pin channels and the partition's tree
- ``bench_rtl.rst``: the testbench on the RTL, throughput figures
- ``model_check.rst``: the Murphi runs
- ``mutants_yosys_read.rst``: the bench on the RTL as Yosys reads it
- ``mutants_ci.rst``: the function checks as CI runs them
- ``mutant_tests.rst``: tests for the surviving mutants of both draws
- ``own_checks.rst``: the own checks made ready on an earlier routed partition
- ``closure.rst``: one ``make signoff`` from a clean checkout (run closure),
  with the trials closure-trial and closure-west; its logs are those of
  commit 7dc4e3b in the history, and its recorded figures and pictures
  equal run release's
- ``release.rst``: release 1.0, one ``make signoff`` from a clean checkout
  with the die-area goals in (run release), the hand-off from it and the
  release runs of both levels; its logs are those of commit 04e712f in the
  history, and its figures equal run release-1.1's for the partition and
  for release 1.0's top; the two routed pictures ``rpd_part_routed.png``
  and ``parana_rpd_routed.png`` are this run's
- ``release_1_1.rst``: release 1.1, one ``make signoff`` from a clean
  checkout that builds release 1.0 and applies ECO 1 (run release-1.1),
  the hand-off from the ECO's top and the release runs of the partition
  and the ECO's top; its logs are those of commit 801ccc6 in the history,
  and ``parana_rpd_eco1_routed.png`` beside it is this run's
- ``power_recovery.rst``: release 1.2's clock power recovery: the trees,
  their power and the hand-off views of run release-1.1 as ``make
  power-breakdown`` and ``make compare-views`` read them, then the
  partition trees tried at the tree stage (t1 to t3, f2, f3) and the top
  trees routed (r1 to r5) on the development build
- ``release_1_2.rst``: release 1.2, one ``make signoff`` from a clean
  checkout (run release-1.2), the hand-off from it and the release runs of
  both levels; its logs and ``signoff.csv`` are those of commit b001306
  in the history, and ``rpd_part_routed_1_2.png`` and
  ``parana_rpd_routed_1_2.png`` beside it are this run's
- ``release_1_3.rst``: release 1.3, the top's trees from their loads and
  the views' clock figures, one ``make signoff`` from a clean checkout (run
  release-1.3), the hand-off from it and the release runs of both levels;
  the logs ``signoff_rpd_part.txt`` and ``signoff_parana_rpd.txt``,
  ``signoff.csv`` and ``parana_rpd_routed_1_3.png`` beside it are this
  run's
- ``clock_views.rst``: why the top's clock-tree-path figures disagree
  (the timing-model writer stops at the partitions' pins), their
  definition and release 1.2's figures by it, the views stage and check
  that write and hold them, ``ring_clk`` in the flat clock-tree check, and
  the bank SRAM lag check, all on a copy of run release-1.2's build
- ``handoff_derates.rst``: the top's Liberty with the derates written into
  its check and clock-to-output arcs, and the read-back of each clock
  through it without derates, before and after, with two bad inputs, on a
  copy of run release-1.3's build
- ``sram_lag.rst``: the bank SRAMs balanced on the extraction by the
  partition's route repair (run sram-lag), the partition rebuilt from a
  copy of run release-1.3's build and signed off alone, with the flat lag
  check on release 1.3's top
- ``release_1_4.rst``: release 1.4, spare cells at both levels and ECO 2
  on spare cells in metal alone, one ``make signoff`` at commit 18b883e
  (run release-1.4) over base layouts built at commit a7a23f5 in the same
  build folder, the hand-off and the release runs of the three
  configurations, and trial eco2-trial-1 of ECO 2's stage on a copy of the
  run's base after it; ``rpd_part_routed_1_4.png`` and
  ``parana_rpd_routed_1_4.png`` beside it are this run's, and its logs
  ``signoff_*.txt`` and ``signoff.csv`` are those of commit 959fd2e in the
  history
- ``release_1_4_rejudged.rst``: release 1.4's layouts built again from the
  release commit on a new machine, equal to run release-1.4's in every
  recorded figure, and judged by ``make signoff`` with the corrected steps
  of commit 15a6a40 (run release-1.4-rejudged); a planted failure of the
  base top's flat timing ending OPEN before the change and FAIL after it;
  the base top's hand-off written again; the delivered release's scan
  chain lengths, clock references, read-back, clock-tree, IR and
  output-hold figures, and which figures of the Release 1.4 record are
  ECO 2's top's
- ``release_1_5.rst``: release 1.5, a diode beside every pin of a hardened
  block at both levels and the project's stricter antenna check on each
  whole GDS, which finds release 1.4's partition over the limit at a bank
  SRAM; both levels rebuilt from global route on, the top's setup sized up
  to its goal in the ECO stage, ECO 2 made again, one ``make signoff`` at
  commit ea627c3 (run release-1.5) over layouts built by earlier starts in
  the same build folder, the hand-off and the release runs;
  ``signoff_parana_rpd_eco2.txt``, ``rpd_part_routed_1_5.png`` and
  ``parana_rpd_routed_1_5.png`` beside it are this run's
- ``release_1_6.rst``: release 1.6, the clock leaves' loads without
  antenna diodes, the top's early timing model and ECO 2's route stop; one
  ``make signoff`` at commit 525f86e (run release-1.6) over layouts built
  by earlier starts in the same build folder, and the base top's hand-off;
  the logs ``signoff_rpd_part.txt`` and ``signoff_parana_rpd.txt``,
  ``signoff.csv`` (its ECO 2 rows release 1.5's),
  ``rpd_part_routed_1_6.png`` and ``parana_rpd_routed_1_6.png`` beside it
  are this run's; ``signoff_parana_rpd_eco2.txt`` is release 1.5's
- ``eco2_slew.rst``: ECO 2's spares assigned by their drivers' reach, with
  spare buffers and inverter pairs on long wires and spare buffers at the
  ``peak_index`` fanout, built on a copy of run release-1.5's build (run
  eco2-slew) and judged by the electrical, antenna, routing, parasitics,
  frozen, equivalence, slack and crossing checks alone
- ``full_pass.rst``: both levels to GDS, both sign-off runs and the own checks
  of the first full pass; its logs, ``signoff.csv`` and pictures are those of
  commit e9e2a5e in the history

.. ===========================================================================
.. full_pass.rst : both levels from RTL to GDS and sign-off
.. ===========================================================================

==============================
First full pass, run full-pass
==============================

Both levels were built from the RTL at the freeze (commit 8ef4242) with the
flow of commit 643eeaa, on 8 threads for the partition and 6 to 8 for the
top, and judged by the sign-off command and the project's own checks. The
commands were:

.. code-block:: text

   make route-rpd_part views-rpd_part THREADS=8
   make route-parana_rpd THREADS=6
   signoff run signoff/rpd_part.toml -j 8 --record
   signoff run signoff/parana_rpd.toml -j 7 --record
   make -k checks THREADS=8
   make -k test-checks THREADS=8

The sign-off logs were ``signoff_rpd_part.txt`` and
``signoff_parana_rpd.txt`` beside this record, with the recorded figures in
``signoff.csv``. Run closure has replaced those files, so this run's copies
are the ones of commit e9e2a5e. Timing is in
mode ``func`` at the slow corner (setup) and the fast corner (hold) unless
stated, with 5% OCV and the specification's uncertainty.

1. Verdicts
===========

==========  ============  ==============================================
Level       Verdict       Checks
==========  ============  ==============================================
rpd_part    SIGNOFF PASS  28 passed; 6 not applicable
parana_rpd  SIGNOFF PASS  30 passed, levels among them; 4 not applicable
==========  ============  ==============================================

====================================  ===========================  ===========================
Figure (sign-off)                     rpd_part                     parana_rpd
====================================  ===========================  ===========================
Setup, func, slow / typ / fast        +0.104 / +1.457 / +2.082 ns  +0.011 / +2.999 / +3.296 ns
Hold, func, slow / typ / fast         +0.179 / +0.114 / +0.073 ns  +0.139 / +0.112 / +0.068 ns
Setup, shift, slow                    +13.011 ns                   +21.280 ns
Hold, shift, fast                     +0.073 ns                    +0.068 ns
Clock latency, own registers (slow)   2.031 ns                     3.553 ns
Clock skew, own registers (slow)      0.327 ns                     0.626 ns
Port skew                             0.077 ns                     0.228 ns
Clock-pin slew at typical             74 ps                        122 ps
Power on the workload                 40.9 mW                      182.1 mW
Static IR drop, worst rail            0.058%                       0.096%
DRC markers                           0                            0
Die                                   1338.24 x 1115.10 um         2903.04 x 2419.20 um
Die area                              1,492,271 um2                7,023,034 um2
Synthesized cells                     34,544                       12,312
Logic cells without buffers and ties  26,873                       11,300
Placed cells, fill aside              35,850                       18,894
Mutants caught, all / control         26 of 30 / 16 of 20          28 of 30 / 18 of 20
Coverage, lines / branches            99.71% / 99.26%              99.69% / 99.20%
====================================  ===========================  ===========================

The partition's mutants and coverage are drawn over its own RTL and
measured by the top's bench, in which it stands.

2. Partition flow
=================

=========================  ===========  ====================================================================================================================
Stage                      Time         Result
=========================  ===========  ====================================================================================================================
Synthesis                  about 3 min  34,544 cells, 469,344 um2
Floorplan to repair        2.5 min      starting utilization 52.4%
Clock tree and shift hold  2.1 min      clk 2.13 to 2.47 ns, skew 0.34 ns, SRAM pins 0.030 ns ahead of the mean; setup +0.167 ns, hold +0.067 ns (estimated)
Global route               8.0 min      -0.537 ns before repair, -0.072 ns after, hold +0.074 ns, no overflow, no antenna violation
Detailed route             16.1 min     9,359 violations to 0 in 6 iterations; 3 antenna nets, a second route; setup -0.272 ns
Repair on extraction       5.8 min      setup +0.104 ns, hold +0.073 ns; 0 router violations
Fill, ECO, GDS, views      2.8 min      29,217 filler cells; no net over a slew or load limit, so the ECO changed nothing
=========================  ===========  ====================================================================================================================

3. Top flow
===========

The top read the routed partition's views from the floorplan on.

====================  =======  ==============================================================================================================================================
Stage                 Time     Result
====================  =======  ==============================================================================================================================================
Floorplan to repair   1.2 min  starting utilization 27.7%
Clock tree            1.2 min  FIFO clock pins on two register leaves 153 and 183 um away; 648 buffers on 141 free register groups up to the gated registers' mean of 3.77 ns
Global route          4.2 min  403 diodes at the partitions' edges; -0.321 ns before repair, +0.238 ns after, hold +0.076 ns, no overflow
Detailed route        8.7 min  5,608 violations to 0; setup -0.178 ns
Repair on extraction  6.2 min  the incremental route overflowed 108 gcell edges, so all nets were routed again with half the reserve; setup +0.011 ns, hold +0.068 ns
ECO                   6.1 min  10 nets over a limit (8 slew, 2 FIFO output loads), one buffer each; none after it
====================  =======  ==============================================================================================================================================

4. Own checks
=============

From ``make -k checks THREADS=8`` on the sign-off runs' exported netlists
and parasitics and on the flow's GDS and chain files.

=================  ======  ====================================================================================================================================================
Check              Result  Figures
=================  ======  ====================================================================================================================================================
xcheck, RTL        pass    rpd_part clear after 525 cycles, parana_rpd after 521; no control output or output unknown after the clear
xcheck, netlists   FAIL    no control output unknown; ``scan_out`` unknown in all 100 samples at both levels
scan shift         pass    rpd_part 2 chains, parana_rpd 10 chains (its own 2 and the partitions' 8), none missed
flat timing        pass    func: setup +0.011 ns (slow), hold +0.027 ns (fast); shift: setup +21.106 ns, hold +0.027 ns
flat clock tree    FAIL    slow: clk insertion 3.326 to 4.150 ns, skew 0.825 ns over 0.7 ns; fast: 1.454 to 1.771 ns, skew 0.317 ns; SRAM lead 0.029 ns
utilization        FAIL    rpd_part 52.4% (pass), pin channels 80.00 um; parana_rpd 27.7% against 52%, outline 1.2000:1, column channels 19.20 um (at most 40), spine 181.44 um
TopMetal2 spacing  pass    top: 4,760 polygons, 80 parts over 5 um wide, none closer than 5 um over 50 um; the partition has none
off-list cells     pass    0 in both netlists and both GDS (299,110 kit cell references in the top's GDS)
IR share           pass    VDD 0.058% + 0.095%, VSS 0.058% + 0.096%, within 2% and 1% and their 3% sum
=================  ======  ====================================================================================================================================================

``make -k test-checks`` planted faults in copies of the checks' inputs: an
off-list gate in a netlist, a register without its reset in the RTL, two
swapped chain flops and a broken scan enable in the partition's netlist, a
SPEF with a driver's parasitics dropped, a clock-path slew limit in the
SDC, TopMetal2 lines 4 um apart over 60 um, a drive-1 buffer in the final
netlist and GDS, and a partition drop over its share; the utilization
check's fault is the top's known miss. Each of the nine targets saw its
check fail for the planted reason, and the run exited 0.

Flat hold at the fast corner is 0.027 ns, against 0.068 ns at the top and
0.073 ns in the partition alone: the views give the partition's boundary
paths less spread than the flat netlist has.

5. Misses
=========

``scan_out`` unknown
   Each level's chain ends on a flip-flop without a reset, so its
   ``scan_out`` stays unknown in the four-state simulation until a shift.
   The stitcher must end each chain on a flip-flop with a reset; that
   reruns both levels from the scan stitch.

Flat clk skew at the slow corner, 0.825 ns over 0.7 ns
   The earliest register is a partition's (3.326 ns after the port) and
   the latest a top register (4.150 ns). After the tree, on estimated
   parasitics, the top's registers lay at 3.63 to 3.97 ns, and the
   partitions' pins at 1.77 to 1.82 ns, with 1.59 to 2.02 ns of inner
   insertion in their slow view. The free leaves were delayed to the
   gated registers' mean (3.77 ns), above the partitions' range; the
   partition pins need about 0.3 ns more delay. Section 6 gives a trial.

Top starting utilization, 27.7% against 52%
   The spine is sized for the FIFO macro (floorplan document, section 2.1).

6. Trial of a wider leaf balance
================================

One more top run tried to close the flat skew; it is not the signed-off
layout, and its settings were not kept. Every group of clk registers on
one leaf, gated or free, and each partition's clock pin, with the mean of
its view's inner insertion (1.81 ns at the slow corner) added, got buffers
up to the arrival that 90% of the groups reach (3.855 ns).

=====================================  ===============  ===================================
Figure (slow corner unless stated)     Signed-off top   Trial
=====================================  ===============  ===================================
Top clk registers after the tree       3.49 to 3.97 ns  3.73 to 3.99 ns
Partition clock pins after the tree    1.74 to 1.76 ns  2.06 to 2.22 ns
Partition registers, pin plus view     3.33 to 3.78 ns  3.65 to 4.24 ns
Tree buffers added by the balance      648              884
Setup after the ECO                    +0.011 ns        +0.223 ns
Hold at the fast corner after the ECO  +0.068 ns        +0.030 ns
Nets over a limit after the ECO        0                1 (a FIFO output, 70 fF over 64 fF)
=====================================  ===============  ===================================

The trial's registers, estimated after the tree, span about 0.6 ns, but
the routed tree was not judged flat, its hold margin fell to 0.030 ns,
which the flat netlist lowers further (by 0.041 ns in the signed-off run),
and the ECO's buffer at the FIFO output was legalized too far from its
pin. The quantized buffer steps left the partition pins 0.16 ns apart.


.. ===========================================================================
.. release_1_5.rst : release 1.5, diodes at hardened-block pins
.. ===========================================================================

==============================
Release 1.5, run release-1.5
==============================

Run release-1.5 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit ea627c3 in a fresh clone of main, with ``build/`` a new link to a
folder that was empty when the clone's first ``make`` started (21:38).
The RTL is the freeze's (0509943) and the testbench the locked one. The
layouts in that folder were built by three earlier starts of ``make
signoff`` in the same clone, each stopped once it had shown a fault, and
then found up to date by their content stamps:

- at commit f764c67 (21:57): the partition to its views and the top to
  its clock tree; a trial of the top's diode placement on that database
  put the diodes of nine FIFO pins 42 to 64 um away, and the flow would
  have placed another for each in every later round, so the run was
  stopped;
- at commit f9769b4 (22:39): both levels to GDS and their sign-off runs;
  the top gave SIGNOFF FAIL on its setup goal, +0.138 ns against +0.173
  ns, and the run was stopped in its checks;
- at commit 848b801 (00:15): the ECO stage of both levels again (the top's
  sized two cells up), ECO 2, the three sign-off runs and the first
  checks; ECO 2's run asked for three pending rows to be removed, which
  commit ea627c3 did, and the run was stopped.

Between 848b801 and ea627c3 only the pending list and documents changed,
so the run recorded here rebuilt no layout. The commits e08eb10 and
8735c0d, which add the pending rows ``power-breakdown`` and
``eco2-power-breakdown``, were pulled into the clone while the run was in
its sign-off runs, before any check step; no other file changed. The run
started at 01:06 and ended FAIL at 02:43, after 5,858 s. ``make -k handoff`` then wrote the base
top's views, and ``signoff run signoff/NAME.toml --release`` ran on the
three configurations with their own ``--out``. The logs of the sign-off
runs are ``signoff_rpd_part.txt``, ``signoff_parana_rpd.txt`` and
``signoff_parana_rpd_eco2.txt`` beside this record, and the recorded
figures ``signoff.csv``.

1. The fault
============

The partition's GDS of release 1.4 broke the kit's antenna rule at an
input of the bank 2 SRAM while the sign-off antenna check passed. The
router's check reads the routed database, which holds the partition's own
wiring and, for an SRAM, only the gate area in its LEF: the SRAM's own
wire behind each pin, up to 41% of the ratio limit, is not there. On the
GDS a driver or a diode protects a gate only from the metal layer that
joins it to the gate, while the kit's deck credits a diode anywhere on the
net at every layer. Release 1.4's flow put diodes only at the partitions'
input pins at the top, and nowhere at the SRAMs.

``scripts/antenna_gds.py`` runs the kit's antenna deck on a level's whole
GDS, macros included, with the three edits that make it count a diode or
a driver only from the layer that joins it. On the partition of commit
959fd2e, rebuilt here at 8 threads from the same stages, it reads:

.. code-block:: text

   antenna_gds rpd_part: 31 rules of the stricter deck on build/rpd_part/final/rpd_part.gds, 10 items, 2 gates over a ratio limit, 0 of them within 1.10 times it, 0 items of other rules
     MISS ratio 235.0 against 200 (Ant.b_Metal3), first over on Metal3, gate at (333.26, 726.05) in rpd_part/RM_IHPSG13_2P_512x32_c2_bm_bist/RM_IHPSG13_2P_COLDEC2_AB/RM_IHPSG13_2P_COLDEC2/RSC_IHPSG13_DFNQMX2IX1
     MISS ratio 235.0 against 200 (Ant.b_Metal3), first over on Metal3, gate at (333.26, 727.86) in rpd_part/RM_IHPSG13_2P_512x32_c2_bm_bist/RM_IHPSG13_2P_COLDEC2_AB/RM_IHPSG13_2P_COLDEC2/RSC_IHPSG13_DFNQMX2IX1
   antenna_gds rpd_part: MISS 2 over what may stand

Both gates lie in one flip-flop of the column decoder of the bank 2 SRAM
(placed at y = 538.86 um), over the limit from the Metal3 step on.
The check is ``antenna-gds`` among the own checks, and ``test-antenna-gds``
sees it pass a gate whose diode joins on Metal1 and fail the same gate
with the diode joined only through Metal3, which the kit's deck passes.

2. The fix
==========

``flow/openroad/block_diodes.tcl`` gives every input pin of an SRAM or a
partition, clock pins included, and every gate input that such a block's
output drives a ``sg13g2_antennanp`` within 40 um of it. A tied pin whose
own tie cell lies within 40 um on its single-load net has that cell's
diffusion instead. The diodes go in at global route before the repair, so
that it sees their load, and again after each repair that buffers, in the
global route, route repair and ECO stages; a pin whose diode the
legalizer could place only farther away gets no second one. The ECO
stage stops when a pin has no diode at all. The reports:

.. code-block:: text

   rpd_part: hardened-block pins final: 1376, a diode within 40.0 um 353, a tie cell within it 1023, farthest 39.5 um; a diode only farther 0, neither 0
   parana_rpd: hardened-block pins final: 741, a diode within 40.0 um 463, a tie cell within it 262, farthest 39.2 um; a diode only farther 16, neither 0

The partition's 1,376 pins are 1,248 SRAM inputs and 128 capture
registers behind the SRAMs' read data; it has 359 such diodes (six placed
after the repair, for pins that a hold buffer moved). The top's 741 pins
are the partitions' and the FIFO's inputs and the gates that their
outputs drive, with 481 diodes against release 1.4's 224 at the partition
inputs. The 16 top pins whose diode lies 41.9 to 104.8 um away are all at
the FIFO (11 of its data and address inputs and 5 read-data capture
registers), whose pin rows are full.

The rebuilt top then read +0.138 ns of setup at slow on
``u_ingress.buffer_read[1]`` to ``u_window.held_keep``, against its goal
of +0.173 ns. The route repair had estimated its one change on that path
from global routes at +0.325 ns. The ECO stage now sizes cells up on the
fill stage's extraction where a level's sign-off configuration sets a
setup goal (the top's), until the worst path is 0.1 ns past it, without
new buffers or nets:

.. code-block:: text

   setup goal 0.173 ns, worst setup at slow 0.138 ns, sizing needed
   setup sizing: 2 cells resized
     _17815_: sg13g2_inv_2 to sg13g2_inv_4
     fanout2289: sg13g2_buf_2 to sg13g2_buf_4
   final, setup at slow in func mode: worst slack 0.375 ns, WNS 0.000 ns, TNS 0.000 ns

3. Verdicts
===========

``make signoff`` ended as below (the last lines of its log), FAIL on
``sram-lag``, whose miss (section 4) stood on no pending row at the run's
commit; the row ``sram-lag`` lists it since.

.. code-block:: text

   make signoff, logs in build/checks/signoff
     rpd_part               pass  SIGNOFF PASS
     parana_rpd             OPEN, on signoff/pending SIGNOFF OPEN
     parana_rpd_eco2        OPEN, on signoff/pending SIGNOFF OPEN
     xcheck-rtl             pass
     xcheck-netlist         pass
     scan-shift             pass
     flat-timing            pass
     clock-tree             pass
     utilization            MISS reported, on signoff/pending as top-utilization
     tm2-spacing            pass
     antenna-gds            pass
     cell-list-final        pass
     ir-share               pass
     hold-buffers           pass
     skew-loss              MISS, on signoff/pending
     sram-lag               FAIL
     power-breakdown        MISS, on signoff/pending
     test-checks            pass
     eco2-xcheck-netlist    pass
     eco2-scan-shift        pass
     eco2-flat-timing       pass
     eco2-clock-tree        pass
     eco2-cell-list-final   pass
     eco2-tm2-spacing       pass
     eco2-ir-share          pass
     eco2-hold-buffers      pass
     eco2-skew-loss         MISS, on signoff/pending
     eco2-power-breakdown   MISS, on signoff/pending
   make signoff: FAIL (sram-lag)

The partition's run ends ``SIGNOFF PASS rpd_part: 29 passed`` and the
base top's ``SIGNOFF OPEN parana_rpd (not signed off): 29 passed; open:
goals``, on the die-area goal alone (6,422,628 against 6,050,509 um2),
with power 132.65 mW against 133.5 mW and setup +0.375 ns against +0.173
ns. ECO 2's ends ``SIGNOFF OPEN parana_rpd_eco2 (not signed off): 29
passed; open: electrical, goals``: its antenna, routing and parasitics
checks pass, and its electrical check fails as its pending row gives.

.. code-block:: text

   OPEN  electrical   9 of 19 items passed, 89 s
           fail slew/func/slow_1p08V_125C: 15 pins over; worst spare_03_oai21_0/B1 1.766 ns (at most 1), spare_09_aoi21_0/A2 1.764 ns (at most 1)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst peak_index[12]$_DFFE_PN0P_/Q 10 (at most 8), peak_index[1]$_DFFE_PN0P_/Q 10 (at most 8)
           fail slew/func/typ_1p20V_25C: 5 pins over; worst spare_03_oai21_0/B1 1.039 ns (at most 1), spare_09_aoi21_0/A2 1.037 ns (at most 1)

The own check ``antenna-gds`` on both levels:

.. code-block:: text

   antenna_gds rpd_part: 31 rules of the stricter deck on build/rpd_part/final/rpd_part.gds, 0 items, 0 gates over a ratio limit, 0 of them within 1.10 times it, 0 items of other rules
   antenna_gds rpd_part: PASS
   antenna_gds parana_rpd: 31 rules of the stricter deck on build/parana_rpd/final/parana_rpd.gds, 0 items, 0 gates over a ratio limit, 0 of them within 1.10 times it, 0 items of other rules
   antenna_gds parana_rpd: PASS

The release runs, ``signoff run signoff/NAME.toml --release`` in the same
clone with their own ``--out``, ended ``SIGNOFF PASS rpd_part: 30
passed``, ``SIGNOFF FAIL parana_rpd (not signed off): 30 passed; failed:
goals``, on the die-area goal alone, and ``SIGNOFF FAIL parana_rpd_eco2
(not signed off): 30 passed; failed: electrical, goals``, since a release
run admits nothing open. The first starts of the two top release runs
read the partition's report while ``make signoff`` was writing it again
and stopped on its levels check; the runs above were started after it.

4. Release 1.5 against release 1.4
==================================

The table gives the base of both levels in run release-1.5 against run
release-1.4. Power is the sign-off check's on the workload at the typical
corner, the top's own cells being the block less four partitions. Flat
figures are the own clock-tree and timing checks.

=============================================  ==========================  ==========================
Figure                                         Run release-1.4             Run release-1.5
=============================================  ==========================  ==========================
Block diodes, partition / top                  none / 224 at partition     359 / 481
                                               inputs
``antenna-gds``, partition                     not run (2 gates at 235.0   no gate over a limit
                                               on the rebuilt copy)
Cell area, partition / top, um2                451,341 / 312,625           453,299 / 313,517
Block power, mW                                132.596                     132.652
  partition                                    30.675                      30.670
  top's own cells (FIFO included)              9.896                       9.972
Partition setup, hold                          +0.306, +0.071              +0.259, +0.080
Top setup, hold                                +0.281, +0.110              +0.375, +0.103
Flat setup, hold (func)                        +0.281, +0.071              +0.259, +0.080
Flat clk insertion, slow                       3.073 to 3.399, mean 3.232  3.002 to 3.356, mean 3.193
Flat clk insertion, fast                       1.281 to 1.441, mean 1.356  1.242 to 1.412, mean 1.332
Flat clk skew, slow / typ / fast               0.326 / 0.209 / 0.160       0.354 / 0.223 / 0.170
Worst clock slew, slow / typ / fast            0.421 / 0.339 / 0.279       0.364 / 0.286 / 0.232
Flat SRAM lead, slow / fast                    -0.088 / -0.012             -0.063 / +0.011
Bank SRAM lag, banks 0 to 3, slow              0.159, 0.158, 0.083, 0.086  0.068, 0.082, 0.083, 0.084
Hold buffers, partition / top                  1,479 / 1,140               1,474 / 1,080
Pairs over 0.1 ns of skew loss, worst          148, 0.186 ns               197, 0.197 ns
Static IR drop, partition / top                0.035% / 0.070%             0.035% / 0.072%
=============================================  ==========================  ==========================

The partition's worst setup path, from ``u_bank2.r2_half`` to
``u_bank2.r3_data[0]``, lost 0.047 ns, and the top's own power rose by
0.076 mW, past its limit. Both levels were routed again from global route
on around the new diodes, and the top carries 257 diodes more than
before, 22 of its diodes standing on clock nets. The worst skew loss
lies on the same registers as in release 1.4, the FIFO's read-data
capture registers into the ingress buffer.

The bank SRAM lag fell under release 1.1's figure at banks 0 and 1
(``sram-lag``, a miss on no pending row at the run's commit). The route
repair read both under their target on the extraction and left them:

.. code-block:: text

   clk SRAM lag on the extraction, pass 1: u_bank0.u_sram.u_macro 0.068 ns against 0.096, u_bank0.u_sram.u_macro left as it is, since its leaf drives other loads, u_bank1.u_sram.u_macro 0.080 ns against 0.096, u_bank1.u_sram.u_macro left as it is, since its leaf drives other loads, u_bank2.u_sram.u_macro 0.083 ns against 0.081, u_bank3.u_sram.u_macro 0.084 ns against 0.080; 0 delay buffers

The trim delays a leaf only where it drives its SRAM alone, and the leaf
now also drives the diodes beside the SRAM's two clock pins. Leaving the
diodes out of that test is the fix; it was not written or run in this
release, and the row ``sram-lag`` lists the miss.

5. ECO 2
========

ECO 2's stage ran on the new top with the splice's via fix and the 400 um
spare-diode search of commit 0e68e4d, its first full run. It used 58
spare cells, the eight flip-flops in clusters 11, 14, 15, 18 and 19, and
routed the change in three rounds to no violation:

.. code-block:: text

   connections 170, spare cells used 58
   round 3: 0 violations, 64 s
   released nets 14, routed nets 131
   spare diode spare_09_diode_0 on eco2_net_40
   spare diode spare_19_diode_0 on eco2_net_81
   spare diode spare_03_diode_0 on frame_pitch_start\[0\]
   spare diode spare_15_diode_0 on u_readback.height_face
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
   frozen layers that differ: none

Its antenna, routing and parasitics checks and its flat timing pass, so
their pending rows are gone. The far spare diodes lengthen the nets they
join: ``spare_09_diode_0`` on ``eco2_net_40`` sees 1.76 ns of slew, and
ECO 2's worst slew at slow rose from release 1.4's 1.238 ns to 1.766 ns.

6. Hand-off
===========

``make handoff THREADS=4 HANDOFF_RUN=release-1.5
HANDOFF_DIR=build/handoff_base HANDOFF_TOP_SRC=build/parana_rpd
HANDOFF_TOP_REPORT=build/signoff/parana_rpd/report.json`` wrote the views
of the base top and stopped at the read-back through the Liberty:

.. code-block:: text

   handoff_wrapper slow clk: boundary through the Liberty setup +2.059 ns (netlist +2.059), hold +0.595 ns (netlist +0.549), allowed difference 0.167 ns, at most 0.030 ns more optimistic: FAIL

Every other read-back line passes. The worst ``clk`` hold on the netlist
at slow now lies at an output, ``plane_data[50]`` at +0.549 ns, while the
worst input path, from ``disp_data`` into ``u_ingress.input_data[13]``,
rose from release 1.4's +0.507 ns to +0.595 ns. The model holds one late
clock-to-output arc for each output, which overstates hold at the outputs
by 0.36 ns at slow; the read-back had not seen it while an input set the
worst hold. ``make -k handoff`` then wrote every other part, but no
manifest. ECO 2's views were not tried.

7. Figures read for the integration datasheet
=============================================

``scan-shift`` traces the same chain lengths as in release 1.4:
the top's own chains hold 1,913 (``clk``) and 750 (``ring_clk``)
flip-flops, and each partition's 3,084 and 172, the spare flip-flops
included. The hand-off
SDC's clock references, the register nearest the mean arrival of each
clock, at early and late arrival:

.. code-block:: text

   slow  clk 2.834 / 3.132 ns   ring_clk 1.145 / 1.266 ns
   typ   clk 1.767 / 1.953 ns   ring_clk 0.730 / 0.807 ns
   fast  clk 1.176 / 1.300 ns   ring_clk 0.490 / 0.541 ns

The ``-max`` input delay of ``disp_data`` at slow is 3.3 + 3.132 = 6.432
ns in ``parana_rpd.func.slow.sdc``.

``make handoff`` stopped at the read-back, which it left as
``readback.log.new``:

.. code-block:: text

   handoff_timing func slow: setup +0.375 ns (sign-off +0.375), hold +0.315 ns (sign-off +0.315), allowed difference 0.167 ns: PASS
   handoff_timing func typ: setup +2.760 ns (sign-off +2.760), hold +0.188 ns (sign-off +0.188), allowed difference 0.167 ns: PASS
   handoff_timing func fast: setup +3.155 ns (sign-off +3.155), hold +0.103 ns (sign-off +0.103), allowed difference 0.167 ns: PASS
   handoff_timing shift slow: setup +21.589 ns (sign-off +21.589), hold +0.315 ns (sign-off +0.315), allowed difference 0.167 ns: PASS
   handoff_timing shift typ: setup +22.416 ns (sign-off +22.416), hold +0.188 ns (sign-off +0.188), allowed difference 0.167 ns: PASS
   handoff_timing shift fast: setup +22.879 ns (sign-off +22.880), hold +0.103 ns (sign-off +0.103), allowed difference 0.167 ns: PASS
   handoff_wrapper slow: 147 signal pins, supplies on TopMetal2
   handoff_wrapper slow clk: boundary through the Liberty setup +2.059 ns (netlist +2.059), hold +0.595 ns (netlist +0.549), allowed difference 0.167 ns, at most 0.030 ns more optimistic: FAIL
   handoff_wrapper slow ring_clk: boundary through the Liberty setup +20.086 ns (netlist +20.085), hold +0.476 ns (netlist +0.476), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper typ: 147 signal pins, supplies on TopMetal2
   handoff_wrapper typ clk: boundary through the Liberty setup +2.760 ns (netlist +2.760), hold +0.356 ns (netlist +0.336), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper typ ring_clk: boundary through the Liberty setup +20.736 ns (netlist +20.735), hold +0.272 ns (netlist +0.273), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper fast: 147 signal pins, supplies on TopMetal2
   handoff_wrapper fast clk: boundary through the Liberty setup +3.155 ns (netlist +3.155), hold +0.213 ns (netlist +0.203), allowed difference 0.167 ns, at most 0.030 ns more optimistic: PASS
   handoff_wrapper fast ring_clk: boundary through the Liberty setup +21.102 ns (netlist +21.102), hold +0.158 ns (netlist +0.158), allowed difference 0.800 ns, at most 0.030 ns more optimistic: PASS
   hand-off: read-back failed

The views stage's derated arcs and the top's clock-tree paths as written
into its Liberty, from the stage's logs (``clock_views.log``, which
compares them with the flat tree, was not written):

.. code-block:: text

   top_views slow: 406 arcs derated, +0.044 to +3.022 ns at the design's load
   top_views typ: 406 arcs derated, +0.030 to +1.893 ns at the design's load
   top_views fast: 406 arcs derated, +0.022 to +1.265 ns at the design's load
   clock_views parana_rpd slow: clk rise 2.800 to 3.137, fall 2.646 to 2.959 ns; ring_clk rise 1.078 to 1.321, fall 1.003 to 1.255 ns
   clock_views parana_rpd typ: clk rise 1.758 to 1.970, fall 1.669 to 1.906 ns; ring_clk rise 0.690 to 0.856, fall 0.640 to 0.815 ns
   clock_views parana_rpd fast: clk rise 1.161 to 1.323, fall 1.098 to 1.293 ns; ring_clk rise 0.463 to 0.582, fall 0.431 to 0.559 ns

The slow Liberty's setup arc of a rising ``plane_ready`` is -1.356 ns.
The flat clock-tree check of the base top (``make signoff``'s
``clock-tree`` step), in functional mode, gives the same clock-tree paths
at each corner, and then the ``ring_clk`` line and the ``clk`` line:

.. code-block:: text

   parana_rpd clk rise, no derates and no driver: 2.800 to 3.137 ns at 14283 pins
   parana_rpd clk fall, no derates and no driver: 2.646 to 2.959 ns at 14283 pins
   parana_rpd ring_clk rise, no derates and no driver: 1.078 to 1.321 ns at 1438 pins
   parana_rpd ring_clk fall, no derates and no driver: 1.003 to 1.255 ns at 1438 pins
   ring_clk: 1438 flip-flops, insertion 1.201 to 1.456 ns, spread 0.255 ns, mean 1.323 ns, clock-path slew 0.269 ns at clktree_ring_clk_2_03225/A over 1961 pins
   clock_tree func slow: 14249 flip-flops and 34 SRAM pins, insertion 3.002 to 3.356 ns, skew 0.354 ns, flip-flop mean 3.193 ns, SRAM lead -0.063 ns, clock-path slew 0.364 ns at clktree_clk_rebalance_17_24804/A over 21743 pins (limit 0.500): PASS
   parana_rpd clk rise, no derates and no driver: 1.758 to 1.970 ns at 14283 pins
   parana_rpd clk fall, no derates and no driver: 1.669 to 1.906 ns at 14283 pins
   parana_rpd ring_clk rise, no derates and no driver: 0.690 to 0.856 ns at 1438 pins
   parana_rpd ring_clk fall, no derates and no driver: 0.640 to 0.815 ns at 1438 pins
   ring_clk: 1438 flip-flops, insertion 0.765 to 0.939 ns, spread 0.174 ns, mean 0.849 ns, clock-path slew 0.220 ns at clktree_ring_clk_2_03225/A over 1961 pins
   clock_tree func typ: 14249 flip-flops and 34 SRAM pins, insertion 1.883 to 2.106 ns, skew 0.223 ns, flip-flop mean 2.002 ns, SRAM lead -0.014 ns, clock-path slew 0.286 ns at clktree_clk_rebalance_17_24804/A over 21743 pins (limit 0.500): PASS
   parana_rpd clk rise, no derates and no driver: 1.161 to 1.323 ns at 14283 pins
   parana_rpd clk fall, no derates and no driver: 1.098 to 1.293 ns at 14283 pins
   parana_rpd ring_clk rise, no derates and no driver: 0.463 to 0.582 ns at 1438 pins
   parana_rpd ring_clk fall, no derates and no driver: 0.431 to 0.559 ns at 1438 pins
   ring_clk: 1438 flip-flops, insertion 0.511 to 0.635 ns, spread 0.125 ns, mean 0.572 ns, clock-path slew 0.184 ns at clktree_ring_clk_2_03225/A over 1961 pins
   clock_tree func fast: 14249 flip-flops and 34 SRAM pins, insertion 1.242 to 1.412 ns, skew 0.170 ns, flip-flop mean 1.332 ns, SRAM lead 0.011 ns, clock-path slew 0.232 ns at clktree_clk_rebalance_17_24804/A over 21743 pins (limit 0.500): PASS

The IR step (``ir-share``) reads the static drop of each rail from the
sign-off reports, which give 30.670 mW a partition and 132.652 mW in all:

.. code-block:: text

   pass  VDD: partition 0.035% (share 2), top 0.072% (share 1), sum 0.107% (budget 3)
   pass  VSS: partition 0.034% (share 2), top 0.056% (share 1), sum 0.090% (budget 3)
   ir_share: 0 rails missed: PASS

The hold at the outputs was timed after the hand-off on its folder at
each corner, in two sessions that read the views as the read-back does:
OpenROAD with the wrapper, the LEF and the Liberty (the reading part of
``scripts/handoff_wrapper.tcl``, with a derate of 1.0 on the block), and
OpenSTA with the netlist, the SPEF and the hand-off SDC (that of
``scripts/handoff_timing.tcl``). Each took the worst slack of each clock
over the paths to the outputs and over those from the inputs, which
equal the read-back's. The worst hold at the outputs, in ns:

======  ========  ================  ================
Corner  Clock     Through Liberty   On netlist
======  ========  ================  ================
slow    clk       +0.907            +0.549
slow    ring_clk  +1.087            +0.872
typ     clk       +0.560            +0.336
typ     ring_clk  +0.642            +0.509
fast    clk       +0.352            +0.203
fast    ring_clk  +0.395            +0.307
======  ========  ================  ================

On the netlist at slow the worst ``clk`` hold is at ``plane_data[50]``
(+0.549 ns) and the worst from an input at
``u_ingress.input_data[13]``, from ``disp_data[13]`` (+0.595 ns, release
1.4 +0.507 ns). Through the Liberty the worst ``clk`` hold stays at that input,
so the read-back compares +0.595 with +0.549 ns and fails.

``make -k handoff`` wrote every other part of the hand-off. Its off-list
count (``off_list_count.txt``) and its check of the views' clock-tree paths
against the flat tree (``clock_views.log``) end:

.. code-block:: text

   kit cell instances 267918, off-list 0, macros 17, unknown 0
   PASS: no off-list instance
   check_clock_views: 24 minimum and maximum pairs of both levels against the flat tree within 10 ps, min at most max, slow over typical over fast: 0 misses: PASS


8. Not run
==========

``make compare-views`` against release 1.4's hand-off was not run, since
that folder is not on this machine. ECO 2's hand-off was not tried.
Power was measured on the workload alone. The partition of commit 959fd2e
was rebuilt from its global route on in a development folder only to run
``antenna-gds`` on it; it was not signed off. The flow's report of the
top's final stage lists ``clktree_clk_1_43100/X`` at fanout 13 against 8,
five of its loads being diodes of ``repair_antennas``, which the sign-off
electrical check does not count as fanout; it passes.

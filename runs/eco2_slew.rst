.. ===========================================================================
.. eco2_slew.rst : ECO 2's long nets within the slew and fanout limits
.. ===========================================================================

====================
ECO 2, run eco2-slew
====================

Run eco2-slew is ``make route-parana_rpd_eco2 THREADS=4`` at commit
cf4f546 on a copy of run release-1.5's build folder, whose base stages
were up to date by their content stamps, so only ECO 2's stages ran. It
was judged by ``signoff run signoff/parana_rpd_eco2.toml --only
electrical,antenna,routing,parasitics`` and, as a second run, ``--only
frozen,equiv,slack,crossings``, each with its own ``--out``. Two earlier
builds of the same stage led to it and are described in section 3.

1. Cause
========

Release 1.5's electrical check found 15 pins over the 1 ns slew limit at
slow, all on nets of the change:

.. code-block:: text

   spare_03_oai21_0/B1                     1.000000    1.765745   -0.765745 (VIOLATED)
   spare_09_aoi21_0/A2                     1.000000    1.764260   -0.764260 (VIOLATED)
   spare_09_diode_0/A                      1.000000    1.763843   -0.763843 (VIOLATED)
   spare_14_aoi21_0/A1                     1.000000    1.763475   -0.763475 (VIOLATED)
   spare_14_xor2_0/X                       1.000000    1.763468   -0.763468 (VIOLATED)

The worst net, ``eco2_net_40``, is driven by ``spare_14_xor2_0`` (an
``xor2_1``) at x = 1,559 um and reaches gates at 1,756 and 2,112 um: 615
um of wire and 137 fF, of which the spare diode's pin is 1.1 fF and its
branch about 40 um. The four spare diodes of release 1.5 stood 8 to 54 um
from their failing pins, so they account for a few percent of the load and
are not the cause. The cause is the assignment. It placed the change's
gates to shorten the summed wire length alone, so that drive-1 gates
(``o21ai_1``, ``a21oi_1``, ``nor2_1``, ``xor2_1``) drove wires of 300 to
615 um between clusters, and a buffer was taken only where a free one lay
within 100 um of the source, which none did in cluster 14. The four
``peak_index`` registers at fanout 10 drove 7 or 8 loads of the base and
2 of the change, and none had a buffered copy to take the new ones.

2. Mend
=======

- Each master's reach is read from its slow Liberty: the wire over which
  its weakest output gives 0.8 ns at the far end, with the wire's RC
  added. It comes to 242 um for ``o21ai_1``, 286 to 292 um for
  ``a21oi_1``, ``xor2_1`` and ``nor2_1``, 408 um for ``nand2_1``, about
  590 um for ``and2_1``, ``or2_1`` and ``mux2_1``, and about 1,020 um for
  ``buf_2``, ``inv_2`` and the spare flip-flop.
- The moves and swaps weigh the length by which a wire exceeds its
  driver's reach ten times and the length over 400 um three times, since
  a single gate input broke the antenna ratio on longer wires.
- A wire still over either is split by a free spare buffer or a pair of
  free spare inverters of one cluster, whose input joins the wire and
  whose output takes the loads nearer to it than to the driver.
- A base net at the fanout limit with no buffered copy gets a spare
  buffer for its new loads, and as many of its own data loads as bring it
  back to 8 move onto that buffer, chosen among those with 0.5 ns of setup
  slack on the base's extraction.
- The route stage joins a spare diode only where its distance keeps the
  routed net within its driver's reach at 0.9 ns, the nearest first.

The stage's report:

.. code-block:: text

   peak_index\[1\]: 8 loads and 2 new ones, over the fanout limit: spare buffer spare_10_buf_0 drives the new ones and _13751_/A (3.632 ns)
   wire estimate 22095 um, 2512 um over the drivers' reach and 1360 um over the antenna length, after the nearest spares
   wire estimate 19549 um, 29 um over the drivers' reach and 0 um over the antenna length, after 12 repeaters on long wires and 3 passes of moves and swaps
   round 3: 0 violations, 181 s
   spare diode spare_15_diode_0 on eco2_net_64
   spare diode spare_03_diode_0 on frame_pitch_start\[0\]
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
   frozen layers that differ: none

The 29 um left over lie on the base net ``_09393_``, whose ``nand2b_1``
already drives 428 um. It reads 0.81 ns at slow.

3. Earlier builds
=================

The first build had the reach alone, with buffers as the only repeaters
and no antenna length. Its electrical check passed at every corner, but
``u_readback.height_face`` and ``u_readback.roll_face`` ran 1,023 and 919
um from their flip-flops into one ``nor2_1`` input each and broke the
antenna ratio (428 and 444 against 200), with no free diode within their
drivers' reach. The second build added the antenna length and the
inverter pairs. Its electrical check passed again, and
``frame_pitch_start[0]`` (891 um) broke the ratio at 273, because the
nearest free diode, 186 um away, lay beyond its driver's reach at 0.8 ns.
The diode's reach at 0.9 ns in the third build, this run, took that diode.

4. Results
==========

The table gives ECO 2 in this run against run release-1.5, on the same
base.

=============================================  ==========================  ==========================
Figure                                         Run release-1.5             Run eco2-slew
=============================================  ==========================  ==========================
Pins over 1 ns slew, slow / typical            15 / 5                      0 / 0
Worst slew on the change's nets, slow          1.766 ns                    0.806 ns (``_09393_``);
                                                                           0.782 ns on a net that a
                                                                           spare drives
Pins over fanout 8                             4 (``peak_index``, 10)      0
Spare cells used                               58                          76
Spare buffers and inverter pairs as repeaters  7 buffers                   9 buffers, 8 pairs
Spare diodes joined                            4                           2
Nets routed, released                          131, 14                     153, 15
Setup at slow, hold at fast (sign-off)         +0.327, +0.101 ns           +0.337, +0.103 ns
Antenna, routing, parasitics                   pass                        pass
Frozen, equivalence, crossings                 pass                        pass
Masks that differ                              Metal1 to Metal4, Via1      Metal1 to Metal4, Via1
                                               to Via3                     to Via3
=============================================  ==========================  ==========================

The sign-off runs end as below.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 18 s
   PASS  electrical   19 of 19 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  routing      6 of 6 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 16 s
   PASS  frozen       12 of 12 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  slack        39 of 39 items passed, 55 s

Commit bee31a5 removed the pending row ``parana_rpd_eco2:electrical``.
DRC, LVS, the gate-level simulation, power and the own checks were not run
on this layout. On the top rebuilt for release 1.6 the same assignment
left two Metal2 spacing violations that no route round could clear, so
release 1.6 routes ECO 2 with release 1.5's assignment and the row is back
(record Release 1.6, section 1). This run's stage runs at commit bee31a5.

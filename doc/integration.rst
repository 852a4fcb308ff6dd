.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

============================
Parana-RPD integration notes
============================

1. Hand-off views
=================

The block is delivered as the views below, built by ``make`` from the
repository. The top's layout holds the four partitions as instances of the
hardened ``rpd_part``, whose own views the top's flow and sign-off read.

=====================  ==============================================  ========================
View                   Built file                                      Make target
=====================  ==============================================  ========================
GDS                    ``build/LEVEL/final/LEVEL.gds``                 ``route-LEVEL``
Database and DEF       ``build/LEVEL/final/LEVEL.odb``, ``.def``       ``route-LEVEL``
Netlist                ``build/LEVEL/final/LEVEL.v``                   ``route-LEVEL``
Partition LEF          ``build/rpd_part/views/rpd_part.lef``           ``views-rpd_part``
Partition Liberty      ``build/rpd_part/views/rpd_part_CORNER.lib``    ``views-rpd_part``
Partition SPEF         ``build/rpd_part/views/rpd_part_CORNER.spef``   ``views-rpd_part``
SDC                    ``constraints/LEVEL.MODE.sdc``                  --
Cell list              ``build/cells/approved.txt`` and its report     ``cells``
=====================  ==============================================  ========================

CORNER is slow, typ or fast. Each Liberty view is written by an OpenROAD
session with only its corner loaded, because a session with several
corners gives the fast view the slow corner's clock-to-output delays, and
from an SDC without driving cells, which would otherwise be counted into
every arc. The SPEF is that session's extraction, with the capacitance
scaled as the sign-off command scales it for the corner. Views of the top
level itself (LEF and Liberty for the SoC) are not built yet.

2. Clocks and resets
====================

``clk`` must enter on the west edge and ``ring_clk`` on the east edge. The
block's own tree places every register and SRAM clock pin within 5.1 ns of
the ``clk`` port, within a spread of 0.7 ns, so that the matcher and the
interconnect bridge can be balanced against the mean arrival.

Both resets may be asserted at any time, asynchronously. ``rst_n`` must stay
low for at least 2 ``clk`` cycles and ``ring_rst_n`` for at least 2
``ring_clk`` cycles. After a ring reset the first start of packet may enter
on the 5th ``ring_clk`` edge after the release. After ``rst_n`` the
block raises ``disp_ready`` only once its banks are clear and a configuration
copy has come from the ring domain, so ``ring_clk`` must run and
``ring_rst_n`` must be high by then.

3. Start-up sequence
====================

A typical start writes the configuration registers over the ring, writes
COMMIT, and releases ``rst_n``. The first frame after each release of
``rst_n`` is discarded and gives a result with ``resync`` set, because the
stream has no start-of-frame marker. The matcher can shorten this by sending
one zero-disparity beat with ``disp_last`` first.

4. Test
=======

``test_mode`` bypasses the reset synchronizers and ``scan_en`` shifts the
chains at up to 25 MHz. The ten chains are listed in the interface datasheet,
section 10. In functional mode both pins must be tied to 0.

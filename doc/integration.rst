.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

============================
Parana-RPD integration notes
============================

1. Hand-off views
=================

The block is delivered as the views below, built by ``make`` from the
repository. Each level has its own set, and the top's views contain the four
partitions as instances of the hardened ``rpd_part``.

=============  ===============================================  ===========
View           Built file                                       Make target
=============  ===============================================  ===========
GDS            ``build/LEVEL/final.gds``                        ``gds``
LEF            ``build/LEVEL/views/LEVEL.lef``                  ``views``
Liberty        ``build/LEVEL/views/LEVEL_CORNER.lib``           ``views``
Netlist        ``build/LEVEL/final.v``                          ``views``
SPEF           ``build/LEVEL/views/LEVEL_CORNER.spef``          ``views``
SDC            ``constraints/LEVEL.MODE.sdc``                   --
Cell list      ``build/cells/approved.txt`` and its report      ``cells``
=============  ===============================================  ===========

Each Liberty view is written by an OpenROAD session with only its corner
loaded, because a session with several corners gives the fast view the slow
corner's clock-to-output delays.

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

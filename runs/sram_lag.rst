.. ===========================================================================
.. sram_lag.rst : bank SRAM lag balanced by the partition's route repair
.. ===========================================================================

=============
Bank SRAM lag
=============

Run release-1.3 left banks 0 and 1 of every partition 0.037 and 0.050 ns
behind the partition's flip-flop mean at the slow corner, against release
1.1's 0.091 ns, and the own check ``sram-lag`` stood in ``signoff/pending``.
This record gives the cause, the repair that the partition's route repair
now makes on the extraction (design specification, section 3.1), and run
sram-lag, which measured it. The run started from a copy of run
release-1.3's partition build and rebuilt the partition with ``make
THREADS=4 build/rpd_part/12_route_repair.odb`` and ``make THREADS=4
route-rpd_part`` at commit c8a2a47, then ran ``signoff run
signoff/rpd_part.toml -j 4`` on the result. The top was not rebuilt.

1. Cause
========

The tree stage sets each SRAM behind the registers on the placement's
estimate. Release 1.3's tree-stage report reads, after legal placement:

.. code-block:: text

   clock clk: 3052 flip-flops, insertion 1.609 to 1.929 ns, skew 0.320 ns, flip-flop mean 1.727 ns, 8 SRAM pins at 1.845 to 1.882 ns, SRAM lead -0.118 ns
     u_bank0.u_sram.u_macro/A_CLK at 1.875 ns, lead -0.148 ns
     u_bank1.u_sram.u_macro/A_CLK at 1.882 ns, lead -0.155 ns
     u_bank2.u_sram.u_macro/A_CLK at 1.845 ns, lead -0.118 ns
     u_bank3.u_sram.u_macro/A_CLK at 1.847 ns, lead -0.121 ns

Each SRAM has its own ``sg13g2_buf_8`` leaf in its pin channel, behind
three ``sg13g2_buf_2`` delay buffers from the balance. On the routed
extraction the lag of banks 0 and 1 fell by 0.105 to 0.111 ns and that of
banks 2 and 3 by 0.033 to 0.035 ns, so the margin that the tree stage
gives is not kept alike in every bank. The route repair left the tree as
it was. Read at the
partition alone on release 1.3's final extraction at slow, with the SDC's
derates, as ``scripts/sram_lag.tcl`` reads each instance:

.. code-block:: text

   bank 0: SRAM 1.5829 ns, lag 0.0374 ns against 0.091
   bank 1: SRAM 1.5959 ns, lag 0.0504 ns against 0.091
   bank 2: SRAM 1.6302 ns, lag 0.0846 ns against 0.076
   bank 3: SRAM 1.6314 ns, lag 0.0859 ns against 0.075
   3052 flip-flops, mean 1.5456 ns, 2 banks under

These agree with the flat check's figures of run release-1.3 within
0.1 ps.

2. Repair
=========

The partition's settings now define the route repair's clock trim. It
reads each bank SRAM's lag on the routed stage's extraction and puts
``sg13g2_buf_2`` delay buffers before the SRAM's leaf until the bank lags
by release 1.1's figure plus 5 ps (``route_sram_lag``), then reads the lag
again on the new buffers' estimate. The stage report of run sram-lag:

.. code-block:: text

   clk SRAM lag on the extraction, pass 1: u_bank0.u_sram.u_macro 0.038 ns against 0.096, u_bank1.u_sram.u_macro 0.051 ns against 0.096, u_bank2.u_sram.u_macro 0.085 ns against 0.081, u_bank3.u_sram.u_macro 0.086 ns against 0.080; 2 delay buffers
   clk SRAM lag on the extraction, pass 2: u_bank0.u_sram.u_macro 0.142 ns against 0.096, u_bank1.u_sram.u_macro 0.156 ns against 0.096, u_bank2.u_sram.u_macro 0.085 ns against 0.081, u_bank3.u_sram.u_macro 0.086 ns against 0.080; 0 delay buffers
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   clk SRAM lag on the repaired extraction: u_bank0.u_sram.u_macro 0.146 ns, u_bank1.u_sram.u_macro 0.151 ns, u_bank2.u_sram.u_macro 0.084 ns, u_bank3.u_sram.u_macro 0.086 ns

One buffer of about 0.1 ns at slow takes banks 0 and 1 0.055 and
0.060 ns past their floor, since ``sg13g2_buf_2`` is the smallest delay of
the cell list. Banks 2 and 3 were already over theirs and got none. The
hold repair then covered the SRAM inputs that the later clock brought
under its margin at the fast corner. Of the 27 hold buffers that release
1.3's netlist does not have, 20 feed inputs of banks 0 and 1, and 2 of
release 1.3's are gone, so the count rose by 25.

The settings file is an input of every stage, so ``make`` rebuilt the
partition from its floorplan. The reports of the stages up to the
detailed route equal release 1.3's but for their run times. A first trial
of the same repair, run on the copy's detailed route in a folder of its
own, gave the same figures.

3. Results
==========

The table compares run release-1.3's partition with run sram-lag's. Lags
are at slow. The flat check ran ``scripts/sram_lag.tcl`` on run
release-1.3's top export with run sram-lag's partition netlist and
sign-off extraction. Slack and power are the sign-off command's.

==========================================  ===========================  ===========================
Figure                                      release-1.3                  sram-lag
==========================================  ===========================  ===========================
Bank lag, banks 0 to 3, partition alone     0.037, 0.050, 0.085, 0.086   0.146, 0.151, 0.084, 0.086
Bank lag, flat check, all four instances    0.037, 0.050, 0.085, 0.086   0.146, 0.151, 0.084, 0.086
Own check ``sram-lag``                      8 under, FAIL                0 under, PASS
Setup, func, slow / fast                    +0.325 / +2.326 ns           +0.327 / +2.325 ns
Hold, func, slow / fast                     +0.239 / +0.079 ns           +0.243 / +0.064 ns
Setup, shift, slow / fast                   +13.532 / +14.993 ns         +13.531 / +14.992 ns
Hold, shift, slow / fast                    +0.239 / +0.079 ns           +0.243 / +0.064 ns
Setup into SRAM pins, banks 0, 1, slow      +4.958, +4.925 ns            +5.042, +5.018 ns
Setup from ``A_DOUT``, banks 0, 1, slow     +0.645, +0.630 ns            +0.534, +0.527 ns
Clock-path slew, worst, slow / fast         0.230 ns / not read          0.230 / 0.090 ns
Hold buffers (``scripts/hold_buffers.py``)  1,707                        1,732
Power on the workload                       30.597 mW                    30.614 mW
Placed cells, cell area                     28,559, 449,343 um2          28,586, 449,588 um2
Sign-off                                    PASS                         PASS
==========================================  ===========================  ===========================

The worst hold slack at fast is now ``u_bank0.r3_write`` into bank 0's
``B_MEN``, +0.064 ns, where release 1.3's was +0.079 ns into bank 2's
``A_ADDR[5]``. The hold repair had brought that pin to its 0.08 ns margin
on the global routes' estimate of its new buffers, and the extraction
reads 0.016 ns less. The setup check into the SRAM write port gains the
lag, and the read path out of banks 0 and 1 loses it, with 0.2 ns more
than the partition's worst path left. The clock-path slew was read by a
session of its own at every pin that the clocks reach through buffers and
gates, at the partition alone.

4. Not run
==========

The top was not rebuilt and ``make signoff`` was not run, so the flat
check read release 1.3's top with the new partition, and the
``sram-lag`` row stays in ``signoff/pending`` until such a run. The
partition's hand-off views were not written again. The lag at the
partition alone, the paths into and out of the SRAMs and the clock-path
slew were read by sessions that are not committed, the first modelled on
``scripts/sram_lag.tcl``. The hold-buffer count of 1,732 leaves 9 under
release 1.4's limit of 1,741, but the own check ``hold-buffers`` still
holds the partition to release 1.3's 1,707 and would fail on it. The
partition with spare cells was not built here.

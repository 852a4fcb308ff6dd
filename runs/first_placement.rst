.. ===========================================================================
.. first_placement.rst : both floorplans placed before timing repair
.. ===========================================================================

===============
First placement
===============

The partition and then the top (from the placed partition's abstract) were
taken through floorplan, scan swap, grid, global placement, scan stitching
and detailed placement with ``make place-rpd_part abstract-rpd_part
place-parana_rpd THREADS=4``. No timing repair ran. The figures are below.

=======================  ========================  ========================
Figure                   rpd_part                  parana_rpd
=======================  ========================  ========================
Die                      1315.68 x 1096.20 um      2857.92 x 2381.40 um
Starting utilization     52.5%                     28.2%
Scan flip-flops          3,479                     2,617
Chains                   clk 3,310, ring_clk 169   clk 1,874, ring_clk 743
Setup WNS / TNS          -1.765 / -1,405 ns        -1.351 / -4.8 ns
Global-route overflow    465 (Metal5 288)          0
Run time                 about 170 s               about 40 s
=======================  ========================  ========================

The worst partition path ran from the command queue's read pointer to the
``rsp_data`` register through long chains of ``sg13g2_buf_2`` from the
electrical repair:

.. code-block:: text

   Startpoint: u_cmd_queue.read_pointer[0]$_DFFE_PN0P_
   Endpoint: rsp_data[0]$_DFF_PN0_
   ...
             -1.765   slack (VIOLATED)

The next paths started at ``test_mode`` and ``scan_en``, because the flow
left both free with the functional clocks. In functional mode both are
static, so the next run repairs and reports with the SDC's case analysis and
reads the shift mode in a session of its own. The floorplan check passed 37
of 37 items on the partition and failed once on a copy with a bank rotated
to R90.

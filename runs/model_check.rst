.. ===========================================================================
.. model_check.rst : Murphi runs of the vote path
.. ===========================================================================

===========
Model check
===========

``make -j3 all failing`` in ``model/murphi`` with Rumur 2025.02.02 on four
threads gave the results below.

==================================  ==========  =======  =================================
Run                                 States      Time     Result
==================================  ==========  =======  =================================
votes                               2,597,956   67 s     pass
votes_three_lanes                   1,507,173   37 s     pass
votes_lower_stall_threshold         2,735,149   76 s     pass
bank_pipeline                       2,471,400   8 s      pass
bank_pipeline_undefined_read        1,813,600   7 s      pass
bank_pipeline_no_w2                 92,990      < 1 s    fails: a vote is lost
bank_pipeline_history_on_write      27,125      < 1 s    fails: W2 forwards no write
votes_no_stall                      848,817     39 s     fails: replay queue overflow
votes_late_stall                    391,337     18 s     fails: replay queue overflow
votes_next_frame_early              2,270,572   103 s    fails: next-frame vote counted
==================================  ==========  =======  =================================

The failing variants are the review's R1 case (no W2), history that moves
only on writes, the missing and the late stall, and a next-frame sample
before the clear (R3). A three-address bank run found no error in
248,595,382 states but took 745 s on 8 threads, so it is not part of
``make model``.

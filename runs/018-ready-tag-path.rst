018: the descriptor ready without the luma bypass, through global routing
=========================================================================

Synthesis to global routing of commit ``2df3c7d`` in a scratch work folder,
with the flow settings of run 013 but 2 threads instead of 12 (the thread
count was lowered in the scratch copy's Makefile only, beside run 013's
detailed routing), so its figures are close to, not the same as, a 12-thread
run's. The RTL has the scoreboard change of ``8ddb834``: the descriptor
ready is formed per tag from registers, and the offered tag selects among
the four.

Result
------

The miss moved from the luma port's inputs to the descriptor port's own tag
and did not close. After the tree (placement parasitics, SS)::

   rec_cdesc_tag[1] (in)                     768.7   (360.0 input delay)
   input604/Y (BUFx6f_ASAP7_75t_SL)          788.0
   u_scoreboard/place9680/Y (BUFx12f_ASAP7_75t_SL)   804.3   fanout 5
   u_scoreboard/_4171_/Y (INVx3_ASAP7_75t_SL)        813.7
   u_scoreboard/place8782/Y (BUFx2_ASAP7_75t_SL)     832.3
   u_scoreboard/_4175_/Y (OA211x2_ASAP7_75t_SL)      861.1
   u_scoreboard/_4180_/Y (OA211x2_ASAP7_75t_SL)      901.8
   place4915/Y (BUFx6f_ASAP7_75t_SL)                 928.5
   rec_cdesc_ready (out)                     929.2   required 916.6 (360.0 output delay)
   slack                                     -12.6

Between the two budgets the path has 909 - 360 - 360 - 27 = 162 ps, and it
takes 174.6. Half of it is buffering: the input and output buffers and two
buffers that repair put on the tag's fanout across the scoreboard. The
select itself, an inverter and two OA211, takes 76 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (``ad3f5b9``), global route
     - run 018 (``2df3c7d``), global route
   * - setup WNS (SS, flow timing)
     - -12.0 ps, from ``rec_luma_first``
     - -16.4 ps, from ``rec_cdesc_tag``, 1 end point
   * - hold WNS
     - +8.0 ps
     - +1.5 ps (``u_scoreboard/held_unstarted`` D, from ``rec_cdesc_tag``)
   * - cells (taps excluded) / hold buffers
     - 61,710 / 2,177
     - 61,839 / 2,206
   * - SLVT share / utilization
     - 13.7% / 52.8%
     - 13.3% / 52.8%

The hold figure is below the flow's 8 ps margin because the end point's
data comes from an input port, which hold repair leaves alone.

Fix
---

Design review R17 had shown that a ready that follows the tag also lets a
source that waits for ready before raising valid deadlock the block, and had
proposed a ready formed from port-register room and reset alone, to be taken
if layout showed the tag path failing. This run showed it, so the scoreboard
takes that form in commit ``350309b``: any descriptor is taken when there is
room, and one whose region has not started waits in the port register. That
change has not been through layout yet.

019: the port-room descriptor ready, through global routing
============================================================

Synthesis to global routing of commit ``350309b`` in a scratch work folder,
with the flow settings of run 013 and, as in run 018, 2 threads instead of
12, beside run 013's routing. The scoreboard's descriptor ready is now the
port-room register and the reset gate alone (design review R17's fix), so
no input of any port reaches ``rec_cdesc_ready`` in the same cycle.

Result
------

The descriptor ready left the list of failing end points. After the tree
(placement parasitics, SS) its worst path starts at the core's reset
synchronizer::

   u_clk_reset/rst_n_sync$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   531.4
   u_clk_reset/_3_/Y (INVx3_ASAP7_75t_SL)                          563.9
   place8587/Y (BUFx3_ASAP7_75t_L)                                 620.4
   u_scoreboard/_4067_/Y (AND2x2_ASAP7_75t_SL)                     688.0
   place5372/Y (BUFx3_ASAP7_75t_L)                                 720.5
   rec_cdesc_ready (out)                                           722.1   required 929.8
   slack                                                           +207.7

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (``2df3c7d``)
     - run 019 (``350309b``)
   * - ``rec_cdesc_ready`` after the tree (SS)
     - -12.6 ps, from ``rec_cdesc_tag[1]``
     - +207.7 ps, from ``u_clk_reset/rst_n_sync``
   * - setup WNS after the tree
     - -12.6 ps (``rec_cdesc_ready``)
     - +20.3 ps (``u_clk_reset/rst_n_sync`` recovery)
   * - setup WNS at global route (flow timing)
     - -16.4 ps (``rec_cdesc_ready``)
     - +6.9 ps (``u_clk_reset/rst_n_sync`` recovery), 0 end points failing
   * - hold WNS at global route
     - +1.5 ps
     - +8.0 ps
   * - cells (taps excluded) / hold buffers
     - 61,839 / 2,206
     - 61,954 / 2,146
   * - SLVT share / utilization
     - 13.3% / 52.8%
     - 13.7% / 52.8%
   * - global route overflow
     - 0
     - 0

The worst setup end points at global routing are now the reset
synchronizer's recovery checks (+6.9 ps, within the flow's 20 ps repair
margin but met) and the model unit's ``e_cvalue`` registers (+20.8 ps after
the tree). Hold at ``u_scoreboard/held_unstarted`` has no input-port path
to worry about beyond the flow's margin.

Not run
-------

Detailed routing and sign-off of this RTL: they are the next full
``make signoff``. The two thread count means these figures are close to,
not the same as, a 12-thread run's.

009: clock tree on the frozen RTL, stopped in hold repair
=========================================================

The first ``make signoff`` from a clean checkout, at commit ``1aaa81f`` (RTL
frozen). Placement closed setup (+1.6 ps at SS, ``u_chroma/u_model/
luma_address[2]``), so the reset gate moved into the scoreboard did what run
008 asked for: ``rec_cdesc_ready`` is no longer the worst end point.

After the tree, hold repair started from::

   [INFO RSZ-0046] Found 13721 endpoints with hold violations.

and crawled at -67.9 ps on ``spare_08_02_flop/SI`` with 1,400 buffers after
2,200 iterations, when the run was stopped. A probe on the same placement
(tree, memory pins hung, no repair) gave the hold slack of every SI pin at
FF, with no margin:

.. list-table::
   :header-rows: 1

   * - hold slack (ps)
     - below -20
     - -20 to 0
     - 0 to 10
     - 10 to 20
     - 20 and more
   * - SI pins
     - 474
     - 2,244
     - 5,359
     - 3,869
     - 872

A shift link between two flops on one branch has about +9 ps: clock to QN
30 ps against 11 ps of hold time and 10 ps of uncertainty. The misses are
links between branches. The worst joins a flop behind a clock gate, clocked
at 165.6 ps, to a spare flop on the ungated tree at 225.6 ps, whose leaf
buffer alone took 41.6 ps. On average the gated flops were only 7.9 ps ahead
of the ungated ones at SS, so the skew is local rather than a gap between
the gated and ungated trees, and delaying the gates' tree would not help.

The same run showed that ``global_connect`` skips do-not-touch cells: the
spare gates and ties had no supply connections (2,880 pins), which CI's own
check on the placed database also reported.

Fixes in ``4b8a048``: supplies are connected before the spares become
do-not-touch; the chains are ordered in 10 um bands with the flops of one
clock net together, so that few shift links cross branches; the HB delay
cells are allowed for hold repair; the flow's hold margin is 5 ps instead of
20, with the routed ECO stage as the backstop.

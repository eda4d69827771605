033: hold margin, scan order and area recovery, judged before routing
=====================================================================

Run 032 put 1.40 points of utilization on the 14 ps hold margin and 0.31
on the scan order. We tried each cause on run 032's databases, through the
clock tree and global routing, and routed only the combination.

Trials
------

All at 4 threads except the combination (12 threads), from the flow of
commit ``67a1b33`` unless stated.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers at global routing
     - utilization there
     - note
   * - run 032 (14 ps, chains by placement)
     - 5,676 (final 5,623)
     - 54.2% (final 54.3%)
     - the release 1.0 base
   * - m9: 9 ps, chains by placement, from run 032's ``3_place.odb``
     - 2,672 (2,383 on links between leaves)
     - 53.2%
     - setup +20.8 ps, hold +9.0 ps after the tree's repair
   * - chains stitched by leaf after the tree, 14 ps (``flow/scan_restitch.tcl``)
     - 2,881
     - 53.4%
     - links on one leaf 7,454 -> 11,603 of 12,809, scan shift passes on all
       eight chains
   * - cand1: both, from synthesis (commit ``93e3bdc`` with 9 ps)
     - 543 (442 insertions at the tree, 58 at global routing)
     - 52.5%
     - 0 overflow; routed below
   * - ``repair_timing -recover_power 100`` on m9's clock-tree database
     - (no change)
     - (no change)
     - -0.1% of cell area after 20,300 iterations in 20 minutes, stopped

The restitch walks each clock tree from the nearest flop or subtree, at 20 um
a ps against later-clocked flops, and cuts the order into the placement's
chain lengths (55 flops on ``hclk``, 1,824 and 1,818 on ``clk``):

::

   Scan links before restitching: 12809, 7454 on one leaf, 2374 on sibling
   leaves, 600 parting two levels up, 2381 farther; 217 captured more than
   10 ps after launch at FF; 62.5 mm
   Scan links after restitching: 12809, 11603 on one leaf, 889 on sibling
   leaves, 39 parting two levels up, 278 farther; 8 captured more than 10 ps
   after launch at FF; 61.1 mm

cand1 routed
------------

Detailed routing of cand1 (12 threads) ended with 0 violations. On its
extracted parasitics (``flow/eco_extract.tcl``, then ``make hold-loss-*``
style sessions, one corner a session, func and shift SDC):

* setup at SS +14.2 ps (run 032 routed: -2.4 ps before its ECO);
* hold at FF, func: worst +4.7 ps, 8 endpoints under 6 ps, 15 under 7 (13
  functional D pins, 2 links between leaves);
* hold at FF, shift: worst +5.6 ps, 2 endpoints under 7 ps;
* hold at SS: worst +20.5 ps.

Decision
--------

The flow takes the restitch, a hold margin of 9 ps in placement, tree and
global-routing repair, and an ECO hold margin of 7 ps, so that the few
endpoints that routing pulls under 7 ps get a delay cell on the routed
database and the block keeps the 6 ps at FF that flat timing at the SoC
needs. That is commit ``191ec05``, run in full as run 034.

Area recovery by downsizing (``-recover_power``) gave nothing measurable and
is not in the flow. The tree (1,729 cells, 433 um2, 1.52 points) is unchanged
in this step. ECO routing restricted to its own nets is not in ``191ec05``:
the ECO still routes the whole block once it adds a cell.

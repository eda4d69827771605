036: where the clk tree's delay and spread arise, and a planned tree
===================================================================

Release 1.0's ``clk`` tree reaches its flops 315 to 390 ps after the edge at
SS (74.3 ps of spread) in a block 219 um wide, where ``hclk`` spreads 2 ps.
We read run 032's clock-tree database subtree by subtree, then built the
``clk`` tree ourselves and judged it at the clock-tree stage and global
routing. Figures are ``scripts/clock_skew.tcl`` on placement parasitics
(clock wires on M5, one corner a session, no derates), at 4 threads, from
run 032's ``3_place.odb`` (commit ``67a1b33``). On this measure the old tree
reads 325.5/366.1/399.5 ps at SS against 315.2/353.6/389.6 ps routed in run
031. The script now prints a table of subtrees, one row for the flops of
each clock gate and one for the ungated flops.

Cause
-----

.. list-table:: Arrivals in ps, SS and FF
   :header-rows: 1

   * - part of the tree
     - SS
     - FF
   * - port to the gate tree's root: the SDC's BUFx4 driving cell on 72 um
       of unbuffered wire
     - 48.5 at the root
     - 26.4
   * - ungated branch: seven delay buffers (``delaybuf_50`` to ``56``) on
       the same route, then ``clkbuf_regs_0_clk``
     - 69.0 to 176.0, then 193.4
     - 32.1 to 97.8, then 108.6
   * - levels above the 275 clock gates (clustered four to a cluster within
       84 um, five levels, 50 delay buffers)
     - gate inputs 198.4 to 294.5
     - 116.4 to 172.5
   * - the gates (ICGx1)
     - 36
     - 17.5
   * - below the gates
     - 45.6 to 118.0
     - 25.6 to 75.3
   * - ungated flops (3,291 and 176 spares), min/mean/max
     - 366.2/385.0/399.5
     - 212.6/224.3/238.0
   * - intake gates (8, 181 to 215 flops each, up to 100 um wide)
     - 325.5 to 365.3
     - 182.4 to 212.7
   * - chroma-row gates (40 flops over 64 to 85 um)
     - 348.5 to 397.2
     - 198.0 to 240.4
   * - memory clock pins (10 buffers on levels 1 to 3 of the register tree)
     - 320.0 to 396.1
     - 188.2 to 235.9
   * - flops behind the wide-leaf cut (86 leaves, 213 buffers, 894 flops)
     - 344.4 to 399.1
     - 196.4 to 240.4

The tree builder puts the clock gates on a tree of their own. The deepest
gated branches (intake and the context's combine clock, 80 to 118 ps below
the gate) set the latency, and the rest is padded up to them with 57 delay
buffers. The padding is coarse, and the wide-leaf cut and the memory
buffers come after it, so the late ungated flops (399.5 ps) and the early
intake gates (325.5 ps) give the 74 ps.

Planned tree
------------

``flow/clock_plan.tcl`` builds the whole ``clk`` tree before the tree
builder, which keeps ``hclk``. Each ``clk`` flop hangs on a group driver at
the centre of about 20 flops within 38 um: its clock gate, copied for each
further group on the same enable and test enable (424 copies), or a buffer
for ungated flops (184). A root BUFx16f at the drivers' centre feeds three
four-way levels with equal shares, 64 taps of 13 or 14 drivers. Each level
is sized from the flops up to one delay (gates ICGx2 to ICGx8DC, buffers
BUFx3 to BUFx8, tree BUFx6f to BUFx24). Every flop is five cells from the
port, against 8 to 13 before. The wide-leaf cut goes, since no group is wide.

.. list-table:: At the clock-tree stage (global routing where stated)
   :header-rows: 1

   * - figure
     - tree builder (run 032)
     - planned
   * - ``clk`` at SS, min/mean/max (spread)
     - 325.5/366.1/399.5 (74.0)
     - 257.4/272.2/290.8 (33.4)
   * - ``clk`` at FF
     - 182.4/211.2/240.4 (58.1)
     - 151.9/163.0/182.0 (30.1)
   * - tree cells, clock gates aside
     - 2,276, 505.4 um2
     - 295, 55.7 um2
   * - clock gates
     - 275, 72.2 um2
     - 699, 270.8 um2
   * - all clock cells
     - 2,551, 577.6 um2
     - 994, 326.5 um2
   * - hold before repair, worst and total
     - -75.2 ps, -11,089 ps
     - -21.2 ps, -4,012 ps
   * - delay cells at 14 ps / 5 ps of margin (chains by placement)
     - 5,833 / 420
     - 5,814 / 1,504
   * - setup and hold after the stage
     - +20.8, +14.0 ps
     - +21.1, +14.0 ps
   * - worst flop clock slew at TT (estimate)
     - 47.5 ps
     - 49.0 ps
   * - global routing: overflow, wire, setup and hold
     - 0, 541.1 mm, +20.1, +14.0 ps
     - 0, 536.8 mm, +20.2, +14.0 ps
   * - slew repairs at global routing
     - 6 nets, 8 buffers
     - 41 nets, 87 buffers

The clock cells shrink by 251 um2 (0.9 points), and every flop lies within
18.6 ps of the mean at SS, well inside the port skew limit of 45.5 ps. At a
low hold margin the planned tree with the chains in placement order needs
more delay cells, not fewer: of 1,324 pairs under 5 ps at FF, 1,315 are
scan links between flops of different groups, parting one to four levels up,
where the 5% OCV on the unshared tree (about 180 ps of it) outweighs the
smaller skew. The chains stitched by leaf after the tree
(``flow/scan_restitch.tcl``) should take those links into one group; the two
have not been run together.

Not done and weaknesses
-----------------------

* Not routed, not signed off (equivalence with the copied gates, clock slew,
  port skew), no scan shift and no respin on it.
* The plan adds 272 s to the clock-tree stage at 4 threads (25 full
  parasitic estimates, since a swapped cell loses its nets' wires).
* 144 groups need the DC clock gates (0.70 um2 each) to meet their delay.
* The 41 nets repaired for slew at global routing are most likely the
  copied gates' enable nets; not confirmed.
* The memory clock buffers are hung after the tree is sized and are not
  balanced with it.
* ``scripts/def_wiring.py`` stops on non-default rules, which this tree
  does not add but a later one might.
* The plan was seen to stop on a bad input: on the old clock-tree database
  it stops with ``clk port net drives delaybuf_50_clk, neither a clock gate
  nor a flop``.

The planned tree stays on the branch ``clock-plan`` (commit ``de9fcb8``)
until it has run together with the restitch; it is not in run 035's flow
nor in the main line. The subtree table of ``scripts/clock_skew.tcl`` is.

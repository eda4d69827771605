032: where the hold buffers come from
=====================================

Release 1.0's base carries 5,623 hold buffers (574 um2, 2.0 points of
utilization) and a clock tree of 1,729 buffers (433 um2), and its
utilization is 54.3% against 53.0%. Before changing the flow we asked
which endpoints the buffers protect, what made each endpoint short, and
what a lower margin would cost.

We rebuilt the base from commit ``67a1b33`` (the design and flow of release
1.0, ``a0fc0db``) with ``make finish`` on 12 threads in an empty build folder
on a new machine. The final database is byte for byte run 031's (SHA-256
``1702218f...``). The machine is faster: synthesis 2.0 min, floorplan 1.7,
placement 5.5, clock tree 5.4, global and detailed routing 32.2, ECO 4.5,
finish 4.3, 55.6 min to GDS against 1 h 51 min in run 031.

``make hold-buffers`` (``scripts/hold_buffers.tcl``,
``scripts/hold_table.py``) then read the clock-tree database
(``4_cts.odb``) and the final one. It follows each hold buffer forward to the
register, memory or port pins that it protects and back to its launch, and
sorts the pins into classes: a scan link (SI pin) between flops on one leaf
net or on different leaves, a functional D pin, a memory pin, a port, a
crossing and a reset synchronizer. It then takes every hold buffer out of
the clock-tree database, lists the endpoints that are short of 14 ps in each
mode and corner (one corner a session, the sign-off SDC of the mode, nominal
clock arrivals for the skew), and runs the flow's hold repair there at 0, 5
and 14 ps with both corners loaded. The full tables are in
``runs/032-hold-table.txt``.

Findings
--------

* 95% of the buffers sit on scan links: 3,822 on links between leaves and
  1,460 on links within one leaf. 89 protect functional D pins, 251 the
  scan inputs, one a crossing, none a memory pin or a reset synchronizer.
* Every endpoint but 122 takes its worst slack in func mode at FF. SI pins
  are timed in func mode too, because the SDFH cells' Liberty has an SI
  hold check without a condition beside those that require SE.
* A link within one leaf has 0 ps of skew and +9.9 to +13.5 ps of hold slack
  at FF without a buffer (the clock uncertainty of 10 ps included). The
  14 ps margin alone gives each of them a buffer. Between leaves the median
  skew is 0.4 ps and the largest 41.7 ps.
* Repair at 0, 5 and 14 ps adds 638, 1,282 and 5,079 buffers (65, 131 and
  519 um2). The steps come from the 1,303 links within a leaf, which all
  lie between 9.9 and 13.5 ps.
* Routing took hold slack as follows (func, FF, endpoints within 40 ps of a
  miss; worst and first percentile): links within a leaf 5.8 and 2.8 ps,
  links between leaves 17.6 and 7.3 ps, functional D pins 14.2 and 9.7 ps,
  memory pins 10.1 and 9.5 ps. The median change is within 0.2 ps of zero
  for the scan links.

.. list-table:: Area shares, against 374.3 um2 (1.32 points) to 53.0%
   :header-rows: 1

   * - share
     - um2
     - points
   * - margin (the part of each endpoint's shortfall below 14 ps that is
       not skew)
     - 398.7
     - 1.40
   * - scan order (skew on links between leaves)
     - 87.1
     - 0.31
   * - tree spread (skew at functional, memory and port endpoints)
     - 20.2
     - 0.07
   * - intrinsic hold (shortfall beyond skew and margin) and buffers on
       endpoints that were not short
     - 12.6
     - 0.04
   * - the tree's own cells (1,729 buffers, including a chain of seven
       BUFx12f at the root of ``clk_regs`` that the tree builder added to
       balance it against the memories' branch)
     - 433.4
     - 1.52

The hold buffers of a 14 ps repair come to 1.82 points, and the tree to
1.52. The margin share alone exceeds the distance to 53.0%.

What follows
------------

The margin is the cause. It was set at 14 ps in run 020 to cover routing's
loss and the ECO's own 5 ps, because the ECO's routing then swept the whole
block. Once the ECO routes only its own nets, the margin can come down to
what placement estimates miss on most endpoints, and the ECO mends the
tail on the routed database with extracted parasitics. Below 9.9 ps no link
within a leaf needs a buffer. Links between leaves are turned into links
within a leaf by stitching the chains after the tree. The tree's root chain
is the next cause to read.

Not done here: the table counts buffers of the clock-tree stage's repair on
the clock-tree database with placement estimates; the 257 that global
routing's repair adds, and the ECO's, are counted in the final database
only. Shift-mode endpoints at SS were read, but every such endpoint is
shorter in func mode at FF.

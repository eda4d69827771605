023: wide clock leaves cut behind their own buffers
===================================================

Run 020 ended with 23 clock pins over the 60 ps edge at TT (78.4 ps at
``u_chroma/u_context/combine[34]$_DFF_P_/CLK``). With the final SPEF, flow
timing at SS found 36 pins over 60 ps on seven nets, all leaves whose
driver and sinks lie far apart:

.. list-table::
   :header-rows: 1

   * - leaf
     - driver
     - sinks
     - sinks' span
   * - ``clknet_2_2__leaf_.../combine_clk``
     - BUFx12f
     - 9 flops and a dummy load
     - 85.1 um
   * - ``clknet_2_2_0_.../chroma_row_clk[29]``
     - BUFx12f
     - 11
     - 72.4 um
   * - ``clknet_2_2_0_.../chroma_row_clk[24]``, ``[26]``
     - BUFx12f
     - 10 each
     - 67.1, 66.6 um
   * - ``clknet_2_2__leaf_.../chroma_row_clk[19]``
     - BUFx12f
     - 10
     - 58.7 um
   * - ``clknet_leaf_13_clk_regs``
     - BUFx8
     - 29
     - 41.4 um
   * - ``clknet_2_3__leaf_.../chroma_row_clk[23]``
     - BUFx12f
     - 12
     - 20.5 um, its driver placed away from them

The gated branches come from the tree builder's H-tree, which stops
dividing a region once it holds 15 sinks or fewer (``CTS-0032``), and puts
no leaf buffer under them (``combine_clk``: 40 sinks over 112 x 39 um,
average sink wire 99.5 um). The driver's own edge was 6 to 18 ps; the far
flops' was 74 to 80 ps.

Fix
---

``flow/clock_repair.tcl`` now cuts every clock leaf whose driver and sinks
span more than 40 um (half-perimeter) into groups of at most 25 um, by
halving along the longer side, and puts a BUFx4 at the centre of each
group, before timing repair. The tree's dummy loads (``clkload*``) go with
their group. A first version skipped leaves that held a dummy load, and so
missed ``combine_clk``.

Judged at global routing
------------------------

Run 020's placement (``3_place.odb``) through the tree and global routing
again, in a scratch work folder on 3 threads, with the flow of ``2fa1d88``
and the new clock step. Flow timing with SS and FF loaded and global-route
parasitics, on every flop clock pin:

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - first version (dummy loads left out)
     - fix
   * - leaves cut, buffers added
     - none
     - 30, 51
     - 86, 299
   * - worst clock pin edge
     - 116.8 ps (``combine[34]``)
     - 116.8 ps (``combine[34]``)
     - 58.8 ps (``spare_17_01_flop``)
   * - clock pins over 60 ps / over 50 ps
     - 110 / 516
     - 79 / 448
     - 0 / 253
   * - setup, hold
     - +12.5 ps, +13.7 ps
     - +20.1 ps, +13.9 ps
     - +11.4 ps, +11.7 ps
   * - cells (taps excluded), hold buffers
     - 65,296, 5,433
     - 65,514, 5,561
     - 65,828, 5,593

Global-route parasitics put run 020 at 110 pins over 60 ps where the
routed SPEF at SS gave 36 and sign-off at TT 23, so they overstate the
clock edge; with none over 60 ps here, the fix is expected to clear the
check. It has not been routed or signed off: that is the next ``make
signoff``.

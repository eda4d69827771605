008: first clock tree, stopped in hold repair
=============================================

The first run past placement, at commit ``c081a5b`` with the RTL of run 007.
It added the spare groups after global placement, the clock hooks, and a
flow SDC that leaves ``scan_en`` free. It was stopped twice.

The first attempt stopped in placement repair. With ``scan_en`` free, its
input delays against both clocks made every SE pin a path between ``hclk``
and ``clk``::

   Startpoint: scan_en (input port clocked by hclk)
   Endpoint: spare_01_09_flop (rising edge-triggered flip-flop clocked by clk)
                            -1161.4   slack (VIOLATED)

The flow SDC now times the scan enable only against the clock of each flop.
The placement that followed buffered ``scan_en`` (a tree of 42 buffers, where
runs 006 and 007 left it unbuffered to 12,633 flops), and the clock tree
step hung the memory clock pins on register leaves 6 to 7 um from their
flops. After the tree, setup stood at -6.8 ps (``rec_cdesc_ready``), and
hold repair started from::

   [INFO RSZ-0046] Found 13513 endpoints with hold violations.
        0 | ... | -85.211 | -42262.605 | u_chroma/u_context/u_ds_ram0/u_macro/wdata_in[22]

It reached -46.2 ps and a TNS of -5,832 ps after 6,460 iterations and about
2,400 buffers, stuck on ``spare_16_00_flop/SE`` next to the ``scan_en`` pin.
Most of the 13,513 end points were SE pins, whose hold against ``scan_en``'s
zero minimum input delay sign-off never checks, because both of its modes
hold ``scan_en`` constant. The run was stopped there.

Fixes in ``970814e``: the flow SDC has no hold check from ``scan_en``, and the
tree builder's obsolete ``-balance_levels`` is gone. Routing was not reached,
so nothing of this run stands in the README.

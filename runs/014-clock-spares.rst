014: spare flops on the clock tree, and the clock measurement
=============================================================

The tree step alone (``do-4_1_cts``) of the flow at commit ``ad3f5b9``, on
run 012's placed database (``3_place.odb`` and ``3_place.sdc`` copied into
a work folder of its own), on 2 threads beside a routing run: 9 minutes 38
seconds. Its figures below are estimates on placement parasitics, with the
clock wires on M5 as in the flow, read in sessions that load one corner.

Spare flops
-----------

Run 011's sign-off found the clock slew at 94.7 ps at TT (at most 60) on 63
clock pins, all of them spare flops, and the record put it down to spare
flops hung on existing leaves after the tree. The flow never did that. From
the first spare groups on, each spare flop was connected at global
placement to the net of the nearest ungated flop of its clock, and before
the tree that net is the clock port's own net. In run 012's placed database
177 spare flops sit on ``clk`` and 3 on ``hclk``, and the tree builder
clusters them with their neighbours like any other sink.

What run 011's flow did hang on existing leaves after the tree were the
fourteen memory clock pins, about 25 fF each, each on the leaf of the
nearest ungated flop. Spare groups whose grid point falls on a memory are
moved to the edge of its halo, so that flop is mostly a spare flop. On this
run's tree it is a spare flop for 9 of the 10 memories, and the leaves of
the six above-row memories' nearest flops carry only spare flops (4 to 6
each). The memory pins most likely slowed those leaves, which would give
slow edges at spare flops alone. This was not checked on run 011's own
tree. Since run 012 every memory has a clock buffer of its own above the
leaves, and clusters are at most 25 um wide.

The spare-cell script now names the clock's port net outright instead of
finding it through the nearest ungated flop (``ad48e1c``). Old and new
script, run on run 012's database before global placement, gave the same
connections for all 1,260 spares and 360 tie cells. The change acts at
global placement, so the tree step from a placed database is the same with
and without it, and it was run once. Its figures equal the run 012 record's
trial of the memory clock change to the last digit::

   [INFO RSZ-0046] Found 2245 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -82.659 | -10437.251 | spare_01_04_flop/SI
   worst slack max -8.22
   worst slack min 2.63
   tns max -15.49

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 (sign-off, routed and extracted)
     - this run (tree step, estimate)
   * - spare flop clock slew, TT
     - 94.7 ps on 63 pins
     - at most 37.2 ps (mean 24.9), none over 60
   * - spare flop clock slew, SS and FF
     - not reported
     - at most 51.7 and 30.2 ps
   * - other flops' clock slew, TT
     - within 60 ps
     - at most 60.7 ps, 3 pins over 60 (``g_chroma_row[16]``)
   * - hold at spare flop scan inputs
     - -1.3 ps at SS (``spare_11_01_flop`` to ``spare_10_02_flop/SI``)
     - -82.7 ps before repair (``spare_01_04_flop/SI``); after repair
       +32.4 ps at SS, +18.0 at TT, +7.7 at FF
   * - hold and setup after the tree (SS and FF loaded)
     - not comparable
     - hold +2.63 ps, setup -8.22 ps (TNS -15.49)
   * - tree cells
     - not comparable
     - 1,437 clock buffers, 33 delay buffers, 10 memory clock buffers and
       575 dummy loads
   * - hold buffers after the tree
     - not comparable
     - 1,931

The slews are ``get_property slew_max`` on every flop clock pin, in a
session of one corner (TT with the kit's TT Liberty) on ``4_1_cts.odb`` with
``4_cts.sdc``. Sign-off's clock check on a routed database decides.

The spare flops' scan links still take more hold repair than the others: 55
of the 180 links into a spare flop needed delay cells (79 cells), against
1,771 of the 12,637 other scan links (1,795 cells). In each 10 um band of a
chain the spare flop is ungated and comes late on the register tree, while
48 of the 180 are fed by a gated flop, whose clock can come more than 60
ps earlier. The worst of them (``u_downsample/g_store[2].entry[7]`` into
``spare_01_04_flop``) launches at 172 ps and captures at 238 ps of clock
at FF.

Clock measurement
-----------------

``make clock-skew`` (``scripts/clock_skew.tcl``) measures each clock's
insertion delay to the flop clock pins at SS and at FF, one corner a
session, without derates, and takes the worst local skew from
``report_clock_skew``. In ``make signoff`` it reads ``6_final.odb`` with
``6_final.spef`` (one SPEF serves both corners, since the kit has one
extraction rule set). No routed database of the current flow exists, so it
has run only on trees with placement parasitics
(``CLOCK_DB=... CLOCK_PARASITICS=placement``):

.. list-table::
   :header-rows: 1

   * - tree, corner
     - clock
     - sinks
     - insertion delay min / mean / max
     - skew
     - local skew, setup / hold
   * - run 012, SS
     - ``clk``
     - 12,765
     - 303.1 / 348.0 / 381.1 ps
     - 78.0 ps
     - 206.6 / 182.3 ps
   * - run 012, FF
     - ``clk``
     - 12,765
     - 170.0 / 200.2 / 230.0 ps
     - 60.1 ps
     - 121.9 / 109.9 ps
   * - this run, SS
     - ``clk``
     - 12,765
     - 303.1 / 354.3 / 401.3 ps
     - 98.2 ps
     - 227.4 / 202.2 ps
   * - this run, FF
     - ``clk``
     - 12,765
     - 170.0 / 203.5 / 239.8 ps
     - 69.9 ps
     - 131.7 / 119.1 ps
   * - both, SS
     - ``hclk``
     - 56
     - 82.3 / 83.8 / 86.8 ps
     - 4.5 ps
     - 6.5 / -10.4 ps
   * - both, FF
     - ``hclk``
     - 56
     - 44.9 / 46.2 / 48.5 ps
     - 3.6 ps
     - 4.4 / -5.6 ps

The delays count from the clock edge at the port and include the SDC's
driving cell into the port's net (37.4 ps for ``clk`` and 25.9 ps for
``hclk`` at SS). The shift mode clocks from the same two ports, so there is
no scan clock of its own. Run 012's own tree and this run's differ only in
the memory clock buffers: hung higher in the tree, they load its shared
nets, and the late flops of ``clk`` come 20 ps later at SS (401.3 against
381.1 ps).

The SPEF branch was run once on the flow's routed ``gcd`` example
(``5_4_eco.odb`` with its extracted SPEF, from the run 012 record): 35
sinks, 59.1 to 60.9 ps at SS and 32.2 to 33.2 ps at FF. On run 012's placed
database, which has no tree, the script stops as it should::

   Error: clock_skew.tcl, 126 clk: 3468 of 12765 flop clock pins hang on the port's own net, so the clock has no tree

and without a final database it stops on the missing file (``input file
missing: .../6_final.odb``).

Not done and weak
-----------------

* The local skew is not between flops alone. ``report_clock_skew`` counts a
  clock gate's enable check as a capture, and neither disabled pins nor
  false paths take the gates out, so the worst ``clk`` pair ends at a gate's
  clock pin (``u_intake/g_slice[0].u_main_gate``). Its ``-clocks`` option
  also fails in this OpenROAD (``can't read "clks"``), so the script reads
  the report of every clock.
* With both corners loaded the flow reads hold after the tree as +2.63 ps.
  The FF corner alone reads +1.70 ps, below the flow's 8 ps margin.
* None of these figures is routed or extracted, and the spare flops' clock
  slew at sign-off is still run 011's until a routed run checks it.

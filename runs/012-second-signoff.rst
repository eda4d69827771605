012: second sign-off run, on the changed scoreboard
====================================================

``make signoff`` from a clean checkout of commit ``fae472b`` on 12 threads,
on a new machine with an empty build folder. Changes since run 011:

* synthesis: flip-flops mapped before Yosys's bit-level passes (``cc4e7b3``),
  the chroma path's block end words stored as bits 3 to 1 (``d0678aa``), and
  the scoreboard's ``rec_cdesc_ready`` formed for each of the four tags and
  selected by the offered tag (``fae472b``); the last two are RTL changes
  after the freeze, each with its reason and proof in the specification;
* constraints: the flow's SDC times ``scan_en`` at the shift period;
* grid: M8 and M9 straps every 10.8 um instead of 21.6, and the M5-to-M8
  via stacks at most seven cut rows high (``e4b1686``), for the IR drop and
  for M6.W.2;
* scan: a buffer on each of the 16 scan ports after stitching (``e4b1686``);
* repair margins: setup 20 ps, hold 8 ps, slew and capacitance 20%
  (``e4b1686``);
* clock tree: clusters of at most 25 um, and each memory's clock pins on a
  buffer of their own (``12df56c``, ``7571f95``, below);
* the ECO stage: threshold-voltage swaps, sizing and delay cells with a
  routing ECO (``12df56c``, ``7571f95``).

Through global routing
----------------------

Synthesis to global routing took 44 minutes of flow steps (synthesis 5,
floorplan 3, placement 12, tree 7, global route 18).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (SS and FF)
     - notes
   * - placement
     - -12.9 ps (``rec_cdesc_ready``, ideal clocks), 1 end point
     - +0.07 ps
     - 28 hold buffers; 180 spare groups (1,260 spares, 360 tie cells);
       chains of 54, 1,824 (six) and 1,819 flops; 16 scan port buffers
   * - clock tree
     - -8.2 ps (``rec_cdesc_ready``)
     - -22.3 ps (``u_above_luma_ram0/wd_in[26]``), from -75.2 ps before
       repair, 2,506 end points
     - memory inputs (below)
   * - global route
     - -14.6 ps (``rec_cdesc_ready``), 2 end points
     - +8.0 ps
     - 390 hold buffers; no overflow; 522,364 um of wire

``rec_cdesc_ready`` still misses setup after the scoreboard change, now
from ``rec_luma_first``: the input (40% of the period outside), six gates
of the scoreboard's same-cycle bypass and the output (40% outside) leave
about 150 ps for the logic at SS::

   rec_luma_first (in)                    740.4
   input781/Y (BUFx12f_ASAP7_75t_SL)      761.5
   u_scoreboard/_4057_/Y (AND3x4_ASAP7_75t_SL)    791.8
   u_scoreboard/_4067_/Y (NAND2x1p5_ASAP7_75t_SL) 800.6
   u_scoreboard/_4071_/Y (AO221x1_ASAP7_75t_SL)   831.0
   u_scoreboard/_4074_/Y (AO21x2_ASAP7_75t_SL)    864.1
   u_scoreboard/_4075_/Y (INVx3_ASAP7_75t_SL)     874.5
   place4671/Y (BUFx6f_ASAP7_75t_SL)              893.1
   rec_cdesc_ready (out)                  894.1   required 885.4   slack -8.7

(clock tree database, placement parasitics). Every cell on it is SLVT
already; the ECO stage sizes its cells.

Memory clocks
~~~~~~~~~~~~~

Each memory's clock buffer (BUFx12f, BUFx16f for the two-pin register
files) hangs on the parent net of its nearest flop's leaf, half-way from
that net's driver. Its edge is now within limits, but the memories are
clocked late. Read on the clock tree database with placement parasitics,
``u_above_luma_ram0`` takes its clock at 287.5 ps at FF, through
``clkbuf_4_5_0_clk_regs`` (194.6 ps) and a buffer that drives 32.7 fF of
pin and wire in 59.5 ps, while the gated flop that launches into its
``wd_in[26]`` takes its clock at 185.5 ps. With the memory's 50 ps hold and
10 ps of uncertainty, that path needs 162 ps of delay at FF and has 121.
Hold repair after the tree took the memory inputs from -75.2 ps
to -22.3 ps with 1,967 delay buffers, and repair after global routing closed
them (+8.0 ps); the globally routed database holds 2,161 hold buffers
(instances named ``hold*``, counted in the database).

A first trial on the clock tree database hung the ten buffers higher in the
tree after the fact, with the hold buffers of the first repair still in
place: the memory inputs left the list of hold misses but missed setup by
up to 63.8 ps (``u_ds_ram3/ren_in``). So the choice belongs before repair.
``flow/memory_clock.tcl`` (``clock_repair.tcl`` calls it once the
constraints are read again) places each buffer 85% of the way from a clock
net's driver to its memory, tries all ten buffers one level up the tree,
then two, and so on, with one parasitic estimate a level, and keeps for each
memory the level whose clock arrival at SS comes closest to 20 ps before its
earliest launching flop. The memories need 50 ps of hold at their inputs and
give their data 218 ps after the clock, so an early clock helps hold at
their inputs and setup on the read paths, and costs write setup.

Judged on run 012's own placed database (``3_place.odb``), through the
clock tree and global routing on 3 threads, against run 012 itself:

.. list-table::
   :header-rows: 1

   * - after
     - run 012 (half-way on the parent net)
     - memory buffers by level
   * - clock tree: hold before repair
     - -75.2 ps (memory input), TNS -19,681 ps, 2,506 end points
     - -82.7 ps (spare flop scan input), TNS -10,437 ps, 2,245 end points
   * - clock tree: after repair
     - setup -8.2 ps, hold -22.3 ps (memory input)
     - setup -8.2 ps, hold +2.6 ps
   * - clock tree: hold buffers
     - 1,967
     - 1,903
   * - global route: after repair
     - setup -14.6 ps, hold +8.0 ps, 390 hold buffers added
     - setup -14.6 ps, hold +8.0 ps, 176 hold buffers added
   * - global route: hold buffers in all, wire
     - 2,161, 522,364 um
     - 2,046, 519,853 um, no overflow

Memory clock arrivals at SS came to 331 to 352 ps (394 to 444 ps for the six
memories measured so in run 012),
within 0 to 40 ps of their targets, with edges of 36 to 53 ps (estimates).
The flow takes this change from here on, for the next
run; it has not been through detailed routing. Most hold buffers are not at
the memories. On run 012's tree the late clock arrivals at SS spread over
about 100 ps: 330 to 417 ps (median 375) at the 9,297 flops below clock
gates and 364 to 437 ps (median 390) at the 3,524 others, one outlier at
90 ps aside (placement parasitics, ``get_property arrival_max_rise`` on
each clock pin). Hold checks pair an early launch with a late capture, so
short paths between leaves far apart in that spread, the scan links above
all, take the delay cells. A tree with less spread is the larger lever.
By depth (buffers and gates from the clock port to the flop, same database
and reading)::

   clk_regs, ungated, depth 13   3,468 flops  mean 390.0  min 359.1  max 436.9 ps
   below a clock gate, depth 7     221 flops  mean 370.8  min 360.8  max 376.9
                       depth 8     255 flops  mean 340.6  min 330.1  max 351.8
                       depth 9   1,108 flops  mean 357.1  min 342.2  max 368.3
                       depth 10  2,287 flops  mean 364.6  min 348.8  max 380.7
                       depth 11  2,786 flops  mean 377.0  min 355.0  max 406.2
                       depth 12  2,640 flops  mean 394.8  min 381.8  max 417.3
   hclk                depth 2      56 flops  mean 91.7

The tree builder balances the clock gates as sinks, so the gated flops
follow the depth of the tree below their gate (54 ps between the means of
depths 8 and 12), and the ungated flops spread 78 ps at one depth. A step
after the tree that delays the clock gates whose flops come early, and a
closer look at the late ungated leaves, are the next things to try.
Two options of the tree builder were tried on the same placed database with
the memory change, through the tree: ``-delay_buffer_derate 0.5`` left the
50 delay buffers of the default, and ``-balance_levels`` gave the same hold
before repair to the last digit (-82.659 ps, TNS -10,437.251 ps, 2,245 end
points), so neither is in the flow.

A step after the tree that delays early clock gates was also tried there,
with the memory change: each gate whose flops' mean clock arrival at SS
came more than 15 ps before the ungated flops' mean got a BUFx4 in front of
its clock pin, one a round (336 buffers in three rounds; gate means 383 to
409 ps against 398 ps). The flops' clock arrivals then spread 67 ps (387 to
454 ps) instead of 107, and hold before repair started at -56.5 ps instead
of -82.7, but on more end points (2,786 against 2,245), and the hold
buffers rose: 2,322 after the tree and 2,436 after global routing (248.6
um2), against 1,931 and 2,046 (208.8 um2) without it, for setup -14.2 ps
against -14.6. The spread that remains lies inside the ungated tree and
inside the gates' subtrees, where the scan links run, so the step is not in
the flow.

Detailed routing
----------------

This machine ran every stage slower than run 011's: synthesis 4.7 minutes
against 3, global routing 18 against 9, and detailed routing most of all,
with its 12 threads busy throughout (the second iteration took 13.6 hours
of CPU time in 71 minutes, 11.5 cores on average)::

   [INFO DRT-0199]   Number of violations = 26108.   (0th iteration, 57 minutes; run 011: 26,557 in 22)
   [INFO DRT-0199]   Number of violations = 3530.    (1st, 71 minutes more; run 011: 3,750 in 12)
   [INFO DRT-0199]   Number of violations = 2433.    (2nd, 60 minutes; run 011: 2,822)
   [INFO DRT-0199]   Number of violations = 91.      (3rd, 36 minutes; run 011: 206)
   [INFO DRT-0199]   Number of violations = 26.      (4th, 15 minutes; run 011: 39)
   [INFO DRT-0199]   Number of violations = 18.      (5th and 6th, 5 and 3 minutes)

The counts follow run 011's, and after the first iteration they sit on M2
to M4 (end-of-line keep-out on M2, 1,104; metal spacing on M3, 508), not
on M5 to M7 where the grid's new via stacks are, so the grid change is not
the cause that these figures point to; the pace is this machine's.
After 4 hours 30 minutes of routing the run was stopped in the seventh
iteration, with 18 violations left (on M2 to M4 and one short on M6) and
412,014 um of wire, so the ECO, finish and sign-off of run 012 did not
run. The ECO stage's routing repair has still not met a routed database.

ECO stage on a small routed design
----------------------------------

Since run 012 never reached it, the ECO stage's three steps
(``eco_extract.tcl``, ``eco_timing.tcl``, ``eco_extract.tcl``, as the
Makefile runs them) were run on the flow's own ``gcd`` example for ASAP7,
routed on 3 threads with the project's two corners and three flavours, and
with the margins raised (setup 150 ps, hold 30 ps) so that every kind of
change is made. The routed example read setup -373.4 ps and hold +13.4 ps
(SS and FF, extracted). The stage made 5 SLVT swaps, sized 25 cells, put in
3 delay cells, took the wires off 50 of 53 touched nets, and routed them
again in four iterations (80, 24, 21, 0 violations); fill went back in.
Extracted afresh, the result read setup -360.0 ps and hold +21.2 ps, with
468 nets in the SPEF against 465 before (the three delay cells' nets), and
the router found every net routed. This is the first time the routing
repair has run to the end; on cclm_sync it has not.

Next
----

* A ``make signoff`` from a clean checkout with the memory clock change,
  started early on this kind of machine, which
  needs about five hours to route.
* ``rec_cdesc_ready``: the path from ``rec_luma_first`` needs about 15 ps at
  SS; the ECO stage's sizing is the first step, the scoreboard's bypass
  logic the second.
* A tree whose clock arrivals spread less than 100 ps at SS, for fewer hold
  buffers.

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

Synthesis to global routing took 38 minutes (placement 7, tree 7, global
route 18).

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
The gated flops of the neighbor context hang below clock gates on the
``clk`` tree and are clocked earlier than the ungated flops on the
``clk_regs`` tree, which reach 363 to 440 ps at SS against 299 ps for that
gated flop. Hold repair after the tree took the memory inputs from -75.2 ps
to -22.3 ps with 1,967 delay buffers, and repair after global routing closed
them (+8.0 ps); the globally routed database holds 2,161 hold buffers
(instances named ``hold*``, counted in the database).

A trial on the clock tree database hung the ten buffers higher in the tree,
85% of the way to the memory, one level at a time, and kept for each memory
the level whose clock arrival came nearest 20 ps before its earliest
launching flop. The memory clocks came 30 to 90 ps earlier, and the memory
inputs left the list of hold misses, but the buffers' input wires on the
shared upper nets moved other flops' clocks (hold -29.1 ps at spare flops'
scan inputs), and with the hold buffers of the first repair still in place
the memory inputs missed setup by up to 63.8 ps (``u_ds_ram3/ren_in``). So
it is not in the flow; a tree that takes the memories as sinks of their own
is the next thing to try.

Detailed routing
----------------

This machine ran every stage at about half of run 011's pace (global
routing 18 minutes against 9), and detailed routing at a third: the first
iteration took 57 minutes on 12 threads (22 in run 011) and ended with
26,108 violations (26,557 in run 011), and the second was at 20% after 21
minutes.

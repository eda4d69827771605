011: first sign-off run, at the 53% outline
===========================================

``make signoff`` from a clean checkout of commit ``7242e66`` on 12 threads,
its ECO, finish and sign-off steps repeated up to commit ``a5a8809`` as the
ECO stage changed (below),
with two changes since run 010: the core at the outline that gives 53%
(214.596 x 132.57 um in a 218.916 x 136.89 um die, ``7b2c53c``) and a
synthesis hook that maps unpacked arrays to word registers before Yosys
trims their constant bits (``7242e66``). While the run was in detailed
routing, the ECO stage gained the shift period for ``scan_en`` paths
(``79a8703``) and the hand-off views a script of their own (``c76d919``);
both were pulled into the checkout before their steps ran.

Through global routing
----------------------

The whole flow to global routing took 20 minutes (synthesis 3, placement 6,
tree 3, global route 9).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (SS and FF)
     - notes
   * - placement
     - -1.3 ps (``rec_cdesc_ready``, ideal clocks)
     - +0.1 ps
     - 15 hold buffers
   * - clock tree
     - +0.25 ps
     - -5.9 ps (``u_above_luma_ram0/wd_in[19]``)
     - 1,756 end points below the 5 ps margin before repair
   * - global route
     - -23.6 ps, all on clock-gate SE pins
     - +5.0 ps
     - 473 hold buffers; no overflow; 523,301 um of wire

The setup misses after global routing were all on the SE pins of clock
gates, fed by ``scan_en``::

   u_chroma/u_context/g_chroma_row[8].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)  963.58  987.15  -23.58 (VIOLATED)
   u_chroma/u_context/g_chroma_row[17].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)  999.86 1010.50  -10.64 (VIOLATED)
   ...
   rec_cdesc_ready (output)              887.64  888.48   -0.84 (VIOLATED)
   u_chroma/u_model/gathered[1][8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1199.66 1199.99   -0.33 (VIOLATED)

The flow's SDC leaves ``scan_en`` free and so times it at the functional
period, which no sign-off mode does: func holds it at 0 and shift runs at
10 ns. With the shift period on those paths the same database has -0.84 ps
as its worst setup slack. The ECO stage now judges and repairs them so, and
the flow's SDC takes the same multicycles from the next run on.

Global routing used 36% of M2, 25% of M3, 27% of M4, 4% of M5, 15% of M6
and 0.2% of M7. At global routing the design has 61,095 cells, 52.9%
utilization (target 53 +- 2), 12.7% SLVT, and 1,260 spares (2.06%, farthest
point 15.9 um from a group); chains of 49, 1,824 (six) and 1,818 flops.

Detailed routing
----------------

On 12 threads detailed routing took 1 hour 55 minutes, against more than
2.5 hours for run 010's unfinished routing on 8::

   [INFO DRT-0199]   Number of violations = 26557.   (0th iteration, 22 minutes)
   [INFO DRT-0199]   Number of violations = 3750.    (1st, 34 minutes)
   [INFO DRT-0199]   Number of violations = 2822.
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 39.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Antenna checks after routing found no violation.

ECO
---

Extracted at both corners, the routed database read::

   routed: setup -10.9 ps, hold -1.3 ps

The ECO stage took nine attempts on this database:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - 5 threshold-voltage swaps (setup +3.2 ps), 120 hold buffers (+5.0
       ps), 572 nets ripped up
     - detailed routing refused ``-bottom_routing_layer`` (DRT-0509); fixed
       in ``fcb016c``
   * - 2
     - the same
     - 777,764 violations at 30% of the router's first iteration (0 at 10%
       and 20%), 28 GB; stopped after 7 minutes
   * - 3
     - the same, with the guides of the 60,234 untouched nets cleared
     - 777,886 violations at 30%; stopped, and the change reverted
   * - 4
     - swaps only: setup by ``repair_timing -sequence vt_swap``, hold by
       moving each failing path's launching register to a slower flavour
     - crashed in ``grt::GRouteDbCbk::instItermsDirty`` at the first swap,
       since the global router held no routing
   * - 5, 6
     - the same, inside ``global_route -start_incremental`` and
       ``-end_incremental``, with each hold swap checked first at the
       register's own inputs, then at the paths it launches
     - setup +3.7 ps, but hold -5.7 ps after extraction, on a path that a
       spare flop moved to RVT launches at FF (clock-to-output 35.8 ps),
       although the session's own slack had improved at each swap
   * - 7
     - setup swaps only; hold left as it was
     - setup +3.7 ps and hold -1.3 ps after extraction, but sign-off found
       18 nets open (``u_chroma/u_context/net8894`` and others, with no or
       partial parasitics) and 15 wires or vias missing from the GDS;
       extraction found 614,525 segments against 615,782 on the routed
       database
   * - 8
     - as 7, with the global router never closed
       (``-end_incremental`` left out)
     - again 614,525 segments after the ECO, so wires were lost again;
       stopped before sign-off

   * - 9
     - no repair; the session's database written out
     - parasitics whole again (615,782 segments), but sign-off's LVS found
       15 M2 shapes of the database missing from the GDS, the same 15 as
       after attempt 7; the first sign-off, on the router's own file, had
       none. The session extracts before it writes, which apparently
       reorders the wires

From ``a5a8809`` on the ECO stage extracts the routed database, reports its
slack and passes the router's files on unchanged (copied, not written from
the session), and ``make signoff`` was run once more so that the committed
flow gives the database that was signed off.

The cause of the router's blow-up is not found. A probe that made no change
at all showed the same growth of memory in the first iteration, but was
stopped at 20%, before the point where the count jumps, so it does not
decide whether the blow-up needs a change.

Sign-off
--------

After attempt 3 the finish stage was run by hand on the router's own
database (``5_route.odb``), with the ORFS steps of the ``finish`` stage,
then ``make -k signoff-command own-checks``. That first sign-off, without
any ECO, is what this section reports. The last ``make signoff``, with the
ECO stage judging only, is compared with it at the end.

``signoff run signoff/cclm_sync.toml`` on that final database ended
in ``SIGNOFF FAIL``. Sixteen checks failed only on their own rows in
``signoff/pending``, which still described run 010 (``nothing fails under the
pending row ...: remove the row``): gatesim, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, lvs, corners, parasitics,
sdc, constrained and exceptions now pass. Bench, coverage, mutants, design,
size and goals passed. The ``lock`` check had nothing to compare in the
clean checkout, which holds no locked limits beside it. What stays open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -10.9 ps in func at SS, 5 of 26,243 end points
       (``u_chroma/u_context/luma_address_q[3]`` to
       ``u_chroma/u_model/gathered[3][3]``); hold -1.3 ps at SS and -0.42
       and -0.35 ps at TT and FF, 1 or 2 end points, a scan link between two
       spare flops and one skid register
   * - clocks
     - clock slew 94.7 ps at TT (at most 60) on 63 of 12,815 clock pins, all
       spare flops, which are hung on existing leaves after the tree
   * - electrical
     - 28 pins over the 0.32 ns slew limit (worst 0.347 ns at FF, on a net
       of 129 pins in the neighbor context), and 6 scan ports with no
       buffer, because the chains reach them after port buffering
   * - ir
     - 2.15% on VDD and 2.16% on VSS (at most 2%) at the region memory
       ``u_ds_ram2``
   * - drc
     - 86 markers of M6.W.2 (M6 over 640 nm wide) in the 62 windows that the
       deck ran on; the database holds 520 M6 pads of 0.054 x 1.302 to 1.536
       um, the middle of the grid's M5-to-M8 via stacks, one where each M5
       strap crosses an M8 strap (the first marker, at 83.46, 47.76 um, is
       the M5 strap at x = 83.6 under the M8 strap at y = 47.76)
   * - rtl
     - 5 outputs, 661 registers and 36 memory inputs differ (below)
   * - record
     - no signed-off figures yet

Worst slack in each mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -10.9
     - +162.7
     - +236.3
     - -1.3
     - -0.4
     - -0.3
   * - shift
     - +6,961.6
     - +7,121.0
     - +7,203.7
     - -1.3
     - -0.3
     - -0.3

Port skew, recovery, output budgets, pulse width and minimum period pass in
both modes at every corner. Power on the workload is 86.4 mW at TT with
every pin annotated.

The own checks on the final database: scan shift through all eight chains
(12,811 flops) passed, the four-state run passed, and the spare cells passed
(1,260 in 180 groups, 2.06% of 61,095 instances, farthest point 15.9 um). The
floorplan check stopped at ``dbWire getShapes``, which this OpenROAD lacks,
on the first routed database it read; with the wire decoder in its place
(``62fa8a5``) it passed on the same database: 52.9% utilization, a 218.9 x
136.9 um outline (1.599), 12.7% SLVT, and every signal on M2 to M7.

The last ``make signoff``, at ``a5a8809`` with the ECO stage passing the
router's files on, ended in ``SIGNOFF OPEN``: 21 checks passed, every
failure stands in ``signoff/pending`` (rtl, ir, drc, slack, clocks,
electrical, record), and the figures of each open item are the ones above.
Antenna is not applicable, since the kit has no antenna rules; lock, frozen,
rebuilt, levels and faults have nothing to judge here.
The four own checks then passed inside ``make signoff`` as well: scan shift,
the four-state run, floorplan and SLVT (52.9%, 12.7%), and spare cells
(2.06%, 15.9 um).

Hand-off views
--------------

The steps of ``make handoff`` were run by hand on the router's database
(its ``finish`` prerequisite would have rerun the ECO stage): ``flow/
handoff_views.tcl`` in one session a corner, then the copies. They gave the
GDS, the abstract LEF, Liberty at SS and FF, the netlist, the SPEF, the two
mode SDCs and the spare-cell map. The views differ by corner as they should:
``clk`` to ``dbf_luma_valid`` is 479.6 ps in the SS view and 284.2 ps in the
FF view at the smallest load.

The rtl check
-------------

Run 011's netlist still pairs badly with the RTL: every difference runs
through registers that synthesis merged (``hrdata[16]``, ``[17]``, ``[22]``,
``[24]`` and ``[30]`` into ``hrdata[25]``) or replaced by a constant (bit 0
of ``b_qx_end`` and ``b_qy_end``, source bits of the model unit). None of
them has a reset, so they are equal or constant only after their first
write, and the check, which starts both designs from matching but arbitrary
states, cannot pair them. The word-register hook of this run removed the
renumbering of run 010, and a scratch synthesis with the FSM pass off paired
``st_phase``, but both left 666 registers.

Two changes, both checked on a synthesized netlist and not yet on a routed
one, remove the rest. The synthesis hook now maps flip-flops to the library
right after the word-level clean-up, so that Yosys's bit-level passes can
neither merge them nor fold them on an undefined power-up state
(``cc4e7b3``); that alone gave 6 of 6, for 14 more flip-flops, eight of which
held bit 0 of ``b_qx_end`` and ``b_qy_end``, always 1. The chroma path then
stores those words as bits 3 to 1 (``d0678aa``, an RTL change after the
freeze, with its proof in the specification). On that netlist the rtl and
equiv checks pass 6 of 6, with 56,025 cells and 12,653 flip-flops against
55,905 and 12,647 in run 011.

Next
----

* The ECO's detailed routing: find why the first iteration reports hundreds
  of thousands of violations on a database that the router left clean.
* Spare flops: leave them free of do-not-touch and give them to the tree
  builder, so that their clock pins are driven like any other sink and hold
  repair can reach their scan links.
* Buffers on the scan ports that the chains reach, and a slew margin for
  repair after routing.
* The grid: via stacks from M5 to M8 no wider than M6 allows, and more strap
  over the region memories for the IR drop.
* A new run from synthesis with the flow SDC's scan-enable multicycles, the
  synthesis hook and the RTL change.

044: twelfth sign-off, release 2.0 with the context mends and the timed scan enable
===================================================================================

Run 044 builds the base of release 2.0 again with three changes to its RTL
and constraints:

* the scoreboard's column-store choice (``c90206e``): every 64x64 region
  and every TL and TR quadrant steps the rotation, BL and BR write the
  stores after their CTU's TL and TR, and every region reads the store just
  before its own, so no change of CTU size between tiles overwrites a
  column store that a region in flight still reads;
* the neighbor context's hold of a model read of a Cb or Cr above-row word
  while the word's even quad waits in the combining register (``088510c``,
  ``dc73049``), which respin change (a) reaches by freeing a region at its
  ``reads_done``;
* the ``shift`` constraints, which leave ``scan_en`` free and time it from
  ``clk`` to every SE pin of the scan flops, clock gates and copies
  (``a7c9efb``, ``54df7c7``), and the flow SDC, which no longer cuts the
  scan enable's hold, so that repair sees it.

``make signoff`` ran on 12 threads from a clean checkout of ``7914e52``
with an empty build folder.

Tests before and after
----------------------

Each mend has a bench case that failed before it:

* ``ctu_change`` (run ``ctu64``), eight tiles of 64x64 and 128x128 CTUs in
  turn, failed on the scoreboard of ``a9df5dc``:
  ``BENCH FAIL dbf_chroma beat 27648 of block 590 (region 54 tag 2 x 0 y 0
  w 1 h 1 mode 1 last 0) ... data 0000000000000c2debff, expected ...
  000000000000060c53ff (and 19 more errors)``;
* ``above_merge`` (run ``review``) passed on the base and failed on the
  respin copy before the hold: ``BENCH FAIL dbf_chroma beat 54796 of block
  982 (region 107 tag 3 x 1 y 0 w 0 h 0 mode 3 last 0) ... data
  0000000000e2400003ff, expected ... 0000000000c5000003ff (6 errors)``.

After both mends all eleven runs pass on the base and all twelve on the
respin copy, with 100% of lines (1,207) and branches (531) and 26 of 30
and 17 of 20 mutants caught (the same seven survivors as before). The
bench figures did not move:

.. list-table::
   :header-rows: 1

   * - figure
     - before (``a9df5dc``)
     - after (``7914e52``)
   * - luma, cycles a region at 4 lanes (scaled to 8)
     - 501.43 (250.72)
     - 501.43 (250.72)
   * - chroma, cycles a region at 4 lanes (scaled to 8)
     - 513.71 (256.86)
     - 513.71 (256.86)
   * - grant to first CCLM quad east
     - 17
     - 17
   * - dependent 4x4 blocks, cycles a region
     - 752 (respin 749)
     - 752 (respin 749)

``make scan-enable`` failed on the clock-tree database of this run with
the constraints of ``7914e52`` (``hold: 13496 of 13521 SE pins timed``:
the crossing exceptions into ``hclk`` named whole flops, so the scan
enable lost its hold check at 25 of their SE pins), and read every SE pin
with those of ``54df7c7``, which name only the D pins (hold +31.3 ps at FF
with the placement estimate). The early sign-off on this run's placed
database passed with both (excepted endpoints 194, then 144).

How the run went
----------------

* The flow ran from 22:20:12. Placement and the clock tree shared the
  machine with the bench, coverage and mutant runs of the mends and with
  the CI checks until about 23:20. The clock tree added 339 hold buffers
  (setup +16.5 ps and hold +9.0 ps at its report), and global routing had
  no overflow (setup +18.8 ps after repair, 57 hold buffers).
* Detailed routing ran alone and took 78 minutes (run 043: 48): 19,914
  violations after the first iteration, 2,432 after the second, 0 at the
  end.
* The ECO read setup at -72.3 ps at 833 ps on the routed database. 169
  SLVT swaps took it to -5.4 ps, 21 cells were sized (+16.0 ps), and 54
  hold delay cells went in. Its 166 nets were routed with every other net
  held. The router of that session left 4 violations, and the checker then
  found 32 markers on those nets. 31 line ends were lengthened, and the
  checker found 3 markers afterwards: a corner spacing, a minimum width
  and an end-of-line keep-out on M3.
* After the final stage (01:25:32) the make run was stopped, and the
  sign-off part was started from ``b6534f1``. That commit takes the
  ``shift`` constraints of ``54df7c7``, which the layout does not read, and
  ``SIGNOFF_ARGS=--record``. Two makes ran side by side on the same build
  folder: the base configurations with the own checks, and the respin.
  The respin's make found the stage hashes changed, because they include
  the checkout's path. It began synthesis again and was stopped after 90
  seconds. By then it had rewritten ``1_1_yosys_canonicalize.rtlil`` and
  the two synthesis logs, which the sign-off does not read.
* ``cclm_sync`` (909 ps) failed on four checks. Placement, size,
  structure, grid, design, equiv, crossings, macros, corners and bench
  passed, and every setup item of ``slack`` passed.

  .. code-block:: text

     FAIL  parasitics   0 of 3 items passed
             fail SS: 128 of 58618 loaded nets have no or partial parasitics (unrouted or open?):
             u_chroma/u_context/net9213, u_chroma/u_context/_00136_, ...
     FAIL  electrical   7 of 13 items passed
             fail slew/func/SS: 60 pins over; worst u_chroma/u_context/_23514_/B 0.3458 ns (at most 0.32)
     FAIL  slack        40 of 42 items passed
             fail hold/func/FF: -0.00307 ns (at least 0), u_chroma/u_context/g_chroma_column[28].value[6]$_DFF_P_/QN
             to u_chroma/u_context/g_chroma_row[27].value[18]$_DFF_P_/SI
     FAIL  lvs          6 of 7 items passed
             fail opens: 128 of 58906 nets open: u_chroma/u_context/_03474_ (... QN on M1 at 162.065 63.486 um
             does not reach u_chroma/u_context/_22720_/B), ...

  Both makes were stopped then.

Cause and fix
-------------

The 128 nets had wires in ``5_3_fillcell.odb`` and none in
``5_4_eco_connected.odb``. None of them is among the ECO's 166 nets. They
belong to cells on the failing paths, such as ``_22720_``, a NAND2x1 that
the swaps had made SLVT. The ECO's sizing tries each stronger master of a
cell with ``swapMaster`` and swaps back the ones that do not help. It does
this inside the incremental global route, whose end takes the wires off
every net of a cell whose master changed. The ECO's list of nets to route
held the nets of the cells that kept a new size, not those of the cells
that were swapped back. Run 043 needed no sizing, so the fault did not show
there. The hold miss is on the open net ``_01919_``. The slew misses lie
among the same cells and were not traced one by one.

``6cce8ff``: after the incremental global route, every signal net without
wires joins the ECO's nets. A sizing round that changed nothing now goes
through the routing ECO as well. The stage hashes were then written again
from the first checkout, at ``6cce8ff``. Only the ECO's inputs had changed,
so make redid the ECO and the final stage on the same build from 01:40.

The ECO again
~~~~~~~~~~~~~

The second ECO made the same swaps, sizes and delay cells as the first.
It then found the 128 nets (``Nets without wires after the incremental
global route, routed with the ECO's: 128``) and routed 294 nets in the
held session (684 s, 4 violations left by the router). Its checker found
82 markers on those nets, and 80 line ends were lengthened. After the
second pass 8 markers were left:

.. code-block:: text

   Lef58SpacingEndOfLine on M3 at (153.0360, 59.8010) - (153.0540, 59.8280): u_chroma/u_model/_06311_ and u_chroma/u_model/_10421_
   Lef58EolKeepOut on M3 at the same place (three markers)
   Min Width on M3 at (142.6680, 79.8080) - (142.6860, 79.8200): u_chroma/u_context/_08025_
   Lef58EolKeepOut on M3 at (142.6500, 79.8170) - (142.6680, 79.8170): u_chroma/u_context/_08025_ and u_chroma/u_model/net9729
   Corner Spacing on M3 at (175.5540, 56.4890) - (175.5720, 56.4910): net7892 and u_chroma/u_model/net8093
   Corner Spacing on M3 at (175.5540, 83.5610) - (175.5720, 83.5630): u_chroma/u_context/chroma_row_clk[6] and u_chroma/u_context/net9474

The first four are the end-to-end case of run 043's respin: two line ends
on one M3 track, 27 nm apart where the rule asks for 31. The held session's
router keeps only the minimum spacing from held wires, and the rounds mend
only corner spacing. The trunk check after the ECO found 0 shapes closer
than the rule, and the ECO's extraction read setup +8.8 ps and hold +5.3 ps
at 833 ps.

Durations
---------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 6.2
   * - floorplan
     - 2.7
   * - placement
     - 14
   * - clock tree
     - 15
   * - global routing
     - 14
   * - detailed routing and fill
     - 81
   * - ECO (first)
     - 44
   * - finish (final report, GDS)
     - 8
   * - ECO (second, with 294 nets)
     - 44
   * - finish (second)
     - 4

Sign-off of the second ECO's database
-------------------------------------

``signoff run`` of ``cclm_sync`` and ``cclm_sync_1200``, side by side on 6
threads each, from ``6cce8ff`` without ``--record``. Both were stopped at
the session's end, before their routing, DRC, bench, coverage, mutant and
record checks, so neither has a verdict.

.. list-table::
   :header-rows: 1

   * - check
     - ``cclm_sync`` (909 ps)
     - ``cclm_sync_1200`` (833 ps)
   * - placement, design, size, structure, grid, corners, lvs, equiv
     - PASS
     - PASS
   * - parasitics
     - PASS (3 of 3)
     - PASS (3 of 3)
   * - slack
     - PASS (42 of 42)
     - PASS (42 of 42)
   * - crossings
     - PASS
     - not reached
   * - electrical
     - FAIL (7 of 13)
     - FAIL (7 of 13)

.. code-block:: text

   fail slew/func/SS: 61 pins over; worst u_chroma/u_context/_23514_/B 0.3479 ns (at most 0.32)

The 61 pins are loads of ``u_chroma/u_context/net10096``. That net has 139
loads on the placement buffer ``place10097`` (BUFx24, SLVT), which is the
same cell on the same net in ``5_3_fillcell.odb``. The ECO did not touch
it, the first sign-off read the same miss, and run 043's netlist had no
such net. The flow's slew repair left it, and why was not traced.

``make scan-enable`` on the final database with its SPEF:

.. code-block:: text

   scan enable paths, shift mode, SS
   setup: 13521 of 13521 SE pins timed, worst slack +6378.11 ps at u_intake/g_slice\[0\].skid_beat\[99\]$_DFF_P_/SE
   hold: 13521 of 13521 SE pins timed, worst slack +22.03 ps at u_chroma/u_model/e_low_pair\[0\]\[1\]$_DFFE_PP_/SE
   scan enable paths, shift mode, FF
   setup: 13521 of 13521 SE pins timed, worst slack +6798.00 ps at u_intake/g_slice\[0\].skid_beat\[99\]$_DFF_P_/SE
   hold: 13521 of 13521 SE pins timed, worst slack +21.96 ps at u_chroma/u_model/e_low_pair\[0\]\[1\]$_DFFE_PP_/SE

What was not done
-----------------

- The respin, its sign-off and the XOR below V1 did not run on this
  layout. A release commit, ``--release``, the hand-off and
  ``make soc-views`` wait for a run that passes at all four
  configurations.
- No uninterrupted ``make signoff`` of one commit. The flow ran from
  ``7914e52``, the first sign-off from ``b6534f1``, and the second ECO,
  finish and sign-off from ``6cce8ff``.
- The make stage hashes include the checkout's path. A second checkout
  that shares a build folder therefore rebuilds from synthesis.
- Worst paths, clocks, power, IR drop and hold buffers were not measured on
  this layout.

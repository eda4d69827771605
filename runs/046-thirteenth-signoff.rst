046: thirteenth sign-off, release 2.0's layout with the slew split
=================================================================

Run 046 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``ef4f751`` on
12 threads, in run 044's checkout and build folder. Against run 044's
``7914e52`` it carries the ECO's slew split (``e59d087``), the cut-back of
a lengthened line end that comes too close to the next wire's end
(``b97fcc7``), the sign-off parts side by side (``6d8280c``) and the
respin's kept-V1 patch that slides along its track (``ef4f751``). The
stage hashes of synthesis to routing were unchanged, since their inputs'
content is the same as at ``7914e52``, so make took run 044's clean
databases to routing as they were and ran the ECO onward; a later make
from a clean checkout rebuilds those stages from the same inputs. The run
started at 05:29:20 and ran to its end without a stop or a change.

All four configurations gave SIGNOFF PASS with ``--record``, and the XOR
below V1 passed. The run ended at 08:19:57.

The ECO
-------

From the ECO's log (833 ps, both corners, its own extraction):

* routed: setup -72.3 ps, hold +0.7 ps (the same database as runs 044 and
  045);
* the slew split: ``u_chroma/u_context/net10096`` (138 loads, 500.6 ps)
  to 6 BUFx6f buffers and ``u_chroma/u_context/net9912`` (112 loads, 355.5
  ps) to 5; setup -10.0 ps with the new nets unrouted;
* 33 SLVT swaps (setup +16.0 ps), no cell sized, 54 hold delay cells;
* 119 nets routed with every other net held (547 s, 0 violations left by
  the router);
* the checker around them: 10 corner-spacing markers (10 line ends
  lengthened), then 4 markers of one gap (the lengthened end of
  ``eco_slew_net_7`` on M2, 27 nm from ``net9179``'s end: cut back by 5 nm
  to 32 nm, still 4 nm past its corner), then 0;
* the trunk check: 0 shapes closer than the rule;
* after routing: setup +16.0 ps, hold +5.4 ps.

Durations
---------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - ECO (extraction, split, swaps, delay cells, held routing, three
       checker passes, trunk check, extraction)
     - 45.5 (05:29:20 to 06:14:50)
   * - finish (final report, GDS)
     - 7.9
   * - sign-off of ``cclm_sync`` and ``cclm_sync_1200``, side by side
     - 35.3 (06:22:43 to 06:58:05)
   * - own checks, ``make clock-skew``, ``make scan-enable``
     - beside the sign-offs
   * - respin: its netlist, five routing rounds, three checker passes,
       final report and GDS, respin check (started when a job slot
       freed, 06:45)
     - about 45 (to 07:30)
   * - sign-off of ``cclm_sync_respin`` and ``cclm_sync_1200_respin``,
       side by side, then the XOR below V1 and the worst paths
     - 49.5 (to 08:19:57)
   * - whole run (ECO onward)
     - 170.6 (05:29:20 to 08:19:57)

``make -j3`` started the respin only once the own checks freed a slot, 23
minutes after the base sign-offs, not first as the goal order asks.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (``--record``)
   * - ``cclm_sync`` (909 ps)
     - SIGNOFF PASS, 27 passed
   * - ``cclm_sync_1200`` (833 ps)
     - SIGNOFF PASS, 27 passed
   * - ``cclm_sync_respin`` (909 ps)
     - SIGNOFF PASS, 28 passed
   * - ``cclm_sync_1200_respin`` (833 ps)
     - SIGNOFF PASS, 28 passed
   * - XOR below V1
     - PASS, 20 layers compared

The base configurations list as not applicable lock, frozen, antenna,
rebuilt, levels, faults and record (``--record`` writes the rows in place
of comparing them); the respin configurations the same but for ``frozen``,
which they pass.

Base figures
------------

``signoff``'s figures, ps unless named (``func``; both grades read the
same database and extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - ``cclm_sync`` (909 ps)
     - ``cclm_sync_1200`` (833 ps)
     - run 043 (909 and 833 ps)
   * - setup SS, TT, FF
     - +50.8, +82.8, +99.4
     - +16.0, +66.8, +83.4
     - +48.5, +81.2, +98.2; +11.5, +65.2, +82.2
   * - hold SS, TT, FF
     - +27.4, +16.8, +5.37
     - the same
     - +26.7, +17.0, +6.75
   * - setup ``shift`` SS, FF
     - +4,861.8, +4,910.4
     - the same
     - +4,859.5, +4,909.2
   * - worst slew (limit 320)
     - 258.1 at SS, 259.9 at FF
     - the same
     -
   * - placed cells, cell area
     - 59,033; 9,204.0 um2
     - the same
     - 59,351; 9,231.6 um2
   * - utilization
     - 51.6%
     - the same
     - 51.7%
   * - signal wire, vias
     - 416.5 mm, 610,795
     - the same
     - 420.7 mm, 614,693
   * - IR drop (estimate)
     - 1.14%
     - 1.21%
     - 1.13%; 1.21%
   * - power at TT (estimate)
     - 84.6 mW: clock 5.7, memories 68.7, leakage 1.4
     - 89.8 mW: clock 6.2, memories 72.5, leakage 1.4
     - 84.6; 89.8
   * - mutants, control mutants
     - 86.7%, 85.0%
     - 86.7%, 75.0%
     - 86.7%, 85.0%

The hold at FF, +5.37 ps, is at a memory input
(``u_above_cb_ram0/u_macro/wd_in[38]``; ``wd_in[39]`` +8.09 ps). The ECO
chose its hold endpoints before routing again the nets around it, and
this endpoint lost slack when its driver's net was routed again, so it got
no delay cell. It passes the sign-off's limit of 0 and misses by 0.63 ps
the 6 ps that the block keeps for flat timing at the SoC.

Own checks and measurements, on the base's final database:

* scan shift through all eight chains: PASS; four-state run: PASS;
* floorplan: ``utilization 51.6%, outline 218.9 x 136.9 um (1.599), SLVT
  16.6% of 58157 logic cells``, PASS;
* spare cells: ``1260 in 180 groups, 2.17% of 58157 placed instances,
  farthest point 16.0 um from a group``, PASS;
* ``make scan-enable``: 13,521 of 13,521 SE pins timed, setup +6,378.1 ps
  at SS, hold +21.97 ps at SS and +21.93 ps at FF;
* ``make clock-skew`` (833 ps): ``clk`` insertion 224.7, 239.1, 255.7 ps
  at SS (spread 31.0), 132.2, 144.1, 158.1 ps at FF (spread 25.9);
  ``hclk`` 81.3, 82.8, 84.1 ps at SS; the slowest clock edge at TT: flops
  51.3 ps, clock gates and copies 41.1, memory clock pins 32.6, spare flops
  37.6 (limit 60), PASS.

The respin
----------

The respin on the base's final database: change (a) took 0 spares and 4
pin connections, change (b) 17 spares (15 gates, 2 flops) and 36, and
``held_clear_n`` ``spare_03_00_flop``, which both respin configurations
name. Five routing rounds of the 40 touched nets (318, 179, 193, 259 and
204 s, 0 violations left by the router in each) with the V1 guard
blocking 26, 6, 2 and 1 new V1 (35 in all). The kept base V1 of
``u_cdc/_003_`` at (48105, 5625) had its M2 patch slid by 2 nm
(``ef4f751``). The checker then found 10 markers on the touched nets (8
line ends lengthened), and then 2, both at ``u_chroma/_0208_`` on M3:

.. code-block:: text

   respin_drc: Lef58EolKeepOut on M3 at (45.2700, 19.9490) - (45.2880, 19.9490): u_cdc/_067_ and u_chroma/_0208_
   respin_drc: Min Width on M3 at (45.2520, 19.9480) - (45.2700, 19.9630): u_chroma/_0208_

The second is a 15 nm patch of the held session's router at the net's M3
line end below a VIA34; the sign-off's routing check (5 of 5 items) and its
DRC passed both configurations with them. The respin check: ``instances:
149327 in the base, 149327 in the respin; 0 added, 0 removed, 0 resized, 0
moved``; the trunk check 0 shapes closer than the rule. Respin figures:
setup +50.8 ps at SS at 909 ps and +15.6 ps at 833 ps, hold +5.37 ps at
FF, ``dep4x4`` 749 cycles a region.

Trials beside the run
---------------------

* The line-end rule for minimum-width markers (``a09ea47``): on the trial
  respin of run 045 (run 044's base), with the same two markers, its
  rectangle (45252 19940 45270 20000 on M3) left the checker with 0 markers;
  without the router's patch at all the checker gave a corner spacing
  there. The respin of ``a09ea47`` on a copy of run 046's base, from 07:39
  beside the run on 12 threads: the checker found 10 markers, then 0. The
  rule is on branch ``respin-min-width`` and reverted on the main line
  (``0c9f7f5``), so that the release commit builds this run's respin,
  which passed.

What was not done
-----------------

* ``signoff run --release`` on the release commit: the four runs were
  started at 08:38 on ``bf3763f`` in run 046's build (``--out
  build/release/NAME``, 4 threads each, beside the CI run) and stopped at
  08:57, 6 to 9 checks in and none failed, since they could not end within
  the session; they have no verdict. The hand-off, ``make soc-views`` and
  the tag ``release-2.0`` have not run either.
* ``make grant-loop`` and ``make hold-buffers`` on this layout.
* An uninterrupted ``make signoff`` from a clean checkout of one commit:
  the stages to routing are run 044's (``7914e52``).

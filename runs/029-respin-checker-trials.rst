029: the router's checker on the respin, blockages and lengthened line ends
==========================================================================

Trials on run 027's respin (run 025's base, ``fff0741``; the respin of
``467b7bb``), each one routing round of ``flow/respin_route_held.tcl`` at
three threads from run 027's held DEF with the V1 blocks and stubs of its
four rounds, run by hand beside run 028 (scratch folder, not committed). They
decide how the respin's routing meets the corner-spacing rule that run 027's
sign-off routing check failed on.

The checker
-----------

``flow/respin_drc.tcl`` runs the router's own checker (``drt::check_drc``)
on the respin's database with all nets as regular wiring, in one box around
the touched nets' wires (``scripts/def_wiring.py boxes``, grown by 1 um). On
run 027's ``6_1_fill.odb`` it found the same 19 corner-spacing markers as
that run's sign-off routing check (3 on M2, 16 on M3; the same net pairs and
places), and nothing else on a touched net, in 5 minutes at three threads.
It holds the whole design: 17 GB resident.

Read against run 027's routed DEF, each of the 19 markers lies at a via at
a line end of a touched net, 16 of them where the router put a small patch
rectangle (``RECT ( -9 14 9 19 )`` and the like, the layer's minimum-area
patch) beside the via, next to the corner of a held net on the neighbouring
track. The router, which sees held nets as special wiring, did not judge
these corners.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what the round was given
     - router violations by iteration
     - router time
     - left by the router
     - afterwards
   * - t1
     - a blockage at each of the 19 markers, grown by half a pitch
     - 121, 6, 6, 1, 1, ... (45 iterations, the stock limit)
     - 2,893 s
     - 1 (a V1 of ``held_clear_next`` on a V1 blockage of the guard)
     - checker: 12 markers on touched nets (9 corner spacing, 3 end-of-line
       at a stub that the guard kept); 5 of the corner markers had moved by
       one track, to the held wire's other side. Guard: 2 M1 shapes.
   * - t2
     - the 18 held nets named by the markers given to the router as regular
       wiring with their base wires
     - 142, 28, 28, 19, 18, ... 8 (46 iterations)
     - 4,576 s
     - 8 (end-of-line keep-out and spacing between those nets' base wires
       and held nets, which the router now judged and could not mend)
     - not taken further
   * - t3
     - t1's and the 19 markers' blockages, corner markers grown by a whole
       pitch and 4 nm across the tracks and 20 nm along them; the router
       stopped at 24 iterations
     - 126, 14, 12, 6, 3, ... 3 (24 iterations)
     - 1,783 s
     - 3 (two M2 shorts with the new blockages at pins of ``capture_low``
       and ``spare_05_00_high``, and t1's V1)
     - Guard: 3 M1 shapes (V1 of ``held_clear_next`` and
       ``spare_03_00_flop_scan`` past the base M1, a lost base V1 of
       ``u_chroma/_0208_``). Checker not run (see below).

The blockages cut pin access in the spare group of change (b) near
(43.5, 8.5) um, where ``held_clear_next``, ``capture_low``,
``write_served`` and ``order_clear`` meet: the guard's V1 blocks and the
marker blockages there leave some pins no legal access, and the router then
breaks a blockage. Neither trial reached a round without markers or M1
shapes, so blockages after each round stay off by default
(``RESPIN_DRC_BLOCK=0``); ``make respin`` runs the checker once after the
last round and writes its markers into the guard's report
(``respin_v1_guard.rpt``), so that the respin's own log shows what the
sign-off routing check will find. The held-net session now stops at 24
iterations (t1 spent 40 of its 48 minutes on one violation that it could
not mend) and reports what it left.

What went wrong beside it
-------------------------

At 21:09 the kernel's out-of-memory killer stopped run 028's detailed
routing (24 GB resident) while t2's router (7 GB) and the checker on t1
(18 GB) ran beside it on this 47 GB machine. Run 028 was restarted at that
stage from its own checkout and build; see its record.

Lengthened line ends
--------------------

``scripts/line_ends.py`` reads the checker's report: at each corner-spacing
marker between a touched net and another net, it finds the touched net's
line end on the track beside the marker in the routed DEF and lengthens it
along the track until it runs beside the other net's end for half a wire
width (an 18 nm wide rectangle that overlaps the end by 1 nm), so that the
two corners become a side-by-side run at the tracks' spacing, which the
corner rule does not judge. ``flow/respin_apply_wires.py`` writes each
rectangle into its net; the checker then runs again. On run 027's routed
DEF and its kept V1 (no new routing):

.. list-table::
   :header-rows: 1

   * - pass
     - line ends lengthened
     - checker markers on touched nets after it
   * - (none)
     - 0
     - 19 (as the sign-off's routing check of run 027)
   * - 1
     - 19 (16 on M3, 3 on M2, 10 to 13 nm long)
     - 1: corner spacing on M2 between ``capture_low`` and the new end of
       ``held_clear_next``
   * - 2
     - 1 (``capture_low``, 19 nm)
     - 0

Each check took 5 minutes at three threads (17 GB). The rectangles lie on
M2 and M3, above V1, so the XOR below V1 is not touched by them. Since
``5765d05`` ``make respin`` runs this after its last routing round, up to
three passes, and writes each pass into the guard's report. It has not run
inside ``make respin`` or under the sign-off's routing check yet.

Open
----

The respin's sign-off with the lengthened line ends: ``make signoff-respin``
on a base that passes.

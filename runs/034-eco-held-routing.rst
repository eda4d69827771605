034: the ECO routes only its own nets
=====================================

Up to now the ECO stage routed the whole block again once it added or
resized a cell: at 8 ps of margin (run 013) its first detailed routing swept
the block (403 violations at 30% after 15 minutes, 25 GB), and its retry
after DRT-1231 did the same (run 024). That cost is why the hold margin of
the earlier stages was 14 ps.

The ECO now routes the nets of its new and resized cells in the respin's
held-net session (``flow/respin_route_held.tcl``): every other net is held
as special wiring, the routed wires are written into the database that the
ECO left before routing, and the router's checker runs around them in tiles
of 25 um (``DRC_TILE``), with the line ends lengthened at its
corner-spacing markers (``make eco-route``, ``eco-check``, ``eco-apply``).
An ECO that adds nothing leaves ``5_4_eco.odb`` byte for byte as before.
The in-session retry after DRT-1231 is gone, so such a pin now stops the
stage.

Trial
-----

On run 032's routed database (commit ``67a1b33``, 4 threads) the ECO was
forced with ``ECO_HOLD_MARGIN=13``: 9 threshold swaps and 68 delay cells,
18,928 fill cells taken out in 68 windows, largest move 0.9 um, 136 nets
routed and 64,689 held.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - violations by iteration
     - peak memory
   * - extraction before, timing
     - 2.7, 2.3 min
     -
     - 2 to 3 GB
   * - held routing (pin access 2 min 37 s)
     - 12.4 min
     - 146, 3, 2, 0
     - 11.3 GB
   * - checker in 52 tiles, line ends
     - 4.2, 5.3 min
     - 5 corner-spacing markers, 6 line ends lengthened, then 0
     - about 5 GB
   * - extraction after (8 threads)
     - 1.5 min
     -
     -
   * - finish and GDS (8 threads)
     - 4.4 min
     -
     -

.. list-table:: Flow's slack (ps), flow SDC, extracted
   :header-rows: 1

   * - database
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - routed, before the ECO
     - -2.4
     - +20.1
     - +93.3
     - +8.1
   * - release 1.0's ECO (swaps only)
     - +7.4
     - +20.1
     - +93.3
     - +8.1
   * - forced ECO, from ``6_final.spef``
     - +7.2
     - +22.9
     - +93.3
     - +13.0

Hold endpoints under 13 ps went from 68 to 1. Every layer of the GDS is
present: M1 and M7 match run 032's, M2 to M6 gained 291, 298, 97, 40 and
18 shapes, and the 64,975 untouched nets have the same DEF entries as in
run 032's ``6_final.def``.

A first version also routed again every net with M1 or M2 wiring over a new
cell (299 nets): 22 minutes and 17 GB (997, 92, 21, 5, 5, 0 violations),
and 16 markers other than corner spacing at three spots, which the sign-off's
routing check would fail. Holding those nets too was cleaner and faster. The
checker on one box over the whole block took about 35 GB and ran the
machine out of memory, hence the tiles.

Not done and weaknesses
-----------------------

* ``signoff`` was not run on the trial's result, and the shift mode was not
  timed. The comparison with a whole-block ECO on the same database was
  stopped at 20% of its first iteration for memory.
* The held session still walks every region of the die in its first two
  iterations, so it takes about 9 minutes for a few nets, and the checker
  about 5 minutes a pass.
* Markers other than corner spacing are not mended.
* ``scripts/def_wiring.py`` stops on ``NONDEFAULTRULE`` and ``TAPER``; a
  tree with non-default rules would stop the respin and the ECO there.
* The checker and ``scripts/line_ends.py`` now match escaped net names
  (5,586 of 57,170 in the placed database), which the respin shares. The
  respin's 47 nets have none, and the respin was not run again with them.
* Run 035, the full run of release 1.1's candidate, was started from commit
  ``191ec05`` before this change was merged and uses the former ECO routing.

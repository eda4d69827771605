030: the respin on run 028's passing base, with lengthened line ends
====================================================================

``make signoff-respin RESPIN_CORES=8`` in run 028's checkout, brought
forward to ``8813217`` (the respin scripts of ``5765d05``: the router's
checker after the last round and ``scripts/line_ends.py``), on run 028's
final database, which passed sign-off (``runs/028-seventh-signoff.rst``).
Started at 23:51 beside run 028's record run, ended at 01:34.

Spares and nets
---------------

::

   respin change a: 0 spare cells of 30, 4 pins reconnected
   respin change b: 15 spare cells of 30, 34 pins reconnected
   respin: 45 nets touched

Change (b)'s ``hclk`` flop (``held_clear_n``) is ``spare_03_00_flop`` and
its ``clk`` flop (``order_error_n``) ``spare_03_01_flop``, as in run 027.

Routing rounds (8 threads)
--------------------------

.. list-table::
   :header-rows: 1

   * - round
     - router time
     - left by the router
     - V1 of the touched nets (new)
     - predicted M1 shapes changed
     - V1 blocked after it (in all)
   * - 1
     - 538 s
     - 0
     - 185 (96)
     - 22
     - 22
   * - 2
     - 471 s
     - 0
     - 184 (94)
     - 1
     - 23
   * - 3
     - 510 s
     - 0
     - 184 (94)
     - 0
     - 23

Eleven base V1 were kept as stubs with an M2 patch.

Checker and line ends
---------------------

After round 3, the router's checker with all nets regular found 14
corner-spacing markers on touched nets (12 on M3, 2 on M2). The first pass
of ``scripts/line_ends.py`` lengthened 13 line ends; the checker then found
1 (M3 at (36.306, 5.495) um, ``u_cdc/_024_`` beside ``u_cdc/_050_``), which
the script of ``8813217`` left: ``u_cdc/_024_`` has wires on both tracks
beside the marker. ``c4d311f`` finds the end by the extent of the net's
shapes on each track and lengthens it (36.288 to 36.306 um across, 5.486 to
5.499 um along); the run itself kept the script of ``8813217``. A checker
run by hand on run 030's connected database with the 13 patches and that
fourteenth (scratch folder, four threads) found 0 markers on touched nets.

The respin check passed: 154,442 instances in the base and in the respin,
0 added, removed, resized or moved; 0 unrouted nets.

Respin sign-off
---------------

``signoff run signoff/cclm_sync_respin.toml -D held_flop=spare_03_00_flop``
(00:45 to 01:22): ``SIGNOFF FAIL cclm_sync_respin (not signed off): 26
passed; failed: routing, slack, electrical, record; not applicable:
antenna, rebuilt, levels, faults``. Passed among them: frozen (placement,
base layers, pins and outline against run 028's database), equivalence to
the patched RTL (with ``scan_en`` and ``test_mode`` at 0), LVS, DRC, clocks
(44.4 ps slew, 35.8 ps port skew), crossings, bench (16 runs), coverage,
mutants, gatesim, IR drop (1.89%).

The misses, each with its cause:

* routing: 1 corner-spacing marker on M3, ``u_cdc/_024_`` and
  ``u_cdc/_050_`` at (36.315, 5.497) um: the one that the checker left in
  this run, which ``c4d311f`` lengthens (0 markers by hand, above). The
  router's checker and the sign-off's routing check agree marker for
  marker, here as on run 027.
* electrical, ``port_buffers``: the input ``hwdata[1]``, unused in the base
  and so without a port buffer, now meets change (b)'s spare gate directly.
* slack, hold: ``func`` at FF -2.4 ps from ``hwdata[1]`` to
  ``spare_03_00_flop/D`` (the same port, with no buffer's delay); ``shift``
  -117.7 ps at SS, -101.1 at TT, -95.4 at FF from ``spare_03_00_flop/QN``
  (``hclk``) to ``spare_03_01_flop/D`` (the flag flop on ``clk``): the
  respin's crossing constraints (``eco/respin_crossings.sdc``: one ``clk``
  period and no hold check from ``hclk`` into the flag flop) are given to
  the ``func`` mode only, and in ``shift`` mode, where both clocks run at
  10 ns, the path is timed as a same-edge hold between the ``hclk`` tree
  (about 84 ps at SS) and the ``clk`` tree (about 354 ps), which a respin
  cannot pad with new cells.
* record: ``runs/signoff.csv`` has no row for the respin yet; it is
  written by ``--record`` once the respin passes.

Worst slack of the respin: setup +7.4 ps at SS, +71.1 at TT, +93.3 at FF
(``func``), ``shift`` +4,840.9 ps at SS; hold +9.0 ps at SS, +4.6 at TT,
-2.4 at FF (``func``), -117.7, -101.1, -95.4 ps (``shift``). 65,719 placed
cells, as the base.

Not yet done for the respin: the fixes of the three misses (the line-end
finder of ``c4d311f``; a spare buffer between ``hwdata[1]`` and its gate,
within the 30 spare gates; the crossing constraints of the flag flop in the
``shift`` mode as well), then its sign-off again and ``--record``.

XOR below V1
------------

The self-test passed (``XOR SELF-TEST PASS``). ``scripts/xor_below_v1.py`` on run 028's final GDS and run 030's: ``XOR BELOW V1 PASS``, all 20 layers below V1 equal (149 s at two threads). Run 030 ended at 01:34 (``make signoff-respin`` exits 2 on the failed sign-off run).

030: the respin on run 028's passing base, with lengthened line ends
====================================================================

``make signoff-respin RESPIN_CORES=8`` in run 028's checkout, brought
forward to ``8813217`` (the respin scripts of ``5765d05``: the router's
checker after the last round and ``scripts/line_ends.py``), on run 028's
final database, which passed sign-off (``runs/028-seventh-signoff.rst``).
Started at 23:51 beside run 028's record run. This record was written while
the run went on; what it has not reached is marked.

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
fourteenth (scratch folder, four threads) found 0 markers on touched nets. The sign-off of run 030 judges the respin without that fourteenth patch, so its routing check is expected to show the one marker.

The respin check passed: 154,442 instances in the base and in the respin,
0 added, removed, resized or moved; 0 unrouted nets.

Not reached when this record was written
----------------------------------------

The respin's ``signoff run
signoff/cclm_sync_respin.toml`` (with the equivalence proof), the XOR
self-test and the XOR below V1 against run 028's GDS.

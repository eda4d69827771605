028: seventh sign-off run, clocks closed
========================================

``make signoff`` on 12 threads from a clean checkout of ``1b67aad`` with an
empty build folder, started at 19:17. Against run 026, the tree step moves
the driver of a cut wide leaf to the centre of its own group of sinks
(``da16f79``). At 21:09, in its first detailed routing (61 minutes in, 24
GB), the kernel's out-of-memory killer stopped the router: the respin
trials of run 029 (a router of 7 GB and a checker of 18 GB) ran beside it on
the 47 GB machine. ``make signoff`` was started again at 21:41 in the same
checkout and build folder; by content, the stages before routing were kept,
and global routing and detailed routing ran again (the detailed router's
violations by iteration repeated those of the stopped run, 2,368 and 1,354
after the first two). The run was stopped as its respin step began.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 5.0
   * - floorplan
     - 2.4
   * - placement
     - 12.8
   * - clock tree (wide leaves cut by copies of their buffer, each driver
       at its group's centre)
     - 13.3
   * - global routing (0 overflow; 14.6 in the first attempt)
     - 12.1
   * - detailed routing (20,677, 2,368, 1,354, 28, 2, 2, 0 violations)
     - 52.1
   * - fill and ECO (routed: setup -2.4 ps, hold +8.1 ps in the flow's
       view; 9 Vt swaps: setup +7.4 ps)
     - 9.1
   * - finish
     - 8.3
   * - ``signoff run`` (``-j 8``)
     - 32

Synthesis to GDS, counting the second attempt's routing: 1 hour 56
minutes (34 minutes to the tree, 1 hour 23 minutes from the restart to the
GDS). The first attempt's routing shared the cores with run 029's trials.

Sign-off
--------

``SIGNOFF FAIL cclm_sync (not signed off): 27 passed; failed: clocks; open:
record; not applicable: frozen, antenna, rebuilt, levels, faults``; the lock
was compared and passed. The clocks check failed on one item only:
``pending/*: nothing fails under the pending row cclm_sync:clocks: remove
the row``; each of its 16 measured items passed. Figures from
``build/signoff/cclm_sync/report.json``:

* setup +7.4 ps at SS, +71.1 at TT, +93.3 at FF (``func``); ``shift``
  +4,840.9 ps at SS; hold +20.1 ps at SS, +12.9 at TT, +8.1 at FF;
* clock slew 44.4 ps at TT (60 allowed), worst
  ``u_intake/g_slice[0].main_beat[118]``, 0 of 12,821 pins over;
* port skew of ``clk``: 35.8 ps at SS, 32.6 at TT, 30.9 at FF (45.5
  allowed), 0 of 887 port registers over; ``hclk`` 1.1 ps;
* 65,719 placed cells (5,623 hold buffers and 2,276 tree cells by a
  count of instance names on the final database, a scratch script),
  9,964.7 um2 of cells, 54.3% utilization, IR drop 1.89% (13.2 mV), 0 DRC
  and router violations, 426.5 mm of wire and 647,311 vias, power 84.4
  mW, clock skew 74.8 ps.

The clock slew is the fourth attempt's (runs 020, 025, 026 missed it): the
tree stage's figures of ``da16f79`` on run 026's placement (47.9 ps worst
flop clock slew, 38.5 ps port spread at SS with placement parasitics, run
026's record) held after routing.

The pending rows ``cclm_sync:clocks`` and ``cclm_sync:record`` were taken
out (``2c88f7e``, ``8813217``), the checkout was brought forward to
``8813217`` (no file that a stage of the base reads changed between
``1b67aad`` and ``8813217``: respin scripts, documents, records and the
pending list only), and ``signoff run signoff/cclm_sync.toml --record``
ran on the same build.

Record run
----------

``signoff run signoff/cclm_sync.toml --record --out
build/signoff/cclm_sync_record -j 8`` on run 028's database, from the
checkout at ``8813217`` (23:37 to 00:12, beside the project's own checks
and, from 23:51, the respin of run 030):

``SIGNOFF PASS cclm_sync: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The lock was compared and passed; the
clocks check passed all 16 items; ``record`` wrote 21 figures to
``runs/signoff.csv`` (committed with this record). Its figures equal the
sign-off run's above (setup +7.4 ps, hold +8.1 ps, 84.4 mW, 426.5 mm).

The ``make signoff`` itself ended in ``SIGNOFF FAIL`` on the stale pending
row, and it was restarted once at detailed routing, so the base's closure
rests on this database and this record run; a ``make signoff`` of one
commit from a clean checkout without a restart that ends in ``SIGNOFF
PASS`` has still to be run (for the release, with the respin part).

Own checks and clock measurement
--------------------------------

Scan shift, the four-state run, floorplan and SLVT and spare cells passed
(54.3%, aspect 1.599, 14.1% SLVT of 64,843 logic cells; 1,260 spares in
180 groups, 1.94% of 64,843 placed instances, farthest point 16.1 um).

``make clock-skew``: ``clk`` 315.2, 353.6, 389.6 ps (minimum, mean,
maximum; skew 74.3 ps) at SS and 177.5, 205.3, 240.2 ps (62.7 ps) at FF;
``hclk`` 83.2, 84.3, 85.4 ps at SS and 45.3, 46.6, 47.7 ps at FF. The
``make signoff`` was stopped at 23:49 as its respin step began; the respin
then ran from the checkout at ``8813217`` as run 030.

Layout picture
--------------

``doc/img/placed.png`` is run 028's final database (``make image
IMAGE_STAGE=6_final``).

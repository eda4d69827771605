031: eighth sign-off run, base and respin from one clean checkout
=================================================================

``make signoff`` on 12 threads from a clean checkout of ``a0fc0db`` with an
empty build folder, started at 01:57:54 and not restarted, with nothing
else on the machine until the base's GDS was written. Against run 028's
commit (``1b67aad``), no file that the base's stages read changed except
comments in ``flow/config.mk`` (ROUTING) and ``flow/route_layers.tcl``;
the respin's inputs carry the fixes for run 030's misses: ``hwdata[1]``
through a spare inverter cell and a second inverting gate, and the flag
flop's crossing bound in the ``shift`` mode too.

Base: stages
------------

Durations from the stage stamps (each stage's ``.done`` file):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 5.1
   * - floorplan
     - 3.2
   * - placement
     - 10.8
   * - clock tree
     - 11.6
   * - global routing (10.3) and detailed routing (52.5; 20,677, 2,368,
       1,354, 28, 2, 2, 0 violations, as run 028)
     - 63.7
   * - fill and ECO (9 Vt swaps, flow's setup -2.4 -> +7.4 ps, as run 028)
     - 8.6
   * - finish
     - 7.7
   * - ``signoff run`` (``-j 8``; the base's hand-off on 2 threads beside it)
     - 32.0

Synthesis to GDS: 1 hour 51 minutes (03:48:34). The final database
``6_final.odb`` is byte for byte run 028's (SHA-256 ``1702218f...``, in
both sign-off reports' inputs); the GDS differs in its bytes (the writer's
time stamp) and its checks give the same figures.

Base: sign-off
--------------

``SIGNOFF PASS cclm_sync: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (03:48 to 04:21). The lock was compared and
passed, and ``record`` passed all 23 items against ``runs/signoff.csv``
(written by run 028's record run). This is the first ``make signoff`` of
one commit from a clean checkout without a restart that ends in SIGNOFF
PASS. Figures from ``build/signoff/cclm_sync/report.json``:

* setup +7.4 ps at SS, +71.1 at TT, +93.3 at FF (``func``); ``shift``
  +4,840.9, +4,882.1, +4,904.3 ps; hold +20.1 ps at SS, +12.9 at TT, +8.1
  at FF in both modes;
* clock slew 44.4 ps at TT (60 allowed); port skew of ``clk`` 35.8 ps
  (45.5 allowed); clock skew 74.8 ps;
* 65,719 placed cells (5,623 hold buffers and 2,276 tree cells, the counts
  of run 028's identical database), 9,964.7 um2 of cells and 5,337.0 um2 of
  memories, 54.3% utilization, IR drop 1.89% (13.2 mV), 0 DRC and router
  violations, 426.5 mm of wire and 647,311 vias, power 84.4 mW (68.7 mW of
  it the memories).

Own checks and clock measurement
--------------------------------

Scan shift (all eight chains, 128 bits each, 0 mismatches), the four-state
run (442 ``clk`` and 158 ``hclk`` cycles after release), floorplan and SLVT
(54.3%, aspect 1.599, 14.1% SLVT of 64,843 logic cells) and spare cells
(1,260 in 180 groups, 1.94%, farthest point 16.1 um) passed.

``make clock-skew``: ``clk`` 315.2, 353.6, 389.6 ps (minimum, mean,
maximum; skew 74.3 ps) at SS and 177.5, 205.3, 240.2 ps (62.7 ps) at FF;
``hclk`` 83.2, 84.3, 85.4 ps (2.2 ps) at SS and 45.3, 46.6, 47.7 ps (2.5
ps) at FF.

Base: hand-off
--------------

``make handoff-cclm_sync`` in the same checkout, from 03:53 beside the
sign-off run (2 threads), wrote ``build/handoff/cclm_sync`` in 8 minutes:
GDS, abstract LEF, Liberty at SS and at FF (one session a corner), netlist,
SPEF under an SS and an FF name (one extraction rule set), ``func`` and
``shift`` constraints, the spare-cell map (0 spares taken) and the
manifest, 10 files. The view sessions' ``mean_clock_arrival``, with no
driving cell at the clock ports: ``clk`` 301.3 ps at SS and 184.2 ps at
FF, ``hclk`` 51.3 and 33.0 ps (a measure of their own, not that of ``make
clock-skew``).

Respin
------

The same ``make signoff`` went on into ``make signoff-respin`` on the
base's ``6_final.odb`` (12 threads):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - minutes
   * - clock measurement (``make clock-skew``)
     - 04:27 to 04:30
     - 3
   * - respin netlist (``make respin-synth``)
     - 04:30 to 04:35
     - 5
   * - respin: plan and reconnection, three held-net routing rounds (6.6,
       8.6 and 8.0 minutes with the V1 guard), router's checker and line
       ends (two passes), final report and GDS
     - 04:35 to 05:13
     - 37
   * - ``signoff run signoff/cclm_sync_respin.toml`` (``-j 8``)
     - 05:13 to 05:42
     - 29
   * - XOR self-test on the base's GDS, then the XOR below V1
     - 05:42 to 05:56
     - 13

The whole ``make signoff``, base and respin: 3 hours 58 minutes (01:57:54
to 05:55:53). From 04:21 the base's ``--release`` run (4 threads) and from
05:25 the respin's hand-off (2 threads) shared the cores.

Spares and nets, from the respin's log: change (a) 0 spare cells of 30, 4
pins reconnected; change (b) 15 gates and 2 flops, 17 spare cells of 30
(``spare_03_00_flop`` on ``hclk``, ``spare_03_01_flop`` on ``clk``;
``hwdata[1]`` enters at ``spare_03_00_inv``, the ``port_inv``, then
``spare_03_00_xor2``), 36 pins reconnected; 47 nets touched, wires taken
off 31. Routing rounds: 20, 1 and 0 predicted M1 shapes (21 V1 positions
blocked), 0 violations left by the router in each. The router's checker
then found 17 corner-spacing markers on touched nets; ``line_ends.py``
lengthened 17 line ends and the second pass found 0. ``make respin-check``:
154,442 instances in each, 0 added, removed, resized or moved (RESPIN
CHECK PASS). Spare cells: 17 taken, SPARE CELL CHECK PASSED.

Respin sign-off, in ``make signoff``: ``SIGNOFF FAIL cclm_sync_respin (not
signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
levels, faults``. The one failed item is ``runs/signoff.csv has no row for
cclm_sync_respin: run once with --record``. Every measured check passed,
run 030's four misses among them:

* routing: 0 violations, 0 opens, 0 shorts (run 030: 1 corner-spacing
  marker);
* electrical: every port has a buffer or an inverter (run 030:
  ``hwdata[1]`` met a spare gate directly); worst slew 0.3198 ns (0.32);
* slack: setup +7.4 ps at SS, +71.1 at TT, +93.3 at FF (``func``);
  ``shift`` +4,840.9, +4,882.1, +4,904.3 ps; hold +20.1 ps at SS, +12.8 at
  TT, +8.0 at FF in both modes (run 030: -2.4 ps at FF in ``func``, -117.7
  ps at SS in ``shift``);
* frozen: 0 changes in ports, placement, base layers, pins, pin order,
  outline and clock tree; equivalence to the patched RTL: 273 of 273
  outputs, 12,745 of 12,745 register next states, 1,034 of 1,034 macro
  inputs; bench 16 of 16 runs, coverage 100% and 100%, mutants 26 of 30 and
  16 of 20; crossings, clocks (44.4 ps slew, 35.8 ps port skew), LVS, DRC
  (0), IR drop (1.89%) and gate-level simulation passed.

Other figures: 65,719 placed cells (no cell added), 427.0 mm of wire and
648,021 vias (base: 426.5 mm, 647,311), power 84.4 mW.

XOR below V1, run 031's base GDS against its respin GDS: ``XOR BELOW V1
PASS``, 20 layers compared (127 s on two threads); self-test ``XOR
SELF-TEST PASS`` (a cell moved by one site, an added M1 rectangle, a
renamed top cell, a missing file and a layer absent from both fail; a byte
copy and a copy written again pass).

Record and release runs
-----------------------

In run 031's checkout and build, after its ``make signoff``:

* ``signoff run signoff/cclm_sync.toml --release --out
  build/signoff/release-cclm_sync -j 4`` (04:21 to 05:24, beside the own
  checks and the respin): ``SIGNOFF PASS cclm_sync: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, release bars
  applied (``"release": true`` in its report), record compared and passed.
* ``signoff run signoff/cclm_sync_respin.toml --record --out
  build/signoff/record-cclm_sync_respin -j 12 -D
  held_flop=spare_03_00_flop`` (05:57 to 06:24): ``SIGNOFF PASS
  cclm_sync_respin: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record``; 21 figures written to ``runs/signoff.csv`` (committed
  with this record). The tool refuses ``--release`` and ``--record`` in one
  run (``CI and releases compare figures with the record; write it in a run
  of your own``), so the release run follows.
* ``signoff run signoff/cclm_sync_respin.toml --release --out
  build/signoff/release-cclm_sync_respin -j 12 -D held_flop=spare_03_00_flop``
  (06:24 to 06:46): ``SIGNOFF PASS cclm_sync_respin: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, release bars applied,
  record compared against the new row and passed (23 of 23).

Release 1.0 is ``a0fc0db``: its clean ``make signoff`` gave the figures,
and both release runs passed in its checkout with the respin's row that
the record run wrote.

Respin figures that differ from the base's in the record: luma rate 500.07
cycles a region (base 501.43; change (a) frees the slot earlier), case
``dep4x4`` 749 cycles (752), 56,184 synthesized cells (56,106), 22
exceptions (20) and 148 excepted end points (144).

Grant loop
----------

``make grant-loop`` (``scripts/grant_loop.tcl``, added after this run; run
from the working tree with ``WORK`` on run 031's build), the SDC's derates
kept, one corner a session:

.. list-table::
   :header-rows: 1

   * - path
     - base SS
     - base FF
     - respin SS
     - respin FF
   * - grant loop, setup (``done`` to the head clock gate)
     - +179.6 ps
     - +508.5
     - +179.4
     - +508.4
   * - into ``free_pending`` and ``slot_free``, setup
     - +66.5 (from ``dbf_chroma_ready``)
     - +266.7
     - +211.8 (from the reset synchronizer)
     - +518.8
   * - into ``free_pending`` and ``slot_free``, hold
     - +50.1
     - +17.5
     - +50.1
     - +17.5

Change (a) takes the east handshake out of the free: the worst setup path
into the freed-slot registers no longer starts at ``dbf_chroma_ready``.
The grant loop keeps more than the specification's 100 ps at SS.

On a build folder without the respin's database, ``make
grant-loop-cclm_sync_respin-slow`` stops with ``input file missing`` and
exit status 2; a path that it cannot find or a slack that it cannot read
stops it too.

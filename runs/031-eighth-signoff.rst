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

Running at the time of this record.

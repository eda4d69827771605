035: ninth sign-off run, release 1.1's candidate
================================================

``make signoff`` on 12 threads from a clean checkout of ``191ec05`` with an
empty build folder, started at 18:11:03 and not restarted. Against release
1.0 (``a0fc0db``) the base's flow differs in three ways: the scan chains are
stitched again by clock leaf in the clock-tree stage
(``flow/scan_restitch.tcl``), the hold margin of placement, tree and
global-routing repair is 9 ps instead of 14, and the ECO's hold margin is 7
ps instead of 5 (runs 032 and 033). The scan ports' nets keep their ports'
names from the stitching on. The respin takes its ``hclk`` flop from the
configuration (``held_flop``), and its bench checks the cycle of the free.
The design is that of release 1.0. Other jobs shared the machine:
helpers' trials until 18:35 and the held-net ECO trial below from 19:28.

Base: stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.5
   * - floorplan
     - 1.8
   * - placement
     - 5.4
   * - clock tree (442 hold insertions by repair, chains restitched: 11,603
       of 12,809 links on one leaf)
     - 3.3
   * - global and detailed routing (19,738, 2,396, 1,494, 17, 0 violations)
     - 26.1
   * - ECO (16 delay cells, whole-block routing after DRT-1231, below)
     - 31.3
   * - finish
     - 3.9
   * - ``signoff run`` (``-j 8``)
     - 14.5

The base's GDS was written 1 h 14 min after the start.

The ECO found setup +14.2 ps and hold +4.7 ps on the routed database,
swapped nothing and added 16 delay cells. Its detailed routing stopped with
DRT-1231 on a pin it had not touched, so its retry took the wires off one
more net and routed the whole block again:

::

   [ERROR DRT-1231] Pin u_chroma/u_context/g_chroma_column\[14\].value\[28\]$_DFF_P_/D does not have access point
   ECO: routing stopped with DRT-1231; wires taken off 1 more nets: net7337
   after the ECO (new and sized nets without extracted parasitics): setup 14.2 ps, hold 7.1 ps

That routing went 19,639, 2,447, 1,465, 39, 22 violations, then stayed at 21
for 60 more iterations (31 min in all). The sign-off's routing and DRC checks
passed on the result (0 DRC violations); the router's 21 markers are not
read further here.

Base: sign-off
--------------

``SIGNOFF FAIL cclm_sync (not signed off): 28 passed; failed: record``. Every
check passed but ``record``, which failed on one figure that the job set out
to move::

   cell_area_um2: 9443.8, recorded as 9964.7 (within 199)

All other 22 recorded figures stayed within 2% (hold 6.471 ps against
8.054, setup 11.244 against 7.395, power 84.287 mW against 84.364).
``signoff run signoff/cclm_sync.toml --record`` on the same build then wrote
the row (below).

.. list-table:: Base figures, release 1.0 (run 031) and run 035
   :header-rows: 1

   * - figure
     - run 031
     - run 035
   * - utilization (``scripts/check_floorplan.tcl``)
     - 54.3%
     - 52.5%
   * - placed cells (taps excluded)
     - 65,719
     - 60,626
   * - hold buffers (``make hold-buffers``' count)
     - 5,623 (573.9 um2)
     - 559 (56.4 um2; 16 of them the ECO's)
   * - tree cells (same count)
     - 1,729 (433.4 um2)
     - 1,729 (433.4 um2)
   * - cell area, memories
     - 9,964.7 um2, 5,337.0 um2
     - 9,443.8 um2, 5,337.0 um2
   * - setup ``func`` SS, TT, FF
     - +7.4, +71.1, +93.3 ps
     - +11.2, +69.5, +92.1 ps
   * - setup ``shift`` SS, TT, FF
     - +4,840.9, +4,882.1, +4,904.3 ps
     - +4,838.5, +4,880.5, +4,903.1 ps
   * - hold, both modes, SS, TT, FF
     - +20.1, +12.9, +8.1 ps
     - +23.1, +13.0, +6.5 ps
   * - ``clk`` insertion at SS, min/mean/max (skew)
     - 315.2/353.6/389.6 (74.3)
     - 310.1/349.4/391.1 (81.0)
   * - ``clk`` insertion at FF
     - 177.5/205.3/240.2 (62.7)
     - 175.8/203.0/239.7 (63.9)
   * - ``hclk`` at SS, FF (mean)
     - 84.3, 46.6
     - 81.7, 45.3
   * - clock slew at TT, port skew of ``clk``
     - 44.4 ps, 35.8 ps
     - 41.2 ps, 38.7 ps
   * - SLVT share
     - 14.1%
     - 15.4% of 59,750 logic cells
   * - power on the workload at TT (memories, leakage)
     - 84.4 mW (68.7, -)
     - 84.3 mW (68.7, 1.4)
   * - wire, vias
     - 426.5 mm, 647,311
     - 424.0 mm, 617,203
   * - IR drop
     - 1.89%
     - 1.89% (13.2 mV)

Own checks in the same run: scan shift PASS on all eight chains (read with
both stitch logs), four-state PASS, floorplan PASS (52.5%, 1.599, 15.4%
SLVT), spare cells PASS (1,260 in 180 groups, 2.11% of 59,750 instances,
16.1 um). Hold at FF is +6.5 ps, above the 6 ps that flat timing at the SoC
reads worse, with 0.5 ps to spare. The tree and its spread are release
1.0's: the planned tree of run 036 is not in this flow.

Held-net ECO on the same routed database
----------------------------------------

The ECO of the main line (run 034, merged after ``191ec05``) was run on a
copy of this run's ``5_3_fillcell.odb`` (12 threads, beside the respin part):
the same 16 delay cells, their nets routed with every other net held (58,
3, 3, 0 violations, 3.8 minutes), the checker's tiles with 0 markers on the
touched nets and one line end lengthened, hold +7.1 ps after the ECO on the
flow's own extraction, and the final report and GDS, 11 minutes in all
against 31 for the whole-block routing above. ``signoff`` was not run on it.

Respin
------

The respin part of ``make signoff`` ran on the new base from 19:43 (patched
copy 19:44, its synthesis 19:46, respin 19:46 to 20:01, respin sign-off to
20:13, XOR self-test and XOR below V1 to 20:19); ``make signoff`` ended at
20:26, 2 h 15 min after its start.

* Dry run and respin: change (a) 0 spare cells of 30, 4 pins; change (b)
  17 of 30 (15 gates, 2 flops), 36 pins; 47 nets touched. The ``hclk`` flop
  is ``spare_03_00_flop``, which the configuration names and which is also
  the nearest free one (8.3 um).
* Three held-net rounds: 17, 4 and 0 predicted M1 shapes; the checker's 9
  corner-spacing markers on touched nets gave 9 lengthened line ends, then 0.
* ``RESPIN CHECK PASS``: 149,807 instances in both, 0 added, removed,
  resized or moved, 0 unrouted nets.
* XOR below V1 of run 035's base GDS against its respin GDS: ``XOR BELOW V1
  PASS`` on 20 layers; the self-test passed (each bad copy fails, the
  unchanged copies pass).
* ``SIGNOFF FAIL cclm_sync_respin (not signed off): 29 passed; failed:
  record``, on the same figure as the base (``cell_area_um2: 9443.8,
  recorded as 9964.7``). Frozen (0 changes), equivalence to the patched RTL
  (273 of 273 outputs, 12,732 of 12,732 register next states), routing (0
  violations), DRC, slack, clocks, bench (16 runs), coverage and mutants
  passed.
* Respin slack equals the base's: setup ``func`` +11.3, +69.5, +92.1 ps
  (SS, TT, FF), ``shift`` +4,838.5 ps at SS; hold +23.1, +13.0, +6.5 ps in
  both modes.

Hand-off and views read back
----------------------------

``make handoff`` in run 035's checkout wrote both folders (10 and 31 files;
mean ``clk`` latency 297.8 ps at SS and 182.1 ps at FF in the views), and
``make soc-views`` on them passed for both revisions at SS and FF (``SOC
VIEWS PASS``, four sessions). ``make grant-loop`` was not run on this build.

Release runs
------------

On run 035's build, after the record runs: ``signoff run
signoff/cclm_sync.toml --release``: ``SIGNOFF PASS cclm_sync: 29 passed``;
``signoff run signoff/cclm_sync_respin.toml --release``: ``SIGNOFF PASS
cclm_sync_respin: 30 passed`` (record compared). The record and release runs
shared the cores with each other, the hand-off and a CI run (timings only).

047: release 2.0, a clean build and the release runs in one make
================================================================

Run 047 is ``make signoff SIGNOFF_ARGS=--release`` of commit ``7d3f957``
(the same code, constraints and flow as ``ef4f751``, run 046; later
commits add only rows, records, documents and pictures) from a clean
checkout with an empty build folder on a new machine, on 12 threads. It
ran from 09:25:12 to 12:08:37 without a stop or a change. Every stage was
built from the committed files: synthesis, floorplan, placement, the clock
tree, global and detailed routing, the ECO, the final stage, the respin
and the four sign-off runs.

All four configurations gave SIGNOFF PASS with ``--release``, and the XOR
below V1 passed. This closes release 2.0 at ``7d3f957``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (``--release``)
   * - ``cclm_sync`` (909 ps)
     - SIGNOFF PASS, 29 passed (``lock`` and ``record`` among them)
   * - ``cclm_sync_1200`` (833 ps)
     - SIGNOFF PASS, 29 passed
   * - ``cclm_sync_respin`` (909 ps)
     - SIGNOFF PASS, 30 passed (``frozen`` among them)
   * - ``cclm_sync_1200_respin`` (833 ps)
     - SIGNOFF PASS, 30 passed
   * - XOR below V1 and its self-test
     - PASS, 20 layers compared; self-test PASS

Not applicable in every configuration: antenna, rebuilt, levels and
faults; in the base also frozen. ``record`` compared every main figure
with the rows of run 046 in ``runs/signoff.csv`` and passed.

The build repeats run 046
-------------------------

Every figure that the stages print matched runs 044 and 046, stage by
stage: 339 hold buffers at the clock tree, 57 at global routing, the
ECO's checker with 10, then 4, then 0 markers on its nets, the trunk
check with 0 shapes closer than the rule, and the respin's checker with
10, then 2 markers (both at ``u_chroma/_0208_`` on M3, which the
sign-off's routing and DRC checks pass, as in run 046). The sign-off's
figures equal run 046's:

* setup at SS, TT, FF: +50.8, +82.8, +99.4 ps at 909 ps; +16.0, +66.8,
  +83.4 ps at 833 ps (respin +15.6 ps at 833 ps);
* hold at SS, TT, FF: +27.4, +16.8, +5.37 ps (``func``); ``shift`` setup
  +4,861.8 ps at SS;
* 59,033 placed cells, 9,204.0 um2, 51.6% utilization, 416.5 mm of
  signal wire, 610,795 vias, IR drop 1.14% (909) and 1.21% (833), power at
  TT 84.6 mW (909);
* latency 17 cycles, luma 501.43 and chroma 513.71 cycles a region,
  ``dep4x4`` 752; lines and branches 100%, mutants 86.7% (control 85.0%).

Own checks and measurements on the base's final database: scan shift
PASS, four-state run PASS, floorplan (``utilization 51.6%, outline 218.9 x
136.9 um (1.599), SLVT 16.6% of 58157 logic cells``) PASS, spare cells
(``1260 in 180 groups, 2.17% of 58157 placed instances, farthest point
16.0 um from a group``) PASS; ``make scan-enable``: 13,521 of 13,521 SE
pins timed, setup +6,378.09 ps and hold +21.97 ps at SS, hold +21.93 ps
at FF; ``make clock-skew``: slowest clock edge at TT 51.3 ps (flops),
41.1 (clock gates and copies), 32.6 (memory clock pins), 37.6 (spare
flops), limit 60, PASS. The respin: ``held_clear_n`` took
``spare_03_00_flop``, as both respin configurations name.

Durations
---------

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
   * - synthesis
     - 09:27:36
   * - floorplan
     - 09:30:02
   * - placement
     - 09:36:56
   * - clock tree
     - 09:45:44
   * - global and detailed routing
     - 10:39:39
   * - ECO
     - 11:03:44
   * - finish
     - 11:07:53
   * - base sign-offs, side by side with the own checks and the respin
     - 11:27:58
   * - respin result
     - 11:48:50
   * - respin sign-offs, XOR, worst paths
     - 12:08:37

The whole run took 163 minutes, against about 3 hours to the final stage
alone in run 044 on the earlier machine, where detailed routing took 78
minutes; here routing took 54 minutes with global routing.

After the run, on the same build
--------------------------------

* ``make hold-buffers``: its table in ``build/hold_buffers/hold_table.rst``
  was written (not committed). A 14 ps repair would add 231.7 um2 for the
  margin alone; the worst hold change from the clock-tree database to the
  final one is -29.2 ps at FF on a memory input.
* ``make grant-loop``: GRANT LOOP PASS on both revisions, setup +178.9 ps
  (base) and +178.8 ps (respin) at SS at 833 ps into the scoreboard's
  grant loop, against the 100 ps kept for change (a); the registers that
  change (a) rewires keep +67.8 ps at SS at 833 ps from
  ``dbf_chroma_ready`` on the base (a port budget) and +211.6 ps on the
  respin.
* ``make handoff`` (14:02 to about 14:28): ``build/handoff/cclm_sync``, 13
  files, and ``build/handoff/cclm_sync_respin``, 34 files, each with its
  manifest; the timing views are written one corner a session.
* ``make soc-views`` (to 14:33): SOC VIEWS PASS for ``cclm_sync`` and
  ``cclm_sync_respin`` at SS and FF, with clk at 909 ps and at 833 ps.

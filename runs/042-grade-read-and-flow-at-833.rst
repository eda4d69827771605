042: the 1.2 GHz grade read on release 1.2, and the flow built for it
=====================================================================

The 1.2 GHz speed grade keeps the outline, pins, memories and ``LANES`` of
release 1.2 and runs ``clk`` at 833 ps, with the west and east budgets at
39.6% and 45.1% of the period (330 and 376 ps). We first read release 1.2's
routed database at the grade's constraints, sorted every endpoint within
250 ps of a miss into the design's path groups, and then built the same RTL
with the flow's constraints at 833 ps (commit ``4657639`` with the ECO
scripts of ``b298be0``, 12 threads), to see which groups the flow closes by
itself before any RTL change.

Timing is ``signoff``'s own where a verdict is given, and otherwise
``scripts/setup_paths.tcl`` at SS (one corner a session, extracted SPEF,
5% OCV and the ``func`` constraints with the built tree) sorted by
``scripts/setup_groups.py``. On release 1.2's database the two agree: the
sign-off's ``setup/func/SS`` read -57.483 ps from
``u_chroma/u_context/chroma_address_q[1]`` to
``u_chroma/u_model/e_cvalue[1][59]``, with 557 of 26,679 endpoints short by
8.448 ns in all, and the script gives the same path, slack and count.

Release 1.2 at 833 ps
---------------------

Run 041's final database (commit ``06c564e``) judged by
``signoff run signoff/cclm_sync_1200.toml --only timing``. Hold at FF
stays +5.99 ps, since no hold check depends on the period. ``launch`` is
the arrival at the start pin (clock insertion and clock-to-output, memory
access included for a memory read); ``cells`` and ``wires`` split the rest
of the worst path's arrival.

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - endpoints short
     - launch, cells, wires (ps)
   * - neighbor store reads into the model
     - -57.5
     - 239
     - 341, 594, 133
   * - grant and block table into the model
     - -36.3
     - 93
     - 389, 632, 25
   * - model unit (ordering, ``Log2``, table, ``a``, ``k``, ``b``)
     - -31.4
     - 59
     - 359, 635, 45
   * - lanes (multiply, shift, clip)
     - -20.0
     - 34
     - 339, 662, 36
   * - merge point into the chroma stores
     - -14.6
     - 130
     - 325, 633, 51
   * - chroma path control
     - -3.4
     - 1
     - 362, 623, 25
   * - port inputs (``rec_luma_tag[1]`` to ``held_unstarted``)
     - -3.3
     - 1
     - 586, 393, 21
   * - model into the lane offsets
     - +6.8
     - 0
     - 393, 616, 8
   * - flops into the memories
     - +7.7
     - 0
     - 332, 558, 72
   * - same-cycle port path (``rec_luma_first`` to ``rec_luma_ready``)
     - +12.0
     - 0
     - 586, 117, 17
   * - luma pass-through
     - +44.4
     - 0
     - 348, 597, 21
   * - memory reads
     - +162.3
     - 0
     - 463, 335, 55
   * - grant loop (scoreboard to scoreboard)
     - +172.1
     - 0
     - 395, 432, 28
   * - crossings
     - none within 250 ps
     - 0
     -

The worst path of the first group is a read of the chroma neighbor
stores, which are flip-flops. ``chroma_address_q`` fans out to every entry
of the 32-entry row and column stores through four placement buffers
(230 ps with their wires), then a mux tree of RVT and LVT cells. Its
largest stages:

.. code-block:: text

   129.6 ps  OA211x2_ASAP7_75t_R   u_chroma/u_context/_32947_/Y
    76.7 ps  wire                  u_chroma/u_context/_32947_/C
    61.4 ps  BUFx2_ASAP7_75t_L     u_chroma/u_context/place9352/Y
    50.9 ps  BUFx8_ASAP7_75t_L     u_chroma/u_context/place9351/Y

Every failing group looks the same: the flow had built for 909 ps and
stopped repairing once a path met it, so the paths that are short at 833
are made of RVT and LVT cells at small sizes, with 15.5% of the cells
SLVT against a cap of 35%. None is short by more than a threshold swap or
a size step on each of a few stages would give. The memory inputs did not
read the -53 ps that run 037's tree-stage figure (+23.1 ps at 909)
suggested: on the routed database they have +7.7 ps at 833.

The flow at 833 ps
------------------

The flow's own constraints take the period from ``CLK_PERIOD_PS``
(``flow/config.mk`` exports 833), so synthesis, placement, the tree's
repair, global routing's repair and the ECO all aim at the grade.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS
     - note
   * - placement repair
     - +0.07 ps (placement parasitics)
     - 44 cells resized (32 threshold swaps), 1 buffer
   * - clock tree repair
     - +16.6 ps (placement parasitics)
     - 400 hold buffers
   * - global routing repair
     - +19.5 ps (20 ps margin)
     - 362 cells resized (317 swaps), 67 buffers, 86 hold buffers, 0 overflow
   * - detailed routing
     - -9.9 ps (ECO's extraction)
     - 64 iterations, the last 50 at one M4 end-of-line marker
   * - ECO
     - +4.2 ps
     - 9 threshold swaps, 91 hold delay cells at the 9 ps margin, hold +7.1 ps
   * - sign-off, ``cclm_sync_1200``
     - +4.2 ps (+27.4 at ``rec_luma_ready``)
     - hold +7.1 ps at FF; at 909 ps (``cclm_sync``, timing only) +43.4 ps

The same groups on the final database of this run, against release 1.2 at
833 ps:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (ps)
     - this run (ps)
   * - neighbor store reads into the model
     - -57.5
     - +4.2
   * - grant and block table into the model
     - -36.3
     - +45.9
   * - model unit
     - -31.4
     - +32.5
   * - lanes
     - -20.0
     - +47.1
   * - merge point into the chroma stores
     - -14.6
     - +85.3
   * - port inputs
     - -3.3
     - +38.5
   * - flops into the memories
     - +7.7
     - +42.4
   * - same-cycle port path
     - +12.0
     - +27.4
   * - memory reads
     - +162.3
     - +29.5
   * - grant loop (scoreboard)
     - +172.1
     - +187.4

Every group closes in the flow, with 16.2% of the cells SLVT and 51.7%
utilization (``scripts/check_floorplan.tcl`` on the final database; 50.45%
at global placement). No group needed an RTL change, so the RTL stays as
frozen for release 1.2, with its pipeline, latency and the respin's
patches, and the grade costs no cycle. The thinnest group is still the
store read (+4.2 ps), whose address fan-out is the first place to win
margin in the RTL (a decoded, duplicated select register) if a later
layout loses it.

The ECO's trunk check
---------------------

The first ECO of this run stopped before routing: two VDD via pads on M3
stood 35.8 nm from trunk nets (``clknet_clock_3_26``, ``clknet_clock_3_9``,
36 nm required), and the ECO reroutes only signal neighbours. The router
keeps the trunk rule along wires but not always at corners (run 041: 34.1
nm at an M3 corner to a signal net). A supply shape cannot be routed
again, so the trunk net now is, in the held session, with a blockage over
the supply shape grown by the rule's extra spacing (``def_wiring.py hold
--guards``, commit ``b298be0``). The ECO then routed 184 nets with 3
trunk nets among them, the checker found 11 markers and then 0 on them,
and the trunk check after the ECO found 0 shapes closer than the rule.

Sign-off of the grade on this run
---------------------------------

``signoff run signoff/cclm_sync_1200.toml`` on the final database:
SIGNOFF FAIL with 26 checks passed and three failed.

- ``routing``: one ``Lef58EolKeepOut`` marker on M4 between
  ``u_chroma/u_context/bank_rdata[103]`` and ``bank_rdata[119]`` at
  (116.425, 10.116) um, the marker that detailed routing carried through its
  last 50 iterations. The ECO now routes the nets of every marker that
  detailed routing leaves (``make eco-router-nets``, commit ``a14b13b``).
  On this run's routed database that ECO routed both nets again with its
  own, and the sign-off's routing check (``--only routing,drc``) then found
  one such marker again, between ``bank_rdata[103]`` and ``bank_rdata[110]``
  at (116.425, 8.868) um. The ECO's checker had listed it in its report but
  counted none, because it matched a marker's bus-bit nets to the touched
  nets without the database's escaped brackets (fixed in ``654b15e``).
  With the names matched, the ECO on this run's database counted 14 and
  then 1 marker on its nets (the end-of-line keep-out, which no line end
  mends). A second routing of the ECO's nets with a blockage at each
  marker of the first, as the respin does in its rounds, left 6 violations
  in the blocked session and 4 markers on the ECO's nets, so it was taken
  out again (``db59bae``). A marker of a kind other than corner spacing on
  the ECO's nets is therefore reported and left to the sign-off.
- ``ir``: 2.0163% on VDD (14.1 mV at ``u_ds_ram2``), 1.9079% on VSS, at
  89.3 mW on the workload at 833 ps. This is release 1.2's grid at the
  grade's power, which the region memories' own straps of the next run
  replace.
- ``record``: no rows yet for the grade's configuration.

Setup +4.2 ps at SS, +155.1 at TT and +207.5 at FF in ``func``; hold
+7.1 ps at FF in both modes; port skew of ``clk`` 17.1 ps at SS (41.65
allowed); bench latency 17 cycles, ``dep4x4`` 752 cycles a region, luma
and chroma 250.72 and 256.86 cycles a region scaled to 8 lanes, as in
release 1.2. ``cclm_sync`` at 909 ps on the same database (timing only):
setup +43.4 ps at SS, hold +7.1 ps at FF.

Not checked here
----------------

This run kept release 1.2's grid and clock plan, and its detailed routing
took 48 minutes beside other jobs on the machine, so its durations are not
those of a clean run. The respin was not built on it.

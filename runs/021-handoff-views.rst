021: hand-off views on run 013's routed database
================================================

No final database of the current RTL exists yet, so we ran the hand-off
target on a stand-in: run 013's routed and filled database
(``5_3_fillcell.odb``, commit ``ad3f5b9``, RTL of ``fae472b``) as
``6_final.odb``, the SPEF that run 013's ECO stage extracted from that same
database (``5_4_eco_before.spef``) as ``6_final.spef``, and a DEF, netlist
and GDS written from it by the flow's own commands (``write_def`` and
``write_verilog`` as the final report has them, then ``make do-gds``)::

   nice -n 15 make handoff-views REVISION=cclm_sync REVISION_RESULTS=build/standin-orfs/results/asap7/cclm_sync/base
   nice -n 15 make handoff-manifest REVISION=cclm_sync

The machine was running a full flow run on 12 of its 15 cores at the same
time, and the hand-off ran on 2 threads (``HANDOFF_CORES``). We ran the
target at commit ``94ae0b4``, whose mode sessions loaded SS alone, at
``9a298a6``, whose mode sessions load SS and FF, and at ``8066d33``, which
writes the outline as the Liberty area.

Result
------

At ``8066d33`` the target wrote the ten files of the base revision in 8
minutes 8 seconds, at most 1.77 GB resident (7 minutes 38 seconds and 1.52
GB at ``94ae0b4``, 7 minutes 55 seconds and 1.76 GB at ``9a298a6``). Each
time below runs from the end of the step before, the flow's make
included:

.. list-table::
   :header-rows: 1

   * - session
     - time
     - log lines
   * - SS view and abstract
     - 2 min 7 s
     - mean latency of ``clk`` 284.5 ps, of ``hclk`` 44.8 ps
   * - FF view
     - 1 min 54 s
     - mean latency of ``clk`` 174.3 ps, of ``hclk`` 29.1 ps
   * - ``func`` constraints, SS and FF
     - 1 min 55 s
     -
   * - ``shift`` constraints, SS and FF
     - 1 min 55 s
     -
   * - spare-cell map
     - 17 s
     - 1,260 spares in 180 groups, 2.07% of 60,834 instances, 16.0 um, none taken

The abstract, netlist, GDS and SPEF of the three runs have the same
SHA-256, and so do the Liberty files but for the area line of ``8066d33``.
The two SPEF files carry the same one (``7bd9af5f...``), as expected with
one extraction rule set. The written constraints of ``9a298a6`` and
``8066d33`` are the same, and differ from a single session's only in the
order of their memory derates.

Checks of the views
-------------------

We read the files back by hand (OpenSTA, Yosys and OpenROAD's LEF reader
took them without error) and compared them:

* Both Liberty files hold the cell ``cclm_sync`` with 610 signal pins (329
  inputs, 281 outputs), the same as the abstract, and ``VDD`` and ``VSS`` as
  supply pins. ``clk`` and ``hclk`` are the clock pins.
* Both have the same 1,676 arcs. On every one of the 540 clock-to-output
  arcs the FF view is the smaller, into 5 fF:

  .. list-table::
     :header-rows: 1

     * - arcs
       - SS
       - FF
       - FF over SS
     * - from ``clk``
       - 408.7 to 645.2 ps
       - 238.9 to 372.6 ps
       - 0.55 to 0.59
     * - from ``hclk``
       - 247.6 to 368.4 ps
       - 132.1 to 198.4 ps
       - 0.51 to 0.55

* ``clk`` carries its tree as ``min_clock_tree_path`` and
  ``max_clock_tree_path``: 164.5 to 340.3 ps at SS, 104.5 to 214.7 ps at FF.
* Seven combinational arcs: ``rec_luma_first`` to ``rec_luma_ready`` (120
  to 121 ps at SS, 72 to 73 ps at FF) and six into the old ``rec_cdesc_ready`` from
  ``rec_cdesc_tag``, ``rec_luma_valid``, ``rec_luma_first`` and
  ``rec_luma_tag`` (119 to 141 ps at SS). The six belong to the stand-in's
  RTL, since commit ``350309b`` made the ready a register output.
* The abstract is ``CLASS BLOCK``, 218.916 x 136.89 um. The 256 ``rec_``
  pins are on the west edge and the 237 ``dbf_`` pins on the east edge, all
  on M4, and the other 117 on the south edge on M5. ``VDD`` has 20 M9 and 12
  M8 straps as its pin, ``VSS`` 20 and 13. The obstructions cover the whole
  block on M1 to M9 (and the threshold-voltage layers) up to 136.319 um, so
  no SoC wire can cross the block.
* The written ``func`` constraints read back without the sign-off helper or
  the name lookup, and name a reference pin in each of their 1,218 port
  delays. We read them on the stand-in with its SPEF, one corner a session,
  beside the source read with the built tree, as sign-off reads it:

  .. list-table::
     :header-rows: 1

     * - corner
       - source
       - written, SS only (``94ae0b4``)
       - written, SS and FF (``9a298a6``)
     * - SS setup / hold
       - -5.68 / +14.13 ps
       - -5.68 / +14.13 ps
       - -5.68 / +14.13 ps
     * - FF setup / hold
       - +65.36 / +1.84 ps
       -
       - +65.36 / +1.84 ps
     * - SS recovery at ``u_clk_reset``
       - +76.29 ps
       - +76.29 ps
       - +78.65 ps
     * - FF recovery at ``u_clk_reset``
       - +238.85 ps
       -
       - +239.21 ps

  The worst setup is ``rec_cdesc_ready`` at SS and the worst hold a region
  memory's write data at FF, the same end points in each. With both corners
  the ``clk`` budgets count from ``spare_03_05_flop/CLK`` and the ``hclk``
  budgets from the first stage of ``u_cdc/u_acknowledge_sync``. The source
  at SS alone picks a flop of ``u_chroma/u_context`` and one of ``u_regs``,
  which moves the reset recovery by 2.4 ps.

The supply-pin rewrite stopped with its message (``has no signal pin VDD
to turn into a supply pin``) on a copy of the SS view without ``VDD``. The
target stopped before writing anything, naming the revision and the file,
for the respin, whose final database does not exist
(``make handoff-views REVISION=cclm_sync_respin
REVISION_RESULTS=build/orfs/results/asap7/cclm_sync/respin``), and so did
the respin script's copy (``make handoff-respin-script``, no base database).

The respin's script folder
--------------------------

To see the respin's part of the target find its files, we ran the respin
script on the stand-in up to its incremental global route, as run 016 did
on globally routed databases, and then copied its folder::

   nice -n 15 make respin RESPIN_BASE=build/standin-orfs/results/asap7/cclm_sync/base RESPIN_SKIP_ROUTE=1 RESPIN_CORES=2
   nice -n 15 make handoff-respin-script REVISION=cclm_sync_respin RESPIN_BASE=build/standin-orfs/results/asap7/cclm_sync/base
   nice -n 15 make handoff-manifest REVISION=cclm_sync_respin

This was the first dry run on a routed database. It took 1 minute 26
seconds and at most 1.47 GB. From its log::

   RESPIN DRY RUN PASS: every net found, every gate on a free spare
   respin change a: 0 spare cells of 30, 4 pins reconnected
   respin change b: 15 spare cells of 30, 34 pins reconnected
   respin: 43 nets touched
   respin: wires taken off 29 nets
   instances: 150850 in the base, 150850 in the respin; 0 added, 0 removed, 0 resized, 0 moved
   RESPIN CHECK PASS
   spares taken: 15 (spare_02_00_ao22, ... spare_05_00_flop, spare_05_00_nor2)

The spares are those that run 016 chose on run 013's globally routed
database, with the ``hclk`` flag flop at ``spare_04_00_flop``, while the
respin's sign-off configuration still names ``spare_02_00_flop`` in its
crossing entry. The folder held the three scripts, the change list, the two
RTL patches, the stand-in base's database and constraints, the log and the
43 touched nets, ten files in the manifest. The respin's views were not
written, since this database is not routed.

Not run
-------

* ``make handoff`` itself, which would first build the base to GDS and then
  the respin. Neither final database exists, and no place-and-route run was
  started for this.
* The respin's views. No routed respin exists.
* No check judges the views against the layout or at a top level, and the
  SS and FF comparison above was made by hand, not by the target.
* The stand-in's GDS and netlist were written here, not by the flow's final
  report, and the stand-in has neither the final stage's ``global_connect``
  nor its own extraction.

The Liberty files of ``9a298a6`` give the cell's area as the sum of its
cells (14,755.9 um2), half the outline's 29,967.4 um2, which a SoC's
synthesis would count. From ``8066d33`` the script writes the outline,
``area : 29967.411`` in both views, which OpenSTA and Yosys read.

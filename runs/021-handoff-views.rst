021: hand-off views on run 013's routed database
================================================

No final database of the current RTL exists yet, so we ran the hand-off
target of commit ``94ae0b4`` on a stand-in: run 013's routed and filled
database (``5_3_fillcell.odb``, commit ``ad3f5b9``, RTL of ``fae472b``) as
``6_final.odb``, the SPEF that run 013's ECO stage extracted from that same
database (``5_4_eco_before.spef``) as ``6_final.spef``, and a DEF, netlist
and GDS written from it by the flow's own commands (``write_def`` and
``write_verilog`` as the final report has them, then ``make do-gds``)::

   nice -n 15 make handoff-views REVISION=cclm_sync REVISION_RESULTS=build/standin-orfs/results/asap7/cclm_sync/base
   nice -n 15 make handoff-manifest REVISION=cclm_sync

The machine was running a full flow run on 12 of its 15 cores at the same
time, and the hand-off ran on 2 threads (``HANDOFF_CORES``).

Result
------

The target wrote the ten files of the base revision in 7 minutes 38
seconds, at most 1.52 GB resident. Each session's time runs from the start
to the end of its log, and the flow's make took about 10 seconds more
before each:

.. list-table::
   :header-rows: 1

   * - session
     - time
     - log lines
   * - SS view and abstract
     - 2 min 10 s
     - mean latency of ``clk`` 284.5 ps, of ``hclk`` 44.8 ps
   * - FF view
     - 1 min 40 s
     - mean latency of ``clk`` 174.3 ps, of ``hclk`` 29.1 ps
   * - ``func`` constraints
     - 1 min 28 s
     -
   * - ``shift`` constraints
     - 1 min 15 s
     -
   * - spare-cell map
     - 22 s
     - 1,260 spares in 180 groups, 2.07% of 60,834 instances, 16.0 um, none taken

The two SPEF files carry the same SHA-256 in the manifest
(``7bd9af5f...``), as expected with one extraction rule set.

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
  delays. Read on the stand-in at SS with its SPEF, they gave the same
  report as the source read with the built tree: setup -5.68 ps at
  ``rec_cdesc_ready`` and hold +14.13 ps, with the same end points.

The supply-pin rewrite stopped with its message (``has no signal pin VDD
to turn into a supply pin``) on a copy of the SS view without ``VDD``. The
target stopped before writing anything, naming the revision and the file,
for the respin, whose final database does not exist
(``make handoff-views REVISION=cclm_sync_respin
REVISION_RESULTS=build/orfs/results/asap7/cclm_sync/respin``), and so did
the respin script's copy (``make handoff-respin-script``, no base database).

Not run
-------

* ``make handoff`` itself, which would first build the base to GDS and then
  the respin. Neither final database exists, and no place-and-route run was
  started for this.
* The respin's folder: the script's copy, its log and touched nets, and its
  views. No routed respin exists.
* No check judges the views against the layout or at a top level, and the
  SS and FF comparison above was made by hand, not by the target.
* The stand-in's GDS and netlist were written here, not by the flow's final
  report, and the stand-in has neither the final stage's ``global_connect``
  nor its own extraction.

The Liberty area is the cell area (14,755.9 um2), not the die's 29,967 um2.

Integration notes
=================

``cclm_sync`` is a hard block of the SoC's decoder core, one instance in each
of the two cores, between the intra reconstruction engines (west) and the
deblocking filter (east). It comes in two revisions with the same cell name,
pins and outline:

* ``cclm_sync``, the base revision, which the first wafers carry.
* ``cclm_sync_respin``, the next stepping, made from the base's final
  database by a metal-only change on spare cells. Only V1 and the layers
  above it differ from the base.

The same layout of each revision is signed off in two speed grades, which
differ only in the period of ``clk``: the 1.1 GHz part (909 ps, sign-off
configurations ``cclm_sync`` and ``cclm_sync_respin``) and the 1.2 GHz
grade (833 ps, ``cclm_sync_1200`` and ``cclm_sync_1200_respin``). The flow
builds for the 1.2 GHz grade.

The respin frees a region's downsampled-luma context after the last CCLM
read of it, and adds the sticky ordering-error flag ``EVENTS[1]``, which is
read and cleared over AHB and ORed into ``irq``. A SoC netlist instantiates
``cclm_sync`` for either revision and loads the views of the one it builds.
Ports and registers are specified in the interface document, behavior in
the specification.

Pins and budgets
----------------

Every ``rec_`` pin is on the west edge and every ``dbf_`` pin on the east
edge, both on M4. Clocks, resets, AHB, ``irq`` and the test ports are on the
south edge on M5, with the AHB group toward the south-west. The die is
218.916 x 136.89 um, 1.6:1 with its long side west to east. Signals route on
M2 to M7 inside the block, and M8 and M9 carry the supply straps that are
its supply pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - count
     - budget at 909 ps
     - budget at 833 ps
     - load
   * - ``rec_luma_*``, ``rec_cdesc_*``, ``rec_cdata_*``
     - west
     - 183, 27, 46
     - 360 ps
     - 330 ps
     - 5 fF
   * - ``dbf_luma_*``, ``dbf_chroma_*``
     - east
     - 183, 54
     - 410 ps
     - 376 ps
     - 15 fF
   * - AHB and ``irq``
     - south
     - 95
     - 1.25 ns
     - 1.25 ns
     - 5 fF
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - south
     - 4
     - ``rst_n`` 455 ps and ``hresetn`` 1.25 ns, each at most one period
       of its clock into its synchronizer
     - ``rst_n`` 417 ps and ``hresetn`` 1.25 ns, with the same bounds
     - 5 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 18
     - 228 ps on ``clk``, 625 ps on ``hclk``
     - 209 ps on ``clk``, 625 ps on ``hclk``
     - 5 fF

Each budget is the input delay of the group's inputs and the output delay
of its outputs. The engines and the filter run on ``clk`` in both grades,
so the west and east budgets are 39.6% and 45.1% of its period, ``rst_n``
half of it and the scan ports a quarter, rounded up to the ps. The counts
are those of the abstract written in run 021 (610 signal pins). Budgets
count from the mean clock arrival at the block's registers, and inputs are
taken as driven by a ``BUFx4_ASAP7_75t_R``. In ``shift`` every functional
port has 2.5 ns each way, and ``scan_en`` has 0 to 2.5 ns against ``clk``
at the pin, to every scan flop and clock gate of both clocks.

Same-cycle port paths
~~~~~~~~~~~~~~~~~~~~~

One output depends on an input of the same cycle: ``rec_luma_ready`` follows
``rec_luma_first``, because a region's first block waits for a free slot.
Between the two west budgets the path has 833 - 330 - 330 - 27 = 146 ps at
SS in the 1.2 GHz grade (909 - 360 - 360 - 27 = 162 ps at 1.1 GHz) for the
block's input buffer, logic and output buffer. The reconstruction
engines must therefore drive ``rec_luma_first`` from a register at their edge
and take ``rec_luma_ready`` into a register.

Every other output comes from registers. The handshake outputs
(``rec_cdesc_ready``, a register output since commit ``350309b``,
``rec_cdata_ready``, both ``dbf_`` valids, ``hreadyout`` and ``irq``) are also
gated by the reset synchronizer of their clock. The resets clear those
synchronizers asynchronously, so ``rst_n`` and ``hresetn`` reach the gated
outputs without a clock edge. OpenSTA does not time that clear arc.

A timing view shows each same-cycle path as a combinational arc. The views
of run 021 were written from run 013's routed database, whose RTL (commit
``fae472b``) predates the register ready, so they still hold six arcs into
``rec_cdesc_ready`` (from ``rec_cdesc_tag``, ``rec_luma_valid``,
``rec_luma_first`` and ``rec_luma_tag``) beside the one into
``rec_luma_ready`` (121 ps at SS and 73 ps at FF into 5 fF). A view of the
current RTL has the last arc alone.

Descriptor port
~~~~~~~~~~~~~~~

From commit ``350309b`` the descriptor ready depends only on room in the
port register and on the core being out of reset. A descriptor is accepted
whenever there is room, also before its region has started, and then waits
inside the block. This replaces the rule of commit ``8ddb834``, under which
the ready followed the tag on the port and a descriptor that met its
region's first luma block was accepted one cycle later. For the engine
owners this means:

* A descriptor offered with its region's first luma block is accepted in
  that cycle again when the port register has room. When the descriptor
  queue is full the descriptor waits, and an engine that holds its next
  luma block until the descriptor has transferred loses those cycles. The
  bench's case ``start_together`` met a full queue at 11 of 16 region
  starts at four lanes, and chroma took 522.43 cycles a region against
  513.71 with free luma offers (commit ``ea03e15``). Such an engine also
  makes luma wait on the descriptor port, which the interface forbids, so
  the luma engine must go on offering whatever the descriptor engine does.
* An engine may wait for ready before it raises valid without risk of the
  deadlock of design review R17. Raising valid without waiting, and holding
  it with the descriptor until the transfer, is still the rule of the
  interface.
* Once a descriptor of a region not yet started has been accepted, the
  ready stays low until that region's first luma block is offered. Luma
  must therefore never wait on the descriptor port. An engine that holds a
  first luma block until a later descriptor has transferred stops.
* A region starts only when its first luma block is offered after the core
  has left reset. A first block and a descriptor offered during the reset
  are both accepted in the first cycle out of reset.
* A core reset ends every region and drops the descriptors that the block
  has accepted. Drop what is in flight and start again at the start of a
  tile with a first luma block. A region continued without its first block
  leaves its first descriptor waiting in the block, with the ready low and
  ``held_unstarted`` set, and in the respin it sets ``EVENTS[1]`` and raises
  ``irq``.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - scan chains
   * - ``clk``
     - 909 ps (1.1 GHz), 833 ps (1.2 GHz grade)
     - ``rst_n``
     - 1 to 7
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - ``hresetn``
     - 0

* The two clocks are asynchronous. Every crossing is inside the block and
  bounded there, so the SoC declares them asynchronous and needs no other
  constraint between them.
* ``rst_n`` and ``hresetn`` are asserted asynchronously and released inside
  the block through two-stage synchronizers. Hold each for at least three
  cycles of its running clock. Either can be asserted alone, and the
  specification states what each does.
* ``hresetn`` must be released in step with ``hclk``, as AHB-Lite requires.
  An address phase at the second ``hclk`` edge after the release is held and
  completed with one extra wait state. One at the first edge, which only a
  manager released before the block can issue, is ignored.
* In ``shift`` both clocks run at 100 MHz from their own pins, with
  ``scan_en`` = 1 and ``test_mode`` = 1. The logic does not read
  ``test_mode``, which is kept for the SoC's test controller. Chain 0 holds
  the ``hclk`` flops and chains 1 to 7 the ``clk`` flops, spare flops
  included (49 and 1,819 to 1,825 flops in run 010). The reset
  synchronizers' flops are the only unscanned registers.
* ``clk`` enters the block on one net to the root of its tree and reaches
  every flop through five cells: the root, three levels of buffers and a
  group driver (a clock gate, a copy of one, or a buffer). The ten memories
  are clocked at least 20 ps ahead of the flops. The nets from the port to
  the group drivers are routed at double spacing on M3 to M7. ``hclk`` has
  a conventional tree of three levels.
* ASAP7's scan flop has only an inverted output, so every flop of a chain
  inverts what it passes on, and repair may have added inverters between
  them. The pattern source takes each chain's inversion from the netlist.

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the grid's
top straps: on M9 upright, 1.6 um wide at a 10.8 um pitch, 20 of each net,
and on M8 across, 12 of ``VDD`` and 13 of ``VSS``. The SoC grid lands on the
M9 straps.

Sign-off holds the static drop to 2% of the supply on each rail. It feeds
each net over its M9 pins along their whole length and takes the power of
the bench's workload at the typical corner, with each above-row memory at
3 mW and each region memory at 2 mW. The workload runs at the ``clk``
period of the configuration's design file (``design.json`` at 0.909 ns,
``design_1200.json`` at 0.833 ns), so each grade is judged at its own
power. Drops add across the hierarchy, so the
SoC must keep the drop of its own grid down to the M9 straps within a budget
of its own, outside the block's 2%, and must feed every M9 strap. Fewer
straps, or feeds at points only, raise the drop inside the block above what
sign-off measures.

Run 011 measured 2.15% on ``VDD`` and 2.16% on ``VSS`` at a region memory
(``u_ds_ram2``), over the limit, with the workload at 86.4 mW. With the M5
straps fed every 10.8 um instead of 21.6 um, release 1.2 read 1.89% at the
same memory with the workload at 84.1 mW (run 041). The core's 5.4 um strap
pitch leaves a single M5 strap of each net over a region memory, which is
8.36 um wide, and that strap and its four stacks to M8 carried the whole
memory's current. The workload's power grows with the clock, and with the
workload at 89.3 mW at 833 ps release 1.2's grid read 2.016% on ``VDD`` and
1.908% on ``VSS`` at that memory in the sign-off of run 042, which failed
its ``ir`` check.

The region memories therefore have a grid of their own: M5 straps every
1.8 um over each memory, each with its stacks to M8, in place of the core's
M5 and M6 over their band. A static drop analysis of our own on run 041's
database with this grid read 1.20% on ``VDD`` and 1.23% on ``VSS`` at
92 mW, with the worst drop now at the cell rows (commit ``e8ec379``).
Release 2.0's layout (run 046) reads 1.21% on ``VDD`` and 1.10% on
``VSS`` at 833 ps (89.8 mW on the workload) and 1.14% and 1.03% at 909 ps
(84.6 mW). Every drop here is an estimate, because the
memories' share of the power is the fixed figure above and not the power
of a memory model.

Memories
--------

The ten memories are ASAP7 platform macros (``fakeram_256x64`` and
``fakeregfile_128x64``) with typical Liberty only. Timing derates them by 10%,
and every figure that rests on them is an estimate. The block ships its own
simulation models of both macros (``tb/models``), because the platform's model
of ``fakeregfile_128x64`` does not have the pins of its LEF and Liberty, and
its model of ``fakeram_256x64`` ORs a write into the old word. The GDS holds
the memories as empty cells, since the platform has no layout for them.

Hand-off views
--------------

``make handoff`` writes both revisions, each into a folder of its own
(``build/handoff/cclm_sync`` and ``build/handoff/cclm_sync_respin``), and
``make handoff-cclm_sync`` or ``make handoff-cclm_sync_respin`` writes one.
The base target first brings the final database up to date (``make
finish``). The respin target runs ``make respin`` on the base's final
database whenever the respin's result is missing or older than that database
or the respin's own scripts. A revision whose final database, GDS, netlist
or SPEF is missing stops the target with a message that names the revision
and the file.

.. list-table::
   :header-rows: 1

   * - file (``REV`` is the revision)
     - contents
   * - ``REV.gds``
     - layout of the final database, top cell ``cclm_sync``
   * - ``REV.lef``
     - abstract: signal pins on the edges, ``VDD`` and ``VSS`` on their M8
       and M9 straps, obstructions over the whole block on M1 to M9, so no
       SoC wire crosses the block
   * - ``REV_ss.lib``, ``REV_ff.lib``
     - timing views of ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       for both grades
   * - ``REV_ss_clocks.txt``, ``REV_ff_clocks.txt``
     - mean arrival of ``clk`` and ``hclk`` at the registers, in ps from
       the clock pin, for which the views' input checks are written
   * - ``REV.v``
     - final netlist, without fill, tap and decap cells
   * - ``REV_ss.spef``, ``REV_ff.spef``
     - parasitics extracted from the final layout
   * - ``REV_func_909.sdc``, ``REV_func_833.sdc``, ``REV_shift.sdc``
     - constraints of ``func`` at each grade's ``clk`` period and of
       ``shift``, written on the final database
   * - ``REV_spare_cells.csv``
     - spare-cell map: group, kind, instance, cell, place, state (free or
       taken), the net that a taken spare drives (for a flop, its D net) and
       the inputs of every spare
   * - ``manifest.txt``
     - SHA-256, size in bytes and path of every other file in the folder
   * - ``respin/`` (respin only)
     - the respin script and what it reads and wrote, below

ASAP7 in this flow has one extraction rule set, so the SS and FF parasitics
are the same file under two names, as their equal SHA-256 in the manifest
shows.

Timing views
~~~~~~~~~~~~

Each Liberty file holds one corner and was written in a session with that
corner alone, because with both loaded the fast view takes the slow corner's
clock-to-output. Load each into its own corner of the SoC's timer
(``read_liberty -corner``), never both into one.

* The views model ``func``. The arcs count from the clock pins and carry
  the block's clock tree, with source latency 0, and each clock pin gives
  its range as ``min_clock_tree_path`` and ``max_clock_tree_path``.
* The views are written once, from the ``func`` constraints at 833 ps, and
  serve both grades, because every arc counts from the clock pin and every
  check's window from the period, which the SoC's timer brings with its own
  clock. On run 041's final database the SS view written at 833 ps matched
  the one written at 909 ps within 0.0001 ps (commit ``118217f``).
* ``REV_ss_clocks.txt`` and ``REV_ff_clocks.txt`` give the mean arrival of
  ``clk`` and ``hclk`` at the block's registers, measured from the clock
  pin. The port budgets count from it, so the SoC's tree must reach the
  registers beside the block that much later than the block's clock pin.
* Clock-to-output and the same-cycle arc are nominal in the SS view, and
  the SoC's own derates apply to them as to any cell. In the FF view, which
  the SoC times hold with, each clock-to-output table is lowered where the
  SoC's 5% early on it would leave the output later than the block's
  earliest path with its OCV. One table serves setup and hold, so the FF
  view reads setup better than the block, and the SS view hold.
* The setup and hold arcs of the inputs are written as the block's own
  sign-off times the input, for an outside register at the mean arrival
  of the file. They carry the 5% OCV on the paths behind the check, the
  driver that the block assumes at every port, clock ports included, and
  the early and late arrival at the register that the block's budgets
  count from, less the input driver, which the SoC adds itself. Hold takes
  out the driver as a timer without the block's parasitics sees it, so an
  SoC driver slower than a ``BUFx4_ASAP7_75t_R`` into the pin reads hold
  better than the block. A timer derates no setup or hold arc, so nothing
  is counted twice inside the view. The SoC's own derate on its tree to
  the registers beside the block comes on top, which is pessimistic.
* ``VDD`` and ``VSS`` are supply pins (``pg_pin``) at the library's voltage,
  and the cell's area is the outline, 29,967.4 um2. ``write_timing_model``
  lists the supplies as signal inputs and gives the sum of the cells' area
  (14,755.9 um2 in run 021), so the script rewrites both.
* The shift mode has no view. Its constraints are in ``REV_shift.sdc`` for
  timing the block flat.

``write_timing_model`` sets the derates aside, leaves out the input
drivers, counts an input from the clock edge at the pin, and writes each
clock-to-output table from the latest nominal path. Left as it writes them,
release 1.1's views read every input group but ``rec_luma`` better than
the block in setup at SS, by up to 65 ps and by 354 ps for the resets, and
every group better in hold at FF, by up to 57 ps (run 040). The script
therefore times each input edge again, nominally as the model did and then
with the block's derates and drivers, and writes each check arc from the
second timing. The nominal
timing gives the window from launch to check of each clock (for setup on
``clk`` 882 ps at 909 ps and 806 ps at 833 ps, and 10 ps for hold). The
resets are bounded by a maximum delay
that ignores the capturing clock tree, which no check arc expresses, so
their arc takes the clock's window. Each session logs the register that the
budgets count from and the range of the changes.

From release 1.1's final databases (run 035, commit ``191ec05``), written
by ``make handoff-views`` at commit ``1f6eac5`` in run 040. The clock tree
paths are the rise values of the clock pin's arcs. Both revisions have the
same tree.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean arrival of ``clk`` at the registers
     - 297.8 ps
     - 182.1 ps
   * - ``clk`` clock tree path, min to max
     - 245.7 to 346.7 ps
     - 150.3 to 222.3 ps
   * - mean arrival of ``hclk``
     - 50.4 ps (respin 50.5)
     - 32.4 ps
   * - register that the ``clk`` budgets count from, early and late
     - 311.8 and 367.9 ps
     - 183.7 and 213.4 ps

The reference register's arrival includes the block's assumed driver on
the clock pin, about 42 ps late at SS, which the mean leaves out.

Constraints and netlist
~~~~~~~~~~~~~~~~~~~~~~~

The constraints of each mode are read from the block's own source on the
final database with the built tree and both corners, and written out by the
timer. The source takes its port budgets from the tree's mean arrival
through the sign-off tool's helper and finds its objects through a name
lookup. The written file names the register that each budget counts from
(``-reference_pin``), the one nearest the mean at SS and FF alike, and needs
neither. With the netlist and the SPEF it times the block flat inside the
SoC, one corner a session. In run 021 the written ``func`` constraints gave
the source's worst setup and hold slack at each corner alone, and the reset
recovery slack within 2.4 ps.

Respin script
~~~~~~~~~~~~~

The respin's folder holds the script that made it and its inputs:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``respin.tcl``
     - the respin: plan, reconnection of spares and pins, incremental
       global routing, the database and DEF before detailed routing
   * - ``def_wiring.py``, ``respin_route_held.tcl``, ``respin_apply_wires.py``
     - detailed routing of the touched nets alone: every other net held as
       special wiring with its shapes, the touched nets routed, their wires
       written back into the database and compared with the router's DEF
   * - ``v1_guard.py``, ``respin_v1_blocks.txt``, ``respin_v1_guard.rpt``
     - after each routing round, the V1 of the touched nets whose M1 pad
       would change the base's M1, blocked for the next round, and its
       report, which also holds the router's leftovers, the checker's
       markers and the lengthened line ends
   * - ``respin_drc.tcl``, ``line_ends.py``, ``respin_line_ends.txt``,
       ``respin_drc_rects.txt``
     - the router's checker around the touched nets after the last round
       (the router does not judge corner spacing against held nets), the
       touched line ends lengthened past a held corner at its
       corner-spacing markers, and the blockages at its markers (used by
       the rounds only with ``RESPIN_DRC_BLOCK=1``)
   * - ``respin_dry_run.tcl``
     - resolves the changes on the database and chooses the spares
   * - ``respin_changes.tcl``
     - the two changes at gate level
   * - ``cclm_sync_respin.toml``
     - the respin's sign-off configuration, whose ``held_flop`` names the
       ``hclk`` spare that change (b) takes (``spare_03_00_flop``)
   * - ``respin_a_free_at_reads_done.patch``, ``respin_b_order_error.patch``
     - the RTL changes that the gates implement
   * - ``respin_check.tcl``
     - compares every cell of the result with the base
   * - ``cclm_sync_base.odb``, ``cclm_sync_base.sdc``
     - the base's final database and its constraints, which the script reads
   * - ``6_0_respin.log``, ``respin_nets.txt``
     - the run's log, with the spares that each change takes, and the nets it
       touched

The scripts run inside the flow (``make respin RESPIN_BASE=FOLDER`` in this
repository), which passes the configuration's ``held_flop`` to the dry run
as ``RESPIN_VARS``. The spare-cell map of the respin marks the spares taken.

What is tested
~~~~~~~~~~~~~~

Run 031 (``make signoff`` of ``a0fc0db`` from a clean checkout) built both
final databases, and ``make handoff-cclm_sync`` and ``make
handoff-cclm_sync_respin`` ran in the same checkout: 10 files for the base
(8 minutes, two threads) and 30 for the respin, its script folder
included. The respin's constraints and views carry the flag flop's crossing
(``eco/respin_crossings.sdc``): its bound is one ``clk`` period in
``func`` (909 ps in that run, the grade's period since release 2.0) and
10 ns in ``shift``. The respin's spare-cell map marks 17
spares taken. Each view session loads one corner. The views themselves are
not judged by the sign-off (no ``[[rebuilt]]`` view is listed), and no SoC
timing run has read them.

Earlier, run 021 ran the view scripts on run 013's routed database as a
stand-in (each session about 2 minutes and at most 1.8 GB on two threads);
its FF view had the smaller clock-to-output on each of its 540 arcs, and its
abstract put every ``rec_`` pin on the west edge, every ``dbf_`` pin on the
east edge and the rest on the south edge.

Views read back
~~~~~~~~~~~~~~~

``make soc-views`` reads the hand-off folders as the SoC's timer would, in a
session for each revision, grade and corner (``scripts/soc_views.tcl``),
eight in all. It does not
write the folders, but it reads each revision's final database
(``SOC_RESULTS_cclm_sync`` and ``SOC_RESULTS_cclm_sync_respin``, by default
the flow's). A missing or empty LEF, Liberty, netlist, mean arrival file or
final database stops the session, and so does a file that the tools cannot
parse.

Each session first holds the files to one another:

* the netlist's port declarations, the Liberty pins and the LEF pins name
  the same 610 signals with the same directions, and the LEF has ``VDD`` and
  ``VSS`` as well;
* every LEF pin has a shape on its edge (``rec_`` west, ``dbf_`` east, the
  rest south);
* the Liberty has the nominal voltage and temperature of its corner's cell
  library, and the LEF outline as its area.

It then writes a top netlist with two instances, ``u_core0`` and
``u_core1``, one for each decoder core. They share ``clk`` and ``hclk``, and
every other pin becomes a top port of its own. The top is linked against the
LEF and timed with the Liberty of the corner under these constraints:

* clocks, uncertainty, port budgets, the input driver and the loads from the
  limits of the grade's sign-off configuration, with AHB, ``irq`` and chain
  0 on ``hclk`` and the other ports on ``clk``;
* the resets' release at the input delay of the grade's handed-off
  ``func`` constraints, since the limits give ``rst_n`` none, with no hold
  check;
* ``scan_en`` and ``test_mode`` held at 0, and 5% derates on every delay;
* both clocks propagated and at time 0 on the blocks' clock pins, and the
  registers beside the blocks on a virtual clock (``soc_clk``,
  ``soc_hclk``) at the mean arrival of the hand-off folder's file.

The clocks must be propagated. With an ideal clock the timer takes the
view's clock tree path out of its arcs, and in our first session on these
views most outputs then missed hold at FF, by up to 121 ps.

Every port that the sign-off configuration does not allow to stay unread or
constant must have a setup and a hold check at its pin, or a path from its
clock, and each must meet its budget. For each port group of the interface
and each instance, the report (``build/soc_views/soc_views.rpt``) gives the
worst setup and hold slack with its port, the largest setup and hold time
that the view asks at an input, the clock-to-output range, and the
same-cycle path from ``rec_luma_first`` to ``rec_luma_ready``. A failure is
listed by port and ends the session with ``SOC VIEWS FAIL``.

The views must read no port group better than the block does. Before each
session, ``make soc-block-REV-PERIOD-CORNER`` times the revision's final
database with its SPEF under the ``func`` constraints at that grade's
period, as the grade's sign-off configuration reads them
with the built tree, and writes the worst setup and hold slack of each
port group (``scripts/block_port_slack.tcl``). An input group takes every
path from its ports, the same-cycle path included, and an output group the
paths from the block's registers. The session compares the views' worst
setup slack at SS and worst hold slack at FF, over both instances, with the
block's, and fails a group whose view reads more than 1 ps better, or that
has a slack on one side only. The report ends with that table.

Both instances gave the same figures. On release 1.1's views as written
for it, with the mean arrivals of their own sessions, the comparison failed
seven port groups at SS and all fourteen at FF in each revision (run 040).
The views written again at ``1f6eac5`` from the same databases pass. The
base's figures:

.. list-table::
   :header-rows: 1

   * - port group
     - setup at SS, views
     - setup at SS, block
     - hold at FF, views
     - hold at FF, block
   * - ``ahb in``
     - +803.0
     - +811.0
     - +43.5
     - +43.4
   * - ``ahb out``
     - +884.0
     - +925.3
     - +67.9
     - +67.9
   * - ``dbf_chroma in``
     - +5.7
     - +31.4
     - +28.4
     - +28.4
   * - ``dbf_chroma out``
     - +164.4
     - +221.7
     - +42.6
     - +42.6
   * - ``dbf_luma in``
     - +20.0
     - +39.3
     - +24.2
     - +24.2
   * - ``dbf_luma out``
     - +164.0
     - +210.2
     - +36.2
     - +36.2
   * - ``rec_cdata in``
     - +96.3
     - +105.7
     - +20.2
     - +20.1
   * - ``rec_cdata out``
     - +207.4
     - +240.6
     - +84.4
     - +84.4
   * - ``rec_cdesc in``
     - +22.8
     - +31.0
     - +18.7
     - +18.7
   * - ``rec_cdesc out``
     - +204.2
     - +237.8
     - +71.5
     - +71.5
   * - ``rec_luma in``
     - +17.2
     - +27.5
     - +15.0
     - +15.0
   * - ``rec_luma out``
     - +212.8
     - +252.4
     - +92.1
     - +92.1
   * - ``reset in``
     - +46.9
     - +55.5
     - -
     - -
   * - ``test in``
     - +339.7
     - +347.0
     - +16.5
     - +16.5
   * - ``test out``
     - +286.2
     - +329.5
     - +73.4
     - +73.4

In hold at FF every group reads within 0.1 ps of the block. In setup at SS
the inputs read 7 to 26 ps worse, because their arcs take out the block's
driver into its routed port net, which is faster than the SoC's driver
into the pin, and the outputs 33 to 57 ps worse, because the block
captures them at its reference register's late arrival. The respin gave
the same table within 0.1 ps, but for ``hwdata[1]``, the worst AHB input
in hold at +10.3 ps in the views and in the block. Release 2.0's views,
written on run 047's build of the release commit, passed ``make
soc-views`` for both revisions at both grades, at SS and FF.

What is not signed off
----------------------

Both revisions of release 1.2 pass the sign-off at 1.1 GHz on run 041's
databases (every check but ``record`` in ``make signoff``, then the
``--record`` runs). Release 2.0 is judged in four configurations, each
revision at each grade. In run 047, a clean build of the release commit
``7d3f957``, the base and the respin passed at both grades with
``--release``, with the figures of run 046. What the sign-off does not
cover, or covers with a stated limit:

* The memories have typical Liberty only; their timing is derated by 10%
  and every figure that rests on them is an estimate.
* ASAP7 has no LVS deck: the sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* ASAP7 has one extraction rule set, so SS and FF share one SPEF.
* The ``clk`` trunk runs at double spacing on M3 to M7, but its group nets
  and the ``hclk`` tree run at default spacing and couple more to their
  neighbours; no signal-integrity analysis covers it.
* The hand-off views are read back by ``make soc-views`` (two instances,
  one grade and one corner a session), which is no flat timing of the
  SoC. Their input checks are written from the block's own timing at one corner each, so a
  change of the reference register between corners, or an SoC driver
  stronger than the block assumes, is not covered.
* The block has 59,033 placed cells in run 046 (58,644 in release 1.2,
  60,626 in release 1.1 and 65,719 in release 1.0) against the estimate of
  48,000.
* Hold at FF is +5.37 ps in run 046, at a memory input of an above-row
  memory (``u_above_cb_ram0``, ``wd_in[38]``), 0.63 ps under the 6 ps that
  the block keeps for flat timing at the SoC (release 1.2: +5.99 ps; run
  043: +6.75 ps). The ECO repairs hold to a margin of 9 ps, but chooses its
  endpoints before it routes the nets around them again, and this one lost
  slack then. An SoC that times the block flat should read this input's
  hold. Hold does not depend on the grade.

The memories' figures are estimates throughout, since they rest on typical
Liberty.

Integration notes
=================

These notes are for the SoC team that places two ``cclm_sync`` instances, one
in each decoder core. Ports and registers are in the interface document,
behavior in the specification.

Clocks and resets
-----------------

* ``clk`` runs at 1.1 GHz (909 ps) and ``hclk`` at 400 MHz (2.5 ns). The two are
  asynchronous; every crossing is inside the block, so the SoC needs no
  constraint between them beyond declaring them asynchronous.
* ``rst_n`` and ``hresetn`` are asserted asynchronously and released inside the
  block through two-stage synchronizers. Hold each for at least three cycles of
  its running clock. Either can be asserted alone; the specification states
  what each does.
* In scan shift both clocks run at 100 MHz from their own pins, with
  ``scan_en`` = 1 and ``test_mode`` = 1.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers, so the
SoC's clock tree should reach the block's clock pins balanced with the
neighbors' registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - load
   * - ``rec_*`` (west)
     - 360 ps
     - 360 ps
     - 5 fF
   * - ``dbf_*`` (east)
     - 410 ps
     - 410 ps
     - 15 fF
   * - AHB and ``irq``
     - 1.25 ns
     - 1.25 ns
     - 5 fF
   * - ``scan_*``, ``test_mode``
     - 25% of the period
     - 25% of the period
     - 5 fF

Inputs are assumed driven by a ``BUFx4_ASAP7_75t_R``.

Same-cycle port paths
~~~~~~~~~~~~~~~~~~~~~

``rec_luma_ready`` depends on ``rec_luma_first`` of the same cycle, since a
first block waits for a free slot. No other output depends on an input of
the same cycle, and ``rec_cdesc_ready`` is a register output with the reset
gate. The luma path leaves 162 ps at SS inside the block between the 360 ps
budgets, so the reconstruction engines must drive ``rec_luma_first`` from a
register at their edge and take ``rec_luma_ready`` into a register.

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
  that cycle again, so an engine that offers both together and moves on
  when both have transferred keeps 256 cycles a region.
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

Pins and floorplan
------------------

Every ``rec_`` pin is on the west edge and every ``dbf_`` pin on the east edge.
AHB, ``irq``, test ports, clocks and resets are on the south edge, with the AHB
group toward the south-west. The outline is 1.6:1 with its long side west to
east. Signals route on M2 to M7; M8 and M9 carry the power straps that are the
block's supply pins, on which the SoC grid lands. The final outline is fixed at
RTL freeze.

Power
-----

The block's static IR-drop limit is 2% of the supply on each rail, with each
above-row memory at 3 mW and each region memory at 2 mW. Drops of the SoC grid
and of the block add, so the SoC's share must leave the block its 2%.

Memories
--------

The ten memories are ASAP7 platform macros (``fakeram_256x64`` and
``fakeregfile_128x64``) with typical Liberty only. Timing derates them by 10%,
and every figure that rests on them is an estimate. The block ships its own
simulation models of both macros (``tb/models``), because the platform's model
of ``fakeregfile_128x64`` does not have the pins of its LEF and Liberty, and
its model of ``fakeram_256x64`` ORs a write into the old word.

Hand-off views
--------------

``make handoff`` writes the views of the base revision to ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cclm_sync.gds``
     - layout, streamed from the final database (the memories are empty
       cells, since the platform ships no layout for them)
   * - ``cclm_sync.lef``
     - abstract, with the M8 and M9 supply straps as pins
   * - ``cclm_sync_ss.lib``, ``cclm_sync_ff.lib``
     - timing views, each written in a session with its corner alone
   * - ``cclm_sync.v``
     - final netlist, physical cells left out
   * - ``cclm_sync.spef``
     - parasitics extracted from the final layout
   * - ``func.sdc``, ``shift.sdc``, ``matching.tcl``
     - constraints of each mode; ``func.sdc`` takes its port budgets from
       the built tree's mean arrival through the sign-off tool's helper
   * - ``spare_cells.csv``
     - the spare-cell map: group, cell, place, state (free or taken), the
       net that a taken spare drives (for a flop, its D net) and the inputs
       of every spare

The respin is made by ``make respin`` on the base's final database
(``flow/respin.tcl``), which changes only V1 and the layers above it. Its
views follow when it is built on the base of record. Its spare-cell map
shows the spares that it takes.

Resets
------

``hresetn`` must be released in step with ``hclk``, as AHB-Lite requires. An
address phase at the second ``hclk`` edge after the release is held and
completed with one extra wait state; one at the first edge, which only a
manager released before the block can issue, is ignored.

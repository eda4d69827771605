015: respin dry run on run 012's globally routed database
=========================================================

Both respin changes were worked out at gate level from the base netlist and
the spare groups, and written down in ``eco/respin_changes.tcl``. The dry run
(``flow/respin_dry_run.tcl``) reads a base database, takes the nearest free
spare of a fitting kind for every gate, finds every net that a gate or a
moved pin joins, and fails on anything missing. It writes nothing. We ran it
at commit ``53eaf2d`` on run 012's database after global routing, the newest
placed database of the base:

::

   make respin-dry-run RESPIN_DB=<run 012 build>/orfs/results/asap7/cclm_sync/base/5_1_grt.odb

::

   spare cells: 1260, free: 1260 (ao22 180, xor2 180, aoi21 180, flop hclk 3, nand2 180, nor2 180, inv 180, flop clk 177)
   change a: slot freed at its reads_done event
     0 gates and 0 flops from spares (0 of 30), 4 pin connections
   change b: sticky ordering-error flag, EVENTS[1], ORed into the interrupt
     13 gates and 2 flops from spares (15 of 30), 34 pin connections
   RESPIN DRY RUN PASS: every net found, every gate on a free spare

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - spare flops
     - existing pins moved
     - farthest spare from the logic it joins
   * - (a) free at ``reads_done``
     - 0
     - 0
     - 4
     - none taken
   * - (b) ordering-error flag
     - 13
     - 2 (one ``hclk``, one ``clk``)
     - 2
     - 19.8 um (``flag_unless_status``)

The spare grid gives 180 groups of seven. Only the three groups of row 0 in
columns 1 to 3 lie in the ``hclk`` area, so the block has three ``hclk``
spare flops, all along the south edge next to ``u_cdc``.

Can the base carry change (b)?
------------------------------

Yes, with its spares and without a base change. Each of the four points:

* ``hwdata[1]``: its port and net are in the base, connected to the pin and
  nothing else (``hwdata[0]`` has an input buffer, ``hwdata[1]`` none). A wire
  from that pin to a spare NOR2 10 um away is a change of V1 and above.
* The ``hclk`` flop: ``spare_02_00_flop`` is 3.6 um from ``u_cdc/held_data``.
  It holds ``hwdata[1]`` of a host request, loaded on ``start_host`` (net
  ``u_cdc/_083_``) through an inverter, a NOR2 and an AOI21 on its own QN.
  A resend after a core reset carries ``CONFIG`` alone and leaves the bit.
* ``EVENTS[1]`` reads 0 through ``u_cdc/_156_`` (AND4 of the ``STATUS``
  decode and ``slot_valid[1]``) into ``u_cdc/_157_`` (AO21, the hold of
  ``rsp_data[1]``). Moving ``_157_/B`` to an AO22 that adds
  ``order_error`` for a non-``STATUS`` read (a NOR2 pair on ``held_addr``)
  gives ``{14'd0, order_error, region_done}``.
* ``irq_core`` is ``INV(OR3(!config_core, !region_done, rst))``, with no input
  left. One AOI21 of that OR3's output (``u_cdc/_087_``), the flag's QN and
  ``rst`` forms ``!rst & (region_done & config_core | order_error)`` and takes
  over the flop's D pin. The inverter is left without a load.

The flag itself is ``spare_02_01_flop`` (``clk``), 16.5 um from
``region_done``, the nearest ``clk`` spare flop, because the three groups
nearer ``u_cdc`` carry ``hclk`` flops. Its next state
``!rst & (held_unstarted | order_error & !clear)`` takes an AO22 as OR2 and an
AOI21 on the QN of ``held_unstarted``. The clear decodes a served write of
``EVENTS`` from the existing ``held_addr``, ``held_write`` and ``!serve``
(``u_cdc/_089_``) nets in two NOR2s, a NAND2 and a NOR2 with the held bit.
A set and a clear in one cycle leave the flag set, as for ``EVENTS[0]``.

We compared each new next-state function with the patched RTL by truth
table, by hand and outside the project; the equivalence check on the ECO's
netlist is still to come. The spares sit 1.8 to 19.8 um from the logic they
join. The longest new
wire runs 25.5 um (``flag_unless_status`` to ``events_bit1``).

The respin's own constraints and sign-off configuration must then name the
spare instances, because nothing in the netlist is called ``order_error``:

* in ``func.sdc`` and ``shift.sdc``, ``spare_02_01_flop`` joins the cells of
  ``into_clk`` (maximum delay of one ``clk`` period from ``hclk``, no hold);
* in the crossing entries, ``spare_02_00_flop`` joins the qualified held
  request words, and ``hwdata[1]`` leaves the list of unread inputs.

Change (a)
----------

In the base, ``east_done`` and ``east_done_slot`` reach exactly two cells,
the next-state gates of ``free_pending[0]`` (``u_scoreboard/_6024_``, OA21)
and ``free_pending[1]`` (``u_scoreboard/_6178_``, NAND2). ``slot_free`` is
formed from their outputs. Moving their four input pins to ``reads_done``,
its inverse (the QN of ``u_chroma/reads_done``) and ``reads_done_slot``
gives the patched RTL's ``reads_hit`` in place of ``east_hit``. No spare is
needed. The new wires are 16.0 to 16.4 um long, and the inverter and two
buffers of ``east_done`` are left without a load.

The swaps follow the nets forward from ``east_done`` and ``east_done_slot``,
so a new synthesis that renames the scoreboard's cells still finds them.
Change (b) names nets of ``u_cdc`` (``_083_``, ``_087_``, ``_089_``,
``_066_``, ``_055_``), which hold while that module and the synthesis
settings stay as they are. A renamed net makes the dry run fail.

Seen to fail
------------

On run 012's synthesized database, before spares exist:

::

   ERROR held_clear_n: no free spare for flop on hclk
   ERROR u_cdc/irq_core$_SDFF_PP0_/D: gate:irq_next has no spare
   RESPIN DRY RUN FAIL: 17 errors

With ``u_cdc/_083_`` misspelled in a copy of the change file:
``ERROR start_host_n: net u_cdc/_983_ is not in the database``, exit 1.

Patched RTL and bench
---------------------

``make respin-bench`` copies the RTL and bench to ``build/respin/copy``,
applies the three patches of ``eco/`` and runs ``signoff`` on
``design,bench`` of the respin's own configuration, started in
``signoff/cclm_sync_respin.toml``. Its design file, ``eco/respin_design.json``,
names the patched files and the added run. The bench patch
follows the changed free (a region is checked against its last descriptor
and its luma instead of its last east beat, the race sweep releases a
descriptor instead of an east beat, and the slots-full case uses LM regions
whose reads stall), models ``EVENTS[1]`` for every ``EVENTS`` read and
``irq`` check, and adds the run ``respin``. The reference model predicts
data only, and neither change alters a data output, so it needs no patch.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - runs passed
     - failing runs
   * - base at ``8ddb834``
     - base
     - 9 of 11
     - ``review``, ``ahb``: a descriptor offered with its region's first luma block is taken one cycle later
   * - base at ``8ddb834`` with both changes
     - respin
     - 10 of 12
     - ``review``, ``ahb``: the same errors, and no other
   * - base at ``8ddb834``
     - respin
     - 8 of 12
     - ``respin`` (12 errors), ``ahb``, ``resets``, ``review``

The first two failures come from the ``rec_cdesc_ready`` change in the base
bench and stay listed until its bench follows it. From the ``respin`` run on
the patched copy:

::

   early free: region 2 took the slot 8 cycles after the last descriptor's release, 3 blocks of region 0 in flight
   order flag: set by 1319 descriptors held unstarted
   BENCH PASS

On the base RTL the same run stops the early free case (``region 2 did not
take the slot within 40 cycles of the last descriptor``) and every flag
check (``descriptor held unstarted: EVENTS 0x00000000, expected EVENTS[1] =
1``).

Run 017 moved the patches onto ``28a077e``, where the base bench passes
``review`` and ``ahb``, and ran the patched copy's bench, coverage and
mutants.

Not run or not checked
----------------------

* Timing and routing of the new wires, and the ECO that makes them; the
  dry run measures Manhattan distance only. Hold on the new ``clk`` paths
  (two gates between flops on different leaves) matters most, since a
  metal-only change can add no delay cell.
* Coverage, mutants and gate-level simulation of the patched copy.
* The equivalence of a respin netlist with the patched RTL, and the base-layer
  XOR, which need the ECO's database.
* A routed base database; run 012 stopped in detailed routing, and the
  dry run must be repeated on the base of record.
* The Murphi models' respin variants (``make model``), which run four
  threads; they passed when the models were written.
* The respin configuration's other checks, which need the ECO's database.

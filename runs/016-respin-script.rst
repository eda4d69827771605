016: respin script, up to detailed routing on runs 012 and 013, routed on gcd
=============================================================================

The respin is a script on the base's final database. ``make respin
RESPIN_BASE=<base results folder>`` runs ``flow/respin.tcl`` in the flow
variant ``respin`` of the same work folder. It reads ``6_final.odb``, sources
the dry run (``flow/respin_dry_run.tcl``) on it, which resolves
``eco/respin_changes.tcl``, chooses the spares and stops the session on any
error, and then makes the plan in one incremental global route:

* ``global_route -start_incremental``
* every connection of the plan, with ``dont_touch`` lifted from the spare and
  its tie net for that pin alone, since odb refuses to connect or disconnect
  a pin of a ``dont_touch`` cell or net
* a new net, named after its gate, for each spare gate output that had none
  (a spare flop's output is its ``QN``, which already drives the scan chain)
* ``odb::dbWire_destroy`` on every touched net, then
  ``global_route -end_incremental``
* ``detailed_route`` with the flow's own arguments, as the timing ECO passes
  them, and a second or third route after DRT-1231
* ``6_1_fill.odb`` and its SDC (the base's) in the variant's results, so that
  ``do-6_report do-gds`` of the flow write ``6_final.odb``, DEF, netlist,
  SPEF and GDS, which are copied to ``build/respin/results`` for the
  respin's sign-off configuration

``make respin-check`` then reads the result beside the base and compares
every instance's master, location and orientation, fill and taps included,
and the count. It fails on any difference and, for a routed result, on any
net with two or more pins and no wire. ``make respin-spare-cells`` writes
the respin's spare-cell map with a ``state`` column. ``RESPIN_SKIP_ROUTE=1``
stops after the global route and writes ``respin_connected.odb``. The
netlist ``respin_connected.v`` is written in both cases.

No routed base of the current flow exists yet (run 013 is in detailed
routing), so we ran the script to the router on the globally routed
databases of runs 012 and 013, and end to end on the flow's routed ``gcd``
example. All figures are from commit ``10c03ae``.

Run 012, stopped before detailed routing
----------------------------------------

::

   make respin RESPIN_BASE=build/run012 RESPIN_STAGE=5_1_grt RESPIN_SKIP_ROUTE=1 RESPIN_CORES=2

The plan is the one in the record of run 015, unchanged. From the log:

::

   respin change a: 0 spare cells of 30, 4 pins reconnected
   respin change b: 15 spare cells of 30, 34 pins reconnected
     held_clear_next      spare_02_00_aoi21
     held_clear_n         spare_02_00_flop
     ...
     start_host_n         spare_02_00_xor2
   respin: 43 nets touched
   respin: wires taken off 0 nets
   instances: 67551 in the base, 67551 in the respin; 0 added, 0 removed, 0 resized, 0 moved
   RESPIN CHECK PASS
   spare cells: 1260 in 180 groups, 2.05% of 61501 placed instances, farthest point 15.8 um from a group
   spares taken: 15 (spare_01_00_ao22, spare_01_00_aoi21, ... spare_03_00_aoi21, spare_03_00_nor2)
   SPARE CELL CHECK PASSED

The whole target took 1 minute 21 seconds on 2 threads. The database has
no wires yet, so no wire was destroyed. Of the 43 touched nets, 40 carry
global routing guides after ``-end_incremental``. The other three
(``east_done_slot``, ``u_cdc/_039_``, ``u_scoreboard/_3310_``) keep only
their driver, as the record of run 015 expected for the old ``east_done`` buffers and
the old next state of ``irq_core``. In the netlist, ``spare_02_01_flop``
reads ``D(flag_next)``, and the new nets ``start_host_n`` and
``events_bit1`` reach the pins that the plan names.

Run 013, stopped before detailed routing
----------------------------------------

Run 013 of the current flow is in detailed routing, so its globally routed
database exists, and we ran the same target on a copy of it
(``RESPIN_BASE=build/run013``, same commit). The plan passed, the check
passed with 66,884 instances on both sides, and the spare-cell check passed
(farthest point 16.0 um). The whole target took 1 minute 26 seconds. The
placement differs from run 012's, so the dry run chose other spares:

.. list-table::
   :header-rows: 1

   * - gate
     - run 012
     - run 013
   * - ``held_clear_n`` (``hclk`` flop)
     - ``spare_02_00_flop``
     - ``spare_04_00_flop``
   * - ``order_error_n`` (``clk`` flop)
     - ``spare_02_01_flop``
     - ``spare_05_00_flop``
   * - farthest gate from its logic
     - 19.8 um (``flag_unless_status``)
     - 19.4 um (``write_served``)

The respin's sign-off configuration names ``spare_02_00_flop`` in its
crossing entry, after run 012's choice, and the respin's constraints will
have to name the flag flop. Both must follow the spares that the respin
takes on the base of record, which the run's log and the spare-cell map
list.

The gcd example, routed end to end
----------------------------------

The flow's ``gcd`` example (725 instances) was copied from its routed work
folder and finished (``do-finish do-gds``). A change file of our own, kept
out of the repository, moves one pin of an existing gate to another
existing net:

::

   dict set respin_changes a {
     title "carry input of _511_ moved to _004_"
     swaps {{_003_ _004_}}
     gates {}
     pins {}
   }

The respin target ran with ``ORFS`` and ``RESPIN_FLOW`` pointed at that
design. On 2 threads detailed routing took 92 seconds, the final report 40
and the GDS 6:

::

   respin change a: 0 spare cells of 30, 1 pins reconnected
   respin: 2 nets touched
   respin: wires taken off 2 nets
   [INFO DRT-0199]   Number of violations = 13.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   respin: detailed routing took 92 s
   instances: 725 in the base, 725 in the respin; 0 added, 0 removed, 0 resized, 0 moved
   unrouted nets: 0
   RESPIN CHECK PASS

The 13 violations of the first three iterations (12 metal spacing on M1,
one on M2) were cleared in the fourth. ``_511_/CI`` is on ``_004_`` in
``6_final.v``, and ``6_final.gds`` was streamed. The DEF's wiring differs
from the base's on five nets: the two touched ones, ``clk``,
``clknet_0_clk`` and ``_164_``, since the router also rewires neighbours.
The last step, the spare-cell map, fails on ``gcd`` as it must, since that
design has no spares.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - change b padded with 16 inverters (31 gates), run 012
     - ``ERROR 31 gates, more than 30``, ``RESPIN DRY RUN FAIL: 1 errors``,
       exit before any change
   * - gcd result with ``_511_`` one site to the right
     - ``moved: _511_ (4752 5940 R0 to 4806 5940 R0)``
   * - gcd result with ``_511_`` mirrored
     - ``moved: _511_ (4752 5940 R0 to 3996 5940 MY)``
   * - gcd result with ``_305_`` from INVx1 to INVx2
     - ``resized: _305_ (INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL)``
   * - gcd result with one buffer added
     - ``added: extra_buffer (BUFx2_ASAP7_75t_L)``, 726 instances
   * - gcd result with one filler removed
     - ``removed: FILLER_0_2``, 724 instances
   * - gcd result with the wire of ``_004_`` destroyed
     - ``unrouted nets: 1``, ``the design has unrouted nets``

Each of the last six ended in ``RESPIN CHECK FAIL``, and make stopped with
an error.

No real DRT-1231 stop occurred on ``gcd``. To exercise the second route, a
scratch session replaced ``detailed_route`` by one that stops once with
``[ERROR DRT-1231] No access point for _512_/A`` before routing. The script
took the wire off ``_006_``, routed again to 0 violations, and the check
passed. The Tcl error of that stop is the bare text ``DRT-1231``, without
the pin, so the script reads the pins from the router's lines
(``utl::teeStringBegin``). The timing ECO's own retry reads them from the
error text and therefore never retries. It is part of the base flow and was
left as it is.

Not run or not checked
----------------------

* Detailed routing of the respin at full size, its final report, GDS and
  spare-cell map. These wait for the base of record (run 013's
  ``6_final.odb``), on which the dry run must also be repeated.
* A real DRT-1231 stop.
* Whether the router's pin access leaves M1 as it is. The ``gcd`` routing
  passed through M1 spacing violations before it converged, and its DEF,
  like the base's, has V1 vias on M1 and no M1 wire. The respin's sign-off
  (``[frozen]`` with its base layers) and the base-layer XOR are the checks
  for this.
* Run 013's router used 22 to 25 GB. A full-size respin route reads the
  whole design as well, so it should not run beside a base route on this
  machine (47 GB).
* Timing of the respin. Its final report uses the base's SDC, which times
  the new ``hclk`` to ``clk`` path into ``spare_02_01_flop`` as a
  synchronous one, since the flag flop is not yet in ``into_clk``.
* Equivalence of ``6_final.v`` with the patched RTL.

043: eleventh sign-off, release 2.0 at 1.2 and 1.1 GHz
=====================================================

Release 2.0 signs off one layout at two speed grades of ``clk``: 833 ps
(``cclm_sync_1200``, ``cclm_sync_1200_respin``) and 909 ps (``cclm_sync``,
``cclm_sync_respin``), each base with the respin's two metal-only changes.
The flow builds for 833 ps (run 042), with the region memories' own
supply straps, 128 clock taps, the ECO's guards for the trunk, its hold
margin of 9 ps and its reroute of the router's leftover markers. The RTL
is release 1.2's. ``make signoff`` ran on 12 threads.

How the run went
----------------

* A first start on commit ``70d6bcc`` from a clean checkout was stopped by
  hand six minutes in, during placement, to take in the ECO's reroute of
  the nets of detailed routing's leftover markers (``a14b13b``), after run
  042's sign-off failed its routing check on one such marker.
* The run of ``a14b13b`` started at 06:02:48 from a clean checkout and an
  empty build folder and ran to its end without a stop or a change.
* Detailed routing ended with 0 violations after 7 iterations. The ECO
  found one supply shape closer to the trunk than its rule and routed that
  trunk net again with the supply shape guarded, added 62 hold delay cells
  at the 9 ps margin, and made no setup swap (routed: setup +11.5 ps, hold
  +0.9 ps at the ECO's extraction). Its 122 nets were routed with every
  other net held; the router of that session left 4 violations, and the
  checker found 5, then 4 markers on the touched nets, all on ``net1947``
  at (137.33, 111.69) um on M2 (one same-net metal spacing and three
  end-of-line keep-outs), which no line end mends. The trunk check after
  the ECO found 0 shapes closer than the rule. The sign-off's routing check
  passed on the final database.
* Test runs of run 042's ECO shared the machine with this run from its
  detailed routing (06:33) to its ECO (07:25), so those stages took longer
  than they would alone.

Durations
---------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.2
   * - floorplan
     - 2.0
   * - placement
     - 7.5
   * - clock tree (plan, restitch, repair)
     - 7.8
   * - global routing
     - 6.4
   * - detailed routing and fill
     - 48.4
   * - ECO
     - 17.8
   * - finish (final report, GDS)
     - 3.8
   * - sign-off, ``cclm_sync`` and ``cclm_sync_1200``
     - 27.1 (the two in turn)
   * - own checks and clock measurement
     - 6.6
   * - respin, its netlist, ``cclm_sync_respin`` and ``cclm_sync_1200_respin``, XOR below V1
     - 55.0
   * - worst paths
     - 0.5
   * - whole run
     - 185.3 (06:02:48 to 09:08:09)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--record`` on the same build
   * - ``cclm_sync`` (909 ps)
     - FAIL on ``record`` alone: ``setup_slack_ns: 0.048521, recorded as
       0.018517 (within 0.0182)``, a figure that the job moved; 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``cclm_sync_1200`` (833 ps)
     - FAIL on ``record`` alone (no rows yet); 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``cclm_sync_respin`` (909 ps)
     - FAIL on ``routing`` and ``record``; 28 passed
     - stopped: the routing failure stands
   * - ``cclm_sync_1200_respin`` (833 ps)
     - FAIL on ``routing`` (the same four markers) and ``record``; 28 passed
     - not run

The respin's routing failure, from the sign-off's report:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M3: 3 in .../cclm_sync_respin/routing/violations.txt:
     net9881 and u_chroma/u_context/_04807_ at 51.336 18.791 um, ... at 51.345 18.791 um,
     ... at 51.354 18.791 um
   fail rules/Lef58SpacingEndOfLine/M3: 1 in .../violations.txt:
     net9881 and u_chroma/u_context/_04807_ at 51.345 18.791 um

``net9881`` is a net that change (a) reconnects (``u_scoreboard/_6349_/B``
and ``_6162_/A2``). The respin's checker after its last round listed the
same four markers (``respin_drc: 4 markers on touched nets``), but the
respin's rounds mend only corner-spacing markers, by lengthening line
ends, so the four stayed. The base's ECO also ended with four markers of
such kinds on its nets (``net1947``, M2), which the sign-off's routing
check did not count on the base. Both ``--record`` runs of the respin were
stopped once the make run's respin verdict was known.

Everything else of the respin passed: ``frozen``, ``equiv`` against the
patched RTL, slack (the base's figures), clocks, bench, coverage, mutants
and the respin check (``instances: 149191 in the base, 149191 in the
respin; 0 added, 0 removed, 0 resized, 0 moved``). Change (a) took 0
spares and moved 4 pins; change (b) took 17 spares (15 gates and 2 flops)
with 35 pin connections, and ``held_clear_n`` took ``spare_03_00_flop``,
the ``held_flop`` that both respin configurations name. The trunk check
after the respin found 0 shapes closer than the rule.


Timing
------

``signoff``'s figures, ps (``func``; ``shift`` setup is +4,859.5 at SS at
both grades):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``cclm_sync``
     - +48.5
     - +81.2
     - +98.2
     - +26.7
     - +17.0
     - +6.75
   * - ``cclm_sync_1200``
     - +11.5
     - +65.2
     - +82.2
     - +26.7
     - +17.0
     - +6.75
   * - ``cclm_sync_respin``
     - +48.5
     - +81.2
     - +98.2
     - +26.7
     - +17.0
     - +6.75

At 909 ps the worst setup path is the same-cycle ``rec_luma_first`` to
``rec_luma_ready`` (+48.5 ps; registers +81.7 ps); at 833 ps it is the
neighbor store read from ``luma_address_q[2]`` into
``u_chroma/u_model/gathered[3][7]`` (+11.5 ps), and the same-cycle path has
+32.5 ps. Hold at FF is +6.75 ps at ``u_above_cr_ram1/wd_in[32]``, the
memory input of release 1.2's +5.99 ps, over the 6 ps kept for flat timing
at the SoC. Port skew of ``clk`` is 8.3 ps at SS, the flops' clock slew
47.1 ps at TT. ``make grant-loop``: setup at SS +201.4 ps (base) and +201.0
(respin) at 833 ps, +277.4 and +277.0 at 909, hold +9.6 ps at FF; the 100
ps kept for change (a) is met at 833 ps.

Worst paths
-----------

``make worst-paths`` (``build/signoff/worst_paths.txt``), excerpts of the
sign-off's own path reports; the stages are the largest delays of each
path.

At 909 ps (``cclm_sync``; the respin's are the same paths on its
database):

.. code-block:: text

   func, setup at SS: +48.52 ps
     Startpoint: rec_luma_first (input port clocked by clk)
     Endpoint: rec_luma_ready (output port clocked by clk)
     launched at 610.5 ps (input external delay), 113.5 ps of data path in 7 pins
       0.0197  input781/Y (BUFx12f_ASAP7_75t_SL)
       0.0237  u_intake/_6672_/Y (OA21x2_ASAP7_75t_SL)
       0.0247  _02_/Y (AND2x2_ASAP7_75t_SL)
       0.0209  place5185/Y (BUFx6f_ASAP7_75t_SL)
   func and shift, hold at FF: +6.75 ps
     Startpoint: u_chroma/u_context/above_pair[32]$_DFF_P_
     Endpoint: u_chroma/u_context/u_above_cr_ram1/u_macro (wd_in[32])
     launched at 124.7 ps, 81.6 ps of data path in 4 pins
       0.0442  above_pair[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.0092  u_chroma/u_context/_32129_/Y (INVx1_ASAP7_75t_R)
       0.0154  place9227/Y (BUFx5_ASAP7_75t_L)
       0.0128  wire to wd_in[32] (fakeram_256x64)
   shift, setup at SS: +4859.50 ps, rec_luma_first to rec_luma_ready

At 833 ps (``cclm_sync_1200``; hold and ``shift`` as at 909):

.. code-block:: text

   func, setup at SS: +11.52 ps
     Startpoint: u_chroma/u_context/luma_address_q[2]$_DFF_P_
     Endpoint: u_chroma/u_model/gathered[3][7]$_DFFE_PP_
     launched at 251.0 ps, 740.5 ps of data path in 14 pins, the 4 largest 363.6 ps
       0.0826  luma_address_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1528  u_chroma/u_context/_26465_/Y (OA211x2_ASAP7_75t_SL)
       0.0589  u_chroma/u_context/_26471_/Y (OR3x1_ASAP7_75t_R)
       0.0693  u_chroma/u_context/_26480_/Y (AOI21x1_ASAP7_75t_R)

The store read's worst stage is the OA211 that the registered address
reaches through its fan-out (153 ps with its input wire), the same
structure as in the grade's read of release 1.2 (run 042).

The XOR below V1 of the respin's GDS against this base passed on all 20
layers (``XOR BELOW V1 PASS``), after its self-test failed every bad copy
as expected.

Clocks
------

``make clock-skew`` on the final database with its SPEF, no derates, the
constraints at 833 ps (the tree does not depend on the period).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` min, mean, max (spread)
     - ``hclk`` min, mean, max (spread)
   * - SS
     - 224.6, 239.6, 257.4 (32.8)
     - 82.8, 84.4, 86.1 (3.4)
   * - TT
     - 164.1, 177.6, 192.9 (28.8)
     - 58.4, 60.1, 61.6 (3.2)
   * - FF
     - 131.3, 143.9, 159.1 (27.8)
     - 45.3, 47.0, 48.4 (3.1)

Slowest clock edge by class of pin (ps), against 60 ps at TT:

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - TT
     - SS
     - FF
   * - flops
     - 12,641
     - 47.1
     - 64.0
     - 43.3
   * - clock gates and copies (CLK)
     - 702
     - 41.7
     - 51.1
     - 38.8
   * - memory clock pins
     - 14
     - 32.8
     - 43.3
     - 27.6
   * - spare flops
     - 180
     - 38.2
     - 55.1
     - 32.0

Release 1.2 read 48.9, 69.1, 32.5 and 41.1 ps at TT in the same classes.

Power, IR drop and size
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - power on the workload at TT (estimate)
     - 84.6 mW (clock 5.7, memories 68.7, leakage 1.4)
     - 89.8 mW (clock 6.2, memories 72.5, leakage 1.4)
   * - static IR drop (estimate)
     - 1.13% on VDD at ``clkbuf_clock_memory_5``, 1.03% on VSS at ``u_ds_ram0``
     - 1.21% on VDD, 1.10% on VSS, at the same places

Placed cells 59,351 (release 1.2: 58,644), cell area 9,231.6 um2,
utilization 51.7% by ``scripts/check_floorplan.tcl``, SLVT 16.1% of 58,475
logic cells, 1,260 spares in 180 groups (2.15% of the placed instances,
farthest point 15.8 um from a group), wire 420.7 mm and 614,693 vias.

``make hold-buffers`` (constraints at 833 ps): 1,060 clock cells of 342.8
um2 (332 ``clk`` tree buffers, 9 ``hclk`` tree buffers and 7 loads, 10
memory buffers, 275 clock gates and 427 copies; release 1.2: 994 of 325.5)
and 397 hold buffers of 37.8 um2 on the final database (release 1.2: 440
of 44.3), 290 of them from the clock-tree stage. By the pin they protect:
scan links parting one level up 119, two levels 50, three and four 2
each, functional 11, memory inputs 19, ports 194.

Bench and goals
---------------

At both grades: latency 17 cycles (24 allowed), luma and chroma 250.72 and
256.86 cycles a region scaled to 8 lanes (269 allowed), ``dep4x4`` 752
cycles a region, 100% of lines and branches, mutants 86.7% and 85.0% of
the control mutants; the same as release 1.2, since the RTL did not
change.

Hand-off, and what was not done
-------------------------------

- No release commit and no ``--release`` run, since the respin failed.
- ``make handoff`` wrote both folders on this build (14 files for the
  base, 34 for the respin, the ``func`` SDC of each grade beside the
  ``shift`` one), and ``make soc-views`` passed for both revisions at both
  grades, SS and FF (``SOC VIEWS PASS`` eight times); the per-group table
  is in the build's ``soc_views/soc_views.rpt`` and was not copied here.
- The stage durations of detailed routing and the ECO include the load of
  run 042's ECO tests beside them.

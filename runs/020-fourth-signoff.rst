020: fourth sign-off run, routing in under an hour
==================================================

``make signoff`` on 12 threads from a clean checkout of ``03190b7`` (RTL of
``350309b``, the port-room descriptor ready), with an empty build folder.
Three flow changes went in while it ran, each before the stage that it
touches, and make redid only the stages whose inputs had changed:

* ``eb80b2d`` and ``497b2bd`` (before global routing, which was started
  again): V1 only inside the pin's M1, and the clock nets at the default
  rule, for the respin's XOR below V1 (run 022);
* ``0956d55`` (before the ECO stage, started again): the ECO judges setup
  after a full timing search;
* ``50ea570`` (before the finish stage, started again): each port's net
  takes its port's name.

Synthesis, floorplan, placement and the tree are therefore those of
``03190b7``, whose inputs for those stages equal ``50ea570``'s. The sign-off
run read the pending list of ``50ea570``, and once more that of ``da6e87a``,
which drops the rows that this run passes.

Through global routing
----------------------

The hold repair margin went from 8 to 14 ps (``03190b7``), since run 013's
routing took 6.2 ps of hold and left 1.8 ps, under the ECO's 5 ps. It cost
more than expected: 5,433 hold buffers against 2,177 in run 013, and 65,296
placed cells (taps excluded) against 61,710, at 54.0% utilization. Many
scan links between neighbouring flops sit between 8 and 14 ps. At global
routing: setup +12.5 ps (reset synchronizer recovery, +20.4 ps in ``clk``),
hold +13.7 ps, no overflow.

Stage times: synthesis 5 minutes, floorplan 3, placement 12, tree 11,
global route 12.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - run 013 violations
     - run 013 minutes
     - run 020 violations
     - run 020 minutes
   * - 0
     - 21,485
     - 50
     - 20,478
     - 16.6
   * - 1
     - 2,464
     - 73
     - 2,426
     - 18.5
   * - 2
     - 1,700
     - 56
     - 1,450
     - 8.5
   * - 3
     - 41
     - 28
     - 34
     - 3.6
   * - 4 and on
     - 9, 7, 7, 0
     - 31
     - 1, 0
     - 0.4
   * - in all, pin access included
     - 0
     - 244
     - 0
     - 47.6

The first iteration took 3 hours 2 minutes of CPU time against 9 hours 8
minutes, with about the same violations by type, so each routing window
cost a third as much. Two things changed in the router's input: the 567
clock nets lost the tree's double-spacing rule, and every V1 must lie inside
its pin's M1. The non-default rule makes the router keep two tracks around
every clock wire in each window and search them at a higher cost, so it is
the likely cause. The two were not tried apart. Wire length was 428.7 mm
against 434.0, and the first iteration's peak memory 23.0 GB against 24.5.

ECO
---

::

   routed: setup -9.8 ps, hold 5.8 ps
   setup round 0, 10 swaps: setup 26.7 ps, hold 5.8 ps
   Setup swaps: 10
   Cells sized: 0

Routing took 30 ps from the context-to-model path (``gathered[*][5]``,
+20.4 ps at global routing, -9.8 ps routed). Ten cells on it took their
SLVT flavour, which needs no new wire, and hold stayed above the ECO's
5 ps, so no delay cell and no routing ECO was needed. The first attempt of
this stage wrote the same ten swaps but judged them at -1,204.1 ps: after a
batch of ``swapMaster`` calls the incremental search kept stale required
times, and ``worst_slack`` returned the path's arrival itself while
``report_checks`` gave +26.7 ps. The stage was stopped before the finish,
and since ``0956d55`` every setup judgement starts with
``sta::arrivals_invalid``.

Sign-off
--------

The first sign-off failed ``structure``: 8 hold buffers with an undriven
input and 8 scan ports with fighting drivers. The scan port buffers of
``flow/scan_stitch.tcl`` move each scan port onto a new net and leave the
old net, which has the port's name, behind the buffer, so the final netlist
joined the buffer's output to the port. Since ``50ea570`` the finish stage
gives each port's net its port's name back (16 nets). The cause stays in the
stitching script, which a later run from placement can mend.

With that, ``signoff run signoff/cclm_sync.toml`` (1,705 s on 8 jobs) ended
``SIGNOFF FAIL`` only because five pending rows no longer failed (rtl, IR
drop, DRC, slack, electrical). Open were ``clocks`` and ``record``::

   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 78.423 ps (at most 60), u_chroma/u_context/combine[34]$_DFF_P_/CLK; 23 of 12821 pins over

Run once more from a checkout of ``da6e87a``, whose pending list has only
the clocks and record rows left, on the same database (2,294 s on 6 jobs)::

   SIGNOFF OPEN cclm_sync (not signed off): 27 passed; open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +26.7 ps
     - +79.7 ps
     - +97.9 ps
   * - hold, ``func``
     - +24.9 ps
     - +13.9 ps
     - +5.8 ps
   * - setup, ``shift``
     - +4,856.9 ps
     - +4,890.7 ps
     - +4,908.9 ps
   * - hold, ``shift``
     - +24.9 ps
     - +13.9 ps
     - +5.8 ps
   * - ``clk`` mean arrival
     - 343.1 ps
     - 250.8 ps
     - 199.9 ps

Other figures of the same report: clock skew 85.9 ps, port skew 41.2 ps,
static IR drop 1.89% (13.2 mV), 0 DRC violations, power 84.3 mW on the
workload at TT (68.7 mW of it the memories), wire length 426.6 mm and
645,062 vias, 65,296 placed cells at 54.0%, die aspect 1.599, 86.7% of
mutants and 85.0% in control, 100% of lines and branches.

The 23 clock pins all hang on leaves whose sinks lie apart. Flow timing at
SS with the final SPEF found 36 clock pins over 60 ps, on seven nets: the
leaves of the gated branches ``combine_clk`` (8 pins), ``chroma_row_clk[23]``
(12), ``[24]`` (6), ``[26]`` (6), ``[29]`` (2) and ``[19]`` (1) in the
neighbour context, and one leaf of ``clk_regs``. ``combine_clk`` has 40
sinks over 112 x 39 um; the tree builder's H-tree stopped at 15 sinks a
region and left leaves of about 10 flops over 56 x 19 um with no leaf
buffer (average sink wire 99.5 um). Its leaf ``clknet_2_2__leaf_...``
drives 9 flops over 58 x 27 um from one BUFx12f, whose output edge is 6 to
18 ps and the far flops' 74 to 80 ps.

A cut of every such leaf into groups of at most 25 um half-perimeter, each
behind a BUFx4 at its centre, was tried on the tree's database with
placement estimates only: it cut 146 leaves behind 309 buffers and took the
pins over 60 ps at SS from 330 to 174, but not the worst (91 ps, placement
estimates of clock wires are pessimistic here), and it cost 9.7 ps of setup.
It is not in the flow. The fix needs a run from the tree, judged at global
routing at least.

Own checks and clock measurement
--------------------------------

All four own checks passed on the final database: scan shift through the
eight chains (0 mismatches), the four-state run, floorplan and SLVT (54.0%,
aspect 1.599, 14.2% SLVT of 64,420 logic cells) and spare cells (1,260 in
180 groups, 1.96% of 64,420 placed instances, farthest point 16.1 um).
``make clock-skew`` on the final SPEF, one corner a session, no derates:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - minimum
     - mean
     - maximum
     - skew
   * - ``clk`` SS
     - 12,764
     - 313.1 ps
     - 352.6 ps
     - 399.4 ps
     - 86.3 ps
   * - ``clk`` FF
     - 12,764
     - 177.9 ps
     - 204.3 ps
     - 239.6 ps
     - 61.7 ps
   * - ``hclk`` SS
     - 57
     - 82.9 ps
     - 84.3 ps
     - 85.9 ps
     - 3.0 ps
   * - ``hclk`` FF
     - 57
     - 45.0 ps
     - 46.6 ps
     - 48.1 ps
     - 3.1 ps

The spread of ``clk`` at SS (86 ps) is about that of run 012's tree (78 ps
estimated at placement), which suggests that the 5,433 hold buffers come from the margin
and not from a wider tree (run 013's routed tree was not measured).

Not done in this run: ``signoff run --record``, which needs a passing run.

013: third sign-off run, with the routing layers and placement density changed
==============================================================================

``make signoff`` from a clean checkout of commit ``ad3f5b9`` on 12 threads,
with an empty build folder, on the same kind of machine as run 012 (15 cores
at 2.0 GHz). The RTL is that of run 012 (``fae472b``): the descriptor ready
change (``8ddb834``) came later and is not in this run. Changes since run 012:

* clock tree: each memory's clock buffer hangs from the tree level whose
  arrival at SS is nearest the earliest launching flop's, less 20 ps, and
  stands 85% of the way from that level's driver to the memory
  (``flow/memory_clock.tcl``, ``27d9e0e``);
* global routing: the layer capacity is cut to 50% on M2, 60% on M3 and 70%
  on M4, and to 85% on M5 to M7 (``flow/route_layers.tcl``, before global
  routing only, so that the placer's routability model keeps the
  floorplan's uniform 25%);
* placement density 0.54 instead of 0.62.

Cause
-----

Run 012's detailed router took 57 minutes for its first iteration and
4 hours 30 minutes in all, and was stopped with 18 violations. Its first
iteration left 26,108 violations, 80% of them on M2 and M3 (M2
end-of-line keep-out 7,092, M2 shorts 2,433, M3 spacing 1,389). Its global
route had used M2 to 36%, M3 to 25% and M4 to 27% of their capacity, but M5
to 3.6%, M6 to 15% and M7 to 0.02%. The placement was uneven: in 10.8 um
bins (cell area over bin area, 5_1_grt.odb), the band between the two
memory rows stood at 60 to 80% across the whole width, 40 bins at 65% or
more, while the south strip and the channels between the north memories
stayed under 40%. The average over the free rows was 41%. The router's
slowest stretches of the first iteration (50% to 60% took 11 minutes, 0%
to 10% two) lay in that band.

The end-of-line keep-out on M2 (``LEF58_EOLKEEPOUT``) is met mostly at pin
access, where the access points of neighbouring pins are close together.

Through global routing
----------------------

Synthesis to global routing took 38 minutes of flow steps (synthesis 4,
floorplan 3, placement 11, tree 6, global route 12), against 44 in run 012.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - densest 10.8 um bin after placement
     - 80% (40 bins at 65% or more, at global route)
     - 58% (none at 65% or more, after placement)
   * - global route usage M2 / M3 / M4
     - 36.5% / 25.4% / 27.4%
     - 46.6% / 33.6% / 34.3% (of the reduced capacity)
   * - global route demand M5 / M6 / M7
     - 24,367 / 70,818 / 129
     - 49,217 / 96,583 / 609
   * - global route time (``global_route`` alone)
     - 164 s
     - 106 s
   * - setup at global route (SS, flow timing)
     - -14.6 ps (``rec_cdesc_ready``)
     - -12.0 ps (``rec_cdesc_ready``, 2 end points)
   * - hold at global route
     - +8.0 ps
     - +8.0 ps
   * - cells (taps excluded) / hold buffers
     - 62,377 / 2,161
     - 61,710 / 2,177
   * - SLVT share / utilization
     - 13.6% / 53.0%
     - 13.7% / 52.8%

Cells and hold buffers are counted in the database (``hold*`` instances);
utilization is cells, taps and memories over the core.

The tree step added 1,023 hold buffers and global routing 200 more; before
repair after the tree, the worst hold end point was a spare flop's scan
input (-65.8 ps at ``spare_08_03_flop/SI``), and 2,247 end points missed
hold, most of them scan inputs.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - run 012 violations
     - run 012 time
     - run 013 violations
     - run 013 time
   * - pin access
     -
     - 5 min 49 s
     -
     - 4 min 51 s
   * - 0
     - 26,108
     - 57 min
     - 21,485
     - 50 min
   * - 1
     - 3,530
     - 71 min
     - 2,464
     - 73 min
   * - 2
     - 2,433
     - 60 min
     - 1,700
     - 56 min
   * - 3
     - 91
     - 36 min
     - 41
     - 28 min
   * - 4
     - 26
     - 15 min
     - 9
     - 6 min
   * - 5
     - 18
     - 5 min
     - 7
     - 5 min
   * - 6
     - 18
     - 3 min
     - 7
     - 2 min
   * - 7 (stubborn tiles)
     - stopped
     -
     - 0
     - 18 min

First iteration of run 013 by layer (the router's own table)::

   Viol/Layer      M1     M2   V2     M3   V3     M4   V4     M5   V5   M6  V6  M7
   CutSpcTbl        0      0    0      0  228      0  127      0   19    0  15   0
   EOL              0    913    0     97    0     81    0      8    0   21   0   0
   Metal Spacing    4    479    0    941    0    474    0    237    0  138   0   6
   Recheck         31   4632    0   2869    0    649    0    104    0   19   0   2
   Short            0   1466   63    382   20    297   21     53    7   78   1   1
   eolKeepOut       0   5994    0    427    0    472    0     51    0   57   0   1

The two changes took 12% off the first iteration's time and 18% off its
violations, and 27 minutes off iterations 0 to 6 together
(3 hours 40 minutes against 4 hours 7). Run 011 routed the same design in
1 hour 55 minutes on a faster machine (its first iteration took 22 minutes
against 50 here), so most of the time is the machine's.

M2's end-of-line keep-out is still the largest class (5,994,
from 7,092), so the remaining cost lies in pin access inside and between
cells, which the density and layer settings reach only in part.

The violations left after the fifth iteration are spacing and one short on
M3 between signal wires and the grid (``5_route_drc.rpt-5.rpt``)::

   Metal Spacing  net9505 / VSS           (72.705, 51.823) on M3
   Metal Spacing  VSS / net9378           (202.248, 111.749) on M3
   Metal Spacing  net8737 / VDD           (175.497, 69.913) on M3
   Metal Spacing  u_chroma/u_context/_06577_ / VSS   (175.305, 67.483) on M3
   Short          net9529 / VDD           (35.007, 59.653) on M3

They sit at the M3 pads of the grid's M2-to-M5 via stacks (13,383 stacks,
each with a 0.1 x 0.028 um M3 pad and a 0.092 x 0.034 um M4 pad), which the
router cannot move. Run 012's 18 stuck violations were of the same kind, and
run 012 was stopped there. In run 013 the router's seventh iteration, its
first on stubborn tiles (wider boxes around each violation, each tried with
several costs), cleared all seven in 18 minutes, so detailed routing ended
with 0 violations after 4 hours 4 minutes.

Routed and extracted (``5_4_eco_before``, flow timing with SS and FF loaded,
no derate), the only setup miss is the old descriptor ready::

   rec_cdesc_ready (output)              875.88  881.56   -5.68 (VIOLATED)
   rec_luma_ready (output)               875.88  859.55   16.33 (MET)
   u_chroma/u_model/e_caddress[0][0]$_DFFE_PP_/D     1205.01 1172.01   33.00 (MET)
   u_chroma/u_model/gathered[3][8]$_DFFE_PP_/D       1208.94 1174.99   33.95 (MET)

and hold is met by 1.8 ps (``u_ds_ram0`` write data). The context-to-model
path that missed by 10.9 ps in run 011 now has 34 ps.

ECO
---

The ECO stage met a routed ``cclm_sync`` database for the first time. It
used ``flow/eco_timing.tcl`` of commit ``2df3c7d`` (fill taken out and put
back only in windows around the new and sized cells, legalisation held
inside them, and the retry on DRT-1231), checked out into the run's folder
before the stage began, since the stamps had been taken at the start of the
run. From the log (``5_4_eco.log``)::

   routed: setup -5.7 ps, hold 1.8 ps
   setup round 0, 0 swaps: setup -5.7 ps, hold 1.8 ps
   sizing round 0, 0 cells: setup -5.7 ps, hold 1.8 ps
   Hold delay cells: 11
   Fill cells taken out: 3831, in 11 windows
   max displacement            4.5 u
   Wires taken off for the ECO: 11 of 22 nets

The setup miss at ``rec_cdesc_ready`` has no cell left to swap or size (its
cells are SLVT and the path is two budgets of 360 ps), so the ECO only adds
delay cells at the 11 hold end points under its 5 ps margin. Legalisation
moved the 11 cells by at most 4.5 um and ``check_placement`` passed. The
router's first iteration then sweeps the whole block: 0 violations at 10%
and 20%, and 403 at 30% after 15 minutes, with 25 GB in use (run 011's ECO
had 777,764 at 30% and 28 GB). The new cells stand under wires of nets the
ECO did not touch, which the router must move in its later iterations.

Not run
-------

The session that ran it ended in the ECO's first routing iteration, so the
ECO's result, the final report, the GDS and the sign-off run have no
figures. The routed database before the ECO (``5_3_fillcell.odb``) gives the
layout picture in the README.

Next
----

* Detailed routing: pin access on M2 is the bulk of the first iterations,
  and the grid's via stacks on M3 hold the last violations for three
  iterations. Candidates, to be judged on one placed database through the
  router's first iteration: cell padding of one site in detailed placement,
  and fewer M2-to-M5 stacks (every second M5 strap), whose IR cost must be
  read first.
* The RTL of ``350309b`` (the descriptor ready from port room and reset)
  goes into the next full run (run 019 met setup with it at global routing).
* The ECO's routing costs a sweep of the whole block: a delay cell needs
  room where no wire of another net passes over its pins, or the nets over
  it must lose their wires too. The record of the next ECO gives its
  iterations and time.

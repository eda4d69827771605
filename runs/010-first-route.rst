010: first route on the frozen RTL
==================================

``make signoff`` from a clean checkout of commit ``4b8a048`` (RTL frozen at
``1aaa81f``), with the fixes of run 009: spare supplies connected before
do-not-touch, chains ordered by clock branch within 10 um bands, HB delay
cells allowed, and a hold margin of 5 ps. The sign-off configuration gained
``patience = 3`` (``e1506b7``) and the ECO stage its trigger on negative slack
only (``bcbff87``) while the run was in detailed routing; both were pulled
into the checkout before their steps ran.

Hold after the tree, before repair, against run 009:

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 010
   * - end points failing hold, margin included
     - 13,721 (margin 20 ps)
     - 1,731 (margin 5 ps)
   * - hold buffers the tree stage inserted
     - 1,400 and still at -67.9 ps when stopped
     - 30, worst -6.8 ps left at ``u_above_luma_ram0/wd_in[14]``
   * - stage time
     - stopped after 25 minutes
     - 5 minutes

Through global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (SS and FF)
     - notes
   * - placement
     - -7.2 ps (``rec_cdesc_ready``, ideal clocks)
     - +0.1 ps
     - 
   * - clock tree
     - +1.6 ps
     - -6.8 ps
     - port budgets from the tree's mean arrival
   * - global route
     - +0.03 ps
     - +5.0 ps
     - 326 hold buffers; no overflow; 526,001 um of wire

Global routing used 38% of M2, 27% of M3, 29% of M4, 5% of M5, 17% of M6
and 0.3% of M7, with no overflow on any layer. After it the database has
61,023 cells (taps, fill and decap aside), 1,260 of them spares (2.06%), the
farthest point of the core 15.8 um from a group, and 13.1% SLVT. Its
utilization is 55.6% (cells, taps and memories over the core), 2.6 points
over the 53% target: the core was sized from run 007's placement, before the
tree, the spares and hold repair.

Outline for 53%
---------------

Cells, taps and memories take 0.556 x 27,097 um2 = 15,066 um2 at global
routing. At 53% the core needs 28,426 um2. With the 2.16 um margins and the
die at 1.6:1 (core width = 1.6 x core height + 2.59 um), the core is 214.6 x
132.5 um and the die 218.9 x 136.8 um.

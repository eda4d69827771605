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

Preview sign-off on the globally routed database
------------------------------------------------

While detailed routing ran, ``signoff`` was run with a scratch copy of the
configuration whose database was ``5_1_grt.odb`` (no GDS), on gatesim,
equiv, rtl, structure, crossings, placement, macros and grid::

   PASS  placement    4 of 4 items passed
   FAIL  grid         6 of 7 items passed
   FAIL  structure    4 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  rtl          3 of 6 items passed

* grid: 684 supply pins of the buffers that global-route repair added were
  on no net. The final stage's ``global_connect`` reaches them, and a hook
  after global routing now connects them there too (``03fd5ea``).
* structure: 46 inputs that the registers never read (byte lanes, bursts,
  protection, locking, ``htrans[0]``, ``hwdata[31:1]``, ``test_mode``) and 11
  outputs that are always 0 (``hresp`` and the read-data bits clear in every
  register). They are now listed under ``[[allow]]`` with their reasons.
* rtl: 982 registers unmatched, 24 differ, 17 undecided. Synthesis merged
  the read-data registers that are always equal (``hrdata[16]``, ``[17]``,
  ``[22]``, ``[24]`` and ``[30]`` into ``hrdata[25]``), dropped constant bits
  (bit 0 of ``b_qx_first`` and ``b_qy_first``, after which the remaining bits
  appear renamed), and its FSM pass recoded ``u_chroma.st_phase`` (the only
  state register that ``fsm_detect`` finds). Registers of one name, such as
  ``u_chroma.b_count``, still stand unmatched on both sides, so the cause is
  not fully traced. Equivalence of the final netlist with the synthesized one
  passed, and so did the bench on both netlists.

A scratch synthesis with ``(* fsm_encoding = "none" *)`` on ``st_phase``
(not committed) left the rtl check as it was (1,018 registers unmatched or
different), so the FSM pass is not the cause. What the unmatched registers
share is a bit that synthesis found constant: ``b_qx_first`` holds
``{x, 1'b0}``, and the netlist keeps its bits 0 to 2 where the RTL names 1 to
3, so every bit is paired with its neighbour; the same holds for ``b_qx_end``
(bit 0 always 1), ``b_qy_first``, ``b_qy_end`` and the model unit's source
and address registers. Registers that read them then fail too. The next
step is to find where the bits are renumbered (the array reader or the
constant-bit removal) and keep their names.

Detailed routing
----------------

Detailed routing on 8 threads (24 GB) was still running when this record
was written. Pin access took 15 minutes; the first pass ended with 27,303
violations after about 55 minutes, the second with 3,902 after another 86,
and the third had reached 20% after 20 minutes, slowed for part of that
time by a CI run beside it. Nothing after global routing is judged yet.

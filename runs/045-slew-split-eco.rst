045: the ECO's slew split on run 044's layout
============================================

Run 045 redoes the ECO and final stages of run 044's build with commit
``e59d087``, whose ECO splits a net whose loads see more than 280 ps of
transition on the ECO's extraction among new buffers, and signs off the
result. It started at 03:36:43 as ``make signoff SIGNOFF_ARGS=--record``
in run 044's checkout, moved to ``e59d087``, on run 044's build folder and
12 threads. The stage hashes of synthesis to routing were unchanged (their
inputs' content is the same at ``7914e52`` and ``e59d087``), so those
stages were not run again; the ECO and finish stages were. The run was
stopped by hand at 05:12, during ``cclm_sync_1200``'s sign-off, once the
cause of ``cclm_sync``'s one failure was known and mended (``b97fcc7``).

The cause of run 044's slew failure
-----------------------------------

``net10096`` of the neighbor context is driven by the placement buffer
``place10097`` (BUFx24) and has 138 loads over a box of 7 by 20 um. On the
sign-off's extraction its driver's own edge was 33 ps, and its loads read
347.9 ps at SS and 389.1 ps at FF: the wire's resistance between the
driver and the far loads, not the driver, made the slow edge. The ECO's
extraction read the same loads at 500.6 ps. Placement's repair had met the
limit on its estimate. The slow edge lay on the store-read paths into the
model (``chroma_address_q[2]`` to ``e_cvalue``): the NAND2 behind it took
160 ps.

The ECO
-------

From the ECO's log (833 ps, both corners, its own extraction):

* routed: setup -72.3 ps, hold +0.7 ps;
* two nets over 280 ps: ``u_chroma/u_context/net10096`` (138 loads,
  500.6 ps) went to 6 buffers and ``u_chroma/u_context/net9912`` (112
  loads, 355.5 ps) to 5, BUFx6f_ASAP7_75t_SL each; setup then read
  -10.0 ps with the new nets unrouted;
* 33 SLVT swaps took setup to +16.0 ps (run 044: 169 swaps and 21 sized
  cells to reach +16.0), no cell was sized, and 54 hold delay cells were
  added;
* the 119 nets of the ECO were routed with every other net held (519 s);
  the router's checker found 10 corner-spacing markers on them, whose 10
  line ends were lengthened, and then 4 markers of one gap: the
  lengthened M2 end of ``eco_slew_net_7`` stood 27 nm from the end of
  ``net9179`` on the same track, where M2's end-of-line rule asks for 31;
* the trunk check found 0 shapes closer than its rule;
* after routing: setup +16.0 ps, hold +5.4 ps.

The ECO took 34 minutes (03:36:43 to 04:10:38) and the final stage 8.6.

Sign-off
--------

``cclm_sync`` (909 ps): ``SIGNOFF FAIL cclm_sync (not signed off): 26
passed; failed: routing``. The routing check's report:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M2: 3 in .../cclm_sync/routing/violations.txt:
     eco_slew_net_7 and u_chroma/u_context/net9179 at 93.474 46.854 um,
     ... at 93.474 46.863 um, ... at 93.474 46.872 um
   fail rules/Lef58SpacingEndOfLine/M2: 1 in .../violations.txt:
     eco_slew_net_7 and u_chroma/u_context/net9179 at 93.474 46.863 um

Every other item passed, ``electrical`` among them: the worst slew is
258.1 ps at SS (``g_chroma_column[3].u_gate/u_icg_copy_1/SE``) and 259.9
ps at FF, against 347.9 and 389.1 in run 044. Figures: setup +50.8 ps at
SS, +82.8 at TT, +99.4 at FF; hold +27.4 ps at SS, +16.8 at TT, +5.37 at
FF; 59,033 placed cells, 9,204.0 um2 of cells; IR drop 1.14%; 84.6 mW.

The hold at FF is at a memory input, ``u_above_cb_ram0/u_macro/wd_in[38]``
(+5.37 ps, and ``wd_in[39]`` +8.09), which the ECO did not give a delay
cell: the ECO's own reading after routing agrees (+5.37 ps), so the
endpoint was over the ECO's 9 ps margin when the ECO chose its endpoints,
and lost slack when the wires around it were routed again. It passes the
sign-off's limit of 0 and misses the 6 ps that the block keeps for flat
timing at the SoC by 0.63 ps.

``cclm_sync_1200`` (833 ps) passed placement, size, structure, grid,
design, equiv, crossings, LVS, macros, electrical, parasitics, corners,
slack (42 of 42) and power before the stop; its other items did not run.

Trials beside the run
---------------------

* The respin on run 044's base after its second ECO (the base that run
  045 replaced), from ``e59d087``'s scripts on 3 threads in a scratch
  build: five routing rounds (V1 blocks 26, 6, 2, 1, then none new), 0
  violations left by the router in each, then the checker: 14 markers on
  the touched nets, 8 line ends lengthened, and 6 markers left, at three
  places: an end-of-line spacing and keep-out on M2 between
  ``u_cdc/_003_`` and the held ``u_cdc/_094_`` (30 nm, rule 31), an
  end-of-line keep-out on M3 between ``u_cdc/_067_`` and
  ``u_chroma/_0208_``, and a minimum-width marker on M3 on
  ``u_chroma/_0208_``. Run 043's respin failed the sign-off on markers of
  the first kind. The respin's router keeps only the minimum spacing to
  held wires; ``b97fcc7`` adds ``scripts/end_guard.py``'s blockages in
  front of held line ends near the touched nets.
* ``make eco-check`` with ``b97fcc7``'s ``scripts/line_ends.py`` on copies
  of this run's ECO files: 10 markers on the touched nets (10 line ends
  lengthened), then 4 (the patch of ``eco_slew_net_7`` cut back from
  93,460 to 93,455 DEF units, 32 nm from ``net9179``'s end and still 4 nm
  past the corner that it was made for), then 0.

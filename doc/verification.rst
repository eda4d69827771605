Verification
============

The testbench ``tb/cclm_sync_tb.sv`` is self-checking and was written from the
specification. Its expected chroma comes from test cases that the Python
reference model writes (``model/gen_cases.py`` into ``tests/cases``), and the
bench predicts the rest itself. It drives the three west streams as
independent sources and checks both east streams in order.

Checks in every run
-------------------

* ``dbf_luma`` equals the accepted ``rec_luma`` blocks in order, every field.
* ``dbf_chroma`` is bit-exact against the case's expected beats.
* An east valid never falls or changes before its transfer.
* Every ``rec_`` ready and ``dbf_`` valid is low while ``rst_n`` is low and for two
  edges after.
* ``rec_cdesc_ready`` is predicted in every cycle out of core reset, whatever
  is offered. It must be low from the cycle after a descriptor is accepted
  before its region has started up to the cycle in which that region's first
  luma block is first offered in cycle R or later. Otherwise it must be high
  while fewer than nine descriptors are accepted and not yet out east, since
  room is lost only behind a full queue. An offer while the core is in reset
  starts nothing, and a core reset ends every region.
* A region's first luma block is not accepted while region r-2 still has
  chroma to send.
* No CCLM quad leaves east until every luma block of its mask has been
  accepted. This is the general check behind the protocol models'
  counterexamples.
* ``hresp`` is always OKAY, and a final ``STATUS`` read shows no slot held and
  the right count of freed regions.
* RTL assertions, in every run: no slot takes a grant, a model read or a
  lane read after its ``reads_done`` event until it is freed, and no region
  overwrites a pair of its slot's bottom row before the copy into the luma
  above-row memories has written it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``workload``
     - 16 regions of 128x128 CTUs, no backpressure; prints the luma and chroma
       rates and ``LANES``
   * - ``latency``
     - one CCLM block in flight at a time, at the design review's positions
   * - ``dep4x4``
     - regions made only of dependent 4x4 LM blocks
   * - ``backpressure +seed=1``, ``+seed=2``
     - random valid gaps on the three inputs, random ready and long stalls on
       both outputs, a phase with only ``rec_cdata`` slowed
   * - ``ctu64``
     - 64x64 CTUs, and tiles one and two CTUs wide with and without east
       backpressure (design review R10); (case ``ctu_change``) tiles of 64x64
       and 128x128 CTUs in turn without a core reset, with the last region's
       descriptors held at each change of CTU size until the next tile's first
       region has all its luma in, so that region writes its right column
       while the left-edge CCLM blocks of the last region are still to come
   * - ``edges``
     - a 4096-wide tile over two CTU rows (128 regions), and the regions-freed
       counter past 255
   * - ``review``
     - design review cases: CCLM blocks after a pass-through and after a CCLM
       neighbor, with and without backpressure; descriptor before its luma
       and with both slots full, each accepted at its first offer and held
       inside, the next one accepted exactly one cycle after the first luma
       offer; descriptor with its first luma block, accepted in that cycle;
       (R12, case ``availability``) two 8x4 LM_T blocks that differ only in
       ``avail_tr``, and top blocks of a slice that starts off the tile top;
       (R13, case ``trailing``) a pass-through block ending its region after
       the last CCLM block, with its descriptor and then its luma held back and
       ``STATUS`` read at each step, then with ``rec_cdata`` slowed; (R15, case
       ``copy_window``) 32x32 LM blocks in a tile one 64x64 CTU wide, granted
       at a sweep of offsets around the free of the region above; (case
       ``above_macros``) 8x8 LM_T blocks in a tile two 64x64 CTUs wide whose
       above samples alternate between the two Cb and Cr above-row memories,
       granted at sixteen offsets a cycle apart before the CTU-bottom strip
       of the region to their left, so that their reads of one memory meet
       its writes of the other; (R17 and R20, cases ``desc_after_ready``,
       ``start_together`` and ``luma_behind_descriptor``) upstream engines
       that tie the west ports, described below; (case ``above_merge``)
       4x4 LM and LM_T blocks along the top of the second CTU row of a tile
       one 64x64 CTU wide, after a 32x8 strip that ends the CTU above, so that
       with respin change (a) their above reads meet the strip's bottom row
       while an even quad waits for its word's write; (case ``above_copy``)
       six CTU rows of such a tile whose CTU-top LM_T and LM blocks select
       17 of the 32 luma samples of the row above, in regions of both slots
   * - ``resets``
     - ``rst_n`` and ``hresetn`` each alone in mid-traffic, a transfer offered in
       the reset cycle, an access in the first cycle after each reset
       (design review R14: with ``hready`` from a fabric model and
       ``hresetn`` released just after an ``hclk`` edge, a ``CONFIG`` write, an
       ``ID`` read and an ``EVENTS`` read, each as the first access, must take
       effect, shown by reads behind them and by ``irq``, and a first write to
       a reserved word that aliases ``CONFIG`` in ``haddr[3:2]`` must not);
       (design review R18) the descriptors of the region that a core reset cut
       offered again after it without the region's first luma block, the
       first taken and held inside and the rest at the port, with
       ``held_unstarted`` at 1, and a region offered from cycle R-1 and a tile
       offered earlier in the reset, each with its first luma block and its
       first descriptor taken in cycle R
   * - ``ahb``
     - every register, ``irq``, access in core reset, the ``EVENTS`` set against a
       write-of-one clear in the same core cycle, ``hresetn`` cutting a ``CONFIG``
       write, a ``reads_done`` race between two regions; (design review R19)
       a region's first offer swept over the serve cycle of a ``STATUS`` read
       with ``hclk`` locked to ``clk``, where a first luma block taken at a
       free slot marks the serve cycle, a descriptor of a region not started
       must read ``held_unstarted`` at 0 in its offer cycle and 1 from the
       next, and one offered with its region's first luma block must read 0;
       a descriptor waiting inside with the next region's descriptor behind
       it, its region started at the swept offset, must read 0 only when the
       read is served in the cycle after that start, since the one behind is
       looked at only from then (fails on a copy whose ``held_unstarted``
       counts every waiting descriptor)
   * - ``protocol``
     - the Murphi counterexamples, luma in bursts, and LM_T and LM_L blocks
       whose above-right or below-left luma arrives last

``scripts/check_order_assertion.sh`` runs the bench on a luma block sent before
its left neighbor, which is not a bench run because it must fail, and passes
only if the intake's assertion fires.

``scripts/prove_ready_change.sh ad3f5b9`` proves the scoreboard against the
one before the descriptor ready changes (specification, RTL freeze): on one
descriptor stream that a source holds until it is taken, descriptors enter
the queue in the same cycles, and everything behind the port register,
``held_unstarted`` and every output but the ready agree. It runs outside CI
and takes about a minute. The column-store choice at slot allocation changed
after commit ``a9df5dc``, and the two copies then differ in ``slot_info``
from the first allocation, so the proof is run on the scoreboard of that
commit (``git show a9df5dc:rtl/cclm_scoreboard.sv`` as the second argument).
The change touches no register of the descriptor port, queue or grant, and
the bench run ``ctu64`` covers it.

Upstream engines
----------------

The bench drives the three west streams as independent sources in every
run but three cases at the end of run ``review``. These tie the ports the
way the upstream engines of design review R17 and R20 do.

* ``desc_after_ready`` (R17). The descriptor engine raises
  ``rec_cdesc_valid`` only in the cycle after it has seen
  ``rec_cdesc_ready`` high with valid low, and keeps the fields of its last
  descriptor on the port while it idles. Over case ``ctu64`` each region's
  first descriptor is let go only once ``STATUS`` shows the region before it
  freed, so the engine looks at the ready with a freed region's tag on
  ``rec_cdesc_tag``. The port has room then, so the descriptor must be taken
  two cycles after its release, and each region must be freed within 4,000
  cycles. Case ``random`` follows with gaps and east backpressure, so that
  the engine also waits behind a full queue and behind a waiting
  descriptor, and each region must end within 4,000 cycles of the one
  before. The chroma is checked against the reference model's case files
  as in every run.
* ``start_together`` (R20). Over case ``workload`` the engine offers each
  region's first luma block and first descriptor in one cycle, and moves on
  to the next luma block and the next descriptor only once both have
  transferred. Where the port has room at that offer, the descriptor must
  be taken in that cycle. Every region's luma must take 256 cycles from its
  first block, plus the cycles by which its descriptor was taken after that
  block.
* ``luma_behind_descriptor`` (R20). The engine holds a region's first luma
  block until the region's second descriptor has transferred, which the
  interface forbids. The first descriptor must be taken at its first offer,
  and the port must take nothing more for 1,000 cycles, while the region
  before it (case ``single``) ends and is freed and ``STATUS`` shows
  ``held_unstarted``. Once the block is let go, the second descriptor must be
  taken in the cycle after the first luma offer. The stall is therefore
  confined to the forbidden tie, since the rest of the block keeps working
  through it and it ends with the tie.

The run ``review`` of CI's bench step on commit ``ea03e15`` gave these
results.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``desc_after_ready``
     - 5 of 5 first descriptors taken two cycles after their release, all 6
       regions of ``ctu64`` freed; the 16 regions of ``random`` ended at most
       2,008 cycles apart
   * - ``start_together``
     - the port had room at 5 of 16 offers, each descriptor taken in the
       offer cycle; 11 met a full queue, and the tie held the luma for 122
       cycles in all; the first luma blocks waited 2,152 cycles in all for
       the descriptors before them; luma 532.71 and chroma 522.43 cycles a
       region, against 501.43 and 513.71 in run ``workload``
   * - ``luma_behind_descriptor``
     - first descriptor taken at its offer and nothing behind it for 1,022
       cycles, ``STATUS`` 0x00006910 (no slot held, ``held_unstarted`` set,
       the region before freed); the second descriptor taken in the cycle
       after the first luma offer

Each of these checks was seen to fail on a copy of the design under
``build/``, with the bench of commit ``304df2d`` and its run ``review`` cut
down to the three cases. The ready
check of every run stops the bench on the first two copies before the cases
are reached, so it was taken out of the bench's copy for them.

.. list-table::
   :header-rows: 1

   * - copy
     - failure
   * - scoreboard of ``2df3c7d`` (ready from the started bit of the offered
       tag)
     - ``desc_after_ready`` stops at the first region boundary (region 1's
       first descriptor never taken, "region 1 not freed within 4000
       cycles"); ``start_together`` takes the 5 descriptors that had room one
       cycle after the offer; ``luma_behind_descriptor`` does not take the
       first descriptor at its offer. With the ready check left in, the run
       fails in cycle 22.
   * - room that ignores a waiting descriptor
     - ``luma_behind_descriptor`` takes 4 descriptors of the held region
   * - luma intake stopped while ``held_unstarted`` is set (ready check
       kept)
     - ``luma_behind_descriptor``: the region before does not end during the
       hold (``STATUS`` 0x00000011)

Mutants
-------

``signoff`` catches 26 of 30 mutants over all modules (one more proved
equivalent) and 17 of 20 in control logic at ``LANES`` = 4 (bars 26 and
14), and the runs cover 100% of the RTL's 1,204 lines and 529 branches (bar
90%). These figures come from CI's bench step,
``signoff run signoff/cclm_sync.toml --only lock,design,bench,coverage,mutants``,
on commit ``ea03e15``, the bench with the cases of design review R17 and
R20, run with two jobs at low priority beside a place-and-route run (bench 198 s,
coverage 211 s, mutants 797 s). Design, bench (11 runs), coverage and
mutants passed, and lock is not applicable in a worktree. The figures are
those of ``258d5ca``, the port-room descriptor ready with its bench, and
the seven survivors are the ones in the table below. On ``a7ee943`` before
it the figures were 16 of 20 in control, 1,198 lines and 525 branches. The goals check is left to ``make signoff``, because the die
area and aspect goals have no figure without a layout. The survivors, by
place:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``u_scoreboard``: the mode term of a grain's mask bit stuck at 0, and a
       grain counter bit of slot 0 stuck at 1
     - every mask that holds grain column 0 also holds column 1, which legal
       luma order always completes later
   * - ``u_context``: the bottom-row gate enable ``ds.qy == 15`` stuck at 1
     - in legal order the bottom quad is the last one written in its column
   * - ``u_model``: the snoop enable ``c_entry == entry`` stuck at 0
     - a stale snoop is overwritten by the entry's own read
   * - ``u_model``: the above-row writer bit inverted in the chroma wait
     - the block waits longer but computes the same result, and no
       cycle-exact wait is specified
   * - ``u_model``: the source condition of position 2 in the chroma wait
     - position 3's writer is always at least as recent, so the wait only grows
   * - ``u_context``: the copy condition ``!ctu128`` stuck at 0
     - the extra bottom-row copies are overwritten before any read

The CTU-bottom flag of the chroma wait stuck at 1 survived up to
``a7ee943``. On ``258d5ca`` it fails run ``resets`` ("traffic stopped during
the second AHB reset"), because its longer wait now falls in the few cycles
in which that check looks for a transfer. The reason given for it before,
a longer wait with the same result, still holds, so this is a catch by
timing and not by a check of the wait.

The Cb above-row write enable with ``!chroma_above_macro`` stuck at 1 was the
last survivor without a reason, and case ``above_macros`` now catches it. With
the mutant, a model read of the even memory that falls in a cycle in which the
odd memory is written becomes a write. The read then returns the memory's
previous output, and the word it addresses is overwritten. No earlier case
issued an above-row read in such a cycle. In the new case four of the sixteen
LM_T blocks that read those memories do, and the run ``review`` fails on a
copy of the design with that mutation made by hand, at the first of them.

The hold of a Cb or Cr above-row read while the even quad of its word is
pending changed the draw. On commit ``093d199`` the same step gave 100% of
1,207 lines and 531 branches, 26 of 30 mutants over all modules and 17 of
20 in control. The grain counter bit of slot 0 is no longer drawn. In its
place a bit of slot 1's bottom-row flops stuck at 1 survives
(``bottom_row[162]`` in the copy's word select). In the netlist that bit is
bit 2 of pair 7, on the select that serves the even pair of a copy word,
which never picks pair 7, so the mutant changes no output. Case
``above_copy`` was written for it and checks the copy words of both slots.
Run ``review`` fails at that case on a copy of the design with bit 2 of
slot 1's pair 8 stuck at 1 on both pair selects.

Respin
------

The respin's RTL and bench are patches in ``eco/``, and its runs use the
patched copy alone (``make respin-bench``, and ``make respin-coverage`` for
bench, coverage and mutants). The patched bench checks a region's first
luma block against the last descriptor and the luma of region r-2 instead
of its last east beat, and models ``EVENTS[1]`` in every ``EVENTS`` read and
``irq`` check, counting a set from cycle R on, as the bench counts a region's
start. Its run ``respin`` adds these cases:

* A region is freed at its last CCLM read while the LM block's last quad
  and two pass-through blocks are still held at east, and the waiting region
  takes the slot 8 cycles after the last descriptor's release.
* A descriptor first offered one cycle before its region's first luma block
  sets the ordering-error flag and raises ``irq`` with ``CONFIG[0]`` low. One
  offered in the same cycle sets neither, and each is accepted at its first
  offer.
* A one-cycle ``held_unstarted`` is swept over the serve cycle of a write of
  1 to ``EVENTS[1]``, with ``hclk`` locked to ``clk``. A ``STATUS`` read sweep
  finds the offset at which the two meet, and from there on the flag must
  stay set.
* The flag is set by a descriptor held unstarted, kept, read, drives ``irq``
  with ``CONFIG[0]`` low, is kept by a clear served while the set holds and by
  a clear of ``EVENTS[0]``, is cleared by a write of 1 to ``EVENTS[1]``, is
  kept over an ``hresetn`` and cleared by an ``rst_n`` in mid-traffic.

The run fails on the base RTL. ``make respin-coverage`` on commit ``b8986d9``
passed design, bench (12 runs), coverage and mutants against the same bars
as the base: 100% of 1,206 lines and 530 branches, 26 of 30 mutants over all
modules and 16 of 20 in control. The draw is the base's, and the same eight
mutants survive. Their reasons above were written for the base. Neither
change touches the logic they name, although change (a) moves the free at
which the bottom-row copy starts. No drawn mutant falls on the changed
logic, so twelve hand mutants of it were run on the copy (record of run
017). Up to commit ``67a1b33`` one of them survived, the free one cycle
later than the RTL (``slot_free`` from ``free_pending`` alone).

The patched bench now checks the cycle of the free. Change (a) frees a slot
in the first cycle in which ``STATUS`` shows ``reads_done``, and a read
served in the free cycle returns the state before the free, so a ``STATUS``
read sees the slot valid with ``reads_done`` set in exactly one core cycle
(specification, Respin changes). Up to commit ``c8e23ee`` the specification
said only that the slot is freed at the event. The race sweep of run ``ahb`` releases a region's
only descriptor at 16 offsets from the ``hclk`` edge of a ``STATUS`` read,
with ``hclk`` locked to ``clk``. On the patched RTL exactly one offset reads
the slot that way, the one next to the offsets that saw the free (offset 4).
With the late free two offsets do, and run ``ahb`` fails
(``the STATUS read saw the slot valid with reads_done at 2 offsets``).

On commit ``d5a2ec5`` every hand mutant fails. The mutants were made again
by hand, since run 017 kept no copies, one change a copy of the patched
RTL, each run through the 12 runs from the command lines that ``signoff``
leaves beside its logs. The copy without a change passes all 12.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
   * - flag set term stuck at 0
     - ``resets``, ``ahb``, ``respin``
   * - held ``EVENTS[1]`` write bit stuck at 0 in the clear
     - ``ahb``, ``respin``
   * - the same bit stuck at 1 (any ``EVENTS`` write clears)
     - ``respin``
   * - held ``EVENTS[1]`` write bit inverted
     - ``respin``
   * - flag without its core reset
     - ``resets``, ``ahb``, ``respin``
   * - flag left out of ``irq_core``
     - ``resets``, ``ahb``, ``respin``
   * - ``EVENTS[1]`` read stuck at 0
     - ``resets``, ``ahb``, ``respin``
   * - the clear wins over a set in the same cycle
     - ``respin`` (set-against-clear sweep only)
   * - ``held_unstarted`` without the same-cycle term
     - ``workload``, ``dep4x4``, ``review``, ``resets``, ``ahb``, ``respin``
   * - ``reads_done`` left out of ``free_pending``
     - every run but ``latency`` and ``dep4x4`` (the streams stop)
   * - the free without the luma-complete term
     - ``review`` (ends without a verdict), ``ahb``, ``protocol``
   * - the free one cycle late (``free_pending`` alone)
     - ``ahb`` (race sweep only)

``make respin-coverage`` on the same commit passed lock, design, bench (16
items), coverage and mutants in 9 minutes with two jobs: 100% of 1,212 lines
and 534 branches, 26 of 30 mutants over all modules (one more proved
equivalent) and 16 of 20 in control, with the same eight survivors as the
base.

On commit ``a7ee943``, with the patches written again on the bench of design
review R18 and R19, ``make respin-bench`` passed 12 of 12 runs. On commit
``ea03e15``, with the bench patch written again on the cases of R17 and R20
(line numbers only), it passed design and bench (16 of 16 items), and the
three cases gave the base's results in run ``review``. Coverage and
mutants were not run again on the respin copy.

No stimulus reaches the hold of a Cb or Cr above-row read behind a pending
even quad in the base, because the luma above-row hazard keeps every
CTU-top read of the model out of that window. Case ``above_merge`` checks
the hold on the patched copy alone, where run ``review`` fails at that case
without it (the 4x4 LM_T block at (4,0) of the second region reads x = 5
of the old word). A mutant of the hold drawn on the base would therefore
survive.

Respin sign-off
---------------

``make signoff`` goes on after the base's own checks with
``make signoff-respin``:

* ``make respin-synth`` synthesizes the patched copy with the base's
  settings in the flow variant ``respin_rtl``. Its netlist is the respin's
  ``files.synth``, against which the equivalence check compares.
* ``make respin`` runs on the base's ``6_final.odb``.
* ``signoff run signoff/cclm_sync_respin.toml`` runs as it stands. Its
  ``held_flop`` names the ``hclk`` spare that holds ``EVENTS[1]`` of a host
  write, and the respin takes that spare for ``held_clear_n``, so the
  respin and its sign-off read one name. make stops before the sign-off if
  the respin's log names another spare for ``held_clear_n``.
* The XOR self-test runs on the base's GDS, then the XOR below V1.

Each of the last three runs whatever the one before gave, and the base's
checks run whatever the respin gives. The verdicts of both revisions and the
XOR's last line are printed at the end.

The respin's configuration has the base's limits and checks, with the
patched copy as its design, a ``[frozen]`` table against the base's
``6_final.odb`` and a second SDC in both modes. That SDC
(``eco/respin_crossings.sdc``) finds the flag flop of change (b) by the net
``flag_next`` on its D pin. Its paths from ``hclk`` are bounded by one
``clk`` period without a hold check, in both modes, as the base bounds the
core registers that take the held request.

Held flop
~~~~~~~~~

The dry run takes each spare as the nearest free one of its kind to the
logic that it joins. The ``hclk`` flop of change (b) is named in the
respin's crossing entry, so it takes the spare that ``held_flop`` names
instead. Its gate in the change file carries the variable's name, and make
passes the configuration's ``[vars]`` to the dry run and the respin. The
dry run fails when the named spare is missing, already used, of another
kind or not clocked from ``hclk``, and its error names the nearest free
spare. That spare follows the placement of ``u_cdc``. It was
``spare_02_00_flop`` on run 012's database, ``spare_04_00_flop`` on run
013's, and ``spare_03_00_flop`` on the bases of runs 020, 025, 028 and 031,
so a base placed anew can need another name.

We ran ``make respin-dry-run`` on the placed database of run 032
(``3_place.odb``, built from commit ``67a1b33``, whose flow is that of
``a0fc0db``) with the configuration's name and with bad ones. Each bad one
ends in ``RESPIN DRY RUN FAIL: 3 errors`` with exit 1, since the two gates
that read the flop are left without a spare as well.

.. list-table::
   :header-rows: 1

   * - ``held_flop``
     - dry run
   * - ``spare_03_00_flop``
     - pass, the nearest free spare, 8.3 um from its logic
   * - ``spare_99_00_flop``
     - fail, not in the database
   * - ``spare_03_01_flop``
     - fail, clocked from ``clk``, not ``hclk``
   * - ``spare_03_00_nand2``
     - fail, no spare for a flop
   * - not set
     - fail, the respin's configuration sets no ``held_flop``
   * - ``spare_03_00_flop``, on a copy of the database with that flop's D
       moved off its tie net
     - fail, already used (the nearest free spare is then
       ``spare_04_00_flop``, 10.9 um)

A respin log that names ``spare_02_00_flop`` for ``held_clear_n`` stops
``make respin-signoff-command`` before the sign-off (``respin: held_clear_n
took spare_02_00_flop, but signoff/cclm_sync_respin.toml names held_flop
'spare_03_00_flop'``), and so does a missing log.

On run 032's final database the dry run took ``spare_03_00_flop`` again,
the nearest free ``hclk`` flop at 8.3 um. ``make respin RESPIN_CORES=4`` of
commit ``ebb5db1`` on that database took 25 minutes: 17 spares and 36 pins
for change (b), 4 pins for change (a), 47 nets touched, routing rounds with
20, 1 and 0 predicted M1 shapes, 17 line ends lengthened, and ``RESPIN CHECK
PASS`` (154,442 instances, none added, removed, resized or moved). Its log
names the configuration's spare for ``held_clear_n``. ``signoff run
signoff/cclm_sync_respin.toml --only crossings`` on its result then passed
without ``-D`` (6 of 6 items, ``spare_03_00_flop`` to ``spare_03_01_flop``
taken as qualified), and with ``-D held_flop=spare_02_00_flop``, the former
default, it failed with that crossing unlisted and the name matching no
crossing. ``make xor-below-v1`` on the two GDS files passed (20 layers,
77 s on two threads). The respin's other checks were not run on it.

Before a routed respin exists we checked what the respin's synthesized
netlist allows. ``make respin-synth`` took 4 minutes 20 s on two cores at
commit ``dd94074``, and ``held_order_clear`` and ``order_error`` are among
its registers. We wrote that netlist to a database with OpenROAD and ran
``signoff`` on copies of the respin's configuration of commits ``8ad5a56``
to ``f2d2ce3`` that point at it. The frozen check ran on the ``gcd`` respin
of the next section instead, through a configuration of ours for ``gcd``
that is kept out of the repository:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only crossings``, ``held_flop`` set to
       ``u_cdc/held_order_clear*``
     - pass, 8 of 8 items, 72 crossings. ``held_order_clear`` to
       ``order_error`` is taken as qualified
   * - the same with that name left out
     - fail: the crossing is unlisted in both modes, and the name in its
       place matches no crossing
   * - ``--only structure``
     - every ``[[allow]]`` name matches a finding. Only the scan ports,
       which the layout stitches, are unlisted
   * - ``--early``, the flag flop's D net renamed ``flag_next``
     - exceptions pass (22, each with its reason and a path), constrained
       19 of 19, sdc 21 of 21
   * - ``make respin-bench`` at commit ``191841f``
     - design 14 of 14, bench 16 of 16
   * - ``--only frozen`` on ``gcd`` with the respin's ``keep`` list and
       ``layers = ["M1"]``
     - fail at ``layer/M1``: 5 changes, each a ``VIA12`` new or gone, on
       the changed net ``_124_`` and on four nets that the change does not
       touch. ``layers = ["M2"]`` lists the same vias and a ``VIA23`` of
       ``_128_``
   * - the same without ``layers``
     - pass, 7 of 7 items, ``nets_rerouted=7``

Run 031 (``make signoff`` of ``a0fc0db``) ran all of these on the full
design: the respin took 17 spares for change (b) and 4 pins for change (a);
``[frozen]`` passed with 0 changes; equivalence proved 273 of 273 outputs
and 12,745 of 12,745 register next states equal to the patched RTL's
netlist (``rtl`` passed too); crossings passed with ``held_flop`` set to
``spare_03_00_flop``; gate-level simulation, timing in both modes at SS, TT
and FF, power, IR drop, routing, DRC, LVS and the lock passed. The only
failed item was ``record``, since ``runs/signoff.csv`` had no respin row
before its first ``--record`` run (``runs/031-eighth-signoff.rst``).

Run 030 had missed three of them, each fixed at its cause in ``a0fc0db``:
``hwdata[1]``, unread in the base, met a spare gate with no buffer or
inverter (electrical) and with 2.4 ps too little hold at FF, so it now
enters through a spare inverter cell and a second inverting gate; the flag
flop's crossing bound was given to ``func`` only, which left a hold check of
-117.7 ps on it in ``shift``, so the respin's configuration now gives
``eco/respin_crossings.sdc`` to both modes; and one corner-spacing marker
that the respin's line-end pass missed, which ``c4d311f``'s line-end finder
takes.

The frozen check counts a V1 via as a shape of M1 and of M2, so with
``layers = ["M1"]`` it would fail on the new V1 that every spare output of
change (b) needs. The respin's configuration therefore freezes no layer,
and M1 is held by the XOR below V1 alone, which judges the M1 of each
landing pad rather than the via.

``signoff/pending`` has no rows for ``cclm_sync_respin``, so every miss of
the respin reads as a failure.

XOR below V1
------------

The respin may change only V1 and the layers above it. ``make xor-below-v1``
runs ``scripts/xor_below_v1.py`` on the base's ``6_final.gds`` and the
respin's (``BASE_GDS`` and ``RESPIN_GDS``). Both files must have the same
single top cell, and every GDS layer below V1 is compared flat from it. The
layers left out are those that the platform's KLayout technology connects
from V1 upwards (V1, M2, V2 and so on to V9), with every purpose of their
GDS layer numbers. Everything else is compared, pin shapes and texts
included. Every layer that all cells of the four standard-cell libraries
draw below V1 (well, fin, gate, GCut, both selects, LIG, M1 and its pins,
the cell boundary) must be in one of the files at least, so a stream without
its cells or a wrong layer map cannot pass. The script fails on any shape in
the XOR, on such a missing layer, on a missing or unreadable file and on
different top cells. Its report (``build/respin/xor_below_v1.rpt``) lists
the shapes of each layer in both files and the XOR count.

The comparison runs in KLayout's deep mode, which keeps the cell hierarchy.
On a copy of the ``gcd`` example's GDS placed 100 times in one top cell
(388,000 instances, 69,400 of them library cells with fill and taps, about
the size of the design) the script of commit ``91a2b6a`` took 47 s and
290 MB on two threads, against 120 s and 496 MB when flattened.

``make xor-below-v1-selftest`` writes copies of a given GDS
(``XOR_SELFTEST_GDS``, the base's by default) and runs the script on each
against the original. It fails unless every copy gives the expected result
and, for a failure, names the expected cause:

.. list-table::
   :header-rows: 1

   * - copy
     - expected
   * - byte copy
     - pass
   * - read and written again by KLayout
     - pass
   * - the logic cell nearest the centre moved by one site (0.054 um)
     - fail, a layer differs
   * - an M1 rectangle of 0.018 x 0.144 um added where no M1 lies within
       0.018 um
     - fail, M1 differs in one shape
   * - top cell renamed
     - fail, top cells differ
   * - fin layer cleared, compared with itself
     - fail, layer absent from both files
   * - no respin file
     - fail, no file

On commit ``91a2b6a`` the self-test gave all seven results on the
``gcd`` example's GDS (the flow's own design, built with ``NUM_CORES=2``)
and on its 100-fold copy (247 s in all). A copy of the script with the
polygon XOR taken out made the self-test fail at the added rectangle, while
the moved cell still failed through its pin texts.

We also ran ``make respin`` on that ``gcd`` build, with a change file of our
own kept out of the repository that moves input ``B`` of ``_293_`` from
``_124_`` to ``_128_``, a one-pin change like the one in the record of run
016. Detailed routing took 63 s on two threads and cleared 5 violations in
four iterations. The respin check passed (694 instances, none added, moved
or resized, no unrouted net), and the XOR of the two final GDS failed:
M1 differs in 7 shapes, 6,270 in the base against 6,269 in the respin. Each
is about 200 nm2 (18 nm wide, 11 nm long), the part of a V1 landing pad
(``VIA_VIA12``) that lies outside the cell's own M1. The two DEF files
differ in these V1 vias:

* ``_124_`` lost two. One sat where ``_128_`` now has its own, which leaves
  M1 as it was, and the pad of the other gives one XOR shape.
* The router moved five V1 on four nets that the change does not touch. The
  pads of those on ``_005_`` and ``_009_`` lie inside the pins' M1 before
  and after. The old and new pads of the three on the clock nets
  ``clknet_0_clk`` and ``clknet_2_1__leaf_clk`` give the other six shapes.

The router keeps a V1 pad inside the pin's M1 when it is told to
(``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` at M1), but only on
nets of the default rule. With that setting alone the same respin still
changed M1 in 4 places, the pads of clock V1 (``clknet_0_clk``) at the
stubs of two ``BUFx2`` inputs, 0.011 um past the pin, in the base and moved
in the respin. With the clock nets also routed at the default rule, the
base and respin of ``gcd`` gave an empty XOR (``XOR BELOW V1 PASS``, 17
layers) on commit ``497b2bd``'s flow settings, although the router again
cleared a violation near the change. The flow of ``cclm_sync`` takes both
settings from that commit on (run 020 is the first to route with them). They
do not keep the pads inside, though: the router centres a V1 on an M2 track,
which on many of the library's pins crosses at the end of an 18 nm stub, so
that 0.018 x 0.011 um of the pad lies outside the cell's M1. In run 020's
base 19% of the ``VIA12`` pads do (35,975 of 189,465, counted with a script
that was not kept), and 222 of 1,177 on ``gcd`` (``scripts/v1_pads.py``, a
measurement). The respin of run 024,
whose routing covered the whole block again, changed M1 in 6,165 shapes,
those pads at moved V1, and the XOR failed (``runs/024-respin-on-run020.rst``).
Since commit ``52873f4`` the respin routes only the nets that it touches and
holds every other net as special wiring with its shapes unchanged, so that
no V1 of an untouched net can move; a touched net's V1 that lands at such a
pin still changes M1, and the XOR shows it.

Before the XOR, the respin's routing steers its own V1. After each round,
``scripts/v1_guard.py`` rebuilds the base's M1 from its GDS and DEF (and
fails if the rebuild differs from the GDS), puts in the touched nets' V1
pads from the routed DEF in place of their base pads, and predicts the M1
difference. A new V1 whose pad reaches past the base's M1 is blocked for the
next round; a base V1 whose outside pad would be lost is kept as a stub (the
via and an M2 patch of the layer's minimum area, blocked while routing and
put back on its pin's net by ``flow/respin_apply_wires.py``). The guard
steers; the XOR stays the check. On the ``gcd`` example built with the
flow's settings (net ``_069_`` unrouted and routed again with every other
net held, two threads) it passed the unchanged route (0 shapes), and it
reported the base pad at (6.741, 5.625) gone when a test blockage had moved
the V1 to (6.723, 5.553), and a V1 moved by hand to (6.741, 5.589), whose
pad reaches past the stub; with the moved V1 blocked, the route returned to
the base's access point and the guard passed. The scripts of that test are
not kept. On run 025's base the rounds predicted 19, 6 and 1 changed M1
shapes (run 027).

The router in the held-net session does not judge corner spacing between
its own line ends and a held net's, and run 027's sign-off routing check
found 19 such markers. After the last round, ``flow/respin_drc.tcl`` runs
the router's own checker with every net as regular wiring around the
touched nets; on run 027's result it found the same 19 markers.
``scripts/line_ends.py`` then lengthens each touched line end of a marker
past the other net's corner, and the checker runs again (up to three
passes): on run 027's routed DEF the markers fell to 1 and then 0
(``runs/029-respin-checker-trials.rst``). The same script cuts back a
lengthened end that the next pass finds nearer than the end-of-line rule's
end-to-end spacing to another net's end on its track, and makes a router
piece at a line end that the checker marks below the minimum width into
one rectangle with the net's own metal; a kept base V1's M2 patch slides
along its track where, centred, it would end too near another net
(``flow/respin_apply_wires.py``). The checker steers; the sign-off's
routing check of the respin judges: in run 046 it passed both respin
configurations while the checker's last pass still listed two markers at
``u_chroma/_0208_`` on M3 (a 15 nm router piece and an end-of-line
keep-out), which the rule on branch ``respin-min-width`` mends (0 markers
on the same base in a trial). Blockages at the
markers before a new round (``RESPIN_DRC_BLOCK=1``) did not converge in
trials, since they closed pin access in change (b)'s spare group, and
blockages in front of every held line end near the touched nets held the
router's first round on keep-outs against the blockages themselves (run
045).

``make signoff`` runs the self-test on the base's GDS and then the XOR
after the respin's sign-off run. Neither has yet run inside ``make
signoff`` on a base that passes. By hand, ``make xor-below-v1`` on run 025's
base GDS and run 027's respin GDS passed on all 20 layers below V1
(``runs/027-respin-held-nets.rst``); run 024's rerouted respin failed it on
6,165 M1 shapes.

Not covered
-----------

* Gate-level simulation has not run on the respin copy, and the younger-slot
  free of the protocol models has no directed case there.
  Design review R13 adds one: with the free moved to ``reads_done``, the
  case ``trailing`` must free the slot only after the trailing pass-through
  block's grant and once the held luma is in, and that block's beats must
  reach the chroma stores at their own region's column and quadrant while
  the bottom-left region takes the slot (the LM block of the top-right
  region reads that block's right column, and the LM_T block of the
  bottom-left region its bottom row). The slowed ``rec_cdata`` pass makes
  the bottom-left region take the slot before the block issues. On the base
  the slot cannot be reused under those beats. A copy of the base with
  change (a) applied and the base-only check on slot reuse turned off
  passes the case, and fails it when the merge point takes column and
  quadrant from the slot header. The patched copy runs the case in
  ``review`` without an error of its own.
* Gate-level simulation ran once, in a preview ``signoff`` run on run 010's
  globally routed database: every bench run passed on the synthesized and
  the routed netlist, from three random starts and from all ones. The
  four-state run (``scripts/four_state.sh``, in CI) holds every control
  output known after each reset.
* ``scripts/scan_shift.sh`` writes the placed netlist, traces the eight chains
  (length, inversion, clock, no chain ending on a synchronizer's first stage)
  and shifts 64 random bits and their complement through every chain in
  Icarus, without timing. It passed on the placed databases of runs 006 and
  007 (41 flops in chain 0, 1,798 or 1,799 in each other chain). It failed as it should on a copy of the netlist
  with one scan input cut (chain 5: 899 flops against 1,799, all 128 bits
  unknown) and on one with a scan enable tied low (chain 4: 66 of 128 bits
  wrong). Since run 010 the spare flops are in the chains. On run 010's globally
  routed netlist all eight chains (49 flops in chain 0, 1,819 to 1,825 in the
  others) shifted 128 bits each without a mismatch.
* ``scripts/spare_cells.tcl`` counts the spare gates and flops against the
  placed cells, measures the farthest point of the core from a group's
  centre on a 1 um grid, memories included, and writes the spare-cell map.
  It failed as it should on a copy of run 008's placed database with the 16
  groups of columns 4 to 7 and rows 3 to 6 removed (farthest point 29.0 um
  at (71.2, 68.2)).
* ``flow/respin_check.tcl`` (``make respin-check``) compares the respin's
  database with the base: every instance's master, location and
  orientation, and the count, and for a routed result every net of two or
  more pins has wires. It passed on run 012's database reconnected up to
  detailed routing and on the routed ``gcd`` example, and failed as it
  should on copies of that result with one cell moved, one mirrored, one
  resized, one added, one filler removed and one wire destroyed (record of
  run 016). The gate limit of each change is the dry run's, which failed on
  a copy of the change file with 31 gates in change (b).
* The offer sweep of run ``ahb`` finds the serve cycle of its ``STATUS``
  read from the slot-valid bits, so it rests on a slot showing in
  ``STATUS`` from the cycle after its first luma block is taken. The
  interface gives that order for a free (a read in the cycle of the free
  returns the state before it) but not for an allocation. A design that
  showed both the slot and ``held_unstarted`` a cycle late would pass the
  sweep.
* Design review R19 is covered in part. Run ``ahb`` serves a ``STATUS``
  read in the first cycle of a descriptor held unstarted and in the cycle
  after it (since commit ``d4a04d1``), and the respin's run ``respin``
  sweeps a one-cycle set against a write of 1 to ``EVENTS[1]`` and checks
  that the set wins where they meet (since commit ``b8986d9``). No case
  serves a write of 1 to ``EVENTS[1]`` in the first cycle of a held
  descriptor with the bit at 1, so the one-cycle drop of the flag and of
  ``irq`` is read from the RTL and the respin patch alone.
* Design review R18 is covered by run ``resets`` since commit ``d4a04d1``,
  with three gaps. The fabric side sees the core leave reset through a
  two-stage synchronizer and first sends the held ``CONFIG`` again, so the
  first ``STATUS`` read that the core serves after its reset completes 37
  cycles after cycle R in that run. The base bench therefore cannot see
  ``held_unstarted`` in R+1, and only the patched copy's run ``resets``
  checks it, through ``EVENTS[1]``, which the region offered from R-1 must
  leave clear. The region cut by the reset is continued on the descriptor
  port alone, because the interface gives no outcome for luma blocks of a
  region that never started. In the patched copy the ``EVENTS`` read of
  that case falls while the set is still active, so the bench masks bit 1
  there and checks the set through ``irq`` alone.
* Case ``start_together`` shows that the 256 cycles a region that the
  integration notes promise an engine offering both together hold only where
  the port has room at the offer. At 4 lanes the queue was full at 11 of 16
  region starts of case ``workload``. Such an engine also holds its first
  luma block until the descriptors before it have transferred, which is luma
  waiting on the descriptor port, and the chroma rate fell from 513.71 to
  522.43 cycles a region. The integration notes state that cost since
  commit ``4c8d101``. The case was not run at 8 lanes, where the chroma and
  so the queue move twice as fast.
* Case ``luma_behind_descriptor`` holds the forbidden tie for 1,000 cycles,
  so "stops for good" is shown for that bound only.
* The port-room descriptor ready has been through global routing only
  (run 019).
* A ``CONFIG`` word has one bit, so "the old or the whole new word" after a cut
  handshake is met trivially.
* The bench does not check the cycle figures that the specification gives
  for the luma steps, the free, ``reads_done`` and the register handshake,
  and it bounds a data phase at 200 ``hclk`` cycles only. Every run starts
  its regions at tag 0, also after a core reset, and no case holds a region
  that lies partly outside the picture.

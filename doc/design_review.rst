Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Each row gives the failing case,
its severity, the fix now in the specification and the test or run that
covers it. R10 and R11 came up while the plan was turned into the
specification and were handled the same way. R12 to R15 came from a second review of the plan, against the design as
built, and each row says whether the case still held there. R16 came from the
place-and-route runs after the RTL freeze and changes the descriptor port.
R17 to R20 came from a review of that change, made from the requirements,
the interface document and the change alone, and each case was confirmed
against the RTL. They changed the interface text and left the RTL as it
was. The fix proposed in R17 was taken later, once a layout showed the tag
path failing, and the rows of R16 to R20 say what it changed. R21 to
R27 came from a review of the planned ``clk`` tree, which changed the clock
architecture after release 1.1, made from the requirements, the
specification's clock and test sections and the flow scripts alone, with
the cases worked on the clock-tree, global-routing and routed databases of
run 037's trial 4. The 1.2 GHz grade of release 2.0 changed neither the RTL
nor the pipeline, so it had no review of its own. Its one change to the
clock plan, 128 taps instead of 64, is given in R23 and R26. Release 2.0
also carries two RTL mends, the column-store choice at slot allocation and
the hold of a model read of a Cb or Cr above-row word behind its pending
even quad. Neither adds a pipeline stage or moves a figure of the plan, and
they had no review of their own; the bench cases ``ctu_change``,
``above_merge`` and ``above_copy`` test them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 8x8 planar block P at (0,0) then 8x8 LM block Q at (8,0). Q's left
       neighbors are P's column 7, but P's quads reached the chroma stores only
       at the east output, 16 or more cycles after Q read them, so Q used the
       previous CTU's column. The same with a CCLM predecessor held by
       ``dbf_chroma_ready`` low.
     - high
     - Chroma stores and the Cb and Cr above-row memories are written at the
       merge point in descriptor order, ahead of the east queue. The chroma
       terms of a block wait until every earlier block's edge quads have
       passed that point.
     - bench run ``review`` (CCLM after a pass-through block and after a CCLM
       block, with and without east backpressure)
   * - R2
     - Sixteen 8x8 LM blocks in z-order, eight taking their left neighbors from
       the block just before. In raster quad order the last quad holds row 6,
       so each of the eight stalled 7 to 9 cycles and the region took 312 to
       328 cycles against 269.
     - high
     - Quads travel bottom quad row first, then the right quad column, then
       the rest in raster order, on ``rec_cdata`` and ``dbf_chroma``. Luma-only
       model terms are computed at grant. The stall of dependent 4x4 blocks
       is stated and measured.
     - bench runs ``workload`` (rates against 269) and ``dep4x4`` (rate printed)
   * - R3
     - A figure taken from descriptor acceptance read about 82 cycles in the
       workload (a 16x16 block holds the lanes for 64 cycles). An 8x8 LM block
       reads all four luma neighbors from one region bank, and a 32-wide LM_T
       block at a CTU top reads four words of one above-row memory, which left
       no margin to 24.
     - high
     - Latency is measured in a run of its own with no other chroma block in
       flight. The chain budgets four serial reads from one memory or bank,
       because no fixed spreading of words over a pair bounds an LM_T block
       with partial above-right availability to two reads per macro (a search
       over all block shapes and positions found four).
     - bench run ``latency`` (``FIGURE cclm_latency_cycles``, limit 24), with the
       LM, LM_T and LM_L positions above
   * - R4
     - With 64x64 CTUs every region followed the TL rules, so nothing wrote the
       luma above-row memories or the right column store, and from the second
       CTU row every top-row and left-edge CCLM block read stale data.
     - high
     - A slot keeps the ``DS1`` bottom row of BL, BR and 64x64-CTU regions and
       copies it to the above-row memories at free. TL and TR write the
       in-CTU row store. Three column stores rotate by column of regions.
       CTUs of 32x32 are not supported.
     - bench runs ``ctu64`` and ``edges`` (two CTU rows), region-protocol models
   * - R5
     - An 8x8 luma unit at (8,0) sends (12,0) before (8,0). Block (12,0) needs
       luma column 11, which has not arrived, so its quad is wrong while its
       grain still counts four blocks.
     - medium
     - The interface requires z-order or raster order within a coding unit.
       An intake assertion checks that a block's left neighbor arrived first.
     - bench run ``review`` (both orders); the assertion seen to fire on a
       wrong order
   * - R6
     - Regions N-1 and N hold both slots, N+1's first luma block waits, and
       N+1's descriptor arrives. A "not started" taken from the scoreboard
       would flag nearly every region; taken at the queue head or after the
       skid buffer it misses or falsely flags other orders.
     - medium
     - A region counts as started when its first luma block is offered. A
       started bit per tag at the port, with a same-cycle bypass, holds an
       early descriptor and shows ``held_unstarted``. The respin adds only the
       sticky flag, its clear, the OR into the interrupt and the read path.
       Since R16 the bypass feeds only ``held_unstarted``.
     - bench run ``review`` (descriptor before its luma, in the same cycle,
       while both slots are full)
   * - R7
     - ``rst_n`` falls just after an edge. A registered ready stays high to the
       next edge, so the engine counts a block as accepted that the reset
       drops. An ``hresetn`` during a configuration handshake could clear the
       held data and deliver a mix of bits.
     - medium
     - Every ``rec_`` ready and ``dbf_`` valid is gated by the asynchronously
       asserted output of ``reset_sync``. Held configuration data has no
       reset, so a cut handshake delivers the old word or the whole new one.
     - bench run ``resets`` (each reset alone in mid-traffic, a transfer offered
       in the reset cycle, an access in the first cycle after each reset)
   * - R8
     - Sizing ``LANES`` from the first synthesis misses taps, hold buffers, the
       tree and spares (about 20%) and pushed it to 12, where the ports still
       carried one quad pair a beat; at 4 lanes an unscaled luma limit failed.
     - medium
     - ``LANES`` is chosen from the placed count. The chroma ports carry
       ``LANES``/4 quads a beat, and the limits scale the chroma rate by
       ``LANES``/8 and the luma rate by the lesser of ``LANES`` and 8.
     - bench ``FIGURE lanes`` and the two rate goals; cell counts at 4 and 8
       lanes in runs 004 and 006
   * - R9
     - Macros back to back in the north band left their interiors 21 to 22 um
       from a spare group, and a 14 um grid gave about 1.1% spares.
     - medium
     - No two macros stand back to back, and spare groups sit on a grid of
       about 11 um, so every point of the core is within 20 um and spares
       make about 2% of placed instances.
     - the spare-cell script (own check ``own-spare-cells`` in ``make
       signoff``): run 031's final database, 1,260 spares in 180 groups,
       1.94% of 64,843 placed instances, farthest point 16.1 um
   * - R10
     - In a tile one or two CTUs wide, the region below a bottom region can
       be granted while that bottom region still holds its slot, before its
       ``DS1`` row is copied to the above-row memories, and would read the
       previous CTU row's samples.
     - medium
     - A read of the above-row memories waits while the other slot holds a
       region whose copy is pending and whose columns hold a selected
       position.
     - bench run ``ctu64`` (tiles one and two CTUs wide, with and without
       east backpressure)
   * - R11
     - The plan copied the TL and TR bottom rows into the in-CTU row store at
       free. A BL block at the right edge reads TR's bottom row as its
       above-right neighbor while TR may still hold its slot.
     - medium
     - TL and TR write their bottom ``DS`` row into the in-CTU row store as they
       are downsampled. Slot order makes that safe: the previous CTU's BL
       (last reader of TL's entries) and BR (of TR's) have been freed by
       then.
     - bench runs ``workload`` and ``review`` (BL blocks with above-right
       available)
   * - R12
     - Two 8x4 LM_T blocks at (0,4) of their regions. One sits in an 8x8
       quarter that was halved, so the samples above right at (8..11, 3) come
       later and VVC selects x = 1, 3, 5, 7. The other sits in a halved 16x4
       row, the samples are decoded and VVC selects x = 1, 4, 7, 10. The plan
       named no availability fields, so both would get one answer. A slice
       starting inside a tile also hides the row above, which the tile flags
       cannot show.
     - high
     - Already handled. The descriptor carries ``avail_t``, ``avail_l``,
       ``avail_tr`` and ``avail_bl`` (four samples a unit), set upstream from
       decoding order and slice and tile limits, and the model unit and the
       reference model use them as given. The specification now states this
       and the slice case (``avail_t`` = 0 on a CTU top row off the tile top).
     - bench run ``review`` (case ``availability``: both LM_T blocks, and LM,
       LM_T blocks at a slice start); unit tests of the selected positions
       and of the generator's availability. A model unit that ignores
       ``avail_tr`` or ``avail_t`` fails the case.
   * - R13
     - A region's last CCLM block is followed by a pass-through block with
       ``last`` set whose luma is not all in. Respin change (a) would free the
       slot once the CCLM block has read its last quad, so the pass-through
       block would find no slot and hang the chroma stream. Its quads also
       need the region's column and quadrant at the merge point, after the
       next region's header may have replaced them in the slot.
     - high (respin)
     - Already handled in the base. The respin's RTL and bench are patches,
       applied to a copy.
       ``reads_done`` waits for the grant of the region's last block of any
       mode, and every granted block carries its slot, tag, column, quadrant
       and CTU-bottom flag to the merge point, which never reads the slot
       header. The specification states both rules. RTL assertions check in
       every run that a slot takes no grant, model read or lane read after
       its event.
     - bench run ``review`` (case ``trailing``: ``STATUS`` shows no
       ``reads_done`` while the last descriptor is held, then ``reads_done``
       with the slot held until the luma is in; then the case again with
       ``rec_cdata`` slowed). The check and the assertions fail on a copy
       whose event ignores the last grant. A copy of the base with change (a)
       applied passes the case, and fails it when the merge point takes
       column and quadrant from the slot. The patched copy's run ``respin``
       frees the slot with its last LM quad and two pass-through blocks held
       at east.
   * - R14
     - ``hresetn`` is released after an ``hclk`` edge, and a manager on the
       same reset starts a ``CONFIG`` write in its first cycle. The address
       phase completes at the second edge on the fabric's ``hready``, while
       ``reset_sync`` still holds ``cclm_regs`` in reset, so nothing captured
       it. ``hreadyout`` was high and the write ended with OKAY and was lost.
       The bench tied ``hready`` to ``hreadyout`` and checked only the fourth
       read after the reset.
     - medium
     - Fixed. An address phase that completes while ``hrst`` is high is kept
       in flops without reset (``HTRANS`` is IDLE in reset) and started at the
       first edge after ``hrst`` falls, with ``hreadyout`` low until then.
       ``hreadyout`` stays high while ``hresetn`` is asserted and until the
       second edge after its release.
     - bench run ``resets`` (``hready`` from a fabric model, a write, a read,
       a core read and a reserved write as the first access after four AHB
       resets; failed before the fix), ``scripts/four_state.sh``
   * - R15
     - 64x64 CTUs in a tile one CTU wide. Region c is freed as a 32x32 LM
       block of region c+1, directly below, is granted. The block reads words
       2 and 6 of c's bottom row in the cycles in which the copy into the
       luma above-row memories is still writing them, finds c no longer in a
       slot, and would read the row above c.
     - high
     - Already handled by the rule of R10, so the design is unchanged. A read
       of an above-row word waits while the other slot holds an older region
       over the word's columns, and after the free while that region's copy
       is pending and has not yet written the word. The copy's own source,
       the slot's flop row, is rewritten only by the next region in the slot,
       whose first bottom-row block comes at least sixteen blocks into its
       luma, and an RTL assertion checks that no pair is overwritten before
       it is copied.
     - bench run ``review`` (case ``copy_window``: 16 regions, the last luma
       block of each held and released at 15 offsets from 14 cycles before to
       14 after the last east beat of the region above). The case fails on a
       copy without the pending-copy term, and the assertion fires in run
       ``ctu64`` on a copy whose bottom-row copy starts 400 cycles late.
   * - R16
     - Region R's descriptor is offered in the cycle R's first luma block is
       offered. The descriptor ready took ``rec_luma_valid``,
       ``rec_luma_first`` and ``rec_luma_tag`` of that cycle through the
       started-bit bypass, a path from port to port with 360 ps outside at
       each end of a 909 ps cycle. It missed setup at SS in runs 003, 004,
       006 to 008 and 010 to 012, last by 14.6 ps in run 012's global route
       through six SLVT gates, after two local fixes.
     - high
     - Fixed. ``rec_cdesc_ready`` came from the started bit of the offered
       tag, so the descriptor was accepted one cycle after the first luma
       offer. ``held_unstarted`` kept the same-cycle term, so that
       descriptor was still not early, which respin change (b) relies on.
       Since R17's fix the ready takes neither ``rec_luma`` nor the tag, and
       the descriptor is accepted in the cycle of its first luma offer.
     - ``scripts/prove_ready_change.sh`` as of commit ``d5e92a8`` (both
       tasks proven, and failed on copies without the same-cycle status term
       and without the port-room term); bench run ``review`` (descriptor with the first luma block,
       accepted in the next cycle) and the ready check in every run; the
       patched copy's run ``respin`` (that descriptor leaves ``EVENTS[1]``
       clear, one offered a cycle earlier sets it); in place and route the
       base and the respin meet setup in run 031 (+7.4 ps at SS, every
       path)
   * - R17
     - Region 5 (tag 1) has sent its last descriptor, and the engine idles
       with valid low and tag 1 left on ``rec_cdesc_tag``. Region 5's slot is
       freed, so the ready falls. An engine that waits for ready before it
       raises valid with region 6's first descriptor (tag 2) waits for ever,
       because the ready still follows tag 1. Region 6 is never freed, region
       8 never gets a slot, and region 9, the next with tag 1, never starts.
     - medium
     - The interface states that a source never waits for ready before it
       raises valid, and that a ready has meaning only while its valid is
       high. A ready from port room and reset alone, with a descriptor of a
       region not started held in the port register and ``held_unstarted``
       formed at the offer, was proposed and not taken. The path from the tag
       to the ready is two gates with about 162 ps between the budgets at SS,
       and taking a descriptor before its region starts changes what the port
       means. It can be taken up if layout shows the tag path failing.
       Taken at commit ``350309b``, after run 018 missed setup at SS by
       12.6 ps from ``rec_cdesc_tag[1]`` after the clock tree. The ready is the
       port register's room register with the reset gate. A descriptor of a
       region not started waits in the port register, with no room behind
       it, and ``held_unstarted`` follows the oldest descriptor not yet
       past the started check.
     - ``scripts/prove_ready_change.sh ad3f5b9`` (same queue entries,
       registers behind the port, ``held_unstarted`` and outputs as the
       frozen scoreboard on one descriptor stream); the bench's ready check
       in every run, which predicts the ready from the reset, the waiting
       descriptor and the descriptors in flight; bench run ``review``
       (descriptor before its luma taken at once and held inside, with the
       ready low until the first luma offer); bench run ``ahb`` (the one
       cycle in which ``held_unstarted`` drops between a waiting descriptor
       and the one behind it). Since commit ``304df2d``, case
       ``desc_after_ready`` of run ``review``: an engine that waits for ready
       and leaves a freed region's tag on the port at each region boundary
       must have every first descriptor taken two cycles after its release
       and every region freed, then again with gaps and backpressure, with
       the chroma checked against the reference model. On a copy with the
       scoreboard of ``2df3c7d`` the case stops at the first boundary. Run
       by CI's bench step (``signoff run signoff/cclm_sync.toml --only
       lock,design,bench,coverage,mutants``) on commit ``ea03e15``
   * - R18
     - ``rst_n`` rises before edge E1, and cycle R starts at the next edge.
       Region 0's first luma block and its descriptor are offered from cycle
       R-1, while the core is still in reset. The interface counted the
       region as started in R-1, so the ready would be high in R. The
       synchronous reset also clears the started bits at the edge that
       starts R, so the ready is low in R and the descriptor is accepted in
       R+1. A core reset in mid-traffic clears the started bits too, although
       the interface kept a region started until its slot was freed, and an
       engine that continues its region after the reset without a first block
       stalls the descriptor port. (Since R17's fix the ready is high in R
       and the descriptor is accepted in R.)
     - medium
     - The interface states that a region starts only when its first luma
       block is offered after the core has left reset, gives the outcome in
       R and R+1, and states that a core reset ends every region. Upstream
       then starts again at the start of a tile, and a region continued
       without a first block holds its descriptor with ``held_unstarted`` set
       (in the respin also ``EVENTS[1]`` and ``irq``). Since R17's fix both
       are accepted in R, the descriptor reaches the queue at the end of
       R+1, and a continued region's first descriptor waits inside the
       block with the ready low.
     - bench run ``resets`` since commit ``d4a04d1``, under R17's rule since
       the merge that brought it in. A region's first luma block and
       descriptor offered from cycle R-1, and a tile offered earlier in the
       reset, must have both taken in R, and the ready check counts a
       region as started only from an offer in R or later. A copy whose
       offers in reset set the started bits failed the check of
       ``d4a04d1``. After a reset in mid-traffic, the cut region's first
       descriptor offered without its first luma block must be taken and
       held inside, with the rest left at the port and ``held_unstarted``
       at 1, which a copy whose started bits survive the reset fails.
       ``held_unstarted`` in R+1 is checked only in the patched copy's run
       ``resets``, through ``EVENTS[1]`` (failed on a copy without the
       same-cycle term), because a ``STATUS`` read cannot reach the core
       that early (the first one served after the reset completes 37 cycles
       after R)
   * - R19
     - A descriptor of a region not started is first offered in cycle c.
       ``held_unstarted`` is a register and is 1 from c+1, while the
       interface set it in c, so a ``STATUS`` read served in c returns 0, not
       1. The respin sets ``order_error`` from that register, so a write of 1
       to ``EVENTS[1]`` served in the cycle after the last offer of a region
       not started still meets the set and the bit stays 1, where the
       interface gave 0. A write served in c with the bit at 1 clears it for
       one cycle before the set returns, so ``irq`` can fall for one ``hclk``
       cycle, where the interface said the bit stays 1. The ``EVENTS`` row did
       not say what sets ``order_error``.
     - low
     - The interface states that ``held_unstarted`` is a register, the
       ``EVENTS`` row says that ``order_error`` is set at the end of every
       core cycle in which ``held_unstarted`` is 1, and the table of requests
       that meet gives the ``STATUS`` read in c and both outcomes of a clear,
       with the drop of the bit and of ``irq``. The specification's respin
       change (b) says the same.
     - bench run ``ahb`` since commit ``d4a04d1``: a first offer swept over
       the serve cycle of a ``STATUS`` read with ``hclk`` locked, a first
       luma block marking that cycle. The read served in the offer cycle
       returns ``held_unstarted`` at 0 and the next one 1, which a copy with a
       combinational ``held_unstarted`` fails, and a descriptor offered with
       its region's first luma block leaves it at 0, which a copy without the
       same-cycle term fails. The clear served in the offer cycle with the
       bit at 1 is not covered (the respin's run ``respin`` serves a clear
       only where the set wins). R17's fix leaves ``held_unstarted`` in the
       same cycles, and the sweep passes under it unchanged
   * - R20
     - An engine offers each region's first luma block and first descriptor
       together and moves on only when both have transferred. Before R16 both
       transferred in cycle c and the next luma block came in c+1. Now the
       descriptor transfers in c+1 and the next luma block comes in c+2, so a
       region takes 257 cycles against 256. An engine that holds the first
       luma block until its descriptor has transferred stops for good, under
       the old interface and the new, and neither stated the rule.
     - low
     - The interface states that luma offers never wait on the descriptor
       port, and the integration notes tell the engine owners that
       same-cycle acceptance is gone. It would come back only with the ready
       proposed in R17, which was not taken. Since R17's fix was taken, the
       descriptor transfers with the first luma block again and the region
       takes 256 cycles. An engine that holds the first luma block until a
       later descriptor has transferred still stops, because the first one
       waits in the port register and the port takes nothing behind it.
     - bench run ``review``: case ``desc_with_luma`` (both transfer in one
       cycle), and since commit ``304df2d`` two cases of engines that tie
       the ports. In case ``start_together`` the engine offers both together
       and moves on only when both have transferred. Each descriptor must be
       taken in the offer cycle where the port has room, and the region's
       luma must take 256 cycles plus the cycles by which the descriptor
       came later. In case ``luma_behind_descriptor`` a first luma block
       waits for the region's second descriptor. The port must take nothing
       behind the waiting descriptor for 1,000 cycles while the region
       before ends and is freed, and must take the next one in the cycle
       after the block is let go. A copy with the scoreboard of ``2df3c7d``
       takes the descriptors offered with room a cycle late. Run by CI's
       bench step on commit ``ea03e15``. At 4 lanes the queue was full at
       11 of 16 region starts of case ``workload``, so the 256 cycles hold
       only where the port has room (Verification, Not covered)
   * - R21
     - The trunk's non-default rule reaches the held-net routing of the ECO
       and the respin: ``scripts/def_wiring.py hold`` stopped on
       ``+ NONDEFAULTRULE`` (net ``clk`` of the trial's DEF), so the
       respin could not run, and nothing found another net's wire closer
       to the trunk than the rule.
     - high
     - ``hold`` reads the rule and puts blockages, grown by the rule's extra
       spacing, around every held trunk shape, and the held session puts
       the rule back on the held nets. ``scripts/trunk_spacing.py`` runs
       after the ECO and after the respin and fails on any shape closer
       than the rule.
     - run 038 (the check fails on a database with the rule on unrouted
       neighbours, 996 shapes; the ECO's held routing keeps 92 nets at the
       rule with the blockages, 3 of 44 at minimum spacing without them);
       ``make signoff`` of run 041 (ECO and respin stages)
   * - R22
     - The specification put the memories 20 ps ahead of the flops. The
       45 ps edge and the coarse sizes leave them 24.6 to 36.6 ps ahead of
       their taps' flops at SS, and at FF ``u_above_cr_ram0`` clocks 5.5 ps
       before its launching flop ``above_pair[32]``, so its 50 ps input hold
       is met (+9.6 ps) only through a hold buffer.
     - medium
     - The specification states the advance as a floor, the figures as
       built, and that the memories' input hold is closed by hold repair as
       at any other endpoint.
     - run 037 (memory sizes and arrivals); sign-off ``slack`` hold items at
       FF on run 041, which time the memory inputs with their Liberty hold
   * - R23
     - Groups under 12 flops are never cut again, so 74 of 883 groups span
       more than 38 um (up to 84 um), and they give the slowest flop clock
       edges: 57.6 ps at TT on the routed trial
       (``chroma_row_clk[27]_copy_1``), 60 allowed.
     - medium
     - None in the release. Cutting them, and ruling out sizes by their
       edge, widened the spread from 33 to 43 to 46 ps at the tree stage
       (run 037, trials 5 to 7). The specification states the wide groups
       and the figure. Release 2.0 keeps the groups. Its 128 taps leave the
       flops' slowest edge at 55.9 ps at TT on the global-routing estimate,
       against 54.8 with 64 taps (run 041's placed database at 833 ps,
       commit ``5fd8963``), and ``make clock-skew`` now holds the flops to
       60 ps at TT as a class of their own.
     - sign-off ``clocks`` slew item at TT on run 041; the flop class of
       ``make clock-skew`` at TT in run 043 (47.1 ps) and run 046 (51.3 ps)
   * - R24
     - The specification said every trunk V1 lies inside a pin's M1. The
       router applies that only to default-rule nets: 97 of 364 trunk V1 on
       the routed trial reach past the pin.
     - low
     - The specification says so. No respin reroutes a trunk net, so those
       pads are the same in both revisions.
     - XOR below V1 on run 041's respin
   * - R25
     - Global routing still repaired 22 nets with 44 buffers after the
       enable repair: eight are the new links to the chain ports, which the
       second stitching made after the repair, and five are the scan
       enable's buffer nets that now reach the copies' SE pins.
     - low
     - The repair runs after the second stitching. The scan enable's nets
       stay with global routing's repair.
     - run 037 (trial 4) and the global-routing log of run 041
   * - R26
     - The plan sizes the trunk for delay only: the root's net reaches the
       level-1 inputs at 88 ps at SS, and the clock gates on tap
       ``clknet_clock_3_3`` see 80.4 ps at TT on the global-routing
       estimate (65.0 ps routed).
     - low (no limit broken), medium in release 2.0, whose target covers
       every class of clock pin
     - None in release 1.2. The sign-off's clock slew item counts the
       flops' clock pins, and buffer and clock gate inputs are held to
       Liberty's limits. Release 2.0 holds every class of clock pin to
       60 ps at TT, and run 041's routed database read 69.1 ps at a clock
       gate on tap ``clknet_clock_3_22`` (``make clock-skew`` of commit
       ``c970431``). Its taps carried 14 group drivers each, and those
       with the most DC clock gates, or 47 um wide, were the slowest. The
       last level of the plan is now eight-way, 128 taps of 6 or 7
       drivers, and the clock gates' slowest edge at TT fell from 81.7 to
       51.0 ps on the global-routing estimate (run 041's placed database at
       833 ps, commit ``5fd8963``).
     - sign-off ``clocks`` and ``electrical`` on run 041; the 60 ps bar of
       ``make clock-skew`` at TT, seen to fail on run 041's routed database
       (clock gates and copies, 29 pins over), for every class in runs 043
       and 046 (the gates 41.7 and 41.1 ps, every class under 60 ps)
   * - R27
     - Cases worked without a fault: a gate's groups spread over the block
       (``u_intake/g_slice[0].u_skid_gate``, 14 drivers from x = 2.4 to
       57.8 um; worst gating setup +36.6 ps, hold +78.6 ps), scan shift
       through the copies (every copy's SE on ``scan_en`` without
       inversion; 12,817 flops shifted on the tree-stage database), the
       respin's ``held_flop`` (``spare_03_00_flop`` on ``hclk``, still
       free), and port registers within -11.7/+16.6 ps of the mean at SS.
     - none
     - none
     - run 037's tree-stage database; own scan shift and sign-off on run 041


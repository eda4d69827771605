Specification of cclm_sync
==========================

``cclm_sync`` holds chroma blocks that use cross-component linear-model (CCLM)
prediction until their co-located luma is reconstructed, derives the linear
model, and predicts and reconstructs those blocks. One instance sits in each
decoder core of the SoC, between the intra reconstruction engines on the west
side and the deblocking filter on the east side. Luma blocks pass east
unchanged, and chroma blocks of other modes pass east in descriptor order.
The block handles VVC Main 10 intra slices with dual trees, 4:2:0 sampling and
10-bit samples.

Port fields and registers are tabulated in the interface document. This
document states the behavior behind them. Equations follow ITU-T H.266
(Versatile Video Coding), clause 8.4.5.2.13, "Specification of INTRA_LT_CCLM,
INTRA_L_CCLM and INTRA_T_CCLM intra prediction mode".

Coordinates and terms
---------------------

* A region is a 64x64 luma area, 32x32 in each chroma component. A CTU of
  128x128 luma holds four regions in z-order (TL, TR, BL, BR). A CTU of 64x64
  luma is one region. CTUs of 32x32 are not supported.
* A grain is an 8x8 luma area, so a region holds 8x8 grains. A grain is also
  a 4x4 area of downsampled luma and of each chroma component.
* A quad is a 2x2 group of downsampled luma or chroma samples. A region holds
  16x16 quads in each component. Samples in a quad are indexed ``2*row + column``.
* Region columns (``col``) count 64 luma samples from the left edge of the tile.
* Regions in flight are named by a 2-bit tag, which the upstream assigns as the
  region's sequence number modulo 4 on both the luma and the chroma stream.

Normal operation
----------------

Luma arrives as one 4x4 block of 10-bit samples a cycle. Each accepted block
is sent east through the intake's port register and a three-stage registered
pass-through, so that a block accepted in cycle t is on ``dbf_luma``, with
``dbf_luma_valid`` high, in cycle t+4 when the east side does not stall. It
is also downsampled into one quad that is written into the region memory of
its slot. The block holds two region slots. A grain is done once its four
blocks are written. A region's luma takes 256 cycles.

Chroma arrives as a descriptor for each block on ``rec_cdesc`` and as a stream
of beats on ``rec_cdata``. At ``LANES`` = 8 a beat carries one Cb quad and one
Cr quad of the same position. At ``LANES`` = 4 a beat carries one quad: for
each position the Cb beat, then the Cr beat. The luma quad is then read once,
on the Cb beat, and the Cb result is held so that the stores take Cb and Cr
together on the Cr beat. Descriptors are queued and granted in order. A
CCLM block is granted once every grain in its mask is done. The model unit then
reads four neighbor pairs, derives slope ``a``, shift ``k`` and offset ``b``
for Cb and for Cr, and the lanes predict each quad from the downsampled luma,
add the residual from ``rec_cdata`` and clip. Blocks of other modes carry their
reconstruction on ``rec_cdata`` and pass through. Both kinds meet at the merge
point in descriptor order, where the chroma neighbor stores are written, and
leave east on ``dbf_chroma``. A region's chroma takes 256 cycles at 8 lanes.
The slot of a region is freed after the last quad of its last block leaves the
east edge.

Interface orders
----------------

Luma blocks. Within a coding unit the 4x4 blocks arrive in z-order or in
raster order, and coding units arrive in decoding order. Every block's left
neighbor in the same rows (when inside the tile) therefore arrives before it.
Regions arrive in decoding order: z-order within a 128x128 CTU, CTUs in raster
order within the tile. The first block of a region has ``rec_luma_first`` set
and carries the region header. An intake assertion fails when a block arrives
before its left neighbor of the same region.

Chroma quads. The quads of each chroma block travel on ``rec_cdata`` and
``dbf_chroma`` in this order:

1. the bottom quad row, left to right;
2. the right quad column, bottom to top, without the quad already sent;
3. the remaining quads in raster order.

A 4x4 block (2x2 quads) therefore sends quad (0,1), (1,1), (1,0), (0,0). The
bottom row and the right column are the next blocks' neighbors, so they reach
the merge point first. Beats of consecutive blocks follow each other in the
stream with no filler beats, and on either port valid may be low between any
two beats. ``dbf_chroma_first`` marks the first beat of a block and
``dbf_chroma_last`` its last (at ``LANES`` = 4, the first Cb beat and the last Cr
beat).

Chroma blocks. Descriptors arrive in decoding order. A block lies inside its
region, is 4 to 32 samples wide and high in powers of two, and its position is
a multiple of 4 samples.

Regions at the picture's edge. A region that the picture's edge cuts, as in
the bottom CTU row of a 1080-row or 4320-row picture, is sent whole on both
streams, because its slot is freed only once every grain is done. Blocks
outside the picture carry any samples, chroma blocks there are in mode 0,
and all of them pass east, where the deblocking filter drops them.

Luma downsampling
-----------------

Let ``L(x, y)`` be the reconstructed luma of the tile. The downsampled plane is
the standard six-tap 4:2:0 filter::

   DS(x, y) = ( L(2x-1, 2y) + L(2x-1, 2y+1) + 2*L(2x, 2y) + 2*L(2x, 2y+1)
              + L(2x+1, 2y) + L(2x+1, 2y+1) + 4 ) >> 3

with ``L(-1, y) = L(0, y)`` at the left edge of the tile. The descriptor's
``avail_l`` is 0 exactly when the block's left edge is the tile's left edge,
because that is the only place where the filter pads. At the bottom luma
row ``r`` of every CTU row the one-row form is kept as well::

   DS1(x) = ( L(2x-1, r) + 2*L(2x, r) + L(2x+1, r) + 2 ) >> 2

with the same padding. The column ``2x-1`` of a block at the left of a region
comes from the left-column store (128 luma samples, by row in the CTU), which
every block writes with its right column. Because left neighbors arrive first,
the store always holds the column left of the block being filtered.

Region protocol
---------------

Slots. The first block of a region needs a free slot; while none is free,
``rec_luma_ready`` is low. Regions take slots 0 and 1 in turn, slot 0 first
after a core reset. Slots are allocated and freed in region order. A slot
freed in cycle t can be allocated in cycle t+1, and its done bits read as clear
from t+1.

Started bits. A region counts as started from the cycle its first luma block
is offered (``rec_luma_valid`` with ``rec_luma_first``), accepted or not,
once the core is out of reset. A started bit per tag is kept at the port and
is set at the end of that cycle. An offer while the core is in reset sets
nothing, so a first block held through the reset starts its region in the
first cycle out of reset. The started bit of a tag clears when its region's
slot is freed, and every started bit clears at a core reset, which ends
every region.

Descriptor port. ``rec_cdesc_ready`` is a room register of the two-entry
port register, ANDed with the core-reset term, so it takes no input of the
same cycle. The port register takes any descriptor when it has room. A
descriptor passes from it into the queue only once the started bit of its
tag is set. One whose region has not started therefore waits in the main
entry, and the room register is cleared while it waits, so at most one
descriptor waits and none is taken behind it. A descriptor that meets its
region's first luma block is taken in that cycle and passes into the queue
in the next one on the started bit set at its end, as it did up to commit
``ad3f5b9``, when the port took it through the same-cycle bypass.
The room register is also cleared while both entries are full behind a full
queue.

The status bit ``held_unstarted`` is a register. It follows the oldest
descriptor that has not yet passed the started check: the waiting one, or
if none waits, the one offered at the port. It is 1 in the cycle after a
cycle in which that descriptor's region has not started in that cycle or
earlier. The same-cycle term means that a descriptor that meets its
region's first luma block is not counted as early. A descriptor offered
behind a waiting one is looked at only from the cycle after the waiting
one's region starts, so the bit is 1 in exactly the cycles in which it was 1
when an early descriptor waited at the port.

Grant. Descriptors wait in an eight-entry queue behind a two-entry port
register, so up to ten can be accepted and not yet granted. The mask of the head
descriptor is decoded and registered one cycle before its check. For a CCLM
mode the mask holds every grain of the region that intersects
``[x-1, x+2w) x [y-1, y+2h)`` in grain units (``w`` and ``h`` being the width and
height over 4), which covers the block's own luma and every selected luma
neighbor inside the region. Other modes have an empty mask. The head is
granted when its region holds a slot, the chroma path can take it, and every
grain in its mask is done. The check, the grant and the update of done and
slot state close in one cycle.

Free. A descriptor with ``last`` set ends its region. The slot is freed after
the last quad of that block leaves the east edge, once every grain of the
region is done, and only if it is the older of the two slots. The grain term
matters for a region without CCLM blocks, whose chroma can finish before its
luma. Both terms come from the protocol models below. The free is a
registered pulse. It falls one cycle after the east transfer of that last
quad, two cycles after the first cycle in which every grain of the region is
done, and two cycles after a free of the other slot, whichever is latest.
With the east side not stalling, that is at least six cycles after the
region's last luma block is accepted.

Each slot also shows the event after which no CCLM read of its region
remains as the status bit ``reads_done``: the region's last block has been
granted and every model and lane read of its CCLM blocks has been issued.
Trailing pass-through beats are not waited for, and the events leave in
region order. ``STATUS`` shows ``reads_done`` from the third cycle after the
grant of the region's last block or the issue of the last beat of its last
CCLM block, whichever is later, and at the earliest one cycle after the
previous region's.

The ``reads_done`` event of a region never comes before the grant of its last
block, whatever that block's mode. A pass-through block that ends the region
can follow the last CCLM block while the region's luma is still incomplete,
and the event then waits for its grant. After the event the slot takes no
grant and no model or lane read until it is freed. Every field that a block
needs after its grant travels with it from the grant: slot, tag, region
column, quadrant, the CTU-bottom flag and its quad bounds. The merge point
addresses the chroma neighbor stores and the Cb and Cr above-row memories from
these fields and never reads the slot header, because respin change (a) can
free the slot and hand it to the next region while the block's last beats are
still in the lanes.

Luma neighbor stores
--------------------

Luma neighbor values are downsampled samples. The model reads them from:

.. list-table::
   :header-rows: 1

   * - neighbor
     - source
   * - above, inside the region
     - region memory, ``DS``
   * - above, at the top of a BL or BR region
     - in-CTU row store (64 x 10 bits, by x in the CTU), ``DS`` of the TL and TR bottom rows
   * - above, at a CTU top edge
     - luma above-row memories, ``DS1`` of the CTU row above
   * - left, inside the region
     - region memory
   * - left, across the region edge
     - one of three column stores (64 x 10 bits, by row in the CTU)

The in-CTU row store and the column stores are written as the region is
downsampled. The bottom ``DS`` row of a TL or TR region goes into the in-CTU
row store, and the right ``DS`` column of every region into a column store.

The column store of a region is chosen at its slot allocation from a rotation
``n`` (0 to 2), which steps at every region of a 64x64 CTU and at every TL
and TR. Such a region writes store ``n``. BL writes store ``n+1`` and BR
store ``n+2`` (modulo 3), which are the stores of their CTU's TL and TR.
Every region reads the store before the one it writes, which is the store of
its left neighbor. The rotation runs on from the core reset across CTU rows,
tiles and changes of ``rec_luma_ctu128``, and the choice never depends on the
region column or the CTU size.

This keeps every write clear of a pending read across any change of CTU size:

* A region's luma starts only after the region two places earlier has been
  freed, so only the region just before it can still read a column store.
* That region reads another store than the new region writes, except where
  BL follows TR. These two use one store on different rows (0 to 31 and 32 to
  63 by row in the CTU).
* A region follows its left neighbor directly, except TL and BL. Between the
  left neighbor and TL only BL and BR of the CTU to the left write, and
  between the left neighbor and BL only TL and TR of its own CTU. Both pairs
  write the other rows.
* The first region of a tile has ``avail_l`` = 0 and reads no column store.

Each slot keeps the ``DS1`` row of a BL, BR or 64x64-CTU region in flops
(32 x 10 bits). When the slot is freed, the row is copied into the luma
above-row memories in eight word writes. In a tile only one or two CTUs wide,
the region below can be granted before that copy. A read of an above-row
word therefore waits while an older region, still in its slot or being
copied, has its bottom row pending over the word's columns (``col*32`` to
``col*32+31``). Words that a running copy has already written are read at
once. The region in the other slot is the older one when its tag is one
less.

The copy reads the slot's flop row, so the next region in that slot must not
write a pair of its own bottom row before the copy has written that pair out.
The block under a bottom-row pair comes after every block above it in the
same column, so it is at least the sixteenth block of its region, while the
copy takes eight writes and loses a cycle only to a model read of the same
memory.

Chroma neighbor stores
----------------------

Chroma neighbor values are reconstructed Cb and Cr samples, written at the
merge point in descriptor order:

* the chroma row store (64 x 20 bits, by x in the CTU) takes the bottom row of
  each block, from its bottom quad row;
* the chroma column store (64 x 20 bits, by row in the CTU) takes the right
  column of each block, from its right quad column;
* at the bottom of a CTU the bottom row also goes into the Cb and Cr above-row
  memories, one 4-sample word per two quads.

In decoding order the last block written at a column (or row) of the CTU is
the one directly above (or left of) any later block, so the stores need no
tags. Blocks on the top row of a CTU read their above neighbors from the
above-row memories, others from the row store.

From the cycle after a block enters the model's read stage until its
chroma terms start, the model takes every quad that passes the merge point
onto one of the block's selected positions, in place of the value that it
read. A word of the Cb and Cr above-row
memories holds two quads and the macros have no write mask, so the even
quad of a word waits in a register for the odd quad, and the word is written
in the cycle after the odd quad passes the merge point. A model read of a
word whose even quad is waiting is held until the word has been written,
because that quad may have passed the merge point before the model could
take it. In the base revision the luma above-row hazard keeps CTU-top reads
out of that window, and with respin change (a) they can fall in it.

CCLM derivation
---------------

For a block of ``nTbW`` x ``nTbH`` chroma samples at chroma position
``(xC, yC)`` in the tile, with ``availT`` and ``availL`` from the descriptor
(``avail_t``, ``avail_l``), and ``numTopRight`` and ``numLeftBelow`` four times
the descriptor's ``avail_tr`` and ``avail_bl``:

* LM: ``numSampT = availT ? nTbW : 0``, ``numSampL = availL ? nTbH : 0``.
* LM_T: ``numSampT = availT ? nTbW + Min(numTopRight, nTbH) : 0``, ``numSampL = 0``.
* LM_L: ``numSampL = availL ? nTbH + Min(numLeftBelow, nTbW) : 0``, ``numSampT = 0``.

The four availability fields are inputs. The upstream engine sets them from
its decoding order and from slice and tile limits, and the block never
derives them from a block's position, size or region header. Two blocks of
the same position and size can need different counts. An 8x4 LM_T block at
(0,4) of its region selects x = 1, 3, 5, 7 when the samples above right at
(8..11, 3) are decoded after it (``avail_tr`` = 0), and x = 1, 4, 7, 10 when
they are decoded before it (``avail_tr`` = 2). A slice that starts inside a
tile holds whole CTU rows of that tile, so ``avail_t`` is 0 on the top row of
its first CTU row although ``rec_luma_tile_top`` is 0. The above-row memories
then still hold the previous slice's row, and they are not read. ``avail_l``
is 0 only at the tile's left edge, as stated under luma downsampling.

With ``numIs4N = (mode == LM && availT && availL) ? 0 : 1``, for each side N
that is used and has samples: ``startPosN = numSampN >> (2 + numIs4N)``,
``pickStepN = Max(1, numSampN >> (1 + numIs4N))``,
``cntN = Min(numSampN, (1 + numIs4N) << 1)`` and
``pickPosN[i] = startPosN + i * pickStepN``. The above samples come first in
the selected list (``idx`` 0 to ``cntT-1``), then the left samples. The order
matters where luma values tie in the ordering below. Blocks are at least 4x4,
so ``cntT + cntL`` is 0 or 4.

* Left sample i: luma ``DS(xC-1, yC+pickPosL[i])``, chroma at ``(xC-1, yC+pickPosL[i])``.
* Above sample i: luma ``DS(xC+pickPosT[i], yC-1)``, or ``DS1(xC+pickPosT[i])``
  when ``yC`` is on the top row of a CTU; chroma at ``(xC+pickPosT[i], yC-1)``.

With no samples: ``a = 0``, ``k = 0``, ``b = 512``. The four pairs are ordered with
``minIdx = {0, 2}``, ``maxIdx = {1, 3}`` and the standard's four conditional
swaps, then ``maxY``, ``minY``, ``maxC`` and ``minC`` are the rounded means
``(u + v + 1) >> 1`` of each pair. With ``diff = maxY - minY``:

* ``diff == 0``: ``a = 0``, ``k = 0``, ``b = minC``.
* otherwise, with ``diffC = maxC - minC``, ``x = Floor(Log2(diff))``,
  ``normDiff = ((diff << 4) >> x) & 15``, ``x += (normDiff != 0)``,
  ``y = Abs(diffC) > 0 ? Floor(Log2(Abs(diffC))) + 1 : 0``,
  ``a = (diffC * (divSigTable[normDiff] | 8) + 2^(y-1)) >> y`` (no rounding term
  when ``y`` is 0), ``k = Max(1, 3 + x - y)``, ``a = Sign(a) * 15`` when
  ``3 + x - y < 1``, and ``b = minC - ((a * minY) >> k)``.

``divSigTable = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0}``. Shifts of
negative values are arithmetic. Cb and Cr each get their own ``a``, ``k`` and
``b`` from the same luma pairs.

Lanes
-----

Each lane computes, for one sample ``pDsY`` of the co-located downsampled quad::

   pred  = Clip1( ((pDsY * a) >> k) + b )
   recon = Clip1( pred + res )

with ``Clip1`` to ``[0, 1023]`` and ``res`` the 11-bit signed residual of that
sample. At 8 lanes four lanes take the Cb quad and four the Cr quad. At 4
lanes the four lanes take the quad of the beat with its component's ``a``, ``k``
and ``b``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - layout
   * - ``u_ds_ram[0..3]``
     - ``fakeregfile_128x64`` (1R1W)
     - slot s uses banks 2s and 2s+1; bank = ``qx[0]``; address ``{qy, qx[3:1]}``; one quad (bits 39:0) a word
   * - ``u_above_luma_ram[0..1]``
     - ``fakeram_256x64`` (1RW)
     - ``DS1`` samples by x in the tile; word ``g = x/4`` holds 4 samples (bits 39:0); macro ``g[0]``, address ``g[8:1]``
   * - ``u_above_cb_ram[0..1]``, ``u_above_cr_ram[0..1]``
     - ``fakeram_256x64`` (1RW)
     - reconstructed Cb or Cr by x in the tile, same layout

Unused data bits are written as zero. A region memory read issued in the cycle
after a write to the same word returns the new data. An above-row memory takes
one access a cycle. A model read goes ahead of a bottom-row copy write, unless
the hazard rule below holds the read, and a Cb or Cr write from the merge
point (issued one cycle after it, from a register) goes ahead of a model read,
which then waits for the next cycle.
A 32-wide LM_T block, and a 16-wide one with 12 or more above-right samples,
can select four words of one macro, so the model budgets four serial reads
from one macro or bank.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycles after grant
     - step
   * - 1
     - neighbor positions, sources and addresses
   * - 2 to 5
     - up to four serial reads from one store
   * - 7
     - luma ordering, averages and ``diff``
   * - 8
     - ``Log2``, normalization and table
   * - 9 and 10
     - chroma averages, ``diffC``, ``a``, ``k`` and ``b`` for Cb and Cr
   * - 10
     - first beat issued
   * - 11
     - luma quad read from the region memory
   * - 12 to 14
     - lane multiply and shift, offset and clip, residual add and clip
   * - 14
     - merge point: chroma stores written, east buffer
   * - 15
     - east output register

A CCLM quad leaves the east edge at most 24 cycles after its block is granted,
without contention. The chroma terms of a block wait until the bottom quad row
and right quad column of every earlier block have passed the merge point;
this wait is contention and is not counted in the bound. The bench measures
the latency in a run of its own with no other chroma block in flight, from the
later of the descriptor acceptance and the acceptance of the last luma block
of the block's mask, to the block's first east beat. That span includes the
cycles from acceptance to grant, so the figure bounds the requirement from
above.

Luma takes these steps after its acceptance at ``rec_luma`` when the east
side does not stall. A stalled ``dbf_luma`` can keep a block in the intake's
port register, and its steps then wait with it.

.. list-table::
   :header-rows: 1

   * - cycles after acceptance
     - step
   * - 1
     - block leaves the intake's port register for the pass-through and the
       downsampler
   * - 3
     - quad written into the region memory and counted in its grain
   * - 4
     - grain done if this was its fourth block, seen by a grant check in
       this cycle

Throughput
----------

Luma takes one block a cycle and chroma one beat a cycle at 8 lanes, so a
region takes 256 cycles on each stream, overlapped, with two regions in
flight. Chroma throughput is proportional to ``LANES``. Below 8 lanes the luma
rate follows the chroma rate, because a slot frees only after its chroma.

``LANES`` is 4. The plan sets it so that the placed cell count, with the clock
tree and spare cells added, comes nearest 48,000. Each step of four lanes is
about 4,300 placed cells (four lanes and the beat-wide datapath of the chroma
path), and at 8 lanes the placed block has 64,125 cells, so the estimates
with the tree (3%) and spares (2%) are about 62,800 cells at 4 lanes, 67,400
at 8 and 71,900 at 12. No setting reaches 48,000: the neighbor context, the
model unit and 13,200 flip-flops (against about 7,500 planned) hold most of
the cells.

The chroma terms of a CCLM block wait only for the blocks that write one of
its selected chroma neighbor positions. Each 4-sample entry of the chroma row
store and column store keeps the sequence number of the last granted block
that writes it, and one register keeps the last block with a row at a CTU
bottom, for the above-row memories. The block looks its positions up two
cycles after its grant and starts its chroma terms once the nearest such
writer's bottom quad row and right quad column have passed the merge point.
A CCLM block stalls 5 cycles behind a 4x4 block that holds its neighbors, 3
behind an 8x4 or 4x8 block, and not behind larger blocks. A region made only
of dependent 4x4 CCLM blocks takes 552 cycles at 8 lanes (bench run
``dep4x4``).

In steady state the rate is set by a loop through the two slots: the chroma
of region N leaves east and frees its slot, the luma of region N+2 streams in,
its first chroma block is granted, and its beats pass the lanes.

.. list-table::
   :header-rows: 1

   * - figure (bench run)
     - 4 lanes
     - 8 lanes
   * - luma cycles a region (``workload``)
     - 501.43
     - 259.86
   * - chroma cycles a region (``workload``)
     - 513.71
     - 268.07
   * - both scaled to 8 lanes
     - 250.7 and 256.9
     - 259.86 and 268.07
   * - latency, cycles (``latency``)
     - 17
     - 18
   * - dependent 4x4 CCLM region, cycles (``dep4x4``)
     - 752
     - 552

Each rate is the cycles from the last luma block accepted (luma) or the last
chroma beat transferred east (chroma) of the run's second region to that of
its last region, divided by the number of regions after the second (14 in
run ``workload``). Run ``dep4x4`` has two regions, so its figure runs from
the first region to the second.

The 4-lane figures are from commit b7d3750 and the 8-lane figures from commit
98feb71, both with the bench as committed there.

The workload run streams 16 regions of 128x128 CTUs (a tile 256 samples
wide, two CTU rows) with no east backpressure. Over the run the regions hold
every width and height pair from 4 to 32, each in a CCLM mode (LM, LM_L,
LM_T) and in another mode: 181 blocks, 48% of the beats CCLM. At most two 4x4
CCLM blocks a region take a neighbor from the block just before them. It prints
``FIGURE luma_cycles_per_region``, ``FIGURE chroma_cycles_per_region`` and
``FIGURE lanes``. Regions made only of dependent 4x4 CCLM blocks are measured in
a run of their own.

Clocks and resets
-----------------

One layout is signed off in two speed grades, which differ only in the
period of ``clk``. The reconstruction engines and the deblocking filter run
on ``clk`` in both, so the port budgets on ``clk`` are shares of its period
(see Margins). ``hclk``, the shift mode, the uncertainties and the OCV are
the same in both grades.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.1 GHz part
     - 1.2 GHz grade
     - logic
   * - ``clk``
     - 909 ps
     - 833 ps
     - everything but the AHB subordinate
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 2.5 ns, asynchronous to ``clk``
     - AHB subordinate, configuration and interrupt

Both resets are active low, asserted asynchronously and released through a
two-stage ``reset_sync``. Logic behind them uses synchronous reset, because
ASAP7 scan flops have no asynchronous reset. A reset must be held for at least
three cycles of its running clock.

* ``rst_n`` alone: every ``rec_`` ready and every ``dbf_`` valid falls with the
  reset, without waiting for a clock edge, and stays low until two ``clk``
  edges after release. Slots, queues, stores and the pipeline empty. The
  configuration held on the ``hclk`` side survives and is delivered to the
  core again after the reset. A ``CONFIG`` write during the redelivery
  reaches the core after it, so the core keeps the last word written. An AHB
  access that needs the core completes without waiting for it, and a status
  read then returns ``core_reset`` set and every other field zero.
* ``hresetn`` alone: the AHB side accepts nothing (``hreadyout`` high, transfers
  ignored) while the reset is asserted and at the first ``hclk`` edge after the
  release, and ``irq`` is low until the second edge. The ``hclk`` copy of ``CONFIG`` returns to 0, while
  the core keeps its last configuration until the next write or core reset,
  and keeps running. A configuration handshake cut by the reset delivers either the old
  word or the whole new one.

AHB-Lite releases ``hresetn`` just after a rising edge of ``hclk``. A manager on
the same reset sees the release at the next edge (edge 1) and drives its first
address phase in the cycle after it, so that phase completes at edge 2, where
``cclm_regs`` is still in reset. The subordinate keeps an address phase that
completes while it is in reset in registers without reset, drives ``hreadyout``
low in the cycle after edge 2, and starts the access at edge 3 like any other.
The first access after an AHB reset therefore takes effect, with one wait state
more than usual. An address phase at edge 1 can only come from a manager
released before the block and is ignored, like one during the reset.

Crossings
---------

All crossings between ``hclk`` and ``clk`` go through ``cclm_cdc``:

* register requests (configuration writes, event clears and status reads) move
  to the core by a four-phase request and acknowledge handshake with held
  data, each toggle through a two-stage ``cdc_sync``;
* the core's interrupt level, the OR of its enabled events, is carried into
  ``hclk`` by a two-stage ``cdc_sync`` and drives ``irq`` from a register;
* the core reset state is carried into ``hclk`` the same way.

Each crossing path is bounded in the constraints by a maximum delay of one
destination period (909 or 833 ps into ``clk`` by grade, 2.5 ns into
``hclk``).

A host request is raised at the second ``hclk`` edge after its address
phase, once the handshake is idle, and the core serves it at the third
``clk`` edge after that. The data phase completes at the fourth ``hclk``
edge after that ``clk`` edge. A request waits while the previous one returns to
zero, and after a core reset the redelivery of ``CONFIG`` goes first. Its
request is raised at the third ``hclk`` edge after the core leaves reset,
and the core takes the word at the third ``clk`` edge after that. The
core's ``CONFIG`` is 0 until then and holds the word from a cycle between
R+8 and R+11 at 909 ps, and between R+9 and R+12 at 833 ps (cycle R as in
the interface document).

.. list-table::
   :header-rows: 1

   * - data phase of an access that needs the core, ``hclk`` cycles
     - 909 ps
     - 833 ps
   * - handshake idle
     - 6 or 7
     - 6
   * - address phase in the last cycle of another such access
     - up to 8
     - 6
   * - address phase at the first ``hclk`` edge that sees the core out of
       reset, behind the redelivery (the longest)
     - 13
     - 10

A data phase of n ``hclk`` cycles has n-1 wait states. The figures hold for
the RTL, in which each two-stage synchronizer passes a change at the second
destination edge after it. A synchronizer whose first stage resolves late
adds a destination cycle.

Floorplan
---------

The block follows its data flow from west to east. The outline is 1.6:1 with
its long side west to east: a core of 214.596 x 132.57 um (3,974 sites by
491 rows) inside a die of 218.916 x 136.89 um, with 2.16 um margins. The
first core (209.52 x 129.33 um) was sized from the placed cells of run 006;
run 010 then reached global routing with 15,066 um2 of cells, taps and
memories, the clock tree, spare cells and hold buffers included, which is
55.6% of that core. The present core puts the same area at 53.0%, the
target (record of run 010, Outline for 53%). ``scripts/check_floorplan.tcl``
holds the routed design within 49.0 to 53.0% and the design at global
placement within 47.7 to 51.7%, because the tree, the spares and the repair
buffers still to come added 1.2 points in run 041 and 1.3 in run 042.

* The six above-row memories stand in a band along the north edge, spread
  over the width with channels between them and rows beyond both ends, so
  that every pin edge (their pins are all on the left edge, on M4) faces
  logic. The model unit sits under them.
* The four region memories stand in the middle of the south edge, between
  the downsampler and scoreboard (west) and the lanes (east).
* The luma pass-through runs along the middle of the core between the two
  bands.
* Every ``rec_`` pin is on the west edge, with the handshake pins of the luma
  and descriptor streams side by side. ``rec_luma_ready`` follows
  ``rec_luma_first`` in the same cycle. Every ``dbf_`` pin is on the
  east edge. AHB, ``irq``, test ports, clocks and resets are on the south edge,
  the AHB group toward the south-west.
* Memories keep halos of 4 um, with soft blockages in the channels between
  them.
* Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
  straps, and M8 and M9 straps that are the block's supply pins. The
  core's 5.4 um pitch leaves a single M5 strap of each net over a region
  memory (8.36 um wide), and that strap carried the worst static drop of
  release 1.2. Over the band of the region memories the core's M5 and M6
  therefore give way to a memory grid of M5 straps every 1.8 um, each
  strap with its stacks to M8 (integration notes, Power and IR drop).

Spare cells
-----------

Spare groups are placed right after global placement on a grid of 18 by 10
groups, about 11.6 um by 12.9 um apart. A group holds a NAND2, a NOR2, an
inverter, an AO22 (ASAP7 has no mux cell, so the AO22 with the group's
inverter serves as one), an XOR2, an AOI21 and a scan flop, all LVT and of
drive 1, with one TIEHI and one TIELO that tie every input. Rewiring a spare
therefore never touches M1. A grid point inside a memory or its halo moves
to the nearest free edge, so every point of the core, memories included,
stays within about 16 um of a group.

The 1,260 spare gates and flops come to about 2% of the routed instances.
Spare gates and ties are marked do-not-touch. The spare flops are not,
because the tree builder must be free to drive them. Their data inputs are
tied low. Each spare flop is connected to the port net of its clock when it
is placed (``hclk`` for groups over the AHB logic, ``clk`` elsewhere), so
the tree builder takes it as an ordinary sink and gives it a leaf among its
neighbours. The spare flops join the scan chains of their clock when the
chains are stitched.

Clock tree
----------

``hclk`` is built by the flow's tree builder from LVT buffers (x4, x8 and
x12), with the clock wires estimated on M5. ``clk`` is built by the
project's own plan before the tree builder runs, and the tree builder is
given ``hclk`` alone. Every ``clk`` flop is five cells from the port:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed at
     - sized for
   * - root
     - one BUFx16f
     - the centre of the group drivers
     - fixed
   * - levels 1 to 3
     - 4, 16 and 128 buffers (BUFx6f to BUFx24)
     - the centre of their share of the group drivers
     - one delay per level, input to the group drivers' outputs
   * - group drivers
     - a clock gate or a copy (ICGx2 to ICGx8DC), or a buffer for ungated
       flops (BUFx3 to BUFx8)
     - the centre of their group
     - one delay, clock input to the mean of their flops
   * - memory buffers
     - one a memory (BUFx4f to BUFx16f), on the input net of the nearest
       level-3 buffer
     - beside the memory's clock pin edge
     - the memory clocked at least 20 ps ahead of the flops

Sizes are chosen on placement parasitics at SS, each level from the flops
up, for delay alone.

* **Groups.** The flops of each clock gate are cut into groups of about 20
  flops within 38 um (half the perimeter). A group under 12 flops is not
  cut again, since its driver could not be made slow enough, so 74 of the
  883 groups span more than 38 um (up to 84 um). Those give the slowest
  flop clock edges (57.6 ps at TT on run 037's routed trial and 48.9 ps in
  run 041, 60 allowed, table below).
  The group nearest the gate keeps it. Each further group gets a copy of the gate whose enable and test
  enable (``scan_en``) are the nets of the first. Ungated flops, spare
  flops included, are grouped the same way behind buffers. The 275 gates
  of the RTL become 699 gates and copies.
* **Shares.** The group drivers are cut in two across the longer side of
  their box and each half again, into four shares of equal count at the
  root and at level 1 and into eight at level 2, so that each of the 128
  level-3 buffers (taps) drives one 128th of them, 6 or 7 group drivers.
  Release 1.2 had 64 taps of 14 drivers, and on its routed database the
  clock gates of the taps with the most DC gates, and of the widest taps
  (47 um), saw edges of up to 69.1 ps at TT.
* **Memories.** The fourteen memory clock pins of the ten memories come off
  the ``clk`` net before the tree is built. Each memory gets a buffer beside
  the edge that carries its clock pins, one level above the taps, sized to
  reach its pins at least 20 ps before the taps reach their flops, with an
  edge of at most 45 ps at SS on the estimate. The sizes are coarse, so the
  memories come 25 to 37 ps ahead of their taps' flops at SS (run 037). The
  memories' read data leaves 218 ps after the clock at SS for the sort and
  the multiplies, so an early clock helps those paths, at the cost of write
  setup (+23.1 ps at the worst memory input at SS in run 037, and +7.7 ps
  at 833 ps on release 1.2's routed database in run 042, both estimates
  on the memories' typical Liberty). The
  memories need 50 ps of hold at their inputs at every corner. At FF the
  advance over a memory's own launching flops falls to a few picoseconds,
  so that hold is closed by hold repair, as at any other endpoint. On a
  tap, even a BUFx16f clocked its memory after the flops.
* **Trunk.** The nets from the port to the group drivers (the port net, the
  root's net and the nets of levels 1 to 3) carry no flop. They are routed
  at the non-default rule ``CLOCK_TRUNK``: double spacing on M3 to M7 and
  the default width. M1 and M2 stay at the default rule, since they carry
  the pins and, on M2, a supply rail every row, which leaves no room for
  double spacing there. The router keeps V1 inside a pin's own M1 only on default-rule
  nets, and 97 of the 364 trunk V1 reach past their pin in run 037. That
  is safe because no respin reroutes a trunk net, and the XOR below V1
  shows it. The router keeps the rule along wires but can leave a corner
  short of it, so the ECO routes again any net that lies closer to a trunk
  shape than the rule on the routed database. A supply shape cannot be
  routed again, so where one lies too close the ECO routes the trunk net
  again, with a blockage over the supply shape grown by the rule's extra
  spacing (run 042: two VDD via pads on M3 at 35.8 nm from trunk nets,
  36 nm required). The held routing sessions of
  the ECO and the respin keep the trunk's spacing, and a check after each
  finds any other net's shape closer to a trunk shape than the rule
  allows. The ``hclk`` tree and the
  ``clk`` group nets are routed at the default rule.
* **Test.** In ``shift`` ``scan_en`` = 1 opens every gate and copy through
  its test enable, so every ``clk`` flop is clocked in ``shift`` through the
  same cells as in ``func``.
* **Enables.** The copies put each gate's enable and test enable nets
  across the block, so those nets, and the new scan links, are repaired for
  slew and capacitance after the plan and the second stitching, before
  timing repair.

After the plan the constraints are read again with the built tree, so that
port budgets count from its mean arrival, the scan chains are stitched
again by walking the tree (see Test below), and setup and hold are repaired
at SS and FF together.

On release 1.2's final database with its SPEF (run 041, one corner a
session, no derates) ``clk`` reaches its 12,764 flops at 231.7/246.9/265.0
ps (minimum, mean and maximum) at SS and 138.4/149.9/166.8 ps at FF, and
``hclk`` its 57 flops at 80.6/82.1/84.2 ps at SS.

These figures come from ``make clock-skew``, which also gives the slowest
clock edge at SS, TT and FF for each class of clock pin and fails when a
class is over 60 ps at TT, since the sign-off's clock slew item counts the
flops alone. The estimates below rebuilt the tree on run 041's placed
database at 833 ps, with the plan before and after commit ``5fd8963``, and
read the edges on global routing's guides.

.. list-table::
   :header-rows: 1

   * - slowest edge at TT (ps)
     - release 1.2, 64 taps, routed (run 041)
     - 64 taps, estimate
     - 128 taps, estimate
   * - flops
     - 48.9
     - 54.8
     - 55.9
   * - clock gates and copies
     - 69.1
     - 81.7
     - 51.0
   * - memory clock pins
     - 32.5
     - 41.2
     - 40.9
   * - spare flops
     - 41.1
     - 43.3
     - 42.9

On the same estimate the 128 taps give ``clk`` a spread of 38.6 ps at SS
and a mean insertion of 281.1 ps, against 36.5 and 286.1 ps with 64 taps.
On release 2.0's routed database (run 046, ``make clock-skew``) the
slowest edges at TT are 51.3 ps at the flops, 41.1 at the clock gates and
copies, 32.6 at the memory clock pins and 37.6 at the spare flops, and
``clk`` has a spread of 31.0 ps at SS around a mean insertion of 239.1 ps
(25.9 and 144.1 ps at FF).

Margins
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
     - design value
   * - grant to the first CCLM quad at east
     - 24 cycles
     - 15 cycles; the bench's 17 includes acceptance to grant
   * - luma and chroma rate, scaled to 8 lanes
     - 269 cycles a region
     - 250.7 and 256.9 (bench ``workload``)
   * - grant loop slack at SS
     - 100 ps at 833 ps, kept for respin change (a)
     - 192.9 ps at 833 ps and 268.9 ps at 909 ps on release 1.2's final
       database, 191.4 and 267.4 ps on its respin (run 041, ``make
       grant-loop`` of commit ``118217f``)
   * - port budgets on ``clk``
     - west 39.6% of the period (360 ps at 909, 330 at 833), east 45.1%
       (410 and 376), ``rst_n`` 50% (455 and 417), scan ports 25% (228 and
       209), each rounded up to the ps
     - every port registered at its first or last stage, except
       ``rec_luma_ready`` below

Same-cycle port paths
~~~~~~~~~~~~~~~~~~~~~

One output depends on an input of the same cycle, and only on its own
port's input. No output depends on another port's inputs in the same cycle.

.. list-table::
   :header-rows: 1

   * - output
     - input of the same cycle
     - registered terms
   * - ``rec_luma_ready``
     - ``rec_luma_first``
     - room in the intake's port register, ``slot_avail``, core out of reset

The path has 833 - 330 - 330 - 27 = 146 ps at SS in the 1.2 GHz grade for
its input buffer, logic and output buffer (909 - 360 - 360 - 27 = 162 ps at
1.1 GHz). Release 1.2's routed database has +12.0 ps on it at 833 ps, and
the flow built at 833 ps left +27.4 ps (both run 042).
``rec_luma_ready`` is the intake's port-slice ready
register ANDed with ``!rec_luma_first || slot_avail`` and the core-reset
term, so it takes no other port's input and was left as it is.
``rec_cdesc_ready`` is the scoreboard's room register ANDed with the
core-reset term, a path from a register and from the reset, with no input
of the same cycle.

The core-reset term is the output of ``reset_sync``, which ``rst_n`` clears
asynchronously (design review R7), so ``rst_n`` reaches every ``rec_`` ready
and ``dbf_`` valid without a clock edge. OpenSTA leaves preset and clear
arcs out of timing by default (``sta_preset_clear_arcs_enabled`` is 0), so
that arc is not timed as a data path.

Up to commit ``ad3f5b9``, ``rec_cdesc_ready`` took ``rec_cdesc_tag``,
``rec_luma_valid``, ``rec_luma_first`` and ``rec_luma_tag`` of the same
cycle, so that a descriptor was accepted in the cycle its region's first
luma block was offered. The ready then missed setup at SS in runs 003, 004,
006 to 008 and 010 to 012, from ``rec_cdesc_tag`` up to run 011 and from
``rec_luma_first`` through six SLVT gates in run 012. From commit
``8ddb834`` it took only the tag, and run 018 still missed by 12.6 ps from
``rec_cdesc_tag[1]`` after the clock tree. Both changes are in the RTL freeze
section below.

Test
----

In ``shift`` mode both clocks run at 100 MHz from their pins, and ``scan_en``
and ``test_mode`` are 1. Chain 0 holds the ``hclk`` flops and chains 1 to 7 the
``clk`` flops. The reset synchronizers' flops are the only unscanned
registers. Clock gates are ICGs whose test enable is ``scan_en``. Scan ports are
declared in the RTL with ``scan_out`` tied low; the chains are stitched after
global placement, spare flops included, in seven strips of equal count from
west to east, and stitched again once the clock tree is built. The second
stitching walks each clock tree from the port, nearest flop or subtree first,
and finishes a subtree before it leaves it. For ``clk`` the subtrees are
those of the plan: a link leaves a group only for a group of the same tap
where it can, and taps of one level-2 buffer after that. The order is cut
into the same chain lengths. At the clock-tree stage of run 037, 11,920 of
the 12,809 shift links join flops of one group, 826 join groups of one tap,
48 part two levels up and 15 farther (release 1.1, run 035: 11,603 on one
leaf of the tree builder). A link within one group needs no hold buffer at
the flow's 9 ps margin.
In run 035 chain 0 holds 55 flops and chains 1 to 7 hold 1,818 to 1,824.

The flow runs with one SDC, which leaves ``scan_en`` and ``test_mode`` free
so that the scan enable is buffered and its paths and the shift paths get
setup and hold repair. Its paths from ``scan_en`` carry a setup multicycle
of the whole ``clk`` periods that fit in the 10 ns that sign-off's ``shift``
mode gives them (12 at 833 ps, the grade that the flow builds for, and 11 at
909 ps) and of 4 ``hclk`` periods, because the enable changes only between
shift and capture and ``func`` holds it at 0 by case analysis. Without it,
repair after global routing chased the clock gates' SE pins at 909 ps (run
011). Their hold checks stay at the launch edge.

Sign-off's ``shift`` mode holds only ``test_mode`` by case analysis and leaves
``scan_en`` free, because OpenSTA times no path from a port that case analysis
holds. The paths from ``scan_en`` to every scan flop's SE pin and to the test
enable of every clock gate and copy are therefore timed at 10 ns, setup and
hold, at both corners, with nothing relaxed. The enable's input delay (0 to
2.5 ns) counts from ``clk``, so its paths to the ``hclk`` flops are ``clk`` to
``hclk`` paths.

Region protocol model check
---------------------------

The region protocol (luma done, chroma grant, region free and reuse) is checked with two Murphi
models before the scoreboard RTL is written. Both models run at the smallest size at which
requests collide: two slots, four tags, regions of 2x2 grains with two luma blocks counted per
grain, and at most two chroma descriptors per region. ``make model`` runs them with
``model/protocol/run.sh``, outside CI. The script generates each verifier with ``rumur``,
compiles it with ``-O2 -mcx16``, runs it with four threads and a limit of five minutes, and
fails on any error, counterexample, compile failure or time-out.

Message model
~~~~~~~~~~~~~

The message model (``region_messages.m``) has no clock. The units exchange the messages below,
in any interleaving, and a message that the state of its receiver does not expect stops the
check with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From
     - To
   * - region start offered
     - luma source
     - port (started bit)
   * - luma block accepted
     - port
     - grain counters
   * - grain done
     - grain counters
     - done bits
   * - descriptor accepted
     - port
     - descriptor queue
   * - grant
     - scoreboard
     - chroma pipe
   * - last quad of a region out east (base), CCLM read done (respin)
     - chroma pipe
     - scoreboard
   * - slot free
     - scoreboard
     - port (slot pointer, started bit)

Grains are interchangeable in this model, and the luma blocks of a region arrive in any grain
order.

Grant-loop model
~~~~~~~~~~~~~~~~

The grant-loop model (``grant_loop.m``) fires one rule per clock cycle. The rule reads the
registers below, applies the stalls and bypasses of the plan and writes the registers back.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - started bits
     - one per tag at ``rec_cdesc``, set at the end of the cycle the first luma block is
       offered, read by a waiting descriptor from the next cycle and through the bypass in
       that cycle, cleared in the free cycle
   * - slot table
     - valid, tag, grain counters, done bits, last descriptor granted, last quad out east
       (base), CCLM reads outstanding (respin), older slot, allocation pointer
   * - luma write stage
     - the block accepted in the previous cycle, counted at the end of its write cycle
   * - descriptor queue
     - two entries in order
   * - head mask
     - mask of the head decoded in the previous cycle, valid only if the head has not changed
   * - chroma pipe
     - two granted blocks in order, each with its CCLM reads done or pending

The luma source fills a region grain by grain. East backpressure, the length of the CCLM reads
of a block and the gaps of both sources are free choices in every cycle, without a bound.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

- A slot is freed only when its free event has happened and every done bit of the slot is set.
  Without the second term a region whose chroma has no CCLM block finishes before its own luma,
  and its late luma blocks are counted into a slot that has been freed and is then reused.
  The RTL can register the AND of the done bits as a luma-complete flag per slot, which keeps
  it out of the grant loop and only delays the free by one cycle.
- Only the older of the two slots can be freed. In the base design this never delays a free.
  In the respin, the younger region can otherwise meet its free event while the older region
  still reads for a long CCLM block.
- The mask rectangle [x-1, x+2w) x [y-1, y+2h) is in chroma samples. It covers the corner grain
  that the left tap of the above-row filter needs and the LM_T and LM_L extensions.
- The head descriptor of any mode waits until its region holds a slot. A descriptor whose tag
  has never started stays in the port register, and the port takes nothing behind it.
- A grant clears the head mask, so grants come at most every other cycle.
- A slot freed in cycle t can be allocated in cycle t+1. Its done bits and counters are cleared
  at the end of cycle t.

Four tags suffice for two slots, because the port register takes a descriptor of region R only
after region R-1 has started, which needs region R-2 in a slot and region R-4 freed. The started bit of a
tag is therefore never set and cleared in the same cycle.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a slot holds one region, two slots never share a region or tag, a slot and every queued
       descriptor belong to a started region, a descriptor is accepted only on the started bit
       of its own region
   * - data
     - a granted CCLM block finds every grain of its mask done by its own region, a luma block
       is counted only into the slot of its region, a CCLM read finds its region in a slot,
       no slot is freed while luma of its region is in flight
   * - order
     - descriptors are granted in region order, regions are freed in order, chroma leaves east
       in descriptor order
   * - deadlock
     - the sources can stop at any time, after which every state must drain (stuck detection in
       the message model, stuttering detection and the liveness property "regions in flight
       drain" in the grant-loop model), and a head whose grains are done waits at most one
       cycle

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Revision
     - States
     - Time (s)
     - Result
   * - message
     - base
     - 683,208
     - 15
     - pass
   * - message
     - respin
     - 3,028,484
     - 67
     - pass
   * - grant loop
     - base
     - 118,909
     - 25
     - pass
   * - grant loop
     - respin
     - 459,945
     - 129
     - pass

The figures are from two threads (``MODEL_THREADS=2 make model`` on the
tree of commit ``b19bfc1``). With the port-room ready change of the RTL
freeze section the grant-loop model takes a held offer into the queue with
the same-cycle start again. Each model also runs broken
variants, and each must end in its counterexample. All ten did in that run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
   * - done bits kept over a free (both models)
     - a grant uses done bits of the previous region in that slot
   * - head mask kept over a grant (grant loop)
     - the next head is granted with the mask of the block before it
   * - free without the luma-complete term (both models)
     - a slot is freed while luma of its region is in flight
   * - respin free of either slot (both models)
     - the younger region is freed first
   * - respin free with CCLM reads outstanding (message)
     - a CCLM read finds no slot
   * - free only on request of the next region (both models)
     - deadlock once the sources stop

Each counterexample is also a testbench case. The general check behind them is that no quad of
a CCLM block leaves ``dbf_chroma`` before every luma block of the grains in its mask has been
accepted at ``rec_luma``.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rec_cdata`` and its backpressure, and ``dbf_luma`` backpressure.
- The descriptor port register. The chroma source's held offer stands for the descriptor that
  waits for its region, and it enters the queue on the started bit or with the same-cycle
  start. The RTL takes one more cycle for every descriptor, from the port register into the
  queue.
- The rectangle decode itself. At 2x2 grains every CCLM rectangle covers the whole region, so
  the models draw masks from none, one grain and the whole region.
- Neighbors outside the region, the neighbor stores and the copy of the bottom row at free.
- The lanes and the model unit with their latency, blocks of more than one quad, and ``LANES``.
- AHB, status, interrupt, the ordering-error flag of the respin, resets and scan.
- Upstream errors, such as a descriptor after ``last`` or a tag that never starts.
- Full size. Regions have 2x2 grains instead of 8x8 and two blocks per grain instead of four.

Respin changes
--------------

The base revision is built so that each change of the next stepping is a
rewiring of at most 30 spare gates.

* (a) The slot is freed at its ``reads_done`` event instead of after its last
  quad leaves east, once the region's luma is complete and its slot is the
  older one. The free falls in the first core cycle in which ``STATUS``
  shows ``reads_done``, and a read served in that cycle returns the state
  before the free, so a ``STATUS`` read sees the slot valid with
  ``reads_done`` set in exactly one core cycle.
* (b) A sticky ordering-error flag in the core is set at the end of every
  cycle in which ``held_unstarted`` is 1, is cleared by writing 1 to
  ``EVENTS[1]`` unless it is set in the same cycle, is ORed into the core
  interrupt level, and reads through the status handshake.

Both changes are patches in ``eco/``, applied to a copy of the RTL and bench
(``make respin-bench``). At gate level (``eco/respin_changes.tcl``):

* (a) takes no spare. The four input pins that read ``east_done`` and
  ``east_done_slot`` in the next-state gates of ``free_pending`` move to
  ``reads_done`` and ``reads_done_slot``.
* (b) takes 15 spare gates and two spare flops. An ``hclk`` flop beside
  ``held_data`` holds ``hwdata[1]`` of a host request, which the base leaves
  unread at its pin, and a ``clk`` flop holds the flag. One AOI21 on the
  existing next-state OR of ``irq_core`` adds the flag, and an AO22 on the
  hold of ``rsp_data[1]`` adds the read. ``hwdata[1]`` enters through a
  spare inverter cell and a second inverting spare gate, which stand for the
  port buffer that every switching input has and add the delay that the
  held flop's hold check needs against the port's minimum input delay of 0
  (without them, run 030 missed both: no port buffer, and hold -2.4 ps at
  FF). The flag flop is a crossing from ``hclk`` with the bound of one
  ``clk`` period and no hold check, like the base's ``into_clk`` registers,
  in both modes (``eco/respin_crossings.sdc``).

The dry run on run 012's globally routed database found every net and a free
spare for every gate, the farthest 19.8 um from the logic it joins (record of
run 015, Can the base carry change (b)?). It is repeated with
``make respin-dry-run RESPIN_DB=...`` on the base database of record.

The respin itself is ``make respin`` on the base's final database. It makes
the dry run's plan in one incremental global route, takes the wires off
every touched net, routes them again in detail and hands the result to the
flow's final report and GDS. No cell is added, removed, moved or resized,
and fill stays in place. The script fails on a plan error before any
change, and ``make respin-check`` fails on any cell whose master, place or
orientation differs from the base and on an unrouted net. On run 012's
database, stopped before detailed routing, change (b) took 15 spare cells
and both changes 38 pins on 43 nets (record of run 016).
The XOR of every GDS layer below V1 between the base and the respin
(``make xor-below-v1``) shows that only V1 and the layers above it changed.
``make signoff`` runs the respin, its sign-off and the XOR after the base.

RTL freeze
----------

The RTL was frozen at commit ``1aaa81f``, after the first runs past
placement. The last changes before the freeze were the AHB address phase
kept through the end of ``hresetn`` (design review R14) and the reset gate
of ``rec_cdesc_ready`` moved into the scoreboard, where synthesis can merge it
with the started-bit bypass (run 008 missed that port path by 7.8 ps at SS).
The move did not close the path by itself: in run 010 it still missed by
7.2 ps after placement, with ideal clocks, and met once the port budgets
counted from the built tree.
From here on an RTL change needs a reason from a report, a review or a
failing test, and is listed in this section.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``d0678aa``
     - ``b_qx_end`` and ``b_qy_end`` in the chroma path store bits 3 to 1;
       bit 0, always 1, is implied at every read
     - The sign-off ``rtl`` check on run 011's synthesized netlist showed
       that these words are always written with bit 0 set
       (``{x, 0} + 2^(w+1) - 1``), so their bit-0 flip-flops carried no
       information. A Yosys induction proof of the old and new chroma path
       (bits 3 to 1 paired, old bit 0 against 1) proved all 2,601 points;
       the bench, coverage and mutants gave the same results as before.
   * - ``fae472b``
     - the scoreboard forms ``rec_cdesc_ready`` for each of the four tags
       (started or offered this cycle, queue room, port open) and the
       offered tag selects one; the function is unchanged
     - The same-cycle port path from ``rec_cdesc_tag`` to
       ``rec_cdesc_ready`` missed setup at SS in runs 003, 006, 007 and 011
       and, in run 012's first global route, by 15.2 ps, its only failing
       end point, with every cell on it already SLVT. The tag now passes one
       4:1 selection instead of the started-bit selection, the bypass
       compare and the AND behind them. ``scripts/prove_rtl_change.sh``
       (Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``, with
       memories mapped to registers) proved all 1,051 points of the new
       scoreboard equal to the old one. On a copy with the port-open term
       left out of ``tag_ready`` it failed, with ``rec_cdesc_ready`` the one
       point left unproven. The bench (15 of 15 runs), coverage and mutants
       (26 of 30, 15 of 20 in control) gave the same results as before.
   * - ``8ddb834``
     - ``rec_cdesc_ready`` is the started bit of the offered tag with port
       room and the port-open term, without the same-cycle term from
       ``rec_luma_valid``, ``rec_luma_first`` and ``rec_luma_tag``. A
       descriptor offered with its region's first luma block is accepted
       one cycle later. ``held_unstarted`` keeps the same-cycle term, so
       that descriptor still counts as not early. Replaced by ``350309b``
       below.
     - The port-to-port path from ``rec_luma_first`` to ``rec_cdesc_ready``
       (360 ps in and 360 ps out of 909 ps, with 27 ps of uncertainty)
       missed setup at SS by 14.6 ps in run 012's global route, through six
       SLVT gates, after the path from the tag had missed in runs 003, 004,
       006 to 008, 010 and 011. The two changes before it (the reset gate
       moved into the scoreboard, the ready formed for each tag) shortened
       the path without closing it, so the same-cycle term was taken out. ``scripts/prove_ready_change.sh
       ad3f5b9``, as of commit ``d5e92a8``, ran two SymbiYosys tasks (``formal/ready_change.sby``,
       k-induction with Yices) on the frozen and the changed scoreboard side
       by side, from one arbitrary state. With no descriptor offered in the
       cycle of its unstarted region's first luma block, all 30 registers of
       each copy, every output but the ready, and the descriptor transfers
       agree (task ``same_cycle_excluded``, proven in 25 s). With any inputs,
       the slot, grain and started-bit registers, ``held_unstarted`` and the
       outputs they drive agree, and the changed ready equals the frozen one
       except in that cycle, where it is low (task ``free_environment``,
       proven in 21 s). The script failed on a copy whose ``held_unstarted``
       lost the same-cycle term (``free_environment``), on one whose ready
       lost the port-room term (both tasks), and on a miter that left one
       register uncompared. At commit ``deaff22`` the bench passed 15 of 15
       runs with the figures of the throughput table unchanged, coverage
       stayed at 100% of lines and branches, and mutants at 26 of 30 and 15
       of 20 in control (``signoff run`` with ``--only
       lock,design,bench,coverage,mutants,goals``). The bench fails on the
       frozen scoreboard (run ``review``: 18 cycles of ready before the
       region started, and the three descriptor cases).
   * - ``350309b``
     - ``rec_cdesc_ready`` is the room register of the port register ANDed
       with the core-reset term. Any descriptor is taken when there is
       room. One whose region has not started waits in the port register,
       with the room register cleared, and passes into the queue on the
       started bit of its tag. ``held_unstarted`` follows the oldest
       descriptor that has not passed that check.
     - Run 018 (``2df3c7d`` through global routing with the settings of run
       013) missed setup at SS at ``rec_cdesc_ready`` from
       ``rec_cdesc_tag[1]``, by 12.6 ps after the clock tree and 16.4 ps
       after global routing. After the tree the path took 174.6 ps against
       the 162 ps between the budgets, through the input buffer and port
       wire (33 ps), two buffers that repair put on the tag's fanout (16 and
       18.5 ps), an inverter (6 ps), two OA211 (29 and 41 ps) and the output
       buffer (25 ps). The tag fans out over the descriptor
       registers and ``held_unstarted``, so it cannot go unbuffered, and the
       same path lay under the misses of runs 003 to 012. Design review R17
       had also shown that a ready that follows the tag can deadlock a
       source that waits for ready, and proposed this change.
       ``scripts/prove_ready_change.sh ad3f5b9`` (``formal/ready_change.sby``,
       k-induction at depth 3 with Yices) runs the frozen and the changed
       scoreboard on one descriptor stream. The source raises valid when it
       likes and holds each descriptor until the changed copy takes it, and
       the frozen copy gets a descriptor from a one-entry lag when the
       changed copy took it first. Luma, slot and grant inputs are free, in
       functional mode, and no descriptor with the tag of a slot being
       freed is offered to the frozen copy or held in a port register,
       which legal traffic never does because that tag's next region is
       four regions on. From any start state that the miter's relation
       allows, descriptors enter the queue in the same cycles and order,
       every register behind the port register (the head's slot match
       while the head is valid), ``held_unstarted`` and every output but the
       ready agree, and the frozen copy never takes a descriptor before the
       changed one. It was proven in 29 s. It failed on a copy whose
       ``held_unstarted`` counts every waiting descriptor, on one that moves
       a descriptor into the queue without the started bit, on one whose
       room ignores a waiting descriptor, and against ``2df3c7d``, which
       takes the same-cycle descriptor one cycle later. At commit
       ``258d5ca`` the bench passed its 11 runs with the figures of the
       throughput table unchanged, coverage stayed at 100% of lines and
       branches, and mutants were 26 of 30 and 17 of 20 in control (CI's
       bench step). The bench fails on the scoreboard of ``2df3c7d`` (11
       runs), on a copy whose room ignores a waiting descriptor (9 runs), on
       one whose started bits survive a core reset (run ``resets``) and on
       one whose ``held_unstarted`` counts every waiting descriptor (run
       ``ahb``). The grant-loop model passes with the same-cycle start.
   * - ``c90206e``
     - the scoreboard chooses a region's luma column store at slot
       allocation from a rotation of region columns, not from the CTU size
       and column (Luma neighbor stores)
     - Legal input gave wrong chroma: when the CTU size changed between
       tiles while a region's left-edge CCLM blocks were still queued, the
       next tile's first region wrote the column store that they read.
   * - ``088510c``, merged in ``dc73049``
     - a model read of a Cb or Cr above-row word is held while the word's
       even quad is pending in the combining register (Chroma neighbor
       stores)
     - Legal input gave wrong chroma in the respin: a CTU-top CCLM block
       read a word whose even quad was waiting to be written.

The 1.2 GHz grade needed no RTL change. Run 042 read release 1.2's routed
database at 833 ps, where setup at SS was -57.5 ps with 557 endpoints
short in seven path groups, the worst in the reads of the chroma neighbor
stores into the model unit. That database had been repaired only to
909 ps, and no group was short by more than a threshold swap or a size
step on a few of its stages gives. The flow built the same RTL at 833 ps in the same run and
closed every group (worst +4.2 ps, the store reads), with 16.2% of the
cells SLVT and 51.7% utilization. The RTL, the pipeline table and the
respin's patches therefore stay as frozen for release 1.2.

Interface of cclm_sync
======================

Every data input enters on the west edge and every data output leaves on the
east edge. AHB, ``irq``, test ports, clocks and resets sit on the south edge.
Each valid/ready port transfers in a cycle where both are high at the rising
edge of ``clk``. A source never waits for ready before it raises valid, and
once valid is high it stays high with its data unchanged until the transfer.
A ready has meaning only in a cycle in which its valid is high, because a
ready can follow the data on its port (``rec_luma_first``) and says nothing
about data not yet offered.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps in the 1.1 GHz part and 833 ps in the 1.2 GHz
       grade
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in test modes; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs (chain 0 ``hclk``, 1 to 7 ``clk``)
   * - ``scan_out``
     - out
     - 8
     - chain outputs; 0 in the RTL

West luma (``rec_luma``)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rec_luma_valid``
     - in
     - 1
     - block offered
   * - ``rec_luma_ready``
     - out
     - 1
     - block accepted; low in reset and while a first block has no free slot
   * - ``rec_luma_data``
     - in
     - 160
     - sample at column i, row j in bits ``10*(4*j+i) +: 10``
   * - ``rec_luma_x``, ``rec_luma_y``
     - in
     - 4 each
     - block column and row in the region, in 4-sample units
   * - ``rec_luma_first``
     - in
     - 1
     - first block of a region; the header fields below are valid with it
   * - ``rec_luma_tag``
     - in
     - 2
     - region tag, on every block
   * - ``rec_luma_col``
     - in
     - 6
     - region column in the tile, 64 luma samples a unit
   * - ``rec_luma_quad``
     - in
     - 2
     - 0 TL, 1 TR, 2 BL, 3 BR in a 128x128 CTU; 0 in a 64x64 CTU
   * - ``rec_luma_ctu128``
     - in
     - 1
     - 1 for 128x128 CTUs, 0 for 64x64
   * - ``rec_luma_tile_top``
     - in
     - 1
     - the CTU row is the first of its tile

The region header comes with the first luma block of every region. The CTU
size (``rec_luma_ctu128``) is the same for every region of a tile and may
change at the first region of any tile, without a core reset, while regions
of the previous tile are still in flight. Every 128x128 CTU sends its four
regions in z-order.

West chroma descriptors (``rec_cdesc``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rec_cdesc_valid``, ``rec_cdesc_ready``
     - in, out
     - 1 each
     - handshake; ready as stated below
   * - ``rec_cdesc_tag``
     - in
     - 2
     - region tag
   * - ``rec_cdesc_x``, ``rec_cdesc_y``
     - in
     - 3 each
     - block position in the chroma region, 4 samples a unit
   * - ``rec_cdesc_w``, ``rec_cdesc_h``
     - in
     - 2 each
     - log2 of width and height over 4
   * - ``rec_cdesc_mode``
     - in
     - 2
     - 0 other, 1 LM (INTRA_LT_CCLM), 2 LM_L, 3 LM_T
   * - ``rec_cdesc_avail_t``, ``rec_cdesc_avail_l``
     - in
     - 1 each
     - above and left neighbors available
   * - ``rec_cdesc_avail_tr``, ``rec_cdesc_avail_bl``
     - in
     - 4 each
     - available above-right and below-left samples over 4 (0 to 8)
   * - ``rec_cdesc_last``
     - in
     - 1
     - last block of its region

The upstream engine sets the four availability fields from its decoding order
and from slice and tile limits. The block uses them as given and never
derives them from the block's position or the region header (specification,
CCLM derivation).

The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises, and we call the cycle that begins at that edge cycle R. A region
starts at the end of a cycle in which its first luma block is offered
(``rec_luma_valid`` and ``rec_luma_first`` high with the region's tag on
``rec_luma_tag``), accepted or not, if that cycle is cycle R or later. An
offer made while the core is still in reset starts nothing. A region stays
started until its slot is freed or the core is reset.

The descriptor port register holds up to two accepted descriptors ahead of
the queue. ``rec_cdesc_ready`` is high in a cycle exactly when both of these
hold:

* ``rst_n`` is high and the cycle is cycle R or later;
* the port register has room.

The port register lacks room while it holds a descriptor whose region had
not started by the end of the cycle before, and while two descriptors wait
in it behind a full queue. ``rec_cdesc_ready`` therefore comes from
registers and the reset alone, and takes no input of the same cycle.

Any descriptor is accepted when there is room, whether or not its region
has started. One whose region has not started waits in the port register
and moves on to the queue in the cycle after its region starts. Until then
the port takes nothing more. A descriptor of a started region, or one
offered in the cycle of its region's first luma block, moves on in the cycle
after its acceptance, as soon as the queue has room. A descriptor first
offered in cycle c, whose region's first luma block is first offered in
cycle c+k (k >= 0), is accepted in cycle c if there is room, reaches the
queue at the end of cycle c+k+1 at the earliest, and holds the ready low in
cycles c+1 to c+k.

Luma offers must never wait on the descriptor port. While a descriptor
waits for its region, the port takes no further descriptor, so an engine
that holds a region's first luma block until a later descriptor has
transferred stops for good.

``held_unstarted`` (``STATUS[4]``) is a register. In each cycle it looks at
the oldest descriptor that has not yet found its region started, which is
the one waiting in the port register or, if none waits there, the one
offered at the port. It is 1 in the cycle after each cycle in which that
descriptor's region has not started, where a first luma block of that
region offered in the same cycle counts as a start. In the example above it
is 1 in cycles c+1 to c+k, and with k = 0 it stays 0. A descriptor offered
behind a waiting one is first looked at in the cycle after the waiting one's
region starts. Every early descriptor is therefore counted for exactly the
cycles in which it waited at the port before the port register took it.

A core reset ends every region. Slots, queues, the port register, started
bits, ``EVENTS`` and the regions-freed count are cleared, and the reset does
not count as a free. Descriptors accepted before the reset are dropped.
Afterwards upstream must drop every region that it has in flight and start
again with the first luma block of a region at the start of a tile, because
the neighbor state from before the reset is lost. The first region after a
core reset may carry any tag. A region that upstream
continues without a first luma block never starts. Its first descriptor is
accepted and waits in the port register until a first luma block with its
tag is offered, the ready stays low meanwhile, ``held_unstarted`` is 1 in
every cycle from the one after its first offer, and in the respin
``EVENTS[1]`` is set and ``irq`` rises.

``rec_luma_ready`` depends in the same cycle on ``rec_luma_first`` alone: it
is low for a first block while no slot is free. Its other terms are
registers. Every other output comes from registers, apart from the reset
gating of the readies and valids stated in the specification.

West chroma data (``rec_cdata``)
--------------------------------

One beat per quad position of the current block, in the travel order of the
specification. At 8 lanes bits 43:0 hold the Cb quad and bits 87:44 the Cr
quad, each four 11-bit fields indexed ``2*row + column``. At 4 lanes the port
is 44 bits wide and carries the Cb quad of a position, then its Cr quad. A CCLM block carries
the signed residual, any other block its reconstruction (0 to 1023).

East luma (``dbf_luma``)
------------------------

The accepted luma blocks in arrival order, with every ``rec_luma`` field
unchanged (``dbf_luma_data``, ``_x``, ``_y``, ``_first``, ``_tag``, ``_col``,
``_quad``, ``_ctu128``, ``_tile_top``), handshake ``dbf_luma_valid`` and
``dbf_luma_ready``. ``dbf_luma_ready`` must not wait on ``dbf_chroma``,
because a CCLM block can need a luma block that a stalled east side keeps in
the intake's port register.

East chroma (``dbf_chroma``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``dbf_chroma_valid``, ``dbf_chroma_ready``
     - out, in
     - 1 each
     - handshake; valid is low in reset
   * - ``dbf_chroma_data``
     - out
     - 80
     - reconstructed Cb quad (bits 39:0) and Cr quad (79:40), 10 bits a sample, index ``2*row + column``; at 4 lanes 40 bits, the Cb quad of a position, then its Cr quad
   * - ``dbf_chroma_qx``, ``dbf_chroma_qy``
     - out
     - 4 each
     - quad position in the region
   * - ``dbf_chroma_tag``
     - out
     - 2
     - region tag
   * - ``dbf_chroma_first``, ``dbf_chroma_last``
     - out
     - 1 each
     - first and last beat of a block

AHB-Lite and interrupt
----------------------

The subordinate decodes ``haddr[11:2]``. Every access acts on the whole word
whatever ``hsize``; ``hburst``, ``hprot`` and ``hmastlock`` are ignored and
``hresp`` is always OKAY. Registers marked core are reached by the request and
acknowledge handshake: the data phase waits (``hreadyout`` low) until the
core acknowledges, for at most the cycles that the specification gives
(Crossings), or completes at once while the core is in reset.

``hreadyout`` is high while ``hresetn`` is asserted and until the second
``hclk`` edge after its release. A transfer whose address phase completes
before that edge is ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x43434C00 + LANES``
   * - 0x004
     - ``CONFIG``
     - RW, core
     - bit 0 ``irq_en_region``. A read completes at once from the ``hclk`` copy, and a write waits for the core.
   * - 0x008
     - ``STATUS``
     - RO, core
     - bits 1:0 slot valid, 3:2 slot ``reads_done``, 4 ``held_unstarted``, 5 ``core_reset``, 15:8 regions freed since reset (modulo 256)
   * - 0x00C
     - ``EVENTS``
     - RW1C, core
     - bit 0 ``region_done`` (set when a slot is freed), bit 1 ``order_error`` (respin: set at the end of every core cycle in which ``held_unstarted`` is 1; 0 in the base revision)
   * - others
     - reserved
     - RO
     - read 0, writes ignored

Bits that the table does not list read 0, except bit 5 of an ``EVENTS`` read
while the core is in reset (see Requests that meet). A slot's ``reads_done``
is 0 while the slot is not valid.

``irq`` is a level in the ``hclk`` domain: the core level
``(EVENTS[0] & CONFIG[0]) | EVENTS[1]``, registered in the core, through a
two-stage synchronizer and a register.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write of 1 to ``EVENTS[0]`` in the core cycle in which a slot is freed
     - the set wins and the bit stays 1
   * - a write of 1 to ``EVENTS[1]`` served in a core cycle in which ``held_unstarted`` is 1, including the cycle in which the held descriptor's region has its first luma block offered (respin)
     - the set wins and the bit is 1 from the next cycle
   * - a write of 1 to ``EVENTS[1]``, with the bit at 1, served in the first core cycle in which a descriptor of a region not started is offered (respin)
     - the clear wins, because ``held_unstarted`` is still 0; the bit reads 0 for one core cycle and is set again at the end of the next one, so the core level falls for one ``clk`` cycle and ``irq`` can fall for one ``hclk`` cycle unless ``EVENTS[0] & CONFIG[0]`` holds it high
   * - a ``STATUS`` read served in the first core cycle in which a descriptor of a region not started is offered
     - returns ``held_unstarted`` at 0; it reads 1 from the next cycle
   * - an access to ``CONFIG``, ``STATUS`` or ``EVENTS`` while ``rst_n`` is asserted
     - completes without waiting; a read of ``STATUS`` or ``EVENTS`` returns 0x20 (the ``core_reset`` bit of ``STATUS``); a ``CONFIG`` write updates the ``hclk`` copy, which reaches the core after its reset
   * - a read and a write of one Cb or Cr above-row word in one cycle
     - the write from the merge point takes the cycle; the model's read is issued in the next cycle and returns the new data
   * - a model read of a Cb or Cr above-row word while a write to it is pending, from the cycle after the word's even quad passes the merge point up to the word's write
     - the read waits until the word has been written and is issued in the next cycle, so it returns the new word
   * - a model read and a bottom-row copy write of one luma above-row word in one cycle
     - the read goes first and returns the old data, unless the region being copied is older than the reader and holds the word's columns, in which case the read waits until the copy has written the word
   * - luma completing a grain in the cycle its chroma block is checked
     - the grain counts as done one cycle later, so the grant waits one cycle
   * - a descriptor offered in the cycle its region's first luma block is first offered
     - the descriptor is accepted in that cycle if the port register has room, does not wait for its region, and reaches the queue at the end of the next cycle; ``held_unstarted`` is not set
   * - a descriptor offered while an earlier one waits in the port register for its region
     - the ready is low until the cycle after the earlier one's region starts; it is looked at for ``held_unstarted`` only from that cycle on
   * - a region's first luma block and its descriptor offered while the core is still in reset (cycle R-1 or earlier) and held
     - both are accepted in cycle R and the region starts at its end; the descriptor reaches the queue at the end of R+1; ``held_unstarted`` stays 0
   * - a slot freed in the cycle a grant is evaluated
     - the grant uses the slot state before the free; the slot can be allocated in the next cycle, with its done bits clear
   * - a ``STATUS`` read served in the core cycle in which a slot is freed
     - returns the slot state and regions-freed count from before the free
   * - an access whose address phase completes at the second ``hclk`` edge after ``hresetn`` rises (the first access of a manager on the same reset), while the subordinate is still in reset
     - the address phase is held, ``hreadyout`` is low in the next cycle, and the access starts at the third edge and takes effect as usual

.. ===========================================================================
.. specification.rst : sctp_demux block specification
.. ===========================================================================

======================================
sctp_demux Block Specification
======================================

1. Design
=========

The block takes mirrored SCTP packets from one pair of 100GbE tap ports on a
256-bit AXI4-Stream, splits them into chunks, finds the association of each
chunk, puts DATA chunks back into TSN order, chooses an output for each
message from its Diameter Session-Id, and sends each chunk as a record on a
256-bit egress stream with ``tdest``. A signaling probe switch carries eight
copies. The block is one hardened level, ``sctp_demux``, built flat on ASAP7
at 1.0 GHz, with about 50,000 instances and nine SRAM macros. A derivative
level with four window slots and eight macros, ``sctp_demux_w4``, is given in
section 11.

The ports, registers and record format are given in the *sctp_demux Interface
Specification*. This document gives the function, the units, the timing and
the physical plan.

Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, power and IR
drop at TT, all with 5% OCV. The SRAMs are the kit's fakeram macros, which
have a typical Liberty view only, so every figure that rests on them is an
estimate.

2. Normal operation
===================

An ingress packet is one SCTP packet, common header first. The block reads
the verification tag and the port pair from the common header, then walks the
chunks. Each DATA chunk is realigned so that its first byte is in lane 0,
written into the chunk buffer, looked up, hashed if it is the first fragment
of a Diameter message, and committed to the TSN window of its association.
A committed chunk that is next in TSN order is released at once, together
with any held chunks that follow it without a gap. Released chunks are read
from the buffer in release order and leave as records. Every other chunk type
is counted by type and dropped, except that ABORT and SHUTDOWN COMPLETE also
close their association.

The rates are one beat per cycle on each stream and one committed chunk every
two cycles. A chunk that learns an entry takes one cycle more (section 5.3).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

``clk`` runs at 1.0 GHz and clocks everything but the AXI4-Lite bus
interface. ``axil_clk`` runs at 500 MHz. It is divided from the same source
at the chip's clock generator, enters on its own port, and is timed as
synchronous with ``clk``, with rising edges aligned. Transfers between the two
domains are therefore timed paths with a 1 ns window, and need no
synchronizer.

A request from the bus interface is a pulse one ``axil_clk`` cycle wide, which
``clk`` sees for two cycles. The core takes it on its rising edge. The core
answers with a pulse two ``clk`` cycles wide, which ``axil_clk`` samples
exactly once. No toggle is used, because the two domains are reset apart and
a toggle pair left out of step would make a phantom or a hung access.

3.2 Resets
----------

``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each passes
through its own reset synchronizer of three flip-flops, and every register
then uses a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Assertion and release each take effect three edges of the
domain's clock after the port changes.

Both resets must be asserted after power-up. Until the first reset of a
domain has come through its synchronizer, that domain's outputs are
unspecified and may show transfers.

A low pulse that lasts at least two periods of the domain's clock is sure to
reset the domain: 2 ns on ``rst_n`` and 4 ns on ``axil_rst_n``. Such a pulse is
sampled low on at least one edge with full setup and hold margin, and the
synchronized reset is then asserted for as many cycles as the pulse was sampled
low, starting three edges after the port falls. A shorter pulse may be missed,
and then nothing happens, or it may be sampled on one edge, and then it acts as
a complete reset of one cycle. A partial reset can't occur, because every
register of the domain takes the synchronized reset on the same edge. The
synchronizer's second and third flip-flops resolve a sample taken during the
edge's aperture before it reaches any register of the core. In the bus
interface the second flip-flop's output also holds the handshakes low, after
one ``axil_clk`` period of resolution.

The table below counts the edges of the domain's clock from the first edge
that samples the port low (edge 1), for a pulse sampled low on ``n`` edges.
The registers take the reset on the edge after the synchronized reset is
asserted. ``s_axis_tready`` is gated with the synchronized reset, so the core
takes no beat on an edge at which its registers take the reset. The core's
valid outputs come from registers, so a beat offered on edge 4 still leaves
with the state from before the reset. The bus interface holds its ready and
valid outputs low from the edge after the synchronizer's second flip-flop has
sampled the reset, so that it takes no request that the reset would lose and
offers no response from before the reset. The table holds in functional mode.
In scan mode the synchronizers are bypassed, and the registers take the reset
on the edges that sample the port low.

.. table:: Edges of a reset pulse

   ===================================================  ================================  ================================
   Event                                                Core                              Bus interface
   ===================================================  ================================  ================================
   Synchronized reset asserted                          After edge 3                      After edge 3
   Registers take the reset                             4 to ``n + 3``                    4 to ``n + 3``
   Last transfer taken by the block                     3                                 2
   Last transfer offered by the block                   4                                 2
   Ready outputs low                                    After edge 3                      After edge 2, up to edge
                                                                                          ``n + 4``
   Valid outputs low                                    After edge 4                      After edge 2, up to edge
                                                                                          ``n + 4``
   First edge out of reset                              ``n + 4``                         ``n + 4``
   ===================================================  ================================  ================================

**Core reset alone.** While the synchronized core reset is asserted, all core
state is cleared and the chunks in flight are lost. After its release the core
writes zero into every word of the keys, state, window and port map macros,
one address per cycle for 256 cycles, because a table left over from before
the reset would release another association's blocks. Until that clear ends:

* ``s_axis_tready`` is low (from the synchronized reset's assertion, after
  edge 3),
* ``m_axis_tvalid`` is low, and stays low until the first record,
* the STATUS register's READY bit is 0,
* every AXI4-Lite access to a core register completes with SLVERR, including
  one already outstanding when the reset is asserted.

The clear writes one address on each edge from ``n + 4`` to ``n + 259`` of the
table above. STATUS.READY is 1 after edge ``n + 259``, and ``s_axis_tready``,
whose ready register follows READY, rises after edge ``n + 260``. The bus interface sees the
core on each ``axil_clk`` edge as it stood after the ``clk`` edge before it.
An AXI4-Lite response given on ``clk`` edge 4 or earlier therefore carries the
core's own answer, one given on edges 5 to ``n + 259`` is SLVERR, and a
request taken on edge ``n + 260`` or later is answered normally.

A record that was being sent when the reset was asserted never gets its
``tlast``; the egress receiver must discard its open record when ``rst_n`` is
asserted. Records still leave whole up to edge 4, so the record to discard is
the one left open after that edge. On ingress, the source may be in the middle
of a packet when the core comes out of reset. The ingress slice therefore
discards every beat up to and including the first beat with ``tlast`` after
the clear, counts them in
RESYNC_BEATS, and shows STATUS.RESYNC while it does so. The first whole
packet after each core reset is consequently lost as well when the reset fell
between packets.

The configuration registers, the port map and the counters belong to the core
domain, so a core reset returns them to their reset values.

**AXI4-Lite reset alone.** Only the bus interface is reset. Configuration,
the port map and the counters are unchanged and traffic goes on. From after
edge 2 of the table above to edge ``n + 4`` no AXI4-Lite channel accepts a
transfer (``awready``, ``wready`` and ``arready`` are low) and no response is
valid. A response that is valid before edge 2 holds until that edge, also
when the master has stopped waiting for it. After a pulse of
one edge, edge 2 is also the first edge that samples the port high, so a
master that raises ``rready`` or ``bready`` there may still take that
response. A request that the master raises after the reset is taken on edge
``n + 5`` at the earliest and answered normally. A request that the core had
already taken completes in the core; its response is dropped.

The bus synchronizer gives a second output, high once neither of its last two
flip-flops shows reset (always high in scan mode), and the bridge ANDs it into
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``. The bridge's
state register still runs meanwhile, but it leaves TAKE_READ only on an edge
at which ``arready`` was offered, and its other moves wait for a handshake or
for the core's answer, so it issues no request that the master has not handed
over. Edge 3 leads into the reset, which clears whatever state the cycles
after edge 2 reached.

3.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
100 MHz tester clock, ``scan_mode`` is 1 and ``scan_en`` is 1. ``scan_mode``
bypasses both reset synchronizers, and ``scan_en`` opens every clock gate
through its test enable. There are 24 scan chains, balanced within one
flip-flop. The ``axil_clk`` domain holds only the bus interface, so one chain
starts with its flip-flops and enters the ``clk`` flip-flops through a lockup
latch (DLLx1). No other chain crosses a domain. Scan flip-flops are swapped in
and stitched by location in the layout flow; the scan ports stand in the RTL
with ``scan_out`` tied low until stitching.

4. Internal streams
===================

The internal chunk stream follows the conventions for variable-length lists
in *FPGA Acceleration for Big Data Analytics: Challenges and Opportunities*,
section III.B: 32 byte lanes, a strobe bit for each lane, and ``last`` on the
beat that ends the list. A ``last`` beat may carry no valid lane. Lane 0
(``data[7:0]``) carries the first byte. Multi-byte protocol fields are in
network byte order, so the first byte of a field is its most significant.

The chunk stream (``ck_*``) carries one item per DATA chunk and one per
closing chunk, with these signals besides data, strobe and ``last``:

.. table:: Sideband of the chunk stream

   ============  ======================================================
   Signal        Meaning
   ============  ======================================================
   ``ck_first``  First beat of an item
   ``ck_close``  The item is an ABORT or SHUTDOWN COMPLETE: one beat,
                 no valid lane, ``last`` set
   ``ck_error``  On the ``last`` beat: the chunk was cut short by the
                 packet's ``tlast`` and must be dropped
   ``ck_key``    Verification tag, source port and destination port of
                 the packet, as ``{vtag, sport, dport}``
   ``ck_user``   ``s_axis_tuser`` of the packet's first beat
   ============  ======================================================

A DATA item holds the whole chunk as received, its 16-byte header included,
and stops at the chunk's length field, so padding is removed. A beat moves
when the chunk buffer, the session stage and, on a first beat, the lookup can
all take it; none of their ready signals depends on the valid signal.

Between units, every per-chunk result is a valid and ready stream that keeps
chunk order. The reorder manager joins the lookup result, the buffer write
result and the session result of the same chunk.

5. Units
========

Each unit is one module in one file. SRAMs, clock gates and synchronizers
stand only behind their wrappers (``sram_256x64``, ``sram_256x128``,
``sram_256x32``, ``clock_gate``, ``reset_sync``). Wide pipeline registers are
clock-gated through ``clock_gate``, enabled by their valid bits.

.. table:: Units and their memories

   ===================  =========================================  ==================
   Unit                 Function                                   Memories
   ===================  =========================================  ==================
   ``ingress_slice``    Register slice on the ingress ports,       none
                        resynchronization after a core reset
   ``chunk_splitter``   Common header, chunk walk, realignment     none
                        with its byte rotator, counts by type
   ``assoc_lookup``     Two-way hashed key table, learn, close,    keys 256x64
                        aging
   ``reorder_manager``  Commit pipeline, windows, hold sweep,      state 256x64,
                        flush, release queue                       window 2 x 256x128
   ``chunk_buffer``     Two banks, write queue, block allocator,   4 x 256x128
                        link table, metadata store
   ``session_stage``    Session-Id fold, XOR tree, port map        port map 256x32
   ``rewriter``         Record header, byte rotator, egress,       none
                        block freeing
   ``axil_bridge``      AXI4-Lite slave (``axil_clk``)             none
   ``core_regs``        Registers, counters, table clear           none
   ===================  =========================================  ==================

5.1 Ingress slice
-----------------

A full register slice (two entries) on every ingress port, so that the
400 ps input budget ends at a flip-flop. Its ready comes from a register,
ANDed with the synchronized core reset so that it is low on every edge at
which the registers take the reset. It holds ``s_axis_tready`` low while
the core is in reset or clearing its tables, and applies the
resynchronization rule of section 3.2.

5.2 Chunk splitter
------------------

Beat 0 of a packet holds the common header: source port (bytes 0 and 1),
destination port (2 and 3), verification tag (4 to 7) and checksum (8 to 11).
The checksum is not checked. Chunks start at byte 12. Each chunk header holds
type (byte 0), flags (byte 1) and length (bytes 2 and 3), which counts the
4-byte header but not the padding; the next chunk starts at the length
rounded up to a multiple of four. The DATA chunk header continues with TSN
(bytes 4 to 7), stream identifier (8, 9), stream sequence number (10, 11) and
payload protocol identifier, PPID (12 to 15). Its flags are U (bit 2), B
(bit 1) and E (bit 0). These formats are those of RFC 9260, *Stream Control
Transmission Protocol*, sections 3.1 to 3.3.1.

``s_axis_tkeep`` is taken as a run of ones from lane 0: all ones on every beat
but the last, whose count of ones gives the packet's end. Each chunk is
counted by its type (types 15 and above in one counter) and then handled:

.. table:: Chunk handling in the splitter

   ===============================================  ==========================================
   Chunk                                            Action
   ===============================================  ==========================================
   DATA, length 17 to 2,048, inside the packet      Emitted on the chunk stream, realigned
   DATA, length over 2,048                          Skipped and counted in OVERSIZE
   DATA cut short by ``tlast`` after its 16-byte    Emitted up to the packet's end with
   header                                           ``ck_error``; counted in TRUNCATED
   DATA, length 17 to 2,048, cut short by           Malformed: nothing emitted, no lookup;
   ``tlast`` inside its 16-byte header              counted in MALFORMED
   ABORT (6), SHUTDOWN COMPLETE (14)                A close item
   Any other type                                   Dropped after its type count
   Length under 4, or DATA with length under 17     Malformed: the rest of the packet is
                                                    dropped; counted in MALFORMED
   Packet of 12 bytes or fewer                      Counted in MALFORMED, nothing emitted
   ===============================================  ==========================================

A chunk header cut short by ``tlast`` is malformed, and so is a packet with
no chunk header at all. A header of fewer than four bytes is not counted by
type. A chunk whose header is counted is counted even when it is malformed;
the chunks after it are not read. A DATA chunk cut inside its 16-byte header
is counted by type when its header is decoded and in MALFORMED when its one
output beat is formed, which may be a few cycles later; the beat is then
taken from the window and not sent. The walk decodes a chunk from its first
four bytes, so a DATA chunk whose TSN is cut is found only at that beat, the
first beat of a DATA item that ends the packet before its lane 15, and the
splitter counts it in MALFORMED in place of TRUNCATED. The walk may have moved
on by then and may find a malformed packet in the same cycle. The second
count is then owed and pulsed in a later cycle, and since each packet gives
at most one of the two, the debt stays within the three items in flight. A
packet whose next chunk
would start at or past its end (a last chunk without padding) ends cleanly.
A close chunk whose header lies in the packet gives its close item even when
its length runs past ``tlast``. A DATA chunk over 2,048 bytes that is also cut
short counts only in OVERSIZE. A ``tlast`` beat with no ``tkeep`` bit set ends
the packet at the end of the beat before it.

The splitter looks at three beats: two held beats and the one arriving. It
decodes one chunk header per cycle in the held and arriving beats, and cuts
each output beat from the older held beats through a 32-lane byte rotator, so
output beat ``k`` of a chunk holds its bytes ``32k`` to ``32k+31``. Up to
three decoded items wait in order. ``ck_key`` and ``ck_user`` hold for every
beat of an item, and lanes outside the strobe carry unspecified bytes.

The splitter's rate, with ingress valid and the chunk stream ready, follows
from three numbers for each input beat ``e``: ``h`` the chunk headers wholly
in it, ``b`` the output beats that start in it (the first beat of each item
that starts there and each further 32-byte step of a DATA chunk), and the
output backlog ``L``, 0 at first. The beat takes ``max(1, h, L + b - 1)``
cycles, and ``L`` becomes ``max(0, L + b - cycles)``. Ingress therefore runs
at one beat a cycle while no beat holds two chunk headers and no two beats
that each start two output beats follow one another. The ingress slice and
the splitter take three cycles from the port to the chunk stream.

5.3 Association lookup
----------------------

The key is ``{vtag, sport, dport}`` (64 bits), so both paths of a multihomed
association reach one entry. Each key has two candidate indexes:

* ``h0`` is the XOR of the key's eight bytes,
* ``h1`` is the XOR over ``i`` of byte ``i`` rotated left by ``i`` bits,

where byte 0 is key bits 7:0 (the low byte of ``dport``). The keys macro holds
the key of each entry. Each entry also has a two-bit state in flip-flops:
FREE, LIVE or AGED, and an activity bit. All entries are FREE after reset.

A lookup reads the keys at ``h0`` and then at ``h1``, one read a cycle, so it
takes two cycles, matching the chunk rate. An entry matches when it is LIVE
or AGED and its key equals the chunk's key. The outcome, in chunk order:

.. table:: Lookup outcomes

   ==============================================  ================  ==============================
   Case                                            Result            Entry
   ==============================================  ================  ==============================
   DATA, match at ``h0`` or ``h1``                 HIT               LIVE, activity set
   DATA, no match, a FREE candidate                LEARN             key written (one stall
                                                                     cycle), LIVE, activity set
   DATA, no match, no FREE but an AGED candidate   LEARN             as above, replacing it
   DATA, no match, both candidates LIVE            MISS              none; counted UNMATCHED
   Close, match                                    CLOSE             FREE at once
   Close, no match                                 CLOSE_MISS        none
   ==============================================  ================  ==============================

``h0`` is preferred when both candidates qualify. A learn or close is seen by
the next lookup, whatever its key: a key written by a learn reaches a read
already in flight through a bypass. Descriptors wait in a queue of four in
front of the lookup, and results in the same slots until the reorder manager
takes them. UNMATCHED counts each MISS as it is decided, also for a chunk that
is later dropped as truncated. MISS and CLOSE_MISS results carry index 0.

The aging sweep visits one entry every AGE_STEP cycles. A LIVE entry whose
activity bit is set has the bit cleared. A LIVE entry whose activity bit is
already clear and whose window is empty (its occupied bit from the reorder
manager is 0) becomes AGED. An AGED entry still matches until a learn takes
its index, so an association that resumes after aging keeps its cumulative
TSN. AGE_STEP of 0 stops the sweep, and values under 2 act as 2. A visit
waits while a lookup result waits for the reorder manager, because the
result's chunk may be about to fill a window that the occupied bit does not
show yet; an entry aged then could be learned over and its held blocks lost.
A visit that meets a lookup decision on its own entry counts as after it.

5.4 Reorder manager
-------------------

5.4.1 Words
~~~~~~~~~~~

The state word (state macro, 64 bits) of an entry holds:

.. table:: State word

   =========  ====================  ==================================================
   Bits       Field                 Meaning
   =========  ====================  ==================================================
   31:0       ``cum_tsn``           Cumulative TSN: every TSN up to it is done
   39:32      ``message_tdest``     ``tdest`` of the message in progress
   40         ``in_message``        A first fragment has been released
   41         ``skipped``           ``cum_tsn`` was reached by skipping a gap,
                                    so the next chunk released is marked GAP
   63:42      reserved              Zero
   =========  ====================  ==================================================

The window word holds ``WINDOW_SLOTS`` slots of 32 bits, slots 0 to 3 in
window macro 0 and slots 4 to 7 in window macro 1. Slot ``i`` holds the chunk
with TSN ``cum_tsn + i + 1``, so no TSN is stored.

.. table:: Window slot

   =========  ==========  ==================================================
   Bits       Field       Meaning
   =========  ==========  ==================================================
   0          valid       The slot holds a chunk
   6:1        block       First buffer block
   7          bank        Start bank
   14:8       beats       Length in beats, 1 to 64
   15         B           First fragment
   16         E           Last fragment
   17         U           Unordered
   25:18      tdest       Port map result for a first fragment
   31:26      reserved    Zero
   =========  ==========  ==================================================

TSNs compare in serial number arithmetic: ``d = TSN - cum_tsn - 1`` is taken
as a signed 32-bit number.

5.4.2 Commit operations
~~~~~~~~~~~~~~~~~~~~~~~

The reorder manager performs one operation every two cycles. A chunk
operation joins one lookup result, one buffer write result and one session
result, all of the same chunk. The hold sweep and the register flush issue
operations of their own; a pending sweep or flush operation goes ahead of the
next chunk.

.. table:: Operations

   ================  =====================================================================
   Operation         Effect
   ================  =====================================================================
   HIT               Commit the chunk to its entry's window (section 5.4.3)
   LEARN             Write a fresh state word (``cum_tsn = TSN - 1 - LEARN_BACKOFF``,
                     no message) and an empty window, then commit the chunk
   MISS              Release the chunk at once with no window, unmatched, default tdest
   CLOSE             Release every held chunk in order, skipping gaps; clear the window
                     and the occupied bit
   CLOSE_MISS        Nothing
   SWEEP             Release every held chunk in order, skipping gaps; ``cum_tsn``
                     moves to the last one released; marked swept
   ================  =====================================================================

A chunk with ``wr_error`` is dropped whatever its lookup result, but a LEARN
still writes its fresh words. A CLOSE releases like a SWEEP: its chunks are
marked swept, and the gaps between them count in GAP_TSNS and mark GAP. A
MISS leaves with DEFAULT_TDEST, index 0 and no GAP mark.

5.4.3 Policy at the limits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit of a chunk with offset ``d`` follows the first row that applies:

.. table:: Commit policy

   ================================================  ===========================================================
   Case                                              Action
   ================================================  ===========================================================
   ``d < 0``, or slot ``d`` valid                    Duplicate: dropped and counted in DUPLICATES
   ``d >= WINDOW_SLOTS``                             Held chunks before the new position are released in order,
                                                     skipping and counting gaps, until the chunk fits in the
                                                     last slot
   Chunk would be held, and its blocks would bring   Forced: every held chunk before it is released in order,
   the held blocks over 64 - 8 (also after the       skipping gaps, then the chunk is released as in order;
   shift of the row above)                           counted in FORCED
   Otherwise                                         Inserted into slot ``d``
   ================================================  ===========================================================

After every operation the leading run of valid slots is released in TSN
order, the window shifts past it and ``cum_tsn`` advances. The TSNs skipped
by a gap are added to GAP_TSNS, and the first chunk released after a gap is
marked so in its record header. One operation can skip up to
2^31 - ``WINDOW_SLOTS`` TSNs, when a chunk with ``d = 2^31 - 1`` meets an empty
window. All of them are added in that operation, and GAP_TSNS wraps at 2^32
like every counter.

The held-block count is the number of buffer blocks that belong to chunks
sitting in windows (``ceil(beats / 8)`` for each chunk). The forced rule uses
the count from before the operation, which is the safe side. Keeping it at or
under 56 leaves eight blocks, the in-order reserve, for chunks that go
straight out, so an out-of-order association can never stop in-order traffic.
An in-order chunk that finds no free block waits at ingress; only egress
back-pressure empties the reserve, and egress frees it.

5.4.4 Fragments and ``tdest``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each released chunk gets its ``tdest`` in release order:

* a chunk without an entry (MISS) goes to DEFAULT_TDEST,
* a first fragment (B set) takes the ``tdest`` its slot holds (section 5.6),
  and sets ``message_tdest`` to it and ``in_message`` to 1,
* a later fragment takes ``message_tdest`` if ``in_message`` is 1, else
  DEFAULT_TDEST,
* a last fragment (E set) clears ``in_message`` after it is released.

The slot keeps the ``tdest``, not the session bucket, because a first fragment
released from the window has no cycle left to read the port map.

5.4.5 Hold sweep and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

An occupied bit and a two-bit age sit beside each entry in flip-flops. The
age restarts at 0 when the window becomes occupied and whenever ``cum_tsn``
advances, so an association that makes progress is never swept. Every
HOLD_TICK cycles the age of each occupied entry counts up, saturating at 3.
An entry whose age reaches 3 is swept: a SWEEP operation releases its window.
Due entries are swept lowest index first, and a sweep waits while the release
queue is full. HOLD_RELEASES counts every sweep issued by the hold sweep, also
one that finds the window already emptied by a chunk committed meanwhile.
A chunk therefore waits between two and three HOLD_TICK periods behind a gap
that does not fill. HOLD_TICK of 0 stops the sweep. Writing 1 to
CONTROL.FLUSH issues one SWEEP operation for each occupied entry, in index
order, scanning one entry a cycle, so a flush takes at least 256 cycles;
FLUSH reads 1 until the last is issued, and a write of 1 while it runs is
ignored. Chunks committed while a flush
runs are handled as usual, so an entry flushed earlier may hold chunks again
when the flush ends.

5.4.6 Pipeline
~~~~~~~~~~~~~~

Operation ``k`` reads the state and window macros at its index in cycle
``2k``. In cycle ``2k+1`` it compares, inserts, releases and shifts, and puts
the new words into a bypass register with the index. The macros are written
from the bypass register in cycle ``2k+3``, when no read takes place. Only
the valid bits and ``cum_tsn`` stay in this loop: every outcome is prepared
for each offset from the valid bits alone and picked by the low bits of
``cum_tsn``, while the slot contents and the message state settle a cycle
later in a batch register. Operations therefore issue two cycles apart, or
four or more, never three.
Operation ``k+1`` reads in cycle ``2k+2`` and so sees the old words when it
has the same index as operation ``k``: it then takes the bypass register in
place of the macros' data. Operations two or more apart read the written
words. The window update is thus fixed at two cycles, an SRAM read then
compare, insert and write-back, and pipelining cannot open that loop.

Released chunks leave in a batch of up to ``WINDOW_SLOTS + 1`` entries. A
serializer works out each entry's ``tdest`` and GAP mark and hands the entries
to the rewriter one a cycle through a release queue of 32 entries. An
operation waits while the serializer is busy. Records leave one at a time in
release order, so the queue holds every chunk that can arrive while the
longest record leaves (65 beats, a chunk every two cycles). With fewer
entries, short chunks behind a long record fill it, the operations stop and
ingress stops with them although blocks are free. With the lookup's four
result slots and the chunk buffer's four write results ahead of the reorder
manager, a queue whose pointers wrap at its depth runs the pattern of one
2,000-byte and 30 40-byte chunks at 911 beats per kcycle with 24 entries and
at 1,000 with 28, and 28 entries also hold one 2,048-byte and 32 40-byte
chunks at 1,000. The queue has 32 entries of 37 bits, each with its own clock
gate, and its pointers wrap at a power of two. From taking a chunk's three
results to its release entry takes three cycles.

5.4.7 Protocol model results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window protocol is checked by two Murphi models, which ``make model``
runs outside CI. The message model takes each commit operation as one step
and lets ingress, the lookup, the commit, closes, hold sweeps and egress act
in any order. The pipeline model runs the commit loop cycle by cycle, with the
state and window macros, the bypass register, the pending write-back, the
occupied and age flip-flops, the free list, a release queue and the egress
ready of each cycle. Both hold two associations, two window slots, a 4-bit
TSN, a learn backoff of one TSN and chunks of one or two blocks. The message
model has four blocks with a reserve of two, and the pipeline model three
blocks with a reserve of one and a release queue of three entries. These are
the smallest sizes at which chunks compete for slots and blocks.

Both models check that releases within an association follow TSN order with
every skipped TSN counted, that every buffer block has exactly one holder,
and that the held-block count matches the windows and keeps the reserve. An
operation that a state does not expect fails an assertion. Every state must
also drain once no new chunk arrives. In the message model ingress and the
commit requests must then complete without a sweep, and sweeps must empty
every window. In the pipeline model the pipeline, the windows and the queue
must empty with egress ready and each age expiring as soon as it may.
Fragments, ``tdest``, the lookup's hashing and aging, and the counters are
left out, and TSNs wrap at 16 values.

Each protective rule of the design was switched off in a copy of its model.
The table below gives what then fails, the shortest counterexample, the part
of the design that holds the rule, and the section of the ``model_traces``
bench run that replays the counterexample on the block at its own sizes
(eight slots, 64 blocks, a reserve of eight). Each replay is built to fail on
a block without the rule, and the run was seen to fail on copies of the RTL
with each rule but the close in chunk order taken out. At the pipeline
model's own bound the release queue holds as many chunks as the buffer has
blocks and cannot overflow (658,509 states with no wait), so the queue is cut
to two entries for that case. The last four rows found nothing at these
bounds.

.. table:: Protocol model findings

   ======================  ==========================  ==========================================  ========================  ================================
   Rule                    Without it                  Counterexample, or why none                 Held by                   Bench section
   ======================  ==========================  ==========================================  ========================  ================================
   Hold sweep              Windows never drain (both   A new association's first chunk waits       Hold ages and the SWEEP   First chunk held by the backoff:
                           models)                     behind the LEARN_BACKOFF TSNs, and no       operation (section        released swept two to three
                                                       other chunk of it follows.                  5.4.5)                    HOLD_TICK periods later
   In-order reserve        Ingress waits for a block   Two associations hold their first chunks    Forced rule above 56      Windows take the buffer: first
                           that only a sweep frees     in three of the four blocks, and the next   held blocks (section      chunks hold 56 blocks with no
                           (message model), also with  chunk of two blocks finds one block free.   5.4.3)                    sweep, a one-block first chunk
                           a reserve one block                                                                               is forced, and in-order chunks
                           smaller than the largest                                                                          of 2,048 bytes pass
                           chunk
   Copy of a held TSN      Windows never drain         A copy of a held first chunk, right behind  Duplicate rule for a      Copies of a held TSN: in the
                           (message model), a block    it through the bypass, takes over its       valid slot (section       same packet and two operations
                           with two holders (pipeline  slot, and the first copy's block is never   5.4.3)                    later
                           model)                      freed.
   Bypass register         Read of a word that no      The copy two cycles behind a learning       Bypass register (section  Chunk right behind a learn, on
                           operation has written       chunk reads the macros before the learn's   5.4.6)                    an entry whose closed
                           (pipeline model)            write-back.                                                           association left its words 1,000
                                                                                                                             TSNs behind
   Close releases          A block with no holder      An ABORT for an association whose first     CLOSE operation (section  Close of a held window, then a
                           (both models)               chunk is held clears the entry with the     5.4.2)                    fresh learn of the same key
                                                       chunk still in its window.
   Close in chunk order    Lookup and reorder manager  A close acted on at the lookup, right       CLOSE takes a commit      Close right behind the learning
                           disagree on the entry       behind the association's learning chunk,    operation in chunk order  chunk, in one packet
                           (message model)             finds no entry yet, and the chunk's commit  (section 5.4.2)
                                                       then makes one that the lookup holds free.
   Truncated chunk learns  Lookup and reorder manager  A new association's first chunk is cut      LEARN with ``wr_error``   Truncated chunk that learns, on
                           disagree on the entry       short by ``tlast``. The lookup has learned  writes the fresh words    an entry holding another
                           (message model)             the entry, but the dropped chunk writes no  (section 5.4.2)           association's words; its
                                                       words.                                                                retransmission leaves without
                                                                                                                             GAP
   Sweep as an operation   A block with two holders    After a held first chunk and a dropped      SWEEP issues as an        Sweep against a commit, and
                           (pipeline model)            copy of it, a sweep empties the window in   operation and takes the   against a changing window: a
                                                       the macros directly, and the copy's         bypass (sections 5.4.2    flush meets a copy, a gap fill
                                                       write-back, still pending, restores the     and 5.4.6)                or a new held chunk at each
                                                       released chunk.                                                       offset from -24 to 24 cycles
   Blocks freed as read    A block with two holders    A two-block first chunk is forced out of    Each block freed after    Blocks freed as they are read: a
                           (pipeline model)            the reserve. As egress starts it, both      its last beat is read     forced chunk of 2,048 bytes
                                                       blocks return to the free list while the    (section 5.7)             stalls at egress, and the next
                                                       second is unread.                                                     in-order chunk waits at ingress
   Room for a release      Release queue overflow      With egress stalled, a dropped copy waits   An operation waits while  Release batches with egress
                           (pipeline model, with the   in the queue and a chunk beyond the window  the serializer is busy    stopped: batches of seven and
                           queue cut to two entries)   releases two held chunks.                   (section 5.4.6)           eight back to back
   Old TSN dropped         Nothing found (message      With 16 TSN values a TSN at or below the    Duplicate rule for a      No trace. The reordering run
                           model, 3,345,500 states)    cumulative TSN looks 9 to 15 ahead, and     negative ``d`` (section   sends TSNs below the cumulative
                                                       the order check, taken modulo 16, accepts   5.4.3)                    TSN
                                                       its release.
   Learn backoff           Nothing found (message      A chunk just below the learning one is      LEARN_BACKOFF (section    No trace. The reordering run
                           model with no backoff,      then a counted duplicate, which no checked  5.4.2)                    sends the second chunk of a new
                           1,069,470 states)           property forbids.                                                     association first
   Age restart             Nothing found (pipeline     Sweeping an association that makes          Age restart when          No trace. The reordering run
                           model, 459,819 states)      progress only turns its late chunks into    ``cum_tsn`` advances      holds one window while another
                                                       counted duplicates.                         (section 5.4.5)           makes progress
   Sweep before chunk      Nothing found (pipeline     The drain check stops new chunks, so a      A pending sweep goes      No trace. The invariants run
                           model, 179,040 states)      sweep kept waiting by a stream of chunks    ahead of the next chunk   flushes while traffic runs
                                                       is not seen.                                (section 5.4.2)
   ======================  ==========================  ==========================================  ========================  ================================

The pipeline model also passes with no reserve (496,705 states), because its
drain lets the hold sweep free the windows. The reserve is needed where
in-order traffic must pass without a sweep, which is what the message model
checks.

``make model-counterexamples`` builds the ten cases above that fail, as
fourteen runs (both models for the first, third and fifth rows, and a reserve
of none and of one block), and passes only when each run fails with its
expected error. The runs below were measured at commit 613a2a0 with one
checker thread, the checkers compiled with ``-O2 -mcx16``.

.. table:: Protocol model runs

   ==========================  ==============  ==============  ============
   Run                         States          Rules fired     Time
   ==========================  ==============  ==============  ============
   Message model               1,423,713       7,365,625       103 s
   Pipeline model              455,143         9,164,059       113 s
   Fourteen counterexamples    11 to 14,496    34 to 120,117   89 s in all
   ==========================  ==============  ==============  ============

Both models finish well inside the five-minute limit, so neither is cut
down.

5.5 Chunk buffer
----------------

The buffer holds 16 KB in two banks. A bank is two 256x128 macros side by
side, 256 words of 256 bits. Space is allocated in blocks of 256 bytes: block
``b`` is words ``4b`` to ``4b+3`` of both banks, eight beats in all, so there
are 64 blocks. Beat ``i`` of a chunk lies in bank ``start XOR i[0]``, word
``4 * block(i / 8) + i[2:1]``, where ``block(n)`` follows the link table from
the chunk's first block. The start bank of each chunk is the bank after the
last beat written, so the write stream alternates banks whatever the chunk
lengths, and in-order reads follow the same sequence.

Each bank does one access a cycle, and a read from the rewriter takes the bank
first. Beats wait in a write queue of four entries, so there is almost always
a beat for the bank that is not being read. A chunk's buffer result is issued
after its last beat is in the macros. Free blocks are kept in a 64-bit map and
allocated when a chunk's first beat and every eighth beat after it arrives,
through a queue of two spare blocks refilled lowest first; the writer waits
when no spare block is ready. A close item waits for a spare block too,
though it takes none, so that the buffer's ready signal depends on nothing
of the chunk stream. FREE in STATUS counts the spare blocks as free. A write
result leaves two cycles after the item's last beat is taken.

The metadata store holds the packet's ``tuser`` (timestamp and tap port, 72
bits) for each block, written when a chunk's first block is allocated and read
by the rewriter at the chunk's first block. Egress has no ``tuser``, and a
chunk can wait in its window while thousands of other packets pass, so the
store must be as deep as the buffer. It is 64 x 72 flip-flops, clock-gated by
entry.

5.6 Session stage
-----------------

The session stage watches the chunk stream and gives one result for each
item. A DATA chunk is a Diameter first fragment when B is set and its PPID
equals DIAMETER_PPID. Its Diameter header takes bytes 16 to 35, and RFC 6733,
*Diameter Base Protocol*, section 8.8, places the Session-Id AVP (code 263)
right after it, at byte 36: code in bytes 36 to 39, flags in byte 40 (V is
bit 7), length in bytes 41 to 43. The value starts at byte 44, or at byte 48
when V is set, and has the AVP length less the AVP header, cut at the chunk's
end.

The value's bytes are folded into 256 bits by lane: byte ``p`` of the chunk is
XORed into lane ``p mod 32``. The bucket is the XOR over the 32 lanes of the
lane's byte rotated left by ``lane mod 8`` bits, an XOR tree of 32 inputs for
each output bit, pipelined. The bucket reads the port map; word bit 8 is
valid and bits 7:0 the ``tdest``. The result is routed, with that ``tdest``,
when the chunk is a Diameter first fragment with code 263 at byte 36, a value
of one byte or more that starts inside the chunk, and a valid port map word.
Otherwise it is not routed and carries DEFAULT_TDEST. Every item's result
leaves three cycles after its last beat, so results keep chunk order, and a
queue of eight results lets one-beat items pass at one a cycle.

The port map has one port. A register access waits while a session read uses
it, at most one cycle, so a session read and a register write to the same word
in one cycle read the old word. A port map write stores bits 8:0.

5.7 Rewriter
------------

The rewriter takes released entries in order. For a discarded entry it frees
the chunk's blocks, one a cycle, and sends nothing. Otherwise it reads the
chunk's metadata and beats, and sends a record: a 16-byte record header in
lanes 0 to 15 of the first beat, followed by the chunk shifted 16 lanes. The
shift is fixed, so it is wiring and needs no rotator; the wide buses still
run from the buffer's macros to the south pins. A record has one beat more
than its chunk when the chunk's length modulo 32 is 0 or over 16. Every lane
outside ``tkeep`` on a record's last beat is zero. ``tdest`` holds for the whole record, and ``tkeep`` is
all ones but on the last beat. Each block is freed after its last beat is
read.

5.8 Registers and counters
--------------------------

``axil_bridge`` holds one AXI4-Lite transaction at a time, reads and writes
taken alternately when both wait. ``core_regs`` decodes the address, holds the
configuration and the counters, runs the table clear after a core reset, and
reaches the port map through the session stage. Counters are 32 bits, count
from reset and wrap. Their inputs are registered once, and a read returns the
count from before the cycle in which the core takes it. Address bits 1:0 are
ignored, as ``wstrb`` is. A register access takes two ``axil_clk`` cycles
from issue to response and a port map access three, and the core starts its
answer within five core cycles, so a response left from before a bus reset
can never be taken for the next access. When the bridge answers SLVERR
itself, ``rdata`` repeats the last read data. The read data of any other
SLVERR response is unspecified.

6. Pipeline and latency
=======================

An in-order chunk of up to 256 bytes must send its first egress beat within
24 cycles of its first ingress beat, without contention. The buffer is
store-and-forward, so the count runs from the first beat in. The table gives
the path of a 256-byte chunk alone in its packet, nine ingress beats with the
common header.

.. table:: Latency of an in-order chunk of 256 bytes

   =========================================================  ======
   Step                                                       Cycles
   =========================================================  ======
   Arrival of the last ingress beat                           8
   Ingress slice and splitter, to the chunk's last beat       3
   Session result, three cycles after the last beat (the      3
   buffer result needs two)
   Join, state read, compare and release entry                3
   Metadata and buffer read, header, egress register          3
   Total                                                      20
   =========================================================  ======

The workload run measures 20 cycles at most (``latency_max_cycles``), which
leaves four of the 24 for later fixes.

7. Size
=======

The sizing parameter is ``WINDOW_SLOTS`` in the package, accepted from 4
to 8. Four slots fill one window macro and five to eight use two. The first
synthesis of the whole RTL, with eight slots, gave 47,693 instances (47,684
standard cells and 9 macros), 14,265 flip-flops and 7,513 um2 of standard
cells. The reorder manager alone shrinks from 10,712 to 8,865 cells at four
slots, so no setting comes nearer the planned 50,000 than eight, which stays.
The planned size is therefore 47,700 instances at synthesis. Flip-flops are
almost three times the plan's estimate, mostly the 4,608 of the metadata
store, the register slices on both streams and the 32 counters.

The release queue of section 5.4.6 holds 32 entries of 37 bits, about 1,200
flip-flops, and adds about 400 um2 of standard cells at synthesis. Each
level's outline is locked, so each start is over the 52% at which its outline
was sized:

.. table:: Size of each level at synthesis

   ============  =============  ===================  ======================  =====
   Level         Instances      Standard cells       Outline sized at        Start
   ============  =============  ===================  ======================  =====
   Frozen        49,211         7,920 um2            7,513 um2               53.0%
   Four slots    47,825         7,690 um2            7,274 um2               52.9%
   Grade         50,574         8,064 um2            7,678 um2               53.0%
   B0            48,957         7,960 um2            the frozen level's      53.1%
   ============  =============  ===================  ======================  =====

Trials with the units synthesized apart at the highest effort, a queue of 28
entries and entries of 35 bits together bring the starts to 52.4% to 53.0%,
and were not taken (run record S12).

The four-slot level of section 11 drops one window macro and the 1,850 cells
by which the reorder manager shrinks. From release 1.1's eight-slot synthesis
(47,856 instances) its planned size is therefore 47,856 - 1,850 - 1 = 46,005
instances at synthesis, eight of them macros.

8. Floorplan
============

8.1 Outline
-----------

The outline is 2:1 with the long edge south. The core is sized from 52%
starting utilization of the standard cells and macros at the first synthesis:

.. table:: Outline

   ==========================  =====================
   Quantity                    Value
   ==========================  =====================
   Standard cells              7,513 um2
   Macros (nine)               10,183 um2
   Core needed at 52%          34,029 um2
   Core (whole row pairs)      263.52 x 129.60 um
   Die (2.16 um margin)        267.84 x 133.92 um
   Starting utilization        51.8%
   ==========================  =====================

The outline is fixed at RTL freeze. The die of 267.84 x 133.92 um covers
35,869 um2 and the core 34,152 um2, and later layouts of the level, the ECO's
included, keep both.

8.2 Macro row
-------------

The nine macros stand in one row along the north edge, unrotated (R0) or
mirrored about the vertical axis (MY), because their pins are all on one long
edge on M4. West to east they follow the data: keys and state stacked in one
column with their pins facing east, the two window macros, the four
chunk-buffer macros and the port map. The window pair, bank 0 and bank 1 each
face their pin edges across a channel, and neighbouring pairs abut back to
back. A channel carries the facing pins of two 256x128 macros, 534 pins; at
half use of the 64.2 vertical tracks per um of M3, M5 and M7 that needs
534 / 32.1 = 16.6 um, the width chosen. The channels carry soft placement
blockages so that the placer leaves them to the router.

The row is 125.4 um of macros and 49.9 um of channels. About 69 um west of
the window pair stay placeable, beside the keys and state pins, for the lookup
and reorder logic, and 18.6 um face the port map's pins at the east end. The
band below the macros is 45.6 um high and takes the rest in data-flow order.

8.3 Pins
--------

The streams face the port pipeline block along the south edge. Ingress pins
run west to east from ``s_axis_tdata[0]`` at the south-west corner over the
western half, and egress pins run east from ``m_axis_tdata[0]`` at the middle
of the south edge. AXI4-Lite, clocks, resets and scan are on the north edge,
with the clocks at its middle. Pins are on M5 and M7.

9. Power, clock and scan
========================

9.1 Supply
----------

The supply is a mesh on M8 and M9, whose straps are the block's power pins,
with followpin rails on M1 and M2 and lower straps that cross the macros' M4
supply pins. Signals route on M2 to M7. Static IR drop is at most 2.5% on each
rail at the workload's power: 17.5 mV of the 0.7 V typical supply. The macros
alone draw 61 mW (six 256x128 at 8 mW, two 256x64 at 5 mW and the 256x32 at
3 mW), 87 mA at 0.7 V, fed down through the M5 straps over the row.

9.2 Clock trees
---------------

Each clock enters at the middle of the north edge. The macros' clock pins
are balanced with the register tree, and both trees are built to one
insertion delay because the two domains are timed together.

The trees are held to the targets below at the SS and FF corners with
extracted parasitics, in the ``func`` mode. Skew is the spread of the clock
arrival over a domain's register clock pins, and insertion delay is the mean
arrival. Each SRAM clock pin is held to the register mean by itself, not as
a mean of the nine, because one macro clocked early eats the hold margin of
the paths that its read data starts and the setup margin of its address and
write paths.

.. table:: Clock tree targets

   ================================================  ==========
   Quantity                                          Limit
   ================================================  ==========
   Skew at the registers of each domain              60 ps
   ``axil_clk`` insertion delay against ``clk``      30 ps
   Each SRAM clock pin against the ``clk`` mean      40 ps
   ================================================  ==========

9.3 Clock gating
----------------

Every SRAM, and every register group that loads in few cycles, is clocked
through a ``clock_gate`` of its own. The gate's enable holds in every cycle in
which the macro or a register of the group can change, so gating changes no
value at a port, a register or a macro word. The gate latches its enable while
its clock is low and passes the next rising edge only if the enable was high.
``scan_en`` opens every gate through its test enable. Release 1.0 clocked
the macros on every edge, and their clock pins drew a quarter of the block's
power. With the gates, the block draws at most 93.6 mW on the workload at TT,
10% below release 1.0's 104.1 mW.

Each macro has a gate of its own, enabled by the net that drives the macro's
chip enable, so the gate and the chip enable never disagree. The gates are
listed below.

.. table:: SRAM clock gates

   ==========================  ===================  ============================================
   Macros                      Unit                 Enable (chip enable)
   ==========================  ===================  ============================================
   keys                        ``assoc_lookup``     ``keys_enable``: table clear, key write,
                                                    h1 read or new lookup
   state, window 0, window 1   ``reorder_manager``  ``macro_enable``: table clear, window write
                                                    or indexed issue; one gate a macro
   bank 0 and 1, low and high  ``chunk_buffer``     ``bank_enable``: a rewriter read of the bank
                                                    or a queue write into it; one gate a macro
   port map                    ``session_stage``    ``map_enable``: table clear, hash read or
                                                    register access
   ==========================  ===================  ============================================

A macro reads or writes only on an edge with its chip enable high, and its
read data is defined only in the cycle after a read edge (chip enable high,
write enable low). A gated macro misses exactly the edges on which it would
have done nothing. Its output then keeps the last word read, where an ungated
macro's output was undefined, and no logic uses it in those cycles.

The cases around the gates are these:

* Table clear. While the core reset is asserted and through the 256 cycles of
  the clear after it, ``clear_busy`` is 1 and is part of the enable of the
  keys, state, window and port map gates, so every clear write is clocked. The
  chunk buffer is not cleared, and its gates follow its accesses alone.
* Window loop. Operation ``k`` reads in cycle ``2k`` and writes in cycle
  ``2k+3`` (section 5.4.6), and ``macro_enable`` is high in both cycles. A
  read that the bypass register replaces still raises ``macro_enable``, so
  that macro edge passes and its data is dropped as before. The compare in
  cycle ``2k+1`` uses the word read on the edge that opens it, which the gate
  passed.
* Scan shift. ``scan_en`` opens every gate, so each macro is clocked on every
  tester edge with a chip enable that the shifting chains drive, as without
  gates. Macro contents are not kept across a scan test, and a core reset with
  its table clear must follow one. ``scan_en`` must settle one shift period
  before the capture edge.
* Capture and ``func``. With ``scan_en`` at 0 every gate follows its enable.

The macro's clock pin, not the gate's, is the one held to the register mean,
to the 40 ps target of section 9.2. The macro's clock pin is 25 fF, so its
gate is the kit's strongest (ICGx8DC), placed beside the clock pin across the
macro's halo, where the chip enable pin also lies. The layout's tree scripts
find each macro's gate as the driver of its clock pin, move it there, and join
the gate's clock pin to the register tree at the tap that brings the macro's
pin nearest the register mean at SS and FF.

The gate's latch closes at the rising edge at the gate's clock pin, which the
clock reaches one gate delay (about 45 ps at SS) ahead of the macro. The
gate's enable setup is also longer than the macro's chip enable setup, so the
enable has about 110 ps less than the chip enable at SS. The enables are
decoded from registers inside their units, and none has a port in its cone.
``make check-gate-enables`` holds that on every level's routed netlist: it
lists the start points of each SRAM gate enable's fan-in, with no
constraints read, and fails on an input port among them.
The path ends in a setup check at the gate's enable pin, which sign-off times
at SS in ``func`` with the scan flip-flops in place, the OCV derates and the
clock uncertainty, as it times every register path. Hold at that pin is
checked at SS and FF.

Register groups are gated the same way, each with an enable that covers every
load condition of its registers, the core reset included where the registers
have one. Each register keeps its own load condition, so the gate only removes
edges on which the register would have held its value. The counters have no
clear but the core reset, the configuration registers take the core reset and
not the bus reset, and the descriptor queue takes a descriptor only while it
is not full. The tree builder balances a group's registers, not its gate, to
the register mean, so the gate's clock pin is early by the delay of its own
subtree and the enable has that much less time.

.. table:: Register clock gates

   ================  ================================  ==========  ==========================================
   Unit              Registers                         Flip-flops  Enable
   ================  ================================  ==========  ==========================================
   ``core_regs``     each of the 16 counters           32 each     core reset, or the counter's registered
                                                                   event (GAP_TSNS: a registered gap
                                                                   increment other than 0)
   ``core_regs``     each of the 16 type counters      32 each     core reset, or a registered type pulse
                                                                   with the counter's code
   ``core_regs``     configuration registers           91          core reset or a register write
   ``reorder_hold``  occupied bits and hold ages       768         core reset, a window update or a hold tick
   ``chunk_buffer``  link table                        384         a link write
   ``assoc_lookup``  each of the 4 descriptor slots    116 each    the slot is the tail slot and the
                     (key, TSN, flags, close, hashes)              queue is not full
   ================  ================================  ==========  ==========================================

9.4 Scan
--------

Scan flip-flops replace the flip-flops after the floorplan, and the chains
are stitched by location after global placement: 24 chains of 594 or 595
flip-flops. The 88 flip-flops of the ``axil_clk`` domain lead one chain, which
enters the ``clk`` domain through one DLLx1 lockup latch. ``scan_en`` is
buffered as a tree.

From release 1.3 the eight-slot level's chains also hold its 96 spare
flip-flops (section 12.2), so they are 598 or 599 flip-flops long, 14,361 in
all. The four-slot level has no spares (section 11.8).

10. Kit-update ECO
==================

Release 1.0 froze the RTL at commit 704ee8c, with the outline of section
8.1. Release 1.1 lifted that freeze once, for the clock gating of section 9.3,
and froze the RTL again at commit 1252303. The level built from it is
signed off in both modes, so every later change, the kit update's included, is
made as an ECO on the routed database. The frozen RTL and layout scripts then
stay unchanged and still rebuild that database. The outline, pin order, macro
places and power grid are those of release 1.0.

Release 1.3 lifted the layout freeze once, to place the spare cells of
section 12.2, because a fix after the base layers can only be made in metal
on spares that the layout already holds. The frozen level's layout scripts
changed and its layout was closed again with the spares. Its RTL and
synthesis netlist did not change (same hash), nor did its outline, pin
order, macro places and power grid. The kit-update ECO was then made again,
by the same script, on the new frozen database.

Release 1.6 lifted the RTL freeze once more, for the repairs of the bus
reset handshakes (section 3.2), the core's stream ready at a core reset
(section 5.1), the DATA chunk cut inside its header (section 5.2) and the
release queue (section 5.4.6), because no metal-only change on the spare
cells can give the queue's 1,200 flip-flops. The frozen level was laid out
again in its locked outline, with the same pin order, macro places and power
grid, and the kit-update ECO and revision 2 were made again by their scripts
on the new database.

After closure the kit update bans the LVT and SLVT XOR2 and XNOR2 cells (ASAP7
has no three-input ones) and every SLVT flip-flop, and raises wire
capacitance 12% on M2 to M7. The ECO may change 4% of the standard-cell
instances of the frozen layout, and that must cover the swaps and the repair
at the new capacitance. The count takes added, removed, resized and moved
instances together. Its base is the standard cells of the frozen layout,
which leave out the filler and tap cells: 63,638 with the 672 spare cells,
so at most 2,545 may change. Filler cells that are taken away to make room
are reported apart.

The updated kit is built from the installed one by ``make kit``: the Liberty
files of every corner lose the banned cells, whole, so that a banned instance
can't link, and the extraction rules and the layer RC that repair reads carry
the 12%. The script also removes the SLVT latches and clock gates, which the
block never uses either, and keeps the full and half adders, whose sum output
is a parity but which are not XOR cells.

The ECO runs on a copy of the frozen database with the updated kit. It swaps
any banned instance for its RVT twin, extracts the layout with the updated
rules, and gives any SRAM clock pin more than 20 ps ahead of the register mean
at SS a delay buffer. It then repairs only what the updated kit makes fail:
slew and capacitance over their limits, and setup or hold only where a path
misses at SS or FF, with no margin. Its slack is sign-off's, because it
extracts with the same rules and reads the result at each corner. The router's
hold repair otherwise also pads every endpoint that meets hold by less than a
few picoseconds: 955 endpoints in release 1.0's ECO, and most of its 867
changed cells.
Cells that repair leaves alone stay locked while the new ones are legalized,
only the nets of changed cells are routed again, and the fill is restored.

The block therefore never uses a banned cell: synthesis reads RVT alone, and
both synthesis and timing repair bar the banned classes, so the ECO has no
swap to make and its whole budget goes to repair. The Session-Id XOR tree and
the other XOR logic are RVT from the start, and repair may use LVT and SLVT
elsewhere within the 25% SLVT share. Paths between registers are synthesized
with 5% of margin for the added capacitance.

11. Four-slot level
===================

11.1 Purpose and build
----------------------

``sctp_demux_w4`` is the same top, ``sctp_demux``, built from the same RTL
files with ``WINDOW_SLOTS`` = 4. The statement of work accepts 4 to 8 window
slots, with one slot macro fewer at four, and the switch carries eight
copies, so the four-slot level is offered as a derivative beside the
full-size eight-slot level, which stays as it is. The slot count is set by the define
``SCTP_DEMUX_WINDOW_SLOTS`` in the level's own design description, so the
eight-slot level's netlist does not change. The rates, the latency target and
every other target of the block are those of the base level. Reorder depth
scales with the slots, so an association holds at most three chunks ahead of
a gap in place of seven.

The level is started after the kit update and is built on the updated kit
from synthesis on. Synthesis, repair, extraction and timing read the Liberty
files without the banned classes and the 12% higher wire capacitance on M2 to
M7, both built by ``make kit``. The level has no ECO.

11.2 Size
---------

The first four-slot synthesis gave the figures below, against the planned
size of section 7.

.. table:: Size of the four-slot level at synthesis

   ==============================  ==========  ==========
   Quantity                        Planned     Synthesis
   ==============================  ==========  ==========
   Instances                       46,005      45,715
   Standard cells                  45,997      45,707
   Macros                          8           8
   Flip-flops                      --          14,026
   Standard-cell area              --          7,274 um2
   ==============================  ==========  ==========

11.3 Outline
------------

The outline is derived as in section 8.1: 2:1 with the long edge south, a
2.16 um margin, and a core of whole row pairs sized for 52% starting
utilization of the standard cells and macros of the first synthesis.

.. table:: Outline of the four-slot level

   ==========================  =====================
   Quantity                    Value
   ==========================  =====================
   Standard cells              7,274 um2
   Macros (eight)              8,778 um2
   Core needed at 52%          30,869 um2
   Core (whole row pairs)      251.64 x 123.66 um
   Die (2.16 um margin)        255.96 x 127.98 um
   Starting utilization        51.6%
   ==========================  =====================

The die covers 32,758 um2 and the core 31,118 um2. The outline is fixed
from the level's own first synthesis, in its flow settings, and the locked
limits of the level hold its die area to 32,758 um2.

11.4 Macro row
--------------

The eight macros stand in one row along the north edge, in data-flow order
from west to east: keys and state stacked in one column with their pins
facing east, the window macro, the four chunk-buffer macros and the port
map. With one window macro the 256x128 macros are five, so the window macro
stands alone, unrotated, with its pins facing west towards the lookup and
reorder logic. Banks 0 and 1 each face their pin edges across a channel,
and the bank pairs stand back to back with the window macro. A channel is
16.63 um wide, from 534 facing pins at half use of the 64.2 vertical tracks
per um of M3, M5 and M7, as in section 8.2, and carries a soft placement
blockage.

The row is 108.68 um of macros and 33.26 um of channels. Macros that stand
back to back keep two M4 pitches apart, rounded up to the site grid (0.13
and 0.15 um as placed). The rest of the core width is shared in proportion
to the macro pins that face it: 96.3 um west of the window macro for 545
pins (keys, state and window) and 13.1 um beside the port map for its 75
pins. Every west edge is placed on the site grid from the west, and the
script stops if the port map would overlap bank 1. The band below the
macros is 39.6 um high.

.. table:: Macro row of the four-slot level

   ===============================  ===========  ==============  ==========
   Macro                            Type         Orientation     West edge
   ===============================  ===========  ==============  ==========
   Keys (state below it)            256x64       MY              2.16 um
   Window                           256x128      R0              115.18 um
   Bank 0 high, bank 0 low          256x128      MY, R0          132.03 um
   Bank 1 high, bank 1 low          256x128      MY, R0          182.25 um
   Port map                         256x32       R0              245.43 um
   ===============================  ===========  ==============  ==========

11.5 Pins
---------

Pins keep the order, sides and layers of section 8.3. Ingress runs east from
``s_axis_tdata[0]`` at the south-west corner over the western half, egress
runs east from ``m_axis_tdata[0]`` at the middle, and AXI4-Lite, clocks,
resets and scan are on the north edge with the clocks at its middle. The
edges are 4.4% shorter than the base level's, so the pin pitch on the south
edge falls in the same proportion and stays above the M5 and M7 track pitch.

11.6 Supply and IR drop
-----------------------

The grid is that of section 9.1, drawn by the same script on the smaller
outline. The eight macros draw 53 mW (five 256x128 at 8 mW, two 256x64 at
5 mW and the 256x32 at 3 mW), 76 mA at 0.7 V. The workload's power is
estimated at 76.9 mW (section 11.7), 110 mA at 0.7 V. The base level dropped 4.35 mV
on VDD and 4.75 mV on VSS at 85.9 mW, so the four-slot level is expected near
4 mV on each rail, against the limit of 17.5 mV (2.5%).

11.7 Power
----------

The release's power target for the level is 78.0 mW on the workload at TT,
a goal of the level's sign-off configuration. Release 1.1's ECO level gave
86.2 mW at the updated kit's capacitance. The second window macro
took 9.0 mW of it (8 mW fixed and 1.0 mW of clock-pin energy) and the reorder
logic that four slots remove about 0.3 mW, which leaves an estimate of
76.9 mW.

11.8 Clock trees, gating and scan
---------------------------------

The clock trees, their targets and the clock gating are those of sections 9.2
and 9.3, with eight SRAM gates. The tree scripts find each macro and its gate
by query. Scan has the same 24 chains, stitched by location, of 584 or 585
of the 14,026 flip-flops, and the ``axil_clk`` flip-flops lead one chain
through the lockup latch.

12. Spare cells and revision 2
==============================

12.1 Revision 2
---------------

Revision 2 lets the collector behind the switch shed chunks that no
association holds while the key table is full. It adds one control bit and
changes the block identifier. It adds no counter, port, register address or
memory, so that it can be made in metal on spare cells (section 12.3).

.. table:: Register changes of revision 2

   =======  ========  ====  =============  ==================================================
   Address  Name      Type  Reset          Revision 2
   =======  ========  ====  =============  ==================================================
   0x000    ID        RO    0x53437002     Reads 0x53437001 on revision 1
   0x008    CONTROL   RW    0              [1] DROP_UNMATCHED, new. [0] FLUSH as before
   =======  ========  ====  =============  ==================================================

Every accepted write to CONTROL sets DROP_UNMATCHED to bit 1 of the write
data. This holds for a write that starts a flush, and for one whose flush
is ignored because a flush is running, so software writes 3 to flush while
dropping and 1 to flush while keeping. A write that the core answers with
SLVERR, during the table clear, changes nothing. A read of CONTROL returns
FLUSH_BUSY in bit 0 and DROP_UNMATCHED in bit 1. The bit is reset by the
core reset.

An unmatched chunk is a DATA chunk that found no entry and none to learn,
which UNMATCHED counts. It is released at once with the default ``tdest``
(section 5.4.4). While DROP_UNMATCHED is 0 it is sent as a record, as in
revision 1. While the bit is 1 it is dropped when the rewriter starts on it:
its blocks are freed as for a discarded entry (section 5.7), one a cycle, and
no record is sent. A dropped chunk is still counted in UNMATCHED and is not
counted in RECORDS. Matched chunks, ``tdest``, every other counter, the
order of the records that are sent and the rates of section 6 are the same
at either value of the bit.

The rewriter reads the bit once for each chunk, in the core cycle in which
the chunk's release entry becomes its active entry, which is the cycle
before it frees the chunk's first block or reads its first beat. The bit
takes a written value at the end of the core cycle in which the core takes
the write. A chunk that the rewriter starts in that cycle or earlier
therefore follows the old value, and a chunk started later follows the new
one. Chunks that wait in the release queue or in the rewriter's pending
register at the write follow the new value. A chunk is never partly sent:
either every beat of its record leaves the egress port or none does.

Seen from the ports, an unmatched chunk whose record has left the egress
port before the write's address phase was kept, and an unmatched chunk whose
first ingress beat arrives after the write response is dropped (or kept) by
the new value. For a chunk between the two, either outcome is correct, as
long as the record is sent whole or not at all and UNMATCHED counts it.

12.2 Spare cells
----------------

A fix found after the base layers of the eight-slot block are made can only
be made in metal, so the frozen level carries spare cells from release 1.3
on. Spares are about 1% of the frozen level's 64,802 standard cells, in
clusters on a regular grid over the standard-cell area, so that any cone of
logic lies within a short wire of a cluster. Each cluster holds the cells
below, all RVT and none of a banned class.

.. table:: Cells of one spare cluster

   =======================  =====  ============================================
   Cell                     Count  Use
   =======================  =====  ============================================
   NAND2x1_ASAP7_75t_R      2      any two-input function with inverters
   NOR2x1_ASAP7_75t_R       2      any two-input function with inverters
   INVx1_ASAP7_75t_R        2      polarity
   AOI21x1_ASAP7_75t_R      1      and-or of three inputs, an enable
   OAI21x1_ASAP7_75t_R      1      or-and of three inputs, a clear
   AOI22x1_ASAP7_75t_R      1      a two-way multiplexer with one inverter
   XOR2x1_ASAP7_75t_R       1      parity, comparison (the library has no mux)
   SDFHx1_ASAP7_75t_R       2      register, the registers' own scan flip-flop
   TIELOx1_ASAP7_75t_R      1      holds the spare inputs low
   TIEHIx1_ASAP7_75t_R      1      a constant 1 for a fix
   =======================  =====  ============================================

A cluster is 6.70 um of one row, 1.81 um2. The grid is set in the level's
flow settings by its pitch in x and y, 18.8 x 21.6 um on the eight-slot
level (14 x 6 points), and the script stops if it gives another number of
clusters than the settings name. Grid points that fall inside a macro, its halo or a channel
between macros are left out, so the clusters cover the band below the
macros and the logic beside them. The eight-slot level has 48 clusters, 672
cells (1.04%) and 86.8 um2, which adds 0.25 points to the utilization of
the 34,152 um2 core. The four-slot level has none.

The spares are placed after global placement, before the scan chains are
stitched, at the nearest free stretch of row to each grid point, and are
fixed there. Every spare input is tied low by the cluster's TIELO cell, and
every logic output is left open. The spare logic cells and tie cells are
marked so that timing repair leaves them alone. The spare flip-flops are not
so marked, because the tree builder must reach their clock pins: they are
clocked by ``clk``, their data input is tied low, and they are stitched into
the 24 scan chains by location with the other flip-flops, so that a
flip-flop taken into use by a fix is already scanned. In functional mode a
spare flip-flop holds 0 and drives only the next scan input.

Standing alone on the ungated clock, the 96 spare flip-flops drew about 90
lightly loaded tree buffers in the first closure, which widened the clock
spread at FF by 13 ps, added 1,400 hold buffers and took utilization to
60.2%. A spare flip-flop within 30 um of a register on the ungated clock is
therefore taken off the clock while the tree is built and then joined to
that register's leaf buffer (82 of the 96). The other 14 are left to the tree
builder. Utilization after routing is then 59.7%.

An own check reads a layout and reports the clusters: their count, the
cells of each, the largest distance from any point of a standard-cell row to
the nearest cluster, the threshold voltage, no banned class, and every logic
input and flip-flop data input tied. The distance is held to 25 um from the
logic rows and to 90 um from any row, because no cluster stands in a channel
between macros (19.5 and 85.2 um on the eight-slot level). On a layout after a metal fix it also lists the spares that the
fix took into use.

12.3 Metal-only ECO
-------------------

Revision 2 is made on the eight-slot block as a metal-only ECO on the final
database of the kit-update ECO, so the levels of release 1.3 are these:

.. table:: Levels of release 1.3

   ===================  ===============  ===============================  ==========
   Level                Function         Layout                           Kit
   ===================  ===============  ===============================  ==========
   ``sctp_demux``       revision 1       frozen level with spare cells    installed
   ``sctp_demux_eco``   revision 1       kit-update ECO of section 10     updated
   ``sctp_demux_a1``    revision 2       metal-only ECO on the above      updated
   ``sctp_demux_w4``    revision 1, 4    section 11, no spare cells       updated
                        slots
   ===================  ===============  ===============================  ==========

The frozen RTL, testbench and layout scripts stay as they are. Revision 2 is
a patch of the RTL and the testbench, kept with the ECO, that the build
applies to a copy. The copy is synthesized as the other levels are, and
equivalence proves the patched layout's netlist against that synthesis.

The change is found by comparing the revision-2 synthesis with revision 1's
register by register. Registers whose next state differs, and registers that
revision 2 adds, are the fix's endpoints. For each, the change is written as
a function of nets that the routed database already has, register outputs
and the existing next-state nets, and mapped onto spare cells chosen by
position, from the clusters nearest to the cone that they join. Section 12.4
gives the patch.

The ECO stage reads the kit-update ECO's final database and changes only
connections. Each changed input is taken off its net and joined to its new
one, and each spare output is joined to the net that it drives. No cell is
added, removed, resized or moved, fill and tie cells included, so the base
layers are unchanged. The router moves neighbouring wires and clock trunks
when it routes in a routed design, so every other net is held: while the
changed nets are routed, every other signal net is made a special net,
whose wiring the router takes as fixed, and afterwards a signal net again.
Copying the wires into special wiring as well made every via count twice
(633,782 cut shorts). The number of nets rerouted is
therefore the number of changed nets. The layout is then extracted and timed
at every corner, hold at FF above all (+8.1 ps at the start), before DEF,
GDS and netlist are written.

The sign-off configuration of ``sctp_demux_a1`` includes the locked limits of
the block. Its frozen start is the kit-update ECO's final DEF, and it keeps
the base layers, ports, pins, pin order, outline, clock tree and the wires
and vias of M8 and M9, which carry only the power grid. A goal holds added,
removed, resized and moved cells at 0, and another holds the workload's
power at TT to 93.6 mW.

12.4 Revision 2 patch
---------------------

Revision 2 differs from revision 1 in four registers: the new
``drop_unmatched``, bits 0 and 1 of the read data (the identifier's low bits
and CONTROL bit 1), and the discard bit of the rewriter's active entry
(``active[22]``). The patch is derived from the kit-update ECO's final
netlist by ``eco/revision2_patch.py`` (``make a1-patch``) and committed as
``eco/revision2_netlist.tcl``. The script finds each joined net by its
function and each register group's load enable by simulation, as the net in
the data pin's fan-in that loads in the fewest vectors while every member of
the group holds whenever it is low. Random register states only nominate a
function's net: the script joins it only when its whole truth table, over
every value of the registers and ports that it or the wanted function reads
(at most 24), equals the function. Equivalence of the routed netlist with
revision 2's RTL proves the load enables and the gates (run A8).

The next states are built as follows, with ``we`` the accepted CONTROL
write, ``q`` the register's own value, ``en`` the read data's load enable,
``access`` a configuration access with no port map access, and ``w`` the
address word:

.. table:: Next states of the patch

   ===========================  ==================================================
   Register                     Next state in revision 2
   ===========================  ==================================================
   DROP_UNMATCHED               reset ? 0 : (we ? data[1] : q)
   Read data bit 1              (en ? old value : q) or (en and access and
                                (w = 0 or w = 2 and DROP_UNMATCHED))
   Read data bit 0              en ? (old value and not (access and w = 0)) : q
   Active entry discard         load ? (discard or unmatched and DROP_UNMATCHED)
                                : q
   ===========================  ==================================================

The read data arrives late, so the new terms of bit 1 join its
multiplexer's hold term, and the identifier select of bit 0 joins the hold
term of the OA332 that feeds its data pin's inverter, so the late read data
passes no new gate, and the access term passes two or three spares.
A NOR2 in the inverter's place missed setup at SS by 18.4 ps. The word
registers' outputs get one gate each, shared by both bits, since every bit's
read data starts from them. The DROP_UNMATCHED net is 181 um long, so four
spare inverters repeat it on its way to the rewriter. The patch takes 32
spares and makes 87 connections. The table is written by the patch script.

.. table:: Connections of the revision 2 patch

   ===============================  ===================  ===  ============================  ==============================
   Instance                         Cell                 Pin  Net                           Purpose
   ===============================  ===================  ===  ============================  ==============================
   spare_45_nand2_0                 NAND2x1_ASAP7_75t_R  A    net966                        CONTROL address
   spare_45_nand2_0                 NAND2x1_ASAP7_75t_R  B    _034429_                      CONTROL address
   spare_45_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_word2_decode     CONTROL address
   spare_45_inverter_0              INVx1_ASAP7_75t_R    A    _018938_                      CONTROL write
   spare_45_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_not_register_write   CONTROL write
   spare_45_nor2_0                  NOR2x1_ASAP7_75t_R   A    eco_rev2_not_register_write   CONTROL write
   spare_45_nor2_0                  NOR2x1_ASAP7_75t_R   B    eco_rev2_not_word2_decode     CONTROL write
   spare_45_nor2_0                  NOR2x1_ASAP7_75t_R   Y    eco_rev2_control_write        CONTROL write
   spare_45_nor2_1                  NOR2x1_ASAP7_75t_R   A    eco_rev2_control_write        DROP_UNMATCHED hold
   spare_45_nor2_1                  NOR2x1_ASAP7_75t_R   B    spare_45_flop_1_scan_QN       DROP_UNMATCHED hold
   spare_45_nor2_1                  NOR2x1_ASAP7_75t_R   Y    eco_rev2_drop_held            DROP_UNMATCHED hold
   spare_45_aoi21_0                 AOI21x1_ASAP7_75t_R  A1   eco_rev2_control_write        DROP_UNMATCHED next state
   spare_45_aoi21_0                 AOI21x1_ASAP7_75t_R  A2   _017868_                      DROP_UNMATCHED next state
   spare_45_aoi21_0                 AOI21x1_ASAP7_75t_R  B    eco_rev2_drop_held            DROP_UNMATCHED next state
   spare_45_aoi21_0                 AOI21x1_ASAP7_75t_R  Y    eco_rev2_not_drop_next        DROP_UNMATCHED next state
   spare_46_nor2_1                  NOR2x1_ASAP7_75t_R   A    net4429                       DROP_UNMATCHED reset
   spare_46_nor2_1                  NOR2x1_ASAP7_75t_R   B    eco_rev2_not_drop_next        DROP_UNMATCHED reset
   spare_46_nor2_1                  NOR2x1_ASAP7_75t_R   Y    eco_rev2_drop_next            DROP_UNMATCHED reset
   spare_45_flop_1                  SDFHx1_ASAP7_75t_R   D    eco_rev2_drop_next            DROP_UNMATCHED register
   spare_45_nand2_1                 NAND2x1_ASAP7_75t_R  A    _010869_                      read address
   spare_45_nand2_1                 NAND2x1_ASAP7_75t_R  B    _010871_                      read address
   spare_45_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_word0_or_word2       read address
   spare_45_inverter_1              INVx1_ASAP7_75t_R    A    _010870_                      read address
   spare_45_inverter_1              INVx1_ASAP7_75t_R    Y    eco_rev2_word1                read address
   spare_46_nand2_1                 NAND2x1_ASAP7_75t_R  A    eco_rev2_word1                read data bit 1
   spare_46_nand2_1                 NAND2x1_ASAP7_75t_R  B    spare_45_flop_1_scan_QN       read data bit 1
   spare_46_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_id_or_drop           read data bit 1
   spare_41_nand2_0                 NAND2x1_ASAP7_75t_R  A    _035718_                      read data bit 1
   spare_41_nand2_0                 NAND2x1_ASAP7_75t_R  B    eco_rev2_id_or_drop           read data bit 1
   spare_41_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_load_id_or_drop  read data bit 1
   spare_41_nor2_0                  NOR2x1_ASAP7_75t_R   A    eco_rev2_not_load_id_or_drop  read data bit 1
   spare_41_nor2_0                  NOR2x1_ASAP7_75t_R   B    eco_rev2_word0_or_word2       read data bit 1
   spare_41_nor2_0                  NOR2x1_ASAP7_75t_R   Y    eco_rev2_read1_set_early      read data bit 1
   spare_46_inverter_0              INVx1_ASAP7_75t_R    A    eco_rev2_read1_set_early      read data bit 1
   spare_46_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_not_read1_set_early  read data bit 1
   spare_44_nand2_1                 NAND2x1_ASAP7_75t_R  A    _035555_                      read data bit 1
   spare_44_nand2_1                 NAND2x1_ASAP7_75t_R  B    _035751_                      read data bit 1
   spare_44_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_read1_hold       read data bit 1
   spare_41_nand2_1                 NAND2x1_ASAP7_75t_R  A    _035619_                      read data bit 1
   spare_41_nand2_1                 NAND2x1_ASAP7_75t_R  B    _018937_                      read data bit 1
   spare_41_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_access_b1        read data bit 1
   spare_46_oai21_0                 OAI21x1_ASAP7_75t_R  A1   eco_rev2_not_access_b1        read data bit 1
   spare_46_oai21_0                 OAI21x1_ASAP7_75t_R  A2   eco_rev2_not_read1_set_early  read data bit 1
   spare_46_oai21_0                 OAI21x1_ASAP7_75t_R  B    eco_rev2_not_read1_hold       read data bit 1
   spare_46_oai21_0                 OAI21x1_ASAP7_75t_R  Y    eco_rev2_read1_other          read data bit 1
   _069504_                         AO32x1_ASAP7_75t_R   B1   eco_rev2_read1_other          read data bit 1
   _069504_                         AO32x1_ASAP7_75t_R   B2   eco_rev2_read1_other          read data bit 1
   spare_41_nor2_1                  NOR2x1_ASAP7_75t_R   A    eco_rev2_word0_or_word2       read data bit 0
   spare_41_nor2_1                  NOR2x1_ASAP7_75t_R   B    eco_rev2_word1                read data bit 0
   spare_41_nor2_1                  NOR2x1_ASAP7_75t_R   Y    eco_rev2_words_clear          read data bit 0
   spare_40_nand2_1                 NAND2x1_ASAP7_75t_R  A    _035619_                      read data bit 0
   spare_40_nand2_1                 NAND2x1_ASAP7_75t_R  B    _018937_                      read data bit 0
   spare_40_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_access_b0        read data bit 0
   spare_46_inverter_1              INVx1_ASAP7_75t_R    A    eco_rev2_not_access_b0        read data bit 0
   spare_46_inverter_1              INVx1_ASAP7_75t_R    Y    eco_rev2_access_b0            read data bit 0
   spare_40_nand2_0                 NAND2x1_ASAP7_75t_R  A    eco_rev2_access_b0            read data bit 0
   spare_40_nand2_0                 NAND2x1_ASAP7_75t_R  B    eco_rev2_words_clear          read data bit 0
   spare_40_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_id_select_hold   read data bit 0
   spare_41_inverter_0              INVx1_ASAP7_75t_R    A    _035623_                      read data bit 0
   spare_41_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_not_read0_hold       read data bit 0
   spare_46_nand2_0                 NAND2x1_ASAP7_75t_R  A    eco_rev2_not_read0_hold       read data bit 0
   spare_46_nand2_0                 NAND2x1_ASAP7_75t_R  B    eco_rev2_not_id_select_hold   read data bit 0
   spare_46_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_read0_hold_or_id     read data bit 0
   _069471_                         OA332x1_ASAP7_75t_R  A1   eco_rev2_read0_hold_or_id     read data bit 0
   _069471_                         OA332x1_ASAP7_75t_R  B1   eco_rev2_read0_hold_or_id     read data bit 0
   spare_41_inverter_1              INVx1_ASAP7_75t_R    A    spare_45_flop_1_scan_QN       DROP_UNMATCHED repeater
   spare_41_inverter_1              INVx1_ASAP7_75t_R    Y    eco_rev2_drop_repeated_0      DROP_UNMATCHED repeater
   spare_36_inverter_1              INVx1_ASAP7_75t_R    A    eco_rev2_drop_repeated_0      DROP_UNMATCHED repeater
   spare_36_inverter_1              INVx1_ASAP7_75t_R    Y    eco_rev2_drop_repeated_1      DROP_UNMATCHED repeater
   spare_20_inverter_0              INVx1_ASAP7_75t_R    A    eco_rev2_drop_repeated_1      DROP_UNMATCHED repeater
   spare_20_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_drop_repeated_2      DROP_UNMATCHED repeater
   spare_21_inverter_0              INVx1_ASAP7_75t_R    A    eco_rev2_drop_repeated_2      DROP_UNMATCHED repeater
   spare_21_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_drop_repeated_3      DROP_UNMATCHED repeater
   spare_22_inverter_0              INVx1_ASAP7_75t_R    A    eco_rev2_drop_repeated_3      DROP_UNMATCHED at the rewriter
   spare_22_inverter_0              INVx1_ASAP7_75t_R    Y    eco_rev2_drop_at_rewriter     DROP_UNMATCHED at the rewriter
   spare_22_nand2_0                 NAND2x1_ASAP7_75t_R  A    net2929                       active entry discard
   spare_22_nand2_0                 NAND2x1_ASAP7_75t_R  B    _023480_                      active entry discard
   spare_22_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_unmatched_loads  active entry discard
   spare_22_inverter_1              INVx1_ASAP7_75t_R    A    eco_rev2_not_unmatched_loads  active entry discard
   spare_22_inverter_1              INVx1_ASAP7_75t_R    Y    eco_rev2_unmatched_loads      active entry discard
   spare_22_nand2_1                 NAND2x1_ASAP7_75t_R  A    eco_rev2_unmatched_loads      active entry discard
   spare_22_nand2_1                 NAND2x1_ASAP7_75t_R  B    eco_rev2_drop_at_rewriter     active entry discard
   spare_22_nand2_1                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_not_dropping         active entry discard
   spare_08_nand2_0                 NAND2x1_ASAP7_75t_R  A    _023915_                      active entry discard
   spare_08_nand2_0                 NAND2x1_ASAP7_75t_R  B    eco_rev2_not_dropping         active entry discard
   spare_08_nand2_0                 NAND2x1_ASAP7_75t_R  Y    eco_rev2_starting_discard     active entry discard
   u_rewriter.active[22]$_DFFE_PP_  SDFHx1_ASAP7_75t_R   D    eco_rev2_starting_discard     active entry discard
   ===============================  ===================  ===  ============================  ==============================

13. 1.2 GHz grade
=================

13.1 Purpose and build
----------------------

``sctp_demux_f12`` is the eight-slot block for a switch whose tap ports run
at a higher line rate. It keeps the rates per cycle of the base level (one
beat a cycle on each stream, a chunk every two cycles, at most 24 cycles of
latency) at a core clock of 1.2 GHz. It is a new layout with base layers of
its own, not an ECO of the frozen level, and it carries:

- eight window slots and revision 2's function (section 12), built from the
  released revision 2 patches of the RTL and the testbench applied to a copy,
- the grade's own RTL patch, applied to that copy after revision 2's,
- the updated kit of section 10 from synthesis on, as the four-slot level,
- spare cells placed by the script of section 12.2.

The released RTL and testbench stay as they are. The locked testbench with
revision 2's patch runs unchanged on the grade.

.. table:: Levels of release 1.4

   ====================  ===============  ===============================  ==========  ========
   Level                 Function         Layout                           Kit         Clock
   ====================  ===============  ===============================  ==========  ========
   ``sctp_demux``        revision 1       frozen level with spare cells    installed   1.0 GHz
   ``sctp_demux_eco``    revision 1       kit-update ECO of section 10     updated     1.0 GHz
   ``sctp_demux_a1``     revision 2       metal-only ECO on the above      updated     1.0 GHz
   ``sctp_demux_w4``     revision 1, 4    section 11, no spare cells       updated     1.0 GHz
                         slots
   ``sctp_demux_f12``    revision 2       this section, spare cells        updated     1.2 GHz
   ====================  ===============  ===============================  ==========  ========

13.2 Clocks and budgets
-----------------------

The grade's constraints set the two periods and read the functional
constraints of every other level, so the budgets that are a core or bus
period follow the clock and the port budgets of the statement of work stay
absolute. ``axil_clk`` is still divided by two from the core clock's
source and timed as synchronous.

.. table:: Clocks and budgets of the grade

   ===================================  ==============  ==============
   Quantity                             1.0 GHz levels  1.2 GHz grade
   ===================================  ==============  ==============
   ``clk`` period                       1000 ps         833 ps
   ``axil_clk`` period                  2000 ps         1666 ps
   Shift clock, both ports              10 ns           10 ns
   Uncertainty, setup and hold          30 ps, 8 ps     30 ps, 8 ps
   Ingress input delay                  400 ps          400 ps
   Egress output, ``m_axis_tready``     450 ps          450 ps
   AXI4-Lite, each way                  1000 ps         1000 ps
   ``rst_n`` to its synchronizer        1000 ps         833 ps
   ``axil_rst_n`` to its synchronizer   2000 ps         1666 ps
   Test inputs, input delay             500 ps          333 ps
   ===================================  ==============  ==============

Inside the block, a register-to-register path loses 167 ps, 17% of its
time. A path from an ingress input keeps 403 ps to its first flip-flop after
the uncertainty (570 ps at 1 GHz), and ``m_axis_tready`` keeps 353 ps. The AXI4-Lite ports keep 636 ps inside the
block. The test inputs carry no data in operation and are timed only to bound
the scan enable tree where the layout flow leaves ``scan_en`` free. Their
input delay leaves that tree the same 500 ps at both clocks. At half the
grade's period it had 417 ps, too little for a tree of 14,400 loads, and the
flow spent its repair on those paths instead of the functional ones.

13.3 Trial placement
--------------------

The grade's first synthesis, of the revision 2 copy on the updated kit at
833 ps, gave 48,525 cells, 14,266 of them registers, and was placed on an
outline sized as in section 8.1 (run F1). The placed design, timed at SS in
the functional mode with the scan flip-flops, clock gates, OCV derates and
uncertainty of sign-off and ideal clocks, had the endpoints below by unit.
The column at 42 ps, 5% of the period, is the margin within which the RTL
was to be frozen, leaving the rest to the repair after the tree.

.. table:: Endpoints of the trial placement at SS

   ===================  ===========  ============  ============
   Unit                 Below 0 ps   Below 42 ps   Worst slack
   ===================  ===========  ============  ============
   reorder manager      15           52            -22.1 ps
   rewriter             7            52            -18.0 ps
   lookup               4            20            -10.0 ps
   splitter             0            26            +2.9 ps
   registers            0            6             +18.3 ps
   chunk buffer         0            1             +27.7 ps
   session stage        0            1             +28.6 ps
   ports                0            1             +38.1 ps
   Total                26           159           -22.1 ps
   ===================  ===========  ============  ============

Grouped by the registers at each end, three classes hold most of them:

- the window update (``held_blocks`` and ``held_gain`` to ``bypass_cum``,
  ``bypass_valid`` and ``batch_shift``, 33 endpoints below 42 ps, worst
  -22.1 ps), whose first part is the held-block reserve check,
- the egress slice (``return_block`` to ``m_axis_tdata``, 37 endpoints, worst
  -18.0 ps), and ``m_axis_tready`` to the queue count and the owed-beat
  count (-9.5 ps), which also reaches the egress clock gates' enables,
- the lookup's entry read (``active_h0`` and ``active_h1`` to ``live`` and
  ``mark``, 4 endpoints, worst -10.0 ps).

The register block's read data has slack left at placement. The splitter's
walk (+2.9 ps, 26 endpoints under 42 ps) is a loop that takes no stage, so
it stays a watched class in the later runs. The 430 endpoints under 167 ps at the frozen level's sign-off
are therefore mostly paths that repair at 1 GHz left at the first slack
that passed, not paths that the RTL must shorten.

13.4 RTL changes
----------------

The window update, the lookup's learn loop, the counters, the splitter's
walk and the five-cycle register answer are loops or fixed cycle counts, and
take no pipeline stage. The latency of section 6 is a chain of feed-forward
steps of 20 cycles. Any stage on it would count against the four cycles of
margin, so the grade adds none and closes by restructuring, Vt and
placement. The grade's patch makes two changes, each aimed at a class of the
trial placement:

.. table:: RTL changes of the grade

   =======================  ====================================================  ================================
   Unit                     Change                                                Class of the trial placement
   =======================  ====================================================  ================================
   Reorder manager          The reserve check's sum (held count of the next       ``held_blocks``, ``held_gain`` to
                            cycle plus the chunk's blocks) is formed in the read  ``bypass_cum`` (-22.1 ps)
                            cycle and registered. The compute cycle only takes
                            off the blocks released at the end of the read cycle
                            and compares with the limit.
   Egress slice             ``m_axis_tready`` reaches no clock gate. The queue    ``return_block`` to
                            slots take every incoming beat, the output            ``m_axis_tdata`` (-18.0 ps),
                            register's gate opens when a beat waits and the       ``m_axis_tready`` to the counts
                            register holds under a select, and both next counts   (-9.5 ps)
                            are formed ahead of ``m_axis_tready``.
   =======================  ====================================================  ================================

``m_axis_tready`` is not registered: an AXI4-Stream source must load its
next beat in the cycle in which ready is seen with valid, so a registered
ready would leave the slice a cycle late. Taken off the clock gate enables,
whose setup falls before the clock tree's last stages, it only selects
between beats at flip-flop data pins.

The reserve check keeps its outcome exactly: the held count of the compute
cycle is the read cycle's count plus the blocks kept, less the blocks
released, by the last operation, and neither sum leaves 8 bits (the limit is
56 blocks and a chunk of 64 beats has 8). An assertion compares the registered
check with the original expression in every compute cycle, and the
testbench runs it. Planted faults that leave out either term fail the bench
through it, and a third that lets the output register take a beat under
back-pressure fails the bench's stream checks (faults of the level's
sign-off configuration). The lookup's entry read stays as it is, because its
256-entry read and forwarding are the learn loop, and it is left to Vt and
placement.

The grade's synthesis at RTL freeze gave 49,122 cells, 14,274 of them
registers (eight more for the registered sum). Placed on the fixed outline
with the spare cells (run F2), 44 endpoints stay under 42 ps and 4 under 0,
the worst at -31.8 ps (3.8% of the period) on the lookup's entry read. The
window update's worst is -0.2 ps, and no egress path or ``m_axis_tready``
path is among the 44.

13.5 Size and outline
---------------------

The outline is derived as in section 8.1 from the synthesis at the grade's
RTL freeze: 2:1 with the long edge south, a 2.16 um margin, and a core of
whole row pairs sized for 52% starting utilization of the standard cells and
macros. The macro row, pin order, sides and layers are those of sections 8.2
and 8.3, placed by the same scripts on this outline.

.. table:: Outline of the grade

   ==========================  =====================
   Quantity                    Value
   ==========================  =====================
   Standard cells              7,678 um2
   Macros (nine)               10,183 um2
   Core needed at 52%          34,348 um2
   Core (whole row pairs)      264.60 x 130.14 um
   Die (2.16 um margin)        268.92 x 134.46 um
   Starting utilization        51.9%
   ==========================  =====================

The die covers 36,159 um2, 0.8% more than the frozen level's. The level's
sign-off configuration holds the die area as a goal.

The 52% start stands. The frozen level grew from 51.8% at its start to
59.4% to 59.7% routed, 7.6 to 7.9 points for the tree, hold buffers and
repair, 3.1 of them after placement (56.3%). The same growth takes the grade
from 51.9% to 59.8%, under the 60% at which the block still routed with free
tracks on every edge. The grade placed at 56.7% (run F2), which leaves 3.3
points for the tree and the repair at the shorter period. The hold buffers,
a sixth of the routed cells at 1 GHz, are the part that can be cut without
touching timing, and section 13.9 gives where they sit.

13.6 Spare cells
----------------

The spare cells are those of section 12.2, placed by the same script: the
frozen level's pitch of 18.8 x 21.6 um gives 48 clusters on this outline
too, 672 cells, about 1% of the routed cells. Their 96 flip-flops join the
24 scan chains.

13.7 SRAM hold margin
---------------------

The SRAMs' one timing view gives a flat 50 ps hold and a flat 218 ps read
delay at every corner, while the standard cells' delays are 28% shorter at
FF than at TT and 44% longer at SS (35.1, 48.7 and 70.3 ps for a BUFx2 at
the middle of its table, 40 ps slew and 11.5 fF). At SS the paths into an
SRAM slow down with the cells, which covers a hold that grows with them. At
FF nothing says how the SRAM's own hold moves, so the layout flow repairs
hold into the SRAM inputs against 15 ps more than the view, 28% of 50 ps
rounded up. The margin is a clock uncertainty on the SRAM clock pins in the
flow's constraints alone. The flow times both corners in one session, so it
also applies at SS, where it costs little since hold there has 30 ps or
more. Sign-off times the view as it is. The 1.0 GHz levels carry no such
margin and are not rebuilt for it.

On the setup side, the constraints already take 10% on the SRAMs' read
delay at SS (240 ps). An SRAM that slowed like the cells would take 314 ps,
so paths launched by the SRAMs are counted in the closure record against
that 74 ps. Figures on SRAM paths rest on the view and stay estimates.

13.8 Supply, IR drop and power
------------------------------

The grid is that of section 9.1, drawn by the same script on the grade's
outline. The SRAMs' power for the drop analysis scales with the clock to
9.6 mW for a 256x128, 6.0 mW for a 256x64 and 3.6 mW for the 256x32, 73.2 mW
for the nine. The frozen level dropped 4.35 mV on VDD and 4.75 mV on VSS, so
the grade is expected near 6 mV a rail against the limit of 17.5 mV (2.5%).

Release 1.3's frozen level drew 86.3 mW on the workload at TT: 72.3 mW in
the macros, 3.1 mW in the clock tree, 6.3 mW in the flip-flops, 4.7 mW in
logic, 1.2 mW of it leakage. Revision 2 on the updated kit, the grade's
function and kit, drew 86.6 mW. The workload runs the same cycles at
1.2 GHz, so all but the leakage scale with the clock, to 103.7 mW. A third
more dynamic power in the standard cells (15.4 mW at 1.2 GHz) for the repair
at the shorter period, three times the leakage for a larger LVT and SLVT
share, and 0.4 mW for the egress queue slots, whose gates now open on every
incoming beat, add 8.0 mW, which gives 111.7 mW. The grade's power goal is
112.0 mW, a goal of its sign-off configuration.

13.9 Closure: tree, utilization and hold buffers
------------------------------------------------

The clock-tree targets of section 9.2 carry over unchanged: a spread of at
most 60 ps at the registers of each domain (7.2% of the grade's period),
the two domains and the SRAM clock pins within 30 ps and 40 ps of one
insertion delay. Every one binds the skew, not the period, and the grade's
own clock check applies them. The SLVT share stays well under the 25% of
the statement of work: the closed layout holds 55,402 RVT, 4,004 LVT and
4,084 SLVT cells (6.43%), two thirds of the SLVT ones buffers.

The grade's first layout (run F3) closed at SS and FF and reached 59.3%
utilization, with 8,296 hold buffers. Counted by the load at the end of
each chain of buffers, 4,579 served scan inputs, 1,539 flip-flop data
inputs and 1,405 SRAM inputs. Of the 14,319 scan hops, the 4,394 that had
buffers ran between the branches of two clock gates in all but 15 cases,
while their skew in the routed tree was a few ps: the tree's spread before
routing had made those hops fail hold. The grade's chains therefore visit
one clock gate's flip-flops at a time, the runs of each gate in the order
of their mean height, so that a chain crosses from one gate's branch to
another's only between runs. The rest of the hold buffers sit at the SRAM
inputs, by the margin of section 13.7, and at data inputs behind the
clock's spread.

.. table:: Hold buffers of the grade by load

   ========================  ==============  ==============
   Load                      First layout    Closed layout
                             (run F3)        (run F4)
   ========================  ==============  ==============
   Scan inputs               4,579           1,025
   Flip-flop data inputs     1,539           2,529
   SRAM inputs               1,405           1,673
   Other cell inputs         773             1,305
   Total                     8,296           6,532
   ========================  ==============  ==============

The closed layout's tree came out 100 ps deeper at SS than the first one's
(349 against 247 ps of mean insertion), built of RVT buffers where the
first had SLVT ones, and its wider early and late spread moved about 1,000
hold buffers to data inputs. The total still fell by a fifth.

The routed ceiling is read from the global route. After the tree the closed
layout stood at 58.9%, the global route found 5 gcell edges over the
router's derated capacity, all with free tracks and no overflow, and
neither it nor detailed routing added cells: the final utilization is
59.1%, under the project's 60%. The 1.0 GHz level routed at 59.4% with one
overflowing edge, so the grade's ceiling stays at 60%, the utilization at
which a global route of this block still leaves free tracks on every edge.

14. B0 stepping
===============

14.1 Purpose and build
----------------------

The eight-slot block went to masks as A0, the frozen level's layout of
releases 1.3 to 1.5.1, and took revision 2 in metal as A1. B0 is the next
all-layer stepping: one layout that ships on the boards of both line rates
and drops into A0's place in the chip without a change at the top. It is
signed off twice, on one synthesis netlist, one DEF and one GDS:

.. table:: Levels of B0

   ======================  ==========  ============  ===================================
   Level                   ``clk``     ``axil_clk``  Limits
   ======================  ==========  ============  ===================================
   ``sctp_demux_b0``       1.0 ns      2.0 ns        the frozen level's
   ``sctp_demux_b0_f12``   0.833 ns    1.666 ns      the grade's, with A0's die area
   ======================  ==========  ============  ===================================

B0 carries revision 2 and the grade's two RTL changes in its base layers:
the patches of revision 2 and of the grade, applied in that order to a copy
of the RTL and testbench, exactly as the grade builds its copy. Its own
patch (``b0/b0_rtl.patch``) follows them. It gates ``s_axis_tready`` with
the core reset synchronizer's last flip-flop, where the other levels gate it
with the reset after the scan bypass. The two are the same in functional
mode, but B0's gate-level simulation did not converge with the path from
the reset and scan ports to the output that the bypass gives (run record
S14). Revision 2's four planted faults and the grade's three apply to B0
unchanged. It is synthesized once, at the
1.2 GHz bin's periods, on the updated kit of section 10, and every layout
step uses the updated kit as the grade does.

The 1.2 GHz bin bounds the 1.0 GHz bin on the one layout. Every budget that
scales with the period is looser at 1.0 ns, the absolute port budgets and
the uncertainty are the same, hold does not depend on the period, the scan
enable keeps 500 ps in both, shift runs at 10 ns in both, and ``axil_clk``
is half the core clock in both. The layout is therefore built to the
1.2 GHz bin's constraints, and each bin is signed off with its own.

14.2 Drop-in
------------

B0 keeps what the chip was built and timed to around A0. Its outline, pins
and supply straps come from the same scripts on A0's outline, and the tree
and the port repair are aimed at A0's figures. A0's insertion delays and
port hold margins are those of its hand-off views as released, built from
the frozen level's final layout of releases 1.3 to 1.5.1 on the installed
kit and kept in ``b0/a0_views``. Its pins, abstract, outline and straps are
read from the frozen level's present layout, which the same scripts draw
with the same result.

.. table:: What B0 keeps of A0

   ===================================  ==========================================
   Item                                 A0, as released
   ===================================  ==========================================
   Die, core                            267.84 x 133.92 um, 263.52 x 129.60 um
   Pins                                 every pin's name, layer, shape and place
   Abstract pins                        equal to A0's LEF
   M8 and M9 straps                     5.4 and 10.8 um pitch, 2.7 and 5.4 um
                                        offset, widths and extents
   ``clk`` insertion, SS/TT/FF          323.0/226.9/173.0 ps, within 10 ps
   ``axil_clk`` insertion, SS/TT/FF     343.6/243.6/186.9 ps, within 10 ps
   Hold margin at FF, ``s_axil_*``      10.9 ps or more
   Hold margin at FF, ``s_axis_*`` and  15.6 ps or more
   ``m_axis_tready``
   Hold margin at FF, every output      57.3 ps or more
   ===================================  ==========================================

The insertion delay is the mean clock arrival at a domain's registers, and
a hold margin is the worst hold slack at FF over a group of ports, both read
in the open timer from a level's views, one corner at a time. The project's
drop-in check compares B0's final DEF and views with A0's on every item of
the table and fails on a moved pin or a tree more than 10 ps away. The
macro row and the spare grid may move inside the core, but B0 keeps both
as A0 has them, since the same scripts place them on the same outline.

The updated kit's wire capacitance adds about 11 ps to the same tree at SS:
A0's own layout, which the kit-update ECO leaves unchanged, reads 334.3 ps
at SS with the updated kit and 322.9 ps with the installed one in the
flow's final reports. B0's tree, on the updated kit, must therefore be
faster than A0's settings would build it. The tree's depth also moves by
16 ps at SS with placement alone (run B1), more than the tolerance, so B0
does not aim the tree itself. Its tree is built to arrive early, and the
closing ECO, on the routed and extracted layout, puts delay buffers at each
clock port, of the sizes that land the mean arrival nearest A0's at SS and
FF together. Delay at a port moves every register, every SRAM clock pin and
the ports' reference edge by the same amount, so it changes no path inside
the block. The bus tree's delay chain aims 12 ps ahead of the core tree
before routing, so that both trees need some padding.

The IR drop is published at both clocks beside A0's, since it comes out of
the top's share of the 2.5%.

14.3 Area in A0's outline
-------------------------

A0's core is 34,152 um2, so the 52% start of the statement of work allows
17,759 um2 of cells and macros. The macros take 10,183 um2, which leaves
7,577 um2 of standard cells. The grade's synthesis, with 7,678 um2, would
start at 52.3%. The same copy, kit, periods and script give the grade's
netlist again, so the 101 um2 must come from a change of the synthesis.

Synthesis flattens the block and builds it as one design. Built that way,
the block's nine units share a single optimization of the whole, in which
a late path anywhere keeps the effort on speed. B0's synthesis builds each
of the nine units within its own borders, at the highest effort, and then
writes the netlist flat with the same register names. The grade's netlist
was attributed to its units by a synthesis that optimizes across the
borders and then groups the cells into their modules, which gave exactly
the grade's cells and area. Against that, B0's synthesis holds:

.. table:: Standard-cell area by unit, grade against B0

   ===================  ===========  ===========  ===========
   Unit                 Grade        B0           Change
   ===================  ===========  ===========  ===========
   Chunk buffer and     3,009.3      3,017.1      +7.8
   rewriter
   Reorder manager      1,422.3      1,369.7      -52.6
   Association lookup   986.5        998.8        +12.3
   Registers            858.6        813.2        -45.4
   Chunk splitter       751.5        754.3        +2.8
   Session stage        275.3        278.5        +3.2
   Ingress slice        273.3        288.9        +15.6
   AXI4-Lite bridge     38.8         41.9         +3.1
   Between the units    62.7         5.5          -57.2
   Total                7,678.3      7,568.0      -110.3
   ===================  ===========  ===========  ===========

The chunk buffer and the rewriter are counted together, because the
read-data selection between them falls to one side or the other depending
on where the borders are. The saving comes from the reorder manager, the
register block and the logic between the units. It is spread over many
cell types, the largest being 1,130 fewer INVx1 (49 um2) and 410 fewer
AO32x1 (48 um2). The registers are the same 14,274. This synthesis came
before the release queue of section 5.4.6; B0's present size and start are
those of section 7.

Built apart, the units no longer share the top's logic, and synthesis
gave the core reset synchronizer's scan bypass (``scan_mode ? raw : synced``)
a third, redundant term (an OA222 whose consensus term reads the raw reset
and the synchronized one). The term changes no value, but in operation it
joins ``rst_n`` to the reset network past its synchronizer, so the reset
crossing of sign-off failed in both bins. B0's layout flow rebuilds that
gate from its two terms that ``scan_mode`` selects, after the floorplan
and before placement, which the equivalence checks then cover.

Area cut in synthesis can come back in repair, so the trial placement of
section 14.4 and the routed figures of section 14.6 are the measure.

14.4 Trial placement
--------------------

B0's synthesis was placed on A0's outline with the spare cells (run B1), at
833 ps, and timed at SS with ideal clocks as in section 13.3. It placed at
57.0%, against the grade's 56.7% of a 0.8% larger core at its RTL freeze
(run F2), and B0's placed cells and macros take 19,425 um2 against the
grade's 19,509 um2 in its closed layout's placement, 84 um2 less.

.. table:: Placed endpoints at SS, grade's freeze against B0's trial

   =================================  ===============  ===============
   Figure                             Grade (run F2)   B0 (run B1)
   =================================  ===============  ===============
   Endpoints below 0 ps               4                2
   Endpoints below 42 ps              44               174
   Worst slack                        -31.8 ps         -19.2 ps
   Lookup's learn loop, worst         -31.8 ps         -19.2 ps
   Window update, worst               -0.2 ps          +22.5 ps
   ``m_axis_tready`` to the egress    above 42 ps      +23.4 ps (55)
   register
   ``m_axis_tdata`` from the queue    +24.0 ps         +14.0 ps (12)
   =================================  ===============  ===============

More endpoints lie between 0 and 42 ps, most of them the egress slice's
``m_axis_tready`` select (55) and the lookup's slot writes (34), which the
borders keep from being built together with the paths around them. The
worst is 12.6 ps better, and no class is new. All of them lie within the
repair that closed the grade, so B0 changed no RTL for timing, and its RTL
freeze was the grade's RTL with B0's synthesis settings.

14.5 Clock tree and hold buffers
--------------------------------

The grade's two trees show how much the tree's buffers move the insertion
delay: the tree builder took SLVT buffers for run F3's tree (247 ps at SS)
and RVT buffers for run F4's (349 ps). A0's tree is RVT. B0's tree is built
from RVT buffers alone (BUFx4 to BUFx24), with BUFx24 at the root and
BUFx12f to BUFx24 in the trunk, for three reasons. An RVT tree scales over
the corners as A0's does (FF at 0.54 of SS), so padding that lands at SS
also lands at FF. An SLVT tree would arrive about 76 ps before A0's at SS
(run F3's 247 ps against A0's 323.0 ps), and an LVT one, padded to A0 at
SS, would come 12 ps late at FF. The strong root and trunk put the tree
18 ps ahead of the plain RVT list at SS before routing (run B1), enough
for the routed tree to come out ahead of A0's and leave the rest to the
padding. Routing still moves the same tree by about 8 ps at SS from one
layout to the next (runs B3 and B4). Where it comes out late, the closing
ECO turns the tree's RVT buffers to their LVT twins, a level at a time from
the port, while both corners come nearer A0's. The twins keep footprint and
pins, so no wire changes, and LVT gains about twice as much at SS as at FF.

The chains visit one clock gate's flip-flops at a time, as on every level.
B0 repairs internal hold paths against 5 ps of its own margin, as the grade
does, where the frozen and four-slot levels use 10 ps. The grade's hold
buffers sat at flip-flop data inputs behind the ingress ports (about 2,000
of them after the tree), at the SRAM inputs and at scan inputs, and the
skew between gate branches is measured by the project's clock check.

Hold is repaired with the RVT delay cells HB1xp67 to HB4xp67, which the
platform bars with the other ``xp`` cells. At FF they give 18 to 48 ps
each, against 16 ps for BUFx2, so a chain ahead of a port's input buffer
or an SRAM input needs fewer cells. The flow frees them around each timing
repair of the tree stage and of the global routes, and a second repair
with the plain buffers takes the endpoints whose setup slack is too small
for a delay cell. Every level's flow does the same. The router's hold
repair also pads ends that already meet the margin, for coupling and
variation. The margin and the constraints' 8 ps of hold uncertainty stand
for those, so B0's repairs pad only the ends that miss the margin, and the
closing ECO repairs what misses after detailed routing. B0's routed hold
buffers are held to the grade's 6,532 and counted by load
beside A0's and the grade's in section 14.6.

With nothing padded beyond the margin, each port keeps about what its
minimum delay in B0's layout constraints asks for, so these carry A0's
port margins; sign-off and the views read each bin's own constraints, in
which none of this appears. A top closed to A0's clock takes a tree's
lateness at FF off the inputs' margin and its earliness off the outputs',
and a tree may differ from A0's by up to 10 ps. The stream inputs and
``m_axis_tready`` are repaired against a minimum input delay 20 ps lower,
which leaves room for a ``clk`` tree about 10 ps after A0's, the AXI4-Lite
inputs against one 15 ps lower, the core's outputs against a minimum
output delay 45 ps lower and the bus outputs, whose tree the closing ECO
moves only in steps of a delay buffer, against one 55 ps lower. At the
AXI4-Lite inputs and the outputs this leaves room for a few ps of tree
difference only, and the drop-in check reads each margin with the trees as
they land. In B0's views the inputs keep 4 to 8 ps more than these
minimum delays ask for.

The crossings between the two clocks carry A0's allowed skew between the
clock pins in the same way. A0's crossings allowed ``axil_clk`` at most
17.7 ps after ``clk`` and 30.7 ps before it, both set by hold at FF, so
B0's layout constraints repair the crossings into ``axil_clk`` against
20 ps more hold uncertainty and those out of it against 33 ps more.

The closing ECO times its clock aim's new buffers on estimated wires. Where
a path then fails, or a slew or capacitance is over its limit, on the wires
that detailed routing gives, it repairs again on the extracted wires, in up
to three passes in all.

14.6 Closure
------------

B0's layout of release 1.6.1 (run B17, built from a clean checkout) closes
both bins. It routes at 59.9% of A0's core with 60,307 cells. The core tree
came out of routing 11.3 ps after A0's at SS and 11.9 ps at FF, so the
closing ECO turned its root to LVT, which put it 3.0 ps under A0's at SS
and 6.9 ps over it at FF. It gave the bus tree one LVT delay buffer at its
port, which keeps it 21.9 ps after the core tree at SS, under the clock
check's 30 ps.

.. table:: B0 against A0 at the drop-in items (run B17)

   ====================================  ====================  ====================
   Item                                  A0, as released       B0
   ====================================  ====================  ====================
   ``clk`` insertion, SS/TT/FF           323.0/226.9/173.0 ps  320.0/230.6/179.9 ps
   ``axil_clk`` insertion, SS/TT/FF      343.6/243.6/186.9 ps  341.7/242.6/185.9 ps
   Hold margin at FF, ``s_axil_*``       10.9 ps               19.6 ps
   Hold margin at FF, ``s_axis_*`` and   15.6 ps               27.0 ps
   ``m_axis_tready``
   Hold margin at FF, every output       57.3 ps               62.7 ps
   Outline, pins, abstract, straps       --                    equal
   ====================================  ====================  ====================

Every item holds. As a top closed to A0's clock sees them, the AXI4-Lite
inputs keep 20.6 ps, the stream inputs 20.1 ps and the outputs 61.7 ps at
FF. The crossings allow ``axil_clk`` at most 31.7 ps after ``clk`` and
71.9 ps before it at FF.

B0 has 2,822 routed hold buffers, within the grade's 6,532 of run F4. By
load:

.. table:: Routed hold buffers by load

   ========================  ==============  ==============  ==============
   Load                      A0              Grade (F4)      B0 (B17)
   ========================  ==============  ==============  ==============
   Scan inputs               6,428           1,025           370
   Flip-flop data inputs     2,496           2,529           1,230
   SRAM inputs               1,445           1,673           767
   Output ports              0               0               131
   Other cell inputs         620             1,305           324
   Total                     10,989          6,532           2,822
   ========================  ==============  ==============  ==============

Sign-off's worst slack in the 1.2 GHz bin is +0.8 ps for setup at SS, on
``m_axis_tready`` into the egress register, whose clock the root's turn to
LVT made 14.5 ps earlier at SS, and +2.4 ps for hold at FF beyond the constraints' 8 ps of
hold uncertainty. The clock gate branches' means lie within 29.5 ps of the
ungated registers' mean at SS and 14.7 ps at FF (154 branches, run B17),
under the spread limit of section 9.2. SLVT holds 7.45% of the cells.

14.7 Supply, IR drop and power
------------------------------

The grid is A0's, drawn by the same script on the same outline. The drop
analysis uses the 1.2 GHz bin's SRAM power (9.6, 6.0 and 3.6 mW), which
bounds the 1.0 GHz bin's. Power is reported on the workload at TT at both
clocks, against 93.6 mW at 1.0 GHz (A0 drew 86.3 mW) and 112.0 mW at
1.2 GHz (the grade drew 104.2 mW), goals of the two sign-off configurations.

14.8 SRAM paths
---------------

The SRAMs have a typical view only. As for the grade (section 13.7), the
paths launched by the SRAMs are counted against a read that slows like the
cells, 74 ps at SS, in both bins (``make LEVEL=sctp_demux_b0
b0-sram-paths``). On the layout of release 1.6.1 (run B17) none lies
within it in the 1.0 GHz bin and 9 do in the 1.2 GHz bin, the worst at
56.3 ps (the reorder manager's ``bypass_cum`` from a window macro's read
data), so such an SRAM would fail them by up to 18 ps. The figures rest on
the typical view and are estimates.

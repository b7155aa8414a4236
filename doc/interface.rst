.. ===========================================================================
.. interface.rst : sctp_demux ports, registers and record format
.. ===========================================================================

==========================================
sctp_demux Interface Specification
==========================================

1. Ports
========

All ports but the register interface are synchronous to ``clk``. The
AXI4-Lite ports are synchronous to ``axil_clk``. The streams follow AXI4-Stream
and the register port AXI4-Lite: a transfer happens on a rising edge at which
valid and ready are both high, and a valid signal, once raised, holds with its
data until the transfer.

.. table:: Clock, reset and scan ports

   ==================  ====  =====  ===========================================
   Port                Dir   Width  Function
   ==================  ====  =====  ===========================================
   ``clk``             in    1      Core clock, 1.0 GHz (1.2 GHz on the
                                    grade ``sctp_demux_f12``)
   ``rst_n``           in    1      Core reset, asynchronous, active low
   ``axil_clk``        in    1      Register clock, half of ``clk``, edges
                                    aligned with ``clk``
   ``axil_rst_n``      in    1      Register reset, asynchronous, active low
   ``scan_en``         in    1      Scan shift enable; 0 in operation
   ``scan_mode``       in    1      Scan mode; 0 in operation
   ``scan_in``         in    24     Scan chain inputs
   ``scan_out``        out   24     Scan chain outputs
   ==================  ====  =====  ===========================================

.. table:: Ingress stream

   ====================  ====  =====  =========================================
   Port                  Dir   Width  Function
   ====================  ====  =====  =========================================
   ``s_axis_tdata``      in    256    Packet bytes, byte ``i`` of a beat in
                                      bits ``8i+7:8i``
   ``s_axis_tkeep``      in    32     Valid lanes: all ones but on the last beat,
                                      a run of ones from lane 0 there
   ``s_axis_tuser``      in    72     Timestamp in bits 71:8, tap port in 7:0,
                                      the same on every beat of a packet
   ``s_axis_tlast``      in    1      Last beat of a packet
   ``s_axis_tvalid``     in    1      Beat valid
   ``s_axis_tready``     out   1      Beat accepted
   ====================  ====  =====  =========================================

An ingress packet is one SCTP packet, common header first, with no IP header.

.. table:: Egress stream

   ====================  ====  =====  =========================================
   Port                  Dir   Width  Function
   ====================  ====  =====  =========================================
   ``m_axis_tdata``      out   256    Record bytes
   ``m_axis_tkeep``      out   32     Valid lanes: all ones but on the last beat
   ``m_axis_tdest``      out   8      Output of the record, the same on every
                                      beat of it
   ``m_axis_tlast``      out   1      Last beat of a record
   ``m_axis_tvalid``     out   1      Beat valid
   ``m_axis_tready``     in    1      Beat accepted
   ====================  ====  =====  =========================================

.. table:: AXI4-Lite port

   ====================  ====  =====  =========================================
   Port                  Dir   Width  Function
   ====================  ====  =====  =========================================
   ``s_axil_awaddr``     in    12     Write address, byte address
   ``s_axil_awvalid``    in    1
   ``s_axil_awready``    out   1
   ``s_axil_wdata``      in    32
   ``s_axil_wstrb``      in    4      Ignored: every write writes the whole word
   ``s_axil_wvalid``     in    1
   ``s_axil_wready``     out   1
   ``s_axil_bresp``      out   2      OKAY (0) or SLVERR (2)
   ``s_axil_bvalid``     out   1
   ``s_axil_bready``     in    1
   ``s_axil_araddr``     in    12     Read address, byte address
   ``s_axil_arvalid``    in    1
   ``s_axil_arready``    out   1
   ``s_axil_rdata``      out   32
   ``s_axil_rresp``      out   2      OKAY (0) or SLVERR (2)
   ``s_axil_rvalid``     out   1
   ``s_axil_rready``     in    1
   ====================  ====  =====  =========================================

2. Records
==========

Each DATA chunk that is not dropped leaves as one record: a 16-byte record
header, then the chunk exactly as received from its type byte to the end given
by its length field, padding removed. A record of a chunk of ``L`` bytes has
``ceil((16 + L) / 32)`` beats; the last beat's ``tkeep`` has
``16 + L - 32 * (beats - 1)`` ones from lane 0. The record header fills lanes
0 to 15 of the first beat:

.. table:: Record header

   =========  ===============  ======================================================
   Bytes      Field            Content
   =========  ===============  ======================================================
   0 to 7     timestamp        ``s_axis_tuser[71:8]`` of the chunk's packet, most
                               significant byte first
   8          tap port         ``s_axis_tuser[7:0]`` of the chunk's packet
   9          association      Entry index, 0 for an unmatched chunk
   10         flags            See below
   11         tdest            The record's ``tdest``
   12, 13     length           The chunk's length field, most significant byte first
   14, 15     reserved         Zero
   =========  ===============  ======================================================

.. table:: Record header flags (byte 10)

   =====  ===========  ===========================================================
   Bit    Name         Set when
   =====  ===========  ===========================================================
   0      E            The chunk's E flag
   1      B            The chunk's B flag
   2      U            The chunk's U flag
   4:3    reserved     Zero
   5      SWEPT        Released by a hold sweep, a flush or a close
   6      GAP          One or more TSNs just before this one were skipped
   7      UNMATCHED    The chunk had no association entry
   =====  ===========  ===========================================================

Records leave in the order in which they are released. Within one
association that is TSN order (serial number arithmetic), except that
unmatched chunks carry no order. Records of different associations
interleave in release order.

3. Transfer function
====================

The block's function on each chunk is given in the *sctp_demux Block
Specification*, sections 5.2 to 5.7; the reference model in the testbench
follows those sections. The following outcomes apply where requests meet on
one address or resource.

.. table:: Concurrent requests

   =================================================  ===========================================================
   Requests                                           Outcome
   =================================================  ===========================================================
   Port-map write and a session read of the same      The session read is served first and returns the old word;
   bucket in the same cycle                           the write is seen by session reads of later chunks
   Port-map write, then a first fragment whose        The chunk uses the new word if the write's response was
   bucket it is                                       given before the chunk's first beat entered
   Window flush and a chunk commit of the same        Order is free: the chunk is committed either before the
   association                                        entry's flush operation or after it; no chunk is lost and
                                                      TSN order holds
   Learn and a lookup of the same key                 Lookups are in chunk order; every chunk after the learning
                                                      one hits the new entry
   Learn and a lookup of another key on the same      The later lookup sees the learned key and entry state
   index
   Close and a later chunk of the same key            The later chunk misses and learns a fresh entry
   Counter read and an increment in the same cycle    The read returns the count before that cycle; the increment
                                                      is not lost
   Hold sweep and a chunk of the same association     Order is free, as for a flush
   AXI4-Lite read and write waiting together          Taken alternately, read first after reset
   Access in the first cycle after ``axil_rst_n``     Accepted and answered normally
   ends
   Access while the core is in reset or clearing      SLVERR; writes have no effect
   Access in the first cycle after the clear ends     Answered normally
   Ingress beat in the first cycle after the clear    Accepted and discarded through the first ``tlast``
   ends
   =================================================  ===========================================================

4. Registers
============

Registers are 32 bits at word-aligned byte addresses. Reserved bits read 0 and
ignore writes. A write to a read-only register is ignored and answered OKAY.
An access to an address not in the map is answered SLVERR. ``WINDOW_SLOTS``
is 8 on the ``sctp_demux`` level and 4 on the four-slot level
``sctp_demux_w4``, which has the same ports and register map.

.. table:: Register map

   ===============  ====================  ====  =============  ===============================================
   Address          Name                  Type  Reset          Fields
   ===============  ====================  ====  =============  ===============================================
   0x000            ID                    RO    0x53437001     Block identifier
   0x004            STATUS                RO    0              [0] READY: table clear done. [1] RESYNC:
                                                               ingress discarding to the first ``tlast``.
                                                               [2] FLUSH_BUSY. [14:8] free blocks.
                                                               [19:16] ``WINDOW_SLOTS``
   0x008            CONTROL               RW    0              [0] FLUSH: write 1 to flush every window;
                                                               reads 1 until the last sweep operation is
                                                               issued. Writing 0 has no effect
   0x00C            DEFAULT_TDEST         RW    0              [7:0] ``tdest`` for chunks without a routed
                                                               message
   0x010            HOLD_TICK             RW    0x000400       [23:0] hold sweep tick, cycles; 0 stops it
   0x014            AGE_STEP              RW    0x000100       [23:0] cycles between aging visits; 0 stops
                                                               visits at once, and a new nonzero value
                                                               applies once the period in progress has run
                                                               out
   0x018            LEARN_BACKOFF         RW    2              [2:0] TSNs left below a learned chunk; values of
                                                               ``WINDOW_SLOTS`` or more act as
                                                               ``WINDOW_SLOTS - 1``
   0x01C            DIAMETER_PPID         RW    46             [31:0] PPID of Diameter
   0x100 to 0x13C   counters              RO    0              See the counter table
   0x180 to 0x1BC   TYPE_COUNT[0..15]     RO    0              Chunks of type ``n``; type 15 and above in 15
   0x400 to 0x7FC   PORT_MAP[0..255]      RW    0              [7:0] ``tdest``, [8] valid; word ``n`` at
                                                               ``0x400 + 4n``
   ===============  ====================  ====  =============  ===============================================

.. table:: Counters

   =======  ==================  ===============================================================
   Address  Name                Counts
   =======  ==================  ===============================================================
   0x100    PACKETS             Ingress packets taken by the splitter (beats with ``tlast``),
                                not counting those discarded after a core reset
   0x104    DATA_CHUNKS         DATA chunks emitted by the splitter
   0x108    RECORDS             Records sent (counted at the first beat)
   0x10C    DUPLICATES          DATA chunks dropped as duplicates
   0x110    GAP_TSNS            TSNs skipped by releases past a gap
   0x114    MALFORMED           Packets ended early by a malformed chunk or a short header
   0x118    TRUNCATED           DATA chunks cut short by ``tlast`` after their 16-byte header
   0x11C    OVERSIZE            DATA chunks longer than 2,048 bytes
   0x120    UNMATCHED           DATA chunks that found no entry and none to learn
   0x124    LEARNS              Entries learned
   0x128    CLOSES              Entries freed by ABORT or SHUTDOWN COMPLETE
   0x12C    AGED                Entries aged
   0x130    HOLD_RELEASES       SWEEP operations issued by the hold sweep
   0x134    FORCED              Forced operations: one for each chunk that triggers the forced
                                rule, not for the chunks released ahead of it
   0x138    RESYNC_BEATS        Ingress beats discarded after a core reset
   0x13C    SESSION_ROUTED      First fragments whose session result is routed, counted at the
                                session stage, also when the chunk is dropped later
   =======  ==================  ===============================================================

4.1 Revision 2
--------------

Revision 2, the level ``sctp_demux_a1``, has the same ports, addresses and
counters. It adds one control bit and changes the identifier, as the table
below gives. Revision 1 is every other level.

.. table:: Register changes of revision 2

   =======  ========  ====  ==========  ====================================================
   Address  Name      Type  Reset       Revision 2
   =======  ========  ====  ==========  ====================================================
   0x000    ID        RO    0x53437002  Reads 0x53437001 on revision 1
   0x008    CONTROL   RW    0           [1] DROP_UNMATCHED: while 1, unmatched chunks are
                                        dropped. Every accepted write sets it to bit 1 of
                                        the write data, a write that starts a flush and
                                        one whose flush is ignored included. [0] FLUSH as
                                        on revision 1
   =======  ========  ====  ==========  ====================================================

An unmatched chunk, which UNMATCHED counts, is dropped while DROP_UNMATCHED
is 1: its blocks are freed and no record is sent, and it is not counted in
RECORDS. Matched chunks, ``tdest``, the other counters and the order of the
records that are sent do not depend on the bit. Software writes 3 to flush
while dropping and 1 to flush while keeping.

The bit is read once for each chunk, when the rewriter starts on it, so an
unmatched chunk that is in flight at a CONTROL write may follow either
value. A chunk whose record left the egress port before the write's address
phase was sent by the old value, and a chunk whose first ingress beat
arrives after the write response follows the new one. Either way a record
is sent whole or not at all, and UNMATCHED counts every unmatched chunk. A
write answered SLVERR during the table clear leaves the bit unchanged, and a
core reset clears it.

4.2 The 1.2 GHz grade
---------------------

The grade ``sctp_demux_f12`` has revision 2's ports, registers and
identifier (0x53437002), with ``clk`` at 1.2 GHz and ``axil_clk`` at
600 MHz. Its rates and latency are counted in ``clk`` cycles as on every
other level. The registers that count cycles, HOLD_TICK and AGE_STEP, keep
their meaning, so a given time takes 1.2 times the count: the reset value
of HOLD_TICK (1,024 cycles) is 0.853 us on the grade against 1.024 us at
1.0 GHz. Software that sets the hold sweep by time scales the value.

4.3 The B0 stepping
-------------------

B0 (``sctp_demux_b0`` at 1.0 GHz and ``sctp_demux_b0_f12`` at 1.2 GHz) has
revision 2's ports, registers and identifier (0x53437002) in its base
layers, and behaves at its ports exactly as the grade does. Software cannot
tell B0 from A1 or from the grade by a register. The bin is a matter of the
board's clocks: at 1.2 GHz the cycle counts of HOLD_TICK and AGE_STEP take
the times given for the grade in section 4.2, at 1.0 GHz those of the
other levels.

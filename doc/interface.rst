=====================
Burzil-LZC interface
=====================

Software drives Burzil-LZC through a 32-bit AXI4-Lite register port. It writes
a descriptor into staging registers, pushes it into the descriptor queue, and
later reads and pops a completion record. The block moves page data itself over
a 256-bit AXI4 manager port into the NoC. Inside, each of the four ``lzc_lane``
partitions takes one page at a time over 64-bit streams. Everything below is
seen at the ports of ``lzc_top`` and ``lzc_lane``, and is meant to be verified
from this document alone.


Pages and descriptors
=====================

Descriptor
----------

A descriptor is staged in five registers and pushed by a write to
``DESC_PUSH``. The push copies the staged values into the queue, and the
staging registers keep them, so software only rewrites what changes.

==============  ======  ==============================================
Field           Bits    Meaning
==============  ======  ==============================================
source          40      byte address of the input
destination     40      byte address of the output
length          13      input bytes
operation       1       0 compress, 1 expand
tag             8       returned in the completion record
==============  ======  ==============================================

A descriptor is valid when both addresses are 32-byte aligned (bits [4:0]
zero) and either the operation is compress with a length of exactly 4096, or
the operation is expand with a length of 1 to 4096. A push of an invalid
descriptor is accepted like any other, and the descriptor completes with
DESC_ERROR when it reaches the head of the queue.

Dispatch
--------

The dispatcher takes the oldest descriptor and gives it to the lowest-numbered
idle lane. A lane is idle after reset until it is dispatched, and again once
its completion record has been written into the completion queue. A valid head
waits for an idle lane, and the descriptors behind it wait too. An invalid
descriptor needs no lane. It completes as soon as it is at the head and the
completion queue has room.

Outcome of a descriptor
-----------------------

For a valid descriptor the read engine fetches ceil(length / 32) beats from the
source into the lane's input slot. The lane is started only once the whole page
is in the slot. What follows depends on the case:

.. list-table::
   :header-rows: 1
   :widths: 28 40 16 16

   * - Case
     - Written to the destination
     - Status
     - Length
   * - Compress, stream below 4096 bytes
     - the stream of n bytes, ceil(n / 32) beats
     - OK
     - n
   * - Compress, stream of 4096 bytes or more
     - the raw input page, 4096 bytes
     - RAW
     - 4096
   * - Expand, length below 4096, stream valid
     - the expanded page, 4096 bytes
     - OK
     - 4096
   * - Expand, length below 4096, stream invalid
     - nothing
     - DECODE_ERROR
     - 0
   * - Expand, length 4096
     - the input, 4096 bytes, copied without a lane. The first write starts
       only after the last read beat of the page has arrived, so a copy over
       an overlapping range gives the old source, as a page with a lane does.
     - OK
     - 4096
   * - Error response on any R beat of the page
     - nothing, and the lane is not started
     - BUS_ERROR
     - 0
   * - Error response on any B of the page
     - undefined (earlier bursts may have landed)
     - BUS_ERROR
     - 0
   * - Invalid descriptor
     - nothing, and no NoC access is made
     - DESC_ERROR
     - 0

The compressed length n counts every stream byte including the 8-byte
end-of-stream opcode. An error response is one with bit 1 set (SLVERR or
DECERR).

Status codes
------------

====  ==============  ==========================================================
Code  Name            Meaning
====  ==============  ==========================================================
0     OK              done
1     RAW             compressed stream would be 4096 bytes or more, raw page stored
2     DECODE_ERROR    expand stream invalid, nothing written
3     BUS_ERROR       an AXI error response on R or B
4     DESC_ERROR      descriptor invalid, no data moved
====  ==============  ==========================================================

A completion record is pushed after the final write response (B) of its page,
at once for DESC_ERROR, and after the lane's response when nothing is written.
When the completion queue is full the record waits, and the lane and its slots
stay busy until it is written.


Registers
=========

The register port is AXI4-Lite on ``clk_cfg`` with 12-bit byte addresses and
32-bit data.

=======  ===============  ======  ==================================================
Address  Name             Access  Fields
=======  ===============  ======  ==================================================
0x000    ``ID``           RO      0x4C5A4301
0x004    ``CTRL``         RW      [0] ``IRQ_EN``
0x008    ``STATUS``       RO      [3:0] lane busy, [11:8] descriptor queue level,
                                  [19:16] completion queue level
0x010    ``DESC_SRC_LO``  RW      source address [31:0]
0x014    ``DESC_SRC_HI``  RW      [7:0] source address [39:32]
0x018    ``DESC_DST_LO``  RW      destination address [31:0]
0x01C    ``DESC_DST_HI``  RW      [7:0] destination address [39:32]
0x020    ``DESC_CTRL``    RW      [12:0] input length, [16] operation, [31:24] tag
0x024    ``DESC_PUSH``    WO      any write pushes the staged descriptor
0x030    ``CMPL_HEAD``    RO      [12:0] output length, [15] valid, [18:16] status,
                                  [31:24] tag
0x034    ``CMPL_POP``     WO      any write removes the head record
=======  ===============  ======  ==================================================

Every register resets to 0 except ``ID``. Address bits [1:0] are ignored.
Unused bits read 0 and ignore writes. The queue levels run from 0 to 8. ``CMPL_HEAD`` reads all zeros while
the completion queue is empty. A read never changes state, so a lost read
response loses no record.

The response is SLVERR, with no other effect, for:

* a push into a full descriptor queue (the descriptor is dropped),
* a pop of an empty completion queue,
* a write with ``cfg_wstrb`` other than 4'hF (nothing is written),
* a read of a write-only or unmapped address (data 0),
* a write to a read-only or unmapped address.

Every other access is answered OKAY.


Top ports
=========

All top ports are scalars or packed vectors. Every output leaves a flop, and
every NoC input goes straight into a flop. The NoC, AXI4-Lite, ``irq`` and
``sts_*`` pins are on the north edge in the mesh stop's bit order. Clocks,
resets and test pins are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, 1818 ps, divided by 2 from ``clk_core`` and edge-aligned
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous. ARESETn of the NoC link
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg
     - register port reset, active low, synchronous. ARESETn of the AXI4-Lite link
   * - ``test_mode``
     - in
     - 1
     - static
     - high during scan test. Holds every macro write enable low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - both
     - scan chains. [15:0] lanes (lane i on [4i+3:4i]), [22:16] top core logic
       on ``clk_core``, [23] cfg bridge on ``clk_cfg``. Stitched by the flow,
       ``scan_out`` is 0 in the RTL
   * - ``noc_awvalid``, ``noc_awready``
     - out, in
     - 1
     - clk_core
     - write address handshake
   * - ``noc_awid``
     - out
     - 4
     - clk_core
     - {2'b00, lane}
   * - ``noc_awaddr``
     - out
     - 40
     - clk_core
     - burst start byte address, 32-byte aligned
   * - ``noc_awlen``
     - out
     - 8
     - clk_core
     - beats minus one, 0 to 15
   * - ``noc_wvalid``, ``noc_wready``
     - out, in
     - 1
     - clk_core
     - write data handshake
   * - ``noc_wdata``
     - out
     - 256
     - clk_core
     - write data, byte 0 in bits [7:0]
   * - ``noc_wstrb``
     - out
     - 32
     - clk_core
     - byte strobes, all ones except on the last beat of a compressed stream
   * - ``noc_wlast``
     - out
     - 1
     - clk_core
     - last beat of a burst
   * - ``noc_bvalid``, ``noc_bready``
     - in, out
     - 1
     - clk_core
     - write response handshake
   * - ``noc_bid``
     - in
     - 4
     - clk_core
     - ID of the answered burst
   * - ``noc_bresp``
     - in
     - 2
     - clk_core
     - OKAY, or an error that ends the page with BUS_ERROR
   * - ``noc_arvalid``, ``noc_arready``
     - out, in
     - 1
     - clk_core
     - read address handshake
   * - ``noc_arid``
     - out
     - 4
     - clk_core
     - {2'b00, lane}
   * - ``noc_araddr``
     - out
     - 40
     - clk_core
     - burst start byte address, 32-byte aligned
   * - ``noc_arlen``
     - out
     - 8
     - clk_core
     - beats minus one, 0 to 15
   * - ``noc_rvalid``, ``noc_rready``
     - in, out
     - 1
     - clk_core
     - read data handshake
   * - ``noc_rid``
     - in
     - 4
     - clk_core
     - ID of the burst the beat belongs to
   * - ``noc_rdata``
     - in
     - 256
     - clk_core
     - read data, byte 0 in bits [7:0]
   * - ``noc_rresp``
     - in
     - 2
     - clk_core
     - OKAY, or an error that ends the page with BUS_ERROR
   * - ``noc_rlast``
     - in
     - 1
     - clk_core
     - last beat of a burst
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - in, out
     -
     - clk_cfg
     - AXI4-Lite subordinate. ``cfg_awaddr`` and ``cfg_araddr`` 12 bits,
       ``cfg_wdata`` and ``cfg_rdata`` 32 bits, ``cfg_wstrb`` 4 bits,
       ``cfg_bresp`` and ``cfg_rresp`` 2 bits
   * - ``irq``
     - out
     - 1
     - clk_core
     - ``IRQ_EN`` and completion queue not empty, one cycle after either changes
   * - ``sts_lane_busy``
     - out
     - 4
     - clk_core
     - bit i set in the cycle after the first input word handshake at lane i's
       ports, cleared in the cycle after the response handshake there. A raw
       expand page never sets it
   * - ``sts_desc_level``
     - out
     - 4
     - clk_core
     - descriptor queue level, 0 to 8
   * - ``sts_cmpl_level``
     - out
     - 4
     - clk_core
     - completion queue level, 0 to 8

NoC transfers
-------------

Size, burst type, cache, protection, lock and QoS are not ports. The mesh stop
ties them for full-width (32-byte) INCR bursts of normal, non-cacheable,
unprivileged secure data. The ID of every burst is {2'b00, lane}, where lane is
the lane whose slots the page uses. A raw expand page also uses a lane's slots
but does not start the lane.

Bursts have at most 16 beats and never cross a 4 KB boundary. A page of 4096
bytes is read in 128 beats, and its reads from different lanes can interleave by
ID. Read beats of one ID arrive in order. When any beat of a page carries an
error response the remaining beats are still taken, and the page completes with
BUS_ERROR. Bytes of the last read beat beyond the length are ignored.

The write engine stores one page at a time. Its W beats follow the order of
their AW, but a W beat may go out before its AW has been accepted. A compressed
stream of n bytes is written
in ceil(n / 32) beats, and the strobes of the last beat cover the first
n mod 32 bytes when n is not a multiple of 32. An expanded or raw page is
written in 128 full beats.

Every NoC input is registered before the engines use it. An AR or AW is
presented only once the one before it has been accepted, so ``noc_arvalid``
and ``noc_awvalid`` are low for at least one cycle between two bursts. W beats
can go out on consecutive cycles. ``noc_rready`` is set a cycle ahead without
looking at ``noc_rvalid``. R beats are taken one a cycle while the input slots
take them as fast, and a beat that has to wait for its slot write takes
``noc_rready`` low for a cycle.

The B response is also registered before it is counted. The completion record
of a page therefore reaches the completion queue six cycles after the B
handshake of the page's last burst at the earliest, and ``sts_cmpl_level``
counts it from that cycle.


Lane ports
==========

The lane has only ``clk_core``. Every input goes straight into a flop and every
output leaves a flop, including the ready outputs. A transfer takes place in a
cycle where valid and ready are both high. Once valid is high it stays high,
with its payload steady, until the transfer; this holds on every lane port in
both directions. All ports are on the north edge in
the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - active-low synchronous reset, registered like every other input. The
       ready outputs fall at the first edge that samples it low, and the valid
       outputs one cycle later; the partner takes no output transfer in that
       cycle.
   * - ``test_mode``
     - in
     - 1
     - holds every macro write enable low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains, stitched by the flow (``scan_out`` is 0 in the RTL)
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command handshake
   * - ``cmd_mode``
     - in
     - 1
     - 0 compress, 1 expand
   * - ``cmd_length``
     - in
     - 13
     - input bytes, 1 to 4096, always 4096 for compress
   * - ``cmd_tag``
     - in
     - 8
     - returned in ``rsp_tag``
   * - ``src_valid``, ``src_ready``
     - in, out
     - 1
     - input word handshake
   * - ``src_data``
     - in
     - 64
     - input bytes, byte 0 in bits [7:0]
   * - ``dst_valid``, ``dst_ready``
     - out, in
     - 1
     - output word handshake
   * - ``dst_data``
     - out
     - 64
     - output bytes, byte 0 in bits [7:0]
   * - ``dst_last``
     - out
     - 1
     - last output word of the page
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``rsp_status``
     - out
     - 3
     - OK, RAW or DECODE_ERROR
   * - ``rsp_length``
     - out
     - 13
     - output bytes
   * - ``rsp_tag``
     - out
     - 8
     - the command's tag

For every page the top sends one command, then exactly ceil(``cmd_length`` / 8)
input words. Bytes of the last word beyond the length are don't-care. The lane
sends its output words, the last with ``dst_last``, and then one response after
the last output word has been taken. It accepts the next command only after its
response has been taken. It takes every input word of the command in every case,
before it raises the response, so the top stays in step. When ``dst_ready`` is
low the lane stalls and loses nothing.

==============================  ==============  ====================  ==============
Page                            Output words    ``rsp_status``        ``rsp_length``
==============================  ==============  ====================  ==============
compress, stream of n < 4096    ceil(n / 8)     OK                    n
compress, stream reaches 4096   512             RAW                   4096
expand, valid                   512             OK                    4096
expand, invalid                 512             DECODE_ERROR          0
==============================  ==============  ====================  ==============

The last word of a compressed stream is padded with zero bytes. A RAW page
stops at the first 4096 stream bytes, and the lane still takes the rest of its
input. The 512 words of an invalid expand page have undefined content and are
ignored by the top.


LZVN format
===========

Expand accepts any stream in the public LZVN format. The first byte of each
opcode is classified in the order of this table (byte values in hex). P is the
previous distance, which is none at page start.

.. list-table::
   :header-rows: 1
   :widths: 14 10 7 69

   * - First byte
     - Opcode
     - Bytes
     - Fields
   * - F0
     - ``lrg_m``
     - 2
     - M = byte1 + 16 (16 to 271), distance P
   * - F1 to FF
     - ``sml_m``
     - 1
     - M = opc & 15, distance P
   * - E0
     - ``lrg_l``
     - 2
     - L = byte1 + 16 (16 to 271)
   * - E1 to EF
     - ``sml_l``
     - 1
     - L = opc & 15
   * - D0 to DF
     - undefined
     -
     -
   * - A0 to BF
     - ``med_d``
     - 3
     - L = (opc >> 3) & 3. With w = byte1 | byte2 << 8, M = ((opc & 7) << 2 |
       w & 3) + 3 (3 to 34) and D = w >> 2
   * - 70 to 7F
     - undefined
     -
     -
   * - opc & 7 = 7
     - ``lrg_d``
     - 3
     - L = opc >> 6, M = ((opc >> 3) & 7) + 3, D = byte1 | byte2 << 8
   * - 06
     - ``eos``
     - 8
     - end of stream, seven padding bytes of any value
   * - 0E, 16
     - ``nop``
     - 1
     -
   * - other opc & 7 = 6 below 40
     - undefined
     -
     -
   * - other opc & 7 = 6
     - ``pre_d``
     - 1
     - L = opc >> 6, M = ((opc >> 3) & 7) + 3, distance P
   * - opc & 7 = 0 to 5
     - ``sml_d``
     - 2
     - L = opc >> 6, M = ((opc >> 3) & 7) + 3, D = (opc & 7) << 8 | byte1

The L literal bytes follow the opcode's bytes and are output first. Then M
bytes are copied from D bytes back, one byte after the other, so a copy may
overlap its own output. A match of ``sml_d``, ``med_d`` or ``lrg_d`` sets P to
D.

The page ends with DECODE_ERROR on:

* an undefined opcode,
* a match with distance 0, a match that uses P while P is none, or a distance
  greater than the bytes output so far,
* output beyond 4096 bytes,
* an opcode, its operand bytes or its literal bytes reaching past the input
  length,
* ``eos`` before 4096 bytes have been output.

The ``eos`` opcode byte must lie inside the input length, but its seven padding
bytes need not, and they are not checked. Input bytes after the ``eos`` byte
are ignored, though still taken from the input stream.


Resets
======

Each clock domain can be reset on its own, in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - The other domain
   * - ``rst_cfg_n``
     - The cfg bridge resets. While it is low the bridge accepts no transfer
       (``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low) and gives no
       ``cfg_bvalid`` or ``cfg_rvalid``. An access it had accepted is performed
       at most once and is never answered.
     - The core goes on with its pages and keeps its queues and registers.
       While ``rst_cfg_n`` is low and for one cycle after, it copies the
       bridge's request toggle instead of comparing with it, so no access is
       replayed.
   * - ``rst_core_n``
     - The queues are emptied, the lanes reset, the registers return to their
       reset values and the NoC handshakes go idle. Pages in flight are lost
       and give no completion.
     - The cfg ready outputs fall at the first ``clk_cfg`` edge that sees
       ``rst_core_n`` low and stay low until the core is out of reset. An access
       caught by the core reset (accepted and not yet answered, including one
       taken at that first edge) is answered SLVERR, read data 0, once the
       core reset ends. While ``rst_core_n`` is low and for one cycle after, the
       bridge copies the core's acknowledge toggle instead of comparing with it.
       An access whose response rises at the first ``clk_cfg`` edge that sees
       ``rst_core_n`` low was performed before the reset and keeps its
       response. After a core reset that no ``clk_cfg`` edge sees (one
       ``clk_core`` cycle between two ``clk_cfg`` edges), an access accepted at
       the next ``clk_cfg`` edge is answered like a caught one, SLVERR with read
       data 0. A caught access has no effect after the reset.

No other port accepts a transfer while the logic behind it is in reset, and no
valid output is high. An access presented in the first cycle after either reset ends
is performed and answered normally.


Ordering and shared resources
=============================

Where two requests meet on one address or resource the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Queued descriptors that use the same memory
     - Memory order between queued descriptors is free. A descriptor may read
       memory that an earlier descriptor has not written yet, for example an
       expand to X followed by a compress of X on another lane reads the old X.
       A completion record is pushed only after the final write response of its
       page, so software must wait for a descriptor's completion before pushing
       one that depends on its result.
   * - Two descriptors with the same destination
     - Both are performed and both complete. Every byte of the overlap holds
       the value written by one of the two pages, and which one is not defined,
       even per 32-byte beat. It need not be the page whose completion is seen
       last. Software that needs a defined result waits for the first
       completion.
   * - Completions of different lanes
     - Order is free. Software matches records by tag. Records of one lane are
       written in the order of its pages, and a DESC_ERROR record can pass
       records of earlier valid descriptors.
   * - Push into a full descriptor queue
     - SLVERR. The descriptor is dropped, and the queue and the staging
       registers are unchanged.
   * - A register read and write presented together
     - Both are accepted. The bridge performs one access at a time, and the
       read is performed and answered first, then the write.
   * - Register access meeting a queue change in the same cycle
     - Every access sees the queues as they stood at the start of the core
       cycle in which it is performed. A push that meets a dispatch from a full
       queue is answered SLVERR. A pop or a ``CMPL_HEAD`` read that meets a
       completion pushed into an empty queue sees an empty queue, so the pop is
       answered SLVERR and the record stays.
   * - Read and write of one page-buffer or hash-table word in one cycle
     - The read returns the old data. The lane units forward bytes that are
       still in flight themselves.
   * - A match whose source is still being written
     - The copy executor forwards the bytes from its write pipeline, so every
       copy gives the bytes that the LZVN format defines, for any distance and
       any overlap.
   * - Read data of different lanes on the NoC
     - Bursts of different IDs may interleave beat by beat. Beats of one ID
       arrive in order.
   * - Staging macro wanted by a gearbox and the NoC in one cycle
     - The gearbox wins. An R beat that loses moves from the R input register
       into a two-beat buffer, and ``noc_rready`` falls for a cycle. No beat
       is lost or reordered. Lanes 0 and 2 share one macro of each pair,
       lanes 1 and 3 the other.

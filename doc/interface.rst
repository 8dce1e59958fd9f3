==================
l2_slice interface
==================

The slice holds 128 KB of the graphics processor's 2 MB L2 cache. It takes
32-byte requests from the crossbar on its north edge and returns read data and
invalidations there. It fetches and writes back over a credit-based channel to
its memory controller on the south edge, and a register ring on the west edge
gives access to its configuration and event counters. The cache is 8-way set
associative with 128 sets of 128-byte lines, each split into four 32-byte
sectors that are valid and dirty separately.

The L1s of the shader cores are write-through, and the slice is inclusive of
them. It keeps a 16-bit presence mask for each line, sets the bit of an L1 when
that L1 reads the line, and sends one invalidation with the mask before it
evicts a line that any L1 may hold. Writes do not invalidate L1 copies, because
keeping the L1s coherent with each other is not the slice's job.

All ports except the ring ports belong to ``core_clk`` (943 ps). The ring ports
belong to ``ring_clk`` (5 ns), which is asynchronous to ``core_clk``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Cache clock, 943 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring node clock, 5 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the core domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ring domain, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs (chain 16 is on ``ring_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs, 0 in the RTL (chains are inserted after synthesis)
   * - ``xbar_req_valid``
     - in
     - 1
     - core
     - Request valid
   * - ``xbar_req_ready``
     - out
     - 1
     - core
     - Request ready, from a flop
   * - ``xbar_req_addr``
     - in
     - 40
     - core
     - Byte address, bits [4:0] are ignored
   * - ``xbar_req_opcode``
     - in
     - 4
     - core
     - Operation (see Opcodes)
   * - ``xbar_req_mask``
     - in
     - 32
     - core
     - Byte mask, bit i for byte i
   * - ``xbar_req_data``
     - in
     - 256
     - core
     - Write or operand data, byte i in bits [8i+7:8i]
   * - ``xbar_req_id``
     - in
     - 8
     - core
     - Source ID, bits [7:4] name the L1
   * - ``xbar_rsp_valid``
     - out
     - 1
     - core
     - Response valid
   * - ``xbar_rsp_ready``
     - in
     - 1
     - core
     - Response ready
   * - ``xbar_rsp_data``
     - out
     - 256
     - core
     - Sector data, byte i in bits [8i+7:8i]
   * - ``xbar_rsp_id``
     - out
     - 8
     - core
     - Source ID of the request
   * - ``xbar_inv_valid``
     - out
     - 1
     - core
     - Invalidation valid
   * - ``xbar_inv_ready``
     - in
     - 1
     - core
     - Invalidation ready
   * - ``xbar_inv_addr``
     - out
     - 33
     - core
     - Line address addr[39:7]
   * - ``xbar_inv_mask``
     - out
     - 16
     - core
     - L1s to invalidate, bit k for L1 k
   * - ``mem_rd_valid``
     - out
     - 1
     - core
     - One read request in each cycle that it is high
   * - ``mem_rd_addr``
     - out
     - 33
     - core
     - Line address addr[39:7]
   * - ``mem_rd_sectors``
     - out
     - 4
     - core
     - Sectors wanted, one bit set
   * - ``mem_rd_tag``
     - out
     - 4
     - core
     - Request tag, returned with the fill
   * - ``mem_rd_credit``
     - in
     - 1
     - core
     - Returns one read credit in each cycle that it is high
   * - ``mem_fill_valid``
     - in
     - 1
     - core
     - One 32-byte fill beat in each cycle that it is high
   * - ``mem_fill_tag``
     - in
     - 4
     - core
     - Tag of the read that the beat answers
   * - ``mem_fill_sector``
     - in
     - 2
     - core
     - Sector of the beat
   * - ``mem_fill_data``
     - in
     - 256
     - core
     - Sector data
   * - ``mem_fill_credit``
     - out
     - 1
     - core
     - Returns one fill credit in each cycle that it is high
   * - ``mem_wb_valid``
     - out
     - 1
     - core
     - One sector writeback in each cycle that it is high
   * - ``mem_wb_addr``
     - out
     - 35
     - core
     - Sector address addr[39:5]
   * - ``mem_wb_data``
     - out
     - 256
     - core
     - Sector data
   * - ``mem_wb_credit``
     - in
     - 1
     - core
     - Returns one writeback credit in each cycle that it is high
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Flit valid
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Flit valid, from a flop
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Flit, from a flop

The ``xbar_`` and ``mem_`` inputs go straight into flops, and the outputs come
straight from flops. The exception is the pair of ready inputs
``xbar_rsp_ready`` and ``xbar_inv_ready``, which act on their output register
in the same cycle, so that a response or invalidation taken at an edge is
replaced by the next one at that edge.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - [4:0]
     - Byte in the sector
   * - [6:5]
     - Sector, which is also the data bank
   * - [10:7]
     - Slice select, used by the crossbar to pick one of the 16 slices
   * - [17:11]
     - Set (128 sets)
   * - [39:18] and [10:7]
     - Tag, 26 bits, {addr[39:18], addr[10:7]}

The slice-select bits are agreed with chip integration. Adjacent 128-byte lines
go to different slices, and the set index is taken from the bits above them, so
that one slice uses all of its sets. The slice keeps the slice-select bits in
its tag, which means it returns correct data for any address it is sent.

The line address is addr[39:7] (33 bits) and the sector address is addr[39:5]
(35 bits). For example, the byte address 0x12_3456_79A4 is byte 4 of sector 1
in slice 3, set 79 (0x4F), with tag 0x48D153 and line address 0x2468ACF3.

Replacement
===========

Every set keeps its own 7-bit pseudo-LRU tree, cleared to zero by the tag clear
after a core reset. Bit 0 picks the half of the ways (0 for ways 0 to 3), bits 1
and 2 pick the quarter within the lower and upper half, and bits 3 to 6 pick the
way within quarters 0 to 3. Each bit points at the side to evict next. A hit,
a replay that hits included, and the allocation of a way to a new line, touch
that way: every bit on its path is set to point away from it. A fill does not
touch the tree, and a sector miss touches it only when it is replayed after its
fill.

A line miss takes the lowest way whose line is not allocated and that no tracker
entry refers to. When there is none, it takes the way that the tree points at,
unless an entry refers to that way, in which case it takes the lowest way that
no entry refers to. For example, in a set whose tree is zero and whose ways are all allocated,
the victim is way 0, and after a hit on way 0 the tree reads 0b0001011 and the
next victim is way 4.

Requests
========

A request is accepted at a rising edge of ``core_clk`` at which
``xbar_req_valid`` and ``xbar_req_ready`` are both high. Because
``xbar_req_ready`` comes from a flop, the crossbar can see it a cycle ahead. A
request that is accepted is never dropped. Until it is accepted, a request may
be changed or withdrawn. Reads, atomics and the reserved opcodes get one
response each, and writes get none.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 10 58 24

   * - Code
     - Name
     - Effect on each enabled word
     - Response
   * - 0
     - READ
     - None, the mask is ignored
     - The sector
   * - 1
     - WRITE
     - Bytes whose mask bit is set take the data bytes
     - None
   * - 2
     - ADD
     - word + data word, modulo 2\ :sup:`32`
     - The old sector
   * - 3
     - SMIN
     - Signed minimum of word and data word
     - The old sector
   * - 4
     - SMAX
     - Signed maximum
     - The old sector
   * - 5
     - UMIN
     - Unsigned minimum
     - The old sector
   * - 6
     - UMAX
     - Unsigned maximum
     - The old sector
   * - 7
     - AND
     - word AND data word
     - The old sector
   * - 8
     - OR
     - word OR data word
     - The old sector
   * - 9
     - XOR
     - word XOR data word
     - The old sector
   * - 10
     - XCHG
     - Data word
     - The old sector
   * - 11
     - CAS
     - See below
     - The old sector
   * - 12 to 15
     - reserved
     - Executed as READ
     - The sector

Word i of a sector is bytes 4i to 4i+3 (data bits [32i+31:32i]). An atomic acts
on each word i whose four mask bits mask[4i+3:4i] are all set and leaves the
other words unchanged. Its response is the whole sector as it was just before
the atomic, including the words it did not touch. Compare-swap works on word
pairs. For each even word 2k whose four mask bits are set, word 2k takes data
word 2k+1 if it equals data word 2k, and word 2k+1 is left alone. The mask bits
of odd words are ignored by CAS.

For example, a CAS with mask 0x0000000F, data word 0 = 5 and data word 1 = 9
turns a sector whose word 0 is 5 into one whose word 0 is 9, and returns the
sector with word 0 = 5. If word 0 had been 6, nothing would change.

A WRITE whose mask is all ones is a full write. It needs no read of the old
data and does not fetch the sector on a miss. A full write to a line that is
present hits, whether or not its sector is valid. Any other WRITE is a partial
write, including one with mask 0, which changes no byte but still fetches the
sector on a miss and marks it dirty. Every atomic marks its sector dirty, also
one that changes no word.

A READ, and a reserved opcode, sets presence bit id[7:4] of its line when it is
served. WRITE and the atomics leave the presence mask alone.

Responses and invalidations
===========================

A response or invalidation is taken at an edge at which its valid and ready are
both high. The slice holds valid and the payload until then, and it can present
a new response in each cycle while ``xbar_rsp_ready`` stays high.
``xbar_rsp_id`` is the ``xbar_req_id`` of the request. Because responses to
different lines can leave in any order, the ID is the only way for an L1 to
match them (see Where requests meet).

An invalidation carries the evicted line and the presence mask that the line
had. The slice sends at most one invalidation for each eviction, and none when
the mask is zero.

Memory channel
==============

The channel has three parts, and the sender on each part holds credits for the
receiver's buffer.

A read request is one cycle of ``mem_rd_valid`` and costs one read credit. It
names one sector of a line in ``mem_rd_sectors`` and carries a 4-bit tag. The
controller answers each read with one fill beat for the requested sector,
carrying the same tag. Fills may come back in any order. A fill beat costs the
controller one fill credit, and the slice returns the credit on
``mem_fill_credit`` once it has written the beat into the cache.

A writeback is one cycle of ``mem_wb_valid`` with one dirty sector and costs
one writeback credit. Only dirty sectors are written back, and writebacks leave
in the order that their sectors were read out of the victim.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Credit
     - Held by
     - After reset
     - Returned by
   * - Read
     - slice
     - 4
     - a cycle of ``mem_rd_credit``
   * - Writeback
     - slice
     - 4
     - a cycle of ``mem_wb_credit``
   * - Fill
     - controller
     - 4
     - a cycle of ``mem_fill_credit``

The slice holds at most 4 read and 4 writeback credits, and the controller must
not return more than it has been given. The fill buffer holds 4 beats, and a
beat sent without a credit is a protocol error.

Latency and throughput
======================

Latency is counted between the two handshake edges. A read that is accepted at
edge 0 and hits raises ``xbar_rsp_valid`` after edge 6 and is taken at edge 7
when ``xbar_rsp_ready`` is high. That makes 7 cycles for a read hit. It takes
longer only when the request waits at admission (for a held bank, a tracker
entry, a response slot, or a fill, readout or replay that goes first), when an
older request to its line is parked, or when older responses are still queued
in the response buffer.

With ``xbar_rsp_ready`` high, the slice takes one request per cycle on a stream
of hits, which is 32 bytes per cycle (34 GB/s at 1.06 GHz). Each data bank does
one access per cycle.

A partial write or an atomic reads its sector, merges it and writes it back in
its bank. The slice has 4 atomic lanes (``ATOMIC_LANES``), so an atomic covers
words 0 to 3 in one pass and words 4 to 7 in another. An atomic that enables
words in both halves takes two passes, and every other atomic or partial write
takes one. A CAS enables only its even words, so with mask 0xF000000F it acts
on word 0 alone and takes one pass. An operation of P passes admitted at edge n
holds its bank for P+1 cycles, and its write-back later takes one more access
of the bank. Other requests to that bank are held at admission as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Admitted at edge n
     - No request to the bank admitted at
     - Full writes and fills also not at
   * - Partial write or one-pass atomic
     - n+1 and n+3
     - n+2
   * - Two-pass atomic
     - n+1, n+2 and n+4
     - n+3

A read or another partial write or atomic can therefore follow at edge n+P+1.
Back-to-back atomics on one sector run at one every two cycles, or one every
three when they take two passes, and each returns the sector as the one before
it left it.

Where requests meet
===================

Requests are admitted in the order they are accepted, and one waiting request
holds up the requests behind it. A request that has been admitted can be parked
in the slice and replayed later, and the table gives the outcome, or states
that the order is free, for each case in which requests meet.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Same sector
     - Requests complete in the order they were accepted. A read or atomic
       returns the sector as left by every older request and by no younger one,
       and the responses leave in accepted order. For example, after a WRITE of
       5 to word 0, an ADD of 3 on word 0 returns 5, and a READ behind it
       returns 8.
   * - Same line, different sectors
     - The sectors do not affect each other, and the order of their responses
       is free.
   * - Same set, different lines
     - The order is free. The lines can evict each other, and no data is lost,
       because a dirty victim is written back. A line that the slice is still
       fetching or evicting is not chosen as a victim. When all eight ways of
       the set are taken by such lines, a miss waits until one of them is done.
   * - Same bank
     - The bank does one access per cycle and is held as stated under Latency
       and throughput. A request whose bank is held waits at admission, and the
       order between different lines is free. For example, partial writes to
       bank 0 in each cycle are admitted one every two cycles, while partial
       writes that alternate between banks 0 and 1 run at one per cycle.
   * - A victim line
     - Once line V has been chosen as a victim, requests to V wait until the
       line that replaces it has been written, the invalidation of V has been
       taken and the dirty sectors of V have been sent. They then miss, fetch V
       again and see all writes accepted before them. The invalidation of V
       leaves after the responses to all requests that hit V before it was
       chosen. A read of V that waited leaves after the invalidation has been
       taken, with the L1's presence bit set again.
   * - A line in the writeback buffer
     - A request to a line with a sector still waiting to be sent waits until
       the sector has been sent, then misses and reads the line from memory.
   * - Full tracker
     - Each new request needs one of the 16 tracker entries at admission, even
       one that will hit, and an entry that is not needed is returned once the
       request has been looked up. With all 16 in use, new requests wait, and
       ``xbar_req_ready`` falls once the two-entry input buffer is full. Fills,
       readouts and replays go on and free the entries.
   * - Full response buffer
     - Reads, atomics and reserved opcodes each reserve one of 8 response slots
       at admission, and at most 8 of them can be between admission and the
       response handshake. A ninth waits at admission, and admitted responses
       wait in the buffer while ``xbar_rsp_ready`` is low. A read or atomic
       keeps its slot until its response is taken, also while it waits for a
       fill, so while k of them wait, at most 8 - k requests with a response
       are admitted in 8 cycles.
   * - ``xbar_inv_ready`` low
     - The invalidation waits, and so does the fill of the miss that caused it.
       Later fills wait behind it because the fill buffer is first in, first
       out, and no fill credit is returned. Requests that hit go on.
   * - Read credits used up
     - Memory reads wait in their tracker entries. Hits and new misses go on
       until the tracker is full.
   * - Fill credits used up
     - The controller waits. The slice returns one credit for each beat it
       writes into the cache.
   * - Writeback credits used up
     - Up to four sectors wait in the writeback buffer. A miss whose victim has
       more dirty sectors than there are free slots waits, and while one waits,
       every later miss that needs slots waits too. The waiting misses are
       served one at a time, first the one that had to wait first and then
       the earliest accepted of the others, and freed slots are held for the
       one being served. Misses that need no slot, and hits, go on.

Resets
======

Each reset input is synchronized in its own domain and then acts synchronously.
Its clock must run while the reset is low, and the reset must stay low for at
least four cycles of that clock. The slice reacts within three edges of the pin
changing.

A reset of one domain alone leaves the other domain working. No port accepts a
transfer while the logic behind it is in reset or, for the core ports, while
the tags are being cleared.

Core reset
----------

While the core domain is in reset, the ``xbar_`` and ``mem_`` valid outputs,
``xbar_req_ready`` and ``mem_fill_credit`` are low, and ``mem_fill_valid``,
``mem_rd_credit`` and ``mem_wb_credit`` are ignored. All cache contents are
lost, dirty sectors included, and nothing in flight survives on either side,
because the crossbar ports and the memory controller are reset with the slice.

When the reset ends, the slice clears all 128 sets of all 8 ways in 128 cycles.
The credit counters start at the values in the credit table, and the registers
take their reset values. ``xbar_req_ready`` rises when the clear is done, at
most 140 cycles after ``core_rst_n`` rises. A request in the first cycle of
ready is accepted and handled as usual, and it misses.

The ring keeps forwarding packets during a core reset. A ring access to this
slice that arrives during the reset or the clear is carried out after the
clear, and its response packet follows. An access that was in progress when the
core reset began is either finished before it or carried out again after the
clear. A write may therefore be applied twice, which leaves the same value.

Ring reset
----------

While the ring domain is in reset, the node drops the flits it receives and
holds ``ring_out_valid`` low. The cache goes on serving requests, and its
counters and registers keep their values. A ring access in progress when the
ring reset began gets no response, and a write in it may or may not have been
applied. After the reset the node takes the first valid flit as the header of a
new packet. The master sends its first flit no earlier than the fourth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises.

Register ring
=============

Each ring port carries one 8-bit flit and a valid bit per ``ring_clk`` cycle. A
packet is six flits on consecutive cycles, and it may follow the one before it
with no idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Flit
     - Contents
   * - F0
     - Header, type in bits [7:6] and hop count in bits [5:0]
   * - F1
     - Register address
   * - F2 to F5
     - Data bytes 0 to 3, least significant first

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Packet
   * - 00
     - Read request
   * - 01
     - Write request
   * - 10
     - Read response, with the register value in F2 to F5
   * - 11
     - Write response, with the written data in F2 to F5

A request with a nonzero hop count is forwarded one cycle later with the count
decreased by one. A request with a hop count of zero is consumed, and the
access is made in the core domain. The node then sends the response packet with
hop count zero and the same address. Response packets are forwarded unchanged.
The ring master keeps at most one transaction in flight, and the node does not
have to merge its response with passing traffic. A read request carries six
flits like any other, and its data flits are ignored.

For example, the master reads the read-hit counter of the third node on the
ring with F0 = 0x02 and F1 = 0x10. The first two nodes forward it with hop
counts 1 and 0, and the third answers with F0 = 0x80, F1 = 0x10 and the counter
in F2 to F5.

Registers
---------

Registers are 32 bits wide. Unmapped addresses read 0 and ignore writes, and
writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C320001
     - Constant
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 enables the counters. Writing 1 to bit 1 clears all counters, and
       bit 1 reads 0. Bits [31:2] read 0.
   * - 0x02
     - STATUS
     - RO
     -
     - Bit 0 is set when the tag clear is done (ring accesses wait for the
       clear, and the bit reads 1). Bits [8:4] give the tracker entries in use,
       two cycles behind the tracker, and bits [15:12] the response slots in
       use. Other bits read 0.
   * - 0x10 to 0x19
     - counters
     - RO
     - 0
     - Event counters, see below

The counters are 32 bits and wrap. Each one adds one per event while CONTROL
bit 0 is set. A counter is incremented two edges after the edge at which its
event happens, so an invalidation taken at edge N is counted at edge N+2. The
lookup counters 0x10 to 0x15 take one edge more, because the tag pipeline
registers the lookup's outcome once before it forms the event. A clear in the
same cycle as an event leaves the counter at 0.
Hit and miss counters look only at the first lookup of a new request, which
counts as a miss unless it hits there, also when it is parked.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Address
     - Event
   * - 0x10
     - A READ or reserved opcode hits
   * - 0x11
     - A READ or reserved opcode misses
   * - 0x12
     - A WRITE hits
   * - 0x13
     - A WRITE misses
   * - 0x14
     - An atomic request is first looked up
   * - 0x15
     - A line is evicted (the victim way held a line)
   * - 0x16
     - A writeback is sent
   * - 0x17
     - An invalidation is taken by the crossbar
   * - 0x18
     - A request is replayed from the tracker (every miss once it can complete,
       and a parked request each time it is retried)
   * - 0x19
     - A cycle in which a new request waits at admission

Integration requirements
========================

The slice relies on the chip for the following.

1. The crossbar sends to slice n only addresses whose bits [10:7] equal n.
2. The crossbar delivers the response and invalidation ports to each L1 in the
   order in which they leave the slice. An invalidation that leaves after a
   response must reach the L1 after it, and the other way round.
3. The crossbar takes each response and invalidation in finite time, without
   waiting for the slice to accept a request. A fill can wait for an
   invalidation, and a crossbar that made invalidations wait for requests could
   deadlock the slice.
4. The memory controller serves a read after any writeback to the same line
   that it has already accepted, and applies writebacks to one sector in the
   order it accepts them.
5. The memory controller answers each read with one fill beat for the requested
   sector, sends a beat only against a fill credit, and returns read and
   writeback credits without waiting for any further transfer from the slice.
6. The crossbar ports of the slice and its memory controller are reset with
   ``core_rst_n`` and keep no transfer, credit or fill across it.
7. Every L1 is invalidated by a core reset before it sends its first request or
   serves a hit afterwards. The reset clears the presence masks, and an L1 that
   kept a line would no longer be invalidated when the line is evicted.
8. ``ring_rst_n`` resets the whole ring, all nodes and the ring master
   included. The master waits after the ring reset as stated under Ring reset
   and keeps at most one transaction in flight.
9. ``scan_en`` is held low in functional operation.

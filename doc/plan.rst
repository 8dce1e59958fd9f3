=============
l2_slice plan
=============

.. |um2| replace:: um\ :sup:`2`

Design
======

Helsingor-L2 is one 128 KB slice of the graphics processor's L2 cache. The chip
has 16 slices, 2 MB in all, and the crossbar picks the slice from address bits
[10:7]. The slice is 8-way set associative with 128 sets of 128-byte lines, and
each line is split into four 32-byte sectors. It is inclusive of the
write-through L1s. It keeps a presence mask for each line and invalidates the
L1 copies before it evicts a line. Reads and writes allocate, a miss fetches
only the sector it needs, and atomics are performed in the slice. What is seen
at the ports and registers is specified in the interface specification
(``doc/interface.rst``).

A request from the crossbar passes a pipeline of seven edges. It is admitted,
looks up all eight tag ways at once, and is decided in the third stage. A hit
goes to one of four data banks, one bank for each sector of a line, and a read
comes back to the response port on the north edge. Anything that cannot finish
at once is parked in the 16-entry miss and hazard tracker, which holds most of
the control. The tracker owns memory reads, victims, writebacks, invalidations
and replays. Partial writes and atomics are read-merge-write in their bank,
because the data macros have no write mask.

The slice is built flat in ASAP7 and runs at 943 ps (1.06 GHz) at the slow
corner (SS, 0.63 V, 100 C). It places 24 SRAM macros. The specification expects
about 50,000 standard cells, and the first synthesis gave about twice that (see
Units). The data macros take most of the outline, so the floorplan is four bank
columns of macros with the logic in channels between them.

Units
=====

The cell and flop counts in the table are the estimates that we made before the
first synthesis, for 8 atomic lanes. We put a lane at about 1,000 cells across
the four banks and left the lane count (``ATOMIC_LANES``, 4 to 8) to be set from
the first synthesis, nearest to 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 22 40 9 9

   * - Unit
     - Modules
     - Function
     - Cells
     - Flops
   * - Request port
     - ``l2_req_port``
     - Request input register at the north edge, two-entry skid buffer behind a
       registered ``xbar_req_ready``
     - 1,500
     - 700
   * - Pipeline control
     - ``l2_pipe_ctrl``
     - Admission and arbitration, bank scoreboard, response-slot and
       writeback-slot counters, response-commit counters
     - 2,500
     - 400
   * - Tag pipeline
     - ``l2_tag_pipe``, ``l2_tag_compare``, ``l2_plru``
     - Tag macros, 8-way compare, tag-write forwarding, pseudo-LRU (128 x 7
       flops), victim choice
     - 5,000
     - 1,100
   * - Miss and hazard tracker
     - ``l2_tracker``
     - 16 entries, each a parked request with its data, its fetch, its victim
       and its pending invalidation
     - 12,500
     - 5,900
   * - Data bank (x4)
     - ``l2_data_bank``, ``l2_atomic_lane``
     - Four data macros, bank command, read and result registers,
       read-merge-write, atomic lanes working from the read register
     - 4 x 5,500
     - 4 x 800
   * - Response port
     - ``l2_resp_port``
     - Bank select and 8-entry response buffer whose head is the output
       register
     - 3,500
     - 2,200
   * - Invalidation port
     - ``l2_inv_port``
     - Staging and output register for invalidations from the tracker
     - 300
     - 60
   * - Memory port
     - ``l2_mem_port``, ``l2_fill_buffer``, ``l2_wb_buffer``,
       ``l2_credit_counter``
     - Read requests, 4-beat fill buffer, 4-sector writeback buffer, three
       credit counters
     - 4,000
     - 2,300
   * - Register ring
     - ``l2_ring_node``, ``l2_ring_target``, ``l2_reg_block``,
       ``l2_event_counter``
     - Ring node on ``ring_clk``, handshake into ``core_clk``, registers and
       counters
     - 2,500
     - 600
   * - Total
     -
     -
     - 54,000
     - 16,300

Flow synthesis at the slow corner gave 106,161 standard cells at 8 lanes (run
trial-2) and 101,745 at 4 lanes. A lane therefore costs about 1,100 cells across
the four banks, close to the estimate, and 4 lanes come nearest 50,000. We build
with ``ATOMIC_LANES`` = 4 (commit 0833155), so an atomic that enables words in
both halves of a sector takes two passes and holds its bank for three cycles.
Apart from the lanes, the estimate was low by about a factor of two, in the
banks as much as in the tracker, tag pipeline, ports and control. Synthesis
keeps the four banks as modules of their own, which gives the split below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Estimate
     - trial-2, 8 lanes
   * - Data banks (x4)
     - 22,000
     - 48,367
   * - Rest of the slice
     - 32,000
     - 57,794
   * - Standard cells
     - 54,000
     - 106,161
   * - Flops (scan flops after replacement)
     - 16,300
     - 20,566

The SRAMs, clock gates and synchronizers sit behind the wrappers
``l2_data_sram``, ``l2_tag_sram``, ``l2_clock_gate`` and ``l2_sync2``, and each
reset input enters ``l2_reset_sync``.

Pipeline
========

A request is taken at edge 0. A read hit with no bank conflict loads the
response register at edge 6, and the crossbar takes it at edge 7, which is the
required 7 cycles. No stage can be added anywhere on the hit path.

.. list-table::
   :header-rows: 1
   :widths: 8 7 15 70

   * - Stage
     - Edge
     - Place
     - Work
   * - P0
     - 0
     - north strip
     - Request input register
   * - A1
     - 1
     - centre
     - Arbitration of one operation (fill beat, then victim readout, then
       replay, then new request), bank scoreboard, tracker-entry and
       response-slot reservation, tag read address
   * - T2
     - 2
     - tag macros
     - All eight ways read. Line match against the 16 entries (request and
       victim lines) and the 4 writeback slots, and the ways that entries refer
       to
   * - T3
     - 3
     - centre
     - Compare with tag-write forwarding, decision (hit, park or miss), victim
       choice, pseudo-LRU update, tag write, tracker update, bank command
       register
   * - D4
     - 4
     - bank
     - Data macros capture the bank command
   * - D5
     - 5
     - bank channel
     - Bank read register, from the macro output or from the result register
       of a pending read-merge-write
   * - R6
     - 6
     - north strip
     - Response register, the head of the response buffer

The farthest bank read register must reach the north edge in one cycle.

Every candidate reaches A1 from a register of its own unit, so the grant is a
shallow function of registered bits and the bank scoreboard. The request port
decodes the kind, two-pass need and response need of a request as it captures
it. The fill buffer keeps the tag and sector of its head in registers, with the
head's permission to fill. It looks that permission up one edge ahead in a
registered per-entry vector from the tracker, for the head, the beat behind it
and an arriving beat, so fills still issue one per cycle. The tracker chooses
its free entry a cycle ahead and registers the replay candidate with its kind
and bank. Its readout, memory-read and invalidation offers are also registered,
one stage before their takers.

The tracker registers the late part of each T3 outcome (parking, allocation,
fill way, invalidation and the waiter's successor) once and applies it to its
entry one edge after T3. In the cycle between, the A1 lookups (request match,
victim match, referenced ways) take that entry's state from the outcome
register, so no lookup misses the update. Its replay, readout, memory-read and
invalidation offers for that entry therefore start one cycle after its T3, and
a parked entry sees its blocker leave one cycle later.

These registers cost cycles only off the hit path. They add up to two cycles to
a memory read and three or four cycles to an invalidation (one comes from the
responses-clear flag described below, and one from the registered invalidation
pick). A writeback slot freed by a send becomes
usable one cycle later, and a tracker entry freed at T3 two cycles later. The
event pulses are registered before their counters, so each counter also counts
one cycle later, and the lookup counters one more. No ordering rule changes,
and a read hit still takes 7 cycles at 32 bytes per cycle.

The pseudo-LRU read at A1 selects one of 128 trees. Pipeline control keeps the
set in two one-hot registers beside its binary copy, one for the low four and
one for the high three set bits, and the read is an AND-OR over the trees, so
the set register no longer drives all 896 tree flops through one buffer tree.

The T3 cycle keeps the tag compare and little else. Each way's line compare is
a module of its own, ``l2_tag_compare``, kept as a hierarchy in synthesis so
that it stays an XNOR and an AND tree behind the macro (about 373 ps at SS
after synthesis) instead of being folded into the logic that reads it. The
tracker's part of the blocked flag is registered at T2 from the A1 lookup, and
T3 only adds the bypass from the operation ahead. Each way gives two slot bits
("wants slots" and "short of slots"), from at-least-k counts of its dirty
sectors against at-least-k counts of the free writeback slots. NOSLOT goes to
the tracker as if the line missed, with the line compare beside it, and the
tracker registers the two apart and combines them after the edge. The tracker
keeps the waiter as two registered candidates, the one kept without the
operation at T3 and the one that its NOSLOT would make, and the registered
NOSLOT picks between them. The pseudo-LRU bypass registers only the set match
at T2 and keeps the tree written in the previous cycle one cycle longer, and
the touch of a hit is a one-hot select of eight touches made from registers.
The tracker registers its invalidation pick on its own and selects the victim
line and presence from it a cycle later, so an invalidation reaches the port
one cycle later than before. Ordering is unchanged.

Pipeline control picks each group of A1 fields with a copy of its own of the
tracker's readout valid and sector, so that no single select register drives
every field flop, and the fields that a fill or readout never reads choose
between the replay and the new request alone. The request port's head is a
single AND-OR level behind three one-hot registered selects. The tag pipeline
compares a victim line with the tag of the operation behind it while that
operation is still in A1, and builds its blocked flag from the registered
matches. None of this changes a cycle at any port or register.

The tracker and each data bank take the core reset from a register of their
own, so they enter and leave reset one edge after the rest of the core. The
four-cycle minimum reset width covers this, and no port sees it. The bank's
command valid flop has no reset, to keep the reset gate off the end of the T3
cycle. The tag pipeline clears its T2 valid at the first reset edge, so the
flop is low from the second edge on, as a reset copy would make it.

Hazards between requests to one line are decided at T3, in pipeline order. A
request is parked when its line matches an older tracker entry, the victim line
of any entry, a line in the writeback buffer, or the line that the previous
operation parked or allocated at T3 or chose as its victim. The previous
operation is not yet in the registered match, so T3 compares its line and its
victim line directly (the T3 bypass). Because all linking happens at T3, the age
order of a line's entries is the order in which the requests were accepted, and
a replay that is parked again keeps its age. Requests to one line that are
still in A1 to T3 go ahead, so a stream of hits to one line runs at full rate.

A tag write registered at edge N lands in the macro at edge N+1, and the two
younger lookups that read the macro at edges N and N+1 take the forwarded word.
A victim's valid bits are cleared in the tag write that chooses it, and nothing
hits the victim way until its fill. Victim choice skips any way that a tracker
entry refers to, and when all eight are taken the miss is parked until an entry
is freed. Such a miss replays only after some entry has been freed after it
parked. A lookup takes its mask of referenced ways at T2, so the miss right
behind an operation that frees an entry at T3 can still see that way as taken.
That miss is parked without the wait and replays at once, because the free it
would wait for has already happened.

A miss with a dirty victim reserves one writeback slot for each dirty sector.
When it cannot, it becomes the slot waiter if there is none, and while a waiter
exists no other miss may reserve slots. Misses that need no slot go on. When
the waiter gets its slots, the oldest other miss parked for slots becomes the
waiter at the same edge. Freed slots therefore build up for one waiter at a
time, and a stream of single-sector evictions cannot starve a victim with four
dirty sectors.

A victim's invalidation enters the invalidation port only when all responses
decided at T3 before the victim was chosen have been sent. Pipeline control
counts the responses committed at T3 and the responses sent, with 6-bit
counters, and the entry keeps a snapshot of the committed count. The counters
wrap, so the entry also keeps a "responses clear" flag. The flag is set in the
first cycle in which the sent count has reached the snapshot, and the
invalidation waits for the flag rather than for the compare. At victim choice
at most 8 responses are outstanding, so the compare is exact until the flag is
set, and once the flag is set no number of later responses can clear it.

Within a bank, the command register loads at the T3 edge (E), the macros take
the command at E+1 and the bank read register loads at E+2. A partial write or
atomic then makes P passes from the read register through the byte merge and
the atomic lanes. Each pass covers four words, so P is 2 for an atomic that
enables words in both halves of the sector and 1 otherwise. The result register
loads at E+2+P, and the macro captures the write-back at E+3+P. For example, a
partial write decided at edge 3 reaches its macro at edge 4, loads the read
register at 5 and the result register at 6, and is written back at 7.

A read of a (macro, word) whose older read-merge-write has not been written back
takes that merge's result register into the bank read register in place of the
macro output. The forwarding loop on one sector is therefore result register,
forward mux, bank read register, lanes and result register again, and
back-to-back atomics on one sector run at one per P+1 cycles.

The bank scoreboard at A1 keeps the write-backs still to come in each bank. A
read-merge-write of P passes granted at A1 edge a holds its bank for P+1 cycles,
so nothing is granted to that bank at edges a+1 to a+P. Its write-back takes
the macro slot at edge a+P+5, so nothing is granted to the bank at a+P+2 either.
A full write or fill also waits while an older write-back of its bank is
pending at a later slot than its own, which keeps the writes of each bank in
issue order. At most one older write-back is therefore pending when any read
reaches the macros, and that is the one the read forwards from. The command
fields of each bank load through a clock gate enabled by an early per-bank
select (the op in the T2 register is for this bank), so each bank keeps
command registers of its own.

Each read or atomic reserves a response slot at A1, and the slot is freed by a
registered copy of the response handshake. For a read admitted at edge 1, the
earliest handshake is at edge 7, the registered copy frees the slot at edge 8,
and the admission at edge 9 can use it. Eight admissions are in that loop, so
the 8-entry buffer sustains one response per cycle and nothing behind A1 waits
for ``xbar_rsp_ready``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 58

   * - Use
     - Macro
     - Count
     - Organisation
   * - data
     - ``fakeram7_256x256``, 33.25 x 84.0 um, 1RW, no write mask
     - 16
     - Four per bank, one sector per word. The macro is way[2:1] and the word
       is {way[0], set}.
   * - tags
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, 1R1W, write mask
     - 8
     - One per way, one set per word. Bits [25:0] tag, [29:26] sector valid,
       [33:30] sector dirty, [49:34] presence, [50] line allocated, [63:51]
       written 0.

Both tag clocks (``rclk`` and ``wclk``) are ``core_clk``. A read and a write of
one address at the same edge return the old word. Tag writes always write the
whole word. The kit model of the tag macro has the wrong ports, and the project
writes a behavioural model instead (``rtl/models/fakeregfile_128x64.v``). After
a core reset a walker writes zero to all sets of all ways, which takes 128
cycles.

Both macros have only a typical timing view (218 ps from clock to output, 50 ps
setup and hold). We use it at both corners with a 10% derate, slower at SS and
faster at FF. Figures that rest on a macro path are therefore estimates.

Protocol models
===============

The tracker's ordering and replay rules and the inclusion protocol are checked
in two Murphi models, which ``make model`` runs with rumur outside CI. The
message model (``model/l2_messages.m``) has two L1s, two lines in one set of
one way and two tracker entries, and covers requests, responses, invalidations,
memory reads, fills, writebacks and credits. A message that a state does not
expect is an error. The pipeline model (``model/l2_pipeline.m``) steps A1 to T3
cycle by cycle with the tag, tracker and scoreboard tables and only the stalls
and bypasses stated above. Both check inclusion, data, order and deadlock. They
found three faults in the earlier text of this plan, which gave the rules above
for the responses-clear flag, the victim line in the T3 bypass and the wake-up
of a miss parked for want of a way. The pipeline model applies each tracker
update at T3. It does not model the tracker's outcome register or the one-cycle
later offers and blocker release, which only delay events, and the testbench
runs cover them. Each counterexample is a directed case of
the review2 testbench run, as listed in the model README
(``model/README.rst``).

Floorplan
=========

Outline
-------

Utilization is counted as standard cells and macros over the core area, and the
outline is a 2:1 rectangle with its long side north. The flow draws it from the
area after synthesis and scan replacement at 54%, on whole sites and rows. The
table gives the plan and the trial placement (run trial-2), which was built at 8
lanes before the lane count was set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - trial-2
   * - 16 data macros, 16 x 33.25 x 84.0 um
     - 44,688 |um2|
     - 44,688 |um2|
   * - 8 tag macros, 8 x 8.36 x 33.6 um
     - 2,247 |um2|
     - 2,247 |um2|
   * - Standard cells after synthesis and scan
     - 9,000 |um2|
     - 15,647 |um2|
   * - Total
     - 55,935 |um2|
     - 62,582 |um2|
   * - Core at 54%
     - 103,584 |um2|, 455.2 x 227.6 um
     - 115,956 |um2|, 481.5 x 240.8 um
   * - Standard cells after placement repair
     -
     - 17,156 |um2|
   * - Utilization after placement
     - 54%
     - 55.3%

The outline is fixed at RTL freeze from the measured cell area, at 54% and 2:1.
In trial-2 the cells took 1.7 times the planned area, so the core grew by about
6% in each direction, and the die is 485.8 x 245.2 um. The height is the tight
dimension. The strips and macro stacks below need 224 um, which the outline
gives as long as the cells take at least about 7,250 |um2|. At the planned 9,000
|um2| we would have 3.6 um to spare, and trial-2 has 16.8 um.

Columns
-------

We count about 0.36 |um2| for a scan flop and 0.1 |um2| for any other cell when
we size the regions below.

Each bank has two stacks of two data macros. The west stack is mirrored (MY),
so the pin edges of both stacks face an 18 um channel between them. The channel
holds the bank's logic, and its buses run north and south in it and over the
macros on M5 to M7. With 18 um each pin edge has 9 um to escape its 523 pins,
and the bank's cells (about 800 |um2| with 8 lanes) sit at about 25% density. A
bank column is 33.25 + 18 + 33.25 = 84.5 um wide.

The two stacks leave an 8 um channel at mid-height, between the lower and upper
macros, for clock buffers and repeaters. After a 1 um halo on each macro edge
it holds 22 cell rows. The outer macro edges have no pins, and they stand 4 um
apart between banks 0 and 1 and between banks 2 and 3. These gaps hold no
cells.

The centre column holds the tag macros, the tag pipeline, the tracker and
pipeline control. The tag macros form two stacks of four, centred on the macro
height and 4 um inside the column edges, with their pins facing the channel
between them. The column's logic is about 20,000 cells with 7,400 flops, about
3,900 |um2|. A 60 um column over the 176 um macro height leaves 8,300 |um2|
beside the tag macros, and the cells sit there at about 47% density, so 60 um
is what the contents need.

In trial-2 each bank module synthesized to about 1,200 |um2| of cells before
scan replacement, against the 800 |um2| planned. The column widths were kept,
and the placement check measured the gaps between macro columns as 18, 4, 18,
60, 18, 4 and 18 um, as planned.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Column, west to east
     - Width (um)
   * - West strip
     - 24.6
   * - Bank 0
     - 84.5
   * - Gap
     - 4
   * - Bank 1
     - 84.5
   * - Centre column
     - 60
   * - Bank 2
     - 84.5
   * - Gap
     - 4
   * - Bank 3
     - 84.5
   * - East margin
     - 24.6
   * - Core width
     - 455.2

The columns add up to 406 um, and the outline is about 49 um wider. We split
the difference evenly between the two outer edges, which keeps the banks
symmetric about the centre column and the crossbar pins above it. If the
measured cell area at RTL freeze is below the plan, the outline narrows and
these margins shrink while the columns keep their spacing. In trial-2 the core
is 75.5 um wider than the columns, and each margin is about 37.7 um. The west
strip holds the ring node, the register block, the reset synchronizers and the
clock entry, and the east margin holds no logic.

We keep the bank columns where they are and leave both margins nearly empty,
although the centre column is the most crowded part of the block. On route 2
global routing ended with no overflow (M3, the busiest layer, at 34.5% of its
capacity), so the centre column is not short of tracks. The worst setup paths of
route 2 start in the outer banks instead. The response valid register of
data_bank[0] was placed at (173, 111) um, in bank 1's channel, and reaches the
response head's gate copies at (320, 239) um through 275 um of buffered wire.
Moving banks 0 and 3 outward by the 37 um of the margins would lengthen exactly
those paths, by about 20 ps at SS, to widen a column that routes. Note that
much of bank 0's logic sits in bank 1's channel and not in its own, which
leaves bank 0's channel nearly empty (runs/route-2-floorplan.png).

Strips
------

The core height must hold the 176 um of macro stacks (84 + 8 + 84 um) and both
strips, and we size the strips from their contents. The north strip holds the
request port, the response buffer and the invalidation port, about 2,960 flops
and 1,300 |um2| of cells. The south strip holds the memory port with its fill
and writeback buffers, about 2,300 flops and 1,000 |um2|. We size both for
about a third density over a span of 140 um under their pins, which leaves room
for the bank buses that turn in them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Row, south to north
     - Height (um)
     - Cells (|um2|)
     - Density
   * - South strip
     - 20
     - 1,000
     - 36%
   * - Lower data macros
     - 84
     -
     -
   * - Mid-height channel
     - 8
     -
     -
   * - Upper data macros
     - 84
     -
     -
   * - North strip
     - 28
     - 1,300
     - 33%
   * - Total
     - 224
     -
     -

The height left over is split between the two strips in the ratio 20 to 28.
In trial-2 the macro stacks leave 64.8 um, and the strips are 27.0 um (south)
and 37.8 um (north).

Pins
----

Crossbar pins are on the north edge, memory pins on the south edge, and ring,
clock, reset and scan pins on the west edge. The 659 crossbar pins are placed
on M5 and M7, 0.192 um apart on each layer (every fourth M5 track and every
third M7 track), centred over the centre column. In trial-2 they span 64 um, and
the 600 memory pins span 58 um on the south edge in the same way. The 57 west
pins are on M4, except the two clock pins, which are on M6 level with the
mid-height channel where the trunk enters. Signals route on M1 to M7, and M8 and
M9 carry power.

Clocks
======

``core_clk`` drives one register tree from its pin on the west edge. The trunk
runs on M6 and M7 over the macros to the centre, with buffers in the mid-height
channel and the strips, and the leaves serve the bank channels, the centre
column and the strips. The 32 macro clock pins (16 data ``clk``, 8 tag ``rclk``
and 8 tag ``wclk``) hang on the same tree as the flops. A separate macro tree
would need balancing of its own at each corner, while on one tree the macro
pins are placed by a few leaf buffers.

The tree is built in four steps (``flow/scripts/pre_cts.tcl`` and
``post_cts.tcl``):

1. Leaf cells. Every register takes its clock from a leaf cell that serves at
   most 24 registers within 50 um, with an estimated load under 22 fF: a copy
   of its clock gate (ICGx5) where the clock is gated, or a BUFx6f where it runs
   free. The load counts the sinks' pin capacitance and a Steiner estimate of
   the net, and a group over it is split (route 2 had leaves of 24 tracker
   flops at 63.5 ps of slew at TT). A group with a macro across it (one that
   spans the group in x or in y) is split as well: leaf nets route under the
   macros' obstructions, and on route 6 three read-gate registers in the
   channels on both sides of a 33 um data macro took 108 um of wire, 33 ps of
   it and 99 ps of clock slew at TT (runs/route-7.rst). The RTL has 73 clock gates, some of which
   serve over 300 flops. Copied down to the leaves, gated and free registers
   end at the same depth, and the tree builder sees only about 1,500 leaf cells
   instead of a gate tree with subtrees that it would balance against the free
   registers with delay chains.
2. Macro leaves. Each SRAM gets a BUFx12f leaf buffer of its own in the channel
   beside its clock pins, on the clock port's net beside the flop leaves, so
   the tree builder balances it with them. A clock pin loads 25 fF.
3. Trunk. One BUFx24 on a free site beside the pin drives a wide wire to the
   middle of the leaf cells (211 um), where the tree builder puts its root.
   Two BUFx24 105 um apart took 66 ps routed on route 7, 40 ps of it in their
   own delay.
4. Tree and balancing. The builder joins the leaf cells with BUFx24 to BUFx12f,
   100 um apart on the upper levels, and clusters of 12 leaf cells within 30 um
   at the bottom. Clusters of 24 within 50 um (route 4) took a level off the
   tree and 16 ps off its estimate, but their last level's nets each drove
   about 11 cluster buffers over 190 um, and routed they gave 409.8 ps of
   insertion and 102 ps of skew against the estimate's 362.2 and 38.7 ps
   (runs/route-4.rst). Each last-level net of 8 or more cluster buffers is
   then split, a second driver taking its far half (``CTS_SPLIT_LOADS``): on
   route 6 one such net of 12 loads took 56 ps of wire and 180 ps of slew
   routed, against 31 and 101 ps on the estimate (runs/route-7.rst). Each
   last-level driver, split or not, then takes its input from the nearest
   buffer of the level above, where the builder hung it on a farther one. The
   builder's own repair of long clock nets is left off. On route 7 it put a
   repeater on two last-level nets, a stage more in front of 16 cluster
   buffers, and the latest sinks hung behind them. Without it, the split
   reaches those nets, and on route 7's placement the estimate of the latest
   leaf cell fell from 404.4 to 368.5 ps and the delay buffers from 648 to 166.
   Every buffer and leaf gate of the tree is then swapped to its SLVT
   twin, and a few rounds delay any branch that is more than 40 ps ahead of the
   latest leaf cell. The trunk and the tree's upper nets (46 nets on route 7)
   get wires of 0.16 um on M6 and M7, the next width that the layers allow,
   with a fifth of the resistance of a minimum wire. A delay buffer put on an
   upper net leaves the rule of the tree builder on a net of no length, on
   which global route stopped (GRT-0228, route 7), so every other clock net
   loses its rule.

Clock nets route on M6 and M7, whose resistance is about 60% of M5's, and the
tree is built against wires estimated on M6.

The first tree of the trial-4 netlist, built by the tree builder alone with
the clock gates as sinks, gave 907 ps of insertion and 295 ps of skew. On the
same netlist the construction above gave 516 ps and 41 ps at SS (54 ps at
FF), with placement parasitics. The skew meets its limit, and the insertion
delay does not: about 135 ps go to the trunk, 165 ps to three levels of the
tree and 120 ps to the leaf level before balancing, and SLVT clock buffers
would take only about 13% off. The insertion limit of 350 ps is open. On the
trial-5 netlist, after setup and hold repair and the legalization of 7,575 hold
buffers, the flops spread from 466 to 602 ps at SS (136 ps of skew), while the
balancing step had judged the leaf cells at 464 ps, so the spread below the
leaf cells needs its own measure (runs/tree-2.rst).

On the frozen netlist (route-2), LVT cells and M5 wires gave 456 ps of
insertion after the tree. SLVT cells took 60 ps off the latest leaf cell and the
M6 estimate another 56 ps, each measured alone, and together they gave 357 ps
of insertion and 40.7 ps of skew at SS (42.7 ps at FF). The SLVT cells are 1.3%
of all cells. Routed and extracted, insertion is 368.8 ps at an SRAM clock pin
and skew 61.8 ps at SS (runs/route-2.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Plan
     - Margin
   * - Insertion delay
     - 350 ps
     - 300 ps
     - 50 ps
   * - Skew over all flops and macro clock pins
     - 80 ps
     - 70 ps
     - 10 ps

Skew counts each macro's own clock-pin latency from its Liberty. The macro
clock pins arrive about 20 ps before the mean of the flops at SS, which helps
the read from the macro into the bank read register. At FF the lead shrinks to
about 12 ps. It is only margin for hold and is not counted on. On the routed
route-2 database the SRAM pins sit from 5 ps before to 42 ps after the flops'
mean, so this lead is gone there.

The port budgets are referenced to the mean clock arrival. A port register that
is clocked late loses the difference on its output paths, and one clocked early
loses it on its input paths. The crossbar registers have only 300 ps inside the
block, so we keep the port registers within about 10 ps of the mean arrival.

A small ``ring_clk`` tree in the west strip serves the ring node. Clock gates
are ASAP7 ICG cells in ``l2_clock_gate`` with their test enable on ``scan_en``,
and they sit on the tree like any other sink.

Hold at the fast corner
=======================

The macro inputs need 50 ps of hold, 55 ps with the derate, and 8 ps of
uncertainty is added. A flop in the bank channel that drives a macro input
launches about 12 ps after the macro clock at FF, and the design review puts
the remaining shortfall at about 24 ps per path (R12). We meet it with one
delay cell (HB2xp67) at each macro input pin, in the channel 1.5 um from the
macro edge, and leave the rest to hold repair.

The first layout had one delay cell on each shared macro input net at its
driver, ahead of the fan-out to the four macros of a bank. That cell then drove
the whole wire to the macros, and 820 of its 861 copies broke the 320 ps slew
limit at SS (runs/route-1.rst). A delay cell can drive only about 14 fF within
that limit, so it now sits at the pin, where it sees the 5 fF pin and a short
wire, and the net's own driver takes the long wire. This needs 5,401 cells in
place of about 1,300, which is 2.3% of the cell area on route 2.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Shared macro input nets (first layout)
     - Count
   * - Data, address and write enable of each bank (4 x 265)
     - 1,060
   * - Tag read and write address, write data and mask
     - 142
   * - Chip and write enables, one per macro
     - 32
   * - Total (budgeted as 1,300)
     - 1,234

A delay cell of this kind is 0.06 to 0.10 |um2|. The hold-buffer limit is 10%
of cell area. We planned about 2% for the macro inputs, about 2.5% for scan
shift and the rest for flop-to-flop hold in both modes. On route 2 the macro
input cells take 2.3%, and all hold buffers together 4.46% after the clock tree
and 4.85% after routing.

Power grid and IR drop
======================

The cell rails are on M1 and M2. M5 straps run over each macro and reach its M4
supply rails, and sparse M6 and M7 straps tie M5 to an M8 and M9 mesh, which
carries the current. Each rail is fed from a bump about every 50 um, as the
chip's bump array above would feed it, and not along whole straps. On this
outline that is nine by four bumps per rail, and the VSS bumps sit half a pitch
east of the VDD bumps. A bump is a 16 um pad over the M9 straps of its net, so
it feeds each strap under it at points 2 um apart along the pad, which gives
432 to 576 feed points per rail (``flow/scripts/power_sources.tcl``). The
specification allows 3% static drop per rail (21 mV at 0.7 V), and this is the
slice's share, because the drop in the chip grid above it adds to it.

On route 2 sign-off measures 3.02% on VDD (21.2 mV) at 129.5 mW of workload
power, and VSS within the limit. The worst point is local: the top cell row of
the channel between data_bank[1]'s macro rows has no M5 strap for 38 um,
because the channel's short M5 segments stop 0.5 um below its rail, and the
tree's root buffer sits on that row. Our own estimate at global route, with the
same feed points and the workload's activity, found the same point at 2.83%,
about 2% over the tag columns and the logic between them, and under 1% at the
east and west ends. The grid now sees each macro's halo at 0.5 um while it is
built (``MACRO_PDN_HALO``), so the channel stripes reach the last rail, and the
halo returns to 1 um before placement. On route 3 our estimate read VDD 2.28%
(from 3.01% on route 2 by the same script), with the worst point over a tag
macro.

The IR analysis assumes 3 mW for each data macro and 1 mW for each tag macro,
all active in each cycle. The macro Liberty already charges 1.345 pJ on each
clock edge, about 2.9 mW per free-running clock pin at 1.06 GHz, and this is
counted first. A data macro has one clock pin and 0.13 mW of leakage, and it
reaches the assumption with almost no top-up. A tag macro has two clock pins
and is charged about 5.7 mW, well above its 1 mW, and gets none. The sign-off
setting tops up a macro only where its Liberty falls short. On the route-2
workload ``power/instances.tsv`` gives the data macros 2.985 to 3.167 mW, so
each gets 0.015 mW, the largest shortfall, and the tag macros 5.84 mW, so the
analysis is pessimistic over the tag columns by about 39 mW.

The analysis is pessimistic in two places. Each data macro is charged at least
3 mW in each cycle, while a bank reads or writes one of its four macros per
cycle at most. The tag macros are charged about 4.7 mW each above the
assumption. Together the macros draw about 94 mW (134 mA at 0.7 V) in the
analysis. The cell power comes from the workload run.

Threshold voltages
==================

Synthesis maps to RVT and LVT cells, and LVT is unrestricted. SLVT is used for
the clock tree's buffers and leaf gates (about 1,700 cells), and could be used
where setup repair needs it, on the long paths named below, up to 25% of the
cells (about 28,000 of the routed block's cells). The flow's repair is barred from
SLVT. Hold buffers are RVT.

Two ECOs follow the flow's detailed route, in this order.

The first (``flow/scripts/eco_route.tcl``, ``make eco-route``) adds cells,
judged on the routed database's extraction. Before that, it removes the dummy
loads that the tree builder hung on its nets for balance (cells whose output
drives nothing) wherever they sit on the clock path of a sink within 10 ps of
the latest one at SS. On route 10 a CKINVDCx20 of 11.5 fF made up half the pin
load of the leaf buffer above the latest sinks, and taking off the five on that
branch made the latest sink 6 ps earlier. A setup endpoint under 20 ps whose
load slew is over 150 ps, and any load over 280 ps of slew (the limit is 320),
50 um or more from its driver, gets a BUFx6f repeater halfway along the wire. A
gate copy whose enable misses setup gets a BUFx4f at its clock pin where its
registers can spare 30 ps of setup at SS and 15 ps of hold at FF and none of
them would become the latest sink. Every endpoint under 5 ps of hold at FF gets a
delay cell: the smallest of HB1xp67, HB2xp67, HB3xp67 and HB4xp67 (about 12, 19,
27 and 35 ps at FF) that lifts it to 12 ps, where its setup can spare the cell's
SS delay and about 30 ps (60, 90, 120 and 150 ps), else the largest that its
setup can spare. With one size for all (HB1xp67), four endpoints in data_bank[3]
whose launch clock ran 66 ps ahead of their capture clock came out at up to
-0.7 ps (route 9). Only the new cells are
legalized. Every net, clock nets among them, loses its wires and is routed
again in detail from the global route, as in the flow's own detailed route. An incremental detailed route, which kept the wires of untouched
nets, stopped with DRT-1231 (a pin without an access point) at pins of untouched
registers on each of its three starts on route 7's and route 8's databases,
each start costing its whole first pass; the pins' preferred access points were
the same before and after the new cells were placed, so the stop could not be
foreseen pin by pin. The stage still starts again, up to six times, after such
a stop, with the wires of the named pin's nets destroyed. On route 10 the kept
clock wires met the rerouted signal wires at 493 spacing markers on M6 and M7 at
sign-off, while the router ended at 0 violations, so the clock nets lose
their wires too. Route 11 routed so passed the routing check at sign-off.

The second, the timing ECO (``flow/scripts/eco_vt.tcl``, ``make eco``), runs on
the first one's routed and extracted database and changes threshold voltages
only. RVT, LVT and SLVT twins share footprint and pins, so a swap moves no cell
and changes no wire, and the extracted parasitics of the routed design stay
valid: each round is judged on them, read again after the swaps, and the slack
the ECO reports is that of the database it writes. A cell on a setup path under
5 ps takes its next faster twin; a register does so only where its output keeps
20 ps of hold. A cell on a hold path under 5 ps at FF takes its next slower
twin, and gives it back if it then sits on a setup path under 5 ps or is the
register that captures one, since its setup time grows as well. The driver
of a pin over its slew limit takes its next faster twin. Clock cells, clock
gates, macros and delay cells are left alone. Its database is the one that
sign-off reads. The ECO that it replaced resized and buffered with the resizer
and rerouted the changed nets, and judged them on placement estimates: on route
3 it reported +0.3 ps and gave -42.8 ps once routed and extracted.

Timing budgets
==============

Setup is closed at SS with 28 ps of uncertainty and 5% OCV, and hold at FF with
8 ps of uncertainty, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Path
     - Outside the block
     - Inside the block
   * - Crossbar ports
     - 615 ps (65%)
     - 943 - 615 = 328 ps, 300 ps after uncertainty
   * - Memory channel
     - 420 ps (45%)
     - 943 - 420 = 523 ps, 495 ps after uncertainty
   * - Ring ports
     - 2 ns of 5 ns
     - 3 ns
   * - Flop to flop, macro to flop
     -
     - 943 ps, 915 ps after uncertainty
   * - Clock-domain crossings and reset inputs
     -
     - at most 943 ps

The crossbar ports take 65% of the period outside because the crossbar sits
mid-die, and the memory channel takes 45% because the controller abuts. All
crossbar and memory ports are registered at the edge. The two ready inputs
``xbar_rsp_ready`` and ``xbar_inv_ready`` are the exception, because they load
their output register in the same cycle and must reach its load and select
within the 300 ps inside. Their copies for the counters and the tracker are
registered.

A data macro read takes 240 ps from clock to output with the derate, and the
early macro clock returns about 20 ps of it. The expected long paths are the
atomic lanes (bank read register, 32-bit add or compare, result select, result
register), the tag compare into the bank command register, the bank read
register to the response register, and ``xbar_rsp_ready`` into the response
buffer. The lane path is one cycle by architecture and cannot be pipelined. The
forward mux sits in front of the bank read register, on a path of its own. The
first placed timing at SS must come within about 5% of the period (47 ps) with
scan flops, clock gates, OCV and uncertainty included, and long paths are fixed
in the RTL until then.

Modes, scan and crossings
=========================

The ``func`` mode runs ``core_clk`` at 943 ps and ``ring_clk`` at 5 ns with
``scan_en`` at 0. The ``shift`` mode runs both clocks at 10 ns with ``scan_en``
held at 1.

Scan is full and is inserted after synthesis by a script of the project on the
database. Chains 0 to 15 hold the core-clock flops, about 1,000 each, stitched
by location, and chain 16 holds the ring-clock flops, so no chain crosses a
domain. A shift at 100 MHz loads a chain in about 10 us. No chain ends on the
first stage of a synchronizer, because a chain end drives a ``scan_out`` port
and the first stage should drive nothing but its second stage.

The only crossings are the ring handshake and the two reset inputs. The ring
handshake passes request and acknowledge through two-flop synchronizers and
holds its address and data stable while they are qualified. Each crossing has a
``set_max_delay`` of at most 943 ps that ignores clock latency, and no hold
check, because the synchronizer takes care of the timing and the data must only
settle within one core cycle.

Status
======

The figures below are those of route-14 (``make signoff`` on a clean checkout
of 60facc8, every stage in one run; ``runs/route-14.rst``) unless the row names
another run. The history of each figure is in the run records (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - Figure
     - Limit or plan
     - Stage
     - Measured
   * - Standard cells
     - about 50,000
     - synthesis
     - 106,161 at 8 lanes (trial-2); 95,794 at 4 lanes
   * - ``ATOMIC_LANES``
     - 4 to 8
     - synthesis
     - 4 (commit 0833155)
   * - Cell area
     - 9,000 |um2| planned
     - synthesis, routing
     - 15,051 |um2| after synthesis of the frozen RTL (trial-10);
       17,363 |um2| on the last database
   * - Utilization and outline
     - 54%, 2:1
     - floorplan, routing
     - 54.0% at floorplan, core 479.1 x 239.5 um, die 483.5 x 243.8 um
       (trial-10, frozen RTL); 56.5%, die 483.4 x 243.8 um on the last database
   * - Floorplan and scan checks
     - all pass
     - placement
     - all pass (CI on every landing); all 17 chains (22,105 flops)
       shift correctly in the final netlist
   * - Worst setup slack at SS
     - 0
     - routing
     - -64.6 ps routed before the ECOs (the ECO's reading);
       +6.9 ps on the last database at sign-off
   * - Worst hold slack
     - 0
     - routing
     - -6.6 ps routed before the ECOs (the ECO's reading);
       +1.5 ps at FF on the last database at sign-off
   * - Insertion delay
     - 350 ps
     - clock tree
     - 352.5 ps on the tree's database (route-13, the same placement and
       tree); 338.5 ps at SS on the last database
   * - Skew over flops and macro clock pins
     - 80 ps
     - clock tree
     - 43.5 ps at SS and 34.3 ps at FF on the last database
   * - Hold-buffer share
     - under 10% of cell area
     - clock tree, routing
     - 4.65% on the last database
   * - SLVT share
     - at most 25% of cells
     - routing
     - 1.8% on the last database, the clock buffers, leaf gates and the
       threshold-voltage ECO's swaps
   * - Static IR drop
     - 3% per rail
     - routing
     - VDD 2.37% and VSS 2.58% at 131.4 mW on the workload (sign-off)
   * - Read hit latency
     - 7 cycles
     - testbench
     - 7
   * - Hit throughput
     - 32 bytes per cycle
     - testbench
     - 32

The sign-off command's bench, coverage and mutant checks pass on the current
RTL (route-14). ``make -C model model`` passes, with each of its four runs
under five minutes.

RTL freeze is declared at commit 0e59774, and every later RTL change needs a
reason from a report, a review finding or a failing test. The frozen netlist
has 15,051 |um2| of standard cells beside 46,935 |um2| of macros, so 54%
utilization at 2:1 fixes a core of 479.1 x 239.5 um and, with the 2.16 um
margin, a die of 483.5 x 243.8 um. The current RTL has 15,032 |um2| of cells
after synthesis, which gives a core and die one site narrower (die 483.4 x
243.8 um, route-14).
Timing figures that involve the macros rest on their typical-only models and
are estimates.

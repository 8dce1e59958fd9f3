=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row below is a fault that was shown with its failing case, and the fix is
in the plan and the interface specification as they now stand. R1 to R12 come
from the first review and R13 to R17 from a second one. R18 and R19 are
cases met by the design's own changes after its first runs. A row stays open until
the test or run that covers it has passed. The testbench runs named below all
pass in ``signoff run --only lock,design,bench,mutants`` at commit 8cabcf1, and
the model runs in ``make -C model model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 18 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Reads to the four sectors of one line, back to back, all hit. Each one
       was parked on the older one still in A1 to T3. The responses came after
       7, 9, 12 and 15 cycles, and a one-line stream ran at about 18 bytes per
       cycle. Back-to-back atomics on one sector could not use forwarding.
     - high
     - Requests to a line that is only in the pipe go ahead. A younger request
       is parked at T3 only when an older one missed or is parked.
     - workload, review1, atomics
     - passed
   * - R2
     - A miss chose way 3 (line V, presence {2}) as victim. A read of V from L1
       7 one cycle later still hit way 3 and set presence bit 7 after the
       invalidation mask had been taken, or a write to V was lost when the fill
       retagged the way.
     - high
     - The tracker entry keeps the victim line, way and mask, and they are
       matched until the fill is written. The victim's valid bits are cleared
       in the tag write that chooses it. The T3 bypass also blocks the victim
       line of the operation just ahead.
     - evict, review2 (R2 at T3), pipeline model (model/l2_pipeline.m)
     - passed
   * - R3
     - Way 3 held V with only sector 0 valid, and a sector miss on V was
       fetching sector 2 into it. Pseudo-LRU then chose way 3 for a miss to L,
       and the late fill set sector 2 valid in L. A read of L then returned the
       data of V.
     - high
     - Victim choice skips any way that a tracker entry refers to.
     - evict
     - passed
   * - R4
     - With the writeback buffer full and ``mem_wb_credit`` withheld, a second
       miss chose a dirty victim that could not be read out, and its fill
       overwrote the dirty sector.
     - high
     - Writeback slots are reserved when the victim is chosen, and the miss is
       parked without them. Readouts rank above replays, and the fill waits for
       the readout.
     - evict
     - passed
   * - R5
     - With writeback credits used up, dirty victim V was still in the
       writeback buffer after its replacement. A read of V matched nothing,
       missed, and memory returned the old data.
     - high
     - Requests are also matched against the writeback-buffer lines. The memory
       controller must serve a read after an accepted writeback to the same
       line.
     - evict, message model (model/l2_messages.m)
     - passed
   * - R6
     - ``xbar_rsp_ready`` fell during a hit stream with five reads already
       behind A1, and the response port had no room for them, and four
       responses were overwritten. Three misses whose victims were held in L1s
       overflowed a two-entry invalidation queue.
     - high
     - An 8-entry response buffer with a slot reserved at A1 for each read and
       atomic. Pending invalidations are held in their tracker entries and sent
       from there.
     - review1, random
     - passed
   * - R7
     - ``core_rst_n`` pulsed with 16 reads outstanding while the memory
       controller kept running. A late fill matched the tag of a new miss and
       wrote another line's data, and the read credits restarted while the
       controller still held old requests.
     - high
     - The crossbar ports and the memory controller are reset with
       ``core_rst_n``. The slice ignores fills in reset and restarts its credit
       counters.
     - reset_core
     - passed
   * - R8
     - ``ring_rst_n`` was asserted while a packet for a downstream node was
       passing. The node neither forwarded nor refused the flits, and the
       downstream node joined two packets and wrote the wrong register.
     - medium
     - The ring reset covers all nodes and the master. A node in reset drops
       the flits and holds ``ring_out_valid`` low, and the master sends nothing
       until the reset has ended.
     - reset_ring
     - passed
   * - R9
     - The macro stacks (176 um) with a 34 um north strip and a 24 um south
       strip needed 234 um, against a core about 228 um high at 54% and 2:1.
       Growing the outline to fit gave 51% utilization.
     - high
     - The strips are sized from their contents, 28 um north and 20 um south.
     - floorplan script and the CI floorplan check, on the trial placement
       (trial-2): utilization 55.3%, gaps between macro columns 18 4 18 60 18
       4 18 um, every check passes
     - passed (trial placement)
   * - R10
     - Counted between handshake edges, a hit taken at edge 0 and loaded into
       the response register at edge 6 is taken at edge 7, and the spare stage
       that the plan allowed would have made 8 cycles.
     - high
     - Latency is counted between handshake edges, and the hit path has no
       spare stage.
     - workload, review1
     - passed
   * - R11
     - The macros' Liberty already charges about 2.9 mW per free-running clock
       pin, so 3 mW and 1 mW added on top gave about 6 mW per data macro and
       6.7 mW per tag macro, 2.7 times the assumed macro current.
     - medium
     - Each macro is topped up only where its Liberty falls short of the
       assumption, the specification's limits set no macro power, and the plan
       says where the analysis is pessimistic.
     - first routed run: power/instances.tsv and the ir check
     - passed. On the routed frozen netlist (runs/route-2.rst) the workload
       gives 129.5 mW with the data macros' top-up, and sign-off's drop on VDD
       is 3.02% against 3%. The
       top-up from power/instances.tsv is in that record. After the grid fix
       our estimate on route 3 reads 2.28% with the worst point over a tag
       macro (runs/route-3.rst). Passed on route 4: sign-off reads VDD 2.36%
       and VSS 2.47% at 130.1 mW on the workload, the worst points over tag
       macros, whose Liberty power stays pessimistic (runs/route-4.rst).
       Passed again on route 6: VDD 2.37% and VSS 2.50% at 131.8 mW
       (runs/route-6.rst), on route 7: VDD 2.37% and VSS 2.48% at
       131.5 mW (runs/route-7.rst), and on route 8: VDD 2.38% and VSS 2.48% at 130.2 mW
       (runs/route-8.rst)
   * - R12
     - At FF the clock lead at the macro pins shrinks to 12 to 18 ps, and each
       macro input is about 24 ps short of its 50 ps hold. Two delay cells on
       each of the 5,408 input pins would take 7% of the cell area, and scan
       shift needs about 2.5% more.
     - medium
     - One delay cell at each macro input pin, beside the pin (5,408 cells,
       2.3% of cell area). The clock lead is kept only as margin. A first
       layout put one cell on each shared net at its driver, which then drove
       the whole wire to the macros and broke the slew limit.
     - clock tree at FF: macro clock latency, min path to wd_in, hold-buffer
       share
     - passed on route 4, open again on route 7 and route 8, passed on route 11 (the end of this entry). The delay cells are in the flow (3,834 nets on the trial-4
       database, 1.6% of cell area, after repair design split some nets), and
       the SRAM clock pins sit at flop depth (485 to 502 ps against flops at
       476 to 516 ps at SS, runs/tree-1.rst). On the trial-5 netlist hold at
       FF was met after repair with 3,746 delay cells and 7,575 repair buffers,
       4.6% of cell area (runs/tree-2.rst, placement parasitics). The routed
       run (runs/route-1.rst, no repair after global route) misses hold at FF
       by 16.4 ps on 349 endpoints, the worst a bank register-to-register path,
       and 127 of the delay cells exceed their load limit. On the frozen
       netlist (route-2) the cells sit at the pins, and hold at FF was met
       after the tree and after global route. Routed and extracted, sign-off
       finds hold at FF short by 13.2 ps on 34 endpoints in both modes, none
       of them a macro input, with 4.85% of cell area in hold cells
       (runs/route-2.rst). On route 3 the SRAM clock pins sit inside the
       flops' spread (skew 51.2 ps), the macro input paths lost setup margin
       instead, and hold is -7.5 ps routed and -2.9 ps after one ECO round
       and its detailed route (runs/route-3.rst, the flow's report). On the
       route-4 ECO database sign-off finds every macro input pin met at FF
       (the worst +7.5 ps at a data macro's wd_in[1]), with 5.48% of cell area
       in hold cells; its 915 hold misses at FF are register scan-in and data
       pins behind a tree skew of 102 ps (runs/route-4.rst). On the route-6
       ECO database hold misses at FF on 197 endpoints by up to 31.8 ps,
       paths across a tree skew of 80 ps, with 4.88% of cell area in hold
       cells (runs/route-6.rst). None of the ten worst endpoints in sign-off's
       report is a macro pin; the other misses were not read out one by one.
       On the route-7 ECO database (skew 66.1 ps) hold misses at FF on 26
       endpoints by up to 5.8 ps, and the worst of them is a macro input:
       data_bank[3] macro_column[0] ce_in, behind its delay cell, from
       merge_way[1] in the same bank (runs/route-7.rst). The macro-input case
       of this row is therefore open again, with hold as a whole, in
       signoff/pending. On the route-8 database of the threshold-voltage ECO
       (skew 58.1 ps) hold misses at FF by up to 13.0 ps, and none of the ten
       worst endpoints in sign-off's report is a macro pin (the worst
       data_bank[2] operand_data[34] to rsp_data[165]); hold as a whole stays
       open (runs/route-8.rst). On route 10's last database, after the ECO
       with new cells and the threshold-voltage ECO, sign-off finds hold met
       in both modes at every corner (+4.2 ps at FF, at a crossbar input
       register), macro inputs included, with 5.12% of cell area in hold cells;
       that database fails routing, so the row stayed open until a database
       that passes both (runs/route-10.rst). Route 11 runs the same two ECOs
       on route 8's routed database with every net routed again, and sign-off
       passes as a whole on its last database: hold is met at every endpoint,
       macro inputs included, the worst +2.5 ps at FF (a crossbar input
       register to a scan-in pin), with 5.11% of cell area in hold cells
       (runs/route-11.rst).
   * - R13
     - Requests r0 to r3 to sector 0 of an uncached line were taken at edges 0
       to 3, with r2 a full write and r3 a read. r0 missed, r1 and r2 were
       parked at T3, but r3 matched r0's entry at A1 and was parked before r2,
       so it replayed first and returned data without r2's write.
     - high
     - Parking and linking happen only at T3, in pipeline order, and a replay
       that is parked again keeps its age.
     - review2, pipeline model (model/l2_pipeline.m)
     - passed
   * - R14
     - Read M missed in a set whose ways each held four dirty sectors, and it
       needed all four writeback slots at once. Scattered write misses in other
       sets each took the single slot that a returned credit freed, and M was
       parked again for as long as that traffic lasted.
     - high
     - The first miss that fails to get its slots becomes the waiter. While it
       waits, no other miss may reserve slots, and freed slots build up for it.
       When it is served, the oldest other miss parked for slots becomes the
       waiter at the same edge.
     - review2 (answered in 207 cycles, bound 1200), pipeline model
     - passed
   * - R15
     - The crossbar picks the slice with addr[10:7], which the set index
       addr[13:7] overlapped. Within one slice only 8 of the 128 sets were
       used, while a slice testbench that drives all addresses saw all of them.
     - high
     - Slice select is addr[10:7], agreed with chip integration, the set is
       addr[17:11], and the tag keeps addr[10:7].
     - review2
     - passed
   * - R16
     - The crossbar took response A at edge 7, but a registered
       ``xbar_rsp_ready`` reached the output register only at edge 8, so A was
       taken twice. Waiting for the registered ready halves the rate. The same
       holds for ``xbar_inv_ready``.
     - high
     - Each ready input controls its output register in the same cycle, within
       the 328 ps left inside. Only the copies for the counters and the tracker
       are registered.
     - review1
     - passed
   * - R17
     - L1 3 held line X when a core reset cleared the presence masks. X was
       read again by L1 5 alone, and its later eviction invalidated only L1 5,
       and L1 3 kept X, stale if X had been dirty before the reset.
     - high
     - None in the slice. It is an integration requirement that every L1 is
       invalidated by a core reset before it sends its first request or serves
       a hit afterwards.
     - reset_core (the L1 models are cleared with the core reset)
     - passed
   * - R18
     - The first placement (run trial-1) found the bank path from the macro
       output through the 4:1 select and a 32-bit lane into the result
       register 619 ps over the cycle. Moving the lanes after the bank read
       register delays the write-back by a cycle, so a read issued two cycles
       after a partial write or atomic on the same bank would read the macro
       before that write lands.
     - high
     - The lanes start from the bank read register, and a pending result is
       forwarded into the bank read register. A read-merge-write holds its
       bank for P+1 cycles and reserves its write slot, so at most one older
       write-back is pending when any read reaches the macros.
     - atomics, random, review1 (partial writes at one per cycle), trial-3
     - passed
   * - R19
     - A miss needing four writeback slots failed for slots while a younger
       one-slot miss was the waiter. When the waiter was served it was simply
       cleared, and the next miss to fail, again a younger one, took its place,
       so the four-slot miss waited 2,484 cycles in review2.
     - high
     - When the waiter gets its slots, the oldest other miss parked for slots
       becomes the waiter at the same edge.
     - review2 (answered in 207 cycles), review2 slot-waiter hand-off case
     - passed

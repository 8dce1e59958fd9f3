Trial 8: changes to the T3 decision and the A1 fields, on a branch
===================================================================

Trial 7 (e4d2d5c) left the T3 outcome into the tracker, the bank command valid and the A1 field selects as
the worst groups. Two sets of RTL changes were made side by side from commit 2d14e5a and placed, each several
times, and then together. None of them is on main: the integrated netlist placed worse than trial 7. The
changes are kept on branch ``int8`` (cd72d9c), and every state below passed the bench (15 runs, 32 B per
cycle, 7 cycles), and the last ones coverage, mutants and the reset check.

T3 side (tag pipeline and tracker): the tracker registers the line compare and hit apart from the fields that a
miss would give, keeps the waiter as two registered candidates, and checks writeback slots with "at least k
free" bits. The victim line is compared with the tag of the operation behind it per way at T2. The last state
puts each way's line compare in a module of its own, kept as a hierarchy in synthesis, because flat synthesis
had folded the compare into its readers and made it 7 levels deep (618 to 683 ps at SS) instead of 5 (533 ps).
Kept apart it is 4 levels and ends at 373 ps.

A1 side (pipeline control, request port, banks): each group of A1 fields is picked with its own copy of the
tracker's readout valid and sector, the request head is one AND-OR level behind three one-hot registered
selects, the bank command valid has no reset of its own, and the tag pipeline's blocked flag is built from the
registered matches rather than from the blocker vector.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Endpoints
   * - trial 7
     - e4d2d5c
     - -94
     - -2.9
     - 117
   * - T3 run 1
     - T3 side, first state
     - -102
     - -3.6
     - 71
   * - T3 run 2
     - T3 side, second state
     - -312
     - -16.8
     - 268
   * - T3 run 3
     - T3 side, compare kept apart
     - -135
     - -9.4
     - 169
   * - A1 run 1
     - A1 side, first state
     - -99
     - -3.7
     - 153
   * - A1 run 2
     - A1 side, second state
     - -87
     - -2.4
     - 75
   * - A1 run 3
     - A1 side, last state
     - -73
     - -3.7
     - 208
   * - trial 8
     - both, cd72d9c
     - -117
     - -16.0
     - 388

Each set brought its own target groups to between +10 and +70 ps in the run that tried it (the tracker's waiter
and outcome fields from -94 to +26, the bank command valid from -71 to +72, the A1 field selects from -41 to
+50), but other groups that the change had not touched moved by up to 250 ps between runs. In T3 run 3 the
pseudo-LRU read into ``op_plru_high`` went from +32 to -134 with no change to its logic, and in trial 8 the
request port's ``xbar_req_ready`` output, a flop 40 um from its pin, missed by 108 ps through four placement
buffers:

.. code-block:: text

   trial 8 worst groups (slack ps, endpoints)
   -116.6  15 tracker.inv_mask
   -115.8   2 tracker.replay_sector
   -111.7 157 pipe_ctrl.op_data
   -108.2   1 req_port.xbar_req_ready
   -101.9   8 pipe_ctrl.op_plru_high
    -86.3  25 tracker.entry
    -58.4  20 data_bank

The worst paths of trial 8 and of the A1 runs are mostly wire: chains of BUFx6f that repair_design put on long
nets, 80 to 160 ps a stage, with four to six logic levels between them. The placement of the A1 and tracker
logic varies far more between these runs than the logic does, so single runs cannot rank RTL changes of 20 to
50 ps. That placement spread was not analysed further in this run.

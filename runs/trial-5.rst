Trial 5: tracker outcome register, lane operands, predecoded PLRU read
=====================================================================

Commit 0b17945 (ATOMIC_LANES = 4). The tracker applies the late part of each T3 outcome one edge after
T3 and bypasses its A1 lookups from the outcome register. Each atomic lane takes its operands from registers
loaded at the start of a pass, which removed one flop driving about 320 lane selects. The tag pipeline forms
its events, ``prev_free``, ``commit`` and ``wb_reserve`` from registers one cycle after T3, and the PLRU set
comes to the 128 trees as two one-hot registers, so the read is an AND-OR instead of a 128-way select behind
one buffer tree. The tracker and the banks reset from their own registers. Synthesis gave 100,981 cells
including the 24 macros, and the core is 115,294 um2. ``make place`` took 43 minutes on 8 threads while a
routing run shared the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 4
     - Trial 5
   * - WNS at SS, placed (ps)
     - -244
     - -84
   * - TNS (ns)
     - -66
     - -1.7
   * - Violating endpoints
     - 1,108
     - 58
   * - PLRU read into T2 (ps)
     - -244
     - met
   * - Bank result registers (ps)
     - -166
     - -51 (command_valid), result_sector met

Worst groups (same method as trial 3, slack in ps, number of endpoints, group):

.. code-block:: text

   -83.8   4 tracker.waiter_entry     NOSLOT from the T3 decision at ~815 ps, then two levels and the reset gate
   -59.7   1 tracker.waiter_valid
   -58.6   3 pipe_ctrl.rsp_slots_used  request admission (grant_new) fanned out to the slot count
   -55.3   1 xbar_req_ready (port)     register 100 um from its pin, two repeaters and a BUFx2 port buffer
   -50.5  15 data_bank                 command_valid from the T3 hit
   -50.4   1 pipe_ctrl.event_wait      the synchronous core reset, 590 ps through its buffer tree
   -47.5   3 tracker.replay_kind

The placed WNS is still outside the 47 ps that the trial netlist aims at. The remaining paths are the slot
waiter, the admission into the response-slot count, the reset arriving at pipeline control, and the request
port's ready register standing away from its pin. The bench (15 runs), coverage (100% of lines and branches)
and mutants passed on this RTL.

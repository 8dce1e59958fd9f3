Trial 7: one-hot macro select in the banks
==========================================

Commit e4d2d5c. The bank's 4:1 macro select now comes from a one-hot register with one copy for each
64-bit quarter of the sector, instead of the way register through four buffers. Synthesis gave 96,736 cells
including the 24 macros (100,644 in trial 6), on a core of 479.3 x 239.8 um. ``make place`` took 30 minutes
on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5
     - Trial 6
     - Trial 7
   * - WNS at SS, placed (ps)
     - -84
     - -123
     - -94
   * - TNS (ns)
     - -1.7
     - -5.7
     - -2.9
   * - Violating endpoints
     - 58
     - 183
     - 117
   * - Bank lanes (ps)
     - -51
     - -105
     - -71
   * - Request admission into the free list (ps)
     - met
     - -123
     - met
   * - Slot waiter (ps)
     - -84
     - -34
     - -94

Worst groups:

.. code-block:: text

   -94.1   4 tracker.waiter_entry        NOSLOT from the T3 decision
   -79.6   4 tracker.outcome_readouts    T3 outcome fields into the tracker's outcome register
   -77.4   3 tag_pipe.wb_reserve
   -76.7   1 tracker.outcome_invalidate
   -74.4   1 tracker.waiter_valid
   -71.5   4 data_bank
   -49.0   1 tracker.outcome_victim_valid

Trials 5 to 7 place nearly the same netlist and land between -84 and -123 ps, with the worst group moving
between the T3 outcome into the tracker, request admission and the bank lanes. The T3 decision itself
(tag compare, victim choice, slot check) is the common cone of the first group, and the next RTL step is to
take the slot check and the outcome fields that the tracker needs out of it, for example by computing them for
every way beside the compare and selecting with the one-hot hit. The placed WNS is outside the 47 ps aim.

``make scan-sim`` on this placed netlist shifted a pattern through all 17 chains without a mismatch: chains 0
to 15 hold 1,370 to 1,371 flops on ``core_clk`` and chain 16 holds 96 on ``ring_clk``, 22,031 scan flops in
all, the netlist's whole count.

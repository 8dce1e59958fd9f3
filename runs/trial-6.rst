Trial 6: slot waiter entry and pipeline-control reset
=====================================================

Commit 9f8a1ed. Two paths of trial 5 were changed: the waiter entry lost its reset, so NOSLOT meets a single
select, and pipeline control resets from a register of its own. Synthesis gave 100,644 cells including the
24 macros, on a core of 480.2 x 240.0 um. ``make place`` took 33 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5
     - Trial 6
   * - WNS at SS, placed (ps)
     - -84
     - -123
   * - TNS (ns)
     - -1.7
     - -5.7
   * - Violating endpoints
     - 58
     - 183
   * - ``tracker.waiter_entry`` (ps)
     - -84
     - -34
   * - ``pipe_ctrl.event_wait`` (ps)
     - -50
     - met

Worst groups:

.. code-block:: text

   -122.5  15 tracker.free_select     request admission: req_port.front_slot, bank check, grant_new, then
   -106.1   4 tracker.free_entry        a BUFx2 with 155 ps of wire to the tracker's free list
   -105.2  53 data_bank               access_way through four buffers to 58 loads, then the lane's old-word select
   -101.7   1 tracker.free_valid
    -94.8   2 req_port.front_slot      the skid pointer's own update through grant_new
    -77.5   4 pipe_ctrl.rsp_slots_used

Both targeted paths improved, but the run as a whole got worse. The admission path and the bank's
old-word select, which met or missed narrowly in trial 5, now miss by 100 to 120 ps. Nothing on them
changed in the RTL, so this is placement spread between runs of nearly the same netlist, which we have
seen at 40 to 60 ps on one path before. The placed WNS is outside the 47 ps aim. The request admission
(grant_new fanning out to the free list, the response-slot count and the A1 fields) and the bank's way
select need structural fixes: a head register in the request port for the fields that admission reads,
and a per-lane copy of the way select.

Bench, coverage and mutants pass on this RTL. The clock tree, routing and hold were not run on it.

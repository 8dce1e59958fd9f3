Trial 9: A1 field selects, request head and port buffers
========================================================

Commit 9b508d7 takes the A1 side of the trial-8 changes on its own (runs/trial-8.rst): each group of A1
fields in pipeline control picks its source with its own copy of the tracker's readout valid and sector, the
request port's head is one AND-OR level behind three one-hot registered selects, the tag pipeline compares a
victim line with the next operation's tag while that operation is in A1, and the bank command valid has no
reset of its own. The run was placed twice on 4 threads, first with the stock BUFx2 port buffers and then
with BUFx4f (``BUFFER_PORTS_ARGS``, now in flow/config.mk). Synthesis gave 15,115 um2 of standard cells, and
the core is 479.4 x 239.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
     - Trial 9, BUFx2 ports
     - Trial 9, BUFx4f ports
   * - WNS at SS, placed (ps)
     - -94
     - -73
     - -77
   * - TNS (ns)
     - -2.9
     - -3.7
     - -2.4
   * - Violating endpoints
     - 117
     - 208
     - 127
   * - Bank command valid (ps)
     - -71
     - met
     - met
   * - A1 fields op_mask, op_id (ps)
     - -38
     - -28
     - met
   * - xbar_req_ready (ps)
     - met
     - -73
     - -35

Worst groups with BUFx4f port buffers:

.. code-block:: text

   -76.6   5 tracker.inv_mask        tracker.entry[*].inv_ready_q through the invalidation pick
   -76.0   4 tracker.waiter_entry    NOSLOT from the T3 decision
   -53.6   1 req_port.pin_full_mask  32 mask pins into one AND tree
   -48.5   7 tag_pipe.t2_plru        plru_write_valid into the pseudo-LRU bypass
   -46.9  31 pipe_ctrl.op_data
   -43.4   1 tracker.outcome_noslot
   -35.5   1 xbar_req_ready

The bank command valid and the A1 field groups are met in both runs. The output port path had been a flop 40
um from its pin with a BUFx2 port buffer that took 109 ps of the 300 ps budget, and the stronger buffer takes
38 ps off it. The T3 side of trial 8 (waiter, outcome fields) is not in this commit, and its groups are the
next worst. WNS stays outside the 47 ps aim.

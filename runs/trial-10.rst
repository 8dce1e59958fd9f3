Trial 10: the T3 cycle down to the tag compare
==============================================

Commit 0e59774 (on top of trial 9's RTL) takes every T3 decision that does not need the read tag out of
the cycle behind the compare, and keeps the compare itself shallow. Each way's line compare is the module
``l2_tag_compare``, kept as a hierarchy in synthesis, where flat synthesis had folded it into its readers and
made it 7 levels deep (trial 8). The tracker's part of the blocked flag is registered at T2, each way gives
two slot bits from at-least-k counts, NOSLOT goes to the tracker as if the line missed and is dropped after the
edge for a present line, the waiter is held as two registered candidates, the pseudo-LRU bypass registers only
the set match at T2, and the invalidation pick is registered on its own, which delays an invalidation at the
port by one cycle. Everything else keeps its cycle: bench 15 of 15 (32 B per cycle, 7 cycles), coverage 992 of
992 lines and 481 of 481 branches, mutants 30 of 30 and 20 of 20, reset X-check passes.

Synthesis gave 95,792 cells including the 24 macros and 15,051 um2 of standard cells, on a core of 479.1 x
239.5 um at 54.0%. Placement ran on 4 threads.

.. image:: trial-10.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 9
     - Trial 10
   * - WNS at SS, placed (ps)
     - -77
     - -26.4
   * - TNS (ns)
     - -2.43
     - -0.04
   * - Violating endpoints
     - 127
     - 2
   * - tracker.inv_mask (ps)
     - -76.6
     - +63.2
   * - tracker.waiter_entry (ps)
     - -76.0
     - +60.9
   * - tag_pipe.t2_plru (ps)
     - -48.5
     - +225
   * - tag_pipe.wb_reserve (ps)
     - +5.8
     - -26.4

The two endpoints left are the writeback reservation, a loop from ``wb_reserve`` through the free-slot count of
pipeline control, the per-way shortage bits and the victim select back into ``wb_reserve``, eight levels and
about 100 ps of buffers with no tag compare in it:

.. code-block:: text

   tag_pipe.wb_reserve[1]/QN   94   (fanout 7)
   AND4 OR3 AND3 BUFx6f AND2   450
   OA211 OR3 OA21 OR5 OA221    707
   OR3 BUFx6f NOR2             903   slack -26.4

   next groups: +1.3 tracker.outcome_readouts, +3.2 tracker.readout_copy, +6.5 resp_port.read_pointer,
                +6.7 req_port.skid_count, +7.4 resp_port.queued, +8.4 req_port.skid_holding

The placed WNS is within the 47 ps aim (5% of the period) for the first time. Placement varies by 40 to 60 ps
a path from run to run (runs/trial-8.rst), and several groups sit within 10 ps of zero, so a later run can
land on either side. The reservation loop is the next RTL step: pipeline control can register the
at-least-k thresholds of free slots one edge ahead and let the tag pipeline correct them with its own
reservation.

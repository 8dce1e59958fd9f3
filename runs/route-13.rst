route-13
========

Route 13 takes the RTL of 701b007 through the flow, both ECOs and sign-off. That commit makes a
CAS count only its even words toward its passes, in the request port's ``incoming_two_pass`` and
in each data bank's ``command_lower_used`` and ``command_upper_used``. Before it, a CAS with mask
F000000F (word 0, and word 7 that CAS ignores) was taken for an atomic on both halves at 4 lanes,
so twenty of them on one sector were admitted over 53 cycles. The atomics test now checks that
span, and it is 36 cycles with the change (bound 40). Every stage ran on this machine (15 cores,
47 GB) with the flow's pinned thread counts, from an empty build folder, with ``make signoff
SIGNOFF_ARGS=--record`` in the project's folder.

Synthesis gave 95,794 standard cells and the 24 macros (95,818 cells in Yosys's count), 26
standard cells more than the frozen netlist of 0e59774.

First tree
----------

The first start ran synthesis to the detailed route on 701b007's flow. Its tree came out late:

.. code-block:: text

   Balancing round 0: latest leaf cell 395.8 ps, 202 clock cells delayed
   Clock delay buffers: 677
   FAIL insertion_delay: core_clk 375.8 ps, ring_clk 104.6 ps at slow, limit 350 ps

Route 8's tree had 166 delay buffers and 348.4 ps on the same check. The clock path of the latest
sink showed one stage of 90.1 ps at SS, where the others take 30 to 52 ps:

.. code-block:: text

   4   57.6   32.6   46.8  228.5 ^ clkbuf_3_2_0_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
   5   23.3   31.5   90.1  318.6 ^ clkbuf_4_4__f_core_clk_tree_split/Y (BUFx24_ASAP7_75t_SL)
  12   28.8   27.5   36.6  355.3 ^ clkbuf_leaf_4_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)

The tree builder had hung the last-level driver clkbuf_4_4__f, and the copy that the split of its
net adds at (180.8, 117.5) um, on the level-3 buffer clkbuf_3_2_0 in the south strip at
(110.9, 25.4) um, 162 um away, while clkbuf_3_4_0 stood 72 um from the copy. The leaf balancing
then delayed every other branch towards that one. Two probes on the tree's database did not help:
moving the copy halfway towards its driver gave 384.6 ps, and undoing the split 378.4 ps.

The fix (9cab649) gives each last-level driver the net of the nearest buffer of the level above.
Five drivers moved, and on the same placement the tree's check read:

.. list-table::
   :header-rows: 1

   * - ``make check-clock`` on 4_cts.odb
     - First tree (701b007)
     - With the fix (9cab649)
   * - Insertion at SS
     - 375.8 ps
     - 352.5 ps
   * - Skew at SS and FF
     - 45.3 and 49.6 ps
     - 39.6 and 38.7 ps
   * - Latest leaf cell (estimate), delay buffers
     - 395.8 ps, 677
     - 375.5 ps, 333
   * - Hold buffers
     - 4.47%
     - 4.35%

The first start had reached global route (setup -3.3 ps on 5 endpoints after repair, 47 hold
buffers) and was stopped in the detailed route. The tree stage with the fix ran in a clone of
9cab649 on a copy of the placed database, and its results went into the build folder, from which
``make signoff`` went on at global route.

Stages
------

Times are wall clock from each stage's log. The first start's synthesis to detailed placement
and first tree count for the run; the second tree is the one that was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to detailed placement
     - 10.3 min (synthesis 2.2, global placement 4.5)
     - 1.8 GB
     - placed, 95,794 standard cells after synthesis
   * - Clock tree (first start, then the fix)
     - 7.2 min, then 6.2 min
     - 2.8 GB
     - 14 last-level nets split; with the fix 5 drivers moved, 333 delay buffers, 4,889 hold
       buffers in the post-tree repair
   * - Global route and its repair
     - 16.1 min
     - 5.0 GB
     - no overflow; 217 slew violations, 374 buffers in 208 nets; setup from -51.1 to -12.6 ps,
       4 endpoints left (RSZ-0062); 15 hold buffers
   * - Detailed route
     - 85.0 min
     - 36.3 GB
     - 0 violations after 5 passes (39,134, 5,165, 3,700, 104, 0)
   * - Fill, final report and GDS
     - 6.5 min
     - 5.5 GB
     - setup -64.6 ps, hold -6.6 ps (the next ECO's reading)
   * - ECO with new cells, its report, threshold-voltage ECO and its report
     - about 110 min
     -
     - 19 dummy loads removed (latest sink 365.6 to 365.2 ps at SS), 7 repeaters, 1 clock gate
       delayed, 924 delay cells (823 HB1xp67, 101 HB2xp67); detailed route in 7 passes (39,384,
       5,135, 3,623, 52, 10, 10, 0); 579 cells swapped, the ECO's final reading setup +6.9 ps and
       hold +1.0 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off exit 0, clock check 0 and 0, scan shift 0, reset check 0

The run used ``--record``, so runs/signoff.csv holds its figures and the record check was not
judged. The per-corner slacks, slew, drop and port skew of the report were not copied here.

Own checks
----------

.. code-block:: text

   PASS skew_core_clk_slow: 43.5 ps over 22041 sinks, 295.0 ps ... to 338.5 ps at tracker.entry[12].data_q[132]
   PASS skew_core_clk_fast: 34.3 ps over 22041 sinks
   PASS insertion_delay: core_clk 338.5 ps, ring_clk 102.5 ps at slow, limit 350 ps
   PASS hold_buffers: 4.65% of cell area (4900 repair buffers, 5406 macro input delay cells, 924 ECO delay cells)
   PASS slvt: 1.8% of 114443 cells (2041 SLVT)
   PASS utilization: 56.5%

The clock check's bad copy fails as it must, and scan shift and the reset check pass.

Open after this run
-------------------

* The README's table of targets, the integration notes and the views still give route-12's
  figures (RTL 0e59774); they were not rewritten from this run, and no floorplan picture of it
  was made.
* Before the ECOs the routed setup was -64.6 ps on tracker entry clock gate enables, whose gates
  the ECO left alone for the hold of their registers; the threshold-voltage ECO closed it.

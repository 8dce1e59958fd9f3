route-14
========

Route 14 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 60facc8, in a clone of
the repository with an empty build folder, on this machine (15 cores, 47 GB) and the flow's pinned
thread counts. Every stage ran in this one run: synthesis of the current RTL (701b007's CAS pass
count), the flow with the tree of 9cab649, the ECO with new cells and the threshold-voltage ECO to
GDS, then the sign-off command (8 jobs) on the last database and the project's own checks.
Nothing else heavy ran on the machine during the flow. ``make views`` and the floorplan picture
ran on the last database while the sign-off command ran.

The whole target took 4 h 12 min 47 s of wall clock, with a peak of 42.3 GB in one process (the
ECO with new cells' detailed route), and ended with:

.. code-block:: text

   SIGNOFF PASS l2_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   sign-off exit 0, clock check 0 and 0, scan shift 0, reset check 0

Synthesis gave 95,794 standard cells and the 24 macros (95,818 cells in Yosys's count).

Stages
------

Times are wall clock from each stage's log. Peak memory is each stage's own figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to detailed placement
     - 10.5 min (synthesis 1.9, global placement 4.6)
     - 1.8 GB
     - placed; 95,794 standard cells after synthesis
   * - Clock tree
     - 6.0 min
     - 2.8 GB
     - 5 last-level drivers moved to the nearest buffer of the level above, latest leaf cell
       375.5 ps (estimate), 333 delay buffers, 4,889 hold buffers in the post-tree repair
   * - Global route and its repair
     - 17.4 min
     - 5.0 GB
     - no overflow; 217 slew violations, 374 buffers in 208 nets; setup from -51.1 to -12.6 ps,
       4 endpoints left (RSZ-0062); 15 hold buffers
   * - Detailed route
     - 86.8 min
     - 36.5 GB
     - 0 violations after 5 passes (39,134, 5,165, 3,700, 104, 0)
   * - Fill, final report and GDS
     - 6.7 min
     - 5.5 GB
     - setup -64.6 ps, hold -6.6 ps (the next ECO's reading)
   * - ECO with new cells
     - 70.1 min (detailed route 63.5)
     - 41.3 GB
     - 19 dummy loads removed (latest sink 365.6 to 365.2 ps at SS), 7 repeaters, 924 delay cells
       (823 HB1xp67, 101 HB2xp67), 2 endpoints without setup to spare; detailed route in 7
       passes (39,384, 5,135, 3,623, 52, 10, 10, 0)
   * - Its final report and GDS
     - 6.4 min
     - 5.6 GB
     - setup -62.3 ps, hold -2.0 ps (the next ECO's reading)
   * - Threshold-voltage ECO, its final report and GDS
     - 14.3 min (the ECO 8.2)
     - 5.6 GB
     - setup from -62.3 to +6.9 ps (399 cells faster), hold from -2.0 to +1.0 ps (180 cells
       slower, 1 given back for setup); 579 cells swapped, R 82,054, L 30,348, SLVT 2,041
   * - Sign-off command (8 jobs)
     - 30.1 min
     -
     - SIGNOFF PASS; the longest checks drc (1,806 s) and routing (1,695 s)
   * - Own checks
     - 4.2 min
     -
     - all pass (below)

Every count and reading above equals route 13's (runs/route-13.rst), whose tree stage had run
apart on a copy of the same placed database, and the run's record equals the committed
runs/signoff.csv line for line. The lock check is not applicable in a clone, which has no locked
copy beside it; ``signoff run --only lock`` in the project's folder passes (2 of 2).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Route 14
   * - setup, func
     - +6.9 ps at SS (data_bank[1] merge_writing to macro_column[2] wd_in[64]), +80.7 ps at TT
       and +112.9 ps at FF (xbar_inv_ready to the invalidation port's output gate); shift +714.3 ps
       at SS
   * - hold, both modes
     - +1.5 ps at FF (xbar_req_opcode[3] to req_port.pin_atomic), +8.6 ps at TT and +16.7 ps at SS
       (mem_port fill buffer, scan input)
   * - slew, both modes
     - 0 pins over 320 ps; worst 300 ps at SS (data_bank[0] place29746/A), 291.5 ps at FF
   * - clock slew at TT
     - 57.1 ps (tracker.entry[2].data_q[44]), limit 60
   * - port skew, core_clk at SS
     - 19.5 ps (limit 47.2), 0 of 1,299 port registers over
   * - static drop
     - VDD 2.37% (16.6 mV, tag_way[6] macro), VSS 2.58% (18.1 mV, macro_clkbuf_17) at 131.4 mW,
       95.4 mW of it in the macros (limit 3%)
   * - routing
     - pass: 0 violations, 0 opens of 119,584 signal nets, 0 shorts
   * - DRC, LVS
     - pass (DRC on 245 of 1,225 windows; 139,790 markers in 20 rules that stock blocks break
       too, not judged)
   * - bench, coverage, mutants, gate-level
     - 11 runs pass; lines 992 of 992, branches 481 of 481; mutants 30 of 30 and 20 of 20 control;
       22 of 22 gate-level runs

Own checks
----------

The lines of ``make check-clock`` on the last database, shortened:

.. code-block:: text

   PASS skew_core_clk_slow: 43.5 ps over 22041 sinks, 295.0 ps at tracker.entries_used[1] to 338.5 ps at tracker.entry[12].data_q[132]
   PASS skew_core_clk_fast: 34.3 ps over 22041 sinks, 215.3 ps to 249.6 ps
   PASS insertion_delay: core_clk 338.5 ps, ring_clk 102.5 ps at slow, limit 350 ps
   PASS hold_buffers: 4.65% of cell area, 806.7 um2 in 4900 repair buffers, 5406 macro input delay cells and 924 ECO delay cells of 17363.4 um2
   PASS slvt: 1.8% of 114443 cells (2041 SLVT), limit 25%
   PASS utilization: 56.5% of a 479.1 x 239.5 um core
   PASS outline: die 483.4 x 243.8 um, core height over width 0.500

The clock check's bad copy fails as it must (a data macro clocked past the tree: skew 162.9 ps;
11 flops cut off; insertion 351.0 ps). Scan shift passes on all 17 chains of the final netlist
(22,105 of 22,105 scan flops on a chain, 0 mismatches), and the reset check passes and its bad copy
fails (792 errors).

.. figure:: route-14-floorplan.png

   Route 14's last database, routing left out (``make floorplan-image``).

Views
-----

``make views`` on the last database took 4 min 8 s with at most 3.9 GB and wrote every view that
doc/integration.rst lists; its clock check passes. The pins in the abstract lie where the
integration notes give them, and the die is 483.408 x 243.810 um, one site narrower than on the
frozen RTL (483.462 um), since the outline follows the synthesized cell area.

Open after this run
-------------------

* Margins are thin: setup +6.9 ps at SS, hold +1.5 ps at FF and clock slew 57.1 ps at TT.
  Before the ECOs the routed setup is -64.6 ps on tracker entry clock gate enables.
* The lock and record checks were not judged in this run (a clone, and --record).

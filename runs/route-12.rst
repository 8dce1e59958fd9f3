route-12
========

Route 12 is ``make signoff`` on a new checkout of 8a8be53 in the project's folder, with an empty
build folder, on this machine (15 cores, 47 GB, AMD EPYC) and the flow's pinned thread counts: the
frozen netlist (RTL 0e59774) from synthesis through the flow, the ECO with new cells and the
threshold-voltage ECO to GDS, then the sign-off command (8 jobs) on the last database and the
project's own checks. Nothing else ran on the machine beside it except short reads of its logs,
and no file of the checkout changed during the run. It is the first run of every stage in one
``make signoff`` with the current files.

The whole target took 5 h 02 min 30 s of wall clock, with a peak of 40.7 GB in one process (the
ECO's detailed route), and ended with:

.. code-block:: text

   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off exit 0, clock check 0 and 0, scan shift 0, reset check 0

Stages
------

Times are wall clock from each stage's log (the ECO with new cells writes no summary line, so its
time is taken from the end of the stage before it to the end of its own log). Peak memory is each
stage's own figure; the ECO with new cells' 40.7 GB is the whole run's peak from ``time -v``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to detailed placement
     - 12.2 min (synthesis 2.3, global placement 5.2)
     - 1.8 GB
     - placed
   * - Clock tree
     - 7.4 min
     - 2.8 GB
     - 13 last-level nets split, 5,301 hold buffers in the post-tree repair
   * - Global route and its repair
     - 21.4 min
     - 5.0 GB
     - 143 slew violations, 254 buffers in 132 nets; 116 setup endpoints under zero after repair
       (RSZ-0062); 103 hold buffers
   * - Detailed route
     - 103.2 min
     - 36.0 GB
     - 0 violations after 9 passes (38,546, 4,931, 3,388, 78, 12, 9, 8, 8, 0)
   * - Fill, final report and GDS
     - 10.1 min
     - 5.4 GB
     - setup -37.3 ps, hold -23.4 ps (the next ECO's reading)
   * - ECO with new cells
     - 78.5 min (detailed route 69.8)
     - 40.7 GB
     - 7 dummy loads removed (latest sink 373.5 to 367.3 ps at SS), 14 repeaters, 1,576 delay
       cells (1,097 HB1xp67, 392 HB2xp67, 79 HB3xp67, 8 HB4xp67), none skipped for setup; the
       detailed route took 7 passes (39,590, 5,394, 3,535, 82, 8, 8, 0) and found 0 antenna
       violations
   * - Its final report and GDS
     - 8.1 min
     - 5.5 GB
     - setup -40.9 ps, hold -0.4 ps (the next ECO's reading)
   * - Threshold-voltage ECO, its final report and GDS
     - 17.7 min
     - 5.5 GB
     - setup from -40.9 to +5.5 ps (359 cells faster), hold from -0.4 to +2.5 ps (175 cells
       slower, 2 given back for setup; 27 endpoints under the 5 ps margin with no cell to slow)
   * - Sign-off command (8 jobs)
     - 38.6 min
     -
     - SIGNOFF PASS; the longest checks drc (2,316 s) and routing (2,128 s)
   * - Own checks
     - 5.0 min
     -
     - all pass (below)

Every count and reading above equals route 8's (through the flow's final report,
runs/route-8.rst) and route 11's (the ECOs, runs/route-11.rst), except that the detailed route
listed two more passes of its own (12 and 9 violations) before the same end. The record check
of the sign-off command compared 18 figures of the database with the committed runs/signoff.csv
and passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Route 12
   * - setup, func
     - +2.6 ps at SS (xbar_req_mask[19] to req_port.pin_full_mask), +73.3 ps at TT, +100.2 ps at
       FF; shift +663.6 ps at SS
   * - hold, both modes
     - +2.5 ps at FF (req_port.pin_full_mask to req_port.skid_entry[0].stored[47] SI), +11.0 ps
       at TT, +20.0 ps at SS
   * - slew, both modes
     - 0 pins over 320 ps; worst 309.9 ps at SS (data_bank[1] _11088_/B), 279.3 ps at FF
   * - clock slew at TT
     - 55.9 ps (data_bank[2] command_data[30]), limit 60
   * - port skew, core_clk at SS
     - 19.7 ps (limit 47.2)
   * - static drop
     - VDD 2.38%, VSS 2.48% at 130.3 mW (limit 3%)
   * - routing
     - pass: 0 violations, 0 opens of 120,497 signal nets, 0 shorts
   * - DRC, LVS
     - pass (DRC on 245 sampled windows, 0 judged markers)
   * - lock, record
     - pass (the lock compared in the project's folder; 18 recorded figures equal)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Figure (``make check-clock`` on the last database)
     - Route 12
   * - Insertion at SS
     - 340.9 ps (data_bank[2] result_sector[199]), limit 350
   * - Earliest sink at SS
     - 289.6 ps (reg_block counter[6])
   * - Skew at SS and FF
     - 51.3 and 44.9 ps, limit 80
   * - Hold buffers
     - 5.11% (5,404 repair buffers, 5,408 macro input delay cells, 1,576 ECO delay cells)
   * - SLVT, utilization
     - 1.6% (1,903 of 115,364 cells); 56.5%

The clock check's bad copy fails as it must (a data macro clocked past the tree: skew 159.9 ps;
23 flops cut off; insertion 350.2 ps). Scan shift passes on all 17 chains of the final netlist,
and the reset check passes and its bad copy fails.

.. figure:: route-11-floorplan.png

   Route 12's last database, routing left out (``make floorplan-image``). The picture made from
   route 12's database is byte for byte the one committed for route 11, so that file serves.

Open after this run
-------------------

* Margins are thin: setup +2.6 ps at SS, hold +2.5 ps at FF, and 27 hold endpoints under the
  threshold-voltage ECO's margin with no cell left to slow.
* On the tree's own database insertion is 348.4 ps and clock slew is not below 50 ps at TT (55.9 ps
  at sign-off); the tree stage has not changed since route 8.
* Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only (its note).

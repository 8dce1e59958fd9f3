route-10
========

Route 10 (and route 9 before it) reuse route 8's flow through the detailed route: route 8's
routed database of the frozen netlist (RTL 0e59774, flow of 5c7e663, runs/route-8.rst) in its
clone, on this machine (15 cores, 47 GB). On that database the two ECOs ran in their new order,
with each stage started by hand with the Makefile's commands: the ECO with new cells
(``flow/scripts/eco_route.tcl``, 12 threads), its final report and GDS, the threshold-voltage ECO
(``flow/scripts/eco_vt.tcl``, 8 threads) on its extraction, and its final report and GDS. Route 9
ran the files of 43d7875, route 10 those of 0e2f03e. The sign-off command ran in the project's
folder on route 10's last database (``-D results=``, 10 jobs, ``--record``), and the own checks
in the clone on the same database.

Changes against route 8
-----------------------

* The ECO with new cells runs first, on the flow's routed database, and the threshold-voltage ECO
  last, on the new cells' routed and extracted database (43d7875).
* The ECO keeps the clock nets' wires and routes every signal net again in detail from the
  global route. The incremental route of route 7's and route 8's trials, which kept every
  untouched wire, stopped with DRT-1231 on each of its starts (43d7875).
* Loads over 280 ps of slew, 50 um or more from their driver, get a repeater halfway along
  (43d7875).
* Each hold endpoint takes the smallest of HB1xp67, HB2xp67, HB3xp67 and HB4xp67 that lifts it
  to 12 ps where its setup can spare the cell (0e2f03e; route 9 gave HB1xp67 to all).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - ECO with new cells (route 10)
     - 72.1 min (detailed route 62.6)
     - 41.0 GB
     - on the routed database (setup -37.3 ps, hold -23.4 ps): 14 repeaters, 0 clock gates
       delayed, 1,591 delay cells (1,083 HB1xp67, 387 HB2xp67, 96 HB3xp67, 25 HB4xp67), none
       skipped for setup; 1,542 changed nets and 115,393 more signal nets lost their wires; the
       detailed route took 8 passes (40,601, 4,036, 2,192, 64, 12, 5, 5, 0) with one start, and
       found 0 antenna violations
   * - Its final report and GDS
     - 6.8 min
     - 5.4 GB
     - setup -32.1 ps, hold -1.2 ps (the next ECO's reading)
   * - Threshold-voltage ECO and its final report and GDS
     - 12.3 min
     - 5.4 GB
     - 404 cells swapped; setup from -32.1 to +5.2 ps, hold from -1.2 to +4.1 ps (5 endpoints
       left under the 5 ps margin with no cell to slow, none under zero); 0 pins over the slew limit
   * - Sign-off command (10 jobs)
     - 33 min
     -
     - SIGNOFF FAIL, routing failed (below); the longest check routing (1,975 s)
   * - Own checks (2 threads, beside the sign-off command)
     - about 20 min
     -
     - clock check fails on insertion by 0.7 ps (below); its bad copy fails as it must; scan
       shift and reset checks pass

Route 9, with one cell size (HB1xp67) for all 1,591 endpoints, came out of the threshold-voltage
ECO at setup +6.1 ps and hold -0.7 ps: four endpoints in data_bank[3] (command_data to
operand_data, rsp_data to atomic_lane) whose launch clock ran 66 ps ahead of their capture clock
at FF, behind an HB1xp67 of 13.4 ps, with no cell left to slow. That made the cell size follow
the deficit (0e2f03e). Route 9 was not signed off.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL l2_slice (not signed off): 27 passed; failed: routing;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote runs/signoff.csv (16 figures). Every group but routing passes, slack and
electrical among them for the first time:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 10
     - Route 8
   * - setup, func
     - +2.7 ps at SS (xbar_req_opcode[0] to req_port.pin_write), +73.4 ps at TT, +100.9 ps at FF,
       met; shift +659.8 ps at SS
     - +5.5 ps at SS
   * - hold, both modes
     - +4.2 ps at FF (xbar_req_addr[11] to req_port.pins[11]), +10.7 ps at TT, +20.6 ps at SS, met
     - -13.0 ps at FF on 113 endpoints
   * - slew, both modes
     - 0 pins over 320 ps; worst 309 ps at SS (data_bank[1] _11088_/B), 293 ps at FF
       (data_bank[2] u_lane_gate.gate_leaf_10/SE)
     - 4 to 8 clock gate SE pins over
   * - clock slew at TT
     - 56.0 ps (data_bank[2] command_data[30]), met
     - 55.5 ps
   * - port skew, core_clk at SS
     - 20.3 ps (limit 47.2), met
     - 21.2 ps
   * - static drop
     - VDD 2.38%, VSS 2.48% (limit 3%)
     - VDD 2.38%, VSS 2.48%
   * - routing
     - failed: Metal_Spacing M6 372 and M7 108, Corner_Spacing M6 5 and M7 2,
       Lef58SpacingEndOfLine M6 4 and M7 2, each between a clock tree net and a signal net
     - passed
   * - DRC, LVS
     - pass (DRC on 245 sampled windows)
     - pass

The routing misses are the cost of keeping the clock wires: each pairs a clock tree net
(clknet_0, clknet_2_3_0, clknet_3_7_0, the leaf nets) with a newly routed signal net on M6 or
M7, while the detailed router ended its eighth pass at 0 violations. The clock nets carry the
double-spacing rule, and sign-off holds them to the LEF's spacing alone; route 8's detailed
route, which routed clock and signal nets together, passed the same check. Why the router saw no violation there was not traced. The next run destroys
the clock nets' wires too, as the flow's own detailed route has them (848b533, not yet run).
signoff/pending carries the routing row meanwhile; with it, ``signoff run --only routing`` on the
same database gave SIGNOFF PARTIAL, routing open under its row and nothing failing (about 26 min,
4 jobs, beside the CI script).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Figure (``make check-clock``)
     - route 10 (last database)
     - route 8 (routed)
   * - Insertion at SS
     - 350.7 ps (data_bank[2] result_sector[199]), over the 350 ps limit by 0.7 ps
     - 347.5 ps
   * - Earliest sink at SS
     - 290.7 ps
     - 289.4 ps
   * - Skew at SS and FF
     - 60.0 and 50.9 ps
     - 58.1 and 49.9 ps
   * - Hold buffers
     - 5.12% (5,404 repair buffers, 5,408 macro input delay cells, 1,591 ECO delay cells)
     - 4.56%
   * - SLVT, utilization
     - 1.6% of 115,386 cells; 56.5%
     - 1.7%; 56.4%

The clock nets kept their wires, yet the latest sink came 3.2 ps later than on route 8's routed
database: the extraction of the rerouted neighbours and the swapped loads changed the clock
wires' load. The tree leaves no margin for that: the latest branch's two slowest stages (the
last-level split driver and the cluster buffer below it, 66 and 67 ps on route 8) are where
insertion delay has to come from. Scan shift passes on all 17 chains, and the reset check passes.

Not run: ``make views`` on this database.

route-11
========

Route 11 reuses route 8's flow through the detailed route, as route 10 did: route 8's routed
database of the frozen netlist (RTL 0e59774, flow of 5c7e663 from synthesis on a clean clone,
runs/route-8.rst) in its clone, on this machine (15 cores, 47 GB). The flow's files up to the
detailed route are the same at d97a184 as at 5c7e663, and only the ECO settings in
``flow/config.mk`` changed. Both ECOs ran on that database with each stage started by hand with
the Makefile's commands: the ECO with new cells (``flow/scripts/eco_route.tcl`` of 2f98c65, 12
threads), its final report and GDS, then the threshold-voltage ECO (``flow/scripts/eco_vt.tcl``)
and its final report and GDS. The threshold-voltage ECO ran twice, first with the files of
2f98c65 and then with those of d97a184 (below). The sign-off command ran in the project's folder
on the last database (``-D results=``, 10 jobs, ``--record``), and the own checks and ``make
views`` on the same database.

Changes against route 10
------------------------

* The ECO with new cells destroys the wires of the clock nets too, so that the detailed route
  routes clock and signal nets together, as the flow's own detailed route does (848b533). Route 10
  kept the clock wires and sign-off found 493 spacing markers between them and rerouted signal
  wires.
* The ECO with new cells first removes the tree builder's dummy loads from the clock paths of the
  sinks within 10 ps of the latest one at SS (2f98c65). Route 10's latest sinks (350.7 ps) hung on
  ``clkbuf_leaf_76``, whose net also carried ``clkload106``, a CKINVDCx20 with 11.5 fF of input
  and nothing behind it, half of the net's pin load. The split driver above it carried another
  (``clkload5``, a BUFx24).
* A register that the hold step of the threshold-voltage ECO slowed, and that captures a setup
  path under the margin, takes its speed back (d97a184). The first threshold-voltage ECO of
  route 11 (2f98c65) swapped ``req_port.pin_full_mask`` from LVT to RVT for a hold path that it
  launches, and its own setup time then took the path from ``xbar_req_mask[19]`` to -4.3 ps. The
  step had only looked at the cells along each setup path, not at the register at its end.

How the dummy loads were found: the latest sinks' clock paths were walked up stage by stage on
route 10's last database, with every load of each net and the latest sink below it.

.. code-block:: text

   NET of clkbuf_4_14__f_core_clk_tree_split out 245.7
     LOAD clkbuf_leaf_77_core_clk_tree   BUFx24_ASAP7_75t_SL  pin 250.0  sinks  15  max 313.8
     LOAD clkbuf_leaf_99_core_clk_tree   BUFx24_ASAP7_75t_SL  pin 256.2  sinks  59  max 329.4
     LOAD clkload5                       BUFx24_ASAP7_75t_L   pin 265.6  sinks   0
     LOAD clkbuf_leaf_78_core_clk_tree   BUFx24_ASAP7_75t_SL  pin 268.6  sinks 124  max 348.4
     LOAD clkbuf_leaf_76_core_clk_tree   BUFx24_ASAP7_75t_SL  pin 272.6  sinks  92  max 350.7
   NET of clkbuf_leaf_76_core_clk_tree out 309.2
     LOAD clkload106                     CKINVDCx20_ASAP7_75t_L  pin 310.3  sinks 0

Removing the five dummy loads on that database and timing it again on its extraction took the
latest sink 6.1 ps earlier at SS (late arrival 376.8 to 370.7 ps). On route 8's database the ECO
removed seven (late arrival 373.5 to 367.3 ps).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - ECO with new cells
     - 67.7 min (detailed route 60.9)
     - 41.1 GB
     - on the routed database (setup -37.3 ps, hold -23.4 ps): 7 dummy loads removed, 14
       repeaters, 0 clock gates delayed, 1,576 delay cells (1,097 HB1xp67, 392 HB2xp67, 79
       HB3xp67, 8 HB4xp67), none skipped for setup; 1,527 changed nets and 117,375 more nets,
       clock nets among them, lost their wires; the detailed route took 7 passes (39,590, 5,394,
       3,535, 82, 8, 8, 0) with one start, and found 0 antenna violations
   * - Its final report and GDS
     - 7.2 min
     - 5.5 GB
     - setup -40.9 ps, hold -0.4 ps (the next ECO's reading)
   * - Threshold-voltage ECO of 2f98c65, its final report and GDS
     - 15.3 min
     - 5.5 GB
     - 534 cells swapped; setup +5.5 ps after its setup rounds and -4.3 ps at the end, on one
       endpoint (above); not signed off
   * - Threshold-voltage ECO of d97a184, its final report and GDS
     - 17.7 min (beside the clock check)
     - 5.5 GB
     - 534 cells swapped; setup from -40.9 to +5.5 ps, hold from -0.4 to +2.5 ps (27 endpoints
       left under the 5 ps margin with no cell to slow, none under zero); 0 pins over the slew
       limit
   * - Sign-off command (10 jobs)
     - 31.5 min
     -
     - SIGNOFF PASS; the longest checks routing (1,885 s) and drc (1,865 s)
   * - Own checks (2 threads, beside the sign-off command)
     - 6 min
     -
     - all pass (below)
   * - ``make views``
     - 5.1 min
     - 3.8 GB
     - every view written; the clock check in it passes

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

``record`` wrote runs/signoff.csv (16 figures). Each figure against route 10:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 11
     - Route 10
   * - setup, func
     - +2.6 ps at SS (xbar_req_mask[19] to req_port.pin_full_mask), +73.3 ps at TT, +100.2 ps at
       FF; shift +663.6 ps at SS
     - +2.7 ps at SS
   * - hold, both modes
     - +2.5 ps at FF (req_port.pin_full_mask to req_port.skid_entry[0].stored[47] SI), +11.0 ps
       at TT, +20.0 ps at SS
     - +4.2 ps at FF
   * - slew, both modes
     - 0 pins over 320 ps; worst 309.9 ps at SS (data_bank[1] _11088_/B), 279.3 ps at FF
     - worst 309 ps
   * - clock slew at TT
     - 55.9 ps (data_bank[2] command_data[30]), limit 60
     - 56.0 ps
   * - port skew, core_clk at SS
     - 19.7 ps (limit 47.2)
     - 20.3 ps
   * - static drop
     - VDD 2.38%, VSS 2.48% at 130.3 mW (limit 3%)
     - VDD 2.38%, VSS 2.48%
   * - routing
     - pass: 0 violations, 0 opens of 120,497 signal nets, 0 shorts
     - 493 spacing markers
   * - DRC, LVS
     - pass (DRC on 245 sampled windows, 0 judged markers)
     - pass

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Figure (``make check-clock``)
     - route 11 (last database)
     - route 10 (last database)
   * - Insertion at SS
     - 340.9 ps (data_bank[2] result_sector[199]), met
     - 350.7 ps
   * - Earliest sink at SS
     - 289.6 ps
     - 290.7 ps
   * - Mean of the flops at SS and FF
     - 314.8 and 231.5 ps
     -
   * - Skew at SS and FF
     - 51.3 and 44.9 ps
     - 60.0 and 50.9 ps
   * - Hold buffers
     - 5.11% (5,404 repair buffers, 5,408 macro input delay cells, 1,576 ECO delay cells)
     - 5.12%
   * - SLVT, utilization
     - 1.6% (1,903 of 115,364 cells); 56.5%
     - 1.6%; 56.5%

Insertion fell by 9.8 ps against route 10. About 6 ps of it is the dummy loads (the trial on
route 10's database above); the rest came with the clock nets' new wires, which were routed
together with their neighbours, as on route 8 (347.5 ps routed). The clock check's bad copy
fails as it must (a data macro clocked past the tree, 23 flops cut off). Scan shift passes on all
17 chains of the final netlist, and the reset check and its bad copy behave as required.

.. figure:: route-11-floorplan.png

   Route 11's last database, routing left out (``make floorplan-image``).

``make signoff`` was then run in the same clone at 6e36e1e, on the build folder that holds
route 8's stages. Make found the stages through the detailed route up to date, merged the base
GDS again, and ran the ECO with new cells, the threshold-voltage ECO, the sign-off command
(8 jobs) and the own checks, in 2 h 15 min with a peak of 41.0 GB, beside the CI script. Its
threshold-voltage ECO swapped the same 534 cells, and its final netlist is identical to the one
signed off above. It ended with:

.. code-block:: text

   SIGNOFF PASS l2_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off exit 0, clock check 0 and 0, scan shift 0, reset check 0

There the record check compared the database with the committed runs/signoff.csv and passed, and
the lock check had nothing to compare with outside the project's folder.

Not run: ``make signoff`` from a clean checkout through every stage. The stages from synthesis
to the detailed route are route 8's, made by ``make signoff`` on a clean clone of 5c7e663, and
their files have not changed since.

route-4
=======

Route 4 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 1113863 with an empty build
folder, on this machine (15 cores, 47 GB) with 8 threads: the frozen netlist (RTL 0e59774) from
synthesis to GDS, the timing ECO, the whole sign-off run on the ECO database and the project's own
checks. Three changes of 1113863 were judged before it started, on databases of earlier runs.

Before the run
--------------

Tree clusters
~~~~~~~~~~~~~

The tree builder's stage of the flow of f558101 was run again on the same placed database (the
placement of f558101, built in a work folder and not committed) with other cluster settings. The
latest leaf cell is the balancing step's own estimate after the first round, and insertion and skew
come from ``make check-clock`` on each tree's database (placement parasitics, clock wires as M6):

.. list-table::
   :header-rows: 1

   * - Clusters (leaf cells, diameter)
     - Buffers below the root
     - Latest leaf cell
     - Insertion at SS
     - Skew at SS
   * - 12 within 30 um (f558101)
     - 4 to 5
     - 400.2 ps
     - 373.1 ps at a data bank flop
     - 37.3 ps
   * - 24 within 50 um
     - 3 to 4
     - 380.8 ps
     - 357.3 ps at a tag macro's wclk
     - 40.7 ps
   * - 30 within 60 um
     - 3 to 4
     - 387.9 ps
     - not measured (stopped)
     -
   * - 24 within 40 um
     - 3 to 4
     - 390.3 ps
     - 361.6 ps
     - 35.8 ps
   * - 20 within 45 um
     - 3 to 4
     - 384.7 ps
     - 357.2 ps at a writeback buffer flop
     - 36.9 ps

Larger clusters take one level off the tree above them, and the cluster buffer then drives more
wire. 24 within 50 um is in 1113863. None of the five reaches 350 ps on the estimate: the stage from
the last tree level through the cluster buffer still takes 70 to 85 ps, most of it in the wire of
the net that spreads to the cluster buffers.

ECO by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco_vt.tcl`` ran on route 3's routed database and its final report's SPEF (4
threads, 19.3 min, 19.4 GB peak), in place of the ECO of route 3 that resized, buffered and routed
again:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed
     - after the setup rounds
     - final (after slew and hold rounds)
     - resizing ECO of route 3, routed and extracted
   * - Setup WNS
     - -52.7 ps
     - +5.5 ps
     - +3.2 ps
     - -42.8 ps
   * - Setup TNS
     - -4.944 ns
     - 0
     - 0
     - -1.233 ns
   * - Hold WNS
     - -7.5 ps
     - -7.5 ps
     - +0.2 ps
     - -2.9 ps
   * - Pins over the slew limit at SS
     - 115 (68 of them SE pins of leaf gates)
     -
     - 57 (all SE pins of leaf gates)
     -

The first setup round made 717 cells faster and left no endpoint under the 5 ps margin. Three hold
rounds slowed 1,308 cells, and 33 endpoints stayed between +0.2 and +5 ps at FF with no cell on their
paths left to slow. 2,044 cells changed in all, and no wire. The first
version of the script judged its rounds on the timer's state after the swaps, which had lost the
parasitics of the swapped cells' nets (-790.7 ps after the first round); each round now reads the
extraction again, and the final figures above equal those of the written database.

Slew repair after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining slew misses of route 3 were the scan enable's wires to the leaf gate copies, which
the repair after global routing leaves alone while the func constraints hold the scan enable at 0.
That repair now sees the scan enable live, with 20% margin on slew and capacitance. On the tree of
24 within 50 um it found 138 slew violations and inserted 242 buffers in 131 nets.

Stages
------

Times are wall clock on this machine, with the figures of each stage's log. Nothing else heavy ran
beside the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to detailed placement
     - 10.7 min (synthesis 1.8, global placement 4.5)
     - 1.8 GB
     - placed
   * - Clock tree
     - 7.7 min
     - 2.8 GB
     - estimate: insertion 362.2 ps, skew 38.7 ps at SS and 43.5 ps at FF, hold buffers 5.32%
       (``make check-clock`` on 4_cts.odb)
   * - Global route and its repair
     - 23.6 min (router 7.1)
     - 5.1 GB
     - no overflow; repair found 260 slew violations and inserted 459 buffers in 251 nets;
       setup -6.9 ps, hold met at zero margin
   * - Detailed route
     - 74.2 min
     - 36.8 GB
     - 0 violations after 8 passes (39,761, 5,065, 3,359, 81, 5, 1, 1, 0)
   * - Fill and final report
     - 7 min
     - 5.5 GB
     - streamed
   * - ECO (eco_vt.tcl, 8 threads)
     - 26.5 min
     -
     - 3,195 cells changed
   * - ECO final report and GDS
     - 6.5 min
     - 5.6 GB
     - streamed

Clock tree after routing
------------------------

``check_clock.tcl`` on the routed database with its extraction, before the ECO (the ECO changes no
clock cell):

.. code-block:: text

   FAIL skew_core_clk_slow: 102.3 ps over 22041 sinks, 307.5 ps at ring_target.access_read_data[3]
        to 409.8 ps at mem_port.u_fill_buffer.fifo_entry[2].stored[229], limit 80 ps
   FAIL skew_core_clk_fast: 99.2 ps over 22041 sinks, limit 80 ps
   FAIL insertion_delay: core_clk 409.8 ps, ring_clk 102.5 ps at slow, limit 350 ps
   PASS hold_buffers: 5.48% of cell area, 959.0 um2 in 7747 repair buffers and 5408 macro input
        delay cells of 17488.3 um2
   PASS slvt: 1.4% of 116506 cells (1658 SLVT)
   PASS utilization: 56.6% of a 479.1 x 239.5 um core

Routing added 47.6 ps of insertion and 63.6 ps of skew to the tree's estimate, against 2.7 ps and
about 10 ps on route 3. The latest flop's clock path, late arrival at SS, tree estimate against
routed and extracted (wire delay into each pin, then the cell):

.. code-block:: text

                                           estimate        routed
   clkbuf_0 output to clkbuf_1_1_0 input   14.3 (slew 54)  34.2 (slew 106)
   clkbuf_1_1_0                            36.2            39.5
   wire to clkbuf_3_5_0                    14.7            21.7
   clkbuf_3_5_0 (11 cluster buffers)       40.9            38.6
   wire to clkbuf_leaf_68                  20.9 (slew 87)  63.3 (slew 195)
   clkbuf_leaf_68 (24 leaf cells)          40.6            48.6
   flop clock pin                         369.3           441.1

The trunk's two-pin nets came out as estimated (12.7 and 13.3 ps of wire against 10.2 and 13.3).
The nets of the tree levels that fan out over 190 to 200 um did not: clknet_3_5_0 has 310 um of
wire on M6 and M7 to 11 cluster buffers, and its farthest cluster buffer sees 195 ps of slew. With
clusters of 12 within 30 um (route 3) the levels above the clusters have fanouts of 2 and 4 and one
level of 16 in place of two levels of 4 and 11. 3528cde goes back to 12 within 30 um.

The skew shows up directly in hold at FF: the worst endpoint, tracker.entry[14].id_q[0]/SI, is
launched at 207 ps from a request-port leaf and captured at 309 ps behind a tracker leaf, and two
hold buffers on the path do not cover 102 ps.

Timing and the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - routed (flow's extraction)
     - after the setup rounds
     - ECO database
   * - Setup WNS at SS
     - -71.0 ps
     - -10.7 ps
     - -28.7 ps
   * - Setup TNS
     - -3.583 ns
     - -17.8 ps
     - -56.1 ps
   * - Hold WNS at FF
     - -49.7 ps
     - -49.7 ps
     - -41.2 ps
   * - Pins over the slew limit at SS
     - 7 (5 of them SE pins of leaf gates)
     -
     - 7

The slew repair after global route took the slew misses from 115 (route 3) to 7. Eight setup rounds, the
script's limit, took setup from -71.0 to -10.7 ps; the last six each sped up two to four cells on
the paths of the two endpoints left under the margin without moving the worst slack. Five hold rounds slowed 2,513 cells, but 1,157 endpoints stayed
under the 5 ps margin: the scan paths behind the skew above have only hold buffers, which are
already RVT. The hold rounds also cost setup: the register pipe_ctrl.op_entry[0], slowed to RVT,
launches the worst setup path of the ECO database (-28.7 ps at tag_pipe.t2_blocked). The script
gives a slowed cell back only when a setup path through it is under the margin in the round that
slowed it; how this path fell under the margin later has not been traced. b32c758 gives a slowed
cell back whenever a setup path through it is under the margin in any later round, and does not
slow it again. That version, run again on route 3's routed database (6 threads, 12.0 min, 14.1 GB),
gave the same result as above (setup +3.2 ps, hold +0.2 ps, 2,044 cells), with no cell given back
and slowed again from round to round; it has not run on route 4's database.

Sign-off
--------

The whole ``make signoff`` took 3 h 13 min 34 s of wall clock with a peak of 36.8 GB (the detailed
route); the sign-off command took about 33 min of it on 8 cores, the longest check being drc (1,941 s).
Its verdict on the ECO database, with the pending rows of 1113863 (those of route 2 and route 3):

.. code-block:: text

   SIGNOFF FAIL l2_slice (not signed off): 23 passed; failed: ir, slack, clocks; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Route 4
     - Route 2 (last sign-off)
   * - setup, func, SS
     - -28.7 ps, 2 endpoints (pipe_ctrl.op_entry[0] to tag_pipe.t2_blocked); +68.2 ps at TT,
       +105.4 ps at FF; shift +657.7 ps at SS
     - -39.4 ps, 83 endpoints
   * - output setup
     - met (the row of route 2 is stale)
     - -10.6 ps at xbar_inv_valid
   * - hold, both modes
     - -41.2 ps at FF (915 endpoints), -21.4 ps at TT (261), -2.4 ps at SS (1, xbar_req_addr[6])
     - -13.2 ps at FF (34)
   * - port skew at core_clk's port registers
     - 48.4 ps at SS against 47.2 ps (7 of 1,299 registers; 49 at FF)
     - met
   * - clock slew at TT
     - 56.4 ps against 60 ps, met (the row of route 2 is stale)
     - 63.5 ps
   * - slew
     - 1 pin at SS (_52029_/C, 345.8 ps), 5 at FF, against 320 ps
     - 37 pins
   * - static IR drop
     - VDD 2.36%, VSS 2.47%, met (the row of route 2 is stale); the worst points lie over tag
       macros; 130.1 mW on the workload
     - VDD 3.02%
   * - drc, lvs, routing, grid, macros, placement
     - pass (drc on 245 sampled windows)
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, sdc, constrained,
       exceptions, corners, parasitics, power, goals
     - pass
     - pass

``--record`` wrote runs/signoff.csv (16 figures). The own checks that ``make signoff`` runs after
the sign-off command:

.. code-block:: text

   sign-off exit 1, clock check 2 and 0, scan shift 0, reset check 0

``make check-clock`` on the ECO database fails on skew (102.3 ps at SS, 99.2 ps at FF) and insertion
(409.8 ps), and passes hold buffers (5.48% of cell area), SLVT (1.6% of 116,506 cells, 1,837 SLVT)
and utilization (56.6%). Its bad copy fails as it must. The scan shift passes through all 17
chains of the final netlist (16 of 1,375 or 1,376 flops and one of 96) without a mismatch, and the
four-state reset check passes, its bad copy failing.

A second whole sign-off run on the same ECO database, with the signoff/pending of b32c758, which is
rewritten for route 4 (the stale rows of IR, output setup and clock slew taken out; 6 cores, about
41 min), gave:

.. code-block:: text

   SIGNOFF OPEN l2_slice (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

so every failing item stands under a pending row. The lock comparison and the record check
(runs/signoff.csv, 18 of 18 figures) pass in it as well.

Views
-----

``make views`` in the same clone built every hand-off view from the ECO database in 4 min 32 s
(peak 3.9 GB): the GDS, the LEF, the SS and FF Liberty, the netlist, the SPEF links, both modes'
SDC and the clock report. Excerpt of the clock report:

.. code-block:: text

   clock      corner  sinks mean_flop       min       max      skew  flop_skew
   core_clk   slow    22041     352.9     307.5     409.8     102.3      102.3
   core_clk   fast    22041     260.1     215.2     314.5      99.2       99.2
   ring_clk   slow       96     100.9      99.3     102.5       3.2        3.2
   ring_clk   fast       96      65.3      63.6      67.1       3.5        3.5

The Liberty models carry core_clk clock-tree paths of 286.3 to 403.8 ps at SS and 203.9 to
315.3 ps at FF.

CI: ``.ci/run`` on a clean clone of 1113863 with an empty HOME passed in 13 min 22 s.

Route 5 (3528cde, clusters of 12 within 30 um on route 4's placement) was started after route 4's
detailed route. Its tree's estimate: insertion 369.6 ps, skew 38.4 ps at SS and 45.0 ps at FF,
hold buffers 4.84%. Its global route was stopped twice for lack of time. The second attempt ran 30
overflow passes, dropped the wide rule of clknet_4_14__leaf_core_clk_tree (GRT-0273) as route 3 had
done for another net of that level, and was in its second series of passes after 38 minutes. With
clusters of 12, the wide wires of the level above the clusters congest global routing (48 minutes in
the router on route 3, 7 on route 4).

Tree 2: clock construction and repair on the trial-5 netlist
============================================================

The placed trial-5 database (0b17945) was taken through the clock stage of commit c94e71e with its full
repair: leaf cells, trunk, tree, SRAM buffers, balancing, the macro input delay cells, and setup and hold
repair against the SDC read again after the tree. The stage took 36 minutes on 4 threads, 17 of them in
repair. Parasitics are estimated from placement throughout.

.. code-block:: text

   Clock gates: 73, leaf copies added: 1070
   Leaf buffers: 249
   Trunk of core_clk: 2 buffers over 201 um
   Balancing round 0: latest leaf cell 464.9 ps, 204 clock cells delayed
   Balancing round 5: latest leaf cell 463.7 ps, 8 clock cells delayed
   Macro input delay cells: 3746
   setup repair: 1,234 violating endpoints at -378 ps, final -23.5 ps, 10 endpoints, -0.14 ns
   hold repair: 5,024 violating endpoints, 7,575 hold buffers, final +5 ps (the repair margin)

``make check-clock`` on the result:

.. code-block:: text

   FAIL skew_core_clk_slow: 135.7 ps over 21800 sinks, 465.8 ps at data_bank[0] command_data[3] to 601.5 ps at data_bank[3] command_mask[3]
   FAIL skew_core_clk_fast: 147.3 ps over 21800 sinks
   PASS skew_ring_clk_slow: 2.2 ps over 96 sinks
   FAIL insertion_delay: core_clk 601.5 ps, ring_clk 117.3 ps at slow, limit 350 ps
   PASS hold_buffers: 4.58% of cell area, 804.5 um2 in 7575 repair buffers and 3461 macro input delay cells of 17584.4 um2
   PASS slvt: 0.0% of 119825 cells
   PASS utilization: 56.4% of a 480.3 x 240.0 um core (cells 17584 um2, taps 509 um2, macros 46935 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree and repair
   * - Setup WNS at SS (ps)
     - -84 (ideal clocks)
     - -23.5
   * - Violating endpoints
     - 58
     - 10
   * - Hold at FF
     - not timed
     - met, +5 ps margin, 7,575 buffers
   * - Insertion / skew at SS (ps)
     -
     - 602 / 136

The repair closes most of the setup gap that the placed netlist leaves, and hold in func mode with scan_en
free costs 4.6% of cell area with the macro input cells. The skew, which was 41 ps when the construction was
measured on trial 4 without repair, came out at 136 ps after repair. The balancing step judged the leaf cells
at 464 ps, while the latest flops are at 602 ps behind the bank 3 command gate copies, so the spread arises
below the leaf cells or in the legalization after 7,575 hold buffers (15.5 um of largest move). That was not
traced in this run. Both insertion and skew miss their limits, and every figure here still rests on placement
parasitics.

Global route
------------

Global route of this database (without the stage's incremental repair) finished with no overflow on any
layer, in 24 minutes of which 4.6 were routing (tree-1 needed 41 minutes of routing with 30 extra
iterations). Wire length was 1.73 m. Timing with global-route parasitics, both corners in one session:

.. code-block:: text

   wns max -69.62    tns max -6504.76
   worst slack min -10.64    tns min -350.98
   data_bank[0].data_bank/atomic_lane[0].lane_old[12]/D           -69.62  (bank old-word select)
   resp_port.ring_entry[2].u_entry_gate.gate_leaf_9/ENA          -52.97  (response buffer gate enables)
   tracker.entry[8].data_q[41]/SI (hold)                           -10.64  (scan shift path)

Usage was 31% on M3 at most and 7.8% on M7. Detailed routing was not started.

Logic checks and the clock figures again
----------------------------------------

``signoff run --only size,equiv,rtl,structure,crossings`` on the global-route database (commit 2d14e5a)
found five leaf copies of clock gates whose clock pin the tree builder had left open, so 102 registers
behind them had no clock (equiv: "102 of 21966 registers' clocks and edges differ"; structure: 5 undriven
pins; crossings: 102 registers whose clock pin takes no clock). All five were connected before
``clock_tree_synthesis`` (1,388 sinks on the core tree). The clock check had not seen them, because it
only listed registers that a clock reaches. It now fails on any unclocked register, and the clock stage
joins such a pin to the clock net of its nearest sibling copy (commit b8f7729).

The check also estimated clock wires with the platform's 51 ohm/um, while the flow builds and routes the
tree on M5 to M7 (19 ohm/um). Measured again with clock wires as M5, as the clock stage itself assumes:

.. code-block:: text

   FAIL sinks: ... 102 sinks without a propagated clock
   PASS skew_core_clk_slow: 38.8 ps over 21800 sinks, 394.9 ps at tracker.entry[8].data_q[237] to 433.7 ps at tag_way[3] wclk
   PASS skew_core_clk_fast: 53.1 ps over 21800 sinks
   FAIL insertion_delay: core_clk 433.7 ps, ring_clk 117.0 ps at slow, limit 350 ps

So the skew of this tree is within its limit on that estimate, and the 136 ps above came from the wire
estimate. Insertion stays 84 ps over.

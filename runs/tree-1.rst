Tree 1: first clock tree and routing attempt on the trial-4 netlist
===================================================================

The placed trial-4 database (a5ae6ce) was taken on through the clock tree, global route and into detailed
route with the flow of commit d5327e8, to find what the stages after placement need. The setup repair after
the tree was left out (``SKIP_POST_CTS_REPAIR=1``) because the netlist still missed by 244 ps, and global route
ran without its incremental repair.

Stock tree
----------

The tree builder put the clock gates on a macro tree of their own (69 sinks), built a subtree below each gate
(up to 339 flops) and balanced the 4,782 free flops to them with a chain of eight BUFx12f at their root. The
port net got three BUFx6f repeaters on its way to the root. ``make check-clock`` on the result (placement
parasitics):

.. code-block:: text

   FAIL skew_core_clk_slow: 294.9 ps over 20,657 flops and 32 macro pins, 612.2 to 907.1 ps
   FAIL skew_core_clk_fast: 249.8 ps
   PASS skew_ring_clk: 3.7 ps at SS, 4.1 ps at FF
   FAIL insertion_slow: 907.1 ps against 350 ps
   PASS hold_buffer_share: 1.58% (3,834 macro input delay cells, 279.5 of 17,646 um2)
   PASS slvt_share: 0% of 118,100 cells
   PASS utilization: 56.6% of a 479.4 x 239.8 um core

With this skew, hold repair at FF found 19,175 violating endpoints (-171 ps, -441 ns) and added about two
buffers an iteration, so it was stopped. Setup repair after the tree started at -498 ps on the enables of the
tracker's clock gates, which the gate tree clocks about 370 ps before their flops.

Global route finished with no overflow in 41 minutes, 30 extra iterations after 1,249 overflowing gcells at
iteration 5, most of them in the centre column near the tag pipeline, and a few dozen on clock nets held to
M5 to M7. Total wire length was 2.15 m. Detailed route reached 60% of its first iteration with 26,591
violations after 56 minutes, using 29 GB, and was stopped: with this tree and the timing still open, its
result would not have been worth the three hours it was heading for.

Clock construction
------------------

The tree in ``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl`` comes from this run. Clock gates are copied down
to leaf cells of at most 24 registers within 50 um (ICGx5, or BUFx6f where the clock runs free), a BUFx24
trunk carries the clock to the middle of the leaf cells, the tree builder joins the leaf cells with buffers
100 um apart on its upper levels, each SRAM hangs on a buffer of its own at flop depth, and a balancing step
delays branches more than 40 ps ahead of the latest leaf. On the same trial-4 database:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Stock tree
     - Construction
   * - Flop latency at SS
     - 529 to 712 (BUFx24 list), 612 to 907 (first)
     - 476 to 516
   * - SRAM clock pins at SS
     - up to 185 after the flop mean
     - 485 to 502
   * - Insertion at SS
     - 907
     - 516
   * - Skew at SS / FF
     - 295 / 250
     - 41 / 54
   * - Worst clock pin slew at typical
     - not measured
     - 56.6 (limit 60)

The insertion delay is still 166 ps over its limit: about 135 ps go to the trunk, 165 ps to three levels of
the tree and 120 ps to the leaf level. SLVT clock buffers took about 13% off in a trial. Setup and hold repair
after this tree were not finished on this netlist.

route-7
=======

Route 7 is ``make signoff SIGNOFF_ARGS=--record`` in the project's folder on flow 47e5c67, on this
machine (15 cores, 47 GB) with 8 threads: the frozen netlist (RTL 0e59774) from the clock tree to
GDS, the timing ECO, the whole sign-off run on the ECO database and the project's own checks.
Synthesis, floorplan and placement were not run again: their results were copied from route 6
(flow 044ba3f), whose scripts and settings for those stages are the same as 47e5c67's, so the
tree started from route 6's placed database. Route 7 differs from route 6 in three changes to the
tree, each made at the cause that route 6's routed database showed:

* Leaf groups with a macro across them are split (pre_cts.tcl, c846003).
* The last level's nets of 8 cluster buffers or more are split in two (``CTS_SPLIT_LOADS = 8``,
  c846003).
* Clock nets outside the trunk lose a non-default rule that a delay buffer took over (post_cts.tcl,
  47e5c67); the first start of this run, on c846003, stopped in global route on such a net.

Causes found on route 6
-----------------------

A probe of route 6's databases compared, for every clock net, the wire delay to its latest load
and the worst load slew at SS on the tree's estimate (4_cts.odb, placement parasitics, clock wires
as M6), on global route's parasitics (5_1_grt.odb) and on the flow's extraction of the routed
database (6_final.odb and 6_final.spef). Over 1,242 gate-leaf nets, 294 leaf-buffer nets and 176
tree nets, routing added 1.2 to 1.4 ps of wire delay on average. Two nets stood out:

.. code-block:: text

   net                                              loads  wire delay / load slew (ps)
                                                           estimate   global route  routed
   data_bank[2].data_bank/u_read_gate.gate_leaf_2_clk   3    5.7/29.8   38.0/120.0   33.4/107.2
   clknet_4_10__leaf_core_clk_tree                      12   31.1/101.2  17.3/68.2   56.5/179.5

The first is a leaf of three read-gate registers, two in the channel west of data_bank[2]'s
macro_column[0] (x 269 um) and one in the channel east of it (x 307 um), with the 33 um macro
between them. The leaf's span, about 43 um of half perimeter, fitted the 50 um limit, but leaf nets route on M2 to M5
under the macro's obstructions, so the routed net took 22 um of M2, 49 of M3, 22 of M4 and 14 of
M5 round the macro, against the straight 37 um of the estimate. One of its far registers,
rsp_data[15], was route 6's latest sink and carried its 99.1 ps of clock slew at TT. Across the
tree's database, 31 of 1,536 leaf groups had a macro across them by their cells' outlines (a macro
spanning the group in x or y and overlapping it in the other), most of them across the 8.4 um tag
macros. pre_cts.tcl now splits such a group, judged by the cells' centres, as it splits one over
the count, span or load limit; on route 7's tree 8 groups still touch a tag macro's corner by their
cells' outlines.

The second is a last-level net of 12 cluster buffers over 80 by 65 um with 237 um of wire, 217 of
it on M6 and M7 at the wide rule, whose routed slew reached 180 ps at its far loads. The split of
044ba3f (``CTS_SPLIT_LOADS``) cuts such nets in two; it had been judged on route 6's placement up
to global route (runs/route-6.rst) and is now on.

Stages
------

Times are wall clock on this machine, from each stage's log. Nothing else heavy ran beside the run
apart from short probes (2 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Clock tree
     - 8.0 min
     - 2.8 GB
     - 1,205 gate copies (route 6: 1,169) and 303 leaf buffers (294), 11 last-level nets split,
       648 delay buffers (730), 46 nets on the wide rule, the rule taken off 4 delay buffers'
       nets. Estimate: insertion 381.7 ps, skew 37.7 ps at SS and 39.2 ps at FF, hold buffers
       4.74% (5,871 repair buffers and 5,408 macro input delay cells), SLVT 1.6%, utilization
       56.5% (``make check-clock`` on 4_cts.odb)
   * - Global route and its repair
     - 17.4 min (pin access 5.2, router 5.6)
     - 5.0 GB
     - no overflow after one series of 10 extra passes, no wide rule dropped (route 6: 66.6 min
       in the router, three series, two rules dropped). Repair found 152 slew and 1 capacitance
       violations and inserted 245 buffers in 134 nets; setup from -96.8 to -7.9 ps (7
       endpoints, the worst resp_port.u_head_gate.gate_leaf_10/ENA), hold met after 154 buffers
   * - Detailed route
     - 84.8 min
     - 36.3 GB
     - 0 violations after 7 passes (38,982, 5,139, 3,403, 52, 9, 9, 0)
   * - Fill and final report
     - 8 min
     - 5.5 GB
     - streamed; routed setup -39.1 ps (TNS -2.155 ns), hold -14.3 ps (the ECO's first reading)
   * - ECO (eco_vt.tcl, 8 threads)
     - 11.5 min
     -
     - 1,626 cells swapped
   * - ECO final report and GDS
     - 7.4 min
     - 5.4 GB
     - streamed
   * - Sign-off command (8 jobs)
     - 35 min
     -
     - SIGNOFF FAIL (below); the longest check drc (2,031 s)
   * - Own checks
     - 4 min
     -
     - clock check fails (insertion only), its bad copy fails as it must, scan shift and reset
       checks pass

The whole ``make signoff`` took 2 h 56 min 17 s of wall clock from the tree on, with a peak of
36.3 GB (the detailed route). The first start, on c846003, built the same tree in 7.9 min and
stopped 5.9 min into global route, right after pin access:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (471, 252) usage=65444 limit=3300

A usage of 65,444 is a negative count in 16 bits. The gcell at (471, 252), at 0.57 um a gcell,
lies at about (269, 144) um, where clock_delay_net_234162 joins a balancing delay buffer to the
level-3 buffer clkbuf_3_6_0 that it delays: a net of no length that had taken over the tree
builder's rule (CTS_NDR_0) from the net that it was cut from. Route 7's first balancing round
made four such nets, in front of two level-2 and two level-3 buffers. Route 6's tree had one
(clock_delay_net_034155, in front of clkbuf_3_4_0), and its global route ran, though its router
took 66.6 min and dropped two wide rules; the split trial of 044ba3f had none. 47e5c67 takes the
rule off every clock net that is not a trunk or upper-level net, and the tree is otherwise the same
(``make check-clock`` gives the same figures). Whether the rule on such a net also slowed route 6's
global route was not tried apart.

Clock tree
----------

The latest sink's clock path on the tree's estimate (SS, late arrival, placement parasitics,
clock wires as M6), from a probe of 4_cts.odb:

.. code-block:: text

   Fanout   Cap  Slew  Delay   Time
        1   3.1  28.5   12.1   12.1 ^ core_clk (in)
        1  20.1  19.0   28.3   40.4 ^ core_clk_trunk_0/Y (BUFx24_ASAP7_75t_SL)
        1  20.6  20.4   43.9   84.3 ^ core_clk_trunk_1/Y (BUFx24_ASAP7_75t_SL)
        4  40.4  33.6   48.2  132.5 ^ clkbuf_0_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
        2  21.1  21.8   48.5  181.0 ^ clkbuf_2_2_0_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
        3  29.9  24.1   42.7  223.7 ^ clkbuf_3_5_0_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
        3  29.3  28.2   43.7  267.4 ^ clkbuf_4_11__f_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
        7  44.5  34.2   41.2  308.6 ^ wire34159/Y (BUFx24_ASAP7_75t_SL)
       13  35.1  33.5   56.6  365.1 ^ clkbuf_leaf_98_core_clk_tree/Y (BUFx24_ASAP7_75t_SL)
       11  13.5  35.8   39.2  404.3 ^ data_bank[3].data_bank/u_read_gate.gate_leaf_4/GCLK (ICGx5_ASAP7_75t_SL)
                   37.6    4.5  408.8 ^ data_bank[3].data_bank/rsp_data[154]/CLK

The insertion figure of the clock check is the mean of the late and early arrival (381.7 ps
here), which takes the derate out. The path has nine stages, one more than route 6's: the tree
builder's own repair put a BUFx24 repeater (wire34159) on the long level-4 net of clkbuf_4_11,
and the repeater's net, net34158, drives 7 cluster buffers. Neither the split (which looks for the
builder's last-level names) nor the wide rule (which looks for the builder's tree buffers) reaches
such a net. The same holds for wire34160 on clkbuf_4_15's net, whose net34159 drives 9 cluster
buffers, among them the one of resp_port's head gates.

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock`` on the routed database with the flow's extraction (before the ECO, which
changes no clock cell), against the tree's estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - estimate
     - routed
     - route 6 routed
   * - Insertion at SS
     - 381.7 ps
     - 392.8 ps (data_bank[3] rsp_data[154])
     - 398.2 ps
   * - Earliest sink at SS
     - 343.9 ps
     - 326.7 ps (req_port.pins[276])
     - 311.7 ps
   * - Skew at SS and FF
     - 37.7 and 39.2 ps
     - 66.1 and 64.9 ps
     - 86.6 and 80.4 ps
   * - Hold buffers
     - 4.74%
     - 4.79% (6,025 repair buffers and 5,407 macro input delay cells)
     - 4.88%

The same probe of every clock net as on route 6 (estimate against routed):

.. code-block:: text

   net                                              loads  wire delay / load slew (ps)
                                                           estimate    routed
   net34158 (driven by the repeater wire34159)          7   24.9/81.0   47.9/146.1
   net34159 (driven by the repeater wire34160)          9   34.5/108.6  37.3/117.9
   req_port.skid_entry[0].u_entry_gate.gate_leaf_13    23    2.7/46.7   12.0/58.6

No leaf net now routes round a macro, and no last-level net of the builder is among the worst; the
two repeater nets are. Routing took the earliest leaf cells about 19 ps earlier than the estimate
(clock_leaf_net_261: 369.1 ps estimated, 350.5 ps routed), on branches with more of the wide
rule, whose lower resistance the estimate does not see. Skew rose from 37.7 to 66.1 ps by both
ends, and stays under the 80 ps limit.

Timing and the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - routed
     - after the setup rounds
     - ECO database
   * - Setup WNS at SS
     - -39.1 ps
     - -10.4 ps
     - -10.4 ps (sign-off: -10.9 ps, 2 endpoints)
   * - Setup TNS
     - -2.155 ns
     - -20.4 ps
     - -20.4 ps
   * - Hold WNS at FF
     - -14.3 ps
     - -14.3 ps
     - -5.8 ps (sign-off: -5.8 ps, 26 endpoints)
   * - Pins over the slew limit at SS
     - 10
     - 
     - 0 (sign-off: worst 317.2 ps against 320)

The setup rounds made 481 cells faster in the first round and 6 in the next, and left 2 endpoints
under the 5 ps margin with no cell left to swap. The slew round made 3 drivers faster. The hold
rounds slowed 1,104 cells in the first round and 33 in the later ones, gave 4 back for setup, and
stopped with 117 endpoints under the 5 ps margin and no cell left to slow.

Sign-off
--------

Verdict of the run on the ECO database, with the pending rows of 1abdfba (those of route 6):

.. code-block:: text

   SIGNOFF FAIL l2_slice (not signed off): 25 passed; failed: clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off exit 1, clock check 2 and 0, scan shift 0, reset check 0

``clocks`` and ``electrical`` failed only on route 6's rows for clock slew and slew, under which
nothing fails any more; ``record`` wrote runs/signoff.csv (16 figures).

.. list-table::
   :header-rows: 1

   * - Check
     - Route 7
     - Route 6
   * - setup, func
     - -10.9 ps at SS on 2 endpoints (xbar_inv_ready to inv_port.u_output_gate's enables, 21.5 ps
       in all); +39.7 ps at TT, +64.5 ps at FF
     - -4.4 ps at SS on 2 endpoints
   * - hold, both modes
     - -5.8 ps at FF on 26 endpoints (45.8 ps in all); +7.1 ps at TT, +15.4 ps at SS
     - -31.8 ps at FF (197 endpoints), -11.1 ps at TT (12)
   * - clock slew at TT
     - 53.4 ps (data_bank[2] command_data[30]), met
     - 99.1 ps on 2 pins
   * - port skew at core_clk's port registers
     - 18.8 ps against 47.2 ps, met
     - met
   * - slew and capacitance
     - met in both modes at every corner (worst 317.2 ps at SS, data_bank[0] _10997_/A)
     - 4 pins at SS over 320 ps
   * - static IR drop
     - VDD 2.37%, VSS 2.48%, met; 131.5 mW on the workload
     - VDD 2.37%, VSS 2.50%
   * - drc, lvs, routing, grid, macros, placement
     - pass (drc on 245 sampled windows)
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, sdc, constrained,
       exceptions, corners, parasitics, power, goals, size, lock
     - pass
     - pass

The worst setup path is the input port of route 6: xbar_inv_ready arrives at its budget (615 ps
after the 372.0 ps clock of the register that the budget refers to), and the last wire, from the
BUFx10 slew buffer load_slew34000 to the two gates' ENA pins (26.6 fF), takes 77.7 ps at 235 ps of
slew, against a gate clocked at 293.5 ps (through a balancing delay buffer) and an enable setup of
68 ps. The worst hold path ends at data_bank[3] macro_column[0]'s ce_in, already behind its macro
input delay cell; the next four are register paths inside data_bank[0] and data_bank[1].

``make check-clock`` on the ECO database fails on insertion only (392.8 ps) and passes skew (66.1
ps at SS, 64.9 ps at FF), hold buffers (4.79%), SLVT (1.7% of 114,877 cells, 1,938 SLVT) and
utilization (56.5%); its bad copy fails as it must. The scan shift passes through all 17 chains of
the final netlist (22,105 scan flops) without a mismatch, and the four-state reset check passes,
its bad copy failing.

.. figure:: route-7-floorplan.png

   The route-7 ECO database with routing left out (``make floorplan-image``).

A second run of the sign-off command on the same ECO database, in the project's folder with the
signoff/pending rewritten for route 7 (10 jobs, 32 min), gave:

.. code-block:: text

   SIGNOFF OPEN l2_slice (not signed off): 28 passed; open: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults

so the only open group is slack (setup at SS in func, hold at FF in both modes), each under its
row. The lock comparison and the record check (runs/signoff.csv from this run's ``--record``, 18
of 18 figures) pass in it as well.

Next steps
----------

* The builder's repeaters (wire34159 and wire34160) and their nets: give such nets the wide rule
  and the split that the builder's own last-level nets get, or keep the builder from placing them.
  A first try on this run's placement matched the nets to split by their loads (all cluster
  buffers) and gave the repeaters' nets the wide rule: it split 10 nets (11 on route 7), its
  latest leaf cell stayed at 408.4 ps on the estimate, and it was stopped in the tree's repair;
  which nets it split was not read out.
  The estimate does not see the wide rule, so such a change shows only once routed.
* Hold at FF (26 endpoints, 5.8 ps) and the two enable paths (10.9 ps) need an ECO that places,
  legalizes and routes new cells on the routed database, which the threshold-voltage ECO cannot do.
  A first such stage, ``make eco-route`` (flow/scripts/eco_route.tcl), ran once on this run's ECO
  database (8 threads): it found 117 hold endpoints under the 5 ps margin on the flow's
  extraction, all with 60 ps of setup to spare, put an HB1xp67 delay cell in front of each,
  legalized the new cells with every other cell locked (the placement check passed), routed the
  changed nets globally, and stopped 9 minutes into the detailed route's first pass (19.6 min in
  all, 38.9 GB peak) with ``[ERROR DRT-1231] Pin data_bank\[2\].data_bank/result_sector\[75\]$_DFFE_PP_/SE
  does not have access point``, a pin on a net that the stage had not touched. Destroying such nets'
  wires and routing them again is the next change to it. It has not produced a database, and
  ``make signoff`` does not run it.

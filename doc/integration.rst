==========================
l2_slice integration notes
==========================

The slice is a hard block of 483.408 x 243.810 um, placed 16 times on the chip.
It is flat inside, with 24 SRAM macros in four bank columns and a centre column
of tag macros, and its signals use M1 to M7. Crossbar pins are on the north
edge, memory-channel pins on the south edge, and the clocks, resets, ring and
scan pins on the west edge. The slice carries its own power grid up to M9 and
expects the chip's bumps to feed its M9 straps directly.

What the slice does at its ports is specified in the interface specification
(``doc/interface.rst``), and its floorplan and clocking in the plan
(``doc/plan.rst``). This note gives what chip integration needs on top of
those to place and connect it.

The views below were built by ``make views`` from the last database of
route-14, ``make signoff`` on a clean checkout of 60facc8 with every stage in
one run, on which the sign-off command gives SIGNOFF PASS
(``runs/route-14.rst``). Every measured figure below is route-14's unless it
names another run.

.. figure:: ../runs/route-14-floorplan.png

   Floorplan of route-14, routing left out. Macros are light green, with every
   second tag macro tinted darker to show the edges of the two stacks of four.
   Cells are coloured by unit: request, response and invalidation ports
   yellow, data banks cyan, tag pipeline, tracker and pipeline control
   magenta, memory port red, and the ring node, register block and reset
   synchronizers orange. Repair and clock buffers are grey. Made with
   ``make floorplan-image DB=... IMAGE_PNG=runs/route-14-floorplan.png``.

Views
=====

``make views`` builds every view into ``build/views`` from the folder given as
``VIEWS_RESULTS``, by default the last ECO's results
(``build/flow/results/asap7/l2_slice/eco``). The folder must hold
``6_final.odb``, ``.gds``, ``.v``, ``.spef`` and ``.sdc``, and the target
stops with the name of the first file that is missing. It does not run the
flow. On route-14's last database it took 4.1 minutes in three OpenROAD
sessions, one after the other, each under 4 GB. The clock check's own verdict
does not stop the target, so that views of a database that misses a clock
target can still be built, but the target fails when the check does not run to
its end or writes no report. On route-14 the check passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``l2_slice.gds``
     - Layout as the flow streamed it. The 24 memories are black boxes:
       ``fakeram7_256x256`` and ``fakeregfile_128x64`` have LEF abstracts
       only, so their cells in the GDS are empty and the chip must merge the
       memory layouts.
   * - ``l2_slice.lef``
     - Abstract: outline, every signal pin on its edge and layer, the VDD and
       VSS straps on M9 as supply pins, and obstructions over the whole
       outline on M1 to M8.
   * - ``l2_slice_SS.lib``, ``l2_slice_FF.lib``
     - Timing models of the routed block in the functional mode, one at SS and
       one at FF, each written in a session that read only that corner's
       libraries.
   * - ``l2_slice.v``
     - Flat final netlist, without supply pins and without fill, tap and
       decap cells.
   * - ``l2_slice_SS.spef``, ``l2_slice_TT.spef``, ``l2_slice_FF.spef``
     - Parasitics of the final layout (OpenRCX). The kit has one extraction
       rule set, and sign-off times all three corners on one extraction, so
       the three files are links to one copy.
   * - ``l2_slice_func.sdc``, ``l2_slice_shift.sdc``
     - The project's constraints of the two modes.
   * - ``l2_slice_func_expanded.sdc``
     - The functional constraints as the flow wrote them out, with every port
       delay tied to a register clock pin that was at the mean arrival when
       the clock tree was built.
   * - ``clock_report.txt``, ``clock_check.txt``
     - Clock report of the final database and the verdicts of the clock
       check (``flow/scripts/check_clock.tcl``).

The mode SDC files source the sign-off command's helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` ties the port budgets to
the mean clock arrival at the registers. A chip flow without that helper can
read ``l2_slice_func_expanded.sdc`` instead.

The Liberty models are written from the functional SDC with the driving cell
taken off the clock ports, because the model generator adds the clock port's
driver to every arc. The generator also sets aside port delays, output loads
and OCV derates, so the arcs are nominal for their corner and the chip's own
derates apply on top. Each model carries the slice's clock-tree latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its clock pins.
No model is written for the shift mode, which the chip can time from the
netlist, the SPEF and ``l2_slice_shift.sdc``.

Outline and pins
================

The die is 483.408 x 243.810 um and the core inside it 479.1 x 239.5 um, 2.16
um in from each edge. Pin positions are measured from the lower left corner
of the die, read from the abstract (``l2_slice.lef``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 38

   * - Pins
     - Edge
     - Layer
     - Count
     - Position
   * - ``xbar_*``
     - north
     - M5 and M7
     - 659
     - x = 210.1 to 273.2 um, 0.192 um apart on each layer
   * - ``mem_*``
     - south
     - M5 and M7
     - 600
     - x = 212.9 to 270.4 um, 0.192 um apart on each layer
   * - ``core_clk``
     - west
     - M6
     - 1
     - y = 116.62 um
   * - ``ring_clk``
     - west
     - M6
     - 1
     - y = 120.59 um
   * - ``scan_out[16:0]``, ``scan_in[16:0]``, ``scan_en``, ``core_rst_n``
     - west
     - M4
     - 36
     - y = 77.6 to 112.6 um
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - M4
     - 19
     - y = 122.6 to 140.6 um
   * - ``VDD``, ``VSS``
     - whole core
     - M9
     - 44 and 45 straps
     - 1.6 um wide, 10.8 um pitch for each net, y = 2.151 to 241.659 um

The crossbar and memory pins are centred over the centre column, so the
crossbar's wires should arrive from the north and the memory controller's
from the south within those spans. The east edge has no pins.

Clocks
======

Both clocks enter on the west edge on M6, level with the channel at mid-height
through which the ``core_clk`` trunk runs east. ``core_clk`` drives one tree
that reaches 22,009 flops and the 32 macro clock pins, and ``ring_clk`` drives
a small tree for 96 flops in the west strip. The two are asynchronous.

The port budgets below count from the mean clock arrival at the slice's
registers. The chip's clock tree should therefore reach the slice's clock pins
earlier than the crossbar's and the memory controller's registers by the mean
latency in the table, taken at SS, where setup is closed. The FF row is the
one to use for hold at the fast corner. The latest sink is the insertion
delay, which the specification limits to 350 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Mean of the flops (ps)
     - Earliest sink (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 315.9
     - 295.0
     - 338.5 (a tracker flop)
     - 43.5
   * - ``core_clk``
     - FF
     - 230.4
     - 215.3
     - 249.6
     - 34.3
   * - ``ring_clk``
     - SS
     - 101.1
     - 100.2
     - 102.5
     - 2.4
   * - ``ring_clk``
     - FF
     - 65.5
     - 64.5
     - 66.9
     - 2.4

These figures are from the clock report, with extracted parasitics,
taken as the midpoint of the early and late arrival so that the 5% OCV derate
drops out. The latency of every macro clock pin and its offset from the mean
of the flops are listed in ``clock_report.txt``. The clock report includes the
delay of the ``BUFx2_ASAP7_75t_R`` that the SDC puts on each clock pin, while
the Liberty models start from an ideal edge at the pin. Their clock-tree paths
for a rising ``core_clk`` are therefore shorter by that buffer's delay.

Port budgets
============

All ports are timed against the mean clock arrival described above, with
28 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets.
Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to drive 10 fF. The budget is the part of the cycle that the chip side
may use, as the SDC's maximum input or output delay. The minimum delay is 0
throughout, so an input must not change before the clock edge as it arrives
at the slice's registers on average, and an output may change right after it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``xbar_*``, inputs and outputs
     - ``core_clk``
     - 615 ps of 943
     - 615 ps of 10 ns
   * - ``mem_*``, inputs and outputs
     - ``core_clk``
     - 420 ps of 943
     - 420 ps of 10 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 94 ps of 943
     - 5 ns of 10 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 500 ps of 5 ns
     - 5 ns of 10 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2 ns of 5 ns
     - 2 ns of 10 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - asynchronous, at most 943 ps inside the slice to the synchronizer
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The crossbar ports leave 328 ps inside the block, 300 ps after uncertainty.
A chip clock that reaches the slice later than the crossbar's registers takes
the difference from the slice's input paths, and one that comes earlier takes
it from its output paths, so the chip's skew between the two must come out of
its own 615 ps. The two ready inputs ``xbar_rsp_ready`` and
``xbar_inv_ready`` act on their output registers in the same cycle, which makes
them the tightest inputs of the slice.

Resets
======

Each reset pin is asynchronous at the pin and passes a two-flop synchronizer
of its own domain, so the chip may drive it from any clock. The reset of one
domain leaves the other domain working, and the two may be asserted and
released in either order.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - Pin
     - Clock
     - Assertion
     - After release
   * - ``core_rst_n``
     - ``core_clk``
     - low for at least 4 ``core_clk`` cycles, with the clock running
     - The tags are cleared in 128 cycles, and ``xbar_req_ready`` rises at
       most 140 cycles after the pin rises.
   * - ``ring_rst_n``
     - ``ring_clk``
     - low for at least 4 ``ring_clk`` cycles, with the clock running
     - The node takes the first valid flit as the header of a new packet. The
       master sends no flit before the fourth ``ring_clk`` edge after the pin
       rises.

For the core domain the order is fixed by the integration requirements of the
interface specification (``doc/interface.rst``, Integration requirements): the
crossbar ports and the memory controller are reset with ``core_rst_n``, and
every L1 is invalidated before it sends its first request. For the ring
domain, ``ring_rst_n`` resets the whole ring, master included. A ring access
to a slice whose core is in reset is held and carried out after the tag clear.

Scan
====

The slice has 17 scan chains, stitched by location after global placement.
Chains 0 to 15 hold the ``core_clk`` flops and chain 16 the ``ring_clk`` flops, so no
chain crosses a clock domain. In the shift mode ``scan_en`` is held at 1 and
both clocks run at 100 MHz (10 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 2, 4, 6, 9, 11, 13
     - ``core_clk``
     - 1,375
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15
     - ``core_clk``
     - 1,376
   * - 16
     - ``ring_clk``
     - 96

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and all 22,105 scan
flops are on a chain. A full load of the longest chain takes 1,376 shifts,
13.8 us at 100 MHz. ``make scan-sim`` shifts a pattern through all 17 chains
of the final netlist without a mismatch.

Power
=====

M8 and M9 are reserved for power over the whole slice, and the chip must route
no signal on them there. The slice's grid is complete up to M9, and its M9
straps are the VDD and VSS pins of the abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over the cells, and 2.7 over the macros to their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - ties M5 to M7
   * - M7
     - vertical
     - 0.544
     - 21.6
     - ties M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The drop figures assume the chip's bump array above the slice. Each rail has
9 by 4 bumps over the core, 53.2 um apart east to west and 59.9 um apart
north to south, and the VSS bumps sit half a pitch (26.6 um) east of the VDD
bumps. Each bump is a 16 um pad that feeds every M9 strap of its net under it
at points 2 um apart along the pad, which gives 576 feed points on VDD and 432
on VSS. These points are the ``[power]`` sources of ``signoff/l2_slice.toml``,
written by ``make power-sources`` from the floorplan's grid. A chip grid that
feeds the slice more sparsely than this will see a larger drop inside it.

The specification allows 3% static drop on each rail, 21 mV at 0.7 V, and the
slice takes all of it from its feed points down. The drop in the chip's grid,
bumps and package up to those points is on top of it and must be budgeted at
the chip level. Sign-off measures 131.4 mW on the workload, VDD 2.37% (16.6
mV), worst over a tag macro, whose Liberty power is pessimistic, and VSS
2.58% (18.1 mV), worst at a macro clock buffer in the centre column.

Address and other requirements
==============================

The slice-select bits and the rest of what the slice relies on from the chip
are given once, in the interface specification: address bits [10:7] select
the slice (Address map), and the nine integration requirements cover request
routing, response and invalidation order, progress of the crossbar and the
memory controller, resets and ``scan_en`` (Integration requirements).

Estimates
=========

The tag and data macros have typical timing views only, which the slice uses
at both corners with a 10% derate. The figures that rest on those views are
estimates:

* the latencies and offsets of the 32 macro clock pins, and the latest sink
  and skew of ``core_clk``, because the views give the macros no clock-tree
  latency of their own
* every sign-off slack on a path that starts or ends at a macro
* the hold-buffer share, 4.65% of the cell area (4,900 repair
  buffers, 5,406 macro input delay cells and 924 ECO delay cells), because
  the 5,406 delay cells at the macro inputs are sized for the views' 50 ps
  hold time
* the power and the drop, whose macro part (95.4 of the 131.4 mW)
  comes from the typical Liberty

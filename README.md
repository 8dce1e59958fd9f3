# Helsingor-L2 slice

`l2_slice` is one 128 KB slice of the graphics processor's L2 cache, flat in ASAP7 at 1.06 GHz (943 ps). It is
8-way set associative with 128 sets of 128-byte lines in four 32-byte sectors, takes one 32-byte request per cycle
from the crossbar, answers a read hit in 7 cycles, and talks to its memory controller over a credit-based channel.
The data sits in 16 fakeram7_256x256 macros in four banks and the tags in 8 fakeregfile_128x64 macros, one per
way. The block is not signed off: a first pass has been routed and streamed and has had a whole sign-off run,
whose misses are listed in signoff/pending.

![Placed l2_slice, run trial-10](runs/trial-10.png)

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | placed WNS -26.4 ps, TNS -0.04 ns, 2 endpoints (ideal clocks; aim -47 ps) at the frozen RTL; routed first pass -123.6 ps in func, met in shift (sign-off, no repair after global route) | trial-10 (0e59774), route-1 |
| hold, both modes and at FF | slack >= 0 | -16.4 ps at FF, -5.9 at TT, -4.0 at SS in both modes, 349 endpoints at FF, no repair after routing (sign-off); met at FF after the tree on placement parasitics (+5 ps margin) | route-1, tree-2 |
| clock skew over flops and macro clock pins | 80 ps | 52.1 ps at SS, 65.8 ps at FF on the routed database (extracted) | route-1 |
| insertion delay | 350 ps | 414.2 ps at SS on the routed database, not met | route-1 |
| hold buffers | under 10% of cell area | 4.58% (7,575 repair buffers and 3,461 macro input delay cells) | tree-2 |
| SLVT cells | at most 25% | 0% (LVT and RVT only) | trial-5 |
| static IR drop per rail | 3% | not measured: the workload fails on the route-1 netlist (open leaf clock gates), so sign-off has no activity | route-1 |
| read hit latency | at most 7 cycles | 7 (`FIGURE hit_latency_cycles`) | bench workload, e4d2d5c |
| hit throughput | 32 B per cycle | 32 (`FIGURE hit_bytes_per_cycle`) | bench workload, e4d2d5c |
| utilization at freeze | 54% | 54.0% of a 479.1 x 239.5 um core (die 483.5 x 243.8 um) at the frozen RTL; 56.4% after the tree on trial 5 | trial-10, tree-2 |
| standard cells | about 50,000 | 95,768 at ATOMIC_LANES = 4 (106,161 at 8) | trial-10, trial-2 |
| macro area | at least 46,935 um2 | 46,935 um2 | trial-3 |
| bench, coverage and mutants | all runs pass, 90% lines and branches, 85% and 70% caught | 11 runs pass, 100% lines and branches, 30 of 30 and 20 of 20 caught | signoff --only lock,design,bench,coverage,mutants, 0e59774 |
| constraints before routing | signoff --early | lock, placement, exceptions, constrained, sdc pass | trial-2 database, 7b00410 |

## Test command

    make ci

This is what `.ci/run` calls. It runs the four-state reset check (`make reset-xcheck`, and `reset-xcheck-bad`,
which must fail) and `signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants` beside the
flow through placement (`make place`), then `flow/scripts/check_placed.tcl` on the placed database and on a
damaged copy that it must reject (`make check-placed-bad`), and `signoff run --early` on the placed database.
A run of `.ci/run` on a clean clone of eba46c7 with an empty HOME passed in 52 minutes on 15 cores.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` (databases under
`build/flow/`); `make check-clock DB=...` and `check-clock-bad` (skew over flops and macro clock pins, insertion,
hold-buffer and SLVT shares, utilization, and the hand-off clock report); `make scan-sim SCAN_DB=...` (a shift
through all 17 chains of a netlist); `make signoff` (the flow to GDS, the whole sign-off run and the own checks);
`make eco` (the timing ECO stage on the routed database, written but not yet run); `make views` (GDS, LEF, Liberty of each corner, netlist, SPEF and SDC); `make power-sources` (the M9 feed points
in signoff/l2_slice.toml); `make model` (the Murphi protocol models, outside CI); `make place-timing` and
`make place-image` for a run record.

## Tools

| tool | use |
|---|---|
| `signoff` (this machine's sign-off command) | the project's sign-off: bench, mutants, coverage, timing, layout, decks |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement, clock tree, routing |
| Verilator 5 | the testbench (through `signoff`) |
| Icarus Verilog (Debian package iverilog) | the four-state reset check and the scan-shift simulation |
| rumur (Debian package) and a C compiler | `make model` |
| xvfb-run | the layout picture |

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds the tag macro's behavioural model |
| tb/ | the self-checking testbench and the reference model (tb/l2_ref_model.sv) |
| tests/ | the four-state reset check, the scan-shift simulation and their cell models |
| model/ | Murphi models of the messages and of the A1 to T3 pipeline |
| constraints/ | SDC of the func and shift modes |
| flow/ | ORFS configuration and the floorplan, grid, scan and check scripts |
| signoff/ | the sign-off configuration, the locked limits and the open items (pending) |
| doc/ | plan.rst (specification, floorplan and clocking), interface.rst (ports and registers), design_review.rst |
| runs/ | the table of runs and a record of each run that decided something |

## Closed and open

Closed: the specification (doc/), the protocol models (`make model`, four runs under five minutes, three
counterexamples fixed and each turned into a bench test), the full RTL with every unit and macro at size, the
reference model and the self-checking testbench with coverage (100% of lines and branches) and mutants in CI, the
four-state reset check in CI, the scan-shift simulation (17 chains, on the trial-4 placed netlist), the
constraints of both modes, and the flow through placement on the planned floorplan with scan replacement and 17
stitched chains, all of whose floorplan and scan checks pass. The placed netlist at 943 ps is within the aim of
-47 ps at SS: -26.4 ps with two failing endpoints, the writeback reservation loop (trial-10, 0e59774). Trials 5
to 9 landed between -73 and -123 ps, and placement moves one path by 40 to 60 ps between runs
(runs/trial-8.rst), so the margin is thin.

Open:

- The clock tree misses its insertion limit: 433.7 ps at SS against 350 (tree-2, clock wires estimated as M5);
  its skew, 38.8 ps at SS and 53.1 ps at FF, is within the 80 ps limit on that estimate. The tree builder left
  five leaf clock-gate copies open on tree-2 (102 registers unclocked); the clock stage now reconnects such
  pins and the clock check fails on them, but the tree-2 database still has them.
- A first pass is routed and streamed (route-1: the trial-5 netlist with tree 2, detailed route cut after two
  iterations at 8,240 violations) and has had a whole sign-off run in both modes, which is not signed off.
  Its misses stand in signoff/pending: 102 registers left unclocked by five open leaf clock gates (equiv,
  crossings, gate-level runs, and so no power or drop figure), 861 delay cells without supplies, 357 shorts,
  slew on the scan enables of the gate copies, setup -123.6 ps at SS and hold -16.4 ps at FF without any
  repair after global route. The gate-level run from all ones also found that ring_out_valid stays high into
  the third cycle of a ring reset (RTL). The clock stage now reconnects open leaf gates and ties the delay
  cells to the supplies; `make eco` is written but has not run. Static IR drop has not been measured.
- The cell count is about twice the plan's estimate of 50,000, so `ATOMIC_LANES` is at its floor of 4.
- The tag and data macros have only typical timing views, so every macro figure is an estimate (10% derate).
- CI takes about 52 minutes, over the 20 minutes aimed at, most of it in synthesis and global placement.

RTL freeze is declared at commit 0e59774. From there on every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The frozen netlist (95,768 standard cells and 24
macros, 15,051 um2 of cells and 46,935 um2 of macros) fixes a core of 479.1 x 239.5 um and a die of
483.5 x 243.8 um at 54% and 2:1 (trial-10).

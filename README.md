# Helsingor-L2 slice

`l2_slice` is one 128 KB slice of the graphics processor's L2 cache, flat in ASAP7 at 1.06 GHz (943 ps). It is
8-way set associative with 128 sets of 128-byte lines in four 32-byte sectors, takes one 32-byte request per cycle
from the crossbar, answers a read hit in 7 cycles, and talks to its memory controller over a credit-based channel.
The data sits in 16 fakeram7_256x256 macros in four banks and the tags in 8 fakeregfile_128x64 macros, one per
way.

**The block is not signed off.** The latest run, route-7 (runs/route-7.rst), is `make signoff` in the project's
folder on flow 47e5c67, from the clock tree on, with route-6's synthesis and placement copied in (those stages'
scripts and settings are the same): 2 h 56 min on this machine, 36.3 GB peak. The frozen netlist routes clean and
passes DRC, LVS, the bench at gate level, equivalence, the static drop limit, clock slew, slew, port skew and
the own checks of skew, hold buffers, SLVT, scan shift and reset. It misses setup by 10.9 ps on 2 endpoints (an
input port into a clock-gate enable), hold at FF by 5.8 ps on 26 endpoints, and the clock tree's insertion delay
(392.8 ps against 350 ps). With the pending rows of the commit that records route-7, the sign-off command on its
ECO database gives SIGNOFF OPEN (runs/route-7.rst). Every miss stands in signoff/pending with its figure and
cause. Insertion delay has missed on five routed runs with four different tree structures.

Release 1.0 is the commit tagged `v1.0` and its run, route-6 (runs/route-6.rst): `make signoff` on a clean clone
of 044ba3f, with insertion 398.2 ps, skew 86.6 ps, clock slew at TT, hold -31.8 ps, setup -4.4 ps and slew on 4
pins open. Route-7's flow changes only the clock tree's scripts and one setting against it.

![Floorplan of route-7: the 24 macros, the channels and the cells by unit](runs/route-7-floorplan.png)

## Targets and results

Figures are those of route-7 (flow of commit 47e5c67, RTL 0e59774), from the sign-off command unless a
project target says otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | func: -10.9 ps at SS on 2 endpoints (xbar_inv_ready to a clock-gate enable; ECO database, -39.1 ps routed before the ECO), +39.7 ps at TT, +64.5 ps at FF; shift met | route-7, sign-off |
| hold, both modes | slack >= 0 | -5.8 ps at FF (26 endpoints), +7.1 ps at TT, +15.4 ps at SS. Best earlier: +0.2 ps (route-3, flow's report) | route-7, sign-off |
| clock skew over flops and macro clock pins | 80 ps | 66.1 ps at SS, 64.9 ps at FF, met (37.7 and 39.2 ps on the tree's estimate) | route-7, `make check-clock` |
| insertion delay | 350 ps | 392.8 ps at SS, not met (381.7 ps on the tree's estimate); 368.8 ps on route-2, 359.8 ps on route-3, 409.8 ps on route-4, 398.2 ps on route-6 | route-7, `make check-clock` |
| port skew at the port registers (sign-off) | 47.2 ps | 18.8 ps, met | route-7, sign-off |
| clock slew | 60 ps at TT | 53.4 ps, met | route-7, sign-off |
| slew | 320 ps | met at every corner (worst 317.2 ps at SS) | route-7, sign-off |
| hold buffers | under 10% of cell area | 4.79% (6,025 repair buffers and 5,407 macro input delay cells) | route-7, `make check-clock` |
| SLVT cells | at most 25% | 1.7% (1,938 of 114,877 cells) | route-7, `make check-clock` |
| static IR drop per rail | 3% | VDD 2.37%, VSS 2.48%, at 131.5 mW on the workload | route-7, sign-off |
| read hit latency | at most 7 cycles | 7 (`FIGURE hit_latency_cycles`) | route-7, sign-off bench |
| hit throughput | 32 B per cycle | 32 (`FIGURE hit_bytes_per_cycle`) | route-7, sign-off bench |
| utilization at freeze | 54% | 54.0% of a 479.1 x 239.5 um core (die 483.5 x 243.8 um) at the frozen RTL; 56.5% routed | trial-10, route-7 |
| outline (locked goals) | die 117,500 to 118,000 um2, aspect 1.95 to 2.05 | 117,873 um2, 1.983 | route-7, sign-off goals |
| standard cells | about 50,000 | 95,768 after synthesis at ATOMIC_LANES = 4, 114,877 routed with the tree, repair and hold cells | route-7 |
| macro area | at least 46,935 um2 | 46,935 um2 | trial-3 |
| bench, coverage and mutants | all runs pass, 90% lines and branches, 85% and 70% caught | 15 runs pass, 100% lines and branches, every mutant caught; gate-level runs pass on both netlists (22 of 22) | route-7, sign-off |
| scan shift (own) | all 17 chains | 17 of 17 shift without a mismatch in the final netlist | route-7, `make scan-sim` |
| four-state reset (own) | no unknown control output | passes; its bad copy fails | route-7, `make reset-xcheck` |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 245 sampled windows) | route-7, sign-off |

## Test command

    make ci

This is what `.ci/run` calls. It runs the four-state reset check (`make reset-xcheck`, and `reset-xcheck-bad`,
which must fail) and `signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants` beside the
flow through placement (`make place`). Once the database is placed, three checks run side by side:
`flow/scripts/check_placed.tcl` on it, the same script on a damaged copy that it must reject
(`make check-placed-bad`), and `signoff run --early`. `.ci/run` on a clean clone of c74091e with an empty
HOME passed in 14 min 10 s, apt-get included, with nothing else heavy on the machine (15 min 23 s on bc56c26,
beside a hold-ECO trial; 13 min 22 s on 1113863). Of the bench half's checks, the mutants took longest (207 s), so the flow through
placement sets CI's time. Earlier runs of `.ci/run` with the three placement checks one after another took 25 minutes (4217bcb).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` (databases under
`build/flow/`); `make check-clock DB=...` and `check-clock-bad` (skew over flops and macro clock pins, insertion,
hold-buffer and SLVT shares, utilization, and the hand-off clock report); `make scan-sim SCAN_DB=...` (a shift
through all 17 chains of a netlist); `make signoff` (the flow to GDS, the whole sign-off run and the own checks);
`make eco` (the timing ECO on the routed database: threshold-voltage swaps judged on the extracted
parasitics, which move no cell and change no wire, then the final report and GDS); `make eco-route` (a delay
cell in front of each hold endpoint still under the margin, legalized and routed on the ECO database; its one
run on route-7 stopped in the detailed route with DRT-1231, runs/route-7.rst, and `make signoff` does not run it); `make ir-estimate DB=...` (the drop at TT with a workload's activity, before sign-off); `make views` (GDS, LEF, the SS and FF Liberty, netlist, SPEF, the SDC of each mode and the clock report, from the ECO database; in the GDS the two memory macros, fakeram7_256x256 and fakeregfile_128x64, are black boxes with their LEF abstracts only, and the chip merges their layouts; doc/integration.rst lists the views); `make floorplan-image DB=...` (the floorplan picture); `make power-sources` (the M9 feed points
in signoff/l2_slice.toml); `make model` (the Murphi protocol models, outside CI); `make place-timing`,
`make place-image` and `make layout-image DB=...` for a run record.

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
| doc/ | plan.rst (specification, floorplan and clocking), interface.rst (ports and registers), design_review.rst, integration.rst (what chip integration needs) |
| runs/ | the table of runs and a record of each run that decided something |

## Closed and open

Closed: the specification (doc/), the protocol models (`make model`, four runs under five minutes, three
counterexamples fixed and each turned into a bench test), the full RTL with every unit and macro at size, the
reference model and the self-checking testbench with coverage (100% of lines and branches) and mutants in CI, the
four-state reset check, the scan-shift simulation through all 17 chains of the final netlist, the constraints of
both modes, the flow from RTL to GDS with scan replacement, 17 stitched chains and the floorplan and scan
checks in CI, and the hand-off views (`make views`, doc/integration.rst). On route-7 sign-off passes DRC (no
rule beyond a stock block's, on 245 sampled windows), LVS, routing, grid, macros, placement, the gate-level
runs, equivalence, the RTL match, structure, crossings, sdc, constrained, exceptions, corners, parasitics,
power, goals, size, clock slew, port skew, slew and capacitance, and the static drop (VDD 2.37%, VSS 2.48%,
against 3.02% on route-2 before the grid fix); the own clock check passes skew (66.1 ps, against 86.6 ps on
route-6).

Open (signoff/pending, runs/route-7.rst):

- Insertion delay. Routed runs gave 368.8 ps (route-2, macro clock pins hung off leaf nets), 359.8 ps
  (route-3, macro leaves inside the tree, a BUFx24 trunk and clusters of 12 leaf cells within 30 um),
  409.8 ps (route-4, clusters of 24 within 50 um), 398.2 ps (route-6, clusters of 12 within 30 um again) and
  392.8 ps (route-7, leaf groups across macros split, last-level nets split at 8 loads). The clock enters on
  the west edge, and the trunk to the middle and the tree's four levels put the earliest sink at 327 ps
  routed. On route-7 the latest sinks hang behind repeaters that the tree builder put on two long level-4
  nets; their nets are neither split nor on the wide rule, and one routed at 146 ps of slew. Treating those
  nets as last-level nets, then a tree that reaches the east banks in fewer, straighter stages, are the next
  steps.
- Hold: 26 endpoints miss by up to 5.8 ps at FF (TT and SS met). The ECO only swaps threshold voltages and had
  no cell left to slow on them; a delay cell at each needs an ECO that places and routes new cells.
- Setup: -10.9 ps on 2 endpoints, the input xbar_inv_ready into the enables of a clock gate and its copy,
  through a 78 ps last wire from a slew buffer; the ECO has no cell left on the path to swap.
- Much of bank 0's and bank 3's logic is placed in the channels of banks 1 and 2 (the floorplan picture), so
  the outer banks' macro paths cross the 4 um gaps. This is not yet treated.
- The cell count is about twice the plan's estimate of 50,000, so `ATOMIC_LANES` is at its floor of 4.
- The tag and data macros have only typical timing views, so every macro figure is an estimate (10% derate),
  and the tag macros' Liberty power (5.8 mW against the specification's 1 mW) decides the worst drop point.

RTL freeze is declared at commit 0e59774. From there on every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The frozen netlist (95,768 standard cells and 24
macros, 15,051 um2 of cells and 46,935 um2 of macros) fixes a core of 479.1 x 239.5 um and a die of
483.5 x 243.8 um at 54% and 2:1 (trial-10).

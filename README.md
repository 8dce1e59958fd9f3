# Helsingor-L2 slice

`l2_slice` is one 128 KB slice of the graphics processor's L2 cache, flat in ASAP7 at 1.06 GHz (943 ps). It is
8-way set associative with 128 sets of 128-byte lines in four 32-byte sectors, takes one 32-byte request per cycle
from the crossbar, answers a read hit in 7 cycles, and talks to its memory controller over a credit-based channel.
The data sits in 16 fakeram7_256x256 macros in four banks and the tags in 8 fakeregfile_128x64 macros, one per
way.

**Route-13 signs off the current RTL** (runs/route-13.rst): `make signoff SIGNOFF_ARGS=--record` in the
project's folder from an empty build folder, on the RTL of 701b007 (a CAS counts only its even words toward its
passes) and the tree of 9cab649, gave SIGNOFF PASS (28 passed, the record written anew to runs/signoff.csv) and
"sign-off exit 0, clock check 0 and 0, scan shift 0, reset check 0": insertion delay 338.5 ps, skew 43.5 ps at SS
and 34.3 ps at FF, hold cells 4.65%, SLVT 1.8%, utilization 56.5%. The figures in the table below are those of
route-12 on RTL 0e59774 and were not rewritten from route-13, and neither were the views (make views) or the
floorplan picture.

Release 1.0 is the commit tagged `v1.0` and its run, route-6 (runs/route-6.rst): `make signoff` on a clean clone
of 044ba3f, with insertion 398.2 ps, skew 86.6 ps, clock slew at TT, hold -31.8 ps, setup -4.4 ps and slew on 4
pins open.

![Layout of route-12 (the same picture as route-11's): the 24 macros, the channels and the cells by unit](runs/route-11-floorplan.png)

## Targets and results

Figures are those of route-12 (`make signoff` on a clean checkout of 8a8be53, RTL 0e59774), from the sign-off
command on its last database unless a project target says otherwise; they equal route-11's.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | func: +2.6 ps at SS (-37.3 ps routed before the ECOs), +73.3 ps at TT, +100.2 ps at FF, met; shift met | route-12, sign-off |
| hold, both modes | slack >= 0 | +2.5 ps at FF, +11.0 ps at TT, +20.0 ps at SS, met (-13.0 ps at FF on route-8) | route-12, sign-off |
| clock skew over flops and macro clock pins | 80 ps | 51.3 ps at SS, 44.9 ps at FF, met | route-12, `make check-clock` |
| insertion delay | 350 ps | 340.9 ps at SS, met (350.7 ps on route-10, 347.5 ps on route-8 before the ECOs) | route-12, `make check-clock` |
| port skew at the port registers (sign-off) | 47.2 ps | 19.7 ps, met | route-12, sign-off |
| clock slew | 60 ps at TT | 55.9 ps, met | route-12, sign-off |
| slew | 320 ps | met at every corner, worst 309.9 ps at SS (route-8: 8 clock gate SE pins over) | route-12, sign-off |
| hold buffers | under 10% of cell area | 5.11% (5,404 repair buffers, 5,408 macro input delay cells, 1,576 ECO delay cells) | route-12, `make check-clock` |
| SLVT cells | at most 25% | 1.6% (1,903 of 115,364 cells) | route-12, `make check-clock` |
| static IR drop per rail | 3% | VDD 2.38%, VSS 2.48%, at 130.3 mW on the workload | route-12, sign-off |
| read hit latency | at most 7 cycles | 7 (`FIGURE hit_latency_cycles`) | route-12, sign-off bench |
| hit throughput | 32 B per cycle | 32 (`FIGURE hit_bytes_per_cycle`) | route-12, sign-off bench |
| utilization at freeze | 54% | 54.0% of a 479.1 x 239.5 um core (die 483.5 x 243.8 um) at the frozen RTL; 56.5% on the last database | trial-10, route-12 |
| outline (locked goals) | die 117,500 to 118,000 um2, aspect 1.95 to 2.05 | 117,873 um2, 1.983 | route-12, sign-off goals |
| standard cells | about 50,000 | 95,768 after synthesis at ATOMIC_LANES = 4, 115,364 on the last database with the tree, repair and hold cells | route-12 |
| macro area | at least 46,935 um2 | 46,935 um2 | trial-3 |
| bench, coverage and mutants | all runs pass, 90% lines and branches, 85% and 70% caught | 15 runs pass, 100% lines and branches, every mutant caught; gate-level runs pass on both netlists (22 of 22) | route-12, sign-off |
| scan shift (own) | all 17 chains | 17 of 17 shift without a mismatch in the final netlist (22,105 scan flops) | route-12, `make scan-sim` |
| four-state reset (own) | no unknown control output | passes; its bad copy fails | route-12, `make reset-xcheck` |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 245 sampled windows) | route-12, sign-off |
| routing (sign-off) | no marker | 0 violations, 0 opens, 0 shorts (route-10: 493 spacing markers beside kept clock wires) | route-12, sign-off |

Route-11's sign-off ran in the project's folder, so its lock check was judged and passed.

## Test command

    make ci

This is what `.ci/run` calls. It runs the four-state reset check (`make reset-xcheck`, and `reset-xcheck-bad`,
which must fail) and `signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants` beside the
flow through placement (`make place`). Once the database is placed, three checks run side by side:
`flow/scripts/check_placed.tcl` on it, the same script on a damaged copy that it must reject
(`make check-placed-bad`), and `signoff run --early`. `.ci/run` on a clean clone of 9cab649 with an empty
HOME passed in 12 min 24 s, apt-get included, beside route-13's global route (13 min 32 s on 123ed8e beside
route-13's first tree and global route, 15 min 4 s on 6ba0556 with nothing else heavy on the machine). Of the
bench half's checks, the mutants take longest (186 s on 9cab649), so the flow through placement sets CI's time.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` (databases under
`build/flow/`); `make check-clock DB=...` and `check-clock-bad` (skew over flops and macro clock pins, insertion,
hold-buffer and SLVT shares, utilization, and the hand-off clock report); `make scan-sim SCAN_DB=...` (a shift
through all 17 chains of a netlist); `make signoff` (the flow and both ECOs to GDS, the whole sign-off run and the own checks);
`make eco` (the timing ECO on the ECO with new cells' database: threshold-voltage swaps judged on the
extracted parasitics, which move no cell and change no wire, then the final report and GDS); `make eco-route` (the ECO with new cells, which runs
first, on the flow's routed database: the tree's dummy loads taken off its latest branches, repeaters on slow wires
into setup endpoints and on loads over 280 ps of slew, delay buffers at the clock pins of gate copies whose
enables miss setup, and delay cells in front of hold endpoints, legalized alone, every net routed again from the
global route, then the final report and GDS; `make eco` runs on its database, and `make signoff` signs off that); `make ir-estimate DB=...` (the drop at TT with a workload's activity, before sign-off); `make views` (GDS, LEF, the SS and FF Liberty, netlist, SPEF, the SDC of each mode and the clock report, from the ECO database; in the GDS the two memory macros, fakeram7_256x256 and fakeregfile_128x64, are black boxes with their LEF abstracts only, and the chip merges their layouts; doc/integration.rst lists the views); `make floorplan-image DB=...` (the floorplan picture); `make power-sources` (the M9 feed points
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
checks in CI, and the hand-off views (`make views`, doc/integration.rst, built from route-11's last database,
whose sign-off figures route-12 reproduced). `make signoff` from a clean checkout (route-12) gives SIGNOFF
PASS on every check, and the own checks pass insertion delay (340.9 ps), skew (51.3 ps), the hold-buffer and
SLVT shares, scan shift and the reset check.

Open:

- Margins are thin: setup +2.6 ps at SS on a crossbar input path, hold +2.5 ps at FF, and 27 hold endpoints
  under the threshold-voltage ECO's 5 ps margin with no cell left to slow. Insertion delay has 9 ps to spare,
  about 6 ps of which come from the ECO's removal of dummy loads; the tree stage has not changed since route-8
  (348.4 ps on the tree's own database, 347.5 ps routed), and clock slew at TT is 55.9 ps against 60.
- `make signoff` takes about 5 hours on this machine (route-12), 103 minutes of it in the flow's detailed route
  and 78 in the ECO with new cells, which routes every net again.
- Much of bank 0's and bank 3's logic is placed in the channels of banks 1 and 2 (the floorplan picture), so
  the outer banks' macro paths cross the 4 um gaps. This is not yet treated.
- The cell count is about twice the plan's estimate of 50,000, so `ATOMIC_LANES` is at its floor of 4.
- The tag and data macros have only typical timing views, so every macro figure is an estimate (10% derate),
  and the tag macros' Liberty power (5.8 mW against the specification's 1 mW) decides the worst drop point.

RTL freeze is declared at commit 0e59774. From there on every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. One change has been made since: at 701b007 a CAS counts
only its even words toward its passes, so one whose mask also sets an odd word of the other half takes one pass
(the atomics test's admission check failed before it). It synthesizes to 95,818 cells (route-13). The frozen netlist (95,768 standard cells and 24
macros, 15,051 um2 of cells and 46,935 um2 of macros) fixes a core of 479.1 x 239.5 um and a die of
483.5 x 243.8 um at 54% and 2:1 (trial-10).

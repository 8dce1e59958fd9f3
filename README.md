# Helsingor-L2 slice

`l2_slice` is one 128 KB slice of the graphics processor's L2 cache, flat in ASAP7 at 1.06 GHz (943 ps). It is
8-way set associative with 128 sets of 128-byte lines in four 32-byte sectors, takes one 32-byte request per cycle
from the crossbar, answers a read hit in 7 cycles, and talks to its memory controller over a credit-based channel.
The data sits in 16 fakeram7_256x256 macros in four banks and the tags in 8 fakeregfile_128x64 macros, one per
way.

**Route-14 signs off the current commit** (runs/route-14.rst): `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of 60facc8, every stage in one run from an empty build folder, gave SIGNOFF PASS (27 passed; lock and
record not applicable, since a clone has no locked copy beside it and --record writes the record) and "sign-off
exit 0, clock check 0 and 0, scan shift 0, reset check 0".
Every figure in this file is from that run unless it names another.

Release 1.0 is the commit tagged `v1.0` and its run, route-6 (runs/route-6.rst), with insertion delay, skew,
clock slew at TT, hold, setup and slew on 4 pins open.

![Layout of route-14: the 24 macros, the channels and the cells by unit](runs/route-14-floorplan.png)

## Targets and results

Figures come from the sign-off command on route-14's last database unless the run column names a project check.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | func: +6.9 ps at SS (data_bank[1] merge_writing to a data macro's wd_in[64]), +80.7 ps at TT, +112.9 ps at FF, met; shift +714.3 ps at SS, met | route-14, sign-off |
| hold, both modes | slack >= 0 | +1.5 ps at FF (xbar_req_opcode[3] to req_port.pin_atomic), +8.6 ps at TT, +16.7 ps at SS, met | route-14, sign-off |
| clock skew over flops and macro clock pins | 80 ps | 43.5 ps at SS, 34.3 ps at FF, met | route-14, `make check-clock` |
| insertion delay | 350 ps | 338.5 ps at SS, met | route-14, `make check-clock` |
| port skew at the port registers (sign-off) | 47.2 ps | 19.5 ps at SS, met | route-14, sign-off |
| clock slew | 60 ps at TT | 57.1 ps, met | route-14, sign-off |
| slew | 320 ps | met at every corner, worst 300 ps at SS | route-14, sign-off |
| hold buffers | under 10% of cell area | 4.65% (4,900 repair buffers, 5,406 macro input delay cells, 924 ECO delay cells) | route-14, `make check-clock` |
| SLVT cells | at most 25% | 1.8% (2,041 of 114,443 cells) | route-14, `make check-clock` |
| static IR drop per rail | 3% | VDD 2.37%, VSS 2.58%, at 131.4 mW on the workload | route-14, sign-off |
| read hit latency | at most 7 cycles | 7 (`FIGURE hit_latency_cycles`) | route-14, sign-off bench |
| hit throughput | 32 B per cycle | 32 (`FIGURE hit_bytes_per_cycle`) | route-14, sign-off bench |
| utilization at freeze | 54% | 54.0% of a 479.1 x 239.5 um core (die 483.5 x 243.8 um) at the frozen RTL; 56.5% on the last database | trial-10, route-14 |
| outline (locked goals) | die 117,500 to 118,000 um2, aspect 1.95 to 2.05 | 117,860 um2 (483.4 x 243.8 um), 1.983 | route-14, sign-off goals |
| standard cells | about 50,000 | 95,794 after synthesis at ATOMIC_LANES = 4, 114,443 on the last database with the tree, repair and hold cells | route-14 |
| macro area | at least 46,935 um2 | 46,935 um2 | trial-3 |
| bench, coverage and mutants | all runs pass, 90% lines and branches, 85% and 70% caught | 11 runs pass, 100% lines and branches, every mutant caught (30 of 30, 20 of 20 control); gate-level runs pass on both netlists (22 of 22) | route-14, sign-off |
| scan shift (own) | all 17 chains | 17 of 17 shift without a mismatch in the final netlist (22,105 scan flops) | route-14, `make scan-sim` |
| four-state reset (own) | no unknown control output | passes; its bad copy fails | route-14, `make reset-xcheck` |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 245 of 1,225 windows, chosen by the command; LVS traces metal to the cells' pins, as the kit has no LVS deck) | route-14, sign-off |
| routing (sign-off) | no marker | 0 violations, 0 opens, 0 shorts | route-14, sign-off |

## Test command

    make ci

This is what `.ci/run` calls. It runs the four-state reset check (`make reset-xcheck`, and `reset-xcheck-bad`,
which must fail) and `signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants` beside the
flow through placement (`make place`). Once the database is placed, three checks run side by side:
`flow/scripts/check_placed.tcl` on it, the same script on a damaged copy that it must reject
(`make check-placed-bad`), and `signoff run --early`. `.ci/run` on a clean checkout with an empty HOME
takes about 13 minutes, apt-get included (771 s on eb88f43); of the bench half's checks the mutants take
longest, so the flow through placement sets CI's time.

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
reference model and the self-checking testbench with coverage and mutants in CI, the four-state reset check, the
scan-shift simulation through all 17 chains of the final netlist, the constraints of both modes, the flow from
RTL to GDS with scan replacement, 17 stitched chains and the floorplan and scan checks in CI, and the hand-off
views (`make views`, doc/integration.rst), built from route-14's last database. `make signoff` on a clean
checkout gives SIGNOFF PASS, and the own checks pass insertion delay, skew, the hold-buffer and SLVT shares,
scan shift and the reset check.

Open:

- Margins are thin: setup +6.9 ps at SS on a data macro's write-data input, hold +1.5 ps at FF on a crossbar
  input, and clock slew at TT 57.1 ps against 60. Insertion delay has 11.5 ps to spare. Before the ECOs the
  routed setup is -64.6 ps, on tracker entries' clock gate enables, and the threshold-voltage ECO closes it.
- The record check compares a run with runs/signoff.csv, and the lock check compares the project's copy of the
  locked limits; route-14 ran with --record in a clone, so neither was judged in that run. Its record equals the
  committed runs/signoff.csv line for line, and `signoff run --only lock` in the project's folder passes.
- `make signoff` takes 4 h 13 min on this machine, 87 minutes of it in the flow's detailed route
  and 70 in the ECO with new cells, which routes every net again.
- Much of bank 0's and bank 3's logic is placed in the channels of banks 1 and 2 (the floorplan picture), so
  the outer banks' macro paths cross the 4 um gaps. This is not yet treated.
- The cell count is about twice the plan's estimate of 50,000, so `ATOMIC_LANES` is at its floor of 4.
- The tag and data macros have only typical timing views, so every macro figure is an estimate (10% derate),
  and the tag macros' Liberty power (5.8 mW against the specification's 1 mW) decides the worst VDD drop point.

RTL freeze is declared at commit 0e59774. From there on every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. One change has been made since: at 701b007 a CAS counts
only its even words toward its passes (the atomics test's admission check failed before it). The current RTL
synthesizes to 95,794 standard cells and 24 macros (route-14). The frozen netlist (95,768 standard cells
and 24 macros, 15,051 um2 of cells and 46,935 um2 of macros) fixed the core of 479.1 x 239.5 um and the die of
483.5 x 243.8 um at 54% and 2:1 (trial-10).

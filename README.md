# Helsingor-L2 slice

`l2_slice` is one 128 KB slice of the graphics processor's L2 cache, flat in ASAP7 at 1.06 GHz (943 ps). It is
8-way set associative with 128 sets of 128-byte lines in four 32-byte sectors, takes one 32-byte request per cycle
from the crossbar, answers a read hit in 7 cycles, and talks to its memory controller over a credit-based channel.
The data sits in 16 fakeram7_256x256 macros in four banks and the tags in 8 fakeregfile_128x64 macros, one per
way.

**The block is not signed off, and no release has been made.** The last sign-off run, route-4, is `make signoff`
on a clean clone of commit 1113863 with an empty build folder (3 h 14 min on this machine): the frozen netlist
routes clean, passes DRC, LVS, the bench at gate level, equivalence and the static drop limit, and gives
SIGNOFF FAIL on hold at FF, setup by 28.7 ps on two endpoints, port skew, a few slew pins and the clock tree's
skew and insertion (runs/route-4.rst). Every miss stands in signoff/pending with its figure and cause, and
with those rows a second sign-off run on the same database gives SIGNOFF OPEN (26 checks pass). The
clock-tree setting of that run is taken back in 3528cde, which has not been routed yet.

![Floorplan of route-4: the 24 macros, the channels and the cells by unit](runs/route-4-floorplan.png)

## Targets and results

Figures are those of route-4 (flow of commit 1113863, RTL 0e59774), from the sign-off command unless a
project target says otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | func: -28.7 ps at SS on 2 endpoints (ECO database; -71.0 ps routed before the ECO), +68.2 ps at TT, +105.4 ps at FF; output ports met; shift +657.7 ps at SS. Best earlier: -39.4 ps (route-2, no ECO) | route-4, sign-off |
| hold, both modes | slack >= 0 | -41.2 ps at FF (915 endpoints), -21.4 ps at TT, -2.4 ps at SS (an input port); the worst at FF are scan-in paths across a tree skew of 100 ps. Best earlier: -13.2 ps at FF (route-2) | route-4, sign-off |
| clock skew over flops and macro clock pins | 80 ps | 102.3 ps at SS, 99.2 ps at FF, not met; 51.2 ps on route-3 | route-4, `make check-clock` |
| insertion delay | 350 ps | 409.8 ps at SS, not met; 359.8 ps on route-3, 368.8 ps on route-2 | route-4, `make check-clock` |
| port skew at the port registers (sign-off) | 47.2 ps | 48.4 ps at SS, not met (7 of 1,299 registers) | route-4, sign-off |
| clock slew | 60 ps at TT | 56.4 ps | route-4, sign-off |
| slew | 320 ps | 1 pin over at SS (345.8 ps), 5 at FF; 37 on route-2 | route-4, sign-off |
| hold buffers | under 10% of cell area | 5.48% (7,747 repair buffers and 5,408 macro input delay cells) | route-4, `make check-clock` |
| SLVT cells | at most 25% | 1.6% (1,837 of 116,506 cells) | route-4, `make check-clock` |
| static IR drop per rail | 3% | VDD 2.36%, VSS 2.47%, at 130.1 mW on the workload | route-4, sign-off |
| read hit latency | at most 7 cycles | 7 (`FIGURE hit_latency_cycles`) | route-4, sign-off bench |
| hit throughput | 32 B per cycle | 32 (`FIGURE hit_bytes_per_cycle`) | route-4, sign-off bench |
| utilization at freeze | 54% | 54.0% of a 479.1 x 239.5 um core (die 483.5 x 243.8 um) at the frozen RTL; 56.6% routed | trial-10, route-4 |
| outline (locked goals) | die 117,500 to 118,000 um2, aspect 1.95 to 2.05 | 117,873 um2, 1.983 | route-4, sign-off goals |
| standard cells | about 50,000 | 95,768 after synthesis at ATOMIC_LANES = 4, 116,506 routed with the tree, repair and hold cells | route-4 |
| macro area | at least 46,935 um2 | 46,935 um2 | trial-3 |
| bench, coverage and mutants | all runs pass, 90% lines and branches, 85% and 70% caught | 15 runs pass, 100% lines and branches, every mutant caught; gate-level runs pass on both netlists (22 of 22) | route-4, sign-off |
| scan shift (own) | all 17 chains | 17 of 17 shift without a mismatch in the final netlist | route-4, `make scan-sim` |
| four-state reset (own) | no unknown control output | passes; its bad copy fails | route-4, `make reset-xcheck` |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 245 sampled windows) | route-4, sign-off |

## Test command

    make ci

This is what `.ci/run` calls. It runs the four-state reset check (`make reset-xcheck`, and `reset-xcheck-bad`,
which must fail) and `signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants` beside the
flow through placement (`make place`). Once the database is placed, three checks run side by side:
`flow/scripts/check_placed.tcl` on it, the same script on a damaged copy that it must reject
(`make check-placed-bad`), and `signoff run --early`. `.ci/run` on a clean clone of 1113863 with an empty
HOME passed in 13 min 22 s, apt-get included, niced beside the clock-tree and global-route stages of another
run on the same machine. Of the bench half's checks, the mutants took longest (207 s), so the flow through
placement sets CI's time. Earlier runs of `.ci/run` with the three placement checks one after another took 25 minutes (4217bcb).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` (databases under
`build/flow/`); `make check-clock DB=...` and `check-clock-bad` (skew over flops and macro clock pins, insertion,
hold-buffer and SLVT shares, utilization, and the hand-off clock report); `make scan-sim SCAN_DB=...` (a shift
through all 17 chains of a netlist); `make signoff` (the flow to GDS, the whole sign-off run and the own checks);
`make eco` (the timing ECO on the routed database: threshold-voltage swaps judged on the extracted
parasitics, which move no cell and change no wire, then the final report and GDS); `make ir-estimate DB=...` (the drop at TT with a workload's activity, before sign-off); `make views` (GDS, LEF, the SS and FF Liberty, netlist, SPEF, the SDC of each mode and the clock report, from the ECO database; in the GDS the two memory macros, fakeram7_256x256 and fakeregfile_128x64, are black boxes with their LEF abstracts only, and the chip merges their layouts; doc/integration.rst lists the views); `make floorplan-image DB=...` (the floorplan picture); `make power-sources` (the M9 feed points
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
both modes, and the flow from RTL to GDS with scan replacement, 17 stitched chains and the floorplan and scan
checks in CI. On route-4 sign-off passes DRC (no rule beyond a stock block's, on 245 sampled windows), LVS,
routing, grid, macros, placement, the gate-level runs, equivalence, the RTL match, structure, crossings,
sdc, constrained, exceptions, corners, parasitics, power, goals, clock slew at TT (56.4 ps) and the static drop
(VDD 2.36%, VSS 2.47%, against 3.02% on route-2 before the grid fix). The slew repair after global route took
route-3's 115 slew misses to route-4's 1 at SS.

Open (signoff/pending, runs/route-4.rst):

- Clock tree. Route-4's clusters of 24 leaf cells within 50 um left the last tree levels driving 4 and 11
  buffers over 190 to 200 um of wire. The tree's estimate gave 362.2 ps of insertion and 38.7 ps of skew;
  routed, those wires came out two to three times slower and gave 409.8 ps and 102.3 ps. 3528cde goes back
  to clusters of 12 within 30 um (route-3 routed at 359.8 ps and 51.2 ps with them), not routed yet. Insertion
  has missed 350 ps on every routed run (368.8, 359.8 and 409.8 ps). Port skew (48.4 ps against 47.2 ps)
  follows the tree's skew.
- Hold. The skew puts 100 ps between some launching and capturing branches at FF, and scan-in paths there
  miss by up to 41.2 ps. The ECO only swaps threshold voltages, and the hold buffers on those paths are
  already RVT, so a skew within its limit is the fix.
- Setup. `make eco` (flow/scripts/eco_vt.tcl) swaps cells to faster or slower twins of the same footprint
  and judges every round on the extracted parasitics, so its figures are those of the database it writes. On
  route-3 it went from -52.7 to +3.2 ps with hold at +0.2 ps; on route-4 from -71.0 to -10.7 ps, and then
  its hold rounds slowed a register that launches the worst setup path (-28.7 ps). The script now gives a
  slowed cell back whenever a setup path through it falls under the margin in any later round; run again on
  route-3's routed database it gave the same +3.2 ps and +0.2 ps in 12 minutes, and has not yet run on
  route-4's.
- Slew: one pin at SS and five at FF over 320 ps, whose drivers the ECO's slew rounds did not bring under
  the limit.
- Much of bank 0's and bank 3's logic is placed in the channels of banks 1 and 2 (the floorplan picture), so
  the outer banks' macro paths cross the 4 um gaps. This is not yet treated.
- The cell count is about twice the plan's estimate of 50,000, so `ATOMIC_LANES` is at its floor of 4.
- The tag and data macros have only typical timing views, so every macro figure is an estimate (10% derate),
  and the tag macros' Liberty power (5.8 mW against the specification's 1 mW) decides the worst drop point.
- Release 1.0 is not made: the release run above is recorded, but it does not pass, and the clock tree that
  caused most of its misses has been changed since.

RTL freeze is declared at commit 0e59774. From there on every RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. The frozen netlist (95,768 standard cells and 24
macros, 15,051 um2 of cells and 46,935 um2 of macros) fixes a core of 479.1 x 239.5 um and a die of
483.5 x 243.8 um at 54% and 2:1 (trial-10).

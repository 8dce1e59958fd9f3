# l2_slice build

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/asap7/l2_slice/base

# The platform overwrites DONT_USE_CELLS from a design config, so ours goes on the command line.
# DFFHQx4 has no scan twin, and SLVT is kept for the clock tree.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan place cts grt route finish flow check-placed check-placed-bad check-clock check-clock-bad \
  place-timing place-image

# Physical flow, a database saved at each stage
synth floorplan place cts grt route finish:
	$(ORFS) $@

flow: place check-placed

# Floorplan and scan targets on the placed database
check-placed: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# The same check must fail on a turned macro and a moved pin
check-placed-bad: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/break_placement.tcl RUN_LOG_NAME_STEM=break_placement \
	  BROKEN_DB=$(FLOW_WORK)/check/broken.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_broken \
	  CHECK_DB=$(FLOW_WORK)/check/broken.odb
	grep -q "FAIL macro_placement.*orientation R180" $(FLOW_WORK)/logs/asap7/l2_slice/base/check_placed_broken.log
	grep -q "FAIL pins.*xbar_req_valid off the north edge" $(FLOW_WORK)/logs/asap7/l2_slice/base/check_placed_broken.log

# Clock tree, hold buffers, Vt and utilization, on the tree's database or a later one
DB ?= $(RESULTS)/4_cts.odb
check-clock:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock \
	  CHECK_DB=$(abspath $(DB))

# The same check must fail with a data macro clocked past the tree and a leaf gate cut off
check-clock-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/break_clock.tcl RUN_LOG_NAME_STEM=break_clock \
	  CHECK_DB=$(abspath $(DB)) BROKEN_DB=$(FLOW_WORK)/check/clock_broken.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock_broken \
	  CHECK_DB=$(FLOW_WORK)/check/clock_broken.odb
	grep -q "FAIL skew_core_clk_slow: .* at data_bank.0.[^ ]*/clk to " $(FLOW_WORK)/logs/asap7/l2_slice/base/check_clock_broken.log
	grep -q "FAIL skew_core_clk_fast: .* at data_bank.0.[^ ]*/clk to " $(FLOW_WORK)/logs/asap7/l2_slice/base/check_clock_broken.log
	grep -q "FAIL sinks: .* unclocked" $(FLOW_WORK)/logs/asap7/l2_slice/base/check_clock_broken.log

# ECO with new cells on the flow's routed database: repeaters on slow wires into setup endpoints
# and on loads over the slew limit, delay buffers at the clock pins of gate copies whose enables
# miss setup, and a delay cell in front of each endpoint under the hold margin, legalized alone,
# every net routed again, then the final report and GDS
ECO_ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/l2_slice/eco_route
.PHONY: eco-route
eco-route: finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route \
	  ECO_ROUTE_RESULTS_DIR=$(ECO_ROUTE_RESULTS)
	$(ORFS) FLOW_VARIANT=eco_route do-6_report do-gds
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_ROUTE_RESULTS)/

# Timing ECO by threshold-voltage swaps on the new cells' routed and extracted database, which
# leave every cell and wire in place, then the stock final report and GDS on its result: the
# database that sign-off reads
ECO_RESULTS = $(FLOW_WORK)/results/asap7/l2_slice/eco
.PHONY: eco
eco: eco-route
	$(ORFS) FLOW_VARIANT=eco_route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=8_eco \
	  ECO_RESULTS_DIR=$(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/

# Run record: slow-corner timing and a picture of the placed design
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=place_timing

place-image: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(FLOW_WORK)/reports/asap7/l2_slice/base \
	  xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/scripts/placement_image.tcl

# The same picture of any database: make layout-image DB=... IMAGE_PNG=...
IMAGE_PNG ?= $(FLOW_WORK)/reports/asap7/l2_slice/base/layout.png
.PHONY: layout-image
layout-image:
	IMAGE_DB=$(abspath $(DB)) IMAGE_PNG=$(abspath $(IMAGE_PNG)) \
	  xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/scripts/placement_image.tcl

# Protocol models, outside CI
.PHONY: model ci ci-function ci-flow
model:
	$(MAKE) -C model model

# Checks of every landing: bench, coverage, mutants and the reset check beside the flow through placement
SIGNOFF_OUT = $(CURDIR)/build/signoff

ci-function: reset-xcheck reset-xcheck-bad
	signoff run signoff/l2_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j 4

# The three checks of the placed database are independent, and run side by side once it exists
ci-flow: place
	$(MAKE) -j3 check-placed check-placed-bad ci-early

.PHONY: ci-early
ci-early: place
	signoff run signoff/l2_slice.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/ci-early

ci:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) ci-function > $(SIGNOFF_OUT)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$function; bench=$$?; \
	cat $(SIGNOFF_OUT)/ci-function.log; \
	echo "flow and placement checks exit $$flow, bench and mutants exit $$bench"; \
	test $$flow -eq 0 && test $$bench -eq 0

# Whole sign-off from a clean checkout: the flow and both ECOs to GDS, the sign-off command on the
# last ECO's database (eco), then the project's own checks of the clock tree, the scan chains and the
# reset. Every part runs, and the target fails if any part failed. SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: eco
	signoff run signoff/l2_slice.toml -D results=$(ECO_RESULTS) --out $(SIGNOFF_OUT)/full -j 8 $(SIGNOFF_ARGS); run=$$?; \
	$(MAKE) check-clock DB=$(ECO_RESULTS)/6_final.odb; clock=$$?; \
	$(MAKE) check-clock-bad DB=$(ECO_RESULTS)/6_final.odb; clock_bad=$$?; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_RESULTS)/6_final.odb; scan=$$?; \
	$(MAKE) reset-xcheck reset-xcheck-bad; reset=$$?; \
	echo "sign-off exit $$run, clock check $$clock and $$clock_bad, scan shift $$scan, reset check $$reset"; \
	test $$run -eq 0 && test $$clock -eq 0 && test $$clock_bad -eq 0 && test $$scan -eq 0 && test $$reset -eq 0

# Drop estimate on any database before sign-off: make ir-estimate DB=... [IR_SPEF=...] [IR_ACTIVITY=...]
IR_OUT ?= $(FLOW_WORK)/ir-estimate
.PHONY: ir-estimate
ir-estimate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_DB=$(abspath $(DB)) IR_CONFIG=$(CURDIR)/signoff/l2_slice.toml IR_OUT=$(IR_OUT) \
	  $(if $(IR_SPEF),IR_SPEF=$(abspath $(IR_SPEF))) $(if $(IR_ACTIVITY),IR_ACTIVITY=$(abspath $(IR_ACTIVITY)))

# Feed points for the drop analysis, to paste into signoff/l2_slice.toml
.PHONY: power-sources
power-sources: floorplan
	SOURCES_DB=$(RESULTS)/2_floorplan.odb SOURCES_OUT=$(FLOW_WORK)/power_sources.toml \
	  openroad -no_init -exit $(CURDIR)/flow/scripts/power_sources.tcl

include tests/tests.mk
include flow/views.mk

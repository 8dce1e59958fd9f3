# Hand-off views of the final database: make views [VIEWS_RESULTS=folder of 6_final.*]

VIEWS = $(CURDIR)/build/views
VIEWS_RESULTS ?= $(FLOW_WORK)/results/asap7/l2_slice/eco
VIEWS_INPUTS = $(addprefix $(VIEWS_RESULTS)/6_final.,odb gds v spef sdc)
VIEWS_SDC ?= $(CURDIR)/constraints/l2_slice_func.sdc
# The sessions log under a flow variant of their own, away from the flow's stages
VIEWS_ORFS = $(ORFS) FLOW_VARIANT=views
VIEWS_LOGS = $(FLOW_WORK)/logs/asap7/l2_slice/views

# One session per corner, each reading its own libraries only
VIEWS_MODEL = $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_block_views.tcl \
  VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_SDC)

.PHONY: views
views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing; make eco writes the final database, or give VIEWS_RESULTS" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)

# Layout, netlist, parasitics and constraints as the flow wrote them
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/l2_slice.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/l2_slice.v
# The kit has one extraction rule set, and sign-off times SS, TT and FF on the same extraction,
# so the three corner files are links to one copy.
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/l2_slice_SS.spef
	ln -f $(VIEWS)/l2_slice_SS.spef $(VIEWS)/l2_slice_TT.spef
	ln -f $(VIEWS)/l2_slice_SS.spef $(VIEWS)/l2_slice_FF.spef
	cp $(CURDIR)/constraints/l2_slice_func.sdc $(CURDIR)/constraints/l2_slice_shift.sdc $(VIEWS)/
	cp $(VIEWS_RESULTS)/6_final.sdc $(VIEWS)/l2_slice_func_expanded.sdc

# Abstract and timing models
	$(VIEWS_MODEL) RUN_LOG_NAME_STEM=views_SS CORNERS=slow VIEWS_CORNER_NAME=SS \
	  VIEWS_LIB=$(VIEWS)/l2_slice_SS.lib VIEWS_LEF=$(VIEWS)/l2_slice.lef
	$(VIEWS_MODEL) RUN_LOG_NAME_STEM=views_FF CORNERS=fast VIEWS_CORNER_NAME=FF VIEWS_LIB=$(VIEWS)/l2_slice_FF.lib

# Clock report
# The clock check fails while a target such as insertion delay is missed, and the report is
# written before its verdict, so only a report and a finished check are required here.
	-$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_clock.tcl RUN_LOG_NAME_STEM=views_clock \
	  CHECK_DB=$(VIEWS_RESULTS)/6_final.odb CLOCK_REPORT=$(VIEWS)/clock_report.txt
	grep -E "^[0-9]+ passed, [0-9]+ failed" $(VIEWS_LOGS)/views_clock.log
	grep -E "^(PASS|FAIL) " $(VIEWS_LOGS)/views_clock.log > $(VIEWS)/clock_check.txt
	test -s $(VIEWS)/clock_report.txt

	ls -l $(VIEWS)

# Floorplan picture of a routed database: make floorplan-image DB=... IMAGE_PNG=...
.PHONY: floorplan-image
floorplan-image:
	IMAGE_DB=$(abspath $(DB)) IMAGE_PNG=$(abspath $(IMAGE_PNG)) IMAGE_FLOORPLAN=1 \
	  xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/scripts/placement_image.tcl

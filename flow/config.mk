# OpenROAD-flow-scripts settings for l2_slice

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = l2_slice
export DESIGN_NICKNAME = l2_slice
PYTHON_EXE ?= python3
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"] if "/models/" not in f))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/l2_slice_func.sdc
export FUNC_SDC = $(PROJECT_ROOT)/constraints/l2_slice_func.sdc

# Runs repeat exactly only on a fixed thread count
export NUM_CORES = 8

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLVT_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLVT_LIBS_FAST)
export ASAP7_USE_VT = LVT RVT

# The clock tree's buffers and leaf gates take their SLVT twins once the tree is built
# (post_cts.tcl), and the timing ECO swaps logic cells to faster twins (eco_vt.tcl). Only the
# corner lists carry the SLVT views, and the Makefile bars every SLVT cell, so synthesis and
# repair never choose one.
SLVT_LIBS_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach family,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_SLVT_SS_nldm_211120.lib.gz)
SLVT_LIBS_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
  $(foreach family,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_SLVT_FF_nldm_211120.lib.gz)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export CLOCK_CELL_VT = SL
# Rows with SLVT cells take fillers of their own implant
export FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Synthesis
# Each bank keeps its own command and read registers, which flat synthesis would merge
# into one copy that drives all four bank channels. Each tag way keeps its line compare,
# which flat synthesis folds into the logic behind it and makes two levels deeper. The
# slang frontend names each module instance after its path.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_KEEP_MODULES = $(foreach bank,0 1 2 3,l2_data_bank$$l2_slice.data_bank[$(bank)].data_bank) \
  $(foreach way,0 1 2 3 4 5 6 7,l2_tag_compare$$l2_slice.tag_pipe.compare[$(way)].tag_compare)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT_RATIO = 0.5
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(SCRIPTS)/post_pdn.tcl
export MACRO_PDN_HALO = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Routability-driven placement spent 20 minutes in reverted iterations on a fifth of the
# design, so congestion is judged at global route instead, with the channel mouths kept clear.
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Port registers have under a third of the period to the pin, and a BUFx2 port buffer took
# 109 ps of it on xbar_req_ready
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SCRIPTS)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/post_place.tcl

# Clock tree
export PRE_CTS_TCL = $(SCRIPTS)/pre_cts.tcl
# Clock nets route on M6 and M7, whose resistance is about 60% of M5's
export CLOCK_MIN_ROUTING_LAYER = M6
export CTS_LEAF_SIZE = 24
export CTS_LEAF_SPAN = 50
export CTS_LEAF_GATE = ICGx5_ASAP7_75t_L
export CTS_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
# A leaf's estimated load stays within CTS_LEAF_LOAD (fF)
export CTS_LEAF_LOAD = 22
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
# One trunk buffer drives the whole wide wire from the west pin to the root (211 um). Two buffers
# 105 um apart took 66 ps routed on route 7, of which 40 were their own delay.
export CTS_TRUNK_STEP = 250
# The tree is built from the trunk ends down to the leaf cells only, so its root nets are named.
# Buffers 100 um apart on the upper levels take about 70 ps off the stock spacing. Clusters are
# 12 leaf cells within 30 um. Clusters of 24 within 50 um took a level off the tree and 16 ps off
# its estimate, but left the last level's nets driving 11 cluster buffers over 190 um: routed, one
# such wire took 63 ps against the estimate's 21, and route 4 came out at 409.8 ps of insertion
# and 102 ps of skew against the estimate's 362.2 and 38.7 (runs/route-4.rst).
# The builder's own repair of long clock nets (-repair_clock_nets) is left out. On route 7 it
# put a repeater on two last-level nets, a stage more in front of 16 cluster buffers, which
# neither the split nor the wide rule reached, and the latest sinks hung behind them.
export CTS_ARGS = -clk_nets {core_clk_tree ring_clk_tree} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 100 -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export CTS_SPLIT_LOADS = 8
export CTS_BALANCE_WINDOW = 40
export CTS_BALANCE_ROUNDS = 6
export CTS_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export MACRO_HOLD_CELL = HB2xp67_ASAP7_75t_R
# Distance of each delay cell from its macro pin's edge, past the 1 um row halo
export MACRO_HOLD_OFFSET = 1.5
export HOLD_SLACK_MARGIN = 5
# The timing ECO on the routed database keeps these margins at both corners
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Dummy loads on the clock path of every sink within this window (ps) of the latest at SS are removed
export ECO_CLOCK_WINDOW = 10
# The ECO with new cells (eco_route.tcl) puts a delay cell in front of each endpoint under the
# hold margin: the smallest of these whose delay at FF (ps, the second number) lifts the endpoint
# to ECO_HOLD_TARGET (ps), where the endpoint's setup can spare the third number (ps: the cell's
# SS delay and about 30 ps), else the largest that its setup can spare
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R 12 60 HB2xp67_ASAP7_75t_R 19 90 \
  HB3xp67_ASAP7_75t_R 27 120 HB4xp67_ASAP7_75t_R 35 150
export ECO_HOLD_TARGET = 12
# Setup endpoints under this slack (ps) whose load slew at SS exceeds ECO_REPEATER_SLEW (ps), at
# least ECO_REPEATER_LENGTH (um) from their driver, get a repeater halfway along their last wire
export ECO_REPEATER_CELL = BUFx6f_ASAP7_75t_L
export ECO_REPEATER_SLACK = 20
export ECO_REPEATER_SLEW = 150
export ECO_REPEATER_LENGTH = 50
# Loads over this slew (ps, at any corner; the specification's limit is 320) get such a repeater too
export ECO_SLEW_LIMIT = 280
# A clock gate whose enable misses setup gets this delay buffer at its clock pin, if its registers
# can spare ECO_GATE_DELAY_MAX (ps, at SS) of setup and ECO_GATE_DELAY_MIN (ps, at FF) of hold
export ECO_GATE_DELAY_CELL = BUFx4f_ASAP7_75t_L
export ECO_GATE_DELAY_MAX = 30
export ECO_GATE_DELAY_MIN = 15
# Starts of the ECO's detailed route, each after a stop on a pin without access (DRT-1231)
export ECO_ROUTE_ATTEMPTS = 6
# Threads of the ECO's detailed route, which routes every net again and runs alone
export ECO_ROUTE_CORES = 12
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/pre_final_report.tcl

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = caroni_imd
export DESIGN_NICKNAME = caroni_imd
export FLOW_VARIANT ?= base

DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
export VERILOG_FILES = $(if $(RTL_FILES),$(RTL_FILES),rtl/imd_pkg.sv $(filter-out rtl/imd_pkg.sv,$(sort $(wildcard rtl/*.sv))))

export SDC_FILE = flow/func.sdc
export FUNC_SDC_FILE = flow/func.sdc
export SCAN_ENABLE_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 909
export NUM_CORES ?= 8

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# SYNTHESIS
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
export DIE_AREA = 0 0 252.288 170.64
export CORE_AREA = 2.16 2.16 250.128 168.48
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
export POST_IO_PLACEMENT_TCL = flow/pin_restore.tcl
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SETUP_SLACK_MARGIN = 0
# repair_design aims 15% under the slew limit. On the routed base of 7a3caf0, 42 pins repaired to
# the limit on placement and global-route estimates came out up to 8% over it at SS.
export SLEW_MARGIN = 15

# DETAILED PLACEMENT
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
export PLACE_REPAIR_ITERATIONS = 1000
# Placement works at ideal clocks. The margin is the share of the period that the tree's skew
# between gate branches and the derates on their latency take later (plan, Clock tree budget).
export PLACE_SETUP_MARGIN = 45

# CLOCK TREE
export PRE_CTS_TCL = flow/clock_prepare.tcl
export POST_CTS_TCL = flow/clock_finish.tcl
export CLOCK_GATE_SINKS = 160
export CLOCK_GATE_SPAN = 60
export CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# A scan hop from QN to the next SI has about 16 ps of hold slack at FF with no skew, after the
# 8 ps uncertainty. A margin near that would buffer every hop whose capture clock is late.
export HOLD_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl
# Nets that the stage's last incremental route left over a slew or capacitance limit are repaired
# on their global routes (flow/grt_finish.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/grt_finish.tcl
export PRE_DETAIL_ROUTE_TCL = flow/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# FINAL DROP ROUTING
# With the settings above, the final drop's global route left M7 at 0.9% use and its long nets
# on M2 to M4, where their delay came out far above the repair's estimate (-75.9 ps against
# -34.4 ps). Resistance-aware layer assignment, and priority for the 10% most critical nets in
# the congestion iterations, take it to -22.2 ps. The base keeps the settings above, with which
# its database is built and signed off.
ifneq ($(filter satd8%,$(FLOW_VARIANT)),)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
endif

# FINAL DROP CLOCK TREE
# Left to choose, the tree builder builds the whole tree of BUFx24 (0.44 um2 each) and hangs
# dummy loads on its leaves to even their loads out: on the final drop's tree, 2,042 buffers and
# 1,479 loads, 1,094 um2 or 3.3 points of utilization. Built of BUFx12 below a BUFx24 root and
# without dummy loads (the tree step balances the gate branches afterwards), the drop's tree took
# 1.4 points of utilization and 2,229 cells less, with a mean insertion delay of 463.7 and
# 232.1 ps and branch spreads of 24.1 and 15.2 ps at SS and FF, against 475.9 and 245.8 ps and
# 26.8 and 19.5 ps (run record "The final drop signed off on its closing round, and its area").
# The base keeps the builder's choice, with which its database is built and signed off.
ifneq ($(filter satd8%,$(FLOW_VARIANT)),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L
endif

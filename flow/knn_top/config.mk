# knn_top flow settings

export PLATFORM = asap7
export DESIGN_NAME = knn_top
export DESIGN_NICKNAME = knn_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
KNN_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
KNN_PART_VIEWS ?= $(PROJECT_ROOT)/build/flow/knn_part/views

# Sources. The partition is a hardened black box, known only by the Liberty
# view that synthesis reads, so its RTL stays out.
KNN_TOP_RTL = knn_clock_gate.v knn_clock_mux.v knn_sync.v knn_reset_sync.v \
  knn_ingress.v knn_dispatch.v knn_collect.v knn_regs.v knn_mbist_ctrl.v knn_order_count.v knn_top.v
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(KNN_TOP_RTL))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/knn_top.flow.sdc

# Libraries and corners, with the partition's views written from its
# placed database
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(KNN_PART_VIEWS)/knn_part.lef
export ADDITIONAL_LIBS = $(KNN_PART_VIEWS)/knn_part_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KNN_PART_VIEWS)/knn_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KNN_PART_VIEWS)/knn_part_fast.lib

# Synthesis
export SYNTH_SCRIPT = $(KNN_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export KNN_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# As for the partition, the outline hook swaps in the scan flops and sizes
# the core, and FOOTPRINT_TCL places the partitions, keep-out and pins.
export PRE_FLOORPLAN_TCL = $(KNN_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL = $(KNN_SCRIPTS)/top_floorplan.tcl
export KNN_ASPECT_RATIO = 2.5
export KNN_CHANNEL = 12
export KNN_PLL_SIZE = 45
export KNN_PLL_HALO = 5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KNN_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

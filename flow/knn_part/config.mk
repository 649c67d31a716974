# knn_part flow settings

export PLATFORM = asap7
export DESIGN_NAME = knn_part
export DESIGN_NICKNAME = knn_part

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
KNN_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Sources
KNN_PART_RTL = knn_clock_gate.v knn_clock_mux.v knn_sync.v knn_reset_sync.v \
  knn_ring_ram.v knn_ring_ctrl.v knn_bank_arb.v knn_xbar.v knn_lane.v \
  knn_sorter.v knn_engine.v knn_res_merge.v knn_mbist_engine.v knn_part.v
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(KNN_PART_RTL))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/knn_part.flow.sdc

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
# The outline hook swaps in the scan flops first, so that the core is sized
# for them. Macros and pins go in through FOOTPRINT_TCL, the hook that runs
# once the rows exist; the pin placer later keeps those pins where they are.
export PRE_FLOORPLAN_TCL = $(KNN_SCRIPTS)/part_outline.tcl
export FOOTPRINT_TCL = $(KNN_SCRIPTS)/part_floorplan.tcl
export KNN_UTILIZATION = 0.53
export KNN_ASPECT_RATIO = 1.5
export KNN_CHANNEL = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KNN_SCRIPTS)/part_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
# The global placement hook stitches four scan chains by placement and
# writes the flop-to-chain map beside the results.
export POST_GLOBAL_PLACE_TCL = $(KNN_SCRIPTS)/place_connect.tcl
export KNN_SCAN_CHAINS = 4
# The same hook then builds scan_en, scan_mode and the registered reset as
# buffer trees of at most 16 sinks a buffer within 40 um (half perimeter).
# Left to repair_design, the scan_en net came out of routing with 17 scan
# enable pins over the 320 ps slew limit at SS, which an ECO only upsized.
export KNN_BUFFER_TREE_NETS = scan_en scan_mode reset_n
export KNN_BUFFER_TREE_FANOUT = 16
export KNN_BUFFER_TREE_SPAN = 40
export KNN_BUFFER_TREE_CELLS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(KNN_SCRIPTS)/place_repair.tcl
# Repair to 20 ps of setup margin before detailed routing, which took the
# first routed partition from +0.08 ps at global route to -16.87 ps
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# Clock tree
# The hooks hold the SRAM clock pins off the tree builder and hang them on
# the register tree afterwards, then read the SDC again and repair both
# corners with propagated clocks.
export PRE_CTS_TCL = $(KNN_SCRIPTS)/part_cts_pre.tcl
export POST_CTS_TCL = $(KNN_SCRIPTS)/part_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KNN_FLOW_SDC = $(PROJECT_ROOT)/constraints/knn_part.flow.sdc
export KNN_READ_EARLY_LEVELS = 0
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Cluster every net's sinks in groups of at most 16 within 40 um. Left to
# itself the builder clustered the gated nets by the buffers' maximum load,
# and 35-sink leaves under the ring controller's clock gates came out at
# 67 ps of slew at TT, over the kit's 60 ps for a clock pin. Groups of 20
# within 50 um still left one register at 60.285 ps at TT once routed,
# and only after an ECO had upsized two leaf buffers (run record 012), so
# the leaves now carry a fifth less load.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40

# Routing
export MIN_CLK_ROUTING_LAYER = M4


# ECO on the routed database
# The router stopped on pins without an access point, far from the ECO's
# edits, when it routed only the changed nets, so every signal wire is
# routed again along the kept guides.
export KNN_ECO_ROUTE = all
# A data net over a slew limit with more loads than this is split into
# groups of at most this many loads, each on a copy of its driver
export KNN_ECO_SPLIT_LOADS = 32

# End keep-outs at the supply grid's M3 pads in every detailed route
# (pad_keepout.tcl): the router keeps its 18 nm from an obstruction that
# reaches 9 nm past a pad's 34 nm ends, 27 nm from the pad, where the kit
# wants 25 nm from an edge of at most 36 nm to a longer one (M3.S.2)
export PRE_DETAIL_ROUTE_TCL = $(KNN_SCRIPTS)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(KNN_SCRIPTS)/route_post.tcl
export KNN_PAD_KEEPOUT = 9
export KNN_PAD_KEEPOUT_LAYERS = M3

# Post-route ECO round (patch_round.tcl), timed with sign-off's extraction
# of the ECO stage's database at all three corners. The flow's last hold
# repair, at global route to a margin of 20 ps, reads the router's estimate
# of the wires; on the partition rebuilt in run record 027 the extraction
# of the routed database read -1.55 ps of hold at FF on mbist_fail[5].
export KNN_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export KNN_PATCH_HOLD_MARGIN = 10
export KNN_PATCH_SETUP_MARGIN = 10
export KNN_PATCH_REPEATER = BUFx12f_ASAP7_75t_R
export KNN_PATCH_HOLD_CELL = BUFx2_ASAP7_75t_R
export KNN_PATCH_HOLD_DELAYS = SS 25 TT 18 FF 11
export KNN_PATCH_LIST_MARGIN = 5
# The hold check on the final database fails under this many ps
export KNN_PATCH_CHECK_HOLD = 0

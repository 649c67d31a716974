# knn_top flow settings

export PLATFORM = asap7
export DESIGN_NAME = knn_top
export DESIGN_NICKNAME = knn_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
KNN_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
KNN_PART_VIEWS ?= $(PROJECT_ROOT)/build/flow/knn_part/results

# Sources. The partition is a hardened black box, known only by the Liberty
# view that synthesis reads, so its RTL stays out.
KNN_TOP_RTL = knn_clock_gate.v knn_clock_mux.v knn_sync.v knn_reset_sync.v \
  knn_ingress.v knn_dispatch.v knn_collect.v knn_regs.v knn_mbist_ctrl.v knn_order_count.v knn_top.v
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(KNN_TOP_RTL))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/knn_top.flow.sdc

# Libraries and corners, with the partition's views written from its
# routed database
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

# Reports
# The flow's metric reports are skipped in every stage, because scan_mode
# selects the clocks ahead of the reference pins of the port budgets,
# where report_checks -from ran nine minutes at global routing without end.
export SKIP_REPORT_METRICS = 1

# Placement
# The top's cells fill a few percent of the area outside the partitions,
# so the target density only sets how tightly each unit packs.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(KNN_SCRIPTS)/top_place.tcl
export KNN_EAST_STRIP = u_collect u_regs u_mbist_ctrl u_order_count u_bus_clock_mux
export POST_GLOBAL_PLACE_TCL = $(KNN_SCRIPTS)/top_place_post.tcl
export KNN_SCAN_CHAINS = 8
# A lockup latch also goes between two flops of a chain more than 60 um
# apart. The top's tree spread its registers' arrivals over 334 ps at SS,
# and shift hold among the top's registers failed by up to 132 ps.
export KNN_SCAN_LOCKUP_SPAN = 60
# The same hook puts a buffer on each partition output, which was sized for
# the partition's own 10 fF output load, ahead of the spine wire
export PRE_RESIZE_TCL = $(KNN_SCRIPTS)/top_place_roots.tcl
export KNN_PART_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(KNN_SCRIPTS)/place_repair.tcl
# The buffers that repair puts on the south ports under a partition lie up
# to 25 um from the nearest free site, beyond the legalizer's default reach
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 30}
# Setup is repaired with 40 ps and slew with 25% in hand: in run 014 the
# global routes' estimate read setup -14.03 ps after repair and the routed
# top -51.80 ps (flow) and -46.04 ps (sign-off) on long spine nets from
# the partitions, and 38 pins came out of routing over the 320 ps slew
# limit at SS (up to 404 ps) that the global routes' estimate had left
# under it.
export SETUP_SLACK_MARGIN = 40
# Hold is repaired with 10 ps in hand. With 20, run 017's repair after the
# tree met the buffer limit (RSZ-0060, 8,118 hold buffers, 7,009
# endpoints); run 015's sign-off had read -0.21 ps at FF in func and
# -6.95 ps in shift with 10, on qry_data into u_dispatch/head_query.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 25

# Clock tree
# KNN_PART_INSERTION says how the partitions' clock pins meet their
# insertion delay. With liberty the tree builder balances them against the
# views' figure; on this design it stopped with a segmentation fault, or,
# with scan_clk left out of the tree stage, left 1 ns of skew. With none
# they are plain sinks, which is right for a placed partition's views,
# whose arcs count from an ideal clock, and leaves a routed partition's
# registers its insertion delay behind the top's. With chain the partition
# pins share the first tree with the input of a chain of buffers that
# feeds every other sink. The tree step's hook then lengthens the chain
# and puts buffers in front of each partition pin, so that at SS each
# partition's registers are clocked with the top registers it exchanges
# data with.
# KNN_BALANCE_REGISTERS delays the early leaves of the top's register tree
# after the tree is built, and the bus clock mux's scan_clk input, before
# the partition pins are balanced against the top's registers.
export KNN_BALANCE_REGISTERS = 1
export KNN_PART_INSERTION ?= chain
export KNN_CLOCK_CHAIN_CELL = BUFx4_ASAP7_75t_L
export KNN_CLOCK_CHAIN_LENGTH = 2
export KNN_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export PRE_CTS_TCL = $(KNN_SCRIPTS)/top_cts_prepare.tcl
# The same hook moves a clock gate more than this many um from the centre
# of its registers to that centre before the tree
export KNN_GATE_REACH = 20
export POST_CTS_TCL = $(KNN_SCRIPTS)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KNN_CTS_REPAIR ?= 1
export KNN_FLOW_SDC = $(SDC_FILE)
# KNN_PORT_WINDOW: after the leaves are balanced, the early registers on the
# top's port paths are clocked up to this far below the latest one at SS
# (top_port_balance.tcl), against sign-off's 50 ps from their mean. With
# 45, run 015's port registers lay within 26.2 ps of their mean after the
# tree, and sign-off found two of them 56.65 ps late after routing
# (u_dispatch/g_queue[7].out_query[80]): 35 draws the mean towards the
# late ones.
export KNN_PORT_WINDOW = 35
# KNN_LEAF_SPAN: register leaves wider than this are split, each part on a
# copy of the leaf's buffer (top_cts_repair.tcl).
export KNN_LEAF_SPAN = 50
# KNN_LOCKUP_BYPASS: after the tree, a lockup latch whose flop is clocked
# at least this many ps after the flop that it feeds, at SS and FF, is
# taken out (top_cts_repair.tcl): there the next flop's hold is met without
# it, and the latch's half cycle missed setup (run 019, -102 ps at SS).
# On run 019's placement the tree stage's estimate put 8 of 108 latches
# over 50 ps at both corners, scan_lockup_2_163 at 184.8 ps (SS) and
# 97.9 ps (FF).
export KNN_LOCKUP_BYPASS = 50
# KNN_SYNC_FIRST_DELAY buffers ahead of the core reset synchronizer's first
# stage, for the hold of core_rst_n in shift mode (top_cts_repair.tcl).
export KNN_SYNC_FIRST_DELAY = 3
export KNN_SYNC_FIRST_CELL = BUFx2_ASAP7_75t_R
# KNN_HOIST_GATE_DELAY: after the register balance, the delay buffers that
# every leaf behind a clock gate got go above the gate, so that the gate's
# enable has them too (top_cts_repair.tcl; run 020: qry_valid missed the
# dispatch head gate's enable by 111.7 ps at SS, two buffers below it).
export KNN_HOIST_GATE_DELAY = 1
# KNN_CROSSING_DELAY buffers of KNN_SYNC_FIRST_CELL ahead of each bus
# register's D that a core register feeds (shift mode, core tree to bus
# tree; run 020 missed 32.1 ps at SS on u_regs/dropped after the global
# route had left 10 ps, top_cts_repair.tcl gives the figures).
export KNN_CROSSING_DELAY = 3
# Leaves of at most 16 sinks within 40 um, as in the partition: the
# builder's default clusters left 9 clock pins over 60 ps at TT in run 013
# (94.7 ps on a dispatch write pointer), and CTS_ARGS replaces the
# CTS_CLUSTER_* settings, so they are flags here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list "BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L" -root_buf BUFx24_ASAP7_75t_L \
  $(if $(filter none,$(KNN_PART_INSERTION)),-no_insertion_delay)

# Global routing
# Resistance-aware layer assignment: on the pilot top's tree, plain global
# routing put the spine on M2 to M4 and left M6 and M7 at 1.5% and 0.01%,
# and setup on the global routes read -431.38 ps; with it, -43.91 ps.
export ENABLE_RESISTANCE_AWARE = 1
# Slew is repaired on the global routes with 40% in hand
# (top_grt_pre.tcl gives the reason).
export PRE_GLOBAL_ROUTE_TCL = $(KNN_SCRIPTS)/top_grt_pre.tcl
export KNN_GRT_SLEW_MARGIN = 40
# No buffer removal in timing repair. In run 013 the repair after global
# routing removed 119 buffers, among them the repeaters that placement had
# put on the partitions' result nets: pr_data[207] left u_part4 through
# place12880 and others at 3_5, and at 5_1 it ran 664 um on M6 from one
# BUFx5 to the collector, 1.557 ns of slew at sign-off (102 pins over
# 320 ps) and the 78 setup misses of the routed top, which the global
# routes' estimate had not shown.
export SKIP_BUFFER_REMOVAL = 1
# No gate cloning in timing repair: at placement it cloned two gates of the
# core clock mux and split the clock root into three nets (run 013), and
# dont_touch on the mux's cells stops repair_design (RSZ-3006 on the
# scan_mode net into the mux).
export SKIP_GATE_CLONING = 1

# Final report
# The drop analysis counts each partition at the 64.4 mW that the
# partition's own sign-off measured on the workload (run record 012), and
# feeds each rail from 16 um bumps, each rail's bumps 50 um apart on M9, at
# the points under each bump that top_bumps.py also writes for sign-off.
export PRE_FINAL_REPORT_TCL = $(KNN_SCRIPTS)/top_final_layers.tcl
export POST_FINAL_REPORT_TCL = $(KNN_SCRIPTS)/top_final.tcl
export KNN_SUPPLY = 0.70
export KNN_PART_POWER ?= 0.0644
export KNN_BUMP_PITCH = 50
export KNN_BUMP_SIZE = 16

# GDS
# The routed partition's GDS is merged. Without one (KNN_PART_GDS empty,
# as with a placed partition's views) the top is streamed with the
# partition as its abstract alone.
export KNN_PART_GDS ?= $(KNN_PART_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(KNN_PART_GDS)
# The SRAMs inside the partition's GDS have no layout in the platform, as in
# a stock ASAP7 block
export GDS_ALLOW_EMPTY = fakeram.*$(if $(KNN_PART_GDS),,|knn_part)

# ECO on the routed database
# Hold is repaired once more with the extracted parasitics of both corners,
# which the routing stage's repair never saw, under the flow's constraints
# and then under those of shift mode. Run 022's sign-off still read -2.2 ps
# at SS (scan_in[38] into u_part7) and at FF (the BIST fail stage) after a
# margin of 5 ps.
export KNN_ECO_HOLD_MARGIN = 10
# Slew is repaired after the ECO's edits with this many percent in hand,
# and setup to this many ps (top_eco.tcl gives the reasons)
export KNN_ECO_SLEW_MARGIN = 40
export KNN_ECO_SETUP_MARGIN = 15
# A register leaf of more than this many registers is split in two
# (top_eco.tcl)
export KNN_ECO_LEAF_SINKS = 24
# The port registers behind a clock gate whose mean arrival at SS comes more
# than this many ps before that of all port registers get buffers above
# the gate (top_eco.tcl). Sign-off's mean of its port registers came 25 ps
# after the flow's on run 021 (827.3 against 801.9 ps), so 15 ps here is
# about 40 ps there.
export KNN_ECO_PORT_EARLY = 15
# A clock gate whose enable misses setup by more than this many ps gets its
# enable's driver next to it (top_eco.tcl)
export KNN_ECO_ENABLE_SLACK = 0
# A chain of single-load repeaters on a path under the setup margin comes
# out when its driver and last load stand within this many um (top_eco.tcl)
export KNN_ECO_CHAIN_SPAN = 80
export KNN_ECO_SHIFT_SDC = $(PROJECT_ROOT)/constraints/knn_top.shift.sdc

# Post-route ECO round (patch_round.tcl), timed with sign-off's extraction of
# the ECO stage's database at all three corners
export KNN_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KNN_PART_VIEWS)/knn_part_typical.lib
export KNN_PATCH_HOLD_MARGIN = 10
export KNN_PATCH_SETUP_MARGIN = 10
# The repeater put at the middle of a net whose load is over the slew limit
export KNN_PATCH_REPEATER = BUFx12f_ASAP7_75t_R
# The delay buffer put in front of an endpoint that another mode's
# constraints find under the hold margin, and the least delay assumed for
# one at each corner. On run 025's routed top a BUFx2_ASAP7_75t_R on
# res_ready took 13.8 to 16.6 ps at FF and 32.5 to 39.1 ps at SS in
# sign-off's timing.
export KNN_PATCH_HOLD_CELL = BUFx2_ASAP7_75t_R
export KNN_PATCH_HOLD_DELAYS = SS 25 TT 18 FF 11
# Another mode's hold endpoints under this many ps get delay buffers when
# functional timing does not see them (patch_round.tcl)
export KNN_PATCH_LIST_MARGIN = 5
# The hold check on the final database fails under this many ps
export KNN_PATCH_CHECK_HOLD = 0

# End keep-outs at the supply grid's M3 pads in every detailed route
# (pad_keepout.tcl), as in the partition
export PRE_DETAIL_ROUTE_TCL = $(KNN_SCRIPTS)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(KNN_SCRIPTS)/route_post.tcl
export KNN_PAD_KEEPOUT = 9
export KNN_PAD_KEEPOUT_LAYERS = M3

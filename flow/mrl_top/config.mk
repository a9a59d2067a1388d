MRL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(MRL_ROOT)/flow/mrl_top
FLOW_SCRIPTS_DIR := $(MRL_ROOT)/flow/scripts
SLICE_ABSTRACT ?= $(MRL_ROOT)/build/mrl_top/slice_abstract/results/asap7/mrl_slice/base

export PLATFORM = asap7
export DESIGN_NAME = mrl_top
export DESIGN_NICKNAME = mrl_top
export CORNER = WC

# SYNTHESIS
# The slice is a black box here, read from its abstract's LEF and Liberty.
# mrl_clock_gate is shared with the top and stays in.
SLICE_ONLY_UNITS = mrl_slice mrl_trie% mrl_gate mrl_vector mrl_find_first mrl_result mrl_chain mrl_write mrl_sram_%
export VERILOG_FILES = $(filter-out $(foreach unit,$(SLICE_ONLY_UNITS),$(MRL_ROOT)/rtl/$(unit).sv),$(sort $(wildcard $(MRL_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MRL_ROOT)/constraints/mrl_top.sdc
# The flow's constraints leave scan_en and test_mode free, so that repair
# buffers both nets and times the scan paths beside the functional ones.
# Sign-off holds them in each of its modes.
export MODE ?= flow
# The core period in ps (the 1.1 GHz grade gives 909), for ABC and the constraints.
export CLK_PERIOD_PS ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)
# The kit's adder map makes the 48-bit counter increment a half-adder ripple
# that misses the period; ABC maps the adds for speed instead.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/mrl_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/mrl_slice_$(CORNER).lib

# The SRAMs' Liberty is read although no SRAM is instantiated here, so that
# the SRAM derates in the constraints name cells that exist.
SLICE_MACROS = fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LIBS += $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# Strip and channel widths in um, measured between slice edges and to the
# core's edge. Slice sizes and pins come from the abstract's LEF. The column
# channels carry straight joins, tie cells and a few hold buffers inside
# 1 um row halos; the row channel also carries the clock trunk and the
# delay line's last stages.
export TOP_WEST_STRIP = 20
export TOP_EAST_STRIP = 12
export TOP_COLUMN_CHANNEL = 5
export TOP_ROW_CHANNEL = 10
export TOP_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_replace.tcl
export SCAN_KEEP_PATTERN = ^u_(core|port)_reset_sync\.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The placer's congestion estimate counts the tiles over the slices, where
# only M7 is free, and reverts placement at every round for them. The top's
# congestion is read from the trial global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/delay_line_place.tcl
export TOP_DELAY_LINE_FREE_STAGES = 3
# The scan stitch also connects the supplies of the port buffers.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place_post.tcl
# Timing-driven global placement leaves a few registers between the west
# strip and the slices' wr_ack pins over slice 0, up to 25 um from a free row,
# and the detailed placer's default window of 500 sites and 100 rows then
# finds no site for one of them (DPL-0036, write_ack_return[1]).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# SPARE CELLS
# Clusters as in the slice (spare_cells.tcl), planned 7 um inside the reach.
# The merge's result registers and the dispatch unit get clusters of two
# gate sets of their own. The late change's top patch had 58 gates and a
# register, and the minimums are half as many again.
export SPARE_REACH_UM = 25
export SPARE_MARGIN_UM = 7
export SPARE_GATES = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_RICH_CELLS = ^u_(merge\.res_|dispatch\.)
export SPARE_RICH_REACH_UM = 10
export SPARE_RICH_SETS = 2
export SPARE_FLOP_REACH_UM = 10
export SPARE_MIN_GATES = 87
export SPARE_MIN_FLOPS = 2
# Buffers added after the spares are not counted as logic, as in the
# slice. Repair's repeaters in the column channels beside the north row
# came up to 67.6 um from a cluster in the trial placement of base 1.1.
export SPARE_SKIP_CELLS = ^(scan_(in|out)_buffer_[0-9]|hold[0-9]|wire[0-9])

# REPAIR
# Repair keeps slews 35% inside Liberty's limit. At the limit itself,
# sign-off's extraction read up to 426 ps against 320 on the write and slot
# buses that run 240 um along the west strip (run 021), and with a 20%
# margin still 367 ps on those buses and 350 ps on the scan enable's
# branches there (run 022).
export SLEW_MARGIN = 35

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing alone sees M8, at no capacity, so that it keeps the H-tree's
# double-spacing rule at the north slices' clock pins (grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl
# An ECO's incremental global route runs without them, as in release 1.0,
# since no ECO stage touches the tree's nets.
export ECO_PRE_GLOBAL_ROUTE_TCL =
export ECO_POST_GLOBAL_ROUTE_TCL =
# The top's single-cycle paths cross up to 600 um of die (wr_ack from column
# 3, the reset to the merge), and only resistance-aware layer assignment
# takes them up to M6 and M7.
export ENABLE_RESISTANCE_AWARE = 1

# CORNERS
# Repair sees setup at SS and hold at FF in one session, each with the
# slice's view of that corner. LVT and SLVT buffers are added for the clock
# tree, which is built from SLVT.
TREE_INVBUF_WC = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
TREE_INVBUF_BC = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz)
SRAM_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(SLICE_ABSTRACT)/mrl_slice.gds)
export CORNERS = WC BC
# REPAIR_VT as in the slice: LVT and SLVT cells of every group for repair
# in the 1.1 GHz grade, none in the 1.0 GHz revisions.
REPAIR_VT ?=
repair_libs = $(foreach vt,$(REPAIR_VT),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TREE_INVBUF_WC) $(SLICE_ABSTRACT)/mrl_slice_WC.lib $(SRAM_LIBS) $(call repair_libs,SS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TREE_INVBUF_BC) $(SLICE_ABSTRACT)/mrl_slice_BC.lib $(SRAM_LIBS) $(call repair_libs,FF)

# CLOCK TREE
# cts_pre.tcl takes the slices off clk and builds a tree of the slice tree's
# form for each group of the top's registers (register_tree.mk). The tree
# builder then joins the group roots to the clk port, and cts_post.tcl
# replaces that with the trunk and the H-tree to the slices from SLVT BUFx12f,
# each group root fed from its nearest node behind a delay chain that
# matches the slices' mean register arrival at SS.
# The tree builder also builds reg_clk's tree, from its stock settings, which
# CTS_ARGS replaces and so repeats.
export CTS_ARGS = -clk_nets {clk reg_clk} -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
include $(MRL_ROOT)/flow/register_tree.mk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export MRL_SDC = $(SDC_FILE)
export TOP_TREE_BUFFER = BUFx12f_ASAP7_75t_SL
# The delay chains are SLVT like the trees that they stand beside. With RVT
# chains balanced at SS, the merge's registers came 58 ps after the port
# registers' mean at FF (run 027).
export TOP_CHAIN_BUFFER = BUFx2_ASAP7_75t_SL
export TOP_CHAIN_START = 8
export TOP_TREE_STEP = 150
export TOP_BALANCE_CORNER = WC
# Sign-off's extraction read one scan path 2.4 ps short of hold at FF after
# repair with a 15 ps margin (run 020).
export HOLD_SLACK_MARGIN = 20
# Non-leaf clock nets (trunk, H-tree, the register tree's upper levels)
# route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
# The balance's global routes in cts_post.tcl use the same layers.
export TOP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# FINISH
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl

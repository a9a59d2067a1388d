MRL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW_DIR := $(MRL_ROOT)/flow/mrl_slice
FLOW_SCRIPTS_DIR := $(MRL_ROOT)/flow/scripts

RULES_PER_SLICE ?= 512
SLICE_MACROS = fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64

export PLATFORM = asap7
export DESIGN_NAME = mrl_slice
export DESIGN_NICKNAME = mrl_slice
export CORNER = WC

# The flow's constraints leave scan_en and test_mode free, so that repair
# times the scan paths beside the functional ones and buffers both nets.
# Sign-off holds them in each of its modes.
export MODE ?= flow

# SYNTHESIS
SLICE_UNITS = mrl_slice mrl_trie* mrl_gate mrl_vector mrl_find_first mrl_result mrl_chain mrl_write mrl_sram_* mrl_clock_gate
export VERILOG_FILES = $(sort $(wildcard $(foreach unit,$(SLICE_UNITS),$(MRL_ROOT)/rtl/$(unit).sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = RULES_PER_SLICE $(RULES_PER_SLICE)
export SDC_FILE = $(MRL_ROOT)/constraints/mrl_slice.sdc
# The core period in ps (the 1.1 GHz grade gives 909), for ABC and the constraints.
export CLK_PERIOD_PS ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)
# The kit's adder map builds the trie's popcount and base add from FAx1 and
# HAxp5 ripple cells of 70 to 100 ps a bit at SS. Without it ABC maps them
# to gates, and the level step meets timing at placement.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Repair sees setup at SS and hold at FF in one session. The SRAMs have one
# view, which both corners read. LVT and SLVT buffers and inverters are added
# for the clock tree, which is built from SLVT (register_tree.mk). Views are
# written one corner a session, so the targets that write them (ABSTRACT_ODB,
# VIEWS_ODB) load CORNER alone.
TREE_INVBUF_WC = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
TREE_INVBUF_BC = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz)
TREE_INVBUF_TC = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)
# REPAIR_VT names further threshold voltages whose cells of every group
# timing repair may use: the 1.1 GHz grade gives LVT and SLVT, for the cones
# that miss the period, within the SLVT cap. Synthesis stays on RVT, and the
# 1.0 GHz revisions leave the list empty.
REPAIR_VT ?=
repair_libs = $(foreach vt,$(REPAIR_VT),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
REPAIR_LIBS_WC = $(call repair_libs,SS)
REPAIR_LIBS_BC = $(call repair_libs,FF)
REPAIR_LIBS_TC = $(call repair_libs,TT)
export ADDITIONAL_LEFS += $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(strip $(ABSTRACT_ODB)$(VIEWS_ODB)),)
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TREE_INVBUF_WC) $(ADDITIONAL_LIBS) $(REPAIR_LIBS_WC)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TREE_INVBUF_BC) $(ADDITIONAL_LIBS) $(REPAIR_LIBS_BC)
else
export ADDITIONAL_LIBS += $(TREE_INVBUF_$(CORNER)) $(REPAIR_LIBS_$(CORNER))
endif

# FLOORPLAN
# Utilization counts every placed cell, tap and SRAM over the core. The
# first full pass placed 1,920 um2 of cells and taps beside 16,613 um2 of
# SRAMs, so outline.py --cell-area 1920 gives a core of 180 x 198 um for 52%.
# It is as narrow as the aspect limit of 1.1 allows, since each micron of
# width costs the clock path about three times what a micron of height does.
export CORE_AREA = 1.08 1.08 181.116 198.99
export DIE_AREA = 0 0 182.196 200.07
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW_DIR)/clock_pin.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW_DIR)/eco_whitespace.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Repair keeps slews 20% inside Liberty's limit. The result chain's inputs
# cross the slice on one BUFx2 each, and sign-off's extraction put two of
# them at 337 and 354 ps against 320 (run 017).
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS = 4

# SPARE CELLS
# spare_cells.tcl covers the placed logic with clusters of one gate set, a
# scan flop and a tie cell, placed and fixed after global placement and
# before the scan stitch. Clusters are planned 7 um inside the reach, which
# leaves room for the cluster's spread and for legalisation. The nine vector
# and result SRAMs' write enables get clusters of two gate sets of their own.
# The late change's patch had 73 gates and 4 registers, and the minimums are
# half as many again.
export SPARE_REACH_UM = 25
export SPARE_MARGIN_UM = 7
export SPARE_GATES = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_RICH_PINS = fakeram_256x128/we_in fakeram_256x64/we_in
export SPARE_RICH_REACH_UM = 10
export SPARE_RICH_SETS = 2
# A spare flop more than 10 um from a register on clk itself is placed
# beside the nearest such register instead, so that the clock tree keeps
# its extent.
export SPARE_FLOP_REACH_UM = 10
export SPARE_MIN_GATES = 110
export SPARE_MIN_FLOPS = 6
# Buffers added after the spares are not counted as logic: the scan
# stitch's port buffers and test_mode buffer at the core's edges, and the
# repeaters and hold buffers of repair, which it strings along long wires
# far from any logic (hold buffers up to 29.6 um from a cluster in the trial
# placement of base 1.1). A late change rewires at their drivers and loads.
export SPARE_SKIP_CELLS = ^(scan_(in|out)_buffer_[0-9]|test_mode_buffer|hold[0-9]|wire[0-9])
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/supply_connect.tcl

# CLOCK TREE
# clock_tree.tcl builds the whole tree (register_tree.mk), so the tree
# builder is given only the port net, which has the root buffer as its one
# sink and is skipped.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets clk
include $(MRL_ROOT)/flow/register_tree.mk
# Sign-off's extraction read hold 14 ps worse than the flow's global-route
# estimate (run 017), and the top's flat timing costs a block a few more.
export HOLD_SLACK_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export MRL_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_layers.tcl

# FINISH
# Rows are filled after routing with plain fillers of both threshold
# voltages (clock and repair buffers are LVT or SLVT) and no decap cells, since decap cells
# placed then can break spacing to the wires.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# CLOSURE ECO
# The ECO upsizes every driver whose net has a pin within 10% of its slew
# limit at SS. It reads the flow's own extraction of the routed slice, which
# put output284 at 325.8 ps like sign-off's (run 022's build), so the margin
# need not cover estimated wires as repair's 20% does. It covers the wires
# that the ECO routes again and the load that a larger cell adds upstream.
export ECO_SLEW_MARGIN = 10
# The same rounds repair hold on the extracted wires with a 5 ps margin.
export ECO_HOLD_MARGIN ?= 5

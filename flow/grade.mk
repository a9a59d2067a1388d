# THE 1.1 GHZ GRADE (release 1.2)
# The base revision built again with clk at 909 ps, on base 1.1's outlines,
# pins, array, channels, grid, clock structure, spares and scan chains, from
# the same scripts and constraints. It builds in folders of its own, so that
# the 1.0 GHz databases are not touched:
#   build/mrl_slice_1100, build/mrl_top_1100   flows (variants as at 1.0 GHz)
#   build/signoff/slice-1100, top-1100          whole sign-off runs
#   build/checks-1100                           own checks
# What differs is given on the command line of the same targets:
#   CLK_PERIOD_PS   the core period, read by the constraints and ABC
#   MODE=repair     the flow's constraints mode: that of the 1.0 GHz flow, less
#                   the paths of scan_en and test_mode, which sign-off holds
#   REPAIR_VT       LVT and SLVT cells for repair (synthesis stays on RVT)
#   TREE_BALANCE_PS a buffer ahead of each of the slice's clock taps whose
#                   registers arrive more than this before the mean of all
#                   (flow/scripts/register_tree.tcl)
#   ECO_HOLD_MARGIN 1 ps for the slice's closure stage, not 5: with the taps
#                   balanced, every path under 5 ps of hold at FF is an input
#                   port's (wr_data_in into the write unit, +1.5 ps at worst),
#                   which the chip feeds from the top's west strip; the hold
#                   buffers that 5 ps asked for left two shorts on M2 that no
#                   reroute cleared (run 037)
GRADE_PERIOD_PS = 909
GRADE_SLICE_WORK = $(CURDIR)/build/mrl_slice_1100
GRADE_TOP_WORK = $(CURDIR)/build/mrl_top_1100
GRADE_VARS = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) MODE=repair REPAIR_VT='LVT SLVT' TREE_BALANCE_PS=10 ECO_HOLD_MARGIN=1 \
	SLICE_WORK=$(GRADE_SLICE_WORK) TOP_WORK=$(GRADE_TOP_WORK) \
	SIGNOFF_SLICE_OUT=build/signoff/slice-1100 SIGNOFF_TOP_OUT=build/signoff/top-1100 \
	CHECKS_WORK=$(CURDIR)/build/checks-1100 \
	SLICE_TOML=signoff/mrl_slice_1100.toml TOP_TOML=signoff/mrl_top_1100.toml
# The period is also in the environment, for the own checks' sessions, which
# read the constraints outside make.
GRADE_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory $(GRADE_VARS)

# GRADE TARGETS
# grade TARGET=... runs any target of the 1.0 GHz flow for the grade, such
# as make grade TARGET=place-slice or TARGET='SLICE_VARIANT=trial grt-slice'.
.PHONY: grade
grade:
	@test -n "$(TARGET)" || { echo "grade: give TARGET, a target of the 1.0 GHz flow"; exit 1; }
	$(GRADE_MAKE) $(TARGET)

# DROP-IN REFERENCE
# Base 1.1's slice and top at the floorplan, where outline, pins and pin
# order are final, built by the 1.0 GHz flow in the grade's folders as the
# variant "reference". Sign-off's [frozen] check compares the grade's final
# databases with them. The top's floorplan reads the abstract of the
# reference slice's floorplan, as CI's early top does; the top's pins do not
# depend on the slice's contents.
GRADE_REFERENCE = $(MAKE) --no-print-directory SLICE_WORK=$(GRADE_SLICE_WORK) TOP_WORK=$(GRADE_TOP_WORK) \
	SLICE_VARIANT=reference TOP_VARIANT=reference

.PHONY: reference-1100
reference-1100:
	@test -z "$$CLK_PERIOD_PS" || { echo "reference-1100: CLK_PERIOD_PS is set in the environment; the reference is base 1.1 at 1.0 GHz"; exit 1; }
	rm -rf $(foreach folder,results logs reports objects,$(GRADE_SLICE_WORK)/$(folder)/asap7/mrl_slice/reference \
		$(GRADE_TOP_WORK)/$(folder)/asap7/mrl_top/reference $(GRADE_TOP_WORK)/slice_abstract/$(folder)/asap7/mrl_slice/reference)
	$(GRADE_REFERENCE) floorplan-slice
	$(GRADE_REFERENCE) abstract-slice
	$(GRADE_REFERENCE) synth-top
	$(GRADE_REFERENCE) floorplan-top

# WHOLE GRADE
# The drop-in reference, then each level from empty variant folders to GDS,
# signed off whole (the slice's run beside the top's flow), then the own
# checks on the final netlists. flow/scripts/signoff_1100.sh runs the parts
# and logs each in build/logs/signoff-1100.
.PHONY: signoff-1100 signoff-1100-slice-build signoff-1100-slice-run signoff-1100-top-build signoff-1100-top-run own-checks-1100
signoff-1100:
	bash flow/scripts/signoff_1100.sh

signoff-1100-slice-build:
	$(GRADE_MAKE) signoff-slice-build

signoff-1100-slice-run:
	$(GRADE_MAKE) signoff-slice-run

signoff-1100-top-build:
	$(GRADE_MAKE) signoff-top-build

signoff-1100-top-run:
	$(GRADE_MAKE) signoff-top-run

own-checks-1100:
	$(GRADE_MAKE) own-checks

# RECORD
# A release run compares its figures with runs/signoff.csv and cannot write
# them, so a grade whose figures move is first signed off whole without the
# release bars and with --record, on a build of the same commit (make
# signoff-1100's parts), and the file is committed before the release run.
.PHONY: record-1100
record-1100:
	signoff run signoff/mrl_slice_1100.toml --record -j $(SIGNOFF_CORES) --out build/signoff/slice-1100
	signoff run signoff/mrl_top_1100.toml --record -j $(SIGNOFF_CORES) --out build/signoff/top-1100

# CONTINUOUS INTEGRATION
# The grade's configurations read their limits, design files and bench.
.PHONY: function-1100
function-1100:
	signoff run signoff/mrl_top_1100.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-function-top-1100
	signoff run signoff/mrl_slice_1100.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-function-slice-1100

# FLOW AGAINST SIGN-OFF
# The routed slice (closure variant) and top timed in one constraints mode
# (CORR_MODE) with one set of parasitics, in the flow's own session, with the
# worst setup endpoints at SS and hold endpoints at FF. CORR_SPEF defaults to
# the flow's own extraction; CORR_SPEF_FAST to CORR_SPEF.
CORR_MODE ?= func
CORR_DIR ?= $(CURDIR)/build/correlate
CORR_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
CORR_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CORR_PERIOD = $(if $(CLK_PERIOD_PS),$(CLK_PERIOD_PS),1000)

.PHONY: correlate-slice correlate-top
correlate-slice:
	mkdir -p $(CORR_DIR)
	$(SLICE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/correlate.tcl RUN_LOG_NAME_STEM=correlate_$(CORR_MODE)_$(CORR_PERIOD) \
		CORR_ODB=$(SLICE_FINAL)/6_final.odb CORR_SPEF=$(CORR_SLICE_SPEF) CORR_SPEF_FAST=$(CORR_SPEF_FAST) CORR_MODE=$(CORR_MODE) \
		CORR_OUT=$(CORR_DIR)/slice_$(CORR_MODE)_$(CORR_PERIOD)$(CORR_TAG).txt

correlate-top: TOP_SLICE = $(VIEWS_DIR)
correlate-top:
	mkdir -p $(CORR_DIR)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/correlate.tcl RUN_LOG_NAME_STEM=correlate_$(CORR_MODE)_$(CORR_PERIOD) \
		CORR_ODB=$(TOP_RESULTS)/6_final.odb CORR_SPEF=$(CORR_TOP_SPEF) CORR_SPEF_FAST=$(CORR_SPEF_FAST) CORR_MODE=$(CORR_MODE) \
		CORR_OUT=$(CORR_DIR)/top_$(CORR_MODE)_$(CORR_PERIOD)$(CORR_TAG).txt

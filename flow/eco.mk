# The ECO revision's sources are the base sources with eco/rtl.patch and, when
# it exists, eco/bench.patch applied to copies in build/eco. The copies are
# remade whenever the content of a source folder or patch changes, whatever
# the file dates say.
ECO_WORK = build/eco
ECO_STAMP = $(ECO_WORK)/sources.sha1
ECO_SOURCES = rtl tb tests/cases
ECO_PATCH = patch -p1 -d $(ECO_WORK) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# A rule here must not become the default goal of the including Makefile.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# REVISION SOURCES
.PHONY: eco-sources
eco-sources:
	@test -f eco/rtl.patch || { echo "eco-sources: eco/rtl.patch is missing"; exit 1; }
	mkdir -p $(ECO_WORK)
	{ find $(ECO_SOURCES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha1sum; sha1sum eco/*.patch; } > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else $(MAKE) --no-print-directory eco-copies; fi

# The stamp is written last, so a copy left by a failed patch is made again.
.PHONY: eco-copies
eco-copies:
	rm -rf $(ECO_STAMP) $(addprefix $(ECO_WORK)/,rtl tb tests)
	mkdir -p $(ECO_WORK)/tests
	cp -r rtl tb $(ECO_WORK)/
	cp -r tests/cases $(ECO_WORK)/tests/
	$(ECO_PATCH) -i $(CURDIR)/eco/rtl.patch
	if [ -f eco/bench.patch ]; then $(ECO_PATCH) -i $(CURDIR)/eco/bench.patch; fi
	mv $(ECO_STAMP).new $(ECO_STAMP)

# SYNTHESIS
# The revision's RTL through the base flow's synthesis, in folders of its
# own. The netlist is the ECO's source of new logic and sign-off's files.synth.
ECO_SLICE_WORK = $(CURDIR)/$(ECO_WORK)/mrl_slice
ECO_TOP_WORK = $(CURDIR)/$(ECO_WORK)/mrl_top
ECO_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_slice/eco_config.mk \
	WORK_HOME=$(ECO_SLICE_WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) RULES_PER_SLICE=$(RULES_PER_SLICE) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_top/eco_config.mk \
	WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) SLICE_ABSTRACT=$(ECO_VIEWS_DIR) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
# The revised slice's views, which the revised top reads.
ECO_VIEWS_DIR = $(ECO_SLICE_WORK)/views/eco
ECO_SLICE_SYNTH = $(ECO_SLICE_WORK)/results/asap7/mrl_slice/eco/1_2_yosys.v
ECO_TOP_SYNTH = $(ECO_TOP_WORK)/results/asap7/mrl_top/eco/1_2_yosys.v

.PHONY: synth-eco-slice synth-eco-top
synth-eco-slice: eco-sources
	$(ECO_SLICE_ORFS) synth

synth-eco-top: eco-sources
	@test -f $(ECO_VIEWS_DIR)/mrl_slice.lef || { echo "$@: no revised slice views in $(ECO_VIEWS_DIR), run make views-eco-slice"; exit 1; }
	$(ECO_TOP_ORFS) synth

# FUNCTIONAL PATCH
# eco_patch.py compares the routed base layout with the revised synthesis
# and writes the odb edits as a Tcl plan; eco_patch.tcl applies them to a
# copy of the routed database, places the new cells and routes the changed
# nets. Both netlists are read as Yosys JSON, with the cells as black boxes
# from their Liberty.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LIBS = $(wildcard $(foreach family,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz))) \
	$(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_MACRO_LIBS = $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(ECO_LIB_DIR)/$(macro).lib)
eco_json = yosys -q -p "$(foreach lib,$(ECO_CELL_LIBS) $(ECO_MACRO_LIBS) $(3),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)"

ECO_SLICE_PATCH = $(ECO_SLICE_WORK)/patch
ECO_SLICE_PATCH_ORFS = $(ECO_SLICE_ORFS) FLOW_VARIANT=eco_patch
ECO_SLICE_PATCH_RESULTS = $(ECO_SLICE_WORK)/results/asap7/mrl_slice/eco_patch
ECO_SLICE_SETUP_ORFS = $(ECO_SLICE_ORFS) FLOW_VARIANT=eco_setup
ECO_SLICE_SETUP_RESULTS = $(ECO_SLICE_WORK)/results/asap7/mrl_slice/eco_setup
ECO_SLICE_RESULTS = $(ECO_SLICE_WORK)/results/asap7/mrl_slice/eco
# Setup slack that the repair of the patched layout aims for, in ps.
ECO_SETUP_MARGIN ?= 5
ECO_RUN = SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

.PHONY: eco-plan-slice eco-layout-slice
eco-plan-slice: synth-eco-slice
	@test -f $(SLICE_FINAL)/6_final.odb || { echo "$@: no routed base slice in $(SLICE_FINAL), run make eco-slice"; exit 1; }
	mkdir -p $(ECO_SLICE_PATCH)
	$(call eco_json,$(SLICE_RESULTS)/1_2_yosys.v,$(ECO_SLICE_PATCH)/base.json)
	$(call eco_json,$(ECO_SLICE_SYNTH),$(ECO_SLICE_PATCH)/revised.json)
	$(SLICE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=eco_dump \
		ECO_ODB=$(SLICE_FINAL)/6_final.odb ECO_DUMP=$(ECO_SLICE_PATCH)/layout.txt
	$(PYTHON) flow/scripts/eco_patch.py --dump $(ECO_SLICE_PATCH)/layout.txt --base $(ECO_SLICE_PATCH)/base.json \
		--revised $(ECO_SLICE_PATCH)/revised.json --top mrl_slice --liberty $(ECO_CELL_LIBS) \
		--plan $(ECO_SLICE_PATCH)/plan.tcl --summary $(ECO_SLICE_PATCH)/summary.json

# The patched layout, then the closure ECO stage on its extraction (slew and
# hold), then the stock finish stages, as for the base revision.
eco-layout-slice: eco-plan-slice
	rm -rf $(foreach variant,eco_patch,$(foreach folder,results logs reports objects,$(ECO_SLICE_WORK)/$(folder)/asap7/mrl_slice/$(variant)))
	rm -f $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def 6_1_merged.gds,$(ECO_SLICE_RESULTS)/$(file))
	$(ECO_SLICE_PATCH_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch ECO_FREE_BLOCKAGES=1 \
		ECO_ODB=$(SLICE_FINAL)/6_final.odb ECO_SDC=$(SLICE_FINAL)/6_final.sdc ECO_PLAN=$(ECO_SLICE_PATCH)/plan.tcl
	$(ECO_SLICE_PATCH_ORFS) do-6_report
	cp $(ECO_SLICE_PATCH_RESULTS)/6_1_fill.sdc $(ECO_SLICE_PATCH_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-close-slice

# Setup repair on the patched layout's extraction, then the closure ECO
# stage (slew and hold) and the stock finish stages.
.PHONY: eco-close-slice
eco-close-slice:
	rm -rf $(foreach folder,results logs reports objects,$(ECO_SLICE_WORK)/$(folder)/asap7/mrl_slice/eco_setup)
	rm -f $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def 6_1_merged.gds,$(ECO_SLICE_RESULTS)/$(file))
	$(ECO_SLICE_SETUP_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ODB=$(ECO_SLICE_PATCH_RESULTS)/6_final.odb \
		ECO_SPEF=$(ECO_SLICE_PATCH_RESULTS)/6_final.spef ECO_SDC=$(ECO_SLICE_PATCH_RESULTS)/6_final.sdc
	$(ECO_SLICE_SETUP_ORFS) do-6_report
	cp $(ECO_SLICE_SETUP_RESULTS)/6_1_fill.sdc $(ECO_SLICE_SETUP_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/eco_closure.tcl RUN_LOG_NAME_STEM=6_0_eco_closure \
		ECO_ODB=$(ECO_SLICE_SETUP_RESULTS)/6_final.odb ECO_SPEF=$(ECO_SLICE_SETUP_RESULTS)/6_final.spef ECO_SDC=$(ECO_SLICE_SETUP_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) do-6_report
	cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) do-gds

ECO_TOP_PATCH = $(ECO_TOP_WORK)/patch
ECO_TOP_PATCH_ORFS = $(ECO_TOP_ORFS) FLOW_VARIANT=eco_patch
ECO_TOP_PATCH_RESULTS = $(ECO_TOP_WORK)/results/asap7/mrl_top/eco_patch
ECO_TOP_SETUP_ORFS = $(ECO_TOP_ORFS) FLOW_VARIANT=eco_setup
ECO_TOP_SETUP_RESULTS = $(ECO_TOP_WORK)/results/asap7/mrl_top/eco_setup
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/mrl_top/eco
ECO_TOP_BOUNDARY_ORFS = $(ECO_TOP_ORFS) FLOW_VARIANT=eco_boundary
ECO_TOP_BOUNDARY_RESULTS = $(ECO_TOP_WORK)/results/asap7/mrl_top/eco_boundary
# The top has no closure stage of its own in the base revision; the slice's
# serves, with the slice's margins.
ECO_TOP_CLOSURE = ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=5
# Slew at SS, in ps, above which a slice input gets a repeater in the
# revision's top (flow/mrl_top/eco_boundary.tcl): the kit's limit for the
# cells that receive it inside the slice.
ECO_BOUNDARY_SLEW = 320

.PHONY: eco-plan-top eco-layout-top
eco-plan-top: synth-eco-top
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "$@: no routed base top in $(TOP_RESULTS), run make signoff-top"; exit 1; }
	mkdir -p $(ECO_TOP_PATCH)
	$(call eco_json,$(TOP_RESULTS)/1_2_yosys.v,$(ECO_TOP_PATCH)/base.json,$(ECO_VIEWS_DIR)/mrl_slice_WC.lib)
	$(call eco_json,$(ECO_TOP_SYNTH),$(ECO_TOP_PATCH)/revised.json,$(ECO_VIEWS_DIR)/mrl_slice_WC.lib)
	$(TOP_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=eco_dump \
		ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_DUMP=$(ECO_TOP_PATCH)/layout.txt
	$(PYTHON) flow/scripts/eco_patch.py --dump $(ECO_TOP_PATCH)/layout.txt --base $(ECO_TOP_PATCH)/base.json \
		--revised $(ECO_TOP_PATCH)/revised.json --top mrl_top --liberty $(ECO_CELL_LIBS) \
		--plan $(ECO_TOP_PATCH)/plan.tcl --summary $(ECO_TOP_PATCH)/summary.json

eco-layout-top: eco-plan-top
	rm -rf $(foreach variant,eco_patch,$(foreach folder,results logs reports objects,$(ECO_TOP_WORK)/$(folder)/asap7/mrl_top/$(variant)))
	rm -f $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def 6_1_merged.gds,$(ECO_TOP_RESULTS)/$(file))
	$(ECO_TOP_PATCH_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch \
		ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_PLAN=$(ECO_TOP_PATCH)/plan.tcl
	$(ECO_TOP_PATCH_ORFS) do-6_report
	cp $(ECO_TOP_PATCH_RESULTS)/6_1_fill.sdc $(ECO_TOP_PATCH_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-close-top

# Setup repair on the patched layout's extraction, repeaters for the slice
# inputs over ECO_BOUNDARY_SLEW, then the closure ECO stage (slew and hold)
# and the stock finish stages.
.PHONY: eco-close-top
eco-close-top:
	rm -rf $(foreach folder,results logs reports objects,$(ECO_TOP_WORK)/$(folder)/asap7/mrl_top/eco_setup)
	rm -f $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def 6_1_merged.gds,$(ECO_TOP_RESULTS)/$(file))
	$(ECO_TOP_SETUP_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ODB=$(ECO_TOP_PATCH_RESULTS)/6_final.odb \
		ECO_SPEF=$(ECO_TOP_PATCH_RESULTS)/6_final.spef ECO_SDC=$(ECO_TOP_PATCH_RESULTS)/6_final.sdc
	$(ECO_TOP_SETUP_ORFS) do-6_report
	cp $(ECO_TOP_SETUP_RESULTS)/6_1_fill.sdc $(ECO_TOP_SETUP_RESULTS)/6_final.sdc
	rm -rf $(foreach folder,results logs reports objects,$(ECO_TOP_WORK)/$(folder)/asap7/mrl_top/eco_boundary)
	$(ECO_TOP_BOUNDARY_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_top/eco_boundary.tcl RUN_LOG_NAME_STEM=6_0_eco_boundary \
		ECO_BOUNDARY_SLEW=$(ECO_BOUNDARY_SLEW) ECO_ODB=$(ECO_TOP_SETUP_RESULTS)/6_final.odb \
		ECO_SPEF=$(ECO_TOP_SETUP_RESULTS)/6_final.spef ECO_SDC=$(ECO_TOP_SETUP_RESULTS)/6_final.sdc
	$(ECO_TOP_BOUNDARY_ORFS) do-6_report
	cp $(ECO_TOP_BOUNDARY_RESULTS)/6_1_fill.sdc $(ECO_TOP_BOUNDARY_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) $(ECO_TOP_CLOSURE) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/eco_closure.tcl RUN_LOG_NAME_STEM=6_0_eco_closure \
		ECO_ODB=$(ECO_TOP_BOUNDARY_RESULTS)/6_final.odb ECO_SPEF=$(ECO_TOP_BOUNDARY_RESULTS)/6_final.spef ECO_SDC=$(ECO_TOP_BOUNDARY_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) do-6_report
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) do-gds

# VIEWS AND SIGN-OFF
# The revised slice's views as for the base (one corner a session), then
# each level of the revision signed off whole on its own configuration.
.PHONY: views-eco-slice signoff-eco-slice signoff-eco-top signoff-eco
.PHONY: signoff-eco-slice-build signoff-eco-slice-run signoff-eco-top-build signoff-eco-top-run
views-eco-slice:
	rm -rf $(ECO_VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
		$(ECO_SLICE_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNER=$$corner \
			VIEWS_ODB=$(ECO_SLICE_RESULTS)/6_final.odb VIEWS_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef VIEWS_DIR=$(ECO_VIEWS_DIR) || exit 1; \
	done
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/mrl_slice.gds

SIGNOFF_ECO_SLICE_OUT ?= build/signoff/slice-eco-full
SIGNOFF_ECO_TOP_OUT ?= build/signoff/top-eco-full

signoff-eco-slice:
	$(MAKE) --no-print-directory signoff-eco-slice-build
	$(MAKE) --no-print-directory signoff-eco-slice-run

signoff-eco-slice-build:
	$(MAKE) --no-print-directory eco-layout-slice
	$(MAKE) --no-print-directory views-eco-slice

signoff-eco-slice-run:
	signoff run signoff/mrl_slice_eco.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_ECO_SLICE_OUT)

signoff-eco-top:
	$(MAKE) --no-print-directory signoff-eco-top-build
	$(MAKE) --no-print-directory signoff-eco-top-run

signoff-eco-top-build:
	$(MAKE) --no-print-directory eco-layout-top

signoff-eco-top-run:
	signoff run signoff/mrl_top_eco.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_ECO_TOP_OUT)

signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-slice || status=1; \
	$(MAKE) --no-print-directory signoff-eco-top || status=1; \
	exit $$status

# OWN CHECKS
# The project's own checks on the revision's final netlists and databases:
# the same targets, pointed at the revision's sign-off runs and layouts.
ECO_CHECK_VARS = SIGNOFF_SLICE_OUT=$(SIGNOFF_ECO_SLICE_OUT) SIGNOFF_TOP_OUT=$(SIGNOFF_ECO_TOP_OUT) \
	CHECKS_WORK=$(CURDIR)/build/checks-eco SLICE_WORK=$(ECO_SLICE_WORK) SLICE_ECO_VARIANT=eco \
	TOP_WORK=$(ECO_TOP_WORK) TOP_VARIANT=eco FLOORPLAN_CHECK_ARGS=--eco-base=$(SLICE_FINAL)/6_final.odb \
	TOP_FLOORPLAN_CHECK_ARGS=--eco-base=$(TOP_RESULTS)/6_final.odb
ECO_OWN_CHECKS = fourstate-netlist slvt-share flat-timing flat-clock scan-shift-slice scan-shift-top \
	floorplan-final-slice floorplan-final-top

.PHONY: own-checks-eco
own-checks-eco:
	status=0; for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || status=1; done; exit $$status

# FUNCTION
.PHONY: function-eco-top function-eco-slice
function-eco-top: eco-sources
	signoff run signoff/mrl_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-eco-top

function-eco-slice: eco-sources
	signoff run signoff/mrl_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-eco-slice

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)

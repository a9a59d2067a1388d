# The drop flag revision's sources are the base sources with
# eco/metal_rtl.patch and, when it exists, eco/metal_bench.patch applied to
# copies in build/metal. As for the ECO revision, the copies are remade
# whenever the content of a source folder or patch changes.
METAL_WORK = build/metal
METAL_STAMP = $(METAL_WORK)/sources.sha1
METAL_SOURCES = rtl tb tests/cases
METAL_PATCHES = eco/metal_rtl.patch $(wildcard eco/metal_bench.patch)
METAL_PATCH = patch -p1 -d $(METAL_WORK) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# A rule here must not become the default goal of the including Makefile.
METAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# REVISION SOURCES
.PHONY: metal-sources metal-copies
metal-sources:
	@test -f eco/metal_rtl.patch || { echo "metal-sources: eco/metal_rtl.patch is missing"; exit 1; }
	mkdir -p $(METAL_WORK)
	{ find $(METAL_SOURCES) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha1sum; sha1sum $(METAL_PATCHES); } > $(METAL_STAMP).new
	if cmp -s $(METAL_STAMP).new $(METAL_STAMP); then rm $(METAL_STAMP).new; else $(MAKE) --no-print-directory metal-copies; fi

metal-copies:
	rm -rf $(METAL_STAMP) $(addprefix $(METAL_WORK)/,rtl tb tests)
	mkdir -p $(METAL_WORK)/tests
	cp -r rtl tb $(METAL_WORK)/
	cp -r tests/cases $(METAL_WORK)/tests/
	$(METAL_PATCH) -i $(CURDIR)/eco/metal_rtl.patch
	if [ -f eco/metal_bench.patch ]; then $(METAL_PATCH) -i $(CURDIR)/eco/metal_bench.patch; fi
	mv $(METAL_STAMP).new $(METAL_STAMP)

# SYNTHESIS
# The patched top through the base flow's synthesis, on the base slice's
# views, so that its registers keep the base netlist's names. The netlist is
# sign-off's files.synth for the revision.
METAL_TOP_WORK = $(CURDIR)/$(METAL_WORK)/mrl_top
METAL_VIEWS_DIR = $(SLICE_WORK)/views/base
METAL_TOP_SYNTH = $(METAL_TOP_WORK)/results/asap7/mrl_top/metal/1_2_yosys.v
METAL_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_top/metal_config.mk \
	WORK_HOME=$(METAL_TOP_WORK) FLOW_VARIANT=metal \
	NUM_CORES=$(NUM_CORES) SLICE_ABSTRACT=$(METAL_VIEWS_DIR) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: synth-metal-top
synth-metal-top: metal-sources
	@test -f $(METAL_VIEWS_DIR)/mrl_slice.lef || { echo "$@: no base slice views in $(METAL_VIEWS_DIR), run make views-slice"; exit 1; }
	$(METAL_TOP_ORFS) synth

# METAL-ONLY CHANGE
# eco_patch.py --spares derives the patch from the routed base top and the
# patched synthesis as for the late change, then maps it onto the top's
# free spare cells (spare_map.py). metal_patch.tcl moves only pins and
# routes only the touched nets; the stock finish stages then write the
# revision's 6_final files.
METAL_TOP_PATCH = $(METAL_TOP_WORK)/patch
METAL_TOP_RESULTS = $(METAL_TOP_WORK)/results/asap7/mrl_top/metal
SPARE_PREFIX = spare_

.PHONY: metal-plan-top metal-layout-top
metal-plan-top: synth-metal-top
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "$@: no routed base top in $(TOP_RESULTS), run make signoff-top-build"; exit 1; }
	rm -rf $(METAL_TOP_PATCH)
	mkdir -p $(METAL_TOP_PATCH)
	$(call eco_json,$(TOP_RESULTS)/1_2_yosys.v,$(METAL_TOP_PATCH)/base.json,$(METAL_VIEWS_DIR)/mrl_slice_WC.lib)
	$(call eco_json,$(METAL_TOP_SYNTH),$(METAL_TOP_PATCH)/revised.json,$(METAL_VIEWS_DIR)/mrl_slice_WC.lib)
	$(TOP_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=metal_dump \
		ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_DUMP=$(METAL_TOP_PATCH)/layout.txt
	$(PYTHON) flow/scripts/eco_patch.py --dump $(METAL_TOP_PATCH)/layout.txt --base $(METAL_TOP_PATCH)/base.json \
		--revised $(METAL_TOP_PATCH)/revised.json --top mrl_top --liberty $(ECO_CELL_LIBS) \
		--spares $(SPARE_PREFIX) --work $(METAL_TOP_PATCH)/map \
		--plan $(METAL_TOP_PATCH)/plan.tcl --summary $(METAL_TOP_PATCH)/summary.json

metal-layout-top: metal-plan-top
	rm -f $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.gds 6_final.v 6_final.def 6_1_merged.gds,$(METAL_TOP_RESULTS)/$(file))
	$(METAL_TOP_ORFS) $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_patch.tcl RUN_LOG_NAME_STEM=6_0_metal_patch \
		ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_PLAN=$(METAL_TOP_PATCH)/plan.tcl
	$(METAL_TOP_ORFS) do-6_report
	cp $(METAL_TOP_RESULTS)/6_1_fill.sdc $(METAL_TOP_RESULTS)/6_final.sdc
	$(METAL_TOP_ORFS) do-gds

# SIGN-OFF
SIGNOFF_METAL_TOP_OUT ?= build/signoff/top-metal-full

.PHONY: signoff-metal-top signoff-metal-top-build signoff-metal-top-run
signoff-metal-top:
	$(MAKE) --no-print-directory signoff-metal-top-build
	$(MAKE) --no-print-directory signoff-metal-top-run

signoff-metal-top-build:
	$(MAKE) --no-print-directory metal-layout-top

signoff-metal-top-run:
	signoff run signoff/mrl_top_metal.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_METAL_TOP_OUT)

# OWN CHECKS
# The base slice with the revision's top.
METAL_CHECK_VARS = SIGNOFF_TOP_OUT=$(SIGNOFF_METAL_TOP_OUT) CHECKS_WORK=$(CURDIR)/build/checks-metal \
	TOP_WORK=$(METAL_TOP_WORK) TOP_VARIANT=metal TOP_FLOORPLAN_CHECK_ARGS=--eco-base=$(TOP_RESULTS)/6_final.odb
METAL_OWN_CHECKS = fourstate-netlist slvt-share flat-timing flat-clock scan-shift-top floorplan-final-top

.PHONY: own-checks-metal
own-checks-metal:
	status=0; for check in $(METAL_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $(METAL_CHECK_VARS) $$check || status=1; done; exit $$status

# FUNCTION
.PHONY: function-metal-top
function-metal-top: metal-sources
	signoff run signoff/mrl_top_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-metal-top

.DEFAULT_GOAL := $(METAL_DEFAULT_GOAL)

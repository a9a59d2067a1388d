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

# FUNCTION
.PHONY: function-metal-top
function-metal-top: metal-sources
	signoff run signoff/mrl_top_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-metal-top

.DEFAULT_GOAL := $(METAL_DEFAULT_GOAL)

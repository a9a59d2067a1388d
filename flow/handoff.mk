HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = WC TC BC
HANDOFF_MODES = func shift
HANDOFF_SDC = tclsh $(CURDIR)/flow/scripts/handoff_sdc.tcl

# Hand-off names of the ORFS corners
PVT_WC = SS
PVT_TC = TT
PVT_BC = FF

# $(call handoff_require,FILES,HINT): fail on the first file that is missing.
handoff_require = for file in $(1); do test -f $$file || { echo "$@: $$file is missing; $(2)"; exit 1; }; done

# $(call handoff_stamp,FILES,STAMP,TARGET): make TARGET when the sha1sums of
# FILES differ from STAMP, whatever the file dates say. TARGET writes the
# stamp last, so files left by a failed run are made again.
define handoff_stamp
mkdir -p $(HANDOFF_WORK)
sha1sum $(1) $(CURDIR)/flow/handoff.mk > $(2).new
if cmp -s $(2).new $(2); then rm $(2).new; else $(MAKE) --no-print-directory $(3); fi
endef

# $(call handoff_latency,FILE,FIELDS): the latency in ps on the line of FILE that starts with FIELDS.
handoff_latency = $$(awk '$$0 ~ /^$(2) / { print $$NF }' $(1))

.PHONY: handoff handoff-base handoff-eco handoff-slice handoff-top handoff-manifest
# The three revisions at 1.0 GHz and the 1.1 GHz grade: the base in
# build/handoff, the late change's in build/handoff/eco, the drop flag's top
# in build/handoff/metal and the grade in build/handoff/1100, each with its
# own manifest. Each part can also be made alone.
handoff:
	$(MAKE) --no-print-directory handoff-base
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory handoff-metal
	$(MAKE) --no-print-directory handoff-1100

handoff-base:
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top

# The revision's views come from its own folders (flow/eco.mk): the same
# targets, pointed at the revised slice's views and final files and the
# revised top's final files.
HANDOFF_ECO_VARS = SLICE_WORK=$(ECO_SLICE_WORK) SLICE_VARIANT=eco SLICE_ECO_VARIANT=eco \
	TOP_WORK=$(ECO_TOP_WORK) TOP_VARIANT=eco HANDOFF_DIR=$(CURDIR)/build/handoff/eco

handoff-eco:
	$(MAKE) --no-print-directory $(HANDOFF_ECO_VARS) handoff-base

# The drop flag revision changes the top alone, so only its top's views are
# written, beside the base slice's, in build/handoff/metal.
HANDOFF_METAL_VARS = TOP_WORK=$(METAL_TOP_WORK) TOP_VARIANT=metal HANDOFF_DIR=$(CURDIR)/build/handoff/metal

.PHONY: handoff-metal
handoff-metal:
	$(MAKE) --no-print-directory $(HANDOFF_METAL_VARS) handoff-top

# The 1.1 GHz grade (flow/grade.mk): the base revision's targets, pointed at
# the grade's folders, with the grade's period in the environment, so that
# the top's views and every constraints file are written at 909 ps.
# Its repair used LVT and SLVT cells of every group, whose Liberty the top's
# views read too (REPAIR_VT).
HANDOFF_1100_VARS = SLICE_WORK=$(GRADE_SLICE_WORK) TOP_WORK=$(GRADE_TOP_WORK) HANDOFF_DIR=$(CURDIR)/build/handoff/1100 \
	REPAIR_VT='LVT SLVT'

.PHONY: handoff-1100
handoff-1100:
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory $(HANDOFF_1100_VARS) handoff-base

# MRL_SLICE
HANDOFF_SLICE = $(HANDOFF_DIR)/mrl_slice
HANDOFF_SLICE_INPUTS = $(VIEWS_DIR)/mrl_slice.lef $(VIEWS_DIR)/mrl_slice.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/mrl_slice_$(corner).lib $(VIEWS_DIR)/mrl_slice_clock_$(corner).txt) \
	$(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.spef $(SLICE_FINAL)/6_final.gds \
	$(CURDIR)/constraints/mrl_slice.sdc $(CURDIR)/flow/scripts/handoff_sdc.tcl

# The views must be those of the closure database, which views-slice copies
# its GDS from.
handoff-slice:
	@$(call handoff_require,$(HANDOFF_SLICE_INPUTS),run make views-slice)
	@cmp -s $(VIEWS_DIR)/mrl_slice.gds $(SLICE_FINAL)/6_final.gds || { echo "$@: $(VIEWS_DIR) is not from $(SLICE_FINAL); run make views-slice"; exit 1; }
	$(call handoff_stamp,$(HANDOFF_SLICE_INPUTS),$(HANDOFF_WORK)/mrl_slice.sha1,handoff-slice-files)
	$(MAKE) --no-print-directory handoff-manifest

.PHONY: handoff-slice-files
handoff-slice-files:
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_WORK)/mrl_slice.sha1
	mkdir -p $(HANDOFF_SLICE)
	cp $(VIEWS_DIR)/mrl_slice.gds $(VIEWS_DIR)/mrl_slice.lef $(HANDOFF_SLICE)/
	cp $(SLICE_FINAL)/6_final.v $(HANDOFF_SLICE)/mrl_slice.v
	cp $(SLICE_FINAL)/6_final.spef $(HANDOFF_SLICE)/mrl_slice.spef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(VIEWS_DIR)/mrl_slice_$(corner).lib $(HANDOFF_SLICE)/mrl_slice_$(PVT_$(corner)).lib &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		$(HANDOFF_SDC) sdc=constraints/mrl_slice.sdc mode=$(mode) corner=$(PVT_$(corner)) out=$(HANDOFF_SLICE)/mrl_slice_$(mode)_$(PVT_$(corner)).sdc \
			"basis=the mean arrival of the slice's registers from its clk pin in the slice's views (mrl_slice_clock_$(corner).txt)" \
			latency.clk=$(call handoff_latency,$(VIEWS_DIR)/mrl_slice_clock_$(corner).txt,mean_register_arrival_ps) &&)) true
	mv $(HANDOFF_WORK)/mrl_slice.sha1.new $(HANDOFF_WORK)/mrl_slice.sha1

# MRL_TOP
# The top's Liberty and abstract are written here, one corner a session, in
# the manner of the slice's views. The top's configuration loads two corners,
# so CORNERS is emptied and each session's libraries are given in full.
HANDOFF_TOP = $(HANDOFF_DIR)/mrl_top
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/mrl_top_views
HANDOFF_TOP_FINAL = $(foreach file,odb spef v gds,$(TOP_RESULTS)/6_final.$(file))
HANDOFF_TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/mrl_slice_$(corner).lib) \
	$(CURDIR)/constraints/mrl_top.sdc $(CURDIR)/flow/mrl_top/views.tcl $(CURDIR)/flow/mrl_top/config.mk
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_VIEWS)/mrl_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/mrl_top_$(corner).lib $(HANDOFF_TOP_VIEWS)/mrl_top_clock_$(corner).txt) \
	$(CURDIR)/constraints/mrl_top.sdc $(CURDIR)/flow/scripts/handoff_sdc.tcl

HANDOFF_TOP_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_top/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/orfs \
	FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	SLICE_ABSTRACT=$(VIEWS_DIR) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
	CORNERS= \
	RUN_SCRIPT=$(CURDIR)/flow/mrl_top/views.tcl \
	VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(TOP_RESULTS)/6_final.spef VIEWS_DIR=$(HANDOFF_TOP_VIEWS)
handoff_top_libs = $(VIEWS_DIR)/mrl_slice_$(1).lib \
	$(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
	$(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(PVT_$(1))_nldm_220122.lib.gz) \
	$(foreach vt,$(REPAIR_VT),$(foreach group,AO_$(vt)_$(PVT_$(1))_nldm_211120.lib.gz OA_$(vt)_$(PVT_$(1))_nldm_211120.lib.gz \
		SIMPLE_$(vt)_$(PVT_$(1))_nldm_211120.lib.gz SEQ_$(vt)_$(PVT_$(1))_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

handoff-top:
	@$(call handoff_require,$(HANDOFF_TOP_FINAL),run make finish-top)
	@$(call handoff_require,$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/mrl_slice_$(corner).lib),run make views-slice)
	$(call handoff_stamp,$(HANDOFF_TOP_VIEW_INPUTS),$(HANDOFF_WORK)/mrl_top_views.sha1,handoff-top-views)
	$(call handoff_stamp,$(HANDOFF_TOP_INPUTS),$(HANDOFF_WORK)/mrl_top.sha1,handoff-top-files)
	$(MAKE) --no-print-directory handoff-manifest

.PHONY: handoff-top-views handoff-top-files
handoff-top-views:
	rm -rf $(HANDOFF_TOP_VIEWS) $(HANDOFF_WORK)/mrl_top_views.sha1
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_RUN) CORNER=$(corner) ADDITIONAL_LIBS='$(call handoff_top_libs,$(corner))' \
		RUN_LOG_NAME_STEM=views_$(corner) run &&) true
	mv $(HANDOFF_WORK)/mrl_top_views.sha1.new $(HANDOFF_WORK)/mrl_top_views.sha1

handoff-top-files:
	rm -rf $(HANDOFF_TOP) $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_WORK)/mrl_top.sha1
	mkdir -p $(HANDOFF_TOP)
	$(foreach file,v spef gds,cp $(TOP_RESULTS)/6_final.$(file) $(HANDOFF_TOP)/mrl_top.$(file) &&) true
	cp $(HANDOFF_TOP_VIEWS)/mrl_top.lef $(HANDOFF_TOP)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_VIEWS)/mrl_top_$(corner).lib $(HANDOFF_TOP)/mrl_top_$(PVT_$(corner)).lib &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		$(HANDOFF_SDC) sdc=constraints/mrl_top.sdc mode=$(mode) corner=$(PVT_$(corner)) out=$(HANDOFF_TOP)/mrl_top_$(mode)_$(PVT_$(corner)).sdc \
			"basis=the mean arrival of the top's port registers from the clock's port in the top's views (mrl_top_clock_$(corner).txt)" \
			latency.clk=$(call handoff_latency,$(HANDOFF_TOP_VIEWS)/mrl_top_clock_$(corner).txt,clk mean_port_register_arrival_ps) \
			latency.reg_clk=$(call handoff_latency,$(HANDOFF_TOP_VIEWS)/mrl_top_clock_$(corner).txt,reg_clk mean_port_register_arrival_ps) &&)) true
	mv $(HANDOFF_WORK)/mrl_top.sha1.new $(HANDOFF_WORK)/mrl_top.sha1

# MANIFEST
# Every file of the designs handed off so far, with its size in bytes and
# its sha1.
HANDOFF_DESIGNS = $(notdir $(wildcard $(HANDOFF_SLICE) $(HANDOFF_TOP)))

handoff-manifest:
	@test -n "$(HANDOFF_DESIGNS)" || { echo "$@: nothing handed off in $(HANDOFF_DIR)"; exit 1; }
	cd $(HANDOFF_DIR) && { echo "# bytes, sha1 and file, written by make handoff"; \
		find $(HANDOFF_DESIGNS) -type f | LC_ALL=C sort | while read -r file; do \
			size=$$(stat -c %s "$$file") && sum=$$(sha1sum "$$file") && echo "$$size $$sum" || exit 1; \
		done; } > MANIFEST.txt.new
	mv $(HANDOFF_DIR)/MANIFEST.txt.new $(HANDOFF_DIR)/MANIFEST.txt

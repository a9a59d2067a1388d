TOP_VARIANT ?= base
TOP_WORK ?= $(CURDIR)/build/mrl_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mrl_top/$(TOP_VARIANT)

# SLICE ABSTRACT
# The views come from the placed slice, or from its floorplan while it has
# no placement. Each corner's Liberty is written in a session of its own.
ABSTRACT_WORK = $(TOP_WORK)/slice_abstract
SLICE_ABSTRACT = $(ABSTRACT_WORK)/results/asap7/mrl_slice/$(SLICE_VARIANT)
ABSTRACT_CORNERS ?= WC BC
ABSTRACT_ODB ?= $(firstword $(wildcard $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/2_floorplan.odb))

ABSTRACT_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_slice/config.mk \
	WORK_HOME=$(ABSTRACT_WORK) \
	FLOW_VARIANT=$(SLICE_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	RULES_PER_SLICE=$(RULES_PER_SLICE) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
	RUN_SCRIPT=$(CURDIR)/flow/mrl_top/slice_abstract.tcl \
	ABSTRACT_ODB=$(ABSTRACT_ODB) \
	SLICE_SDC=$(CURDIR)/constraints/mrl_slice.sdc

.PHONY: abstract-slice
abstract-slice:
	@test -n "$(ABSTRACT_ODB)" || { echo "abstract-slice: no placed or floorplanned slice in $(SLICE_RESULTS)"; exit 1; }
	for corner in $(ABSTRACT_CORNERS); do \
		$(ABSTRACT_RUN) CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# MRL_TOP
# The top's full flow reads the routed slice's views (make views-slice);
# early work and CI read the abstract of the placed slice.
TOP_SLICE ?= $(SLICE_ABSTRACT)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	SLICE_ABSTRACT=$(TOP_SLICE) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
TOP_RUN = $(TOP_ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run
TOP_STAGE ?= 3_place

.PHONY: synth-top floorplan-top place-top repair-top grt-top clean-top
# The stock flow does not see a new abstract, so the top's stages are
# cleared after abstract-slice.
clean-top:
	rm -rf $(foreach folder,results logs reports objects,$(TOP_WORK)/$(folder)/asap7/mrl_top/$(TOP_VARIANT))

synth-top:
	@test -f $(TOP_SLICE)/mrl_slice.lef || { echo "synth-top: no slice views in $(TOP_SLICE), run abstract-slice or views-slice first"; exit 1; }
	$(TOP_ORFS) synth

floorplan-top:
	$(TOP_ORFS) floorplan

place-top:
	$(TOP_ORFS) place

# The stock flow's optional timing repair after placement, written beside
# 3_place as 3_6_place_repair_timing; report-top and grt-top read it with
# TOP_STAGE=3_6_place_repair_timing.
repair-top: place-top
	$(TOP_ORFS) place_repair_timing

grt-top: place-top
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_top/trial_grt.tcl RUN_LOG_NAME_STEM=5_0_trial_grt_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

# CLOCK TREE, ROUTING AND FINISH
.PHONY: cts-top route-top finish-top
cts-top:
	$(TOP_ORFS) cts

route-top:
	$(TOP_ORFS) route

finish-top:
	$(TOP_ORFS) finish

# SIGN-OFF
# The top is rebuilt from an empty variant folder on the routed slice's views
# and signed off whole.
SIGNOFF_TOP_OUT ?= build/signoff/top-full

.PHONY: signoff-top signoff-top-build signoff-top-run
signoff-top:
	$(MAKE) --no-print-directory signoff-top-build
	$(MAKE) --no-print-directory signoff-top-run

signoff-top-build:
	@test -f $(VIEWS_DIR)/mrl_slice.gds || { echo "$@: no routed slice views in $(VIEWS_DIR), run views-slice first"; exit 1; }
	rm -rf $(foreach folder,results logs reports objects,$(TOP_WORK)/$(folder)/asap7/mrl_top/$(TOP_VARIANT))
	$(MAKE) --no-print-directory TOP_SLICE=$(VIEWS_DIR) synth-top
	$(MAKE) --no-print-directory TOP_SLICE=$(VIEWS_DIR) finish-top
	$(MAKE) --no-print-directory TOP_SLICE=$(VIEWS_DIR) closure-top

# CLOSURE
# The slice's closure ECO stage on the routed top's own extraction, in place:
# drivers within 10% of their slew limit at SS are upsized and hold is
# repaired to 5 ps, then the stock finish stages write 6_final again. Repair
# with a 35% margin on estimated wires left one repeater 4.3 ps over its
# limit in run 033 (place2043, 324.3 ps against 320).
TOP_CLOSURE = ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=5

.PHONY: closure-top
closure-top:
	$(foreach file,odb spef sdc,cp $(TOP_RESULTS)/6_final.$(file) $(TOP_RESULTS)/6_routed.$(file) &&) true
	$(TOP_RUN) $(TOP_CLOSURE) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/eco_closure.tcl RUN_LOG_NAME_STEM=6_0_closure \
		ECO_ODB=$(TOP_RESULTS)/6_routed.odb ECO_SPEF=$(TOP_RESULTS)/6_routed.spef ECO_SDC=$(TOP_RESULTS)/6_routed.sdc
	$(TOP_ORFS) do-6_report
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_ORFS) do-gds

# The configuration that signoff-top-run judges (the grade gives its own).
TOP_TOML ?= signoff/mrl_top.toml

signoff-top-run:
	signoff run $(TOP_TOML) $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_TOP_OUT)

.PHONY: report-top
report-top:
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_top/report_place.tcl RUN_LOG_NAME_STEM=report_paths_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)

# BUMPS
# The bump sites and their feed points on the M9 mesh, for the sign-off
# configuration's [power] sources.
BUMPS_STAGE ?= 2_floorplan
.PHONY: bumps-top
bumps-top:
	openroad -python -exit $(CURDIR)/flow/mrl_top/bumps.py --odb $(TOP_RESULTS)/$(BUMPS_STAGE).odb \
		--out $(CURDIR)/signoff/mrl_top.bumps.toml

# FLOORPLAN CHECKER
TOP_CHECK_STAGE ?= 3_place
.PHONY: check-floorplan-top test-check-floorplan-top
check-floorplan-top:
	openroad -python -exit $(CURDIR)/scripts/check_floorplan_top.py \
		--odb $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb --config $(CURDIR)/flow/mrl_top/config.mk $(TOP_FLOORPLAN_CHECK_ARGS)

test-check-floorplan-top:
	$(PYTHON) tests/test_check_floorplan_top.py --odb $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb \
		--config $(CURDIR)/flow/mrl_top/config.mk --work $(TOP_WORK)/checker_cases

# LAYOUT PICTURE
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_SLICE)/mrl_slice.lef
TOP_IMAGE_STAGE ?= 3_place
TOP_IMAGE ?= $(CURDIR)/runs/img/mrl_top_place.png

.PHONY: image-top
image-top:
	$(TOP_ORFS) $(TOP_IMAGE_STAGE).odb.def
	klayout -zz -r $(CURDIR)/flow/mrl_top/layout_image.py -rd design=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb.def \
		-rd lefs="$(TOP_LEFS)" -rd out=$(TOP_IMAGE)

TOP_ROUTE_IMAGE ?= $(CURDIR)/runs/img/mrl_top_route.png

.PHONY: image-route-top
image-route-top:
	klayout -zz -r $(CURDIR)/flow/scripts/route_image.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd out=$(TOP_ROUTE_IMAGE)

TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_FLOORPLAN_IMAGE ?= $(CURDIR)/runs/img/mrl_top_floorplan.png

.PHONY: image-top-floorplan
image-top-floorplan:
	openroad -python -exit $(CURDIR)/flow/mrl_top/floorplan_image.py --odb $(TOP_FLOORPLAN_ODB) --out $(TOP_FLOORPLAN_IMAGE)

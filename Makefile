NUM_CORES ?= 8
RULES_PER_SLICE ?= 512
SLICE_VARIANT ?= base
SLICE_WORK ?= $(CURDIR)/build/mrl_slice
PYTHON ?= python3
include flow/eco.mk
include flow/metal.mk

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is banned so that every flop maps to DFFHQN, which has a scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# MRL_SLICE
SLICE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mrl_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(NUM_CORES) \
	RULES_PER_SLICE=$(RULES_PER_SLICE) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
SLICE_ORFS = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/mrl_slice/$(SLICE_VARIANT)

# The closure ECO writes the finished slice as a variant of its own, whose
# 6_final files the views, the sign-off and the own checks read.
SLICE_ECO_VARIANT ?= closure
SLICE_ECO_ORFS = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_ECO_VARIANT)
SLICE_FINAL = $(SLICE_WORK)/results/asap7/mrl_slice/$(SLICE_ECO_VARIANT)

# ORFS's run target pipes through tee, so bash with pipefail keeps the script's exit status.
SLICE_RUN = $(SLICE_ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run
SLICE_ECO_RUN = $(SLICE_ECO_ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice
synth-slice:
	$(SLICE_ORFS) synth

floorplan-slice:
	$(SLICE_ORFS) floorplan

place-slice:
	$(SLICE_ORFS) place

cts-slice:
	$(SLICE_ORFS) cts

grt-slice: place-slice
	$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/trial_grt.tcl RUN_LOG_NAME_STEM=5_0_trial_grt

.PHONY: gp-slice check-slice check-floorplan-slice ci-slice
gp-slice:
	$(SLICE_ORFS) 3_3_place_gp

CHECK_STAGE ?= 3_place
CHECK_ODB ?= $(SLICE_RESULTS)/$(CHECK_STAGE).odb
CHECK_PLACEMENT = $(if $(filter 3_3_place_gp,$(CHECK_STAGE)),macros,all)
CHECK_MODES ?= func shift

check-slice:
	$(foreach mode,$(CHECK_MODES),$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks_$(mode) MODE=$(mode) CHECK_ODB=$(CHECK_ODB) CHECK_PLACEMENT=$(CHECK_PLACEMENT) &&) true

check-floorplan-slice:
	openroad -python -exit $(CURDIR)/scripts/check_floorplan.py \
		--odb $(CHECK_ODB) --config $(CURDIR)/flow/mrl_slice/config.mk $(if $(filter macros,$(CHECK_PLACEMENT)),--global-placement) \
		$(FLOORPLAN_CHECK_ARGS) --pending $(CURDIR)/signoff/pending

ci-slice:
	$(MAKE) --no-print-directory SLICE_VARIANT=ci gp-slice
	$(MAKE) --no-print-directory SLICE_VARIANT=ci CHECK_STAGE=3_3_place_gp check-slice check-floorplan-slice

# CHECKER TESTS
.PHONY: test-slice-checks
test-slice-checks:
	$(PYTHON) tests/test_check_floorplan.py --odb $(CHECK_ODB) \
		--config $(CURDIR)/flow/mrl_slice/config.mk --work $(SLICE_WORK)/check_cases
	$(PYTHON) tests/test_ci_checks.py --odb $(CHECK_ODB) --variant $(SLICE_VARIANT) --work $(SLICE_WORK)/check_cases

# LAYOUT PICTURE
SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
IMAGE_STAGE ?= 3_place
IMAGE ?= $(CURDIR)/runs/img/mrl_slice_place.png

.PHONY: image-slice
image-slice:
	$(SLICE_ORFS) $(IMAGE_STAGE).odb.def
	klayout -zz -r $(CURDIR)/flow/scripts/layout_image.py -rd design=$(SLICE_RESULTS)/$(IMAGE_STAGE).odb.def \
		-rd lefs="$(SLICE_LEFS)" -rd out=$(IMAGE) $(if $(MARKERS),-rd markers=$(MARKERS))

SLICE_COLUMNS_ODB ?= $(SLICE_RESULTS)/3_place.odb
SLICE_COLUMNS_IMAGE ?= $(CURDIR)/runs/img/mrl_slice_columns.png

.PHONY: image-slice-columns
image-slice-columns:
	openroad -python -exit $(CURDIR)/flow/scripts/column_image.py --odb $(SLICE_COLUMNS_ODB) --out $(SLICE_COLUMNS_IMAGE)

# ROUTING AND FINISH
.PHONY: route-slice finish-slice
route-slice:
	$(SLICE_ORFS) route

finish-slice:
	$(SLICE_ORFS) finish

ROUTE_IMAGE ?= $(CURDIR)/runs/img/mrl_slice_route.png

.PHONY: image-route-slice
image-route-slice:
	klayout -zz -r $(CURDIR)/flow/scripts/route_image.py -rd gds=$(SLICE_FINAL)/6_final.gds -rd out=$(ROUTE_IMAGE)

# CLOSURE ECO
# The finished base variant is repaired on its extracted parasitics and
# routed again where it changed. The stock finish stages then write the
# closure variant's 6_final database, netlist, SPEF and GDS. The GDS comes
# last, so the ECO runs again until it exists and whenever its inputs change.
SLICE_ECO_INPUTS = $(foreach file,odb spef sdc,$(SLICE_RESULTS)/6_final.$(file)) \
	$(CURDIR)/flow/mrl_slice/eco_closure.tcl $(CURDIR)/flow/mrl_slice/config.mk

.PHONY: eco-slice
eco-slice: finish-slice
	@test "$(SLICE_ECO_VARIANT)" != "$(SLICE_VARIANT)" || { echo "eco-slice: SLICE_ECO_VARIANT must differ from $(SLICE_VARIANT)"; exit 1; }
	$(MAKE) --no-print-directory $(SLICE_FINAL)/6_final.gds

$(SLICE_FINAL)/6_final.gds: $(SLICE_ECO_INPUTS)
	rm -rf $(foreach folder,results logs reports objects,$(SLICE_WORK)/$(folder)/asap7/mrl_slice/$(SLICE_ECO_VARIANT))
	$(SLICE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/eco_closure.tcl RUN_LOG_NAME_STEM=6_0_eco_closure \
		ECO_ODB=$(SLICE_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef ECO_SDC=$(SLICE_RESULTS)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report
	cp $(SLICE_FINAL)/6_1_fill.sdc $(SLICE_FINAL)/6_final.sdc
	$(SLICE_ECO_ORFS) do-gds

# HAND-OFF VIEWS
# The routed slice's abstract, its Liberty at SS, FF and TT (one corner a
# session) with its registers' mean clock arrival, and its GDS, in the file
# names that the top reads.
VIEWS_DIR = $(SLICE_WORK)/views/$(SLICE_VARIANT)
VIEW_CORNERS ?= WC BC TC

.PHONY: views-slice
views-slice: eco-slice
	for corner in $(VIEW_CORNERS); do \
		$(SLICE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/mrl_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNER=$$corner \
			VIEWS_ODB=$(SLICE_FINAL)/6_final.odb VIEWS_SPEF=$(SLICE_FINAL)/6_final.spef VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	done
	cp $(SLICE_FINAL)/6_final.gds $(VIEWS_DIR)/mrl_slice.gds

# SIGN-OFF
# The slice is rebuilt from empty variant folders to GDS, its closure ECO
# and views, and signed off whole.
SIGNOFF_SLICE_OUT ?= build/signoff/slice-full
# Flags of every whole sign-off run (the signoff-*-run targets here and in
# flow/). make signoff sets --release: its runs judge the release bars, under
# which nothing may be open, so that one make signoff is the release run.
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff-slice signoff-slice-build signoff-slice-run
signoff-slice:
	$(MAKE) --no-print-directory signoff-slice-build
	$(MAKE) --no-print-directory signoff-slice-run

signoff-slice-build:
	rm -rf $(foreach variant,$(SLICE_VARIANT) $(SLICE_ECO_VARIANT),$(foreach folder,results logs reports objects,$(SLICE_WORK)/$(folder)/asap7/mrl_slice/$(variant))) $(VIEWS_DIR)
	$(MAKE) --no-print-directory views-slice

# The configuration that signoff-slice-run judges (the grade gives its own).
SLICE_TOML ?= signoff/mrl_slice.toml

signoff-slice-run:
	signoff run $(SLICE_TOML) $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_SLICE_OUT)

# WHOLE DESIGN
# Every level from an empty build to GDS, each signed off whole, then the
# project's own checks on the final netlists; then the late change's
# revision, as ECOs on those routed levels, signed off and checked the same
# way (flow/eco.mk). flow/scripts/signoff_all.sh runs the parts side by side
# where their inputs allow, each at a fixed thread count, with a log each in
# build/logs/signoff. Every part whose inputs were made runs; the target
# fails at the end if any part failed. signoff-serial runs the same parts one
# after another.
.PHONY: signoff signoff-serial
signoff:
	bash flow/scripts/signoff_all.sh

signoff-serial:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# WORST PATHS
PATHS_STAGE ?= 3_place
PATHS_COUNT ?= 20

.PHONY: paths-slice
paths-slice:
	$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$(PATHS_STAGE) \
		PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT)

# MRL_TOP
include flow/mrl_top/top.mk

# OWN CHECKS
include flow/checks.mk
include flow/handoff.mk

# 1.1 GHZ GRADE
include flow/grade.mk

# CONTINUOUS INTEGRATION
# Function at both levels of both revisions (bench, coverage and mutants),
# the lock, design and bench checks of the 1.1 GHz grade's configurations,
# the slice's flow through global placement with its checks, and the early
# sign-off of its constraints.
SIGNOFF_CORES ?= 8
CI_ODB = $(SLICE_WORK)/results/asap7/mrl_slice/ci/3_3_place_gp.odb

.PHONY: ci test-model function-slice function-top early-slice early-top
ci: test-model function-top function-slice function-eco-top function-eco-slice function-metal-top function-1100 ci-slice early-slice early-top
	$(MAKE) --no-print-directory SLICE_VARIANT=ci CHECK_STAGE=3_3_place_gp test-slice-checks

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_check_async_resets.py

function-top:
	signoff run signoff/mrl_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-top

function-slice:
	signoff run signoff/mrl_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function-slice

early-slice: ci-slice
	signoff run signoff/mrl_slice.toml --early $(CI_ODB) -j $(SIGNOFF_CORES) --out build/signoff/ci-early-slice

# The top's synthesis reads the slice as a black box with the abstract of
# the CI slice's floorplan.
early-top: ci-slice
	$(MAKE) --no-print-directory SLICE_VARIANT=ci abstract-slice
	$(MAKE) --no-print-directory SLICE_VARIANT=ci TOP_VARIANT=ci synth-top
	signoff run signoff/mrl_top.toml --early $(TOP_WORK)/results/asap7/mrl_top/ci/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/ci-early-top
	$(PYTHON) scripts/check_async_resets.py $(TOP_WORK)/results/asap7/mrl_top/ci/1_2_yosys.v

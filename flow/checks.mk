CHECKS_WORK ?= $(CURDIR)/build/checks
PENDING_LIST = $(CURDIR)/signoff/pending
CHECK_TIMEOUT ?= 3600

# LEVEL NETLISTS
# FLAT_STAGE=final reads what signoff wrote for each level. FLAT_STAGE=place
# writes each placed database's netlist and placement parasitics first, for
# use until the levels are routed. The slice's 6_* stages are read from its
# closure variant.
FLAT_STAGE ?= final
FLAT_SLICE_STAGE ?= 3_place
FLAT_TOP_STAGE ?= 3_place
FLAT_WORK = $(CHECKS_WORK)/flat
FLAT_SLICE_ODB = $(if $(filter 6_%,$(FLAT_SLICE_STAGE)),$(SLICE_FINAL),$(SLICE_RESULTS))/$(FLAT_SLICE_STAGE).odb
LEVEL_LIBS = $(foreach threshold,RVT LVT SLVT,$(foreach group,AO_$(threshold)_SS_nldm_211120.lib.gz INVBUF_$(threshold)_SS_nldm_220122.lib.gz \
	OA_$(threshold)_SS_nldm_211120.lib.gz SIMPLE_$(threshold)_SS_nldm_211120.lib.gz SEQ_$(threshold)_SS_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# A final SPEF path names its corner through the shell variable corner,
# which each session's loop sets.
ifeq ($(FLAT_STAGE),final)
FLAT_SLICE_NETLIST = $(CURDIR)/$(SIGNOFF_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST = $(CURDIR)/$(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF = $(CURDIR)/$(SIGNOFF_SLICE_OUT)/parasitics/$$corner.spef
FLAT_TOP_SPEF = $(CURDIR)/$(SIGNOFF_TOP_OUT)/parasitics/$$corner.spef
FLAT_PROPAGATED = 1
FLAT_SOURCE = final netlists with extracted parasitics
else
FLAT_SLICE_NETLIST = $(FLAT_WORK)/mrl_slice_$(FLAT_SLICE_STAGE).v
FLAT_TOP_NETLIST = $(FLAT_WORK)/mrl_top_$(FLAT_TOP_STAGE).v
FLAT_SLICE_SPEF = $(FLAT_WORK)/mrl_slice_$(FLAT_SLICE_STAGE).spef
FLAT_TOP_SPEF = $(FLAT_WORK)/mrl_top_$(FLAT_TOP_STAGE).spef
FLAT_PROPAGATED = 0
FLAT_SOURCE = slice $(FLAT_SLICE_STAGE) and top $(FLAT_TOP_STAGE) databases with placement parasitics
endif

FLAT_ENV = MRL_ROOT=$(CURDIR) PENDING=$(PENDING_LIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_SOURCE='$(FLAT_SOURCE)'

.PHONY: flat-netlists
flat-netlists:
	mkdir -p $(FLAT_WORK)
	LEVEL_ODB=$(FLAT_SLICE_ODB) LEVEL_LIBS='$(LEVEL_LIBS)' LEVEL_OUT=$(FLAT_WORK)/mrl_slice_$(FLAT_SLICE_STAGE) \
		timeout $(CHECK_TIMEOUT) openroad -exit -no_init $(CURDIR)/scripts/level_netlist.tcl > $(FLAT_WORK)/mrl_slice_netlist.log 2>&1
	LEVEL_ODB=$(TOP_RESULTS)/$(FLAT_TOP_STAGE).odb LEVEL_LIBS='$(LEVEL_LIBS) $(TOP_SLICE)/mrl_slice_WC.lib' \
		LEVEL_OUT=$(FLAT_WORK)/mrl_top_$(FLAT_TOP_STAGE) \
		timeout $(CHECK_TIMEOUT) openroad -exit -no_init $(CURDIR)/scripts/level_netlist.tcl > $(FLAT_WORK)/mrl_top_netlist.log 2>&1

# FLAT TIMING AND CLOCK
# One session for each mode and corner. Every session runs, and the target
# fails at the end if any of them failed.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
# Insertion and skew are judged at TT as well.
FLAT_CLOCK_CORNERS ?= SS TT FF

.PHONY: flat-timing flat-clock
flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		log=$(FLAT_WORK)/timing_$${mode}_$$corner.log; \
		$(FLAT_ENV) MODE=$$mode CORNER=$$corner FLAT_REPORT=$(FLAT_WORK)/timing_$${mode}_$$corner.rpt \
			timeout $(CHECK_TIMEOUT) sta -no_init -exit $(CURDIR)/scripts/flat_timing.tcl > $$log 2>&1; \
		code=$$?; grep -E '^(PASS|FAIL|OPEN|NOTE|netlists|flat_timing:|    )' $$log; \
		test $$code -eq 0 || { echo "flat-timing $$mode $$corner: exit $$code, see $$log"; status=1; }; \
	done; done; exit $$status

flat-clock:
	mkdir -p $(FLAT_WORK)
	status=0; for corner in $(FLAT_CLOCK_CORNERS); do \
		log=$(FLAT_WORK)/clock_$$corner.log; \
		$(FLAT_ENV) CORNER=$$corner FLAT_REPORT=$(FLAT_WORK)/clock_$$corner.rpt \
			timeout $(CHECK_TIMEOUT) sta -no_init -exit $(CURDIR)/scripts/flat_clock.tcl > $$log 2>&1; \
		code=$$?; grep -E '^(PASS|FAIL|OPEN|NOTE|netlists|flat_clock:)' $$log; \
		test $$code -eq 0 || { echo "flat-clock $$corner: exit $$code, see $$log"; status=1; }; \
	done; exit $$status

# SLVT SHARE
.PHONY: slvt-share
slvt-share:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/slvt_share.py --slice $(FLAT_SLICE_NETLIST) --top $(FLAT_TOP_NETLIST) --pending $(PENDING_LIST)

# FOUR-STATE SIMULATION
# The RTL, or with FLAT_STAGE=final the final netlists of both levels.
.PHONY: fourstate fourstate-netlist
fourstate:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/fourstate_sim.py --work $(CHECKS_WORK)/fourstate --pending $(PENDING_LIST)

fourstate-netlist:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/fourstate_sim.py --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_SLICE_NETLIST) \
		--work $(CHECKS_WORK)/fourstate_netlist --pending $(PENDING_LIST)

# SCAN SHIFT
.PHONY: scan-shift-slice scan-shift-top
scan-shift-slice:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/scan_shift.py --level slice --netlist $(FLAT_SLICE_NETLIST) \
		--work $(CHECKS_WORK)/scan/slice --pending $(PENDING_LIST)

scan-shift-top:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/scan_shift.py --level top --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_SLICE_NETLIST) \
		--work $(CHECKS_WORK)/scan/top --pending $(PENDING_LIST)

# FINAL FLOORPLANS
# Slice utilization and aspect ratio, and the top's channels and pin sides, on
# the finished databases.
.PHONY: floorplan-final-slice floorplan-final-top
floorplan-final-slice:
	$(MAKE) --no-print-directory CHECK_ODB=$(SLICE_FINAL)/6_final.odb check-floorplan-slice

floorplan-final-top:
	$(MAKE) --no-print-directory TOP_CHECK_STAGE=6_final check-floorplan-top

# CLOCK RULE
# The trunk's and H-tree's double-spacing rule on the finished top, and in the
# base top's global route log, which is the only record of a rule that the
# router dropped. The revision's top keeps the base's clock wires, so its
# check reads the base's log.
CLOCK_RULE_ODB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_RULE_LOG ?= $(TOP_WORK)/logs/asap7/mrl_top/$(TOP_VARIANT)/5_1_grt.log
ECO_OWN_CHECKS += clock-rule
ECO_CHECK_VARS += CLOCK_RULE_LOG=$(CLOCK_RULE_LOG)
METAL_OWN_CHECKS += clock-rule
METAL_CHECK_VARS += CLOCK_RULE_LOG=$(CLOCK_RULE_LOG)

.PHONY: clock-rule test-clock-rule
clock-rule:
	timeout $(CHECK_TIMEOUT) openroad -python -exit $(CURDIR)/scripts/check_clock_rule.py \
		--odb $(CLOCK_RULE_ODB) --route-log $(CLOCK_RULE_LOG)

test-clock-rule:
	timeout $(CHECK_TIMEOUT) $(PYTHON) tests/test_check_clock_rule.py --odb $(CLOCK_RULE_ODB) \
		--route-log $(CLOCK_RULE_LOG) --work $(CHECKS_WORK)/cases/clock_rule

# OWN CHECKS
.PHONY: own-checks test-own-checks
own-checks:
	status=0; for check in fourstate fourstate-netlist slvt-share flat-timing flat-clock scan-shift-slice scan-shift-top \
		floorplan-final-slice floorplan-final-top clock-rule; do \
		$(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Each check is shown failing on a bad input built under build/checks/cases.
test-own-checks:
	status=0; \
	timeout $(CHECK_TIMEOUT) $(PYTHON) tests/test_own_checks.py --work $(CHECKS_WORK)/cases \
		--slice-netlist $(FLAT_SLICE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
		--slice-spef $(subst $$corner,SS,$(FLAT_SLICE_SPEF)) --top-spef $(subst $$corner,SS,$(FLAT_TOP_SPEF)) || status=1; \
	$(MAKE) --no-print-directory test-clock-rule || status=1; \
	exit $$status

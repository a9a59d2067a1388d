# ECO REVISION
# The base slice's configuration with the revision's RTL, which make
# eco-sources writes to build/eco/rtl from eco/rtl.patch. Only synthesis
# reads this file: the revision's layout is the base revision's routed
# slice, changed by flow/scripts/eco_patch.py (flow/eco.mk).
include $(dir $(DESIGN_CONFIG))config.mk
export VERILOG_FILES = $(sort $(wildcard $(foreach unit,$(SLICE_UNITS),$(MRL_ROOT)/build/eco/rtl/$(unit).sv)))

# DROP FLAG REVISION
# The base top's configuration with the revision's RTL, which make
# metal-sources writes to build/metal/rtl. Only synthesis reads this file.
include $(dir $(DESIGN_CONFIG))config.mk
export VERILOG_FILES = $(filter-out $(foreach unit,$(SLICE_ONLY_UNITS),$(MRL_ROOT)/build/metal/rtl/$(unit).sv),$(sort $(wildcard $(MRL_ROOT)/build/metal/rtl/*.sv)))

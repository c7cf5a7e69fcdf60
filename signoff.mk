# The project's own sign-off scripts on the routed levels: scan shift, flat
# timing, utilization, channels and clock skew at the port registers

B ?= build
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
SUMMARIES := $(B)/signoff_scripts
OWN_CHECKS := $(B)/own_checks
SIGNOFF_LEVELS := acc_bank acc_readout kingman_acc
SIGNOFF_CORNERS := SS TT FF

.PHONY: signoff-scripts scan-shift flat-timing utilization channels port-clock-skew FORCE
FORCE:

# Routed views of each level: the flow's own, or with FROM_SIGNOFF=1 the
# netlist and parasitics that the signoff command writes after a full run
ifeq ($(FROM_SIGNOFF),1)
netlist_of = $(B)/signoff/$(1)/layout/final.v
spef_of = $(B)/signoff/$(1)/parasitics/$(2).spef
else
netlist_of = $(B)/$(1)/final.v
spef_of = $(B)/$(1)/final_$(2).spef
endif
database_of = $(B)/$(1)/13_final.odb
SIGNOFF_NETLISTS := $(foreach l,$(SIGNOFF_LEVELS),$(call netlist_of,$(l)))
SIGNOFF_SPEFS := $(foreach l,$(SIGNOFF_LEVELS),$(foreach c,$(SIGNOFF_CORNERS),$(call spef_of,$(l),$(c))))
FLAT_VIEWS = PROPAGATED=1 SDC= TOP_NETLIST=$(call netlist_of,kingman_acc) BANK_NETLIST=$(call netlist_of,acc_bank) \
  READOUT_NETLIST=$(call netlist_of,acc_readout) TOP_SPEF=$(call spef_of,kingman_acc,$(1)) \
  BANK_SPEF=$(call spef_of,acc_bank,$(1)) READOUT_SPEF=$(call spef_of,acc_readout,$(1))

# A check runs again when the content of what it reads changes. Its summary
# is written whether it passes or not, and only a pass leaves the .pass file
# that keeps it from running again.
define signoff_check
$(OWN_CHECKS)/stamps/$(1): FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(2) || { mkdir -p $(SUMMARIES); rm -f $$@.pass; \
	  echo "$(1): FAIL, an input is missing" | tee $(SUMMARIES)/$(1).txt; exit 1; }

$(OWN_CHECKS)/stamps/$(1).pass: $(OWN_CHECKS)/stamps/$(1)
	@mkdir -p $(SUMMARIES) $(OWN_CHECKS)/$(1)
	@rm -f $$@
	@start=$$$$(date +%s); status=0; \
	$(3) \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(OWN_CHECKS)/seconds.txt; \
	cat $(SUMMARIES)/$(1).txt; \
	if [ $$$$status -ne 0 ]; then echo "$(1): FAIL, see $(SUMMARIES)/$(1).txt"; exit 1; fi
	@touch $$@

$(subst _,-,$(1)): $(OWN_CHECKS)/stamps/$(1).pass
endef

# Scan shift: each partition alone, then the top with the partitions linked
# in, which shifts all 24 chains through the top's ports
SCAN_SHIFT_INPUTS := $(wildcard scripts/scan_shift/*.py) $(SIGNOFF_NETLISTS) rtl/macros/fakeregfile_128x64.sv \
  rtl/macros/fakeram7_64x256.sv $(foreach l,$(SIGNOFF_LEVELS),$(B)/$(l)/scan_chains.txt)
SCAN_SHIFT_acc_bank := --macro-model rtl/macros/fakeregfile_128x64.sv
SCAN_SHIFT_acc_readout := --macro-model rtl/macros/fakeram7_64x256.sv
SCAN_SHIFT_kingman_acc = --link $(call netlist_of,acc_bank) --link $(call netlist_of,acc_readout) \
  --chains acc_bank=$(B)/acc_bank/scan_chains.txt --chains acc_readout=$(B)/acc_readout/scan_chains.txt \
  --macro-model rtl/macros/fakeregfile_128x64.sv --macro-model rtl/macros/fakeram7_64x256.sv
scan_shift_level = \
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(call netlist_of,$(1)) --chains $(1)=$(B)/$(1)/scan_chains.txt \
	  $(SCAN_SHIFT_$(1)) --work $(OWN_CHECKS)/scan_shift/$(1) --summary $(OWN_CHECKS)/scan_shift/$(1).txt \
	  > $(OWN_CHECKS)/scan_shift/$(1).log 2>&1 || status=1; \
	[ -f $(OWN_CHECKS)/scan_shift/$(1).txt ] || { echo "scan shift $(1): FAIL, no summary" \
	  > $(OWN_CHECKS)/scan_shift/$(1).txt; status=1; };
SCAN_SHIFT_RUN = \
	rm -f $(foreach l,$(SIGNOFF_LEVELS),$(OWN_CHECKS)/scan_shift/$(l).txt); \
	$(foreach l,$(SIGNOFF_LEVELS),$(call scan_shift_level,$(l))) \
	cat $(foreach l,$(SIGNOFF_LEVELS),$(OWN_CHECKS)/scan_shift/$(l).txt) > $(SUMMARIES)/scan_shift.txt;
$(eval $(call signoff_check,scan_shift,$(SCAN_SHIFT_INPUTS),$(SCAN_SHIFT_RUN)))

# Flat timing: setup and hold in both modes at every corner, a session each
FLAT_TIMING_INPUTS := scripts/flat_timing.tcl scripts/flat_design.tcl flow/platform.tcl \
  $(wildcard constraints/kingman_acc.*.sdc) $(SIGNOFF_NETLISTS) $(SIGNOFF_SPEFS)
FLAT_TIMING_RUN = \
	rm -f $(OWN_CHECKS)/flat_timing/*.txt; \
	for corner in $(SIGNOFF_CORNERS); do \
	  for mode in func shift; do \
	    MODE=$$$$mode CORNER=$$$$corner $(call FLAT_VIEWS,$$$$corner) \
	      SUMMARY=$(OWN_CHECKS)/flat_timing/$$$${mode}_$$$$corner.txt REPORT=$(OWN_CHECKS)/flat_timing/$$$${mode}_$$$$corner.rpt \
	      $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	      > $(OWN_CHECKS)/flat_timing/$$$${mode}_$$$$corner.log 2>&1 || status=1; \
	    [ -f $(OWN_CHECKS)/flat_timing/$$$${mode}_$$$$corner.txt ] || { echo "$$$$mode $$$$corner FAIL no summary" \
	      > $(OWN_CHECKS)/flat_timing/$$$${mode}_$$$$corner.txt; status=1; }; \
	  done; \
	done; \
	cat $(foreach c,$(SIGNOFF_CORNERS),$(foreach m,func shift,$(OWN_CHECKS)/flat_timing/$(m)_$(c).txt)) \
	  > $(SUMMARIES)/flat_timing.txt;
$(eval $(call signoff_check,flat_timing,$(FLAT_TIMING_INPUTS),$(FLAT_TIMING_RUN)))

# Utilization of the partitions' own cores. The final design raises the
# bank's limit with BANK_UTILIZATION_LIMIT=0.55.
BANK_UTILIZATION_LIMIT ?= 0.51
UTILIZATION_INPUTS := scripts/check_utilization.py $(call database_of,acc_bank) $(call database_of,acc_readout) \
  --value bank_limit=$(BANK_UTILIZATION_LIMIT)
UTILIZATION_RUN = \
	rm -f $(SUMMARIES)/utilization.txt; \
	$(OPENROAD) -python -exit -no_splash scripts/check_utilization.py --limit acc_bank=$(BANK_UTILIZATION_LIMIT) \
	  --summary $(SUMMARIES)/utilization.txt $(call database_of,acc_bank) $(call database_of,acc_readout) \
	  > $(OWN_CHECKS)/utilization/check.log 2>&1 || status=1; \
	[ -f $(SUMMARIES)/utilization.txt ] || { cat $(OWN_CHECKS)/utilization/check.log > $(SUMMARIES)/utilization.txt; status=1; };
$(eval $(call signoff_check,utilization,$(UTILIZATION_INPUTS),$(UTILIZATION_RUN)))

# Channels between the partitions at the top
CHANNELS_INPUTS := scripts/check_channels.py $(call database_of,kingman_acc)
CHANNELS_RUN = \
	rm -f $(SUMMARIES)/channels.txt; \
	$(OPENROAD) -python -exit -no_splash scripts/check_channels.py --summary $(SUMMARIES)/channels.txt \
	  $(call database_of,kingman_acc) > $(OWN_CHECKS)/channels/check.log 2>&1 || status=1; \
	[ -f $(SUMMARIES)/channels.txt ] || { cat $(OWN_CHECKS)/channels/check.log > $(SUMMARIES)/channels.txt; status=1; };
$(eval $(call signoff_check,channels,$(CHANNELS_INPUTS),$(CHANNELS_RUN)))

# Clock arrival at the port registers and across the boundaries, every corner
PORT_CLOCK_SKEW_INPUTS := scripts/port_clock_skew.tcl scripts/flat_design.tcl flow/platform.tcl \
  constraints/kingman_acc.func.sdc constraints/kingman_acc.ports.sdc $(SIGNOFF_NETLISTS) $(SIGNOFF_SPEFS)
PORT_CLOCK_SKEW_RUN = \
	rm -f $(OWN_CHECKS)/port_clock_skew/*.txt; \
	for corner in $(SIGNOFF_CORNERS); do \
	  MODE=func CORNER=$$$$corner $(call FLAT_VIEWS,$$$$corner) SUMMARY=$(OWN_CHECKS)/port_clock_skew/$$$$corner.txt \
	    $(STA) -no_init -no_splash -threads 1 -exit scripts/port_clock_skew.tcl \
	    > $(OWN_CHECKS)/port_clock_skew/$$$$corner.log 2>&1 || status=1; \
	  [ -f $(OWN_CHECKS)/port_clock_skew/$$$$corner.txt ] || { echo "port clock skew $$$$corner: FAIL, no summary" \
	    > $(OWN_CHECKS)/port_clock_skew/$$$$corner.txt; status=1; }; \
	done; \
	cat $(foreach c,$(SIGNOFF_CORNERS),$(OWN_CHECKS)/port_clock_skew/$(c).txt) > $(SUMMARIES)/port_clock_skew.txt;
$(eval $(call signoff_check,port_clock_skew,$(PORT_CLOCK_SKEW_INPUTS),$(PORT_CLOCK_SKEW_RUN)))

# Every check runs, and the target fails if any of them fails
signoff-scripts:
	@status=0; \
	for check in scan-shift flat-timing utilization channels port-clock-skew; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# Final design: stochastic rounding, patched into a copy of rtl/ under build/final

B ?= build
PYTHON ?= python3
YOSYS ?= yosys
SIGNOFF ?= signoff
PERIOD_PS ?= 1250
FINAL_JOBS ?= 2
export TMPDIR ?= /tmp

FINAL := $(B)/final
FINAL_PATCH := eco/stochastic_rounding/rtl.patch
FINAL_TB_PATCH := eco/stochastic_rounding/tb.patch
final_bank_files = $(shell $(PYTHON) scripts/design_files.py $(FINAL)/designs/acc_bank.json)

.PHONY: final-rtl final-synth final-bench final-place final-compare FORCE

# Copy and patch, redone when the content of rtl/, the design files or the patch changes
$(FINAL)/stamps/rtl: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(sort $(shell find rtl tb -type f)) design.json designs/acc_bank.json \
	  eco/final_design.py $(FINAL_PATCH) $(FINAL_TB_PATCH)

$(FINAL)/design.json $(FINAL)/designs/acc_bank.json &: $(FINAL)/stamps/rtl
	rm -rf $(FINAL)/rtl $(FINAL)/tb $(FINAL)/design.json $(FINAL)/designs
	mkdir -p $(FINAL)
	cp -r rtl $(FINAL)/rtl
	cp -r tb $(FINAL)/tb
	patch -d $(FINAL) -p1 --batch --forward --no-backup-if-mismatch < $(FINAL_PATCH)
	patch -d $(FINAL) -p1 --batch --forward --no-backup-if-mismatch < $(FINAL_TB_PATCH)
	$(PYTHON) eco/final_design.py design.json $(FINAL)/design.json $(FINAL)
	$(PYTHON) eco/final_design.py designs/acc_bank.json $(FINAL)/designs/acc_bank.json $(FINAL)

final-rtl: $(FINAL)/design.json $(FINAL)/designs/acc_bank.json

# Bank synthesis, with the same script and settings as the base
$(FINAL)/acc_bank/stamps/synth: $(FINAL)/designs/acc_bank.json FORCE
	@$(PYTHON) scripts/stamp.py $@ $(final_bank_files) flow/synth.tcl flow/abc.script flow/platform.tcl \
	  --value black_boxes="" --value period=$(PERIOD_PS)

$(FINAL)/acc_bank/synth.v: $(FINAL)/acc_bank/stamps/synth
	@echo "final acc_bank: synth"
	@if ! DESIGN=acc_bank RESULTS=$(FINAL)/acc_bank PERIOD_PS=$(PERIOD_PS) BLACK_BOXES="" \
	  FILES="$(final_bank_files)" $(YOSYS) -c flow/synth.tcl > $(FINAL)/acc_bank/synth.log 2>&1; then \
	  tail -n 30 $(FINAL)/acc_bank/synth.log; echo "final acc_bank: synth failed, see $(FINAL)/acc_bank/synth.log"; exit 1; \
	fi

final-synth: $(FINAL)/acc_bank/synth.v
	$(PYTHON) scripts/cell_counts.py $(FINAL)/acc_bank/synth.v

# Top-level testbench on the patched RTL, through the project's sign-off
$(FINAL)/kingman_acc.toml: $(FINAL)/design.json
	printf 'include = "signoff/kingman_acc.limits.toml"\ndesign = "%s"\n' $(FINAL)/design.json > $@

final-bench: $(FINAL)/kingman_acc.toml
	$(SIGNOFF) run $(FINAL)/kingman_acc.toml --only design,bench -j $(FINAL_JOBS) --out $(FINAL)/so_bench

FORCE:

# The final bank through placement inside the base bank's outline and pins.
# The stages are the base flow's own scripts; only stage 1 takes the base's
# outline instead of sizing the core from the netlist.
FINAL_BANK := $(FINAL)/acc_bank
FINAL_PLACE_STAGES := 2_macros 3_pins 4_taps 5_pdn 6_scan 7_place 8_repair 9_detail
final_openroad = LEVEL=acc_bank BUILD_DIR=$(FINAL_BANK) THREADS=$(THREADS) BASE_OUTLINE=$(B)/acc_bank/outline.tcl \
  openroad -exit -no_init -threads $(THREADS)

$(FINAL_BANK)/stamps/place: $(FINAL_BANK)/synth.v $(B)/acc_bank/outline.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(B)/acc_bank/outline.tcl eco/1_floorplan.tcl flow/open.tcl flow/platform.tcl \
	  flow/settings/stack.tcl flow/settings/acc_bank.tcl $(wildcard constraints/acc_bank.*.sdc) \
	  $(foreach s,$(FINAL_PLACE_STAGES),flow/$(s).tcl) flow/report.tcl

$(FINAL_BANK)/9_detail.odb: $(FINAL_BANK)/stamps/place
	@mkdir -p $(FINAL_BANK)/logs
	$(final_openroad) eco/1_floorplan.tcl > $(FINAL_BANK)/logs/1_floorplan.log 2>&1
	@for stage in $(FINAL_PLACE_STAGES); do \
	  echo "final acc_bank: $$stage"; \
	  $(final_openroad) flow/$$stage.tcl > $(FINAL_BANK)/logs/$$stage.log 2>&1 || { tail -n 20 $(FINAL_BANK)/logs/$$stage.log; exit 1; }; \
	done
	STAGE=9_detail $(final_openroad) flow/report.tcl > $(FINAL_BANK)/logs/report.log 2>&1

# Placed timing, loop stages and utilization of the final bank beside the base's
final-place: $(FINAL_BANK)/9_detail.odb $(B)/acc_bank/reports/9_detail_summary.txt
	@echo "base:"; cat $(B)/acc_bank/reports/9_detail_summary.txt
	@echo "final:"; cat $(FINAL_BANK)/reports/9_detail_summary.txt

# Outline and pins of the final bank against the base, by the sign-off command
final-compare: $(FINAL_BANK)/9_detail.odb
	$(SIGNOFF) run eco/stochastic_rounding/acc_bank.toml --only frozen --out $(FINAL)/so_frozen

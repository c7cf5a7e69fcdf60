# Kingman-ACC synthesis and placement, one database per stage

THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR ?= /tmp

B := build
PARTITIONS := acc_bank acc_readout
TOP := kingman_acc
LEVELS := $(PARTITIONS) $(TOP)
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan 7_place 8_repair 9_detail 10_cts 11_groute 12_route 12_eco 12_hold 13_final
# The top trims delay cells that its first route no longer needs for hold
# before its ECO stage (flow/12_trim.tcl)
STAGES_kingman_acc := $(filter-out 12_eco 12_hold 13_final,$(STAGES)) 12_trim 12_eco 12_hold 13_final
stages_of = $(or $(STAGES_$(1)),$(STAGES))
CORNERS := SS TT FF
PERIOD_PS := 1250

.PHONY: all synth place reports abstracts cell-counts vt-share check-floorplan ci-place clean FORCE
all: reports cell-counts vt-share check-floorplan

# RTL files: from the design descriptions once they exist, otherwise the
# development stand-ins under build/flow_dev (never committed)
DEV_RTL := $(B)/flow_dev/rtl
DEV_FILES_acc_bank := $(addprefix $(DEV_RTL)/,acc_pkg.sv acc_clock_gate.sv acc_sram_1r1w_128x64.sv acc_bank.sv)
DEV_FILES_acc_readout := $(addprefix $(DEV_RTL)/,acc_pkg.sv acc_clock_gate.sv acc_sram_1rw_64x256.sv acc_readout.sv)
DEV_FILES_kingman_acc := $(addprefix $(DEV_RTL)/,acc_pkg.sv acc_clock_gate.sv acc_sync.sv acc_reset_sync.sv \
  acc_sram_1r1w_128x64.sv acc_sram_1rw_64x256.sv acc_bank.sv acc_readout.sv kingman_acc.sv)
DESIGN_JSON_acc_bank := designs/acc_bank.json
DESIGN_JSON_acc_readout := designs/acc_readout.json
DESIGN_JSON_kingman_acc := design.json
rtl_files = $(if $(wildcard $(DESIGN_JSON_$(1))),$(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON_$(1))),$(DEV_FILES_$(1)))
BLACK_BOXES_kingman_acc := $(PARTITIONS)

# Committed inputs of every layout stage of a level
FLOW_COMMON := flow/open.tcl flow/platform.tcl flow/settings/stack.tcl
level_inputs = $(FLOW_COMMON) flow/settings/$(1).tcl $(wildcard constraints/$(1).*.sdc)

# Built inputs from other levels
EXTRA_acc_readout_1_floorplan := $(B)/acc_bank/outline.tcl
EXTRA_acc_readout_3_pins := $(B)/acc_bank/pins.txt
TOP_VIEWS := $(foreach p,$(PARTITIONS),$(B)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(B)/$(p)/$(p)_$(c).lib))
$(foreach s,$(STAGES_kingman_acc),$(eval EXTRA_kingman_acc_$(s) := $(TOP_VIEWS)))
$(foreach l,$(LEVELS),$(eval EXTRA_$(l)_7_place += $(B)/$(l)/sync_stages.txt))
EXTRA_kingman_acc_10_cts += flow/spine.tcl flow/gate_split.tcl $(foreach p,$(PARTITIONS),$(B)/$(p)/port_clock_SS.txt)
$(foreach l,$(LEVELS),$(eval EXTRA_$(l)_12_eco += flow/extract.tcl))
EXTRA_kingman_acc_12_trim += flow/extract.tcl flow/trim_hold.tcl
$(foreach l,$(LEVELS),$(eval EXTRA_$(l)_12_hold += flow/12_eco.tcl flow/extract.tcl))
$(foreach p,$(PARTITIONS),$(eval EXTRA_$(p)_11_groute += flow/clock_balance.tcl flow/port_registers.tcl))
$(foreach p,$(PARTITIONS),$(eval EXTRA_$(p)_12_eco += flow/clock_eco.tcl flow/port_registers.tcl))

# One timed run of a tool, its log kept beside the results
define run_logged
	@mkdir -p $(B)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(B)/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 30 $(B)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(B)/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(B)/$(1)/logs/seconds.txt
endef

openroad_run = OPENROAD=$(OPENROAD) LEVEL=$(1) BUILD_DIR=$(B)/$(1) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -threads $(THREADS)

# A stage reruns when the content of its inputs changes (RTL, scripts,
# settings, constraints and the databases it reads). Each stamp under
# build/<level>/stamps lists their hashes and is rewritten only when one of
# them changes, so file dates play no part.

# Synthesis
define synth_rule
$(B)/$(1)/stamps/synth: FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(call rtl_files,$(1)) flow/synth.tcl flow/abc.script flow/platform.tcl \
	  --value black_boxes="$(BLACK_BOXES_$(1))" --value period=$(PERIOD_PS)

$(B)/$(1)/synth.v: $(B)/$(1)/stamps/synth
	$$(call run_logged,$(1),synth,DESIGN=$(1) RESULTS=$(B)/$(1) PERIOD_PS=$(PERIOD_PS) \
	  BLACK_BOXES="$(BLACK_BOXES_$(1))" FILES="$(call rtl_files,$(1))" $(YOSYS) -c flow/synth.tcl)

$(B)/$(1)/sync_stages.txt $(B)/$(1)/synth_stat.txt: $(B)/$(1)/synth.v
endef
$(foreach l,$(LEVELS),$(eval $(call synth_rule,$(l))))

# Layout stages
define stage_rule
$(B)/$(1)/stamps/$(2): $(3) $(EXTRA_$(1)_$(2)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/$(2).tcl $(call level_inputs,$(1)) $(3) $(EXTRA_$(1)_$(2))

$(B)/$(1)/$(2).odb: $(B)/$(1)/stamps/$(2)
	$$(call run_logged,$(1),$(2),$(call openroad_run,$(1)) flow/$(2).tcl)
endef
$(foreach l,$(LEVELS),\
  $(eval $(call stage_rule,$(l),1_floorplan,$(B)/$(l)/synth.v))\
  $(foreach i,$(wordlist 2,$(words $(call stages_of,$(l))),$(shell seq 1 $(words $(call stages_of,$(l))))),\
    $(eval $(call stage_rule,$(l),$(word $(i),$(call stages_of,$(l))),$(B)/$(l)/$(word $(shell expr $(i) - 1),$(call stages_of,$(l))).odb))))

# By-products that other levels read
$(B)/acc_bank/outline.tcl: $(B)/acc_bank/1_floorplan.odb
$(B)/acc_bank/pins.txt: $(B)/acc_bank/3_pins.odb

# Partition abstracts for the top: LEF of the placed block, and a Liberty
# view for each corner, each written in a session of its own
ABSTRACT_STAGE ?= 13_final
ABSTRACT_INPUTS := $(if $(filter 13_final,$(ABSTRACT_STAGE)),13_final.odb $(foreach c,$(CORNERS),final_$(c).spef),$(ABSTRACT_STAGE).odb)
define abstract_rule
$(B)/$(1)/stamps/abstract: $(addprefix $(B)/$(1)/,$(ABSTRACT_INPUTS)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/abstract.tcl $(call level_inputs,$(1)) $(addprefix $(B)/$(1)/,$(ABSTRACT_INPUTS))

$(B)/$(1)/$(1).lef $(foreach c,$(CORNERS),$(B)/$(1)/$(1)_$(c).lib) &: $(B)/$(1)/stamps/abstract
	$$(call run_logged,$(1),abstract_SS,CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(call openroad_run,$(1)) flow/abstract.tcl)
	$$(call run_logged,$(1),abstract_TT,CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(call openroad_run,$(1)) flow/abstract.tcl)
	$$(call run_logged,$(1),abstract_FF,CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(call openroad_run,$(1)) flow/abstract.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call abstract_rule,$(l))))

# Clock latency of each partition's port registers, which the top's spine
# pads its branches with
define port_clock_rule
$(B)/$(1)/stamps/port_clock: $(B)/$(1)/13_final.odb $(B)/$(1)/final_SS.spef FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/port_clock.tcl flow/port_registers.tcl $(call level_inputs,$(1)) $(B)/$(1)/13_final.odb $(B)/$(1)/final_SS.spef

$(B)/$(1)/port_clock_SS.txt: $(B)/$(1)/stamps/port_clock
	$$(call run_logged,$(1),port_clock,$(call openroad_run,$(1)) flow/port_clock.tcl)
endef
$(foreach p,$(PARTITIONS),$(eval $(call port_clock_rule,$(p))))

# Placed timing and area reports
define report_rule
$(B)/$(1)/stamps/report: $(B)/$(1)/9_detail.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/report.tcl $(call level_inputs,$(1)) $(B)/$(1)/9_detail.odb $(EXTRA_$(1)_9_detail)

$(B)/$(1)/reports/9_detail_summary.txt: $(B)/$(1)/stamps/report
	$$(call run_logged,$(1),report,STAGE=9_detail $(call openroad_run,$(1)) flow/report.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call report_rule,$(l))))

# Views of the routed database, written with it
$(foreach l,$(LEVELS),$(eval $(B)/$(l)/13_final.def $(B)/$(l)/final.v $(foreach c,$(CORNERS),$(B)/$(l)/final_$(c).spef): $(B)/$(l)/13_final.odb))

# Routed timing, one session for each mode and corner
define final_timing_rule
$(B)/$(1)/stamps/final_timing: $(B)/$(1)/13_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/final_timing.tcl $(call level_inputs,$(1)) $(B)/$(1)/13_final.odb $(EXTRA_$(1)_13_final)

$(B)/$(1)/reports/final_func_SS.txt: $(B)/$(1)/stamps/final_timing
	$$(call run_logged,$(1),final_func_SS,MODE=func CORNER=SS $(call openroad_run,$(1)) flow/final_timing.tcl)
	$$(call run_logged,$(1),final_func_FF,MODE=func CORNER=FF $(call openroad_run,$(1)) flow/final_timing.tcl)
	$$(call run_logged,$(1),final_shift_SS,MODE=shift CORNER=SS $(call openroad_run,$(1)) flow/final_timing.tcl)
	$$(call run_logged,$(1),final_shift_FF,MODE=shift CORNER=FF $(call openroad_run,$(1)) flow/final_timing.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call final_timing_rule,$(l))))

# GDS: the routed DEF with the cells' and the partitions' layouts
GDS_CELLS := $(foreach vt,L R SL,/opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PARTITIONS_kingman_acc := $(foreach p,$(PARTITIONS),$(B)/$(p)/final.gds)
define gds_rule
$(B)/$(1)/stamps/gds: $(B)/$(1)/13_final.odb $(GDS_PARTITIONS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ scripts/gds_merge.py $(B)/$(1)/13_final.odb $(GDS_PARTITIONS_$(1))

$(B)/$(1)/final.gds: $(B)/$(1)/stamps/gds
	$$(call run_logged,$(1),gds,$$(PYTHON_EXE) scripts/gds_merge.py --def $(B)/$(1)/13_final.def --top $(1) \
	  --lef $(foreach p,$(PARTITIONS_VIEWS_$(1)),$(B)/$(p)/$(p).lef) --gds $(GDS_CELLS) $(GDS_PARTITIONS_$(1)) --allow-empty 'fake.*' --out $$@)
endef
PARTITIONS_VIEWS_kingman_acc := $(PARTITIONS)
PYTHON_EXE ?= python3
$(foreach l,$(LEVELS),$(eval $(call gds_rule,$(l))))

synth: $(foreach l,$(LEVELS),$(B)/$(l)/synth.v)
place: $(foreach l,$(LEVELS),$(B)/$(l)/9_detail.odb)
abstracts: $(TOP_VIEWS)
reports: $(foreach l,$(LEVELS),$(B)/$(l)/reports/9_detail_summary.txt)

cell-counts: synth
	$(PYTHON) scripts/cell_counts.py $(foreach l,$(LEVELS),$(B)/$(l)/synth.v) > $(B)/cell_counts.txt
	@cat $(B)/cell_counts.txt

vt-share: $(foreach l,$(LEVELS),$(B)/$(l)/13_final.odb)
	$(OPENROAD) -python -exit scripts/vt_share.py --limit 0.32 $^ | tee $(B)/vt_share.txt

check-floorplan: place
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(foreach l,$(LEVELS),$(B)/$(l)/9_detail.odb) $(CHECK_FLOORPLAN_ARGS)

# Continuous integration: the bank through global placement, held to its
# constraints, macro legality and supply connections
ci-place: $(B)/acc_bank/7_place.odb
	$(call run_logged,acc_bank,ci_func,STAGE=7_place MODE=func $(call openroad_run,acc_bank) flow/ci_checks.tcl)
	$(call run_logged,acc_bank,ci_shift,STAGE=7_place MODE=shift $(call openroad_run,acc_bank) flow/ci_checks.tcl)
	@! grep -H "WARNING STA-" $(B)/acc_bank/logs/ci_func.log $(B)/acc_bank/logs/ci_shift.log
	$(OPENROAD) -python -exit scripts/check_floorplan.py --stage 7_place $(B)/acc_bank/7_place.odb

# Every level to GDS, with its routed timing
.PHONY: gds final-timing signoff
gds: $(foreach l,$(LEVELS),$(B)/$(l)/final.gds)
final-timing: $(foreach l,$(LEVELS),$(B)/$(l)/reports/final_func_SS.txt)

# Sign-off: the partitions first, then the top on their views, then the
# project's own checks. Every level runs even when an earlier one fails.
signoff: gds final-timing abstracts
	@status=0; \
	for level in $(PARTITIONS) $(TOP); do \
	  start=$$(date +%s); \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_ARGS) > $(B)/$$level/logs/signoff.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -n 1 $(B)/$$level/logs/signoff.log) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	$(MAKE) -k signoff-scripts four-state bridge-reset vt-share THREADS=$(THREADS) || status=1; \
	exit $$status

# Hand-off views of every level: GDS, LEF, Liberty at each corner, netlist,
# SPEF at each corner and the SDC of each mode
HANDOFF := $(B)/handoff
.PHONY: handoff
handoff: $(foreach l,$(LEVELS),$(B)/$(l)/final.gds $(B)/$(l)/$(l).lef $(foreach c,$(CORNERS),$(B)/$(l)/$(l)_$(c).lib))
	@for level in $(LEVELS); do \
	  rm -rf $(HANDOFF)/$$level; mkdir -p $(HANDOFF)/$$level; \
	  cp $(B)/$$level/final.gds $(B)/$$level/$$level.lef $(B)/$$level/final.v $(HANDOFF)/$$level/; \
	  for corner in $(CORNERS); do \
	    cp $(B)/$$level/$${level}_$$corner.lib $(B)/$$level/final_$$corner.spef $(HANDOFF)/$$level/; \
	  done; \
	  cp constraints/$$level.*.sdc $(HANDOFF)/$$level/; \
	done
	@ls -R $(HANDOFF)

include model/murphi/model.mk
include eco/eco.mk
include signoff.mk

clean:
	rm -rf $(addprefix $(B)/,$(LEVELS)) $(B)/cell_counts.txt $(B)/vt_share.txt

FORCE:

# Icarus four-state check: no control output unknown after reset
.PHONY: four-state
four-state:
	tests/four_state/run.sh

# Resets near a fabric_clk edge during a register access, on the bridge's
# gate netlist with the request flop's input 40 ps late
.PHONY: bridge-reset
bridge-reset:
	tests/bridge_reset/run.sh

# Global-route congestion of a placed level (LEVEL=acc_bank or acc_readout)
.PHONY: congestion
congestion:
	STAGE=9_detail $(call openroad_run,$(LEVEL)) flow/congestion.tcl

# Power feed points of the top, from its power grid; the result is committed
# and included by its sign-off configuration
.PHONY: power-sources
power-sources: $(B)/kingman_acc/5_pdn.odb
	$(OPENROAD) -python -exit scripts/bump_sources.py $< --out signoff/kingman_acc.power.toml

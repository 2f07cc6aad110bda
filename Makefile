# Othrys-HSR build

SHELL = /bin/bash

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD       ?= $(PROJECT_DIR)/build/othrys_hsr
RTL_DIR     ?= $(PROJECT_DIR)/rtl
NUM_CORES   ?= 8
# Detailed routing, in its own stage and again in the ECO, is most of the
# run and is left alone on the machine, so it gets more threads. Each count
# is fixed, since the router's result follows it.
CORES_detail_route ?= 12
CORES_eco ?= 14

# Scripts that some stages source besides their own
INPUTS_clock_split = $(PROJECT_DIR)/flow/buffer.tcl
INPUTS_global_route = $(PROJECT_DIR)/flow/buffer.tcl
INPUTS_route_repair = $(PROJECT_DIR)/flow/route_rc.tcl
INPUTS_vt_swap = $(PROJECT_DIR)/flow/extract.tcl $(PROJECT_DIR)/flow/clock_vt.tcl
INPUTS_eco = $(PROJECT_DIR)/flow/buffer.tcl $(PROJECT_DIR)/flow/extract.tcl $(PROJECT_DIR)/flow/incremental.tcl \
  $(PROJECT_DIR)/eco/split.tcl
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad

PYTHON_EXE  ?= python3

export PROJECT_DIR BUILD NUM_CORES DONT_USE PYTHON_EXE FLOW_HOME

# The platform sets DONT_USE_CELLS itself, so the full list is given here.
# DFFHQx4 has no scan twin, and every other flop maps to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  PROJECT_DIR=$(PROJECT_DIR) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
  DONT_USE_CELLS='$(DONT_USE)'

STAMPS = $(BUILD)/stamps
COMMON = $(PROJECT_DIR)/flow/common.tcl $(PROJECT_DIR)/flow/othrys_hsr.sdc
RUN_TIME = env time -f 'Elapsed %e s, peak memory %M KB'

.DELETE_ON_ERROR:
.PHONY: ci synth floorplan tapcell scan_swap pdn global_place scan_stitch \
  repair_design repair_timing detail_place place cts scan_order cts_repair shift_hold clock_split \
  global_route route_repair fill detail_route eco vt_swap final route ci-flow checks signoff scan-shift four-state group-slack views clean FORCE

# A stage restarts when the content of its inputs changes. Each stamp holds
# the hashes of the stage's inputs and is rewritten only when they differ,
# so its date moves only then.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | cut -d' ' -f1 > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
# The clock period for mapping is set in config.mk, so the SDC is an input of
# the later stages only.
$(STAMPS)/synth: FORCE
	$(call stamp,$(sort $(wildcard $(RTL_DIR)/*.sv)) $(PROJECT_DIR)/flow/config.mk,$(DONT_USE))

$(BUILD)/1_synth.odb: $(STAMPS)/synth
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v
	set -o pipefail; ODB=$@ $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(PROJECT_DIR)/scripts/cell_count.tcl 2>&1 | tee $(BUILD)/logs/1_cell_count.log

synth: $(BUILD)/1_synth.odb

# Own stages: name, input database, script
define stage
$(STAMPS)/$(1): $(BUILD)/$(2).odb FORCE
	$$(call stamp,$(BUILD)/$(2).odb $(PROJECT_DIR)/flow/$(1).tcl $(COMMON))

$(BUILD)/$(3).odb: $(STAMPS)/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	set -o pipefail; $(RUN_TIME) $(OPENROAD) -no_init -no_splash -threads $$(or $$(CORES_$(1)),$(NUM_CORES)) -exit \
	  $(PROJECT_DIR)/flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(3).log

$(1): $(BUILD)/$(3).odb
endef



$(eval $(call stage,floorplan,1_synth,2_1_floorplan))
$(eval $(call stage,tapcell,2_1_floorplan,2_2_tapcell))
$(eval $(call stage,scan_swap,2_2_tapcell,2_3_scan_swap))
$(eval $(call stage,pdn,2_3_scan_swap,3_pdn))
$(eval $(call stage,global_place,3_pdn,4_1_global_place))
$(eval $(call stage,scan_stitch,4_1_global_place,4_2_scan_stitch))
$(eval $(call stage,repair_design,4_2_scan_stitch,4_3_repair_design))
$(eval $(call stage,repair_timing,4_3_repair_design,4_4_repair_timing))
$(eval $(call stage,detail_place,4_4_repair_timing,4_5_detail_place))

# Stages after the tree read their corners through corners.tcl
define tree_stage
$(STAMPS)/$(1): $(BUILD)/$(2).odb FORCE
	$$(call stamp,$(BUILD)/$(2).odb $(PROJECT_DIR)/flow/$(1).tcl $(PROJECT_DIR)/flow/corners.tcl $(COMMON) $(INPUTS_$(1)))

$(BUILD)/$(3).odb: $(STAMPS)/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	set -o pipefail; $(RUN_TIME) $(OPENROAD) -no_init -no_splash -threads $$(or $$(CORES_$(1)),$(NUM_CORES)) -exit \
	  $(PROJECT_DIR)/flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(3).log

$(1): $(BUILD)/$(3).odb
endef

$(eval $(call tree_stage,cts,4_5_detail_place,5_1_cts))
$(eval $(call tree_stage,scan_order,5_1_cts,5_1_scan_order))
$(eval $(call tree_stage,cts_repair,5_1_scan_order,5_2_cts_repair))
$(eval $(call tree_stage,shift_hold,5_2_cts_repair,5_3_shift_hold))
$(eval $(call tree_stage,clock_split,5_3_shift_hold,5_4_clock_split))
$(eval $(call tree_stage,global_route,5_4_clock_split,6_1_global_route))
$(eval $(call tree_stage,route_repair,6_1_global_route,6_1_route_repair))
$(eval $(call stage,fill,6_1_route_repair,6_2_fill))
$(eval $(call stage,detail_route,6_2_fill,6_3_detail_route))
$(eval $(call tree_stage,eco,6_3_detail_route,6_4_eco))
$(eval $(call tree_stage,vt_swap,6_4_eco,6_5_vt_swap))
$(eval $(call stage,final,6_5_vt_swap,6_final))

floorplan: $(BUILD)/2_1_floorplan.odb
place: $(BUILD)/4_5_detail_place.odb
route: $(BUILD)/6_3_detail_route.odb
final: $(BUILD)/6_final.odb

CHECK = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# CI: synthesis through global placement and stitching, then the flow's own
# checks in both modes
ci-flow: $(BUILD)/4_2_scan_stitch.odb
	set -o pipefail; for mode in func shift; do \
	  SIGNOFF_MODE=$$mode ODB=$< $(CHECK) $(PROJECT_DIR)/scripts/check_flow.tcl 2>&1 \
	    | tee $(BUILD)/logs/ci_check_flow_$$mode.log || exit 1; \
	done
	set -o pipefail; ODB=$< $(CHECK) $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/ci_check_floorplan.log

checks: $(BUILD)/4_5_detail_place.odb
	set -o pipefail; ODB=$< $(CHECK) $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	set -o pipefail; ODB=$< $(CHECK) $(PROJECT_DIR)/scripts/vt_share.tcl 2>&1 | tee $(BUILD)/logs/vt_share.log
	set -o pipefail; ODB=$< $(CHECK) $(PROJECT_DIR)/scripts/cell_count.tcl 2>&1 | tee $(BUILD)/logs/cell_count.log

clean:
	rm -rf $(BUILD)

# Hand-off views: a timing model a corner and the constraints of each mode,
# one session each, and the extraction under each corner's name (the kit has
# one set of extraction rules, so the three are the same file)
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_INPUTS = $(BUILD)/6_final.odb $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/corners.tcl $(COMMON)

$(BUILD)/views/othrys_hsr_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/logs
	set -o pipefail; VIEW_CORNER=$* $(CHECK) $(PROJECT_DIR)/flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(BUILD)/views/othrys_hsr_%.sdc: $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/logs
	set -o pipefail; VIEW_CORNER=SS VIEW_MODE=$* $(CHECK) $(PROJECT_DIR)/flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(BUILD)/views/othrys_hsr_%.spef: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/views
	cp $(BUILD)/6_final.spef $@

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/othrys_hsr_$(corner).lib $(BUILD)/views/othrys_hsr_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(BUILD)/views/othrys_hsr_$(mode).sdc)

# Gate-level simulations: the scan shift through every chain of the final
# netlist, and the four-state reset run of the synthesized one
scan-shift: $(BUILD)/6_final.odb
	BUILD=$(BUILD) CHAIN_LIST=$(BUILD)/reports/scan_chains_ordered.txt bash scripts/scan_shift.sh $(BUILD)/6_final.v

four-state: $(BUILD)/1_synth.odb
	BUILD=$(BUILD) bash scripts/four_state.sh $(BUILD)/1_synth.v

# Setup slack of the interpolation adders and the counter loop on the final
# extraction, against the kit-update margin
group-slack: $(BUILD)/6_final.odb
	set -o pipefail; ODB=$< SPEF=$(BUILD)/6_final.spef $(CHECK) $(PROJECT_DIR)/scripts/group_slack.tcl 2>&1 \
	  | tee $(BUILD)/logs/group_slack.log

# Full sign-off from a clean build, with the project's own checks
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

# CI: the README's test command
ci:
	bash scripts/ci.sh

# Kit-update ECO
include $(PROJECT_DIR)/eco/eco.mk

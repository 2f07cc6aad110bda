# Kit-update ECO: MAJ, FA, HA and xp33 cells banned, wire capacitance up 12%
# on M1 to M3 and 8% on M4 to M7. Included from the Makefile, after its own
# variables. The ECO works on a frozen build folder and writes its own:
#   make kit-update   banned list, layer RC and RCX rules of the updated kit
#   make eco-route    replacement, repair and route (6_4_eco.odb)
#   make eco-vt       slew trim by Vt swap, without routing (6_5_vt_swap.odb)
#   make eco-final    database, DEF, netlists, GDS, SPEF, LEF; slack report
#                     and the banned-cell check of the result
#   make eco-views    hand-off views (make views builds them too)
#   make eco-banned   banned-cell count of the frozen and the ECO database
# e.g. make eco-final FROZEN_BUILD=/path/run12 ECO_BUILD=/path/eco_trial
# The flow's own 'eco' target (flow/eco.tcl) keeps its name, so this one is
# eco-route.

FROZEN_BUILD ?= $(BUILD)
ECO_BUILD    ?= $(PROJECT_DIR)/build/othrys_hsr_eco
# Every ECO session runs on fourteen threads, alone on the machine after the
# frozen build (one core stays free); the router's result follows the
# count, so it is fixed
ECO_CORES    := 14
# Setup margin of the repair on global-route estimates, in ps; shift-mode
# setup repair (scan_en) is off unless ECO_SHIFT_SETUP = 1
ECO_SETUP_MARGIN ?= 20
ECO_SHIFT_SETUP  ?= 0
# A banned majority becomes NAND2, OAI21 and NAND2 (nand) or one AO222 (ao222)
ECO_MAJ_STYLE    ?= nand

ECO_STAMPS   = $(ECO_BUILD)/stamps
ECO_KIT      = $(ECO_BUILD)/kit
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_KIT_INPUTS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_*.lib*))) \
  $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules \
  $(PROJECT_DIR)/eco/kit.tcl $(PROJECT_DIR)/eco/kit_update.tcl
ECO_ENV = PROJECT_DIR=$(PROJECT_DIR) BUILD=$(ECO_BUILD) FROZEN_BUILD=$(FROZEN_BUILD) \
  KIT_DIR=$(ECO_KIT) FLOW_HOME=$(FLOW_HOME) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SHIFT_SETUP=$(ECO_SHIFT_SETUP) ECO_MAJ_STYLE=$(ECO_MAJ_STYLE)
ECO_OPENROAD = $(RUN_TIME) env $(ECO_ENV) $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit

.PHONY: kit-update eco-before eco-route eco-route-open eco-vt eco-final eco-views eco-banned

# As the Makefile's stamp, in the ECO's build folder
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sha256sum $(1) | cut -d' ' -f1 > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit update, from the installed kit
$(ECO_STAMPS)/kit: FORCE
	$(call eco_stamp,$(ECO_KIT_INPUTS))

$(ECO_KIT)/kit_update.rpt: $(ECO_STAMPS)/kit
	set -o pipefail; KIT_DIR=$(ECO_KIT) FLOW_HOME=$(FLOW_HOME) tclsh $(PROJECT_DIR)/eco/kit_update.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/kit_update.log

kit-update: $(ECO_KIT)/kit_update.rpt

# The frozen layout extracted with the new rules, in a session of its own
$(ECO_STAMPS)/extract_frozen: $(ECO_KIT)/kit_update.rpt FORCE
	$(call eco_stamp,$(FROZEN_BUILD)/6_final.odb $(ECO_KIT)/rcx_patterns_kit.rules $(PROJECT_DIR)/eco/extract.tcl)

$(ECO_BUILD)/frozen_kit.spef: $(ECO_STAMPS)/extract_frozen
	set -o pipefail; ODB=$(FROZEN_BUILD)/6_final.odb SPEF=$@ RULES=$(ECO_KIT)/rcx_patterns_kit.rules \
	  $(ECO_OPENROAD) $(PROJECT_DIR)/eco/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_frozen.log

# Slack of the frozen layout on the old and the new extraction
ECO_BEFORE_INPUTS = $(FROZEN_BUILD)/6_final.odb $(wildcard $(FROZEN_BUILD)/6_final.spef) \
  $(ECO_BUILD)/frozen_kit.spef $(ECO_KIT)/setRC_kit.tcl \
  $(addprefix $(PROJECT_DIR)/eco/,before.tcl figures.tcl) $(PROJECT_DIR)/flow/corners.tcl $(COMMON)

$(ECO_STAMPS)/eco_before: $(ECO_BUILD)/frozen_kit.spef FORCE
	$(call eco_stamp,$(ECO_BEFORE_INPUTS))

$(ECO_BUILD)/reports/eco_before.rpt: $(ECO_STAMPS)/eco_before
	set -o pipefail; $(ECO_OPENROAD) $(PROJECT_DIR)/eco/before.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_before.log

eco-before: $(ECO_BUILD)/reports/eco_before.rpt

# Replacement, repair and route
ECO_ROUTE_INPUTS = $(FROZEN_BUILD)/6_final.odb $(wildcard $(FROZEN_BUILD)/6_final.spef) \
  $(ECO_BUILD)/frozen_kit.spef $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC_kit.tcl \
  $(addprefix $(PROJECT_DIR)/eco/,eco_route.tcl replace.tcl figures.tcl kit.tcl split.tcl) \
  $(PROJECT_DIR)/flow/corners.tcl $(PROJECT_DIR)/flow/buffer.tcl $(PROJECT_DIR)/flow/incremental.tcl $(COMMON)

$(ECO_STAMPS)/eco_route: $(ECO_BUILD)/frozen_kit.spef $(ECO_BUILD)/reports/eco_before.rpt FORCE
	$(call eco_stamp,$(ECO_ROUTE_INPUTS),$(DONT_USE) margin $(ECO_SETUP_MARGIN) shift_setup $(ECO_SHIFT_SETUP) maj $(ECO_MAJ_STYLE))

$(ECO_BUILD)/6_4_eco.odb: $(ECO_STAMPS)/eco_route
	set -o pipefail; $(ECO_OPENROAD) $(PROJECT_DIR)/eco/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_4_eco.log

eco-route: $(ECO_BUILD)/6_4_eco.odb

# Routes the nets of a routed ECO database that have no wire, keeping the
# other wires (run 18, whose route left the new nets without guides); it
# rewrites 6_4_eco.odb and keeps its input as 6_4_eco_open.odb
eco-route-open:
	set -o pipefail; $(ECO_OPENROAD) $(PROJECT_DIR)/eco/route_open.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_4_eco_open.log

# Slew trim without routing (flow/vt_swap.tcl) on the ECO's extraction with
# the kit update's rules; no swap brings in a banned cell
ECO_VT_INPUTS = $(ECO_BUILD)/6_4_eco.odb $(ECO_KIT)/rcx_patterns_kit.rules $(ECO_KIT)/banned_cells.txt \
  $(PROJECT_DIR)/flow/vt_swap.tcl $(PROJECT_DIR)/flow/clock_vt.tcl $(PROJECT_DIR)/eco/extract.tcl \
  $(PROJECT_DIR)/flow/corners.tcl $(COMMON)

$(ECO_STAMPS)/eco_vt: $(ECO_BUILD)/6_4_eco.odb FORCE
	$(call eco_stamp,$(ECO_VT_INPUTS),$(DONT_USE))

$(ECO_BUILD)/6_5_vt_swap.odb: $(ECO_STAMPS)/eco_vt
	set -o pipefail; VT_SWAP_RULES=$(ECO_KIT)/rcx_patterns_kit.rules VT_SWAP_BANNED=$(ECO_KIT)/banned_cells.txt \
	  $(ECO_OPENROAD) $(PROJECT_DIR)/flow/vt_swap.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_5_vt_swap.log

eco-vt: $(ECO_BUILD)/6_5_vt_swap.odb

# Final files, slack on the new extraction, and no banned cell left
ECO_FINAL_INPUTS = $(ECO_BUILD)/6_5_vt_swap.odb $(ECO_KIT)/rcx_patterns_kit.rules $(ECO_KIT)/banned_cells.txt \
  $(addprefix $(PROJECT_DIR)/eco/,final.tcl report.tcl figures.tcl kit.tcl) \
  $(ECO_BUILD)/reports/eco_before.rpt \
  $(PROJECT_DIR)/scripts/banned_cells.tcl $(PROJECT_DIR)/flow/corners.tcl $(COMMON)

$(ECO_STAMPS)/eco_final: $(ECO_BUILD)/6_5_vt_swap.odb FORCE
	$(call eco_stamp,$(ECO_FINAL_INPUTS))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco_final
	set -o pipefail; $(ECO_OPENROAD) $(PROJECT_DIR)/eco/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log
	set -o pipefail; $(ECO_OPENROAD) $(PROJECT_DIR)/eco/report.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_report.log
	set -o pipefail; ODB=$@ BANNED_LIST=$(ECO_KIT)/banned_cells.txt $(OPENROAD) -no_init -no_splash -exit \
	  $(PROJECT_DIR)/scripts/banned_cells.tcl 2>&1 | tee $(ECO_BUILD)/logs/banned_cells.log

eco-final: $(ECO_BUILD)/6_final.odb

# Hand-off views as the frozen build's (flow/views.tcl on the ECO's build)
$(ECO_STAMPS)/eco_views: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(PROJECT_DIR)/flow/views.tcl \
	  $(PROJECT_DIR)/flow/corners.tcl $(COMMON))

$(ECO_BUILD)/views/othrys_hsr_%.lib: $(ECO_STAMPS)/eco_views
	set -o pipefail; VIEW_CORNER=$* $(ECO_OPENROAD) $(PROJECT_DIR)/flow/views.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/views_$*.log

$(ECO_BUILD)/views/othrys_hsr_%.sdc: $(ECO_STAMPS)/eco_views
	set -o pipefail; VIEW_CORNER=SS VIEW_MODE=$* $(ECO_OPENROAD) $(PROJECT_DIR)/flow/views.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/views_$*.log

$(ECO_BUILD)/views/othrys_hsr_%.spef: $(ECO_STAMPS)/eco_views
	@mkdir -p $(ECO_BUILD)/views
	cp $(ECO_BUILD)/6_final.spef $@

views: eco-views

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/othrys_hsr_$(corner).lib $(ECO_BUILD)/views/othrys_hsr_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(ECO_BUILD)/views/othrys_hsr_$(mode).sdc)

# The banned-cell check on both databases; the frozen one is expected to fail
eco-banned:
	-ODB=$(FROZEN_BUILD)/6_final.odb $(OPENROAD) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/banned_cells.tcl
	ODB=$(ECO_BUILD)/6_final.odb $(OPENROAD) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/banned_cells.tcl

# Runner-BPR build: synthesis and placement of each level
# The tools and their options stand in tools/tools.mk (see tools/README.rst).

LEVELS := bpr_slice bpr_lease bpr_top
PLACED_LEVELS := bpr_slice bpr_lease
BUILD := build

.DEFAULT_GOAL := all

include tools/tools.mk
include checks/checks.mk
include tb/ring.mk
-include model/murphi/model.mk

RTL := rtl/bpr_pkg.sv $(filter-out rtl/bpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

all: $(addprefix place-,$(PLACED_LEVELS)) abstracts place-bpr_top

# Content stamps
# A stage depends on the checksums of its inputs, not on their dates, so it is redone
# only when an input's content changes. Each stamp is rewritten only when its sum moves.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth/$(1).v: $(call stamp,$(RTL) constraints/$(1).sdc tools/synth.tcl)
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$(@D),$$(RTL)) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Placement stages: level, stage, script, previous database, further inputs
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call stamp,$(4) flow/$(3).tcl flow/common.tcl flow/$(1).tcl constraints/$(1).sdc $(5))
	DESIGN=$(1) $(PNR) flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; false)
endef

define place_rules
$(call stage_rule,$(1),1_floorplan,floorplan,$(BUILD)/$(1)/synth/$(1).v,flow/$(1).floorplan.tcl flow/$(1).pins.tcl)
$(call stage_rule,$(1),2_pdn,pdn,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rule,$(1),3_scan_swap,scan_swap,$(BUILD)/$(1)/2_pdn.odb)
$(call stage_rule,$(1),4_global_place,global_place,$(BUILD)/$(1)/3_scan_swap.odb,flow/scan_stitch.tcl)
$(call stage_rule,$(1),5_repair,repair,$(BUILD)/$(1)/4_global_place.odb)
$(call stage_rule,$(1),6_detail_place,detail_place,$(BUILD)/$(1)/5_repair.odb)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
global-place-$(1): $(BUILD)/$(1)/4_global_place.odb
place-$(1): $(BUILD)/$(1)/6_detail_place.odb
endef

$(foreach level,$(PLACED_LEVELS),$(eval $(call place_rules,$(level))))

# Clock tree and routing stages: level, stage, script, previous database
# They time both corners of both modes, so each reads the mode files too.
define backend_stage_rule
$(BUILD)/$(1)/$(2).odb: $(call stamp,$(4) flow/$(3).tcl flow/scenes.tcl flow/$(1).tcl constraints/$(1).sdc \
    constraints/$(1)_ghz.func.sdc constraints/$(1).shift.sdc $(PNR_HOOKS)/layout.tcl)
	DESIGN=$(1) $(PNR) flow/$(3).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; false)
endef

# The merge takes the platform's layer map from its KLayout technology. The SRAM models
# have no layout, so their cells stay empty.
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_VTS := L R SL
macro_masters = $(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/$(1).tcl)
stream_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(CELL_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(call macro_masters,$(1)),$(PLATFORM)/lef/$(macro).lef)
stream_cells = $(foreach vt,$(CELL_VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define backend_rules
$(call backend_stage_rule,$(1),7_cts,cts,$(BUILD)/$(1)/6_detail_place.odb)
$(call backend_stage_rule,$(1),8_global_route,global_route,$(BUILD)/$(1)/7_cts.odb)
$(call backend_stage_rule,$(1),9_detail_route,detail_route,$(BUILD)/$(1)/8_global_route.odb)
$(call backend_stage_rule,$(1),10_eco,eco,$(BUILD)/$(1)/9_detail_route.odb flow/$(1).eco.tcl)
$(call backend_stage_rule,$(1),final,finish,$(BUILD)/$(1)/10_eco.odb)

$(BUILD)/$(1)/final.gds: $(call stamp,$(BUILD)/$(1)/final.odb flow/stream.py)
	klayout -zz -r flow/stream.py -rd input=$(BUILD)/$(1)/final.def -rd output=$$@ \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(call stream_lefs,$(1))" \
	  -rd cells="$(stream_cells)" -rd allow_empty='fake.*' \
	  > $(BUILD)/$(1)/final.gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/final.gds.log; false)

cts-$(1): $(BUILD)/$(1)/7_cts.odb
route-$(1): $(BUILD)/$(1)/9_detail_route.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(PLACED_LEVELS),$(eval $(call backend_rules,$(level))))

# Continuous integration
# The slice goes through global placement, and its constraints, macros and supplies
# are checked there. Its netlist at that point is then proved equal to the RTL.
ci-place: $(BUILD)/bpr_slice/4_global_place.odb
	DESIGN=bpr_slice $(PNR) flow/check_place.tcl > $(BUILD)/bpr_slice/check_place.log 2>&1; \
	  status=$$?; grep -A20 '^check_place:' $(BUILD)/bpr_slice/check_place.log || tail -20 $(BUILD)/bpr_slice/check_place.log; \
	  exit $$status

equiv: $(BUILD)/bpr_slice/4_global_place.odb
	$(call equivalence,bpr_slice,$(BUILD)/bpr_slice/4_global_place.v,$(BUILD)/bpr_slice/synth,$(BUILD)/bpr_slice/equiv,$(RTL))

# Layout picture of the routed top for the README, drawn by OpenROAD from its DEF
PICTURE_DEF ?= $(BUILD)/bpr_top/final.def
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PICTURE=doc/images/bpr_top.png \
	  LEFS="$(BUILD)/bpr_slice/abstract/bpr_slice.lef $(BUILD)/bpr_lease/abstract/bpr_lease.lef" \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# Bump feed points for sign-off's drop analysis, as the top's power grid stage placed them
signoff/bpr_top.power.toml: $(BUILD)/bpr_top/2_pdn.odb
	{ echo "# Generated by make power-sources from the top's power grid stage (flow/top/pdn.tcl);"; \
	  echo "# one line for each M9 strap under a bump pad."; \
	  cat $(BUILD)/bpr_top/reports/power_sources.toml; } > $@

power-sources: signoff/bpr_top.power.toml

# Every level to GDS, the sign-off command on each, and the project's own checks.
# It runs outside CI.
signoff:
	scripts/signoff_all.sh

# The test command of the README: everything that CI runs on a landing
ci:
	scripts/ci_steps.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(STAMPS)

.PHONY: all ci clean picture power-sources signoff ci-place equiv FORCE \
  $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(PLACED_LEVELS)) \
  $(addprefix global-place-,$(PLACED_LEVELS)) $(addprefix place-,$(PLACED_LEVELS)) \
  $(addprefix cts-,$(PLACED_LEVELS)) $(addprefix route-,$(PLACED_LEVELS)) $(addprefix final-,$(PLACED_LEVELS))
include flow/top/top.mk
-include eco/eco.mk
include flow/handoff/handoff.mk
-include flow/eco_b/eco_b.mk

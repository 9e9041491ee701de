# Runner-BPR build: synthesis and placement of each level
# The tools and their options stand in tools/tools.mk (see tools/README.rst).

LEVELS := bpr_slice bpr_lease bpr_top
PLACED_LEVELS := bpr_slice bpr_lease
BUILD := build

.DEFAULT_GOAL := all

include tools/tools.mk
include checks/checks.mk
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
$(call stage_rule,$(1),1_floorplan,floorplan,$(BUILD)/$(1)/synth/$(1).v,flow/$(1).floorplan.tcl)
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

# Continuous integration
# The slice goes through global placement, and its constraints, macros and supplies
# are checked there. Its netlist at that point is then proved equal to the RTL.
ci-place: $(BUILD)/bpr_slice/4_global_place.odb
	DESIGN=bpr_slice $(PNR) flow/check_place.tcl > $(BUILD)/bpr_slice/check_place.log 2>&1; \
	  status=$$?; grep -A20 '^check_place:' $(BUILD)/bpr_slice/check_place.log || tail -20 $(BUILD)/bpr_slice/check_place.log; \
	  exit $$status

equiv: $(BUILD)/bpr_slice/4_global_place.odb
	$(call equivalence,bpr_slice,$(BUILD)/bpr_slice/4_global_place.v,$(BUILD)/bpr_slice/synth,$(BUILD)/bpr_slice/equiv,$(RTL))

# Layout picture of the top for the README, drawn by OpenROAD from the DEF
PICTURE_DEF ?= $(BUILD)/bpr_top/6_detail_place.def
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PICTURE=doc/images/bpr_top.png \
	  LEFS="$(BUILD)/bpr_slice/abstract/bpr_slice.lef $(BUILD)/bpr_lease/abstract/bpr_lease.lef" \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# The test command of the README: everything that CI runs on a landing
ci:
	scripts/ci_steps.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(STAMPS)

.PHONY: all ci clean picture ci-place equiv FORCE \
  $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(PLACED_LEVELS)) \
  $(addprefix global-place-,$(PLACED_LEVELS)) $(addprefix place-,$(PLACED_LEVELS))
include flow/top/top.mk

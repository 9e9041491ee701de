# Project checks that sign-off does not make, and their runs on bad inputs

CHECKS_BUILD := $(BUILD)/checks
PYTHON := python3 -B
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CASES := tests/cases

checks: $(addprefix check-targets-,$(PLACED_LEVELS)) $(addprefix check-slvt-,$(LEVELS)) check-xcheck

# Floorplan and scan targets of a placed partition
# CI gives CHECK_STAGE=4_global_place, the stage that it places to.
CHECK_STAGE ?= 6_detail_place
UNLEGALIZED_STAGES := 4_global_place 5_repair
check_targets = $(PYTHON) checks/check_targets.py --level $(1) --floorplan $(2) --placed $(3) \
  --settings $(4) --scripts $(5) --lef $(CELL_LEF) --lef-dir $(LEF_DIR)
stage_scripts = $(filter-out flow/bpr_%,$(wildcard flow/*.tcl)) flow/$(1).floorplan.tcl

define targets_rule
check-targets-$(1): $(BUILD)/$(1)/1_floorplan.odb $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$$(call check_targets,$(1),$(BUILD)/$(1)/1_floorplan.def,$(BUILD)/$(1)/$(CHECK_STAGE).def,flow/$(1).tcl,$$(call stage_scripts,$(1))) \
	  $(if $(filter $(CHECK_STAGE),$(UNLEGALIZED_STAGES)),--not-legalized)
endef

$(foreach level,$(PLACED_LEVELS),$(eval $(call targets_rule,$(level))))

# SLVT share of each level's netlist, and of the placed design where there is one
# The partitions' cells count at their own level, not again at the top.
slvt_share = $(PYTHON) checks/slvt_share.py $(1) --lef $(CELL_LEF) --lef-dir $(LEF_DIR) \
  $(foreach level,$(PLACED_LEVELS),--block $(level))

define slvt_rule
check-slvt-$(1): $(BUILD)/$(1)/synth/$(1).v $(if $(filter $(1),$(PLACED_LEVELS)),$(BUILD)/$(1)/$(CHECK_STAGE).odb)
	$$(call slvt_share,$(BUILD)/$(1)/synth/$(1).v)
	$(if $(filter $(1),$(PLACED_LEVELS)),$$(call slvt_share,$(BUILD)/$(1)/$(CHECK_STAGE).def))
endef

$(foreach level,$(LEVELS),$(eval $(call slvt_rule,$(level))))

# Unknown control outputs of the top after reset, in four states
# XCHECK_SOURCES can name a netlist with its cell models instead of the RTL, and must
# keep rtl/bpr_pkg.sv, which the bench reads for the port widths.
XCHECK_SOURCES ?= $(RTL) $(wildcard models/macros/*.v models/cells/*.v)
XCHECK_SEED ?= 1

# $(call xcheck,FILE_LIST_NAME,SOURCES): runs the bench, fails unless it ends in a pass
xcheck = mkdir -p $(CHECKS_BUILD); \
  printf '%s\n' $(2) checks/xcheck_tb.sv > $(CHECKS_BUILD)/$(1).f; \
  $(call simulate,$(CHECKS_BUILD)/$(1).f,bpr_xcheck_tb,$(XCHECK_SEED)) > $(CHECKS_BUILD)/$(1).log 2>&1; \
  status=$$?; grep 'xcheck:' $(CHECKS_BUILD)/$(1).log | head -20; \
  test $$status -eq 0 && grep -q '^xcheck: PASS' $(CHECKS_BUILD)/$(1).log

check-xcheck:
	@$(call xcheck,xcheck,$(XCHECK_SOURCES))

# Channels and rims of the placed top
TOP_PLACED_DEF ?= $(BUILD)/bpr_top/6_detail_place.def
TOP_BLOCK_LEF ?= $(BUILD)/bpr_lease/abstract/bpr_lease.lef $(BUILD)/bpr_slice/abstract/bpr_slice.lef

check-channels:
	$(PYTHON) checks/check_channels.py $(TOP_PLACED_DEF) --lef $(TOP_BLOCK_LEF)

# Bad inputs
# $(call expect_failure,CASE,COMMAND) passes only if COMMAND fails and its output holds
# every line of $(CASES)/CASE.expect.
expect_failure = mkdir -p $(CHECKS_BUILD)/cases/$(dir $(1)); \
  log=$(CHECKS_BUILD)/cases/$(1).log; \
  if ( $(2) ) > $$log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  while IFS= read -r line; do \
    grep -q -F -- "$$line" $$log || { echo "$(1): no '$$line' in $$log"; exit 1; }; \
  done < $(CASES)/$(1).expect; \
  echo "$(1): failed as expected"

bad_settings := $(CASES)/check_targets/bad_settings.tcl

check-cases:
	@$(call expect_failure,check_targets/bad_slice,$(call check_targets,bpr_slice,$(CASES)/check_targets/bad_slice.def,$(CASES)/check_targets/bad_slice.def,$(bad_settings),$(bad_settings)))
	@$(call expect_failure,check_targets/unparsed,$(call check_targets,bpr_slice,$(CASES)/check_targets/unparsed.def,$(CASES)/check_targets/unparsed.def,$(bad_settings),$(bad_settings)))
	@$(call expect_failure,slvt_share/high_share,$(call slvt_share,$(CASES)/slvt_share/high_share.v))
	@$(call expect_failure,slvt_share/unparsed,$(call slvt_share,$(CASES)/slvt_share/unparsed.v))
	@$(call expect_failure,xcheck/bpr_top,$(call xcheck,cases/xcheck,rtl/bpr_pkg.sv $(CASES)/xcheck/bpr_top.sv))
	@$(call expect_failure,check_channels/bad,$(PYTHON) checks/check_channels.py $(CASES)/check_channels/bad.def --lef $(CASES)/check_channels/partitions.lef)
	@$(call expect_failure,check_channels/bad_rim,$(PYTHON) checks/check_channels.py $(CASES)/check_channels/bad_rim.def --lef $(CASES)/check_channels/partitions.lef)
	@$(PYTHON) checks/check_channels.py $(CASES)/check_channels/good.def --lef $(CASES)/check_channels/partitions.lef > /dev/null \
	  && echo "check_channels/good: passed as expected"

.PHONY: checks check-xcheck check-channels check-cases \
  $(addprefix check-targets-,$(PLACED_LEVELS)) $(addprefix check-slvt-,$(LEVELS))

# Project checks that sign-off does not make, and their runs on bad inputs

CHECKS_BUILD := $(BUILD)/checks
PYTHON := python3 -B
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CASES := tests/cases

checks: $(addprefix check-targets-,$(PLACED_LEVELS)) $(addprefix check-slvt-,$(LEVELS)) check-xcheck \
  $(addprefix check-scan-,$(LEVELS)) check-flat-timing check-flat-timing-ghz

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

# Netlist of a level: the routed one once it exists, else the placed one
level_stage = $(if $(wildcard $(BUILD)/$(1)/final.v),final,6_detail_place)
level_netlist = $(BUILD)/$(1)/$(call level_stage,$(1)).v

# Scan shift through every chain of a level's netlist
# The top runs with each partition's own netlist. The kit's cell Verilog covers RVT
# only, so the cells get models written from their Liberty functions.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
MACRO_MODELS := $(wildcard models/macros/*.v)
scan_levels = $(if $(filter bpr_top,$(1)),bpr_top $(PARTITIONS),$(1))
scan_level_args = $(foreach level,$(call scan_levels,$(1)),\
  --level $(call level_netlist,$(level)) $(BUILD)/$(level)/reports/4_scan_chains.rpt)

# $(call scan_shift,NAME,LEVEL_ARGUMENTS): traces the chains, then shifts through those
# that traced, and fails unless every chain traced and the bench ends in a pass
scan_shift = dir=$(SCAN_BUILD)/$(1); rm -rf $$dir; mkdir -p $$dir; \
  $(PYTHON) checks/scan_shift.py $(2) --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) \
    --lef $(CELL_LEF) --bench checks/scan_shift_tb.sv --out $$dir; traced=$$?; \
  test -f $$dir/files.f && $(call simulate,$$dir/files.f,bpr_scan_shift_tb,1) > $$dir/sim.log 2>&1; \
  status=$$?; grep -h 'scan_shift:' $$dir/sim.log 2>/dev/null; \
  if test $$traced -eq 0 && test $$status -eq 0 && grep -q '^scan_shift: shift PASS' $$dir/sim.log; \
  then echo "scan_shift: PASS"; else echo "scan_shift: FAIL"; false; fi

define scan_rule
check-scan-$(1):
	@$$(call scan_shift,$(1),$$(call scan_level_args,$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level))))

# Flat timing of the top with each partition's netlist linked in
# A routed level brings its extracted SPEF, and any other level a placement estimate
# from its DEF. The clocks are propagated only when every level is routed.
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_LEVELS = bpr_top $(PARTITIONS)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
flow_macros = $(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/bpr_slice.tcl flow/bpr_lease.tcl flow/top/settings.tcl)
level_spef = $(or $(wildcard $(BUILD)/$(1)/final.spef),$(FLAT_BUILD)/$(1).spef)
estimated = $(filter $(FLAT_BUILD)/%,$(call level_spef,$(1)))
all_routed = $(if $(strip $(foreach level,$(FLAT_LEVELS),$(filter-out final,$(call level_stage,$(level))))),0,1)

# $(call estimate,LEVEL): the level's estimated SPEF
estimate = ESTIMATE_DEF=$(BUILD)/$(1)/$(call level_stage,$(1)).def ESTIMATE_SPEF=$(FLAT_BUILD)/$(1).spef \
  ESTIMATE_LEFS="$(foreach macro,$(flow_macros),$(LEF_DIR)/$(macro).lef) \
    $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef)" \
  $(PNR) checks/estimate_parasitics.tcl > $(FLAT_BUILD)/$(1).estimate.log 2>&1 \
  || echo "flat_timing: no estimate of the parasitics of $(1), see $(FLAT_BUILD)/$(1).estimate.log"

# $(call flat_timing,DIR,TOP,NETLISTS,MODULE_SPEF_PAIRS,SDC_PREFIX,PROPAGATED,LEVEL_ROWS):
# one session for each mode and corner, then the summary, which fails on negative slack
# and on a session that did not finish
flat_timing = mkdir -p $(1); for session in $(FLAT_SESSIONS); do \
    rm -f $(1)/$$session.*; FLAT_CORNER=$${session\#*_} FLAT_SDC=$(5).$${session%_*}.sdc FLAT_OUT=$(1)/$$session \
    FLAT_TOP=$(2) FLAT_NETLISTS="$(3)" FLAT_PARASITICS="$(4)" FLAT_PROPAGATED=$(6) FLAT_MACROS="$(flow_macros)" \
    $(PNR) checks/flat_timing.tcl > $(1)/$$session.log 2>&1; \
  done; \
  $(PYTHON) checks/flat_timing.py --dir $(1) --top $(2) --sessions $(FLAT_SESSIONS) $(7)

# The 1.0 GHz grade's run reads the same netlists and parasitics with its own mode files.
check-flat-timing:
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	@$(foreach level,$(FLAT_LEVELS),$(if $(call estimated,$(level)),$(call estimate,$(level));))
	@$(call flat_timing,$(FLAT_BUILD),bpr_top,$(foreach level,$(FLAT_LEVELS),$(call level_netlist,$(level))), \
	  $(foreach level,$(FLAT_LEVELS),$(level) $(call level_spef,$(level))),constraints/bpr_top,$(all_routed), \
	  $(foreach level,$(FLAT_LEVELS),--level $(level) $(call level_netlist,$(level)) \
	    $(if $(call estimated,$(level)),"placement estimate from $(call level_stage,$(level)).def","extracted")))

check-flat-timing-ghz: check-flat-timing
	@rm -rf $(FLAT_BUILD)_ghz && mkdir -p $(FLAT_BUILD)_ghz
	@$(call flat_timing,$(FLAT_BUILD)_ghz,bpr_top,$(foreach level,$(FLAT_LEVELS),$(call level_netlist,$(level))), \
	  $(foreach level,$(FLAT_LEVELS),$(level) $(call level_spef,$(level))),constraints/bpr_top_ghz,$(all_routed), \
	  $(foreach level,$(FLAT_LEVELS),--level $(level) $(call level_netlist,$(level)) \
	    $(if $(call estimated,$(level)),"placement estimate from $(call level_stage,$(level)).def","extracted")))

# Bad inputs
# $(call expect_failure,CASE,COMMAND) passes only if COMMAND fails and its output holds
# every line of $(CASES)/CASE.expect.
expect_failure = mkdir -p $(CHECKS_BUILD)/cases/$(dir $(1)); \
  log=$(CHECKS_BUILD)/cases/$(1).log; \
  test -s $(CASES)/$(1).expect || { echo "$(1): no expected lines in $(CASES)/$(1).expect"; exit 1; }; \
  if ( $(2) ) > $$log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  while IFS= read -r line; do \
    grep -q -F -- "$$line" $$log || { echo "$(1): no '$$line' in $$log"; exit 1; }; \
  done < $(CASES)/$(1).expect; \
  echo "$(1): failed as expected"

bad_settings := $(CASES)/check_targets/bad_settings.tcl
scan_case = --level $(CASES)/scan_shift/$(1).v $(CASES)/scan_shift/chains.rpt
flat_case = $(call flat_timing,$(CHECKS_BUILD)/cases/flat_timing/$(1),case_top,\
  $(CASES)/flat_timing/$(or $(4),case_top).v $(CASES)/flat_timing/case_part.v,\
  case_top $(CASES)/flat_timing/case_top.spef case_part $(CASES)/flat_timing/$(2),$(CASES)/flat_timing/$(3),0,)

stacked_case = $(PYTHON) scripts/stacked_drop.py --top-ir $(CASES)/stacked_drop/top --def $(CASES)/stacked_drop/top.def \
  --lef $(CASES)/stacked_drop/case_part.lef --limit-mv 18.9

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
	@$(call expect_failure,scan_shift/broken_si,$(call scan_shift,cases/broken_si,$(call scan_case,broken_si)))
	@$(call expect_failure,scan_shift/se_low,$(call scan_shift,cases/se_low,$(call scan_case,se_low)))
	@($(call scan_shift,cases/good,$(call scan_case,good))) > /dev/null && echo "scan_shift/good: passed as expected"
	@$(call expect_failure,flat_timing/negative_slack,$(call flat_case,negative_slack,case_part.spef,tight))
	@$(call expect_failure,flat_timing/foreign_spef,$(call flat_case,foreign_spef,foreign.spef,relaxed))
	@$(call expect_failure,flat_timing/unlinked,$(call flat_case,unlinked,case_part.spef,relaxed,unlinked_top))
	@($(call flat_case,good,case_part.spef,relaxed)) > /dev/null && echo "flat_timing/good: passed as expected"
	@rm -rf $(CHECKS_BUILD)/cases/flat_timing/bad_reference && cp -R $(CASES)/flat_timing/bad_reference $(CHECKS_BUILD)/cases/flat_timing/
	@$(call expect_failure,flat_timing/bad_reference,$(PYTHON) checks/flat_timing.py --dir $(CHECKS_BUILD)/cases/flat_timing/bad_reference --top case_top --sessions func_fast)
	@$(call expect_failure,stacked_drop/over_limit,$(stacked_case) --partition u_part $(CASES)/stacked_drop/part)
	@$(call expect_failure,stacked_drop/missing,$(stacked_case) --partition u_part $(CASES)/stacked_drop/none)
	@$(call expect_failure,compare_views/truncated,$(PYTHON) scripts/compare_views.py --lef $(CASES)/compare_views/block.lef $(CASES)/compare_views/truncated.lef)
	@$(call expect_failure,compare_views/moved_pin,$(PYTHON) scripts/compare_views.py --lef $(CASES)/compare_views/block.lef $(CASES)/compare_views/moved_pin.lef)
	@$(PYTHON) scripts/compare_views.py --lef $(CASES)/compare_views/block.lef $(CASES)/compare_views/block.lef > /dev/null \
	  && echo "compare_views/block: passed as expected"

.PHONY: checks check-xcheck check-channels check-flat-timing check-flat-timing-ghz check-cases \
  $(addprefix check-targets-,$(PLACED_LEVELS)) $(addprefix check-slvt-,$(LEVELS)) $(addprefix check-scan-,$(LEVELS))

# Stepping B
# The same checks on the stepping-B slice and top. The lease partition and the top's own
# chains are the base's, so their netlist, parasitics and chain reports come from the
# base's folders.
SLICE_B := $(BUILD)/bpr_slice_b
TOP_B := $(BUILD)/bpr_top_b
FLAT_B_BUILD := $(CHECKS_BUILD)/flat_timing_b

checks-b: check-targets-bpr_slice_b check-slvt-bpr_slice_b check-xcheck-b check-scan-bpr_top_b check-flat-timing-b \
  check-flat-timing-b-ghz

check-targets-bpr_slice_b: $(SLICE_B)/final.odb
	$(call check_targets,bpr_slice,$(BUILD)/bpr_slice/1_floorplan.def,$(SLICE_B)/final.def,flow/bpr_slice.tcl,$(call stage_scripts,bpr_slice))

check-slvt-bpr_slice_b: $(SLICE_B)/final.odb
	$(call slvt_share,$(SLICE_B)/synth/bpr_slice.v)
	$(call slvt_share,$(SLICE_B)/final.def)

check-xcheck-b: stepping-b-sources
	@$(call xcheck,xcheck_b,$(STEPPING_B_RTL) $(wildcard models/macros/*.v models/cells/*.v))

check-scan-bpr_top_b: $(TOP_B)/final.odb $(SLICE_B)/final.odb
	@$(call scan_shift,bpr_top_b,--level $(TOP_B)/final.v $(BUILD)/bpr_top/reports/4_scan_chains.rpt \
	  --level $(SLICE_B)/final.v $(SLICE_B)/reports/4_scan_chains.rpt \
	  --level $(BUILD)/bpr_lease/final.v $(BUILD)/bpr_lease/reports/4_scan_chains.rpt)

FLAT_B_NETLISTS = $(TOP_B)/final.v $(SLICE_B)/final.v $(BUILD)/bpr_lease/final.v
FLAT_B_PARASITICS = bpr_top $(TOP_B)/final.spef bpr_slice $(SLICE_B)/final.spef bpr_lease $(BUILD)/bpr_lease/final.spef
FLAT_B_ROWS = --level bpr_top $(TOP_B)/final.v extracted --level bpr_slice $(SLICE_B)/final.v extracted \
  --level bpr_lease $(BUILD)/bpr_lease/final.v extracted

check-flat-timing-b: $(TOP_B)/final.odb $(SLICE_B)/final.odb
	@rm -rf $(FLAT_B_BUILD) && mkdir -p $(FLAT_B_BUILD)
	@$(call flat_timing,$(FLAT_B_BUILD),bpr_top,$(FLAT_B_NETLISTS),$(FLAT_B_PARASITICS),constraints/bpr_top,1,$(FLAT_B_ROWS))

check-flat-timing-b-ghz: $(TOP_B)/final.odb $(SLICE_B)/final.odb
	@rm -rf $(FLAT_B_BUILD)_ghz && mkdir -p $(FLAT_B_BUILD)_ghz
	@$(call flat_timing,$(FLAT_B_BUILD)_ghz,bpr_top,$(FLAT_B_NETLISTS),$(FLAT_B_PARASITICS),constraints/bpr_top_ghz,1,$(FLAT_B_ROWS))

.PHONY: checks-b check-targets-bpr_slice_b check-slvt-bpr_slice_b check-xcheck-b check-scan-bpr_top_b \
  check-flat-timing-b check-flat-timing-b-ghz

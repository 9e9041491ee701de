# Top level: partition abstracts, floorplan, power grid, scan and placement
# It needs BUILD, PNR and stamp, so the Makefile includes it after the partitions' rules.

PARTITIONS := bpr_slice bpr_lease
ABSTRACT_CORNERS := slow fast typical
ABSTRACT_STAGE ?= 6_detail_place
TOP_DIR := $(BUILD)/bpr_top
TOP_NETLIST := $(TOP_DIR)/synth/bpr_top.v
TOP_SDC := constraints/bpr_top.sdc
TOP_FLOW_SDC := constraints/bpr_top.flow.sdc

# Abstracts of a partition, each corner's timing view from a session of its own
# The slow session also writes the LEF.
define abstract_rules
$(BUILD)/$(1)/abstract/$(1)_$(2).lib $(if $(filter slow,$(2)),$(BUILD)/$(1)/abstract/$(1).lef) &: \
    $(call stamp,$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/$(1).tcl constraints/$(1).sdc)
	@mkdir -p $(BUILD)/$(1)/abstract
	DESIGN=$(1) CORNER=$(2) ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/abstract.tcl \
	  > $(BUILD)/$(1)/abstract/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/abstract/$(2).log; false)
endef

$(foreach partition,$(PARTITIONS),$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call abstract_rules,$(partition),$(corner)))))

abstract_views = $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(2),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

# Top stages: stage, script, previous database, further inputs
# Placement reads the partitions at the slow corner only.
TOP_INPUTS := flow/top/common.tcl flow/top/settings.tcl $(TOP_SDC) $(TOP_FLOW_SDC) \
  $(foreach partition,$(PARTITIONS),$(call abstract_views,$(partition),slow))

define top_stage
$(TOP_DIR)/$(1).odb: $(call stamp,$(3) flow/top/$(2).tcl $(TOP_INPUTS) $(4))
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_FLOW_SDC=$(TOP_FLOW_SDC) $(PNR) flow/top/$(2).tcl \
	  > $(TOP_DIR)/$(1).log 2>&1 || (tail -20 $(TOP_DIR)/$(1).log; false)
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_DIR)/2_pdn.odb))
$(eval $(call top_stage,6_detail_place,place,$(TOP_DIR)/3_scan_swap.odb,flow/top/scan_stitch.tcl))

abstracts: $(foreach partition,$(PARTITIONS),$(call abstract_views,$(partition),$(ABSTRACT_CORNERS)))
floorplan-bpr_top: $(TOP_DIR)/1_floorplan.odb
place-bpr_top: $(TOP_DIR)/6_detail_place.odb

.PHONY: abstracts floorplan-bpr_top place-bpr_top

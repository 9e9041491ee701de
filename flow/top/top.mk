# Top level: partition abstracts, floorplan, power grid, scan, placement, clock trees and routing
# It needs BUILD, PNR and stamp, so the Makefile includes it after the partitions' rules.

PARTITIONS := bpr_slice bpr_lease
ABSTRACT_CORNERS := slow fast typical
ABSTRACT_STAGE ?= final
TOP_DIR := $(BUILD)/bpr_top
TOP_NETLIST := $(TOP_DIR)/synth/bpr_top.v
TOP_SDC := constraints/bpr_top.sdc
TOP_FLOW_SDC := constraints/bpr_top.flow.sdc

# Abstracts of a partition, each corner's timing view from a session of its own
# The slow session also writes the LEF.
define abstract_rules
$(BUILD)/$(1)/abstract/$(1)_$(2).lib $(if $(filter slow,$(2)),$(BUILD)/$(1)/abstract/$(1).lef) &: \
    $(call stamp,$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/$(1).tcl constraints/$(1).sdc \
    $(PNR_HOOKS)/layout.tcl)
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

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST),flow/top/pins.tcl))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_DIR)/2_pdn.odb))
$(eval $(call top_stage,6_detail_place,place,$(TOP_DIR)/3_scan_swap.odb,flow/top/scan_stitch.tcl $(PNR_HOOKS)/layout.tcl))

# Clock trees, routing and fill
# These stages time the slow and fast corners together, so the fast views join the inputs.
TOP_BACKEND_INPUTS := flow/top/backend.tcl $(foreach partition,$(PARTITIONS),$(call abstract_views,$(partition),fast))

$(eval $(call top_stage,7_cts,cts,$(TOP_DIR)/6_detail_place.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_stage,8_route,route,$(TOP_DIR)/7_cts.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_stage,9_eco,eco,$(TOP_DIR)/8_route.odb,$(TOP_BACKEND_INPUTS) $(PNR_HOOKS)/layout.tcl))
$(eval $(call top_stage,final,finish,$(TOP_DIR)/9_eco.odb,$(TOP_BACKEND_INPUTS)))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# Merged GDS
# A partition's own layout is merged once it has been built. Until then its cell keeps
# the outline of its abstract, and the log names it.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef \
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLOCK_GDS ?= $(wildcard $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds))

$(TOP_DIR)/final.gds: $(call stamp,$(TOP_DIR)/final.def flow/top/stream.py $(TOP_BLOCK_GDS))
	klayout -zz -r flow/top/stream.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd design=$(TOP_DIR)/final.def \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS) $(TOP_BLOCK_GDS)" -rd out=$@ \
	  > $(TOP_DIR)/final.gds.log 2>&1 || (tail -20 $(TOP_DIR)/final.gds.log; false)

abstracts: $(foreach partition,$(PARTITIONS),$(call abstract_views,$(partition),$(ABSTRACT_CORNERS)))
floorplan-bpr_top: $(TOP_DIR)/1_floorplan.odb
place-bpr_top: $(TOP_DIR)/6_detail_place.odb
cts-bpr_top: $(TOP_DIR)/7_cts.odb
route-bpr_top: $(TOP_DIR)/8_route.odb
final-bpr_top: $(TOP_DIR)/final.gds

.PHONY: abstracts floorplan-bpr_top place-bpr_top cts-bpr_top route-bpr_top final-bpr_top

# Stepping B
# The base's routed top takes the stepping-B slice views and is timed and repaired again
# on its own folder. The lease partition is the same in both revisions.
TOP_B_DIR := $(BUILD)/bpr_top_b
SLICE_B_DIR := $(BUILD)/bpr_slice_b
TOP_B_ENV := TOP_BUILD_DIR=$(TOP_B_DIR) SLICE_DIR=$(SLICE_B_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_FLOW_SDC=$(TOP_FLOW_SDC)
TOP_B_INPUTS := flow/top/common.tcl flow/top/settings.tcl flow/top/backend.tcl $(TOP_SDC) $(TOP_FLOW_SDC) \
  $(PNR_HOOKS)/layout.tcl $(call abstract_views,bpr_lease,slow fast) \
  $(SLICE_B_DIR)/abstract/bpr_slice.lef $(foreach corner,slow fast,$(SLICE_B_DIR)/abstract/bpr_slice_$(corner).lib)

$(TOP_B_DIR)/9_eco.odb: $(call stamp,$(TOP_DIR)/9_eco.odb flow/top/eco_b.tcl $(TOP_B_INPUTS))
	@mkdir -p $(TOP_B_DIR)
	$(TOP_B_ENV) TOP_START_DB=$(TOP_DIR)/9_eco.odb $(PNR) flow/top/eco_b.tcl \
	  > $(TOP_B_DIR)/9_eco.log 2>&1 || (tail -20 $(TOP_B_DIR)/9_eco.log; false)

$(TOP_B_DIR)/final.odb: $(call stamp,$(TOP_B_DIR)/9_eco.odb flow/top/finish.tcl $(TOP_B_INPUTS))
	$(TOP_B_ENV) $(PNR) flow/top/finish.tcl > $(TOP_B_DIR)/final.log 2>&1 || (tail -20 $(TOP_B_DIR)/final.log; false)

$(TOP_B_DIR)/final.def $(TOP_B_DIR)/final.v $(TOP_B_DIR)/final.spef: $(TOP_B_DIR)/final.odb ;

TOP_B_LEFS := $(filter-out $(BUILD)/bpr_slice/abstract/bpr_slice.lef,$(TOP_LEFS)) $(SLICE_B_DIR)/abstract/bpr_slice.lef
TOP_B_BLOCK_GDS := $(SLICE_B_DIR)/final.gds $(BUILD)/bpr_lease/final.gds

$(TOP_B_DIR)/final.gds: $(call stamp,$(TOP_B_DIR)/final.def flow/top/stream.py $(TOP_B_BLOCK_GDS))
	klayout -zz -r flow/top/stream.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd design=$(TOP_B_DIR)/final.def \
	  -rd lefs="$(TOP_B_LEFS)" -rd gds="$(TOP_CELL_GDS) $(TOP_B_BLOCK_GDS)" -rd out=$@ \
	  > $(TOP_B_DIR)/final.gds.log 2>&1 || (tail -20 $(TOP_B_DIR)/final.gds.log; false)

final-bpr_top_b: $(TOP_B_DIR)/final.gds

.PHONY: final-bpr_top_b

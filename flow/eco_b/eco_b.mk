# Stepping B as an ECO on the routed slice, with its views and checks
# It needs the base's rules, the checks and eco/eco.mk, so the Makefile includes it after them.

ECO_B_DIR := $(BUILD)/bpr_slice_b
ECO_B_CORNERS := slow fast typical

# Patched netlist with the base's scan chains
$(ECO_B_DIR)/eco/bpr_slice.scan.v: $(call stamp,$(ECO_B_DIR)/synth/bpr_slice.v $(BUILD)/bpr_slice/final.odb \
    flow/eco_b/scan_netlist.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_b/scan_netlist.py --base $(BUILD)/bpr_slice/final.v --netlist $(ECO_B_DIR)/synth/bpr_slice.v \
	  --out $@ > $(@D)/scan_netlist.log 2>&1 || (cat $(@D)/scan_netlist.log; false)

# Layout from the base's routed database to the final views
$(ECO_B_DIR)/final.odb: $(call stamp,$(ECO_B_DIR)/eco/bpr_slice.scan.v $(BUILD)/bpr_slice/final.odb flow/eco_b/eco.tcl \
    flow/scenes.tcl flow/bpr_slice.tcl flow/bpr_slice.eco.tcl constraints/bpr_slice.sdc constraints/bpr_slice_b_ghz.func.sdc \
    constraints/bpr_slice.shift.sdc $(PNR_HOOKS)/layout.tcl)
	DESIGN=bpr_slice $(PNR) flow/eco_b/eco.tcl > $(ECO_B_DIR)/final.log 2>&1 || (tail -20 $(ECO_B_DIR)/final.log; false)

$(ECO_B_DIR)/final.def $(ECO_B_DIR)/final.v $(ECO_B_DIR)/final.spef $(ECO_B_DIR)/reports/4_scan_chains.rpt: \
  $(ECO_B_DIR)/final.odb ;

$(ECO_B_DIR)/final.gds: $(call stamp,$(ECO_B_DIR)/final.odb flow/stream.py)
	klayout -zz -r flow/stream.py -rd input=$(ECO_B_DIR)/final.def -rd output=$@ \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(call stream_lefs,bpr_slice)" \
	  -rd cells="$(stream_cells)" -rd allow_empty='fake.*' \
	  > $(ECO_B_DIR)/final.gds.log 2>&1 || (tail -20 $(ECO_B_DIR)/final.gds.log; false)

# Abstracts for the top of stepping B, each corner from a session of its own
define eco_b_abstract_rule
$(ECO_B_DIR)/abstract/bpr_slice_$(1).lib $(if $(filter slow,$(1)),$(ECO_B_DIR)/abstract/bpr_slice.lef) &: \
    $(call stamp,$(ECO_B_DIR)/final.odb flow/eco_b/abstract.tcl flow/abstract.tcl flow/bpr_slice.tcl \
    constraints/bpr_slice.sdc $(PNR_HOOKS)/layout.tcl)
	@mkdir -p $(ECO_B_DIR)/abstract
	DESIGN=bpr_slice CORNER=$(1) ABSTRACT_STAGE=final $(PNR) flow/eco_b/abstract.tcl \
	  > $(ECO_B_DIR)/abstract/$(1).log 2>&1 || (tail -20 $(ECO_B_DIR)/abstract/$(1).log; false)
endef

$(foreach corner,$(ECO_B_CORNERS),$(eval $(call eco_b_abstract_rule,$(corner))))

# Equivalence of the final netlist with the patched RTL, and the scan shift through its chains
equiv-bpr_slice_b: $(ECO_B_DIR)/final.odb
	$(call equivalence,bpr_slice,$(ECO_B_DIR)/final.v,$(ECO_B_DIR)/synth,$(ECO_B_DIR)/equiv,$(STEPPING_B_RTL))

check-scan-bpr_slice_b: $(ECO_B_DIR)/final.odb
	@$(call scan_shift,bpr_slice_b,--level $(ECO_B_DIR)/final.v $(ECO_B_DIR)/reports/4_scan_chains.rpt)

final-bpr_slice_b: $(ECO_B_DIR)/final.gds
abstracts-bpr_slice_b: $(ECO_B_DIR)/abstract/bpr_slice.lef $(foreach corner,$(ECO_B_CORNERS),$(ECO_B_DIR)/abstract/bpr_slice_$(corner).lib)

.PHONY: final-bpr_slice_b abstracts-bpr_slice_b equiv-bpr_slice_b check-scan-bpr_slice_b

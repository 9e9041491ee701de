# Stepping B: patched copies of the frozen sources and their synthesis

STEPPING_B_PATCHES := eco/stepping_b
STEPPING_B_SRC := $(BUILD)/stepping_b/src
STEPPING_B_STAMPS := $(BUILD)/stepping_b/stamps

# Patch order: RTL, model, bench, then any other patch by name
stepping_b_order := $(addprefix $(STEPPING_B_PATCHES)/,rtl.patch model.patch bench.patch)
stepping_b_patches := $(wildcard $(stepping_b_order)) \
  $(sort $(filter-out $(stepping_b_order),$(wildcard $(STEPPING_B_PATCHES)/*.patch)))

STEPPING_B_RTL := $(addprefix $(STEPPING_B_SRC)/,$(RTL))
STEPPING_B_BENCH := $(STEPPING_B_SRC)/model/bpr_model.sv $(STEPPING_B_SRC)/tb/bpr_tb.sv

# Patched copy of rtl/, model/ and tb/
# The copy is made afresh on every call and is cheap. Patches must match their context
# exactly (no fuzz), and a failed hunk stops the build with the copy and its .rej files
# left in the .new folder.
stepping-b-sources:
	@rm -rf $(STEPPING_B_SRC).new
	@mkdir -p $(STEPPING_B_SRC).new
	@cp -R rtl model tb $(STEPPING_B_SRC).new/
	@for patch in $(stepping_b_patches); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(STEPPING_B_SRC).new < $$patch || \
	    { echo "$$patch does not apply, see $(STEPPING_B_SRC).new"; exit 1; }; \
	done
	@rm -rf $(STEPPING_B_SRC)
	@mv $(STEPPING_B_SRC).new $(STEPPING_B_SRC)

$(STEPPING_B_RTL) $(STEPPING_B_BENCH): stepping-b-sources ;

# Content stamps, apart from the base's
# A fresh copy has new dates, so synthesis is redone only when a stamp's sum moves.
stepping_b_stamp = $(patsubst %,$(STEPPING_B_STAMPS)/%.md5,$(1))

$(STEPPING_B_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched slice and top
define stepping_b_synth_rules
$(BUILD)/$(1)_b/synth/$(1).v: $(call stepping_b_stamp,$(STEPPING_B_RTL) constraints/$(1).sdc tools/synth.tcl)
	@mkdir -p $$(@D)
	$$(call synthesize,$(1),$$(@D),$$(STEPPING_B_RTL)) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

synth-$(1)_b: $(BUILD)/$(1)_b/synth/$(1).v
endef

$(foreach level,bpr_slice bpr_top,$(eval $(call stepping_b_synth_rules,$(level))))

.PHONY: stepping-b-sources synth-bpr_slice_b synth-bpr_top_b

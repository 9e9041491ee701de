# Hand-off views of both revisions for chip integration
# It needs BUILD and PNR, so the Makefile includes it after tools/tools.mk.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/work_handoff
HANDOFF_REVISIONS := base stepping_b
HANDOFF_PARTITIONS := bpr_slice bpr_lease
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_GRADE_MODES := func_ghz

# Databases of each revision
# Stepping B rebuilds the slice and the top. Its lease partition is the base's.
handoff_source.base.bpr_slice := $(BUILD)/bpr_slice
handoff_source.base.bpr_lease := $(BUILD)/bpr_lease
handoff_source.base.bpr_top := $(BUILD)/bpr_top
handoff_source.stepping_b.bpr_slice := $(BUILD)/bpr_slice_b
handoff_source.stepping_b.bpr_lease := $(BUILD)/bpr_lease
handoff_source.stepping_b.bpr_top := $(BUILD)/bpr_top_b

# A partition's finish stage writes its netlist and SPEF beside the database.
$(foreach partition,$(HANDOFF_PARTITIONS),\
  $(eval $(BUILD)/$(partition)/final.v $(BUILD)/$(partition)/final.spef: $(BUILD)/$(partition)/final.odb ;))

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Views of one level that are copies: revision, level
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define handoff_copies
$(foreach kind,gds v spef,
$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2).$(kind),$(handoff_source.$(1).$(2))/final.$(kind)))
endef

# A partition's abstract LEF and timing views come from the flow's abstract stage, which
# writes each corner's view in a session of its own: revision, partition
define handoff_abstracts
$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2).lef,$(handoff_source.$(1).$(2))/abstract/$(2).lef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib,$(handoff_source.$(1).$(2))/abstract/$(2)_$(corner).lib))
endef

handoff_partition_views = $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(1)/$(partition)/$(partition).lef \
  $(HANDOFF)/$(1)/$(partition)/$(partition)_$(2).lib)

# Session settings: revision, level, corner
handoff_session = REVISION=$(1) LEVEL=$(2) SOURCE_DIR=$(handoff_source.$(1).$(2)) VIEWS_DIR=$(HANDOFF)/$(1) CORNER=$(3) \
  OUT_DIR=$(HANDOFF)/$(1)/$(2) WORK_DIR=$(HANDOFF_WORK)/$(1)/$(2)

# The die's LEF and timing views, one corner a session: revision, corner
# The slow session also writes the LEF.
define handoff_die_rule
$(HANDOFF)/$(1)/bpr_top/bpr_top_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/bpr_top/bpr_top.lef) &: \
    $(handoff_source.$(1).bpr_top)/final.odb $(handoff_source.$(1).bpr_top)/final.spef \
    $(call handoff_partition_views,$(1),$(2)) flow/handoff/die_views.tcl flow/handoff/views.tcl constraints/bpr_top.sdc
	@mkdir -p $(HANDOFF)/$(1)/bpr_top $(HANDOFF_WORK)/$(1)/bpr_top
	$(call handoff_session,$(1),bpr_top,$(2)) $(PNR) flow/handoff/die_views.tcl \
	  > $(HANDOFF_WORK)/$(1)/bpr_top/views_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(1)/bpr_top/views_$(2).log; false)
endef

# Constraints of one mode and corner, written from the final layout: revision, level, mode, corner
# A mode named with _ghz is the functional mode of the 1.0 GHz grade; the others are the
# 900 MHz grade's. The die's sessions read the partitions' views of the corner.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(handoff_source.$(1).$(2))/final.odb $(handoff_source.$(1).$(2))/final.spef \
    $(if $(filter bpr_top,$(2)),$(call handoff_partition_views,$(1),$(4))) \
    flow/handoff/mode_sdc.tcl flow/handoff/views.tcl $(wildcard constraints/$(2)*.sdc)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/$(2)
	$(call handoff_session,$(1),$(2),$(4)) MODE=$(firstword $(subst _, ,$(3))) GRADE=$(if $(findstring _ghz,$(3)),_ghz,) \
	  $(PNR) flow/handoff/mode_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(2)/sdc_$(3)_$(4).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$(3)_$(4).log; false)
endef

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib $(foreach mode,$(HANDOFF_MODES) $(HANDOFF_GRADE_MODES),_$(mode)_$(corner).sdc)))
handoff_files = $(foreach level,$(HANDOFF_PARTITIONS) bpr_top,$(call handoff_level_files,$(1),$(level)))

# Rules of one revision, and its manifest of file, size in bytes and MD5
define handoff_revision
$(foreach level,$(HANDOFF_PARTITIONS) bpr_top,$(eval $(call handoff_copies,$(1),$(level))))
$(foreach partition,$(HANDOFF_PARTITIONS),$(eval $(call handoff_abstracts,$(1),$(partition))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_die_rule,$(1),$(corner))))
$(foreach level,$(HANDOFF_PARTITIONS) bpr_top,$(foreach mode,$(HANDOFF_MODES) $(HANDOFF_GRADE_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(1),$(level),$(mode),$(corner))))))

$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1))
	cd $(HANDOFF)/$(1) && { printf '%-36s %10s  %s\n' file bytes md5; \
	  for file in $(patsubst $(HANDOFF)/$(1)/%,%,$(call handoff_files,$(1))); do \
	    printf '%-36s %10s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(md5sum < $$$$file | cut -c1-32); \
	  done; } > MANIFEST.txt

handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# SRAM timing headroom of every level of both revisions, one corner a session
# The sessions read the hand-off views as they stand and make none of them, so that
# SRAM_VIEWS can also name the hand-off folder of another build.
SRAM_VIEWS ?= $(HANDOFF)
SRAM_WORK ?= $(HANDOFF_WORK)/sram_headroom
SRAM_REPORT ?= $(HANDOFF)/sram_headroom.rst
SRAM_LEVELS := $(HANDOFF_PARTITIONS) bpr_top
sram_paths = $(SRAM_WORK)/$(1)_$(2)_$(3)

sram-headroom:
	@rm -rf $(SRAM_WORK) $(SRAM_REPORT) && mkdir -p $(SRAM_WORK)
	@for revision in $(HANDOFF_REVISIONS); do for level in $(SRAM_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	  session=$(call sram_paths,$${revision},$${level},$${corner}); \
	  echo "sram_headroom: $$revision $$level $$corner"; \
	  LEVEL=$$level VIEWS_DIR=$(SRAM_VIEWS)/$$revision CORNER=$$corner OUT_FILE=$$session.paths \
	    $(PNR) flow/handoff/sram_headroom.tcl > $$session.log 2>&1 || { tail -20 $$session.log; exit 1; }; \
	done; done; done
	$(PYTHON) flow/handoff/sram_headroom.py --views $(SRAM_VIEWS) --out $(SRAM_REPORT) \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(SRAM_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	    --session $(revision) $(level) $(corner) $(call sram_paths,$(revision),$(level),$(corner)).paths)))

.PHONY: sram-headroom

# Boundary against an earlier release's hand-off
# OLD names that release's hand-off folder, with one folder for each revision. Only a
# structural difference (or an unreadable view) fails the target, and value changes are
# listed in the report.
COMPARE_VIEWS_REPORT := $(HANDOFF)/compare_views.txt

compare-views:
	@test -n "$(OLD)" || { echo "compare-views: OLD must name the earlier release's hand-off folder"; exit 1; }
	@mkdir -p $(HANDOFF)
	@$(PYTHON) scripts/compare_views.py --old $(OLD) --new $(HANDOFF) --revisions $(HANDOFF_REVISIONS) \
	  --levels $(HANDOFF_PARTITIONS) bpr_top --corners $(HANDOFF_CORNERS) > $(COMPARE_VIEWS_REPORT) 2>&1; \
	  status=$$?; grep -h '^compare_views: ' $(COMPARE_VIEWS_REPORT); sed -n '/^Summary/,$$p' $(COMPARE_VIEWS_REPORT); \
	  echo "compare-views: report in $(COMPARE_VIEWS_REPORT)"; exit $$status

.PHONY: compare-views

# Port margins and clock figures of both revisions, one mode and corner a session
# The sessions read the hand-off views as they stand, so that PORT_VIEWS can also name
# the hand-off folder of another build. The die is timed in shift mode too, for its scan ports.
PORT_VIEWS ?= $(HANDOFF)
PORT_WORK ?= $(HANDOFF_WORK)/port_margins
PORT_REPORT ?= $(HANDOFF)/port_margins.rst
port_sessions := $(foreach level,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(level):func:$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bpr_top:$(mode):$(corner)))
port_file = $(PORT_WORK)/$(1)_$(subst :,_,$(2))

port-margins:
	@rm -rf $(PORT_WORK) $(PORT_REPORT) && mkdir -p $(PORT_WORK)
	@for revision in $(HANDOFF_REVISIONS); do for session in $(port_sessions); do \
	  set -- $$(echo $$session | tr : ' '); \
	  out=$(PORT_WORK)/$${revision}_$$1_$$2_$$3; \
	  echo "port_margins: $$revision $$1 $$2 $$3"; \
	  LEVEL=$$1 MODE=$$2 CORNER=$$3 VIEWS_DIR=$(PORT_VIEWS)/$$revision OUT_FILE=$$out.txt \
	    $(PNR) flow/handoff/port_margins.tcl > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	done; done
	$(PYTHON) flow/handoff/port_margins.py --views $(PORT_VIEWS) --out $(PORT_REPORT) \
	  $(foreach revision,$(HANDOFF_REVISIONS),$(foreach session,$(port_sessions),\
	    --session $(revision) $(subst :, ,$(session)) $(call port_file,$(revision),$(session)).txt))

.PHONY: port-margins

# The 1.0 GHz grade's port margins and SRAM headroom
# A folder of links to the hand-off views stands in for the grade, with the grade's
# functional constraints under the functional mode's names.
GRADE_VIEWS := $(HANDOFF_WORK)/views_ghz

grade-views: handoff
	@rm -rf $(GRADE_VIEWS)
	@for revision in $(HANDOFF_REVISIONS); do for level in $(HANDOFF_PARTITIONS) bpr_top; do \
	  mkdir -p $(GRADE_VIEWS)/$$revision/$$level; \
	  for file in $(abspath $(HANDOFF))/$$revision/$$level/*; do ln -s $$file $(GRADE_VIEWS)/$$revision/$$level/; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -sf $(abspath $(HANDOFF))/$$revision/$$level/$${level}_func_ghz_$$corner.sdc \
	      $(GRADE_VIEWS)/$$revision/$$level/$${level}_func_$$corner.sdc; \
	  done; \
	done; done

port-margins-ghz: grade-views
	$(MAKE) port-margins PORT_VIEWS=$(GRADE_VIEWS) PORT_WORK=$(HANDOFF_WORK)/port_margins_ghz \
	  PORT_REPORT=$(HANDOFF)/port_margins_ghz.rst

sram-headroom-ghz: grade-views
	$(MAKE) sram-headroom SRAM_VIEWS=$(GRADE_VIEWS) SRAM_WORK=$(HANDOFF_WORK)/sram_headroom_ghz \
	  SRAM_REPORT=$(HANDOFF)/sram_headroom_ghz.rst

.PHONY: grade-views port-margins-ghz sram-headroom-ghz

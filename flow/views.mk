# hand-off views of the routed block

HANDOFF := $(BUILD)/handoff
export VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_SETTINGS := VIEW_CORNERS ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS ADDITIONAL_TYP_LIBS ADDITIONAL_FAST_LIBS FILL_CELLS

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
VIEW_FILES := $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) $(VIEW_SPEFS) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_SESSION := VIEWS_DB=$(RESULTS)/final.odb HANDOFF=$(HANDOFF) $(OPENROAD) flow/views.tcl

# The views follow the final database by its date and their own scripts
# and settings by content.
$(eval $(call stage_key,views,flow/views.tcl $(COMMON) $(CONSTRAINTS),$(VIEW_SETTINGS),))

.PHONY: views check-views check-views-cases

views: $(VIEW_FILES)

$(HANDOFF)/$(DESIGN_NAME).gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v &: $(STAMPS)/views.key $(RESULTS)/final.odb
	@mkdir -p $(HANDOFF) $(LOGS)
	VIEW=abstract $(VIEW_SESSION) 2>&1 | tee $(LOGS)/views_abstract.log

# Each corner's timing view is written in a session of its own. With
# several corners loaded, the fast view takes the slow clock-to-output.
$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(STAMPS)/views.key $(RESULTS)/final.odb
	@mkdir -p $(HANDOFF) $(LOGS)
	VIEW=timing VIEW_CORNER=$* $(VIEW_SESSION) 2>&1 | tee $(LOGS)/views_$*.log

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(STAMPS)/views.key $(RESULTS)/final.odb $(VIEW_SPEFS)
	@mkdir -p $(HANDOFF) $(LOGS)
	VIEW=constraints VIEW_MODE=$* $(VIEW_SESSION) 2>&1 | tee $(LOGS)/views_$*.log
	VIEW=constraints_read VIEW_MODE=$* $(VIEW_SESSION) 2>&1 | tee $(LOGS)/views_$*_read.log

# checks on the written views
VIEW_CHECK := python3 scripts/check_views.py --design $(DESIGN_NAME) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --folder
VIEW_CASES := $(BUILD)/view_cases
VIEW_ORIGINALS := $(abspath $(HANDOFF))

check-views: views
	@mkdir -p $(LOGS)
	$(VIEW_CHECK) $(HANDOFF) 2>&1 | tee $(LOGS)/check_views.log

# A case links every view into a folder of its own, writes one file there
# anew from a broken copy, and must make the check fail with its message.
# $(call view_case,name,file,command that writes the file,expected message)
define view_case
	@echo "case $(1)"
	@rm -rf $(VIEW_CASES)/$(1) && mkdir -p $(VIEW_CASES)/$(1)
	@ln -s $(addprefix $(VIEW_ORIGINALS)/,$(notdir $(VIEW_FILES))) $(VIEW_CASES)/$(1)/
	@cd $(VIEW_CASES)/$(1) && rm $(2) && $(3)
	@if $(VIEW_CHECK) $(VIEW_CASES)/$(1) > $(VIEW_CASES)/$(1).log 2>&1; then \
	  cat $(VIEW_CASES)/$(1).log; echo "case $(1) passed but must fail"; exit 1; fi
	@grep -q -F -- "$(strip $(4))" $(VIEW_CASES)/$(1).log || { cat $(VIEW_CASES)/$(1).log; echo "case $(1) failed without '$(strip $(4))'"; exit 1; }
	@grep "^FAIL" $(VIEW_CASES)/$(1).log
endef

check-views-cases: views
	$(call view_case,liberty_pin_removed,$(DESIGN_NAME)_typ_1p20V_25C.lib,\
	  perl -0pe 's/\n    pin\("tx0_valid"\) \{.*?\n    \}//s' $(VIEW_ORIGINALS)/$(DESIGN_NAME)_typ_1p20V_25C.lib > $(DESIGN_NAME)_typ_1p20V_25C.lib,\
	  FAIL: $(DESIGN_NAME)_typ_1p20V_25C.lib lacks port tx0_valid)
	$(call view_case,fast_view_slow_timing,$(DESIGN_NAME)_fast_1p32V_m40C.lib,\
	  cp $(VIEW_ORIGINALS)/$(DESIGN_NAME)_slow_1p08V_125C.lib $(DESIGN_NAME)_fast_1p32V_m40C.lib,\
	  is not below the slow corner's)
	$(call view_case,abstract_wrong_cell,$(DESIGN_NAME).lef,\
	  sed '/^MACRO /s/ $(DESIGN_NAME)/ $(DESIGN_NAME)_copy/' $(VIEW_ORIGINALS)/$(DESIGN_NAME).lef > $(DESIGN_NAME).lef,\
	  FAIL: $(DESIGN_NAME).lef describes cell $(DESIGN_NAME)_copy)
	$(call view_case,parasitics_empty,$(DESIGN_NAME)_typ_1p20V_25C.spef,\
	  touch $(DESIGN_NAME)_typ_1p20V_25C.spef,\
	  FAIL: $(DESIGN_NAME)_typ_1p20V_25C.spef is empty)
	$(call view_case,constraints_not_standalone,$(DESIGN_NAME)_func.sdc,\
	  cp $(CURDIR)/constraints/func.sdc $(DESIGN_NAME)_func.sdc,\
	  FAIL: $(DESIGN_NAME)_func.sdc sources another file)
	$(call view_case,netlist_missing,$(DESIGN_NAME).v,\
	  true,\
	  FAIL: $(DESIGN_NAME).v is missing)

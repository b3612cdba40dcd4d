# hand-off views of both revisions
# Each revision and level is built into build/handoff/REVISION/LEVEL from its routed database, with the
# flow's logs under build/handoff/work. HANDOFF_REVISIONS=base builds the base alone.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_REVISIONS ?= base rev
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = SS TT FF

HANDOFF_BASE_LANE ?= $(LANE_RECORD)
HANDOFF_BASE_TOP ?= $(TOP_RECORD)
HANDOFF_REV_LANE ?= build/lane_rev/results/6_final
HANDOFF_REV_TOP ?= build/top_rev/results/6_final
HANDOFF_BASE_LANE_CONFIG ?= signoff/sculptor_lane.toml
HANDOFF_BASE_TOP_CONFIG ?= signoff/sculptor.toml
HANDOFF_REV_LANE_CONFIG ?= signoff/sculptor_lane_eco.toml
HANDOFF_REV_TOP_CONFIG ?= signoff/sculptor_eco.toml
# The revision leaves the lane master as it is (mk/eco.mk), so its lane views are the base's. 0 builds
# them from HANDOFF_REV_LANE instead.
HANDOFF_REV_LANE_FROM_BASE ?= 1

# The kit has one OpenRCX rule set, so every corner uses it unless a rule file of its own is given.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RCX_RULES_SS ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_TT ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_FF ?= $(HANDOFF_RCX_RULES)

# The SRAMs have a typical view only, which every corner reads.
HANDOFF_LANE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
HANDOFF_TOP_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

handoff_dirs = WORK_HOME=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(2)/$(1) \
	RESULTS_DIR=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(2)/$(1)/results \
	LOG_DIR=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(2)/$(1)/logs \
	REPORTS_DIR=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(2)/$(1)/reports \
	OBJECTS_DIR=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(2)/$(1)/objects \
	NUM_CORES=$(HANDOFF_THREADS)
handoff_orfs = $(call orfs,$(1)) $(call handoff_dirs,$(1),$(2)) LANE_VIEWS=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(2)/lane

# inputs of every revision asked for, checked before anything is built
handoff_builds_base = base:lane base:top
handoff_builds_rev = $(if $(filter 1,$(HANDOFF_REV_LANE_FROM_BASE)),base:lane,rev:lane) rev:top
handoff_builds = $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(handoff_builds_$(revision))))
handoff_upper = $(subst base,BASE,$(subst rev,REV,$(subst lane,LANE,$(subst top,TOP,$(subst :,_,$(1))))))
handoff_stem = $(HANDOFF_$(call handoff_upper,$(1)))
handoff_config = $(HANDOFF_$(call handoff_upper,$(1))_CONFIG)

.PHONY: handoff handoff-inputs handoff-tables handoff-base-lane handoff-base-top handoff-rev-lane handoff-rev-top
handoff-inputs:
	@missing=""; \
	for file in $(foreach build,$(handoff_builds),$(call handoff_stem,$(build)).odb $(call handoff_stem,$(build)).gds \
		$(call handoff_config,$(build))); do \
		test -s $$file || missing="$$missing $$file"; \
	done; \
	[ -z "$$missing" ] || { echo "handoff: missing inputs:$$missing"; exit 1; }
	$(foreach build,$(handoff_builds),python3 flow/handoff/modes.py $(call handoff_config,$(build)) \
		$(HANDOFF_WORK)/inputs/$(subst :,/,$(build)) &&) true

# one level of one revision: $(1) revision, $(2) level, $(3) database stem, $(4) sign-off configuration,
# $(5) design, $(6) macro views, $(7) own (views here) or lane (flow/lane/views.tcl), $(8) lane views for the top
define handoff_level
	test -s $(3).odb && test -s $(3).gds || { echo "handoff: no routed database at $(3)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	python3 flow/handoff/modes.py $(4) $(HANDOFF_WORK)/$(1)/$(2)/modes
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_orfs,$(2),$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			HANDOFF_CORNER=$$corner HANDOFF_DESIGN=$(5) HANDOFF_ODB=$(abspath $(3)).odb \
			HANDOFF_VIEWS=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_MODEL=$(7) \
			HANDOFF_MACRO_LIBS="$(6)" HANDOFF_LANE_VIEWS=$(8) HANDOFF_SDC=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(1)/$(2)/modes/func.sdc \
			HANDOFF_RCX_RULES_SS=$(HANDOFF_RCX_RULES_SS) HANDOFF_RCX_RULES_TT=$(HANDOFF_RCX_RULES_TT) \
			HANDOFF_RCX_RULES_FF=$(HANDOFF_RCX_RULES_FF) SIGNOFF_MODE=func SCULPTOR_MODEL_VIEWS=1 || exit 1; \
		$(if $(filter lane,$(7)),$(call handoff_orfs,$(2),$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane/views.tcl \
			RUN_LOG_NAME_STEM=lane_views_$$corner VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(3)).odb \
			VIEW_DIR=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2) VIEW_SPEF=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2)/$(5)_$$corner.spef \
			SCULPTOR_SDC=$(PROJECT_DIR)/$(HANDOFF_WORK)/$(1)/$(2)/modes/func.sdc SIGNOFF_MODE=func SCULPTOR_MODEL_VIEWS=1 || exit 1;) \
	done
	for sdc in $(HANDOFF_WORK)/$(1)/$(2)/modes/*.sdc; do \
		mode=$$(basename $$sdc .sdc); \
		$(call handoff_orfs,$(2),$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			HANDOFF_MODE=$$mode HANDOFF_DESIGN=$(5) HANDOFF_ODB=$(abspath $(3)).odb \
			HANDOFF_VIEWS=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_MACRO_LIBS="$(6)" \
			HANDOFF_LANE_VIEWS=$(8) HANDOFF_SDC=$(PROJECT_DIR)/$$sdc SIGNOFF_MODE=$$mode SCULPTOR_MODEL_VIEWS=1 || exit 1; \
	done
	cp $(3).gds $(HANDOFF_DIR)/$(1)/$(2)/$(5).gds
	$(call handoff_manifest,$(1),$(2),$(3),$(4),$(5))
endef

# Every view must be there and not empty. The manifest names the inputs and the commit.
define handoff_manifest
	cd $(HANDOFF_DIR)/$(1)/$(2) && for view in $(5).gds $(5).lef $(5).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(5)_$(corner).lib $(5)_$(corner).spef $(5)_clocks_$(corner).txt) \
		$$(cd $(PROJECT_DIR)/$(HANDOFF_WORK)/$(1)/$(2)/modes && ls *.sdc | sed 's/^/$(5)_/'); do \
		test -s $$view || { echo "handoff: $(1) $(2): no $$view"; exit 1; }; \
	done
	{ echo "revision $(1)"; echo "level $(2) ($(5))"; echo "database $(abspath $(3)).odb"; \
		echo "configuration $(4)"; \
		echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes')"; \
		echo "built $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
		cd $(HANDOFF_DIR)/$(1)/$(2) && ls -l --time-style=+ $(5)* | awk '{print $$5, $$NF}'; } > $(HANDOFF_DIR)/$(1)/$(2)/manifest.txt
	cat $(HANDOFF_DIR)/$(1)/$(2)/manifest.txt
endef

handoff-base-lane: handoff-inputs
	$(call handoff_level,base,lane,$(HANDOFF_BASE_LANE),$(HANDOFF_BASE_LANE_CONFIG),sculptor_lane,$(HANDOFF_LANE_MACRO_LIBS),lane,)
handoff-base-top: handoff-base-lane
	$(call handoff_level,base,top,$(HANDOFF_BASE_TOP),$(HANDOFF_BASE_TOP_CONFIG),sculptor,$(HANDOFF_TOP_MACRO_LIBS),own,$(PROJECT_DIR)/$(HANDOFF_DIR)/base/lane)

ifeq ($(HANDOFF_REV_LANE_FROM_BASE),1)
handoff-rev-lane: handoff-inputs handoff-base-lane
	rm -rf $(HANDOFF_DIR)/rev/lane
	mkdir -p $(HANDOFF_DIR)/rev
	cp -a --link $(HANDOFF_DIR)/base/lane $(HANDOFF_DIR)/rev/lane
	rm $(HANDOFF_DIR)/rev/lane/manifest.txt
	{ echo "revision rev takes the base's lane views, linked from $(HANDOFF_DIR)/base/lane"; \
		cat $(HANDOFF_DIR)/base/lane/manifest.txt; } > $(HANDOFF_DIR)/rev/lane/manifest.txt
else
handoff-rev-lane: handoff-inputs
	$(call handoff_level,rev,lane,$(HANDOFF_REV_LANE),$(HANDOFF_REV_LANE_CONFIG),sculptor_lane,$(HANDOFF_LANE_MACRO_LIBS),lane,)
endif
handoff-rev-top: handoff-rev-lane
	$(call handoff_level,rev,top,$(HANDOFF_REV_TOP),$(HANDOFF_REV_TOP_CONFIG),sculptor,$(HANDOFF_TOP_MACRO_LIBS),own,$(PROJECT_DIR)/$(HANDOFF_DIR)/rev/lane)

handoff: $(addprefix handoff-,$(addsuffix -top,$(HANDOFF_REVISIONS)))

# Pin, supply and clock tables of the integration notes, from the views of the revisions asked for
HANDOFF_TABLES = doc/integration_tables.rst
HANDOFF_TABLES_RUN ?= make handoff
handoff-tables:
	python3 scripts/handoff_tables.py $(foreach revision,$(HANDOFF_REVISIONS),--views $(revision)=$(HANDOFF_DIR)/$(revision)) \
		--run "$(HANDOFF_TABLES_RUN)" > $(HANDOFF_WORK)/tables.rst
	mv $(HANDOFF_WORK)/tables.rst $(HANDOFF_TABLES)

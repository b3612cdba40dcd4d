# late revision by timing ECO on the closed base
# The revision of each level lives in build/LEVEL_rev. Its inputs are the base's final results, which
# can be pointed elsewhere (make top-rev TOP_REV_BASE=/path/to/top/results/6_final).
TOP_REV_BASE ?= $(TOP_RECORD)
LANE_REV_BASE ?= $(LANE_RECORD)
LANE_REV_VIEWS ?= build/lane/views
# sign-off's own extraction of the base, one SPEF a corner; the base's 6_final.spef stands in for a
# corner that is missing
TOP_REV_PARASITICS ?= build/signoff/sculptor/parasitics
REV_THREADS ?= 2
REV_ROUTE_THREADS ?= $(NUM_CORES)
# 1 runs the detailed route alone again, from the database that the last round kept before it
REV_RESUME_ROUTE ?= 0
# 1 ends the round before its detailed route, with that database kept (a top route needs about 26 GB)
REV_STOP_BEFORE_ROUTE ?= 0
REV_BUDGET_PCT = 4
# After every signal net of run 18's revision was routed again, its ports' setup had moved from the
# repair's estimate by -9.9 ps (ingress), -28.7 ps (feed) and -23.8 ps (sideband) at a 10 ps margin.
REV_SETUP_MARGIN ?= 30
# At SS a hold buffer costs about three times what it gains at FF (46 ps against 13 ps for HB1 on run
# 18's ingress paths, placement estimate), so hold is repaired to a small margin: at 10 ps two buffers
# went on each ingress path, and its setup fell from +54 to -4 ps.
REV_HOLD_MARGIN ?= 3
REV_HOLD_PASSES ?= 3
REV_SLEW_MARGIN ?= 10
REV_CAP_MARGIN ?= 10
# all: every failing path may be repaired; ports: only paths through the revision's ports
REV_REPAIR_SCOPE ?= all
REV_PORTS ?= ing_* feed_* sb_*
REV_MOVED_PINS ?= sb_*
REV_SDC ?= eco/sculptor.func.sdc
REV_PIN_EDGE = east
REV_PIN_LAYERS = M4 M6
# tracks of the coarser pin layer given to each moved pin
REV_PIN_TRACKS ?= 8
# Signal nets whose guides cross the box of the moved pins and the cells that they reach, grown by this
# many um, are routed again with the pins' nets; empty releases none.
REV_RELEASE_MARGIN ?=
# 1 guides the detailed route by a global route of the whole design
REV_FULL_GUIDES ?= 1
# rounds of routing again the nets named in the route's violations
REV_VIOLATION_ROUNDS ?= $(if $(filter 1,$(REV_ROUTE_SIGNALS)),0,2)
# 1 takes the wires off every signal net for the detailed route, clock nets aside (eco/sculptor_eco.tcl)
REV_ROUTE_SIGNALS ?= 1
# slew in ps at SS over which clock sinks behind a long wire are split off their net, and the share of it
# in ps above the driver's own that marks the wire (eco/sculptor_eco.tcl); an empty slew keeps the base's
# tree, as a revision does
REV_CLOCK_SPLIT_SLEW ?=
REV_CLOCK_SPLIT_WIRE ?= 20
# iterations of each detailed route (empty: the router's own count)
REV_ROUTE_END_ITER ?= $(if $(filter 1,$(REV_ROUTE_SIGNALS)),,20)

# the top revision's folder (another one for a trial: REV_TOP_DIR=build/top_rev_b)
REV_TOP_DIR ?= build/top_rev
rev_dir = $(if $(filter top,$(1)),$(REV_TOP_DIR),build/$(1)_rev)
rev_dirs = WORK_HOME=$(PROJECT_DIR)/$(rev_dir) \
	RESULTS_DIR=$(PROJECT_DIR)/$(rev_dir)/results \
	LOG_DIR=$(PROJECT_DIR)/$(rev_dir)/logs \
	REPORTS_DIR=$(PROJECT_DIR)/$(rev_dir)/reports \
	OBJECTS_DIR=$(PROJECT_DIR)/$(rev_dir)/objects \
	NUM_CORES=$(REV_THREADS)

# the top's revision runs on the base lane, whose master the revision leaves as it is
top_rev = $(call orfs,top) $(call rev_dirs,top) \
	LANE_VIEWS=$(abspath $(LANE_REV_VIEWS)) ADDITIONAL_GDS=$(abspath $(LANE_REV_BASE)).gds

.PHONY: eco-sdc top-rev top-fix top-rev-finish lane-rev signoff-rev signoff-lane-rev signoff-top-rev
.PHONY: check-eco-changes check-eco-changes-top check-eco-changes-lane check-eco-changes-bad checks-rev

# revision SDC, generated from the base's and committed
eco-sdc:
	tclsh eco/revision_sdc.tcl

top_rev_eco = $(top_rev) run RUN_SCRIPT=$(PROJECT_DIR)/eco/sculptor_eco.tcl \
		ECO_BASE=$(abspath $(TOP_REV_BASE)) ECO_PARASITICS=$(abspath $(TOP_REV_PARASITICS)) \
		ECO_CORNER_NAMES="slow SS fast FF" ECO_SDC=$(PROJECT_DIR)/$(REV_SDC) \
		ECO_BUDGET_PCT=$(REV_BUDGET_PCT) ECO_SETUP_MARGIN=$(REV_SETUP_MARGIN) ECO_HOLD_MARGIN=$(REV_HOLD_MARGIN) \
		ECO_REPAIR_SCOPE=$(REV_REPAIR_SCOPE) ECO_PORTS="$(REV_PORTS)" ECO_MOVE_PINS="$(REV_MOVED_PINS)" \
		ECO_PIN_EDGE=$(REV_PIN_EDGE) ECO_PIN_LAYERS="$(REV_PIN_LAYERS)" ECO_ROUTE_THREADS=$(REV_ROUTE_THREADS) \
		ECO_PIN_TRACKS=$(REV_PIN_TRACKS) ECO_RELEASE_MARGIN=$(REV_RELEASE_MARGIN) ECO_HOLD_PASSES=$(REV_HOLD_PASSES) \
		ECO_SLEW_MARGIN=$(REV_SLEW_MARGIN) ECO_CAP_MARGIN=$(REV_CAP_MARGIN) \
		ECO_VIOLATION_ROUNDS=$(REV_VIOLATION_ROUNDS) $(if $(REV_ROUTE_END_ITER),DETAILED_ROUTE_END_ITERATION=$(REV_ROUTE_END_ITER)) \
		ECO_ROUTE_SIGNALS=$(REV_ROUTE_SIGNALS) ECO_ACCESS_RETRIES=$(ECO_ACCESS_RETRIES) \
		ECO_CLOCK_SPLIT_SLEW=$(REV_CLOCK_SPLIT_SLEW) ECO_CLOCK_SPLIT_WIRE=$(REV_CLOCK_SPLIT_WIRE)
REV_ROUTE_GUIDES = $(PROJECT_DIR)/$(REV_TOP_DIR)/objects/eco_full.guide

# With REV_FULL_GUIDES = 1 the round is run in three steps: repair up to the database before the
# detailed route, the guides of a global route of the whole design (eco/full_guides.tcl), and the
# detailed route on those guides.
top-rev: $(KIT_COPIES)
ifeq ($(REV_FULL_GUIDES),1)
	$(if $(filter 1,$(REV_RESUME_ROUTE)),,$(top_rev_eco) RUN_LOG_NAME_STEM=eco ECO_RESUME_ROUTE=0 ECO_STOP_BEFORE_ROUTE=1)
	$(top_rev) run RUN_SCRIPT=$(PROJECT_DIR)/eco/full_guides.tcl RUN_LOG_NAME_STEM=eco_guides \
		ECO_ROUTE_GUIDES=$(REV_ROUTE_GUIDES)
	$(if $(filter 1,$(REV_STOP_BEFORE_ROUTE)),,$(top_rev_eco) RUN_LOG_NAME_STEM=eco_route ECO_RESUME_ROUTE=1 \
		ECO_STOP_BEFORE_ROUTE=0 ECO_ROUTE_GUIDES=$(REV_ROUTE_GUIDES))
else
	$(top_rev_eco) RUN_LOG_NAME_STEM=eco ECO_RESUME_ROUTE=$(REV_RESUME_ROUTE) ECO_STOP_BEFORE_ROUTE=$(REV_STOP_BEFORE_ROUTE)
endif
	$(if $(filter 1,$(REV_STOP_BEFORE_ROUTE)),,$(top_rev_finish))

# The top's closure round, by the same script: no pin moved, the base's constraints, every path in scope,
# from the flow's final database to build/top_fix. The base has no sign-off extraction of its own, so the
# round reads the flow's final SPEF, which gave sign-off's slack to 0.1 ps on run 26. Against the clock
# slew limit of 60 ps at TT, clock gate and register pins over FIX_CLOCK_SPLIT_SLEW ps at SS behind a long
# wire are split off their net behind leaf buffers.
FIX_CLOCK_SPLIT_SLEW ?= 45
top-fix:
	$(MAKE) top-rev REV_TOP_DIR=build/top_fix TOP_REV_BASE=$(TOP_BASE) TOP_REV_PARASITICS=$(dir $(TOP_BASE)) \
		REV_MOVED_PINS= REV_PORTS= REV_SDC=constraints/sculptor.func.sdc REV_REPAIR_SCOPE=all \
		REV_CLOCK_SPLIT_SLEW=$(FIX_CLOCK_SPLIT_SLEW)

# odb, DEF, netlist and SPEF from the flow's final report, then the GDS
define top_rev_finish
	$(top_rev) do-6_report do-gds
	cp $(REV_TOP_DIR)/results/6_1_fill.sdc $(REV_TOP_DIR)/results/6_final.sdc
endef
top-rev-finish: $(KIT_COPIES)
	$(top_rev_finish)

# The revision leaves the lane master as it is, so the lane revision is the base lane. This target
# records that: the counter compares the base lane with the database that the lane's revision
# configuration names.
lane-rev: check-eco-changes-lane

# changed-cell counter
CHANGES_TOP_REVISION ?= build/top_rev/results/6_final.odb
CHANGES_LANE_REVISION ?= $(LANE_REV_BASE).odb
changes = CHANGES_LEVEL=$(1) CHANGES_BASE=$(2) CHANGES_REVISION=$(3) CHANGES_BUDGET_PCT=$(REV_BUDGET_PCT) \
	CHANGES_MOVED_PINS="$(4)" CHANGES_PIN_EDGE=$(REV_PIN_EDGE) \
	openroad -no_init -no_splash -exit -threads 1 eco/check_changes.tcl
check-eco-changes-top:
	mkdir -p build/top_rev/logs
	$(call changes,top,$(TOP_REV_BASE).odb,$(CHANGES_TOP_REVISION),$(REV_MOVED_PINS)) | tee build/top_rev/logs/check_changes.log
	grep -q '^eco_changes top: PASS' build/top_rev/logs/check_changes.log
check-eco-changes-lane:
	mkdir -p build/lane_rev/logs
	$(call changes,lane,$(LANE_REV_BASE).odb,$(CHANGES_LANE_REVISION),) | tee build/lane_rev/logs/check_changes.log
	grep -q '^eco_changes lane: PASS' build/lane_rev/logs/check_changes.log
check-eco-changes: check-eco-changes-lane check-eco-changes-top

# The bad revision is the base top with faults planted by tests/cases/eco_changes_bad.tcl. The counter
# must fail on it and name every fault.
CHANGES_BAD_ODB = build/top_rev/eco_changes_bad.odb
CHANGES_BAD_FAULTS = 'standard cells changed .* over the budget' 'clock cells changed: [1-9]' \
	'clock nets rewired: [1-9]' 'macros changed: [1-9]' 'pins of {sb_\*} off the east edge: [1-9]' \
	'other pins moved: [1-9]'
check-eco-changes-bad:
	mkdir -p build/top_rev/logs
	CHANGES_BASE=$(TOP_REV_BASE).odb CHANGES_BAD_ODB=$(CHANGES_BAD_ODB) \
		openroad -no_init -no_splash -exit -threads 1 tests/cases/eco_changes_bad.tcl
	! $(call changes,top,$(TOP_REV_BASE).odb,$(CHANGES_BAD_ODB),$(REV_MOVED_PINS)) > build/top_rev/logs/check_changes_bad.log
	cat build/top_rev/logs/check_changes_bad.log
	grep -q '^eco_changes top: FAIL' build/top_rev/logs/check_changes_bad.log
	for fault in $(CHANGES_BAD_FAULTS); do \
		grep -q "^FAIL .*$$fault" build/top_rev/logs/check_changes_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done

# sign-off of both revisions, the lane's first, since the top's run reads it
# The top's revision is held to the database that it is made from. Other databases are named with the
# configurations' variables, as in REV_SIGNOFF_ARGS="-D lane=/path/to/lane/results -D views=/path/to/lane/views".
REV_SIGNOFF_ARGS ?=
REV_LANE_SIGNOFF_ARGS ?=
signoff-lane-rev:
	signoff run signoff/sculptor_lane_eco.toml $(REV_LANE_SIGNOFF_ARGS) --out build/signoff/sculptor_lane_eco -j $(NUM_CORES)
	$(call signoff_verdict,build/signoff/sculptor_lane_eco)
signoff-top-rev:
	signoff run signoff/sculptor_eco.toml -D record=$(patsubst %/,%,$(dir $(TOP_REV_BASE))) $(REV_SIGNOFF_ARGS) \
		--out build/signoff/sculptor_eco -j $(NUM_CORES)
	$(call signoff_verdict,build/signoff/sculptor_eco)
signoff-rev:
	@passed=0; failed=0; failures=""; \
	for step in signoff-lane-rev signoff-top-rev check-eco-changes; do \
		echo "signoff-rev: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "signoff-rev: failed steps:$$failures"; \
	echo "signoff-rev: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the project's own checks on the top's revision, with its constraints and its four base lanes
REV_CHECKS_DIR = build/checks_rev
REV_TOP_FINAL = build/top_rev/results/6_final
checks-rev:
	@failed=""; \
	for check in check-flat-timing check-clock-flat check-m7-tracks top-scan-shift check-eco-changes; do \
		$(MAKE) --no-print-directory $$check CHECKS_DIR=$(REV_CHECKS_DIR) TOP_FINAL=$(REV_TOP_FINAL) FLAT_SDC_DIR=eco \
			TOP_SCAN_ODB=$(REV_TOP_FINAL).odb TOP_SCAN_OUT=build/top_rev/scan_shift || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "checks-rev: failed:$$failed"; exit 1; }

# Nets that the round changes outside repair must be timed on placement estimates, the rest on the base's
# extraction (eco/estimates.tcl). The probe moves lane output pins on the lane's routed database, as the
# revision moves its sideband pins; the bad run leaves out the estimate and must fail.
.PHONY: eco-estimates-probe eco-estimates-probe-bad
PROBE_PORTS ?= rs_data[*]
PROBE_CONTROL ?= pmax_data[0]
eco_probe = $(call orfs,lane) WORK_HOME=$(PROJECT_DIR)/build/eco_probe RESULTS_DIR=$(PROJECT_DIR)/build/eco_probe/results \
	LOG_DIR=$(PROJECT_DIR)/build/eco_probe/logs REPORTS_DIR=$(PROJECT_DIR)/build/eco_probe/reports \
	OBJECTS_DIR=$(PROJECT_DIR)/build/eco_probe/objects NUM_CORES=2 \
	run RUN_SCRIPT=$(PROJECT_DIR)/eco/estimates_probe.tcl PROBE_ODB=$(PROJECT_DIR)/$(LANE_RECORD).odb \
	PROBE_SPEF=$(PROJECT_DIR)/$(LANE_RECORD).spef PROBE_SDC=$(PROJECT_DIR)/$(LANE_RECORD).sdc \
	PROBE_PORTS="$(PROBE_PORTS)" PROBE_CONTROL="$(PROBE_CONTROL)"
eco-estimates-probe:
	$(eco_probe) PROBE_ESTIMATE=1 RUN_LOG_NAME_STEM=estimates_probe
eco-estimates-probe-bad:
	! $(eco_probe) PROBE_ESTIMATE=0 RUN_LOG_NAME_STEM=estimates_probe_bad
	grep -q '^probe: FAIL' build/eco_probe/logs/estimates_probe_bad.log

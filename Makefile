PROJECT_DIR := $(CURDIR)
NUM_CORES ?= 8
# Each level's database of record. The lane's is the flow's final database. The top's is the timing ECO
# round on the flow's final database (make top-fix, mk/eco.mk), which repairs the last setup, hold and
# slew misses on the routed database and routes every signal net again. Its folder is named once, in
# signoff/sculptor.record.toml, which both sign-off configurations of the top include.
LANE_RECORD = build/lane/results/6_final
TOP_BASE = build/top/results/6_final
TOP_RECORD := $(shell sed -n 's/^record *= *"\(.*\)"/\1/p' signoff/sculptor.record.toml)/6_final
# A trial runs in build/LEVEL$(TRIAL), from results copied there (make top-do-3_3_place_gp TRIAL=_b).
TRIAL ?=

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL ?= $(call design_files,sculptor_lane)
# The lane enters the top as its Liberty view, so its own sources are left out. Shared files stay.
TOP_RTL ?= rtl/sculptor_pkg.sv rtl/sculptor_clock_gate.sv $(filter-out $(LANE_RTL),$(call design_files,sculptor))

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own rules are serial: a step's SDC is written beside its database and has no rule of its
# own, so under make -j a fresh build stops on "No rule to make target .../2_1_floorplan.sdc". Every flow
# call therefore runs with -j1, also inside make signoff's parallel steps.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/$(1)$(TRIAL) \
	RESULTS_DIR=$(PROJECT_DIR)/build/$(1)$(TRIAL)/results \
	LOG_DIR=$(PROJECT_DIR)/build/$(1)$(TRIAL)/logs \
	REPORTS_DIR=$(PROJECT_DIR)/build/$(1)$(TRIAL)/reports \
	OBJECTS_DIR=$(PROJECT_DIR)/build/$(1)$(TRIAL)/objects \
	PROJECT_DIR=$(PROJECT_DIR) \
	LANE_RTL="$(LANE_RTL)" TOP_RTL="$(TOP_RTL)" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# run-time copies of the SRAM views under another library name, for the second corner
build/kit/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed -e 's/^library *( *$* *)/library($*_fast)/' $< > $@

KIT_COPIES = build/kit/fakeram7_128x64_fast.lib build/kit/fakeregfile_128x64_fast.lib

STAGES = synth floorplan place cts route final

.PHONY: $(addprefix lane-,$(STAGES)) $(addprefix top-,$(STAGES)) lane-check-floorplan lane-check-place ci-place lane-views top-groute top-check-floorplan
.PHONY: lane-check-global-place lane-check-floorplan-bad ci ci-lane-views ci-top-early ci-signoff-top ci-signoff-lane
.PHONY: top-check-placed lane-scan-shift lane-scan-shift-bad top-scan-shift

# lane partition
lane-synth: $(KIT_COPIES)
	$(call orfs,lane) synth
lane-floorplan: $(KIT_COPIES)
	$(call orfs,lane) floorplan
lane-place: $(KIT_COPIES)
	$(call orfs,lane) place
lane-cts: $(KIT_COPIES)
	$(call orfs,lane) cts
lane-route: $(KIT_COPIES)
	$(call orfs,lane) route
lane-final: $(KIT_COPIES)
	$(call orfs,lane) finish

# top
top-synth: $(KIT_COPIES)
	$(call orfs,top) synth
top-floorplan: $(KIT_COPIES)
	$(call orfs,top) floorplan
top-place: $(KIT_COPIES)
	$(call orfs,top) place
TOP_PLACED = build/top/results/3_place.odb
# The router gives up on overflow after this many rounds. A floorplan that needs more is not routable as it stands.
GROUTE_ITERATIONS ?= 3
top-groute: $(KIT_COPIES)
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/groute.tcl RUN_LOG_NAME_STEM=groute \
		GROUTE_ODB=$(PROJECT_DIR)/$(TOP_PLACED) GROUTE_ITERATIONS=$(GROUTE_ITERATIONS)
top-cts: $(KIT_COPIES)
	$(call orfs,top) cts
# The top's global route is the project's own step (flow/top/global_route.tcl), then the flow's
# detailed route and finish.
# The flow's do- rules run whenever they are called, and the two routes take about an hour and two
# hours. Each of them therefore runs again only when the content of its inputs or its flow call has
# changed: a digest of both is written beside its database once it has been made, and the step is
# skipped while the digest matches (make top-grt-digest prints it).
TOP_RESULTS = build/top$(TRIAL)/results
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/top/config.mk flow/top/global_route.tcl \
	flow/top/pre_global_route.tcl flow/top/late_setup.tcl flow/common/scan_hold.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide flow/top/config.mk \
	flow/top/lane_abstract.tcl $(LANE_VIEW_DIR)/sculptor_lane.lef
content_digest = { echo '$(call orfs,top)$(if $(2), $(2))'; cat $(1); } | sha1sum | cut -c1-40
# content_step, name, inputs, database, command, arguments of the step's own flow call
define content_step
	@for input in $(2); do [ -e $$input ] || { echo "$(1): input $$input missing"; exit 1; }; done; \
	digest=$$($(call content_digest,$(2),$(5))); \
	if [ -e $(3) ] && [ "$$(cat $(3).inputs 2>/dev/null)" = "$$digest" ]; then \
		echo "$(1): $(3) kept, its inputs are unchanged"; \
	else \
		rm -f $(3).inputs; \
		$(4) && echo $$digest > $(3).inputs; \
	fi
endef
top-grt: top-cts
	$(call content_step,top-grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,$(MAKE) top-do-grt)
top-grt-digest:
	@$(call content_digest,$(TOP_GRT_INPUTS))
top-do-grt: $(KIT_COPIES)
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
# The closure round routes every signal net again, so the flow's detailed route ends after
# TOP_ROUTE_END_ITER iterations. Run 31 had one violation left from the 35th on, and its 46th and 53rd
# iterations (stubborn tiles) took 8 minutes and over 80.
TOP_ROUTE_END_ITER ?= 40
TOP_ROUTE_ARGS = DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITER)
top-route: top-grt
	$(call content_step,top-route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_route.odb,$(MAKE) top-do-route,$(TOP_ROUTE_ARGS))
top-route-digest:
	@$(call content_digest,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_ARGS))
top-do-route: $(KIT_COPIES)
	$(call orfs,top) do-5_2_route $(TOP_ROUTE_ARGS)
	$(MAKE) top-lane-abstract
	$(call orfs,top) do-5_3_fillcell do-5_route do-5_route.sdc
# The routed top must carry the lane's final abstract (flow/top/lane_abstract.tcl).
top-lane-abstract: $(KIT_COPIES)
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/lane_abstract.tcl RUN_LOG_NAME_STEM=5_2_lane_abstract
top-final: top-route
	$(call orfs,top) do-finish do-gds

# single ORFS steps, without remaking their inputs (make lane-do-cts, top-do-5_1_grt)
lane-do-%: $(KIT_COPIES)
	$(call orfs,lane) do-$*
top-do-%: $(KIT_COPIES)
	$(call orfs,top) do-$*

# a script in a level's flow setting (make top-script SCRIPT=path LOG=name)
lane-script top-script: %-script: $(KIT_COPIES)
	$(call orfs,$*) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(LOG)

# project checks on the lane
LANE_FLOORPLAN = build/lane/results/2_floorplan.odb
LANE_GLOBAL_PLACE = build/lane/results/3_3_place_gp.odb
LANE_PLACED = build/lane/results/3_place.odb

lane-check-floorplan:
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_LEVEL=lane CHECK_ODB=$(PROJECT_DIR)/$(LANE_FLOORPLAN)
	grep -q 'check_floorplan lane: 0 failed' build/lane/logs/check_floorplan.log
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_LEVEL=lane CHECK_ODB=$(PROJECT_DIR)/$(LANE_PLACED)
	grep -q 'check_floorplan lane: 0 failed' build/lane/logs/check_placed.log

lane-check-global-place:
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_global_place \
		CHECK_LEVEL=lane CHECK_ODB=$(PROJECT_DIR)/$(LANE_GLOBAL_PLACE)
	grep -q 'check_floorplan lane: 0 failed' build/lane/logs/check_global_place.log

# The runs are expected to fail. Each must reach its count, and together they must catch every fault
# planted in the bad floorplan and in the bad scan chains.
BAD_FLOORPLAN_FAULTS = 'pin shapes above M5' 'VDD pins on' 'VSS pins on' 'in_\* pmax_\* scale_\*} on the north' \
	'pr_\* rs_\*} on layers' 'control pins within' 'orientation R180' 'rows inside a macro halo' \
	'scan_out\[0\] chain holds 2001 flops' 'scan_out\[1\] chain starts at scan_in\[2\]' \
	'scan_out\[3\] chain starts at nothing.*broken at inverted' 'scan_out\[3\] chain clocked from {clk rst_n}' \
	'1 scan flops clocked from no scan clock' 'scan_out\[5\] chain starts at scan_in\[4\]' \
	'2 on no chain looped dangling, 1 on more than one shared'
BAD_SCAN_DEF = build/lane/scan_bad_lane.def
lane-check-floorplan-bad:
	-$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		CHECK_LEVEL=lane CHECK_DEF=$(PROJECT_DIR)/tests/cases/floorplan_bad_lane.def
	grep -Eq 'check_floorplan lane: [1-9][0-9]* failed' build/lane/logs/check_floorplan_bad.log
	mkdir -p $(dir $(BAD_SCAN_DEF))
	python3 tests/cases/scan_bad_lane.py $(BAD_SCAN_DEF)
	-$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_scan_bad \
		CHECK_LEVEL=lane CHECK_DEF=$(PROJECT_DIR)/$(BAD_SCAN_DEF)
	grep -Eq 'check_floorplan lane: [1-9][0-9]* failed' build/lane/logs/check_scan_bad.log
	for fault in $(BAD_FLOORPLAN_FAULTS); do \
		cat build/lane/logs/check_floorplan_bad.log build/lane/logs/check_scan_bad.log | grep -q "^FAIL .*$$fault" || \
			{ echo "not caught: $$fault"; exit 1; }; \
	done

top-check-floorplan:
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_LEVEL=top CHECK_ODB=$(PROJECT_DIR)/build/top/results/2_floorplan.odb
	grep -q 'check_floorplan top: 0 failed' build/top/logs/check_floorplan.log

top-check-placed:
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_LEVEL=top CHECK_ODB=$(PROJECT_DIR)/$(TOP_PLACED)
	grep -q 'check_floorplan top: 0 failed' build/top/logs/check_placed.log

# scan shift through every chain of the final netlists; each bad run must fail on its planted fault
LANE_SCAN_ODB ?= $(LANE_RECORD).odb
TOP_SCAN_ODB ?= $(TOP_RECORD).odb
lane-scan-shift:
	SCAN_ODB=$(LANE_SCAN_ODB) scripts/scan_shift.sh lane
lane-scan-shift-bad:
	scripts/scan_shift.sh lane --bad missing
	scripts/scan_shift.sh lane --bad truncated
	scripts/scan_shift.sh lane --bad swap
	scripts/scan_shift.sh lane --bad break
TOP_SCAN_OUT ?= build/top/scan_shift
# The ECO rounds keep the chains that the flow stitched, so their databases are checked against the flow's
# chain report.
TOP_SCAN_REPORT ?= build/top/reports/scan_chains.txt
top-scan-shift:
	SCAN_ODB=$(TOP_SCAN_ODB) SCAN_LANE_ODB=$(LANE_SCAN_ODB) SCAN_OUT=$(TOP_SCAN_OUT) SCAN_REPORT=$(TOP_SCAN_REPORT) \
		scripts/scan_shift.sh top

.PHONY: routed-pictures top-check-place top-timing top-early top-lane-abstract top-do-grt top-congestion-picture
top-check-place:
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/check_top.tcl RUN_LOG_NAME_STEM=check_top \
		CHECK_ODB=$(PROJECT_DIR)/$(TOP_PLACED)
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		CHECK_ODB=$(PROJECT_DIR)/$(TOP_PLACED) CHECK_LEGAL=1
	! sed -n '/check_place: sdc begin/,/check_place: sdc end/p' build/top/logs/check_place.log | grep -E 'WARNING|ERROR'
	grep -q 'check_place: PASS' build/top/logs/check_place.log

top-timing:
	SIGNOFF_MODE=func $(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/top/report_timing.tcl RUN_LOG_NAME_STEM=timing_place \
		CHECK_ODB=$(PROJECT_DIR)/$(TOP_PLACED)

# placement picture of the top by unit, committed as runs/top_placed.png
top-picture:
	PICTURE_ODB=$(TOP_PLACED) PICTURE_PNG=runs/top_placed.png openroad -exit -no_init -no_splash scripts/placement_picture.tcl

# overflow picture of the top's global route (flow/top/global_route.tcl), committed as runs/top_congestion.png
top-congestion-picture:
	echo 'read_db build/top/results/5_1_grt.odb; source flow/top/congestion_png.tcl' > build/top/congestion_picture.tcl
	CONGESTION_REPORT=build/top/reports/congestion.rpt CONGESTION_PNG=runs/top_congestion.png \
		openroad -exit -no_init -no_splash build/top/congestion_picture.tcl

# routed pictures, shrunk from the flow's final report (reports/final_all.webp.png), committed under runs/
TOP_ROUTED_PNG ?= runs/top_routed.png
routed-pictures:
	convert $(dir $(TOP_RECORD))../reports/final_all.webp.png -resize 800x -colors 64 $(TOP_ROUTED_PNG)
	convert $(dir $(LANE_RECORD))../reports/final_all.webp.png -resize x500 -colors 64 runs/lane_routed.png

top-early:
	signoff run signoff/sculptor.toml --early $(TOP_PLACED) --out build/signoff/top_early

# read_sdc warnings between the markers are constraints that match nothing
lane-check-place:
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		CHECK_ODB=$(PROJECT_DIR)/$(CHECK_ODB)
	! sed -n '/check_place: sdc begin/,/check_place: sdc end/p' build/lane/logs/check_place.log | grep -E 'WARNING|ERROR'
	grep -q 'check_place: PASS' build/lane/logs/check_place.log

# continuous integration: the lane through global placement
ci-place: $(KIT_COPIES)
	$(call orfs,lane) $(PROJECT_DIR)/$(LANE_GLOBAL_PLACE)
	$(MAKE) lane-check-place CHECK_ODB=$(LANE_GLOBAL_PLACE)
	signoff run signoff/sculptor_lane.toml --early $(LANE_GLOBAL_PLACE) --out build/signoff/lane_early

# lane views for the top, each corner in its own session, from an SDC read without the port driver
LANE_VIEW_ODB ?= $(LANE_PLACED)
LANE_VIEW_SPEF ?=
LANE_VIEW_TREE ?= 0
LANE_VIEW_DIR ?= build/lane/views
lane-views:
	for corner in SS TT FF; do \
		$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(PROJECT_DIR)/$(LANE_VIEW_ODB) VIEW_DIR=$(PROJECT_DIR)/$(LANE_VIEW_DIR) \
			VIEW_SPEF=$(if $(LANE_VIEW_SPEF),$(PROJECT_DIR)/$(LANE_VIEW_SPEF)) VIEW_TREE=$(LANE_VIEW_TREE) \
			SCULPTOR_MODEL_VIEWS=1 || exit 1; \
	done

# views of the lane with its tree, before routing, so that the top's tree can start early
lane-cts-views:
	$(MAKE) lane-views LANE_VIEW_ODB=build/lane/results/4_cts.odb LANE_VIEW_TREE=1

# hand-off views of the lane of record, which the top then uses
lane-final-views:
	$(MAKE) lane-views LANE_VIEW_ODB=$(LANE_RECORD).odb LANE_VIEW_SPEF=$(LANE_RECORD).spef

# continuous integration
# Every step runs even after a failure, so that one run shows them all. The top's synthesis needs the
# lane's views, which a fresh checkout takes from the global placement.
ci-signoff-top:
	signoff run signoff/sculptor.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 8
ci-signoff-lane:
	signoff run signoff/sculptor_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane -j 8
ci-lane-views:
	test -e build/lane/views/sculptor_lane_SS.lib || $(MAKE) lane-views LANE_VIEW_ODB=$(LANE_GLOBAL_PLACE)
# The top's early run reads its floorplan, where the scan flops are swapped in, so that the shift mode's
# paths from scan_en into both clock domains exist.
ci-top-early:
	signoff run signoff/sculptor.toml --early build/top/results/2_floorplan.odb --out build/signoff/top_early

CI_STEPS = ci-signoff-top ci-signoff-lane ci-place lane-check-global-place lane-check-floorplan-bad \
	signoff-verdict-bad ci-lane-views top-floorplan ci-top-early
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# whole sign-off, outside CI: both levels to GDS, the command at each level, then the project's own checks
# Each step leaves a stamp in $(SIGNOFF_STEPS) with its result and its log, and a step whose stamp is there
# is not run again, so that a run stopped part way goes on from where it stopped when it is started again
# on the same build folder. A sign-off step passes only on SIGNOFF PASS. One that ends on SIGNOFF OPEN,
# with every miss on the pending list, is stamped open: it is not a pass, but the steps after it run on
# its database. A step runs once its prerequisites have stamps; one whose prerequisite failed fails
# without running. Every step runs, so one run lists every miss.
# The revision's ECO reads the base's sign-off parasitics, so it follows the base's sign-off run.
# SIGNOFF_JOBS steps run side by side; a top's detailed route needs about 30 GB.
SIGNOFF_STEPS = build/signoff_steps
SIGNOFF_JOBS ?= 2
SIGNOFF_BUILD = lane-final lane-final-views top-final top-fix
SIGNOFF_CHECKS = signoff-lane signoff-top lane-scan-shift top-scan-shift xcheck \
	check-flat-timing check-clock-flat check-slvt check-m7-tracks lane-check-floorplan top-check-floorplan \
	top-rev signoff-lane-rev signoff-top-rev checks-rev handoff
signoff_stamp = $(addprefix $(SIGNOFF_STEPS)/,$(addsuffix .done,$(1)))
$(call signoff_stamp,lane-final-views): $(call signoff_stamp,lane-final)
$(call signoff_stamp,top-final): $(call signoff_stamp,lane-final-views)
$(call signoff_stamp,signoff-lane lane-scan-shift lane-check-floorplan): $(call signoff_stamp,lane-final)
$(call signoff_stamp,top-fix): $(call signoff_stamp,top-final)
$(call signoff_stamp,signoff-top top-scan-shift check-flat-timing check-clock-flat check-slvt check-m7-tracks \
	top-check-floorplan): $(call signoff_stamp,top-fix)
$(call signoff_stamp,top-rev): $(call signoff_stamp,signoff-top)
$(call signoff_stamp,signoff-top-rev checks-rev handoff): $(call signoff_stamp,top-rev)
$(call signoff_stamp,signoff-lane-rev): $(call signoff_stamp,lane-final-views)
$(call signoff_stamp,signoff-top-rev): $(call signoff_stamp,signoff-lane-rev)
$(SIGNOFF_STEPS)/%.done:
	@mkdir -p $(SIGNOFF_STEPS)
	@blocked=""; for stamp in $^; do grep -Eq '^(pass|open)' $$stamp || blocked="$$blocked $$(basename $$stamp .done)"; done; \
	if [ -n "$$blocked" ]; then \
		echo "fail: prerequisite failed:$$blocked" > $@; \
	else \
		echo "signoff: $* started $$(date -u +%FT%TZ)"; \
		if $(MAKE) --no-print-directory $* > $(SIGNOFF_STEPS)/$*.log 2>&1; then result=pass; \
		elif grep -q '^signoff verdict: OPEN' $(SIGNOFF_STEPS)/$*.log; then result=open; \
		else result=fail; fi; \
		echo "$$result $$(date -u +%FT%TZ)" > $@; \
	fi; \
	echo "signoff: $* $$(cat $@)"

# signoff run also ends with exit 0 on SIGNOFF OPEN, so each sign-off target passes on the verdict that
# the run's report gives, and on PASS alone
signoff_verdict = python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1] + "/report.json"))["verdict"]; \
	print("signoff verdict:", verdict, "in", sys.argv[1]); sys.exit(verdict != "PASS")' $(1)
TOP_RECORD_DIR = $(patsubst %/,%,$(dir $(TOP_RECORD)))
.PHONY: signoff signoff-lane signoff-top signoff-verdict-bad xcheck $(SIGNOFF_BUILD)
signoff-lane:
	signoff run signoff/sculptor_lane.toml --out build/signoff/sculptor_lane -j $(NUM_CORES)
	$(call signoff_verdict,build/signoff/sculptor_lane)
signoff-top:
	signoff run signoff/sculptor.toml -D record=$(TOP_RECORD_DIR) --out build/signoff/sculptor -j $(NUM_CORES)
	$(call signoff_verdict,build/signoff/sculptor)
# The verdict must fail on a report whose level is open.
signoff-verdict-bad:
	! $(call signoff_verdict,tests/cases/signoff_open)
xcheck:
	scripts/xcheck.sh
signoff:
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(call signoff_stamp,$(SIGNOFF_BUILD) $(SIGNOFF_CHECKS))
	@passed=0; open=0; failed=0; opened=""; failures=""; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS); do \
		if grep -q '^pass' $(SIGNOFF_STEPS)/$$step.done; then passed=$$((passed + 1)); \
		elif grep -q '^open' $(SIGNOFF_STEPS)/$$step.done; then open=$$((open + 1)); opened="$$opened $$step"; \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$opened" ] || echo "signoff: open steps:$$opened"; \
	[ -z "$$failures" ] || echo "signoff: failed steps:$$failures"; \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	[ $$open -eq 0 ] && [ $$failed -eq 0 ]

# project checks on the final databases
# Each prints its figures and ends on one PASS or FAIL line. The default inputs are what the flow's
# final stage writes.
LANE_FINAL = $(LANE_RECORD)
TOP_FINAL = $(TOP_RECORD)
LANE_NETLIST ?= $(LANE_FINAL).v
TOP_NETLIST ?= $(TOP_FINAL).v
LANE_SPEF ?= $(LANE_FINAL).spef
TOP_SPEF ?= $(TOP_FINAL).spef
TOP_ODB ?= $(TOP_FINAL).odb
CHECKS_DIR = build/checks
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
# the folder of the top's constraints by mode (eco for the late revision)
FLAT_SDC_DIR ?= constraints

platform_libs = $(shell $(call orfs,lane) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_SLOW_LIBS ?= $(call platform_libs,WC_NLDM_LIB_FILES) $(SRAM_LIBS)
FLAT_FAST_LIBS ?= $(call platform_libs,BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Set ESTIMATED_PARASITICS=1 when the SPEF files hold placement estimates. Such a run reports its
# figures and always ends on FAIL.
ESTIMATED_PARASITICS ?= 0
flat_env = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
	FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_LANE_SPEF=$(LANE_SPEF) \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	FLAT_ESTIMATED_PARASITICS=$(ESTIMATED_PARASITICS) FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_SDC_DIR=$(FLAT_SDC_DIR)

.PHONY: check-flat-timing check-clock-flat check-slvt check-m7-tracks checks
.PHONY: check-flat-timing-bad check-clock-flat-bad check-slvt-bad check-m7-tracks-bad checks-bad check-inputs-placed

check-flat-timing:
	mkdir -p $(CHECKS_DIR)
	@ulimit -v 20000000; $(flat_env) FLAT_OUT=$(CHECKS_DIR)/flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-clock-flat:
	mkdir -p $(CHECKS_DIR)
	@ulimit -v 20000000; $(flat_env) FLAT_OUT=$(CHECKS_DIR)/clock_flat sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/clock_flat.tcl

check-slvt:
	python3 scripts/slvt_share.py --lane $(LANE_NETLIST) --top $(TOP_NETLIST)

check-m7-tracks:
	TRACKS_ODB=$(TOP_ODB) openroad -no_init -no_splash -exit -threads 1 scripts/m7_tracks.tcl

checks:
	@failed=""; \
	for check in check-flat-timing check-clock-flat check-slvt check-m7-tracks; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "checks: failed:$$failed"; exit 1; }

# development inputs from the placed databases, with placement estimates as parasitics
PLACED_INPUTS = $(CHECKS_DIR)/placed
PLACED_LANE_ODB ?= $(LANE_PLACED)
PLACED_TOP_ODB ?= $(TOP_PLACED)
$(PLACED_INPUTS)/lane.v: $(PLACED_LANE_ODB)
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/estimated_parasitics.tcl RUN_LOG_NAME_STEM=estimated_parasitics \
		ESTIMATE_ODB=$(abspath $<) ESTIMATE_OUT=$(PROJECT_DIR)/$(PLACED_INPUTS)/lane
$(PLACED_INPUTS)/top.v: $(PLACED_TOP_ODB)
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/estimated_parasitics.tcl RUN_LOG_NAME_STEM=estimated_parasitics \
		ESTIMATE_ODB=$(abspath $<) ESTIMATE_OUT=$(PROJECT_DIR)/$(PLACED_INPUTS)/top
check-inputs-placed: $(PLACED_INPUTS)/lane.v $(PLACED_INPUTS)/top.v

# Bad inputs. Each run must fail, and must fail for the reason given.
# The placed netlists have no SPEF.
check-flat-timing-bad: check-inputs-placed
	! $(MAKE) --no-print-directory check-flat-timing TOP_NETLIST=$(PLACED_INPUTS)/top.v LANE_NETLIST=$(PLACED_INPUTS)/lane.v \
		TOP_SPEF=$(PLACED_INPUTS)/top_extracted.spef LANE_SPEF=$(PLACED_INPUTS)/lane_extracted.spef > $(CHECKS_DIR)/flat_timing_bad.log 2>&1
	cat $(CHECKS_DIR)/flat_timing_bad.log
	grep -q '^flat_timing: FAIL (no SPEF at .*top_extracted.spef; no SPEF at .*lane_extracted.spef)' $(CHECKS_DIR)/flat_timing_bad.log

# The top's placed netlist has no clock tree, so its register clock pins hang on one net.
check-clock-flat-bad: check-inputs-placed
	! $(MAKE) --no-print-directory check-clock-flat TOP_NETLIST=$(PLACED_INPUTS)/top.v LANE_NETLIST=$(PLACED_INPUTS)/lane.v \
		TOP_SPEF=$(PLACED_INPUTS)/top.spef LANE_SPEF=$(PLACED_INPUTS)/lane.spef ESTIMATED_PARASITICS=1 > $(CHECKS_DIR)/clock_flat_bad.log 2>&1
	cat $(CHECKS_DIR)/clock_flat_bad.log
	grep -Eq '^clock_flat: FAIL \(.*insertion [0-9.]+ ps over 595 ps; skew [0-9.]+ ps over 100 ps' $(CHECKS_DIR)/clock_flat_bad.log

# The bad lane and top are small netlists over the 35% limit once fillers, taps and decaps are left out.
check-slvt-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/slvt_share.py --lane tests/cases/slvt_bad_lane.v --top tests/cases/slvt_bad_top.v > $(CHECKS_DIR)/slvt_bad.log
	cat $(CHECKS_DIR)/slvt_bad.log
	grep -q '^slvt_share: FAIL (lane SLVT 42.9% over 35%; top SLVT 40.0% over 35%; all (top + 4 lanes) SLVT 42.1% over 35%)' $(CHECKS_DIR)/slvt_bad.log

# The bad top is the given database with wires and a strap planted in its reserved M7 bands.
M7_BAD_ODB = $(CHECKS_DIR)/m7_tracks_bad.odb
check-m7-tracks-bad:
	mkdir -p $(CHECKS_DIR)
	TRACKS_ODB=$(TOP_ODB) TRACKS_BAD_ODB=$(M7_BAD_ODB) openroad -no_init -no_splash -exit -threads 1 tests/cases/m7_tracks_bad.tcl
	! $(MAKE) --no-print-directory check-m7-tracks TOP_ODB=$(M7_BAD_ODB) > $(CHECKS_DIR)/m7_tracks_bad.log 2>&1
	cat $(CHECKS_DIR)/m7_tracks_bad.log
	grep -Eq '^m7_tracks: FAIL \(.*free M7 tracks [0-9.]+% under 33.3%.*[0-9]+ shapes inside the reserved bands' $(CHECKS_DIR)/m7_tracks_bad.log

checks-bad: check-flat-timing-bad check-clock-flat-bad check-slvt-bad check-m7-tracks-bad

# timing ECO on the routed database
# Each round writes a revision of its own under build/LEVEL_eco, from the base revision's final results
# by default. The revision's folders follow those of $(call orfs,...) on the command line, so they win.
LANE_ECO_BASE ?= build/lane/results/6_final
TOP_ECO_BASE ?= build/top/results/6_final
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 15
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
# share of the failing endpoints that setup repair works on, in percent; the top's round at global route
# took 24 minutes at 20
LANE_ECO_REPAIR_TNS ?= 100
TOP_ECO_REPAIR_TNS ?= 20
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
# 1 routes every net again from its guides, 0 only the nets that the round changed. At the top the
# changed nets alone (4,398 on run 18) stayed near 13,700 violations from the 5th to the 64th iteration
# of the route, among the wires that the round kept (runs/2026-12-25-top-run21.rst).
LANE_ECO_REROUTE_ALL ?= 0
TOP_ECO_REROUTE_ALL ?= 1
ECO_ACCESS_RETRIES ?= 3
ECO_SCAN_HOLD_PASSES ?= 3
ECO_SCAN_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
ECO_HOLD_ITERATIONS ?= 500
# 1 ends the round after its global route, with the database written, for judging it there
ECO_STOP_AFTER_GLOBAL_ROUTE ?= 0

eco_dirs = WORK_HOME=$(PROJECT_DIR)/build/$(1)_eco \
	RESULTS_DIR=$(PROJECT_DIR)/build/$(1)_eco/results \
	LOG_DIR=$(PROJECT_DIR)/build/$(1)_eco/logs \
	REPORTS_DIR=$(PROJECT_DIR)/build/$(1)_eco/reports \
	OBJECTS_DIR=$(PROJECT_DIR)/build/$(1)_eco/objects

define eco_round
	$(call orfs,$(1)) $(call eco_dirs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(abspath $(2)).odb ECO_SPEF=$(abspath $(2)).spef ECO_SDC=$(abspath $(2)).sdc \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_REPAIR_TNS=$(3) ECO_REROUTE_ALL=$(4) \
		ECO_ACCESS_RETRIES=$(ECO_ACCESS_RETRIES) ECO_SCAN_HOLD_PASSES=$(ECO_SCAN_HOLD_PASSES) ECO_SCAN_HOLD_CELL=$(ECO_SCAN_HOLD_CELL) \
		ECO_HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) ECO_STOP_AFTER_GLOBAL_ROUTE=$(ECO_STOP_AFTER_GLOBAL_ROUTE) ECO_BASE_DRC=$(abspath $(dir $(2))../reports/5_route_drc.rpt)
	$(if $(filter 1,$(ECO_STOP_AFTER_GLOBAL_ROUTE)),,$(call orfs,$(1)) $(call eco_dirs,$(1)) do-6_report do-gds)
	$(if $(filter 1,$(ECO_STOP_AFTER_GLOBAL_ROUTE)),,cp build/$(1)_eco/results/6_1_fill.sdc build/$(1)_eco/results/6_final.sdc)
endef

.PHONY: lane-eco top-eco
lane-eco: $(KIT_COPIES)
	$(call eco_round,lane,$(LANE_ECO_BASE),$(LANE_ECO_REPAIR_TNS),$(LANE_ECO_REROUTE_ALL))
top-eco: $(KIT_COPIES)
	$(call eco_round,top,$(TOP_ECO_BASE),$(TOP_ECO_REPAIR_TNS),$(TOP_ECO_REROUTE_ALL))

# lane clock arrivals, late revision by timing ECO, and hand-off views of both revisions
include mk/lane_tree.mk
include mk/eco.mk
include mk/handoff.mk

# clock arrivals of a lane database at SS (make lane-clock-arrivals ARRIVALS_ODB=4_cts.odb TRIAL=_b)
ARRIVALS_ODB ?= 4_cts.odb
ARRIVALS_SPEF ?=

.PHONY: lane-clock-arrivals
lane-clock-arrivals: $(KIT_COPIES)
	$(call orfs,lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lane/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals \
		CORNERS= SLOW_LIB_FILES= FAST_LIB_FILES= ARRIVALS_ODB=$(ARRIVALS_ODB) ARRIVALS_SPEF=$(ARRIVALS_SPEF)

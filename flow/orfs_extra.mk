# OWN STEPS
# These run inside the ORFS make session, so every flow variable is set.
.PHONY: do-atc-abstract do-atc-flow-check do-atc-timing
ATC_VIEWS_DIR ?= $(ATC_LEVEL_DIR)/views
export ATC_VIEWS_DIR
do-atc-abstract:
	mkdir -p $(ATC_VIEWS_DIR)
	$(OPENROAD_CMD) $(ATC_ROOT)/flow/abstract.tcl > $(ATC_VIEWS_DIR)/$(ATC_VIEW_CORNER).log 2>&1; \
	  status=$$?; tail -20 $(ATC_VIEWS_DIR)/$(ATC_VIEW_CORNER).log; exit $$status

do-atc-flow-check:
	failed=0; \
	for mode in grid flow func shift; do \
	  database=$(ATC_CHECK_DB); \
	  if [ $$mode = grid ]; then database=2_floorplan.odb; fi; \
	  ATC_CHECK_MODE=$$mode ATC_CHECK_DB=$$database $(OPENROAD_CMD) $(ATC_ROOT)/flow/flow_check.tcl \
	    > $(LOG_DIR)/atc_flow_check_$$mode.log 2>&1 || failed=1; \
	  grep -E "^(FLOW|  )" $(LOG_DIR)/atc_flow_check_$$mode.log; \
	done; \
	exit $$failed

do-atc-timing:
	$(OPENROAD_CMD) $(ATC_ROOT)/flow/timing_report.tcl > $(REPORTS_DIR)/atc_timing_$(basename $(ATC_REPORT_DB)).rpt 2>&1; \
	  status=$$?; grep -E "^(wns|tns|hold|worst)" $(REPORTS_DIR)/atc_timing_$(basename $(ATC_REPORT_DB)).rpt; exit $$status

# A script of one's own in the level's flow settings, for triage.
.PHONY: do-atc-script
do-atc-script:
	$(OPENROAD_CMD) $(ATC_SCRIPT)

include $(ATC_ROOT)/flow/eco_orfs.mk

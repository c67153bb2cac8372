# POST-ROUTE ECO
# Runs inside the ORFS make session on a routed database. Each pass logs
# under the name of the database that it writes.
.PHONY: do-atc-eco
ATC_ECO_IN ?= 5_3_fillcell.odb
ATC_ECO_OUT ?= 5_4_eco.odb
ATC_ECO_PASS ?=
export ATC_ECO_IN ATC_ECO_OUT ATC_ECO_PASS
ATC_ECO_LOG = $(LOG_DIR)/eco_$(basename $(ATC_ECO_OUT)).log
do-atc-eco:
	$(OPENROAD_CMD) $(ATC_ROOT)/flow/eco.tcl > $(ATC_ECO_LOG) 2>&1; \
	  status=$$?; grep -E "^ECO |FLW-0(0[789]|10)|^eco: |^Error" $(ATC_ECO_LOG); exit $$status

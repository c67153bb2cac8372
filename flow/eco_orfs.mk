# POST-ROUTE ECO
# Runs inside the ORFS make session on a routed database.
.PHONY: do-atc-eco
ATC_ECO_IN ?= 5_3_fillcell.odb
ATC_ECO_OUT ?= 5_4_eco.odb
export ATC_ECO_IN ATC_ECO_OUT
do-atc-eco:
	$(OPENROAD_CMD) $(ATC_ROOT)/flow/eco.tcl > $(LOG_DIR)/5_4_eco.log 2>&1; \
	  status=$$?; grep -E "^ECO |FLW-0(0[789]|10)|^eco: |^Error" $(LOG_DIR)/5_4_eco.log; exit $$status

# POWER REPORT
# Slack per instance at SS, TT and FF in both modes, then the report of the sign-off run's power. Override
# POWER_SIGNOFF and REPORT_FLOW for another release's run and database.
POWER_SIGNOFF ?= build/signoff/kermesite_pc
REPORT_FLOW ?= build/flow
POWER_REPORT_DIR ?= build/power_report

.PHONY: power-report

power-report:
	@mkdir -p $(POWER_REPORT_DIR)
	FLOW_BUILD=$(REPORT_FLOW) POWER_REPORT_DIR=$(POWER_REPORT_DIR) openroad -no_init -exit eco/slack_cells.tcl \
		> $(POWER_REPORT_DIR)/slack_cells.log 2>&1 || (tail -20 $(POWER_REPORT_DIR)/slack_cells.log; false)
	python3 eco/power_report.py $(POWER_SIGNOFF) $(POWER_REPORT_DIR)/power_report.rst \
		--csv $(POWER_REPORT_DIR)/csv --slack $(POWER_REPORT_DIR)

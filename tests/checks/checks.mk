# PROJECT CHECKS
# Each target runs one of the project's own checks on the latest database (CHECK_DATABASE=path picks another) and
# keeps its log in build/checks, or in CHECK_DIR when that is given. CHECK_BOUNDS=file replaces the default bounds
# for one database (tests/checks/bounds). `checks` runs them one after another and fails if any fails.
CHECKS_DIR := $(if $(CHECK_DIR),$(CHECK_DIR),build/checks)
CHECKS_OPENROAD := openroad -no_init -exit
CHECK_TARGETS := check-clock-tree check-threshold-share check-start-utilization check-lane-table check-scan-shift \
	check-shift-capture
CHECK_CASE_TARGETS := check-case-clock-tree check-case-clock-tree-late check-case-clock-tree-fall \
	check-case-bounds-tight check-case-bounds-missing check-case-threshold-share check-case-start-utilization \
	check-case-lane-table check-case-scan-shift check-case-shift-capture

.PHONY: checks checks-cases $(CHECK_TARGETS) $(CHECK_CASE_TARGETS)

checks:
	@status=0; for target in $(CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Runs a check and shows its item lines. Arguments: command, log name.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) |failing items$$' $(CHECKS_DIR)/$(2).log; \
	if [ $$status -ne 0 ]; then echo "$(2): failed, exit $$status, log $(CHECKS_DIR)/$(2).log"; fi; exit $$status
endef

check-clock-tree:
	$(call run_check,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,clock_tree)

check-threshold-share:
	$(call run_check,$(CHECKS_OPENROAD) tests/checks/threshold_share.tcl,threshold_share)

check-start-utilization:
	$(call run_check,$(CHECKS_OPENROAD) tests/checks/start_utilization.tcl,start_utilization)

check-lane-table:
	$(call run_check,$(CHECKS_OPENROAD) tests/checks/lane_table.tcl,lane_table)

check-scan-shift:
	$(call run_check,python3 tests/checks/scan_shift.py,scan_shift)

check-shift-capture:
	$(call run_check,$(CHECKS_OPENROAD) tests/checks/shift_capture.tcl,shift_capture)

# BAD INPUTS
# Each case edits the database in memory before the check reads it, or gives the check a bounds file. The target
# passes only when the check exits non-zero with every named item failing. The case runs write their logs and tables
# under build/checks/cases.
checks-cases:
	@status=0; for target in $(CHECK_CASE_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Arguments: command, case file (may be empty), failing item patterns, log name, bounds file.
define run_case
	@mkdir -p $(CHECKS_DIR)/cases
	@$(if $(2),CHECK_CASE=tests/checks/cases/$(2)) $(if $(5),CHECK_BOUNDS=$(5)) CHECK_DIR=$(CHECKS_DIR)/cases/$(4) \
	$(1) > $(CHECKS_DIR)/cases/$(4).log 2>&1; status=$$?; \
	grep -E '^(FAIL|NOTE) |failing items$$' $(CHECKS_DIR)/cases/$(4).log; \
	missing=$$(echo '$(3)' | tr ' ' '\n' | while read -r pattern; do \
		grep -Eq "^FAIL $$pattern " $(CHECKS_DIR)/cases/$(4).log || echo "$$pattern"; done); \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "$(4): failed as it should"; \
	else echo "$(4): the check did not fail on $(or $(2),$(5)) (exit $$status; not failing: $$missing)"; exit 1; fi
endef

check-case-clock-tree:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,sram_clock_bypass.tcl,skew_SS,clock_tree)

check-case-clock-tree-late:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,delayed_clock_pin.tcl,insertion_SS,clock_tree_late)

check-case-clock-tree-fall:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,slow_falling_edge.tcl,insertion_fall_SS distortion_SS mean_insertion_SS,clock_tree_fall)

# Release 1.0's rising insertion at SS (338.4 ps) passes 350 and misses a bounds file that asks for 330.
check-case-bounds-tight:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,,insertion_SS,bounds_tight,tests/checks/cases/bounds_tight.tcl)

check-case-bounds-missing:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/clock_tree.tcl,,bounds,bounds_missing,tests/checks/bounds/release_0.9.tcl)

check-case-threshold-share:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/threshold_share.tcl,slvt_swap.tcl,slvt_share,threshold_share)

check-case-start-utilization:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/start_utilization.tcl,before_scan_swap.tcl,utilization,start_utilization)

check-case-lane-table:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/lane_table.tcl,delayed_capture.tcl,lane0_rx_data0\[0\]_rise_SS,lane_table)

check-case-scan-shift:
	$(call run_case,python3 tests/checks/scan_shift.py,swapped_links.tcl,chain_03,scan_shift)

check-case-shift-capture:
	$(call run_case,$(CHECKS_OPENROAD) tests/checks/shift_capture.tcl,scan_enable_tied.tcl,scan_enable,shift_capture)

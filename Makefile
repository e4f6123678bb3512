FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/func.sdc
export FLOW_HOME FLOW_THREADS FLOW_BUILD DESIGN_JSON FLOW_SDC

OPENROAD := openroad -no_init -exit
YOSYS := yosys
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_CONFIG := flow/config.tcl

.PHONY: ci synth floorplan place cts groute route eco final gds views bumps signoff ci-flow floorplan-check floorplan-check-bad FORCE

# STAGES
# Each stage reruns when the content of one of its inputs changes. A stamp holds the inputs' checksums and is
# rewritten only when they differ, so a rebuilt file with the same content stops the chain there.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/6_spare.odb
place: $(FLOW_BUILD)/9_place.odb $(FLOW_BUILD)/reports/timing_place.txt
cts: $(FLOW_BUILD)/10_cts.odb
groute: $(FLOW_BUILD)/11_groute.odb
route: $(FLOW_BUILD)/12_route.odb
eco: $(FLOW_BUILD)/13_hold.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
bumps: signoff/bumps.toml

$(STAMPS)/setup.sum: $(FLOW_CONFIG) flow/setup.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/lib/libraries.done: $(STAMPS)/setup.sum
	@mkdir -p $(LOGS)
	tclsh flow/setup.tcl > $(LOGS)/0_setup.log 2>&1
	touch $@

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(RTL_FILES) $(FLOW_CONFIG) flow/synth.tcl flow/clock_gate_map.v flow/sync_reset_gate_map.v \
		$(FLOW_BUILD)/lib/libraries.done FORCE
	$(content_stamp)
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	TMPDIR=/tmp TERM=xterm $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; false)
	@grep -E "cells$$|Chip area" $(FLOW_BUILD)/reports/synth_stat.txt

$(STAMPS)/scan.sum: $(FLOW_BUILD)/1_synth.v $(FLOW_CONFIG) flow/scan.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) flow/scan.tcl > $(LOGS)/2_scan.log 2>&1 || (tail -20 $(LOGS)/2_scan.log; false)
	@grep "^scan:" $(LOGS)/2_scan.log

$(STAMPS)/floorplan.sum: $(FLOW_BUILD)/2_scan.odb $(FLOW_CONFIG) flow/floorplan.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/3_floorplan.odb: $(STAMPS)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/3_floorplan.log 2>&1 || (tail -20 $(LOGS)/3_floorplan.log; false)
	@grep "^floorplan:" $(LOGS)/3_floorplan.log

$(STAMPS)/macros.sum: $(FLOW_BUILD)/3_floorplan.odb $(FLOW_CONFIG) flow/macros.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/4_macros.odb: $(STAMPS)/macros.sum
	$(OPENROAD) flow/macros.tcl > $(LOGS)/4_macros.log 2>&1 || (tail -20 $(LOGS)/4_macros.log; false)
	@grep "^macros:" $(LOGS)/4_macros.log

$(STAMPS)/pins.sum: $(FLOW_BUILD)/4_macros.odb $(FLOW_CONFIG) flow/pins.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/5_pins.odb: $(STAMPS)/pins.sum
	$(OPENROAD) flow/pins.tcl > $(LOGS)/5_pins.log 2>&1 || (tail -20 $(LOGS)/5_pins.log; false)
	@grep "^pins:" $(LOGS)/5_pins.log

$(STAMPS)/power.sum: $(FLOW_BUILD)/5_pins.odb $(FLOW_CONFIG) flow/power.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/6_power.odb: $(STAMPS)/power.sum
	$(OPENROAD) flow/power.tcl > $(LOGS)/6_power.log 2>&1 || (tail -20 $(LOGS)/6_power.log; false)

$(STAMPS)/spare.sum: $(FLOW_BUILD)/6_power.odb $(FLOW_CONFIG) flow/spare_cells.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/6_spare.odb: $(STAMPS)/spare.sum
	$(OPENROAD) flow/spare_cells.tcl > $(LOGS)/6_spare.log 2>&1 || (tail -20 $(LOGS)/6_spare.log; false)
	@grep "^spare:" $(LOGS)/6_spare.log

$(STAMPS)/global.sum: $(FLOW_BUILD)/6_spare.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/global_place.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/7_global.odb: $(STAMPS)/global.sum
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/7_global.log 2>&1 || (tail -20 $(LOGS)/7_global.log; false)

$(STAMPS)/stitch.sum: $(FLOW_BUILD)/7_global.odb $(FLOW_CONFIG) flow/scan_stitch.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/7_stitch.odb: $(STAMPS)/stitch.sum
	$(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/7_stitch.log 2>&1 || (tail -20 $(LOGS)/7_stitch.log; false)
	@grep "^scan:" $(LOGS)/7_stitch.log

$(STAMPS)/repair.sum: $(FLOW_BUILD)/7_stitch.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/repair.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/8_repair.odb: $(STAMPS)/repair.sum
	$(OPENROAD) flow/repair.tcl > $(LOGS)/8_repair.log 2>&1 || (tail -20 $(LOGS)/8_repair.log; false)

$(STAMPS)/place.sum: $(FLOW_BUILD)/8_repair.odb $(FLOW_CONFIG) flow/detail_place.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/9_place.odb: $(STAMPS)/place.sum
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/9_place.log 2>&1 || (tail -20 $(LOGS)/9_place.log; false)

$(STAMPS)/timing_place.sum: $(FLOW_BUILD)/9_place.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/report_timing.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/reports/timing_place.txt: $(STAMPS)/timing_place.sum
	$(OPENROAD) flow/report_timing.tcl > $(LOGS)/timing_place.log 2>&1 || (tail -20 $(LOGS)/timing_place.log; false)
	@cat $@

LAYOUT_IMAGE := klayout -zz -rd width=600 -rd height=1200 -r flow/layout_image.py

$(STAMPS)/cts.sum: $(FLOW_BUILD)/9_place.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl flow/report_stage.tcl \
		flow/cts.tcl flow/clock_tree.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/10_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) flow/cts.tcl > $(LOGS)/10_cts.log 2>&1 || (tail -20 $(LOGS)/10_cts.log; false)
	$(LAYOUT_IMAGE) -rd in_file=$(FLOW_BUILD)/reports/layout_cts.txt -rd out_file=$(FLOW_BUILD)/reports/layout_cts.png
	@grep -A30 "^# cts:" $(LOGS)/10_cts.log | head -24

$(STAMPS)/groute.sum: $(FLOW_BUILD)/10_cts.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl flow/report_stage.tcl \
		flow/global_route.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/11_groute.odb: $(STAMPS)/groute.sum
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/11_groute.log 2>&1 || (tail -20 $(LOGS)/11_groute.log; false)
	@grep -A30 "^# groute:" $(LOGS)/11_groute.log | head -24

$(STAMPS)/route.sum: $(FLOW_BUILD)/11_groute.odb $(FLOW_CONFIG) flow/detail_route.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/12_route.odb: $(STAMPS)/route.sum
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/12_route.log 2>&1 || (tail -20 $(LOGS)/12_route.log; false)
	@grep "DRT-0199\|Total wire length\|Total number of vias" $(LOGS)/12_route.log | tail -4

$(STAMPS)/eco.sum: $(FLOW_BUILD)/12_route.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl flow/report_stage.tcl \
		flow/eco.tcl flow/clock_tree.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/13_eco.odb: $(STAMPS)/eco.sum
	$(OPENROAD) flow/eco.tcl > $(LOGS)/13_eco.log 2>&1 || (tail -20 $(LOGS)/13_eco.log; false)
	@grep "^eco:\|DRT-0199" $(LOGS)/13_eco.log | tail -3
	@grep -A12 "^# route:" $(LOGS)/13_eco.log | head -12

# Shift mode is timed on the routed database: its stream and lane inputs count from the mean scan_clk arrival, which
# the functional repair does not see. Hold is mended at each failing register pin within its functional setup slack.
$(STAMPS)/shift.sum: $(FLOW_BUILD)/13_eco.odb $(FLOW_SDC) constraints/shift.sdc $(FLOW_CONFIG) flow/corners.tcl \
		flow/report_stage.tcl eco/extract.tcl eco/func_slack.tcl eco/shift_hold.tcl eco/route_near.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/13_shift.odb: $(STAMPS)/shift.sum
	cp $(FLOW_BUILD)/13_eco.odb $@
	ECO_DATABASE=$@ $(OPENROAD) eco/extract.tcl > $(LOGS)/13_shift_extract.log 2>&1 || \
		(tail -20 $(LOGS)/13_shift_extract.log; false)
	ECO_DATABASE=$@ $(OPENROAD) eco/func_slack.tcl > $(LOGS)/13_shift_slack.log 2>&1 || \
		(tail -20 $(LOGS)/13_shift_slack.log; false)
	ECO_DATABASE=$@ $(OPENROAD) eco/shift_hold.tcl > $(LOGS)/13_shift.log 2>&1 || (tail -20 $(LOGS)/13_shift.log; false)
	@grep "^eco:" $(LOGS)/13_shift.log | tail -8

$(STAMPS)/slew.sum: $(FLOW_BUILD)/13_shift.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl flow/clock_tree.tcl \
		flow/clock_slew.tcl eco/route_near.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/13_slew.odb: $(STAMPS)/slew.sum
	$(OPENROAD) flow/clock_slew.tcl > $(LOGS)/13_slew.log 2>&1 || (tail -20 $(LOGS)/13_slew.log; false)
	@grep "^clock slew:" $(LOGS)/13_slew.log | tail -8

# The clock slew stage's larger drivers launch earlier, so functional hold is mended once more on a copy of its
# database, with parasitics extracted from that copy in a session of its own.
$(STAMPS)/hold.sum: $(FLOW_BUILD)/13_slew.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl eco/extract.tcl \
		flow/final_hold.tcl eco/route_near.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/13_hold.odb: $(STAMPS)/hold.sum
	cp $(FLOW_BUILD)/13_slew.odb $@
	ECO_DATABASE=$@ $(OPENROAD) eco/extract.tcl > $(LOGS)/13_hold_extract.log 2>&1 || \
		(tail -20 $(LOGS)/13_hold_extract.log; false)
	ECO_DATABASE=$@ $(OPENROAD) flow/final_hold.tcl > $(LOGS)/13_hold.log 2>&1 || (tail -20 $(LOGS)/13_hold.log; false)
	@grep "^hold:" $(LOGS)/13_hold.log | tail -8

$(STAMPS)/final.sum: $(FLOW_BUILD)/13_hold.odb $(FLOW_SDC) $(FLOW_CONFIG) flow/corners.tcl flow/report_stage.tcl \
		flow/finish.tcl FORCE
	$(content_stamp)
$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(OPENROAD) flow/finish.tcl > $(LOGS)/14_final.log 2>&1 || (tail -20 $(LOGS)/14_final.log; false)
	$(LAYOUT_IMAGE) -rd in_file=$(FLOW_BUILD)/reports/layout_final.txt -rd out_file=$(FLOW_BUILD)/reports/layout_final.png
	@grep -A30 "^# final:" $(LOGS)/14_final.log | head -24

# The final netlist is written beside the final database and has no rule of its own; this one lets a target name it.
$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -f $@

# GDS
# KLayout streams the final DEF with the platform's layer map, and every cell stays an instance of its library GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 \
		fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(master).lef)
STREAM_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stream_gds.py
	klayout -zz -rd design_name=kermesite_pc -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd in_def=$(FLOW_BUILD)/6_final.def -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
		-rd out_file=$@ -r flow/stream_gds.py > $(LOGS)/15_gds.log 2>&1 || (tail -20 $(LOGS)/15_gds.log; false)
	@grep "^stream:" $(LOGS)/15_gds.log

# HAND-OFF VIEWS
# Each mode's constraints with their values resolved (the functional session also writes the netlist and the
# abstract), then a timing view for each corner, each in a session of its own, and copies of the GDS and the SPEF of
# the same database. The timing views are made from the functional hand-off constraints, so the modes come first.
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_CHECK_DIR := $(FLOW_BUILD)/checks
SIGNOFF_REPORT ?= build/signoff/kermesite_pc/report.json
# Argument: the build folder that holds the final database.
define write_views
	@mkdir -p $(1)/views $(1)/logs
	for session in func shift SS TT FF; do \
		case $$session in func|shift) export VIEW_MODE=$$session;; *) export VIEW_CORNER=$$session;; esac; \
		FLOW_BUILD=$(1) $(OPENROAD) flow/views.tcl > $(1)/logs/views_$$session.log 2>&1 || \
		(tail -20 $(1)/logs/views_$$session.log; exit 1) || exit 1; unset VIEW_MODE VIEW_CORNER; done
	cp $(1)/6_final.gds $(1)/views/kermesite_pc.gds
	cp $(1)/6_final.spef $(1)/views/kermesite_pc.spef
	@ls $(1)/views
endef

views: $(FLOW_BUILD)/6_final.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc
	$(call write_views,$(FLOW_BUILD))

# VIEW CHECKS
# The constraints in a fresh OpenSTA session against the sign-off run's slack (SIGNOFF_REPORT), the timing views
# against the lane table of the same database, and the abstract against the pin plan. Each check runs even when an
# earlier one fails. views-check-bad passes only when each check fails on its bad input with the named item.
.PHONY: views-check views-check-sdc views-check-liberty views-check-lef views-check-bad
define view_check
	@$(1) > $(VIEW_CHECK_DIR)/$(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) |failing items$$' $(VIEW_CHECK_DIR)/$(2).log; \
	if [ $$status -ne 0 ]; then echo "$(2): failed, exit $$status, log $(VIEW_CHECK_DIR)/$(2).log"; fi; exit $$status
endef

define view_case
	@$(1) > $(VIEW_CHECK_DIR)/cases/$(3).log 2>&1; status=$$?; \
	grep -E '^(FAIL|NOTE) |failing items$$' $(VIEW_CHECK_DIR)/cases/$(3).log; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL $(2)' $(VIEW_CHECK_DIR)/cases/$(3).log; then echo "$(3): failed as it should"; \
	else echo "$(3): the check did not fail on its bad input (exit $$status)"; exit 1; fi
endef

views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for target in views-check-sdc views-check-liberty views-check-lef; do \
		$(MAKE) --no-print-directory $$target || status=1; done; exit $$status

views-check-sdc:
	$(call view_check,CHECK_DIR=$(VIEW_CHECK_DIR) tclsh tests/checks/views_sdc.tcl $(VIEW_DIR) $(SIGNOFF_REPORT),views_sdc)

# The lane table is written afresh from the same database. Its own budget and margin items belong to
# check-lane-table, so only its rows are used here, and a missing or short table fails the comparison.
views-check-liberty:
	@rm -f $(VIEW_CHECK_DIR)/lane_table.csv
	@CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_DATABASE=$(FLOW_BUILD)/6_final.odb openroad -no_init -exit \
		tests/checks/lane_table.tcl > $(VIEW_CHECK_DIR)/lane_table.log 2>&1 || \
		echo "lane_table: items failed (judged by check-lane-table), log $(VIEW_CHECK_DIR)/lane_table.log"
	$(call view_check,python3 tests/checks/views_liberty.py $(VIEW_DIR) $(VIEW_CHECK_DIR)/lane_table.csv,views_liberty)

views-check-lef:
	$(call view_check,CHECK_DIR=$(VIEW_CHECK_DIR) tclsh tests/checks/views_lef.tcl $(VIEW_DIR)/kermesite_pc.lef,views_lef)

# The Liberty case reads the lane table that views-check wrote.
views-check-bad:
	@mkdir -p $(VIEW_CHECK_DIR)/cases
	$(call view_case,CHECK_DIR=$(VIEW_CHECK_DIR)/cases CHECK_CASE=tests/checks/cases/sdc_without_rx_clk1.tcl \
		tclsh tests/checks/views_sdc.tcl $(VIEW_DIR) $(SIGNOFF_REPORT),(messages|session)_func,views_sdc)
	$(call view_case,python3 tests/checks/views_liberty.py $(VIEW_DIR) $(VIEW_CHECK_DIR)/lane_table.csv \
		--remove-arc rx_frame1 setup_falling $(VIEW_CHECK_DIR)/cases/remove_arc,rx_frame1_fall_SS,views_liberty)
	$(call view_case,CHECK_DIR=$(VIEW_CHECK_DIR)/cases CHECK_CASE=tests/checks/cases/lef_lanes_swapped.tcl \
		tclsh tests/checks/views_lef.tcl $(VIEW_DIR)/kermesite_pc.lef,lane_pins,views_lef)

# EARLIER RELEASES
# Releases 1.0, 1.1 and 1.2 are rebuilt from their commit of record, d47a942, which holds release 1.0's flow, release
# 1.1's patch and ECO stages, and release 1.2's power stage. The commit is extracted into build/releases/d47a942 and
# its own make runs there, with its own build folder inside. The locked limits are not found from that folder, so the
# sign-off command reports their lock item as not applicable there. releases-synth runs the extracted make only as far
# as release 1.0's synthesis and prints the netlist's MD5, to be compared with a full rebuild.
RELEASES_COMMIT := d47a942
RELEASES_DIR := build/releases/$(RELEASES_COMMIT)

.PHONY: releases releases-src releases-synth

releases-src: $(RELEASES_DIR)/.extracted
$(RELEASES_DIR)/.extracted:
	rm -rf $(RELEASES_DIR)
	mkdir -p $(RELEASES_DIR)
	git archive $(RELEASES_COMMIT) | tar xf - -C $(RELEASES_DIR)
	touch $@

releases: $(RELEASES_DIR)/.extracted
	$(MAKE) -C $(RELEASES_DIR) signoff-all

releases-synth: $(RELEASES_DIR)/.extracted
	$(MAKE) -C $(RELEASES_DIR) synth
	cd $(RELEASES_DIR) && md5sum build/flow/1_synth.v

# IR BUMPS
signoff/bumps.toml: $(FLOW_BUILD)/6_power.odb flow/bumps.tcl
	BUMPS_FILE=$@ $(OPENROAD) flow/bumps.tcl > $(LOGS)/bumps.log 2>&1 || (tail -20 $(LOGS)/bumps.log; false)
	@grep "^bumps:" $(LOGS)/bumps.log

# SIGN-OFF
# The project's own checks come from their make fragment. Without it they cannot run, and make signoff fails.
CHECKS_MK := $(wildcard tests/checks/checks.mk)
ifneq ($(CHECKS_MK),)
include $(CHECKS_MK)
endif
include eco/power_report.mk

# make signoff builds the head to GDS, runs the sign-off command on its configuration and then the project's own
# checks on the same database. SIGNOFF_FLAGS passes --record or --release (one at a time: the command refuses both).
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=

signoff: $(FLOW_BUILD)/6_final.gds signoff/bumps.toml
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/kermesite_pc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/kermesite_pc.log 2>&1 \
		|| status=1; \
	tail -1 build/signoff/kermesite_pc.log; \
	if [ -n "$(CHECKS_MK)" ]; then $(MAKE) checks || status=1; \
	else echo "signoff: tests/checks/checks.mk is missing, the project's own checks did not run"; status=1; fi; \
	exit $$status

# CI
# The test command of the README: every check that CI runs, with a count of passes and failures.
ci:
	bash tests/ci.sh

ci-flow: $(FLOW_BUILD)/7_global.odb
	$(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || (grep "^ci:" $(LOGS)/ci_checks.log; false)
	@grep "^ci:" $(LOGS)/ci_checks.log

floorplan-check: $(FLOW_BUILD)/9_place.odb
	$(OPENROAD) tests/floorplan_check/floorplan_check.tcl

floorplan-check-bad: $(FLOW_BUILD)/9_place.odb
	! FLOORPLAN_CASE=tests/floorplan_check/cases/rotated_macro.tcl $(OPENROAD) tests/floorplan_check/floorplan_check.tcl
	! FLOORPLAN_CASE=tests/floorplan_check/cases/spare_on_chain.tcl $(OPENROAD) tests/floorplan_check/floorplan_check.tcl

FORCE:

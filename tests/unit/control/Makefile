ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_io/control
THREADS ?= 2
SOURCES := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/control_input.sv control_tb.sv
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module control_tb

# REPLICA_COUNT and seed of each run
RUNS := 8:1 8:2 6:3 9:4

.PHONY: sim
sim: $(foreach count,6 8 9,$(BUILD)/Vcontrol_tb_$(count))
	@set -e; for run in $(RUNS); do \
	  log=$(BUILD)/run_$${run%%:*}_$${run##*:}.log; \
	  $(BUILD)/Vcontrol_tb_$${run%%:*} +seed=$${run##*:} > $$log 2>&1 || true; \
	  grep -E "^(control bench|CONTROL|FIGURE)" $$log; \
	  grep -q "^CONTROL PASS" $$log; \
	done

$(BUILD)/Vcontrol_tb_%: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GREPLICA_COUNT=$* -Mdir $(BUILD)/obj_$* -o $@ $(SOURCES) \
	  > $(BUILD)/build_$*.log 2>&1 || (tail -30 $(BUILD)/build_$*.log; false)

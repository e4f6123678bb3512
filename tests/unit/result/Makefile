ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_io/result
THREADS ?= 2
SOURCES := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/result_output.sv result_tb.sv
SEEDS := 1 2 3

.PHONY: sim
sim: $(BUILD)/Vresult_tb
	@set -e; for seed in $(SEEDS); do \
	  log=$(BUILD)/run_$$seed.log; \
	  $(BUILD)/Vresult_tb +seed=$$seed > $$log 2>&1 || true; \
	  grep -E "^(result bench|RESULT|FIGURE)" $$log; \
	  grep -q "^RESULT PASS" $$log; \
	done

$(BUILD)/Vresult_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module result_tb \
	  -Mdir $(BUILD)/obj -o $@ $(SOURCES) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)

# Four-state run
.PHONY: sim4
sim4: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/result_icarus $(SOURCES)
	vvp -n $(BUILD)/result_icarus +seed=1 > $(BUILD)/run_icarus.log 2>&1 || true
	grep -E "^(result bench|RESULT|FIGURE)" $(BUILD)/run_icarus.log
	grep -q "^RESULT PASS" $(BUILD)/run_icarus.log

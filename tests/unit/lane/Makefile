ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_io/lane
THREADS ?= 2
SOURCES := $(ROOT)/rtl/kermesite_pkg.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/reset_sync.sv \
  $(ROOT)/rtl/lane_receiver.sv $(ROOT)/rtl/lane_fifo.sv lane_tb.sv

# CLOCK PAIRS (clk_core ps, rx_clk ps)
RUNS := 1000:2000 1000:1000 1000:2132 1370:1724 910:1068

.PHONY: sim
sim: $(BUILD)/Vlane_tb
	@set -e; for pair in $(RUNS); do \
	  $(BUILD)/Vlane_tb +core_ps=$${pair%%:*} +lane_ps=$${pair##*:} +seed=$${pair%%:*} | tee $(BUILD)/run_$${pair%%:*}_$${pair##*:}.log | grep -E "^(lane bench|LANE)"; \
	  grep -q "^LANE PASS" $(BUILD)/run_$${pair%%:*}_$${pair##*:}.log; \
	done

$(BUILD)/Vlane_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
	  -Mdir $(BUILD)/obj -o $(BUILD)/Vlane_tb $(SOURCES) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)

# Four-state run of the nominal pair
.PHONY: sim4
sim4: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/lane_icarus $(SOURCES)
	vvp -n $(BUILD)/lane_icarus +core_ps=1000 +lane_ps=2000 | tee $(BUILD)/run_icarus.log | grep -E "^(lane bench|LANE)"
	grep -q "^LANE PASS" $(BUILD)/run_icarus.log

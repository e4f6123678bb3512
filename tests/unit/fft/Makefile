ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_fft
THREADS ?= 3
LIBRARY := $(BUILD)/lib
RTL := $(addprefix $(ROOT)/rtl/,kermesite_pkg.sv clock_gate.sv twiddle_rom.sv fft_halve.sv fft_saturate.sv \
  fft_butterfly.sv fft_carry_save.sv fft_twiddle_multiplier.sv fft_twiddle.sv fft_delay_flops.sv fft_delay_single.sv \
  fft_delay_packed.sv sram_256x64.sv sram_128x64.sv regfile_64x64.sv regfile_32x46.sv fft_pipeline.sv)
MODELS := $(ROOT)/tests/models/fakeram7_128x64.v $(ROOT)/tests/models/fakeregfile_64x64.v \
  $(ROOT)/tests/models/fakeregfile_32x46.v fakeram_256x64.v
VECTORS := $(BUILD)/vectors.txt
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module fft_tb
SEED ?= 1

.PHONY: sim sim-icarus sim-bad rom-check synth timing all

all: rom-check sim sim-icarus sim-bad synth timing

$(VECTORS): make_vectors.py $(ROOT)/model/fixed_fft.py
	mkdir -p $(BUILD)
	python3 make_vectors.py $@ --seed $(SEED) | tee $(BUILD)/vectors.log

# The committed table must be what its generator writes
rom-check:
	mkdir -p $(BUILD)
	python3 make_twiddle_rom.py $(BUILD)/twiddle_rom.sv
	cmp $(BUILD)/twiddle_rom.sv $(ROOT)/rtl/twiddle_rom.sv

$(BUILD)/Vfft_tb: $(RTL) $(MODELS) fft_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o $@ $(RTL) $(MODELS) fft_tb.sv \
	  > $(BUILD)/verilator_build.log 2>&1 || (tail -30 $(BUILD)/verilator_build.log; false)

sim: $(BUILD)/Vfft_tb $(VECTORS)
	$(BUILD)/Vfft_tb +vectors=$(VECTORS) > $(BUILD)/sim.log 2>&1 || true
	@grep -E "^(fft bench|FFT|FIGURE)" $(BUILD)/sim.log
	@grep -q "^FFT PASS" $(BUILD)/sim.log

$(BUILD)/fft_tb.vvp: $(RTL) $(MODELS) fft_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s fft_tb $(RTL) $(MODELS) fft_tb.sv > $(BUILD)/icarus_build.log 2>&1 || (grep -v sorry $(BUILD)/icarus_build.log; false)

sim-icarus: $(BUILD)/fft_tb.vvp $(VECTORS)
	vvp -n $(BUILD)/fft_tb.vvp +vectors=$(VECTORS) > $(BUILD)/sim_icarus.log 2>&1 || true
	@grep -E "^(fft bench|FFT|FIGURE)" $(BUILD)/sim_icarus.log
	@grep -q "^FFT PASS" $(BUILD)/sim_icarus.log

# One expected bit is flipped; the bench must report it
sim-bad: $(BUILD)/Vfft_tb $(VECTORS)
	$(BUILD)/Vfft_tb +vectors=$(VECTORS) +bad_expect > $(BUILD)/sim_bad.log 2>&1 || true
	@grep -E "^(FFT)" $(BUILD)/sim_bad.log
	@grep -q "^FFT FAIL" $(BUILD)/sim_bad.log

$(LIBRARY)/libraries.done:
	mkdir -p $(LIBRARY)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(LIBRARY)/$$name ;; *) cp $$file $(LIBRARY)/$$name ;; esac; \
	done
	for master in fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46; do \
	  cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$master.lib $(LIBRARY)/; \
	done
	touch $@

synth: $(LIBRARY)/libraries.done $(RTL)
	cd $(BUILD) && TMPDIR=/tmp TERM=xterm RTL="$(RTL)" LIBRARY=$(LIBRARY) yosys -c $(CURDIR)/synth.tcl > $(BUILD)/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth.log; false)
	@grep -E "Number of cells|Chip area" $(BUILD)/synth_stat.txt | head -2

timing: synth
	cd $(BUILD) && LIBRARY=$(LIBRARY) sta -no_splash -exit $(CURDIR)/timing.tcl > $(BUILD)/timing.log 2>&1 \
	  || (tail -20 $(BUILD)/timing.log; false)
	@grep -E "^(wns|tns|worst)" $(BUILD)/timing.log

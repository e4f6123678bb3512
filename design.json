{
  "top": "kermesite_pc",
  "files": [
    "rtl/kermesite_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_fifo.sv",
    "rtl/segment_buffer.sv",
    "rtl/sweep_channel.sv",
    "rtl/pass_scheduler.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_halve.sv",
    "rtl/fft_saturate.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_carry_save.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_delay_flops.sv",
    "rtl/fft_delay_single.sv",
    "rtl/fft_delay_packed.sv",
    "rtl/fft_pipeline.sv",
    "rtl/signed_multiplier.sv",
    "rtl/bin_power.sv",
    "rtl/spectrum_buffer.sv",
    "rtl/interference_detector.sv",
    "rtl/replica_store.sv",
    "rtl/replica_multiply.sv",
    "rtl/output_reorder.sv",
    "rtl/control_input.sv",
    "rtl/result_output.sv",
    "rtl/kermesite_pc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kermesite_pc_tb",
    "files": [
      "tb/kermesite_pc_tb_pkg.sv",
      "tb/lane_driver.sv",
      "tb/control_driver.sv",
      "tb/result_monitor.sv",
      "tb/kermesite_pc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=lock_staggered +next=stall_ahead",
      "+test=core_reset",
      "+test=lock_loss",
      "+test=lane_reset +next=lane_reset_phase",
      "+test=replica_in_use +next=limit_reset",
      "+test=malformed +next=monitor",
      "+test=sweep_lengths",
      "+test=overlap +ready=random +seed=3",
      "+test=stall",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kermesite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

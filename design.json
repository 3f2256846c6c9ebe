{
 "top": "mpt_top",
 "files": [
  "rtl/mpt_accumulate.sv",
  "rtl/mpt_capture.sv",
  "rtl/mpt_channelizer.sv",
  "rtl/mpt_clock_gate.sv",
  "rtl/mpt_clock_mux2.sv",
  "rtl/mpt_clock_switch.sv",
  "rtl/mpt_clock_switch_side.sv",
  "rtl/mpt_clock_switch_sync.sv",
  "rtl/mpt_complex_multiply.sv",
  "rtl/mpt_divider.sv",
  "rtl/mpt_err_stream.sv",
  "rtl/mpt_fft.sv",
  "rtl/mpt_fft_buffer_butterfly.sv",
  "rtl/mpt_fft_butterfly.sv",
  "rtl/mpt_fft_half_sum.sv",
  "rtl/mpt_fft_twiddle.sv",
  "rtl/mpt_regs.sv",
  "rtl/mpt_regs_core.sv",
  "rtl/mpt_regs_host.sv",
  "rtl/mpt_reset_sync.sv",
  "rtl/mpt_sequencer.sv",
  "rtl/mpt_sram.sv",
  "rtl/mpt_sync.sv",
  "rtl/mpt_top.sv",
  "rtl/mpt_twiddle_rom.sv",
  "rtl/mpt_weight.sv",
  "rtl/mpt_weight_adder.sv",
  "rtl/mpt_weight_multiply.sv",
  "rtl/mpt_weight_sum.sv",
  "rtl/mpt_xspec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_a",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_b",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "clk_scan",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mpt_tb",
  "files": [
   "tb/mpt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=rate",
   "+test=backpressure",
   "+test=gaps",
   "+test=bins",
   "+test=saturate",
   "+test=collide",
   "+test=disable",
   "+test=reconfigure",
   "+test=scan",
   "+test=oneclock"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/mpt_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/common.sdc",
   "constraints/rate_a.sdc"
  ]
 },
 "goal": {
  "figure": "bench_error_latency_cycles",
  "claimed": 345
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "cygnus_demod",
 "files": [
  "build/lane_reset_src/rtl/cygnus_demod.sv",
  "build/lane_reset_src/rtl/clock_mux.sv",
  "build/lane_reset_src/rtl/reset_sync.sv",
  "build/lane_reset_src/rtl/sync_2ff.sv",
  "build/lane_reset_src/rtl/clock_gate.sv",
  "build/lane_reset_src/rtl/sram_256x64.sv",
  "build/lane_reset_src/rtl/sram_64x256.sv",
  "build/lane_reset_src/rtl/lane_capture.sv",
  "build/lane_reset_src/rtl/lane_fifo.sv",
  "build/lane_reset_src/rtl/sample_pairing.sv",
  "build/lane_reset_src/rtl/interpolator.sv",
  "build/lane_reset_src/rtl/timing_loop.sv",
  "build/lane_reset_src/rtl/header_detector.sv",
  "build/lane_reset_src/rtl/pilot_estimator.sv",
  "build/lane_reset_src/rtl/phase_smoother.sv",
  "build/lane_reset_src/rtl/symbol_buffer.sv",
  "build/lane_reset_src/rtl/derotator.sv",
  "build/lane_reset_src/rtl/symbol_output.sv",
  "build/lane_reset_src/rtl/sequence_store.sv",
  "build/lane_reset_src/rtl/control_registers.sv",
  "build/lane_reset_src/rtl/register_port.sv",
  "build/lane_reset_src/rtl/return_bus_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.87,
   "target_ns": 0.87
  },
  {
   "port": "fwd_clk_i",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "fwd_clk_q",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "reg_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cygnus_demod_tb",
  "files": [
   "build/lane_reset_src/tb/cygnus_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/lane_reset_src/tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=acquire_offset",
   "+test=rate_offset",
   "+test=core_reset",
   "+test=lane_stop",
   "+test=beam_switch",
   "+test=backpressure",
   "+test=reg_reset",
   "+test=lane_restart",
   "+test=record_limit",
   "+test=clock_stop",
   "+test=upper_limit +lane_ppm=500"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/lane_reset_src/tests/model/demod.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_rate_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

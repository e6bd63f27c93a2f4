{
 "top": "cygnus_demod",
 "files": [
  "rtl/cygnus_demod.sv",
  "rtl/clock_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_2ff.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/lane_capture.sv",
  "rtl/lane_fifo.sv",
  "rtl/sample_pairing.sv",
  "rtl/interpolator.sv",
  "rtl/timing_loop.sv",
  "rtl/header_detector.sv",
  "rtl/pilot_estimator.sv",
  "rtl/phase_smoother.sv",
  "rtl/symbol_buffer.sv",
  "rtl/derotator.sv",
  "rtl/symbol_output.sv",
  "rtl/sequence_store.sv",
  "rtl/control_registers.sv",
  "rtl/register_port.sv",
  "rtl/return_bus_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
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
   "tb/cygnus_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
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
   "+test=clock_stop"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tests/model/demod.py",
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

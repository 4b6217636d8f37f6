{
 "top": "snowbrush_pf",
 "files": [
  "rtl/sb_pkg.sv",
  "rtl/sb_async_flop.sv",
  "rtl/sb_backend.sv",
  "rtl/sb_canceller.sv",
  "rtl/sb_cand_writer.sv",
  "rtl/sb_cfar.sv",
  "rtl/sb_clock_gate.sv",
  "rtl/sb_clock_mux.sv",
  "rtl/sb_fft.sv",
  "rtl/sb_fft_butterfly.sv",
  "rtl/sb_fft_rotate16.sv",
  "rtl/sb_fft_rotate_j.sv",
  "rtl/sb_fft_stage_flops.sv",
  "rtl/sb_fft_stage_ram.sv",
  "rtl/sb_fft_stage_rf.sv",
  "rtl/sb_fft_twiddle.sv",
  "rtl/sb_hann_rom.sv",
  "rtl/sb_input.sv",
  "rtl/sb_lms.sv",
  "rtl/sb_mbist.sv",
  "rtl/sb_mbist_collar_sp.sv",
  "rtl/sb_mbist_collar_tp.sv",
  "rtl/sb_mirror_correct.sv",
  "rtl/sb_output.sv",
  "rtl/sb_pair_comparator.sv",
  "rtl/sb_pair_queue.sv",
  "rtl/sb_pair_reduce.sv",
  "rtl/sb_pairing.sv",
  "rtl/sb_power.sv",
  "rtl/sb_ram_128x64.sv",
  "rtl/sb_ram_256x64.sv",
  "rtl/sb_regs.sv",
  "rtl/sb_reset_sync.sv",
  "rtl/sb_rf_128x64.sv",
  "rtl/sb_rf_32x46.sv",
  "rtl/sb_rf_64x64.sv",
  "rtl/sb_spec_writer.sv",
  "rtl/sb_sync2.sv",
  "rtl/sb_tap.sv",
  "rtl/sb_twiddle_rom.sv",
  "rtl/sb_window.sv",
  "rtl/snowbrush_pf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tap_tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "snowbrush_pf_tb",
  "files": [
   "tb/snowbrush_pf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1 +then=interleave_1",
   "+test=config +then=coef_hang",
   "+test=adapt",
   "+test=edges +then=coef_hang_read",
   "+test=overflow +then=interleave_3",
   "+test=malformed +then=interleave_2",
   "+test=core_reset",
   "+test=tap_reset +then=coef_banks",
   "+test=resets_together +seed=5",
   "+test=mbist",
   "+test=mbist_stuck +stuck=u_c:5:17:1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/snowbrush_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_chirp_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
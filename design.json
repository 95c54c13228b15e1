{
 "top": "txsec",
 "files": [
  "rtl/txsec_aes_core.sv",
  "rtl/txsec_aes_round.sv",
  "rtl/txsec_clock_gate.sv",
  "rtl/txsec_clock_mux.sv",
  "rtl/txsec_config.sv",
  "rtl/txsec_delay_line.sv",
  "rtl/txsec_egress.sv",
  "rtl/txsec_gf_mult.sv",
  "rtl/txsec_ghash.sv",
  "rtl/txsec_header.sv",
  "rtl/txsec_in_fifo.sv",
  "rtl/txsec_ingress.sv",
  "rtl/txsec_job_queue.sv",
  "rtl/txsec_key_expand.sv",
  "rtl/txsec_ks_buffer.sv",
  "rtl/txsec_lockup_latch.sv",
  "rtl/txsec_macro_wipe.sv",
  "rtl/txsec_merge.sv",
  "rtl/txsec_pn.sv",
  "rtl/txsec_port_gate.sv",
  "rtl/txsec_ready_select.sv",
  "rtl/txsec_relay.sv",
  "rtl/txsec_reset_ctrl.sv",
  "rtl/txsec_rf_128x64.sv",
  "rtl/txsec_rf_64x64.sv",
  "rtl/txsec_rk_bank.sv",
  "rtl/txsec_scan_out_gate.sv",
  "rtl/txsec_secure_entry.sv",
  "rtl/txsec_secure_flop.sv",
  "rtl/txsec_status.sv",
  "rtl/txsec_sync_cell.sv",
  "rtl/txsec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "txsec_tb",
  "files": [
   "tb/txsec_model_pkg.sv",
   "tb/txsec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors_in.hex",
   "tests/cases/vectors_out.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2",
   "+test=config",
   "+test=errors",
   "+test=framer",
   "+test=short",
   "+test=reset",
   "+test=vectors",
   "+test=status"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/txsec_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/txsec/setup.tcl",
  "sdc": [
   "constraints/txsec_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_gcmp256_gbps",
  "claimed": 20.57
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

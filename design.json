{
 "top": "mackenzie_bir",
 "files": [
  "rtl/bir_ack_in.v",
  "rtl/bir_bank.v",
  "rtl/bir_bank_compare.v",
  "rtl/bir_bank_cpl_fifo.v",
  "rtl/bir_bank_replay.v",
  "rtl/bir_bank_trackers.v",
  "rtl/bir_cpl_path.v",
  "rtl/bir_cpl_queue.v",
  "rtl/bir_cpl_side.v",
  "rtl/bir_ecc_decode.v",
  "rtl/bir_ecc_encode.v",
  "rtl/bir_egress.v",
  "rtl/bir_ingress.v",
  "rtl/bir_owner.v",
  "rtl/bir_reset.v",
  "rtl/bir_rr_arbiter.v",
  "rtl/bir_snoop_queue.v",
  "rtl/bir_sram_owner.v",
  "rtl/bir_sram_payload.v",
  "rtl/bir_sram_way.v",
  "rtl/bir_xbar_side.v",
  "rtl/mackenzie_bir.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bir_tb",
  "files": [
   "tb/macros/bir_inject_pkg.sv",
   "model/bir_ref_pkg.sv",
   "build/testbench/tb/bir_tb_pkg.sv",
   "build/testbench/tb/bir_scoreboard_pkg.sv",
   "build/testbench/tb/bir_seq_pkg.sv",
   "build/testbench/tb/bir_test_performance_pkg.sv",
   "build/testbench/tb/bir_test_reset_pkg.sv",
   "build/testbench/tb/bir_test_errors_pkg.sv",
   "build/testbench/tb/bir_test_ownership_pkg.sv",
   "build/testbench/tb/bir_test_hazards_pkg.sv",
   "build/testbench/tb/bir_test_eviction_pkg.sv",
   "build/testbench/tb/bir_test_broadcast_pkg.sv",
   "build/testbench/tb/bir_test_stalls_pkg.sv",
   "build/testbench/tb/bir_test_timeouts_pkg.sv",
   "build/testbench/tb/bir_test_hash_pkg.sv",
   "build/testbench/tb/bir_host.sv",
   "build/testbench/tb/bir_ahb_master.sv",
   "build/testbench/tb/bir_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=latency",
   "+test=workload",
   "+test=reset",
   "+test=errors,logs",
   "+test=ownership",
   "+test=hazards",
   "+test=eviction,victims",
   "+test=broadcast",
   "+test=stalls,backlog",
   "+test=timeouts,flush,flush_window",
   "+test=hash",
   "+test=soak +seed=4"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/bir_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x34",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookup_latency",
  "claimed": 8
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "kf_pairing",
 "files": [
  "rtl/kf_pkg.sv",
  "rtl/kf_clock_gate.sv",
  "rtl/kf_pair_gated_register.sv",
  "rtl/kf_pair_inner_port.sv",
  "rtl/kf_pair_outer_port.sv",
  "rtl/kf_pair_project.sv",
  "rtl/kf_pair_select.sv",
  "rtl/kf_pair_slice.sv",
  "rtl/kf_pairing.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.693,
   "target_ns": 0.693
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "ankaa_kf_tb",
  "files": [
   "rtl/kf_pkg.sv",
   "rtl/ankaa_kf.sv",
   "rtl/kf_accum.sv",
   "rtl/kf_accum_config.sv",
   "rtl/kf_accum_sequencer.sv",
   "rtl/kf_apb_slave.sv",
   "rtl/kf_bank_ram.sv",
   "rtl/kf_broadcast.sv",
   "rtl/kf_cand_out.sv",
   "rtl/kf_daq_pipe.sv",
   "rtl/kf_peak_slice.sv",
   "rtl/kf_peak_store.sv",
   "rtl/kf_regfile.sv",
   "rtl/kf_reset_sync.sv",
   "rtl/kf_stub_buffer.sv",
   "rtl/kf_stub_input.sv",
   "rtl/kf_sync.sv",
   "rtl/kf_vote_bank.sv",
   "rtl/kf_vote_front.sv",
   "model/kf_model.sv",
   "tb/ankaa_kf_stimulus.sv",
   "tb/ankaa_kf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=enable",
   "+test=peak_caps",
   "+test=overlap",
   "+test=extremes",
   "+test=reset_write",
   "+test=overflow",
   "+test=random +seed=1",
   "+test=bend"
  ],
  "instance": "dut.u_pairing",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/kf_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kf_pairing.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
{
 "top": "ankaa_kf",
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
  "rtl/kf_clock_gate.sv",
  "rtl/kf_daq_pipe.sv",
  "rtl/kf_pair_gated_register.sv",
  "rtl/kf_pair_inner_port.sv",
  "rtl/kf_pair_outer_port.sv",
  "rtl/kf_pair_project.sv",
  "rtl/kf_pair_select.sv",
  "rtl/kf_pair_slice.sv",
  "rtl/kf_pairing.sv",
  "rtl/kf_peak_slice.sv",
  "rtl/kf_peak_store.sv",
  "rtl/kf_regfile.sv",
  "rtl/kf_reset_sync.sv",
  "rtl/kf_stub_buffer.sv",
  "rtl/kf_stub_input.sv",
  "rtl/kf_sync.sv",
  "rtl/kf_vote_bank.sv",
  "rtl/kf_vote_front.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.693,
   "target_ns": 0.693
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ankaa_kf_tb",
  "files": [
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
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/kf_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "kf_accum",
  "kf_pairing"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ankaa_kf.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
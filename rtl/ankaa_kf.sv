// Ankaa-KF kink finder, top level. Stubs are registered at the west pins,
// held in two stub buffers and broadcast to the four accumulator partitions.
// Their peaks cross the south corridor through register slices to the pairing
// partition, whose candidates are registered again at the east pins. The APB
// register file and the readout bus pass-through complete the top.
module ankaa_kf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stub_inner_valid,
  input  logic [47:0]  stub_inner_data,
  input  logic         stub_outer_valid,
  input  logic [47:0]  stub_outer_data,
  input  logic         stub_last,
  input  logic [5:0]   stub_event,

  output logic         cand_valid,
  output logic [95:0]  cand_data,
  output logic         cand_last,

  input  logic [271:0] daq_in,
  output logic [271:0] daq_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import kf_pkg::*;

  localparam int BUFFER_DEPTH = 80;
  localparam int INNER_ENTRY_W = 2 + EVENT_W + STUB_W;
  localparam int OUTER_ENTRY_W = 2 + STUB_W;

  // Resets
  logic core_reset;
  logic partition_reset;
  logic apb_reset;

  kf_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  always_ff @(posedge clk) begin
    partition_reset <= core_reset;
  end

  kf_reset_sync u_apb_reset (
    .clk(clk),
    .reset_n(presetn),
    .reset(apb_reset)
  );

  // Readout bus
  kf_daq_pipe u_daq (
    .clk(clk),
    .daq_in(daq_in),
    .daq_out(daq_out)
  );

  // Stub input
  logic                 enable;
  logic                 accepting;
  logic                 inner_push;
  logic                 inner_stub;
  logic                 outer_push;
  logic                 outer_stub;
  logic                 push_last;
  logic [STUB_W-1:0]    inner_data;
  logic [STUB_W-1:0]    outer_data;
  logic [STUB_W-1:0]    inner_data_copy;
  logic [STUB_W-1:0]    outer_data_copy;
  logic [EVENT_W-1:0]   event_tag;
  logic                 inner_stub_room;
  logic                 inner_end_room;
  logic                 outer_stub_room;
  logic                 outer_end_room;
  logic                 inner_offer;
  logic                 outer_offer;
  logic                 drop_inner;
  logic                 drop_outer;
  logic                 drop_event;

  kf_stub_input u_input (
    .clk(clk),
    .reset(core_reset),
    .stub_inner_valid(stub_inner_valid),
    .stub_inner_data(stub_inner_data),
    .stub_outer_valid(stub_outer_valid),
    .stub_outer_data(stub_outer_data),
    .stub_last(stub_last),
    .stub_event(stub_event),
    .enable(enable),
    .inner_stub_room(inner_stub_room),
    .inner_end_room(inner_end_room),
    .outer_stub_room(outer_stub_room),
    .outer_end_room(outer_end_room),
    .inner_offer(inner_offer),
    .outer_offer(outer_offer),
    .inner_push(inner_push),
    .inner_stub(inner_stub),
    .outer_push(outer_push),
    .outer_stub(outer_stub),
    .push_last(push_last),
    .inner_data(inner_data),
    .outer_data(outer_data),
    .inner_data_copy(inner_data_copy),
    .outer_data_copy(outer_data_copy),
    .event_tag(event_tag),
    .accepting(accepting),
    .drop_inner(drop_inner),
    .drop_outer(drop_outer),
    .drop_event(drop_event)
  );

  // Stub buffers
  logic                      inner_head_valid;
  logic [INNER_ENTRY_W-1:0]  inner_head;
  logic                      inner_pop;
  logic                      outer_head_valid;
  logic [OUTER_ENTRY_W-1:0]  outer_head;
  logic                      outer_pop;

  // Only the inner entry carries the tag, because both ends of an event
  // always leave together.
  kf_stub_buffer #(
    .WIDTH(INNER_ENTRY_W),
    .DEPTH(BUFFER_DEPTH)
  ) u_inner_buffer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .offer(inner_offer),
    .push(inner_push),
    .push_data({push_last, event_tag, inner_stub, inner_data}),
    .direct_data({push_last, event_tag, inner_stub, inner_data_copy}),
    .pop(inner_pop),
    .head_valid(inner_head_valid),
    .head_data(inner_head),
    .stub_room(inner_stub_room),
    .end_room(inner_end_room)
  );

  kf_stub_buffer #(
    .WIDTH(OUTER_ENTRY_W),
    .DEPTH(BUFFER_DEPTH)
  ) u_outer_buffer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .offer(outer_offer),
    .push(outer_push),
    .push_data({push_last, outer_stub, outer_data}),
    .direct_data({push_last, outer_stub, outer_data_copy}),
    .pop(outer_pop),
    .head_valid(outer_head_valid),
    .head_data(outer_head),
    .stub_room(outer_stub_room),
    .end_room(outer_end_room)
  );

  // Broadcast
  logic [PARTS-1:0]   accum_busy;
  logic [PARTS-1:0]   bc_inner_valid;
  logic [STUB_W-1:0]  bc_inner_data [PARTS];
  logic [PARTS-1:0]   bc_outer_valid;
  logic [STUB_W-1:0]  bc_outer_data [PARTS];
  logic [PARTS-1:0]   bc_last;
  logic [EVENT_W-1:0] bc_event [PARTS];
  logic               broadcast_busy;

  kf_broadcast u_broadcast (
    .clk(clk),
    .reset(core_reset),
    .inner_head_valid(inner_head_valid),
    .inner_head_last(inner_head[INNER_ENTRY_W-1]),
    .inner_head_tag(inner_head[STUB_W+1 +: EVENT_W]),
    .inner_head_stub(inner_head[STUB_W]),
    .inner_head_data(inner_head[STUB_W-1:0]),
    .outer_head_valid(outer_head_valid),
    .outer_head_last(outer_head[OUTER_ENTRY_W-1]),
    .outer_head_stub(outer_head[STUB_W]),
    .outer_head_data(outer_head[STUB_W-1:0]),
    .inner_pop(inner_pop),
    .outer_pop(outer_pop),
    .accum_busy(accum_busy),
    .bc_inner_valid(bc_inner_valid),
    .bc_inner_data(bc_inner_data),
    .bc_outer_valid(bc_outer_valid),
    .bc_outer_data(bc_outer_data),
    .bc_last(bc_last),
    .bc_event(bc_event),
    .busy(broadcast_busy)
  );

  // Accumulator partitions
  logic [15:0]        scan_link [PARTS];
  logic [PARTS-1:0]   accum_empty;
  logic               cfg_valid;
  logic               cfg_write;
  logic [11:0]        cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [31:0]        cfg_rdata [PARTS];
  logic [PARTS-1:0]   accum_outer_valid;
  logic [PARTS-1:0]   accum_outer_ready;
  logic [PARTS-1:0]   accum_outer_done;
  logic [PEAK_W-1:0]  accum_outer_data [PARTS];
  logic [PARTS-1:0]   accum_inner_valid;
  logic [PARTS-1:0]   accum_inner_ready;
  logic [PARTS-1:0]   accum_inner_done;
  logic [PEAK_W-1:0]  accum_inner_data [PARTS];

  kf_accum u_accum0 (
    .clk(clk),
    .rst(partition_reset),
    .part_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_link[0]),
    .bc_inner_valid(bc_inner_valid[0]),
    .bc_inner_data(bc_inner_data[0]),
    .bc_outer_valid(bc_outer_valid[0]),
    .bc_outer_data(bc_outer_data[0]),
    .bc_last(bc_last[0]),
    .bc_event(bc_event[0]),
    .accum_busy(accum_busy[0]),
    .accum_empty(accum_empty[0]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .peak_outer_valid(accum_outer_valid[0]),
    .peak_outer_ready(accum_outer_ready[0]),
    .peak_outer_done(accum_outer_done[0]),
    .peak_outer_data(accum_outer_data[0]),
    .peak_inner_valid(accum_inner_valid[0]),
    .peak_inner_ready(accum_inner_ready[0]),
    .peak_inner_done(accum_inner_done[0]),
    .peak_inner_data(accum_inner_data[0])
  );

  kf_accum u_accum1 (
    .clk(clk),
    .rst(partition_reset),
    .part_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1]),
    .bc_inner_valid(bc_inner_valid[1]),
    .bc_inner_data(bc_inner_data[1]),
    .bc_outer_valid(bc_outer_valid[1]),
    .bc_outer_data(bc_outer_data[1]),
    .bc_last(bc_last[1]),
    .bc_event(bc_event[1]),
    .accum_busy(accum_busy[1]),
    .accum_empty(accum_empty[1]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .peak_outer_valid(accum_outer_valid[1]),
    .peak_outer_ready(accum_outer_ready[1]),
    .peak_outer_done(accum_outer_done[1]),
    .peak_outer_data(accum_outer_data[1]),
    .peak_inner_valid(accum_inner_valid[1]),
    .peak_inner_ready(accum_inner_ready[1]),
    .peak_inner_done(accum_inner_done[1]),
    .peak_inner_data(accum_inner_data[1])
  );

  kf_accum u_accum2 (
    .clk(clk),
    .rst(partition_reset),
    .part_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2]),
    .bc_inner_valid(bc_inner_valid[2]),
    .bc_inner_data(bc_inner_data[2]),
    .bc_outer_valid(bc_outer_valid[2]),
    .bc_outer_data(bc_outer_data[2]),
    .bc_last(bc_last[2]),
    .bc_event(bc_event[2]),
    .accum_busy(accum_busy[2]),
    .accum_empty(accum_empty[2]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .peak_outer_valid(accum_outer_valid[2]),
    .peak_outer_ready(accum_outer_ready[2]),
    .peak_outer_done(accum_outer_done[2]),
    .peak_outer_data(accum_outer_data[2]),
    .peak_inner_valid(accum_inner_valid[2]),
    .peak_inner_ready(accum_inner_ready[2]),
    .peak_inner_done(accum_inner_done[2]),
    .peak_inner_data(accum_inner_data[2])
  );

  kf_accum u_accum3 (
    .clk(clk),
    .rst(partition_reset),
    .part_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3]),
    .bc_inner_valid(bc_inner_valid[3]),
    .bc_inner_data(bc_inner_data[3]),
    .bc_outer_valid(bc_outer_valid[3]),
    .bc_outer_data(bc_outer_data[3]),
    .bc_last(bc_last[3]),
    .bc_event(bc_event[3]),
    .accum_busy(accum_busy[3]),
    .accum_empty(accum_empty[3]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .peak_outer_valid(accum_outer_valid[3]),
    .peak_outer_ready(accum_outer_ready[3]),
    .peak_outer_done(accum_outer_done[3]),
    .peak_outer_data(accum_outer_data[3]),
    .peak_inner_valid(accum_inner_valid[3]),
    .peak_inner_ready(accum_inner_ready[3]),
    .peak_inner_done(accum_inner_done[3]),
    .peak_inner_data(accum_inner_data[3])
  );

  // Peak slices in the south corridor
  logic [PARTS-1:0]        pairing_outer_valid;
  logic [PARTS-1:0]        pairing_outer_ready;
  logic [PARTS-1:0]        pairing_outer_done;
  logic [PARTS*PEAK_W-1:0] pairing_outer_data;
  logic [PARTS-1:0]        pairing_inner_valid;
  logic [PARTS-1:0]        pairing_inner_ready;
  logic [PARTS-1:0]        pairing_inner_done;
  logic [PARTS*PEAK_W-1:0] pairing_inner_data;
  logic [8:0]              truncated [2*PARTS];
  logic [4*PARTS-1:0]      slice_busy;

  // Each port crosses the south corridor through two slices: one beside
  // its partition and one beside the pairing, so that no ready or valid
  // wire spans the corridor within a cycle.
  for (genvar p = 0; p < PARTS; p++) begin : gen_slice
    logic              middle_outer_valid;
    logic              middle_outer_ready;
    logic              middle_outer_done;
    logic [PEAK_W-1:0] middle_outer_data;
    logic              middle_inner_valid;
    logic              middle_inner_ready;
    logic              middle_inner_done;
    logic [PEAK_W-1:0] middle_inner_data;
    logic [8:0]        unused_outer_count;
    logic [8:0]        unused_inner_count;

    kf_peak_slice #(.COUNT(1'b0)) u_outer_local (
      .clk(clk),
      .reset(core_reset),
      .in_valid(accum_outer_valid[p]),
      .in_ready(accum_outer_ready[p]),
      .in_done(accum_outer_done[p]),
      .in_data(accum_outer_data[p]),
      .out_valid(middle_outer_valid),
      .out_ready(middle_outer_ready),
      .out_done(middle_outer_done),
      .out_data(middle_outer_data),
      .truncated(unused_outer_count),
      .busy(slice_busy[4*p])
    );

    kf_peak_slice u_outer (
      .clk(clk),
      .reset(core_reset),
      .in_valid(middle_outer_valid),
      .in_ready(middle_outer_ready),
      .in_done(middle_outer_done),
      .in_data(middle_outer_data),
      .out_valid(pairing_outer_valid[p]),
      .out_ready(pairing_outer_ready[p]),
      .out_done(pairing_outer_done[p]),
      .out_data(pairing_outer_data[p*PEAK_W +: PEAK_W]),
      .truncated(truncated[2*p]),
      .busy(slice_busy[4*p+1])
    );

    kf_peak_slice #(.COUNT(1'b0)) u_inner_local (
      .clk(clk),
      .reset(core_reset),
      .in_valid(accum_inner_valid[p]),
      .in_ready(accum_inner_ready[p]),
      .in_done(accum_inner_done[p]),
      .in_data(accum_inner_data[p]),
      .out_valid(middle_inner_valid),
      .out_ready(middle_inner_ready),
      .out_done(middle_inner_done),
      .out_data(middle_inner_data),
      .truncated(unused_inner_count),
      .busy(slice_busy[4*p+2])
    );

    kf_peak_slice u_inner (
      .clk(clk),
      .reset(core_reset),
      .in_valid(middle_inner_valid),
      .in_ready(middle_inner_ready),
      .in_done(middle_inner_done),
      .in_data(middle_inner_data),
      .out_valid(pairing_inner_valid[p]),
      .out_ready(pairing_inner_ready[p]),
      .out_done(pairing_inner_done[p]),
      .out_data(pairing_inner_data[p*PEAK_W +: PEAK_W]),
      .truncated(truncated[2*p+1]),
      .busy(slice_busy[4*p+3])
    );
  end

  // Pairing partition
  logic [RADII*RADIUS_W-1:0] cfg_radius;
  logic [TOL_W-1:0]          cfg_tolerance;
  logic [TOL_W-1:0]          cfg_min_dcurv;
  logic                      pairing_cand_valid;
  logic [CAND_W-1:0]         pairing_cand_data;
  logic                      pairing_cand_last;
  logic                      pairing_empty;

  kf_pairing u_pairing (
    .clk(clk),
    .rst(partition_reset),
    .scan_en(scan_en),
    .scan_in(scan_link[PARTS-1]),
    .scan_out(scan_out),
    .peak_outer_valid(pairing_outer_valid),
    .peak_outer_ready(pairing_outer_ready),
    .peak_outer_done(pairing_outer_done),
    .peak_outer_data(pairing_outer_data),
    .peak_inner_valid(pairing_inner_valid),
    .peak_inner_ready(pairing_inner_ready),
    .peak_inner_done(pairing_inner_done),
    .peak_inner_data(pairing_inner_data),
    .cfg_radius(cfg_radius),
    .cfg_tolerance(cfg_tolerance),
    .cfg_min_dcurv(cfg_min_dcurv),
    .cand_valid(pairing_cand_valid),
    .cand_data(pairing_cand_data),
    .cand_last(pairing_cand_last),
    .pairing_empty(pairing_empty)
  );

  // Candidate output
  logic cand_busy;
  logic cand_counted_last;

  kf_cand_out u_cand (
    .clk(clk),
    .reset(core_reset),
    .in_valid(pairing_cand_valid),
    .in_data(pairing_cand_data),
    .in_last(pairing_cand_last),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .counted_last(cand_counted_last),
    .busy(cand_busy)
  );

  // APB and register file
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        pipeline_busy;

  kf_apb_slave u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data)
  );

  assign pipeline_busy = inner_head_valid | outer_head_valid | broadcast_busy | (|slice_busy) | cand_busy;

  kf_regfile u_regfile (
    .clk(clk),
    .core_reset(core_reset),
    .partition_reset(partition_reset),
    .apb_reset(apb_reset),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_radius(cfg_radius),
    .cfg_tolerance(cfg_tolerance),
    .cfg_min_dcurv(cfg_min_dcurv),
    .enable(enable),
    .accepting(accepting),
    .pipeline_busy(pipeline_busy),
    .accum_empty(accum_empty),
    .pairing_empty(pairing_empty),
    .drop_inner(drop_inner),
    .drop_outer(drop_outer),
    .drop_event(drop_event),
    .event_end(cand_counted_last),
    .truncated(truncated)
  );

endmodule

// APB slave in the pclk domain. It launches a four-phase request to the
// register file as soon as it sees psel, holds pready low until the
// acknowledge returns through a synchronizer, and completes the access with
// the outcome that came back. A new request waits until the acknowledge of
// the last one has dropped.
module kf_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic presetn_sync;
  logic reset;
  logic acknowledge_sync;
  logic draining;
  logic launch;
  logic complete;

  kf_sync u_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(presetn_sync)
  );

  assign reset = ~presetn_sync;

  kf_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign launch = psel & ~request & ~draining;
  assign complete = request & acknowledge_sync & psel & penable;

  // Handshake
  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (launch)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;

      if (complete)
        draining <= 1'b1;
      else if (~acknowledge_sync)
        draining <= 1'b0;
    end
  end

  // Request held stable while it crosses
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write <= pwrite;
      request_addr <= paddr;
      request_wdata <= pwdata;
    end
  end

  // Completion
  // The response is stable from before the acknowledge rises until after
  // request falls, so it is sampled here without its own synchronizer.
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= complete;
      if (complete) begin
        pslverr <= response_error;
        prdata <= response_data;
      end
    end
  end

endmodule

// Register slice on one peak port, with a registered ready. The second entry
// catches the beat that arrives in the cycle after the pairing drops ready,
// so the port keeps full throughput. Done beats leave their truncation count
// in a register for the TRUNCATED counter.
module kf_peak_slice #(
  parameter bit COUNT = 1'b1
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic                      in_done,
  input  logic [kf_pkg::PEAK_W-1:0] in_data,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic                      out_done,
  output logic [kf_pkg::PEAK_W-1:0] out_data,

  output logic [8:0]                truncated,
  output logic                      busy
);

  logic                      main_valid;
  logic                      main_done;
  logic [kf_pkg::PEAK_W-1:0] main_data;
  logic                      skid_valid;
  logic                      skid_done;
  logic [kf_pkg::PEAK_W-1:0] skid_data;
  logic                      take;
  logic                      drain;
  logic                      main_free;

  assign in_ready = ~skid_valid;
  assign take = in_valid & in_ready;
  assign drain = main_valid & out_ready;
  assign main_free = ~main_valid | drain;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Beats
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_done <= skid_done;
        main_data <= skid_data;
      end else if (take) begin
        main_done <= in_done;
        main_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~main_free) begin
      skid_done <= in_done;
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_done = main_done;
  assign out_data = main_data;

  // Truncation count of each done beat taken, in the slice that counts
  if (COUNT) begin : gen_count
    always_ff @(posedge clk) begin
      if (reset)
        truncated <= '0;
      else if (take & in_done)
        truncated <= in_data[8:0];
      else
        truncated <= '0;
    end
  end else begin : gen_no_count
    assign truncated = '0;
  end

  assign busy = main_valid | skid_valid;

endmodule

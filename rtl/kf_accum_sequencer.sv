// Scan and clear steps for all banks of the partition
module kf_accum_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       event_last,
  input  logic [5:0] event_tag,
  output logic       op_valid,
  output logic       op_scan,
  output logic [5:0] op_bin,
  output logic       active,
  output logic       clearing,
  output logic       result_valid,
  output logic       result_first,
  output logic       result_last,
  output logic [5:0] result_bin,
  output logic [5:0] result_tag
);

  // The end of the event travels beside the two stream front stages, so the
  // first scan step enters the banks right behind the event's last vote.
  logic       last_product;
  logic       last_base;
  logic       scanning;
  logic [5:0] bin_q;
  logic [5:0] tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_product <= 1'b0;
      last_base <= 1'b0;
      clearing <= 1'b1;
      scanning <= 1'b0;
      bin_q <= '0;
    end else begin
      last_product <= event_last;
      last_base <= last_product;
      if (last_base) begin
        clearing <= 1'b0;
        scanning <= 1'b1;
        bin_q <= '0;
      end else if (clearing || scanning) begin
        bin_q <= bin_q + 6'd1;
        if (bin_q == 6'd63) begin
          clearing <= 1'b0;
          scanning <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_last)
      tag_q <= event_tag;
  end

  assign op_valid = clearing | scanning;
  assign op_scan = scanning;
  assign op_bin = bin_q;
  assign active = last_product | last_base | clearing | scanning;

  // Scan step markers, delayed to meet the banks' test registers
  logic [2:0] mark_valid;
  logic [2:0] mark_first;
  logic [2:0] mark_last;
  logic [5:0] mark_bin [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
      mark_first <= '0;
      mark_last <= '0;
      for (int i = 0; i < 3; i++)
        mark_bin[i] <= '0;
    end else begin
      mark_valid <= {mark_valid[1:0], scanning};
      mark_first <= {mark_first[1:0], scanning && bin_q == 6'd0};
      mark_last <= {mark_last[1:0], scanning && bin_q == 6'd63};
      mark_bin[0] <= bin_q;
      mark_bin[1] <= mark_bin[0];
      mark_bin[2] <= mark_bin[1];
    end
  end

  assign result_valid = mark_valid[2];
  assign result_first = mark_first[2];
  assign result_last = mark_last[2];
  assign result_bin = mark_bin[2];
  assign result_tag = tag_q;

endmodule

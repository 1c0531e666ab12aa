`timescale 1ns/1ps
// Four-state check after reset: every input is driven to a known value, both
// resets are applied, and no control output may then be unknown
module ankaa_kf_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         stub_inner_valid = 1'b0;
  logic [47:0]  stub_inner_data = '0;
  logic         stub_outer_valid = 1'b0;
  logic [47:0]  stub_outer_data = '0;
  logic         stub_last = 1'b0;
  logic [5:0]   stub_event = '0;
  logic         cand_valid;
  logic [95:0]  cand_data;
  logic         cand_last;
  logic [271:0] daq_in = '0;
  logic [271:0] daq_out;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ankaa_kf dut (.*);

  always #0.3465 clk = ~clk;
  always #5 pclk = ~pclk;

  int unknown = 0;
  bit read_done = 1'b0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown %s at %0t", name, $time);
    end
  endtask

  // One read of STATUS, so that the handshake's flops are exercised too
  task automatic read_status();
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= 12'h004;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    psel <= 1'b0;
    penable <= 1'b0;
    read_done = 1'b1;
  endtask

  initial begin
    repeat (40) @(posedge clk);
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    fork
      begin
        repeat (500) @(posedge clk);
        read_status();
      end
    join_none
    repeat (3000) begin
      @(negedge clk);
      check("cand_valid", cand_valid);
      check("cand_last", cand_last);
      check("pready", pready);
      check("pslverr", pslverr);
      check("scan_out", ^scan_out);
    end
    if (!read_done)
      $error("XCHECK FAIL: the read of STATUS did not complete");
    else if (unknown != 0)
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule

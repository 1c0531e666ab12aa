// One accumulator bank: 64 words of 64 bits, read and write on the core clock.
// Writes are blocked while scan_en is high so that shift leaves the arrays alone.
module kf_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic write;

  assign write = wr_en & ~scan_en;

  fakeregfile_64x64 u_sram (
    .rclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}})
  );

endmodule

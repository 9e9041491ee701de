module bpr_ram_fifo (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic gated_read_clk;
  logic gated_write_clk;

  bpr_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_read_clk)
  );

  bpr_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

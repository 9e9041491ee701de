// Two-clock 64-entry FIFO on one regfile macro, with Gray-coded pointers
// crossing through synchronizers. The read side prefetches the oldest entry
// into the macro's output, which then serves as the head until it is taken.
// Each half clears its pointer while it is not active, and the read side can
// also be flushed by moving its pointer up to the write pointer it sees.
module bpr_async_fifo
  import bpr_pkg::*;
(
  input  logic              test_enable,

  input  logic              write_clk,
  input  logic              write_active,
  input  logic              write_valid,
  input  logic [FLIT_W-1:0] write_data,
  output logic              write_full,
  output logic [6:0]        read_gray_seen,

  input  logic              read_clk,
  input  logic              read_active,
  input  logic              read_flush,
  output logic              read_valid,
  output logic [FLIT_W-1:0] read_data,
  input  logic              read_ready
);

  logic [6:0] write_ptr_q;
  logic [6:0] write_gray_q;
  logic [6:0] write_ptr_plus;
  logic       write_enable;

  logic [6:0] read_ptr_q;
  logic [6:0] read_gray_q;
  logic [6:0] read_ptr_plus;
  logic [6:0] write_gray_seen;
  logic [6:0] write_ptr_seen;
  logic       empty;
  logic       pop;
  logic       fetch;
  logic       head_valid_q;

  // write half
  assign write_enable = write_active & write_valid;
  assign write_ptr_plus = write_ptr_q + 7'd1;

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_ptr_q <= write_ptr_plus;
      write_gray_q <= write_ptr_plus ^ (write_ptr_plus >> 1);
    end
  end

  bpr_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_active),
    .async_in (read_gray_q),
    .sync_out (read_gray_seen)
  );

  // The writer is 64 entries ahead when the two top Gray bits differ and
  // the rest match, so no conversion to binary sits in the full flag.
  assign write_full = (write_gray_q == {~read_gray_seen[6:5], read_gray_seen[4:0]});

  // read half
  bpr_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_active),
    .async_in (write_gray_q),
    .sync_out (write_gray_seen)
  );

  for (genvar i = 0; i < 7; i++) begin : gen_write_ptr_seen
    assign write_ptr_seen[i] = ^write_gray_seen[6:i];
  end

  assign empty = (read_gray_q == write_gray_seen);
  assign pop = head_valid_q & read_ready;
  assign fetch = read_active & !read_flush & !empty & (!head_valid_q | pop);
  assign read_ptr_plus = read_ptr_q + 7'd1;

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_ptr_q <= '0;
      read_gray_q <= '0;
      head_valid_q <= 1'b0;
    end else if (read_flush) begin
      read_ptr_q <= write_ptr_seen;
      read_gray_q <= write_gray_seen;
      head_valid_q <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr_q <= read_ptr_plus;
        read_gray_q <= read_ptr_plus ^ (read_ptr_plus >> 1);
      end
      head_valid_q <= fetch | (head_valid_q & !pop);
    end
  end

  assign read_valid = head_valid_q;

  // storage
  bpr_ram_fifo u_ram (
    .test_enable  (test_enable),
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_ptr_q[5:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (fetch),
    .read_addr    (read_ptr_q[5:0]),
    .read_data    (read_data)
  );

  // The checks start one cycle after the first reset has been seen, because
  // no flop holds a known value before it, and a simulator may judge the
  // disable condition after the flags of that edge have moved. The start
  // values serve simulation alone, and neither flop has a load in a netlist.
  logic write_reset_seen_q;
  logic write_checks_on_q;

  initial begin
    write_reset_seen_q = 1'b0;
    write_checks_on_q = 1'b0;
  end

  always @(posedge write_clk) begin
    if (!write_active) begin
      write_reset_seen_q <= 1'b1;
    end
    write_checks_on_q <= write_reset_seen_q;
  end

  // the writer must never run past the reader
  assert property (@(posedge write_clk) disable iff (!write_checks_on_q || !write_active) !(write_valid && write_full));

endmodule

// Gateway between the lease partition and the die-to-die link. Flits pass
// through a transmit and a receive two-clock FIFO, and each half of both FIFOs
// is cleared while its own domain or the other one is in reset. On the link
// the sender spends one credit per flit and the receiver returns one credit
// per receive FIFO entry that the core side frees. While the link is down
// both directions hold no credits, incoming flits are dropped and the receive
// FIFO is flushed, so the receiver owes the peer all 64 entries again.
module bpr_gateway
  import bpr_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_d2d,
  input  logic              rst_d2d_n,
  input  logic              scan_en,

  input  logic              gw_tx_valid,
  input  logic [FLIT_W-1:0] gw_tx_flit,
  output logic              gw_tx_ready,
  output logic              gw_rx_valid,
  output logic [FLIT_W-1:0] gw_rx_flit,
  input  logic              gw_rx_ready,
  output logic              link_up_core,

  output logic              d2d_tx_valid,
  output logic [FLIT_W-1:0] d2d_tx_flit,
  input  logic              d2d_tx_credit,
  input  logic              d2d_tx_ready,
  input  logic              d2d_rx_valid,
  input  logic [FLIT_W-1:0] d2d_rx_flit,
  output logic              d2d_rx_credit,
  output logic              d2d_rx_ready
);

  localparam int HOLD_OFF = 16;

  logic              d2d_up_at_core;
  logic              core_up_at_d2d;
  logic              core_active;
  logic              d2d_active;

  logic              tx_full;
  logic              tx_push;
  logic              tx_head_valid;
  logic [FLIT_W-1:0] tx_head_flit;
  logic              send;
  logic [6:0]        credits_q;

  logic              rx_valid_q;
  logic [FLIT_W-1:0] rx_flit_q;
  logic              tx_credit_q;
  logic              tx_ready_q;

  logic              link_up;
  logic              link_up_q;
  logic [4:0]        hold_off_q;
  logic              rx_full;
  logic              rx_write;
  logic [6:0]        rx_read_gray_seen;
  logic [6:0]        rx_read_seen;
  logic [6:0]        rx_read_seen_q;
  logic [6:0]        credit_ptr_q;
  logic              credit_owed;

  // Each half of both FIFOs runs only while neither domain is in reset. A
  // half sees the other domain's reset no later than that domain's pointer
  // jump to zero, because the pointers clear one edge after the reset. The
  // synchronized resets stay low for at least two cycles of their own clock,
  // which is longer than a period of the other one, so neither is missed.
  bpr_sync u_d2d_reset_at_core (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_d2d_n),
    .sync_out (d2d_up_at_core)
  );

  bpr_sync u_core_reset_at_d2d (
    .clk      (clk_d2d),
    .rst_n    (rst_d2d_n),
    .async_in (rst_core_n),
    .sync_out (core_up_at_d2d)
  );

  assign core_active = rst_core_n & d2d_up_at_core;
  assign d2d_active = rst_d2d_n & core_up_at_d2d;

  // transmit FIFO
  assign gw_tx_ready = core_active & !tx_full;
  assign tx_push = gw_tx_valid & gw_tx_ready;

  bpr_async_fifo u_tx_fifo (
    .test_enable    (scan_en),
    .write_clk      (clk_core),
    .write_active   (core_active),
    .write_valid    (tx_push),
    .write_data     (gw_tx_flit),
    .write_full     (tx_full),
    .read_gray_seen (),
    .read_clk       (clk_d2d),
    .read_active    (d2d_active),
    .read_flush     (1'b0),
    .read_valid     (tx_head_valid),
    .read_data      (tx_head_flit),
    .read_ready     (send)
  );

  // The link inputs are registered at the pins, so that the delay outside
  // leaves the whole period to the flop and none to logic.
  always_ff @(posedge clk_d2d) begin
    if (!d2d_active) begin
      rx_valid_q <= 1'b0;
      tx_credit_q <= 1'b0;
      tx_ready_q <= 1'b0;
    end else begin
      rx_valid_q <= d2d_rx_valid;
      tx_credit_q <= d2d_tx_credit;
      tx_ready_q <= d2d_tx_ready;
    end
  end

  always_ff @(posedge clk_d2d) begin
    rx_flit_q <= d2d_rx_flit;
  end

  // sender
  assign link_up = d2d_rx_ready & tx_ready_q;
  assign send = link_up & (credits_q != 7'd0) & tx_head_valid;

  always_ff @(posedge clk_d2d) begin
    if (!d2d_active) begin
      credits_q <= '0;
      d2d_tx_valid <= 1'b0;
      d2d_tx_flit <= '0;
    end else begin
      if (!link_up) begin
        credits_q <= '0;
      end else begin
        credits_q <= credits_q - {6'd0, send} + {6'd0, tx_credit_q};
      end
      d2d_tx_valid <= send;
      d2d_tx_flit <= send ? tx_head_flit : '0;
    end
  end

  // receiver ready, held off for one link round trip after reset
  always_ff @(posedge clk_d2d) begin
    if (!d2d_active) begin
      hold_off_q <= '0;
      d2d_rx_ready <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      if (hold_off_q != 5'(HOLD_OFF)) begin
        hold_off_q <= hold_off_q + 5'd1;
      end
      d2d_rx_ready <= (hold_off_q >= 5'(HOLD_OFF - 1));
      link_up_q <= link_up;
    end
  end

  bpr_sync u_link_up_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (link_up_q),
    .sync_out (link_up_core)
  );

  // receive FIFO, flushed on the core side while the link is down
  assign rx_write = link_up & rx_valid_q & !rx_full;

  bpr_async_fifo u_rx_fifo (
    .test_enable    (scan_en),
    .write_clk      (clk_d2d),
    .write_active   (d2d_active),
    .write_valid    (rx_write),
    .write_data     (rx_flit_q),
    .write_full     (rx_full),
    .read_gray_seen (rx_read_gray_seen),
    .read_clk       (clk_core),
    .read_active    (core_active),
    .read_flush     (!link_up_core),
    .read_valid     (gw_rx_valid),
    .read_data      (gw_rx_flit),
    .read_ready     (gw_rx_ready)
  );

  // Credits owed are the distance from a credit pointer to 64 entries past
  // last cycle's synchronized read pointer. While the link is down the credit
  // pointer follows the read pointer, which puts all 64 credits back in
  // hand; the flush has emptied the FIFO by the time the hold-off ends.
  for (genvar i = 0; i < 7; i++) begin : gen_rx_read_seen
    assign rx_read_seen[i] = ^rx_read_gray_seen[6:i];
  end

  assign credit_owed = (credit_ptr_q != {~rx_read_seen_q[6], rx_read_seen_q[5:0]});

  always_ff @(posedge clk_d2d) begin
    if (!d2d_active) begin
      rx_read_seen_q <= '0;
      credit_ptr_q <= '0;
      d2d_rx_credit <= 1'b0;
    end else begin
      rx_read_seen_q <= rx_read_seen;
      if (!link_up) begin
        credit_ptr_q <= rx_read_seen;
        d2d_rx_credit <= 1'b0;
      end else begin
        d2d_rx_credit <= credit_owed;
        if (credit_owed) begin
          credit_ptr_q <= credit_ptr_q + 7'd1;
        end
      end
    end
  end

  // The checks start one cycle after the first reset has been seen, because
  // no flop holds a known value before it, and a simulator may judge the
  // disable condition after the flags of that edge have moved. The start
  // values serve simulation alone, and neither flop has a load in a netlist.
  logic d2d_reset_seen_q;
  logic d2d_checks_on_q;

  initial begin
    d2d_reset_seen_q = 1'b0;
    d2d_checks_on_q = 1'b0;
  end

  always @(posedge clk_d2d) begin
    if (!d2d_active) begin
      d2d_reset_seen_q <= 1'b1;
    end
    d2d_checks_on_q <= d2d_reset_seen_q;
  end

  // credit accounting of both ends
  assert property (@(posedge clk_d2d) disable iff (!d2d_checks_on_q || !d2d_active) credits_q <= 7'd64);
  assert property (@(posedge clk_d2d) disable iff (!d2d_checks_on_q || !d2d_active) !(rx_valid_q && link_up && rx_full));

endmodule

// One stop of the slotted ring, placed in the channel beside its partition.
// The slot arriving from the previous station is taken off when it is
// addressed here, and a free slot carries the head of the two-entry transmit
// FIFO. The receive FIFO is sized for the senders' outstanding messages, so
// the ring itself never stalls.
module bpr_ring_station
  import bpr_pkg::*;
#(
  parameter logic [2:0] STATION_ID = STATION_LEASE,
  parameter int RX_DEPTH = 4
) (
  input  logic              clk_core,
  input  logic              rst_core_n,

  input  logic              slot_in_valid,
  input  logic [RING_W-1:0] slot_in_msg,
  output logic              slot_out_valid,
  output logic [RING_W-1:0] slot_out_msg,

  input  logic              ring_tx_valid,
  input  logic [RING_W-1:0] ring_tx_msg,
  output logic              ring_tx_ready,
  output logic              ring_rx_valid,
  output logic [RING_W-1:0] ring_rx_msg,
  input  logic              ring_rx_ready
);

  localparam int TX_DEPTH = 2;

  logic [2:0]        incoming_dst;
  logic              take_off;
  logic              pass_on;
  logic              tx_push;
  logic              tx_pop;
  logic              tx_head_valid;
  logic [RING_W-1:0] tx_head_msg;
  logic [TX_DEPTH-1:0] tx_used_next;
  logic              rx_pop;

  // slot decode
  assign incoming_dst = slot_in_msg[38:36];
  assign take_off = slot_in_valid & (incoming_dst == STATION_ID);
  assign pass_on = slot_in_valid & !take_off;
  assign tx_pop = !pass_on & tx_head_valid;

  // outgoing slot
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_out_valid <= 1'b0;
      slot_out_msg <= '0;
    end else begin
      slot_out_valid <= pass_on | tx_pop;
      slot_out_msg <= pass_on ? slot_in_msg : tx_head_msg;
    end
  end

  // transmit side
  assign tx_push = ring_tx_valid & ring_tx_ready;

  bpr_shift_fifo #(
    .DEPTH (TX_DEPTH),
    .WIDTH (RING_W)
  ) u_tx_fifo (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (tx_push),
    .push_data  (ring_tx_msg),
    .pop        (tx_pop),
    .head_valid (tx_head_valid),
    .head_data  (tx_head_msg),
    .used_next  (tx_used_next)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ring_tx_ready <= 1'b0;
    end else begin
      ring_tx_ready <= !tx_used_next[TX_DEPTH-1];
    end
  end

  // receive side
  assign rx_pop = ring_rx_valid & ring_rx_ready;

  bpr_shift_fifo #(
    .DEPTH (RX_DEPTH),
    .WIDTH (RING_W)
  ) u_rx_fifo (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (take_off),
    .push_data  (slot_in_msg),
    .pop        (rx_pop),
    .head_valid (ring_rx_valid),
    .head_data  (ring_rx_msg),
    .used_next  ()
  );

endmodule

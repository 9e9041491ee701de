// One stop of the slotted ring, placed in the channel beside its partition.
// The slot arriving from the previous station is taken off when it is
// addressed here, and a free slot carries the head of the two-entry transmit
// FIFO. A message that finds the receive FIFO full stays in its slot and comes
// round again RING_STATIONS cycles later, so no message is ever lost and the
// ring itself never stalls. Held messages are taken in the order in which they
// first arrived, and no newer message overtakes them.
module bpr_ring_station
  import bpr_pkg::*;
#(
  parameter logic [2:0] STATION_ID = STATION_LEASE,
  parameter int RX_DEPTH = 4,
  parameter int RING_STATIONS = N_SLICES + 1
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
  localparam int PHASE_W = $clog2(RING_STATIONS);
  localparam int COUNT_W = $clog2(RING_STATIONS + 1);

  logic [2:0]        incoming_dst;
  logic              addressed;
  logic              take_off;
  logic              pass_on;
  logic              tx_push;
  logic              tx_pop;
  logic              tx_head_valid;
  logic [RING_W-1:0] tx_head_msg;
  logic [TX_DEPTH-1:0] tx_used_next;
  logic              rx_pop;
  logic [RX_DEPTH-1:0] rx_used_next;
  logic              rx_full;

  logic [PHASE_W-1:0] phase;
  logic [RING_STATIONS-1:0] held;
  logic [PHASE_W-1:0] held_order [RING_STATIONS];
  logic [COUNT_W-1:0] held_count;
  logic              oldest_here;
  logic              hold_new;
  logic              take_held;

  // slot decode
  assign incoming_dst = slot_in_msg[38:36];
  assign addressed = slot_in_valid & (incoming_dst == STATION_ID);
  assign oldest_here = (held_count == '0) | (held_order[0] == phase);
  assign take_off = addressed & !rx_full & oldest_here;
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

  // held messages
  // The ring is RING_STATIONS slot registers long, so a slot passed on in phase k
  // is back in phase k, and only this station can take its message off.
  assign hold_new = addressed & !take_off & !held[phase];
  assign take_held = take_off & (held_count != '0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase <= '0;
    end else if (phase == PHASE_W'(RING_STATIONS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held <= '0;
      held_count <= '0;
      for (int i = 0; i < RING_STATIONS; i++) begin
        held_order[i] <= '0;
      end
    end else if (take_held) begin
      held[phase] <= 1'b0;
      held_count <= held_count - 1'b1;
      for (int i = 0; i < RING_STATIONS - 1; i++) begin
        held_order[i] <= held_order[i+1];
      end
    end else if (hold_new) begin
      held[phase] <= 1'b1;
      held_count <= held_count + 1'b1;
      held_order[held_count] <= phase;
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
  // Fullness is taken from the start of the cycle, so a pop in the same cycle
  // frees the entry only for the next slot.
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
    .used_next  (rx_used_next)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_full <= 1'b0;
    end else begin
      rx_full <= rx_used_next[RX_DEPTH-1];
    end
  end

  // The checks start one cycle after the first reset has been seen, as in the FIFOs.
  logic reset_seen_q;
  logic checks_on_q;

  initial begin
    reset_seen_q = 1'b0;
    checks_on_q = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen_q <= 1'b1;
    end
    checks_on_q <= reset_seen_q;
  end

  // held slots
  held_slot_returns: assert property (@(posedge clk_core) disable iff (!checks_on_q || !rst_core_n)
    held[phase] |-> addressed)
    else $error("station %0d: held slot of phase %0d came back without its message", STATION_ID, phase);

  held_count_matches: assert property (@(posedge clk_core) disable iff (!checks_on_q || !rst_core_n)
    $countones(held) == int'(held_count))
    else $error("station %0d: %0d held slots, count %0d", STATION_ID, $countones(held), held_count);

endmodule

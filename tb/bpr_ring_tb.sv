// Ring of five stations under random traffic and receive back-pressure
module bpr_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bpr_pkg::*;

  localparam int STATIONS = N_SLICES + 1;
  localparam int RX_DEPTH = 4;
  localparam int TX_DEPTH = 2;
  localparam int RING_ORDER [STATIONS] = '{0, 2, 4, 3, 1};
  localparam int RESET_CYCLES = 6;
  localparam int PHASES = 30;
  localparam int PHASE_CYCLES = 4000;
  localparam int DRAIN_LIMIT = 5000;
  localparam int STALL_MIN = 20;
  localparam int STALL_MAX = 400;
  // A receiver stalls for at most STALL_MAX cycles, and a full ring behind it
  // clears within a few rounds once it pops again.
  localparam int PROGRESS_LIMIT = 3 * STALL_MAX;
  localparam int WATCHDOG_CYCLES = RESET_CYCLES + PHASES * PHASE_CYCLES + DRAIN_LIMIT + 100;

  // destination patterns
  localparam int DEST_ANY = 0;
  localparam int DEST_LEASE = 1;
  localparam int DEST_HOTSPOT = 2;

  // receive patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW = 2;
  localparam int READY_STALLS = 3;

  typedef longint unsigned key_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Ring, with every signal indexed by station number
  logic              slot_valid [STATIONS];
  logic [RING_W-1:0] slot_msg [STATIONS];
  logic              slot_in_valid [STATIONS];
  logic [RING_W-1:0] slot_in_msg [STATIONS];
  logic              tx_valid [STATIONS] = '{default: 1'b0};
  logic [RING_W-1:0] tx_msg [STATIONS] = '{default: '0};
  logic              tx_ready [STATIONS];
  logic              rx_valid [STATIONS];
  logic [RING_W-1:0] rx_msg [STATIONS];
  logic              rx_ready [STATIONS] = '{default: 1'b0};

  for (genvar position = 0; position < STATIONS; position++) begin : gen_ring
    localparam int ID = RING_ORDER[position];
    localparam int PREVIOUS = RING_ORDER[(position + STATIONS - 1) % STATIONS];

    assign slot_in_valid[ID] = slot_valid[PREVIOUS];
    assign slot_in_msg[ID] = slot_msg[PREVIOUS];

    bpr_ring_station #(
      .STATION_ID (3'(ID)),
      .RX_DEPTH   (RX_DEPTH)
    ) u_station (
      .clk_core       (clk),
      .rst_core_n     (rst_n),
      .slot_in_valid  (slot_in_valid[ID]),
      .slot_in_msg    (slot_in_msg[ID]),
      .slot_out_valid (slot_valid[ID]),
      .slot_out_msg   (slot_msg[ID]),
      .ring_tx_valid  (tx_valid[ID]),
      .ring_tx_msg    (tx_msg[ID]),
      .ring_tx_ready  (tx_ready[ID]),
      .ring_rx_valid  (rx_valid[ID]),
      .ring_rx_msg    (rx_msg[ID]),
      .ring_rx_ready  (rx_ready[ID])
    );
  end

  // Run state
  int unsigned cycle = 0;
  int unsigned edges_out_of_reset = 0;
  int phase = -1;
  bit sending = 1'b0;
  bit draining = 1'b0;
  int unsigned drain_start = 0;
  int unsigned last_pop = 0;
  int unsigned error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;

  // Traffic settings of the current phase
  int destination_pattern;
  int hotspot;
  int send_percent [STATIONS];
  bit bursty [STATIONS];
  bit burst_active [STATIONS];
  int burst_left [STATIONS];
  int ready_pattern [STATIONS];
  int ready_percent [STATIONS];
  bit ready_open [STATIONS];
  int ready_left [STATIONS];
  int unsigned offer_age [STATIONS];

  // Scoreboard
  int unsigned next_send_seq [STATIONS][STATIONS];
  int unsigned next_receive_seq [STATIONS][STATIONS];
  int unsigned sent_count [STATIONS][STATIONS];
  int unsigned received_count [STATIONS][STATIONS];
  int unsigned total_sent = 0;
  int unsigned total_received = 0;
  int unsigned rx_used [STATIONS];
  int unsigned arrivals [key_t];
  int unsigned return_cycle [key_t];
  bit held [key_t];
  int unsigned ring_held = 0;

  // What each station saw at the previous edge
  bit                previous_valid [STATIONS];
  logic [RING_W-1:0] previous_msg [STATIONS];
  bit                previous_addressed [STATIONS];
  bit                previous_take [STATIONS];
  bit                previous_insert [STATIONS];

  // Figures
  int unsigned held_first [STATIONS];
  int unsigned max_held [STATIONS];
  int unsigned max_rounds [STATIONS];
  int unsigned max_rx_used [STATIONS];
  int unsigned max_ring_held = 0;
  int unsigned max_offer_wait [STATIONS];

  function automatic string station_name(input int station);
    return station == int'(STATION_LEASE) ? "lease" : $sformatf("slice %0d", station - 1);
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Key lists of each station, oldest first
  // Fixed arrays stand in for queues, because Verilator 5.046 miscounts the
  // pushes to a queue in an unpacked array that is indexed by a variable.
  localparam int TRANSMIT = 0;
  localparam int ARRIVED = 1;
  localparam int HELD = 2;
  localparam int LIST_SIZE = 16;

  key_t list_entry [3][STATIONS][LIST_SIZE];
  int unsigned list_length [3][STATIONS];

  function automatic void list_push(input int list, input int station, input key_t key);
    if (list_length[list][station] == LIST_SIZE) begin
      fail($sformatf("%s has %0d messages in list %0d", station_name(station), LIST_SIZE + 1, list));
      return;
    end
    list_entry[list][station][list_length[list][station]] = key;
    list_length[list][station]++;
  endfunction

  function automatic key_t list_head(input int list, input int station);
    return list_entry[list][station][0];
  endfunction

  function automatic void list_remove(input int list, input int station, input int index);
    for (int i = index; i + 1 < int'(list_length[list][station]); i++)
      list_entry[list][station][i] = list_entry[list][station][i + 1];
    list_length[list][station]--;
  endfunction

  // Messages
  // The pool, block and kind follow from the sender, receiver and sequence
  // number, so a message altered on the ring no longer matches its own fields.
  function automatic logic [RING_W-1:0] make_message(input int source, input int destination,
                                                     input int unsigned seq);
    ring_msg_t msg;
    msg.kind = msg_type_e'(1 + seq % 5);
    msg.dst = 3'(destination);
    msg.src = 3'(source);
    msg.pool = POOL_W'(seq * 7 + source * 3 + destination);
    msg.block = BLOCK_W'((seq >> 5) ^ (seq * 13) ^ (destination << 6));
    msg.value = VALUE_W'(seq);
    return msg;
  endfunction

  function automatic string describe(input logic [RING_W-1:0] bits);
    ring_msg_t msg;
    msg = ring_msg_t'(bits);
    return $sformatf("%0d>%0d #%0d", msg.src, msg.dst, msg.value);
  endfunction

  function automatic string pattern_name();
    case (destination_pattern)
      DEST_ANY: return "any station to any other";
      DEST_LEASE: return "slices to the lease and the lease to the slices";
      default: return $sformatf("every station to %s", station_name(hotspot));
    endcase
  endfunction

  function automatic string send_name(input int station);
    if (bursty[station])
      return "in bursts";
    return "steadily";
  endfunction

  function automatic string ready_name(input int station);
    case (ready_pattern[station])
      READY_ALWAYS: return "always";
      READY_RANDOM: return $sformatf("in %0d%% of cycles", ready_percent[station]);
      READY_SLOW: return $sformatf("every %0d cycles", ready_percent[station] / 4 + 2);
      default: return $sformatf("with stalls of %0d to %0d cycles", STALL_MIN, STALL_MAX);
    endcase
  endfunction

  // Phase settings
  function automatic void choose_settings();
    destination_pattern = phase % 3;
    hotspot = $urandom_range(STATIONS - 1);
    for (int station = 0; station < STATIONS; station++) begin
      case ($urandom_range(9))
        0: send_percent[station] = 0;
        1, 2: send_percent[station] = 5;
        3, 4, 5: send_percent[station] = 20;
        6, 7: send_percent[station] = 50;
        default: send_percent[station] = 100;
      endcase
      bursty[station] = chance(40);
      burst_active[station] = 1'b0;
      burst_left[station] = 0;
      ready_pattern[station] = $urandom_range(READY_STALLS);
      ready_percent[station] = $urandom_range(90, 10);
      ready_open[station] = 1'b1;
      ready_left[station] = 0;
    end

    // The hot spot is the one station that every sender aims at, so its
    // receiver stalls in that phase.
    if (destination_pattern == DEST_HOTSPOT)
      ready_pattern[hotspot] = READY_STALLS;
    $display("phase %0d from cycle %0d: %s", phase, cycle, pattern_name());
    for (int station = 0; station < STATIONS; station++)
      $display("  %s: sends %0d%% %s, receives %s", station_name(station), send_percent[station],
               send_name(station), ready_name(station));
  endfunction

  function automatic int pick_destination(input int source);
    int destination;
    if (destination_pattern == DEST_LEASE)
      return source == int'(STATION_LEASE) ? $urandom_range(STATIONS - 1, 1) : int'(STATION_LEASE);
    if (destination_pattern == DEST_HOTSPOT && source != hotspot)
      return hotspot;
    destination = $urandom_range(STATIONS - 2);
    return destination >= source ? destination + 1 : destination;
  endfunction

  function automatic bit wants_to_send(input int station);
    if (!bursty[station])
      return chance(send_percent[station]);
    if (burst_left[station] == 0) begin
      burst_active[station] = !burst_active[station];
      burst_left[station] = burst_active[station] ? $urandom_range(40, 1) : $urandom_range(300, 10);
    end
    burst_left[station]--;
    return burst_active[station];
  endfunction

  function automatic bit next_ready(input int station);
    if (draining)
      return chance(50);
    case (ready_pattern[station])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(ready_percent[station]);
      READY_SLOW: return cycle % (ready_percent[station] / 4 + 2) == 0;
      default: begin
        if (ready_left[station] == 0) begin
          ready_open[station] = !ready_open[station];
          ready_left[station] = ready_open[station] ? $urandom_range(60, 1) : $urandom_range(STALL_MAX, STALL_MIN);
        end
        ready_left[station]--;
        return ready_open[station];
      end
    endcase
  endfunction

  // Take or hold at the previous edge
  // A message held at the previous edge is the station's own output slot now.
  function automatic void resolve_previous_edge(input int station);
    key_t key;
    bit taken;

    taken = 1'b0;
    if (previous_addressed[station]) begin
      key = key_t'(previous_msg[station]);
      taken = !(slot_valid[station] && slot_msg[station] == previous_msg[station]);
      if (taken != previous_take[station])
        fail($sformatf("%s %s message %s, the rule says %s (receive FIFO %0d of %0d, %0d held, oldest %s)",
                       station_name(station), taken ? "took" : "held", describe(previous_msg[station]),
                       previous_take[station] ? "take" : "hold", rx_used[station], RX_DEPTH,
                       list_length[HELD][station],
                       list_length[HELD][station] > 0 ? describe(RING_W'(list_head(HELD, station))) : "none"));
      if (taken)
        note_take(station, key);
      else
        note_hold(station, key);
    end

    // outgoing slot
    if (previous_valid[station] && !taken) begin
      if (!(slot_valid[station] && slot_msg[station] == previous_msg[station]))
        fail($sformatf("%s did not pass on message %s", station_name(station), describe(previous_msg[station])));
    end else if (previous_insert[station]) begin
      key = list_head(TRANSMIT, station);
      list_remove(TRANSMIT, station, 0);
      if (!slot_valid[station] || key_t'(slot_msg[station]) != key)
        fail($sformatf("%s did not send its transmit head %s into a free slot", station_name(station),
                       describe(RING_W'(key))));
    end else if (slot_valid[station]) begin
      fail($sformatf("%s put %s into a slot with nothing to send", station_name(station),
                     describe(slot_msg[station])));
    end
  endfunction

  function automatic void note_take(input int station, input key_t key);
    rx_used[station]++;
    if (rx_used[station] > max_rx_used[station])
      max_rx_used[station] = rx_used[station];
    if (rx_used[station] > RX_DEPTH)
      fail($sformatf("%s receive FIFO holds %0d messages", station_name(station), rx_used[station]));
    if (held.exists(key)) begin
      if (list_head(HELD, station) != key)
        fail($sformatf("%s took held message %s before the older %s", station_name(station),
                       describe(RING_W'(key)), describe(RING_W'(list_head(HELD, station)))));
      for (int i = 0; i < list_length[HELD][station]; i++)
        if (list_entry[HELD][station][i] == key) begin
          list_remove(HELD, station, i);
          break;
        end
      held.delete(key);
      return_cycle.delete(key);
      ring_held--;
    end
  endfunction

  function automatic void note_hold(input int station, input key_t key);
    if (!held.exists(key)) begin
      held[key] = 1'b1;
      list_push(HELD, station, key);
      ring_held++;
      if (arrivals[key] == 1)
        held_first[station]++;
      if (list_length[HELD][station] > max_held[station])
        max_held[station] = list_length[HELD][station];
      if (ring_held > max_ring_held)
        max_ring_held = ring_held;
      if (ring_held > STATIONS)
        fail($sformatf("%0d messages held on a ring of %0d slots", ring_held, STATIONS));
    end
    return_cycle[key] = cycle - 1 + STATIONS;
  endfunction

  // State at the start of the cycle
  function automatic void check_outputs(input int station);
    if ($isunknown({slot_valid[station], tx_ready[station], rx_valid[station]})) begin
      fail($sformatf("%s drives an unknown valid or ready", station_name(station)));
      return;
    end
    if (rx_valid[station] != (rx_used[station] > 0))
      fail($sformatf("%s ring_rx_valid is %0d with %0d messages taken and not popped", station_name(station),
                     rx_valid[station], rx_used[station]));

    // ring_tx_ready leaves reset one edge late
    if (edges_out_of_reset > 1 && tx_ready[station] != (list_length[TRANSMIT][station] < TX_DEPTH))
      fail($sformatf("%s ring_tx_ready is %0d with %0d messages in its transmit FIFO", station_name(station),
                     tx_ready[station], list_length[TRANSMIT][station]));
  endfunction

  // Arrival in the slot into the station
  function automatic void note_arrival(input int station);
    ring_msg_t msg;
    key_t key;

    msg = ring_msg_t'(slot_in_msg[station]);
    key = key_t'(slot_in_msg[station]);
    previous_valid[station] = slot_in_valid[station];
    previous_msg[station] = slot_in_msg[station];
    previous_addressed[station] = slot_in_valid[station] && msg.dst == 3'(station);
    previous_take[station] = 1'b0;
    previous_insert[station] = list_length[TRANSMIT][station] > 0;
    if (!previous_addressed[station])
      return;

    if (!arrivals.exists(key)) begin
      arrivals[key] = 0;
      list_push(ARRIVED, station, key);
    end else if (!held.exists(key)) begin
      fail($sformatf("%s saw message %s again after taking it", station_name(station), describe(RING_W'(key))));
    end else if (return_cycle[key] != cycle) begin
      fail($sformatf("held message %s came back to %s after %0d cycles", describe(RING_W'(key)),
                     station_name(station), cycle - return_cycle[key] + STATIONS));
    end
    arrivals[key]++;
    previous_take[station] = rx_used[station] < RX_DEPTH &&
                             (list_length[HELD][station] == 0 || list_head(HELD, station) == key);
  endfunction

  function automatic void check_held_return(input int station);
    key_t key;
    for (int i = 0; i < list_length[HELD][station]; i++) begin
      key = list_entry[HELD][station][i];
      if (return_cycle[key] < cycle)
        fail($sformatf("held message %s did not come back to %s at cycle %0d", describe(RING_W'(key)),
                       station_name(station), return_cycle[key]));
    end
  endfunction

  // Receive FIFO pop
  function automatic void note_pop(input int station);
    ring_msg_t msg;
    key_t key;
    int source;
    int unsigned seq;

    msg = ring_msg_t'(rx_msg[station]);
    key = key_t'(rx_msg[station]);
    source = int'(msg.src);
    seq = 32'(msg.value);
    last_pop = cycle;
    if (rx_used[station] > 0)
      rx_used[station]--;

    if (msg.dst != 3'(station) || source >= STATIONS || source == station ||
        rx_msg[station] != make_message(source, station, seq)) begin
      fail($sformatf("%s received a message that was never sent to it: %h", station_name(station),
                     rx_msg[station]));
      return;
    end
    if (seq != next_receive_seq[source][station])
      fail($sformatf("%s received %s, expected #%0d from station %0d", station_name(station),
                     describe(RING_W'(key)), next_receive_seq[source][station], source));
    if (list_length[ARRIVED][station] == 0)
      fail($sformatf("%s received %s, which never reached it on the ring", station_name(station),
                     describe(RING_W'(key))));
    else if (list_head(ARRIVED, station) != key)
      fail($sformatf("%s received %s ahead of %s, which reached it first", station_name(station),
                     describe(RING_W'(key)), describe(RING_W'(list_head(ARRIVED, station)))));
    else
      list_remove(ARRIVED, station, 0);

    next_receive_seq[source][station] = seq + 1;
    received_count[source][station]++;
    total_received++;
    if (arrivals.exists(key)) begin
      if (arrivals[key] - 1 > max_rounds[station])
        max_rounds[station] = arrivals[key] - 1;
      arrivals.delete(key);
    end
  endfunction

  // Transmit handshake
  function automatic void note_send(input int station);
    ring_msg_t msg;
    msg = ring_msg_t'(tx_msg[station]);
    list_push(TRANSMIT, station, key_t'(tx_msg[station]));
    sent_count[station][msg.dst]++;
    total_sent++;
  endfunction

  // Stimulus for the next cycle
  task automatic drive(input int station);
    int destination;
    if (tx_valid[station] && !tx_ready[station]) begin
      offer_age[station]++;
      if (offer_age[station] > max_offer_wait[station])
        max_offer_wait[station] = offer_age[station];
    end else if (sending && wants_to_send(station)) begin
      destination = pick_destination(station);
      tx_valid[station] <= 1'b1;
      tx_msg[station] <= make_message(station, destination, next_send_seq[station][destination]);
      next_send_seq[station][destination]++;
      offer_age[station] = 0;
    end else begin
      tx_valid[station] <= 1'b0;
    end
    rx_ready[station] <= next_ready(station);
  endtask

  function automatic bit all_delivered();
    if (total_received != total_sent)
      return 1'b0;
    for (int station = 0; station < STATIONS; station++)
      if (tx_valid[station])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int station = 0; station < STATIONS; station++) begin
        previous_valid[station] = 1'b0;
        previous_addressed[station] = 1'b0;
        previous_insert[station] = 1'b0;
        rx_used[station] = 0;
        tx_valid[station] <= 1'b0;
        rx_ready[station] <= 1'b0;
      end
    end else if (!run_over) begin
      edges_out_of_reset++;
      for (int station = 0; station < STATIONS; station++) begin
        resolve_previous_edge(station);
        check_outputs(station);
        note_arrival(station);
        check_held_return(station);
        if (rx_valid[station] && rx_ready[station])
          note_pop(station);
        if (tx_valid[station] && tx_ready[station])
          note_send(station);
      end

      // phases and drain
      if (edges_out_of_reset == 10 || (sending && edges_out_of_reset % PHASE_CYCLES == 10)) begin
        phase++;
        if (phase < PHASES) begin
          sending = 1'b1;
          choose_settings();
        end else begin
          sending = 1'b0;
          draining = 1'b1;
          drain_start = cycle;
          $display("drain from cycle %0d: %0d messages outstanding", cycle, total_sent - total_received);
        end
      end
      if (total_sent != total_received && cycle - last_pop > PROGRESS_LIMIT)
        fail($sformatf("no message received for %0d cycles, %0d outstanding", cycle - last_pop,
                       total_sent - total_received));
      if (draining && all_delivered())
        finish_run();
      else if (draining && cycle - drain_start > DRAIN_LIMIT)
        fail($sformatf("drain: %0d messages outstanding after %0d cycles", total_sent - total_received,
                       DRAIN_LIMIT));

      for (int station = 0; station < STATIONS; station++)
        drive(station);
      if (error_count > 0)
        end_run();
    end
    rst_n <= cycle >= RESET_CYCLES;
  end

  // Drained ring
  task automatic finish_run();
    for (int source = 0; source < STATIONS; source++)
      for (int destination = 0; destination < STATIONS; destination++)
        if (received_count[source][destination] != sent_count[source][destination])
          fail($sformatf("station %0d to %0d: %0d sent, %0d received", source, destination,
                         sent_count[source][destination], received_count[source][destination]));
    for (int station = 0; station < STATIONS; station++)
      if (list_length[HELD][station] > 0 || list_length[ARRIVED][station] > 0 || rx_used[station] > 0 ||
          list_length[TRANSMIT][station] > 0)
        fail($sformatf("%s is not empty after the drain", station_name(station)));

    // The run must have filled every receive FIFO and sent messages round
    // again, or it did not test the held path.
    for (int station = 0; station < STATIONS; station++) begin
      if (max_rx_used[station] < RX_DEPTH)
        fail($sformatf("%s receive FIFO never filled", station_name(station)));
      if (held_first[station] == 0)
        fail($sformatf("%s never held a message", station_name(station)));
    end
    if (max_ring_held < STATIONS)
      fail($sformatf("at most %0d messages were held on the ring at once", max_ring_held));
    end_run();
  endtask

  task automatic end_run();
    int unsigned sent_by;
    int unsigned received_by;
    int unsigned held_total;
    int unsigned rounds;

    if (run_over)
      return;
    run_over = 1'b1;
    held_total = 0;
    rounds = 0;
    for (int station = 0; station < STATIONS; station++) begin
      sent_by = 0;
      received_by = 0;
      for (int other = 0; other < STATIONS; other++) begin
        sent_by += sent_count[station][other];
        received_by += received_count[other][station];
      end
      held_total += held_first[station];
      if (max_rounds[station] > rounds)
        rounds = max_rounds[station];
      $display("%s: sent %0d, received %0d, held first %0d, max held %0d, max rounds %0d, max rx FIFO %0d, %s %0d",
               station_name(station), sent_by, received_by, held_first[station], max_held[station],
               max_rounds[station], max_rx_used[station], "max send wait", max_offer_wait[station]);
    end
    $display("FIGURE cycles %0d sent %0d received %0d held_first %0d max_ring_held %0d max_rounds %0d", cycle,
             total_sent, total_received, held_total, max_ring_held, rounds);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s", first_error);
      $fatal(1);
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    #0.1;
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    end_run();
  end

endmodule

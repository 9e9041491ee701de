// Shift through every scan chain of a netlist, one clock domain at a time
module bpr_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam time SHIFT_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;

  logic [DOMAINS-1:0]    clock = '0;
  logic [DOMAINS-1:0]    reset_n = '0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  logic first_seen [CHAINS];
  int   failures = 0;

  // Stream of a domain: a walking one, then alternating ones and zeros, each part one
  // bit longer than the domain's longest chain
  function automatic logic stream_bit(int index, int span);
    if (index < span) begin
      return index == 0;
    end
    return (index - span) % 2 == 0;
  endfunction

  task automatic pulse(logic [DOMAINS-1:0] clocks);
    #(SHIFT_PERIOD / 2);
    clock = clocks;
    #(SHIFT_PERIOD / 2);
    clock = '0;
  endtask

  // The other domains' clocks stand still, so a chain that holds a flop of another
  // domain loses the stream there.
  task automatic shift_domain(int domain);
    int longest = 0;
    int span;
    int index;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_DOMAIN[chain] == domain && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    if (longest == 0) begin
      return;
    end
    span = longest + 1;

    // Each output is sampled after the rising edge, while the clock is low.
    for (int cycle = 0; cycle < 2 * span + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_DOMAIN[chain] == domain) begin
          scan_in[CHAIN_BIT[chain]] = cycle < 2 * span ? stream_bit(cycle, span) : 1'b0;
        end
      end
      pulse(1 << domain);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - CHAIN_LENGTH[chain];
        if (CHAIN_DOMAIN[chain] != domain || index < 0 || index >= 2 * span) begin
          continue;
        end
        expected = stream_bit(index, span) ^ CHAIN_INVERTED[chain];
        if (scan_out[CHAIN_BIT[chain]] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = index;
            first_seen[chain] = scan_out[CHAIN_BIT[chain]];
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  // The tester holds test_mode and scan_en high and pulses every clock in reset.
  initial begin
    repeat (RESET_CYCLES) pulse('1);
    reset_n = '1;
    repeat (2) pulse('1);

    for (int domain = 0; domain < DOMAINS; domain++) begin
      shift_domain(domain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d (%s) on %s, %0d flops, %s: PASS", CHAIN_BIT[chain],
                 CHAIN_WHERE[chain], DOMAIN_NAME[CHAIN_DOMAIN[chain]], CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("scan_shift: chain %0d (%s) on %s, %0d flops, %s: FAIL, %0d bits differ from bit %0d on, which reads %b",
                 CHAIN_BIT[chain], CHAIN_WHERE[chain], DOMAIN_NAME[CHAIN_DOMAIN[chain]], CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "not inverted", mismatches[chain],
                 first_mismatch[chain], first_seen[chain]);
      end
    end

    if (failures) begin
      $error("scan_shift: shift FAIL on %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_shift: shift PASS on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

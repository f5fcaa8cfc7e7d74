// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_config.svh"

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  // Both clocks run from one 200 MHz source. Shift mode has no path between
  // chains, so the relation of the two clocks does not matter here.
  logic              clock = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] data_in = '0;
  wire  [CHAINS-1:0] data_out;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .core_clock   (clock),
    .apb_clock    (clock),
    .scan_enable  (scan_enable),
    .scan_data_in (data_in),
    .scan_data_out(data_out)
  );

  always #2.5 clock = ~clock;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Every chain gets LEAD zeros, a marker one, a pattern of its own and zeros
  // again. Input bit k is shifted in at rising edge k + 1, and output bit k
  // is sampled after rising edge k, so a chain of length L gives output bit
  // k + L from input bit k. Every flop starts unknown, so the output is
  // unknown until the first zero arrives.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       random_state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle == LEAD) begin
        bits[chain] = 1'b1;
      end else if (cycle > LEAD && cycle < LEAD + PATTERN) begin
        random_state[chain] = xorshift(random_state[chain]);
        bits[chain] = random_state[chain][0];
      end else begin
        bits[chain] = 1'b0;
      end
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end
    seen[0] = data_out;
    data_in = stimulus(0);
    sent[0] = data_in;
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = data_out;
      data_in = stimulus(cycle);
      sent[cycle] = data_in;
      if (cycle % 1000 == 0) $display("scan_shift_tb: %0d of %0d cycles", cycle, CYCLES);
    end
    check();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The first known output bit is a lead zero, which gives the polarity. The
  // first known change after it is the marker, which gives the length. Every
  // bit from then on must be known and equal to the input bit L cycles
  // earlier, inverted when the chain has an odd number of inverting stages.
  task automatic check();
    int errors;
    int total;
    errors = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic  settled;
      logic  sample;
      int    first_known;
      int    late_unknown;
      int    marker;
      int    length;
      int    mismatches;
      int    first_mismatch;
      string verdict;

      first_known = -1;
      late_unknown = -1;
      marker = -1;
      mismatches = 0;
      first_mismatch = -1;
      verdict = "ok";

      // Unknown bits are found by value, because Icarus's $isunknown misreads
      // a bit of an array word.
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++) begin
        sample = seen[cycle][chain];
        if (sample === 1'b0 || sample === 1'b1) first_known = cycle;
      end
      settled = first_known >= 0 ? seen[first_known][chain] : 1'bx;
      for (int cycle = first_known + 1; first_known >= 0 && cycle < CYCLES && marker < 0; cycle++) begin
        sample = seen[cycle][chain];
        if ((sample === 1'b0 || sample === 1'b1) && sample !== settled) marker = cycle;
      end
      length = marker >= 0 ? marker - LEAD : -1;
      for (int cycle = length; length >= 1 && cycle < CYCLES && late_unknown < 0; cycle++) begin
        sample = seen[cycle][chain];
        if (sample !== 1'b0 && sample !== 1'b1) late_unknown = cycle;
      end

      if (first_known < 0) begin
        verdict = $sformatf("FAIL, scan_out[%0d] is %b throughout", chain, seen[CYCLES - 1][chain]);
      end else if (marker < 0) begin
        verdict = $sformatf("FAIL, no marker within %0d cycles", CYCLES - LEAD);
      end else if (length < 1) begin
        verdict = $sformatf("FAIL, scan_out[%0d] changes after %0d cycles, before the marker can arrive", chain, marker);
      end else if (late_unknown >= 0) begin
        verdict = $sformatf("FAIL, scan_out[%0d] is %b after %0d cycles", chain, seen[late_unknown][chain], late_unknown);
      end else begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ settled)) begin
            mismatches++;
            if (first_mismatch < 0) first_mismatch = cycle;
          end
        end
        if (mismatches > 0) begin
          verdict = $sformatf("FAIL, %0d bits differ from the pattern, first after %0d cycles", mismatches, first_mismatch);
        end else if (traced_length(chain) < 0) begin
          verdict = "FAIL, the netlist trace of this chain failed";
        end else if (settled !== 1'((length + traced_inverters(chain)) % 2)) begin
          verdict = $sformatf("FAIL, polarity %b does not match %0d inverting stages", settled, length + traced_inverters(chain));
        end else if (length != traced_length(chain)) begin
          verdict = $sformatf("FAIL, the netlist trace gives %0d flops", traced_length(chain));
        end
      end

      if (verdict != "ok") errors++;
      if (length > 0) total += length;
      $display("SCAN chain %2d  %-8s  length %6d  traced %6d  polarity %-8s  %s", chain, chain_clock(chain), length,
               traced_length(chain), settled === 1'b1 ? "inverted" : settled === 1'b0 ? "true" : "unknown", verdict);
    end

    $display("SCAN %0d chains, %0d flops measured, %0d scan flops in the netlist, %0d pattern bits per chain, %0d cycles",
             CHAINS, total, SCAN_FLOPS, PATTERN - 1, CYCLES);
    if (total != SCAN_FLOPS) begin
      $display("SCAN FAIL, the chains measure %0d flops and the netlist holds %0d", total, SCAN_FLOPS);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule

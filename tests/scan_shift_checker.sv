// ----------------------------------------------------------------------
// scan_shift_checker.sv    Pattern shift through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Expected chains, traced from the netlist
  string       chain_clock [CHAINS];
  int          chain_length [CHAINS];
  int          chain_parity [CHAINS];
  int          longest;

  // Pattern sent and samples taken, one entry a shift cycle
  logic        sent [CHAINS][$];
  logic        seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  int          failures;

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback    = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  task automatic read_lengths();
    string path;
    int    handle;
    int    index;
    int    length;
    int    parity;
    string clock;
    int    count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan: cannot open %s", path);
    count = 0;
    while ($fscanf(handle, "%d %s %d %d", index, clock, length, parity) == 4) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "scan: chain %0d outside 0..%0d", index, CHAINS - 1);
      chain_clock[index]  = clock;
      chain_length[index] = length;
      chain_parity[index] = parity;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) $fatal(1, "scan: %0d chains listed, %0d ports", count, CHAINS);
  endtask

  initial begin
    int extra;
    int cycles;
    scan_in  = '0;
    failures = 0;
    read_lengths();
    longest = 0;
    foreach (chain_length[c]) if (chain_length[c] > longest) longest = chain_length[c];
    extra = 256;
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));

    // Shift: sample before the edge, then drive the next bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        scan_in[c] = next_bit(c);
        sent[c].push_back(scan_in[c]);
      end
    end
    @(negedge shift_clk);
    for (int c = 0; c < CHAINS; c++) seen[c].push_back(scan_out[c]);
    judge();
  end

  // Delay at which the sent pattern best matches what came out, for the report
  function automatic int best_delay(int chain);
    int best;
    int best_errors;
    int errors;
    best        = -1;
    best_errors = 1 << 30;
    for (int d = 0; d + 32 < seen[chain].size(); d++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        errors = 0;
        for (int t = d; t < seen[chain].size(); t++) begin
          if (seen[chain][t] !== (sent[chain][t - d] ^ polarity[0])) errors++;
        end
        if (errors < best_errors) begin
          best        = d;
          best_errors = errors;
        end
      end
    end
    return best;
  endfunction

  // A chain of L flops shows X for its first L samples, since every flop
  // starts unknown, and then the pattern delayed by exactly L
  task automatic judge();
    int first_known;
    int mismatches;
    int shortest_core;
    int longest_core;
    for (int c = 0; c < CHAINS; c++) begin
      first_known = -1;
      for (int t = 0; t < seen[c].size(); t++) begin
        if (!$isunknown(seen[c][t])) begin
          first_known = t;
          break;
        end
      end
      mismatches = 0;
      for (int t = chain_length[c]; t < seen[c].size(); t++) begin
        if (seen[c][t] !== (sent[c][t - chain_length[c]] ^ chain_parity[c][0])) mismatches++;
      end
      if (first_known == chain_length[c] && mismatches == 0) begin
        $display("CHAIN %0d %s length %0d shifted %0d bits PASS", c, chain_clock[c], first_known,
                 seen[c].size() - chain_length[c]);
      end else begin
        failures++;
        $display("CHAIN %0d %s length %0d expected %0d, %0d of %0d bits wrong, pattern seen after %0d FAIL",
                 c, chain_clock[c], first_known, chain_length[c], mismatches, seen[c].size() - chain_length[c],
                 best_delay(c));
      end
    end

    // Balance of the core chains at these ports
    shortest_core = 0;
    longest_core  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_clock[c] != "clk_core") continue;
      if (shortest_core == 0 || chain_length[c] < shortest_core) shortest_core = chain_length[c];
      if (chain_length[c] > longest_core) longest_core = chain_length[c];
    end
    if (longest_core == 0) begin
      failures++;
      $display("BALANCE no clk_core chain FAIL");
    end else if (10 * (longest_core - shortest_core) > longest_core) begin
      failures++;
      $display("BALANCE clk_core %0d to %0d flops, spread %0.1f%% FAIL", shortest_core, longest_core,
               100.0 * real'(longest_core - shortest_core) / real'(longest_core));
    end else begin
      $display("BALANCE clk_core %0d to %0d flops, spread %0.1f%% PASS", shortest_core, longest_core,
               100.0 * real'(longest_core - shortest_core) / real'(longest_core));
    end

    if (failures) $error("SCAN SHIFT FAIL: %0d faults", failures);
    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  endtask

endmodule

`timescale 1ns/1ps

module scan_shift_bench;

  localparam realtime PERIOD = 5.0;
  localparam int MARKER = 4;
  localparam int PATTERN = MARKER + 32;

  logic shift_clock = 1'b0;

  `include "scan_shift_chains.svh"

  // marker 1110, then 0011 repeated
  function automatic logic stream(int position);
    if (position < MARKER) begin
      return position != MARKER - 1;
    end
    return ((position - MARKER) % 4) >= 2;
  endfunction

  function automatic string item(string name);
    string text;
    text = name;
    while (text.len() < 12) begin
      text = {text, " "};
    end
    return text;
  endfunction

  int longest;
  int failures;
  int shifts;
  int failed_at [CHAINS];
  string problem [CHAINS];
  logic out_bit;
  logic want;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed_at[chain] = -1;
      problem[chain] = "";
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // bit k of the stream goes in at rising edge k + 1
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[CHAIN_IN[chain]] = stream(0);
    end

    for (shifts = 1; shifts <= longest + PATTERN; shifts++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (failed_at[chain] >= 0 || shifts >= CHAIN_LENGTH[chain] + PATTERN) begin
          continue;
        end
        out_bit = scan_out[CHAIN_OUT[chain]];
        if (shifts < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(out_bit)) begin
            failed_at[chain] = shifts;
            problem[chain] = $sformatf("gives %b after %0d shifts, before its length", out_bit, shifts);
          end
        end else begin
          want = stream(shifts - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          if ($isunknown(out_bit)) begin
            failed_at[chain] = shifts;
            problem[chain] = $sformatf("gives %b after %0d shifts", out_bit, shifts);
          end else if (out_bit !== want) begin
            failed_at[chain] = shifts;
            problem[chain] = $sformatf("gives %b after %0d shifts, %b expected", out_bit, shifts, want);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_IN[chain]] = stream(shifts);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed_at[chain] < 0 && CHAIN_TRACED[chain]) begin
        $display("PASS %s scan_in[%0d] to scan_out[%0d]: pattern back after exactly %0d shifts, %s",
          item($sformatf("shift/%0d", chain)), CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain],
          CHAIN_INVERTED[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("FAIL %s scan_in[%0d] to scan_out[%0d], %0d stages, %s: %s",
          item($sformatf("shift/%0d", chain)), CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain],
          !CHAIN_TRACED[chain] ? "trace failed" : CHAIN_INVERTED[chain] ? "inverting" : "not inverting",
          failed_at[chain] < 0 ? "pattern back as expected" : problem[chain]);
      end
    end
    if (failures) begin
      $display("FAIL %s %0d of %0d chains of %s failed", item("shift/all"), failures, CHAINS, LEVEL);
      $error("scan shift failed");
    end else begin
      $display("PASS %s %0d chains of %s, %0d shifts at %0.0f MHz", item("shift/all"), CHAINS, LEVEL, longest + PATTERN,
        1000.0 / PERIOD);
    end
    $finish;
  end

endmodule

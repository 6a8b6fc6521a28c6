// Scan chain flush
module scan_check #(
  parameter CHAINS = 8,
  parameter LIMIT = 1000,
  parameter real PERIOD_NS = 10.0
) (
  output reg              clk,
  output reg              scan_en,
  output reg              test_mode,
  output reg [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  // A random part, a walking one and an alternating part, each LIMIT
  // cycles long, so that every part leaves a chain of legal length whole.
  // The last part flushes them out.
  localparam CYCLES = 4 * LIMIT;
  localparam SEARCH = 2 * LIMIT;

  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];

  integer cycle;
  integer chain;
  integer lag;
  integer index;
  integer length;
  integer failures;
  integer unknown;
  reg     polarity;
  reg     found;
  reg     agrees;

  // Bit of chain c in cycle k
  function pattern_bit(input integer c, input integer k);
    reg [31:0] hash;
    begin
      if (k < LIMIT) begin
        hash = k * 32'h9E3779B1 ^ (c + 1) * 32'h85EBCA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        hash = hash ^ (hash >> 12);
        pattern_bit = hash[16];
      end else if (k < 2 * LIMIT) begin
        pattern_bit = (k == LIMIT + 1 + c);
      end else if (k < 3 * LIMIT) begin
        pattern_bit = k[0] ^ c[0];
      end else begin
        pattern_bit = 1'b0;
      end
    end
  endfunction

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    failures = 0;
    $display("scan: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Shift, sampling each scan_out before the next scan_in goes on
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      sent[cycle] = scan_in;
      if (cycle % 1000 == 999)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Find each chain's length as the shift after which its output
    // repeats its input, straight or inverted
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 1'b0;
      length = 0;
      for (lag = 1; lag <= SEARCH && !found; lag = lag + 1) begin
        polarity = seen[lag][chain] ^ sent[0][chain];
        agrees = (polarity === 1'b0 || polarity === 1'b1);
        for (index = lag; index < CYCLES && agrees; index = index + 1)
          if (seen[index][chain] !== (sent[index - lag][chain] ^ polarity))
            agrees = 1'b0;
        if (agrees) begin
          found = 1'b1;
          length = lag;
        end
      end

      // Judge the length and the inversion: every scan flop inverts once
      if (!found) begin
        unknown = 0;
        for (index = CYCLES - LIMIT; index < CYCLES; index = index + 1)
          if (seen[index][chain] !== 1'b0 && seen[index][chain] !== 1'b1)
            unknown = unknown + 1;
        $display("CHAIN %0d LENGTH none: no shift up to %0d repeats the input, output unknown in %0d of the last %0d cycles",
          chain, SEARCH, unknown, LIMIT);
        failures = failures + 1;
      end else begin
        $display("CHAIN %0d LENGTH %0d %s", chain, length, polarity ? "inverted" : "straight");
        if (length > LIMIT) begin
          $display("scan: chain %0d is over the limit of %0d flops", chain, LIMIT);
          failures = failures + 1;
        end
        if (polarity !== length[0]) begin
          $display("scan: chain %0d of %0d flops should come out %s", chain, length,
            length[0] ? "inverted" : "straight");
          failures = failures + 1;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

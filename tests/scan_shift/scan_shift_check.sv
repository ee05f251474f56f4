`timescale 1ns/1ps

module scan_shift_check #(
  parameter string LEVEL = "eca_slice",
  parameter int    CHAINS = 24,
  parameter int    MAX_LENGTH = 500
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Chains up to twice the limit are measured, so that a long one is
  // reported with its length.
  localparam int FLUSH = 2 * MAX_LENGTH + 16;
  localparam int PATTERN = FLUSH;

  logic [CHAINS-1:0] steady;
  logic [CHAINS-1:0] sample;
  logic [CHAINS-1:0] sent [PATTERN];
  int                length [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  int                broken;
  int                shortest;
  int                longest;
  logic              expected;

  // Every scan flop has only an inverting output, so a chain of L flops
  // gives its input back inverted when L is odd. The zeros of the flush
  // therefore leave each output at its own steady value, which must be the
  // parity of the chain length.
  initial begin
    scan_in = '0;
    broken = 0;
    foreach (length[i]) begin
      length[i] = -1;
      mismatches[i] = 0;
    end

    // FLUSH
    repeat (FLUSH) @(negedge clk);
    steady = scan_out;

    // LENGTHS
    // A single one goes into every chain, and its length is the number of
    // cycles until the output leaves its steady value.
    scan_in = '1;
    for (int cycle = 1; cycle <= FLUSH; cycle++) begin
      @(negedge clk);
      sample = scan_out;
      scan_in = '0;
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] < 0 && !$isunknown(steady[i]) && sample[i] !== steady[i]) begin
          length[i] = cycle;
        end
      end
    end

    // PATTERN
    // Each chain gets random bits of its own, and its output must be its
    // input of length cycles before, inverted by the steady value.
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      @(negedge clk);
      sample = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        expected = steady[i] ^ (length[i] >= 0 && cycle >= length[i] ? sent[cycle - length[i]][i] : 1'b0);
        if (sample[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = cycle;
          end
          mismatches[i]++;
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        sent[cycle][i] = $urandom;
      end
      scan_in = sent[cycle];
    end

    // VERDICT
    shortest = MAX_LENGTH + 1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(steady[i])) begin
        $display("chain %0d: output unknown after %0d zeros", i, FLUSH);
      end else if (length[i] < 0) begin
        $display("chain %0d: no one came out within %0d cycles", i, FLUSH);
      end else if (length[i] > MAX_LENGTH) begin
        $display("chain %0d: length %0d, over the limit of %0d", i, length[i], MAX_LENGTH);
      end else if (steady[i] !== 1'(length[i] % 2)) begin
        $display("chain %0d: length %0d but output %b after zeros", i, length[i], steady[i]);
      end else if (mismatches[i] != 0) begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first in pattern cycle %0d",
                 i, length[i], mismatches[i], PATTERN, first_mismatch[i]);
      end else begin
        $display("chain %0d: length %0d, %0d bits match", i, length[i], PATTERN - length[i]);
        shortest = length[i] < shortest ? length[i] : shortest;
        longest = length[i] > longest ? length[i] : longest;
        continue;
      end
      broken++;
    end

    if (broken == 0) begin
      $display("scan shift %s: %0d chains, lengths %0d..%0d, all match", LEVEL, CHAINS, shortest, longest);
    end else begin
      $display("scan shift %s: %0d chains, %0d fail", LEVEL, CHAINS, broken);
      $error("scan chains do not shift");
    end
    $finish;
  end

endmodule

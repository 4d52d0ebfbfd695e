// Scan flush of the stitched netlist in scan_shift mode
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int BACKGROUND = LONGEST + 16;
  localparam int PATTERN    = LONGEST + 64;
  localparam int SHIFTS     = BACKGROUND + PATTERN;
  localparam int MARKER     = 8;

  logic       clk = 1'b0;
  logic       vid_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       vid_rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  `include "dut.svh"

  // Both clocks at the shift period, in phase
  always begin
    #25;
    clk = ~clk;
    vid_clk = ~vid_clk;
  end

  // Zeros, then per chain a marker 1110 with the chain index, then 0011 repeated
  function automatic logic shifted_bit(input int chain, input int n);
    int p;
    if (n < BACKGROUND) return 1'b0;
    p = n - BACKGROUND;
    if (p < 4) return p != 3;
    if (p < 7) return chain[6 - p];
    if (p < MARKER) return 1'b0;
    return (p - MARKER) % 4 >= 2;
  endfunction

  int errors [CHAINS];
  int observed [CHAINS];
  logic [7:0] out_bits;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      observed[c] = -1;
    end

    // Bits enter on the falling edge and scan_out is read just before the
    // rising edge, after any lockup latch on the chain's end has followed.
    for (int j = 0; j < SHIFTS; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = shifted_bit(c, j);
      #20;
      out_bits = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (observed[c] < 0 && j >= BACKGROUND && out_bits[c] === 1'b1) observed[c] = j - BACKGROUND;
        if (j >= LENGTH[c] && out_bits[c] !== shifted_bit(c, j - LENGTH[c])) begin
          errors[c]++;
          if (errors[c] <= 3)
            $display("chain %0d: shift %0d gave %b, expected %b", c, j, out_bits[c], shifted_bit(c, j - LENGTH[c]));
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d observed %0d mismatches %0d: %s", c, LENGTH[c], observed[c], errors[c],
               (errors[c] == 0 && observed[c] == LENGTH[c]) ? "PASS" : "FAIL");
    end
    $display("shifted %0d bits into each chain", SHIFTS);
    $finish;
  end

endmodule

// Motion curve, the piecewise-affine approximator of "Designing arithmetic
// units for adaptive computing with PAM-Blox" (chapter 6) with 4 segment bits.
// The segment selects c0 and c1 from a local copy of the curve, then
// alpha = clamp((c0 * 64 + y * c1 + 128) >>> 8, 0, 255) over two stages.
module scl_deinterlace_curve (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         curve_load,
  input  logic [159:0] cfg_curve_c0,
  input  logic [175:0] cfg_curve_c1,
  input  logic [9:0]   motion,
  output logic [7:0]   alpha
);

  // Curve copy
  // It loads once per field, at the end of the commit, through a clock gate.
  logic         curve_clk;
  logic [159:0] curve_c0;
  logic [175:0] curve_c1;

  scl_clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (curve_load),
    .test_enable (test_mode),
    .gclk        (curve_clk)
  );

  always_ff @(posedge curve_clk) begin
    curve_c0 <= cfg_curve_c0;
    curve_c1 <= cfg_curve_c1;
  end

  // Segment lookup
  logic [3:0]  segment;
  logic [9:0]  c0;
  logic [10:0] c1;
  logic [5:0]  offset;

  assign segment = motion[9:6];

  always_ff @(posedge clk) begin
    c0     <= curve_c0[segment * 10 +: 10];
    c1     <= curve_c1[segment * 11 +: 11];
    offset <= motion[5:0];
  end

  // Rows of c0 * 64 + y * c1 + 128, 18 bits
  // The product of the unsigned y and the two's complement c1 follows
  // section 4.3 (Handling signed numbers) of the same document. Each partial
  // product that meets the sign bit of c1 enters inverted, and the constant
  // row 2^17 + 2^16 + 2^10 makes up for the inversions modulo 2^18. The
  // rounding constant 2^7 shares that row.
  localparam logic [17:0] CONSTANT_ROW = 18'h3_0480;

  logic [17:0] rows [8];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rows[i] = 18'({~(offset[i] & c1[10]), c1[9:0] & {10{offset[i]}}}) << i;
    end
    rows[6] = {2'd0, c0, 6'd0};
    rows[7] = CONSTANT_ROW;
  end

  function automatic logic [35:0] compress(
    input logic [17:0] a,
    input logic [17:0] b,
    input logic [17:0] c
  );
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Carry-save tree, four levels from eight rows to two
  logic [17:0] sums [6];
  logic [17:0] carries [6];

  assign {carries[0], sums[0]} = compress(rows[0], rows[1], rows[2]);
  assign {carries[1], sums[1]} = compress(rows[3], rows[4], rows[5]);

  assign {carries[2], sums[2]} = compress(sums[0], carries[0], sums[1]);
  assign {carries[3], sums[3]} = compress(carries[1], rows[6], rows[7]);

  assign {carries[4], sums[4]} = compress(sums[2], carries[2], sums[3]);

  assign {carries[5], sums[5]} = compress(sums[4], carries[4], carries[3]);

  logic [17:0] partial_sum;
  logic [17:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= sums[5];
    partial_carry <= carries[5];
  end

  // Final add and clamp
  // Bits 17:8 of the sum are the shifted value, from -252 to 508, so bit 17
  // flags a negative value and bit 16 one above 255.
  logic [17:0] curve_sum;

  assign curve_sum = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (curve_sum[17]) begin
      alpha <= 8'd0;
    end else if (curve_sum[16]) begin
      alpha <= 8'd255;
    end else begin
      alpha <= curve_sum[15:8];
    end
  end

endmodule

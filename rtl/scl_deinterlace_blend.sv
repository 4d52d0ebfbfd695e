// Blend of one component, I = (alpha * P + (256 - alpha) * L + 128) >> 8.
// We compute it as (256 * L + 128 + alpha * (P - L)) >> 8, which is the same
// sum with one product instead of two. The carry-save rows are registered
// and the result leaves the final add unregistered.
module scl_deinterlace_blend (
  input  logic        clk,
  input  logic [7:0]  alpha,
  input  logic [10:0] difference,
  input  logic [9:0]  average,
  output logic [9:0]  result
);

  // Rows, 18 bits
  // alpha * (P - L) follows section 4.3 (Handling signed numbers) of
  // "Designing arithmetic units for adaptive computing with PAM-Blox". Each
  // partial product that meets the sign bit of P - L enters inverted, and
  // 2^10 makes up for the inversions modulo 2^18. The rounding constant 2^7
  // shares that row. The true sum lies in 0 to 2^18 - 1, so 18 bits hold it.
  localparam logic [17:0] CONSTANT_ROW = 18'h0_0480;

  logic [17:0] rows [10];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = 18'({~(alpha[i] & difference[10]), difference[9:0] & {10{alpha[i]}}}) << i;
    end
    rows[8] = {average, 8'd0};
    rows[9] = CONSTANT_ROW;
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

  // Carry-save tree, five levels from ten rows to two
  logic [17:0] sums [8];
  logic [17:0] carries [8];

  assign {carries[0], sums[0]} = compress(rows[0], rows[1], rows[2]);
  assign {carries[1], sums[1]} = compress(rows[3], rows[4], rows[5]);
  assign {carries[2], sums[2]} = compress(rows[6], rows[7], rows[8]);

  assign {carries[3], sums[3]} = compress(sums[0], carries[0], sums[1]);
  assign {carries[4], sums[4]} = compress(carries[1], sums[2], carries[2]);

  assign {carries[5], sums[5]} = compress(sums[3], carries[3], sums[4]);

  assign {carries[6], sums[6]} = compress(sums[5], carries[5], carries[4]);

  assign {carries[7], sums[7]} = compress(sums[6], carries[6], rows[9]);

  logic [17:0] partial_sum;
  logic [17:0] partial_carry;
  logic [17:0] total;

  always_ff @(posedge clk) begin
    partial_sum   <= sums[7];
    partial_carry <= carries[7];
  end

  // Final add
  assign total  = partial_sum + partial_carry;
  assign result = total[17:8];

endmodule

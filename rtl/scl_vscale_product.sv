// Pixel times vertical coefficient, rounded to one accumulator term.
// The pixel is unsigned 10-bit and the coefficient two's complement 16-bit, so
// the full product is 26 bits. We build it as in section 4.3 (Handling signed
// numbers) of "Designing arithmetic units for adaptive computing with
// PAM-Blox": the partial products that meet the coefficient's sign bit enter
// inverted, and one constant row corrects for that modulo 2^26. The first
// stage reduces the rows to two with carry-save adders and resolves the carry
// out of the ten bits below the term. The second stage adds the rest.
module scl_vscale_product (
  input  logic        clk,
  input  logic [9:0]  pixel,
  input  logic [15:0] coef,
  output logic [15:0] term
);

  // Sign correction 2^25 + 2^15 and the rounding constant 2^9 in one row
  localparam logic [25:0] CONSTANT_ROW = 26'h200_8200;

  logic [25:0] rows [11];
  logic [25:0] sum_1 [3];
  logic [25:0] carry_1 [3];
  logic [25:0] sum_2 [2];
  logic [25:0] carry_2 [2];
  logic [25:0] sum_3 [2];
  logic [25:0] carry_3 [2];
  logic [25:0] sum_4;
  logic [25:0] carry_4;
  logic [25:0] sum_5;
  logic [25:0] carry_5;
  logic [10:0] low_sum;
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;
  logic        round_carry;

  function automatic logic [51:0] compress(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Partial products
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rows[i] = 26'({~(pixel[i] & coef[15]), coef[14:0] & {15{pixel[i]}}}) << i;
    end
    rows[10] = CONSTANT_ROW;
  end

  // Carry-save tree, five levels from eleven rows to two
  assign {carry_1[0], sum_1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {carry_1[1], sum_1[1]} = compress(rows[3], rows[4], rows[5]);
  assign {carry_1[2], sum_1[2]} = compress(rows[6], rows[7], rows[8]);

  assign {carry_2[0], sum_2[0]} = compress(sum_1[0], carry_1[0], sum_1[1]);
  assign {carry_2[1], sum_2[1]} = compress(carry_1[1], sum_1[2], carry_1[2]);

  assign {carry_3[0], sum_3[0]} = compress(sum_2[0], carry_2[0], sum_2[1]);
  assign {carry_3[1], sum_3[1]} = compress(carry_2[1], rows[9], rows[10]);

  assign {carry_4, sum_4} = compress(sum_3[0], carry_3[0], sum_3[1]);

  assign {carry_5, sum_5} = compress(sum_4, carry_4, carry_3[1]);

  assign low_sum = {1'b0, sum_5[9:0]} + {1'b0, carry_5[9:0]};

  always_ff @(posedge clk) begin
    partial_sum   <= sum_5[25:10];
    partial_carry <= carry_5[25:10];
    round_carry   <= low_sum[10];
  end

  // Final add
  always_ff @(posedge clk) begin
    term <= partial_sum + partial_carry + 16'(round_carry);
  end

endmodule

// Polyphase dot product, TAPS products a cycle over two or more cycles. Each
// product is an unsigned 10-bit pixel times a two's complement coefficient,
// formed as in section 4.3 (Handling signed numbers) of "Designing arithmetic
// units for adaptive computing with PAM-Blox", and all rows of a cycle share
// one carry-save tree. The next stage adds the tree's two rows to the running
// sum, and the last one rounds and clamps the sum to 0 to 1023.
module scl_hscale_dot #(
  parameter int TAPS      = 2,
  parameter int COEF_BITS = 16,
  parameter int SUM_BITS  = 28,
  parameter int TAG_BITS  = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        clear,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic [TAG_BITS-1:0]         in_tag,
  input  logic [TAPS*10-1:0]          in_pixels,
  input  logic [TAPS*COEF_BITS-1:0]   in_coefs,

  output logic                        out_valid,
  output logic [TAG_BITS-1:0]         out_tag,
  output logic [9:0]                  out_value,
  output logic                        busy
);

  localparam int FRACTION  = COEF_BITS - 2;
  localparam int ROWS      = 10 * TAPS + 1;
  localparam int OUT_BITS  = SUM_BITS - FRACTION;

  // Every product's rows exceed it by 1023 * 2^(COEF_BITS-1) whatever its
  // sign, and one constant row takes that back. In the first cycle the same
  // row also carries the rounding.
  localparam logic [SUM_BITS-1:0] BIAS  = SUM_BITS'(-(longint'(TAPS) * 1023 * (longint'(1) << (COEF_BITS - 1))));
  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(longint'(1) << (FRACTION - 1));

  logic [SUM_BITS-1:0] rows [ROWS];
  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  logic                product_valid;
  logic                product_first;
  logic                product_last;
  logic [TAG_BITS-1:0] product_tag;
  logic [SUM_BITS-1:0] product_sum;
  logic [SUM_BITS-1:0] product_carry;

  logic                total_clk;
  logic                total_valid;
  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-1:0] total_base;
  logic [TAG_BITS-1:0] total_tag;

  logic [OUT_BITS-1:0] scaled;

  // Partial products
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        logic                 pixel_bit;
        logic [COEF_BITS-1:0] coef;
        pixel_bit = in_pixels[10*tap + bit_index];
        coef      = in_coefs[COEF_BITS*tap +: COEF_BITS];
        rows[10*tap + bit_index] = SUM_BITS'({~(pixel_bit & coef[COEF_BITS-1]),
                                              coef[COEF_BITS-2:0] & {(COEF_BITS-1){pixel_bit}}}) << bit_index;
      end
    end
    rows[ROWS-1] = in_first ? BIAS + ROUND : BIAS;
  end

  scl_hscale_csa #(
    .ROWS  (ROWS),
    .WIDTH (SUM_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= in_valid & ~clear;
      product_first <= in_first;
      product_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    product_sum   <= tree_sum;
    product_carry <= tree_carry;
    product_tag   <= in_tag;
  end

  // Running sum
  assign total_base = product_first ? '0 : total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid & product_last & ~clear;
    end
  end

  scl_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total     <= total_base + product_sum + product_carry;
    total_tag <= product_tag;
  end

  // Round off and clamp
  assign scaled = total[SUM_BITS-1:FRACTION];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= total_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= total_tag;
    if (scaled[OUT_BITS-1]) begin
      out_value <= 10'd0;
    end else if (scaled[OUT_BITS-2:10] != '0) begin
      out_value <= 10'd1023;
    end else begin
      out_value <= scaled[9:0];
    end
  end

  assign busy = product_valid | total_valid | out_valid;

endmodule

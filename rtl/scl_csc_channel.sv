// One output channel of the color converter. A single multiplier takes one
// product a cycle, and the stage after it adds the product to the sums kept
// from earlier slots: the chroma term of the pair (c_cur, and c_prev for the
// pair before), then the even pixel's luma term, or twice the odd pixel's
// luma term plus both chroma terms. Offsets and rounding enter as constant
// rows, so the sum leaves shifted and needs only a clamp.
module scl_csc_channel (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        slot_valid,
  input  logic [2:0]  slot_kind,
  input  logic [10:0] slot_diff,
  input  logic        parity_cb,
  input  logic        parity_cr,

  input  logic [15:0] m_y,
  input  logic [15:0] m_cb,
  input  logic [15:0] m_cr,
  input  logic [9:0]  off_out,

  output logic [9:0]  value
);

  localparam logic [2:0] KIND_CB         = 3'd0;
  localparam logic [2:0] KIND_CR         = 3'd1;
  localparam logic [2:0] KIND_ODD        = 3'd2;
  localparam logic [2:0] KIND_ODD_MERGED = 3'd3;
  localparam logic [2:0] KIND_ODD_ALONE  = 3'd4;
  localparam logic [2:0] KIND_EVEN       = 3'd5;

  localparam int WIDTH = 29;
  localparam int ROWS  = 15;

  // The complemented partial products of an 11 x 17-bit signed product add
  // (2^10 - 1) * 2^16 + (2^16 - 1) * 2^10, and each correction row 2^15.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-((64'd1023 << 16) + (64'd65535 << 10) + (64'd1 << 16)));

  logic [16:0]      coef;
  logic             odd_slot;
  logic             correct;
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [2:0]       product_kind;
  logic             product_valid;

  logic             chroma_clk;
  logic [26:0]      c_cur;
  logic [26:0]      c_prev;
  logic [WIDTH-1:0] addend_a;
  logic [WIDTH-1:0] addend_b;
  logic [WIDTH-1:0] add_rows [4];
  logic [WIDTH-1:0] add_sum;
  logic [WIDTH-1:0] add_carry;
  logic [WIDTH-1:0] add_total;
  logic [WIDTH-1:0] total;
  logic             total_odd;
  logic [16:0]      scaled;

  // Operand for this slot
  assign odd_slot = (slot_kind == KIND_ODD) | (slot_kind == KIND_ODD_MERGED)
                  | (slot_kind == KIND_ODD_ALONE);
  assign correct  = slot_kind == KIND_ODD;

  always_comb begin
    case (slot_kind)
      KIND_CB:   coef = {m_cb[15], m_cb};
      KIND_CR:   coef = {m_cr[15], m_cr};
      KIND_EVEN: coef = {m_y[15], m_y};
      default:   coef = {m_y, 1'b0};
    endcase
  end

  // Partial products, chroma parity corrections, offset and rounding
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      rows[bit_index] = WIDTH'({~(slot_diff[bit_index] & coef[16]),
                                coef[15:0] & {16{slot_diff[bit_index]}}}) << bit_index;
    end
    rows[10] = WIDTH'({slot_diff[10] & coef[16], ~(coef[15:0] & {16{slot_diff[10]}})}) << 10;
    rows[11] = WIDTH'({~(correct & parity_cb & m_cb[15]), m_cb[14:0] & {15{correct & parity_cb}}});
    rows[12] = WIDTH'({~(correct & parity_cr & m_cr[15]), m_cr[14:0] & {15{correct & parity_cr}}});
    if (odd_slot) begin
      rows[13] = WIDTH'({off_out, 1'b1, 12'd0});
    end else if (slot_kind == KIND_EVEN) begin
      rows[13] = WIDTH'({off_out, 1'b1, 11'd0});
    end else begin
      rows[13] = '0;
    end
    rows[14] = BIAS;
  end

  scl_hscale_csa #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_product_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    product_sum   <= tree_sum;
    product_carry <= tree_carry;
    product_kind  <= slot_kind;
    product_valid <= slot_valid;
  end

  // Sums kept across slots
  always_comb begin
    case (product_kind)
      KIND_CR:         addend_a = total;
      KIND_ODD:        addend_a = WIDTH'(signed'(c_prev));
      KIND_ODD_MERGED: addend_a = WIDTH'(signed'(c_prev));
      KIND_ODD_ALONE:  addend_a = WIDTH'(signed'(c_cur));
      KIND_EVEN:       addend_a = WIDTH'(signed'(c_cur));
      default:         addend_a = '0;
    endcase
    case (product_kind)
      KIND_ODD:        addend_b = WIDTH'(signed'(c_cur));
      KIND_ODD_MERGED: addend_b = WIDTH'(signed'(c_prev));
      KIND_ODD_ALONE:  addend_b = WIDTH'(signed'(c_cur));
      default:         addend_b = '0;
    endcase
  end

  assign add_rows[0] = product_sum;
  assign add_rows[1] = product_carry;
  assign add_rows[2] = addend_a;
  assign add_rows[3] = addend_b;

  scl_hscale_csa #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_add_tree (
    .rows  (add_rows),
    .sum   (add_sum),
    .carry (add_carry)
  );

  assign add_total = add_sum + add_carry;

  always_ff @(posedge clk) begin
    total     <= add_total;
    total_odd <= (product_kind == KIND_ODD) | (product_kind == KIND_ODD_MERGED)
               | (product_kind == KIND_ODD_ALONE);
  end

  // The chroma term of a pair is complete after its Cr slot
  scl_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (product_valid & (product_kind == KIND_CR)),
    .test_enable (test_mode),
    .gclk        (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    c_prev <= c_cur;
    c_cur  <= add_total[26:0];
  end

  // Clamp
  assign scaled = total_odd ? 17'(signed'(total[WIDTH-1:13])) : total[WIDTH-1:12];

  always_comb begin
    if (scaled[16]) begin
      value = 10'd0;
    end else if (scaled[15:10] != 6'd0) begin
      value = 10'd1023;
    end else begin
      value = scaled[9:0];
    end
  end

endmodule

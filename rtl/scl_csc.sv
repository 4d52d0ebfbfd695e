// Color converter. Each incoming pair runs a four-cycle round on three
// channel multipliers: the Cb and Cr terms of the new pair, the odd pixel of
// the pair before, whose averaged chroma is half the sum of both pairs' chroma
// terms, and the even pixel of the new pair. So a beat leaves one round after
// its pair arrived, and the last pair of a line is finished by one more slot.
module scl_csc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         seq_abort,

  input  logic [143:0] cfg_matrix,
  input  logic [29:0]  cfg_off_in,
  input  logic [29:0]  cfg_off_out,

  input  logic         hs_valid,
  input  logic [9:0]   hs_y0,
  input  logic [9:0]   hs_y1,
  input  logic [9:0]   hs_cb,
  input  logic [9:0]   hs_cr,
  input  logic         hs_sol,
  input  logic         hs_eol,
  input  logic         hs_line0,

  output logic         cs_valid,
  output logic [59:0]  cs_word,
  output logic         cs_sol,
  output logic         cs_eol,
  output logic         cs_line0,
  output logic         cs_idle
);

  localparam logic [2:0] KIND_CB         = 3'd0;
  localparam logic [2:0] KIND_CR         = 3'd1;
  localparam logic [2:0] KIND_ODD        = 3'd2;
  localparam logic [2:0] KIND_ODD_MERGED = 3'd3;
  localparam logic [2:0] KIND_ODD_ALONE  = 3'd4;
  localparam logic [2:0] KIND_EVEN       = 3'd5;

  // ------------------------------------------------------------------
  // Pair registers
  // ------------------------------------------------------------------
  // The pair before keeps its odd luma and its chroma parities, which decide
  // the rounding of the averaged chroma.
  logic        pair_clk;
  logic [10:0] cur_y0;
  logic [10:0] cur_y1;
  logic [10:0] cur_cb;
  logic [10:0] cur_cr;
  logic        cur_sol;
  logic        cur_line0;
  logic [10:0] prev_y1;
  logic        prev_cb_odd;
  logic        prev_cr_odd;
  logic        prev_sol;
  logic        prev_line0;

  scl_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (hs_valid),
    .test_enable (test_mode),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    cur_y0      <= {1'b0, hs_y0} - {1'b0, cfg_off_in[9:0]};
    cur_y1      <= {1'b0, hs_y1} - {1'b0, cfg_off_in[9:0]};
    cur_cb      <= {1'b0, hs_cb} - {1'b0, cfg_off_in[19:10]};
    cur_cr      <= {1'b0, hs_cr} - {1'b0, cfg_off_in[29:20]};
    cur_sol     <= hs_sol;
    cur_line0   <= hs_line0;
    prev_y1     <= cur_y1;
    prev_cb_odd <= cur_cb[0];
    prev_cr_odd <= cur_cr[0];
    prev_sol    <= cur_sol;
    prev_line0  <= cur_line0;
  end

  // ------------------------------------------------------------------
  // Rounds
  // ------------------------------------------------------------------
  // open_pair marks a pair whose odd pixel is still owed. The next round
  // pays it in its third slot; after the last pair of a line the slot is
  // taken at once on its own, unless the next line's first pair starts a
  // round in that very cycle.
  logic       open_pair;
  logic       open_last;
  logic       round_active;
  logic [1:0] round_step;
  logic       round_owes;
  logic       round_merged;
  logic       lone_flush;
  logic       slot_valid;
  logic [2:0] slot_kind;
  logic [10:0] slot_diff;
  logic       slot_odd;
  logic       slot_even;
  logic       slot_sol;
  logic       slot_eol;
  logic       slot_line0;

  assign lone_flush = open_pair & open_last & ~round_active & ~hs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pair    <= 1'b0;
      open_last    <= 1'b0;
      round_active <= 1'b0;
      round_step   <= 2'd0;
      round_owes   <= 1'b0;
      round_merged <= 1'b0;
    end else if (seq_abort) begin
      open_pair    <= 1'b0;
      round_active <= 1'b0;
    end else if (hs_valid) begin
      open_pair    <= 1'b1;
      open_last    <= hs_eol;
      round_active <= 1'b1;
      round_step   <= 2'd0;
      round_owes   <= open_pair;
      round_merged <= open_pair & open_last;
    end else begin
      if (round_active) begin
        round_step   <= round_step + 2'd1;
        round_active <= (round_step != 2'd3);
      end
      if (lone_flush) begin
        open_pair <= 1'b0;
      end
    end
  end

  always_comb begin
    slot_valid = 1'b0;
    slot_kind  = KIND_ODD_ALONE;
    if (round_active) begin
      case (round_step)
        2'd0: begin
          slot_valid = 1'b1;
          slot_kind  = KIND_CB;
        end
        2'd1: begin
          slot_valid = 1'b1;
          slot_kind  = KIND_CR;
        end
        2'd2: begin
          slot_valid = round_owes;
          slot_kind  = round_merged ? KIND_ODD_MERGED : KIND_ODD;
        end
        default: begin
          slot_valid = 1'b1;
          slot_kind  = KIND_EVEN;
        end
      endcase
    end else if (lone_flush) begin
      slot_valid = 1'b1;
    end
  end

  always_comb begin
    case (slot_kind)
      KIND_CB:        slot_diff = cur_cb;
      KIND_CR:        slot_diff = cur_cr;
      KIND_EVEN:      slot_diff = cur_y0;
      KIND_ODD_ALONE: slot_diff = cur_y1;
      default:        slot_diff = prev_y1;
    endcase
  end

  assign slot_odd   = slot_valid & (slot_kind != KIND_CB) & (slot_kind != KIND_CR)
                    & (slot_kind != KIND_EVEN);
  assign slot_even  = slot_valid & (slot_kind == KIND_EVEN);
  assign slot_sol   = (slot_kind == KIND_ODD_ALONE) ? cur_sol : prev_sol;
  assign slot_line0 = (slot_kind == KIND_ODD_ALONE) ? cur_line0 : prev_line0;
  assign slot_eol   = slot_kind != KIND_ODD;

  // ------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------
  logic [9:0] channel_value [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    scl_csc_channel u_channel (
      .clk        (clk),
      .test_mode  (test_mode),
      .slot_valid (slot_valid),
      .slot_kind  (slot_kind),
      .slot_diff  (slot_diff),
      .parity_cb  (prev_cb_odd ^ cur_cb[0]),
      .parity_cr  (prev_cr_odd ^ cur_cr[0]),
      .m_y        (cfg_matrix[48*channel +: 16]),
      .m_cb       (cfg_matrix[48*channel + 16 +: 16]),
      .m_cr       (cfg_matrix[48*channel + 32 +: 16]),
      .off_out    (cfg_off_out[10*channel +: 10]),
      .value      (channel_value[channel])
    );
  end

  // ------------------------------------------------------------------
  // Beats
  // ------------------------------------------------------------------
  logic [2:1] odd_stage;
  logic [2:1] even_stage;
  logic [2:1] sol_stage;
  logic [2:1] eol_stage;
  logic [2:1] line0_stage;
  logic       even_clk;
  logic       beat_clk;
  logic [29:0] even_pixel;
  logic [29:0] pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_stage  <= '0;
      even_stage <= '0;
      cs_valid   <= 1'b0;
    end else if (seq_abort) begin
      odd_stage  <= '0;
      even_stage <= '0;
      cs_valid   <= 1'b0;
    end else begin
      odd_stage  <= {odd_stage[1], slot_odd};
      even_stage <= {even_stage[1], slot_even};
      cs_valid   <= odd_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    sol_stage   <= {sol_stage[1], slot_sol};
    eol_stage   <= {eol_stage[1], slot_eol};
    line0_stage <= {line0_stage[1], slot_line0};
  end

  assign pixel = {channel_value[0], channel_value[1], channel_value[2]};

  scl_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_stage[2]),
    .test_enable (test_mode),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pixel;
  end

  scl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (odd_stage[2]),
    .test_enable (test_mode),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    cs_word  <= {pixel, even_pixel};
    cs_sol   <= sol_stage[2];
    cs_eol   <= eol_stage[2];
    cs_line0 <= line0_stage[2];
  end

  // ------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_idle <= 1'b1;
    end else begin
      cs_idle <= ~(hs_valid | open_pair | round_active | (odd_stage != '0)
                   | (even_stage != '0) | cs_valid);
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  pair_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(hs_valid && round_active && round_step != 2'd3));

endmodule

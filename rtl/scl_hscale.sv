// Horizontal decimator. Words of a drained line push two luma and one Cb and
// Cr sample into short tap windows, and two phase accumulators mark the word
// that completes each output luma pixel and each output pair's chroma. The
// coefficient word is read when that word arrives, and the samples reach the
// windows four cycles later, just as the word returns. A luma filter with
// half the taps finishes one pixel in two cycles and a chroma filter one pair
// of Cb and Cr in four.
module scl_hscale #(
  parameter int H_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        seq_abort,

  input  logic [15:0] cfg_h_step,
  input  logic [15:0] cfg_h_phase,
  input  logic [1:0]  cfg_h_bank,

  output logic        csh_rd_en,
  output logic [5:0]  csh_rd_addr,
  input  logic [63:0] csh_rd_data,

  input  logic        vs_valid,
  input  logic [39:0] vs_word,
  input  logic        vs_sol,
  input  logic        vs_eol,
  input  logic        vs_line0,

  output logic        hs_valid,
  output logic [9:0]  hs_y0,
  output logic [9:0]  hs_y1,
  output logic [9:0]  hs_cb,
  output logic [9:0]  hs_cr,
  output logic        hs_sol,
  output logic        hs_eol,
  output logic        hs_line0,
  output logic        hs_idle
);

  localparam int COEF_BITS   = (64 / H_TAPS > 16) ? 16 : 64 / H_TAPS;
  localparam int WORD_BITS   = H_TAPS * COEF_BITS;
  localparam int LEFT        = (H_TAPS - 1) / 2;
  localparam int RIGHT       = H_TAPS - 1 - LEFT;
  localparam int HALF        = (H_TAPS + 1) / 2;
  localparam int SUM_BITS    = 10 + COEF_BITS + $clog2(H_TAPS);
  localparam int LUMA_DEPTH  = H_TAPS + 1;
  localparam int TAIL        = (RIGHT > 2) ? RIGHT - 1 : 1;

  // Positions carry 11 integer and 12 fraction bits of source pixels
  localparam logic [22:0] LUMA_END   = 23'((1920 + RIGHT) << 12);
  localparam logic [22:0] CHROMA_END = 23'((1920 + 2 * RIGHT) << 12);

  // ------------------------------------------------------------------
  // Line and word tracking
  // ------------------------------------------------------------------
  // After word 959 we make up TAIL more words that repeat the last samples,
  // two cycles apart, so that taps past the right edge read pixel 1919 and
  // chroma sample 959 and the last outputs keep their spacing. The last luma
  // needs (RIGHT + 1) / 2 of them, and the last pair's chroma, which lies
  // below pixel 1918, RIGHT - 1.
  logic       in_line;
  logic       line_zero;
  logic [9:0] word_count;
  logic [1:0] tail_left;
  logic       tail_wait;
  logic       real_word;
  logic       real_sol;
  logic       virtual_word;
  logic       word_event;
  logic [9:0] word_index;
  logic       line_zero_now;

  assign real_word     = vs_valid & (vs_sol | in_line);
  assign real_sol      = vs_valid & vs_sol;
  assign virtual_word  = (tail_left != 2'd0) & ~tail_wait;
  assign word_event    = real_word | virtual_word;
  assign word_index    = real_sol ? 10'd0 : word_count;
  assign line_zero_now = real_sol ? vs_line0 : line_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line    <= 1'b0;
      line_zero  <= 1'b0;
      word_count <= 10'd0;
      tail_left  <= 2'd0;
      tail_wait  <= 1'b0;
    end else if (seq_abort) begin
      in_line   <= 1'b0;
      tail_left <= 2'd0;
    end else begin
      if (real_sol) begin
        line_zero <= vs_line0;
      end

      if (word_event) begin
        word_count <= word_index + 10'd1;
      end

      if (real_word & vs_eol) begin
        tail_left <= 2'(TAIL);
        tail_wait <= 1'b1;
      end else if (virtual_word) begin
        tail_left <= tail_left - 2'd1;
        tail_wait <= 1'b1;
      end else begin
        tail_wait <= 1'b0;
      end

      if (real_sol) begin
        in_line <= 1'b1;
      end else if (virtual_word & (tail_left == 2'd1)) begin
        in_line <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Phase accumulators
  // ------------------------------------------------------------------
  // Each accumulator holds the position of its next output's right-most tap,
  // so bits 22:13 name the word that brings it. A pair exists only while its
  // odd pixel lies below 1920, which the limits below turn into one compare
  // on the even pixel's position.
  logic        limit_clk;
  logic [22:0] luma_limit;
  logic [22:0] chroma_limit;
  logic [22:0] luma_init;
  logic [22:0] chroma_init;
  logic [22:0] luma_pos;
  logic [22:0] luma_now;
  logic        luma_odd;
  logic        luma_odd_now;
  logic        luma_hit;
  logic [22:0] chroma_pos;
  logic [22:0] chroma_now;
  logic        chroma_first;
  logic        chroma_first_now;
  logic        chroma_exists;
  logic        chroma_more;
  logic        chroma_hit;

  scl_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (~in_line),
    .test_enable (test_mode),
    .gclk        (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    luma_limit   <= LUMA_END - 23'(cfg_h_step);
    chroma_limit <= CHROMA_END - 23'(cfg_h_step);
  end

  assign luma_init   = 23'(cfg_h_phase) + 23'(RIGHT << 12);
  assign chroma_init = 23'(cfg_h_phase) + 23'(RIGHT << 13);

  assign luma_now         = real_sol ? luma_init : luma_pos;
  assign luma_odd_now     = ~real_sol & luma_odd;
  assign chroma_now       = real_sol ? chroma_init : chroma_pos;
  assign chroma_first_now = real_sol | chroma_first;
  assign chroma_exists    = chroma_now < chroma_limit;
  assign chroma_more      = chroma_pos < chroma_limit;

  assign luma_hit   = word_event & (luma_now[22:13] == word_index)
                    & (luma_odd_now | (luma_now < luma_limit));
  assign chroma_hit = word_event & (chroma_now[22:13] == word_index) & chroma_exists;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_pos     <= 23'd0;
      luma_odd     <= 1'b0;
      chroma_pos   <= 23'd0;
      chroma_first <= 1'b0;
    end else begin
      if (luma_hit) begin
        luma_pos <= luma_now + 23'(cfg_h_step);
        luma_odd <= ~luma_odd_now;
      end else if (real_sol) begin
        luma_pos <= luma_init;
        luma_odd <= 1'b0;
      end

      if (chroma_hit) begin
        chroma_pos   <= chroma_now + 23'({cfg_h_step, 1'b0});
        chroma_first <= 1'b0;
      end else if (real_sol) begin
        chroma_pos   <= chroma_init;
        chroma_first <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Coefficient reads
  // ------------------------------------------------------------------
  // Luma reads in the cycle after its word and chroma in the one after that.
  // Words are at least two cycles apart, so the two never meet.
  logic       chroma_request;
  logic [3:0] chroma_phase;
  logic       chroma_request_first;
  logic       chroma_request_line0;
  logic       chroma_read;
  logic       chroma_read_first;
  logic       chroma_read_last;
  logic       chroma_read_line0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_request <= 1'b0;
      chroma_read    <= 1'b0;
      csh_rd_en      <= 1'b0;
    end else begin
      chroma_request <= chroma_hit & ~seq_abort;
      chroma_read    <= chroma_request & ~seq_abort;
      csh_rd_en      <= (luma_hit | chroma_request) & ~seq_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_hit) begin
      chroma_phase         <= chroma_now[12:9];
      chroma_request_first <= chroma_first_now;
      chroma_request_line0 <= line_zero_now;
    end
    if (chroma_request) begin
      chroma_read_first <= chroma_request_first;
      chroma_read_last  <= ~chroma_more;
      chroma_read_line0 <= chroma_request_line0;
    end
    csh_rd_addr <= luma_hit ? {cfg_h_bank, luma_now[11:8]} : {cfg_h_bank, chroma_phase};
  end

  // ------------------------------------------------------------------
  // Word delay
  // ------------------------------------------------------------------
  logic [4:1]       delay_valid;
  logic [4:1]       delay_virtual;
  logic [4:1]       delay_sol;
  logic [39:0]      delay_word [4:1];
  logic [5:1]       luma_job;
  logic [6:5]       luma_parity;
  logic [4:1]       luma_parity_early;
  logic [5:3]       chroma_job;
  logic [5:3]       chroma_job_first;
  logic [5:3]       chroma_job_last;
  logic [5:3]       chroma_job_line0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      luma_job    <= '0;
      chroma_job  <= '0;
    end else if (seq_abort) begin
      delay_valid <= '0;
      luma_job    <= '0;
      chroma_job  <= '0;
    end else begin
      delay_valid <= {delay_valid[3:1], word_event};
      luma_job    <= {luma_job[4:1], luma_hit};
      chroma_job  <= {chroma_job[4:3], chroma_read};
    end
  end

  always_ff @(posedge clk) begin
    delay_virtual     <= {delay_virtual[3:1], virtual_word};
    delay_sol         <= {delay_sol[3:1], real_sol};
    delay_word[1]     <= vs_word;
    for (int stage = 2; stage <= 4; stage++) begin
      delay_word[stage] <= delay_word[stage-1];
    end
    luma_parity_early <= {luma_parity_early[3:1], luma_now[12]};
    luma_parity       <= {luma_parity[5], luma_parity_early[4]};
    chroma_job_first  <= {chroma_job_first[4:3], chroma_read_first};
    chroma_job_last   <= {chroma_job_last[4:3], chroma_read_last};
    chroma_job_line0  <= {chroma_job_line0[4:3], chroma_read_line0};
  end

  // ------------------------------------------------------------------
  // Tap windows
  // ------------------------------------------------------------------
  // Entry 0 is the newest sample. The first word of a line fills the whole
  // window with its samples, which is the clamp at the left edge.
  logic       taps_clk;
  logic [9:0] luma_taps   [LUMA_DEPTH];
  logic [9:0] cb_taps     [H_TAPS];
  logic [9:0] cr_taps     [H_TAPS];
  logic [9:0] push_y0;
  logic [9:0] push_y1;
  logic [9:0] push_cb;
  logic [9:0] push_cr;

  assign push_y0 = delay_virtual[4] ? luma_taps[0] : delay_word[4][9:0];
  assign push_y1 = delay_virtual[4] ? luma_taps[0] : delay_word[4][29:20];
  assign push_cb = delay_virtual[4] ? cb_taps[0] : delay_word[4][19:10];
  assign push_cr = delay_virtual[4] ? cr_taps[0] : delay_word[4][39:30];

  scl_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (delay_valid[4]),
    .test_enable (test_mode),
    .gclk        (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    luma_taps[0] <= push_y1;
    luma_taps[1] <= push_y0;
    for (int entry = 2; entry < LUMA_DEPTH; entry++) begin
      luma_taps[entry] <= delay_sol[4] ? push_y0 : luma_taps[entry-2];
    end
    cb_taps[0] <= push_cb;
    cr_taps[0] <= push_cr;
    for (int entry = 1; entry < H_TAPS; entry++) begin
      cb_taps[entry] <= delay_sol[4] ? push_cb : cb_taps[entry-1];
      cr_taps[entry] <= delay_sol[4] ? push_cr : cr_taps[entry-1];
    end
  end

  // ------------------------------------------------------------------
  // Luma filter
  // ------------------------------------------------------------------
  // The window of a job ends at the newest sample when its right-most tap
  // is odd and one before it when even. Taps 0 to HALF-1 go in the first
  // cycle and the rest in the second.
  logic                        luma_coef_clk;
  logic [WORD_BITS-1:0]        luma_coef;
  logic                        luma_second;
  logic                        luma_in_parity;
  logic [HALF*10-1:0]          luma_pixels;
  logic [HALF*COEF_BITS-1:0]   luma_coefs;
  logic                        luma_out_valid;
  logic [9:0]                  luma_out_value;
  logic                        luma_busy;

  scl_clock_gate u_luma_coef_gate (
    .clk         (clk),
    .enable      (luma_job[4]),
    .test_enable (test_mode),
    .gclk        (luma_coef_clk)
  );

  always_ff @(posedge luma_coef_clk) begin
    luma_coef <= csh_rd_data[WORD_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_second <= 1'b0;
    end else begin
      luma_second <= luma_job[5] & ~seq_abort;
    end
  end

  assign luma_in_parity = luma_second ? luma_parity[6] : luma_parity[5];

  always_comb begin
    for (int slot = 0; slot < HALF; slot++) begin
      int tap;
      tap = luma_second ? HALF + slot : slot;
      if (tap < H_TAPS) begin
        luma_pixels[10*slot +: 10] = luma_in_parity ? luma_taps[H_TAPS - 1 - tap]
                                                     : luma_taps[H_TAPS - tap];
        luma_coefs[COEF_BITS*slot +: COEF_BITS] = luma_coef[COEF_BITS*tap +: COEF_BITS];
      end else begin
        luma_pixels[10*slot +: 10] = 10'd0;
        luma_coefs[COEF_BITS*slot +: COEF_BITS] = '0;
      end
    end
  end

  scl_hscale_dot #(
    .TAPS      (HALF),
    .COEF_BITS (COEF_BITS),
    .SUM_BITS  (SUM_BITS),
    .TAG_BITS  (1)
  ) u_luma_dot (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (seq_abort),
    .in_valid  (luma_job[5] | luma_second),
    .in_first  (~luma_second),
    .in_last   (luma_second),
    .in_tag    (1'b0),
    .in_pixels (luma_pixels),
    .in_coefs  (luma_coefs),
    .out_valid (luma_out_valid),
    .out_tag   (),
    .out_value (luma_out_value),
    .busy      (luma_busy)
  );

  // ------------------------------------------------------------------
  // Chroma filter
  // ------------------------------------------------------------------
  // A chroma job holds its own copy of both windows, because it runs for
  // four cycles and the windows move every two.
  logic                        chroma_clk;
  logic [WORD_BITS-1:0]        chroma_coef;
  logic [9:0]                  cb_window [H_TAPS];
  logic [9:0]                  cr_window [H_TAPS];
  logic                        chroma_first_job;
  logic                        chroma_last_job;
  logic                        chroma_line0_job;
  logic [1:0]                  chroma_step;
  logic                        chroma_running;
  logic [HALF*10-1:0]          chroma_pixels;
  logic [HALF*COEF_BITS-1:0]   chroma_coefs;
  logic                        chroma_out_valid;
  logic [3:0]                  chroma_out_tag;
  logic [9:0]                  chroma_out_value;
  logic                        chroma_busy;

  scl_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (chroma_job[5]),
    .test_enable (test_mode),
    .gclk        (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    chroma_coef      <= csh_rd_data[WORD_BITS-1:0];
    for (int tap = 0; tap < H_TAPS; tap++) begin
      cb_window[tap] <= cb_taps[tap];
      cr_window[tap] <= cr_taps[tap];
    end
    chroma_first_job <= chroma_job_first[5];
    chroma_last_job  <= chroma_job_last[5];
    chroma_line0_job <= chroma_job_line0[5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_running <= 1'b0;
      chroma_step    <= 2'd0;
    end else if (seq_abort) begin
      chroma_running <= 1'b0;
      chroma_step    <= 2'd0;
    end else if (chroma_job[5]) begin
      chroma_running <= 1'b1;
      chroma_step    <= 2'd0;
    end else if (chroma_running) begin
      chroma_running <= (chroma_step != 2'd3);
      chroma_step    <= chroma_step + 2'd1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < HALF; slot++) begin
      int tap;
      tap = chroma_step[0] ? HALF + slot : slot;
      if (tap < H_TAPS) begin
        chroma_pixels[10*slot +: 10] = chroma_step[1] ? cr_window[H_TAPS - 1 - tap]
                                                      : cb_window[H_TAPS - 1 - tap];
        chroma_coefs[COEF_BITS*slot +: COEF_BITS] = chroma_coef[COEF_BITS*tap +: COEF_BITS];
      end else begin
        chroma_pixels[10*slot +: 10] = 10'd0;
        chroma_coefs[COEF_BITS*slot +: COEF_BITS] = '0;
      end
    end
  end

  scl_hscale_dot #(
    .TAPS      (HALF),
    .COEF_BITS (COEF_BITS),
    .SUM_BITS  (SUM_BITS),
    .TAG_BITS  (4)
  ) u_chroma_dot (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (seq_abort),
    .in_valid  (chroma_running),
    .in_first  (~chroma_step[0]),
    .in_last   (chroma_step[0]),
    .in_tag    ({chroma_step[1], chroma_first_job, chroma_last_job, chroma_line0_job}),
    .in_pixels (chroma_pixels),
    .in_coefs  (chroma_coefs),
    .out_valid (chroma_out_valid),
    .out_tag   (chroma_out_tag),
    .out_value (chroma_out_value),
    .busy      (chroma_busy)
  );

  // ------------------------------------------------------------------
  // Pair assembly
  // ------------------------------------------------------------------
  // Luma can run up to two pixels ahead of the pair whose chroma is still
  // in the filter, so luma results wait in a four-entry queue.
  logic [9:0] luma_queue [4];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [9:0] cb_result;
  logic [9:0] cr_result;
  logic       pair_first;
  logic       pair_last;
  logic       pair_line0;
  logic       chroma_ready;
  logic       pair_out;
  logic       pair_clk;

  assign pair_out = chroma_ready & (queue_count >= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read   <= 2'd0;
      queue_write  <= 2'd0;
      queue_count  <= 3'd0;
      chroma_ready <= 1'b0;
      hs_valid     <= 1'b0;
    end else if (seq_abort) begin
      queue_read   <= 2'd0;
      queue_write  <= 2'd0;
      queue_count  <= 3'd0;
      chroma_ready <= 1'b0;
      hs_valid     <= 1'b0;
    end else begin
      if (luma_out_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pair_out) begin
        queue_read <= queue_read + 2'd2;
      end
      queue_count <= queue_count + 3'(luma_out_valid) - (pair_out ? 3'd2 : 3'd0);

      if (chroma_out_valid & chroma_out_tag[3]) begin
        chroma_ready <= 1'b1;
      end else if (pair_out) begin
        chroma_ready <= 1'b0;
      end

      hs_valid <= pair_out;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_out_valid) begin
      luma_queue[queue_write] <= luma_out_value;
    end
    if (chroma_out_valid & ~chroma_out_tag[3]) begin
      cb_result <= chroma_out_value;
    end
    if (chroma_out_valid & chroma_out_tag[3]) begin
      cr_result  <= chroma_out_value;
      pair_first <= chroma_out_tag[2];
      pair_last  <= chroma_out_tag[1];
      pair_line0 <= chroma_out_tag[0];
    end
  end

  scl_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_out),
    .test_enable (test_mode),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    hs_y0    <= luma_queue[queue_read];
    hs_y1    <= luma_queue[queue_read + 2'd1];
    hs_cb    <= cb_result;
    hs_cr    <= cr_result;
    hs_sol   <= pair_first;
    hs_eol   <= pair_last;
    hs_line0 <= pair_line0;
  end

  // ------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------
  logic busy;

  assign busy = vs_valid | in_line | (tail_left != 2'd0) | (delay_valid != '0)
              | (luma_job != '0) | luma_second | luma_busy
              | chroma_request | chroma_read | (chroma_job != '0) | chroma_running | chroma_busy
              | (queue_count != 3'd0) | chroma_ready | hs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_idle <= 1'b1;
    end else begin
      hs_idle <= ~busy;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The history below feeds only the assertions and is removed in synthesis.
  logic [2:0] recent_pairs;
  logic       recent_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_pairs <= '0;
      recent_word  <= 1'b0;
    end else begin
      recent_pairs <= {recent_pairs[1:0], hs_valid};
      recent_word  <= vs_valid;
    end
  end

  word_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(vs_valid && recent_word));

  one_coef_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(luma_hit && chroma_request));

  no_word_in_tail: assert property (@(posedge clk) disable iff (!rst_n)
    !(vs_valid && tail_left != 2'd0));

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(luma_out_valid && queue_count == 3'd4 && !pair_out));

  pair_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(hs_valid && recent_pairs != 3'd0));

endmodule

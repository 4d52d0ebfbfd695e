// Deinterlacer: pass control, line-buffer reads, motion, curve and blend.
// Each pass reads the pixel pair of the lines above (A, from LB_C), the
// previous field (P) and two fields back (TA, TB) on the pair's even pixel and
// holds it for the odd one. Pixels of the live line (B) wait in a delay line
// for that read, so the datapath is a fixed-latency pipeline with bubbles.
// The last pass of an F = 0 field has no live line and is paced here.
module scl_deinterlace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // sequencer
  input  logic         seq_line_valid,
  input  logic         seq_line_f,
  input  logic         seq_line_v,
  input  logic [9:0]   seq_line_b,
  input  logic         seq_pix_valid,
  input  logic [19:0]  seq_pix_data,
  input  logic         seq_field_active,
  input  logic         seq_abort,

  // curve
  input  logic [159:0] cfg_curve_c0,
  input  logic [175:0] cfg_curve_c1,

  // line-buffer reads
  output logic         lb_rd_en,
  output logic [9:0]   lb_rd_addr,
  output logic         lb_rd_psel,
  output logic [1:0]   lb_rd_tasel,
  output logic [1:0]   lb_rd_tbsel,
  input  logic [39:0]  lb_rd_p,
  input  logic [39:0]  lb_rd_ta,
  input  logic [39:0]  lb_rd_tb,

  // LB_C port
  output logic         lb_c_en,
  output logic         lb_c_we,
  output logic [9:0]   lb_c_addr,
  output logic [39:0]  lb_c_wdata,
  input  logic [39:0]  lb_c_rdata,

  // passes and pixels
  output logic         di_pass_start,
  output logic [9:0]   di_pass_m,
  output logic         di_pass_f,
  output logic         di_pass_end,
  output logic         di_valid,
  output logic [10:0]  di_x,
  output logic [19:0]  di_pix0,
  output logic [19:0]  di_pix1
);

  localparam logic [10:0] LAST_X     = 11'd1919;
  localparam logic [9:0]  LAST_PASS  = 10'd539;
  localparam logic [9:0]  PASS_LIMIT = 10'd540;

  // ------------------------------------------------------------------
  // Field state
  // ------------------------------------------------------------------
  logic       field_active_q;
  logic       curve_load;
  logic       field_run;
  logic [9:0] line_count;
  logic [1:0] line_mod3;
  logic [1:0] prev_mod3;
  logic       last_pass_done;

  assign curve_load = seq_field_active && !field_active_q;
  assign prev_mod3  = line_mod3 == 2'd0 ? 2'd2 : line_mod3 - 2'd1;

  // Pass selection at a line marker, with i = line_count
  // For F = 0 field line i runs pass i-1, and the first blanking line runs
  // pass N-1. For F = 1 field line i runs pass i.
  logic marker;
  logic even_field;
  logic start_live;
  logic start_last;
  logic pass_start;

  // The next field's start marker already carries the new F, so it must not
  // be taken for this field's first blanking line.
  assign marker     = seq_line_valid && field_run && !seq_abort && seq_line_b != 10'd0;
  assign even_field = !seq_line_f;
  assign start_live = marker && !seq_line_v
                   && (even_field ? line_count != 10'd0 && line_count <= PASS_LIMIT
                                  : line_count <= LAST_PASS);
  assign start_last = marker && seq_line_v && even_field && !last_pass_done
                   && line_count != 10'd0 && line_count <= PASS_LIMIT;
  assign pass_start = start_live || start_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active_q <= 1'b0;
      field_run      <= 1'b0;
      line_count     <= 10'd0;
      line_mod3      <= 2'd0;
      last_pass_done <= 1'b0;
    end else begin
      field_active_q <= seq_field_active;
      if (!seq_field_active || seq_abort) begin
        field_run      <= 1'b0;
        line_count     <= 10'd0;
        line_mod3      <= 2'd0;
        last_pass_done <= 1'b0;
      end else if (curve_load) begin
        field_run <= 1'b1;
      end else if (marker && !seq_line_v && line_count <= PASS_LIMIT) begin
        line_count <= line_count + 10'd1;
        line_mod3  <= line_mod3 == 2'd2 ? 2'd0 : line_mod3 + 2'd1;
      end else if (start_last) begin
        last_pass_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass registers
  // ------------------------------------------------------------------
  logic has_above;
  logic has_below;
  logic real_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      di_pass_start <= 1'b0;
      di_pass_m     <= 10'd0;
      di_pass_f     <= 1'b0;
      has_above     <= 1'b0;
      has_below     <= 1'b0;
      real_above    <= 1'b0;
      lb_rd_psel    <= 1'b0;
      lb_rd_tasel   <= 2'd0;
      lb_rd_tbsel   <= 2'd0;
    end else begin
      di_pass_start <= pass_start;
      if (pass_start) begin
        di_pass_m   <= even_field ? line_count - 10'd1 : line_count;
        di_pass_f   <= seq_line_f;
        has_above   <= even_field || line_count != 10'd0;
        has_below   <= !seq_line_v;
        real_above  <= even_field;
        lb_rd_psel  <= line_count[0] ^ even_field;
        // A missing line reads the buffer of the other one
        lb_rd_tasel <= (even_field || line_count != 10'd0) ? prev_mod3 : line_mod3;
        lb_rd_tbsel <= seq_line_v ? prev_mod3 : line_mod3;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pixel source, the live line or the paced last pass
  // ------------------------------------------------------------------
  logic        line_live;
  logic        pass_on;
  logic        pacing;
  logic [10:0] x;
  logic        take;
  logic        source_valid;
  logic        source_last;

  assign take         = pacing || (seq_pix_valid && line_live);
  // The paced last pass still has pacing set in the abort cycle, so the
  // abort gates the request too.
  assign source_valid = take && pass_on && !seq_abort;
  assign source_last  = x == LAST_X;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_live <= 1'b0;
      pass_on   <= 1'b0;
      pacing    <= 1'b0;
      x         <= 11'd0;
    end else if (seq_abort || !field_run) begin
      line_live <= 1'b0;
      pass_on   <= 1'b0;
      pacing    <= 1'b0;
      x         <= 11'd0;
    end else if (seq_line_valid && !pacing) begin
      line_live <= !seq_line_v;
      pass_on   <= pass_start;
      pacing    <= start_last;
      x         <= 11'd0;
    end else if (take) begin
      x <= x + 11'd1;
      if (source_last) begin
        pass_on <= 1'b0;
        pacing  <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Line-buffer requests
  // ------------------------------------------------------------------
  // The even pixel reads the pair, the odd one writes the live pair into
  // LB_C at the same address one cycle or more later.
  logic        c_read;
  logic        c_write;
  logic [19:0] even_pixel;

  assign c_read  = source_valid && !x[0] && has_above;
  assign c_write = seq_pix_valid && line_live && x[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_rd_en <= 1'b0;
      lb_c_en  <= 1'b0;
      lb_c_we  <= 1'b0;
    end else begin
      lb_rd_en <= source_valid && !x[0];
      lb_c_en  <= c_read || c_write;
      lb_c_we  <= c_write;
    end
  end

  always_ff @(posedge clk) begin
    lb_rd_addr <= x[10:1];
    lb_c_addr  <= x[10:1];
    if (seq_pix_valid && !x[0]) begin
      even_pixel <= seq_pix_data;
    end
    lb_c_wdata <= {seq_pix_data[9:0], seq_pix_data[19:10], even_pixel[9:0], even_pixel[19:10]};
  end

  // ------------------------------------------------------------------
  // Read capture and live delay
  // ------------------------------------------------------------------
  // Data read for the pair of the even pixel arriving in cycle t returns in
  // t+4 and is held until the next pair's read returns. A pixel meets it in
  // t+5, and the odd pixel, at least one cycle later, still finds it.
  logic [2:0]  read_wait;
  logic [39:0] hold_a;
  logic [39:0] hold_p;
  logic [39:0] hold_ta;
  logic [39:0] hold_tb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 3'd0;
    end else begin
      read_wait <= {read_wait[1:0], lb_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait[2]) begin
      hold_a  <= lb_c_rdata;
      hold_p  <= lb_rd_p;
      hold_ta <= lb_rd_ta;
      hold_tb <= lb_rd_tb;
    end
  end

  logic [4:0]  delay_valid;
  logic [4:0]  delay_odd;
  logic [19:0] delay_pixel [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 5'd0;
    end else if (seq_abort) begin
      delay_valid <= 5'd0;
    end else begin
      delay_valid <= {delay_valid[3:0], source_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_odd      <= {delay_odd[3:0], x[0]};
    delay_pixel[0] <= seq_pix_data;
    for (int k = 1; k < 5; k++) begin
      delay_pixel[k] <= delay_pixel[k - 1];
    end
  end

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------
  // Valid bits of stages 1 to 7, with di_valid as stage 8
  logic [7:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 7'd0;
      di_valid <= 1'b0;
    end else if (seq_abort) begin
      valid    <= 7'd0;
      di_valid <= 1'b0;
    end else begin
      valid    <= {valid[6:1], delay_valid[4]};
      di_valid <= valid[7];
    end
  end

  // Stage 1, components of this pixel
  logic       odd;
  logic [9:0] a_y;
  logic [9:0] a_c;
  logic [9:0] b_y;
  logic [9:0] b_c;
  logic [9:0] p_y;
  logic [9:0] p_c;
  logic [9:0] ta_y;
  logic [9:0] tb_y;

  assign odd = delay_odd[4];

  always_ff @(posedge clk) begin
    a_y  <= odd ? hold_a[29:20]  : hold_a[9:0];
    a_c  <= odd ? hold_a[39:30]  : hold_a[19:10];
    p_y  <= odd ? hold_p[29:20]  : hold_p[9:0];
    p_c  <= odd ? hold_p[39:30]  : hold_p[19:10];
    ta_y <= odd ? hold_ta[29:20] : hold_ta[9:0];
    tb_y <= odd ? hold_tb[29:20] : hold_tb[9:0];
    b_y  <= delay_pixel[4][19:10];
    b_c  <= delay_pixel[4][9:0];
  end

  // Stage 2, motion terms and line average
  // A missing line gives no motion term and averages the other line with
  // itself.
  logic [10:0] above_rise;
  logic [10:0] above_fall;
  logic [10:0] below_rise;
  logic [10:0] below_fall;
  logic [9:0]  first_y;
  logic [9:0]  first_c;
  logic [9:0]  second_y;
  logic [9:0]  second_c;
  logic [10:0] pair_sum_y;
  logic [10:0] pair_sum_c;

  assign above_rise = {1'b0, a_y} - {1'b0, ta_y};
  assign above_fall = {1'b0, ta_y} - {1'b0, a_y};
  assign below_rise = {1'b0, b_y} - {1'b0, tb_y};
  assign below_fall = {1'b0, tb_y} - {1'b0, b_y};

  assign first_y    = has_above ? a_y : b_y;
  assign first_c    = has_above ? a_c : b_c;
  assign second_y   = has_below ? b_y : a_y;
  assign second_c   = has_below ? b_c : a_c;
  assign pair_sum_y = {1'b0, first_y} + {1'b0, second_y} + 11'd1;
  assign pair_sum_c = {1'b0, first_c} + {1'b0, second_c} + 11'd1;

  logic [9:0]  motion_above;
  logic [9:0]  motion_below;
  logic [9:0]  average_y2;
  logic [9:0]  average_c2;
  logic [9:0]  prev_y2;
  logic [9:0]  prev_c2;
  logic [19:0] real2;

  always_ff @(posedge clk) begin
    if (!has_above) begin
      motion_above <= 10'd0;
    end else if (above_rise[10]) begin
      motion_above <= above_fall[9:0];
    end else begin
      motion_above <= above_rise[9:0];
    end
    if (!has_below) begin
      motion_below <= 10'd0;
    end else if (below_rise[10]) begin
      motion_below <= below_fall[9:0];
    end else begin
      motion_below <= below_rise[9:0];
    end
    average_y2 <= pair_sum_y[10:1];
    average_c2 <= pair_sum_c[10:1];
    prev_y2    <= p_y;
    prev_c2    <= p_c;
    real2      <= real_above ? {a_y, a_c} : {b_y, b_c};
  end

  // Stage 3, motion and P - L
  logic [9:0]  motion;
  logic [10:0] difference_y [3:6];
  logic [10:0] difference_c [3:6];
  logic [9:0]  average_y [3:6];
  logic [9:0]  average_c [3:6];
  logic [19:0] real_pixel [3:7];

  always_ff @(posedge clk) begin
    motion          <= motion_above > motion_below ? motion_above : motion_below;
    difference_y[3] <= {1'b0, prev_y2} - {1'b0, average_y2};
    difference_c[3] <= {1'b0, prev_c2} - {1'b0, average_c2};
    average_y[3]    <= average_y2;
    average_c[3]    <= average_c2;
    real_pixel[3]   <= real2;
  end

  // Stages 4 to 6, curve while the rest waits
  logic [7:0] alpha;

  scl_deinterlace_curve u_curve (
    .clk          (clk),
    .test_mode    (test_mode),
    .curve_load   (curve_load),
    .cfg_curve_c0 (cfg_curve_c0),
    .cfg_curve_c1 (cfg_curve_c1),
    .motion       (motion),
    .alpha        (alpha)
  );

  always_ff @(posedge clk) begin
    for (int s = 4; s <= 6; s++) begin
      difference_y[s] <= difference_y[s - 1];
      difference_c[s] <= difference_c[s - 1];
      average_y[s]    <= average_y[s - 1];
      average_c[s]    <= average_c[s - 1];
    end
    for (int s = 4; s <= 7; s++) begin
      real_pixel[s] <= real_pixel[s - 1];
    end
  end

  // Stage 7, blend rows in carry-save form
  logic [9:0] interpolated_y;
  logic [9:0] interpolated_c;

  scl_deinterlace_blend u_blend_y (
    .clk        (clk),
    .alpha      (alpha),
    .difference (difference_y[6]),
    .average    (average_y[6]),
    .result     (interpolated_y)
  );

  scl_deinterlace_blend u_blend_c (
    .clk        (clk),
    .alpha      (alpha),
    .difference (difference_c[6]),
    .average    (average_c[6]),
    .result     (interpolated_c)
  );

  // Stage 8, outputs
  // Frame line 2m is pix0. It is the real line A for F = 0 and the
  // interpolated line for F = 1.
  always_ff @(posedge clk) begin
    di_pix0 <= real_above ? real_pixel[7] : {interpolated_y, interpolated_c};
    di_pix1 <= real_above ? {interpolated_y, interpolated_c} : real_pixel[7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      di_x        <= 11'd0;
      di_pass_end <= 1'b0;
    end else begin
      if (pass_start) begin
        di_x <= 11'd0;
      end else if (di_valid) begin
        di_x <= di_x + 11'd1;
      end
      di_pass_end <= di_valid && di_x == LAST_X && !seq_abort;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  logic check_pass_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pass_open <= 1'b0;
    end else if (seq_abort || di_pass_end) begin
      check_pass_open <= 1'b0;
    end else if (di_pass_start) begin
      check_pass_open <= 1'b1;
    end
  end

  // A pass starts only after the previous one has left the pipeline
  pass_after_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !pass_start || !check_pass_open);

  // Reads stay inside the pass and on its own buffers
  read_in_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !(lb_rd_en || (lb_c_en && !lb_c_we)) || check_pass_open);

  read_p_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !lb_rd_en || lb_rd_psel == di_pass_m[0]);

  read_ta_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !lb_rd_en
    || lb_rd_tasel == (!di_pass_f ? 2'(di_pass_m % 10'd3)
                     : di_pass_m == 10'd0 ? 2'd0
                     : 2'((di_pass_m + 10'd2) % 10'd3)));

  read_tb_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !lb_rd_en
    || lb_rd_tbsel == (di_pass_f ? 2'(di_pass_m % 10'd3)
                     : has_below ? 2'((di_pass_m + 10'd1) % 10'd3)
                     : 2'(di_pass_m % 10'd3)));

  // LB_C holds no line above in pass 0 of F = 1, and takes one access a cycle
  read_c_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !(lb_c_en && !lb_c_we) || !di_pass_f || di_pass_m != 10'd0);

  lb_c_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(c_read && c_write));

endmodule

// Unit testbench for scl_video_in and scl_video_fifo
module tb_video;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PS      = 10000;
  localparam int FIELDS      = 160;
  localparam int RESET_SWEEP = 12;

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------
  int     vid_ps;
  int     seed;
  bit     overflow_run;
  longint vid_phase_ps;

  initial begin
    if (!$value$plusargs("vid_ps=%d", vid_ps)) begin
      vid_ps = 13468;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    overflow_run = $test$plusargs("overflow");
    void'($urandom(seed));
    vid_phase_ps = longint'($urandom_range(vid_ps - 1, 0));
  end

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic vid_clk = 1'b0;
  logic rst_n = 1'b0;
  logic vid_rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #1;
    #(vid_phase_ps);
    forever begin
      #(vid_ps / 2) vid_clk = ~vid_clk;
      #(vid_ps - vid_ps / 2) vid_clk = ~vid_clk;
    end
  end

  logic core_rst_n;
  logic video_rst_n;
  logic fifo_core_rst_n;
  logic fifo_video_rst_n;

  scl_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  scl_reset_sync u_rst_sync_video (
    .clk       (vid_clk),
    .rst_in_n  (vid_rst_n),
    .test_mode (test_mode),
    .rst_out_n (video_rst_n)
  );

  // Joint FIFO reset, as in mirbat_scl
  logic core_held_n;
  logic video_held_n;
  logic fifo_joint_q_n;
  logic fifo_joint_rst_in_n;

  scl_sync #(
    .WIDTH (2)
  ) u_joint_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_rst_n, video_rst_n}),
    .q     ({core_held_n, video_held_n})
  );

  always_ff @(posedge clk) begin
    fifo_joint_q_n <= core_held_n | video_held_n;
  end

  assign fifo_joint_rst_in_n = test_mode ? (rst_n | vid_rst_n) : fifo_joint_q_n;

  scl_reset_sync u_rst_sync_fifo_core (
    .clk       (clk),
    .rst_in_n  (fifo_joint_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  scl_reset_sync u_rst_sync_fifo_video (
    .clk       (vid_clk),
    .rst_in_n  (fifo_joint_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_video_rst_n)
  );

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------
  logic [19:0] vid_data = {10'h040, 10'h200};
  logic        wr_valid;
  logic [21:0] wr_word;
  logic        video_core_running;
  logic        rd_valid;
  logic [21:0] rd_word;
  logic        core_video_running;
  logic        core_overflow;

  scl_video_in u_video_in (
    .vid_clk      (vid_clk),
    .vid_rst_n    (video_rst_n),
    .vid_data     (vid_data),
    .core_running (video_core_running),
    .wr_valid     (wr_valid),
    .wr_word      (wr_word)
  );

  scl_video_fifo u_video_fifo (
    .vid_clk            (vid_clk),
    .vid_rst_n          (video_rst_n),
    .fifo_video_rst_n   (fifo_video_rst_n),
    .wr_valid           (wr_valid),
    .wr_word            (wr_word),
    .video_core_running (video_core_running),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fifo_core_rst_n    (fifo_core_rst_n),
    .rd_valid           (rd_valid),
    .rd_word            (rd_word),
    .core_video_running (core_video_running),
    .core_overflow      (core_overflow)
  );

  // ------------------------------------------------------------------
  // Stream generator
  // ------------------------------------------------------------------
  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;

  // Samples to send, each with a trigger mark (1 packet, 2 pixel)
  logic [19:0] samples [$];
  int          marks [$];
  int          sample_field [$];

  // Words the FIFO must deliver, field f from word field_first[f] on
  logic [21:0] expected [$];
  int          field_first [FIELDS + 1];

  function automatic logic [9:0] st291(input logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  function automatic logic [9:0] xyz(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic logic [21:0] marker_word(input bit f, input bit v, input int b);
    return {2'b01, f, v, 8'd0, 10'(b)};
  endfunction

  function automatic logic [21:0] first_word(input logic [7:0] sdid);
    return {2'b10, 1'b1, 11'd0, sdid};
  endfunction

  function automatic logic [21:0] data_word(input logic [7:0] value);
    return {2'b10, 12'd0, value};
  endfunction

  function automatic logic [21:0] end_word(input bit good);
    return {2'b10, 1'b0, 1'b1, good, 17'd0};
  endfunction

  function automatic void push(input logic [9:0] y, input logic [9:0] c, input int f, input int mark = 0);
    samples.push_back({y, c});
    marks.push_back(mark);
    sample_field.push_back(f);
  endfunction

  function automatic void push_trs(input bit f_bit, input bit v, input bit h, input int f);
    push(10'h3FF, 10'h3FF, f);
    push(10'h000, 10'h000, f);
    push(10'h000, 10'h000, f);
    push(xyz(f_bit, v, h), xyz(f_bit, v, h), f);
  endfunction

  function automatic void push_filler(input int count, input int f);
    for (int i = 0; i < count; i++) begin
      push(BLANK_Y, BLANK_C, f);
    end
  endfunction

  // A packet of `count` user words (of `dc` announced); `expect_words`
  // appends what the receiver must write for it
  function automatic void push_packet(input int f, input logic [7:0] did, input logic [7:0] sdid,
                                      input int dc, input int count, input bit corrupt,
                                      input bit expect_words, input int mark_at = -1);
    logic [8:0] sum;
    logic [7:0] value;
    logic [9:0] check;
    push(10'h000, BLANK_C, f);
    push(10'h3FF, BLANK_C, f);
    push(10'h3FF, BLANK_C, f);
    push(st291(did), BLANK_C, f);
    push(st291(sdid), BLANK_C, f);
    push(st291(8'(dc)), BLANK_C, f);
    sum = st291(did) + st291(sdid) + st291(8'(dc));
    if (expect_words) begin
      expected.push_back(first_word(sdid));
    end
    for (int i = 0; i < count; i++) begin
      value = 8'($urandom);
      push(st291(value), BLANK_C, f, (i == mark_at) ? 1 : 0);
      sum = sum + st291(value);
      if (expect_words) begin
        expected.push_back(data_word(value));
      end
    end
    if (count == dc) begin
      check = {~sum[8], sum};
      if (corrupt) begin
        check = check ^ 10'h001;
      end
      push(check, BLANK_C, f);
      if (expect_words) begin
        expected.push_back(end_word(!corrupt));
      end
    end
  endfunction

  // Blanking line: EAV, horizontal blanking, SAV, then the active part
  function automatic void blank_line(input int f, input bit f_bit, input int b, input int content);
    push_trs(f_bit, 1'b1, 1'b1, f);
    push_filler(6, f);
    if (content == 5) begin
      // Packet in horizontal blanking: not in the active part, ignored
      push_packet(f, 8'h51, 8'h10, 16, 16, 1'b0, 1'b0);
      push_filler(2, f);
    end
    push_trs(f_bit, 1'b1, 1'b0, f);
    expected.push_back(marker_word(f_bit, 1'b1, b));
    case (content)
      1: begin
        // Good control packet right after SAV, then a zero-length packet
        push_packet(f, 8'h51, 8'h10, 16, 16, 1'b0, 1'b1, 5);
        push_filler(3, f);
        push_packet(f, 8'h51, 8'h40, 0, 0, 1'b0, 1'b1);
      end
      2: begin
        // Curve packet with a bad checksum
        push_filler(4, f);
        push_packet(f, 8'h51, 8'h11, 48, 48, 1'b1, 1'b1);
      end
      3: begin
        // Foreign DID, ignored whole, then a good field index packet
        push_packet(f, 8'h52, 8'h10, 16, 16, 1'b0, 1'b0);
        push_packet(f, 8'h51, 8'h01, 1, 1, 1'b0, 1'b1);
      end
      4: begin
        // Coefficient packet cut by the EAV after ten words. The code's
        // 3FF and first 000 still go out as data before the bad end word.
        push_filler(8, f);
        push_packet(f, 8'h51, 8'h20, 64, 10, 1'b0, 1'b1);
        expected.push_back(data_word(8'hFF));
        expected.push_back(data_word(8'h00));
        expected.push_back(end_word(1'b0));
        return;
      end
      default: begin
      end
    endcase
    push_filler(12, f);
  endfunction

  function automatic void active_line(input int f, input bit f_bit, input int b, input bit mark);
    logic [9:0] y;
    logic [9:0] c;
    push_trs(f_bit, 1'b0, 1'b1, f);
    push_filler(6, f);
    push_trs(f_bit, 1'b0, 1'b0, f);
    expected.push_back(marker_word(f_bit, 1'b0, b));
    for (int x = 0; x < 1920; x++) begin
      y = 10'($urandom_range(1019, 4));
      c = 10'($urandom_range(1019, 4));
      // An ancillary flag inside active video is only pixel data
      if (x == 30) begin
        y = 10'h000;
      end
      if ((x == 31) || (x == 32)) begin
        y = 10'h3FF;
      end
      push(y, c, f, (mark && (x == 100)) ? 2 : 0);
      expected.push_back({2'b00, y, c});
    end
  endfunction

  // Field f: six blanking lines with packets, two active lines, one
  // blanking line. Field 2 instead has 1,030 short lines to reach the
  // saturation of b.
  function automatic void make_field(input int f, input bit mark);
    bit f_bit;
    f_bit = f[0];
    field_first[f] = expected.size();
    if (f == 2) begin
      for (int b = 0; b < 1030; b++) begin
        blank_line(f, f_bit, (b > 1023) ? 1023 : b, 0);
      end
    end else begin
      for (int b = 0; b < 6; b++) begin
        blank_line(f, f_bit, b, b);
      end
      active_line(f, f_bit, 6, mark);
      active_line(f, f_bit, 7, 1'b0);
      blank_line(f, f_bit, 8, 0);
    end
    field_first[f + 1] = expected.size();
  endfunction

  // ------------------------------------------------------------------
  // Reset events: three kinds, two places, RESET_SWEEP clk offsets
  // ------------------------------------------------------------------
  localparam int EVENTS      = 3 * 2 * RESET_SWEEP;
  localparam int FIRST_EVENT = 4;

  int event_field [EVENTS];
  int event_kind [EVENTS];
  int event_place [EVENTS];
  int event_offset [EVENTS];
  bit field_cut [FIELDS];
  int field_event [FIELDS];

  initial begin
    for (int f = 0; f < FIELDS; f++) begin
      field_event[f] = -1;
    end
    for (int e = 0; e < EVENTS; e++) begin
      event_kind[e]   = e / (2 * RESET_SWEEP);
      event_place[e]  = (e / RESET_SWEEP) % 2;
      event_offset[e] = e % RESET_SWEEP;
      event_field[e]  = FIRST_EVENT + 2 * e;
      field_event[event_field[e]] = e;
    end
  end

  // ------------------------------------------------------------------
  // Sender
  // ------------------------------------------------------------------
  int  send_field = 0;
  int  sent = 0;
  bit  stream_done = 0;
  event packet_mark;
  event pixel_mark;

  initial begin
    // Field 0 is a partial field with F = 1, so field 1 is the first start
    for (int f = 0; f < FIELDS; f++) begin
      make_field(f, field_event[f] >= 0);
    end
    while (samples.size() > 0) begin
      @(posedge vid_clk);
      vid_data <= samples[0];
      send_field = sample_field[0];
      if (marks[0] == 1) begin
        -> packet_mark;
      end
      if (marks[0] == 2) begin
        -> pixel_mark;
      end
      void'(samples.pop_front());
      void'(marks.pop_front());
      void'(sample_field.pop_front());
      sent++;
    end
    stream_done = 1;
  end

  // ------------------------------------------------------------------
  // Reset driver
  // ------------------------------------------------------------------
  int reset_ps;
  int resets_done = 0;
  bit check_overflow_clear = 0;

  task automatic hold_reset(input int kind);
    if (kind != 1) begin
      vid_rst_n = 1'b0;
    end
    if (kind != 0) begin
      rst_n = 1'b0;
    end
    #(reset_ps);
    vid_rst_n = 1'b1;
    rst_n     = 1'b1;
  endtask

  initial begin
    // Minimum length: 32 clk and 16 vid_clk cycles, whichever is longer
    reset_ps = (32 * CLK_PS > 16 * vid_ps) ? 32 * CLK_PS : 16 * vid_ps;
    #(reset_ps);
    vid_rst_n = 1'b1;
    rst_n     = 1'b1;
    for (int e = 0; e < EVENTS; e++) begin
      if (overflow_run && (event_kind[e] != 1)) begin
        continue;
      end
      if (event_place[e] == 0) begin
        do @(packet_mark); while (send_field != event_field[e]);
      end else begin
        do @(pixel_mark); while (send_field != event_field[e]);
      end
      repeat (event_offset[e]) @(posedge clk);
      #($urandom_range(CLK_PS - 1, 0));
      field_cut[event_field[e]] = 1;
      hold_reset(event_kind[e]);
      resets_done++;
      if (overflow_run) begin
        check_overflow_clear = 1;
        repeat (40) @(posedge clk);
        check_overflow_clear = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------------
  int  errors = 0;
  int  words = 0;
  int  check_field = 1;
  int  check_index = 0;
  int  fields_whole = 0;
  int  fields_cut = 0;
  int  field_size;
  bit  overflow_seen = 0;
  bit  running_q = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %0t ps: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (!core_rst_n && rd_valid) begin
      fail("word delivered while the core is in reset");
    end
    if (core_overflow) begin
      overflow_seen = 1;
      if (!overflow_run) begin
        fail("overflow flag in a run without overflow");
      end
      if (check_overflow_clear && core_rst_n) begin
        fail("overflow flag still set after a core reset");
      end
    end
    if (rd_valid && !overflow_run) begin
      words++;
      field_size = field_first[check_field + 1] - field_first[check_field];
      if ((check_index < field_size) && (rd_word == expected[field_first[check_field] + check_index])) begin
        check_index++;
      end else if ((check_field + 1 < FIELDS) && (rd_word == expected[field_first[check_field + 1]])
                   && ((check_index == field_size) || field_cut[check_field])) begin
        if (check_index == field_size) begin
          fields_whole++;
        end else begin
          fields_cut++;
        end
        check_field++;
        check_index = 1;
      end else if (check_index < field_size) begin
        fail($sformatf("field %0d word %0d: got %06h, expected %06h", check_field, check_index,
                       rd_word, expected[field_first[check_field] + check_index]));
      end else begin
        fail($sformatf("field %0d: got %06h after its last word", check_field, rd_word));
      end
    end
  end

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------
  initial begin
    fork
      begin
        wait (stream_done);
        repeat (100) @(posedge clk);
      end
      begin
        #(64'd20_000_000_000);
        fail("watchdog");
      end
    join_any
    if (overflow_run) begin
      if (!overflow_seen) begin
        fail("no overflow flag with a fast video clock");
      end
    end else begin
      if (check_field != FIELDS - 1) begin
        fail($sformatf("stream stopped in field %0d", check_field));
      end
      if (fields_cut != resets_done) begin
        fail($sformatf("%0d fields cut by %0d resets", fields_cut, resets_done));
      end
    end
    $display("vid_ps %0d seed %0d: %0d samples, %0d words, %0d whole fields, %0d cut fields, %0d resets",
             vid_ps, seed, sent, words, fields_whole, fields_cut, resets_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

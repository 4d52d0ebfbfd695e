// Deinterlacer unit testbench: line markers and live pixels with bubbles,
// line buffers served from behavioural memories, outputs against vectors
`timescale 1ns/1ps
module tb_deinterlace;

  localparam int MAX_FIELDS = 8;
  localparam int MAX_LINES  = 8;
  localparam int PIXELS     = 1920;
  localparam int WORDS      = 960;
  localparam int PREV_LINES = MAX_LINES + 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic         seq_line_valid = 1'b0;
  logic         seq_line_f = 1'b0;
  logic         seq_line_v = 1'b1;
  logic [9:0]   seq_line_b = 10'd0;
  logic         seq_pix_valid = 1'b0;
  logic [19:0]  seq_pix_data = 20'd0;
  logic         seq_field_active = 1'b0;
  logic         seq_abort = 1'b0;
  logic [159:0] cfg_curve_c0 = '0;
  logic [175:0] cfg_curve_c1 = '0;
  logic         lb_rd_en;
  logic [9:0]   lb_rd_addr;
  logic         lb_rd_psel;
  logic [1:0]   lb_rd_tasel;
  logic [1:0]   lb_rd_tbsel;
  logic [39:0]  lb_rd_p;
  logic [39:0]  lb_rd_ta;
  logic [39:0]  lb_rd_tb;
  logic         lb_c_en;
  logic         lb_c_we;
  logic [9:0]   lb_c_addr;
  logic [39:0]  lb_c_wdata;
  logic [39:0]  lb_c_rdata;
  logic         di_pass_start;
  logic [9:0]   di_pass_m;
  logic         di_pass_f;
  logic         di_pass_end;
  logic         di_valid;
  logic [10:0]  di_x;
  logic [19:0]  di_pix0;
  logic [19:0]  di_pix1;

  scl_deinterlace dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .seq_line_valid   (seq_line_valid),
    .seq_line_f       (seq_line_f),
    .seq_line_v       (seq_line_v),
    .seq_line_b       (seq_line_b),
    .seq_pix_valid    (seq_pix_valid),
    .seq_pix_data     (seq_pix_data),
    .seq_field_active (seq_field_active),
    .seq_abort        (seq_abort),
    .cfg_curve_c0     (cfg_curve_c0),
    .cfg_curve_c1     (cfg_curve_c1),
    .lb_rd_en         (lb_rd_en),
    .lb_rd_addr       (lb_rd_addr),
    .lb_rd_psel       (lb_rd_psel),
    .lb_rd_tasel      (lb_rd_tasel),
    .lb_rd_tbsel      (lb_rd_tbsel),
    .lb_rd_p          (lb_rd_p),
    .lb_rd_ta         (lb_rd_ta),
    .lb_rd_tb         (lb_rd_tb),
    .lb_c_en          (lb_c_en),
    .lb_c_we          (lb_c_we),
    .lb_c_addr        (lb_c_addr),
    .lb_c_wdata       (lb_c_wdata),
    .lb_c_rdata       (lb_c_rdata),
    .di_pass_start    (di_pass_start),
    .di_pass_m        (di_pass_m),
    .di_pass_f        (di_pass_f),
    .di_pass_end      (di_pass_end),
    .di_valid         (di_valid),
    .di_x             (di_x),
    .di_pix0          (di_pix0),
    .di_pix1          (di_pix1)
  );

  // Vectors
  logic [31:0] info [1 + 2 * MAX_FIELDS];
  logic [10:0] curve [32 * MAX_FIELDS];
  logic [19:0] live [MAX_FIELDS * MAX_LINES * PIXELS];
  logic [39:0] prev [MAX_FIELDS * PREV_LINES * WORDS];
  logic [39:0] back [MAX_FIELDS * PREV_LINES * WORDS];
  logic [39:0] expect_pixels [MAX_FIELDS * MAX_LINES * PIXELS];

  int   errors = 0;
  int   cycle = 0;
  int   seed = 1;
  int   abort_field = -1;
  int   abort_delay = -1;
  int   fields = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Line buffers
  // ------------------------------------------------------------------
  logic [39:0] lb_p_mem [2][WORDS];
  logic [39:0] lb_t_mem [3][WORDS];
  logic [39:0] lb_c_mem [1024];
  logic [39:0] rd_p_pipe [2];
  logic [39:0] rd_ta_pipe [2];
  logic [39:0] rd_tb_pipe [2];
  logic [39:0] rd_c_pipe [2];

  int field_index = 0;
  int pass_m = -1;
  int pass_f = 0;
  int pass_n = 0;
  bit pass_open = 1'b0;
  bit aborted = 1'b0;

  function automatic logic [39:0] noise();
    return {$urandom, $urandom} & 40'hff_ffff_ffff;
  endfunction

  // Load the buffers as the fetch would have them during pass m, with the
  // lines that the pass reads and the next ones in the buffers being filled
  task automatic load_buffers(input int f_index, input int m, input int f);
    int base;
    base = f_index * PREV_LINES * WORDS;
    for (int w = 0; w < WORDS; w++) begin
      lb_p_mem[m % 2][w]       = prev[base + m * WORDS + w];
      lb_p_mem[(m + 1) % 2][w] = prev[base + (m + 1) * WORDS + w];
      // back[] holds T line k at index k + 1
      if (f == 0) begin
        lb_t_mem[m % 3][w]       = back[base + (m + 1) * WORDS + w];
        lb_t_mem[(m + 1) % 3][w] = back[base + (m + 2) * WORDS + w];
        lb_t_mem[(m + 2) % 3][w] = back[base + (m + 3) * WORDS + w];
      end else begin
        lb_t_mem[(m + 2) % 3][w] = back[base + m * WORDS + w];
        lb_t_mem[m % 3][w]       = back[base + (m + 1) * WORDS + w];
        lb_t_mem[(m + 1) % 3][w] = back[base + (m + 2) * WORDS + w];
      end
    end
  endtask

  always @(posedge clk) begin
    logic [39:0] c_word;
    c_word = noise();
    if (lb_c_en && lb_c_we) begin
      lb_c_mem[lb_c_addr] = lb_c_wdata;
    end else if (lb_c_en) begin
      c_word = lb_c_mem[lb_c_addr];
    end
    rd_c_pipe[0] <= c_word;
    rd_c_pipe[1] <= rd_c_pipe[0];
    lb_c_rdata   <= rd_c_pipe[1];

    rd_p_pipe[0]  <= lb_rd_en ? lb_p_mem[lb_rd_psel][lb_rd_addr] : noise();
    rd_ta_pipe[0] <= lb_rd_en ? lb_t_mem[lb_rd_tasel][lb_rd_addr] : noise();
    rd_tb_pipe[0] <= lb_rd_en ? lb_t_mem[lb_rd_tbsel][lb_rd_addr] : noise();
    rd_p_pipe[1]  <= rd_p_pipe[0];
    rd_ta_pipe[1] <= rd_ta_pipe[0];
    rd_tb_pipe[1] <= rd_tb_pipe[0];
    lb_rd_p       <= rd_p_pipe[1];
    lb_rd_ta      <= rd_ta_pipe[1];
    lb_rd_tb      <= rd_tb_pipe[1];
  end

  // Reads of buffers the pass does not own
  always @(posedge clk) begin
    if (lb_rd_en) begin
      if (!pass_open) begin
        fail("line-buffer read outside a pass");
      end else begin
        int ta;
        int tb;
        bit has_a;
        bit has_b;
        has_a = pass_f == 0 || pass_m >= 1;
        has_b = pass_f == 1 || pass_m + 1 < pass_n;
        ta = pass_f == 0 ? pass_m % 3 : (pass_m + 2) % 3;
        tb = pass_f == 0 ? (pass_m + 1) % 3 : pass_m % 3;
        if (!has_a) ta = tb;
        if (!has_b) tb = ta;
        if (lb_rd_psel != 1'(pass_m % 2) || lb_rd_tasel != 2'(ta) || lb_rd_tbsel != 2'(tb)) begin
          fail($sformatf("pass %0d reads P%0d TA%0d TB%0d", pass_m, lb_rd_psel, lb_rd_tasel, lb_rd_tbsel));
        end
      end
    end
    if (lb_c_en && !lb_c_we && (!pass_open || (pass_f == 1 && pass_m == 0))) begin
      fail("LB_C read with no line above");
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------
  int expected_m = 0;
  int out_x = 0;
  int start_cycle = 0;
  int passes_seen = 0;
  int pixels_seen = 0;
  int first_pixel_min = 1000;
  bit last_valid_was_end = 1'b0;

  always @(posedge clk) begin
    bit was_last;
    if (di_pass_start) begin
      if (pass_open) begin
        fail("pass start before the previous pass ended");
      end
      if (aborted) begin
        fail("pass start after an abort in the same field");
      end
      if (int'(di_pass_m) != expected_m || int'(di_pass_f) != pass_f) begin
        fail($sformatf("pass start m %0d f %0d, expected m %0d f %0d", di_pass_m, di_pass_f, expected_m, pass_f));
      end
      pass_m = int'(di_pass_m);
      pass_open = 1'b1;
      load_buffers(field_index, pass_m, pass_f);
      expected_m++;
      out_x = 0;
      start_cycle = cycle;
      passes_seen++;
    end

    was_last = di_valid && out_x == PIXELS - 1;
    if (di_valid) begin
      int index;
      logic [39:0] want;
      if (!pass_open || aborted) begin
        fail("di_valid outside a pass");
      end else begin
        if (out_x == 0 && cycle - start_cycle < 12) begin
          fail($sformatf("first di_valid %0d cycles after pass start", cycle - start_cycle));
        end
        if (out_x == 0 && cycle - start_cycle < first_pixel_min) begin
          first_pixel_min = cycle - start_cycle;
        end
        index = (field_index * MAX_LINES + pass_m) * PIXELS + out_x;
        want = expect_pixels[index];
        if (int'(di_x) != out_x || {di_pix0, di_pix1} != want) begin
          fail($sformatf("field %0d pass %0d x %0d (di_x %0d): got %05x %05x, expected %05x %05x",
                         field_index, pass_m, out_x, di_x, di_pix0, di_pix1, want[39:20], want[19:0]));
        end
      end
      out_x++;
      pixels_seen++;
    end

    if (di_pass_end) begin
      if (!last_valid_was_end) begin
        fail("di_pass_end not right after the last di_valid");
      end
      if (out_x != PIXELS) begin
        fail($sformatf("pass %0d ended after %0d pixels", pass_m, out_x));
      end
      pass_open = 1'b0;
    end else if (last_valid_was_end) begin
      fail("no di_pass_end after the last di_valid");
    end

    last_valid_was_end <= was_last;
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  // Inputs change on the falling edge, away from the DUT's sampling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic marker(input int f, input bit v, input int b);
    @(negedge clk);
    seq_line_valid = 1'b1;
    seq_line_f     = 1'(f);
    seq_line_v     = v;
    seq_line_b     = 10'(b);
    @(negedge clk);
    seq_line_valid = 1'b0;
  endtask

  // Pixels at a random pace: mostly one every 1.35 cycles as from the
  // video FIFO, with runs of back-to-back pixels and some longer gaps
  task automatic line_pixels(input int f_index, input int line, input int stop_at);
    int style;
    style = $urandom_range(0, 2);
    for (int x = 0; x < PIXELS; x++) begin
      int gap;
      if (x == stop_at) begin
        seq_abort = 1'b1;
        @(negedge clk);
        seq_abort = 1'b0;
        return;
      end
      case (style)
        0: gap = ($urandom_range(0, 99) < 26) ? 1 : 0;
        1: gap = 0;
        default: gap = ($urandom_range(0, 99) < 10) ? $urandom_range(1, 6) : 0;
      endcase
      if (x == 0 && $urandom_range(0, 1) == 1) begin
        gap = 0;
      end
      repeat (gap) @(negedge clk);
      seq_pix_valid = 1'b1;
      seq_pix_data  = live[(f_index * MAX_LINES + line) * PIXELS + x];
      @(negedge clk);
      seq_pix_valid = 1'b0;
      seq_pix_data  = 20'($urandom);
    end
  endtask

  // Abort abort_delay cycles after the last active pixel, which stands for
  // the EAV. The first blanking line's marker follows EAV_TO_SAV cycles after
  // it (280 samples of horizontal blanking), so for F = 0 a later abort meets
  // the paced last pass.
  localparam int EAV_TO_SAV = 377;

  task automatic abort_after_video(input int f, input int n);
    if (abort_delay <= EAV_TO_SAV) begin
      idle(abort_delay);
    end else begin
      idle(EAV_TO_SAV - 1);
      marker(f, 1'b1, 20 + n);
      idle(abort_delay - EAV_TO_SAV - 1);
    end
    @(negedge clk);
    seq_abort = 1'b1;
    @(negedge clk);
    seq_abort = 1'b0;
    $display("field %0d: abort %0d cycles after its last active pixel, pass %0d open %0b, %0d pixels out",
             field_index, abort_delay, pass_m, pass_open, out_x);
    aborted = 1'b1;
    pass_open = 1'b0;
    seq_field_active = 1'b0;
    idle(300);
  endtask

  task automatic run_field(input int f_index);
    int f;
    int n;
    int stop_line;
    int stop_x;
    f = int'(info[1 + 2 * f_index]);
    n = int'(info[2 + 2 * f_index]);
    for (int e = 0; e < 16; e++) begin
      cfg_curve_c0[e * 10 +: 10] = curve[32 * f_index + e][9:0];
      cfg_curve_c1[e * 11 +: 11] = curve[32 * f_index + 16 + e];
    end
    field_index = f_index;
    pass_f = f;
    pass_n = n;
    expected_m = 0;
    aborted = 1'b0;
    stop_line = -1;
    stop_x = -1;
    if (f_index == abort_field && abort_delay < 0) begin
      stop_line = n / 2;
      stop_x = $urandom_range(100, 1800);
    end

    // Field start and blanking up to the commit
    seq_field_active = 1'b0;
    for (int b = 0; b < 16; b++) begin
      marker(f, 1'b1, b);
      idle($urandom_range(3, 40));
    end
    marker(f, 1'b1, 16);
    idle(20);
    seq_field_active = 1'b1;
    idle(5);
    for (int b = 17; b < 20; b++) begin
      marker(f, 1'b1, b);
      idle($urandom_range(20, 100));
    end

    // Active lines, with horizontal blanking between them
    for (int i = 0; i < n; i++) begin
      marker(f, 1'b0, 20 + i);
      idle($urandom_range(0, 3));
      line_pixels(f_index, i, i == stop_line ? stop_x : -1);
      if (i == stop_line) begin
        aborted = 1'b1;
        pass_open = 1'b0;
        seq_field_active = 1'b0;
        idle(300);
        return;
      end
      if (f_index == abort_field && abort_delay >= 0 && i == n - 1) begin
        abort_after_video(f, n);
        return;
      end
      idle($urandom_range(40, 400));
    end

    // First blanking line at full length, then a short one
    marker(f, 1'b1, 20 + n);
    idle(2963);
    marker(f, 1'b1, 21 + n);
    idle(100);

    if (expected_m != n) begin
      fail($sformatf("field %0d gave %0d passes, expected %0d", f_index, expected_m, n));
    end
    if (pass_open) begin
      fail($sformatf("field %0d pass %0d did not end", f_index, pass_m));
    end
  endtask

  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/deinterlace/vectors";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("abort_field=%d", abort_field));
    void'($value$plusargs("abort_delay=%d", abort_delay));
    void'($urandom(seed));
    $readmemh({vectors, "/info.hex"}, info);
    $readmemh({vectors, "/curve.hex"}, curve);
    $readmemh({vectors, "/live.hex"}, live);
    $readmemh({vectors, "/prev.hex"}, prev);
    $readmemh({vectors, "/back.hex"}, back);
    $readmemh({vectors, "/expect.hex"}, expect_pixels);
    fields = int'(info[0]);

    for (int k = 0; k < 1024; k++) begin
      lb_c_mem[k] = noise();
    end

    idle(5);
    rst_n = 1'b1;
    idle(5);

    for (int k = 0; k < fields; k++) begin
      run_field(k);
    end
    seq_field_active = 1'b0;
    idle(50);

    $display("passes %0d, pixels checked %0d, fields %0d, pass start to first pixel at least %0d cycles",
             passes_seen, pixels_seen, fields, first_pixel_min);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

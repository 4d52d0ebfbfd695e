// Fetch unit testbench: sequencer and pass timing, an AXI4 read slave with
// latency, ready and valid gaps and error responses, and checks of the
// address order, the skid register, the beats and the status events
`timescale 1ns/1ps
module tb_fetch;

  localparam int LATENCY = 64;
  localparam int BURSTS  = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic         seq_fetch_start = 1'b0;
  logic         seq_field_f = 1'b0;
  logic [1:0]   seq_prev_buf = 2'd0;
  logic [1:0]   seq_back_buf = 2'd0;
  logic         seq_abort = 1'b0;
  logic         seq_line_valid = 1'b0;
  logic         seq_line_v = 1'b1;
  logic [9:0]   seq_line_b = 10'd0;
  logic [31:13] cfg_fs_base = '0;
  logic         di_pass_start = 1'b0;
  logic [9:0]   di_pass_m = 10'd0;
  logic         di_pass_end = 1'b0;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = 4'd0;
  logic [63:0]  axi_rdata = 64'd0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         fill_valid;
  logic [2:0]   fill_sel;
  logic [9:0]   fill_addr;
  logic [39:0]  fill_data;
  logic         late_fetch_event;
  logic         axi_error_event;

  scl_fetch dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_fetch_start  (seq_fetch_start),
    .seq_field_f      (seq_field_f),
    .seq_prev_buf     (seq_prev_buf),
    .seq_back_buf     (seq_back_buf),
    .seq_abort        (seq_abort),
    .seq_line_valid   (seq_line_valid),
    .seq_line_v       (seq_line_v),
    .seq_line_b       (seq_line_b),
    .cfg_fs_base      (cfg_fs_base),
    .di_pass_start    (di_pass_start),
    .di_pass_m        (di_pass_m),
    .di_pass_end      (di_pass_end),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .fill_valid       (fill_valid),
    .fill_sel         (fill_sel),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .late_fetch_event (late_fetch_event),
    .axi_error_event  (axi_error_event)
  );

  // Run settings
  string mode = "random";
  int    seed = 1;
  int    ar_ready_pct = 100;
  int    r_gap_pct = 0;
  int    resp_error_pct = 0;
  int    id_error_pct = 0;
  int    line_period = 2963;
  int    pass_length = 2610;
  int    lines = 6;
  bit    hold = 1'b0;
  int    hold_release = 9800;
  int    hold_lead = -1;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Field bookkeeping for the checks
  // ------------------------------------------------------------------
  int           field_f = 0;
  int           prev_buf = 0;
  int           back_buf = 0;
  logic [31:13] fs_base = '0;
  int           fill_kind [$];     // 0 P, 1 T, in the specification's order
  int           fill_line [$];
  int           ar_count = 0;      // addresses taken this field
  int           fills_presented = 0;
  int           fills_after_end = 0;
  int           passes_ended = 0;
  int           p_complete = 0;
  int           t_complete = 0;
  bit           video_ended = 1'b0;
  int           video_end_cycle = 0;
  bit           pass_open = 1'b0;
  bit           pass_late = 1'b0;
  bit           pass_last = 1'b0;
  int           pass_m = 0;
  int           late_expected = 0;
  int           late_seen = 0;
  int           errors_expected = 0;
  int           errors_seen = 0;
  int           handshakes_after_abort = 0;
  bit           abort_seen = 1'b0;
  int           field_index = 0;
  int           release_cycle = 32'h7fff_ffff;
  bit           held_pass_late = 1'b0;

  function automatic logic [31:0] fill_address(input int kind, input int line, input int burst);
    int buffer;
    buffer = kind == 0 ? prev_buf : back_buf;
    return {fs_base, 13'd0} + 32'(buffer) * 32'h80_0000 + 32'(line) * 32'h2000 + 32'(burst) * 32'h200;
  endfunction

  function automatic int fill_target(input int kind, input int line);
    return kind == 0 ? line % 2 : 2 + line % 3;
  endfunction

  task automatic plan_field(input int f);
    fill_kind.delete();
    fill_line.delete();
    if (f == 0) begin
      fill_kind.push_back(0);
      fill_line.push_back(0);
      fill_kind.push_back(1);
      fill_line.push_back(0);
      for (int j = 1; j < 540; j++) begin
        fill_kind.push_back(1);
        fill_line.push_back(j);
        fill_kind.push_back(0);
        fill_line.push_back(j);
      end
    end else begin
      for (int j = 0; j < 540; j++) begin
        fill_kind.push_back(0);
        fill_line.push_back(j);
        fill_kind.push_back(1);
        fill_line.push_back(j);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // AXI read slave
  // ------------------------------------------------------------------
  logic [31:0] burst_addr [$];
  int          burst_sel [$];
  int          burst_due [$];
  int          burst_field [$];
  bit          burst_hold [$];
  int          beat = 0;
  int          open_bursts = 0;
  logic [31:0] held_addr;
  bit          held = 1'b0;
  int          expect_sel [$];
  int          expect_addr [$];
  int          expect_field [$];
  logic [39:0] expect_data [$];

  function automatic logic [39:0] beat_data(input logic [31:0] address);
    return {address[10:3] ^ 8'h5a, address};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (axi_arvalid || axi_rready || fill_valid) begin
        fail("AXI or fill active in reset");
      end
    end else begin
      // A burst is complete once its last beat is sampled
      if (axi_rvalid && axi_rlast) begin
        open_bursts--;
      end

      // Address channel
      if (held && (!axi_arvalid || axi_araddr != held_addr)) begin
        fail("arvalid dropped or address changed before arready");
      end
      held = axi_arvalid && !axi_arready;
      held_addr = axi_araddr;
      if (axi_arvalid && open_bursts >= 4) begin
        fail("fifth address presented");
      end

      // First presentation of each fill
      if (axi_arvalid && fills_presented < fill_kind.size()
          && axi_araddr == fill_address(fill_kind[fills_presented], fill_line[fills_presented], 0)
          && ar_count == BURSTS * fills_presented) begin
        int kind;
        int line;
        int needed;
        kind = fill_kind[fills_presented];
        line = fill_line[fills_presented];
        // The passes that read the buffer's old line must have ended
        needed = kind == 0 ? line - 1 : (field_f == 0 ? line - 2 : line - 1);
        if (passes_ended < needed) begin
          fail($sformatf("fill %s%0d starts after %0d passes, needs %0d",
                         kind == 0 ? "P" : "T", line, passes_ended, needed));
        end
        if (video_ended && cycle > video_end_cycle + 1) begin
          fills_after_end++;
        end
        fills_presented++;
      end

      if (axi_arvalid && axi_arready) begin
        int k;
        int b;
        logic [31:0] want;
        if (abort_seen) begin
          handshakes_after_abort++;
        end
        if (axi_arid != 4'd0 || axi_arlen != 8'd63 || axi_arsize != 3'd3 || axi_arburst != 2'd1
            || axi_arcache != 4'b0011 || axi_arprot != 3'd0) begin
          fail("burst attributes");
        end
        k = ar_count / BURSTS;
        b = ar_count % BURSTS;
        if (k >= fill_kind.size()) begin
          fail($sformatf("address %08x past the field's last fill", axi_araddr));
          want = 32'hffff_ffff;
        end else begin
          want = fill_address(fill_kind[k], fill_line[k], b);
          if (axi_araddr != want) begin
            fail($sformatf("address %08x, expected %08x (%s%0d burst %0d)", axi_araddr, want,
                           fill_kind[k] == 0 ? "P" : "T", fill_line[k], b));
          end
        end
        burst_addr.push_back(axi_araddr);
        burst_sel.push_back(k < fill_kind.size() ? fill_target(fill_kind[k], fill_line[k]) : 7);
        burst_due.push_back(cycle + LATENCY);
        burst_field.push_back(field_index);
        // The hold keeps the first field's last burst of T3, and every burst
        // behind it, until well after the next field's fetch start
        burst_hold.push_back(hold && field_index == 1 && k < fill_kind.size()
                             && fill_kind[k] == 1 && fill_line[k] == 3 && b == BURSTS - 1);
        ar_count++;
        open_bursts++;
      end
    end

    if (rst_n) begin
      axi_arready <= $urandom_range(0, 99) < ar_ready_pct;
    end
  end

  // Data channel: bursts in order, each due LATENCY cycles after its address
  always @(posedge clk) begin
    axi_rvalid <= 1'b0;
    axi_rlast  <= 1'b0;
    if (rst_n && burst_addr.size() != 0 && cycle >= burst_due[0]
        && !(burst_hold[0] && cycle < release_cycle)
        && $urandom_range(0, 99) >= r_gap_pct) begin
      logic [31:0] address;
      logic [1:0]  resp;
      logic [3:0]  id;
      address = burst_addr[0] + 32'(beat) * 8;
      resp = ($urandom_range(0, 999) < resp_error_pct) ? 2'($urandom_range(1, 3)) : 2'd0;
      id = ($urandom_range(0, 999) < id_error_pct) ? 4'($urandom_range(1, 15)) : 4'd0;
      axi_rvalid <= 1'b1;
      axi_rdata  <= {24'($urandom), beat_data(address)};
      axi_rresp  <= resp;
      axi_rid    <= id;
      axi_rlast  <= beat == 63;
      if (resp != 2'd0 || id != 4'd0) begin
        errors_expected++;
      end
      expect_sel.push_back(burst_sel[0]);
      expect_addr.push_back((address - burst_addr[0] + (burst_addr[0] & 32'h1e00)) >> 3);
      expect_data.push_back(beat_data(address));
      expect_field.push_back(burst_field[0]);
      beat = beat + 1;
      if (beat == 64) begin
        beat = 0;
        void'(burst_addr.pop_front());
        void'(burst_sel.pop_front());
        void'(burst_due.pop_front());
        void'(burst_field.pop_front());
        void'(burst_hold.pop_front());
      end
    end else begin
      axi_rdata <= {$urandom, $urandom};
      axi_rresp <= 2'($urandom);
      axi_rid   <= 4'($urandom);
    end
  end

  // ------------------------------------------------------------------
  // Fill, error and late checks
  // ------------------------------------------------------------------
  bit error_delay [2] = '{1'b0, 1'b0};
  bit late_delay = 1'b0;
  int fill_words = 0;
  int word_field = 0;
  bit out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!axi_rready && out_of_reset) begin
        fail("axi_rready low out of reset");
      end
      out_of_reset = 1'b1;

      // The fetch's own line counts, seen before this edge's fill
      if (!seq_fetch_start && (int'(dut.p_filled) != p_complete || int'(dut.t_filled) != t_complete)) begin
        fail($sformatf("fetch counts P %0d T %0d lines filled, expected %0d and %0d",
                       dut.p_filled, dut.t_filled, p_complete, t_complete));
      end

      // Error events two cycles after the beat
      if (axi_error_event != error_delay[1]) begin
        fail($sformatf("axi_error_event %0b, expected %0b", axi_error_event, error_delay[1]));
      end
      if (axi_error_event) begin
        errors_seen++;
      end
      error_delay[1] = error_delay[0];
      error_delay[0] = axi_rvalid && (axi_rresp != 2'd0 || axi_rid != 4'd0);

      // Late events one cycle after the pass start
      if (late_fetch_event != late_delay) begin
        fail($sformatf("late_fetch_event %0b, expected %0b", late_fetch_event, late_delay));
      end
      if (late_fetch_event) begin
        late_seen++;
        pass_late = 1'b1;
      end
      late_delay = 1'b0;
      if (di_pass_start) begin
        int t_needed;
        t_needed = (field_f == 0 && !pass_last) ? int'(di_pass_m) + 2 : int'(di_pass_m) + 1;
        late_delay = p_complete <= int'(di_pass_m) || t_complete < t_needed;
        pass_late = late_delay;
        if (late_delay) begin
          late_expected++;
        end
        if (hold && field_index == 2 && di_pass_m == 10'd0) begin
          held_pass_late = late_delay;
          $display("second field's pass 0 starts at cycle %0d with P %0d and T %0d lines filled",
                   cycle, p_complete, t_complete);
        end
      end

      // Fill words in the order of the beats
      if (fill_valid) begin
        if (expect_sel.size() == 0) begin
          fail("fill with no beat");
        end else begin
          int          sel;
          int          addr;
          logic [39:0] data;
          sel = expect_sel.pop_front();
          addr = expect_addr.pop_front();
          data = expect_data.pop_front();
          word_field = expect_field.pop_front();
          if (int'(fill_sel) != sel || int'(fill_addr) != addr || fill_data != data) begin
            fail($sformatf("fill sel %0d addr %0d data %010x, expected sel %0d addr %0d data %010x",
                           fill_sel, fill_addr, fill_data, sel, addr, data));
          end
        end
        fill_words++;
        if (fill_addr == 10'd959 && word_field != field_index) begin
          $display("line of an earlier field written at cycle %0d", cycle);
        end
        // A line counts only in the field whose fetch asked for it
        if (fill_addr == 10'd959 && word_field == field_index) begin
          if (fill_sel < 3'd2) begin
            p_complete++;
          end else begin
            t_complete++;
          end
        end
        // A buffer that the pass reads is never filled, unless the pass is late
        if (pass_open && !pass_late && !late_fetch_event) begin
          bit clash;
          clash = fill_sel < 3'd2 ? int'(fill_sel) == pass_m % 2 : 0;
          if (fill_sel >= 3'd2) begin
            int t;
            t = int'(fill_sel) - 2;
            if (field_f == 0) begin
              clash = t == pass_m % 3 || (!pass_last && t == (pass_m + 1) % 3);
            end else begin
              clash = t == pass_m % 3 || (pass_m > 0 && t == (pass_m + 2) % 3);
            end
          end
          if (clash) begin
            fail($sformatf("fill into buffer %0d word %0d while pass %0d reads it (F=%0d, P done %0d, T done %0d)",
                           fill_sel, fill_addr, pass_m, field_f, p_complete, t_complete));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequencer and passes
  // ------------------------------------------------------------------
  // Inputs change on the falling edge, away from the DUT's sampling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic marker(input bit v, input int b);
    @(negedge clk);
    seq_line_valid = 1'b1;
    seq_line_v = v;
    seq_line_b = 10'(b);
    @(negedge clk);
    seq_line_valid = 1'b0;
  endtask

  // A pass starts one cycle after its marker and ends pass_length later
  int pass_queue_m [$];
  int pass_queue_end [$];

  task automatic start_pass(input int m, input bit last);
    @(negedge clk);
    di_pass_start = 1'b1;
    di_pass_m = 10'(m);
    pass_m = m;
    pass_last = last;
    pass_open = 1'b1;
    pass_late = 1'b0;
    @(negedge clk);
    di_pass_start = 1'b0;
  endtask

  task automatic end_pass();
    @(negedge clk);
    di_pass_end = 1'b1;
    @(negedge clk);
    di_pass_end = 1'b0;
    pass_open = 1'b0;
    passes_ended++;
  endtask

  // One line: its marker, the pass that runs with it, and the rest of the
  // line period
  task automatic run_line(input bit v, input int b, input int m, input bit last);
    int spent;
    marker(v, b);
    if (m >= 0) begin
      start_pass(m, last);
      idle(pass_length);
      end_pass();
      spent = pass_length + 6;
    end else begin
      spent = 2;
    end
    idle(line_period - spent);
  endtask

  task automatic run_field(input int f, input int n, input int prev, input int back,
                           input logic [31:13] base, input int abort_line);
    // Any fetch still running stops at the field start
    marker(1'b1, 0);
    idle(200);
    for (int b = 1; b < 16; b++) begin
      marker(1'b1, b);
      idle(50);
    end
    marker(1'b1, 16);
    // A lead releases the hold shortly before the fetch start instead
    if (hold && hold_lead >= 0 && field_index == 1) begin
      release_cycle = cycle + 301 - hold_lead;
    end
    idle(300);

    // Commit, then the fetch starts
    cfg_fs_base = base;
    @(negedge clk);
    seq_fetch_start = 1'b1;
    seq_field_f = 1'(f);
    seq_prev_buf = 2'(prev);
    seq_back_buf = 2'(back);
    field_f = f;
    prev_buf = prev;
    back_buf = back;
    fs_base = base;
    plan_field(f);
    field_index++;
    $display("fetch start F=%0d at cycle %0d", f, cycle + 1);
    if (hold && hold_lead < 0 && field_index == 2) begin
      release_cycle = cycle + hold_release;
    end
    ar_count = 0;
    fills_presented = 0;
    fills_after_end = 0;
    passes_ended = 0;
    p_complete = 0;
    t_complete = 0;
    video_ended = 1'b0;
    @(negedge clk);
    seq_fetch_start = 1'b0;
    idle(line_period - 302);

    for (int b = 17; b < 20; b++) begin
      run_line(1'b1, b, -1, 1'b0);
    end

    for (int i = 0; i < n; i++) begin
      if (i == abort_line) begin
        marker(1'b0, 20 + i);
        idle(700);
        @(negedge clk);
        seq_abort = 1'b1;
        abort_seen = 1'b1;
        @(negedge clk);
        seq_abort = 1'b0;
        pass_open = 1'b0;
        idle(2000);
        return;
      end
      run_line(1'b0, 20 + i, f == 0 ? i - 1 : i, 1'b0);
    end

    // First blanking line, with the last pass of an F = 0 field
    @(negedge clk);
    video_ended = 1'b1;
    video_end_cycle = cycle + 1;
    run_line(1'b1, 20 + n, f == 0 ? n - 1 : -1, 1'b1);
    run_line(1'b1, 21 + n, -1, 1'b0);
    idle(500);

    if (fills_after_end > (ar_ready_pct == 100 ? 0 : 1)) begin
      fail($sformatf("%0d fills started after the active video", fills_after_end));
    end
    // A held burst stops the fill behind it at the next field start
    if (ar_count % BURSTS != 0 && !(hold && field_index == 1)) begin
      fail($sformatf("field ends in the middle of a fill (%0d bursts)", ar_count));
    end
    if (n == 540 && ar_count != 1080 * BURSTS) begin
      fail($sformatf("%0d bursts in a full field", ar_count));
    end
    $display("field F=%0d lines %0d: %0d fills, %0d passes ended, late %0d",
             f, n, ar_count / BURSTS, passes_ended, late_seen);
  endtask

  initial begin
    int abort_line;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    abort_line = -1;
    case (mode)
      "constant": begin
        ar_ready_pct = 100;
        r_gap_pct = 0;
        resp_error_pct = 5;
      end
      "random": begin
        ar_ready_pct = 50;
        r_gap_pct = 30;
        resp_error_pct = 20;
        id_error_pct = 5;
      end
      "late": begin
        ar_ready_pct = 70;
        r_gap_pct = 60;
      end
      "full": begin
        ar_ready_pct = 100;
        line_period = 2400;
        pass_length = 1950;
        lines = 540;
      end
      "abort": begin
        ar_ready_pct = 60;
        r_gap_pct = 20;
        abort_line = 3;
      end
      "held": begin
        hold = 1'b1;
      end
      "held_abort": begin
        hold = 1'b1;
        abort_line = 3;
      end
      "held_edge": begin
        hold = 1'b1;
        void'($value$plusargs("hold_lead=%d", hold_lead));
      end
      default: begin
        fail({"unknown mode ", mode});
      end
    endcase

    idle(5);
    rst_n = 1'b1;
    idle(5);

    run_field(0, lines, 2, 1, 19'h1_2345, abort_line);
    if (abort_line >= 0) begin
      if (handshakes_after_abort > 2) begin
        fail($sformatf("%0d addresses taken after the abort", handshakes_after_abort));
      end
      abort_seen = 1'b0;
    end
    run_field(1, lines, 0, 2, 19'h7_fffe, -1);
    idle(3000);

    if (expect_sel.size() != 0 || burst_addr.size() != 0) begin
      fail($sformatf("%0d beats not written", expect_sel.size()));
    end
    if (late_seen != late_expected) begin
      fail($sformatf("%0d late events, expected %0d", late_seen, late_expected));
    end
    if (errors_seen != errors_expected) begin
      fail($sformatf("%0d error events, expected %0d", errors_seen, errors_expected));
    end
    if (mode == "late" && late_seen == 0) begin
      fail("no late pass in the late run");
    end
    if (hold && hold_lead < 0 && !held_pass_late) begin
      fail("the hold left the second field's first pass on time");
    end
    $display("mode %s: %0d fill words, %0d error beats, %0d late passes", mode, fill_words,
             errors_seen, late_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

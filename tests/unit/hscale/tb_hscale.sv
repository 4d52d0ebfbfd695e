// Unit testbench for scl_hscale and scl_csc in series
module tb_hscale;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int H_TAPS = 4;

  localparam int WORDS     = 960;
  localparam int MAX_LINES = 4;
  localparam int MAX_PAIRS = MAX_LINES * 480;

  // ------------------------------------------------------------------
  // Clock, reset and DUT
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         seq_abort = 1'b0;
  logic [15:0]  cfg_h_step;
  logic [15:0]  cfg_h_phase;
  logic [1:0]   cfg_h_bank;
  logic [143:0] cfg_matrix;
  logic [29:0]  cfg_off_in;
  logic [29:0]  cfg_off_out;

  logic         csh_rd_en;
  logic [5:0]   csh_rd_addr;
  logic [63:0]  csh_rd_data;

  logic         vs_valid = 1'b0;
  logic [39:0]  vs_word = '0;
  logic         vs_sol = 1'b0;
  logic         vs_eol = 1'b0;
  logic         vs_line0 = 1'b0;

  logic         hs_valid;
  logic [9:0]   hs_y0;
  logic [9:0]   hs_y1;
  logic [9:0]   hs_cb;
  logic [9:0]   hs_cr;
  logic         hs_sol;
  logic         hs_eol;
  logic         hs_line0;
  logic         hs_idle;

  logic         cs_valid;
  logic [59:0]  cs_word;
  logic         cs_sol;
  logic         cs_eol;
  logic         cs_line0;
  logic         cs_idle;

  scl_hscale #(
    .H_TAPS (H_TAPS)
  ) dut_hscale (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .seq_abort   (seq_abort),
    .cfg_h_step  (cfg_h_step),
    .cfg_h_phase (cfg_h_phase),
    .cfg_h_bank  (cfg_h_bank),
    .csh_rd_en   (csh_rd_en),
    .csh_rd_addr (csh_rd_addr),
    .csh_rd_data (csh_rd_data),
    .vs_valid    (vs_valid),
    .vs_word     (vs_word),
    .vs_sol      (vs_sol),
    .vs_eol      (vs_eol),
    .vs_line0    (vs_line0),
    .hs_valid    (hs_valid),
    .hs_y0       (hs_y0),
    .hs_y1       (hs_y1),
    .hs_cb       (hs_cb),
    .hs_cr       (hs_cr),
    .hs_sol      (hs_sol),
    .hs_eol      (hs_eol),
    .hs_line0    (hs_line0),
    .hs_idle     (hs_idle)
  );

  scl_csc dut_csc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .seq_abort   (seq_abort),
    .cfg_matrix  (cfg_matrix),
    .cfg_off_in  (cfg_off_in),
    .cfg_off_out (cfg_off_out),
    .hs_valid    (hs_valid),
    .hs_y0       (hs_y0),
    .hs_y1       (hs_y1),
    .hs_cb       (hs_cb),
    .hs_cr       (hs_cr),
    .hs_sol      (hs_sol),
    .hs_eol      (hs_eol),
    .hs_line0    (hs_line0),
    .cs_valid    (cs_valid),
    .cs_word     (cs_word),
    .cs_sol      (cs_sol),
    .cs_eol      (cs_eol),
    .cs_line0    (cs_line0),
    .cs_idle     (cs_idle)
  );

  // A second color converter replays the expected pairs straight from the
  // vectors, with lines back to back, so that the next line's first pair can
  // arrive while the last pair of a line is still owed its odd pixel.
  logic         direct_valid = 1'b0;
  logic [42:0]  direct_pair = '0;
  logic         direct_cs_valid;
  logic [59:0]  direct_cs_word;
  logic         direct_cs_sol;
  logic         direct_cs_eol;
  logic         direct_cs_line0;
  logic         direct_cs_idle;

  scl_csc dut_csc_direct (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .seq_abort   (1'b0),
    .cfg_matrix  (cfg_matrix),
    .cfg_off_in  (cfg_off_in),
    .cfg_off_out (cfg_off_out),
    .hs_valid    (direct_valid),
    .hs_y0       (direct_pair[9:0]),
    .hs_y1       (direct_pair[19:10]),
    .hs_cb       (direct_pair[29:20]),
    .hs_cr       (direct_pair[39:30]),
    .hs_sol      (direct_pair[40]),
    .hs_eol      (direct_pair[41]),
    .hs_line0    (direct_pair[42]),
    .cs_valid    (direct_cs_valid),
    .cs_word     (direct_cs_word),
    .cs_sol      (direct_cs_sol),
    .cs_eol      (direct_cs_eol),
    .cs_line0    (direct_cs_line0),
    .cs_idle     (direct_cs_idle)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [15:0] cfg      [25];
  logic [63:0] cs_store [64];
  logic [39:0] words    [MAX_LINES * WORDS];
  logic [42:0] pairs    [MAX_PAIRS];
  logic [62:0] beats    [MAX_PAIRS];
  int          line_count;
  int          line_pairs;
  bit          random_gaps;
  int          abort_line;
  int          abort_word;
  int          seed;
  string       dir;
  int          case_number;
  bit          crowd;
  bit          tight;
  int          step_override;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/hscale/vectors_t4";
    end
    if (!$value$plusargs("case=%d", case_number)) begin
      case_number = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Inputs outside the interface's rules, to show that the checks fire:
    // words back to back, lines back to back, or a step below 2.0
    crowd = $test$plusargs("crowd");
    tight = $test$plusargs("tight");
    if (!$value$plusargs("step=%h", step_override)) begin
      step_override = 0;
    end
    void'($urandom(seed));
    $readmemh($sformatf("%s/case%0d.cfg", dir, case_number), cfg);
    $readmemh($sformatf("%s/case%0d.csh", dir, case_number), cs_store);
    $readmemh($sformatf("%s/case%0d.in", dir, case_number), words);
    $readmemh($sformatf("%s/case%0d.hs", dir, case_number), pairs);
    $readmemh($sformatf("%s/case%0d.cs", dir, case_number), beats);
    cfg_h_step  = (step_override != 0) ? 16'(step_override) : cfg[0];
    cfg_h_phase = cfg[1];
    cfg_h_bank  = cfg[2][1:0];
    for (int entry = 0; entry < 9; entry++) begin
      cfg_matrix[16*entry +: 16] = cfg[3 + entry];
    end
    for (int entry = 0; entry < 3; entry++) begin
      cfg_off_in[10*entry +: 10]  = cfg[12 + entry][9:0];
      cfg_off_out[10*entry +: 10] = cfg[15 + entry][9:0];
    end
    line_count  = int'(cfg[18]);
    line_pairs  = int'(cfg[19]);
    random_gaps = cfg[20] != 0;
    abort_line  = int'(cfg[21]);
    abort_word  = int'(cfg[22]);
  end

  // ------------------------------------------------------------------
  // CS_H store: data three cycles after the read, noise in other cycles
  // ------------------------------------------------------------------
  logic [63:0] read_pipe [3];
  logic [2:0]  read_valid = '0;
  int          reads_in_cycle;

  always_ff @(posedge clk) begin
    read_valid   <= {read_valid[1:0], csh_rd_en};
    read_pipe[0] <= cs_store[csh_rd_addr];
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign csh_rd_data = read_valid[2] ? read_pipe[2] : {$urandom(), $urandom()};

  // ------------------------------------------------------------------
  // Checkers
  // ------------------------------------------------------------------
  int  pair_index = 0;
  int  beat_index = 0;
  int  errors = 0;
  int  expected_pairs;
  bit  aborted = 1'b0;
  int  skip_to;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && hs_valid) begin
      logic [42:0] got;
      got = {hs_line0, hs_eol, hs_sol, hs_cr, hs_cb, hs_y1, hs_y0};
      if (pair_index >= line_count * line_pairs) begin
        fail($sformatf("pair beyond the last expected: %h", got));
      end else if (got !== pairs[pair_index]) begin
        fail($sformatf("pair %0d (line %0d pair %0d): got %h expected %h", pair_index,
                       pair_index / line_pairs, pair_index % line_pairs, got, pairs[pair_index]));
      end
      pair_index++;
    end
    if (rst_n && cs_valid) begin
      logic [62:0] got;
      got = {cs_line0, cs_eol, cs_sol, cs_word};
      if (beat_index >= line_count * line_pairs) begin
        fail($sformatf("beat beyond the last expected: %h", got));
      end else if (got !== beats[beat_index]) begin
        fail($sformatf("beat %0d (line %0d beat %0d): got %h expected %h", beat_index,
                       beat_index / line_pairs, beat_index % line_pairs, got, beats[beat_index]));
      end
      beat_index++;
    end
    if (rst_n && seq_abort) begin
      // Outputs of the interrupted line end here, the next line is whole
      pair_index = skip_to;
      beat_index = skip_to;
    end
  end

  int  direct_index = 0;
  bit  direct_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n && direct_cs_valid) begin
      logic [62:0] got;
      got = {direct_cs_line0, direct_cs_eol, direct_cs_sol, direct_cs_word};
      if (direct_index >= line_count * line_pairs) begin
        fail($sformatf("direct beat beyond the last expected: %h", got));
      end else if (got !== beats[direct_index]) begin
        fail($sformatf("direct beat %0d: got %h expected %h", direct_index, got, beats[direct_index]));
      end
      direct_index++;
    end
  end

  initial begin
    repeat (30) @(negedge clk);
    for (int pair = 0; pair < line_count * line_pairs; pair++) begin
      direct_valid <= 1'b1;
      direct_pair  <= pairs[pair];
      @(negedge clk);
      direct_valid <= 1'b0;
      direct_pair  <= {$urandom(), $urandom()};
      repeat ($urandom_range(1, 0) == 1 ? 3 : $urandom_range(8, 3)) @(negedge clk);
    end
    direct_done = 1'b1;
  end

  // The AND of the units' idle flags, with the drain modelled as busy from
  // the first word to the last, must stay low while a line is inside.
  bit line_inside = 1'b0;
  bit drain_busy = 1'b0;

  always @(posedge clk) begin
    if (rst_n && line_inside && !drain_busy && hs_idle && cs_idle) begin
      fail("hs_idle and cs_idle both high while a line is inside");
    end
    if (rst_n && hs_valid && hs_idle) begin
      fail("hs_idle high with hs_valid");
    end
    if (rst_n && cs_valid && cs_idle) begin
      fail("cs_idle high with cs_valid");
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  task automatic send_word(input int line, input int word);
    vs_valid <= 1'b1;
    vs_word  <= words[line * WORDS + word];
    vs_sol   <= (word == 0);
    vs_eol   <= (word == WORDS - 1);
    vs_line0 <= (line == 0);
    @(negedge clk);
    vs_valid <= 1'b0;
    vs_sol   <= $urandom_range(1, 0);
    vs_eol   <= $urandom_range(1, 0);
    vs_word  <= {$urandom(), $urandom()};
  endtask

  initial begin
    int gap;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    for (int line = 0; line < line_count; line++) begin
      skip_to = (line + 1) * line_pairs;
      line_inside = 1'b1;
      drain_busy  = 1'b1;
      for (int word = 0; word < WORDS; word++) begin
        if (line == abort_line && word == abort_word) begin
          seq_abort <= 1'b1;
          @(negedge clk);
          seq_abort <= 1'b0;
          aborted = 1'b1;
          break;
        end
        send_word(line, word);
        gap = random_gaps ? $urandom_range(4, 1) : 1;
        if (!crowd) begin
          repeat (gap) @(negedge clk);
        end
      end
      drain_busy = 1'b0;
      if (tight) begin
        continue;
      end
      if (aborted && line == abort_line) begin
        line_inside = 1'b0;
      end else begin
        // The next line leaves the vertical decimator a pass later
        wait (beat_index == (line + 1) * line_pairs || errors > 0);
        @(negedge clk);
        line_inside = 1'b0;
      end
      repeat ($urandom_range(60, 20)) @(negedge clk);
    end

    wait (direct_done);
    repeat (50) @(negedge clk);
    if (direct_index != line_count * line_pairs) begin
      fail($sformatf("%0d direct beats out, expected %0d", direct_index, line_count * line_pairs));
    end
    if (!direct_cs_idle) begin
      fail("direct color converter not idle at the end");
    end
    if (pair_index != line_count * line_pairs) begin
      fail($sformatf("%0d pairs out, expected %0d", pair_index, line_count * line_pairs));
    end
    if (beat_index != line_count * line_pairs) begin
      fail($sformatf("%0d beats out, expected %0d", beat_index, line_count * line_pairs));
    end
    if (!hs_idle || !cs_idle) begin
      fail("units not idle at the end");
    end
    $display("case %0d H_TAPS %0d: %0d lines, %0d pairs, %0d beats, %0d errors%s", case_number,
             H_TAPS, line_count, pair_index, beat_index, errors, aborted ? ", one aborted" : "");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Vertical decimator testbench: drives passes from the vector files and checks every drained word
`timescale 1ns/1ps
module tb_vscale;

  localparam int MAX_PIXELS = 24 * 1920;
  localparam int MAX_WORDS  = 24 * 960;
  localparam int NO_ABORT   = 'h3FF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seq_abort = 1'b0;
  logic [15:0] cfg_v_ratio = 16'h8000;
  logic [15:0] cfg_v_phase = 16'h0000;
  logic [1:0]  cfg_v_bank = 2'd0;
  logic        csv_rd_en;
  logic [5:0]  csv_rd_addr;
  logic [31:0] csv_rd_data;
  logic        di_pass_start = 1'b0;
  logic [9:0]  di_pass_m = 10'd0;
  logic        di_pass_f = 1'b0;
  logic        di_pass_end = 1'b0;
  logic        di_valid = 1'b0;
  logic [10:0] di_x = 11'd0;
  logic [19:0] di_pix0 = 20'd0;
  logic [19:0] di_pix1 = 20'd0;
  logic        stg_en = 1'b0;
  logic        stg_we = 1'b0;
  logic        stg_odd = 1'b0;
  logic [8:0]  stg_addr = 9'd0;
  logic [63:0] stg_wdata = 64'd0;
  logic [63:0] stg_rdata;
  logic        vs_valid;
  logic [39:0] vs_word;
  logic        vs_sol;
  logic        vs_eol;
  logic        vs_line0;
  logic        vs_idle;

  scl_vscale dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .seq_abort     (seq_abort),
    .cfg_v_ratio   (cfg_v_ratio),
    .cfg_v_phase   (cfg_v_phase),
    .cfg_v_bank    (cfg_v_bank),
    .csv_rd_en     (csv_rd_en),
    .csv_rd_addr   (csv_rd_addr),
    .csv_rd_data   (csv_rd_data),
    .di_pass_start (di_pass_start),
    .di_pass_m     (di_pass_m),
    .di_pass_f     (di_pass_f),
    .di_pass_end   (di_pass_end),
    .di_valid      (di_valid),
    .di_x          (di_x),
    .di_pix0       (di_pix0),
    .di_pix1       (di_pix1),
    .stg_en        (stg_en),
    .stg_we        (stg_we),
    .stg_odd       (stg_odd),
    .stg_addr      (stg_addr),
    .stg_wdata     (stg_wdata),
    .stg_rdata     (stg_rdata),
    .vs_valid      (vs_valid),
    .vs_word       (vs_word),
    .vs_sol        (vs_sol),
    .vs_eol        (vs_eol),
    .vs_line0      (vs_line0),
    .vs_idle       (vs_idle)
  );

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [7:0]  case_fields [1];
  logic [31:0] field_config [8];
  logic [31:0] csv_words [64];
  logic [39:0] pixels [MAX_PIXELS];
  logic [42:0] expect_words [MAX_WORDS];

  string vector_dir;
  int    case_number;
  int    errors = 0;
  int    words_checked = 0;
  int    stage_checked = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // CS_V store, three cycles from request to data
  // ------------------------------------------------------------------
  logic [31:0] csv_pipe [3];
  logic        csv_live [3];
  logic [31:0] csv_noise;

  always @(posedge clk) begin
    csv_noise <= $urandom;
    csv_pipe[0] <= csv_words[csv_rd_addr];
    csv_live[0] <= csv_rd_en;
    csv_pipe[1] <= csv_pipe[0];
    csv_live[1] <= csv_live[0];
    csv_pipe[2] <= csv_pipe[1];
    csv_live[2] <= csv_live[1];
  end

  // Anything outside a response is noise, so a late or early load shows
  assign csv_rd_data = csv_live[2] ? csv_pipe[2] : csv_noise;

  // ------------------------------------------------------------------
  // Output checker
  // ------------------------------------------------------------------
  int     expect_count = 0;
  int     expect_index = 0;
  int     current_field = 0;
  longint last_word_cycle = -10;
  bit     aborted = 1'b0;
  longint abort_cycle = 0;
  int     stripe_checked = 0;

  always @(posedge clk) begin
    if (rst_n && vs_valid) begin
      if (cycle - last_word_cycle < 2) begin
        $display("BENCH FAIL words %0d cycles apart at cycle %0d", cycle - last_word_cycle, cycle);
        errors++;
      end
      last_word_cycle = cycle;
      if (vs_idle) begin
        $display("BENCH FAIL vs_idle high during a drain at cycle %0d", cycle);
        errors++;
      end
      if (aborted && cycle > abort_cycle + 1) begin
        $display("BENCH FAIL word after seq_abort at cycle %0d", cycle);
        errors++;
      end else if (expect_index >= expect_count) begin
        $display("BENCH FAIL unexpected word %h at cycle %0d", vs_word, cycle);
        errors++;
      end else begin
        if ({vs_line0, vs_eol, vs_sol, vs_word} !== expect_words[expect_index]) begin
          if (errors < 20) begin
            $display("BENCH FAIL case %0d field %0d line %0d word %0d: got line0 %b eol %b sol %b %h, expected %h",
                     case_number, current_field, expect_index / 960, expect_index % 960,
                     vs_line0, vs_eol, vs_sol, vs_word, expect_words[expect_index][39:0]);
          end
          errors++;
        end
        // Stripe field: a white luma and a black chroma line weighed 1.2 and -0.1
        if (case_number == 7 && current_field == 0 && expect_index / 960 == 3) begin
          if (vs_word != {10'd0, 10'd1023, 10'd0, 10'd1023}) begin
            $display("BENCH FAIL stripe line 3 word %h, expected luma 1023 and chroma 0", vs_word);
            errors++;
          end
          stripe_checked++;
        end
        if (case_number == 7 && current_field == 0 && expect_index / 960 == 4) begin
          if (vs_word != {10'd1023, 10'd0, 10'd1023, 10'd0}) begin
            $display("BENCH FAIL stripe line 4 word %h, expected luma 0 and chroma 1023", vs_word);
            errors++;
          end
          stripe_checked++;
        end
        expect_index++;
        words_checked++;
      end
    end
  end

  // vs_idle rises in the cycle after the last word of a line
  logic eol_seen = 1'b0;

  always @(posedge clk) begin
    eol_seen <= rst_n & vs_valid & vs_eol;
    if (rst_n && eol_seen && !vs_idle) begin
      $display("BENCH FAIL vs_idle low after the last word at cycle %0d", cycle);
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // Staging port
  // ------------------------------------------------------------------
  logic [63:0] stage_model [2][512];
  bit          stage_known [2][512];
  logic [63:0] stage_expect [4];
  bit          stage_check [4];

  always @(posedge clk) begin
    stage_check[1] <= stage_check[0];
    stage_expect[1] <= stage_expect[0];
    stage_check[2] <= stage_check[1];
    stage_expect[2] <= stage_expect[1];
    stage_check[3] <= stage_check[2];
    stage_expect[3] <= stage_expect[2];
    if (stage_check[3]) begin
      stage_checked++;
      if (stg_rdata !== stage_expect[3]) begin
        $display("BENCH FAIL staging read %h, expected %h at cycle %0d", stg_rdata, stage_expect[3], cycle);
        errors++;
      end
    end
  end

  // Called just after a clock edge, like every driver task below
  task automatic stage_traffic(input int count);
    int half;
    int addr;
    logic [63:0] data;
    for (int i = 0; i < count; i++) begin
      half = $urandom_range(1);
      addr = $urandom_range(7) * 64 + $urandom_range(3);
      stg_en <= 1'b1;
      stg_odd <= half[0];
      stg_addr <= addr[8:0];
      if (stage_known[half][addr] && ($urandom_range(1) == 1)) begin
        stg_we <= 1'b0;
        stage_check[0] <= 1'b1;
        stage_expect[0] <= stage_model[half][addr];
      end else begin
        data = {$urandom, $urandom};
        stg_we <= 1'b1;
        stg_wdata <= data;
        stage_check[0] <= 1'b0;
        stage_model[half][addr] = data;
        stage_known[half][addr] = 1'b1;
      end
      @(posedge clk);
      if ($urandom_range(3) == 0) begin
        stg_en <= 1'b0;
        stage_check[0] <= 1'b0;
        @(posedge clk);
      end
    end
    stg_en <= 1'b0;
    stage_check[0] <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Passes overwrite bank 0, so the model forgets it before each field
  task automatic stage_forget();
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 512; a++) begin
        stage_known[h][a] = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Pass driver
  // ------------------------------------------------------------------
  task automatic run_pass(input int m, input int bubbles, input int abort_x, input int tight);
    int base;
    base = m * 1920;

    di_pass_start <= 1'b1;
    di_pass_m <= m[9:0];
    di_pass_f <= 1'($urandom_range(1));
    @(posedge clk);
    di_pass_start <= 1'b0;
    repeat (tight ? 11 : $urandom_range(11, 19)) @(posedge clk);

    for (int x = 0; x < 1920; x++) begin
      if (bubbles == 1) begin
        while ($urandom_range(99) < 26) begin
          di_valid <= 1'b0;
          @(posedge clk);
        end
      end else if (bubbles == 2) begin
        while ($urandom_range(1) == 0) begin
          di_valid <= 1'b0;
          @(posedge clk);
        end
      end
      di_valid <= 1'b1;
      di_x <= x[10:0];
      di_pix0 <= pixels[base + x][19:0];
      di_pix1 <= pixels[base + x][39:20];
      @(posedge clk);
      if (x == abort_x) begin
        di_valid <= 1'b0;
        seq_abort <= 1'b1;
        aborted = 1'b1;
        abort_cycle = cycle;
        @(posedge clk);
        seq_abort <= 1'b0;
        return;
      end
    end

    di_valid <= 1'b0;
    if (!tight) begin
      repeat ($urandom_range(2)) @(posedge clk);
    end
    di_pass_end <= 1'b1;
    @(posedge clk);
    di_pass_end <= 1'b0;
    if (!tight) begin
      repeat ($urandom_range(40)) @(posedge clk);
    end
  endtask

  task automatic run_field(input int field);
    string prefix;
    int passes;
    int bubbles;
    int abort_pass;
    int abort_x;
    prefix = $sformatf("%s/case%0d_f%0d", vector_dir, case_number, field);
    $readmemh({prefix, "_cfg.hex"}, field_config);
    $readmemh({prefix, "_csv.hex"}, csv_words);
    $readmemh({prefix, "_pix.hex"}, pixels);
    $readmemh({prefix, "_exp.hex"}, expect_words);

    current_field = field;
    cfg_v_ratio <= field_config[0][15:0];
    cfg_v_phase <= field_config[1][15:0];
    cfg_v_bank <= field_config[2][1:0];
    passes = field_config[3];
    bubbles = field_config[4];
    abort_pass = field_config[5];
    abort_x = field_config[6];
    expect_count = field_config[7];
    expect_index = 0;
    aborted = 1'b0;
    stage_forget();

    for (int m = 0; m < passes; m++) begin
      run_pass(m, bubbles, (m == abort_pass) ? abort_x : -1, (case_number == 5) && (m % 2 == 1));
      if (aborted) begin
        break;
      end
    end

    repeat (16) @(posedge clk);
    if (!aborted && expect_index != expect_count) begin
      $display("BENCH FAIL field %0d: %0d of %0d words drained", field, expect_index, expect_count);
      errors++;
    end
    if (!vs_idle) begin
      $display("BENCH FAIL vs_idle low after field %0d", field);
      errors++;
    end
    $display("field %0d: ratio %h phase %h bank %0d passes %0d, %0d words checked%s", field,
             cfg_v_ratio, cfg_v_phase, cfg_v_bank, passes, expect_index, aborted ? " before the abort" : "");

  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%d", case_number)) begin
      case_number = 1;
    end
    if (!$value$plusargs("dir=%s", vector_dir)) begin
      vector_dir = "build/unit/vscale/vectors";
    end
    $readmemh($sformatf("%s/case%0d.hex", vector_dir, case_number), case_fields);
    stage_check[0] = 1'b0;
    stage_forget();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    stage_traffic(80);
    for (int f = 0; f < case_fields[0]; f++) begin
      run_field(f);
      stage_traffic(48);
    end

    if (case_number == 7 && stripe_checked != 2 * 960) begin
      $display("BENCH FAIL stripe lines not seen");
      errors++;
    end
    if (errors == 0 && words_checked > 0 && stage_checked > 0) begin
      $display("case %0d: %0d words and %0d staging reads checked", case_number, words_checked, stage_checked);
      $display("BENCH PASS");
    end else begin
      $display("case %0d: %0d words and %0d staging reads checked, %0d errors", case_number, words_checked,
               stage_checked, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Vertical decimator. Each pass brings frame lines 2m and 2m+1 one pixel at a
// time, and we weight both into the two or three output lines that the pass
// touches, collecting the terms of a pixel pair into one accumulator word per
// line. A word is read, added to and written back three cycles later, except
// that a line's first contribution is a plain write and its last leaves as
// vs_word instead of being written back. Output line k lives in bank k mod 3,
// and every accumulator macro reads in even cycles and writes in odd ones.
module scl_vscale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        seq_abort,

  input  logic [15:0] cfg_v_ratio,
  input  logic [15:0] cfg_v_phase,
  input  logic [1:0]  cfg_v_bank,

  output logic        csv_rd_en,
  output logic [5:0]  csv_rd_addr,
  input  logic [31:0] csv_rd_data,

  input  logic        di_pass_start,
  input  logic [9:0]  di_pass_m,
  input  logic        di_pass_f,
  input  logic        di_pass_end,
  input  logic        di_valid,
  input  logic [10:0] di_x,
  input  logic [19:0] di_pix0,
  input  logic [19:0] di_pix1,

  input  logic        stg_en,
  input  logic        stg_we,
  input  logic        stg_odd,
  input  logic [8:0]  stg_addr,
  input  logic [63:0] stg_wdata,
  output logic [63:0] stg_rdata,

  output logic        vs_valid,
  output logic [39:0] vs_word,
  output logic        vs_sol,
  output logic        vs_eol,
  output logic        vs_line0,
  output logic        vs_idle
);

  // Steps counted from di_pass_start. The coefficient reads return three
  // cycles after their request, and the new pass control is applied once the
  // previous pass has left the pipeline but before the first new pixel.
  localparam logic [3:0] STEP_READ_EVEN = 4'd1;
  localparam logic [3:0] STEP_READ_ODD  = 4'd2;
  localparam logic [3:0] STEP_LOAD_EVEN = 4'd5;
  localparam logic [3:0] STEP_LOAD_ODD  = 4'd6;
  localparam logic [3:0] STEP_APPLY     = 4'd9;

  localparam logic [9:0] LAST_WORD = 10'd959;

  // ------------------------------------------------------------------
  // Cycle parity
  // ------------------------------------------------------------------
  logic cycle_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= ~cycle_odd;
    end
  end

  // ------------------------------------------------------------------
  // Line positions
  // ------------------------------------------------------------------
  // Only the fraction of pos_2m is kept. The carries of the two sums below
  // say whether frame lines 2m+1 and 2m+2 lie in a later output line than
  // frame line 2m, which is all that the bank schedule needs.
  logic [3:0]  step;
  logic [15:0] phase_frac;
  logic [16:0] frac_plus_one;
  logic [16:0] frac_plus_two;
  logic        pass_zero;
  logic        pass_first;
  logic        pass_advance;
  logic        next_line_new;

  assign frac_plus_one = {1'b0, phase_frac} + {1'b0, cfg_v_ratio};
  assign frac_plus_two = {1'b0, phase_frac} + {cfg_v_ratio, 1'b0};
  assign pass_zero     = (di_pass_m == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (seq_abort) begin
      step <= 4'd0;
    end else if (di_pass_start) begin
      step <= STEP_READ_EVEN;
    end else if (step == STEP_APPLY) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  // At the start of pass m the sums still hold pass m-1's values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_frac    <= 16'd0;
      pass_first    <= 1'b1;
      pass_advance  <= 1'b0;
      next_line_new <= 1'b1;
    end else if (di_pass_start) begin
      phase_frac    <= pass_zero ? cfg_v_phase : frac_plus_two[15:0];
      pass_first    <= pass_zero;
      pass_advance  <= ~pass_zero & frac_plus_two[16];
      next_line_new <= pass_zero | (frac_plus_two[16] & ~frac_plus_one[16]);
    end
  end

  // ------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------
  logic        load_even;
  logic        load_odd;
  logic        coef_even_clk;
  logic        coef_odd_clk;
  logic [31:0] coef_even;
  logic [31:0] coef_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csv_rd_en <= 1'b0;
    end else begin
      csv_rd_en <= ~seq_abort & ((step == STEP_READ_EVEN) | (step == STEP_READ_ODD));
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_READ_EVEN) begin
      csv_rd_addr <= {cfg_v_bank, phase_frac[15:12]};
    end else begin
      csv_rd_addr <= {cfg_v_bank, frac_plus_one[15:12]};
    end
  end

  assign load_even = (step == STEP_LOAD_EVEN);
  assign load_odd  = (step == STEP_LOAD_ODD);

  scl_clock_gate u_coef_even_gate (
    .clk         (clk),
    .enable      (load_even),
    .test_enable (test_mode),
    .gclk        (coef_even_clk)
  );

  scl_clock_gate u_coef_odd_gate (
    .clk         (clk),
    .enable      (load_odd),
    .test_enable (test_mode),
    .gclk        (coef_odd_clk)
  );

  always_ff @(posedge coef_even_clk) begin
    coef_even <= csv_rd_data;
  end

  always_ff @(posedge coef_odd_clk) begin
    coef_odd <= csv_rd_data;
  end

  // ------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------
  // Banks are one-hot. The base line is k_2m, and the second and third lines
  // follow it in the next two banks.
  logic [2:0] base_next;
  logic [2:0] second_next;
  logic [2:0] third_next;
  logic       split_next;
  logic       last_next;
  logic [2:0] read_next;
  logic [2:0] write_next;
  logic [2:0] base_bank;
  logic       split_pass;
  logic       line_zero;
  logic [2:0] read_mask;
  logic [2:0] write_mask;
  logic       drain_enable;

  always_comb begin
    if (pass_first) begin
      base_next = 3'b001;
    end else if (pass_advance) begin
      base_next = {base_bank[1:0], base_bank[2]};
    end else begin
      base_next = base_bank;
    end
  end

  assign second_next = {base_next[1:0], base_next[2]};
  assign third_next  = {base_next[0], base_next[2:1]};
  assign split_next  = frac_plus_one[16];
  assign last_next   = frac_plus_two[16];

  // The base line is read unless the field starts here, and written back
  // unless it completes. The second line is read unless it is new.
  assign read_next  = (pass_first ? 3'b000 : base_next) | (next_line_new ? 3'b000 : second_next);
  assign write_next = (last_next ? 3'b000 : base_next) | second_next | (split_next ? third_next : 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_bank    <= 3'b001;
      split_pass   <= 1'b0;
      line_zero    <= 1'b1;
      read_mask    <= 3'b000;
      write_mask   <= 3'b000;
      drain_enable <= 1'b0;
    end else if (step == STEP_APPLY) begin
      base_bank    <= base_next;
      split_pass   <= split_next;
      line_zero    <= pass_first | (line_zero & ~pass_advance);
      read_mask    <= read_next;
      write_mask   <= write_next;
      drain_enable <= last_next;
    end
  end

  // ------------------------------------------------------------------
  // Input capture
  // ------------------------------------------------------------------
  logic        input_valid;
  logic [10:0] input_x;
  logic [19:0] input_even;
  logic [19:0] input_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= di_valid & ~seq_abort;
    end
  end

  always_ff @(posedge clk) begin
    input_x    <= di_x;
    input_even <= di_pix0;
    input_odd  <= di_pix1;
  end

  // ------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------
  logic        product_valid;
  logic [10:0] product_x;
  logic        term_valid;
  logic        term_odd;
  logic [15:0] y_even_a;
  logic [15:0] y_even_b;
  logic [15:0] y_odd_a;
  logic [15:0] y_odd_b;
  logic [15:0] c_even_a;
  logic [15:0] c_even_b;
  logic [15:0] c_odd_a;
  logic [15:0] c_odd_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      product_valid <= input_valid & ~seq_abort;
      term_valid    <= product_valid & ~seq_abort;
    end
  end

  always_ff @(posedge clk) begin
    product_x <= input_x;
    term_odd  <= product_x[0];
  end

  scl_vscale_product u_y_even_a (
    .clk   (clk),
    .pixel (input_even[19:10]),
    .coef  (coef_even[15:0]),
    .term  (y_even_a)
  );

  scl_vscale_product u_y_even_b (
    .clk   (clk),
    .pixel (input_even[19:10]),
    .coef  (coef_even[31:16]),
    .term  (y_even_b)
  );

  scl_vscale_product u_y_odd_a (
    .clk   (clk),
    .pixel (input_odd[19:10]),
    .coef  (coef_odd[15:0]),
    .term  (y_odd_a)
  );

  scl_vscale_product u_y_odd_b (
    .clk   (clk),
    .pixel (input_odd[19:10]),
    .coef  (coef_odd[31:16]),
    .term  (y_odd_b)
  );

  scl_vscale_product u_c_even_a (
    .clk   (clk),
    .pixel (input_even[9:0]),
    .coef  (coef_even[15:0]),
    .term  (c_even_a)
  );

  scl_vscale_product u_c_even_b (
    .clk   (clk),
    .pixel (input_even[9:0]),
    .coef  (coef_even[31:16]),
    .term  (c_even_b)
  );

  scl_vscale_product u_c_odd_a (
    .clk   (clk),
    .pixel (input_odd[9:0]),
    .coef  (coef_odd[15:0]),
    .term  (c_odd_a)
  );

  scl_vscale_product u_c_odd_b (
    .clk   (clk),
    .pixel (input_odd[9:0]),
    .coef  (coef_odd[31:16]),
    .term  (c_odd_b)
  );

  // ------------------------------------------------------------------
  // Line terms and word assembly
  // ------------------------------------------------------------------
  // Within one output line both frame lines add up here. In a split pass
  // frame line 2m+1 lies one line further on, so its c_a term joins the
  // second line and its c_b term opens the third.
  logic [15:0] base_y;
  logic [15:0] base_c;
  logic [15:0] second_y;
  logic [15:0] second_c;
  logic [31:0] base_term;
  logic [31:0] second_term;
  logic [31:0] third_term;
  logic [31:0] bank_term [3];
  logic [31:0] low_half [3];
  logic [63:0] word [3];

  assign base_y   = y_even_a + (split_pass ? 16'd0 : y_odd_a);
  assign base_c   = c_even_a + (split_pass ? 16'd0 : c_odd_a);
  assign second_y = y_even_b + (split_pass ? y_odd_a : y_odd_b);
  assign second_c = c_even_b + (split_pass ? c_odd_a : c_odd_b);

  assign base_term   = {base_c, base_y};
  assign second_term = {second_c, second_y};
  assign third_term  = {c_odd_b, y_odd_b};

  for (genvar b = 0; b < 3; b++) begin : g_assemble
    assign bank_term[b] = ({32{base_bank[b]}} & base_term)
                        | ({32{base_bank[(b + 2) % 3]}} & second_term)
                        | ({32{base_bank[(b + 1) % 3]}} & third_term);

    always_ff @(posedge clk) begin
      if (term_valid & ~term_odd) begin
        low_half[b] <= bank_term[b];
      end
      if (term_valid & term_odd) begin
        word[b] <= {bank_term[b], low_half[b]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Read slots
  // ------------------------------------------------------------------
  // A word is complete three cycles after its odd pixel was captured. Its
  // read is requested in the odd cycle in which that pixel is in the input or
  // the product stage, so the read data reaches the adders in the cycle in
  // which the word is complete or in the one after.
  logic       request_input;
  logic       request_product;
  logic       read_request;
  logic [9:0] request_word;
  logic       read_valid;
  logic [9:0] read_word;
  logic       wait_valid;
  logic [9:0] wait_word;
  logic       add_valid;
  logic [9:0] add_word;

  assign request_input   = cycle_odd & input_valid & input_x[0];
  assign request_product = cycle_odd & product_valid & product_x[0];
  assign read_request    = request_input | request_product;
  assign request_word    = request_input ? input_x[10:1] : product_x[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      add_valid  <= 1'b0;
    end else begin
      read_valid <= read_request & ~seq_abort;
      wait_valid <= read_valid & ~seq_abort;
      add_valid  <= wait_valid & ~seq_abort;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= request_word;
    wait_word <= read_word;
    add_word  <= wait_word;
  end

  // ------------------------------------------------------------------
  // Accumulator macros
  // ------------------------------------------------------------------
  // Staging and passes never overlap, so one address and one write enable
  // serve all six macros. Each bank has its own write data.
  logic [1:0]  acc_en [3];
  logic        acc_we;
  logic [8:0]  acc_addr;
  logic [63:0] acc_wdata [3];
  logic [63:0] acc_rdata_even [3];
  logic [63:0] acc_rdata_odd [3];
  logic [1:0]  request_half;
  logic [1:0]  add_half;

  assign request_half = request_word[0] ? 2'b10 : 2'b01;
  assign add_half   = add_word[0] ? 2'b10 : 2'b01;

  for (genvar b = 0; b < 3; b++) begin : g_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_en[b] <= 2'b00;
      end else if (seq_abort) begin
        acc_en[b] <= 2'b00;
      end else if ((b == 0) && stg_en) begin
        acc_en[b] <= {stg_odd, ~stg_odd};
      end else if (read_request & read_mask[b]) begin
        acc_en[b] <= request_half;
      end else if (add_valid & write_mask[b]) begin
        acc_en[b] <= add_half;
      end else begin
        acc_en[b] <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_we <= 1'b0;
    end else if (stg_en) begin
      acc_we <= stg_we;
    end else begin
      acc_we <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stg_en) begin
      acc_addr <= stg_addr;
    end else if (add_valid) begin
      acc_addr <= add_word[9:1];
    end else begin
      acc_addr <= request_word[9:1];
    end
  end

  scl_sram_512x64 u_acc_0e (
    .clk   (clk),
    .en    (acc_en[0][0]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[0]),
    .rdata (acc_rdata_even[0])
  );

  scl_sram_512x64 u_acc_0o (
    .clk   (clk),
    .en    (acc_en[0][1]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[0]),
    .rdata (acc_rdata_odd[0])
  );

  scl_sram_512x64 u_acc_1e (
    .clk   (clk),
    .en    (acc_en[1][0]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[1]),
    .rdata (acc_rdata_even[1])
  );

  scl_sram_512x64 u_acc_1o (
    .clk   (clk),
    .en    (acc_en[1][1]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[1]),
    .rdata (acc_rdata_odd[1])
  );

  scl_sram_512x64 u_acc_2e (
    .clk   (clk),
    .en    (acc_en[2][0]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[2]),
    .rdata (acc_rdata_even[2])
  );

  scl_sram_512x64 u_acc_2o (
    .clk   (clk),
    .en    (acc_en[2][1]),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata[2]),
    .rdata (acc_rdata_odd[2])
  );

  // ------------------------------------------------------------------
  // Read-modify-write
  // ------------------------------------------------------------------
  // A bank that was not read this pass adds zero, which makes the first
  // contribution a plain write. Sums wrap at 16 bits per component.
  logic [63:0] read_back [3];
  logic [63:0] bank_sum [3];

  for (genvar b = 0; b < 3; b++) begin : g_accumulate
    assign read_back[b] = ({64{read_mask[b] & ~add_word[0]}} & acc_rdata_even[b])
                        | ({64{read_mask[b] & add_word[0]}} & acc_rdata_odd[b]);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign bank_sum[b][16*lane +: 16] = read_back[b][16*lane +: 16] + word[b][16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    acc_wdata[0] <= stg_en ? stg_wdata : bank_sum[0];
    acc_wdata[1] <= bank_sum[1];
    acc_wdata[2] <= bank_sum[2];
  end

  // ------------------------------------------------------------------
  // Staging reads
  // ------------------------------------------------------------------
  // The request was registered once and the macro adds two cycles, so the
  // data is taken straight from the capture flops at the macro.
  logic stage_odd_data;
  logic stage_odd_read;

  always_ff @(posedge clk) begin
    stage_odd_data <= acc_en[0][1];
    stage_odd_read <= stage_odd_data;
  end

  assign stg_rdata = stage_odd_read ? acc_rdata_odd[0] : acc_rdata_even[0];

  // ------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------
  logic        drain_valid;
  logic [9:0]  drain_word;
  logic [63:0] drain_sum;
  logic [39:0] drain_pixels;

  function automatic logic [9:0] clamp_sum(input logic [15:0] sum);
    logic [16:0] rounded;
    rounded = {sum[15], sum} + 17'd8;
    if (rounded[16]) begin
      return 10'd0;
    end else if (rounded[15] | rounded[14]) begin
      return 10'd1023;
    end else begin
      return rounded[13:4];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= add_valid & drain_enable & ~seq_abort;
    end
  end

  always_ff @(posedge clk) begin
    drain_word <= add_word;
  end

  // The base line's sum is still in its bank's write-data register
  assign drain_sum = ({64{base_bank[0]}} & acc_wdata[0])
                   | ({64{base_bank[1]}} & acc_wdata[1])
                   | ({64{base_bank[2]}} & acc_wdata[2]);

  for (genvar lane = 0; lane < 4; lane++) begin : g_clamp
    assign drain_pixels[10*lane +: 10] = clamp_sum(drain_sum[16*lane +: 16]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_valid <= 1'b0;
      vs_sol   <= 1'b0;
      vs_eol   <= 1'b0;
      vs_line0 <= 1'b0;
    end else begin
      vs_valid <= drain_valid & ~seq_abort;
      vs_sol   <= (drain_word == 10'd0);
      vs_eol   <= (drain_word == LAST_WORD);
      vs_line0 <= line_zero;
    end
  end

  always_ff @(posedge clk) begin
    vs_word <= drain_pixels;
  end

  // Low from the first pixel of a draining pass until its last word has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_idle <= 1'b1;
    end else if (seq_abort) begin
      vs_idle <= 1'b1;
    end else if (input_valid & (input_x == 11'd0) & drain_enable) begin
      vs_idle <= 1'b0;
    end else if (vs_valid & vs_eol) begin
      vs_idle <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Bank schedule checks
  // ------------------------------------------------------------------
  // The state below feeds only the assertions. Synthesis must drop the
  // assertions first (chformal -remove), so that this state goes with them.
  logic       in_pass;
  logic       pipeline_busy;
  logic       staging_access;
  logic [2:0] open_banks;
  logic [2:0] first_next;
  logic [2:0] open_before;
  logic [2:0][1:0] pending;
  logic [5:0][8:0] pending_addr;

  assign pipeline_busy = input_valid | product_valid | term_valid | read_valid | wait_valid
                       | add_valid | drain_valid | vs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass        <= 1'b0;
      staging_access <= 1'b0;
    end else begin
      in_pass        <= ~seq_abort & (di_pass_start | (in_pass & ~di_pass_end));
      staging_access <= stg_en;
    end
  end

  // A bank opens with its line's first contribution and closes when that
  // line drains. A first contribution into an open bank would be a fourth
  // open line.
  assign first_next  = (pass_first ? base_next : 3'b000)
                     | (next_line_new ? second_next : 3'b000)
                     | (split_next ? third_next : 3'b000);
  assign open_before = pass_first ? 3'b000 : open_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_banks <= 3'b000;
    end else if (step == STEP_APPLY) begin
      open_banks <= (open_before | first_next) & ~(last_next ? base_next : 3'b000);
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_pending
    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[b][h] <= 1'b0;
        end else if (read_request & read_mask[b] & write_mask[b] & (request_word[0] == 1'(h))) begin
          pending[b][h] <= 1'b1;
        end else if (add_valid & write_mask[b] & (add_word[0] == 1'(h)) & (add_word[9:1] == pending_addr[2*b+h])) begin
          pending[b][h] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (read_request & (request_word[0] == 1'(h))) begin
          pending_addr[2*b+h] <= request_word[9:1];
        end
      end

      no_read_before_write_back: assert property (@(posedge clk) disable iff (!rst_n)
        !(read_request & read_mask[b] & (request_word[0] == 1'(h)) & pending[b][h] & (request_word[9:1] == pending_addr[2*b+h])));

      read_in_even_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        !(acc_en[b][h] & ~acc_we & ~staging_access & cycle_odd));

      write_in_odd_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        !(acc_en[b][h] & acc_we & ~staging_access & ~cycle_odd));
    end
  end

  at_most_three_open_lines: assert property (@(posedge clk) disable iff (!rst_n)
    !((step == STEP_APPLY) & ((first_next & open_before) != 3'b000)));

  read_only_open_banks: assert property (@(posedge clk) disable iff (!rst_n)
    !((step == STEP_APPLY) & ((read_next & ~open_before) != 3'b000)));

  one_access_per_macro: assert property (@(posedge clk) disable iff (!rst_n)
    !((read_request & (read_mask != 3'b000)) & (add_valid & (write_mask != 3'b000))));

  no_staging_beside_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !(stg_en & (in_pass | di_pass_start | pipeline_busy | (step != 4'd0))));

  pixels_after_coefficients: assert property (@(posedge clk) disable iff (!rst_n)
    !(di_valid & (di_pass_start | (step != 4'd0))));

  previous_pass_left: assert property (@(posedge clk) disable iff (!rst_n)
    !((step == STEP_APPLY) & pipeline_busy));

endmodule

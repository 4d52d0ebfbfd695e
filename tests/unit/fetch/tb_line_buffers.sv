// Line-buffer unit testbench: random fills, pass reads and LB_C accesses
// against a model, with read data checked in exactly the third cycle
`timescale 1ns/1ps
module tb_line_buffers;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        fill_valid = 1'b0;
  logic [2:0]  fill_sel = 3'd0;
  logic [9:0]  fill_addr = 10'd0;
  logic [39:0] fill_data = 40'd0;
  logic        lb_rd_en = 1'b0;
  logic [9:0]  lb_rd_addr = 10'd0;
  logic        lb_rd_psel = 1'b0;
  logic [1:0]  lb_rd_tasel = 2'd0;
  logic [1:0]  lb_rd_tbsel = 2'd0;
  logic [39:0] lb_rd_p;
  logic [39:0] lb_rd_ta;
  logic [39:0] lb_rd_tb;
  logic        lb_c_en = 1'b0;
  logic        lb_c_we = 1'b0;
  logic [9:0]  lb_c_addr = 10'd0;
  logic [39:0] lb_c_wdata = 40'd0;
  logic [39:0] lb_c_rdata;

  scl_line_buffers dut (
    .clk         (clk),
    .fill_valid  (fill_valid),
    .fill_sel    (fill_sel),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .lb_rd_en    (lb_rd_en),
    .lb_rd_addr  (lb_rd_addr),
    .lb_rd_psel  (lb_rd_psel),
    .lb_rd_tasel (lb_rd_tasel),
    .lb_rd_tbsel (lb_rd_tbsel),
    .lb_rd_p     (lb_rd_p),
    .lb_rd_ta    (lb_rd_ta),
    .lb_rd_tb    (lb_rd_tb),
    .lb_c_en     (lb_c_en),
    .lb_c_we     (lb_c_we),
    .lb_c_addr   (lb_c_addr),
    .lb_c_wdata  (lb_c_wdata),
    .lb_c_rdata  (lb_c_rdata)
  );

  // Model, indexed as the DUT's fill_sel, with LB_C as 5
  logic [39:0] model [6][1024];
  logic [39:0] want_p [4];
  logic [39:0] want_ta [4];
  logic [39:0] want_tb [4];
  logic [39:0] want_c [4];
  bit          want_rd [4];
  bit          want_c_rd [4];

  // Buses of a read that met a fill on its macro, whose data is undefined
  bit          met_p [4];
  bit          met_ta [4];
  bit          met_tb [4];

  int errors = 0;
  int cycle = 0;
  int reads = 0;
  int collide = 0;
  int meet_percent = 0;
  int meetings = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Requests change on the falling edge. The model takes them at the rising
  // edge, in request order, as the macros do one cycle later.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 3; k > 0; k--) begin
      want_rd[k]   = want_rd[k - 1];
      want_p[k]    = want_p[k - 1];
      want_ta[k]   = want_ta[k - 1];
      want_tb[k]   = want_tb[k - 1];
      want_c_rd[k] = want_c_rd[k - 1];
      want_c[k]    = want_c[k - 1];
      met_p[k]     = met_p[k - 1];
      met_ta[k]    = met_ta[k - 1];
      met_tb[k]    = met_tb[k - 1];
    end
    want_rd[0] = lb_rd_en;
    met_p[0]   = fill_valid && fill_sel == {2'd0, lb_rd_psel};
    met_ta[0]  = fill_valid && fill_sel == 3'd2 + 3'(lb_rd_tasel);
    met_tb[0]  = fill_valid && fill_sel == 3'd2 + 3'(lb_rd_tbsel);
    want_c_rd[0] = lb_c_en && !lb_c_we;
    if (lb_rd_en) begin
      want_p[0]  = model[lb_rd_psel][lb_rd_addr];
      want_ta[0] = model[2 + lb_rd_tasel][lb_rd_addr];
      want_tb[0] = model[2 + lb_rd_tbsel][lb_rd_addr];
    end
    if (lb_c_en && !lb_c_we) begin
      want_c[0] = model[5][lb_c_addr];
    end
    if (fill_valid) begin
      model[fill_sel][fill_addr] = fill_data;
    end
    if (lb_c_en && lb_c_we) begin
      model[5][lb_c_addr] = lb_c_wdata;
    end
  end

  // Data of a request in cycle t is checked in cycle t + 3
  always @(negedge clk) begin
    if (want_rd[2]) begin
      reads++;
      if ((lb_rd_p != want_p[2] && !met_p[2]) || (lb_rd_ta != want_ta[2] && !met_ta[2])
          || (lb_rd_tb != want_tb[2] && !met_tb[2])) begin
        fail($sformatf("read: P %010x TA %010x TB %010x, expected %010x %010x %010x",
                       lb_rd_p, lb_rd_ta, lb_rd_tb, want_p[2], want_ta[2], want_tb[2]));
      end
    end
    if (want_c_rd[2] && lb_c_rdata != want_c[2]) begin
      fail($sformatf("LB_C read %010x, expected %010x", lb_c_rdata, want_c[2]));
    end
  end

  function automatic logic [39:0] random_word();
    return {8'($urandom), $urandom};
  endfunction

  // One cycle of random traffic. Fills avoid the macros being read, as the
  // fetch guarantees for a pass that is not late; +collide breaks that rule
  // once. With +meet=N a fill is put on a macro being read in N% of the
  // reads, as when a late pass runs.
  task automatic traffic(input int cycles, input int fill_pct, input int read_pct);
    repeat (cycles) begin
      @(negedge clk);
      lb_rd_en    = $urandom_range(0, 99) < read_pct;
      lb_rd_addr  = 10'($urandom);
      lb_rd_psel  = 1'($urandom);
      lb_rd_tasel = 2'($urandom_range(0, 2));
      lb_rd_tbsel = $urandom_range(0, 3) == 0 ? lb_rd_tasel : 2'($urandom_range(0, 2));
      fill_valid  = $urandom_range(0, 99) < fill_pct;
      fill_sel    = 3'($urandom_range(0, 4));
      fill_addr   = $urandom_range(0, 3) == 0 ? lb_rd_addr : 10'($urandom);
      fill_data   = random_word();
      if (meet_percent > 0 && lb_rd_en && $urandom_range(0, 99) < meet_percent) begin
        fill_valid = 1'b1;
        case ($urandom_range(0, 2))
          0:       fill_sel = {2'd0, lb_rd_psel};
          1:       fill_sel = 3'd2 + 3'(lb_rd_tasel);
          default: fill_sel = 3'd2 + 3'(lb_rd_tbsel);
        endcase
        meetings++;
      end else if (fill_valid && lb_rd_en && collide == 0) begin
        if (fill_sel < 3'd2 ? fill_sel[0] == lb_rd_psel
                            : fill_sel - 3'd2 == 3'(lb_rd_tasel) || fill_sel - 3'd2 == 3'(lb_rd_tbsel)) begin
          fill_valid = 1'b0;
        end
      end
      if (collide == 1 && fill_valid && lb_rd_en) begin
        fill_sel = {2'd0, lb_rd_psel};
        collide = 2;
      end
      lb_c_en    = $urandom_range(0, 99) < 70;
      lb_c_we    = lb_c_en && $urandom_range(0, 1) == 1;
      lb_c_addr  = $urandom_range(0, 1) == 0 ? lb_rd_addr : 10'($urandom);
      lb_c_wdata = random_word();
    end
    @(negedge clk);
    lb_rd_en   = 1'b0;
    fill_valid = 1'b0;
    lb_c_en    = 1'b0;
    lb_c_we    = 1'b0;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("collide=%d", collide));
    void'($value$plusargs("meet=%d", meet_percent));
    void'($urandom(seed));

    // Fill every word once so that reads find known data
    for (int s = 0; s < 5; s++) begin
      for (int a = 0; a < 1024; a++) begin
        @(negedge clk);
        fill_valid = 1'b1;
        fill_sel   = 3'(s);
        fill_addr  = 10'(a);
        fill_data  = random_word();
        lb_c_en    = 1'b1;
        lb_c_we    = 1'b1;
        lb_c_addr  = 10'(a);
        lb_c_wdata = random_word();
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
    lb_c_en    = 1'b0;
    lb_c_we    = 1'b0;

    traffic(20000, 60, 50);
    traffic(5000, 100, 100);
    repeat (5) @(negedge clk);

    // Read back every word of LB_P0 to LB_T2, so that each fill that met a
    // read is found written
    for (int s = 0; s < 3; s++) begin
      for (int a = 0; a < 1024; a++) begin
        @(negedge clk);
        lb_rd_en    = 1'b1;
        lb_rd_addr  = 10'(a);
        lb_rd_psel  = 1'(s);
        lb_rd_tasel = 2'(s);
        lb_rd_tbsel = 2'((s + 1) % 3);
      end
    end
    @(negedge clk);
    lb_rd_en = 1'b0;
    repeat (5) @(negedge clk);

    // Bits 63:40 of every word are written as zero
    for (int a = 0; a < 1024; a++) begin
      if (dut.u_lb_p0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][63:40] != 24'd0
          || dut.u_lb_t2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][63:40] != 24'd0
          || dut.u_lb_c.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][63:40] != 24'd0) begin
        fail($sformatf("upper bits set at word %0d", a));
      end
    end

    $display("reads checked %0d, fills on a macro being read %0d", reads, meetings);
    if (meet_percent > 0 && meetings < 100) begin
      fail($sformatf("only %0d fills met a read", meetings));
    end
    if (errors == 0 && reads > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

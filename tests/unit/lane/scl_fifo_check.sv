// Video FIFO pointer checks, bound into scl_video_fifo for the lane bench
module scl_fifo_check (
  input logic        vid_clk,
  input logic        clk,
  input logic        fifo_video_rst_n,
  input logic        fifo_core_rst_n,
  input logic        core_level_n,
  input logic        video_level_n,
  input logic        push,
  input logic [21:0] push_word,
  input logic        pop,
  input logic [21:0] pop_word,
  input logic [4:0]  wr_bin,
  input logic [4:0]  wr_gray,
  input logic [4:0]  rd_bin,
  input logic [4:0]  rd_gray,
  input logic [4:0]  wr_gray_sync
);

  import scl_tb_pkg::fail;

  function automatic logic [4:0] gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [21:0] words[$];
  int          pushes = 0;
  int          pops = 0;
  int          drained_checks = 0;
  bit          released = 1'b0;
  int          stable_cycles = 0;
  logic [4:0]  wr_gray_seen = '0;

  // A pointer reset empties the FIFO, so a later pop with no word pushed
  // since then reads a stale word
  always @(negedge fifo_video_rst_n or negedge fifo_core_rst_n) words.delete();

  // Pointer resets after the one at power-up, for the bench to judge
  initial scl_tb_pkg::fifo_pointer_resets = 0;
  always @(posedge fifo_core_rst_n) released = 1'b1;
  always @(negedge fifo_core_rst_n) if (released) scl_tb_pkg::fifo_pointer_resets++;

  // Joint reset only with both domains in reset
  // Both reset levels must have been low together at a clk edge within the
  // joint reset's synchronizer and register delay.
  int clk_cycle = 0;
  int both_low_cycle = -100;

  always @(posedge clk) begin
    clk_cycle++;
    if (!core_level_n && !video_level_n) both_low_cycle = clk_cycle;
  end

  always @(negedge fifo_core_rst_n or negedge fifo_video_rst_n) begin
    if (released && clk_cycle - both_low_cycle > 4)
      fail($sformatf("video FIFO pointers reset %0d clk cycles after both domains were last in reset together",
                     clk_cycle - both_low_cycle));
  end

  // Write side
  always @(posedge vid_clk) begin
    if (wr_gray !== gray(wr_bin))
      fail($sformatf("video FIFO write pointer: Gray %b, binary %b", wr_gray, wr_bin));
    if (fifo_video_rst_n && push) begin
      words.push_back(push_word);
      pushes++;
    end
  end

  // Read side
  always @(posedge clk) begin
    if (rd_gray !== gray(rd_bin))
      fail($sformatf("video FIFO read pointer: Gray %b, binary %b", rd_gray, rd_bin));

    if (fifo_core_rst_n && pop) begin
      if (words.size() == 0)
        fail($sformatf("video FIFO pops %06h at read pointer %0d, and no word is left since the pointer reset",
                       pop_word, rd_bin));
      else if (pop_word !== words[0])
        fail($sformatf("video FIFO pops %06h, the word pushed was %06h", pop_word, words[0]));
      if (words.size() > 0) void'(words.pop_front());
      pops++;
    end

    if (fifo_core_rst_n && fifo_video_rst_n && 5'(wr_bin - rd_bin) > 5'd16)
      fail($sformatf("video FIFO holds %0d words", 5'(wr_bin - rd_bin)));

    // Drained: the reader sees empty and the write pointer has settled
    if (wr_gray != wr_gray_seen) stable_cycles = 0;
    else if (stable_cycles < 1000) stable_cycles++;
    wr_gray_seen = wr_gray;
    if (fifo_core_rst_n && fifo_video_rst_n && stable_cycles >= 4 && rd_gray == wr_gray_sync) begin
      if (rd_bin != wr_bin)
        fail($sformatf("video FIFO drained with read pointer %0d and write pointer %0d", rd_bin, wr_bin));
      drained_checks++;
    end
  end

  final begin
    $display("video FIFO: %0d words pushed, %0d popped, %0d pointer resets, %0d drained checks",
             pushes, pops, scl_tb_pkg::fifo_pointer_resets, drained_checks);
  end

endmodule

bind scl_video_fifo scl_fifo_check fifo_check (
  .vid_clk          (vid_clk),
  .clk              (clk),
  .fifo_video_rst_n (fifo_video_rst_n),
  .fifo_core_rst_n  (fifo_core_rst_n),
  .core_level_n     (rst_n),
  .video_level_n    (vid_rst_n),
  .push             (push),
  .push_word        (push_word),
  .pop              (pop),
  .pop_word         (mem[rd_bin[3:0]]),
  .wr_bin           (wr_bin),
  .wr_gray          (wr_gray),
  .rd_bin           (rd_bin),
  .rd_gray          (rd_gray),
  .wr_gray_sync     (wr_gray_sync)
);

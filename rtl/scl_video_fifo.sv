// Video FIFO, 16 words of 22 bits, written on vid_clk and read on clk. The
// Gray pointers cross through two-flop synchronizers and are reset only by the
// joint reset, so a reset of one domain alone never moves a pointer that the
// other side reads. The read side pops a word in every cycle that one is there,
// also while the core is in reset, which leaves the FIFO empty at its release.
module scl_video_fifo (
  input  logic        vid_clk,
  input  logic        vid_rst_n,
  input  logic        fifo_video_rst_n,
  input  logic        wr_valid,
  input  logic [21:0] wr_word,
  output logic        video_core_running,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_core_rst_n,
  output logic        rd_valid,
  output logic [21:0] rd_word,
  output logic        core_video_running,
  output logic        core_overflow
);

  logic [21:0] mem [16];

  // ------------------------------------------------------------------
  // Write side (vid_clk)
  // ------------------------------------------------------------------

  // Core reset seen from the video side
  scl_sync u_core_running_sync (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (rst_n),
    .q     (video_core_running)
  );

  // Write request register. It sits in the pointers' reset domain, so the
  // writer's reset reaches the pointers only through this flop and never in
  // mid-cycle.
  logic        push_valid;
  logic [21:0] push_word;

  always_ff @(posedge vid_clk or negedge fifo_video_rst_n) begin
    if (!fifo_video_rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= wr_valid;
    end
  end

  always_ff @(posedge vid_clk) begin
    push_word <= wr_word;
  end

  // Write pointer
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_sync;
  logic       full;
  logic       push;

  // The receiver stops writing when the core is not running. The pointer
  // enable must not use video_core_running itself, because the video reset
  // clears that synchronizer asynchronously.
  assign full        = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign push        = push_valid & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge vid_clk or negedge fifo_video_rst_n) begin
    if (!fifo_video_rst_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[4:1]};
    end
  end

  always_ff @(posedge vid_clk) begin
    if (push) begin
      mem[wr_bin[3:0]] <= push_word;
    end
  end

  // Read pointer into vid_clk
  logic [4:0] rd_gray;

  scl_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (vid_clk),
    .rst_n (fifo_video_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Overflow flag. It clears while the core is in reset, so that a core
  // reset alone also clears the sticky status behind it.
  logic overflow_flag;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      overflow_flag <= 1'b0;
    end else begin
      overflow_flag <= video_core_running & (overflow_flag | (push_valid & full));
    end
  end

  // ------------------------------------------------------------------
  // Read side (clk)
  // ------------------------------------------------------------------

  // Write pointer into clk
  logic [4:0] wr_gray_sync;

  scl_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (fifo_core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Read pointer
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic       empty;
  logic       pop;

  assign empty       = rd_gray == wr_gray_sync;
  assign pop         = ~empty;
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk or negedge fifo_core_rst_n) begin
    if (!fifo_core_rst_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[4:1]};
    end
  end

  // Read word. The core reset only holds rd_valid low, so words popped in
  // reset are discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rd_word <= mem[rd_bin[3:0]];
    end
  end

  // Video reset and overflow seen from the core
  scl_sync u_video_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vid_rst_n),
    .q     (core_video_running)
  );

  scl_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_flag),
    .q     (core_overflow)
  );

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Reads never overtake the real write pointer of the other domain
  read_not_empty: assert property (
    @(posedge clk) disable iff (!fifo_core_rst_n)
    !pop || ((5'(wr_bin - rd_bin) != 5'd0) && (5'(wr_bin - rd_bin) <= 5'd16))
  );

  write_gray_step: assert property (
    @(posedge vid_clk) disable iff (!fifo_video_rst_n)
    $countones(wr_gray ^ $past(wr_gray)) <= 1
  );

endmodule

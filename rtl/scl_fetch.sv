// Fetch: the AXI4 read master that fills the line buffers. Fills of a field
// follow a fixed order of previous-field (P) and two-fields-back (T) lines,
// each line 15 bursts of 64 beats, and a fill starts only once the passes
// that read its buffer's old line have ended. Read data returns in request
// order, so a four-entry queue of burst targets steers the beats.
module scl_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // sequencer
  input  logic         seq_fetch_start,
  input  logic         seq_field_f,
  input  logic [1:0]   seq_prev_buf,
  input  logic [1:0]   seq_back_buf,
  input  logic         seq_abort,
  input  logic         seq_line_valid,
  input  logic         seq_line_v,
  input  logic [9:0]   seq_line_b,
  input  logic [31:13] cfg_fs_base,

  // passes
  input  logic         di_pass_start,
  input  logic [9:0]   di_pass_m,
  input  logic         di_pass_end,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // line-buffer fill
  output logic         fill_valid,
  output logic [2:0]   fill_sel,
  output logic [9:0]   fill_addr,
  output logic [39:0]  fill_data,

  // status
  output logic         late_fetch_event,
  output logic         axi_error_event
);

  localparam logic [9:0] LINES      = 10'd540;
  localparam logic [3:0] LAST_BURST = 4'd14;
  localparam logic [9:0] LAST_WORD  = 10'd959;

  // Fixed burst attributes
  assign axi_arid    = 4'd0;
  assign axi_arlen   = 8'd63;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // ------------------------------------------------------------------
  // Field state
  // ------------------------------------------------------------------
  logic       running;
  logic       active_seen;
  logic       video_ended;
  logic       field_f;
  logic [1:0] prev_buf;
  logic [1:0] back_buf;
  logic [9:0] passes_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      active_seen <= 1'b0;
      video_ended <= 1'b0;
      field_f     <= 1'b0;
      prev_buf    <= 2'd0;
      back_buf    <= 2'd0;
      passes_done <= 10'd0;
    end else if (seq_fetch_start) begin
      running     <= 1'b1;
      active_seen <= 1'b0;
      video_ended <= 1'b0;
      field_f     <= seq_field_f;
      prev_buf    <= seq_prev_buf;
      back_buf    <= seq_back_buf;
      passes_done <= 10'd0;
    end else begin
      if (seq_abort || (seq_line_valid && seq_line_b == 10'd0)) begin
        running <= 1'b0;
      end
      if (seq_line_valid && !seq_line_v) begin
        active_seen <= 1'b1;
      end
      if (seq_line_valid && seq_line_v && active_seen) begin
        video_ended <= 1'b1;
      end
      if (di_pass_end) begin
        passes_done <= passes_done + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Fill order and burst launch
  // ------------------------------------------------------------------
  logic         next_is_t;
  logic [9:0]   next_p;
  logic [9:0]   next_t;
  logic [1:0]   next_t_mod3;
  logic [3:0]   burst;
  logic         base_ready;
  logic [31:13] line_base;

  logic         start_ready;
  logic [9:0]   fill_line;
  logic         p_free;
  logic         t_free;
  logic         fill_may_start;
  logic         skid_valid;
  logic         ar_room;
  logic [2:0]   outstanding;
  logic         launch;
  logic         last_burst;

  assign fill_line = next_is_t ? next_t : next_p;

  // P line i reuses the buffer of P line i-2, read last by pass i-2. T line i
  // reuses that of T line i-3, read last by pass i-3 (F = 0) or i-2 (F = 1).
  assign p_free = next_p <= passes_done + 10'd1;
  assign t_free = next_t <= passes_done + (field_f ? 10'd1 : 10'd2);

  // The start condition is registered, so it lags the fill order by one
  // cycle like the line base, and base_ready covers both.
  always_ff @(posedge clk) begin
    start_ready <= fill_line < LINES && (next_is_t ? t_free : p_free);
  end

  assign fill_may_start = !video_ended && base_ready && start_ready;

  // A fill that has started is finished even after the active video ends
  assign ar_room    = !(axi_arvalid && skid_valid) && outstanding != 3'd4;
  assign launch     = running && ar_room && (burst != 4'd0 || fill_may_start);
  assign last_burst = burst == LAST_BURST;

  // Fill order, P0 T0 T1 P1 T2 P2 ... for F = 0 and P0 T0 P1 T1 ... for F = 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_is_t   <= 1'b0;
      next_p      <= 10'd0;
      next_t      <= 10'd0;
      next_t_mod3 <= 2'd0;
      burst       <= 4'd0;
      base_ready  <= 1'b0;
    end else if (seq_fetch_start) begin
      next_is_t   <= 1'b0;
      next_p      <= 10'd0;
      next_t      <= 10'd0;
      next_t_mod3 <= 2'd0;
      burst       <= 4'd0;
      base_ready  <= 1'b0;
    end else begin
      base_ready <= 1'b1;
      if (launch) begin
        burst <= last_burst ? 4'd0 : burst + 4'd1;
      end
      if (launch && last_burst) begin
        base_ready <= 1'b0;
        if (next_is_t) begin
          next_t      <= next_t + 10'd1;
          next_t_mod3 <= next_t_mod3 == 2'd2 ? 2'd0 : next_t_mod3 + 2'd1;
          next_is_t   <= !field_f && next_t == 10'd0;
        end else begin
          next_p    <= next_p + 10'd1;
          next_is_t <= 1'b1;
        end
      end
    end
  end

  // Line address in units of 0x2000. Buffer n adds n * 0x400, and a line
  // index stays below 0x400.
  always_ff @(posedge clk) begin
    line_base <= cfg_fs_base + {7'd0, next_is_t ? back_buf : prev_buf, fill_line};
  end

  // ------------------------------------------------------------------
  // AR port register and skid entry
  // ------------------------------------------------------------------
  // The launch logic sees only registered state and offers an address while
  // fewer than two are held. axi_arready alone decides which register loads,
  // so an address leaves exactly once for each cycle with both high.
  logic [31:9]  skid_addr;
  logic [31:9]  launch_addr;
  logic         ar_taken;
  logic         port_load;

  assign launch_addr = {line_base, burst};
  assign ar_taken    = axi_arvalid && axi_arready;
  assign port_load   = ar_taken || !axi_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid  <= 1'b0;
      axi_araddr  <= 32'd0;
    end else begin
      if (port_load) begin
        axi_arvalid <= skid_valid || launch;
        axi_araddr  <= {skid_valid ? skid_addr : launch_addr, 9'd0};
      end
      skid_valid <= skid_valid ? !ar_taken : axi_arvalid && !ar_taken && launch;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && !port_load) begin
      skid_addr <= launch_addr;
    end
  end

  // ------------------------------------------------------------------
  // Burst targets in request order
  // ------------------------------------------------------------------
  logic [2:0] queue_sel [4];
  logic [3:0] queue_burst [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [3:0] queue_stale;
  logic       burst_done;

  always_ff @(posedge clk) begin
    if (launch) begin
      queue_sel[queue_tail]   <= next_is_t ? 3'd2 + {1'b0, next_t_mod3} : {2'd0, next_p[0]};
      queue_burst[queue_tail] <= burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail  <= 2'd0;
      queue_head  <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      if (launch) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (burst_done) begin
        queue_head <= queue_head + 2'd1;
      end
      outstanding <= outstanding + {2'd0, launch} - {2'd0, burst_done};
    end
  end

  // Bursts launched before a fetch start, including those still in the AR
  // registers, are written as usual but count in no field's fills
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stale <= 4'd0;
    end else if (seq_fetch_start) begin
      queue_stale <= 4'hf;
    end else if (launch) begin
      queue_stale[queue_tail] <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Read data through the port registers, two channel stages and the fill
  // ------------------------------------------------------------------
  logic        port_valid;
  logic [39:0] port_data;
  logic [1:0]  port_resp;
  logic [3:0]  port_id;
  logic [5:0]  beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      port_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= axi_rdata[39:0];
    port_resp <= axi_rresp;
    port_id   <= axi_rid;
  end

  // Beats are counted, not taken from RLAST
  assign burst_done = port_valid && beat == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat            <= 6'd0;
      axi_error_event <= 1'b0;
    end else begin
      if (port_valid) begin
        beat <= beat + 6'd1;
      end
      axi_error_event <= port_valid && (port_resp != 2'b00 || port_id != 4'd0);
    end
  end

  logic        channel_valid;
  logic        channel_stale;
  logic [2:0]  channel_sel;
  logic [9:0]  channel_addr;
  logic [39:0] channel_data;
  logic        fill_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
      fill_valid    <= 1'b0;
    end else begin
      channel_valid <= port_valid;
      fill_valid    <= channel_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_stale <= queue_stale[queue_head] || seq_fetch_start;
    channel_sel   <= queue_sel[queue_head];
    channel_addr  <= {queue_burst[queue_head], beat};
    channel_data  <= port_data;
    fill_stale    <= channel_stale || seq_fetch_start;
    fill_sel      <= channel_sel;
    fill_addr     <= channel_addr;
    fill_data     <= channel_data;
  end

  // ------------------------------------------------------------------
  // Late fetch
  // ------------------------------------------------------------------
  logic [9:0] p_filled;
  logic [9:0] t_filled;
  logic [9:0] t_needed;
  logic       line_filled;

  assign line_filled = fill_valid && fill_addr == LAST_WORD && !fill_stale;

  // Pass m reads T lines up to m+1 for F = 0, except in the last pass
  assign t_needed = di_pass_m + ((field_f || video_ended) ? 10'd1 : 10'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_filled         <= 10'd0;
      t_filled         <= 10'd0;
      late_fetch_event <= 1'b0;
    end else begin
      if (seq_fetch_start) begin
        p_filled <= 10'd0;
        t_filled <= 10'd0;
      end else if (line_filled && fill_sel < 3'd2) begin
        p_filled <= p_filled + 10'd1;
      end else if (line_filled) begin
        t_filled <= t_filled + 10'd1;
      end
      late_fetch_event <= di_pass_start && (p_filled <= di_pass_m || t_filled < t_needed);
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  logic       check_pass_open;
  logic       check_pass_late;
  logic [9:0] check_pass_m;
  logic [2:0] check_bursts_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pass_open   <= 1'b0;
      check_pass_late   <= 1'b0;
      check_pass_m      <= 10'd0;
      check_bursts_open <= 3'd0;
    end else begin
      // A pass whose start meets the abort never runs
      if (seq_abort) begin
        check_pass_open <= 1'b0;
      end else if (di_pass_start) begin
        check_pass_open <= 1'b1;
        check_pass_m    <= di_pass_m;
      end else if (di_pass_end) begin
        check_pass_open <= 1'b0;
      end
      if (late_fetch_event) begin
        check_pass_late <= 1'b1;
      end else if (di_pass_start) begin
        check_pass_late <= 1'b0;
      end
      check_bursts_open <= check_bursts_open + {2'd0, ar_taken} - {2'd0, burst_done};
    end
  end

  ar_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(axi_arvalid && !axi_arready) || (axi_arvalid && axi_araddr == $past(axi_araddr)));

  bursts_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    check_bursts_open <= 3'd4);

  // A late pass may read a line that is still arriving, so it is exempt
  fill_not_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_valid && check_pass_open && !check_pass_late && !late_fetch_event)
    || (fill_sel < 3'd2
        ? fill_sel[0] != check_pass_m[0]
        : (fill_sel - 3'd2 != 3'(check_pass_m % 10'd3)
           && (field_f || video_ended || fill_sel - 3'd2 != 3'((check_pass_m + 10'd1) % 10'd3))
           && (!field_f || check_pass_m == 10'd0 || fill_sel - 3'd2 != 3'((check_pass_m + 10'd2) % 10'd3)))));

endmodule

// Mirbat-SCL: one input lane of the multiviewer downscaler
module mirbat_scl #(
  parameter int H_TAPS = 2
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_clk,
  input  logic        vid_rst_n,

  // video in
  input  logic [19:0] vid_data,

  // AXI4 read address
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  // AXI4 read data
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // tile stream
  output logic [63:0] tile_tdata,
  output logic        tile_tvalid,
  output logic        tile_tlast,
  output logic        tile_tuser,
  input  logic        tile_tready,

  // status
  output logic        stat_fifo_overflow,
  output logic        stat_tile_drop,
  output logic        stat_late_fetch,
  output logic        stat_axi_error,
  output logic        stat_bad_packet,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis; until then the outputs are low
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic core_rst_n;
  logic video_rst_n;
  logic fifo_joint_rst_in_n;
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

  // Joint FIFO reset
  // The pointers are reset only when both domains are in reset. Both levels
  // are sampled in clk through synchronizers and the decision is registered,
  // so the pulse is whole clk cycles long and reaches both pointer
  // synchronizers, or is not made at all. An OR of the two pins would give a
  // runt when one reset rises as the other falls.
  logic core_held_n;
  logic video_held_n;
  logic fifo_joint_q_n;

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

  // In test mode the pins drive the pointer resets, as the other resets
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
  // Video side and FIFO
  // ------------------------------------------------------------------
  logic        fifo_wr_valid;
  logic [21:0] fifo_wr_word;
  logic        video_core_running;
  logic        fifo_rd_valid;
  logic [21:0] fifo_rd_word;
  logic        core_video_running;
  logic        core_overflow;

  scl_video_in u_video_in (
    .vid_clk       (vid_clk),
    .vid_rst_n     (video_rst_n),
    .vid_data      (vid_data),
    .core_running  (video_core_running),
    .wr_valid      (fifo_wr_valid),
    .wr_word       (fifo_wr_word)
  );

  scl_video_fifo u_video_fifo (
    .vid_clk            (vid_clk),
    .vid_rst_n          (video_rst_n),
    .fifo_video_rst_n   (fifo_video_rst_n),
    .wr_valid           (fifo_wr_valid),
    .wr_word            (fifo_wr_word),
    .video_core_running (video_core_running),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fifo_core_rst_n    (fifo_core_rst_n),
    .rd_valid           (fifo_rd_valid),
    .rd_word            (fifo_rd_word),
    .core_video_running (core_video_running),
    .core_overflow      (core_overflow)
  );

  // ------------------------------------------------------------------
  // Configuration, sequencing and coefficient stores
  // ------------------------------------------------------------------
  logic         seq_line_valid;
  logic         seq_line_f;
  logic         seq_line_v;
  logic [9:0]   seq_line_b;
  logic         seq_pix_valid;
  logic [19:0]  seq_pix_data;
  logic         seq_field_active;
  logic         seq_field_f;
  logic         seq_abort;
  logic         seq_fetch_start;
  logic [1:0]   seq_prev_buf;
  logic [1:0]   seq_back_buf;

  logic [15:0]  cfg_v_ratio;
  logic [15:0]  cfg_v_phase;
  logic [1:0]   cfg_v_bank;
  logic [15:0]  cfg_h_step;
  logic [15:0]  cfg_h_phase;
  logic [1:0]   cfg_h_bank;
  logic [31:13] cfg_fs_base;
  logic [159:0] cfg_curve_c0;
  logic [175:0] cfg_curve_c1;
  logic [143:0] cfg_matrix;
  logic [29:0]  cfg_off_in;
  logic [29:0]  cfg_off_out;

  logic         csv_rd_en;
  logic [5:0]   csv_rd_addr;
  logic [31:0]  csv_rd_data;
  logic         csh_rd_en;
  logic [5:0]   csh_rd_addr;
  logic [63:0]  csh_rd_data;

  logic         stg_en;
  logic         stg_we;
  logic         stg_odd;
  logic [8:0]   stg_addr;
  logic [63:0]  stg_wdata;
  logic [63:0]  stg_rdata;

  logic         dp_idle;
  logic         vs_idle;
  logic         hs_idle;
  logic         cs_idle;
  logic         tb_idle;
  logic         bad_packet_event;

  assign dp_idle = vs_idle & hs_idle & cs_idle & tb_idle;

  scl_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rd_valid         (fifo_rd_valid),
    .rd_word          (fifo_rd_word),
    .video_running    (core_video_running),
    .seq_line_valid   (seq_line_valid),
    .seq_line_f       (seq_line_f),
    .seq_line_v       (seq_line_v),
    .seq_line_b       (seq_line_b),
    .seq_pix_valid    (seq_pix_valid),
    .seq_pix_data     (seq_pix_data),
    .seq_field_active (seq_field_active),
    .seq_field_f      (seq_field_f),
    .seq_abort        (seq_abort),
    .seq_fetch_start  (seq_fetch_start),
    .seq_prev_buf     (seq_prev_buf),
    .seq_back_buf     (seq_back_buf),
    .cfg_v_ratio      (cfg_v_ratio),
    .cfg_v_phase      (cfg_v_phase),
    .cfg_v_bank       (cfg_v_bank),
    .cfg_h_step       (cfg_h_step),
    .cfg_h_phase      (cfg_h_phase),
    .cfg_h_bank       (cfg_h_bank),
    .cfg_fs_base      (cfg_fs_base),
    .cfg_curve_c0     (cfg_curve_c0),
    .cfg_curve_c1     (cfg_curve_c1),
    .cfg_matrix       (cfg_matrix),
    .cfg_off_in       (cfg_off_in),
    .cfg_off_out      (cfg_off_out),
    .csv_rd_en        (csv_rd_en),
    .csv_rd_addr      (csv_rd_addr),
    .csv_rd_data      (csv_rd_data),
    .csh_rd_en        (csh_rd_en),
    .csh_rd_addr      (csh_rd_addr),
    .csh_rd_data      (csh_rd_data),
    .stg_en           (stg_en),
    .stg_we           (stg_we),
    .stg_odd          (stg_odd),
    .stg_addr         (stg_addr),
    .stg_wdata        (stg_wdata),
    .stg_rdata        (stg_rdata),
    .dp_idle          (dp_idle),
    .bad_packet_event (bad_packet_event)
  );

  // ------------------------------------------------------------------
  // Fetch, line buffers and deinterlacer
  // ------------------------------------------------------------------
  logic        fill_valid;
  logic [2:0]  fill_sel;
  logic [9:0]  fill_addr;
  logic [39:0] fill_data;

  logic        lb_rd_en;
  logic [9:0]  lb_rd_addr;
  logic        lb_rd_psel;
  logic [1:0]  lb_rd_tasel;
  logic [1:0]  lb_rd_tbsel;
  logic [39:0] lb_rd_p;
  logic [39:0] lb_rd_ta;
  logic [39:0] lb_rd_tb;
  logic        lb_c_en;
  logic        lb_c_we;
  logic [9:0]  lb_c_addr;
  logic [39:0] lb_c_wdata;
  logic [39:0] lb_c_rdata;

  logic        di_pass_start;
  logic [9:0]  di_pass_m;
  logic        di_pass_f;
  logic        di_pass_end;
  logic        di_valid;
  logic [10:0] di_x;
  logic [19:0] di_pix0;
  logic [19:0] di_pix1;

  logic        late_fetch_event;
  logic        axi_error_event;

  scl_fetch u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  scl_line_buffers u_line_buffers (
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

  scl_deinterlace u_deinterlace (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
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

  // ------------------------------------------------------------------
  // Vertical decimator
  // ------------------------------------------------------------------
  logic        vs_valid;
  logic [39:0] vs_word;
  logic        vs_sol;
  logic        vs_eol;
  logic        vs_line0;

  scl_vscale u_vscale (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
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

  // ------------------------------------------------------------------
  // Horizontal decimator, color conversion and tile output
  // ------------------------------------------------------------------
  logic        hs_valid;
  logic [9:0]  hs_y0;
  logic [9:0]  hs_y1;
  logic [9:0]  hs_cb;
  logic [9:0]  hs_cr;
  logic        hs_sol;
  logic        hs_eol;
  logic        hs_line0;

  logic        cs_valid;
  logic [59:0] cs_word;
  logic        cs_sol;
  logic        cs_eol;
  logic        cs_line0;

  logic        tile_drop_event;

  scl_hscale #(
    .H_TAPS (H_TAPS)
  ) u_hscale (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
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

  scl_csc u_csc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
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

  scl_tile_out u_tile_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seq_abort       (seq_abort),
    .cs_valid        (cs_valid),
    .cs_word         (cs_word),
    .cs_sol          (cs_sol),
    .cs_eol          (cs_eol),
    .cs_line0        (cs_line0),
    .tile_tdata      (tile_tdata),
    .tile_tvalid     (tile_tvalid),
    .tile_tlast      (tile_tlast),
    .tile_tuser      (tile_tuser),
    .tile_tready     (tile_tready),
    .tile_drop_event (tile_drop_event),
    .tb_idle         (tb_idle)
  );

  // ------------------------------------------------------------------
  // Sticky status
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_fifo_overflow <= 1'b0;
      stat_tile_drop     <= 1'b0;
      stat_late_fetch    <= 1'b0;
      stat_axi_error     <= 1'b0;
      stat_bad_packet    <= 1'b0;
    end else begin
      stat_fifo_overflow <= stat_fifo_overflow | core_overflow;
      stat_tile_drop     <= stat_tile_drop | tile_drop_event;
      stat_late_fetch    <= stat_late_fetch | late_fetch_event;
      stat_axi_error     <= stat_axi_error | axi_error_event;
      stat_bad_packet    <= stat_bad_packet | bad_packet_event;
    end
  end

endmodule

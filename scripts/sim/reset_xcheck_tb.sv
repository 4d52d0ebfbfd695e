// Four-state reset check: no control output unknown after both resets
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Resets are low from time 0 with no falling edge, unless RESET_FALLS is
  // defined, in which case they start high and fall at 1 ns.
`ifdef RESET_FALLS
  logic        rst_n = 1'b1;
  logic        vid_rst_n = 1'b1;
`else
  logic        rst_n = 1'b0;
  logic        vid_rst_n = 1'b0;
`endif
  logic        clk = 1'b0;
  logic        vid_clk = 1'b0;

  logic [19:0] vid_data = 20'h10200;
  logic        axi_arready;
  logic [3:0]  axi_rid = 4'd0;
  logic [63:0] axi_rdata = 64'd0;
  logic [1:0]  axi_rresp = 2'd0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  logic        tile_tready;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_rready;
  logic [63:0] tile_tdata;
  logic        tile_tvalid;
  logic        tile_tlast;
  logic        tile_tuser;
  logic        stat_fifo_overflow;
  logic        stat_tile_drop;
  logic        stat_late_fetch;
  logic        stat_axi_error;
  logic        stat_bad_packet;
  logic [7:0]  scan_out;

  mirbat_scl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .vid_clk            (vid_clk),
    .vid_rst_n          (vid_rst_n),
    .vid_data           (vid_data),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .tile_tdata         (tile_tdata),
    .tile_tvalid        (tile_tvalid),
    .tile_tlast         (tile_tlast),
    .tile_tuser         (tile_tuser),
    .tile_tready        (tile_tready),
    .stat_fifo_overflow (stat_fifo_overflow),
    .stat_tile_drop     (stat_tile_drop),
    .stat_late_fetch    (stat_late_fetch),
    .stat_axi_error     (stat_axi_error),
    .stat_bad_packet    (stat_bad_packet),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clocks
  always #5.0 clk = ~clk;

  initial begin
    #3.1;
    forever #6.734 vid_clk = ~vid_clk;
  end

  // Run settings
  int ready = 1;
  int cycles = 400;
  int errors = 0;
  int sampled = 0;
  logic released = 1'b0;

  initial begin
    if (!$value$plusargs("ready=%d", ready)) ready = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    axi_arready = ready[0];
    tile_tready = ready[0];
  end

  // Resets at their minimum length
  int clk_edges = 0;
  int vid_edges = 0;

  always @(posedge clk) if (!released) clk_edges++;
  always @(posedge vid_clk) if (!released) vid_edges++;

  initial begin
`ifdef RESET_FALLS
    #1.0;
    rst_n = 1'b0;
    vid_rst_n = 1'b0;
`endif
    wait (clk_edges >= 32 && vid_edges >= 16);
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    vid_rst_n = 1'b1;
    released = 1'b1;
    $display("[%0t] resets released after %0d clk and %0d vid_clk edges", $time, clk_edges, vid_edges);
  end

  // Port checks
  task automatic check(input string name, input logic bad, input string what = "is unknown");
    if (bad) begin
      errors++;
      if (errors <= 20) $display("[%0t] XCHECK ERROR %s %s", $time, name, what);
    end
  endtask

  logic [4:0] status;
  assign status = {stat_bad_packet, stat_axi_error, stat_late_fetch, stat_tile_drop, stat_fifo_overflow};

  always @(negedge clk) begin
    if (released) begin
      sampled++;
      check("axi_arvalid", $isunknown(axi_arvalid));
      check("axi_rready", $isunknown(axi_rready));
      check("tile_tvalid", $isunknown(tile_tvalid));
      check("tile_tlast", $isunknown(tile_tlast));
      check("tile_tuser", $isunknown(tile_tuser));
      check("stat_*", $isunknown(status));
      check("scan_out", $isunknown(scan_out));
      check("axi_ar* with axi_arvalid", axi_arvalid !== 1'b0 && $isunknown({axi_arid, axi_araddr, axi_arlen,
            axi_arsize, axi_arburst, axi_arcache, axi_arprot}));
      check("tile_tdata with tile_tvalid", tile_tvalid !== 1'b0 && $isunknown(tile_tdata));
    end
  end

  // Clock-gated configuration registers
  // These load only through scl_clock_gate, so a reset that is missed while
  // the gates are closed leaves them off their reset values until the first
  // commit.
  task automatic check_config;
    check("cfg_v_ratio", dut.cfg_v_ratio !== 16'h8000, "is not at its reset value");
    check("cfg_v_phase", dut.cfg_v_phase !== 16'h0000, "is not at its reset value");
    check("cfg_h_step", dut.cfg_h_step !== 16'h2000, "is not at its reset value");
    check("cfg_h_phase", dut.cfg_h_phase !== 16'h0000, "is not at its reset value");
    check("cfg_fs_base", dut.cfg_fs_base !== 19'd0, "is not at its reset value");
    check("cfg_v_bank", dut.cfg_v_bank !== 2'd0, "is not at its reset value");
    check("cfg_h_bank", dut.cfg_h_bank !== 2'd0, "is not at its reset value");
    check("cfg_enable", dut.u_config.cfg_enable !== 1'b0, "is not at its reset value");
    check("cfg_curve_c0", dut.cfg_curve_c0 !== '0, "is not at its reset value");
    check("cfg_curve_c1", dut.cfg_curve_c1 !== '0, "is not at its reset value");
    check("cfg_matrix", dut.cfg_matrix !== '0, "is not at its reset value");
    check("cfg_off_in", dut.cfg_off_in !== '0, "is not at its reset value");
    check("cfg_off_out", dut.cfg_off_out !== '0, "is not at its reset value");
  endtask

  initial begin
    wait (released);
    repeat (cycles) @(posedge clk);
    #2.0;
    check_config;
    $display("sampled %0d cycles after the release, ready %0d, %0d errors", sampled, ready, errors);
    if (errors == 0 && sampled > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule

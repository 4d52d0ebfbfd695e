// Mirbat-SCL top-level testbench
`timescale 1ns/1ps

module mirbat_scl_tb;

  import scl_tb_pkg::*;

  logic        clk = 1'b0;
  logic        vid_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vid_rst_n = 1'b1;

  logic [19:0] vid_data;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] tile_tdata;
  logic        tile_tvalid;
  logic        tile_tlast;
  logic        tile_tuser;
  logic        tile_tready;
  logic        stat_fifo_overflow;
  logic        stat_tile_drop;
  logic        stat_late_fetch;
  logic        stat_axi_error;
  logic        stat_bad_packet;
  logic [7:0]  scan_out;

  logic        start = 1'b0;
  logic        finish = 1'b0;
  int          video_index;
  logic        video_done;
  logic        complete;
  int          stalls_done;
  int          line_cycles;
  int          error_beats;

  real         clk_half;
  real         vid_half;
  real         vid_phase;
  real         reset_length;

  logic [4:0]  status;
  logic [4:0]  status_before;

  assign status = {stat_bad_packet, stat_axi_error, stat_late_fetch, stat_tile_drop, stat_fifo_overflow};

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
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  scl_tb_video_source video_source (
    .vid_clk  (vid_clk),
    .start    (start),
    .vid_data (vid_data),
    .index    (video_index),
    .done     (video_done)
  );

  scl_tb_axi_slave axi_slave (
    .clk         (clk),
    .rst_n       (rst_n),
    .vid_rst_n   (vid_rst_n),
    .video_index (video_index),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .line_cycles (line_cycles),
    .error_beats (error_beats)
  );

  scl_tb_tile_checker tile_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .vid_rst_n   (vid_rst_n),
    .video_index (video_index),
    .tile_tdata  (tile_tdata),
    .tile_tvalid (tile_tvalid),
    .tile_tlast  (tile_tlast),
    .tile_tuser  (tile_tuser),
    .tile_tready (tile_tready),
    .finish      (finish),
    .complete    (complete),
    .stalls_done (stalls_done)
  );

  // Run settings
  function automatic bit configure();
    string cases_root;
    int    value;
    real   period;

    test_name     = "workload";
    seed          = 1;
    clk_period    = 10.0;
    ready_percent = 60;
    axi_stress    = 1'b0;
    reset_kind    = 0;
    stall_plan    = 0;
    print_figure  = 1'b0;
    case_name     = "workload";
    cases_root    = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    vid_period = 13.468;

    case (test_name)
      "workload":          print_figure = 1'b1;
      "capacity":          vid_period = clk_period;
      "ratios":            case_name = "ratios";
      "packets":           case_name = "packets";
      "lines":             case_name = "lines";
      "reset_video":       reset_kind = RESET_VIDEO;
      "reset_core":        reset_kind = RESET_CORE;
      "reset_both":        reset_kind = RESET_BOTH;
      "axi":               axi_stress = 1'b1;
      "tile_stall":        stall_plan = STALLS_HALF;
      "tile_stall_eighth": begin
        stall_plan = STALLS_EIGHTH;
        case_name  = "ratios";
      end
      "ready_high":        ready_percent = 100;
      default: begin
        fail({"unknown test ", test_name});
        return 1'b0;
      end
    endcase

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases_dir=%s", cases_root));
    if ($value$plusargs("vid_period_ns=%f", period)) vid_period = period;
    if ($value$plusargs("ready_percent=%d", value)) ready_percent = value;
    case_dir = {cases_root, "/", case_name};

    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    random_seed(seed);
    return 1'b1;
  endfunction

  // Reset edges and video-driven events keep 0.1 ns clear of every clock edge
  function automatic real clear_of_edges(real time_ns);
    for (int tries = 0; tries < 100; tries++) begin
      real clk_offset;
      real vid_offset;
      clk_offset = time_ns - $floor(time_ns / clk_half) * clk_half;
      vid_offset = (time_ns - vid_phase) - $floor((time_ns - vid_phase) / vid_half) * vid_half;
      if (clk_offset > 0.1 && clk_offset < clk_half - 0.1 && vid_offset > 0.1 && vid_offset < vid_half - 0.1)
        return time_ns;
      time_ns += 0.137;
    end
    return time_ns;
  endfunction

  function automatic int samples(real cycles);
    return int'(cycles * clk_period / vid_period);
  endfunction

  // Resets: mid-packet in the first processed field, mid-line in a later one,
  // and late in the last one, each at another clk offset from a pixel's edge
  typedef struct {
    int  index;
    int  position;
    real fraction;
    real skew;
  } reset_plan_t;

  reset_plan_t reset_plans[$];
  string       reset_names[4] = '{"", "rst_n", "vid_rst_n", "rst_n and vid_rst_n"};
  int          resets_done;

  function automatic void plan_resets();
    int processed[$];
    int positions[$];
    int targets[$];
    int middle;
    int last;

    foreach (fields[f]) if (fields[f].processed && fields[f].active_lines >= 4) processed.push_back(f);
    if (processed.size() < 2) begin
      fail("reset runs need two processed fields of four or more lines");
      return;
    end

    begin
      int window[$];
      foreach (packets[p]) if (packets[p].field == processed[0] && packets[p].line <= 15) window.push_back(p);
      if (window.size() > 0) begin
        int pick;
        pick = window[random_below(window.size())];
        targets.push_back(packets[pick].start + random_below(packets[pick].last - packets[pick].start - 3));
      end else begin
        fail($sformatf("field %0d has no packet to interrupt", processed[0]));
      end
    end

    middle = processed.size() > 3 ? processed[2] : processed[1];
    last   = processed[processed.size() - 1];
    targets.push_back(active_line_sav(middle, fields[middle].active_lines / 2 - 1) + 204 + random_below(1500));
    if (last != middle)
      targets.push_back(active_line_sav(last, fields[last].active_lines - 2) + 204 + random_below(1500));

    positions = '{0, 1, 2, 3, 4};
    for (int i = 4; i > 0; i--) begin
      int j;
      int swap;
      j            = random_below(i + 1);
      swap         = positions[i];
      positions[i] = positions[j];
      positions[j] = swap;
    end

    foreach (targets[t]) begin
      real skew;
      skew = 0.0;
      if (reset_kind == RESET_BOTH && t == 1) skew = (1 + random_below(3)) * clk_period + 0.3;
      if (reset_kind == RESET_BOTH && t == 2) skew = -((1 + random_below(3)) * clk_period + 0.3);
      reset_plans.push_back('{targets[t], positions[t], 0.05 + 0.9 * (random_below(1000) / 1000.0), skew});
    end
  endfunction

  // Stalls: mid-field and across a field end at 1/2, or across the end of
  // the field before the 1/8 field and in it
  function automatic void plan_stalls();
    int processed[$];
    foreach (fields[f]) if (fields[f].processed && fields[f].active_lines >= 4) processed.push_back(f);

    if (stall_plan == STALLS_HALF) begin
      if (processed.size() < 3) begin
        fail("tile_stall needs three processed fields of four or more lines");
        return;
      end
      stall_list.push_back('{active_line_sav(processed[0], 2) + 4 + random_below(1500), 10000});
      begin
        int last;
        last = processed[processed.size() - 1];
        stall_list.push_back('{fields[last].start - samples(4000.0), 10000});
      end
    end

    if (stall_plan == STALLS_EIGHTH) begin
      int eighth;
      eighth = -1;
      foreach (processed[i])
        if (fields[processed[i]].v_ratio == 16'h2000 && fields[processed[i]].h_step == 16'h8000 && eighth < 0)
          eighth = processed[i];
      if (eighth < 1 || !fields[eighth-1].processed) begin
        fail("the case has no processed field at 1/8 on both axes after a processed field");
        return;
      end

      // Across the commit that changes the tile width, then mid-field at 1/8
      stall_list.push_back('{fields[eighth].start - samples(4000.0), 10000});
      stall_list.push_back('{active_line_sav(eighth, 3) + 4 + random_below(1000), 10000});
    end
  endfunction

  task automatic apply_reset(reset_plan_t plan);
    real now;
    real core_fall;
    real video_fall;
    real core_rise;
    real video_rise;

    wait (video_index >= plan.index);
    now = $realtime;

    // The pixel played now is sampled one vid_clk later
    core_fall  = clear_of_edges(now + vid_period + (plan.position + plan.fraction) * clk_period);
    video_fall = core_fall;
    if (plan.skew > 0.0) video_fall = clear_of_edges(core_fall + plan.skew);
    if (plan.skew < 0.0) core_fall  = clear_of_edges(video_fall - plan.skew);
    core_rise  = clear_of_edges(core_fall + reset_length);
    video_rise = plan.skew == 0.0 ? core_rise : clear_of_edges(video_fall + reset_length);

    $display("[%0t] %s low at sample %0d, %0d clk cycles after its sampling edge", $time,
             reset_names[reset_kind], video_index, plan.position);
    fork
      if (reset_kind != RESET_VIDEO) begin
        #(core_fall - now) rst_n = 1'b0;
        #(core_rise - core_fall) rst_n = 1'b1;
      end
      if (reset_kind != RESET_CORE) begin
        #(video_fall - now) vid_rst_n = 1'b0;
        #(video_rise - video_fall) vid_rst_n = 1'b1;
      end
    join
    resets_done++;
  endtask

  // Status is clear in reset and sticky out of it
  int drop_field = -1;
  int cycles_failing = 0;

  always @(posedge clk) begin
    if (rst_n && status[1] && !status_before[1] && drop_field < 0) begin
      drop_field = field_at(video_index);
      $display("[%0t] stat_tile_drop set in field %0d", $time, drop_field);
    end
    if (!rst_n && status != 5'd0) fail($sformatf("stat_* %b while rst_n is low", status));
    if (rst_n && (status_before & ~status) != 5'd0) fail($sformatf("stat_* fell from %b to %b without rst_n", status_before, status));
    status_before <= status;

    // A failing run stops soon after its first failure
    if (error_count > 0) cycles_failing++;
    if (cycles_failing > 2000 || error_count >= 25) end_run();
  end

  function automatic string status_names(logic [4:0] value);
    string names;
    names = "";
    if (value[0]) names = {names, " fifo_overflow"};
    if (value[1]) names = {names, " tile_drop"};
    if (value[2]) names = {names, " late_fetch"};
    if (value[3]) names = {names, " axi_error"};
    if (value[4]) names = {names, " bad_packet"};
    if (names == "") names = " none";
    return names;
  endfunction

  function automatic void check_status();
    logic [4:0] wanted;
    wanted = expect_status;
    case (test_name)
      "reset_video", "reset_core", "reset_both": begin
        if ((status & ~expect_status) != 5'd0)
          fail($sformatf("status set after resets:%s", status_names(status & ~expect_status)));
        return;
      end
      "axi": begin
        if (error_beats == 0) fail("no beat with an error response was sent");
        wanted[3] = 1'b1;
      end
      "tile_stall": wanted[1] = 1'b1;
      "tile_stall_eighth": begin
        wanted[1] = status[1];
        foreach (fields[f])
          if (field_stalled[f] && f != drop_field && fields[f].processed && field_received[f] != fields[f].beats)
            fail($sformatf("field %0d lost lines in a stall, but stat_tile_drop did not rise in it", f));
      end
      default: ;
    endcase
    if (status != wanted)
      fail($sformatf("status%s, expected%s", status_names(status), status_names(wanted)));
  endfunction

  // $finish ends the run only after the current time step, so print once
  bit ended = 1'b0;

  function automatic void end_run();
    if (ended) return;
    ended = 1'b1;
    print_fields();
    $display("stat_*%s", status_names(status));
    if (error_count == 0) begin
      if (print_figure) $display("FIGURE line_cycles %0d", line_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d checks failed)", first_error, error_count);
    end
    $finish;
  endfunction

  task automatic run_test();
    if (!configure()) return;
    load_case();
    if (case_error) return;
    $display("test %s, case %s, %0d samples, %0d fields, %0d beats, clk %0.3f ns, vid_clk %0.3f ns",
             test_name, case_dir, video.size(), fields.size(), tiles.size(), clk_period, vid_period);

    clk_half     = clk_period / 2.0;
    vid_half     = vid_period / 2.0;
    vid_phase    = (random_below(1000) / 1000.0) * vid_period;
    reset_length = 32.0 * clk_period > 16.0 * vid_period ? 32.0 * clk_period : 16.0 * vid_period;
    if (reset_kind != 0) plan_resets();
    if (stall_plan != 0) plan_stalls();
    if (error_count != 0) return;

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(vid_phase);
        forever #(vid_half) vid_clk = ~vid_clk;
      end
      begin
        real limit_us;
        limit_us = (video.size() * vid_period + 2_000_000.0) / 1000.0;
        void'($value$plusargs("time_limit_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: time limit of %0.0f us passed", limit_us));
        end_run();
      end
    join_none

    // Power-up: both resets fall before the first clock edge, so that every
    // flop is reset before any output is judged, then the video follows the
    // release by 16 vid_clk cycles
    #(clear_of_edges(1.0) - $realtime);
    rst_n     = 1'b0;
    vid_rst_n = 1'b0;
    #(clear_of_edges(2.0 * reset_length + vid_phase) - $realtime);
    rst_n     = 1'b1;
    vid_rst_n = 1'b1;
    repeat (16) @(posedge vid_clk);
    start <= 1'b1;

    foreach (reset_plans[r]) apply_reset(reset_plans[r]);

    wait (video_done);
    for (int waited = 0; waited < 60000 && !complete; waited++) @(posedge clk);
    if (!complete) fail("watchdog: tiles still missing 60000 cycles after the video ended");
    repeat (3000) @(posedge clk);
    finish <= 1'b1;
    repeat (2) @(posedge clk);

    if (resets_done != reset_plans.size())
      fail($sformatf("%0d of %0d resets applied", resets_done, reset_plans.size()));
    if (stalls_done != stall_list.size())
      fail($sformatf("%0d of %0d stalls applied", stalls_done, stall_list.size()));
    if (print_figure && line_cycles == 0) fail("no complete line fill was measured");
    check_status();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    status_before = 5'd0;
    resets_done   = 0;
    run_test();
    end_run();
  end

endmodule

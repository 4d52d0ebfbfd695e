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
  real         burst_half;
  int          burst_first = -1;
  int          burst_last = -1;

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

  // Other reset plans: vid_rst_n during the paced last pass of each F = 0
  // field, or one reset handing over to the other
  localparam int PLAN_SPREAD    = 0;
  localparam int PLAN_LAST_PASS = 1;
  localparam int PLAN_HANDOVER  = 2;

  int          late_wanted = 1;
  int          reset_plan = PLAN_SPREAD;
  int          reset_delay = 50;
  int          reset_step = 0;
  real         overlap_ns = 0.0;
  real         clk_target = -1.0;
  real         vid_target = -1.0;
  bit          video_leads = 1'b0;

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
      "late_fetch": begin
        late_allowed = 1'b1;
        slow_latency = 400;
        slow_first   = 0;
      end
      "reset_last_pass":   begin
        reset_kind = RESET_VIDEO;
        reset_plan = PLAN_LAST_PASS;
      end
      "reset_handover":    begin
        reset_kind = RESET_BOTH;
        reset_plan = PLAN_HANDOVER;
      end
      default: begin
        fail({"unknown test ", test_name});
        return 1'b0;
      end
    endcase

    if ($value$plusargs("fabric_latency=%d", value)) slow_latency = value;
    if ($value$plusargs("slow_field=%d", value)) slow_first = value;
    slow_last = slow_first;
    if ($value$plusargs("slow_last=%d", value)) slow_last = value;
    void'($value$plusargs("slow_fill=%d", slow_fill));
    void'($value$plusargs("late=%d", late_wanted));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("reset_step=%d", reset_step));
    if ($value$plusargs("overlap_cycles=%d", value)) overlap_ns = value * clk_period;
    if ($value$plusargs("overlap_ps=%d", value)) overlap_ns += value / 1000.0;
    if ($value$plusargs("clk_phase_ns=%f", period)) clk_target = period;
    if ($value$plusargs("vid_phase_ns=%f", period)) vid_target = period;
    video_leads = $test$plusargs("video_leads");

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
  // and late in the last one, each at another clk offset from a pixel's edge.
  // The core reset run also overflows the FIFO before its first reset and
  // releases one reset just before a field start.
  localparam int BURST_SAMPLES = 64;

  typedef struct {
    int  index;
    int  position;
    real fraction;
    real skew;
    bit  burst;
    int  field_start;
    bit  handover;
    bit  video_first;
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

    if (reset_kind == RESET_CORE && processed.size() < 4) begin
      fail("the core reset run needs four processed fields of four or more lines");
      return;
    end

    // The burst needs a packet long enough to keep the FIFO busy throughout
    begin
      int window[$];
      int shortest;
      shortest = reset_kind == RESET_CORE ? BURST_SAMPLES + 16 : 0;
      foreach (packets[p])
        if (packets[p].field == processed[0] && packets[p].line <= 15 && packets[p].last - packets[p].start >= shortest)
          window.push_back(p);
      if (window.size() > 0) begin
        int pick;
        int first;
        pick  = window[random_below(window.size())];
        first = packets[pick].start;
        if (reset_kind == RESET_CORE) first += 6 + BURST_SAMPLES;
        targets.push_back(first + random_below(packets[pick].last - first - 3));
      end else begin
        fail($sformatf("field %0d has no packet to interrupt", processed[0]));
      end
    end

    // Placeholder, timed below once its clk offset is drawn
    if (reset_kind == RESET_CORE) targets.push_back(-1);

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
      reset_plans.push_back('{targets[t], positions[t], 0.05 + 0.9 * (random_below(1000) / 1000.0), skew, 1'b0, -1,
                              1'b0, 1'b0});
    end

    if (reset_kind == RESET_CORE) begin
      real delay;
      int  start;

      reset_plans[0].burst = 1'b1;
      burst_first = reset_plans[0].index - BURST_SAMPLES;
      burst_last  = reset_plans[0].index - 2;

      // rst_n rises about ten samples before the SAV of the second processed
      // field's start, after the SAV before it
      start = fields[processed[1]].start;
      delay = vid_period + (reset_plans[1].position + reset_plans[1].fraction) * clk_period + reset_length;
      reset_plans[1].index       = start - 10 - int'($floor(delay / vid_period));
      reset_plans[1].field_start = start;
    end
  endfunction

  // vid_rst_n at reset_delay clk cycles after the EAV that ends the last
  // active line of each processed F = 0 field that another field follows,
  // plus reset_step for each further one
  function automatic void plan_last_pass_resets();
    int delay;
    delay = reset_delay;
    foreach (fields[f]) begin
      int eav;
      if (!fields[f].processed || fields[f].f || f + 1 >= fields.size()) continue;
      eav = active_line_sav(f, fields[f].active_lines - 1) + 4 + ACTIVE_SAMPLES;
      reset_plans.push_back('{eav, delay, 0.05 + 0.9 * (random_below(1000) / 1000.0), 0.0, 1'b0, -1, 1'b0, 1'b0});
      delay += reset_step;
    end
    if (reset_plans.size() == 0) fail("the case has no processed F = 0 field before another field");
  endfunction

  // Hand-overs in the middle of the first and third processed fields, so
  // that the second and fourth must arrive whole. rst_n leads in the first
  // and vid_rst_n in the second, or the other way round with +video_leads.
  function automatic void plan_handovers();
    int processed[$];
    foreach (fields[f]) if (fields[f].processed && fields[f].active_lines >= 4) processed.push_back(f);
    if (processed.size() < 4) begin
      fail("hand-over runs need four processed fields of four or more lines");
      return;
    end
    for (int h = 0; h < 2; h++) begin
      int field;
      int target;
      field  = processed[2 * h];
      target = active_line_sav(field, fields[field].active_lines / 2) + 204 + random_below(1000);
      reset_plans.push_back('{target, 0, 0.0, 0.0, 1'b0, -1, 1'b1, video_leads ^ (h == 1)});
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
        #(core_fall - now);
        if (plan.burst && !stat_fifo_overflow)
          fail($sformatf("vid_clk at %0.3f ns for %0d samples set no stat_fifo_overflow", 2.0 * burst_half, BURST_SAMPLES));
        rst_n = 1'b0;
        #(core_rise - core_fall) rst_n = 1'b1;
        if (plan.field_start >= 0) begin
          int previous_sav;
          previous_sav = -1;
          foreach (sav_list[i]) if (sav_list[i] < plan.field_start) previous_sav = sav_list[i];
          if (video_index <= previous_sav + 3 || video_index > plan.field_start - 8)
            fail($sformatf("rst_n rose at sample %0d, not between the SAVs at %0d and %0d", video_index,
                           previous_sav, plan.field_start));
          else
            $display("[%0t] rst_n high at sample %0d, %0d samples before a field start", $time, video_index,
                     plan.field_start - video_index);
        end
      end
      if (reset_kind != RESET_CORE) begin
        #(video_fall - now) vid_rst_n = 1'b0;
        #(video_rise - video_fall) vid_rst_n = 1'b1;
      end
    join
    resets_done++;
  endtask

  // Phase of a time after the last rising edge of clk and of vid_clk
  function automatic real clk_phase_of(real time_ns);
    return (time_ns - clk_half) - $floor((time_ns - clk_half) / clk_period) * clk_period;
  endfunction

  function automatic real vid_phase_of(real time_ns);
    return (time_ns - vid_phase) - $floor((time_ns - vid_phase) / vid_period) * vid_period;
  endfunction

  // First time from earliest on at the wanted phases, within 0.1 ns of the
  // vid_clk one; a phase below zero takes any time clear of the edges
  function automatic real handover_time(real earliest);
    real edge_time;
    if (clk_target < 0.0) return clear_of_edges(earliest + (random_below(1000) / 1000.0) * clk_period);
    edge_time = clk_half + $ceil((earliest - clk_half) / clk_period) * clk_period;
    for (int n = 0; n < 5000; n++) begin
      real candidate;
      real distance;
      candidate = edge_time + n * clk_period + clk_target;
      if (vid_target < 0.0) return candidate;
      distance = vid_phase_of(candidate) - vid_target;
      if (distance < 0.0) distance = -distance;
      if (distance > vid_period / 2.0) distance = vid_period - distance;
      if (distance < 0.1) return candidate;
    end
    fail($sformatf("no time at clk phase %0.3f ns and vid_clk phase %0.3f ns", clk_target, vid_target));
    return clear_of_edges(earliest);
  endfunction

  // One reset at the minimum length, then the other from overlap_ns before
  // the first rises. The edges of the hand-over are not moved off the clocks.
  task automatic apply_handover(reset_plan_t plan);
    real now;
    real handover;
    real first_fall;
    real second_fall;
    real second_rise;

    wait (video_index >= plan.index);
    now         = $realtime;
    handover    = handover_time(now + vid_period + reset_length);
    first_fall  = clear_of_edges(handover - reset_length);
    second_fall = handover - overlap_ns;
    second_rise = clear_of_edges(second_fall + reset_length);

    $display("[%0t] %s hands over to %s at sample %0d: clk phase %0.3f ns, vid_clk phase %0.3f ns, overlap %0.3f ns",
             $time, reset_names[plan.video_first ? RESET_VIDEO : RESET_CORE],
             reset_names[plan.video_first ? RESET_CORE : RESET_VIDEO],
             video_index, clk_phase_of(handover), vid_phase_of(handover), overlap_ns);
    fork
      begin
        #(first_fall - now);
        if (plan.video_first) vid_rst_n = 1'b0;
        else rst_n = 1'b0;
        #(handover - first_fall);
        if (plan.video_first) vid_rst_n = 1'b1;
        else rst_n = 1'b1;
      end
      begin
        #(second_fall - now);
        if (plan.video_first) rst_n = 1'b0;
        else vid_rst_n = 1'b0;
        #(second_rise - second_fall);
        if (plan.video_first) rst_n = 1'b1;
        else vid_rst_n = 1'b1;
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
      "reset_video", "reset_core", "reset_both", "reset_last_pass", "reset_handover": begin
        // Both pins low for a clk cycle or more must reset the pointers
        if (reset_plan == PLAN_HANDOVER && overlap_ns >= clk_period && fifo_pointer_resets >= 0
            && fifo_pointer_resets != resets_done)
          fail($sformatf("%0d hand-overs with %0.3f ns of overlap gave %0d resets of the FIFO pointers",
                         resets_done, overlap_ns, fifo_pointer_resets));
        if ((status & ~expect_status) != 5'd0)
          fail($sformatf("status set after resets:%s", status_names(status & ~expect_status)));
        return;
      end
      "axi": begin
        if (error_beats == 0) fail("no beat with an error response was sent");
        wanted[3] = 1'b1;
      end
      "tile_stall": wanted[1] = 1'b1;
      "late_fetch": begin
        int late;
        int possible;
        late     = 0;
        possible = 0;
        foreach (fields[f]) begin
          string passes;
          passes = "";
          if (!fields[f].processed) continue;
          for (int m = 0; m < fields[f].active_lines; m++) begin
            int lateness;
            lateness = pass_lateness(f, m);
            if (lateness == 2) late++;
            if (lateness >= 1) begin
              possible++;
              passes = {passes, $sformatf(" %0d", m)};
            end
          end
          if (passes != "") $display("field %0d: passes%s started, or may have, before their lines were filled", f, passes);
        end
        $display("%0d passes late, %0d more that may have been", late, possible - late);
        // A run meant to be late must be late, and must say so
        if (late_wanted != 0 && possible == 0) fail($sformatf("no pass was late with a latency of %0d cycles", slow_latency));
        if (late_wanted == 0 && possible != 0) fail($sformatf("%0d passes were late with a latency of %0d cycles", possible, slow_latency));
        wanted[2] = late > 0 || late_wanted != 0 ? 1'b1 : (possible > 0 ? status[2] : expect_status[2]);
      end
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
    burst_half   = 0.225 * clk_period;
    if (reset_plan == PLAN_LAST_PASS) plan_last_pass_resets();
    else if (reset_plan == PLAN_HANDOVER) plan_handovers();
    else if (reset_kind != 0) plan_resets();
    if (stall_plan != 0) plan_stalls();
    if (error_count != 0) return;

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(vid_phase);
        forever begin
          bit fast;
          fast = video_index >= burst_first && video_index < burst_last;
          #(fast ? burst_half : vid_half) vid_clk = ~vid_clk;

          // Later edges keep the phase of the last burst edge
          if (fast) vid_phase = $realtime;
        end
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

    foreach (reset_plans[r]) begin
      if (reset_plans[r].handover) apply_handover(reset_plans[r]);
      else apply_reset(reset_plans[r]);
    end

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

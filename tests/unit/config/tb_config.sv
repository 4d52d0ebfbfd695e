// Unit testbench for scl_config
module tb_config;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PS = 10000;

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // ------------------------------------------------------------------
  // Clock, reset and the unit
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_n;

  always #(CLK_PS / 2) clk = ~clk;

  scl_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  logic         rd_valid = 1'b0;
  logic [21:0]  rd_word = '0;
  logic         video_running = 1'b0;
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
  logic         csv_rd_en = 1'b0;
  logic [5:0]   csv_rd_addr = '0;
  logic [31:0]  csv_rd_data;
  logic         csh_rd_en = 1'b0;
  logic [5:0]   csh_rd_addr = '0;
  logic [63:0]  csh_rd_data;
  logic         stg_en;
  logic         stg_we;
  logic         stg_odd;
  logic [8:0]   stg_addr;
  logic [63:0]  stg_wdata;
  logic [63:0]  stg_rdata;
  logic         dp_idle = 1'b1;
  logic         bad_packet_event;

  scl_config dut (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rd_valid         (rd_valid),
    .rd_word          (rd_word),
    .video_running    (video_running),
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
  // Accumulator bank 0 stand-in: read data three cycles after the request
  // ------------------------------------------------------------------
  logic [63:0] acc_even [512];
  logic [63:0] acc_odd [512];
  logic [63:0] stg_pipe_1;
  logic [63:0] stg_pipe_2;
  int          staging_writes = 0;

  always @(posedge clk) begin
    if (stg_en && stg_we) begin
      staging_writes++;
      if (stg_odd) begin
        acc_odd[stg_addr] <= stg_wdata;
      end else begin
        acc_even[stg_addr] <= stg_wdata;
      end
    end
    if (stg_en && !stg_we) begin
      stg_pipe_1 <= stg_odd ? acc_odd[stg_addr] : acc_even[stg_addr];
    end else begin
      stg_pipe_1 <= {64{1'bx}};
    end
    stg_pipe_2 <= stg_pipe_1;
    stg_rdata  <= stg_pipe_2;
  end

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------
  logic [15:0]  m_v_ratio;
  logic [15:0]  m_v_phase;
  logic [15:0]  m_h_step;
  logic [15:0]  m_h_phase;
  logic [1:0]   m_v_bank;
  logic [1:0]   m_h_bank;
  logic [31:13] m_fs_base;
  bit           m_enable;
  logic [159:0] m_c0;
  logic [175:0] m_c1;
  logic [143:0] m_matrix;
  logic [29:0]  m_off_in;
  logic [29:0]  m_off_out;
  logic [63:0]  m_csv [64];
  logic [63:0]  m_csh [64];
  bit           m_csv_known [64];
  bit           m_csh_known [64];
  int           m_index;
  bit           m_index_known;

  // Sequencer state as the unit should see it
  bit           m_synced;
  bit           m_window;
  bit           m_processed;
  int           m_prev_buf;
  int           m_back_buf;

  // Good packets of this window, by slot (0 control, 1 curve, 2 matrix,
  // 4 + n vertical bank n, 8 + n horizontal bank n)
  logic [7:0]   win_bytes [12][128];
  bit           win_good [12];
  int           win_index;
  bit           win_index_good;

  function automatic void model_reset();
    m_v_ratio     = 16'h8000;
    m_v_phase     = 16'h0;
    m_h_step      = 16'h2000;
    m_h_phase     = 16'h0;
    m_v_bank      = 2'd0;
    m_h_bank      = 2'd0;
    m_fs_base     = '0;
    m_enable      = 0;
    m_c0          = '0;
    m_c1          = '0;
    m_matrix      = '0;
    m_off_in      = '0;
    m_off_out     = '0;
    m_index       = 0;
    m_index_known = 0;
    m_synced      = 0;
    m_window      = 0;
    m_processed   = 0;
  endfunction

  function automatic int slot_of(input logic [7:0] sdid);
    case (sdid)
      8'h10: return 0;
      8'h11: return 1;
      8'h12: return 2;
      8'h01: return 3;
      8'h20, 8'h21, 8'h22, 8'h23: return 4 + int'(sdid[1:0]);
      8'h30, 8'h31, 8'h32, 8'h33: return 8 + int'(sdid[1:0]);
      default: return -1;
    endcase
  endfunction

  function automatic int dc_of(input int slot);
    case (slot)
      0: return 16;
      1: return 48;
      2: return 30;
      3: return 1;
      4, 5, 6, 7: return 64;
      default: return 128;
    endcase
  endfunction

  function automatic logic [15:0] le16(input int slot, input int at);
    return {win_bytes[slot][at + 1], win_bytes[slot][at]};
  endfunction

  function automatic void model_commit();
    logic [23:0] segment;
    logic [15:0] value;
    if (win_good[0]) begin
      m_v_ratio = le16(0, 0);
      m_v_phase = le16(0, 2);
      m_h_step  = le16(0, 4);
      m_h_phase = le16(0, 6);
      m_fs_base = {le16(0, 10), le16(0, 8)} >> 13;
      m_v_bank  = win_bytes[0][12][1:0];
      m_h_bank  = win_bytes[0][12][3:2];
      m_enable  = win_bytes[0][12][7];
    end
    if (win_good[1]) begin
      for (int s = 0; s < 16; s++) begin
        segment = {win_bytes[1][3*s + 2], win_bytes[1][3*s + 1], win_bytes[1][3*s]};
        m_c0[10*s +: 10] = segment[9:0];
        m_c1[11*s +: 11] = segment[20:10];
      end
    end
    if (win_good[2]) begin
      for (int i = 0; i < 15; i++) begin
        value = le16(2, 2 * i);
        if (i < 9) begin
          m_matrix[16*i +: 16] = value;
        end else if (i < 12) begin
          m_off_in[10*(i-9) +: 10] = value[9:0];
        end else begin
          m_off_out[10*(i-12) +: 10] = value[9:0];
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (win_good[4 + n]) begin
        for (int p = 0; p < 16; p++) begin
          m_csv[16*n + p] = {32'd0, le16(4 + n, 4*p + 2), le16(4 + n, 4*p)};
          m_csv_known[16*n + p] = 1;
        end
      end
      if (win_good[8 + n]) begin
        for (int p = 0; p < 16; p++) begin
          m_csh[16*n + p] = {le16(8 + n, 8*p + 6), le16(8 + n, 8*p + 4), le16(8 + n, 8*p + 2), le16(8 + n, 8*p)};
          m_csh_known[16*n + p] = 1;
        end
      end
    end
    if (win_index_good) begin
      m_index       = win_index;
      m_index_known = 1;
    end else if (m_index_known) begin
      m_index = (m_index + 1) % 3;
    end
    m_processed = m_enable && m_index_known;
    m_prev_buf  = (m_index + 2) % 3;
    m_back_buf  = (m_index + 1) % 3;
  endfunction

  // ------------------------------------------------------------------
  // Expectations and monitor
  // ------------------------------------------------------------------
  int          errors = 0;
  logic [11:0] lines_expected [$];
  logic [19:0] pixels_expected [$];
  int          lines_seen = 0;
  int          pixels_seen = 0;
  int          bad_seen = 0;
  int          bad_expected = 0;
  int          fetch_seen = 0;
  int          fetch_expected = 0;
  int          abort_seen = 0;
  int          abort_expected = 0;
  int          cs_reads = 0;
  int          fields_processed = 0;
  bit          staging_closed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL %0t ps: %s", $time, message);
    end
  endtask

  logic [2:0]  csv_pipe_en = '0;
  logic [5:0]  csv_pipe_addr [3];
  logic [2:0]  csh_pipe_en = '0;
  logic [5:0]  csh_pipe_addr [3];
  logic [11:0] line_front;

  always @(posedge clk) begin
    if (seq_line_valid) begin
      lines_seen++;
      if (lines_expected.size() == 0) begin
        fail($sformatf("unexpected line marker b=%0d", seq_line_b));
      end else begin
        line_front = lines_expected.pop_front();
        if ({seq_line_f, seq_line_v, seq_line_b} != line_front) begin
          fail($sformatf("line marker %03h, expected %03h", {seq_line_f, seq_line_v, seq_line_b}, line_front));
        end
      end
    end
    if (seq_pix_valid) begin
      pixels_seen++;
      if (pixels_expected.size() == 0) begin
        fail("unexpected pixel");
      end else if (seq_pix_data != pixels_expected.pop_front()) begin
        fail("pixel data");
      end
    end
    if (bad_packet_event) begin
      bad_seen++;
    end
    if (seq_abort) begin
      abort_seen++;
    end
    if (seq_fetch_start) begin
      fetch_seen++;
      if (!m_processed) begin
        fail("fetch start for a field that is not processed");
      end
      if ((seq_prev_buf != 2'(m_prev_buf)) || (seq_back_buf != 2'(m_back_buf))) begin
        fail($sformatf("buffers %0d %0d, expected %0d %0d", seq_prev_buf, seq_back_buf, m_prev_buf, m_back_buf));
      end
    end
    if (stg_en && staging_closed) begin
      fail("staging access after the commit");
    end
    if (!dp_idle && dut.cs_v_we) begin
      fail("CS_V written while the datapath is busy");
    end

    // Coefficient reads, checked three cycles after the request
    if (csv_pipe_en[2] && m_csv_known[csv_pipe_addr[2]]) begin
      cs_reads++;
      if (csv_rd_data != m_csv[csv_pipe_addr[2]][31:0]) begin
        fail($sformatf("CS_V word %0d: %08h, expected %08h", csv_pipe_addr[2], csv_rd_data, m_csv[csv_pipe_addr[2]][31:0]));
      end
      if (dut.cs_v_rdata[63:32] != 32'd0) begin
        fail($sformatf("CS_V word %0d: upper half not zero", csv_pipe_addr[2]));
      end
    end
    if (csh_pipe_en[2] && m_csh_known[csh_pipe_addr[2]]) begin
      cs_reads++;
      if (csh_rd_data != m_csh[csh_pipe_addr[2]]) begin
        fail($sformatf("CS_H word %0d: %016h, expected %016h", csh_pipe_addr[2], csh_rd_data, m_csh[csh_pipe_addr[2]]));
      end
    end
    csv_pipe_en      <= {csv_pipe_en[1:0], csv_rd_en};
    csv_pipe_addr[0] <= csv_rd_addr;
    csv_pipe_addr[1] <= csv_pipe_addr[0];
    csv_pipe_addr[2] <= csv_pipe_addr[1];
    csh_pipe_en      <= {csh_pipe_en[1:0], csh_rd_en};
    csh_pipe_addr[0] <= csh_rd_addr;
    csh_pipe_addr[1] <= csh_pipe_addr[0];
    csh_pipe_addr[2] <= csh_pipe_addr[1];
  end

  // ------------------------------------------------------------------
  // Word driver
  // ------------------------------------------------------------------
  logic [7:0] payload [256];
  bit         f_bit;
  int         abort_at_word = -1;
  int         words_sent = 0;

  task automatic send(input logic [21:0] word);
    int gap;
    gap = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
    repeat (gap) begin
      @(posedge clk);
      rd_valid <= 1'b0;
    end
    @(posedge clk);
    rd_valid <= 1'b1;
    rd_word  <= word;
    words_sent++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      rd_valid  <= 1'b0;
      csv_rd_en <= 1'b0;
      csh_rd_en <= 1'b0;
    end
  endtask

  task automatic marker(input bit v, input int b);
    send({2'b01, f_bit, v, 8'd0, 10'(b)});
    if (video_running && (m_synced || (b == 0))) begin
      if (b == 0) begin
        m_synced = 1;
        for (int k = 0; k < 12; k++) begin
          win_good[k] = 0;
        end
        win_index_good = 0;
      end
      lines_expected.push_back({f_bit, v, 10'(b)});
      m_window = v && (b < 16);
      if (b == 16) begin
        model_commit();
        fetch_expected += m_processed;
      end
    end
  endtask

  task automatic pixels(input int count);
    logic [19:0] value;
    for (int i = 0; i < count; i++) begin
      value = 20'($urandom);
      send({2'b00, value});
      if (video_running && m_synced) begin
        pixels_expected.push_back(value);
      end
    end
  endtask

  // A packet of `count` payload bytes; `good` is the receiver's checksum flag
  task automatic packet(input logic [7:0] sdid, input int count, input bit good);
    int  slot;
    bit  ok;
    send({2'b10, 1'b1, 11'd0, sdid});
    for (int i = 0; i < count; i++) begin
      send({2'b10, 12'd0, payload[i]});
    end
    send({2'b10, 1'b0, 1'b1, good, 17'd0});
    if (video_running && m_synced) begin
      slot = slot_of(sdid);
      ok = m_window && (slot >= 0) && good && (count == dc_of(slot)) && ((slot != 3) || (payload[0] < 3));
      if (!ok) begin
        bad_expected++;
      end else if (slot == 3) begin
        win_index      = payload[0];
        win_index_good = 1;
      end else begin
        win_good[slot] = 1;
        for (int i = 0; i < count; i++) begin
          win_bytes[slot][i] = payload[i];
        end
      end
    end
  endtask

  function automatic void random_payload(input int count);
    for (int i = 0; i < count; i++) begin
      payload[i] = 8'($urandom);
    end
  endfunction

  function automatic void control_payload(input bit enable);
    random_payload(16);
    payload[12] = {enable, 3'd0, payload[12][3:0]};
    payload[13] = 8'd0;
    payload[14] = 8'd0;
    payload[15] = 8'd0;
  endfunction

  task automatic send_packet(input logic [7:0] sdid, input bit good);
    int slot;
    slot = slot_of(sdid);
    random_payload(dc_of(slot));
    packet(sdid, dc_of(slot), good);
  endtask

  task automatic send_index(input int value);
    payload[0] = 8'(value);
    packet(8'h01, 1, 1'b1);
  endtask

  task automatic send_control(input bit enable, input bit good);
    control_payload(enable);
    packet(8'h10, 16, good);
  endtask

  // ------------------------------------------------------------------
  // Checks after a commit
  // ------------------------------------------------------------------
  task automatic check_registers(input string where);
    if (cfg_v_ratio != m_v_ratio) fail($sformatf("%s: v_ratio %04h, expected %04h", where, cfg_v_ratio, m_v_ratio));
    if (cfg_v_phase != m_v_phase) fail($sformatf("%s: v_phase", where));
    if (cfg_h_step != m_h_step) fail($sformatf("%s: h_step %04h, expected %04h", where, cfg_h_step, m_h_step));
    if (cfg_h_phase != m_h_phase) fail($sformatf("%s: h_phase", where));
    if (cfg_v_bank != m_v_bank) fail($sformatf("%s: v_bank", where));
    if (cfg_h_bank != m_h_bank) fail($sformatf("%s: h_bank", where));
    if (cfg_fs_base != m_fs_base) fail($sformatf("%s: fs_base", where));
    if (cfg_curve_c0 != m_c0) fail($sformatf("%s: curve c0", where));
    if (cfg_curve_c1 != m_c1) fail($sformatf("%s: curve c1", where));
    if (cfg_matrix != m_matrix) fail($sformatf("%s: matrix", where));
    if (cfg_off_in != m_off_in) fail($sformatf("%s: input offsets", where));
    if (cfg_off_out != m_off_out) fail($sformatf("%s: output offsets", where));
  endtask

  task automatic read_stores();
    for (int a = 0; a < 64; a++) begin
      @(posedge clk);
      rd_valid    <= 1'b0;
      csv_rd_en   <= 1'b1;
      csv_rd_addr <= 6'(a);
      csh_rd_en   <= 1'b1;
      csh_rd_addr <= 6'(63 - a);
    end
    idle(4);
  endtask

  // Lines 16 and 17: wait for the commit, then check it
  task automatic commit_lines(input int busy_cycles);
    if (busy_cycles > 0) begin
      @(posedge clk);
      rd_valid <= 1'b0;
      dp_idle  <= 1'b0;
    end
    marker(1'b1, 16);
    if (busy_cycles > 0) begin
      idle(busy_cycles);
      if (fetch_seen != fetch_expected - m_processed) begin
        fail("commit finished while the datapath was busy");
      end
      @(posedge clk);
      dp_idle <= 1'b1;
    end
    // A packet during the commit is outside the window
    send_packet(8'h11, 1'b1);
    idle(300);
    check_registers($sformatf("field %0d", fields_processed));
    if (seq_field_active != m_processed) begin
      fail($sformatf("field active %0d, expected %0d", seq_field_active, m_processed));
    end
    if (fetch_seen != fetch_expected) begin
      fail($sformatf("%0d fetch starts, expected %0d", fetch_seen, fetch_expected));
    end
    staging_closed = 1;
    read_stores();
    marker(1'b1, 17);
    fields_processed++;
  endtask

  // Lines after the commit: active lines and the first blanking line
  task automatic rest_of_field();
    for (int b = 18; b < 21; b++) begin
      marker(1'b1, b);
    end
    for (int b = 21; b < 24; b++) begin
      marker(1'b0, b);
      pixels(12);
    end
    marker(1'b1, 24);
  endtask

  task automatic field_start();
    f_bit = ~f_bit;
    marker(1'b1, 0);
    idle(4);
    staging_closed = 0;
    if (seq_field_active) begin
      fail("field still active after the next field start");
    end
  endtask

  // ------------------------------------------------------------------
  // Fields
  // ------------------------------------------------------------------
  task automatic field_full_load();
    field_start();
    send_index(1);
    send_control(1'b1, 1'b1);
    marker(1'b1, 1);
    send_packet(8'h11, 1'b1);
    send_packet(8'h12, 1'b1);
    for (int n = 0; n < 4; n++) begin
      marker(1'b1, 2 + n);
      send_packet(8'h20 + 8'(n), 1'b1);
      send_packet(8'h30 + 8'(n), 1'b1);
    end
    for (int b = 6; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(0);
    rest_of_field();
  endtask

  // Bad packets of every kind next to good ones
  task automatic field_mixed();
    field_start();
    send_control(1'b1, 1'b1);
    marker(1'b1, 1);
    // Bad checksum keeps the old curve
    send_packet(8'h11, 1'b0);
    // Good matrix, then a bad one that must not destroy it
    send_packet(8'h12, 1'b1);
    send_packet(8'h12, 1'b0);
    marker(1'b1, 2);
    // Two good copies of vertical bank 1: the last one counts
    send_packet(8'h21, 1'b1);
    send_packet(8'h21, 1'b1);
    send_packet(8'h21, 1'b0);
    // Wrong length for horizontal bank 2, unknown type, length 0
    random_payload(120);
    packet(8'h32, 120, 1'b1);
    random_payload(8);
    packet(8'h77, 8, 1'b1);
    packet(8'h10, 0, 1'b1);
    // Long packet of a short type: staged words must stay in its own area
    random_payload(200);
    packet(8'h12, 200, 1'b1);
    marker(1'b0, 3);
    // A packet in a line with V = 0 is outside the window
    send_packet(8'h31, 1'b1);
    marker(1'b1, 4);
    send_packet(8'h33, 1'b1);
    for (int b = 5; b < 16; b++) begin
      marker(1'b1, b);
    end
    send_packet(8'h22, 1'b1);
    commit_lines(0);
    rest_of_field();
  endtask

  // Lane disabled, and a field index out of range
  task automatic field_disabled();
    field_start();
    send_index(3);
    send_control(1'b0, 1'b1);
    for (int b = 1; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(0);
    rest_of_field();
  endtask

  // Enabled again with the datapath busy at the commit
  task automatic field_busy();
    field_start();
    send_control(1'b1, 1'b1);
    marker(1'b1, 1);
    send_packet(8'h30, 1'b1);
    send_index(0);
    for (int b = 2; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(400);
    rest_of_field();
  endtask

  // Video reset while the commit waits for the datapath: the copy still
  // completes, but the field is not started
  task automatic field_abort_in_commit();
    field_start();
    send_control(1'b1, 1'b1);
    marker(1'b1, 1);
    send_packet(8'h23, 1'b1);
    for (int b = 2; b < 16; b++) begin
      marker(1'b1, b);
    end
    @(posedge clk);
    rd_valid <= 1'b0;
    dp_idle  <= 1'b0;
    marker(1'b1, 16);
    idle(20);
    @(posedge clk);
    video_running <= 1'b0;
    abort_expected++;
    m_synced = 0;
    fetch_expected -= m_processed;
    m_processed = 0;
    idle(40);
    @(posedge clk);
    dp_idle <= 1'b1;
    idle(300);
    check_registers("commit during an abort");
    if (seq_field_active || (fetch_seen != fetch_expected)) begin
      fail("field started after an abort during its commit");
    end
    read_stores();
    @(posedge clk);
    video_running <= 1'b1;
  endtask

  // Plain field: no packets, the index advances
  task automatic field_plain();
    field_start();
    for (int b = 1; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(0);
    rest_of_field();
  endtask

  // Video reset in mid-packet before the commit, then the old field's
  // remaining words, which must be dropped until the next field start
  task automatic field_abort();
    field_start();
    send_control(1'b1, 1'b1);
    marker(1'b1, 1);
    random_payload(48);
    send({2'b10, 1'b1, 11'd0, 8'h11});
    for (int i = 0; i < 20; i++) begin
      send({2'b10, 12'd0, payload[i]});
    end
    @(posedge clk);
    rd_valid      <= 1'b0;
    video_running <= 1'b0;
    abort_expected++;
    m_synced = 0;
    for (int i = 20; i < 30; i++) begin
      send({2'b10, 12'd0, payload[i]});
    end
    idle(40);
    if (seq_field_active) begin
      fail("field active after an abort");
    end
    @(posedge clk);
    video_running <= 1'b1;
    for (int i = 30; i < 48; i++) begin
      send({2'b10, 12'd0, payload[i]});
    end
    send({2'b10, 1'b0, 1'b1, 1'b1, 17'd0});
    marker(1'b1, 2);
    send_packet(8'h10, 1'b1);
    marker(1'b1, 16);
    idle(300);
    if (fetch_seen != fetch_expected) begin
      fail("commit after an abort");
    end
  endtask

  // Video reset while an enabled field is running
  task automatic abort_running_field();
    @(posedge clk);
    rd_valid      <= 1'b0;
    video_running <= 1'b0;
    abort_expected++;
    m_synced = 0;
    idle(40);
    if (seq_field_active) begin
      fail("field active after an abort");
    end
    @(posedge clk);
    video_running <= 1'b1;
    marker(1'b0, 30);
    pixels(5);
  endtask

  // Core reset: registers return to their reset values and the index is
  // unknown until a field index packet arrives
  task automatic core_reset();
    @(posedge clk);
    rd_valid      <= 1'b0;
    rst_n         <= 1'b0;
    video_running <= 1'b0;
    idle(32);
    model_reset();
    check_registers("in reset");
    @(posedge clk);
    rst_n <= 1'b1;
    idle(3);
    @(posedge clk);
    video_running <= 1'b1;
    // Words before the next field start are dropped
    marker(1'b1, 9);
    send_control(1'b1, 1'b1);
  endtask

  task automatic field_no_index();
    field_start();
    send_control(1'b1, 1'b1);
    for (int b = 1; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(0);
    if (seq_field_active) begin
      fail("field processed with no field index since reset");
    end
    rest_of_field();
  endtask

  task automatic field_index_only();
    field_start();
    marker(1'b1, 1);
    send_index(2);
    for (int b = 2; b < 16; b++) begin
      marker(1'b1, b);
    end
    commit_lines(0);
    rest_of_field();
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    model_reset();
    f_bit = 1;
    for (int a = 0; a < 64; a++) begin
      m_csv_known[a] = 0;
      m_csh_known[a] = 0;
    end
    // The gated register banks take their reset from its falling edge only,
    // so the reset starts high
    idle(3);
    rst_n <= 1'b0;
    idle(40);
    rst_n <= 1'b1;
    idle(3);
    check_registers("after reset");
    @(posedge clk);
    video_running <= 1'b1;

    // Words before the first field start are dropped
    marker(1'b1, 7);
    send_control(1'b1, 1'b1);
    pixels(3);

    field_full_load();
    field_mixed();
    field_disabled();
    field_busy();
    field_abort_in_commit();
    field_plain();
    field_abort();
    field_full_load();
    abort_running_field();
    field_plain();
    core_reset();
    field_no_index();
    field_index_only();
    field_mixed();
    field_start();
    idle(20);

    if (bad_seen != bad_expected) begin
      fail($sformatf("%0d bad packet events, expected %0d", bad_seen, bad_expected));
    end
    if (abort_seen != abort_expected) begin
      fail($sformatf("%0d aborts, expected %0d", abort_seen, abort_expected));
    end
    if (fetch_seen != fetch_expected) begin
      fail($sformatf("%0d fetch starts, expected %0d", fetch_seen, fetch_expected));
    end
    if ((lines_expected.size() != 0) || (pixels_expected.size() != 0)) begin
      fail($sformatf("%0d markers and %0d pixels never seen", lines_expected.size(), pixels_expected.size()));
    end
    $display("seed %0d: %0d words, %0d fields, %0d fetch starts, %0d markers, %0d pixels, %0d bad packets, %0d aborts, %0d staging writes, %0d store reads",
             seed, words_sent, fields_processed, fetch_seen, lines_seen, pixels_seen, bad_seen, abort_seen, staging_writes, cs_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

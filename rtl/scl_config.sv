// Configuration and field sequencing on clk. FIFO words become the sequencer's
// line and pixel pulses, and packets in lines 0 to 15 of a field are checked
// and staged in accumulator bank 0, each type in the macro that does not hold
// its last good copy. At the line 16 marker the commit waits for an idle
// datapath, copies every type with a good copy into its registers or
// coefficient store, and then starts the field if it is enabled.
module scl_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rd_valid,
  input  logic [21:0]  rd_word,
  input  logic         video_running,
  output logic         seq_line_valid,
  output logic         seq_line_f,
  output logic         seq_line_v,
  output logic [9:0]   seq_line_b,
  output logic         seq_pix_valid,
  output logic [19:0]  seq_pix_data,
  output logic         seq_field_active,
  output logic         seq_field_f,
  output logic         seq_abort,
  output logic         seq_fetch_start,
  output logic [1:0]   seq_prev_buf,
  output logic [1:0]   seq_back_buf,
  output logic [15:0]  cfg_v_ratio,
  output logic [15:0]  cfg_v_phase,
  output logic [1:0]   cfg_v_bank,
  output logic [15:0]  cfg_h_step,
  output logic [15:0]  cfg_h_phase,
  output logic [1:0]   cfg_h_bank,
  output logic [31:13] cfg_fs_base,
  output logic [159:0] cfg_curve_c0,
  output logic [175:0] cfg_curve_c1,
  output logic [143:0] cfg_matrix,
  output logic [29:0]  cfg_off_in,
  output logic [29:0]  cfg_off_out,
  input  logic         csv_rd_en,
  input  logic [5:0]   csv_rd_addr,
  output logic [31:0]  csv_rd_data,
  input  logic         csh_rd_en,
  input  logic [5:0]   csh_rd_addr,
  output logic [63:0]  csh_rd_data,
  output logic         stg_en,
  output logic         stg_we,
  output logic         stg_odd,
  output logic [8:0]   stg_addr,
  output logic [63:0]  stg_wdata,
  input  logic [63:0]  stg_rdata,
  input  logic         dp_idle,
  output logic         bad_packet_event
);

  // Packet kinds. The two low bits of a coefficient kind are its bank, and a
  // kind's staging area is the 16 words at kind * 16 in either macro.
  localparam logic [3:0] KIND_CONTROL = 4'd0;
  localparam logic [3:0] KIND_CURVE   = 4'd1;
  localparam logic [3:0] KIND_MATRIX  = 4'd2;
  localparam logic [3:0] KIND_INDEX   = 4'd3;
  localparam logic [3:0] KIND_VCOEF   = 4'd4;
  localparam logic [3:0] KIND_HCOEF   = 4'd8;
  localparam logic [3:0] KIND_LAST    = 4'd11;
  localparam logic [3:0] KIND_UNKNOWN = 4'd15;

  localparam logic [2:0] COMMIT_IDLE  = 3'd0;
  localparam logic [2:0] COMMIT_WAIT  = 3'd1;
  localparam logic [2:0] COMMIT_COPY  = 3'd2;
  localparam logic [2:0] COMMIT_DRAIN = 3'd3;
  localparam logic [2:0] COMMIT_DONE  = 3'd4;

  function automatic logic [3:0] kind_of(input logic [7:0] sdid);
    logic [3:0] kind;
    kind = KIND_UNKNOWN;
    case (sdid)
      8'h01: kind = KIND_INDEX;
      8'h10: kind = KIND_CONTROL;
      8'h11: kind = KIND_CURVE;
      8'h12: kind = KIND_MATRIX;
      8'h20, 8'h21, 8'h22, 8'h23: kind = {2'b01, sdid[1:0]};
      8'h30, 8'h31, 8'h32, 8'h33: kind = {2'b10, sdid[1:0]};
      default: kind = KIND_UNKNOWN;
    endcase
    return kind;
  endfunction

  function automatic logic [7:0] dc_of(input logic [3:0] kind);
    logic [7:0] dc;
    case (kind[3:2])
      2'b01: dc = 8'd64;
      2'b10: dc = 8'd128;
      default: begin
        case (kind[1:0])
          2'd0: dc = 8'd16;
          2'd1: dc = 8'd48;
          2'd2: dc = 8'd30;
          default: dc = 8'd1;
        endcase
      end
    endcase
    return dc;
  endfunction

  // Last staged word that the commit reads for a kind, one read per phase
  // for the coefficient banks
  function automatic logic [3:0] last_read_of(input logic [3:0] kind);
    logic [3:0] last;
    case (kind[3:2])
      2'b00: begin
        case (kind[1:0])
          2'd0: last = 4'd1;
          2'd1: last = 4'd5;
          default: last = 4'd3;
        endcase
      end
      default: last = 4'd15;
    endcase
    return last;
  endfunction

  // ------------------------------------------------------------------
  // Video side running and abort
  // ------------------------------------------------------------------
  logic video_running_q;
  logic abort;

  assign abort = video_running_q & ~video_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_running_q <= 1'b0;
      seq_abort       <= 1'b0;
    end else begin
      video_running_q <= video_running;
      seq_abort       <= abort;
    end
  end

  // ------------------------------------------------------------------
  // FIFO words
  // ------------------------------------------------------------------
  logic       word_marker;
  logic       word_pixel;
  logic       word_packet;
  logic [9:0] marker_b;
  logic       field_start;
  logic       synced;
  logic       take;
  logic       take_marker;

  assign word_marker = rd_word[21:20] == 2'b01;
  assign word_pixel  = rd_word[21:20] == 2'b00;
  assign word_packet = rd_word[21:20] == 2'b10;
  assign marker_b    = rd_word[9:0];

  // After a reset or an abort, words are dropped until a field start
  assign field_start = rd_valid & video_running & word_marker & (marker_b == 10'd0);
  assign take        = rd_valid & video_running & (synced | field_start);
  assign take_marker = take & word_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (!video_running) begin
      synced <= 1'b0;
    end else if (field_start) begin
      synced <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_line_valid <= 1'b0;
      seq_line_f     <= 1'b0;
      seq_line_v     <= 1'b0;
      seq_line_b     <= 10'd0;
      seq_pix_valid  <= 1'b0;
      seq_field_f    <= 1'b0;
    end else begin
      seq_line_valid <= take_marker;
      seq_pix_valid  <= take & word_pixel;
      if (take_marker) begin
        seq_line_f <= rd_word[19];
        seq_line_v <= rd_word[18];
        seq_line_b <= marker_b;
      end
      if (field_start) begin
        seq_field_f <= rd_word[19];
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_pix_data <= rd_word[19:0];
  end

  // Packet window: lines 0 to 15 of the field with V = 1
  logic window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (take_marker) begin
      window_open <= rd_word[18] & (marker_b[9:4] == 6'd0);
    end
  end

  // ------------------------------------------------------------------
  // Packet reception
  // ------------------------------------------------------------------
  logic        pkt_first;
  logic        pkt_end;
  logic        pkt_data;
  logic [3:0]  sdid_kind;
  logic        pkt_open;
  logic        pkt_keep;
  logic [3:0]  pkt_kind;
  logic        pkt_target;
  logic [7:0]  pkt_count;
  logic [1:0]  index_value;
  logic        index_range;
  logic        pkt_ok;
  logic        pkt_staged;
  logic        full_word;
  logic        tail_word;
  logic        stage_write;
  wire  [11:0] good_copy;
  logic [15:0] good_copy_all;
  wire  [11:0] pending;
  logic        index_pending;
  logic [1:0]  index_pending_value;

  assign pkt_first = take & word_packet & rd_word[19];
  assign pkt_end   = take & word_packet & ~rd_word[19] & rd_word[18];
  assign pkt_data  = take & word_packet & ~rd_word[19] & ~rd_word[18];
  assign sdid_kind = kind_of(rd_word[7:0]);

  assign good_copy_all = {4'd0, good_copy};

  assign pkt_ok = pkt_keep & rd_word[17] & (pkt_count == dc_of(pkt_kind))
                & ((pkt_kind != KIND_INDEX) | index_range);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_open         <= 1'b0;
      pkt_keep         <= 1'b0;
      pkt_kind         <= KIND_UNKNOWN;
      pkt_target       <= 1'b0;
      pkt_count        <= 8'd0;
      bad_packet_event <= 1'b0;
    end else begin
      bad_packet_event <= pkt_open & ((pkt_end & ~pkt_ok) | pkt_first | take_marker);
      if (!video_running) begin
        pkt_open <= 1'b0;
      end else if (pkt_first) begin
        pkt_open   <= 1'b1;
        pkt_keep   <= window_open & (sdid_kind != KIND_UNKNOWN);
        pkt_kind   <= sdid_kind;
        pkt_target <= ~good_copy_all[sdid_kind];
        pkt_count  <= 8'd0;
      end else if (pkt_end | take_marker) begin
        pkt_open <= 1'b0;
      end else if (pkt_data) begin
        pkt_count <= pkt_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_data) begin
      index_value <= rd_word[1:0];
      index_range <= rd_word[7:0] < 8'd3;
    end
  end

  // Staging writes: every eighth byte, and the last part word at the end.
  // Bytes shift in from the top, so a part word is left two bytes up from
  // a full one; only the matrix packet has one.
  assign pkt_staged  = pkt_open & pkt_keep & (pkt_kind != KIND_INDEX) & ~pkt_count[7];
  assign full_word   = pkt_data & pkt_staged & (pkt_count[2:0] == 3'd7);
  assign tail_word   = pkt_end & pkt_staged & (pkt_count[2:0] != 3'd0);
  assign stage_write = full_word | tail_word;

  always_ff @(posedge clk) begin
    if (pkt_data) begin
      stg_wdata <= {rd_word[7:0], stg_wdata[63:8]};
    end
  end

  // Good copies and the types to commit
  for (genvar k = 0; k < 12; k++) begin : g_kind
    if (k == KIND_INDEX) begin : g_none
      assign good_copy[k] = 1'b0;
      assign pending[k]   = 1'b0;
    end else begin : g_flags
      logic good;
      logic waiting;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          good    <= 1'b0;
          waiting <= 1'b0;
        end else if (field_start) begin
          waiting <= 1'b0;
        end else if (pkt_end & pkt_open & pkt_ok & (pkt_kind == k)) begin
          good    <= pkt_target;
          waiting <= 1'b1;
        end
      end

      assign good_copy[k] = good;
      assign pending[k]   = waiting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_pending       <= 1'b0;
      index_pending_value <= 2'd0;
    end else if (field_start) begin
      index_pending <= 1'b0;
    end else if (pkt_end & pkt_open & pkt_ok & (pkt_kind == KIND_INDEX)) begin
      index_pending       <= 1'b1;
      index_pending_value <= index_value;
    end
  end

  // ------------------------------------------------------------------
  // Commit
  // ------------------------------------------------------------------
  logic [2:0] commit_state;
  logic [3:0] commit_kind;
  logic [3:0] commit_word;
  logic       commit_current;
  logic       field_committed;
  logic       commit_read;
  logic       kind_done;
  logic [3:0] commit_stage_word;
  logic [3:0] tag_valid;
  logic [3:0] tag_kind [4];
  logic [3:0] tag_word [4];

  // Staging writes never meet a commit read: the line 16 marker closes any
  // packet in the window, and a field start stops the commit.
  assign commit_read = (commit_state == COMMIT_COPY) & pending[commit_kind];
  assign kind_done   = ~pending[commit_kind] | (commit_word == last_read_of(commit_kind));

  // Two phases share a staged vertical word
  assign commit_stage_word = (commit_kind[3:2] == KIND_VCOEF[3:2]) ? {1'b0, commit_word[3:1]} : commit_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_kind  <= 4'd0;
      commit_word  <= 4'd0;
    end else if (field_start) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (take_marker & (marker_b == 10'd16)) begin
            commit_state <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          commit_kind <= 4'd0;
          commit_word <= 4'd0;
          if (dp_idle) begin
            commit_state <= COMMIT_COPY;
          end
        end
        COMMIT_COPY: begin
          if (kind_done) begin
            commit_word <= 4'd0;
            commit_kind <= commit_kind + 4'd1;
            if (commit_kind == KIND_LAST) begin
              commit_state <= COMMIT_DRAIN;
            end
          end else begin
            commit_word <= commit_word + 4'd1;
          end
        end
        COMMIT_DRAIN: begin
          if (tag_valid == 4'd0) begin
            commit_state <= COMMIT_DONE;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // Staging port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_en   <= 1'b0;
      stg_we   <= 1'b0;
      stg_odd  <= 1'b0;
      stg_addr <= 9'd0;
    end else begin
      stg_en <= stage_write | commit_read;
      stg_we <= stage_write;
      if (stage_write) begin
        stg_odd  <= pkt_target;
        stg_addr <= {1'b0, pkt_kind, pkt_count[6:3]};
      end else if (commit_read) begin
        stg_odd  <= good_copy[commit_kind];
        stg_addr <= {1'b0, commit_kind, commit_stage_word};
      end
    end
  end

  // Read tags, in step with the three cycles of staged read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], commit_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= commit_kind;
    tag_word[0] <= commit_word;
    for (int i = 1; i < 4; i++) begin
      tag_kind[i] <= tag_kind[i-1];
      tag_word[i] <= tag_word[i-1];
    end
  end

  // Field index and field start
  logic [1:0] index_current;
  logic       index_known;
  logic [1:0] index_next;
  logic       index_next_known;
  logic       cfg_enable;
  logic       start_field;

  always_comb begin
    if (index_pending) begin
      index_next = index_pending_value;
    end else if (index_current == 2'd2) begin
      index_next = 2'd0;
    end else begin
      index_next = index_current + 2'd1;
    end
  end

  assign index_next_known = index_pending | index_known;
  assign start_field      = (commit_state == COMMIT_DONE) & commit_current & ~field_start & ~abort
                          & cfg_enable & index_next_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_current    <= 2'd0;
      index_known      <= 1'b0;
      commit_current   <= 1'b0;
      field_committed  <= 1'b0;
      seq_field_active <= 1'b0;
      seq_fetch_start  <= 1'b0;
      seq_prev_buf     <= 2'd0;
      seq_back_buf     <= 2'd0;
    end else begin
      seq_fetch_start <= start_field;
      if (field_start | abort) begin
        commit_current   <= 1'b0;
        field_committed  <= 1'b0;
        seq_field_active <= 1'b0;
      end else if (take_marker & (marker_b == 10'd16) & (commit_state == COMMIT_IDLE)) begin
        commit_current <= 1'b1;
      end else if (commit_state == COMMIT_DONE) begin
        field_committed  <= 1'b1;
        seq_field_active <= start_field;
      end
      if (commit_state == COMMIT_DONE) begin
        index_known <= index_next_known;
        if (index_next_known) begin
          index_current <= index_next;
        end
        case (index_next)
          2'd0: begin
            seq_prev_buf <= 2'd2;
            seq_back_buf <= 2'd1;
          end
          2'd1: begin
            seq_prev_buf <= 2'd0;
            seq_back_buf <= 2'd2;
          end
          default: begin
            seq_prev_buf <= 2'd1;
            seq_back_buf <= 2'd0;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Register loads from staged words
  // ------------------------------------------------------------------
  logic        load_valid;
  logic [3:0]  load_kind;
  logic [3:0]  load_word;
  logic [15:0] load_carry;
  logic [79:0] load_window;

  assign load_valid  = tag_valid[3];
  assign load_kind   = tag_kind[3];
  assign load_word   = tag_word[3];
  assign load_window = {stg_rdata, load_carry};

  // Curve segments straddle staged words, so the top two bytes of each word
  // are kept for the next
  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_carry <= stg_rdata[63:48];
    end
  end

  // Control
  logic [1:0] control_load;
  logic [1:0] control_clk;

  for (genvar w = 0; w < 2; w++) begin : g_control_gate
    assign control_load[w] = load_valid & (load_kind == KIND_CONTROL) & (load_word == w);

    scl_clock_gate u_gate (
      .clk         (clk),
      // Open in reset, so the registers behind it reach their reset values
      // even where the reset has no falling edge, as from a random start
      .enable      (control_load[w] | ~rst_n),
      .test_enable (test_mode),
      .gclk        (control_clk[w])
    );
  end

  always_ff @(posedge control_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_v_ratio <= 16'h8000;
      cfg_v_phase <= 16'h0000;
      cfg_h_step  <= 16'h2000;
      cfg_h_phase <= 16'h0000;
    end else begin
      cfg_v_ratio <= stg_rdata[15:0];
      cfg_v_phase <= stg_rdata[31:16];
      cfg_h_step  <= stg_rdata[47:32];
      cfg_h_phase <= stg_rdata[63:48];
    end
  end

  always_ff @(posedge control_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fs_base <= 19'd0;
      cfg_v_bank  <= 2'd0;
      cfg_h_bank  <= 2'd0;
      cfg_enable  <= 1'b0;
    end else begin
      cfg_fs_base <= stg_rdata[31:13];
      cfg_v_bank  <= stg_rdata[33:32];
      cfg_h_bank  <= stg_rdata[35:34];
      cfg_enable  <= stg_rdata[39];
    end
  end

  // Curve: segment s ends in staged word (3s + 2) / 8
  logic [5:0]   curve_load;
  logic [5:0]   curve_clk;
  wire  [159:0] curve_c0;
  wire  [175:0] curve_c1;

  for (genvar w = 0; w < 6; w++) begin : g_curve_gate
    assign curve_load[w] = load_valid & (load_kind == KIND_CURVE) & (load_word == w);

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (curve_load[w] | ~rst_n),
      .test_enable (test_mode),
      .gclk        (curve_clk[w])
    );
  end

  for (genvar s = 0; s < 16; s++) begin : g_curve
    localparam int WORD   = (3 * s + 2) / 8;
    localparam int OFFSET = 8 * (3 * s - 8 * WORD + 2);

    logic [9:0]  c0;
    logic [10:0] c1;

    always_ff @(posedge curve_clk[WORD] or negedge rst_n) begin
      if (!rst_n) begin
        c0 <= 10'd0;
        c1 <= 11'd0;
      end else begin
        c0 <= load_window[OFFSET +: 10];
        c1 <= load_window[OFFSET + 10 +: 11];
      end
    end

    assign curve_c0[10*s +: 10] = c0;
    assign curve_c1[11*s +: 11] = c1;
  end

  assign cfg_curve_c0 = curve_c0;
  assign cfg_curve_c1 = curve_c1;

  // Matrix and offsets: value i is in staged word i / 4
  logic [3:0]   matrix_load;
  logic [3:0]   matrix_clk;
  wire  [143:0] matrix;
  wire  [29:0]  off_in;
  wire  [29:0]  off_out;

  for (genvar w = 0; w < 4; w++) begin : g_matrix_gate
    assign matrix_load[w] = load_valid & (load_kind == KIND_MATRIX) & (load_word == w);

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (matrix_load[w] | ~rst_n),
      .test_enable (test_mode),
      .gclk        (matrix_clk[w])
    );
  end

  for (genvar i = 0; i < 15; i++) begin : g_matrix
    localparam int WORD     = i / 4;
    localparam int POSITION = (WORD == 3) ? 16 * (i - 11) : 16 * (i - 4 * WORD);
    localparam int WIDTH    = (i < 9) ? 16 : 10;

    logic [WIDTH-1:0] value;

    always_ff @(posedge matrix_clk[WORD] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= stg_rdata[POSITION +: WIDTH];
      end
    end

    if (i < 9) begin : g_coefficient
      assign matrix[16*i +: 16] = value;
    end else if (i < 12) begin : g_offset_in
      assign off_in[10*(i-9) +: 10] = value;
    end else begin : g_offset_out
      assign off_out[10*(i-12) +: 10] = value;
    end
  end

  assign cfg_matrix  = matrix;
  assign cfg_off_in  = off_in;
  assign cfg_off_out = off_out;

  // ------------------------------------------------------------------
  // Coefficient stores
  // ------------------------------------------------------------------
  logic        cs_v_we;
  logic        cs_h_we;
  logic [5:0]  cs_addr;
  logic [63:0] cs_wdata;
  logic        csv_req_en;
  logic [5:0]  csv_req_addr;
  logic        csh_req_en;
  logic [5:0]  csh_req_addr;
  logic [63:0] cs_v_rdata;
  logic [63:0] cs_h_rdata;

  // Commit writes: one CS_V word per phase, upper half zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_v_we <= 1'b0;
      cs_h_we <= 1'b0;
    end else begin
      cs_v_we <= load_valid & (load_kind[3:2] == KIND_VCOEF[3:2]);
      cs_h_we <= load_valid & (load_kind[3:2] == KIND_HCOEF[3:2]);
    end
  end

  always_ff @(posedge clk) begin
    cs_addr <= {load_kind[1:0], load_word};
    if (load_kind[3:2] == KIND_HCOEF[3:2]) begin
      cs_wdata <= stg_rdata;
    end else if (load_word[0]) begin
      cs_wdata <= {32'd0, stg_rdata[63:32]};
    end else begin
      cs_wdata <= {32'd0, stg_rdata[31:0]};
    end
  end

  // Read requests, registered once on their way to the stores
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csv_req_en <= 1'b0;
      csh_req_en <= 1'b0;
    end else begin
      csv_req_en <= csv_rd_en;
      csh_req_en <= csh_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    csv_req_addr <= csv_rd_addr;
    csh_req_addr <= csh_rd_addr;
  end

  scl_sram_64x64 u_cs_v (
    .clk   (clk),
    .en    (cs_v_we | csv_req_en),
    .we    (cs_v_we),
    .addr  (cs_v_we ? cs_addr : csv_req_addr),
    .wdata (cs_wdata),
    .rdata (cs_v_rdata)
  );

  scl_sram_64x64 u_cs_h (
    .clk   (clk),
    .en    (cs_h_we | csh_req_en),
    .we    (cs_h_we),
    .addr  (cs_h_we ? cs_addr : csh_req_addr),
    .wdata (cs_wdata),
    .rdata (cs_h_rdata)
  );

  assign csv_rd_data = cs_v_rdata[31:0];
  assign csh_rd_data = cs_h_rdata;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  cs_write_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(cs_v_we | cs_h_we) || dp_idle
  );

  no_staging_after_commit: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(field_committed && stg_en)
  );

endmodule

// BT.1120 receiver on vid_clk. Timing reference codes and ancillary data flags
// are found on the luma channel from the last three samples, and each sample
// then makes at most one FIFO word: a line marker at SAV, a pixel in an active
// line, or a packet word in the active part of a blanking line. Words are only
// written from a field start on, and only while the core is running.
module scl_video_in (
  input  logic        vid_clk,
  input  logic        vid_rst_n,
  input  logic [19:0] vid_data,
  input  logic        core_running,
  output logic        wr_valid,
  output logic [21:0] wr_word
);

  localparam logic [2:0] PKT_IDLE = 3'd0;
  localparam logic [2:0] PKT_DID  = 3'd1;
  localparam logic [2:0] PKT_SDID = 3'd2;
  localparam logic [2:0] PKT_DC   = 3'd3;
  localparam logic [2:0] PKT_UDW  = 3'd4;
  localparam logic [2:0] PKT_CS   = 3'd5;

  localparam logic [10:0] ACTIVE_SAMPLES = 11'd1920;

  // Input register
  logic [19:0] sample;

  always_ff @(posedge vid_clk) begin
    sample <= vid_data;
  end

  // Luma flags of the last two samples
  logic [9:0] luma;
  logic       luma_ones;
  logic       luma_zero;
  logic       ones_1;
  logic       zero_1;
  logic       ones_2;
  logic       zero_2;
  logic       xyz_due;
  logic       preamble;
  logic       adf;

  assign luma      = sample[19:10];
  assign luma_ones = &luma;
  assign luma_zero = ~|luma;

  // 3FF 000 000 ends here, so the next sample is XYZ
  assign preamble = ones_2 & zero_1 & luma_zero;

  // 000 3FF 3FF ends here, so the next sample is a DID
  assign adf = zero_2 & ones_1 & luma_ones;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      ones_1  <= 1'b0;
      zero_1  <= 1'b0;
      ones_2  <= 1'b0;
      zero_2  <= 1'b0;
      xyz_due <= 1'b0;
    end else begin
      ones_1  <= luma_ones;
      zero_1  <= luma_zero;
      ones_2  <= ones_1;
      zero_2  <= zero_1;
      xyz_due <= preamble;
    end
  end

  // TRS decode
  logic trs_f;
  logic trs_v;
  logic sav;

  assign trs_f = luma[8];
  assign trs_v = luma[7];
  assign sav   = xyz_due & ~luma[6];

  // Field start and line index
  logic       have_f;
  logic       last_f;
  logic [9:0] line_b;
  logic       field_start;
  logic [9:0] next_b;
  logic       forwarding;
  logic       marker_send;
  logic       word_send;

  assign field_start = sav & have_f & (trs_f != last_f);

  always_comb begin
    if (field_start) begin
      next_b = 10'd0;
    end else if (&line_b) begin
      next_b = line_b;
    end else begin
      next_b = line_b + 10'd1;
    end
  end

  assign marker_send = core_running & (forwarding | field_start);
  assign word_send   = core_running & forwarding;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      have_f     <= 1'b0;
      last_f     <= 1'b0;
      line_b     <= 10'd0;
      forwarding <= 1'b0;
    end else if (sav) begin
      have_f     <= 1'b1;
      last_f     <= trs_f;
      line_b     <= next_b;
      forwarding <= marker_send;
    end else begin
      forwarding <= word_send;
    end
  end

  // Active part of the line
  logic        line_active;
  logic        line_v;
  logic [10:0] pixel_count;
  logic        pixel;

  assign pixel = line_active & ~line_v & (pixel_count != ACTIVE_SAMPLES);

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      line_active <= 1'b0;
      line_v      <= 1'b1;
      pixel_count <= 11'd0;
    end else if (sav) begin
      line_active <= 1'b1;
      line_v      <= trs_v;
      pixel_count <= 11'd0;
    end else if (preamble) begin
      line_active <= 1'b0;
    end else if (pixel) begin
      pixel_count <= pixel_count + 11'd1;
    end
  end

  // Ancillary packet parser
  logic [2:0] pkt_state;
  logic [2:0] pkt_next;
  logic [7:0] udw_left;
  logic [8:0] checksum;
  logic [8:0] checksum_sum;
  logic       pkt_open;
  logic       parse;
  logic       checksum_good;

  // Blanking lines only; the first word is written at the SDID
  assign parse         = line_active & line_v & ~preamble;
  assign pkt_open      = (pkt_state == PKT_DC) | (pkt_state == PKT_UDW) | (pkt_state == PKT_CS);
  assign checksum_sum  = checksum + luma[8:0];
  assign checksum_good = (luma[8:0] == checksum) & (luma[9] != luma[8]);

  always_comb begin
    pkt_next = pkt_state;
    if (!parse) begin
      pkt_next = PKT_IDLE;
    end else begin
      case (pkt_state)
        PKT_IDLE: begin
          if (adf) begin
            pkt_next = PKT_DID;
          end
        end
        PKT_DID: begin
          if (luma[7:0] == 8'h51) begin
            pkt_next = PKT_SDID;
          end else begin
            pkt_next = PKT_IDLE;
          end
        end
        PKT_SDID: begin
          pkt_next = PKT_DC;
        end
        PKT_DC: begin
          if (luma[7:0] == 8'd0) begin
            pkt_next = PKT_CS;
          end else begin
            pkt_next = PKT_UDW;
          end
        end
        PKT_UDW: begin
          if (udw_left == 8'd1) begin
            pkt_next = PKT_CS;
          end
        end
        default: begin
          pkt_next = PKT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      pkt_state <= PKT_IDLE;
    end else begin
      pkt_state <= pkt_next;
    end
  end

  always_ff @(posedge vid_clk) begin
    if (pkt_state == PKT_DID) begin
      checksum <= luma[8:0];
    end else begin
      checksum <= checksum_sum;
    end
    if (pkt_state == PKT_DC) begin
      udw_left <= luma[7:0];
    end else begin
      udw_left <= udw_left - 8'd1;
    end
  end

  // FIFO word
  logic        word_valid;
  logic [21:0] word;

  always_comb begin
    word_valid = 1'b0;
    word       = {2'b10, 12'd0, luma[7:0]};
    if (sav) begin
      word_valid = marker_send;
      word       = {2'b01, trs_f, trs_v, 8'd0, next_b};
    end else if (preamble) begin
      // A code inside a packet cuts it; its end word goes out marked bad
      word_valid = word_send & pkt_open;
      word       = {2'b10, 1'b0, 1'b1, 1'b0, 17'd0};
    end else if (pixel) begin
      word_valid = word_send;
      word       = {2'b00, sample};
    end else if (parse) begin
      case (pkt_state)
        PKT_SDID: begin
          word_valid = word_send;
          word       = {2'b10, 1'b1, 11'd0, luma[7:0]};
        end
        PKT_UDW: begin
          word_valid = word_send;
        end
        PKT_CS: begin
          word_valid = word_send;
          word       = {2'b10, 1'b0, 1'b1, checksum_good, 17'd0};
        end
        default: begin
          word_valid = 1'b0;
        end
      endcase
    end
  end

  // The word register has no reset, so a reset in mid-cycle can't corrupt a
  // word that the FIFO is about to take.
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= word_valid;
    end
  end

  always_ff @(posedge vid_clk) begin
    wr_word <= word;
  end

endmodule

// Tile output. The color converter writes each line into the free one of two
// tile buffers together with its beat count and line-0 flag, and the stream
// master sends full buffers in the order they were written. Reads run ahead
// into a two-entry skid beside the port flops as far as credits allow, so
// tile_tready only steers load enables. A line that finds no free buffer is
// dropped with the rest of its field.
module scl_tile_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_abort,

  input  logic        cs_valid,
  input  logic [59:0] cs_word,
  input  logic        cs_sol,
  input  logic        cs_eol,
  input  logic        cs_line0,

  output logic [63:0] tile_tdata,
  output logic        tile_tvalid,
  output logic        tile_tlast,
  output logic        tile_tuser,
  input  logic        tile_tready,

  output logic        tile_drop_event,
  output logic        tb_idle
);

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  logic       writing;
  logic       write_buffer;
  logic [8:0] write_addr;
  logic       write_line0;
  logic       dropping;
  logic       line_in;
  logic [1:0] buffer_full;
  logic [8:0] buffer_beats [2];
  logic [1:0] buffer_line0;
  logic       buffer_free;
  logic       line_start;
  logic       line_taken;
  logic       beat_write;
  logic [8:0] beat_addr;

  // The buffer after the last one written is free unless it still holds an
  // unsent line; a line left half written by seq_abort is simply overwritten.
  assign buffer_free = ~buffer_full[write_buffer];
  assign line_start  = cs_valid & cs_sol & (~dropping | cs_line0);
  assign line_taken  = line_start & buffer_free;
  assign beat_write  = cs_valid & (line_taken | (writing & ~cs_sol));
  assign beat_addr   = cs_sol ? 9'd0 : write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing         <= 1'b0;
      write_buffer    <= 1'b0;
      write_addr      <= 9'd0;
      write_line0     <= 1'b0;
      dropping        <= 1'b0;
      line_in         <= 1'b0;
      tile_drop_event <= 1'b0;
    end else begin
      tile_drop_event <= line_start & ~buffer_free;

      if (line_start) begin
        dropping <= ~buffer_free;
      end

      if (seq_abort) begin
        writing <= 1'b0;
        line_in <= 1'b0;
      end else if (cs_valid) begin
        if (cs_sol) begin
          writing     <= line_taken & ~cs_eol;
          write_line0 <= cs_line0;
        end else if (cs_eol) begin
          writing <= 1'b0;
        end
        line_in <= ~cs_eol;
        if (beat_write & cs_eol) begin
          write_buffer <= ~write_buffer;
        end
      end

      if (beat_write) begin
        write_addr <= beat_addr + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  // A read goes out only while the port, the skid and the reads in flight
  // hold fewer than three beats, all counted from registers.
  logic       reading;
  logic       read_buffer;
  logic [8:0] read_addr;
  logic [8:0] read_last;
  logic       read_line0;
  logic       read_now;
  logic       read_end;
  logic [2:1] flight_valid;
  logic [2:1] flight_buffer;
  logic [2:1] flight_last;
  logic [2:1] flight_user;
  logic [1:0] skid_count;
  logic [1:0] held;

  assign held       = {1'b0, tile_tvalid} + skid_count;
  assign read_now = reading & (3'(held) + 3'(flight_valid[1]) + 3'(flight_valid[2]) < 3'd3);
  assign read_end   = read_now & (read_addr == read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_buffer <= 1'b0;
      read_addr   <= 9'd0;
      read_last   <= 9'd0;
      read_line0  <= 1'b0;
      buffer_full <= 2'b00;
    end else begin
      if (!reading && buffer_full[read_buffer]) begin
        reading    <= 1'b1;
        read_addr  <= 9'd0;
        read_last  <= buffer_beats[read_buffer] - 9'd1;
        read_line0 <= buffer_line0[read_buffer];
      end else if (read_now) begin
        reading   <= ~read_end;
        read_addr <= read_addr + 9'd1;
      end

      if (read_end) begin
        read_buffer <= ~read_buffer;
      end

      for (int index = 0; index < 2; index++) begin
        if (beat_write && cs_eol && write_buffer == 1'(index)) begin
          buffer_full[index] <= 1'b1;
        end else if (read_end && read_buffer == 1'(index)) begin
          buffer_full[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (beat_write && cs_eol && write_buffer == 1'(index)) begin
        buffer_beats[index] <= beat_addr + 9'd1;
        buffer_line0[index] <= cs_sol ? cs_line0 : write_line0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1], read_now};
    end
  end

  always_ff @(posedge clk) begin
    flight_buffer <= {flight_buffer[1], read_buffer};
    flight_last   <= {flight_last[1], read_end};
    flight_user   <= {flight_user[1], read_line0 & (read_addr == 9'd0)};
  end

  // ------------------------------------------------------------------
  // Tile buffers
  // ------------------------------------------------------------------
  logic [63:0] buffer_rdata [2];
  logic [63:0] write_data;

  assign write_data = {4'd0, cs_word};

  scl_sram_512x64 u_tb_0 (
    .clk   (clk),
    .en    ((beat_write & ~write_buffer) | (read_now & ~read_buffer)),
    .we    (beat_write & ~write_buffer),
    .addr  ((beat_write & ~write_buffer) ? beat_addr : read_addr),
    .wdata (write_data),
    .rdata (buffer_rdata[0])
  );

  scl_sram_512x64 u_tb_1 (
    .clk   (clk),
    .en    ((beat_write & write_buffer) | (read_now & read_buffer)),
    .we    (beat_write & write_buffer),
    .addr  ((beat_write & write_buffer) ? beat_addr : read_addr),
    .wdata (write_data),
    .rdata (buffer_rdata[1])
  );

  // ------------------------------------------------------------------
  // Skid and port
  // ------------------------------------------------------------------
  // Entries are {tuser, tlast, 60 data bits}. The port loads whenever it is
  // empty or its beat is taken, from the oldest skid entry or else straight
  // from the buffer.
  logic [61:0] incoming;
  logic [61:0] skid [2];
  logic [61:0] port_next;
  logic [59:0] port_data;
  logic        port_load;

  assign incoming  = {flight_user[2], flight_last[2],
                      flight_buffer[2] ? buffer_rdata[1][59:0] : buffer_rdata[0][59:0]};
  assign port_load = ~tile_tvalid | tile_tready;
  assign port_next = (skid_count != 2'd0) ? skid[0] : incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tvalid <= 1'b0;
      tile_tlast  <= 1'b0;
      tile_tuser  <= 1'b0;
      skid_count  <= 2'd0;
    end else if (port_load) begin
      tile_tvalid <= (skid_count != 2'd0) | flight_valid[2];
      tile_tlast  <= port_next[60];
      tile_tuser  <= port_next[61];
      skid_count  <= (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(flight_valid[2]);
    end else begin
      skid_count  <= skid_count + 2'(flight_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= port_next[59:0];
    end
    if (port_load ? (skid_count != 2'd0) : (flight_valid[2] & (skid_count == 2'd0))) begin
      skid[0] <= (port_load & (skid_count == 2'd2)) ? skid[1] : incoming;
    end
    if (flight_valid[2] & (port_load ? (skid_count == 2'd2) : (skid_count == 2'd1))) begin
      skid[1] <= incoming;
    end
  end

  assign tile_tdata = {4'd0, port_data};

  // ------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_idle <= 1'b1;
    end else begin
      tb_idle <= ~(cs_valid | line_in);
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The length queue below feeds only the assertions and is removed in
  // synthesis. It holds the beat count of every line whose reading started
  // and whose last beat has not yet left the port.
  logic [8:0] check_lengths [4];
  logic [1:0] check_head;
  logic [1:0] check_tail;
  logic [8:0] check_beats;
  logic [8:0] check_length;
  logic       check_start;

  assign check_start  = !reading && buffer_full[read_buffer];
  assign check_length = check_lengths[check_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_head  <= 2'd0;
      check_tail  <= 2'd0;
      check_beats <= 9'd0;
    end else begin
      if (check_start) begin
        check_lengths[check_tail] <= buffer_beats[read_buffer];
        check_tail                <= check_tail + 2'd1;
      end
      if (tile_tvalid && tile_tready) begin
        check_beats <= tile_tlast ? 9'd0 : check_beats + 9'd1;
        if (tile_tlast) begin
          check_head <= check_head + 2'd1;
        end
      end
    end
  end

  payload_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(tile_tvalid && !tile_tready)
    || (tile_tvalid && tile_tdata == $past(tile_tdata)
        && tile_tlast == $past(tile_tlast) && tile_tuser == $past(tile_tuser)));

  last_on_count: assert property (@(posedge clk) disable iff (!rst_n)
    !(tile_tvalid && tile_tready)
    || (tile_tlast == (check_beats + 9'd1 == check_length)));

  write_not_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_write && reading && write_buffer == read_buffer));

endmodule

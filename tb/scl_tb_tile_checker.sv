// Compositor: drives tile_tready and checks every beat against tiles.hex
module scl_tb_tile_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_rst_n,
  input  int          video_index,

  input  logic [63:0] tile_tdata,
  input  logic        tile_tvalid,
  input  logic        tile_tlast,
  input  logic        tile_tuser,
  output logic        tile_tready,

  input  logic        finish,
  output logic        complete,
  output int          stalls_done
);

  import scl_tb_pkg::*;

  longint      cycle;
  bit          open;
  int          current;
  int          position;
  int          line_beats;
  int          line_length;
  bit          waiting;
  logic [65:0] waiting_payload;
  int          edges_since_reset;
  bit          closed[int];
  bit          excused_lines[int];

  // Reset tracking
  int          reset_field;
  int          reset_rule;
  bit          video_reset;
  int          abort_field;
  longint      abort_cycle;
  int          abort_lines;

  int          deadline_next;
  int          stall_left;
  int          stall_next;
  bit          finished;

  initial begin
    tile_tready       = 1'b0;
    complete          = 1'b0;
    stalls_done       = 0;
    cycle             = 0;
    open              = 1'b0;
    current           = -1;
    position          = 0;
    line_beats        = 0;
    line_length       = 0;
    waiting           = 1'b0;
    edges_since_reset = 0;
    reset_field       = -1;
    reset_rule        = WHOLE;
    video_reset       = 1'b0;
    abort_field       = -1;
    abort_lines       = 0;
    deadline_next     = 0;
    stall_left        = 0;
    stall_next        = 0;
    finished          = 1'b0;
  end

  // A stall or a video reset lets the fields it touches stop at a line end,
  // and a core reset lets them stop anywhere, until the first field whose
  // start the design can see after the reset
  function automatic void raise(int field, int rule);
    if (field < 0) return;
    if (field_rule[field] < rule) field_rule[field] = rule;
  endfunction

  function automatic bit field_short(int field);
    return field >= 0 && field_received[field] < fields[field].beats;
  endfunction

  // A field that stops early is judged by its rule
  function automatic void close_field(int field);
    int received;
    if (field < 0 || closed.exists(field)) return;
    closed[field] = 1'b1;
    received = field_received[field];
    if (received == fields[field].beats) return;
    if (field_rule[field] == WHOLE)
      fail($sformatf("field %0d ended after %0d of %0d beats", field, received, fields[field].beats));
    else if (field_rule[field] == LINE_ENDS && received > 0 && !tiles[fields[field].first_beat + received - 1].last)
      fail($sformatf("field %0d stopped in mid-line after %0d beats", field, received));
  endfunction

  // Reset asserted: the field under way and the field being played may stop
  function automatic void disturb(int rule, bit core);
    int field;
    field = field_at(video_index);
    if (open && field_short(current)) raise(current, rule);
    raise(field, rule);
    if (reset_rule == WHOLE) reset_field = field;
    if (reset_rule < rule) reset_rule = rule;
    if (core) begin
      close_field(current);
      open       = 1'b0;
      line_beats = 0;
      waiting    = 1'b0;
    end else begin
      abort_field = current;
      abort_cycle = cycle;
      abort_lines = 0;
      video_reset = 1'b1;
    end
  endfunction

  // Both resets released. After vid_rst_n a field must arrive whole if an
  // SAV is seen between the release and its start. After rst_n alone the
  // video side still knows F, so any field starting 8 samples after the
  // release must be whole.
  function automatic void resync();
    int first_whole;
    if (video_reset) begin
      first_whole = next_sav(video_index + 8);
      if (first_whole >= 0) first_whole++;
    end else begin
      first_whole = video_index + 8;
    end
    for (int field = reset_field + 1; field < fields.size(); field++) begin
      if (first_whole >= 0 && fields[field].start >= first_whole) break;
      raise(field, reset_rule);
    end
    reset_rule  = WHOLE;
    video_reset = 1'b0;
  endfunction

  always @(negedge rst_n) if (video_index >= 0) disturb(ANY_BEAT, 1'b1);
  always @(negedge vid_rst_n) if (video_index >= 0) disturb(LINE_ENDS, 1'b0);
  always @(posedge rst_n or posedge vid_rst_n)
    if (rst_n && vid_rst_n && video_index >= 0 && reset_rule != WHOLE) resync();

  function automatic int deadline(int field);
    if (field + 1 >= fields.size()) return 32'h7FFF_FFFF;
    if (fields[field+1].first_active_sav >= 0) return fields[field+1].first_active_sav;
    return fields[field+1].start + 2 * LINE_SAMPLES;
  endfunction

  function automatic void take();
    beat_t expected;
    beat_t received;
    received = '{tile_tuser, tile_tlast, tile_tdata};
    if (tile_tdata[63:60] != 4'd0) fail($sformatf("tile_tdata %h has bits 63:60 set", tile_tdata));

    // A new tile starts; find its field from the video being played
    if (tile_tuser) begin
      int field;
      field = processed_field_at(video_index);
      if (line_beats != 0) fail("tile_tuser in the middle of a line");
      if (field < 0 || field <= current) begin
        fail($sformatf("tile_tuser while field %0d is under way and no later field has started", current));
      end else begin
        close_field(current);
        for (int skipped = current + 1; skipped < field; skipped++)
          if (fields[skipped].processed && field_rule[skipped] == WHOLE)
            fail($sformatf("field %0d sent no tile", skipped));
        open        = 1'b1;
        current     = field;
        position    = fields[field].first_beat;
        line_beats  = 0;
        line_length = 0;
      end
    end

    if (!open) begin
      fail($sformatf("beat %h outside any tile", tile_tdata));
      return;
    end
    if (position >= fields[current].first_beat + fields[current].beats) begin
      fail($sformatf("field %0d: beat %h past the end of its tile", current, tile_tdata));
      return;
    end

    expected = tiles[position];
    if (received.data != expected.data && received.user == expected.user && received.last == expected.last) begin
      int line;
      line = (position - fields[current].first_beat) / line_beats_of(current);
      if (line_excused(current, line)) begin
        if (!excused_lines.exists(current * 1024 + line))
          $display("[%0t] field %0d: tile line %0d differs, after a pass that started before its lines were filled",
                   $time, current, line);
        excused_lines[current * 1024 + line] = 1'b1;
        expected = received;
      end
    end
    if (received != expected)
      fail($sformatf("field %0d beat %0d: got user %b last %b data %h, expected user %b last %b data %h",
                     current, position - fields[current].first_beat,
                     received.user, received.last, received.data,
                     expected.user, expected.last, expected.data));
    position++;
    field_received[current]++;
    if (field_received[current] == fields[current].beats)
      $display("[%0t] field %0d: all %0d beats received", $time, current, fields[current].beats);

    // Lines that start after a video reset must have been in the tile buffers
    line_beats++;
    if (line_beats == 1 && current == abort_field && cycle > abort_cycle + 8) begin
      abort_lines++;
      if (abort_lines > 2) fail($sformatf("field %0d sent a third line after a video reset", current));
    end
    if (tile_tlast) begin
      if (line_length == 0) line_length = line_beats;
      else if (line_beats != line_length)
        fail($sformatf("field %0d: line of %0d beats after one of %0d", current, line_beats, line_length));
      line_beats = 0;
    end
  endfunction

  function automatic void final_check();
    foreach (fields[field]) begin
      if (field_received[field] == fields[field].beats) continue;
      if (field_rule[field] == WHOLE && fields[field].processed)
        fail($sformatf("field %0d: %0d of %0d beats at the end", field, field_received[field], fields[field].beats));
      else if (field == current && open)
        close_field(field);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Progress: a whole field must be out when the next one reaches active video
    while (deadline_next < fields.size() && video_index >= deadline(deadline_next)) begin
      if (fields[deadline_next].processed && field_rule[deadline_next] == WHOLE && field_short(deadline_next))
        fail($sformatf("watchdog: field %0d has %0d of %0d beats when field %0d reaches active video",
                       deadline_next, field_received[deadline_next], fields[deadline_next].beats,
                       deadline_next + 1));
      deadline_next++;
    end

    // Stream protocol
    if (!rst_n) begin
      if (tile_tvalid) fail("tile_tvalid high while rst_n is low");
      waiting = 1'b0;
    end else begin
      if (waiting) begin
        if (!tile_tvalid) fail("tile_tvalid fell before tile_tready");
        else if ({tile_tuser, tile_tlast, tile_tdata} != waiting_payload)
          fail("tile payload changed while tile_tready was low");
      end
      waiting         = tile_tvalid && !tile_tready;
      waiting_payload = {tile_tuser, tile_tlast, tile_tdata};
      if (tile_tvalid && tile_tready) take();
    end

    // Stalls
    if (stall_left == 0 && stall_next < stall_list.size() && video_index >= stall_list[stall_next].start) begin
      int field;
      field = field_at(video_index);
      stall_left = stall_list[stall_next].cycles;
      stall_next++;
      $display("[%0t] tile_tready low for %0d cycles from sample %0d", $time, stall_left, video_index);
      if (open && field_short(current)) begin
        raise(current, LINE_ENDS);
        field_stalled[current] = 1'b1;
      end
      if (field >= 0) begin
        raise(field, LINE_ENDS);
        field_stalled[field] = 1'b1;
      end
    end

    // Ready: high around every reset, low in a stall, else random
    if (!rst_n || !vid_rst_n) edges_since_reset = 0;
    else if (edges_since_reset < 1000) edges_since_reset++;
    if (edges_since_reset < 16) begin
      tile_tready <= 1'b1;
    end else if (stall_left > 0) begin
      tile_tready <= 1'b0;
      stall_left--;
      if (stall_left == 0) stalls_done++;
    end else begin
      tile_tready <= random_below(100) < ready_percent;
    end

    begin
      bit all;
      all = 1'b1;
      foreach (fields[field])
        if (fields[field].processed && field_rule[field] == WHOLE && field_short(field)) all = 1'b0;
      complete <= all;
    end

    if (finish && !finished) begin
      finished = 1'b1;
      final_check();
    end
  end

endmodule

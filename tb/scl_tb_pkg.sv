// Testbench settings, case data and common checking state
package scl_tb_pkg;

  localparam logic [19:0] BLANKING = 20'h10200;
  localparam int LINE_SAMPLES      = 2200;
  localparam int ACTIVE_SAMPLES    = 1920;

  // Resets and stalls that a run applies
  localparam int RESET_CORE    = 1;
  localparam int RESET_VIDEO   = 2;
  localparam int RESET_BOTH    = 3;
  localparam int STALLS_HALF   = 1;
  localparam int STALLS_EIGHTH = 2;

  // How much of a field's tile must arrive
  localparam int WHOLE      = 0;
  localparam int LINE_ENDS  = 1;
  localparam int ANY_BEAT   = 2;

  typedef struct {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    int          start;
    logic [31:0] address;
  } rx_line_t;

  typedef struct {
    int index;
    bit f;
    bit v;
    bit h;
  } trs_t;

  typedef struct {
    int start;
    int last;
    int field;
    int line;
  } packet_t;

  typedef struct {
    int start;
    int cycles;
  } stall_t;

  typedef struct {
    int          start;
    int          first_beat;
    int          beats;
    bit          processed;
    int          commit_sav;
    int          first_active_sav;
    int          active_lines;
    bit          f;
    logic [15:0] v_ratio;
    logic [15:0] v_phase;
    logic [15:0] h_step;
  } field_t;

  // Run settings
  string       test_name;
  string       case_name;
  string       case_dir;
  int unsigned seed;
  real         clk_period;
  real         vid_period;
  int          ready_percent;
  bit          axi_stress;
  int          reset_kind;
  int          stall_plan;
  bit          print_figure;

  // Slow fabric: the line fills of fields slow_first to slow_last, or only
  // fill slow_fill of each in fetch order, return each burst slow_latency
  // cycles after its address. Where late_allowed is set, tile lines that a
  // late pass touches need not be exact.
  int          slow_latency = 64;
  int          slow_first = -1;
  int          slow_last = -1;
  int          slow_fill = -1;
  bit          late_allowed = 1'b0;

  // Case data
  logic [19:0] video[$];
  rx_line_t    rx_lines[$];
  logic [63:0] store[int unsigned];
  beat_t       tiles[$];
  field_t      fields[$];
  logic [4:0]  expect_status;
  logic [31:0] store_low;
  logic [31:0] fs_bases[$];

  // Video structure found in vid.hex
  trs_t        trs[$];
  int          sav_list[$];
  packet_t     packets[$];

  // Stalls of tile_tready: video index at which each starts, and its length
  stall_t      stall_list[$];

  // Field-store buffer that the receiver writes in each field
  int          write_buffer[$];

  // Video index at which the last beat of each line fill was taken, by the
  // field that fetched it and the line's address
  int          fill_done[longint];

  // Resets of the video FIFO's pointers after power-up, counted by a checker
  // bound into the FIFO where one is built in, else -1
  int          fifo_pointer_resets = -1;

  // Tile state per field, kept here so that the top can judge stalled fields
  int          field_rule[$];
  int          field_received[$];
  bit          field_stalled[$];

  // Failure record
  int          error_count = 0;
  string       first_error = "";
  bit          case_error = 1'b0;

  function automatic void fail(string message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count <= 20) $display("[%0t] check failed: %s", $time, message);
  endfunction

  // xorshift64, so that a seed gives the same run on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'h0000_0001_0000_01B3);
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random_next());
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  // Field lookups by position in vid.hex
  function automatic int field_at(int index);
    int found = -1;
    foreach (fields[f]) if (fields[f].start <= index) found = f;
    return found;
  endfunction

  function automatic int processed_field_at(int index);
    int found = -1;
    foreach (fields[f]) if (fields[f].start <= index && fields[f].processed) found = f;
    return found;
  endfunction

  function automatic int next_sav(int index);
    foreach (sav_list[s]) if (sav_list[s] >= index) return sav_list[s];
    return -1;
  endfunction

  function automatic logic [31:0] store_base();
    return fs_bases.size() > 0 ? fs_bases[0] : store_low;
  endfunction

  function automatic int buffer_of(logic [31:0] address);
    if (address < store_base()) return -1;
    return int'((address - store_base()) >> 23);
  endfunction

  // An address that a fetch may use: a field line of one of the three buffers
  function automatic bit in_field_store(logic [31:0] address);
    logic [31:0] bases[$];
    bases = fs_bases;
    if (bases.size() == 0) bases.push_back(store_low);
    foreach (bases[i]) begin
      logic [31:0] offset;
      if (address < bases[i]) continue;
      offset = address - bases[i];
      if (offset >= 32'h0180_0000) continue;
      if (offset[22:13] <= 539 && offset[12:0] <= 13'h1C00) return 1;
    end
    return 0;
  endfunction

  // Case files
  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      fail({"cannot read ", case_dir, "/", name});
      case_error = 1;
    end
    return fd;
  endfunction

  function automatic void read_video();
    int          fd;
    logic [19:0] word;
    fd = open_case_file("vid.hex");
    if (fd == 0) return;
    while ($fscanf(fd, "%h", word) == 1) video.push_back(word);
    $fclose(fd);
  endfunction

  function automatic void read_memory();
    int          fd;
    logic [31:0] address;
    logic [63:0] data;
    store_low = 32'hFFFF_FFFF;
    fd = open_case_file("mem.hex");
    if (fd == 0) return;
    while ($fscanf(fd, "%h %h", address, data) == 2) begin
      store[address >> 3] = data;
      if (address < store_low) store_low = address;
    end
    $fclose(fd);
  endfunction

  function automatic void read_receiver();
    int          fd;
    int          start;
    logic [31:0] address;
    fd = open_case_file("rx.hex");
    if (fd == 0) return;
    while ($fscanf(fd, "%h %h", start, address) == 2) begin
      if (rx_lines.size() > 0 && start < rx_lines[$].start + ACTIVE_SAMPLES) begin
        fail($sformatf("rx.hex: line at %0d overlaps the one before", start));
        case_error = 1;
      end
      rx_lines.push_back('{start, address});
      if (address < store_low) store_low = address;
    end
    $fclose(fd);
  endfunction

  function automatic void read_tiles();
    int          fd;
    logic        user;
    logic        last;
    logic [63:0] data;
    fd = open_case_file("tiles.hex");
    if (fd == 0) return;
    while ($fscanf(fd, "%h %h %h", user, last, data) == 3) tiles.push_back('{user, last, data});
    $fclose(fd);
  endfunction

  function automatic void read_fields();
    int fd;
    int start;
    int first_beat;
    int beats;
    int processed;
    fd = open_case_file("fields.hex");
    if (fd == 0) return;
    while ($fscanf(fd, "%h %h %h %h", start, first_beat, beats, processed) == 4) begin
      field_t field;
      field.start            = start;
      field.first_beat       = first_beat;
      field.beats            = beats;
      field.processed        = processed != 0;
      field.commit_sav       = -1;
      field.first_active_sav = -1;
      field.active_lines     = 0;
      field.f                = 1'b0;
      field.v_ratio          = 16'h8000;
      field.v_phase          = 16'h0000;
      field.h_step           = 16'h2000;
      fields.push_back(field);
      if (first_beat + beats > tiles.size()) begin
        fail($sformatf("fields.hex: field at %0d runs past the end of tiles.hex", start));
        case_error = 1;
      end
    end
    $fclose(fd);
  endfunction

  function automatic void read_expect();
    int         fd;
    logic [7:0] value;
    expect_status = '0;
    fd = open_case_file("expect.hex");
    if (fd == 0) return;
    if ($fscanf(fd, "%h", value) == 1) expect_status = value[4:0];
    $fclose(fd);
  endfunction

  // TRS codes, field starts, line numbers and packets in vid.hex
  function automatic void find_codes();
    int size = video.size();
    for (int i = 0; i + 3 < size; i++) begin
      if (video[i][19:10] == 10'h3FF && video[i+1][19:10] == 10'h000 && video[i+2][19:10] == 10'h000) begin
        logic [9:0] xyz;
        xyz = video[i+3][19:10];
        trs.push_back('{i, xyz[8], xyz[7], xyz[6]});
        if (!xyz[6]) sav_list.push_back(i);
        i += 3;
      end
    end
  endfunction

  // Returns the index of the packet's last word
  function automatic int read_packet(int start, int stop, int field, int line);
    logic [8:0]  sum;
    logic [7:0]  did;
    logic [7:0]  sdid;
    logic [7:0]  count;
    logic [9:0]  checksum;
    logic [7:0]  payload[$];
    if (start + 6 >= stop) return start + 2;
    did   = video[start+3][17:10];
    sdid  = video[start+4][17:10];
    count = video[start+5][17:10];
    if (start + 6 + count >= stop) return start + 2;
    sum = video[start+3][18:10] + video[start+4][18:10] + video[start+5][18:10];
    for (int k = 0; k < count; k++) begin
      sum = sum + video[start+6+k][18:10];
      payload.push_back(video[start+6+k][17:10]);
    end
    checksum = video[start+6+count][19:10];
    packets.push_back('{start, start + 6 + count, field, line});
    if (did != 8'h51 || sdid != 8'h10 || count != 16 || line > 15) return start + 6 + count;
    if (checksum[8:0] != sum || checksum[9] == checksum[8]) return start + 6 + count;

    fields[field].v_ratio = {payload[1], payload[0]};
    fields[field].v_phase = {payload[3], payload[2]};
    fields[field].h_step  = {payload[5], payload[4]};
    begin
      logic [31:0] base;
      bit          known = 0;
      base = {payload[11], payload[10], payload[9], payload[8]} & 32'hFFFF_E000;
      foreach (fs_bases[i]) if (fs_bases[i] == base) known = 1;
      if (!known) fs_bases.push_back(base);
    end
    return start + 6 + count;
  endfunction

  function automatic void parse_video();
    int field = -1;
    int line  = 0;
    bit previous_f;
    bit have_previous = 0;
    int starts[$];

    find_codes();

    foreach (trs[t]) begin
      if (trs[t].h) continue;
      if (have_previous && trs[t].f != previous_f) starts.push_back(trs[t].index);
      previous_f    = trs[t].f;
      have_previous = 1;
    end
    if (starts.size() != fields.size()) begin
      fail($sformatf("vid.hex has %0d field starts, fields.hex lists %0d", starts.size(), fields.size()));
      case_error = 1;
    end
    foreach (fields[f]) begin
      if (f < starts.size() && starts[f] != fields[f].start) begin
        fail($sformatf("fields.hex: field %0d starts at %0d, vid.hex at %0d", f, fields[f].start, starts[f]));
        case_error = 1;
      end
    end

    foreach (trs[t]) begin
      if (trs[t].h) continue;
      if (field + 1 < fields.size() && trs[t].index == fields[field+1].start) begin
        field++;
        line = 0;
        fields[field].f = trs[t].f;
        if (field > 0) begin
          fields[field].v_ratio = fields[field-1].v_ratio;
          fields[field].v_phase = fields[field-1].v_phase;
          fields[field].h_step  = fields[field-1].h_step;
        end
      end
      if (field >= 0) begin
        if (line == 16) fields[field].commit_sav = trs[t].index;
        if (!trs[t].v) begin
          if (fields[field].first_active_sav < 0) fields[field].first_active_sav = trs[t].index;
          fields[field].active_lines++;
        end else if (t + 1 < trs.size()) begin
          for (int i = trs[t].index + 4; i + 2 < trs[t+1].index; i++) begin
            if (video[i][19:10] == 10'h000 && video[i+1][19:10] == 10'h3FF && video[i+2][19:10] == 10'h3FF) begin
              i = read_packet(i, trs[t+1].index, field, line);
            end
          end
        end
      end
      line++;
    end
  endfunction

  function automatic void load_case();
    read_video();
    read_memory();
    read_receiver();
    read_tiles();
    read_fields();
    read_expect();
    if (case_error) return;
    parse_video();
    foreach (fields[f]) begin
      int stop;
      field_rule.push_back(WHOLE);
      field_received.push_back(0);
      field_stalled.push_back(1'b0);
      write_buffer.push_back(-1);
      stop = (f + 1 < fields.size()) ? fields[f+1].start : video.size();
      foreach (rx_lines[r])
        if (rx_lines[r].start > fields[f].start && rx_lines[r].start < stop && write_buffer[f] < 0)
          write_buffer[f] = buffer_of(rx_lines[r].address);
    end
  endfunction

  function automatic void print_fields();
    foreach (fields[field]) begin
      string note;
      note = "";
      if (field_rule[field] == LINE_ENDS) note = ", may stop at a line end";
      if (field_rule[field] == ANY_BEAT) note = ", may stop anywhere";
      if (field_stalled[field]) note = {note, ", stalled"};
      $display("field %0d at sample %0d: %0d of %0d beats%s", field, fields[field].start,
               field_received[field], fields[field].beats, note);
    end
  endfunction

  // Index of the SAV of active line 'line' of field 'field', or -1
  function automatic int active_line_sav(int field, int line);
    int count = 0;
    int stop;
    stop = (field + 1 < fields.size()) ? fields[field+1].start : video.size();
    foreach (trs[t]) begin
      if (trs[t].index < fields[field].start || trs[t].h || trs[t].v) continue;
      if (trs[t].index >= stop) break;
      if (count == line) return trs[t].index;
      count++;
    end
    return -1;
  endfunction

  // Late passes
  function automatic longint fill_key(int field, logic [31:0] base);
    return longint'(field) * 64'h1_0000_0000 + longint'(base);
  endfunction

  function automatic logic [31:0] line_base(int buffer, int line);
    return store_base() + 32'(buffer) * 32'h0080_0000 + 32'(line) * 32'h2000;
  endfunction

  // SAV of the line that paces pass m: field line m + 1 for F = 0, or the
  // first blanking line for its last pass, and field line m for F = 1
  function automatic int pass_sav(int field, int m);
    if (fields[field].f) return active_line_sav(field, m);
    if (m + 1 < fields[field].active_lines) return active_line_sav(field, m + 1);
    return next_sav(active_line_sav(field, m) + 4);
  endfunction

  // 0 if every line that pass m reads was filled before its pacing SAV was
  // played, 2 if one was filled later than the video input's latency after
  // it, or not at all, else 1. A pass starts one clk cycle after its SAV
  // reaches the core, at most four vid_clk and five clk cycles after the
  // XYZ word is sampled, which PASS_START_SAMPLES covers with margin. Two
  // samples before the SAV allow for the beat's write into the line buffer.
  localparam int PASS_START_SAMPLES = 16;

  function automatic int pass_lateness(int field, int m);
    int n;
    int sav;
    int worst;
    int prev_buffer;
    int back_buffer;
    int reads[$];
    n           = fields[field].active_lines;
    sav         = pass_sav(field, m);
    prev_buffer = (write_buffer[field] + 2) % 3;
    back_buffer = (write_buffer[field] + 1) % 3;

    reads.push_back(prev_buffer * 1024 + m);
    if (fields[field].f == 1'b0) begin
      reads.push_back(back_buffer * 1024 + m);
      if (m + 1 < n) reads.push_back(back_buffer * 1024 + m + 1);
    end else begin
      if (m >= 1) reads.push_back(back_buffer * 1024 + m - 1);
      reads.push_back(back_buffer * 1024 + m);
    end

    worst = 0;
    foreach (reads[r]) begin
      longint key;
      int     done;
      key  = fill_key(field, line_base(reads[r] / 1024, reads[r] % 1024));
      done = fill_done.exists(key) ? fill_done[key] : 32'h7FFF_FFFF;
      if (done > sav + PASS_START_SAMPLES) worst = 2;
      else if (done >= sav - 2 && worst == 0) worst = 1;
    end
    return worst;
  endfunction

  // Output lines that the frame lines of pass m add to
  function automatic bit pass_touches(int field, int m, int k);
    for (int j = 2 * m; j <= 2 * m + 1; j++) begin
      int first;
      first = (int'(fields[field].v_phase) + j * int'(fields[field].v_ratio)) >>> 16;
      if (k == first || k == first + 1) return 1;
    end
    return 0;
  endfunction

  function automatic bit line_excused(int field, int k);
    if (!late_allowed) return 0;
    for (int m = 0; m < fields[field].active_lines; m++)
      if (pass_touches(field, m, k) && pass_lateness(field, m) > 0) return 1;
    return 0;
  endfunction

  function automatic int line_beats_of(int field);
    for (int b = fields[field].first_beat; b < fields[field].first_beat + fields[field].beats; b++)
      if (tiles[b].last) return b - fields[field].first_beat + 1;
    return 1;
  endfunction

endpackage

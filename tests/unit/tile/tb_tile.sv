// Unit testbench for scl_tile_out
module tb_tile;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 64;
  localparam int MAX_BEATS = 480;
  localparam int LINE_CYCLES = 2600;

  // ------------------------------------------------------------------
  // Clock, reset and DUT
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        seq_abort = 1'b0;
  logic        cs_valid = 1'b0;
  logic [59:0] cs_word = '0;
  logic        cs_sol = 1'b0;
  logic        cs_eol = 1'b0;
  logic        cs_line0 = 1'b0;
  logic [63:0] tile_tdata;
  logic        tile_tvalid;
  logic        tile_tlast;
  logic        tile_tuser;
  logic        tile_tready = 1'b0;
  logic        tile_drop_event;
  logic        tb_idle;

  scl_tile_out dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
  // Scenario
  // ------------------------------------------------------------------
  // Each line has its number in the field, its beat count and the cycle in
  // which its first beat is due. A line may be cut short by seq_abort.
  string test;
  int    seed;
  int    line_total = 0;
  int    line_number [MAX_LINES];
  int    line_beats  [MAX_LINES];
  int    line_start  [MAX_LINES];
  int    line_abort  [MAX_LINES];
  int    ready_percent = 100;
  int    stall_from = -1;
  int    stall_to = -1;
  longint cycle = 0;

  function automatic void add_field(input int lines, input int beats, input int first_start);
    for (int number = 0; number < lines; number++) begin
      line_number[line_total] = number;
      line_beats[line_total]  = beats;
      line_start[line_total]  = first_start + number * LINE_CYCLES;
      line_abort[line_total]  = -1;
      line_total++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case (test)
      "random": begin
        ready_percent = 60;
        add_field(6, 480, 100);
        add_field(6, 120, 100 + 7 * LINE_CYCLES);
        add_field(3, 1, 100 + 14 * LINE_CYCLES);
      end
      "constant": begin
        ready_percent = 100;
        add_field(5, 480, 100);
        add_field(5, 3, 100 + 6 * LINE_CYCLES);
      end
      "stall": begin
        // Ready drops while line 3 of the first field is written and stays
        // low for 10,000 cycles: lines 3 and 4 fill both buffers, line 5
        // finds none, and the field's rest is dropped until the next line 0.
        ready_percent = 60;
        add_field(8, 480, 100);
        add_field(4, 480, 100 + 9 * LINE_CYCLES);
        stall_from = 100 + 3 * LINE_CYCLES + 1500;
        stall_to   = stall_from + 10000;
      end
      "width": begin
        // The last line of a field waits in a buffer while the next field's
        // narrower lines are written; each leaves with its own length.
        ready_percent = 60;
        add_field(4, 480, 100);
        add_field(4, 96, 100 + 4 * LINE_CYCLES);
        stall_from = 100 + 3 * LINE_CYCLES + 1500;
        stall_to   = 100 + 4 * LINE_CYCLES + 1100;
      end
      "abort": begin
        // A line is cut by seq_abort while the port is stalled; the buffer
        // that is already full still leaves, and the next field starts clean.
        ready_percent = 60;
        add_field(3, 480, 100);
        add_field(3, 240, 100 + 4 * LINE_CYCLES);
        line_abort[2] = 200;
        stall_from = 100 + 2 * LINE_CYCLES - 1000;
        stall_to   = 100 + 3 * LINE_CYCLES;
      end
      default: begin
        $display("ERROR unknown test %s", test);
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Reference: buffers and the drop rule
  // ------------------------------------------------------------------
  // A buffer counts as busy until its line's last beat has left the port.
  // The RTL frees it a few beats earlier, when its last read goes out, so
  // the scenarios never start a line while a buffer has three beats or fewer
  // still to leave.
  logic [59:0] sent_data [MAX_LINES][MAX_BEATS];
  int  expect_queue [$];
  int  expected_drops = 0;
  int  drops = 0;
  int  errors = 0;
  bit  dropping = 1'b0;
  int  beat_out = 0;
  int  lines_out = 0;
  int  most_waiting = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  function automatic bit decide_line(input int line);
    int busy;
    busy = expect_queue.size();
    if (busy > 0 && line_beats[expect_queue[0]] - beat_out inside {[1:3]}) begin
      fail($sformatf("line %0d starts while a buffer is nearly sent", line));
    end
    if (dropping && line_number[line] != 0) begin
      return 1'b0;
    end
    if (busy >= 2) begin
      dropping = 1'b1;
      expected_drops++;
      return 1'b0;
    end
    dropping = 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int line = 0; line < line_total; line++) begin
      bit keep;
      while (cycle < line_start[line]) begin
        @(negedge clk);
      end
      keep = decide_line(line);
      for (int beat = 0; beat < line_beats[line]; beat++) begin
        if (beat == line_abort[line]) begin
          seq_abort <= 1'b1;
          @(negedge clk);
          seq_abort <= 1'b0;
          keep = 1'b0;
          break;
        end
        sent_data[line][beat] = {$urandom(), $urandom()};
        cs_valid <= 1'b1;
        cs_word  <= sent_data[line][beat];
        cs_sol   <= (beat == 0);
        cs_eol   <= (beat == line_beats[line] - 1);
        cs_line0 <= (line_number[line] == 0);
        @(negedge clk);
        cs_valid <= 1'b0;
        cs_word  <= {$urandom(), $urandom()};
        cs_sol   <= $urandom_range(1, 0);
        cs_eol   <= $urandom_range(1, 0);
        repeat ($urandom_range(4, 3)) @(negedge clk);
      end
      if (keep) begin
        expect_queue.push_back(line);
        if (expect_queue.size() > most_waiting) begin
          most_waiting = expect_queue.size();
        end
      end
    end
    while (expect_queue.size() != 0 && errors == 0) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (drops != expected_drops) begin
      fail($sformatf("%0d drop events, expected %0d", drops, expected_drops));
    end
    if (tile_tvalid) begin
      fail("beats left over");
    end
    if (!tb_idle) begin
      fail("tb_idle low at the end");
    end
    $display("test %s: %0d lines in, %0d out, %0d waiting at most, %0d drop events, %0d errors",
             test, line_total, lines_out, most_waiting, drops, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Ready: random at ready_percent, low through the stall window. It also
  // changes half way through some cycles, and tvalid must not follow it.
  always @(negedge clk) begin
    logic valid_before;
    if (cycle >= stall_from && cycle < stall_to) begin
      tile_tready <= 1'b0;
    end else begin
      tile_tready <= ($urandom_range(99, 0) < ready_percent);
    end
    valid_before = tile_tvalid;
    #2;
    if ($urandom_range(3, 0) == 0) begin
      tile_tready = ~tile_tready;
      #1;
      if (tile_tvalid !== valid_before) begin
        fail("tile_tvalid follows tile_tready");
      end
      tile_tready = ~tile_tready;
    end
  end

  // ------------------------------------------------------------------
  // Port checks
  // ------------------------------------------------------------------
  logic [63:0] held_data;
  logic        held_last;
  logic        held_user;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!tile_tvalid || tile_tdata !== held_data || tile_tlast !== held_last
                   || tile_tuser !== held_user)) begin
        fail("beat changed before it was taken");
      end
      held      <= tile_tvalid && !tile_tready;
      held_data <= tile_tdata;
      held_last <= tile_tlast;
      held_user <= tile_tuser;

      if (tile_drop_event) begin
        drops++;
      end

      if (tile_tvalid && tile_tready) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected beat %h", tile_tdata));
        end else begin
          int line;
          line = expect_queue[0];
          if (tile_tdata !== {4'd0, sent_data[line][beat_out]}) begin
            fail($sformatf("line %0d beat %0d: data %h expected %h", line, beat_out, tile_tdata,
                           {4'd0, sent_data[line][beat_out]}));
          end
          if (tile_tlast !== (beat_out == line_beats[line] - 1)) begin
            fail($sformatf("line %0d beat %0d: tlast %b", line, beat_out, tile_tlast));
          end
          if (tile_tuser !== (beat_out == 0 && line_number[line] == 0)) begin
            fail($sformatf("line %0d beat %0d: tuser %b", line, beat_out, tile_tuser));
          end
          if (beat_out == line_beats[line] - 1) begin
            void'(expect_queue.pop_front());
            lines_out++;
            beat_out <= 0;
          end else begin
            beat_out <= beat_out + 1;
          end
        end
      end
    end
  end

  // tb_idle is low from the cycle after a line's first beat to the cycle
  // after its last
  bit writing = 1'b0;

  always @(posedge clk) begin
    if (rst_n && writing && tb_idle) begin
      fail("tb_idle high while a line is written");
    end
    if (cs_valid && cs_sol && !cs_eol) begin
      writing <= 1'b1;
    end else if ((cs_valid && cs_eol) || seq_abort) begin
      writing <= 1'b0;
    end
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Field-store fabric: AXI4 read slave with protocol and fetch-order checks
module scl_tb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_rst_n,
  input  int          video_index,

  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic [3:0]  axi_arcache,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output int          line_cycles,
  output int          error_beats
);

  import scl_tb_pkg::*;

  localparam int LATENCY = 64;

  typedef struct {
    logic [31:0] address;
    longint      ready_cycle;
    int          beat;
  } burst_t;

  burst_t      bursts[$];
  longint      cycle;
  int          edges_out_of_reset;
  int          edges_since_reset;
  bit          quick_next;

  // Address hold
  bit          ar_waiting;
  logic [55:0] ar_held;

  // Fill order
  bit          order_known;
  logic [31:0] order_base;
  int          order_burst;
  bit          order_cut;
  bit          fetched[int unsigned];
  int          commit_next;
  int          window_bursts;
  int          fills_in_field;

  // Fill timing
  bit          fill_open;
  logic [31:0] fill_base;
  longint      fill_first;
  int          fill_field;
  int          line_sum[int];

  // Stress
  int          stretch;
  int          beat_count;
  int          error_plan[$];

  initial begin
    axi_arready = 1'b1;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    line_cycles = 0;
    error_beats = 0;
    cycle       = 0;
    quick_next  = 1'b1;
    order_known = 1'b0;
    order_cut   = 1'b0;
    fill_open   = 1'b0;
    ar_waiting  = 1'b0;
    commit_next = 0;
    window_bursts = 0;
    fills_in_field = 0;
    stretch     = 0;
    beat_count  = 0;
    edges_out_of_reset = 0;
    edges_since_reset  = 0;
    error_plan = '{2500, 9000, 17000, 26000, 40000};
  end

  function automatic int latency();
    int field;
    field = commit_next - 1;
    if (slow_first < 0 || field < slow_first || field > slow_last) return LATENCY;
    if (slow_fill >= 0 && fills_in_field - 1 != slow_fill) return LATENCY;
    return slow_latency;
  endfunction

  function automatic logic [55:0] ar_payload();
    return {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
  endfunction

  // Address checks and the order of bursts within a line fill
  function automatic void accept();
    logic [31:0] address;
    logic [31:0] base;
    int          number;
    address = axi_araddr;
    base    = address & ~32'h1FFF;
    number  = int'(address[12:9]);

    if (axi_arid != 4'd0)      fail($sformatf("axi_arid %0d, expected 0", axi_arid));
    if (axi_arlen != 8'd63)    fail($sformatf("axi_arlen %0d, expected 63", axi_arlen));
    if (axi_arsize != 3'd3)    fail($sformatf("axi_arsize %0d, expected 3", axi_arsize));
    if (axi_arburst != 2'd1)   fail($sformatf("axi_arburst %0d, expected INCR", axi_arburst));
    if (axi_arcache != 4'b0011) fail($sformatf("axi_arcache %b, expected 0011", axi_arcache));
    if (axi_arprot != 3'd0)    fail($sformatf("axi_arprot %b, expected 000", axi_arprot));
    if (address[8:0] != 9'd0)  fail($sformatf("axi_araddr %h is not 512-byte aligned", address));
    if (!in_field_store(address)) fail($sformatf("axi_araddr %h is outside the field store", address));
    if (commit_next > 0 && buffer_of(address) == write_buffer[commit_next-1])
      fail($sformatf("axi_araddr %h is in buffer %0d, which the receiver is writing", address, buffer_of(address)));

    if (order_known && base == order_base) begin
      if (number != order_burst + 1)
        fail($sformatf("burst %0d of line %h follows burst %0d", number, base, order_burst));
    end else begin
      if (number != 0)
        fail($sformatf("fill of line %h starts with burst %0d", base, number));
      if (order_known && order_burst != 14 && !order_cut)
        fail($sformatf("fill of line %h stopped after burst %0d", order_base, order_burst));
      if (fetched.exists(base))
        fail($sformatf("line %h fetched twice in one field", base));
      fetched[base] = 1'b1;
      order_cut     = 1'b0;
      fills_in_field++;
    end
    order_known = 1'b1;
    order_base  = base;
    order_burst = number;

    bursts.push_back('{address, quick_next ? cycle + 1 : cycle + latency(), 0});
    window_bursts++;
    quick_next = 1'b0;
  endfunction

  // One R handshake, and the span of each complete line fill
  function automatic void deliver();
    logic [31:0] base;
    int          number;
    base   = bursts[0].address & ~32'h1FFF;
    number = int'(bursts[0].address[12:9]);

    if (axi_rresp != 2'd0 || axi_rid != 4'd0) error_beats++;

    if (bursts[0].beat == 0) begin
      if (number == 0) begin
        fill_open  = 1'b1;
        fill_base  = base;
        fill_first = cycle;
        fill_field = field_at(video_index);
      end else if (base != fill_base) begin
        fill_open = 1'b0;
      end
    end
    if (bursts[0].beat == 63 && number == 14) fill_done[fill_key(commit_next - 1, base)] = video_index;
    if (bursts[0].beat == 63 && number == 14 && fill_open && base == fill_base) begin
      int key;
      int span;
      key  = fill_field * 1024 + int'(base[22:13]);
      span = int'(cycle - fill_first) + 1;
      line_sum[key] = (line_sum.exists(key) ? line_sum[key] : 0) + span;
      if (line_sum[key] > line_cycles) line_cycles = line_sum[key];
      fill_open = 1'b0;
    end

    bursts[0].beat++;
    if (bursts[0].beat == 64) void'(bursts.pop_front());
  endfunction

  // Nothing may be presented or accepted while the core is in reset
  always @(posedge clk) begin
    if (!rst_n && axi_arvalid) fail("axi_arvalid high while rst_n is low");
    if (!rst_n && axi_rready) fail("axi_rready high while rst_n is low");
  end

  // A video reset may cut a fill short
  always @(negedge vid_rst_n) order_cut = 1'b1;

  // The fabric is reset with rst_n, so its valid falls at once
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      fetched.delete();
      fill_open          = 1'b0;
      ar_waiting         = 1'b0;
      order_known        = 1'b0;
      quick_next         = 1'b1;
      edges_out_of_reset = 0;
      edges_since_reset  = 0;
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b1;
    end else begin
      cycle++;

      // Fills of one field end before the next commit
      while (commit_next < fields.size() && fields[commit_next].commit_sav >= 0 &&
             video_index >= fields[commit_next].commit_sav) begin
        if (commit_next > 0)
          $display("[%0t] field %0d: %0d bursts in %0d line fills", $time, commit_next - 1, window_bursts, fetched.size());
        window_bursts  = 0;
        fills_in_field = 0;
        fetched.delete();
        commit_next++;
      end

      if (!vid_rst_n) edges_since_reset = 0;
      else if (edges_since_reset < 1000) edges_since_reset++;

      edges_out_of_reset++;
      if (edges_out_of_reset > 3 && !axi_rready) fail("axi_rready low out of reset");

      // Address channel
      if (ar_waiting) begin
        if (!axi_arvalid) fail("axi_arvalid fell before axi_arready");
        else if (ar_payload() != ar_held) fail("AR payload changed while axi_arready was low");
      end
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held    = ar_payload();
      if (axi_arvalid && bursts.size() >= 4)
        fail($sformatf("address %h presented with four bursts outstanding", axi_araddr));
      if (axi_arvalid && axi_arready) accept();

      // Data channel
      if (axi_rvalid && axi_rready) deliver();
      if (!axi_rvalid || axi_rready) begin
        bit gap;
        gap = axi_stress && random_below(100) < 15;
        axi_rvalid <= 1'b0;
        if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle + 1 && vid_rst_n && !gap) begin
          logic [31:0] address;
          address = bursts[0].address + 32'(8 * bursts[0].beat);
          axi_rvalid <= 1'b1;
          axi_rdata  <= store.exists(address >> 3) ? store[address >> 3] : 64'd0;
          axi_rlast  <= bursts[0].beat == 63;
          axi_rresp  <= 2'd0;
          axi_rid    <= 4'd0;
          beat_count++;
          if (axi_stress && error_plan.size() > 0 && beat_count == error_plan[0]) begin
            case (error_plan.size() % 4)
              1: axi_rresp <= 2'b10;
              2: axi_rresp <= 2'b11;
              3: axi_rresp <= 2'b01;
              default: axi_rid <= 4'd1;
            endcase
            void'(error_plan.pop_front());
          end
        end
      end

      // Address ready
      if (edges_since_reset < 16 || !axi_stress) begin
        axi_arready <= 1'b1;
      end else if (stretch > 0) begin
        stretch--;
        axi_arready <= 1'b0;
      end else if (random_below(3000) == 0) begin
        stretch = 100 + random_below(300);
        axi_arready <= 1'b0;
      end else begin
        axi_arready <= random_below(100) < 70;
      end
    end
  end

endmodule

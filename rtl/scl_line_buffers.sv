// Line buffers: six 1024 x 64 macros with the routing of fills and reads.
// Every request is registered once in front of the macros, so read data
// leaves three cycles after the request, from the capture flops in each
// wrapper through the P and T muxes.
module scl_line_buffers (
  input  logic        clk,

  // fill from the fetch
  input  logic        fill_valid,
  input  logic [2:0]  fill_sel,
  input  logic [9:0]  fill_addr,
  input  logic [39:0] fill_data,

  // pass reads
  input  logic        lb_rd_en,
  input  logic [9:0]  lb_rd_addr,
  input  logic        lb_rd_psel,
  input  logic [1:0]  lb_rd_tasel,
  input  logic [1:0]  lb_rd_tbsel,
  output logic [39:0] lb_rd_p,
  output logic [39:0] lb_rd_ta,
  output logic [39:0] lb_rd_tb,

  // LB_C port
  input  logic        lb_c_en,
  input  logic        lb_c_we,
  input  logic [9:0]  lb_c_addr,
  input  logic [39:0] lb_c_wdata,
  output logic [39:0] lb_c_rdata
);

  // Filled macros by index, LB_P0 and LB_P1 as 0 and 1, LB_T0 to LB_T2 as 2 to 4
  logic [4:0]  fill_hit;
  logic [4:0]  read_hit;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fill_hit[k] = fill_valid && fill_sel == 3'(k);
    end
    read_hit[0] = lb_rd_en && !lb_rd_psel;
    read_hit[1] = lb_rd_en && lb_rd_psel;
    for (int k = 0; k < 3; k++) begin
      read_hit[k + 2] = lb_rd_en && (lb_rd_tasel == 2'(k) || lb_rd_tbsel == 2'(k));
    end
  end

  // Request registers in front of the macros
  logic [4:0]  macro_en;
  logic [4:0]  macro_we;
  logic [9:0]  macro_addr [5];
  logic [39:0] macro_wdata;

  always_ff @(posedge clk) begin
    macro_en <= fill_hit | read_hit;
    macro_we <= fill_hit;
    for (int k = 0; k < 5; k++) begin
      macro_addr[k] <= fill_hit[k] ? fill_addr : lb_rd_addr;
    end
    macro_wdata <= fill_data;
  end

  logic        c_en;
  logic        c_we;
  logic [9:0]  c_addr;
  logic [39:0] c_wdata;

  always_ff @(posedge clk) begin
    c_en    <= lb_c_en;
    c_we    <= lb_c_we;
    c_addr  <= lb_c_addr;
    c_wdata <= lb_c_wdata;
  end

  // Macros
  logic [63:0] rdata_c;
  logic [63:0] rdata_p0;
  logic [63:0] rdata_p1;
  logic [63:0] rdata_t0;
  logic [63:0] rdata_t1;
  logic [63:0] rdata_t2;

  scl_sram_1024x64 u_lb_c (
    .clk   (clk),
    .en    (c_en),
    .we    (c_we),
    .addr  (c_addr),
    .wdata ({24'd0, c_wdata}),
    .rdata (rdata_c)
  );

  scl_sram_1024x64 u_lb_p0 (
    .clk   (clk),
    .en    (macro_en[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata ({24'd0, macro_wdata}),
    .rdata (rdata_p0)
  );

  scl_sram_1024x64 u_lb_p1 (
    .clk   (clk),
    .en    (macro_en[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata ({24'd0, macro_wdata}),
    .rdata (rdata_p1)
  );

  scl_sram_1024x64 u_lb_t0 (
    .clk   (clk),
    .en    (macro_en[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata ({24'd0, macro_wdata}),
    .rdata (rdata_t0)
  );

  scl_sram_1024x64 u_lb_t1 (
    .clk   (clk),
    .en    (macro_en[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata ({24'd0, macro_wdata}),
    .rdata (rdata_t1)
  );

  scl_sram_1024x64 u_lb_t2 (
    .clk   (clk),
    .en    (macro_en[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata ({24'd0, macro_wdata}),
    .rdata (rdata_t2)
  );

  // Selects follow the data through the macro cycle and the capture flops
  logic [2:0] psel_pipe;
  logic [1:0] tasel_pipe [3];
  logic [1:0] tbsel_pipe [3];

  always_ff @(posedge clk) begin
    psel_pipe     <= {psel_pipe[1:0], lb_rd_psel};
    tasel_pipe[0] <= lb_rd_tasel;
    tasel_pipe[1] <= tasel_pipe[0];
    tasel_pipe[2] <= tasel_pipe[1];
    tbsel_pipe[0] <= lb_rd_tbsel;
    tbsel_pipe[1] <= tbsel_pipe[0];
    tbsel_pipe[2] <= tbsel_pipe[1];
  end

  // Read muxes
  // These follow the capture flops without a register of their own, to keep
  // the read at three cycles. The deinterlacer takes the buses straight into
  // flops, so the path holds only the wire from the farthest T macro (about
  // 1.6 mm across row A) and one mux.
  assign lb_rd_p    = psel_pipe[2] ? rdata_p1[39:0] : rdata_p0[39:0];
  assign lb_c_rdata = rdata_c[39:0];

  always_comb begin
    case (tasel_pipe[2])
      2'd0:    lb_rd_ta = rdata_t0[39:0];
      2'd1:    lb_rd_ta = rdata_t1[39:0];
      default: lb_rd_ta = rdata_t2[39:0];
    endcase
    case (tbsel_pipe[2])
      2'd0:    lb_rd_tb = rdata_t0[39:0];
      2'd1:    lb_rd_tb = rdata_t1[39:0];
      default: lb_rd_tb = rdata_t2[39:0];
    endcase
  end

  // A fill and a read meet on one macro only in a pass that started before
  // its lines were filled. The request registers then give the macro to the
  // fill, and that read returns undefined data. The fetch checks that no
  // other pass reads a buffer being filled.
  lb_c_one_access: assert property (@(posedge clk) !lb_c_we || lb_c_en);

endmodule

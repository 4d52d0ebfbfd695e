// Two-flop synchronizer, one chain per bit
module scl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= '0;
      q         <= '0;
    end else begin
      sync_meta <= d;
      q         <= sync_meta;
    end
  end

endmodule

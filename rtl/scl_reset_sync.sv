// Reset synchronizer: asserts at once, releases on the second clock edge
module scl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // In test mode the pin drives the reset tree directly, so scan controls it
  assign rst_out_n = test_mode ? rst_in_n : sync_out;

endmodule

// Reset synchronizer
module txg_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The reset input is the synchronizer's data, so assertion takes two
  // edges. The scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Scan test drives the reset straight from its pin
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule

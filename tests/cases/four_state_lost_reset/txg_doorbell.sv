// Bad case for the four-state check: txg_doorbell with the reset of
// db_ready lost, so the port takes doorbells while the core is in reset.
//
// Doorbell port registers
module txg_doorbell
  import txg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic db_valid,
  output logic db_ready,
  input  logic [QUEUE_W-1:0] db_queue,
  output logic doorbell_valid,
  output logic [QUEUE_W-1:0] doorbell_queue
);

  // The scheduler takes a doorbell every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_valid <= 1'b0;
    end else begin
      db_ready <= 1'b1;
      doorbell_valid <= db_valid && db_ready;
    end
  end

  always_ff @(posedge clk) begin
    doorbell_queue <= db_queue;
  end

endmodule

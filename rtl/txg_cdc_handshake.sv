// Request and response crossing between two clock domains. The target's own
// reset does not clear its half: while the target is inactive, the half
// answers a request that the target has not answered with the error
// response, so each request gets exactly one answer, and one that agrees
// with what the target did.
module txg_cdc_handshake #(
  parameter int REQUEST_W = 32,
  parameter int RESPONSE_W = 32
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_valid,
  input  logic [REQUEST_W-1:0] source_request,
  output logic source_done,
  output logic [RESPONSE_W-1:0] source_response,
  input  logic target_clk,
  input  logic target_rst_n,
  input  logic target_active,
  input  logic [RESPONSE_W-1:0] target_refusal,
  output logic target_valid,
  output logic [REQUEST_W-1:0] target_request,
  input  logic target_ack,
  input  logic [RESPONSE_W-1:0] target_response
);

  // Source half
  logic request_toggle;
  logic [REQUEST_W-1:0] request_held;
  logic ack_toggle_synced;
  logic ack_toggle_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
    end else if (source_valid) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The request stays still while the toggle crosses
  always_ff @(posedge source_clk) begin
    if (source_valid) begin
      request_held <= source_request;
    end
  end

  // Target half
  logic request_toggle_synced;
  logic request_toggle_seen;
  logic request_new;
  logic target_busy;
  logic refuse;
  logic answer;
  logic ack_toggle;
  logic [RESPONSE_W-1:0] response_held;

  txg_sync u_request_sync (
    .clk(target_clk),
    .rst_n(target_rst_n),
    .d(request_toggle),
    .q(request_toggle_synced)
  );

  assign request_new = request_toggle_synced ^ request_toggle_seen;

  // Requests in flight
  // The target's answer wins in the cycle in which it goes inactive, since
  // what it answers then has already been done.
  assign refuse = ~target_active & ~target_ack & (target_busy | request_new);
  assign answer = target_ack | refuse;

  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      request_toggle_seen <= 1'b0;
      target_valid <= 1'b0;
      target_busy <= 1'b0;
    end else begin
      request_toggle_seen <= request_toggle_synced;
      target_valid <= request_new & target_active;
      if (request_new && target_active) begin
        target_busy <= 1'b1;
      end else if (answer) begin
        target_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge target_clk) begin
    if (request_new) begin
      target_request <= request_held;
    end
  end

  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge target_clk) begin
    if (answer) begin
      response_held <= target_ack ? target_response : target_refusal;
    end
  end

  // Response back to the source
  txg_sync u_ack_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(ack_toggle),
    .q(ack_toggle_synced)
  );

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      ack_toggle_seen <= 1'b0;
      source_done <= 1'b0;
    end else begin
      ack_toggle_seen <= ack_toggle_synced;
      source_done <= ack_toggle_synced ^ ack_toggle_seen;
    end
  end

  always_ff @(posedge source_clk) begin
    if (ack_toggle_synced ^ ack_toggle_seen) begin
      source_response <= response_held;
    end
  end

endmodule

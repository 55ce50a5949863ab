// Bad case for the netlist BIST: the ring-state macro's model with read bit
// 17 stuck at 0, which the March test must find
module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Read data is undefined on a write cycle and held while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in] & ~(64'd1 << 17);
      end
    end
  end

endmodule

// Clock gate wrapper
module txg_icg (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open during reset so that every register behind it
  // sees the reset edge.
  logic open_gate;

  assign open_gate = enable | force_gates | ~rst_n;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule

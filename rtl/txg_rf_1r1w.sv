// Two-clock register file wrapper with BIST access
module txg_rf_1r1w (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic force_gates,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic bist_en,
  input  logic bist_ren,
  input  logic [6:0] bist_raddr,
  input  logic bist_wen,
  input  logic [6:0] bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic macro_ren;
  logic macro_wen;
  logic [6:0] macro_raddr;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic read_clk;
  logic write_clk;

  // Port select
  assign macro_ren = ~scan_en & (bist_en ? bist_ren : ren);
  assign macro_wen = ~scan_en & (bist_en ? bist_wen : wen);
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // Each port clock runs only when its port is used
  txg_icg u_read_gate (
    .clk(clk),
    .enable(macro_ren),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  txg_icg u_write_gate (
    .clk(clk),
    .enable(macro_wen),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(write_clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

endmodule

// Single-port SRAM wrapper with BIST access
module txg_sram_sp #(
  parameter int WORDS = 64,
  parameter int BITS = 256,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata,
  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [BITS-1:0] bist_wdata
);

  logic macro_ce;
  logic macro_we;
  logic [ADDR_W-1:0] macro_addr;
  logic [BITS-1:0] macro_wdata;

  // Port select
  assign macro_ce = ~scan_en & (bist_en ? bist_ce : ce);
  assign macro_we = ~scan_en & (bist_en ? bist_we : we);
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end

endmodule

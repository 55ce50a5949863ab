// APB4 subordinate in the APB clock domain. It answers its own two
// registers at once and sends every access at 0x100 and above through the
// register crossing to the core, waiting for the answer. While the core is
// in reset the access ends with PSLVERR at once, and one that the core's
// reset cuts gets its PSLVERR from the crossing.
module txg_apb (
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset_n,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  output logic pready,
  output logic [31:0] prdata,
  output logic pslverr,
  output logic request_valid,
  output logic [48:0] request,
  input  logic request_done,
  input  logic [32:0] response
);

  localparam logic [23:0] ID_PART = 24'h54_5847;
  localparam logic [7:0] REVISION = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    FINISH
  } state_t;

  state_t state;
  logic [7:0] version;
  logic setup;
  logic core_access;
  logic full_write;

  // Version field of ID, from revision cells
  txg_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .version(version)
  );

  // A transfer whose setup phase fell in the last cycles of reset is taken
  // up in its access phase, so a master may start in the first cycle after
  // apb_rst_n rises.
  assign setup = psel & (state == IDLE);
  assign core_access = paddr[8] | paddr[9] | paddr[10] | paddr[11];
  assign full_write = pwrite & (pstrb == 4'hf);

  // Request to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= setup & core_access & core_in_reset_n & (full_write | ~pwrite);
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      request <= {full_write, paddr[11:2], pstrb, 2'b00, pwdata};
    end
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= '0;
          if (setup) begin
            if (!core_access) begin
              pready <= 1'b1;
              state <= FINISH;
              if (!pwrite && paddr[11:2] == 10'd0) begin
                prdata <= {ID_PART, version};
              end
              if (!pwrite && paddr[11:2] == 10'd1) begin
                prdata <= {31'd0, ~core_in_reset_n};
              end
            end else if (!core_in_reset_n) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              state <= FINISH;
            end else if (pwrite && !full_write) begin
              pready <= 1'b1;
              state <= FINISH;
            end else begin
              state <= WAIT_CORE;
            end
          end
        end
        WAIT_CORE: begin
          if (request_done) begin
            pready <= 1'b1;
            pslverr <= response[32];
            prdata <= response[32] ? 32'd0 : response[31:0];
            state <= FINISH;
          end
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

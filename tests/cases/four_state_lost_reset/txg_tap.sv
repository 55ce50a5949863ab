// Bad case for the four-state check: txg_tap with the reset of jtag_tdo
// lost, so TDO stays unknown while the TAP idles after reset.
//
// IEEE 1149.1 TAP with the memory BIST control and status registers. Its
// flops reset asynchronously from jtag_trst_n, so the TAP and the BIST
// request clear at power-up even with jtag_tck stopped. They are left out
// of the scan chains as the controller of the test.
module txg_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_run,
  input  logic bist_done,
  input  logic [12:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0A7A_0001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE = 4'hc,
    SELECT_DR = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR = 4'h4,
    CAPTURE_IR = 4'he,
    SHIFT_IR = 4'ha,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hb,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hd
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // Status from the core, read only once done has crossed
  logic done_synced;

  // The synchronizer needs no reset: status is read only after shifting,
  // which takes more edges than it needs to settle.
  txg_sync u_done_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_done),
    .q(done_synced)
  );

  logic [14:0] status;

  assign status = done_synced ? {bist_fail, ~(|bist_fail), 1'b1} : 15'd0;

  // Data registers
  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
      bist_run <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        bist_run <= 1'b0;
      end
      if (state == CAPTURE_DR) begin
        case (instruction)
          IDCODE: data_shift <= IDCODE_VALUE;
          BIST_CONTROL: data_shift <= {31'd0, bist_run};
          BIST_STATUS: data_shift <= {17'd0, status};
          default: data_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (instruction)
          IDCODE: data_shift <= {tdi, data_shift[31:1]};
          BIST_CONTROL: data_shift <= {31'd0, tdi};
          BIST_STATUS: data_shift <= {17'd0, tdi, data_shift[14:1]};
          default: data_shift <= {31'd0, tdi};
        endcase
      end else if (state == UPDATE_DR && instruction == BIST_CONTROL) begin
        bist_run <= data_shift[0];
      end
    end
  end

  // Output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end
  end

endmodule

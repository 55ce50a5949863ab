// Scan shift and memory BIST on a layout netlist of txg
module txg_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int SHIFT_PERIOD_NS = 10;
  localparam int EXTRA_SHIFTS = 256;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A7A_0001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam int MACROS = 13;

  // Ports
  // The resets start unknown and fall after the first nanosecond, so that
  // the flops with an asynchronous clear see an edge.
  logic clk = 1'b0;
  logic rst_n;
  logic apb_clk = 1'b0;
  logic apb_rst_n;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic db_valid = 1'b0;
  logic db_ready;
  logic [5:0] db_queue = '0;

  logic iommu_req_valid;
  logic iommu_req_ready = 1'b0;
  logic [1:0] iommu_req_tag;
  logic iommu_req_stage;
  logic [51:0] iommu_req_page;
  logic [7:0] iommu_req_domain;
  logic iommu_rsp_valid = 1'b0;
  logic iommu_rsp_ready;
  logic [1:0] iommu_rsp_tag = '0;
  logic [51:0] iommu_rsp_page = '0;
  logic iommu_rsp_fault = 1'b0;

  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [5:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = '0;

  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [5:0] m_axis_tdest;
  logic [0:0] m_axis_tuser;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic irq;

  txg dut (.*);

  int errors = 0;

  // Scan shift
  // Every chain gets its own pattern from a 32-bit LFSR, so a chain that is
  // longer or shorter than reported, or cut, cannot match by repetition.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic run_shift();
    int length [CHAINS];
    int invert [CHAINS];
    int longest = 0;
    int shifts;
    logic [31:0] state [CHAINS];
    bit history [CHAINS][$];
    int mismatches [CHAINS];
    int checked [CHAINS];

    // Lengths and polarities come from the flow's chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("BENCH FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $display("BENCH FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    shifts = longest + EXTRA_SHIFTS;

    // Shift mode, resets held inactive as the tester does
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    jtag_trst_n = 1'b0;

    fork
      forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
      forever #(SHIFT_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    join_none

    // After n rising edges the last flop of a chain holds the bit applied
    // before edge n - length + 1, so scan_out is compared just before edge
    // n + 1, where the next bit is also applied.
    @(posedge clk);
    for (int n = 0; n < shifts; n++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit bit_in;
        bit_in = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = bit_in;
        history[chain].push_back(bit_in);
      end
      #(SHIFT_PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain]) begin
          bit expected;
          expected = history[chain][n - length[chain]] ^ bit'(length[chain] % 2) ^ bit'(invert[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("ERROR: chain %0d shift %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      @(posedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < EXTRA_SHIFTS) begin
        errors++;
      end
    end
    $display("FIGURE scan_shift_cycles %0d", shifts);
  endtask

  // TAP access, with TMS and TDI changed on the falling edge of TCK
  localparam real TCK_PERIOD_NS = 20.0;

  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD_NS / 2.0);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_idle();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift, LSB first, back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input logic [31:0] data_in, input int bits,
                           output logic [31:0] data_out);
    logic unused;
    logic tdo;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic run_bist();
    logic [31:0] captured;
    logic [31:0] status;
    real core_period_ns;
    bit done = 0;

    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end

    // Functional mode, every domain in reset with its clock running
    test_mode = 1'b0;
    scan_en = 1'b0;
    fork
      forever #(core_period_ns / 2.0) clk = ~clk;
      forever #5 apb_clk = ~apb_clk;
    join_none
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (20) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // Wait for the translation tag init so the core is idle
    repeat (200) @(posedge clk);

    tap_idle();
    tap_shift(1'b0, '0, 32, captured);
    if (captured !== IDCODE_VALUE) begin
      $display("ERROR: IDCODE read %h, expected %h", captured, IDCODE_VALUE);
      errors++;
    end

    tap_shift(1'b1, 32'(BIST_CONTROL), 4, captured);
    tap_shift(1'b0, 32'd1, 1, captured);
    tap_shift(1'b1, 32'(BIST_STATUS), 4, captured);

    // A run takes about 2,000 core cycles; poll every 500
    for (int poll = 0; poll < 40 && !done; poll++) begin
      repeat (500) @(posedge clk);
      tap_shift(1'b0, '0, 15, status);
      done = status[0] === 1'b1;
    end
    if (!done) begin
      $display("ERROR: BIST not done, status %b", status[14:0]);
      errors++;
    end else begin
      $display("BIST status done %b pass %b fail %b", status[0], status[1], status[14:2]);
      for (int macro = 0; macro < MACROS; macro++) begin
        if (status[2 + macro] !== 1'b0) begin
          $display("ERROR: BIST fails macro %0d", macro);
          errors++;
        end
      end
      if (status[1] !== 1'b1) begin
        $display("ERROR: BIST pass bit is %b", status[1]);
        errors++;
      end
    end

    // End the run
    tap_shift(1'b1, 32'(BIST_CONTROL), 4, captured);
    tap_shift(1'b0, 32'd0, 1, captured);
  endtask

  initial begin
    string test;
    #1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "shift";
    end
    case (test)
      "shift": run_shift();
      "bist": run_bist();
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

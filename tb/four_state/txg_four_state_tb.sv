// Control outputs of txg must be known once reset has acted, from X
module txg_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real SETTLE_NS = 4 * TCK_PERIOD_NS;
  localparam real RESET_NS = 400.0;
  localparam real AFTER_NS = 400.0;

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
  logic iommu_req_ready = 1'b1;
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
  logic m_axi_arready = 1'b1;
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
  logic m_axi_awready = 1'b1;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b1;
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

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  always #(TCK_PERIOD_NS / 2) jtag_tck = ~jtag_tck;

  // Control outputs
  typedef struct {
    string name;
    logic value;
  } control_t;

  function automatic void check_controls(output int unknown, output string names);
    control_t controls [$];
    controls.push_back('{"db_ready", db_ready});
    controls.push_back('{"iommu_req_valid", iommu_req_valid});
    controls.push_back('{"iommu_rsp_ready", iommu_rsp_ready});
    controls.push_back('{"m_axi_arvalid", m_axi_arvalid});
    controls.push_back('{"m_axi_rready", m_axi_rready});
    controls.push_back('{"m_axi_awvalid", m_axi_awvalid});
    controls.push_back('{"m_axi_wvalid", m_axi_wvalid});
    controls.push_back('{"m_axi_bready", m_axi_bready});
    controls.push_back('{"m_axis_tvalid", m_axis_tvalid});
    controls.push_back('{"m_axis_tlast", m_axis_tlast});
    controls.push_back('{"m_axis_tuser", m_axis_tuser[0]});
    controls.push_back('{"irq", irq});
    controls.push_back('{"apb_pready", apb_pready});
    controls.push_back('{"apb_pslverr", apb_pslverr});
    controls.push_back('{"jtag_tdo", jtag_tdo});
    unknown = 0;
    names = "";
    foreach (controls[i]) begin
      if ($isunknown(controls[i].value)) begin
        unknown++;
        names = {names, " ", controls[i].name};
      end
    end
  endfunction

  // No port offers or accepts a transfer while the logic behind it is in
  // reset
  function automatic string busy_in_reset();
    string names = "";
    if (db_ready !== 1'b0) names = {names, " db_ready"};
    if (iommu_req_valid !== 1'b0) names = {names, " iommu_req_valid"};
    if (iommu_rsp_ready !== 1'b0) names = {names, " iommu_rsp_ready"};
    if (m_axi_arvalid !== 1'b0) names = {names, " m_axi_arvalid"};
    if (m_axi_rready !== 1'b0) names = {names, " m_axi_rready"};
    if (m_axi_awvalid !== 1'b0) names = {names, " m_axi_awvalid"};
    if (m_axi_wvalid !== 1'b0) names = {names, " m_axi_wvalid"};
    if (m_axi_bready !== 1'b0) names = {names, " m_axi_bready"};
    if (m_axis_tvalid !== 1'b0) names = {names, " m_axis_tvalid"};
    if (apb_pready !== 1'b0) names = {names, " apb_pready"};
    return names;
  endfunction

  // Checked at every falling core edge, from the time each reset has had
  // three cycles of its own clock to act until the end
  int checks = 0;
  int failures = 0;
  int busy = 0;
  bit checking = 0;
  bit in_reset = 0;

  always @(negedge clk) begin
    if (checking) begin
      int unknown;
      string names;
      check_controls(unknown, names);
      checks++;
      if (unknown > 0) begin
        if (failures < 5) begin
          $display("ERROR: at %0.1f ns unknown:%s", $realtime, names);
        end
        failures++;
      end
      if (in_reset) begin
        names = busy_in_reset();
        if (names != "") begin
          if (busy < 5) begin
            $display("ERROR: at %0.1f ns in reset:%s", $realtime, names);
          end
          busy++;
        end
      end
    end
  end

  initial begin
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(SETTLE_NS);
    checking = 1;
    in_reset = 1;
    #(RESET_NS - SETTLE_NS - 1);
    in_reset = 0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(AFTER_NS);
    checking = 0;
    $display("FIGURE four_state_checks %0d", checks);
    if (failures == 0 && busy == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: control outputs unknown at %0d and ports busy in reset at %0d of %0d checks",
             failures, busy, checks);
    end
    $finish;
  end

endmodule

// TXG self-checking top-level testbench
module txg_tb;
  import txg_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_APB_STATUS = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h100;
  localparam bit [11:0] REG_XLATE_STATUS = 12'h104;
  localparam bit [11:0] REG_INVALIDATE = 12'h108;
  localparam bit [11:0] REG_QUEUE_BASE_LO = 12'h110;
  localparam bit [11:0] REG_QUEUE_BASE_HI = 12'h114;
  localparam bit [11:0] REG_QUEUE_SIZE = 12'h118;
  localparam bit [11:0] REG_QUEUE_DOMAIN = 12'h11c;
  localparam bit [11:0] REG_QUEUE_COMMIT = 12'h120;
  localparam bit [11:0] REG_QUEUE_ENABLE = 12'h130;
  localparam bit [11:0] REG_QUEUE_ENABLE_SET = 12'h138;
  localparam bit [11:0] REG_QUEUE_ENABLE_CLEAR = 12'h140;
  localparam bit [11:0] REG_QUEUE_PENDING = 12'h148;
  localparam bit [11:0] REG_QUEUE_HELD = 12'h150;
  localparam bit [11:0] REG_QUEUE_ERROR = 12'h158;
  localparam bit [11:0] REG_ERROR_INFO = 12'h160;
  localparam bit [11:0] REG_ERROR_ADDR = 12'h164;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h170;
  localparam bit [11:0] REG_PACKET_COUNT = 12'h180;
  localparam bit [11:0] REG_BEAT_COUNT = 12'h184;

  localparam bit [31:0] BLOCK_ID = 32'h5458_4702;
  localparam bit [31:0] TAP_IDCODE = 32'h0a7a_0001;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic jtag_tck = 0;
  logic jtag_trst_n = 0;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic jtag_tdo;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic db_valid;
  logic db_ready;
  logic [5:0] db_queue;
  logic iommu_req_valid;
  logic iommu_req_ready;
  logic [1:0] iommu_req_tag;
  logic iommu_req_stage;
  logic [51:0] iommu_req_page;
  logic [7:0] iommu_req_domain;
  logic iommu_rsp_valid;
  logic iommu_rsp_ready;
  logic [1:0] iommu_rsp_tag;
  logic [51:0] iommu_rsp_page;
  logic iommu_rsp_fault;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [63:0] m_axi_awaddr;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [5:0] m_axis_tdest;
  logic [0:0] m_axis_tuser;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic irq;

  txg dut (.*);

  // Partners
  txg_tb_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awaddr(m_axi_awaddr),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bresp(m_axi_bresp)
  );

  txg_tb_iommu iommu (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(iommu_req_valid),
    .req_ready(iommu_req_ready),
    .req_tag(iommu_req_tag),
    .req_stage(iommu_req_stage),
    .req_page(iommu_req_page),
    .req_domain(iommu_req_domain),
    .rsp_valid(iommu_rsp_valid),
    .rsp_ready(iommu_rsp_ready),
    .rsp_tag(iommu_rsp_tag),
    .rsp_page(iommu_rsp_page),
    .rsp_fault(iommu_rsp_fault)
  );

  txg_tb_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tlast(m_axis_tlast),
    .tdest(m_axis_tdest),
    .tuser(m_axis_tuser)
  );

  // Clocks
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;
  bit tck_running = 1;

  always begin
    #(clk_low_ns * 1ns);
    clk = 1;
    #(clk_high_ns * 1ns);
    clk = 0;
  end

  always begin
    #5ns;
    apb_clk = ~apb_clk;
  end

  // TCK stops low
  always begin
    if (tck_running) begin
      #10ns;
      jtag_tck = 1;
      #10ns;
      jtag_tck = 0;
    end else begin
      #10ns;
    end
  end

  // Cycle count and reset history
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  longint reads_issued = 0;
  longint data_reads_issued = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_run_cycles <= 0;
    end else begin
      core_reset_cycles <= 0;
      core_run_cycles <= core_run_cycles + 1;
    end
    if (m_axi_arvalid && m_axi_arready) begin
      reads_issued <= reads_issued + 1;
      if (m_axi_arid < 6'(DESC_ID_BASE)) begin
        data_reads_issued <= data_reads_issued + 1;
      end
    end
  end

  // Port log for the directed timing checks
  bit port_log_on = 0;
  longint logged_read_cycle[$];
  address_t logged_read_address[$];
  int logged_read_id[$];
  int logged_read_beats[$];
  longint logged_error_beat_cycle[$];
  longint logged_fault_cycle[$];
  longint logged_used_cycle[$];

  always @(posedge clk) begin
    if (port_log_on && rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        logged_read_cycle.push_back(cycle);
        logged_read_address.push_back(m_axi_araddr);
        logged_read_id.push_back(int'(m_axi_arid));
        logged_read_beats.push_back(int'(m_axi_arlen) + 1);
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rresp[1] && m_axi_rid < 6'(DESC_ID_BASE)) begin
        logged_error_beat_cycle.push_back(cycle);
      end
      if (iommu_rsp_valid && iommu_rsp_ready && iommu_rsp_fault) begin
        logged_fault_cycle.push_back(cycle);
      end
      if (m_axi_awvalid && m_axi_awready) begin
        logged_used_cycle.push_back(cycle);
      end
    end
  end

  function automatic void clear_port_log();
    logged_read_cycle.delete();
    logged_read_address.delete();
    logged_read_id.delete();
    logged_read_beats.delete();
    logged_error_beat_cycle.delete();
    logged_fault_cycle.delete();
    logged_used_cycle.delete();
  endfunction

  // Ports in and out of core reset
  always @(posedge clk) begin
    if (monitors_on && !rst_n && core_reset_cycles >= 3) begin
      if (db_ready || m_axi_rready || m_axi_bready || iommu_rsp_ready || m_axis_tvalid) begin
        bench::fail($sformatf("core in reset: db_ready %0d rready %0d bready %0d iommu_rsp_ready %0d tvalid %0d",
                              db_ready, m_axi_rready, m_axi_bready, iommu_rsp_ready, m_axis_tvalid));
      end
    end
    if (monitors_on && !rst_n && core_reset_cycles >= 4 && irq) begin
      bench::fail("irq high in core reset");
    end
    if (monitors_on && rst_n && core_run_cycles >= 4) begin
      if (!db_ready || !m_axi_rready || !m_axi_bready || !iommu_rsp_ready) begin
        bench::fail($sformatf("core out of reset: db_ready %0d rready %0d bready %0d iommu_rsp_ready %0d",
                              db_ready, m_axi_rready, m_axi_bready, iommu_rsp_ready));
      end
    end
  end

  // APB ready in APB reset
  int apb_reset_cycles = 0;

  always @(posedge apb_clk) begin
    apb_reset_cycles <= apb_rst_n ? 0 : apb_reset_cycles + 1;
    if (monitors_on && !apb_rst_n && apb_reset_cycles >= 3 && apb_pready) begin
      bench::fail("apb_pready high while the APB domain is in reset");
    end
  end

  // Port trace for debugging (+trace)
  bit trace = 0;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (db_valid && db_ready) begin
        $display("%0d doorbell %0d", cycle, db_queue);
      end
      if (m_axi_arvalid && m_axi_arready) begin
        $display("%0d AR id %0d addr %h len %0d", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        $display("%0d R id %0d resp %0d last %0d", cycle, m_axi_rid, m_axi_rresp, m_axi_rlast);
      end
      if (m_axi_awvalid && m_axi_awready) begin
        $display("%0d AW addr %h", cycle, m_axi_awaddr);
      end
      if (iommu_req_valid && iommu_req_ready) begin
        $display("%0d IOMMU request tag %0d stage %0d page %h domain %h", cycle, iommu_req_tag,
                 iommu_req_stage, iommu_req_page, iommu_req_domain);
      end
      if (iommu_rsp_valid && iommu_rsp_ready) begin
        $display("%0d IOMMU answer tag %0d page %h fault %0d", cycle, iommu_rsp_tag, iommu_rsp_page,
                 iommu_rsp_fault);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        $display("%0d stream queue %0d keep %h last %0d user %0d", cycle, m_axis_tdest, m_axis_tkeep,
                 m_axis_tlast, m_axis_tuser);
      end
    end
  end

  // Doorbells
  int doorbell_fifo[$];
  longint doorbells_taken = 0;
  logic db_valid_q = 0;
  logic [5:0] db_queue_q = '0;

  assign #(CORE_DRIVE_DELAY) db_valid = db_valid_q;
  assign #(CORE_DRIVE_DELAY) db_queue = db_queue_q;

  always @(posedge clk) begin
    if (db_valid_q && db_ready) begin
      doorbells_taken <= doorbells_taken + 1;
    end
    if (!db_valid_q || db_ready) begin
      if (doorbell_fifo.size() > 0) begin
        db_valid_q <= 1;
        db_queue_q <= 6'(doorbell_fifo.pop_front());
      end else begin
        db_valid_q <= 0;
      end
    end
  end

  function automatic void ring_doorbell(int queue);
    doorbell_fifo.push_back(queue);
  endfunction

  // Polled on the clock: a wait on an expression costs a check at every
  // time step of the simulation
  task automatic wait_packets(longint count);
    while (stream_packets < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_traffic_done();
    while (traffic_running) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // APB host
  // Accesses and their checks run in one process, which the tasks below
  // hand requests to. Verilator copies a task into every place that calls
  // it, so the tasks are kept short.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_REFUSED = 2;
  localparam int CHECK_VALUE = 3;

  bit request_write[$];
  bit [11:0] request_address[$];
  bit [31:0] request_data[$];
  bit [3:0] request_strobe[$];
  int request_check[$];
  bit [31:0] request_mask[$];
  int apb_issued = 0;
  int apb_completed = 0;
  bit [31:0] apb_read_data = 0;
  bit apb_error = 0;
  bit apb_aborted = 0;

  initial begin
    forever begin
      bit write;
      bit [11:0] address;
      bit [31:0] data;
      bit [31:0] mask;
      int check;
      int waited;
      while (request_address.size() == 0) begin
        @(posedge apb_clk);
      end
      write = request_write[0];
      address = request_address[0];
      data = request_data[0];
      mask = request_mask[0];
      check = request_check[0];
      waited = 0;
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= write ? data : 32'h0;
      apb_pstrb <= write ? request_strobe[0] : 4'h0;
      @(posedge apb_clk);
      #(APB_DRIVE_DELAY);
      apb_penable <= 1;

      // The host shares the APB reset, so a reset abandons the access
      apb_aborted = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          apb_aborted = 1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waited++;
        if (waited > 1000) begin
          bench::fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      apb_read_data = apb_aborted ? 32'h0 : apb_prdata;
      apb_error = apb_aborted ? 1'b0 : apb_pslverr;
      #(APB_DRIVE_DELAY);
      apb_psel <= 0;
      apb_penable <= 0;
      apb_pwrite <= 0;
      if (apb_aborted) begin
        check = CHECK_NONE;
      end

      case (check)
        CHECK_OKAY: begin
          if (apb_error) begin
            bench::fail($sformatf("APB %s of %h at %h got PSLVERR", write ? "write" : "read", data, address));
          end
        end
        CHECK_REFUSED: begin
          if (!apb_error) begin
            bench::fail($sformatf("APB write of %h to %h was accepted, PSLVERR expected", data, address));
          end
        end
        CHECK_VALUE: begin
          if (apb_error) begin
            bench::fail($sformatf("APB read of %h got PSLVERR", address));
          end else if ((apb_read_data & mask) != (data & mask)) begin
            bench::fail($sformatf("register %h reads %h, expected %h (mask %h)", address, apb_read_data, data, mask));
          end
        end
        default: ;
      endcase
      void'(request_write.pop_front());
      void'(request_address.pop_front());
      void'(request_data.pop_front());
      void'(request_strobe.pop_front());
      void'(request_check.pop_front());
      void'(request_mask.pop_front());
      apb_completed++;
    end
  end

  task automatic apb_request(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int check,
                             bit [31:0] mask);
    int ticket = apb_issued;
    apb_issued++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    request_strobe.push_back(strobe);
    request_check.push_back(check);
    request_mask.push_back(mask);
    while (apb_completed <= ticket) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data, output bit error);
    apb_request(write, address, data, strobe, CHECK_NONE, 0);
    read_data = apb_read_data;
    error = apb_error;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    apb_request(1, address, data, 4'hf, CHECK_OKAY, 0);
  endtask

  task automatic apb_write_refused(bit [11:0] address, bit [31:0] data);
    apb_request(1, address, data, 4'hf, CHECK_REFUSED, 0);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_request(0, address, 0, 4'h0, CHECK_OKAY, 0);
    data = apb_read_data;
  endtask

  task automatic apb_check(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    apb_request(0, address, expected, 4'h0, CHECK_VALUE, mask);
  endtask

  task automatic apb_check_pair(bit [11:0] address, bit [63:0] expected);
    apb_request(0, address, expected[31:0], 4'h0, CHECK_VALUE, '1);
    apb_request(0, address + 12'h4, expected[63:32], 4'h0, CHECK_VALUE, '1);
  endtask

  task automatic apb_write_pair(bit [11:0] address, bit [63:0] value);
    if (value[31:0] != 0) begin
      apb_request(1, address, value[31:0], 4'hf, CHECK_OKAY, 0);
    end
    if (value[63:32] != 0) begin
      apb_request(1, address + 12'h4, value[63:32], 4'hf, CHECK_OKAY, 0);
    end
  endtask

  function automatic bit [63:0] queue_bit(int queue);
    return 64'h1 << queue;
  endfunction

  task automatic stage_queue(int queue);
    apb_write(REG_QUEUE_BASE_LO, queue_base[queue][31:0]);
    apb_write(REG_QUEUE_BASE_HI, queue_base[queue][63:32]);
    apb_write(REG_QUEUE_SIZE, queue_size[queue]);
    apb_write(REG_QUEUE_DOMAIN, {16'h0, 8'(queue_vmid[queue]), 8'(queue_domain[queue])});
  endtask

  task automatic commit_queue(int queue);
    stage_queue(queue);
    apb_write(REG_QUEUE_COMMIT, queue);
    apb_write_pair(REG_QUEUE_ENABLE_SET, queue_bit(queue));
  endtask

  task automatic wait_xlate_ready();
    bit [31:0] status = 0;
    for (int i = 0; i < 100 && !status[0]; i++) begin
      apb_read(REG_XLATE_STATUS, status);
    end
    if (!status[0]) begin
      bench::fail("XLATE_STATUS.READY never rose");
    end
  endtask

  task automatic wait_invalidate_done();
    bit [31:0] status = 2;
    for (int i = 0; i < 400 && status[1]; i++) begin
      apb_read(REG_XLATE_STATUS, status);
    end
    if (status[1]) begin
      bench::fail("XLATE_STATUS.INVALIDATE_BUSY never fell");
    end
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (bench::expected_left() > 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (bench::expected_left() > 0) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (packet_queue[q].size() > 0 || used_queue[q].size() > 0) begin
          bench::fail($sformatf("queue %0d still expects %0d packets and %0d used descriptors", q,
                                packet_queue[q].size(), used_queue[q].size()));
        end
      end
    end
    wait_cycles(100);
  endtask

  // Wait until the held bits of the mask are clear
  task automatic wait_not_held(bit [63:0] mask);
    bit [31:0] low = '1;
    bit [31:0] high = '1;
    for (int i = 0; i < 200 && (({high, low} & mask) != 0); i++) begin
      apb_read(REG_QUEUE_HELD, low);
      apb_read(REG_QUEUE_HELD + 12'h4, high);
    end
    if (({high, low} & mask) != 0) begin
      bench::fail($sformatf("queues %h still held", {high, low} & mask));
    end
  endtask

  // TAP driver
  // Like the APB host, one process clocks every TMS and TDI sequence.
  bit [127:0] tap_tms_queue[$];
  bit [127:0] tap_tdi_queue[$];
  int tap_steps_queue[$];
  int tap_issued = 0;
  int tap_completed = 0;
  bit [127:0] tap_tdo = 0;

  initial begin
    forever begin
      bit [127:0] tms;
      bit [127:0] tdi;
      int steps;
      while (tap_steps_queue.size() == 0) begin
        @(posedge apb_clk);
      end
      tms = tap_tms_queue[0];
      tdi = tap_tdi_queue[0];
      steps = tap_steps_queue[0];
      for (int i = 0; i < steps; i++) begin
        @(negedge jtag_tck);
        #(TAP_DRIVE_DELAY);
        jtag_tms = tms[i];
        jtag_tdi = tdi[i];
        @(posedge jtag_tck);
        tap_tdo[i] = jtag_tdo;
      end
      void'(tap_tms_queue.pop_front());
      void'(tap_tdi_queue.pop_front());
      void'(tap_steps_queue.pop_front());
      tap_completed++;
    end
  end

  task automatic tap_sequence(int steps, bit [127:0] tms, bit [127:0] tdi);
    int ticket = tap_issued;
    tap_issued++;
    tap_tms_queue.push_back(tms);
    tap_tdi_queue.push_back(tdi);
    tap_steps_queue.push_back(steps);
    while (tap_completed <= ticket) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic tap_idle(int count);
    tap_sequence(count, 0, 0);
  endtask

  // From Run-Test/Idle through a shift of length bits and back; the head
  // takes the TAP from Run-Test/Idle to the shift state
  task automatic tap_scan(int head_steps, bit [3:0] head_tms, int length, bit [63:0] data_in,
                          output bit [63:0] data_out);
    bit [127:0] tms = 0;
    bit [127:0] tdi = 0;
    for (int i = 0; i < head_steps; i++) begin
      tms[i] = head_tms[i];
    end
    for (int i = 0; i < length; i++) begin
      tdi[head_steps + i] = data_in[i];
    end
    tms[head_steps + length - 1] = 1;
    tms[head_steps + length] = 1;
    tap_sequence(head_steps + length + 2, tms, tdi);
    data_out = 64'(tap_tdo >> head_steps);
    if (length < 64) begin
      data_out &= (64'h1 << length) - 1;
    end
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_scan(4, 4'b0011, 4, 64'(code), captured);
    if (captured[1:0] != 2'b01) begin
      bench::fail($sformatf("TAP instruction register captured %b, bits 1:0 must be 01", captured[3:0]));
    end
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_scan(3, 4'b0001, length, data_in, data_out);
  endtask

  task automatic tap_reset_by_tms();
    tap_sequence(6, 128'b01_1111, 0);
  endtask

  task automatic check_idcode();
    bit [63:0] value;
    tap_data(32, 0, value);
    if (value[31:0] != TAP_IDCODE) begin
      bench::fail($sformatf("IDCODE reads %h, expected %h", value[31:0], TAP_IDCODE));
    end
  endtask

  task automatic bist_status(output bit [14:0] status);
    bit [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(15, 0, value);
    status = value[14:0];
  endtask

  // Traffic
  int active_queues[$];

  // Keep every active ring topped up until each has posted its target
  bit traffic_running = 0;

  task automatic feed_rings(int interval);
    bit busy = 1;
    traffic_running = 1;
    while (busy && traffic_running) begin
      busy = 0;
      foreach (active_queues[i]) begin
        int q = active_queues[i];
        bit posted = 0;
        while (chains_posted[q] < chains_target[q] && !queue_stopped[q]) begin
          bench::make_chain(q);
          if (!bench::ring_has_room(q) || slots_in_use[q] + bench::chain_slots() > ring_fill_limit) begin
            break;
          end
          bench::post_chain(q, chain_serial);
          chain_serial += 8;
          chains_posted[q]++;
          posted = 1;
        end
        if (posted) begin
          ring_doorbell(q);
        end
        if (chains_posted[q] < chains_target[q] && !queue_stopped[q]) begin
          busy = 1;
        end
      end
      if (busy) begin
        wait_cycles(interval);
      end
    end
    traffic_running = 0;
  endtask

  // Fresh queue with its own ring, data and tables, committed and enabled
  task automatic new_queue(int queue, int size, int page_offset, int domain, int vmid, int pages);
    bench::build_queue(queue, size, page_offset, domain, vmid);
    bench::build_data(queue, pages);
    bench::build_tables(queue);
    chains_posted[queue] = 0;
    chains_target[queue] = 0;
    commit_queue(queue);
  endtask

  // Software state of the queue starts again from a cleared ring
  task automatic recommit_queue(int queue);
    bench::setup_queue(queue, queue_base[queue], queue_size[queue], queue_domain[queue], queue_vmid[queue]);
    bench::clear_ring(queue);
    commit_queue(queue);
  endtask

  task automatic check_counters();
    apb_check(REG_PACKET_COUNT, 32'(stream_packets));
    apb_check(REG_BEAT_COUNT, 32'(stream_beats));
  endtask

  // An error without a packet is seen only in the registers
  task automatic wait_error(int queue);
    bit [31:0] value = 0;
    bit [11:0] address = queue < 32 ? REG_QUEUE_ERROR : REG_QUEUE_ERROR + 12'h4;
    for (int i = 0; i < 100 && !value[queue % 32]; i++) begin
      apb_read(address, value);
    end
    if (!value[queue % 32]) begin
      bench::fail($sformatf("queue %0d was never disabled by its error", queue));
    end
  endtask

  // Error registers after a queue was disabled by the predicted cause
  task automatic check_error(int queue);
    bit [31:0] info;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] address;
    wait_error(queue);
    apb_read(REG_ERROR_INFO, info);
    if (info != {1'b1, 20'h0, 3'(stop_cause[queue]), 2'b0, 6'(queue)}) begin
      bench::fail($sformatf("ERROR_INFO %h, expected queue %0d cause %0d", info, queue, stop_cause[queue]));
    end
    apb_read(REG_ERROR_ADDR, low);
    apb_read(REG_ERROR_ADDR + 12'h4, high);
    address = {high, low};
    if (address != stop_address[queue]) begin
      bench::fail($sformatf("ERROR_ADDR %h, expected %h", address, stop_address[queue]));
    end
    apb_check_pair(REG_QUEUE_ERROR, queue_bit(queue));
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    wait_not_held(queue_bit(queue));
    if (!irq) begin
      bench::fail("irq low with IRQ_ENABLE set and a QUEUE_ERROR bit set");
    end
    apb_write(REG_ERROR_INFO, 32'h8000_0000);
    apb_write_pair(REG_QUEUE_ERROR, queue_bit(queue));
    apb_check(REG_ERROR_INFO, 0);
    apb_check_pair(REG_QUEUE_ERROR, 0);
    wait_cycles(8);
    if (irq) begin
      bench::fail("irq high after every QUEUE_ERROR bit was cleared");
    end
  endtask


  task automatic run_case(string path);
    int file;
    string line;
    bit pushed[$];
    bit [63:0] error_queues = 0;
    int error_queue[$];
    int error_cause[$];
    address_t error_address[$];
    bit ended = 0;

    case_lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      bench::fail($sformatf("cannot open case file %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      case_lines.push_back(line);
      pushed.push_back(0);
    end
    $fclose(file);
    $display("case %s: %0d lines", path, case_lines.size());

    for (int n = 0; n < case_lines.size() && !ended; n++) begin
      if (bench::split_words(case_lines[n]) == 0) begin
        continue;
      end
      if (words[0][0] == "#") begin
        bit [255:0] value;
        if (words.size() == 7 && words[1] == "error" && words[2] == "queue" && words[4] == "cause"
            && bench::parse_hex(words[3], value)) begin
          bit [255:0] cause;
          bit [255:0] address;
          if (!bench::parse_hex(words[5], cause) || !bench::parse_hex(words[6], address)) begin
            bench::fail($sformatf("case line %0d: unreadable error note", n + 1));
          end
          error_queue.push_back(int'(value));
          error_cause.push_back(int'(cause));
          error_address.push_back(address_t'(address));
          error_queues |= queue_bit(int'(value));
        end
        continue;
      end
      case (words[0])
        "map1", "map2": begin
          if (bench::record_numbers(3, n + 1)) begin
            if (words[0] == "map1") begin
              stage1_table[bench::table_key(int'(numbers[0]), address_t'(numbers[1]))] = address_t'(numbers[2]);
            end else begin
              stage2_table[bench::table_key(int'(numbers[0]), address_t'(numbers[1]))] = address_t'(numbers[2]);
              host_page_given[address_t'(numbers[2])] = 1;
            end
          end
        end
        "fault1", "fault2": begin
          if (bench::record_numbers(2, n + 1)) begin
            if (words[0] == "fault1") begin
              stage1_table[bench::table_key(int'(numbers[0]), address_t'(numbers[1]))] = FAULT;
            end else begin
              stage2_table[bench::table_key(int'(numbers[0]), address_t'(numbers[1]))] = FAULT;
            end
          end
        end
        "queue": begin
          if (bench::record_numbers(5, n + 1)) begin
            int queue = int'(numbers[0]);
            bench::setup_queue(queue, address_t'(numbers[1]), int'(numbers[2]), int'(numbers[3]), int'(numbers[4]));
            commit_queue(queue);
          end
        end
        "mem": begin
          if (bench::record_numbers(2, n + 1)) begin
            bench::write_beat(address_t'(numbers[0]), numbers[1], '1);
            host_page_given[address_t'(numbers[0]) >> 12] = 1;
          end
        end
        "rerr": begin
          if (bench::record_numbers(1, n + 1)) begin
            read_error_beat[address_t'(numbers[0]) >> 5] = 1;
          end
        end
        "doorbell": begin
          if (bench::record_numbers(1, n + 1)) begin
            // Expectations of this phase go in before its first doorbell
            int queue = int'(numbers[0]);
            for (int k = n + 1; k < case_lines.size(); k++) begin
              if (bench::split_words(case_lines[k]) == 0) begin
                continue;
              end
              if (words[0] == "wait" || words[0] == "end") begin
                break;
              end
              if ((words[0] == "packet" || words[0] == "used") && !pushed[k]) begin
                bench::case_expectation(k);
                pushed[k] = 1;
              end
            end
            ring_doorbell(queue);
          end
        end
        "packet", "used": begin
          if (!pushed[n]) begin
            bench::case_expectation(n);
            pushed[n] = 1;
          end
        end
        "wait": begin
          if (bench::record_numbers(1, n + 1)) begin
            wait_cycles(int'(numbers[0]));
          end
        end
        "tready": begin
          if (bench::record_numbers(1, n + 1)) begin
            stream_hold = !numbers[0][0];
          end
        end
        "invalidate": begin
          if (bench::record_numbers(2, n + 1)) begin
            apb_write(REG_INVALIDATE, {16'h0, numbers[1][7:0], 6'h0, numbers[0][1:0]});
          end
        end
        "end": begin
          ended = 1;
        end
        default: begin
          bench::fail($sformatf("case line %0d: unknown record '%s'", n + 1, words[0]));
        end
      endcase
    end
    if (!ended) begin
      bench::fail($sformatf("case file %s has no end record", path));
    end
    stream_hold = 0;
    wait_drained(20000);

    // Queues disabled by the case's errors
    if (error_queue.size() > 0) begin
      bit [31:0] info;
      bit [31:0] address_low;
      bit [31:0] address_high;
      bit matched = 0;
      apb_check_pair(REG_QUEUE_ERROR, error_queues);
      apb_read(REG_ERROR_INFO, info);
      apb_read(REG_ERROR_ADDR, address_low);
      apb_read(REG_ERROR_ADDR + 12'h4, address_high);
      foreach (error_queue[i]) begin
        if (info == {1'b1, 20'h0, 3'(error_cause[i]), 2'b0, 6'(error_queue[i])}
            && {address_high, address_low} == error_address[i]) begin
          matched = 1;
        end
      end
      if (!matched) begin
        bench::fail($sformatf("ERROR_INFO %h with ERROR_ADDR %h matches none of the case's errors", info,
                              {address_high, address_low}));
      end
      apb_write(REG_ERROR_INFO, 32'h8000_0000);
      apb_write_pair(REG_QUEUE_ERROR, error_queues);
    end
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, '1);
  endtask

  // Tests
  `include "txg_tb_tests.svh"
  `include "txg_tb_mutant_tests.svh"

  // Watchdog
  longint cycle_limit = 400000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      bench::fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Start-up and run
  // +then names a test to run after the first in the same run, because
  // sign-off takes twelve runs at most
  string test_name = "basic";
  string next_test = "";
  string run_order[$];
  int seed = 1;

  task automatic run_test(string name);
    case (name)
      "throughput": test_throughput();
      "virus": test_virus();
      "basic": test_basic();
      "errors": test_errors();
      "budget": test_budget();
      "invalidate": test_invalidate();
      "config": test_config();
      "resets": test_resets();
      "bist": test_bist();
      "random": test_random();
      "sweep": test_sweep();
      "invalidate_irq": test_invalidate_irq();
      default: bench::fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    run_order.push_back(test_name);
    if (next_test != "") begin
      run_order.push_back(next_test);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    bench::seed_random(seed + (test_name == "random" ? 0 : test_name.len() * 7919));
    $display("test %s%s seed %0d clk period %0.3f ns", test_name, next_test == "" ? "" : {" then ", next_test}, seed,
             period_ns);
    if (period_ns * 1ns <= CORE_DRIVE_DELAY) begin
      bench::fail($sformatf("bench error: a clk period of %0.3f ns is not longer than the core drive delay",
                            period_ns));
      $display("BENCH FAIL");
      $finish;
    end

    // Every reset low while all clocks run, then each released on its own clock
    #200ns;
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    monitors_on = 1;
    wait_cycles(6);
    if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || iommu_req_valid || m_axis_tvalid || irq) begin
      bench::fail("an output is active straight after reset");
    end
    tap_reset_by_tms();

    // One call site, because the simulator copies a task into each
    foreach (run_order[i]) begin
      run_test(run_order[i]);
    end

    wait_cycles(50);
    $display("FIGURE cycles %0d", cycle);
    $display("packets %0d (%0d with error), used writes %0d, IOMMU requests %0d (at most %0d outstanding)",
             stream_packets, error_packets, used_writes, iommu_requests, iommu_most_outstanding);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

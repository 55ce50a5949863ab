// TXG transmit gather engine, top level
module txg
  import txg_pkg::*;
#(
  parameter int WALKERS = 4
) (
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,

  // TAP and scan
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Doorbell
  input  logic db_valid,
  output logic db_ready,
  input  logic [QUEUE_W-1:0] db_queue,

  // IOMMU
  output logic iommu_req_valid,
  input  logic iommu_req_ready,
  output logic [IOMMU_TAG_W-1:0] iommu_req_tag,
  output logic iommu_req_stage,
  output logic [PAGE_W-1:0] iommu_req_page,
  output logic [DOMAIN_W-1:0] iommu_req_domain,
  input  logic iommu_rsp_valid,
  output logic iommu_rsp_ready,
  input  logic [IOMMU_TAG_W-1:0] iommu_rsp_tag,
  input  logic [PAGE_W-1:0] iommu_rsp_page,
  input  logic iommu_rsp_fault,

  // AXI4 manager
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [ID_W-1:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [ID_W-1:0] m_axi_rid,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [STRB_W-1:0] m_axi_wstrb,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp,

  // AXI4-Stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [DATA_W-1:0] m_axis_tdata,
  output logic [STRB_W-1:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [QUEUE_W-1:0] m_axis_tdest,
  output logic [0:0] m_axis_tuser,

  // APB4
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic apb_pready,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,

  // Interrupt
  output logic irq
);

  localparam int REQUESTERS = WALKERS + 1;
  localparam int RETIRES = WALKERS + 2;

  // Resets
  logic core_rst_n;
  logic apb_side_rst_n;
  logic jtag_core_rst_n;
  logic apb_rst_in_core_n;
  logic core_rst_in_apb_n;

  txg_reset_sync u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .rst_sync_n(core_rst_n)
  );

  txg_reset_sync u_apb_reset (
    .clk(apb_clk),
    .test_mode(test_mode),
    .rst_n(apb_rst_n),
    .rst_sync_n(apb_side_rst_n)
  );

  txg_reset_sync u_apb_reset_in_core (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(apb_rst_n),
    .rst_sync_n(apb_rst_in_core_n)
  );

  txg_reset_sync u_core_reset_in_apb (
    .clk(apb_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .rst_sync_n(core_rst_in_apb_n)
  );

  txg_reset_sync u_jtag_reset_in_core (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(jtag_trst_n),
    .rst_sync_n(jtag_core_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Control from the registers
  logic force_gates;
  logic exercise_macros;

  // Memory test
  logic bist_active;
  logic bist_end;

  logic cache_bist_ce;
  logic cache_bist_we;
  logic [5:0] cache_bist_addr;
  logic [255:0] cache_bist_wdata;
  logic [3:0][255:0] cache_rdata;

  logic ring_bist_ce;
  logic ring_bist_we;
  logic [6:0] ring_bist_addr;
  logic [63:0] ring_bist_wdata;
  logic [63:0] ring_rdata;

  logic rob_bist_ren;
  logic [6:0] rob_bist_raddr;
  logic rob_bist_wen;
  logic [6:0] rob_bist_waddr;
  logic [63:0] rob_bist_wdata;
  logic [7:0][63:0] rob_rdata;

  logic bist_run;
  logic bist_done;
  logic [12:0] bist_fail;

  // Doorbell to scheduler
  logic doorbell_valid;
  logic [QUEUE_W-1:0] doorbell_queue;

  // Scheduler and contexts
  logic [WALKERS-1:0] assign_valid;
  queue_state_t assign_state;
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] walker_started;
  logic [WALKERS-1:0] others_loading;
  logic [WALKERS-1:0] release_valid;
  queue_state_t [WALKERS-1:0] release_state;
  release_cause_t [WALKERS-1:0] release_cause;

  // Ring-state memory
  logic ring_ce;
  logic ring_we;
  logic [6:0] ring_addr;
  logic [63:0] ring_wdata;

  // Registers and scheduler
  logic commit_valid;
  queue_state_t commit_state;
  logic commit_done;
  logic commit_error;
  logic [QUEUES-1:0] enable_set;
  logic [QUEUES-1:0] enable_clear;
  logic [QUEUES-1:0] queue_enable;
  logic [QUEUES-1:0] queue_pending;
  logic [QUEUES-1:0] queue_held;

  // Packets in flight for each queue
  logic packet_start_valid;
  logic [QUEUE_W-1:0] packet_start_queue;
  logic packet_retire_valid;
  logic [QUEUE_W-1:0] packet_retire_queue;

  // Ring base lookup for the completion writer
  logic ring_lookup_valid;
  logic ring_lookup_ready;
  logic [QUEUE_W-1:0] ring_lookup_queue;
  logic ring_found_valid;
  logic [ADDR_W-1:0] ring_found_base;
  logic [DOMAIN_W-1:0] ring_found_domain;
  logic [DOMAIN_W-1:0] ring_found_vmid;

  // Errors
  logic [WALKERS:0] error_valid;
  error_report_t [WALKERS:0] error_report;

  // Translation
  logic [REQUESTERS-1:0] xlate_req_valid;
  logic [REQUESTERS-1:0] xlate_req_ready;
  xlate_request_t [REQUESTERS-1:0] xlate_req;
  logic [REQUESTERS-1:0] xlate_rsp_valid;
  xlate_response_t xlate_rsp;
  logic [RETIRES-1:0] retire_valid;
  logic [RETIRES-1:0] retire_epoch;
  logic invalidate_valid;
  logic [1:0] invalidate_kind;
  logic [DOMAIN_W-1:0] invalidate_value;
  logic invalidate_busy;
  logic xlate_ready;

  logic cache_ce [4];
  logic cache_we [4];
  logic [5:0] cache_addr [4];
  logic [255:0] cache_wdata [4];

  // Descriptor fetches
  logic [WALKERS-1:0] desc_ar_valid;
  logic [WALKERS-1:0] desc_ar_ready;
  logic [WALKERS-1:0][ADDR_W-1:0] desc_ar_addr;
  logic [WALKERS-1:0][1:0] desc_ar_beats_minus_one;
  logic [WALKERS-1:0] desc_r_valid;
  logic [DATA_W-1:0] desc_r_data;
  logic desc_r_error;
  logic desc_r_last;

  // Segments
  logic [WALKERS-1:0] segment_valid;
  logic [WALKERS-1:0] segment_ready;
  segment_t [WALKERS-1:0] segment;

  // Data bursts
  logic burst_valid;
  logic burst_ready;
  burst_t burst;
  logic id_free_valid;
  logic [ID_W-1:0] id_free_id;
  logic data_error_valid;
  logic [ID_W-1:0] data_error_id;
  logic skipped_retire_valid;
  logic skipped_retire_epoch;

  // Reorder buffer
  logic rob_write_valid;
  logic [SLOT_W-1:0] rob_write_slot;
  logic [DATA_W-1:0] rob_write_data;
  logic rob_write_error;
  logic rob_read_ready;
  logic rob_read_valid;
  logic [DATA_W-1:0] rob_read_data;
  logic rob_read_error;
  logic slot_release;
  logic [1:0] rob_mem_wen;
  logic [1:0][6:0] rob_mem_waddr;
  logic [1:0][255:0] rob_mem_wdata;
  logic [1:0] rob_mem_ren;
  logic [1:0][6:0] rob_mem_raddr;

  // Stitcher
  logic stitch_valid;
  logic stitch_ready;
  stitch_segment_t stitch_segment;
  logic packet_done;
  logic stream_beat;

  // Completion writer
  logic completion_valid;
  logic completion_ready;
  completion_t completion;
  logic used_valid;
  logic used_ready;
  logic [ADDR_W-1:0] used_addr;
  logic [DATA_W-1:0] used_data;
  logic [STRB_W-1:0] used_strb;
  logic used_response_valid;
  logic [1:0] used_response;

  // Register crossing
  logic apb_request_valid;
  logic [48:0] apb_request;
  logic apb_request_done;
  logic [32:0] apb_response;
  logic core_request_valid;
  logic [48:0] core_request;
  logic core_request_ack;
  logic [32:0] core_response;

  // APB side
  txg_apb u_apb (
    .clk(apb_clk),
    .rst_n(apb_side_rst_n),
    .core_in_reset_n(core_rst_in_apb_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pready(apb_pready),
    .prdata(apb_prdata),
    .pslverr(apb_pslverr),
    .request_valid(apb_request_valid),
    .request(apb_request),
    .request_done(apb_request_done),
    .response(apb_response)
  );

  txg_cdc_handshake #(
    .REQUEST_W(49),
    .RESPONSE_W(33)
  ) u_register_link (
    .source_clk(apb_clk),
    .source_rst_n(apb_side_rst_n),
    .source_valid(apb_request_valid),
    .source_request(apb_request),
    .source_done(apb_request_done),
    .source_response(apb_response),
    .target_clk(clk),
    .target_rst_n(apb_rst_in_core_n),
    .target_active(core_rst_n),
    .target_refusal({1'b1, 32'd0}),
    .target_valid(core_request_valid),
    .target_request(core_request),
    .target_ack(core_request_ack),
    .target_response(core_response)
  );

  // Core registers
  txg_regs #(
    .WALKERS(WALKERS)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(core_request_valid),
    .request(core_request),
    .request_ack(core_request_ack),
    .answer(core_response),
    .commit_valid(commit_valid),
    .commit_state(commit_state),
    .commit_done(commit_done),
    .commit_error(commit_error),
    .enable_set(enable_set),
    .enable_clear(enable_clear),
    .queue_enable(queue_enable),
    .queue_pending(queue_pending),
    .queue_held(queue_held),
    .error_valid(error_valid),
    .error_report(error_report),
    .invalidate_valid(invalidate_valid),
    .invalidate_kind(invalidate_kind),
    .invalidate_value(invalidate_value),
    .invalidate_busy(invalidate_busy),
    .xlate_ready(xlate_ready),
    .stream_beat(stream_beat),
    .packet_done(packet_done),
    .force_gates(force_gates),
    .exercise_macros(exercise_macros),
    .irq(irq)
  );

  // Doorbell
  txg_doorbell u_doorbell (
    .clk(clk),
    .rst_n(core_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_queue(db_queue),
    .doorbell_valid(doorbell_valid),
    .doorbell_queue(doorbell_queue)
  );

  // Scheduler and ring state
  txg_sched #(
    .WALKERS(WALKERS)
  ) u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .exercise_macros(exercise_macros),
    .bist_end(bist_end),
    .doorbell_valid(doorbell_valid),
    .doorbell_queue(doorbell_queue),
    .assign_valid(assign_valid),
    .assign_state(assign_state),
    .walker_free(walker_free),
    .walker_started(walker_started),
    .others_loading(others_loading),
    .release_valid(release_valid),
    .release_state(release_state),
    .release_cause(release_cause),
    .commit_valid(commit_valid),
    .commit_state(commit_state),
    .commit_done(commit_done),
    .commit_error(commit_error),
    .enable_set(enable_set),
    .enable_clear(enable_clear),
    .error_valid(error_valid),
    .error_report(error_report),
    .queue_enable(queue_enable),
    .queue_pending(queue_pending),
    .queue_held(queue_held),
    .packet_start_valid(packet_start_valid),
    .packet_start_queue(packet_start_queue),
    .packet_retire_valid(packet_retire_valid),
    .packet_retire_queue(packet_retire_queue),
    .lookup_valid(ring_lookup_valid),
    .lookup_ready(ring_lookup_ready),
    .lookup_queue(ring_lookup_queue),
    .found_valid(ring_found_valid),
    .found_base(ring_found_base),
    .found_domain(ring_found_domain),
    .found_vmid(ring_found_vmid),
    .mem_ce(ring_ce),
    .mem_we(ring_we),
    .mem_addr(ring_addr),
    .mem_wdata(ring_wdata),
    .mem_rdata(ring_rdata)
  );

  // Walker contexts
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    txg_walker #(
      .CONTEXT(w)
    ) u_walker (
      .clk(clk),
      .rst_n(core_rst_n),
      .force_gates(force_gates),
      .scan_en(scan_en),
      .assign_valid(assign_valid[w]),
      .assign_state(assign_state),
      .free(walker_free[w]),
      .started(walker_started[w]),
      .others_loading(others_loading[w]),
      .release_valid(release_valid[w]),
      .release_state(release_state[w]),
      .release_cause(release_cause[w]),
      .ar_valid(desc_ar_valid[w]),
      .ar_ready(desc_ar_ready[w]),
      .ar_addr(desc_ar_addr[w]),
      .ar_beats_minus_one(desc_ar_beats_minus_one[w]),
      .r_valid(desc_r_valid[w]),
      .r_data(desc_r_data),
      .r_error(desc_r_error),
      .r_last(desc_r_last),
      .xlate_req_valid(xlate_req_valid[w]),
      .xlate_req_ready(xlate_req_ready[w]),
      .xlate_req(xlate_req[w]),
      .xlate_rsp_valid(xlate_rsp_valid[w]),
      .xlate_rsp(xlate_rsp),
      .retire_valid(retire_valid[w]),
      .retire_epoch(retire_epoch[w]),
      .segment_valid(segment_valid[w]),
      .segment_ready(segment_ready[w]),
      .segment(segment[w]),
      .error_valid(error_valid[w]),
      .error_report(error_report[w])
    );
  end

  // Nested translation
  txg_xlate #(
    .REQUESTERS(REQUESTERS),
    .RETIRES(RETIRES)
  ) u_xlate (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .exercise_macros(exercise_macros),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .req_valid(xlate_req_valid),
    .req_ready(xlate_req_ready),
    .req(xlate_req),
    .rsp_valid(xlate_rsp_valid),
    .rsp(xlate_rsp),
    .retire_valid(retire_valid),
    .retire_epoch(retire_epoch),
    .invalidate_valid(invalidate_valid),
    .invalidate_kind(invalidate_kind),
    .invalidate_value(invalidate_value),
    .invalidate_busy(invalidate_busy),
    .ready(xlate_ready),
    .iommu_req_valid(iommu_req_valid),
    .iommu_req_ready(iommu_req_ready),
    .iommu_req_tag(iommu_req_tag),
    .iommu_req_stage(iommu_req_stage),
    .iommu_req_page(iommu_req_page),
    .iommu_req_domain(iommu_req_domain),
    .iommu_rsp_valid(iommu_rsp_valid),
    .iommu_rsp_ready(iommu_rsp_ready),
    .iommu_rsp_tag(iommu_rsp_tag),
    .iommu_rsp_page(iommu_rsp_page),
    .iommu_rsp_fault(iommu_rsp_fault),
    .mem_ce(cache_ce),
    .mem_we(cache_we),
    .mem_addr(cache_addr),
    .mem_wdata(cache_wdata),
    .mem_rdata(cache_rdata)
  );

  // Splitter
  txg_split #(
    .WALKERS(WALKERS)
  ) u_split (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment(segment),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst(burst),
    .id_free_valid(id_free_valid),
    .id_free_id(id_free_id),
    .data_error_valid(data_error_valid),
    .data_error_id(data_error_id),
    .skipped_retire_valid(skipped_retire_valid),
    .skipped_retire_epoch(skipped_retire_epoch),
    .slot_release(slot_release),
    .stitch_valid(stitch_valid),
    .stitch_ready(stitch_ready),
    .stitch_segment(stitch_segment),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .packet_start_valid(packet_start_valid),
    .packet_start_queue(packet_start_queue)
  );

  // AXI4 manager
  txg_axi #(
    .WALKERS(WALKERS)
  ) u_axi (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .desc_ar_valid(desc_ar_valid),
    .desc_ar_ready(desc_ar_ready),
    .desc_ar_addr(desc_ar_addr),
    .desc_ar_beats_minus_one(desc_ar_beats_minus_one),
    .desc_r_valid(desc_r_valid),
    .desc_r_data(desc_r_data),
    .desc_r_error(desc_r_error),
    .desc_r_last(desc_r_last),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst(burst),
    .id_free_valid(id_free_valid),
    .id_free_id(id_free_id),
    .data_error_valid(data_error_valid),
    .data_error_id(data_error_id),
    .skipped_retire_valid(skipped_retire_valid),
    .skipped_retire_epoch(skipped_retire_epoch),
    .rob_write_valid(rob_write_valid),
    .rob_write_slot(rob_write_slot),
    .rob_write_data(rob_write_data),
    .rob_write_error(rob_write_error),
    .retire_valid(retire_valid[WALKERS]),
    .retire_epoch(retire_epoch[WALKERS]),
    .used_valid(used_valid),
    .used_ready(used_ready),
    .used_addr(used_addr),
    .used_data(used_data),
    .used_strb(used_strb),
    .used_response_valid(used_response_valid),
    .used_response(used_response),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp)
  );

  // Reorder buffer
  txg_rob u_rob (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .exercise_macros(exercise_macros),
    .write_valid(rob_write_valid),
    .write_slot(rob_write_slot),
    .write_data(rob_write_data),
    .write_error(rob_write_error),
    .read_ready(rob_read_ready),
    .read_valid(rob_read_valid),
    .read_data(rob_read_data),
    .read_error(rob_read_error),
    .slot_release(slot_release),
    .mem_wen(rob_mem_wen),
    .mem_waddr(rob_mem_waddr),
    .mem_wdata(rob_mem_wdata),
    .mem_ren(rob_mem_ren),
    .mem_raddr(rob_mem_raddr),
    .mem_rdata(rob_rdata)
  );

  // Stitcher and stream port
  txg_stitch u_stitch (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .segment_valid(stitch_valid),
    .segment_ready(stitch_ready),
    .segment(stitch_segment),
    .rob_read_ready(rob_read_ready),
    .rob_read_valid(rob_read_valid),
    .rob_read_data(rob_read_data),
    .rob_read_error(rob_read_error),
    .packet_done(packet_done),
    .stream_beat(stream_beat),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser)
  );

  // Completion writer
  txg_complete u_complete (
    .clk(clk),
    .rst_n(core_rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .packet_done(packet_done),
    .lookup_valid(ring_lookup_valid),
    .lookup_ready(ring_lookup_ready),
    .lookup_queue(ring_lookup_queue),
    .found_valid(ring_found_valid),
    .found_base(ring_found_base),
    .found_domain(ring_found_domain),
    .found_vmid(ring_found_vmid),
    .xlate_req_valid(xlate_req_valid[WALKERS]),
    .xlate_req_ready(xlate_req_ready[WALKERS]),
    .xlate_req(xlate_req[WALKERS]),
    .xlate_rsp_valid(xlate_rsp_valid[WALKERS]),
    .xlate_rsp(xlate_rsp),
    .retire_valid(retire_valid[WALKERS+1]),
    .retire_epoch(retire_epoch[WALKERS+1]),
    .used_valid(used_valid),
    .used_ready(used_ready),
    .used_addr(used_addr),
    .used_data(used_data),
    .used_strb(used_strb),
    .used_response_valid(used_response_valid),
    .used_response(used_response),
    .packet_retire_valid(packet_retire_valid),
    .packet_retire_queue(packet_retire_queue),
    .error_valid(error_valid[WALKERS]),
    .error_report(error_report[WALKERS])
  );

  // TAP and memory test
  txg_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  txg_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .jtag_rst_n(jtag_core_rst_n),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .cache_ce(cache_bist_ce),
    .cache_we(cache_bist_we),
    .cache_addr(cache_bist_addr),
    .cache_wdata(cache_bist_wdata),
    .cache_rdata(cache_rdata),
    .ring_ce(ring_bist_ce),
    .ring_we(ring_bist_we),
    .ring_addr(ring_bist_addr),
    .ring_wdata(ring_bist_wdata),
    .ring_rdata(ring_rdata),
    .rob_ren(rob_bist_ren),
    .rob_raddr(rob_bist_raddr),
    .rob_wen(rob_bist_wen),
    .rob_waddr(rob_bist_waddr),
    .rob_wdata(rob_bist_wdata),
    .rob_rdata(rob_rdata)
  );

  // Translation cache memories: stage 1 tags, stage 1 data, stage 2 tags, stage 2 data
  for (genvar m = 0; m < 4; m++) begin : g_cache_mem
    txg_sram_sp #(
      .WORDS(64),
      .BITS(256)
    ) u_mem (
      .clk(clk),
      .scan_en(scan_en),
      .ce(cache_ce[m]),
      .we(cache_we[m]),
      .addr(cache_addr[m]),
      .wdata(cache_wdata[m]),
      .rdata(cache_rdata[m]),
      .bist_en(bist_active),
      .bist_ce(cache_bist_ce),
      .bist_we(cache_bist_we),
      .bist_addr(cache_bist_addr),
      .bist_wdata(cache_bist_wdata)
    );
  end

  // Ring-state memory
  txg_sram_sp #(
    .WORDS(128),
    .BITS(64)
  ) u_ring_mem (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ring_ce),
    .we(ring_we),
    .addr(ring_addr),
    .wdata(ring_wdata),
    .rdata(ring_rdata),
    .bist_en(bist_active),
    .bist_ce(ring_bist_ce),
    .bist_we(ring_bist_we),
    .bist_addr(ring_bist_addr),
    .bist_wdata(ring_bist_wdata)
  );

  // Reorder buffer memories: two banks, each four macros wide
  for (genvar m = 0; m < 8; m++) begin : g_rob_mem
    txg_rf_1r1w u_mem (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .force_gates(force_gates),
      .ren(rob_mem_ren[m/4]),
      .raddr(rob_mem_raddr[m/4]),
      .rdata(rob_rdata[m]),
      .wen(rob_mem_wen[m/4]),
      .waddr(rob_mem_waddr[m/4]),
      .wdata(rob_mem_wdata[m/4][(m%4)*64 +: 64]),
      .bist_en(bist_active),
      .bist_ren(rob_bist_ren),
      .bist_raddr(rob_bist_raddr),
      .bist_wen(rob_bist_wen),
      .bist_waddr(rob_bist_waddr),
      .bist_wdata(rob_bist_wdata)
    );
  end

endmodule

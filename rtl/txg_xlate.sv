// Nested translation of guest I/O pages to host pages, stage 1 then stage 2.
// Each requester's one request waits in its own slot, and a round-robin pick
// issues it into a fixed pipeline that reads stage 1, then stage 2, and answers
// six cycles after req_valid rose when both stages hit. A miss asks the IOMMU
// under one of four tags, installs the answer and sends the request round again.
module txg_xlate
  import txg_pkg::*;
#(
  parameter int REQUESTERS = 5,
  parameter int RETIRES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,
  input  logic exercise_macros,
  input  logic bist_active,
  input  logic bist_end,

  // Requesters
  input  logic [REQUESTERS-1:0] req_valid,
  output logic [REQUESTERS-1:0] req_ready,
  input  xlate_request_t [REQUESTERS-1:0] req,
  output logic [REQUESTERS-1:0] rsp_valid,
  output xlate_response_t rsp,

  // Accesses ending
  input  logic [RETIRES-1:0] retire_valid,
  input  logic [RETIRES-1:0] retire_epoch,

  // Invalidation and status
  input  logic invalidate_valid,
  input  logic [1:0] invalidate_kind,
  input  logic [DOMAIN_W-1:0] invalidate_value,
  output logic invalidate_busy,
  output logic ready,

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

  // Stage 1 tags, stage 1 data, stage 2 tags, stage 2 data
  output logic mem_ce [4],
  output logic mem_we [4],
  output logic [SET_W-1:0] mem_addr [4],
  output logic [255:0] mem_wdata [4],
  input  logic [3:0][255:0] mem_rdata
);

  localparam int ENTRIES = 1 << IOMMU_TAG_W;
  localparam int COUNT_W = 10;

  typedef enum logic [1:0] {
    SLOT_EMPTY = 2'd0,
    SLOT_LOOKUP = 2'd1,
    SLOT_BUSY = 2'd2,
    SLOT_MISS = 2'd3
  } slot_state_t;

  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_QUEUED = 2'd1,
    ENTRY_SENT = 2'd2,
    ENTRY_ANSWERED = 2'd3
  } entry_state_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE = 2'd0,
    SWEEP_DRAIN = 2'd1,
    SWEEP_RUN = 2'd2,
    SWEEP_WAIT = 2'd3
  } sweep_state_t;

  // Slots
  slot_state_t slot_state [REQUESTERS];
  logic [REQUESTERS-1:0] slot_wait;
  xlate_request_t slot_request [REQUESTERS];
  logic [REQUESTERS-1:0] accept;

  // Miss entries, one for each IOMMU tag
  entry_state_t entry_state [ENTRIES];
  logic [ENTRIES-1:0] entry_stage;
  logic [ENTRIES-1:0] entry_stale;
  logic [ENTRIES-1:0] entry_fault;
  logic [REQUESTERS-1:0] entry_owner [ENTRIES];
  logic [PAGE_W-1:0] entry_page [ENTRIES];
  logic [DOMAIN_W-1:0] entry_domain [ENTRIES];
  logic [PAGE_W-1:0] entry_answer [ENTRIES];

  // Pipeline, one register stage after each edge from the stage-1 read.
  // Owners are one-hot over the requesters.
  logic v1_valid;
  logic v1_cancel;
  logic [REQUESTERS-1:0] v1_owner;
  logic v2_valid;
  logic v2_cancel;
  logic [REQUESTERS-1:0] v2_owner;
  logic v3_valid;
  logic v3_cancel;
  logic v3_hit;
  logic [REQUESTERS-1:0] v3_owner;
  logic v4_valid;
  logic v4_cancel;
  logic v4_hit;
  logic [REQUESTERS-1:0] v4_owner;
  logic [PAGE_W-1:0] v4_page;

  // Maintenance
  logic epoch;
  logic init_pending;
  logic [SET_W-1:0] maintenance_set;
  sweep_state_t sweep_state;
  logic [1:0] sweep_kind;
  logic [DOMAIN_W-1:0] sweep_value;
  logic bist_seen;
  logic hold;
  logic flip;

  // The hold takes BIST a cycle late to keep the input off the issue path. A
  // lookup issued in that cycle is cancelled, and the init repeats any write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_active;
    end
  end

  assign hold = init_pending | bist_seen | (sweep_state == SWEEP_DRAIN) | (sweep_state == SWEEP_RUN);

  // Stage results
  logic stage1_hit;
  logic [PAGE_W-1:0] stage1_page;
  logic stage2_hit;
  logic [PAGE_W-1:0] stage2_page;
  logic [PAGE_W-1:0] stage2_key;

  // Entry conditions
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_old;
  logic [ENTRIES-1:0] entry_drop;
  logic [ENTRIES-1:0] entry_queued;
  logic [ENTRIES-1:0] entry_fault_ready;
  logic [ENTRIES-1:0] entry_fill_ready;

  // Array port use. A fill or sweep reads its set again at the edge after
  // its first read and writes back at the next one, and a lookup reads stage
  // 2 two edges after stage 1.
  logic stage1_reread_pending;
  logic stage2_reread_pending;
  logic stage1_write_pending;
  logic stage2_write_pending;
  logic stage1_port_free;
  logic stage2_port_free;
  logic stage1_rewrite_ok;
  logic stage2_rewrite_ok;
  logic clear_ok;
  logic stage2_lookup;

  assign stage2_lookup = v2_valid & stage1_hit;
  assign stage1_port_free = ~stage1_reread_pending & ~stage1_write_pending;
  assign stage2_port_free = ~stage2_reread_pending & ~stage2_write_pending & ~stage2_lookup;
  assign stage1_rewrite_ok = stage1_port_free;
  assign stage2_rewrite_ok = stage2_port_free & ~v1_valid;
  assign clear_ok = stage1_port_free & stage2_port_free;

  // Entry decode. An entry is stale once the epoch has flipped.
  always_comb begin
    for (int t = 0; t < ENTRIES; t++) begin
      entry_free[t] = entry_state[t] == ENTRY_FREE;
      entry_old[t] = !entry_free[t] && entry_stale[t];
      entry_drop[t] = entry_stale[t] && (entry_state[t] == ENTRY_QUEUED || entry_state[t] == ENTRY_ANSWERED);
      entry_queued[t] = entry_state[t] == ENTRY_QUEUED && !entry_stale[t];
      entry_fault_ready[t] = entry_state[t] == ENTRY_ANSWERED && !entry_stale[t] && entry_fault[t];
      entry_fill_ready[t] = entry_state[t] == ENTRY_ANSWERED && !entry_stale[t] && !entry_fault[t]
                            && (entry_stage[t] ? stage2_rewrite_ok : stage1_rewrite_ok);
    end
  end

  // Lookup arbitration
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:1] priority_mask;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] lookup_grant;
  logic lookup_possible;
  logic [REQUESTERS-1:1] next_mask;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      eligible[i] = slot_state[i] == SLOT_LOOKUP && (!slot_wait[i] || (|entry_free));
    end
  end

  assign masked = eligible & {priority_mask, 1'b0};
  assign lookup_grant = (|masked) ? (masked & (~masked + 1'b1)) : (eligible & (~eligible + 1'b1));
  assign lookup_possible = (|eligible) & ~hold & stage1_port_free;

  always_comb begin
    for (int i = 1; i < REQUESTERS; i++) begin
      next_mask[i] = |(lookup_grant & REQUESTERS'((1 << i) - 1));
    end
  end

  // Granted request
  xlate_request_t lookup_request;

  always_comb begin
    lookup_request = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      lookup_request = lookup_request | ({$bits(xlate_request_t){lookup_grant[i]}} & slot_request[i]);
    end
  end

  // Fill pick
  logic fill_possible;
  logic [ENTRIES-1:0] fill_pick;
  logic [IOMMU_TAG_W-1:0] fill_index;

  assign fill_possible = (|entry_fill_ready) & ~hold;
  assign fill_pick = entry_fill_ready & (~entry_fill_ready + 1'b1);

  always_comb begin
    fill_index = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      if (fill_pick[t]) begin
        fill_index = IOMMU_TAG_W'(t);
      end
    end
  end

  // Issue: one operation a cycle, fills and lookups in turn
  logic fill_turn;
  logic issue_fill;
  logic issue_lookup;
  logic issue_init;
  logic issue_sweep;
  logic sweep_stage1;
  logic sweep_stage2;
  logic sweep_clear;

  assign sweep_stage1 = sweep_kind == 2'd1;
  assign sweep_stage2 = sweep_kind == 2'd2;
  assign sweep_clear = !sweep_stage1 && !sweep_stage2;

  assign issue_fill = fill_possible & (fill_turn | ~lookup_possible);
  assign issue_lookup = lookup_possible & ~issue_fill;

  logic pipeline_empty;

  assign pipeline_empty = ~(v1_valid | v2_valid | v3_valid | v4_valid
                            | stage1_reread_pending | stage2_reread_pending
                            | stage1_write_pending | stage2_write_pending);

  assign issue_init = init_pending & ~bist_seen & pipeline_empty & clear_ok;

  always_comb begin
    issue_sweep = 1'b0;
    if (sweep_state == SWEEP_RUN && !init_pending && !bist_seen) begin
      if (sweep_stage1) begin
        issue_sweep = stage1_rewrite_ok;
      end else if (sweep_stage2) begin
        issue_sweep = stage2_rewrite_ok;
      end else begin
        issue_sweep = clear_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_turn <= 1'b0;
      priority_mask <= '0;
      stage1_reread_pending <= 1'b0;
      stage2_reread_pending <= 1'b0;
      stage1_write_pending <= 1'b0;
      stage2_write_pending <= 1'b0;
    end else begin
      if (issue_fill) begin
        fill_turn <= 1'b0;
      end else if (issue_lookup) begin
        fill_turn <= 1'b1;
      end

      // Requesters above the granted one come first next time
      if (issue_lookup) begin
        priority_mask <= next_mask;
      end

      stage1_reread_pending <= (issue_fill & ~entry_stage[fill_index]) | (issue_sweep & sweep_stage1);
      stage2_reread_pending <= (issue_fill & entry_stage[fill_index]) | (issue_sweep & sweep_stage2);
      stage1_write_pending <= stage1_reread_pending;
      stage2_write_pending <= stage2_reread_pending;
    end
  end

  // Stage commands
  logic stage1_clear;
  logic [PAGE_W-1:0] fill_page;
  logic [DOMAIN_W-1:0] fill_domain;
  logic [SET_W-1:0] stage1_set;
  logic [PAGE_W-1:0] stage1_command_page;
  logic [DOMAIN_W-1:0] stage1_command_domain;
  logic [SET_W-1:0] stage2_set;
  logic [PAGE_W-1:0] stage2_command_page;
  logic [DOMAIN_W-1:0] stage2_command_domain;
  logic [DOMAIN_W-1:0] v2_vmid;

  assign stage1_clear = issue_init | (issue_sweep & sweep_clear);
  assign fill_page = entry_page[fill_index];
  assign fill_domain = entry_domain[fill_index];

  // Requests of the pipeline's requesters
  xlate_request_t v4_request;

  always_comb begin
    v2_vmid = '0;
    v4_request = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      v2_vmid = v2_vmid | ({DOMAIN_W{v2_owner[i]}} & slot_request[i].vmid);
      v4_request = v4_request | ({$bits(xlate_request_t){v4_owner[i]}} & slot_request[i]);
    end
  end

  // The lookup path comes last in each select, behind the arbiter
  always_comb begin
    if (issue_fill) begin
      stage1_set = fill_page[SET_W-1:0];
      stage1_command_page = fill_page;
      stage1_command_domain = fill_domain;
    end else if (issue_init || issue_sweep) begin
      stage1_set = maintenance_set;
      stage1_command_page = fill_page;
      stage1_command_domain = sweep_value;
    end else begin
      stage1_set = lookup_request.page[SET_W-1:0];
      stage1_command_page = lookup_request.page;
      stage1_command_domain = lookup_request.domain;
    end
  end

  always_comb begin
    if (stage2_lookup) begin
      stage2_set = stage1_page[SET_W-1:0];
      stage2_command_page = stage1_page;
      stage2_command_domain = v2_vmid;
    end else if (issue_fill) begin
      stage2_set = fill_page[SET_W-1:0];
      stage2_command_page = fill_page;
      stage2_command_domain = fill_domain;
    end else begin
      stage2_set = maintenance_set;
      stage2_command_page = fill_page;
      stage2_command_domain = sweep_value;
    end
  end

  // Rotating set for the power workload
  logic [SET_W-1:0] exercise_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exercise_set <= '0;
    end else if (exercise_macros) begin
      exercise_set <= exercise_set + 1'b1;
    end
  end

  // Stages
  txg_xlate_stage u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .exercise(exercise_macros),
    .exercise_set(exercise_set),
    .lookup_valid(issue_lookup),
    .fill_valid(issue_fill & ~entry_stage[fill_index]),
    .sweep_valid(issue_sweep & sweep_stage1),
    .clear_valid(stage1_clear),
    .page(stage1_command_page),
    .domain(stage1_command_domain),
    .value(entry_answer[fill_index]),
    .set(stage1_set),
    .result_hit(stage1_hit),
    .result_page(stage1_page),
    .key_page(),
    .tag_ce(mem_ce[0]),
    .tag_we(mem_we[0]),
    .tag_addr(mem_addr[0]),
    .tag_wdata(mem_wdata[0]),
    .tag_rdata(mem_rdata[0]),
    .data_ce(mem_ce[1]),
    .data_we(mem_we[1]),
    .data_addr(mem_addr[1]),
    .data_wdata(mem_wdata[1]),
    .data_rdata(mem_rdata[1])
  );

  txg_xlate_stage u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .exercise(exercise_macros),
    .exercise_set(exercise_set),
    .lookup_valid(stage2_lookup),
    .fill_valid(issue_fill & entry_stage[fill_index]),
    .sweep_valid(issue_sweep & sweep_stage2),
    .clear_valid(stage1_clear),
    .page(stage2_command_page),
    .domain(stage2_command_domain),
    .value(entry_answer[fill_index]),
    .set(stage2_set),
    .result_hit(stage2_hit),
    .result_page(stage2_page),
    .key_page(stage2_key),
    .tag_ce(mem_ce[2]),
    .tag_we(mem_we[2]),
    .tag_addr(mem_addr[2]),
    .tag_wdata(mem_wdata[2]),
    .tag_rdata(mem_rdata[2]),
    .data_ce(mem_ce[3]),
    .data_we(mem_we[3]),
    .data_addr(mem_addr[3]),
    .data_wdata(mem_wdata[3]),
    .data_rdata(mem_rdata[3])
  );

  // Pipeline. A lookup whose reads met a BIST run is cancelled and goes round
  // again, because the arrays answered for the BIST.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
      v2_valid <= 1'b0;
      v3_valid <= 1'b0;
      v4_valid <= 1'b0;
    end else begin
      v1_valid <= issue_lookup;
      v2_valid <= v1_valid;
      v3_valid <= v2_valid;
      v4_valid <= v3_valid;
    end
  end

  always_ff @(posedge clk) begin
    v1_cancel <= bist_active;
    v1_owner <= lookup_grant;
    v2_cancel <= v1_cancel | bist_active;
    v2_owner <= v1_owner;
    v3_cancel <= v2_cancel | bist_active;
    v3_owner <= v2_owner;
    v3_hit <= stage1_hit;
    v4_cancel <= v3_cancel | bist_active;
    v4_owner <= v3_owner;
    v4_hit <= v3_hit;
  end

  logic v4_clk;

  txg_icg u_v4_gate (
    .clk(clk),
    .enable(v3_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(v4_clk)
  );

  always_ff @(posedge v4_clk) begin
    v4_page <= stage2_key;
  end

  // Pipeline end
  logic v4_live;
  logic answer_hit;
  logic v4_miss;
  logic allocate;
  logic [ENTRIES-1:0] allocate_pick;
  logic [IOMMU_TAG_W-1:0] allocate_index;

  assign v4_live = v4_valid & ~v4_cancel;
  assign answer_hit = v4_live & v4_hit & stage2_hit;
  assign v4_miss = v4_live & ~(v4_hit & stage2_hit);
  assign allocate = v4_miss & (|entry_free);
  assign allocate_pick = entry_free & (~entry_free + 1'b1);

  always_comb begin
    allocate_index = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      if (allocate_pick[t]) begin
        allocate_index = IOMMU_TAG_W'(t);
      end
    end
  end

  // Fault answers wait for a cycle without a hit answer
  logic fault_any;
  logic deliver_fault;
  logic [ENTRIES-1:0] fault_pick;
  logic [REQUESTERS-1:0] fault_owner;

  assign fault_any = |entry_fault_ready;
  assign deliver_fault = fault_any & ~answer_hit;
  assign fault_pick = entry_fault_ready & (~entry_fault_ready + 1'b1);

  always_comb begin
    fault_owner = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      fault_owner = fault_owner | ({REQUESTERS{fault_pick[t]}} & entry_owner[t]);
    end
  end

  // Answer register
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= ({REQUESTERS{answer_hit}} & v4_owner) | ({REQUESTERS{deliver_fault}} & fault_owner);
    end
  end

  txg_icg u_answer_gate (
    .clk(clk),
    .enable(answer_hit | deliver_fault),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rsp.page <= answer_hit ? stage2_page : '0;
    rsp.fault <= ~answer_hit;
    rsp.epoch <= epoch;
  end

  // Fill written back: look up again
  logic rearm_valid;
  logic [REQUESTERS-1:0] rearm_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rearm_valid <= 1'b0;
    end else begin
      rearm_valid <= issue_fill;
    end
  end

  always_ff @(posedge clk) begin
    rearm_owner <= entry_owner[fill_index];
  end

  // Slot control
  logic [REQUESTERS-1:0] slot_dropped;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      slot_dropped[i] = 1'b0;
      for (int t = 0; t < ENTRIES; t++) begin
        if (entry_drop[t] && entry_owner[t][i]) begin
          slot_dropped[i] = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_slot
    logic slot_clk;
    logic finish;
    xlate_request_t stored;

    assign req_ready[i] = rst_n & (slot_state[i] == SLOT_EMPTY);
    assign accept[i] = req_valid[i] & req_ready[i];
    assign finish = v4_valid & v4_owner[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[i] <= SLOT_EMPTY;
        slot_wait[i] <= 1'b0;
      end else begin
        case (slot_state[i])
          SLOT_EMPTY: begin
            if (accept[i]) begin
              slot_state[i] <= SLOT_LOOKUP;
            end
          end
          SLOT_LOOKUP: begin
            if (issue_lookup && lookup_grant[i]) begin
              slot_state[i] <= SLOT_BUSY;
              slot_wait[i] <= 1'b0;
            end
          end
          SLOT_BUSY: begin
            if (finish) begin
              if (answer_hit) begin
                slot_state[i] <= SLOT_EMPTY;
              end else if (v4_cancel) begin
                slot_state[i] <= SLOT_LOOKUP;
              end else if (allocate) begin
                slot_state[i] <= SLOT_MISS;
              end else begin
                slot_state[i] <= SLOT_LOOKUP;
                slot_wait[i] <= 1'b1;
              end
            end
          end
          default: begin
            if (deliver_fault && fault_owner[i]) begin
              slot_state[i] <= SLOT_EMPTY;
            end else if (slot_dropped[i] || (rearm_valid && rearm_owner[i])) begin
              slot_state[i] <= SLOT_LOOKUP;
            end
          end
        endcase
      end
    end

    txg_icg u_slot_gate (
      .clk(clk),
      .enable(accept[i]),
      .rst_n(rst_n),
      .force_gates(force_gates),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (accept[i]) begin
        stored <= req[i];
      end
    end

    assign slot_request[i] = stored;
  end

  // IOMMU request port. A request is loaded only into an empty port
  // register, so iommu_req_ready reaches nothing but the valid bit. The gap
  // this leaves between requests costs nothing against the IOMMU latency.
  logic send;
  logic [ENTRIES-1:0] send_pick;
  logic [IOMMU_TAG_W-1:0] send_index;
  logic request_clk;

  assign send = ~iommu_req_valid & (|entry_queued);
  assign send_pick = entry_queued & (~entry_queued + 1'b1);

  always_comb begin
    send_index = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      if (send_pick[t]) begin
        send_index = IOMMU_TAG_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iommu_req_valid <= 1'b0;
    end else if (iommu_req_valid) begin
      iommu_req_valid <= ~iommu_req_ready;
    end else begin
      iommu_req_valid <= send;
    end
  end

  txg_icg u_request_gate (
    .clk(clk),
    .enable(send),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (send) begin
      iommu_req_tag <= send_index;
      iommu_req_stage <= entry_stage[send_index];
      iommu_req_page <= entry_page[send_index];
      iommu_req_domain <= entry_domain[send_index];
    end
  end

  // IOMMU response port. Every answer is taken on arrival, so ready is a
  // register that only follows the reset, and no skid buffer is needed.
  logic answer_valid;
  logic [IOMMU_TAG_W-1:0] answer_tag;
  logic [PAGE_W-1:0] answer_page;
  logic answer_fault;
  logic response_take;
  logic response_clk;

  assign response_take = iommu_rsp_valid & iommu_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iommu_rsp_ready <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      iommu_rsp_ready <= 1'b1;
      answer_valid <= response_take;
    end
  end

  txg_icg u_response_gate (
    .clk(clk),
    .enable(response_take),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    answer_tag <= iommu_rsp_tag;
    answer_page <= iommu_rsp_page;
    answer_fault <= iommu_rsp_fault;
  end

  // Miss entries
  for (genvar t = 0; t < ENTRIES; t++) begin : g_entry
    logic entry_clk;
    logic entry_allocate;
    logic entry_answer_valid;
    logic stage;
    logic fault;
    logic [REQUESTERS-1:0] owner;
    logic [PAGE_W-1:0] page;
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-1:0] answer;

    assign entry_allocate = allocate && allocate_index == IOMMU_TAG_W'(t);
    assign entry_answer_valid = answer_valid && answer_tag == IOMMU_TAG_W'(t) && entry_state[t] == ENTRY_SENT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_stale[t] <= 1'b0;
      end else if (flip) begin
        entry_stale[t] <= 1'b1;
      end else if (entry_allocate) begin
        entry_stale[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[t] <= ENTRY_FREE;
      end else begin
        case (entry_state[t])
          ENTRY_FREE: begin
            if (entry_allocate) begin
              entry_state[t] <= ENTRY_QUEUED;
            end
          end
          ENTRY_QUEUED: begin
            if (entry_drop[t]) begin
              entry_state[t] <= ENTRY_FREE;
            end else if (send && send_index == IOMMU_TAG_W'(t)) begin
              entry_state[t] <= ENTRY_SENT;
            end
          end
          ENTRY_SENT: begin
            if (entry_answer_valid) begin
              entry_state[t] <= ENTRY_ANSWERED;
            end
          end
          default: begin
            if (entry_drop[t]) begin
              entry_state[t] <= ENTRY_FREE;
            end else if (deliver_fault && fault_pick[t]) begin
              entry_state[t] <= ENTRY_FREE;
            end else if (issue_fill && fill_index == IOMMU_TAG_W'(t)) begin
              entry_state[t] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end

    txg_icg u_entry_gate (
      .clk(clk),
      .enable(entry_allocate | entry_answer_valid),
      .rst_n(rst_n),
      .force_gates(force_gates),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_allocate) begin
        stage <= v4_hit;
        owner <= v4_owner;
        page <= v4_hit ? v4_page : v4_request.page;
        domain <= v4_hit ? v4_request.vmid : v4_request.domain;
      end
      if (entry_answer_valid) begin
        answer <= answer_page;
        fault <= answer_fault;
      end
    end

    assign entry_stage[t] = stage;
    assign entry_fault[t] = fault;
    assign entry_owner[t] = owner;
    assign entry_page[t] = page;
    assign entry_domain[t] = domain;
    assign entry_answer[t] = answer;
  end

  // Accesses of each epoch, counted at each answer without fault and
  // uncounted at each retire. The retires of a cycle are added up into a
  // register first, which only delays the count.
  logic [COUNT_W-1:0] access_count [2];
  logic [$clog2(RETIRES+1)-1:0] retire_sum [2];
  logic [$clog2(RETIRES+1)-1:0] retire_count [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      retire_sum[e] = '0;
      for (int k = 0; k < RETIRES; k++) begin
        if (retire_valid[k] && retire_epoch[k] == e[0]) begin
          retire_sum[e] = retire_sum[e] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_count[0] <= '0;
      retire_count[1] <= '0;
      access_count[0] <= '0;
      access_count[1] <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        retire_count[e] <= retire_sum[e];
        access_count[e] <= access_count[e] + COUNT_W'(answer_hit && epoch == e[0]) - COUNT_W'(retire_count[e]);
      end
    end
  end

  // Init and invalidation sweep
  logic maintenance_last;

  assign flip = sweep_state == SWEEP_DRAIN && pipeline_empty && !init_pending && !bist_active;

  assign maintenance_last = &maintenance_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      maintenance_set <= '0;
      ready <= 1'b0;
      epoch <= 1'b0;
      sweep_state <= SWEEP_IDLE;
      invalidate_busy <= 1'b0;
    end else begin
      ready <= ~init_pending & ~bist_active & ~bist_end;

      if (issue_init || issue_sweep) begin
        maintenance_set <= maintenance_set + 1'b1;
      end

      if (bist_active || bist_end) begin
        init_pending <= 1'b1;
        maintenance_set <= '0;
      end else if (issue_init && maintenance_last) begin
        init_pending <= 1'b0;
      end

      case (sweep_state)
        SWEEP_IDLE: begin
          if (invalidate_valid) begin
            sweep_state <= SWEEP_DRAIN;
            invalidate_busy <= 1'b1;
          end
        end
        SWEEP_DRAIN: begin
          if (flip) begin
            epoch <= ~epoch;
            maintenance_set <= '0;
            sweep_state <= SWEEP_RUN;
          end
        end
        SWEEP_RUN: begin
          if (issue_sweep && maintenance_last) begin
            sweep_state <= SWEEP_WAIT;
          end
        end
        default: begin
          if (access_count[~epoch] == '0 && !(|entry_old)) begin
            sweep_state <= SWEEP_IDLE;
            invalidate_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_IDLE && invalidate_valid) begin
      sweep_kind <= invalidate_kind;
      sweep_value <= invalidate_value;
    end
  end

  // Checks
  logic answer_expected;

  assign answer_expected = entry_state[answer_tag] == ENTRY_SENT;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(invalidate_valid && invalidate_busy))
      else $error("txg_xlate: invalidation while busy");
      assert (!(answer_valid && !answer_expected))
      else $error("txg_xlate: IOMMU answer for tag %0d, which is not outstanding", answer_tag);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_count_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ({1'b0, access_count[e]} + (COUNT_W + 1)'(answer_hit && epoch == e) >= (COUNT_W + 1)'(retire_count[e]))
        else $error("txg_xlate: more retires than accesses in epoch %0d (%0d, %0d)", e, access_count[e], retire_count[e]);
        assert (access_count[e] != '1)
        else $error("txg_xlate: access count of epoch %0d full", e);
      end
    end
  end

  // Nested hit latency. A request that meets no other request, fill or hold
  // on the cycle after it is taken is issued at once, and five cycles later it
  // has left the pipeline, answered if it hit in both stages. That is six
  // cycles from req_valid against the limit of seven.
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_latency_check
    logic lone;

    assign lone = eligible == (REQUESTERS'(1) << i) && !hold && stage1_port_free && !fill_possible;

    assert property (@(posedge clk) disable iff (!rst_n) lone |-> issue_lookup && lookup_grant[i])
    else $error("txg_xlate: lone request of requester %0d not issued", i);

    assert property (@(posedge clk) disable iff (!rst_n)
      $past(issue_lookup && lookup_grant[i], 5)
      && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
      |-> slot_state[i] != SLOT_BUSY && (slot_state[i] != SLOT_EMPTY || rsp_valid[i]))
    else $error("txg_xlate: lookup of requester %0d not through the pipeline in time", i);
  end

endmodule

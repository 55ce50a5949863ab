// Scheduler and ring state. It keeps the queues' enable and pending bits and
// their counts of packets in flight, and assigns pending queues to free
// walker contexts in round-robin order, one loading context at a time. It
// owns the ring-state memory and serves release write-backs, commits,
// assignment loads and base lookups on its single port, one at a time.
module txg_sched
  import txg_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,
  input  logic exercise_macros,
  input  logic bist_end,

  // Doorbells
  input  logic doorbell_valid,
  input  logic [QUEUE_W-1:0] doorbell_queue,

  // Contexts
  output logic [WALKERS-1:0] assign_valid,
  output queue_state_t assign_state,
  input  logic [WALKERS-1:0] walker_free,
  input  logic [WALKERS-1:0] walker_started,
  output logic [WALKERS-1:0] others_loading,
  input  logic [WALKERS-1:0] release_valid,
  input  queue_state_t [WALKERS-1:0] release_state,
  input  release_cause_t [WALKERS-1:0] release_cause,

  // Registers
  input  logic commit_valid,
  input  queue_state_t commit_state,
  output logic commit_done,
  output logic commit_error,
  input  logic [QUEUES-1:0] enable_set,
  input  logic [QUEUES-1:0] enable_clear,
  input  logic [WALKERS:0] error_valid,
  input  error_report_t [WALKERS:0] error_report,
  output logic [QUEUES-1:0] queue_enable,
  output logic [QUEUES-1:0] queue_pending,
  output logic [QUEUES-1:0] queue_held,

  // Packets in flight
  input  logic packet_start_valid,
  input  logic [QUEUE_W-1:0] packet_start_queue,
  input  logic packet_retire_valid,
  input  logic [QUEUE_W-1:0] packet_retire_queue,

  // Ring base lookup
  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [QUEUE_W-1:0] lookup_queue,
  output logic found_valid,
  output logic [ADDR_W-1:0] found_base,
  output logic [DOMAIN_W-1:0] found_domain,
  output logic [DOMAIN_W-1:0] found_vmid,

  // Ring-state memory
  output logic mem_ce,
  output logic mem_we,
  output logic [6:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  localparam int WALKER_W = WALKERS > 1 ? $clog2(WALKERS) : 1;
  localparam int COUNT_W = 8;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_ASSIGN_BASE,
    READ_ASSIGN_INFO,
    READ_LOOKUP_BASE,
    READ_LOOKUP_INFO
  } read_kind_t;

  typedef enum logic [1:0] {
    SECOND_NONE,
    SECOND_ASSIGN,
    SECOND_LOOKUP,
    SECOND_COMMIT
  } second_t;

  // Word 2q+1: size, avail index, wrap, stage-1 domain, VMID
  function automatic logic [63:0] info_word(
    input logic [SIZE_W-1:0] size,
    input logic [INDEX_W-1:0] index,
    input logic wrap,
    input logic [DOMAIN_W-1:0] domain,
    input logic [DOMAIN_W-1:0] vmid
  );
    return {16'b0, vmid, domain, wrap, index, size};
  endfunction

  // Queue bits
  logic [QUEUES-1:0] enable;
  logic [QUEUES-1:0] pending;
  logic [QUEUES-1:0] enable_next;
  logic [QUEUES-1:0] pending_set;
  logic [QUEUES-1:0] pending_clear;
  logic [QUEUES-1:0] error_clear;
  logic [QUEUES-1:0] held_now;
  logic [QUEUES-1:0] candidates;
  logic any_waiting;

  // Packets in flight
  logic count_clk;
  logic [COUNT_W-1:0] in_flight [QUEUES];
  logic [QUEUES-1:0] in_flight_nonzero;
  logic [QUEUES-1:0] count_up;
  logic start_seen;
  logic retire_seen;
  logic [QUEUE_W-1:0] start_queue;
  logic [QUEUE_W-1:0] retire_queue;
  logic [QUEUES-1:0] count_down;

  // Contexts
  logic [WALKERS-1:0] bound;
  logic [QUEUE_W-1:0] bound_queue [WALKERS];
  logic [WALKERS-1:0] delivered;
  logic [WALKERS-1:0] awaiting_start;
  logic [WALKERS-1:0] reloading;
  logic [WALKERS-1:0] loading;
  logic [WALKERS-1:0] open_context;
  logic [WALKER_W-1:0] chosen_context;
  logic need_context;

  // Release write-backs
  logic [WALKERS-1:0] writeback_pending;
  logic [QUEUE_W-1:0] writeback_queue [WALKERS];
  logic [63:0] writeback_word [WALKERS];
  logic writeback_any;
  logic [WALKER_W-1:0] writeback_chosen;

  // Round-robin pick
  logic [QUEUES-1:0] round_robin_mask;
  logic [QUEUES-1:0] upper_candidates;
  logic pick_valid;
  logic [QUEUE_W-1:0] pick_queue;
  logic [QUEUES-1:0] pick_one_hot;
  logic [QUEUES-1:0] pick_next;
  logic [QUEUES-1:0] pick_source;
  logic source_valid;
  logic [QUEUE_W-1:0] pick_index;

  // Requests waiting for the port
  logic commit_pending;
  queue_state_t commit_held;
  logic lookup_pending;
  logic [QUEUE_W-1:0] lookup_held;

  // Port sequencer
  second_t second;
  logic [QUEUE_W-1:0] second_queue;
  logic [WALKER_W-1:0] assign_context;
  logic [QUEUE_W-1:0] assign_queue;
  logic start_writeback;
  logic start_commit;
  logic start_lookup;
  logic start_assign;
  logic assign_likely;
  logic start_exercise;
  logic port_ce;
  logic port_we;
  logic [6:0] port_addr;
  logic [63:0] port_wdata;
  read_kind_t port_read;
  read_kind_t read_issued;
  read_kind_t read_returning;
  logic [6:0] exercise_addr;
  logic [ADDR_W-1:0] assign_base;

  // Held queues: bound to a context, or with packets in flight
  always_comb begin
    held_now = in_flight_nonzero;
    for (int w = 0; w < WALKERS; w++) begin
      if (bound[w]) begin
        held_now[bound_queue[w]] = 1'b1;
      end
    end
  end

  // Candidates use the registered held bits. A queue becomes held only
  // through an assignment, and no second assignment starts until the first
  // context has started, so the cycle of lag never assigns a queue twice.
  assign candidates = pending & ~queue_held;
  assign any_waiting = |candidates;
  assign loading = awaiting_start | reloading;
  assign open_context = walker_free & ~bound;
  assign need_context = any_waiting && open_context == '0;

  always_comb begin
    chosen_context = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (open_context[w]) begin
        chosen_context = WALKER_W'(w);
      end
    end
  end

  // Enable and pending bits
  always_comb begin
    error_clear = '0;
    for (int i = 0; i <= WALKERS; i++) begin
      if (error_valid[i]) begin
        error_clear[error_report[i].queue] = 1'b1;
      end
    end

    pending_set = '0;
    if (doorbell_valid) begin
      pending_set[doorbell_queue] = 1'b1;
    end
    for (int w = 0; w < WALKERS; w++) begin
      if (release_valid[w] && release_cause[w] == RELEASE_BUDGET) begin
        pending_set[release_state[w].queue] = 1'b1;
      end
    end
    pending_set = pending_set & enable;

    pending_clear = start_assign ? pick_one_hot : '0;

    enable_next = (enable | enable_set) & ~enable_clear & ~error_clear;
    if (bist_end) begin
      enable_next = '0;
    end
  end

  // A doorbell in the cycle of the assignment leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      pending <= '0;
    end else begin
      enable <= enable_next;
      pending <= ((pending & ~pending_clear) | pending_set) & enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_held <= '0;
    end else begin
      queue_held <= held_now;
    end
  end

  assign queue_enable = enable;
  assign queue_pending = pending;

  // Pending implies enabled, so the candidates need not look at enables
  assert property (@(posedge clk) disable iff (!rst_n) (pending & ~enable) == '0)
    else $error("pending bit set on a disabled queue");

  // Packets in flight for each queue. Starts and retires are registered
  // first, so a retire releases its queue one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      retire_seen <= 1'b0;
    end else begin
      start_seen <= packet_start_valid;
      retire_seen <= packet_retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_queue <= packet_start_queue;
    retire_queue <= packet_retire_queue;
  end

  txg_icg u_count_gate (
    .clk(clk),
    .enable(start_seen || retire_seen),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  // A start and a retire of one queue in one cycle cancel
  always_ff @(posedge count_clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        in_flight[q] <= '0;
      end else if (count_up[q] && !count_down[q]) begin
        in_flight[q] <= in_flight[q] + 1'b1;
      end else if (count_down[q] && !count_up[q]) begin
        in_flight[q] <= in_flight[q] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_up[q] = start_seen && start_queue == QUEUE_W'(q);
      count_down[q] = retire_seen && retire_queue == QUEUE_W'(q);
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      in_flight_nonzero[q] = in_flight[q] != '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   retire_seen && !(start_seen && start_queue == retire_queue)
                   |-> in_flight[retire_queue] != '0)
    else $error("packet retired for queue %0d with none in flight", retire_queue);

  assert property (@(posedge clk) disable iff (!rst_n)
                   start_seen |-> in_flight[start_queue] != '1)
    else $error("in-flight count of queue %0d overflows", start_queue);

  // Round-robin pick in two register stages: the candidates with the
  // pointer applied, then the lowest of them. Every use rechecks the pick
  // against the live candidates.
  assign upper_candidates = candidates & round_robin_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_source <= '0;
      source_valid <= 1'b0;
    end else begin
      pick_source <= upper_candidates != '0 ? upper_candidates : candidates;
      source_valid <= any_waiting && !start_assign;
    end
  end

  always_comb begin
    pick_next = pick_source & (~pick_source + 1'b1);
    pick_index = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (pick_source[q]) begin
        pick_index = QUEUE_W'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_queue <= '0;
      pick_one_hot <= '0;
    end else begin
      pick_valid <= source_valid && !start_assign;
      pick_queue <= pick_index;
      pick_one_hot <= pick_next;
    end
  end

  // Context bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= '0;
      delivered <= '0;
      awaiting_start <= '0;
      reloading <= '0;
      round_robin_mask <= '1;
    end else begin
      if (start_assign) begin
        for (int q = 0; q < QUEUES; q++) begin
          round_robin_mask[q] <= QUEUE_W'(q) > pick_queue;
        end
        reloading <= '0;
      end
      for (int w = 0; w < WALKERS; w++) begin
        if (start_assign && chosen_context == WALKER_W'(w)) begin
          bound[w] <= 1'b1;
          delivered[w] <= 1'b0;
          awaiting_start[w] <= 1'b1;
        end else begin
          if (assign_valid[w]) begin
            delivered[w] <= 1'b1;
          end
          if (delivered[w] && walker_free[w] && !writeback_pending[w] && !release_valid[w]) begin
            bound[w] <= 1'b0;
            delivered[w] <= 1'b0;
          end
          if (release_valid[w] || (delivered[w] && walker_started[w])) begin
            awaiting_start[w] <= 1'b0;
          end
        end
        if (release_valid[w] && release_cause[w] == RELEASE_BUDGET) begin
          reloading[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (start_assign && chosen_context == WALKER_W'(w)) begin
        bound_queue[w] <= pick_queue;
      end
    end
  end

  // A context at its budget keeps walking while another one loads, or
  // while no queue is waiting for a context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      others_loading <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        others_loading[w] <= (loading & ~(WALKERS'(1) << w)) != '0 || !need_context;
      end
    end
  end

  // Release write-backs, one buffered per context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        if (release_valid[w]) begin
          writeback_pending[w] <= 1'b1;
        end else if (start_writeback && writeback_chosen == WALKER_W'(w)) begin
          writeback_pending[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (release_valid[w]) begin
        writeback_queue[w] <= release_state[w].queue;
        writeback_word[w] <= info_word(release_state[w].size,
                                        release_state[w].index,
                                        release_state[w].wrap,
                                        release_state[w].domain,
                                        release_state[w].vmid);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (release_valid & writeback_pending) == '0)
    else $error("release while the previous write-back waits");

  assign writeback_any = writeback_pending != '0;

  always_comb begin
    writeback_chosen = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (writeback_pending[w]) begin
        writeback_chosen = WALKER_W'(w);
      end
    end
  end

  // Commits and lookups wait in one register each
  assign lookup_ready = !lookup_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      lookup_pending <= 1'b0;
    end else begin
      if (commit_valid) begin
        commit_pending <= 1'b1;
      end else if (start_commit) begin
        commit_pending <= 1'b0;
      end
      if (lookup_valid && lookup_ready) begin
        lookup_pending <= 1'b1;
      end else if (start_lookup) begin
        lookup_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_held <= commit_state;
    end
    if (lookup_valid && lookup_ready) begin
      lookup_held <= lookup_queue;
    end
  end

  // Commit answer
  // A commit is answered in the cycle in which it starts, and from then on
  // both of its writes go through even if a core reset comes. It does not
  // start while the reset is asserted, so a commit that the reset cuts
  // writes neither word and gets no answer here.
  assign commit_done = start_commit;
  assign commit_error = queue_held[commit_held.queue];

  // Port sequencer: the second word of a two-word access goes first, then
  // write-backs, commits, lookups and assignments
  assign assign_likely = pick_valid && awaiting_start == '0 && open_context != '0;

  always_comb begin
    start_writeback = 1'b0;
    start_commit = 1'b0;
    start_lookup = 1'b0;
    start_assign = 1'b0;
    start_exercise = 1'b0;
    if (second == SECOND_NONE) begin
      if (writeback_any) begin
        start_writeback = 1'b1;
      end else if (commit_pending && rst_n) begin
        start_commit = 1'b1;
      end else if (lookup_pending) begin
        start_lookup = 1'b1;
      end else if (assign_likely && (candidates & pick_one_hot) != '0) begin
        start_assign = 1'b1;
      end else if (exercise_macros) begin
        start_exercise = 1'b1;
      end
    end
  end

  always_comb begin
    port_ce = 1'b1;
    port_we = 1'b0;
    port_addr = '0;
    port_wdata = '0;
    port_read = READ_NONE;
    case (second)
      SECOND_ASSIGN: begin
        port_addr = {second_queue, 1'b1};
        port_read = READ_ASSIGN_INFO;
      end
      SECOND_LOOKUP: begin
        port_addr = {second_queue, 1'b1};
        port_read = READ_LOOKUP_INFO;
      end
      SECOND_COMMIT: begin
        port_we = 1'b1;
        port_addr = {second_queue, 1'b1};
        port_wdata = info_word(commit_held.size,
                               commit_held.index,
                               commit_held.wrap,
                               commit_held.domain,
                               commit_held.vmid);
      end
      default: begin
        if (start_writeback) begin
          port_we = 1'b1;
          port_addr = {writeback_queue[writeback_chosen], 1'b1};
          port_wdata = writeback_word[writeback_chosen];
        end else if (start_commit) begin
          port_ce = !queue_held[commit_held.queue];
          port_we = 1'b1;
          port_addr = {commit_held.queue, 1'b0};
          port_wdata = commit_held.base;
        end else if (start_lookup) begin
          port_addr = {lookup_held, 1'b0};
          port_read = READ_LOOKUP_BASE;
        end else begin
          // The address does not wait for the recheck of the pick, which
          // is the late signal here, so an idle read may use the pick's word.
          port_addr = assign_likely ? {pick_queue, 1'b0} : exercise_addr;
          port_ce = start_assign || start_exercise;
          port_read = start_assign ? READ_ASSIGN_BASE : READ_NONE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= SECOND_NONE;
      exercise_addr <= '0;
    end else begin
      second <= SECOND_NONE;
      if (start_commit && !queue_held[commit_held.queue]) begin
        second <= SECOND_COMMIT;
      end
      if (start_lookup) begin
        second <= SECOND_LOOKUP;
      end
      if (start_assign) begin
        second <= SECOND_ASSIGN;
      end
      if (start_exercise) begin
        exercise_addr <= exercise_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_commit) begin
      second_queue <= commit_held.queue;
    end else if (start_lookup) begin
      second_queue <= lookup_held;
    end else if (start_assign) begin
      second_queue <= pick_queue;
    end
    if (start_assign) begin
      assign_queue <= pick_queue;
      assign_context <= chosen_context;
    end
  end

  // A commit takes effect only on a queue that is neither held nor being
  // loaded. The load of an assignment otherwise reads the old ring state and
  // its context later writes the old ring's index back over the new one.
  logic assign_loading;

  assign assign_loading = second == SECOND_ASSIGN
                        || read_issued == READ_ASSIGN_BASE
                        || read_issued == READ_ASSIGN_INFO
                        || read_returning == READ_ASSIGN_BASE
                        || read_returning == READ_ASSIGN_INFO;

  assert property (@(posedge clk) disable iff (!rst_n)
                   start_commit && !queue_held[commit_held.queue]
                   |-> !held_now[commit_held.queue]
                       && !(assign_loading && assign_queue == commit_held.queue))
    else $error("commit of queue %0d accepted while it is held or being loaded", commit_held.queue);

  // Memory port registers
  // The second word of a commit is written even when the core reset comes
  // between the two words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= second == SECOND_COMMIT;
      mem_we <= second == SECOND_COMMIT;
      read_issued <= READ_NONE;
      read_returning <= READ_NONE;
    end else begin
      mem_ce <= port_ce;
      mem_we <= port_we;
      read_issued <= port_read;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= port_addr;
    mem_wdata <= port_wdata;
  end

  // Read data, two cycles after the access is chosen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid <= '0;
      found_valid <= 1'b0;
    end else begin
      assign_valid <= '0;
      found_valid <= 1'b0;
      if (read_returning == READ_ASSIGN_INFO) begin
        assign_valid[assign_context] <= 1'b1;
      end
      if (read_returning == READ_LOOKUP_INFO) begin
        found_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (read_returning)
      READ_ASSIGN_BASE: begin
        assign_base <= mem_rdata;
      end
      READ_ASSIGN_INFO: begin
        assign_state.queue <= assign_queue;
        assign_state.base <= assign_base;
        assign_state.size <= mem_rdata[15:0];
        assign_state.index <= mem_rdata[30:16];
        assign_state.wrap <= mem_rdata[31];
        assign_state.domain <= mem_rdata[39:32];
        assign_state.vmid <= mem_rdata[47:40];
      end
      READ_LOOKUP_BASE: begin
        found_base <= mem_rdata;
      end
      READ_LOOKUP_INFO: begin
        found_domain <= mem_rdata[39:32];
        found_vmid <= mem_rdata[47:40];
      end
      default: begin
      end
    endcase
  end

endmodule

// Walker context. On assignment it loads a queue's ring state, prefetches
// descriptors into a 16-entry window and checks the head against the wrap
// counter in a one-cycle loop, following chains and indirect tables in ring
// order. Each buffer is cut at 4 KB pages, every piece is translated and
// queued as a segment, and the queue is released with its new avail index
// when the ring runs empty, at the budget or on an error.
module txg_walker
  import txg_pkg::*;
#(
  parameter int CONTEXT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  // Scheduler
  input  logic assign_valid,
  input  queue_state_t assign_state,
  output logic free,
  output logic started,
  input  logic others_loading,
  output logic release_valid,
  output queue_state_t release_state,
  output release_cause_t release_cause,

  // Descriptor fetches
  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [1:0] ar_beats_minus_one,
  input  logic r_valid,
  input  logic [DATA_W-1:0] r_data,
  input  logic r_error,
  input  logic r_last,

  // Translation
  output logic xlate_req_valid,
  input  logic xlate_req_ready,
  output xlate_request_t xlate_req,
  input  logic xlate_rsp_valid,
  input  xlate_response_t xlate_rsp,
  output logic retire_valid,
  output logic retire_epoch,

  // Segments
  output logic segment_valid,
  input  logic segment_ready,
  output segment_t segment,

  // Errors
  output logic error_valid,
  output error_report_t error_report
);

  localparam int WINDOW = 16;
  localparam int WINDOW_W = 4;
  localparam int FETCHES = 8;
  localparam int FETCH_W = 3;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_W = 2;
  localparam int STORE = SEGMENTS - 1;
  localparam int STORE_W = 2;
  localparam int TABLE_W = 28;
  localparam int BUDGET_W = $clog2(DESC_BUDGET) + 1;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [31:0] length;
    logic [BUFFER_ID_W-1:0] buffer_id;
    logic next;
    logic indirect;
    logic avail;
    logic used;
  } descriptor_t;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_WALK,
    CONTEXT_DRAIN
  } context_state_t;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_CHECK,
    STAGE_BUFFER,
    STAGE_FLUSH,
    STAGE_FINAL,
    STAGE_REPORT,
    STAGE_RELEASE
  } stage_state_t;

  typedef enum logic [1:0] {
    COMMAND_DESCRIPTOR,
    COMMAND_EMPTY,
    COMMAND_ERROR
  } command_t;

  function automatic descriptor_t unpack(input logic [127:0] raw);
    descriptor_t result;
    result.addr = raw[63:0];
    result.length = raw[95:64];
    result.buffer_id = raw[111:96];
    result.next = raw[112 + FLAG_NEXT];
    result.indirect = raw[112 + FLAG_INDIRECT];
    result.avail = raw[112 + FLAG_AVAIL];
    result.used = raw[112 + FLAG_USED];
    return result;
  endfunction

  // Context
  context_state_t context_state;
  logic restart;
  queue_state_t ring;
  logic [INDEX_W-1:0] last_index;

  // Ring index loop
  logic [INDEX_W-1:0] index;
  logic wrap;
  logic retried;

  // Chain
  logic table_mode;
  logic chain_open;
  logic [SIZE_W-1:0] chain_count;
  logic [INDEX_W-1:0] head_index;
  logic head_wrap;
  logic [BUFFER_ID_W-1:0] chain_buffer_id;
  logic chain_has_segment;
  logic fault_pending;
  logic [BUDGET_W-1:0] budget_count;
  logic budget_reached;
  logic [ADDR_W-1:0] table_cursor;
  logic [ADDR_W-1:0] table_addr;
  logic [TABLE_W-1:0] table_left;

  // Window
  logic window_clk;
  descriptor_t window [WINDOW];
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] entry_error;
  logic [WINDOW-1:0] entry_fault;
  logic [WINDOW-1:0] entry_hole;
  logic [WINDOW_W-1:0] read_pointer;
  logic [WINDOW_W-1:0] fill_pointer;
  logic [WINDOW_W:0] reserved;
  logic [WINDOW_W:0] window_free;
  logic [WINDOW_W:0] lap_limit;
  logic [WINDOW_W:0] lap_left;
  logic [WINDOW_W:0] lap_room;

  // Fetch planning
  logic [ADDR_W-1:0] fetch_addr;
  logic [TABLE_W-1:0] fetch_remaining;
  logic fetch_stopped;
  logic [3:0] align_limit;
  logic [3:0] page_limit;
  logic [3:0] end_limit;
  logic [3:0] fetch_want;
  logic [3:0] fetch_size;
  logic [3:0] fetch_threshold;
  logic plan_ready;
  logic [3:0] plan_next_size;
  logic plan_hole;
  logic hole_needed;
  logic [WINDOW_W:0] window_room;
  logic plan_wraps;
  logic fetch_wanted;
  logic [7:0] plan_offset;
  logic [3:0] plan_size;

  // Fetches in flight
  logic [3:0] pending_size [FETCHES];
  logic [FETCHES-1:0] pending_skip;
  logic [FETCHES-1:0] pending_fault;
  logic [FETCHES-1:0] pending_epoch;
  logic [FETCHES-1:0] pending_dropped;
  logic [FETCH_W-1:0] pending_read;
  logic [FETCH_W-1:0] pending_write;
  logic [FETCH_W:0] pending_count;
  logic [3:0] head_written;
  logic head_first_beat;

  // Translation port
  logic lookup_active;
  logic lookup_for_fetch;
  logic lookup_stale;
  logic prefer_fetch;
  logic lookup_free;
  logic segment_wanted;
  logic grant_fetch;
  logic grant_segment;
  logic fetch_response;
  logic fetch_accept;
  logic fetch_discard;
  logic segment_response;

  // Retirement
  logic [3:0] retire_count [2];
  logic retire_zero;
  logic retire_one;

  // Loop decision
  descriptor_t head;
  logic head_present;
  logic head_available;
  logic skip_hole;
  logic loop_enable;
  logic at_last;
  logic consume;
  logic refetch;
  logic stop;
  command_t stop_command;
  error_cause_t stop_cause;
  logic [ADDR_W-1:0] slot_addr;
  logic [ADDR_W-1:0] guest_addr_next;

  // Descriptor stage
  stage_state_t stage_state;
  stage_state_t stage_next;
  command_t command;
  logic buffer_next;
  logic buffer_indirect;
  logic from_table;
  logic table_last;
  logic [ADDR_W-1:0] guest_addr;
  error_cause_t command_cause;
  logic [ADDR_W-1:0] cursor;
  logic [31:0] remaining;
  logic chain_end;
  logic abort;
  logic [INDEX_W-1:0] release_index;
  logic release_wrap;
  logic [12:0] page_room;
  logic piece_is_rest;
  logic [12:0] piece;
  logic check_chain_end;
  logic bad_table;
  logic buffer_advance;
  logic hold_fresh;
  logic direct_lookup;
  logic [SEGMENT_W:0] segment_room;
  logic close_chain;
  logic start_abort;
  error_cause_t abort_cause;
  logic [ADDR_W-1:0] abort_addr;
  logic release_now;
  logic set_fault;

  // Segment output
  logic segment_clk;
  segment_t held;
  logic held_valid;
  segment_t fresh;
  segment_t store [STORE];
  logic [STORE_W-1:0] store_read;
  logic [STORE_W-1:0] store_write;
  logic [STORE_W-1:0] store_count;
  logic head_valid;
  logic head_from_push;
  logic head_from_store;
  logic store_push;
  logic [SEGMENT_W:0] segment_count;
  logic [SEGMENT_W:0] segment_last_count;
  logic segment_space;
  logic push;
  segment_t push_record;
  logic push_from_held;
  logic segment_pop;

  // Flushes
  logic flush_ring;
  logic flush_table;
  logic flush_drop;
  logic flush_now;

  // Fill side
  logic beat;
  logic fault_head;
  logic write_enable;
  logic [3:0] fetch_left;
  logic lo_write;
  logic hi_write;
  logic marker_write;
  logic hole_write;
  logic [WINDOW_W-1:0] even_slot;
  logic [WINDOW_W-1:0] odd_slot;
  logic [WINDOW_W-1:0] hi_slot;
  logic [WINDOW-1:0] data_write;
  logic [WINDOW-1:0] flag_write;
  logic flush_parity;
  logic pending_pop;
  logic drained;

  // Head of window
  assign head = window[read_pointer];
  assign head_present = entry_valid[read_pointer];
  assign head_available = head.avail == wrap && head.used != wrap;
  assign at_last = index == last_index;
  assign slot_addr = ring.base + {{(ADDR_W - INDEX_W - 4){1'b0}}, index, 4'b0000};
  assign guest_addr_next = table_mode ? table_cursor : slot_addr;
  assign loop_enable = context_state == CONTEXT_WALK
                     && stage_state == STAGE_IDLE
                     && !restart
                     && head_present
                     && !entry_hole[read_pointer];
  assign skip_hole = context_state == CONTEXT_WALK
                   && !restart
                   && head_present
                   && entry_hole[read_pointer];

  // Loop decision
  always_comb begin
    consume = 1'b0;
    refetch = 1'b0;
    stop = 1'b0;
    stop_command = COMMAND_ERROR;
    stop_cause = ERROR_UNAVAILABLE;
    if (loop_enable) begin
      if (entry_error[read_pointer]) begin
        stop = 1'b1;
        stop_cause = entry_fault[read_pointer] ? ERROR_DESC_FAULT : ERROR_DESC_READ;
      end else if (table_mode || head_available) begin
        consume = 1'b1;
      end else if (!retried) begin
        refetch = 1'b1;
      end else begin
        stop = 1'b1;
        stop_command = chain_open ? COMMAND_ERROR : COMMAND_EMPTY;
      end
    end
  end

  // Ring index loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      wrap <= 1'b1;
      retried <= 1'b0;
    end else if (assign_valid) begin
      index <= assign_state.index;
      wrap <= assign_state.wrap;
      retried <= 1'b0;
    end else if (consume && !table_mode) begin
      index <= at_last ? '0 : index + 1'b1;
      wrap <= wrap ^ at_last;
      retried <= 1'b0;
    end else if (refetch) begin
      retried <= 1'b1;
    end
  end

  // Index steps by one and wraps exactly at the ring size
  property index_step;
    @(posedge clk) disable iff (!rst_n)
    !assign_valid |=> (index == $past(index) && wrap == $past(wrap))
      || ($past(index) != $past(last_index) && index == $past(index) + 1'b1 && wrap == $past(wrap))
      || ($past(index) == $past(last_index) && index == '0 && wrap != $past(wrap));
  endproperty

  assert property (index_step)
    else $error("context %0d: ring index left its one-step loop", CONTEXT);

  // Context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_state <= CONTEXT_IDLE;
      free <= 1'b1;
      restart <= 1'b0;
    end else begin
      restart <= 1'b0;
      case (context_state)
        CONTEXT_IDLE: begin
          if (assign_valid) begin
            context_state <= CONTEXT_WALK;
            free <= 1'b0;
            restart <= 1'b1;
          end
        end
        CONTEXT_WALK: begin
          if (stage_state == STAGE_RELEASE) begin
            context_state <= CONTEXT_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            context_state <= CONTEXT_IDLE;
            free <= 1'b1;
          end
        end
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) assign_valid |-> context_state == CONTEXT_IDLE)
    else $error("context %0d: assigned while busy", CONTEXT);

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      ring <= assign_state;
      last_index <= INDEX_W'(assign_state.size - 1'b1);
      lap_limit <= assign_state.size < SIZE_W'(WINDOW)
                 ? (WINDOW_W + 1)'(assign_state.size)
                 : (WINDOW_W + 1)'(WINDOW);
    end
  end

  // Chain bookkeeping
  assign budget_reached = budget_count >= BUDGET_W'(DESC_BUDGET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_mode <= 1'b0;
      chain_open <= 1'b0;
      chain_has_segment <= 1'b0;
      fault_pending <= 1'b0;
      budget_count <= '0;
    end else if (assign_valid) begin
      table_mode <= 1'b0;
      chain_open <= 1'b0;
      chain_has_segment <= 1'b0;
      fault_pending <= 1'b0;
      budget_count <= '0;
    end else begin
      if (consume && !table_mode) begin
        if (!budget_reached) begin
          budget_count <= budget_count + 1'b1;
        end
        if (!chain_open) begin
          chain_open <= 1'b1;
          chain_has_segment <= 1'b0;
          fault_pending <= 1'b0;
        end
      end
      if (flush_table) begin
        table_mode <= 1'b1;
      end
      if (set_fault) begin
        fault_pending <= 1'b1;
      end
      if (buffer_advance) begin
        chain_has_segment <= 1'b1;
      end
      if (close_chain) begin
        chain_open <= 1'b0;
        table_mode <= 1'b0;
      end
      if (stage_state == STAGE_RELEASE) begin
        chain_open <= 1'b0;
        table_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !table_mode) begin
      chain_buffer_id <= head.buffer_id;
      if (chain_open) begin
        chain_count <= chain_count + 1'b1;
      end else begin
        chain_count <= SIZE_W'(1);
        head_index <= index;
        head_wrap <= wrap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_table) begin
      table_cursor <= cursor;
      table_addr <= cursor;
      table_left <= remaining[31:4];
    end else if (consume && table_mode) begin
      table_cursor <= table_cursor + ADDR_W'(16);
      table_left <= table_left - 1'b1;
    end
  end

  // Descriptor stage command
  always_ff @(posedge clk) begin
    if (consume || stop) begin
      command <= consume ? COMMAND_DESCRIPTOR : stop_command;
      command_cause <= stop_cause;
      buffer_next <= head.next;
      buffer_indirect <= head.indirect;
      from_table <= table_mode;
      table_last <= table_left == TABLE_W'(1);
      guest_addr <= guest_addr_next;
    end
  end

  // Buffer pieces, cut at 4 KB. The size is registered because it is used
  // only at the answer to the piece's lookup, cycles after the cursor moves.
  assign page_room = 13'd4096 - {1'b0, cursor[11:0]};

  always_ff @(posedge clk) begin
    piece_is_rest <= remaining <= {19'b0, page_room};
    piece <= remaining <= {19'b0, page_room} ? remaining[12:0] : page_room;
  end

  assign check_chain_end = from_table ? table_last : !buffer_next;
  assign bad_table = remaining == '0
                   || remaining[3:0] != '0
                   || cursor[3:0] != '0;
  assign release_now = budget_reached && !others_loading;

  // Descriptor stage decisions
  always_comb begin
    stage_next = stage_state;
    buffer_advance = 1'b0;
    hold_fresh = 1'b0;
    set_fault = 1'b0;
    close_chain = 1'b0;
    start_abort = 1'b0;
    abort_cause = command_cause;
    abort_addr = guest_addr;
    flush_table = 1'b0;
    push = 1'b0;
    push_from_held = 1'b0;
    push_record = held;
    push_record.last = 1'b0;
    case (stage_state)
      STAGE_IDLE: begin
        if (consume || stop) begin
          stage_next = STAGE_CHECK;
        end
      end
      STAGE_CHECK: begin
        case (command)
          COMMAND_EMPTY: begin
            stage_next = STAGE_RELEASE;
          end
          COMMAND_ERROR: begin
            // A read error or fault on a table entry is reported at the
            // table's own address, whichever beat or page it falls on
            if (from_table) begin
              abort_addr = table_addr;
            end
            if (chain_open) begin
              start_abort = 1'b1;
            end else begin
              stage_next = STAGE_REPORT;
            end
          end
          default: begin
            if (buffer_indirect) begin
              if (from_table || buffer_next) begin
                start_abort = 1'b1;
                abort_cause = ERROR_FORMAT;
              end else if (bad_table) begin
                start_abort = 1'b1;
                abort_cause = ERROR_FORMAT;
                abort_addr = cursor;
              end else begin
                flush_table = 1'b1;
                stage_next = STAGE_IDLE;
              end
            end else if (!from_table && buffer_next && chain_count == ring.size) begin
              start_abort = 1'b1;
              abort_cause = ERROR_CHAIN_LENGTH;
            end else if (remaining == '0 || fault_pending) begin
              if (!check_chain_end) begin
                stage_next = STAGE_IDLE;
              end else if (fault_pending && held_valid) begin
                stage_next = STAGE_FLUSH;
              end else begin
                stage_next = STAGE_FINAL;
              end
            end else begin
              stage_next = STAGE_BUFFER;
            end
          end
        endcase
        if (start_abort) begin
          stage_next = held_valid ? STAGE_FLUSH : STAGE_FINAL;
        end
      end
      STAGE_BUFFER: begin
        if (segment_response) begin
          if (xlate_rsp.fault) begin
            set_fault = 1'b1;
            if (!chain_end) begin
              stage_next = STAGE_IDLE;
            end else begin
              stage_next = held_valid ? STAGE_FLUSH : STAGE_FINAL;
            end
          end else begin
            buffer_advance = 1'b1;
            if (piece_is_rest && chain_end) begin
              push = 1'b1;
              push_record = fresh;
              push_record.last = 1'b1;
              close_chain = 1'b1;
              stage_next = release_now ? STAGE_RELEASE : STAGE_IDLE;
            end else begin
              hold_fresh = 1'b1;
              if (piece_is_rest) begin
                stage_next = STAGE_IDLE;
              end
            end
          end
        end
      end
      STAGE_FLUSH: begin
        if (segment_space) begin
          push = 1'b1;
          push_from_held = 1'b1;
          stage_next = STAGE_FINAL;
        end
      end
      STAGE_FINAL: begin
        if (segment_space) begin
          push = 1'b1;
          if (abort || fault_pending) begin
            push_record = '0;
            push_record.error = 1'b1;
            push_record.first = !chain_has_segment;
          end else if (held_valid) begin
            push_from_held = 1'b1;
          end else begin
            push_record = '0;
            push_record.first = 1'b1;
          end
          push_record.last = 1'b1;
          push_record.write_used = !abort;
          if (abort) begin
            stage_next = STAGE_REPORT;
          end else begin
            close_chain = 1'b1;
            stage_next = release_now ? STAGE_RELEASE : STAGE_IDLE;
          end
        end
      end
      STAGE_REPORT: begin
        stage_next = STAGE_RELEASE;
      end
      default: begin
        stage_next = STAGE_IDLE;
      end
    endcase

    // The held piece is not the last once another lookup starts
    if (grant_segment && held_valid) begin
      push = 1'b1;
      push_from_held = 1'b1;
    end

    // Completion fields ride on every record
    push_record.queue = ring.queue;
    push_record.head_index = head_index;
    push_record.head_wrap = head_wrap;
    push_record.buffer_id = chain_buffer_id;
  end

  // A piece just translated
  always_comb begin
    fresh = '0;
    fresh.page = xlate_rsp.page;
    fresh.offset = cursor[11:0];
    fresh.length = piece;
    fresh.first = !chain_has_segment;
    fresh.epoch = xlate_rsp.epoch;
    fresh.write_used = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= STAGE_IDLE;
      abort <= 1'b0;
      error_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      stage_state <= stage_next;
      error_valid <= stage_state == STAGE_REPORT;
      release_valid <= stage_state == STAGE_RELEASE;
      if (start_abort) begin
        abort <= 1'b1;
      end else if (stage_state == STAGE_RELEASE) begin
        abort <= 1'b0;
      end
    end
  end

  // Buffer cursor, loaded as the descriptor is taken. A piece short of the
  // rest ends on a page boundary, so the cursor moves to the next page.
  always_ff @(posedge clk) begin
    if (consume) begin
      cursor <= head.addr;
      remaining <= head.length;
    end else if (buffer_advance && !piece_is_rest) begin
      cursor <= {cursor[ADDR_W-1:OFFSET_W] + 1'b1, {OFFSET_W{1'b0}}};
      remaining <= remaining - {19'b0, piece};
    end
    if (stage_state == STAGE_CHECK) begin
      chain_end <= check_chain_end;
    end
  end

  // Reports to the scheduler and registers, qualified by their pulses
  always_ff @(posedge clk) begin
    if (stage_state == STAGE_CHECK) begin
      error_report.queue <= ring.queue;
      error_report.cause <= abort_cause;
      error_report.addr <= abort_addr;
      if (command == COMMAND_EMPTY) begin
        release_cause <= RELEASE_EMPTY;
      end else if (command == COMMAND_ERROR || start_abort) begin
        release_cause <= RELEASE_ERROR;
      end else begin
        release_cause <= RELEASE_BUDGET;
      end
    end
    if (stage_state == STAGE_RELEASE) begin
      release_index <= chain_open ? head_index : index;
      release_wrap <= chain_open ? head_wrap : wrap;
    end
  end

  always_comb begin
    release_state = ring;
    release_state.index = release_index;
    release_state.wrap = release_wrap;
  end

  // Flushes restart the window
  assign flush_ring = restart
                    || refetch
                    || (close_chain && table_mode && !release_now);
  assign flush_drop = stage_state == STAGE_RELEASE;
  assign flush_parity = flush_table ? cursor[4] : slot_addr[4];
  assign flush_now = flush_ring || flush_table || flush_drop;

  // Next fetch: at most 4 beats, cut at 4 KB and at the end of the ring or table
  assign align_limit = fetch_addr[4] ? 4'd7 : 4'd8;
  assign page_limit = fetch_addr[11:7] == 5'h1f ? 4'd8 - {1'b0, fetch_addr[6:4]} : 4'd8;
  assign end_limit = fetch_remaining < TABLE_W'(8) ? fetch_remaining[3:0] : 4'd8;
  assign window_free = (WINDOW_W + 1)'(WINDOW) - reserved;
  assign hole_needed = fetch_addr[4] != (read_pointer[0] ^ reserved[0]);
  // A small ring is fetched at most one lap ahead of the head. A slot
  // fetched two laps ahead can still hold the descriptor of two laps back,
  // whose wrap bit matches, while that descriptor's used write is in flight.
  assign lap_room = table_mode ? (WINDOW_W + 1)'(WINDOW) : lap_left;

  always_comb begin
    window_room = window_free > (WINDOW_W + 1)'(hole_needed)
                ? window_free - (WINDOW_W + 1)'(hole_needed)
                : '0;
    if (lap_room < window_room) begin
      window_room = lap_room;
    end
  end

  always_comb begin
    fetch_want = align_limit;
    if (page_limit < fetch_want) begin
      fetch_want = page_limit;
    end
    if (end_limit < fetch_want) begin
      fetch_want = end_limit;
    end
    fetch_size = window_room < {1'b0, fetch_want} ? window_room[3:0] : fetch_want;
    fetch_threshold = fetch_addr[4] || fetch_want < 4'd2 ? 4'd1 : 4'd2;
  end

  // Fetch plan, registered to keep the grant path short. A plan made while
  // a fetch lookup was open, or in the cycle of a grant or flush, is void.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_ready <= 1'b0;
    end else begin
      plan_ready <= context_state == CONTEXT_WALK
                  && !restart
                  && !fetch_stopped
                  && !flush_now
                  && !grant_fetch
                  && !(lookup_active && lookup_for_fetch)
                  && fetch_size != '0
                  && fetch_size >= fetch_threshold
                  && pending_count < (FETCH_W + 1)'(FETCHES);
    end
  end

  always_ff @(posedge clk) begin
    plan_next_size <= fetch_size;
    plan_hole <= hole_needed;
    plan_wraps <= !table_mode
                && fetch_remaining[TABLE_W-1:4] == '0
                && fetch_remaining[3:0] == fetch_size;
  end

  assign fetch_wanted = plan_ready
                      && !ar_valid
                      && !(lookup_active && lookup_for_fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stopped <= 1'b1;
    end else if (flush_ring || flush_table) begin
      fetch_stopped <= 1'b0;
    end else if (flush_drop || assign_valid || (fetch_accept && xlate_rsp.fault)) begin
      fetch_stopped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_ring) begin
      fetch_addr <= slot_addr;
      fetch_remaining <= TABLE_W'(ring.size - {1'b0, index});
    end else if (flush_table) begin
      fetch_addr <= cursor;
      fetch_remaining <= remaining[31:4];
    end else if (grant_fetch) begin
      if (plan_wraps) begin
        fetch_addr <= ring.base;
        fetch_remaining <= TABLE_W'(ring.size);
      end else begin
        fetch_addr <= fetch_addr + {{(ADDR_W - 8){1'b0}}, plan_next_size, 4'b0000};
        fetch_remaining <= fetch_remaining - TABLE_W'(plan_next_size);
      end
    end
    if (grant_fetch) begin
      plan_offset <= fetch_addr[11:4];
      plan_size <= plan_next_size;
    end
  end

  // Translation port, shared by fetches and buffer pieces
  assign lookup_free = !xlate_req_valid && (!lookup_active || xlate_rsp_valid);
  assign direct_lookup = stage_state == STAGE_CHECK
                       && command == COMMAND_DESCRIPTOR
                       && !buffer_indirect
                       && remaining != '0
                       && !fault_pending
                       && !(!from_table && buffer_next && chain_count == ring.size);
  assign segment_room = (SEGMENT_W + 1)'(SEGMENTS) - (SEGMENT_W + 1)'(held_valid);
  assign segment_wanted = (direct_lookup
                           || (stage_state == STAGE_BUFFER && !(lookup_active && !lookup_for_fetch)))
                        && segment_count < segment_room;
  assign grant_fetch = lookup_free && fetch_wanted && (!segment_wanted || prefer_fetch);
  assign grant_segment = lookup_free && segment_wanted && !grant_fetch;
  assign fetch_response = xlate_rsp_valid && lookup_active && lookup_for_fetch;
  assign fetch_discard = fetch_response && lookup_stale;
  assign fetch_accept = fetch_response && !fetch_discard;
  assign segment_response = xlate_rsp_valid && lookup_active && !lookup_for_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlate_req_valid <= 1'b0;
      lookup_active <= 1'b0;
      lookup_for_fetch <= 1'b0;
      lookup_stale <= 1'b0;
      prefer_fetch <= 1'b0;
    end else begin
      if (grant_fetch || grant_segment) begin
        xlate_req_valid <= 1'b1;
        lookup_active <= 1'b1;
        lookup_for_fetch <= grant_fetch;
        lookup_stale <= flush_now;
        prefer_fetch <= grant_segment;
      end else begin
        if (xlate_req_ready) begin
          xlate_req_valid <= 1'b0;
        end
        if (xlate_rsp_valid) begin
          lookup_active <= 1'b0;
        end
        if (flush_now) begin
          lookup_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fetch || grant_segment) begin
      xlate_req.page <= grant_fetch ? fetch_addr[ADDR_W-1:OFFSET_W] : cursor[ADDR_W-1:OFFSET_W];
      xlate_req.domain <= ring.domain;
      xlate_req.vmid <= ring.vmid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) xlate_rsp_valid |-> lookup_active)
    else $error("context %0d: translation answer without a request", CONTEXT);

  // A buffer lookup is never left behind by a release
  assert property (@(posedge clk) disable iff (!rst_n)
                   stage_state == STAGE_RELEASE |-> !(lookup_active && !lookup_for_fetch))
    else $error("context %0d: released with a buffer lookup open", CONTEXT);

  // Descriptor read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (fetch_accept && !xlate_rsp.fault) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      ar_addr <= {xlate_rsp.page, plan_offset[7:1], 5'b00000};
      ar_beats_minus_one <= 2'(({3'b000, plan_offset[0]} + plan_size - 4'd1) >> 1);
    end
  end

  // Fetches in flight, in issue order
  assign beat = r_valid;
  assign fault_head = pending_count != '0 && pending_fault[pending_read] && !beat;
  assign pending_pop = (beat && r_last) || fault_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_read <= '0;
      pending_write <= '0;
      pending_count <= '0;
      pending_dropped <= '0;
      head_written <= '0;
      head_first_beat <= 1'b1;
    end else begin
      if (fetch_accept) begin
        pending_write <= pending_write + 1'b1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 1'b1;
      end
      pending_count <= pending_count + (FETCH_W + 1)'(fetch_accept) - (FETCH_W + 1)'(pending_pop);
      if (flush_now) begin
        pending_dropped <= '1;
      end else if (fetch_accept) begin
        pending_dropped[pending_write] <= 1'b0;
      end
      if (pending_pop) begin
        head_written <= '0;
        head_first_beat <= 1'b1;
      end else if (beat) begin
        head_written <= head_written + 4'(lo_write) + 4'(hi_write);
        head_first_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      pending_size[pending_write] <= plan_size;
      pending_skip[pending_write] <= plan_offset[0];
      pending_fault[pending_write] <= xlate_rsp.fault;
      pending_epoch[pending_write] <= xlate_rsp.epoch;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) r_valid |-> pending_count != '0 && !pending_fault[pending_read])
    else $error("context %0d: descriptor beat with no fetch", CONTEXT);

  // Window fill. The low descriptor of a beat always lands on an even slot
  // and the high one on an odd slot, so no slot needs a data select. A slot
  // is left as a hole where the parity breaks, at the wrap of an odd ring.
  assign fetch_left = pending_size[pending_read] - head_written;
  assign write_enable = !flush_now && !pending_dropped[pending_read] && (beat || fault_head);
  assign lo_write = write_enable
                  && beat
                  && !(head_first_beat && pending_skip[pending_read])
                  && fetch_left != '0;
  assign hi_write = write_enable && beat && (fetch_left - 4'(lo_write)) != '0;
  assign marker_write = write_enable && fault_head;
  assign even_slot = fill_pointer + WINDOW_W'(fill_pointer[0]);
  assign odd_slot = fill_pointer + WINDOW_W'(!fill_pointer[0]);
  assign hi_slot = lo_write ? even_slot + 1'b1 : odd_slot;
  assign hole_write = (lo_write && fill_pointer[0]) || (hi_write && !lo_write && !fill_pointer[0]);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i % 2 == 0) begin
        data_write[i] = lo_write && even_slot == WINDOW_W'(i);
      end else begin
        data_write[i] = hi_write && hi_slot == WINDOW_W'(i);
      end
      flag_write[i] = (hole_write || marker_write) && fill_pointer == WINDOW_W'(i);
    end
  end

  txg_icg u_window_gate (
    .clk(clk),
    .enable(lo_write || hi_write),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (data_write[i]) begin
        window[i] <= unpack(r_data[128 * (i % 2) +: 128]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_pointer <= '0;
      fill_pointer <= '0;
      reserved <= '0;
      lap_left <= '0;
    end else if (flush_now) begin
      entry_valid <= '0;
      read_pointer <= {{(WINDOW_W - 1){1'b0}}, flush_parity};
      fill_pointer <= {{(WINDOW_W - 1){1'b0}}, flush_parity};
      reserved <= '0;
      lap_left <= lap_limit;
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        if (data_write[i] || flag_write[i]) begin
          entry_valid[i] <= 1'b1;
        end else if ((consume || skip_hole) && read_pointer == WINDOW_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (hi_write) begin
        fill_pointer <= hi_slot + 1'b1;
      end else if (lo_write) begin
        fill_pointer <= even_slot + 1'b1;
      end else if (marker_write) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      if (consume || skip_hole) begin
        read_pointer <= read_pointer + 1'b1;
      end
      reserved <= reserved
                + (grant_fetch ? {1'b0, plan_next_size} + (WINDOW_W + 1)'(plan_hole) : '0)
                - (WINDOW_W + 1)'(consume || skip_hole);
      if (!table_mode) begin
        lap_left <= lap_left
                  - (grant_fetch ? {1'b0, plan_next_size} : '0)
                  + (WINDOW_W + 1)'(consume);
      end
    end
  end

  // Never more than one lap of the ring in the window or in flight. The
  // count left of the lap would wrap past zero.
  assert property (@(posedge clk) disable iff (!rst_n)
                   context_state == CONTEXT_WALK && !table_mode && !flush_now |-> lap_left <= lap_limit)
    else $error("context %0d: window holds more than a lap of a ring of %0d", CONTEXT, ring.size);

  assert property (@(posedge clk) disable iff (!rst_n) ((data_write | flag_write) & entry_valid) == '0)
    else $error("context %0d: window slot written twice", CONTEXT);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (data_write[i]) begin
        entry_error[i] <= r_error;
        entry_fault[i] <= 1'b0;
        entry_hole[i] <= 1'b0;
      end else if (flag_write[i]) begin
        entry_error[i] <= marker_write;
        entry_fault[i] <= marker_write;
        entry_hole[i] <= hole_write;
      end
    end
  end

  // Retirement of ring and table accesses, counted per epoch because a last
  // beat and a stale answer can fall in one cycle
  assign retire_zero = retire_count[0] != '0;
  assign retire_one = !retire_zero && retire_count[1] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_count[0] <= '0;
      retire_count[1] <= '0;
      retire_valid <= 1'b0;
      retire_epoch <= 1'b0;
    end else begin
      retire_count[0] <= retire_count[0]
                       + 4'(beat && r_last && !pending_epoch[pending_read])
                       + 4'(fetch_discard && !xlate_rsp.fault && !xlate_rsp.epoch)
                       - 4'(retire_zero);
      retire_count[1] <= retire_count[1]
                       + 4'(beat && r_last && pending_epoch[pending_read])
                       + 4'(fetch_discard && !xlate_rsp.fault && xlate_rsp.epoch)
                       - 4'(retire_one);
      retire_valid <= retire_zero || retire_one;
      retire_epoch <= retire_one;
    end
  end

  // Held piece and segment queue: a registered head and a store behind it
  assign segment_space = segment_count != (SEGMENT_W + 1)'(SEGMENTS);
  assign segment_pop = segment_valid && segment_ready;
  assign head_from_push = push && store_count == '0 && (!head_valid || segment_pop);
  assign head_from_store = segment_pop && store_count != '0;
  assign store_push = push && !head_from_push;

  txg_icg u_segment_gate (
    .clk(clk),
    .enable(push || hold_fresh || head_from_store),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (hold_fresh) begin
      held <= fresh;
    end
    if (store_push) begin
      store[store_write] <= push_record;
    end
    if (head_from_push) begin
      segment <= push_record;
    end else if (head_from_store) begin
      segment <= store[store_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold_fresh) begin
      held_valid <= 1'b1;
    end else if (push_from_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
      segment_count <= '0;
      segment_last_count <= '0;
      started <= 1'b0;
    end else begin
      if (head_from_push || head_from_store) begin
        head_valid <= 1'b1;
      end else if (segment_pop) begin
        head_valid <= 1'b0;
      end
      if (store_push) begin
        store_write <= store_write == STORE_W'(STORE - 1) ? '0 : store_write + 1'b1;
      end
      if (head_from_store) begin
        store_read <= store_read == STORE_W'(STORE - 1) ? '0 : store_read + 1'b1;
      end
      store_count <= store_count + STORE_W'(store_push) - STORE_W'(head_from_store);
      segment_count <= segment_count + (SEGMENT_W + 1)'(push) - (SEGMENT_W + 1)'(segment_pop);
      segment_last_count <= segment_last_count
                          + (SEGMENT_W + 1)'(push && push_record.last)
                          - (SEGMENT_W + 1)'(segment_pop && segment.last);
      if (assign_valid) begin
        started <= 1'b0;
      end else if (push && push_record.first) begin
        started <= 1'b1;
      end
    end
  end

  // A packet is offered once it is whole or the queue is nearly full, so
  // the splitter never waits on a chain that is still being walked. Nearly
  // full is the point at which a lookup can no longer be granted.
  assign segment_valid = head_valid
                       && (!segment.first
                           || segment_last_count != '0
                           || segment_count >= (SEGMENT_W + 1)'(SEGMENTS - 1));

  // A late translation answer would be taken as the next queue's
  assert property (@(posedge clk) disable iff (!rst_n) free |-> !lookup_active && !xlate_req_valid)
    else $error("context %0d: free with a translation request outstanding", CONTEXT);

  // Free once nothing of the queue is left in flight
  assign drained = pending_count == '0
                 && !ar_valid
                 && !lookup_active
                 && retire_count[0] == '0
                 && retire_count[1] == '0
                 && segment_count == '0
                 && !held_valid;

endmodule

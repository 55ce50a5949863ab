// Completion writer
//
// Completion records pass in order through three stages. The ring base is
// looked up while the packet may still be on its way, the record then waits
// until its packet has left the stream, and only then is the used
// descriptor's guest address translated. It is then written, or retired at
// once when it writes nothing or its address faulted. Writes in flight sit
// in a table of 32 until their B responses, which come in order.
module txg_complete
  import txg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  input  logic completion_valid,
  output logic completion_ready,
  input  completion_t completion,
  input  logic packet_done,

  output logic lookup_valid,
  input  logic lookup_ready,
  output logic [QUEUE_W-1:0] lookup_queue,
  input  logic found_valid,
  input  logic [ADDR_W-1:0] found_base,
  input  logic [DOMAIN_W-1:0] found_domain,
  input  logic [DOMAIN_W-1:0] found_vmid,

  output logic xlate_req_valid,
  input  logic xlate_req_ready,
  output xlate_request_t xlate_req,
  input  logic xlate_rsp_valid,
  input  xlate_response_t xlate_rsp,
  output logic retire_valid,
  output logic retire_epoch,

  output logic used_valid,
  input  logic used_ready,
  output logic [ADDR_W-1:0] used_addr,
  output logic [DATA_W-1:0] used_data,
  output logic [STRB_W-1:0] used_strb,
  input  logic used_response_valid,
  input  logic [1:0] used_response,

  output logic packet_retire_valid,
  output logic [QUEUE_W-1:0] packet_retire_queue,
  output logic error_valid,
  output error_report_t error_report
);

  localparam int WRITES = 32;
  localparam int WRITE_POINTER_W = $clog2(WRITES);

  // Packets that have left the stream ahead of their record's translation
  logic [5:0] done_credit;
  logic credit_used;
  logic packet_gone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_credit <= 6'd0;
    end else begin
      done_credit <= done_credit + 6'(packet_done) - 6'(credit_used);
    end
  end

  // Base stage
  logic base_valid;
  completion_t base_record;
  logic base_asked;
  logic base_ready;
  logic [ADDR_W-1:0] base_guest;
  logic [DOMAIN_W-1:0] base_domain;
  logic [DOMAIN_W-1:0] base_vmid;
  logic base_take;
  logic base_leave;
  logic base_found;
  logic base_clock;

  assign completion_ready = ~base_valid;
  assign base_take = completion_valid & ~base_valid;

  // Ring base lookups, one at a time, shared with the write error handler
  logic lookup_waiting;
  logic lookup_for_error;
  logic handler_asks;
  logic [QUEUE_W-1:0] handler_queue;
  logic base_asks;
  logic lookup_start;
  logic error_found;

  assign base_asks = base_valid & base_record.write_used & ~base_asked;
  assign lookup_start = ~lookup_valid & ~lookup_waiting & (handler_asks | base_asks);
  assign base_found = found_valid & ~lookup_for_error;
  assign error_found = found_valid & lookup_for_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_waiting <= 1'b0;
      lookup_for_error <= 1'b0;
    end else begin
      if (lookup_start) begin
        lookup_valid <= 1'b1;
        lookup_for_error <= handler_asks;
      end else if (lookup_ready) begin
        lookup_valid <= 1'b0;
      end
      if (lookup_valid && lookup_ready) begin
        lookup_waiting <= 1'b1;
      end else if (found_valid) begin
        lookup_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup_queue <= handler_asks ? handler_queue : base_record.queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base_asked <= 1'b0;
      base_ready <= 1'b0;
    end else begin
      if (base_take) begin
        base_valid <= 1'b1;
        base_asked <= 1'b0;
        base_ready <= ~completion.write_used;
      end else begin
        if (base_leave) begin
          base_valid <= 1'b0;
        end
        if (lookup_start && !handler_asks) begin
          base_asked <= 1'b1;
        end
        if (base_found) begin
          base_ready <= 1'b1;
        end
      end
    end
  end

  txg_icg u_base_gate (
    .clk(clk),
    .enable(base_take | base_found),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (base_take) begin
      base_record <= completion;
    end
    if (base_found) begin
      base_guest <= found_base + ADDR_W'({base_record.head_index, 4'd0});
      base_domain <= found_domain;
      base_vmid <= found_vmid;
    end
  end

  // Translate stage. The translation waits for the packet to leave, so an
  // invalidation is never held up by a used write whose packet is stopped at
  // the stream port, and a page unmapped meanwhile faults as it should.
  logic translate_valid;
  completion_t translate_record;
  logic [ADDR_W-1:0] translate_guest;
  logic [DOMAIN_W-1:0] translate_domain;
  logic [DOMAIN_W-1:0] translate_vmid;
  logic translate_sent;
  logic translate_answered;
  xlate_response_t translate_answer;
  logic translate_done;
  logic translate_leave;
  logic translate_free;
  logic translate_clock;
  logic finish_valid;

  assign packet_gone = done_credit != 6'd0;
  assign xlate_req_valid = translate_valid & translate_record.write_used & ~translate_sent & packet_gone;
  assign xlate_req.page = translate_guest[ADDR_W-1:OFFSET_W];
  assign xlate_req.domain = translate_domain;
  assign xlate_req.vmid = translate_vmid;

  assign translate_done = translate_valid
                        & packet_gone
                        & (~translate_record.write_used | translate_answered | xlate_rsp_valid);
  assign translate_leave = translate_done & ~finish_valid;
  assign translate_free = ~translate_valid | translate_leave;
  assign base_leave = base_valid & base_ready & translate_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      translate_valid <= 1'b0;
      translate_sent <= 1'b0;
      translate_answered <= 1'b0;
    end else begin
      if (base_leave) begin
        translate_valid <= 1'b1;
        translate_sent <= 1'b0;
        translate_answered <= 1'b0;
      end else begin
        if (translate_leave) begin
          translate_valid <= 1'b0;
        end
        if (xlate_req_valid && xlate_req_ready) begin
          translate_sent <= 1'b1;
        end
        if (xlate_rsp_valid) begin
          translate_answered <= 1'b1;
        end
      end
    end
  end

  txg_icg u_translate_gate (
    .clk(clk),
    .enable(base_leave | xlate_rsp_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(translate_clock)
  );

  always_ff @(posedge translate_clock) begin
    if (base_leave) begin
      translate_record <= base_record;
      translate_guest <= base_guest;
      translate_domain <= base_domain;
      translate_vmid <= base_vmid;
    end
    if (xlate_rsp_valid) begin
      translate_answer <= xlate_rsp;
    end
  end

  // Finish stage
  completion_t finish_record;
  logic [ADDR_W-1:0] finish_guest;
  logic [PAGE_W-1:0] finish_page;
  logic finish_fault;
  logic finish_epoch;
  logic finish_writes;
  logic finish_retires;
  logic finish_write_go;
  logic finish_retire_go;
  logic finish_leave;
  logic finish_clock;
  xlate_response_t answer;

  assign answer = translate_answered ? translate_answer : xlate_rsp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else if (translate_leave) begin
      finish_valid <= 1'b1;
    end else if (finish_leave) begin
      finish_valid <= 1'b0;
    end
  end

  txg_icg u_finish_gate (
    .clk(clk),
    .enable(translate_leave),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(finish_clock)
  );

  always_ff @(posedge finish_clock) begin
    if (translate_leave) begin
      finish_record <= translate_record;
      finish_guest <= translate_guest;
      finish_page <= answer.page;
      finish_fault <= translate_record.write_used & answer.fault;
      finish_epoch <= answer.epoch;
    end
  end

  // Table of writes in flight. Entries are freed in order once their
  // response is in and, for a failed write, its error has been reported.
  logic [QUEUE_W-1:0] entry_queue [WRITES];
  logic [INDEX_W-1:0] entry_index [WRITES];
  logic [WRITES-1:0] entry_epoch;
  logic [WRITES-1:0] entry_failed;
  logic [WRITE_POINTER_W:0] allocate_pointer;
  logic [WRITE_POINTER_W:0] response_pointer;
  logic [WRITE_POINTER_W:0] free_pointer;
  logic table_full;
  logic [WRITE_POINTER_W-1:0] response_entry;
  logic [WRITE_POINTER_W-1:0] free_entry;
  logic response_ok;
  logic response_failed;
  logic table_clock;

  assign response_entry = response_pointer[WRITE_POINTER_W-1:0];
  assign free_entry = free_pointer[WRITE_POINTER_W-1:0];
  assign table_full = (allocate_pointer - free_pointer) == (WRITE_POINTER_W+1)'(WRITES);
  assign response_ok = used_response_valid & (used_response inside {2'b00, 2'b01});
  assign response_failed = used_response_valid & ~response_ok;

  assign finish_writes = finish_record.write_used & ~finish_fault;
  assign finish_retires = ~finish_writes;
  assign finish_write_go = finish_valid & finish_writes & ~used_valid & ~table_full;
  assign finish_leave = finish_write_go | finish_retire_go;
  assign credit_used = translate_leave;

  txg_icg u_table_gate (
    .clk(clk),
    .enable(finish_write_go),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (finish_write_go) begin
      entry_queue[allocate_pointer[WRITE_POINTER_W-1:0]] <= finish_record.queue;
      entry_index[allocate_pointer[WRITE_POINTER_W-1:0]] <= finish_record.head_index;
      entry_epoch[allocate_pointer[WRITE_POINTER_W-1:0]] <= finish_epoch;
    end
  end

  // Failure marks are kept apart from the gated table, since responses set them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_failed <= '0;
    end else begin
      for (int i = 0; i < WRITES; i++) begin
        if (finish_write_go && allocate_pointer[WRITE_POINTER_W-1:0] == WRITE_POINTER_W'(i)) begin
          entry_failed[i] <= 1'b0;
        end else if (response_failed && response_entry == WRITE_POINTER_W'(i)) begin
          entry_failed[i] <= 1'b1;
        end
      end
    end
  end

  // Write handler. It steps the free pointer over answered entries and, for
  // a failed one, looks the ring base up again to report the guest address.
  // The queue stays held meanwhile, so the base cannot change under it.
  typedef enum logic [1:0] {
    HANDLER_SCAN = 2'd0,
    HANDLER_ASK = 2'd1,
    HANDLER_WAIT = 2'd2,
    HANDLER_REPORT = 2'd3
  } handler_state_t;

  handler_state_t handler_state;
  logic [INDEX_W-1:0] handler_index;
  logic [ADDR_W-1:0] handler_guest;
  logic handler_retire_go;
  logic answered_entry;

  assign answered_entry = free_pointer != response_pointer;
  assign handler_asks = handler_state == HANDLER_ASK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handler_state <= HANDLER_SCAN;
      free_pointer <= '0;
    end else begin
      case (handler_state)
        HANDLER_SCAN: begin
          if (answered_entry) begin
            if (entry_failed[free_entry]) begin
              handler_state <= HANDLER_ASK;
            end else begin
              free_pointer <= free_pointer + 1'b1;
            end
          end
        end
        HANDLER_ASK: begin
          if (lookup_start) begin
            handler_state <= HANDLER_WAIT;
          end
        end
        HANDLER_WAIT: begin
          if (error_found) begin
            handler_state <= HANDLER_REPORT;
          end
        end
        HANDLER_REPORT: begin
          if (handler_retire_go) begin
            handler_state <= HANDLER_SCAN;
            free_pointer <= free_pointer + 1'b1;
          end
        end
        default: begin
          handler_state <= HANDLER_SCAN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handler_state == HANDLER_SCAN) begin
      handler_queue <= entry_queue[free_entry];
      handler_index <= entry_index[free_entry];
    end
    if (error_found) begin
      handler_guest <= found_base + ADDR_W'({handler_index, 4'd0});
    end
  end

  // One packet retires a cycle. A good response comes first because it
  // cannot wait, then a reported write error, then the finish stage.
  assign handler_retire_go = (handler_state == HANDLER_REPORT) & ~response_ok;
  assign finish_retire_go = finish_valid & finish_retires & ~response_ok
                          & (handler_state != HANDLER_REPORT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      response_pointer <= '0;
      retire_valid <= 1'b0;
      packet_retire_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      if (finish_write_go) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (used_response_valid) begin
        response_pointer <= response_pointer + 1'b1;
      end
      retire_valid <= used_response_valid;
      packet_retire_valid <= response_ok | handler_retire_go | finish_retire_go;
      error_valid <= handler_retire_go | (finish_retire_go & finish_fault);
    end
  end

  always_ff @(posedge clk) begin
    retire_epoch <= entry_epoch[response_entry];
    if (response_ok) begin
      packet_retire_queue <= entry_queue[response_entry];
    end else if (handler_retire_go) begin
      packet_retire_queue <= handler_queue;
    end else begin
      packet_retire_queue <= finish_record.queue;
    end
    if (handler_retire_go) begin
      error_report.queue <= handler_queue;
      error_report.cause <= ERROR_USED_WRITE;
      error_report.addr <= handler_guest;
    end else begin
      error_report.queue <= finish_record.queue;
      error_report.cause <= ERROR_USED_FAULT;
      error_report.addr <= finish_guest;
    end
  end

  // Used-descriptor write: address 0 and length 0, then the buffer ID and
  // flags with AVAIL and USED both equal to the head's wrap, in both halves
  logic [BUFFER_ID_W-1:0] write_buffer_id;
  logic write_wrap;
  logic [15:0] write_flags;
  logic write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_valid <= 1'b0;
    end else if (finish_write_go) begin
      used_valid <= 1'b1;
    end else if (used_ready) begin
      used_valid <= 1'b0;
    end
  end

  txg_icg u_write_gate (
    .clk(clk),
    .enable(finish_write_go),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (finish_write_go) begin
      used_addr <= {finish_page, finish_guest[OFFSET_W-1:5], 5'd0};
      used_strb <= finish_guest[4] ? 32'hffff_0000 : 32'h0000_ffff;
      write_buffer_id <= finish_record.buffer_id;
      write_wrap <= finish_record.head_wrap;
    end
  end

  always_comb begin
    write_flags = 16'd0;
    write_flags[FLAG_AVAIL] = write_wrap;
    write_flags[FLAG_USED] = write_wrap;
  end

  assign used_data = {2{write_flags, write_buffer_id, 32'd0, 64'd0}};

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(found_valid && !lookup_waiting))
        else $error("ring base found with no lookup outstanding");
      assert (!(xlate_rsp_valid && !(translate_valid && translate_sent)))
        else $error("translation answer with no request outstanding");
      assert (!(used_response_valid && response_pointer == allocate_pointer))
        else $error("write response with no write outstanding");
      assert (!(packet_done && done_credit == 6'd63))
        else $error("packet done count overflow");
    end
  end

endmodule

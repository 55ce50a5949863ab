// Core-domain registers. Accesses arrive one at a time from the register
// crossing and are answered with an acknowledge pulse. Most answer on the
// next cycle; a queue commit is answered in the cycle in which the scheduler
// starts its write of the ring state. Error reports from the contexts and the completion writer set the
// queue's error bit, and the first one since the last clear is recorded.
// The end of an invalidation sets a done bit of its own, and either source
// can raise the interrupt.
module txg_regs
  import txg_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic [48:0] request,
  output logic request_ack,
  output logic [32:0] answer,
  output logic commit_valid,
  output queue_state_t commit_state,
  input  logic commit_done,
  input  logic commit_error,
  output logic [QUEUES-1:0] enable_set,
  output logic [QUEUES-1:0] enable_clear,
  input  logic [QUEUES-1:0] queue_enable,
  input  logic [QUEUES-1:0] queue_pending,
  input  logic [QUEUES-1:0] queue_held,
  input  logic [WALKERS:0] error_valid,
  input  error_report_t [WALKERS:0] error_report,
  output logic invalidate_valid,
  output logic [1:0] invalidate_kind,
  output logic [DOMAIN_W-1:0] invalidate_value,
  input  logic invalidate_busy,
  input  logic xlate_ready,
  input  logic stream_beat,
  input  logic packet_done,
  output logic force_gates,
  output logic exercise_macros,
  output logic irq
);

  // Register addresses, as word addresses
  localparam logic [9:0] CONTROL = 10'h040;
  localparam logic [9:0] XLATE_STATUS = 10'h041;
  localparam logic [9:0] INVALIDATE = 10'h042;
  localparam logic [9:0] QUEUE_BASE_LO = 10'h044;
  localparam logic [9:0] QUEUE_BASE_HI = 10'h045;
  localparam logic [9:0] QUEUE_SIZE = 10'h046;
  localparam logic [9:0] QUEUE_DOMAIN = 10'h047;
  localparam logic [9:0] QUEUE_COMMIT = 10'h048;
  localparam logic [9:0] QUEUE_ENABLE_LO = 10'h04c;
  localparam logic [9:0] QUEUE_ENABLE_HI = 10'h04d;
  localparam logic [9:0] QUEUE_ENABLE_SET_LO = 10'h04e;
  localparam logic [9:0] QUEUE_ENABLE_SET_HI = 10'h04f;
  localparam logic [9:0] QUEUE_ENABLE_CLEAR_LO = 10'h050;
  localparam logic [9:0] QUEUE_ENABLE_CLEAR_HI = 10'h051;
  localparam logic [9:0] QUEUE_PENDING_LO = 10'h052;
  localparam logic [9:0] QUEUE_PENDING_HI = 10'h053;
  localparam logic [9:0] QUEUE_HELD_LO = 10'h054;
  localparam logic [9:0] QUEUE_HELD_HI = 10'h055;
  localparam logic [9:0] QUEUE_ERROR_LO = 10'h056;
  localparam logic [9:0] QUEUE_ERROR_HI = 10'h057;
  localparam logic [9:0] ERROR_INFO = 10'h058;
  localparam logic [9:0] ERROR_ADDR_LO = 10'h059;
  localparam logic [9:0] ERROR_ADDR_HI = 10'h05a;
  localparam logic [9:0] IRQ_ENABLE = 10'h05c;
  localparam logic [9:0] PACKET_COUNT = 10'h060;
  localparam logic [9:0] BEAT_COUNT = 10'h061;

  logic write;
  logic [32:0] response;
  logic [9:0] word;
  logic [31:0] data;
  logic [31:0] read_data;

  assign write = request[48];
  assign word = request[47:38];
  assign data = request[31:0];

  // Staged queue configuration
  logic [ADDR_W-1:0] staged_base;
  logic [SIZE_W-1:0] staged_size;
  logic [DOMAIN_W-1:0] staged_domain;
  logic [DOMAIN_W-1:0] staged_vmid;
  logic irq_enable;
  logic invalidate_irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_base <= '0;
      staged_size <= '0;
      staged_domain <= '0;
      staged_vmid <= '0;
      force_gates <= 1'b0;
      exercise_macros <= 1'b0;
      irq_enable <= 1'b0;
      invalidate_irq_enable <= 1'b0;
    end else if (request_valid && write) begin
      case (word)
        CONTROL: begin
          force_gates <= data[0];
          exercise_macros <= data[1];
        end
        QUEUE_BASE_LO: staged_base[31:0] <= data;
        QUEUE_BASE_HI: staged_base[63:32] <= data;
        QUEUE_SIZE: staged_size <= data[15:0];
        QUEUE_DOMAIN: begin
          staged_domain <= data[7:0];
          staged_vmid <= data[15:8];
        end
        IRQ_ENABLE: begin
          irq_enable <= data[0];
          invalidate_irq_enable <= data[1];
        end
        default: begin
        end
      endcase
    end
  end

  // Commit checks
  logic size_bad;
  logic base_bad;

  assign size_bad = (staged_size == 16'd0) | (staged_size > 16'd32768);
  assign base_bad = |staged_base[3:0];

  // Access sequencing
  logic commit_wait;
  logic access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
      commit_valid <= 1'b0;
      access_ack <= 1'b0;
      response <= '0;
      invalidate_valid <= 1'b0;
      invalidate_kind <= '0;
      invalidate_value <= '0;
      enable_set <= '0;
      enable_clear <= '0;
    end else begin
      access_ack <= 1'b0;
      commit_valid <= 1'b0;
      invalidate_valid <= 1'b0;
      enable_set <= '0;
      enable_clear <= '0;
      if (commit_wait) begin
        if (commit_done) begin
          commit_wait <= 1'b0;
        end
      end else if (request_valid) begin
        access_ack <= 1'b1;
        response <= {1'b0, read_data};
        if (write) begin
          response <= '0;
          case (word)
            INVALIDATE: begin
              if (invalidate_busy || data[1:0] == 2'd3) begin
                response <= {1'b1, 32'd0};
              end else begin
                invalidate_valid <= 1'b1;
                invalidate_kind <= data[1:0];
                invalidate_value <= data[15:8];
              end
            end
            QUEUE_COMMIT: begin
              if (size_bad || base_bad) begin
                response <= {1'b1, 32'd0};
              end else begin
                access_ack <= 1'b0;
                commit_valid <= 1'b1;
                commit_wait <= 1'b1;
              end
            end
            QUEUE_ENABLE_SET_LO: enable_set[31:0] <= data;
            QUEUE_ENABLE_SET_HI: enable_set[63:32] <= data;
            QUEUE_ENABLE_CLEAR_LO: enable_clear[31:0] <= data;
            QUEUE_ENABLE_CLEAR_HI: enable_clear[63:32] <= data;
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && write && word == QUEUE_COMMIT) begin
      commit_state.queue <= data[QUEUE_W-1:0];
      commit_state.base <= staged_base;
      commit_state.size <= staged_size;
      commit_state.index <= '0;
      commit_state.wrap <= 1'b1;
      commit_state.domain <= staged_domain;
      commit_state.vmid <= staged_vmid;
    end
  end

  // Error recording
  logic [QUEUES-1:0] queue_error;
  logic info_valid;
  logic [QUEUE_W-1:0] info_queue;
  logic [2:0] info_cause;
  logic [ADDR_W-1:0] info_addr;
  logic [QUEUES-1:0] error_set;
  logic any_error;
  error_report_t first_report;

  always_comb begin
    error_set = '0;
    any_error = 1'b0;
    first_report = error_report[0];
    for (int source = WALKERS; source >= 0; source--) begin
      if (error_valid[source]) begin
        error_set[error_report[source].queue] = 1'b1;
        any_error = 1'b1;
        first_report = error_report[source];
      end
    end
  end

  logic [QUEUES-1:0] error_clear;
  logic info_clear;

  assign error_clear[31:0] = (request_valid && write && word == QUEUE_ERROR_LO) ? data : 32'd0;
  assign error_clear[63:32] = (request_valid && write && word == QUEUE_ERROR_HI) ? data : 32'd0;
  assign info_clear = request_valid & write & (word == ERROR_INFO) & data[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_error <= '0;
      info_valid <= 1'b0;
      info_queue <= '0;
      info_cause <= '0;
      info_addr <= '0;
    end else begin
      queue_error <= (queue_error & ~error_clear) | error_set;
      if (info_clear) begin
        info_valid <= 1'b0;
        info_queue <= '0;
        info_cause <= '0;
        info_addr <= '0;
      end else if (any_error && !info_valid) begin
        info_valid <= 1'b1;
        info_queue <= first_report.queue;
        info_cause <= first_report.cause;
        info_addr <= first_report.addr;
      end
    end
  end

  // Invalidation done
  // The bit is set on the cycle after invalidate_busy falls. A set in the
  // same cycle as a write of 1 to clear it wins, so no end is lost.
  logic invalidate_busy_last;
  logic invalidate_done;
  logic invalidate_done_clear;

  assign invalidate_done_clear = request_valid & write & (word == XLATE_STATUS) & data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_busy_last <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      invalidate_busy_last <= invalidate_busy;
      if (invalidate_busy_last && !invalidate_busy) begin
        invalidate_done <= 1'b1;
      end else if (invalidate_done_clear) begin
        invalidate_done <= 1'b0;
      end
    end
  end

  // Done bit and its enable on reads
  // They are registered beside the response and joined to it on the way to
  // the crossing, which takes the answer in the cycle after the access, so
  // the read multiplexer's path stays as it was.
  logic [2:1] read_extra;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_extra <= '0;
    end else if (!commit_wait && request_valid && !write) begin
      read_extra <= {(word == XLATE_STATUS) & invalidate_done, (word == IRQ_ENABLE) & invalidate_irq_enable};
    end else begin
      read_extra <= '0;
    end
  end

  // The commit's answer goes to the crossing in the cycle in which the
  // scheduler starts it, since from then on a core reset cannot stop it.
  logic commit_answer;

  assign commit_answer = commit_wait & commit_done;
  assign request_ack = access_ack | commit_answer;
  assign answer = commit_answer ? {commit_error, 32'd0} : (response | {30'd0, read_extra, 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_enable & (|queue_error)) | (invalidate_irq_enable & invalidate_done);
    end
  end

  // Stream counters
  logic [31:0] packet_count;
  logic [31:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_count <= '0;
      beat_count <= '0;
    end else begin
      packet_count <= packet_count + {31'd0, packet_done};
      beat_count <= beat_count + {31'd0, stream_beat};
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (word)
      CONTROL: read_data = {30'd0, exercise_macros, force_gates};
      XLATE_STATUS: read_data = {30'd0, invalidate_busy, xlate_ready};
      QUEUE_BASE_LO: read_data = staged_base[31:0];
      QUEUE_BASE_HI: read_data = staged_base[63:32];
      QUEUE_SIZE: read_data = {16'd0, staged_size};
      QUEUE_DOMAIN: read_data = {16'd0, staged_vmid, staged_domain};
      QUEUE_ENABLE_LO: read_data = queue_enable[31:0];
      QUEUE_ENABLE_HI: read_data = queue_enable[63:32];
      QUEUE_PENDING_LO: read_data = queue_pending[31:0];
      QUEUE_PENDING_HI: read_data = queue_pending[63:32];
      QUEUE_HELD_LO: read_data = queue_held[31:0];
      QUEUE_HELD_HI: read_data = queue_held[63:32];
      QUEUE_ERROR_LO: read_data = queue_error[31:0];
      QUEUE_ERROR_HI: read_data = queue_error[63:32];
      ERROR_INFO: read_data = {info_valid, 20'd0, info_cause, 2'd0, info_queue};
      ERROR_ADDR_LO: read_data = info_addr[31:0];
      ERROR_ADDR_HI: read_data = info_addr[63:32];
      IRQ_ENABLE: read_data = {31'd0, irq_enable};
      PACKET_COUNT: read_data = packet_count;
      BEAT_COUNT: read_data = beat_count;
      default: read_data = '0;
    endcase
  end

endmodule

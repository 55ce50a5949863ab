// Memory BIST of all 13 macros. A March C- runs on every macro at once at
// the core clock: the word address counts up to 128 (the cache macros take
// part below 64) and each read is compared on the next cycle, when its data
// arrives. The run starts when the TAP's request rises, and is aborted when
// the request falls, the TAP is reset or the core is reset. Its end or abort is pulsed so the
// core clears the queue enables and initializes the translation caches.
module txg_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic jtag_rst_n,
  input  logic bist_run,
  output logic bist_done,
  output logic [12:0] bist_fail,
  output logic bist_active,
  output logic bist_end,
  output logic cache_ce,
  output logic cache_we,
  output logic [5:0] cache_addr,
  output logic [255:0] cache_wdata,
  input  logic [3:0][255:0] cache_rdata,
  output logic ring_ce,
  output logic ring_we,
  output logic [6:0] ring_addr,
  output logic [63:0] ring_wdata,
  input  logic [63:0] ring_rdata,
  output logic rob_ren,
  output logic [6:0] rob_raddr,
  output logic rob_wen,
  output logic [6:0] rob_waddr,
  output logic [63:0] rob_wdata,
  input  logic [7:0][63:0] rob_rdata
);

  // Request from the TAP
  // The request level and its last seen value are cleared by the TAP reset
  // alone, and the seen value holds through a core reset. A core reset then
  // aborts a run without a new rising edge after it, so BIST_CONTROL left at
  // 1 starts nothing.
  logic run_synced;
  logic run_seen;

  txg_sync u_run_sync (
    .clk(clk),
    .rst_n(jtag_rst_n),
    .d(bist_run),
    .q(run_synced)
  );

  always_ff @(posedge clk) begin
    if (!jtag_rst_n) begin
      run_seen <= 1'b0;
    end else if (rst_n) begin
      run_seen <= run_synced;
    end
  end

  // March elements: up (w0), up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up (r0)
  logic [2:0] element;
  logic [6:0] address;
  logic write_phase;
  logic start;
  logic abort;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic descending;
  logic last_address;

  assign start = run_synced & ~run_seen & ~bist_active & jtag_rst_n;
  assign abort = bist_active & (~run_synced | ~jtag_rst_n);

  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
        write_value = 1'b0;
      end
      3'd1: begin
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        descending = 1'b1;
      end
      3'd4: begin
        descending = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      default: begin
        element_writes = 1'b0;
      end
    endcase
  end

  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  logic step_done;

  assign step_done = ~element_reads | ~element_writes | write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_end <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else begin
      bist_end <= 1'b0;
      if (start) begin
        bist_active <= 1'b1;
        bist_done <= 1'b0;
        element <= '0;
        address <= '0;
        write_phase <= 1'b0;
      end else if (abort) begin
        bist_active <= 1'b0;
        bist_end <= 1'b1;
      end else if (bist_active) begin
        if (!step_done) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          if (last_address) begin
            if (element == 3'd5) begin
              bist_active <= 1'b0;
              bist_done <= 1'b1;
              bist_end <= 1'b1;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            end
          end else begin
            address <= descending ? address - 7'd1 : address + 7'd1;
          end
        end
      end else if (!run_synced) begin
        bist_done <= 1'b0;
      end
    end
  end

  // Memory operations
  logic read_now;
  logic write_now;

  assign read_now = bist_active & element_reads & ~write_phase;
  assign write_now = bist_active & element_writes & (write_phase | ~element_reads);

  assign cache_ce = (read_now | write_now) & ~address[6];
  assign cache_we = write_now;
  assign cache_addr = address[5:0];
  assign cache_wdata = {256{write_value}};
  assign ring_ce = read_now | write_now;
  assign ring_we = write_now;
  assign ring_addr = address;
  assign ring_wdata = {64{write_value}};
  assign rob_ren = read_now;
  assign rob_raddr = address;
  assign rob_wen = write_now;
  assign rob_waddr = address;
  assign rob_wdata = {64{write_value}};

  // Compare on the cycle after each read
  logic compare;
  logic compare_cache;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_cache <= 1'b0;
      expected <= 1'b0;
    end else begin
      compare <= read_now;
      compare_cache <= read_now & ~address[6];
      expected <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (start) begin
      bist_fail <= '0;
    end else if (compare) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (compare_cache && cache_rdata[macro] != {256{expected}}) begin
          bist_fail[macro] <= 1'b1;
        end
      end
      if (ring_rdata != {64{expected}}) begin
        bist_fail[4] <= 1'b1;
      end
      for (int macro = 0; macro < 8; macro++) begin
        if (rob_rdata[macro] != {64{expected}}) begin
          bist_fail[5 + macro] <= 1'b1;
        end
      end
    end
  end

endmodule

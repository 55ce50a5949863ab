// One translation stage: a 64-set, four-way tag array and data array.
// A command presented in one cycle reads the arrays at the next edge. A
// lookup compares the four ways in the following cycle and registers the hit
// and the selected page. A fill or a sweep registers its compare in that
// cycle and reads the set again at the next edge, then merges its ways into
// the words just read and writes them back, so it holds the arrays for three
// edges.
module txg_xlate_stage
  import txg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  // Power workload
  input  logic exercise,
  input  logic [SET_W-1:0] exercise_set,

  // Commands, one at a time
  input  logic lookup_valid,
  input  logic fill_valid,
  input  logic sweep_valid,
  input  logic clear_valid,
  input  logic [PAGE_W-1:0] page,
  input  logic [DOMAIN_W-1:0] domain,
  input  logic [PAGE_W-1:0] value,
  input  logic [SET_W-1:0] set,

  // Lookup result, two cycles after the command
  output logic result_hit,
  output logic [PAGE_W-1:0] result_page,

  // Page of the last command, one cycle after it
  output logic [PAGE_W-1:0] key_page,

  // Tag and data arrays
  output logic tag_ce,
  output logic tag_we,
  output logic [SET_W-1:0] tag_addr,
  output logic [255:0] tag_wdata,
  input  logic [255:0] tag_rdata,
  output logic data_ce,
  output logic data_we,
  output logic [SET_W-1:0] data_addr,
  output logic [255:0] data_wdata,
  input  logic [255:0] data_rdata
);

  localparam int WAY_W = 64;

  // Tag way fields
  localparam int VALID_BIT = 63;
  localparam int DOMAIN_LSB = TAG_W;

  logic command;
  logic read_command;
  logic reread;

  assign read_command = lookup_valid | fill_valid | sweep_valid;
  assign command = read_command | clear_valid;

  // Operation register
  logic op_lookup;
  logic op_fill;
  logic op_sweep;
  logic [PAGE_W-1:0] op_page;
  logic [DOMAIN_W-1:0] op_domain;
  logic [PAGE_W-1:0] op_value;
  logic [SET_W-1:0] op_set;
  logic op_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_lookup <= 1'b0;
      op_fill <= 1'b0;
      op_sweep <= 1'b0;
    end else begin
      op_lookup <= lookup_valid;
      op_fill <= fill_valid;
      op_sweep <= sweep_valid;
    end
  end

  assign reread = op_fill | op_sweep;

  txg_icg u_op_gate (
    .clk(clk),
    .enable(read_command),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  // Read only in the cycle after a command, so an open gate loads harmlessly
  always_ff @(posedge op_clk) begin
    op_page <= page;
    op_domain <= domain;
    op_value <= value;
    op_set <= set;
  end

  assign key_page = op_page;

  // Way compare
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_domain_match;
  logic [WAYS-1:0][DOMAIN_W-1:0] way_domain;
  logic [WAYS-1:0][TAG_W-1:0] way_tag;
  logic [WAYS-1:0][PAGE_W-1:0] way_page;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = tag_rdata[w*WAY_W + VALID_BIT];
      way_domain[w] = tag_rdata[w*WAY_W + DOMAIN_LSB +: DOMAIN_W];
      way_tag[w] = tag_rdata[w*WAY_W +: TAG_W];
      way_page[w] = data_rdata[w*WAY_W +: PAGE_W];
      way_domain_match[w] = way_domain[w] == op_domain;
      way_match[w] = way_valid[w] & way_domain_match[w] & (way_tag[w] == op_page[PAGE_W-1:SET_W]);
    end
  end

  // Way select
  logic hit;
  logic [PAGE_W-1:0] hit_page;

  always_comb begin
    hit = |way_match;
    hit_page = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_page = hit_page | ({PAGE_W{way_match[w]}} & way_page[w]);
    end
  end

  // Result register
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= op_lookup & hit;
    end
  end

  txg_icg u_result_gate (
    .clk(clk),
    .enable(op_lookup),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_page <= hit_page;
  end

  // Compare results kept for the write-back
  logic write_fill;
  logic write_sweep;
  logic [WAYS-1:0] write_match;
  logic [WAYS-1:0] write_valid;
  logic [WAYS-1:0] write_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_fill <= 1'b0;
      write_sweep <= 1'b0;
      write_match <= '0;
      write_valid <= '0;
      write_clear <= '0;
    end else begin
      write_fill <= op_fill;
      write_sweep <= op_sweep;
      write_match <= op_fill ? way_match : '0;
      write_valid <= op_fill ? way_valid : '0;
      write_clear <= op_sweep ? way_domain_match : '0;
    end
  end

  // The write-back's set and new way, taken over from the operation register
  // at the second read. Read only in the cycle after, so an open gate loads
  // harmlessly.
  logic [SET_W-1:0] write_set;
  logic [DOMAIN_W-1:0] write_domain;
  logic [TAG_W-1:0] write_tag;
  logic [PAGE_W-1:0] write_value;
  logic write_clk;

  txg_icg u_write_gate (
    .clk(clk),
    .enable(reread),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= op_set;
    write_domain <= op_domain;
    write_tag <= op_page[PAGE_W-1:SET_W];
    write_value <= op_value;
  end

  // Fill way. The way that already holds the page comes first, so two misses
  // on one page never fill two ways, then an invalid way, then the victim.
  logic [1:0] victim;
  logic [WAYS-1:0] fill_way;

  always_comb begin
    fill_way = '0;
    if (write_fill) begin
      if (|write_match) begin
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (write_match[w]) begin
            fill_way = WAYS'(1) << w;
          end
        end
      end else if (!(&write_valid)) begin
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!write_valid[w]) begin
            fill_way = WAYS'(1) << w;
          end
        end
      end else begin
        fill_way = WAYS'(1) << victim;
      end
    end
  end

  // The victim moves on at every fill, used or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (write_fill) begin
      victim <= victim + 2'd1;
    end
  end

  // Merged words. The set is read a second time, so that the merge starts
  // from the arrays' outputs at the edge and the compare has a cycle of its
  // own.
  logic [WAY_W-1:0] fill_tag_way;
  logic [WAY_W-1:0] fill_data_way;
  logic [255:0] merged_tag;
  logic [255:0] merged_data;

  assign fill_tag_way = {1'b1, {(WAY_W - 1 - DOMAIN_W - TAG_W){1'b0}}, write_domain, write_tag};
  assign fill_data_way = {{(WAY_W - PAGE_W){1'b0}}, write_value};

  always_comb begin
    merged_tag = tag_rdata;
    merged_data = data_rdata;
    for (int w = 0; w < WAYS; w++) begin
      if (fill_way[w]) begin
        merged_tag[w*WAY_W +: WAY_W] = fill_tag_way;
        merged_data[w*WAY_W +: WAY_W] = fill_data_way;
      end
      if (write_clear[w]) begin
        merged_tag[w*WAY_W + VALID_BIT] = 1'b0;
      end
    end
  end

  // Array ports
  logic write_back;

  assign write_back = write_fill | write_sweep;

  always_comb begin
    tag_ce = exercise;
    tag_we = 1'b0;
    tag_addr = exercise_set;
    tag_wdata = merged_tag;
    if (write_back) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = write_set;
    end else if (reread) begin
      tag_ce = 1'b1;
      tag_addr = op_set;
    end else if (clear_valid) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = set;
      tag_wdata = '0;
    end else if (read_command) begin
      tag_ce = 1'b1;
      tag_addr = set;
    end
  end

  // A sweep leaves the data array alone
  always_comb begin
    data_ce = exercise;
    data_we = 1'b0;
    data_addr = exercise_set;
    data_wdata = merged_data;
    if (write_fill) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = write_set;
    end else if (op_fill) begin
      data_ce = 1'b1;
      data_addr = op_set;
    end else if (clear_valid) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = set;
      data_wdata = '0;
    end else if (lookup_valid || fill_valid) begin
      data_ce = 1'b1;
      data_addr = set;
    end
  end

  // Command rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0({lookup_valid, fill_valid, sweep_valid, clear_valid}))
      else $error("txg_xlate_stage: more than one command in a cycle");
      assert (!((reread || write_back) && command))
      else $error("txg_xlate_stage: command during a write-back");
    end
  end

endmodule

// IOMMU: answers both translation stages from the bench's tables, out of order
module txg_tb_iommu
  import txg_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_tag,
  input  logic req_stage,
  input  logic [51:0] req_page,
  input  logic [7:0] req_domain,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [1:0] rsp_tag,
  output logic [51:0] rsp_page,
  output logic rsp_fault
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs, set on the edge and driven a delay later
  logic req_ready_q;
  logic rsp_valid_q;
  logic [1:0] rsp_tag_q;
  logic [51:0] rsp_page_q;
  logic rsp_fault_q;

  assign #(CORE_DRIVE_DELAY) req_ready = req_ready_q;
  assign #(CORE_DRIVE_DELAY) rsp_valid = rsp_valid_q;
  assign #(CORE_DRIVE_DELAY) rsp_tag = rsp_tag_q;
  assign #(CORE_DRIVE_DELAY) rsp_page = rsp_page_q;
  assign #(CORE_DRIVE_DELAY) rsp_fault = rsp_fault_q;

  bit tag_busy[4];
  longint tag_due[4];
  address_t tag_page[4];
  bit tag_fault[4];

  bit req_waiting = 0;
  bit [1:0] held_tag = 0;
  bit held_stage = 0;
  bit [51:0] held_page = 0;
  bit [7:0] held_domain = 0;

  initial begin
    req_ready_q = 0;
    rsp_valid_q = 0;
    rsp_tag_q = 0;
    rsp_page_q = 0;
    rsp_fault_q = 0;
    for (int t = 0; t < 4; t++) begin
      tag_busy[t] = 0;
      tag_due[t] = 0;
      tag_page[t] = 0;
      tag_fault[t] = 0;
    end
  end

  // The answer is taken from the tables as they stand at the request
  task automatic accept_request();
    int tag = int'(req_tag);
    address_t key = bench::table_key(int'(req_domain), address_t'(req_page));
    address_t answer;
    bit found;
    iommu_requests++;
    if (tag_busy[tag]) begin
      bench::fail($sformatf("IOMMU tag %0d reused while outstanding", tag));
    end
    if (req_stage == 0) begin
      found = stage1_table.exists(key);
      answer = found ? stage1_table[key] : FAULT;
    end else begin
      found = stage2_table.exists(key);
      answer = found ? stage2_table[key] : FAULT;
    end
    if (!found) begin
      bench::fail($sformatf("IOMMU stage %0d request for page %h of %h, which no ring or buffer uses",
                            int'(req_stage) + 1, req_page, req_domain));
    end
    tag_busy[tag] = 1;
    iommu_outstanding = tag_busy[0] + tag_busy[1] + tag_busy[2] + tag_busy[3];
    if (iommu_outstanding > iommu_most_outstanding) begin
      iommu_most_outstanding = iommu_outstanding;
    end
    tag_fault[tag] = answer[63];
    tag_page[tag] = answer[63] ? address_t'(bench::random_word()) : answer;
    if (req_stage == 0 && slow_stage1.exists(key)) begin
      tag_due[tag] = cycle + slow_stage1[key];
    end else begin
      tag_due[tag] = cycle + longint'(bench::random_range(iommu_latency_min, iommu_latency_max));
    end
  endtask

  task automatic pick_tag(output int chosen);
    int candidates[$];
    chosen = -1;
    for (int t = 0; t < 4; t++) begin
      if (tag_busy[t] && tag_due[t] <= cycle) begin
        candidates.push_back(t);
      end
    end
    if (candidates.size() > 0) begin
      chosen = candidates[bench::random_range(0, candidates.size() - 1)];
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        tag_busy[t] = 0;
      end
      iommu_outstanding = 0;
      req_waiting = 0;
      req_ready_q <= 0;
      rsp_valid_q <= 0;
    end else begin
      if (monitors_on && req_waiting
          && (!req_valid || req_tag != held_tag || req_stage != held_stage || req_page != held_page
              || req_domain != held_domain)) begin
        bench::fail("IOMMU request changed before it was taken");
      end
      if (req_valid && req_ready_q) begin
        accept_request();
      end
      req_waiting = req_valid && !req_ready_q;
      held_tag = req_tag;
      held_stage = req_stage;
      held_page = req_page;
      held_domain = req_domain;
      req_ready_q <= bench::chance(iommu_ready_percent);

      // An answer being offered is not picked again
      if (rsp_valid_q && rsp_ready) begin
        tag_busy[int'(rsp_tag_q)] = 0;
        iommu_outstanding--;
      end
      if (!rsp_valid_q || rsp_ready) begin
        int tag;
        pick_tag(tag);
        if (tag >= 0) begin
          rsp_valid_q <= 1;
          rsp_tag_q <= tag[1:0];
          rsp_page_q <= tag_page[tag][51:0];
          rsp_fault_q <= tag_fault[tag];
          tag_due[tag] = 64'h7fff_ffff_ffff_ffff;
        end else begin
          rsp_valid_q <= 0;
        end
      end
    end
  end

endmodule

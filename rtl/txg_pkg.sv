// Shared sizes and unit-to-unit records
package txg_pkg;

  // Queues and rings
  localparam int QUEUES = 64;
  localparam int QUEUE_W = 6;
  localparam int INDEX_W = 15;
  localparam int SIZE_W = 16;
  localparam int DOMAIN_W = 8;
  localparam int BUFFER_ID_W = 16;

  // A context releases its queue at the end of the chain that reaches this
  // many descriptors. It is large so that the window discarded at each
  // release costs little R bandwidth when more queues than contexts are busy.
  localparam int DESC_BUDGET = 256;

  // Addresses
  localparam int ADDR_W = 64;
  localparam int PAGE_W = 52;
  localparam int OFFSET_W = 12;

  // AXI4
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;
  localparam int ID_W = 6;
  localparam int DATA_IDS = 56;
  localparam int DESC_ID_BASE = 56;
  localparam int MAX_BURST = 16;

  // Reorder buffer
  localparam int ROB_SLOTS = 256;
  localparam int SLOT_W = 8;

  // Translation cache
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int TAG_W = PAGE_W - SET_W;

  // IOMMU
  localparam int IOMMU_TAG_W = 2;

  // Descriptor flags (packed ring)
  localparam int FLAG_NEXT = 0;
  localparam int FLAG_WRITE = 1;
  localparam int FLAG_INDIRECT = 2;
  localparam int FLAG_AVAIL = 7;
  localparam int FLAG_USED = 15;

  // Release causes
  typedef enum logic [1:0] {
    RELEASE_EMPTY = 2'd0,
    RELEASE_BUDGET = 2'd1,
    RELEASE_ERROR = 2'd2
  } release_cause_t;

  // Error causes, as recorded in ERROR_INFO
  typedef enum logic [2:0] {
    ERROR_NONE = 3'd0,
    ERROR_DESC_READ = 3'd1,
    ERROR_UNAVAILABLE = 3'd2,
    ERROR_CHAIN_LENGTH = 3'd3,
    ERROR_DESC_FAULT = 3'd4,
    ERROR_USED_FAULT = 3'd5,
    ERROR_USED_WRITE = 3'd6,
    ERROR_FORMAT = 3'd7
  } error_cause_t;

  // Queue state as held in the ring-state memory and by a context
  typedef struct packed {
    logic [QUEUE_W-1:0] queue;
    logic [ADDR_W-1:0] base;
    logic [SIZE_W-1:0] size;
    logic [INDEX_W-1:0] index;
    logic wrap;
    logic [DOMAIN_W-1:0] domain;
    logic [DOMAIN_W-1:0] vmid;
  } queue_state_t;

  // Translation request and response
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [DOMAIN_W-1:0] domain;
    logic [DOMAIN_W-1:0] vmid;
  } xlate_request_t;

  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic fault;
    logic epoch;
  } xlate_response_t;

  // Translated segment, from a context to the splitter. An end marker has
  // length 0 and no read; a segment with error set closes its packet.
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [OFFSET_W-1:0] offset;
    logic [12:0] length;
    logic first;
    logic last;
    logic error;
    logic epoch;
    logic write_used;
    logic [QUEUE_W-1:0] queue;
    logic [INDEX_W-1:0] head_index;
    logic head_wrap;
    logic [BUFFER_ID_W-1:0] buffer_id;
  } segment_t;

  // Data burst, from the splitter to the AXI4 manager. A fill burst issues
  // no read, and its slots are written as read errors.
  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
    logic [3:0] beats_minus_one;
    logic [SLOT_W-1:0] slot;
    logic retire;
    logic epoch;
    logic fill;
  } burst_t;

  // Segment as the stitcher sees it: where its bytes lie in its slots
  typedef struct packed {
    logic [4:0] first_byte;
    logic [12:0] length;
    logic [7:0] slots;
    logic first;
    logic last;
    logic error;
    logic [QUEUE_W-1:0] queue;
  } stitch_segment_t;

  // Completion record, one a packet, in stream order
  typedef struct packed {
    logic [QUEUE_W-1:0] queue;
    logic [INDEX_W-1:0] head_index;
    logic head_wrap;
    logic [BUFFER_ID_W-1:0] buffer_id;
    logic write_used;
  } completion_t;

  // Error report to the registers and the scheduler
  typedef struct packed {
    logic [QUEUE_W-1:0] queue;
    error_cause_t cause;
    logic [ADDR_W-1:0] addr;
  } error_report_t;

endpackage

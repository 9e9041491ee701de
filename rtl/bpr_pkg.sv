package bpr_pkg;

  // sizing
  localparam int N_POOLS = 20;
  localparam int POOL_W = 5;
  localparam int QUEUE_W = 9;
  localparam int N_QUEUES = 512;
  localparam int TAG_W = 26;
  localparam int N_BLOCKS = 512;
  localparam int BLOCK_W = 9;
  localparam int BLOCK_CELLS = 64;
  localparam int N_DIES = 8;
  localparam int N_SLICES = 4;

  // record banks
  localparam int N_BANKS = 4;
  localparam int BANK_ADDR_W = 7;
  localparam int REC_W = 64;
  localparam int OCC_W = 16;
  localparam int SHIFT_W = 4;
  localparam int DROP_W = 28;

  // ports
  localparam int ADM_W = 40;
  localparam int REL_W = 16;
  localparam int CFG_ADDR_W = 16;
  localparam int CFG_DATA_W = 32;
  localparam int FLIT_W = 64;

  // scan chains
  localparam int SLICE_CHAINS = 6;
  localparam int LEASE_CHAINS = 6;
  localparam int TOP_CHAINS = 4;
  localparam int N_SCAN = N_SLICES * SLICE_CHAINS + LEASE_CHAINS + TOP_CHAINS;

  // ring messages
  localparam int RING_W = 42;
  localparam int VALUE_W = 19;

  typedef enum logic [2:0] {
    MSG_NONE    = 3'd0,
    MSG_REPORT  = 3'd1,
    MSG_GRANT   = 3'd2,
    MSG_REVOKE  = 3'd3,
    MSG_RECLAIM = 3'd4,
    MSG_RETURN  = 3'd5
  } msg_type_e;

  typedef struct packed {
    msg_type_e            kind;
    logic [2:0]           dst;
    logic [2:0]           src;
    logic [POOL_W-1:0]    pool;
    logic [BLOCK_W-1:0]   block;
    logic [VALUE_W-1:0]   value;
  } ring_msg_t;

  localparam logic [2:0] STATION_LEASE = 3'd0;

  // admission request and release fields
  typedef struct packed {
    logic [TAG_W-1:0]     tag;
    logic [POOL_W-1:0]    pool;
    logic [QUEUE_W-1:0]   queue;
  } adm_req_t;

  typedef struct packed {
    logic [1:0]           count_m1;
    logic [POOL_W-1:0]    pool;
    logic [QUEUE_W-1:0]   queue;
  } rel_t;

  typedef struct packed {
    logic [DROP_W-1:0]    drop;
    logic [SHIFT_W-1:0]   shift;
    logic [OCC_W-1:0]     peak;
    logic [OCC_W-1:0]     occupancy;
  } record_t;

  // register map targets, cfg address [15:12]
  localparam logic [3:0] CFG_TARGET_LEASE = 4'd4;
  localparam logic [3:0] CFG_TARGET_TOP = 4'd5;

  // d2d flits
  localparam logic [3:0] FLIT_REPORT = 4'h1;

  function automatic logic [1:0] bank_of(input logic [QUEUE_W-1:0] queue);
    bank_of = queue[1:0] ^ queue[3:2] ^ queue[5:4] ^ queue[7:6] ^ {1'b0, queue[8]};
  endfunction

  // slice record operations, used only inside bpr_slice
  typedef enum logic [1:0] {
    OP_ADMIT   = 2'd0,
    OP_RELEASE = 2'd1,
    OP_READ    = 2'd2,
    OP_WRITE   = 2'd3
  } record_op_e;

endpackage

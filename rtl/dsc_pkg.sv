package dsc_pkg;

  localparam int CONTEXTS = 8;
  localparam int RAY_SLOTS = 64;
  localparam int INTERVAL_WIDTH = 38;

  // context entry fields, from bit 0 upward
  localparam int CTX_RAY_ID = 0;
  localparam int CTX_TRIANGLE_ID = 24;
  localparam int CTX_SLOT = 48;
  localparam int CTX_LEVELS = 54;
  localparam int CTX_BANK = 56;
  localparam int CTX_MODE = 57;
  localparam int CTX_P0X = 59;
  localparam int CTX_P0Y = CTX_P0X + INTERVAL_WIDTH;
  localparam int CTX_E1X = CTX_P0Y + INTERVAL_WIDTH;
  localparam int CTX_E1Y = CTX_E1X + INTERVAL_WIDTH;
  localparam int CTX_E2X = CTX_E1Y + INTERVAL_WIDTH;
  localparam int CTX_E2Y = CTX_E2X + INTERVAL_WIDTH;
  localparam int CTX_DX = CTX_E2Y + INTERVAL_WIDTH;
  localparam int CTX_DY = CTX_DX + INTERVAL_WIDTH;
  localparam int CONTEXT_WIDTH = CTX_DY + INTERVAL_WIDTH;

  // job modes
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_ACCEPT_ALL = 2'd1;
  localparam logic [1:0] MODE_REJECT_ALL = 2'd2;

  localparam int QUEUE_DEPTH = 128;
  localparam int ROOT_ENTRIES = 8;

  // first tree index of a level, (4^level - 1) / 3; also the work queue entries a job of level + 1 levels reserves
  function automatic logic [4:0] level_offset(input logic [1:0] level);
    case (level)
      2'd0: return 5'd0;
      2'd1: return 5'd1;
      2'd2: return 5'd5;
      default: return 5'd21;
    endcase
  endfunction

  // a parent on its way through issue and the lanes; levels holds L - 1 and position counts within the level
  typedef struct packed {
    logic valid;
    logic phase;
    logic [1:0] levels;
    logic [1:0] mode;
    logic bank;
    logic [1:0] level;
    logic [5:0] position;
    logic [2:0] cell_i;
    logic [2:0] cell_j;
    logic inverted;
    logic [2:0] ctx;
  } parent_tag_t;

  // work queue entry, a parent whose surviving children wait for issue
  typedef struct packed {
    logic [6:0] child_address;
    logic [3:0] mask;
    logic [1:0] levels;
    logic [1:0] mode;
    logic bank;
    logic [1:0] level;
    logic [5:0] position;
    logic [2:0] cell_i;
    logic [2:0] cell_j;
    logic inverted;
    logic [2:0] ctx;
  } work_entry_t;

  localparam int WORK_WIDTH = $bits(work_entry_t);

  // leaf queue entry, one candidate beat
  typedef struct packed {
    logic last;
    logic [3:0] mask;
    logic [5:0] index;
    logic [2:0] ctx;
  } leaf_entry_t;

  localparam int LEAF_WIDTH = $bits(leaf_entry_t);

endpackage

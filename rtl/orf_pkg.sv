// ============================================================================
// orf_pkg.sv  Operand register file sizes, fields and commands
// ============================================================================

package orf_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NUM_COLLECTORS  = 3;
  localparam int WARPS           = 24;
  localparam int REGS            = 32;
  localparam int LANES           = 16;
  localparam int SLICES          = 4;
  localparam int SLICE_LANES     = 4;
  localparam int BANKS           = 6;
  localparam int ROWS            = 128;
  localparam int SOURCES         = 3;
  localparam int CACHE_ENTRIES   = 8;
  localparam int RESULT_DEPTH    = 6;
  localparam int OUT_DEPTH       = NUM_COLLECTORS + 3;
  localparam int INTAKE_DEPTH    = 8;
  localparam int REPLAY_DEPTH    = 4;
  localparam int WAKE_CYCLES     = 4;
  localparam int CREDIT_DELAY    = 16;

  localparam int MAX_COLLECTORS  = 6;
  localparam int SLICE_BITS      = SLICE_LANES * 32;
  localparam int SLICE_OPD_BITS  = SOURCES * SLICE_BITS;

  // --------------------------------------------------------------------------
  // Index widths
  // --------------------------------------------------------------------------

  localparam int WARP_W   = 5;
  localparam int REG_W    = 5;
  localparam int ADDR_W   = WARP_W + REG_W;
  localparam int BANK_W   = 3;
  localparam int ROW_W    = 7;
  localparam int COLL_W   = 3;
  localparam int SRC_W    = 2;
  localparam int ENTRY_W  = 3;
  localparam int OUT_W    = $clog2(MAX_COLLECTORS + 3);
  localparam int ID_W     = 16;
  localparam int DELAY_W  = 5;

  // --------------------------------------------------------------------------
  // Operation word (op_data)
  // --------------------------------------------------------------------------

  localparam int OP_WARP_LSB     = 0;
  localparam int OP_SRC0_LSB     = 5;
  localparam int OP_SRC1_LSB     = 11;
  localparam int OP_SRC2_LSB     = 17;
  localparam int OP_LAST_LSB     = 23;
  localparam int OP_EXIT_BIT     = 26;
  localparam int OP_ID_LSB       = 27;

  // --------------------------------------------------------------------------
  // Result tag (res_tag)
  // --------------------------------------------------------------------------

  localparam int TAG_WARP_LSB    = 0;
  localparam int TAG_REG_LSB     = 5;
  localparam int TAG_LANES_LSB   = 10;

  // --------------------------------------------------------------------------
  // Intake queue entry, top to scheduler
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [ID_W-1:0]                id;
    logic                           exit_op;
    logic [SOURCES-1:0]             last_use;
    logic [SOURCES-1:0][ROW_W-1:0]  src_row;
    logic [SOURCES-1:0][BANK_W-1:0] src_bank;
    logic [SOURCES-1:0][REG_W-1:0]  src_reg;
    logic [SOURCES-1:0]             src_valid;
    logic [WARP_W-1:0]              warp;
  } iq_entry_t;

  localparam int IQ_W = $bits(iq_entry_t);

  // --------------------------------------------------------------------------
  // Command word, scheduler to one slice
  // --------------------------------------------------------------------------

  typedef struct packed {
    // bank power
    logic [BANKS-1:0]                sleep;
    logic [BANKS-1:0]                wake;
    // write-back of one cache entry
    logic [SLICE_LANES-1:0]          wb_lanes;
    logic [ROW_W-1:0]                wb_row;
    logic [BANK_W-1:0]               wb_bank;
    logic [ENTRY_W-1:0]              wb_entry;
    logic                            wb_valid;
    // result buffer head into one cache entry
    logic [SLICE_LANES-1:0]          res_lanes;
    logic [ENTRY_W-1:0]              res_entry;
    logic                            res_valid;
    // collectors completed by this cycle's grants
    logic [MAX_COLLECTORS-1:0]       done;
    // cache read grant
    logic [SRC_W-1:0]                crd_src;
    logic [COLL_W-1:0]               crd_coll;
    logic [ENTRY_W-1:0]              crd_entry;
    logic                            crd_valid;
    // bank read grants
    logic [BANKS-1:0][SRC_W-1:0]     rd_src;
    logic [BANKS-1:0][COLL_W-1:0]    rd_coll;
    logic [BANKS-1:0][ROW_W-1:0]     rd_row;
    logic [BANKS-1:0]                rd_valid;
    // collector allocation
    logic [ID_W-1:0]                 alloc_id;
    logic [WARP_W-1:0]               alloc_warp;
    logic [SOURCES-1:0]              alloc_srcmask;
    logic [OUT_W-1:0]                alloc_out;
    logic [COLL_W-1:0]               alloc_coll;
    logic                            alloc_valid;
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);

  // --------------------------------------------------------------------------
  // Register port map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [7:0] RP_ID       = 8'h00;
  localparam logic [7:0] RP_CTRL     = 8'h01;
  localparam logic [7:0] RP_STATUS   = 8'h02;
  localparam logic [7:0] RP_OPS      = 8'h03;
  localparam logic [7:0] RP_REPLAYS  = 8'h04;
  localparam logic [7:0] RP_WAKES    = 8'h05;
  localparam logic [7:0] RP_SCRATCH  = 8'h06;

  localparam logic [31:0] ORF_ID     = 32'h0F0A_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1001;

  // --------------------------------------------------------------------------
  // Register address to bank and row
  // --------------------------------------------------------------------------

  function automatic logic [BANK_W-1:0] addr_bank(input logic [ADDR_W-1:0] addr);
    addr_bank = BANK_W'(addr % BANKS);
  endfunction

  function automatic logic [ROW_W-1:0] addr_row(input logic [ADDR_W-1:0] addr);
    addr_row = ROW_W'(addr / BANKS);
  endfunction

endpackage

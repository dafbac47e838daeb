// Shared sizes and codes of the sparse GEMM engine.
/* verilator lint_off UNUSEDPARAM */
package sge_pkg;

  // SIZING
  parameter int MACS_PER_TILE = 16;           // 16 or 8
  parameter int PAIR_CYCLES = 64 / MACS_PER_TILE;
  parameter int TILES = 4;
  parameter int WINDOW_ROWS = 4;

  // BLOCKS
  parameter int BLOCK_BITS = 128;              // 4x4 INT8
  parameter int SUM_BITS = 32;
  parameter int BEAT_BITS = 256;

  // ADDRESSES
  parameter int A_ADDR_BITS = 9;               // 512 A blocks a window
  parameter int B_ADDR_BITS = 10;              // 1,024 B blocks
  parameter int COL_BITS = 7;                  // 128 block columns
  parameter int SLOT_BITS = 7;                 // {row, column / 4}
  parameter int WINDOW_BITS = 6;

  // BUSES
  parameter int DISP_BITS = 1 + 1 + 2 + SLOT_BITS + 1 + 2 * BLOCK_BITS;
  parameter int RET_BITS = 2 * TILES;

  // PACKETS
  parameter logic [15:0] MARKER = 16'h5C6E;
  parameter logic [3:0] KIND_B_POINTERS = 4'd1;
  parameter logic [3:0] KIND_B_INDEXES = 4'd2;
  parameter logic [3:0] KIND_B_VALUES = 4'd3;
  parameter logic [3:0] KIND_A_POINTERS = 4'd4;
  parameter logic [3:0] KIND_A_WINDOW = 4'd5;
  parameter logic [3:0] KIND_C_ROW = 4'd8;

  // DISPATCH OPERATIONS
  parameter logic OP_PAIR = 1'b0;
  parameter logic OP_DRAIN = 1'b1;

  // MERGE MACRO SELECTS
  parameter logic [1:0] SEL_A_POINTERS = 2'd0;
  parameter logic [1:0] SEL_A_INDEXES = 2'd1;
  parameter logic [1:0] SEL_B_POINTERS = 2'd2;
  parameter logic [1:0] SEL_B_INDEXES = 2'd3;

  // RESET
  parameter int RESET_GUARD_CYCLES = 24;

endpackage
/* verilator lint_on UNUSEDPARAM */

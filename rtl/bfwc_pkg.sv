// Shared sizes and constants of the precoder weight engine.
package bfwc_pkg;

  // SIZING
  parameter int LANES = 3;  // lanes of the MAC array, 3 to 5

  // BANKS
  parameter int BANKS = 12;
  parameter int COV_BANKS = 4;  // per buffer
  parameter int CH_BANKS = 2;  // per buffer
  parameter int BANK_AW = 8;
  parameter int WORD_W = 32;

  // NUMBER FORMAT
  parameter int MANT_W = 16;
  parameter int ACC_W = 40;
  parameter int EXP_W = 7;
  parameter int PORTS = 32;
  parameter int MAX_LAYERS = 16;
  parameter int RF_DEPTH = 32;

  // CSI REPORT
  parameter logic [15:0] MARKER = 16'hBF5C;
  parameter int TAG_W = 15;

  // REGISTER MAP
  parameter logic [15:0] ADDR_CAPABILITY = 16'h0000;
  parameter logic [15:0] ADDR_CONTROL = 16'h0001;
  parameter logic [15:0] ADDR_STATUS = 16'h0002;
  parameter logic [15:0] ADDR_LOADING = 16'h0003;
  parameter logic [15:0] ADDR_PIVOT_FLOOR = 16'h0004;
  parameter logic [15:0] ADDR_PRECODER_COUNT = 16'h0005;
  parameter logic [15:0] ADDR_VARIANCE = 16'h0008;  // 8 entries
  parameter logic [15:0] BLOCK_ID = 16'hBF0C;
  parameter logic [14:0] LOADING_RESET = 15'h0100;

  // BUFFER STATES
  parameter logic [2:0] BUF_FREE = 3'd0;
  parameter logic [2:0] BUF_FILLING = 3'd1;
  parameter logic [2:0] BUF_READY = 3'd2;
  parameter logic [2:0] BUF_COMPUTING = 3'd3;
  parameter logic [2:0] BUF_DRAINING = 3'd4;

  // LANE OPERAND SOURCES
  parameter logic [2:0] SRC_PRIVATE = 3'd0;
  parameter logic [2:0] SRC_BROADCAST = 3'd1;
  parameter logic [2:0] SRC_REGFILE = 3'd2;
  parameter logic [2:0] SRC_LOADING = 3'd3;  // diagonal loading, real
  parameter logic [2:0] SRC_PIVOT = 3'd4;  // reciprocal square root, real
  parameter logic [2:0] SRC_TWIDDLE = 3'd5;  // table entry of the broadcast descriptor
  parameter logic [2:0] SRC_ONE = 3'd6;
  parameter logic [2:0] SRC_VARIANCE = 3'd7;  // broadcast bits 14:0, real

  // CORE LATENCIES
  parameter int READ_LATENCY = 3;  // sequencer issue to lane input register
  parameter int STORE_LATENCY = 9;  // sequencer issue to lane result register
  parameter int OUT_READ_LATENCY = 3;  // output read request to data

endpackage

// Cascabel-DFS shared constants

package cascabel_pkg;

  // sizing
  localparam int ANTENNAS = 2;
  localparam int BINS = 16;
  localparam int SLOTS = 64;
  localparam int FRAME_CYCLES = 112;
  localparam int HISTORY_FRAMES = 256;

  // slot timing in frames
  localparam int HEAD_FRAMES = 2;
  localparam int TRAIN_FRAMES = 8;
  localparam int MAX_AGE = 214;
  localparam int PENDING_FROM = 65280;

  // register ring
  localparam logic [5:0] NODE_ID = 6'h15;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = {16'hDF5C, REVISION, 8'(ANTENNAS)};

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_MARGIN = 8'h02;
  localparam logic [7:0] REG_MAX_RUN = 8'h03;
  localparam logic [7:0] REG_RING_STATE = 8'h04;
  localparam logic [7:0] REG_SLOT_LATENCY = 8'h08;
  localparam logic [7:0] REG_SLOT_WRITES = 8'h09;
  localparam logic [7:0] REG_HEADERS_DROPPED = 8'h0A;
  localparam logic [7:0] REG_RESIDUAL_FRAMES = 8'h0B;
  localparam logic [7:0] REG_OVERRUNS = 8'h0C;
  localparam logic [7:0] REG_ORDER_ERRORS = 8'h0D;
  localparam logic [7:0] REG_RECORDS = 8'h0E;
  localparam logic [7:0] REG_QUEUE_DROPS = 8'h0F;
  localparam logic [7:0] REG_FIFO_LOST = 8'h10;
  localparam logic [7:0] REG_THRESHOLD_IN_EFFECT = 8'h11;
  localparam logic [7:0] REG_MARGIN_IN_EFFECT = 8'h12;
  localparam logic [7:0] REG_MAX_RUN_IN_EFFECT = 8'h13;

  // configuration defaults
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0100;
  localparam logic [15:0] MARGIN_DEFAULT = 16'h0040;
  localparam logic [7:0] MAX_RUN_DEFAULT = 8'h40;

endpackage

// Common constants

package pid_pkg;

  // Hypothesis codes
  localparam logic [2:0] HYP_PION = 3'd2;
  localparam logic [2:0] HYP_NONE = 3'd7;

  // Single-track list limit
  localparam int LIST_LIMIT = 399;

  // Error bits of ERRORS
  localparam int ERR_COUNT = 0;
  localparam int ERR_START = 1;
  localparam int ERR_SHORT = 2;
  localparam int ERR_LONG = 3;
  localparam int ERR_HIT = 4;
  localparam int ERR_RING = 5;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h5049_4401;
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONFIG = 6'h01;
  localparam logic [5:0] REG_THRESHOLD = 6'h02;
  localparam logic [5:0] REG_PASS_LIMIT = 6'h03;
  localparam logic [5:0] REG_STATUS = 6'h04;
  localparam logic [5:0] REG_ERRORS = 6'h05;
  localparam logic [5:0] REG_COMMAND = 6'h06;
  localparam logic [5:0] REG_EVENT_COUNT = 6'h07;
  localparam logic [5:0] REG_FLIP_COUNT = 6'h08;
  localparam logic [5:0] REG_LIMITS = 6'h09;
  localparam logic [5:0] REG_PASS_CYCLES = 6'h0A;

  // Reset values
  localparam logic [7:0] PASS_LIMIT_RESET = 8'd6;

endpackage

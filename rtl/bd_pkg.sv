package bd_pkg;

  // lane sizing
  localparam int LANE_MACS = 3;
  localparam int LANES = 4;

  // group shape
  localparam int ANTENNAS = 64;
  localparam int USERS_PER_GROUP = 4;
  localparam int LAYERS = 8;
  localparam int USERS = 64;
  localparam int BEATS_PER_USER = 32;
  localparam int BEATS_PER_GROUP = 128;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int OPERAND_W = 12;
  localparam int ACC_W = 32;
  localparam int RATE_W = 24;

endpackage

// Shared constants
package dll_pkg;

  // link states
  localparam logic [1:0] LINK_INACTIVE = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_ACTIVE = 2'd2;

  // control symbols
  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_END = 8'hFD;
  localparam logic [7:0] SYM_EDB = 8'hFE;

  // TLP classes
  localparam logic [1:0] CLASS_P = 2'd0;
  localparam logic [1:0] CLASS_NP = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // DLLP types, byte 0
  localparam logic [7:0] DLLP_ACK = 8'h00;
  localparam logic [7:0] DLLP_NAK = 8'h10;
  localparam logic [7:0] DLLP_INITFC1 = 8'h40;
  localparam logic [7:0] DLLP_INITFC2 = 8'hC0;
  localparam logic [7:0] DLLP_UPDATEFC = 8'h80;

  // flow control types carried between units
  localparam logic [1:0] FC_INIT1 = 2'd0;
  localparam logic [1:0] FC_INIT2 = 2'd1;
  localparam logic [1:0] FC_UPDATE = 2'd2;

  // advertised receive credits
  localparam int HDR_CREDITS = 64;
  localparam int P_DATA_CREDITS = 96;
  localparam int NP_DATA_CREDITS = 32;
  localparam int CPL_DATA_CREDITS = 128;

  // replay buffer
  localparam int REPLAY_BYTES = 16384;
  localparam int REPLAY_ENTRIES = 256;

  // configuration messages
  localparam logic [15:0] VENDOR_ID = 16'hFFFE;
  localparam logic [7:0] CFG_MSG_CODE = 8'h7F;
  localparam logic [7:0] CFG_OP_READ = 8'd0;
  localparam logic [7:0] CFG_OP_WRITE = 8'd1;
  localparam logic [7:0] CFG_OP_READ_DATA = 8'd2;
  localparam logic [7:0] CFG_OP_WRITE_DONE = 8'd3;

endpackage

// Pickerel-PDS field layouts and sizes
package pds_pkg;

  // sizes
  localparam int CONN_W      = 10;
  localparam int SLICE_CONN_W = 8;
  localparam int PSN_W       = 32;
  localparam int ENT_W       = 16;
  localparam int SACK_W      = 64;
  localparam int PEER_W      = 12;
  localparam int SEQ_W       = 12;
  localparam int RETRY_W     = 4;
  localparam int EPOCH_W     = 2;

  // port payload widths at the top
  localparam int TX_W   = 96;
  localparam int ACK_W  = 128;
  localparam int RTX_W  = 64;
  localparam int CPL_W  = 64;
  localparam int RPT_W  = 35;

  // the same payloads inside a slice, without conn[9:8]
  localparam int SLICE_TX_W  = TX_W - 2;
  localparam int SLICE_ACK_W = ACK_W - 2;
  localparam int SLICE_RTX_W = RTX_W - 2;
  localparam int SLICE_CPL_W = CPL_W - 2;
  localparam int SLICE_RPT_W = RPT_W - 2;

  // configuration bus
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  // transmit event fields (top layout, LSB first)
  localparam int TX_CONN_LO  = 0;
  localparam int TX_PSN_LO   = 10;
  localparam int TX_FIRST    = 42;
  localparam int TX_LAST     = 43;
  localparam int TX_OPEN     = 44;
  localparam int TX_PEER_LO  = 45;
  localparam int TX_RSVD_LO  = 57;

  // ACK/NACK event fields
  localparam int ACK_CONN_LO = 0;
  localparam int ACK_KIND_LO = 10;
  localparam int ACK_PSN_LO  = 12;
  localparam int ACK_ENT_LO  = 44;
  localparam int ACK_SACK_LO = 60;
  localparam int ACK_RSVD_LO = 124;

  localparam logic [1:0] ACK_KIND_ACK     = 2'd0;
  localparam logic [1:0] ACK_KIND_NACK    = 2'd1;
  localparam logic [1:0] ACK_KIND_TRIMMED = 2'd2;

  // retransmit request fields
  localparam int RTX_CONN_LO = 0;
  localparam int RTX_PSN_LO  = 10;
  localparam int RTX_KIND_LO = 42;

  localparam logic [1:0] RTX_KIND_TIMEOUT = 2'd0;
  localparam logic [1:0] RTX_KIND_NACK    = 2'd1;
  localparam logic [1:0] RTX_KIND_WINDOW  = 2'd2;
  localparam logic [1:0] RTX_KIND_FAST    = 2'd3;

  // completion fields
  localparam int CPL_CONN_LO   = 0;
  localparam int CPL_SEQ_LO    = 10;
  localparam int CPL_STATUS_LO = 22;
  localparam int CPL_PEER_LO   = 24;

  localparam logic [1:0] CPL_OK          = 2'd0;
  localparam logic [1:0] CPL_REFUSED     = 2'd1;
  localparam logic [1:0] CPL_UNREACHABLE = 2'd2;
  localparam logic [1:0] CPL_CLOSED      = 2'd3;

  // path report fields
  localparam int RPT_CONN_LO  = 0;
  localparam int RPT_KIND_LO  = 10;
  localparam int RPT_ENT_LO   = 13;
  localparam int RPT_RETRY_LO = 29;
  localparam int RPT_EPOCH_LO = 33;

  localparam logic [2:0] RPT_KIND_NACK    = 3'd0;
  localparam logic [2:0] RPT_KIND_TIMEOUT = 3'd1;
  localparam logic [2:0] RPT_KIND_SUSPECT = 3'd2;

endpackage

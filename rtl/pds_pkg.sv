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

  // ==========================================================================
  // Connection slice internals
  // ==========================================================================

  // sizes
  localparam int TICK_W      = 12;
  localparam int TRK_ENTRIES = 8;
  localparam int WR_LIMIT    = 7;

  // context word (u_ctx_ram), bits 127:101 spare
  localparam int CTX_BASE_LO     = 0;
  localparam int CTX_COUNT_LO    = 32;
  localparam int CTX_RETRY_LO    = 41;
  localparam int CTX_DEADLINE_LO = 45;
  localparam int CTX_PEER_LO     = 57;
  localparam int CTX_SEQ_LO      = 69;
  localparam int CTX_OPEN        = 81;
  localparam int CTX_EPOCH_LO    = 82;
  localparam int CTX_HEAD_LO     = 84;
  localparam int CTX_WR_COUNT_LO = 87;
  localparam int CTX_REFUSED_LO  = 91;
  localparam int CTX_WR_OPEN     = 99;
  localparam int CTX_WR_REFUSED  = 100;
  localparam int CTX_USED_W      = 101;

  // transmit ingress entry: the slice payload up to the peer, then the format flag
  localparam int TXQ_CONN_LO = 0;
  localparam int TXQ_PSN_LO  = TX_PSN_LO - 2;
  localparam int TXQ_FIRST   = TX_FIRST - 2;
  localparam int TXQ_LAST    = TX_LAST - 2;
  localparam int TXQ_OPEN    = TX_OPEN - 2;
  localparam int TXQ_PEER_LO = TX_PEER_LO - 2;
  localparam int TXQ_BAD     = TX_RSVD_LO - 2;
  localparam int TXQ_W       = TXQ_BAD + 1;

  // ACK/NACK ingress entry, built the same way
  localparam int ACKQ_CONN_LO = 0;
  localparam int ACKQ_KIND_LO = ACK_KIND_LO - 2;
  localparam int ACKQ_PSN_LO  = ACK_PSN_LO - 2;
  localparam int ACKQ_ENT_LO  = ACK_ENT_LO - 2;
  localparam int ACKQ_SACK_LO = ACK_SACK_LO - 2;
  localparam int ACKQ_BAD     = ACK_RSVD_LO - 2;
  localparam int ACKQ_W       = ACKQ_BAD + 1;

  // op kinds
  localparam logic [1:0] OP_TX    = 2'd0;
  localparam logic [1:0] OP_ACK   = 2'd1;
  localparam logic [1:0] OP_TIMER = 2'd2;
  localparam logic [1:0] OP_WALK  = 2'd3;

  // output room reserved by an op, one bit per resource
  localparam int RES_CPL  = 0;
  localparam int RES_RTX  = 1;
  localparam int RES_RPT  = 2;
  localparam int RES_W    = 3;

  // drop counters
  localparam logic [2:0] DROP_NONE       = 3'd0;
  localparam logic [2:0] DROP_IS_FORMAT  = 3'd1;
  localparam logic [2:0] DROP_IS_CLOSED  = 3'd2;
  localparam logic [2:0] DROP_IS_REFUSED = 3'd3;
  localparam logic [2:0] DROP_IS_ACK     = 3'd4;
  localparam logic [2:0] DROP_IS_LOST    = 3'd5;

  // output queues, in entries
  localparam int CPL_RUNS    = 4;
  localparam int RTX_ENTRIES = 4;
  localparam int RPT_ENTRIES = 2;

  // completion run: the first completion in slice layout, then the run length and refused flags
  localparam int CPLR_LAST_LO    = 34;
  localparam int CPLR_REFUSED_LO = 37;
  localparam int CPLR_W          = 45;

  // retransmit entry: the request in slice layout, then the timer-run flag
  localparam int RTXE_RUN = 42;
  localparam int RTXE_W   = 43;

  // slice registers, by word address
  localparam logic [7:0] REG_SWEEP_INTERVAL = 8'h00;
  localparam logic [7:0] REG_RTO            = 8'h01;
  localparam logic [7:0] REG_EVT_COUNT      = 8'h10;
  localparam logic [7:0] REG_DROP_FORMAT    = 8'h11;
  localparam logic [7:0] REG_DROP_CLOSED    = 8'h12;
  localparam logic [7:0] REG_DROP_REFUSED   = 8'h13;
  localparam logic [7:0] REG_DROP_ACK       = 8'h14;
  localparam logic [7:0] REG_LOST_WR        = 8'h15;
  localparam logic [7:0] REG_CPL_COUNT      = 8'h16;
  localparam logic [7:0] REG_RTX_COUNT      = 8'h17;

endpackage

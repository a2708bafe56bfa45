// Slice settings and counters on the configuration bus
module pds_slice_regs
  import pds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  // No setting is wider than 16 bits.
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // settings
  output logic [15:0] sweep_interval,
  output logic [11:0] rto,

  // events to count
  input  logic        served,
  input  logic [2:0]  drop,
  input  logic        cpl_sent,
  input  logic        rtx_sent
);

  // port register
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [15:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata[15:0];
  end

  // Transfers at the output ports are registered before they are counted, so
  // the ready inputs see one flop and not a 16-bit incrementer.
  logic cpl_seen;
  logic rtx_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_seen <= 1'b0;
      rtx_seen <= 1'b0;
    end else begin
      cpl_seen <= cpl_sent;
      rtx_seen <= rtx_sent;
    end
  end

  // counters
  logic [15:0] evt_count;
  logic [15:0] drop_format;
  logic [15:0] drop_closed;
  logic [15:0] drop_refused;
  logic [15:0] drop_ack;
  logic [15:0] lost_wr;
  logic [15:0] cpl_count;
  logic [15:0] rtx_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_count <= '0;
      drop_format <= '0;
      drop_closed <= '0;
      drop_refused <= '0;
      drop_ack <= '0;
      lost_wr <= '0;
      cpl_count <= '0;
      rtx_count <= '0;
    end else begin
      if (served) begin
        evt_count <= evt_count + 16'd1;
      end
      if (drop == DROP_IS_FORMAT) begin
        drop_format <= drop_format + 16'd1;
      end
      if (drop == DROP_IS_CLOSED) begin
        drop_closed <= drop_closed + 16'd1;
      end
      if (drop == DROP_IS_REFUSED) begin
        drop_refused <= drop_refused + 16'd1;
      end
      if (drop == DROP_IS_ACK) begin
        drop_ack <= drop_ack + 16'd1;
      end
      if (drop == DROP_IS_LOST) begin
        lost_wr <= lost_wr + 16'd1;
      end
      if (cpl_seen) begin
        cpl_count <= cpl_count + 16'd1;
      end
      if (rtx_seen) begin
        rtx_count <= rtx_count + 16'd1;
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_interval <= 16'd13;
      rto <= 12'd2;
    end else if (request && request_write) begin
      if (request_addr == REG_SWEEP_INTERVAL) begin
        sweep_interval <= request_data[15:0];
      end
      if (request_addr == REG_RTO) begin
        rto <= request_data[11:0];
      end
    end
  end

  // answer, one cycle after the port register
  logic [31:0] read_data;

  always_comb begin
    case (request_addr)
      REG_SWEEP_INTERVAL: read_data = {16'd0, sweep_interval};
      REG_RTO:            read_data = {20'd0, rto};
      REG_EVT_COUNT:      read_data = {16'd0, evt_count};
      REG_DROP_FORMAT:    read_data = {16'd0, drop_format};
      REG_DROP_CLOSED:    read_data = {16'd0, drop_closed};
      REG_DROP_REFUSED:   read_data = {16'd0, drop_refused};
      REG_DROP_ACK:       read_data = {16'd0, drop_ack};
      REG_LOST_WR:        read_data = {16'd0, lost_wr};
      REG_CPL_COUNT:      read_data = {16'd0, cpl_count};
      REG_RTX_COUNT:      read_data = {16'd0, rtx_count};
      default:            read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= request;
      cfg_rdata <= request && !request_write ? read_data : 32'd0;
    end
  end

endmodule

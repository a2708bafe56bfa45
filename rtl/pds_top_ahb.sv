// AHB-Lite subordinate on hclk and the hclk half of the request/acknowledge crossing.
// Each checked access is handed to the core domain by raising cross_req with its address and data
// held in unreset registers, and ends when the core's state, seen through a synchronizer, shows the
// acknowledge (OKAY) or the core-reset indication (ERROR). An access that sees core_rst_n low from
// the second cycle of its data phase on also ends with ERROR, sent or not. The crossing is not touched by
// hresetn, so an access cut short by an hclk reset finishes its handshake in the background and the
// next access waits for it with ahb_hreadyout low.
module pds_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cross_req,
  output logic [10:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic [1:0]  core_state,
  input  logic [31:0] core_rdata
);

  // core side states, Gray coded so that every step changes one bit
  localparam logic [1:0] CORE_IDLE      = 2'b00;
  localparam logic [1:0] CORE_ACK       = 2'b01;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } phase_t;

  phase_t      phase;
  logic [1:0]  state_seen;
  logic        ack_seen;
  logic        reset_seen;
  logic        address_valid;
  logic        bad_access;
  logic [10:0] access_addr;
  logic        access_write;
  logic        launched;
  logic        settled;
  logic        core_rst_seen_n;
  logic        launch;

  pds_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (hclk),
    .d   (core_state),
    .q   (state_seen)
  );

  // The pin is watched directly because the core's own indication outlasts its reset.
  pds_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  assign ack_seen = (state_seen == CORE_ACK);
  assign reset_seen = state_seen[1];

  // address phase checks
  assign address_valid = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (ahb_haddr[12:11] == 2'b11);

  // request only into an idle crossing
  assign launch = hresetn & (phase == WAIT) & !launched & core_rst_seen_n & !cross_req & (state_seen == CORE_IDLE);

  // crossing request, kept through hresetn
  always_ff @(posedge hclk) begin
    if (reset_seen) begin
      cross_req <= 1'b0;
    end else if (ack_seen) begin
      cross_req <= 1'b0;
    end else if (launch) begin
      cross_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      cross_addr <= access_addr;
      cross_write <= access_write;
      cross_wdata <= ahb_hwdata;
    end
  end

  // transfer and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      launched <= 1'b0;
      settled <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_valid) begin
            ahb_hreadyout <= 1'b0;
            launched <= 1'b0;
            settled <= 1'b0;
            if (bad_access) begin
              phase <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              phase <= WAIT;
            end
          end
        end

        WAIT: begin
          settled <= 1'b1;
          if ((launched && reset_seen) || (settled && !core_rst_seen_n)) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (launched && ack_seen) begin
            phase <= IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (launch) begin
            launched <= 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((phase == IDLE) && address_valid) begin
      access_addr <= ahb_haddr[12:2];
      access_write <= ahb_hwrite;
    end
  end

  // read data, held by the core while it acknowledges
  always_ff @(posedge hclk) begin
    if ((phase == WAIT) && launched && ack_seen) begin
      ahb_hrdata <= core_rdata;
    end
  end

endmodule

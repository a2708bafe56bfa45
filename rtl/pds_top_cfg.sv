// Core half of the AHB crossing, the configuration bus master and the top's own registers.
// A request seen high through the synchronizer is captured from the held hclk registers and served
// either here (block 0) or by one cfg_valid pulse to a partition, whose cfg_rvalid completes it.
// The answer is given as a Gray-coded state to the hclk side. A core reset forces the reset state,
// which is held until the request has been seen low and for at least 16 cycles after release.
module pds_top_cfg (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            ports_ready,

  input  logic            cross_req,
  input  logic [10:0]     cross_addr,
  input  logic            cross_write,
  input  logic [31:0]     cross_wdata,
  output logic [1:0]      core_state,
  output logic [31:0]     core_rdata,

  output logic [4:0]      cfg_valid,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [4:0]      cfg_rvalid,
  input  logic [4:0][31:0] cfg_rdata
);

  localparam logic [1:0] CORE_IDLE      = 2'b00;
  localparam logic [1:0] CORE_ACK       = 2'b01;
  localparam logic [1:0] CORE_RESET_ACK = 2'b11;
  localparam logic [1:0] CORE_RESET     = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h5044_5331;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;

  logic        req_seen;
  logic        start;
  logic        busy;
  logic        local_access;
  logic [4:0]  target;
  logic [4:0]  requested;
  logic [3:0]  hold_count;
  logic        remote_done;
  logic [31:0] remote_rdata;
  logic [31:0] local_rdata;
  logic [31:0] scratch;

  pds_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (req_seen)
  );

  assign start = (core_state == CORE_IDLE) & req_seen & !busy;

  // block 1 is the path monitor, blocks 2 to 5 the slices
  for (genvar p = 0; p < 5; p++) begin : g_decode
    assign requested[p] = (cross_addr[10:8] == 3'(p + 1));
  end

  // partition answer
  assign remote_done = |(cfg_rvalid & target);

  always_comb begin
    remote_rdata = '0;
    for (int p = 0; p < 5; p++) begin
      remote_rdata = remote_rdata | (cfg_rdata[p] & {32{target[p]}});
    end
  end

  // top registers
  always_comb begin
    case (cfg_addr)
      ADDR_ID:      local_rdata = ID_VALUE;
      ADDR_SCRATCH: local_rdata = scratch;
      ADDR_STATUS:  local_rdata = {31'd0, ports_ready};
      default:      local_rdata = '0;
    endcase
    if (cfg_write) begin
      local_rdata = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (busy && local_access && cfg_write && (cfg_addr == ADDR_SCRATCH)) begin
      scratch <= cfg_wdata;
    end
  end

  // crossing state and access sequencing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      // one code bit changes per step, also into reset
      if (core_state == CORE_ACK) begin
        core_state <= CORE_RESET_ACK;
      end else begin
        core_state <= CORE_RESET;
      end
      hold_count <= 4'd0;
      busy <= 1'b0;
      cfg_valid <= 5'd0;
    end else begin
      cfg_valid <= 5'd0;
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            cfg_valid <= requested;
          end else if (busy && (local_access || remote_done)) begin
            busy <= 1'b0;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_RESET_ACK: begin
          core_state <= CORE_RESET;
        end

        // The reset code is held for 16 cycles after release so that the hclk
        // side sees it, and a request raised on an older idle code is refused.
        default: begin
          if (hold_count != 4'd15) begin
            hold_count <= hold_count + 4'd1;
          end else if (!req_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // captured from the held hclk registers when the synchronized request starts an access
  always_ff @(posedge core_clk) begin
    if (start) begin
      local_access <= (cross_addr[10:8] == 3'd0);
      target <= requested;
      cfg_write <= cross_write;
      cfg_addr <= cross_addr[7:0];
      cfg_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && local_access) begin
      core_rdata <= local_rdata;
    end else if (busy && remote_done) begin
      core_rdata <= remote_rdata;
    end
  end

endmodule

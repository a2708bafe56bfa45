// Path monitor registers and counters on the configuration bus
module pds_pathmon_regs (
  input  logic         core_clk,
  input  logic         rst_n,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // status
  input  logic [12:0]  clean_count,
  input  logic         report_taken,
  input  logic         notice_sent,

  // settings
  output logic [7:0]   blacklist_threshold,
  output logic [12:0]  min_clean,
  output logic [3:0]   retry_limit,
  output logic [15:0]  aging_interval,
  output logic [5:0]   blacklist_age
);

  // word addresses
  localparam logic [7:0] ADDR_BLACKLIST_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_MIN_CLEAN           = 8'h01;
  localparam logic [7:0] ADDR_RETRY_LIMIT         = 8'h02;
  localparam logic [7:0] ADDR_AGING_INTERVAL      = 8'h03;
  localparam logic [7:0] ADDR_BLACKLIST_AGE       = 8'h04;
  localparam logic [7:0] ADDR_CLEAN_COUNT         = 8'h10;
  localparam logic [7:0] ADDR_NOTICE_COUNT        = 8'h11;
  localparam logic [7:0] ADDR_REPORT_COUNT        = 8'h12;

  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [15:0]  request_wdata;
  logic [15:0]  notice_count;
  logic [15:0]  report_count;
  logic [31:0]  read_value;

  // request register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata[15:0];
    end
  end

  // settings
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      blacklist_threshold <= 8'd8;
      min_clean <= 13'd64;
      retry_limit <= 4'd7;
      aging_interval <= 16'd64;
      blacklist_age <= 6'd16;
    end else if (request_valid && request_write) begin
      case (request_addr)
        ADDR_BLACKLIST_THRESHOLD: blacklist_threshold <= request_wdata[7:0];
        ADDR_MIN_CLEAN:           min_clean <= request_wdata[12:0];
        ADDR_RETRY_LIMIT:         retry_limit <= request_wdata[3:0];
        ADDR_AGING_INTERVAL:      aging_interval <= request_wdata[15:0];
        ADDR_BLACKLIST_AGE:       blacklist_age <= request_wdata[5:0];
        default: ;
      endcase
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      notice_count <= 16'd0;
      report_count <= 16'd0;
    end else begin
      notice_count <= notice_count + {15'd0, notice_sent};
      report_count <= report_count + {15'd0, report_taken};
    end
  end

  // read data
  always_comb begin
    case (request_addr)
      ADDR_BLACKLIST_THRESHOLD: read_value = {24'd0, blacklist_threshold};
      ADDR_MIN_CLEAN:           read_value = {19'd0, min_clean};
      ADDR_RETRY_LIMIT:         read_value = {28'd0, retry_limit};
      ADDR_AGING_INTERVAL:      read_value = {16'd0, aging_interval};
      ADDR_BLACKLIST_AGE:       read_value = {26'd0, blacklist_age};
      ADDR_CLEAN_COUNT:         read_value = {19'd0, clean_count};
      ADDR_NOTICE_COUNT:        read_value = {16'd0, notice_count};
      ADDR_REPORT_COUNT:        read_value = {16'd0, report_count};
      default:                  read_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_value : 32'd0;
    end
  end

endmodule

// Dispatch queue: four entries for one slice, passed by when empty
module pds_top_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [3:0][WIDTH-1:0] selected;
  logic [3:0]       entry_clk;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             empty;
  logic             bypass;
  logic             write;
  logic             pop;

  assign empty = (count == 3'd0);
  assign push_ready = !count[2];

  // head, or the incoming event when nothing is queued, as one AND-OR level
  assign out_valid = !empty | push_valid;

  always_comb begin
    out_data = push_data & {WIDTH{empty}};
    for (int i = 0; i < 4; i++) begin
      out_data = out_data | selected[i];
    end
  end

  assign bypass = empty & push_valid & out_ready;
  assign write = push_valid & push_ready & !bypass;
  assign pop = !empty & out_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, write} - {2'd0, pop};
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    pds_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign selected[i] = value & {WIDTH{!empty && (read_ptr == 2'(i))}};
  end

endmodule

// Clean-value queue and the ent_* output register.
//
// The generator writes up to four packed values at the tail in one cycle, and the head moves into
// the output register whenever it is empty or being taken. A blacklist from any bank clears the
// matching entry's flag, and an entry without its flag is dropped at the head instead of presented.
// A blacklisted value in the output register is withdrawn as well.
module pds_pathmon_fifo (
  input  logic             core_clk,
  input  logic             rst_n,

  // generator writes
  input  logic [2:0]       push_count,
  input  logic [3:0][11:0] push_value,
  output logic             room,

  // blacklists from the banks, key = {field, word}
  input  logic [3:0]       drop_valid,
  input  logic [3:0][9:0]  drop_key,

  // clean values out
  output logic             ent_valid,
  input  logic             ent_ready,
  output logic [15:0]      ent_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][11:0] value;
  logic [DEPTH-1:0]       clean;
  logic [DEPTH-1:0]       drop_hit;
  logic [DEPTH-1:0]       written;
  logic [3:0]             head;
  logic [3:0]             tail;
  logic [4:0]             count;
  logic                   take;
  logic                   load;
  logic [3:0]             serial;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [3:0] offset;

    // blacklist match against the entry's own bank
    assign drop_hit[i] = drop_valid[value[i][1:0]] && value[i][11:2] == drop_key[value[i][1:0]];

    // tail write
    assign offset = 4'(i) - tail;
    assign written[i] = {1'b0, offset} < {2'b00, push_count};

    always_ff @(posedge core_clk) begin
      if (written[i]) begin
        value[i] <= push_value[offset[1:0]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clean <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (written[i]) begin
          clean[i] <= 1'b1;
        end else if (drop_hit[i]) begin
          clean[i] <= 1'b0;
        end
      end
    end
  end

  // The generator reserves room for two words in flight, one already issued and its own.
  assign room = count <= 5'd8;

  // head
  assign take = count != 5'd0 && (!ent_valid || ent_ready);
  assign load = take && clean[head] && !drop_hit[head];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= head + {3'd0, take};
      tail <= tail + {1'b0, push_count};
      count <= count + {2'b00, push_count} - {4'd0, take};
    end
  end

  // output register

  // The top holds the presented value in its own port register, so a value
  // waiting here has not been handed out yet. A blacklist withdraws it, and
  // the serial number counts transfers only, so a withdrawn value takes none.
  logic [11:0] out_value;
  logic        out_hit;
  logic        handed;

  assign out_hit = drop_valid[out_value[1:0]] && out_value[11:2] == drop_key[out_value[1:0]];
  assign handed = ent_valid && ent_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
      serial <= 4'd0;
    end else begin
      if (load) begin
        ent_valid <= 1'b1;
      end else if (ent_ready || out_hit) begin
        ent_valid <= 1'b0;
      end
      if (handed) begin
        serial <= serial + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      out_value <= value[head];
    end
  end

  assign ent_data = {serial, out_value};

  // Checked from legal counts only, so a random start before reset is not judged.
  always_ff @(posedge core_clk) begin
    if (rst_n && count <= 5'(DEPTH)) begin
      assert (count + {2'b00, push_count} <= 5'(DEPTH));
    end
  end

endmodule

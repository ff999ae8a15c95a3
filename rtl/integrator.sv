module integrator #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_rst_n,
  input  logic        walk_go,
  input  logic        tt_done,
  output logic [6:0]  walk_index,
  output logic        walk_start,
  output logic [$clog2(LANES)-1:0] walk_lane,
  input  logic [35:0] walk_sum,
  output logic        sums_free,
  output logic        frame_open_clear,
  input  logic [4:0]  shift,
  input  logic [15:0] leak,
  input  logic [15:0] gain,
  input  logic [23:0] clamp_hi,
  input  logic [23:0] clamp_lo,
  output logic        st_rd_req,
  output logic [7:0]  st_rd_addr,
  input  logic [31:0] st_rd_data,
  output logic        st_wr_req,
  output logic [7:0]  st_wr_addr,
  output logic [31:0] st_wr_data,
  output logic        dm_valid,
  output logic [6:0]  dm_index,
  output logic [13:0] dm_cmd,
  output logic        dm_last,
  output logic        walk_done,
  output logic        clamped
);

  localparam logic [6:0] LAST = 7'd111;
  localparam logic [4:0] LAST_ENTRY = 5'(112 / LANES - 1);

  logic [4:0] walk_entry;

  // walk control
  logic go_pending;
  logic tt_pending;
  logic walking;
  logic start;

  assign start = (go_pending | walk_go) & (tt_pending | tt_done) & ~walking;
  assign walk_start = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_pending       <= 1'b0;
      tt_pending       <= 1'b0;
      walking          <= 1'b0;
      walk_index       <= '0;
      walk_entry       <= '0;
      walk_lane        <= '0;
      sums_free        <= 1'b1;
      frame_open_clear <= 1'b0;
    end else begin
      go_pending       <= ~start & (go_pending | walk_go);
      tt_pending       <= ~start & (tt_pending | tt_done);
      frame_open_clear <= start;

      if (start) begin
        walking    <= 1'b1;
        walk_index <= '0;
        walk_entry <= '0;
        walk_lane  <= '0;
      end else if (walking) begin
        walking    <= walk_index != LAST;
        walk_index <= walk_index + 7'd1;
        if (walk_entry == LAST_ENTRY) begin
          walk_entry <= '0;
          walk_lane  <= walk_lane + 1'b1;
        end else begin
          walk_entry <= walk_entry + 5'd1;
        end
      end

      if (walk_go) begin
        sums_free <= 1'b0;
      end else if (walking && walk_index == LAST) begin
        sums_free <= 1'b1;
      end
    end
  end

  assign st_rd_req  = walking;
  assign st_rd_addr = {1'b1, walk_index};

  // stage valids
  logic [7:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], walking};
    end
  end

  // error term
  logic signed [35:0] psum;
  logic signed [35:0] shifted;
  logic signed [23:0] error;

  always_ff @(posedge clk) begin
    psum <= walk_sum;
  end

  assign shifted = psum >>> shift;

  always_ff @(posedge clk) begin
    if (shifted > 36'sh0007FFFFF) begin
      error <= 24'sh7FFFFF;
    end else if (shifted < -36'sh000800000) begin
      error <= -24'sh800000;
    end else begin
      error <= shifted[23:0];
    end
  end

  // gain and leak products in 8-bit slices of the 24-bit operand
  logic signed [23:0] gain_part0;
  logic signed [23:0] gain_part1;
  logic signed [23:0] gain_part2;
  logic signed [39:0] gain_full;
  logic signed [24:0] gain_term;
  logic signed [23:0] state;
  logic signed [24:0] leak_part0;
  logic signed [24:0] leak_part1;
  logic signed [24:0] leak_part2;
  logic signed [39:0] leak_full;
  logic signed [24:0] leak_term;

  always_ff @(posedge clk) begin
    gain_part0 <= $signed(gain) * $signed({1'b0, error[7:0]});
    gain_part1 <= $signed(gain) * $signed({1'b0, error[15:8]});
    gain_part2 <= $signed(gain) * $signed(error[23:16]);
  end

  // the first walk after a reset reads states nobody has written, so it takes them as zero
  logic       states_live;
  logic [2:1] fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      states_live <= 1'b0;
      fresh <= '0;
    end else begin
      fresh <= {fresh[1], walking & ~states_live};
      if (walking && walk_index == LAST) begin
        states_live <= 1'b1;
      end
    end
  end

  // read data come back three cycles after the request
  // Each byte of the state takes its own copy of the third fresh stage, loaded
  // from fresh[2], so that no select bit drives more than one of the three
  // leak products (doc/plan.rst, The 115 MHz grade).
  for (genvar q = 0; q < 3; q++) begin : g_fresh
    (* keep *) logic fresh_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh_copy <= 1'b0;
      end else begin
        fresh_copy <= fresh[2];
      end
    end

    assign state[8*q +: 8] = fresh_copy ? 8'd0 : st_rd_data[8*q +: 8];
  end

  always_ff @(posedge clk) begin
    leak_part0 <= $signed({1'b0, leak}) * $signed({1'b0, state[7:0]});
    leak_part1 <= $signed({1'b0, leak}) * $signed({1'b0, state[15:8]});
    leak_part2 <= $signed({1'b0, leak}) * $signed(state[23:16]);
  end

  assign gain_full = (40'(gain_part2) <<< 16) + (40'(gain_part1) <<< 8) + 40'(gain_part0) + 40'sd16384;
  assign leak_full = (40'(leak_part2) <<< 16) + (40'(leak_part1) <<< 8) + 40'(leak_part0) + 40'sd16384;

  always_ff @(posedge clk) begin
    gain_term      <= gain_full[39:15];
    leak_term      <= leak_full[39:15];
  end

  // new state with anti-windup clamp
  logic signed [26:0] sum;
  logic signed [23:0] state_next;

  always_ff @(posedge clk) begin
    sum <= 27'(leak_term) + 27'(gain_term);
  end

  always_ff @(posedge clk) begin
    if (sum > 27'($signed(clamp_hi))) begin
      state_next <= clamp_hi;
    end else if (sum < 27'($signed(clamp_lo))) begin
      state_next <= clamp_lo;
    end else begin
      state_next <= sum[23:0];
    end
  end

  // clamp event, in step with the write-back of the clamped state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= valid[6] & ((sum > 27'($signed(clamp_hi))) | (sum < 27'($signed(clamp_lo))));
    end
  end

  // state write-back
  logic [6:0] out_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (valid[7]) begin
      out_index <= (out_index == LAST) ? 7'd0 : out_index + 7'd1;
    end
  end

  assign st_wr_req  = valid[7];
  assign st_wr_addr = {1'b1, out_index};
  assign st_wr_data = {{8{state_next[23]}}, state_next};

  // mirror command
  logic signed [24:0] rounded;
  logic signed [14:0] command;

  assign rounded = 25'(state_next) + 25'sd512;
  assign command = rounded[24:10];

  // taken from a copy under rst_n, since the outputs clear at once and
  // walk_done must not sample them while they do
  logic last_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_issued <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      last_issued <= valid[7] & (out_index == LAST);
      walk_done <= last_issued;
    end
  end

  // outputs clear as soon as the reset arrives
  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      dm_valid  <= 1'b0;
      dm_index  <= '0;
      dm_cmd    <= '0;
      dm_last   <= 1'b0;
    end else begin
      dm_valid  <= valid[7];
      dm_index  <= valid[7] ? out_index : 7'd0;
      dm_last   <= valid[7] & (out_index == LAST);
      if (!valid[7]) begin
        dm_cmd <= '0;
      end else if (command > 15'sd8191) begin
        dm_cmd <= 14'h1FFF;
      end else begin
        dm_cmd <= command[13:0];
      end
    end
  end

endmodule

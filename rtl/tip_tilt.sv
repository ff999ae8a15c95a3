module tip_tilt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               out_rst_n,
  input  logic               tt_start,
  input  logic signed [19:0] tt_sum_x,
  input  logic signed [19:0] tt_sum_y,
  input  logic [15:0]        tt_recip,
  input  logic [15:0]        tt_leak,
  input  logic [15:0]        tt_gain,
  input  logic [23:0]        tt_clamp_hi,
  input  logic [23:0]        tt_clamp_lo,
  output logic               tt_rd_req,
  output logic [7:0]         tt_rd_addr,
  input  logic               tt_rd_grant,
  input  logic [31:0]        tt_rd_data,
  output logic               tt_wr_req,
  output logic [7:0]         tt_wr_addr,
  output logic [31:0]        tt_wr_data,
  input  logic               tt_wr_grant,
  output logic               tt_valid,
  output logic [13:0]        tt_x,
  output logic [13:0]        tt_y,
  output logic               tt_done,
  output logic               tt_busy
);

  localparam logic [7:0] STATE_X = 8'd240;
  localparam logic [7:0] STATE_Y = 8'd241;

  // steps of one axis
  localparam logic [4:0] LAST_LOAD = 5'd11;
  localparam logic [4:0] MEAN_DONE = 5'd6;
  localparam logic [4:0] LEAK_DONE = 5'd10;
  localparam logic [4:0] GAIN_DONE = 5'd14;
  localparam logic [4:0] TOTAL = 5'd15;
  localparam logic [4:0] CLAMP = 5'd16;
  localparam logic [4:0] COMMAND = 5'd17;
  localparam logic [4:0] WRITE = 5'd18;

  logic               busy;
  logic               axis;
  logic [4:0]         step;
  logic               advance;
  logic               read_axis;
  logic [2:0]         read_delay;
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;
  logic [15:0]        recip;
  logic signed [23:0] state_value;
  logic [1:0]         load_phase;
  logic [1:0]         load_chunk;
  logic signed [23:0] operand;
  logic signed [16:0] coefficient;
  logic               acc_first;
  logic signed [16:0] mul_a;
  logic signed [6:0]  mul_b;
  logic signed [6:0]  mul_b_next;
  logic signed [23:0] product;
  logic signed [41:0] acc;
  logic signed [41:0] acc_round;
  logic signed [20:0] mean;
  logic signed [24:0] leak_term;
  logic signed [20:0] gain_term;
  logic signed [25:0] total;
  logic signed [23:0] clamp_hi;
  logic signed [23:0] clamp_lo;
  logic signed [23:0] new_state;
  logic signed [23:0] new_state_next;
  logic signed [24:0] cmd_round;
  logic signed [14:0] cmd_wide;
  logic [13:0]        cmd;
  logic [13:0]        cmd_x;
  logic [13:0]        cmd_y;

  assign clamp_hi = tt_clamp_hi;
  assign clamp_lo = tt_clamp_lo;

  // an axis starts once its state read is granted, so the word is in time for the leak passes
  assign advance = ((step != 5'd0) | ~tt_rd_req | tt_rd_grant) & ((step != WRITE) | tt_wr_grant);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      axis <= 1'b0;
      step <= 5'd0;
      tt_wr_req <= 1'b0;
      tt_done <= 1'b0;
    end else begin
      tt_done <= 1'b0;

      if (!busy) begin
        if (tt_start) begin
          busy <= 1'b1;
          axis <= 1'b0;
          step <= 5'd0;
        end
      end else if (advance) begin
        step <= step + 5'd1;

        if (step == COMMAND) begin
          tt_wr_req <= 1'b1;
        end

        if (step == WRITE) begin
          tt_wr_req <= 1'b0;
          step <= 5'd0;
          axis <= 1'b1;
          if (axis) begin
            busy <= 1'b0;
            tt_done <= 1'b1;
          end
        end
      end
    end
  end

  // the output clears as soon as the reset arrives
  // The pair is registered at the ports, zero between pulses, so that only a
  // register's clock-to-output and the wire take the 3.5 ns that the output
  // delay leaves at 8.70 ns. Each register loads the pair register's next
  // value, so it holds what the pair register holds once tt_valid is high.
  logic        valid_next;
  logic [13:0] cmd_x_next;
  logic [13:0] cmd_y_next;

  assign valid_next = busy & advance & (step == WRITE) & axis;
  assign cmd_x_next = (busy & (step == COMMAND) & ~axis) ? cmd : cmd_x;
  assign cmd_y_next = (busy & (step == COMMAND) & axis) ? cmd : cmd_y;

  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      tt_valid <= 1'b0;
      tt_x     <= '0;
      tt_y     <= '0;
    end else begin
      tt_valid <= valid_next;
      tt_x     <= valid_next ? cmd_x_next : 14'h0000;
      tt_y     <= valid_next ? cmd_y_next : 14'h0000;
    end
  end

  // the first update after a reset reads states nobody has written, so it takes them as zero
  logic states_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      states_live <= 1'b0;
    end else if (tt_done) begin
      states_live <= 1'b1;
    end
  end

  // state reads: x at the start, y once the x leak passes have taken the x word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_rd_req <= 1'b0;
      read_axis <= 1'b0;
      read_delay <= 3'b000;
    end else begin
      read_delay <= {read_delay[1:0], tt_rd_req & tt_rd_grant};
      if (!busy & tt_start) begin
        tt_rd_req <= 1'b1;
        read_axis <= 1'b0;
      end else if (busy & ~axis & (step == 5'd8)) begin
        tt_rd_req <= 1'b1;
        read_axis <= 1'b1;
      end else if (tt_rd_grant) begin
        tt_rd_req <= 1'b0;
      end
    end
  end

  assign tt_rd_addr = read_axis ? STATE_Y : STATE_X;
  assign tt_wr_addr = axis ? STATE_Y : STATE_X;

  // frame operands
  gated_register #(.WIDTH(56)) u_frame_operands (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (~busy & tt_start),
    .test_enable (scan_en),
    .d           ({tt_sum_y, tt_sum_x, tt_recip}),
    .q           ({sum_y, sum_x, recip})
  );

  gated_register #(.WIDTH(24)) u_state_value (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (read_delay[2]),
    .test_enable (scan_en),
    .d           (states_live ? tt_rd_data[23:0] : 24'd0),
    .q           (state_value)
  );

  // three products per axis (recip * sum, leak * state, gain * mean), each in four 6-bit passes from the top
  assign load_phase = step[3:2];
  assign load_chunk = step[1:0];

  always_comb begin
    case (load_phase)
      2'd0: begin
        operand = 24'(axis ? sum_y : sum_x);
        coefficient = {1'b0, recip};
      end
      2'd1: begin
        operand = state_value;
        coefficient = {1'b0, tt_leak};
      end
      default: begin
        operand = 24'(mean);
        coefficient = {tt_gain[15], tt_gain};
      end
    endcase
  end

  always_comb begin
    case (load_chunk)
      2'd0: mul_b_next = {operand[23], operand[23:18]};
      2'd1: mul_b_next = {1'b0, operand[17:12]};
      2'd2: mul_b_next = {1'b0, operand[11:6]};
      default: mul_b_next = {1'b0, operand[5:0]};
    endcase
  end

  gated_register #(.WIDTH(24)) u_multiplier (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step <= LAST_LOAD)),
    .test_enable (scan_en),
    .d           ({coefficient, mul_b_next}),
    .q           ({mul_a, mul_b})
  );

  always_ff @(posedge clk) begin
    product <= mul_a * mul_b;
  end

  // a pass loaded at step n adds its product at step n + 2
  assign acc_first = (load_chunk == 2'd2);
  assign acc_round = acc + ((step == MEAN_DONE) ? 42'sd32768 : 42'sd16384);

  assign cmd_round = 25'(new_state) + 25'sd512;
  assign cmd_wide = cmd_round[24:10];

  always_comb begin
    cmd = cmd_wide[13:0];
    if (cmd_wide > 15'sd8191) begin
      cmd = 14'h1FFF;
    end
  end

  // accumulator
  gated_register #(.WIDTH(42)) u_acc (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step >= 5'd2) & (step <= 5'd13)),
    .test_enable (scan_en),
    .d           (acc_first ? 42'(product) : (acc <<< 6) + 42'(product)),
    .q           (acc)
  );

  // results of the passes
  always_comb begin
    if (total > 26'(clamp_hi)) begin
      new_state_next = clamp_hi;
    end else if (total < 26'(clamp_lo)) begin
      new_state_next = clamp_lo;
    end else begin
      new_state_next = total[23:0];
    end
  end

  gated_register #(.WIDTH(21)) u_mean (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == MEAN_DONE)),
    .test_enable (scan_en),
    .d           (acc_round[36:16]),
    .q           (mean)
  );

  gated_register #(.WIDTH(25)) u_leak_term (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == LEAK_DONE)),
    .test_enable (scan_en),
    .d           (acc_round[39:15]),
    .q           (leak_term)
  );

  gated_register #(.WIDTH(21)) u_gain_term (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == GAIN_DONE)),
    .test_enable (scan_en),
    .d           (acc_round[35:15]),
    .q           (gain_term)
  );

  gated_register #(.WIDTH(26)) u_total (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == TOTAL)),
    .test_enable (scan_en),
    .d           (26'(leak_term) + 26'(gain_term)),
    .q           (total)
  );

  gated_register #(.WIDTH(24)) u_new_state (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == CLAMP)),
    .test_enable (scan_en),
    .d           (new_state_next),
    .q           (new_state)
  );

  gated_register #(.WIDTH(14)) u_cmd_x (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == COMMAND) & ~axis),
    .test_enable (scan_en),
    .d           (cmd),
    .q           (cmd_x)
  );

  gated_register #(.WIDTH(14)) u_cmd_y (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (busy & (step == COMMAND) & axis),
    .test_enable (scan_en),
    .d           (cmd),
    .q           (cmd_y)
  );

  assign tt_wr_data = {{8{new_state[23]}}, new_state};
  assign tt_busy = busy;


endmodule

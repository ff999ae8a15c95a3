module pair_broadcast #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pair_valid,
  input  logic signed [11:0] pair_sx,
  input  logic signed [11:0] pair_sy,
  input  logic [6:0]         pair_k,
  input  logic               pair_slope,
  input  logic               pair_first,
  input  logic               pair_eof,
  output logic               pair_pop,
  input  logic               sums_free,
  output logic               bc_valid,
  output logic signed [11:0] bc_sx,
  output logic signed [11:0] bc_sy,
  output logic [6:0]         bc_k,
  output logic               bc_slope,
  output logic               bc_first,
  output logic               walk_go
);

  localparam int S = 112 / LANES;

  // cycles from the lane input register to the update of slot 0 in lane
  localparam int LANE_DEPTH = 5;

  logic [4:0] busy;
  logic [2:0] walk_timer;
  logic       walk_pending;

  // a new frame waits until the previous frame's sums have all been read
  assign pair_pop = pair_valid & (busy == 5'd0) & (~pair_first | (sums_free & ~walk_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid     <= 1'b0;
      busy         <= '0;
      walk_timer   <= '0;
      walk_pending <= 1'b0;
      walk_go      <= 1'b0;
    end else begin
      bc_valid <= pair_pop;

      if (pair_pop && pair_slope) begin
        busy <= 5'(S - 1);
      end else if (busy != 5'd0) begin
        busy <= busy - 5'd1;
      end

      if (pair_pop && pair_eof) begin
        walk_timer <= 3'(LANE_DEPTH + 1);
      end else if (walk_timer != 3'd0) begin
        walk_timer <= walk_timer - 3'd1;
      end

      walk_go <= walk_timer == 3'd1;

      if (pair_pop && pair_eof) begin
        walk_pending <= 1'b1;
      end else if (walk_go) begin
        walk_pending <= 1'b0;
      end
    end
  end

  gated_register #(.WIDTH(33)) u_pair (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (pair_pop),
    .test_enable (scan_en),
    .d           ({pair_sx, pair_sy, pair_k, pair_slope, pair_first}),
    .q           ({bc_sx, bc_sy, bc_k, bc_slope, bc_first})
  );

endmodule

module reset_edge #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic stage1;

  // assertion also waits for clock edges, so that every register feeding a macro
  // clears in one cycle and the macro never samples a mix of old and cleared bits
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
  end

  // The second stage is built once for each unit that the reset drives, each
  // copy loading the same first stage, so that every copy holds the same value
  // in every cycle and stands near its own unit. One second stage driving the
  // whole core took 8 ns of buffering at the slow corner. Each copy is a
  // register of its own, kept, so that synthesis does not merge them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic stage2;

    always_ff @(posedge clk) begin
      stage2 <= stage1;
    end

    // scan needs the port itself as the reset
    assign rst_out_n[c] = test_mode ? rst_in_n : stage2;
  end

endmodule

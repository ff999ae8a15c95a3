module reset_edge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // assertion also waits for clock edges, so that every register feeding a macro
  // clears in one cycle and the macro never samples a mix of old and cleared bits
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // scan needs the port itself as the reset
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule

module reset_catch (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic caught_n;
  logic stage2;
  logic stage3;

  // the first stage clears at once, so a pulse shorter than a period is never missed
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // the last two sample it without a reset, so the output moves only on clock edges
  always_ff @(posedge clk) begin
    stage2 <= caught_n;
    stage3 <= stage2;
  end

  // scan needs the port itself
  assign rst_out_n = test_mode ? rst_in_n : stage3;

endmodule

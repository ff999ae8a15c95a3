module gated_register #(
  parameter int               WIDTH       = 8,
  parameter bit               RESET       = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // six flops a gate keep each gated clock net within the kit's fanout limit
  localparam int SLICE = 6;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = SLICE * s;
    localparam int SIZE = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic            gated_clk;
    logic [SIZE-1:0] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (RESET) begin : g_reset
      always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
          bits <= RESET_VALUE[LOW +: SIZE];
        end else begin
          bits <= d[LOW +: SIZE];
        end
      end
    end else begin : g_plain
      always_ff @(posedge gated_clk) begin
        bits <= d[LOW +: SIZE];
      end
    end

    assign q[LOW +: SIZE] = bits;
  end

endmodule

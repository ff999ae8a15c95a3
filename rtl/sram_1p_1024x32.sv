module sram_1p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic [9:0]  addr_q;
  logic [31:0] din_q;
  logic [31:0] bm_q;
  logic [31:0] dout;

  // strobes clear on a clock edge so that a reset never cuts an access short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & write;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
      din_q  <= wdata;
      bm_q   <= wmask;
    end
  end

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (men_q & ~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // the macro holds its output between reads, so the register loads every cycle
  // and no logic stands between the macro and the register
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

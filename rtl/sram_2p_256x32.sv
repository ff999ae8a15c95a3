module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_req,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata
);

  logic        a_men_q;
  logic        a_wen_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic [31:0] a_bm_q;
  logic [31:0] a_dout;

  logic        b_men_q;
  logic        b_wen_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic [31:0] b_bm_q;
  logic [31:0] b_dout;

  // strobes clear on a clock edge so that a reset never cuts an access short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      b_men_q <= 1'b0;
      b_wen_q <= 1'b0;
    end else begin
      a_men_q <= a_req;
      a_wen_q <= a_req & a_write;
      b_men_q <= b_req;
      b_wen_q <= b_req & b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (a_req) begin
      a_addr_q <= a_addr;
      a_din_q  <= a_wdata;
      a_bm_q   <= a_wmask;
    end
  end

  always_ff @(posedge clk) begin
    if (b_req) begin
      b_addr_q <= b_addr;
      b_din_q  <= b_wdata;
      b_bm_q   <= b_wmask;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_men_q & ~a_wen_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_men_q & ~b_wen_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm_q),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro holds its outputs between reads, so the registers load every cycle
  // and no logic stands between the macro and the registers
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule

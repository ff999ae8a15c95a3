module state_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_rd_req,
  input  logic [7:0]  st_rd_addr,
  output logic [31:0] st_rd_data,
  input  logic        st_wr_req,
  input  logic [7:0]  st_wr_addr,
  input  logic [31:0] st_wr_data,
  input  logic        tt_rd_req,
  input  logic [7:0]  tt_rd_addr,
  output logic        tt_rd_grant,
  output logic [31:0] tt_rd_data,
  input  logic        tt_wr_req,
  input  logic [7:0]  tt_wr_addr,
  input  logic [31:0] tt_wr_data,
  output logic        tt_wr_grant,
  input  logic        tt_busy,
  input  logic        ref_req,
  input  logic [6:0]  ref_addr,
  output logic        ref_grant,
  output logic [31:0] ref_rdata,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_grant,
  output logic [31:0] cfg_rdata,
  input  logic        tt_start,
  input  logic        frame_open_clear,
  output logic        frame_open
);

  logic        read_req;
  logic [7:0]  read_addr;
  logic        write_req;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] unused_b_rdata;

  // port A reads: integrator, tip-tilt, reference slopes, config
  assign tt_rd_grant = tt_rd_req & ~st_rd_req;
  assign ref_grant = ref_req & ~st_rd_req & ~tt_rd_req;

  // config waits for a cycle with both ports free, and for the whole tip-tilt
  // update, whose reads and write-backs of a state are many cycles apart
  assign cfg_grant = cfg_req & ~st_rd_req & ~tt_rd_req & ~ref_req & ~st_wr_req & ~tt_wr_req & ~tt_busy;

  always_comb begin
    read_addr = cfg_addr;
    if (st_rd_req) begin
      read_addr = st_rd_addr;
    end else if (tt_rd_req) begin
      read_addr = tt_rd_addr;
    end else if (ref_req) begin
      read_addr = {1'b0, ref_addr};
    end
  end

  assign read_req = st_rd_req | tt_rd_req | ref_req | (cfg_grant & ~cfg_write);

  // port B writes: integrator, tip-tilt, config
  assign tt_wr_grant = tt_wr_req & ~st_wr_req;

  always_comb begin
    write_addr = cfg_addr;
    write_data = cfg_wdata;
    if (st_wr_req) begin
      write_addr = st_wr_addr;
      write_data = st_wr_data;
    end else if (tt_wr_req) begin
      write_addr = tt_wr_addr;
      write_data = tt_wr_data;
    end
  end

  assign write_req = st_wr_req | tt_wr_req | (cfg_grant & cfg_write);

  sram_2p_256x32 u_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_req   (read_req),
    .a_write (1'b0),
    .a_addr  (read_addr),
    .a_wdata (32'h00000000),
    .a_wmask (32'h00000000),
    .a_rdata (read_data),
    .b_req   (write_req),
    .b_write (1'b1),
    .b_addr  (write_addr),
    .b_wdata (write_data),
    .b_wmask (32'hFFFFFFFF),
    .b_rdata (unused_b_rdata)
  );

  // one read bus for every requester
  assign st_rd_data = read_data;
  assign tt_rd_data = read_data;
  assign ref_rdata = read_data;
  assign cfg_rdata = read_data;

  // high from the frame's tip-tilt start until its walk begins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= tt_start | (frame_open & ~frame_open_clear);
    end
  end

endmodule

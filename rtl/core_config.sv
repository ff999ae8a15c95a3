module core_config #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   mb_ring_live,
  input  logic                   mb_req_toggle,
  input  logic                   mb_ret_toggle,
  input  logic [1:0]             mb_cmd,
  input  logic [15:0]            mb_addr,
  input  logic [31:0]            mb_wdata,
  output logic                   mb_ack_toggle,
  output logic [31:0]            mb_rdata,
  output logic [11:0]            threshold,
  output logic [4:0]             shift,
  output logic [15:0]            leak,
  output logic [15:0]            gain,
  output logic [23:0]            clamp_hi,
  output logic [23:0]            clamp_lo,
  output logic [15:0]            tt_leak,
  output logic [15:0]            tt_gain,
  output logic [23:0]            tt_clamp_hi,
  output logic [23:0]            tt_clamp_lo,
  output logic [15:0]            tt_recip_set,
  output logic [99:0]            valid_set,
  output logic [LANES-1:0]       mx_req,
  output logic                   mx_write,
  output logic                   mx_bank,
  output logic [9:0]             mx_addr,
  output logic [31:0]            mx_wdata,
  input  logic [LANES-1:0]       mx_grant,
  input  logic [LANES-1:0][31:0] mx_rdata,
  output logic                   bg_req,
  output logic                   bg_write,
  output logic [10:0]            bg_addr,
  output logic [31:0]            bg_wdata,
  input  logic                   bg_grant,
  input  logic [31:0]            bg_rdata,
  output logic                   sm_req,
  output logic                   sm_write,
  output logic [7:0]             sm_addr,
  output logic [31:0]            sm_wdata,
  input  logic                   sm_grant,
  input  logic [31:0]            sm_rdata,
  input  logic                   stat_overflow,
  input  logic                   stat_cut,
  input  logic                   stat_overrun,
  input  logic                   stat_clamped,
  input  logic                   walk_done
);

  localparam int S = 112 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANK_PAIRS = 9 * LANES;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [31:0] ID_VALUE = 32'h50574652;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    GRANT,
    DATA
  } state_t;

  state_t state;

  logic                 ring_live;
  logic                 req_sync;
  logic                 req_copy;
  logic                 ret_sync;
  logic                 ret_seen;
  logic                 returned;
  logic [3:0]           settle_count;
  logic                 ready;
  logic                 take;
  logic                 register_result;
  logic                 memory_result;
  logic                 read_live;
  logic                 op_write;
  logic [15:0]          op_addr;
  logic [31:0]          op_wdata;

  logic [6:0]           actuator;
  logic [6:0]           pair;
  logic                 matrix_hit;
  logic                 background_hit;
  logic                 state_hit;
  logic                 register_hit;
  logic                 is_matrix;
  logic                 is_background;
  logic                 is_state;
  logic                 is_register;
  logic [LANE_BITS-1:0] lane_sel;
  logic [4:0]           slot;
  logic                 bank;
  logic [6:0]           bank_pair;
  logic [9:0]           word_addr;

  logic [2:0]           data_delay;
  logic                 grant_any;
  logic [31:0]          memory_rdata;
  logic [31:0]          register_rdata;

  logic                 sticky_overflow;
  logic                 sticky_cut;
  logic                 sticky_overrun;
  logic                 sticky_clamped;
  logic [7:0]           frames;
  logic                 status_read;
  logic                 register_write;
  logic [15:0]          tt_recip_stage;
  logic [99:0]          valid_stage;

  // mailbox, core half
  // Nothing here takes a ring reset. The core learns of one from mb_ring_live,
  // which falls before the node clears its toggles, and while it is low the
  // copies follow the synchronized toggles, so a cleared toggle is never
  // taken as a request or a return.
  synchronizer u_live_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (mb_ring_live),
    .data_out (ring_live)
  );

  synchronizer u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (mb_req_toggle),
    .data_out (req_sync)
  );

  synchronizer u_ret_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (mb_ret_toggle),
    .data_out (ret_sync)
  );

  // After a core reset the node may still hand over a request that it took
  // before it saw the reset. For 16 cycles such requests are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (settle_count != 4'd15) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign ready = ring_live & (settle_count == 4'd15);
  assign take = (state == IDLE) & ready & (req_sync != req_copy);
  assign returned = ready & (ret_sync != ret_seen);

  always_ff @(posedge clk) begin
    if (!ready | take) begin
      req_copy <= req_sync;
    end
    ret_seen <= ret_sync;
  end

  // a read abandoned by a ring reset never toggles ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= 1'b0;
    end else if (take) begin
      read_live <= (mb_cmd != CMD_WRITE);
    end else if ((state == IDLE) | ~ring_live) begin
      read_live <= 1'b0;
    end
  end

  // The acknowledge toggle has no reset and clears only while the node is
  // down, when the node reads no change of it as a completion.
  always_ff @(posedge clk) begin
    if (!ring_live) begin
      mb_ack_toggle <= 1'b0;
    end else if ((take & (mb_cmd == CMD_WRITE)) | register_result | memory_result) begin
      mb_ack_toggle <= ~mb_ack_toggle;
    end
  end

  // copy of the held words
  gated_register #(.WIDTH(49)) u_operation (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (take),
    .test_enable (scan_en),
    .d           ({mb_cmd == CMD_WRITE, mb_addr, mb_wdata}),
    .q           ({op_write, op_addr, op_wdata})
  );

  // sequencer
  assign grant_any = (|(mx_req & mx_grant)) | (bg_req & bg_grant) | (sm_req & sm_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (is_matrix | is_background | is_state) begin
            state <= GRANT;
          end else begin
            state <= IDLE;
          end
        end
        GRANT: begin
          if (grant_any & op_write) begin
            state <= IDLE;
          end else if (grant_any) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (data_delay[2]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data arrives three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_delay <= 3'b000;
    end else begin
      data_delay <= {data_delay[1:0], (state == GRANT) & grant_any & ~op_write};
    end
  end

  // address decode
  assign actuator = op_addr[6:0];
  assign pair = op_addr[13:7];
  assign matrix_hit = (op_addr[15:14] == 2'b00) & (actuator < 7'd112) & (pair < 7'd72);
  assign background_hit = (op_addr[15:11] == 5'b01000) & (op_addr[10:0] < 11'd1600);
  assign state_hit = (op_addr[15:8] == 8'h50);
  assign register_hit = (op_addr[15:5] == 11'h300);

  gated_register #(.WIDTH(17 + LANE_BITS)) u_decode (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .d           ({matrix_hit, background_hit, state_hit, register_hit,
                   LANE_BITS'(actuator / 7'(S)), 5'(actuator % 7'(S)), pair >= 7'(BANK_PAIRS),
                   (pair >= 7'(BANK_PAIRS)) ? pair - 7'(BANK_PAIRS) : pair}),
    .q           ({is_matrix, is_background, is_state, is_register, lane_sel, slot, bank, bank_pair})
  );

  assign word_addr = 10'(bank_pair * 10'(S)) + 10'(slot);

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mx_req <= '0;
      bg_req <= 1'b0;
      sm_req <= 1'b0;
    end else if (state == ISSUE) begin
      for (int l = 0; l < LANES; l++) begin
        mx_req[l] <= is_matrix & (lane_sel == LANE_BITS'(l));
      end
      bg_req <= is_background;
      sm_req <= is_state;
    end else if (grant_any) begin
      mx_req <= '0;
      bg_req <= 1'b0;
      sm_req <= 1'b0;
    end
  end

  // the copied request stays put until the access is granted
  gated_register #(.WIDTH(11)) u_matrix_request (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (state == ISSUE),
    .test_enable (scan_en),
    .d           ({bank, word_addr}),
    .q           ({mx_bank, mx_addr})
  );

  assign mx_write = op_write;
  assign mx_wdata = op_wdata;
  assign bg_write = op_write;
  assign bg_addr = op_addr[10:0];
  assign bg_wdata = op_wdata;
  assign sm_write = op_write;
  assign sm_addr = op_addr[7:0];
  assign sm_wdata = op_wdata;

  // read data
  always_comb begin
    memory_rdata = sm_rdata;
    if (is_matrix) begin
      memory_rdata = mx_rdata[lane_sel];
    end else if (is_background) begin
      memory_rdata = bg_rdata;
    end
  end

  always_comb begin
    register_rdata = 32'h00000000;
    if (is_register) begin
      case (op_addr[4:0])
        5'h00: register_rdata = ID_VALUE;
        5'h01: register_rdata = {16'h0000, frames, 4'b0000, sticky_clamped, sticky_overrun, sticky_cut, sticky_overflow};
        5'h02: register_rdata = {20'h00000, threshold};
        5'h03: register_rdata = {27'h0000000, shift};
        5'h04: register_rdata = {16'h0000, leak};
        5'h05: register_rdata = {16'h0000, gain};
        5'h06: register_rdata = {8'h00, clamp_hi};
        5'h07: register_rdata = {8'h00, clamp_lo};
        5'h08: register_rdata = {16'h0000, tt_leak};
        5'h09: register_rdata = {16'h0000, tt_gain};
        5'h0A: register_rdata = {8'h00, tt_clamp_hi};
        5'h0B: register_rdata = {8'h00, tt_clamp_lo};
        5'h0C: register_rdata = {16'h0000, tt_recip_stage};
        5'h10: register_rdata = valid_stage[31:0];
        5'h11: register_rdata = valid_stage[63:32];
        5'h12: register_rdata = valid_stage[95:64];
        5'h13: register_rdata = {28'h0000000, valid_stage[99:96]};
        default: register_rdata = 32'h00000000;
      endcase
    end
  end

  // the result register keeps its word through a core reset for a return in flight
  assign register_result = read_live & ring_live & (state == ISSUE) & ~is_matrix & ~is_background & ~is_state;
  assign memory_result = read_live & ring_live & (state == DATA) & data_delay[2];

  // gated here rather than through gated_register, so that the flops keep the
  // mailbox name that the crossing rules match
  for (genvar s = 0; s < 6; s++) begin : g_mb_rdata
    localparam int LOW = 6 * s;
    localparam int SIZE = (s == 5) ? 2 : 6;

    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (register_result | memory_result),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      mb_rdata[LOW +: SIZE] <= register_result ? register_rdata[LOW +: SIZE] : memory_rdata[LOW +: SIZE];
    end
  end

  // register file
  logic [31:0] write_select;

  assign register_write = (state == ISSUE) & op_write & is_register;
  assign write_select = {32{register_write}} & (32'd1 << op_addr[4:0]);

  gated_register #(.WIDTH(12), .RESET(1'b1)) u_threshold (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h02]),
    .test_enable (scan_en),
    .d           (op_wdata[11:0]),
    .q           (threshold)
  );

  gated_register #(.WIDTH(5), .RESET(1'b1)) u_shift (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h03]),
    .test_enable (scan_en),
    .d           (op_wdata[4:0]),
    .q           (shift)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_leak (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h04]),
    .test_enable (scan_en),
    .d           (op_wdata[15:0]),
    .q           (leak)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_gain (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h05]),
    .test_enable (scan_en),
    .d           (op_wdata[15:0]),
    .q           (gain)
  );

  gated_register #(.WIDTH(24), .RESET(1'b1), .RESET_VALUE(24'h7FFFFF)) u_clamp_hi (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h06]),
    .test_enable (scan_en),
    .d           (op_wdata[23:0]),
    .q           (clamp_hi)
  );

  gated_register #(.WIDTH(24), .RESET(1'b1), .RESET_VALUE(24'h800000)) u_clamp_lo (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h07]),
    .test_enable (scan_en),
    .d           (op_wdata[23:0]),
    .q           (clamp_lo)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_tt_leak (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h08]),
    .test_enable (scan_en),
    .d           (op_wdata[15:0]),
    .q           (tt_leak)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_tt_gain (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h09]),
    .test_enable (scan_en),
    .d           (op_wdata[15:0]),
    .q           (tt_gain)
  );

  gated_register #(.WIDTH(24), .RESET(1'b1), .RESET_VALUE(24'h7FFFFF)) u_tt_clamp_hi (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h0A]),
    .test_enable (scan_en),
    .d           (op_wdata[23:0]),
    .q           (tt_clamp_hi)
  );

  gated_register #(.WIDTH(24), .RESET(1'b1), .RESET_VALUE(24'h800000)) u_tt_clamp_lo (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h0B]),
    .test_enable (scan_en),
    .d           (op_wdata[23:0]),
    .q           (tt_clamp_lo)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_tt_recip_stage (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h0C]),
    .test_enable (scan_en),
    .d           (op_wdata[15:0]),
    .q           (tt_recip_stage)
  );

  gated_register #(.WIDTH(32), .RESET(1'b1)) u_valid_stage0 (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h10]),
    .test_enable (scan_en),
    .d           (op_wdata),
    .q           (valid_stage[31:0])
  );

  gated_register #(.WIDTH(32), .RESET(1'b1)) u_valid_stage1 (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h11]),
    .test_enable (scan_en),
    .d           (op_wdata),
    .q           (valid_stage[63:32])
  );

  gated_register #(.WIDTH(32), .RESET(1'b1)) u_valid_stage2 (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h12]),
    .test_enable (scan_en),
    .d           (op_wdata),
    .q           (valid_stage[95:64])
  );

  gated_register #(.WIDTH(4), .RESET(1'b1)) u_valid_stage3 (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h13]),
    .test_enable (scan_en),
    .d           (op_wdata[3:0]),
    .q           (valid_stage[99:96])
  );

  // committed map and reciprocal, taken by each frame at its start
  gated_register #(.WIDTH(16), .RESET(1'b1)) u_tt_recip_set (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h0D]),
    .test_enable (scan_en),
    .d           (tt_recip_stage),
    .q           (tt_recip_set)
  );

  gated_register #(.WIDTH(100), .RESET(1'b1)) u_valid_set (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (write_select[5'h0D]),
    .test_enable (scan_en),
    .d           (valid_stage),
    .q           (valid_set)
  );

  // status
  // A read of STATUS clears the sticky bits it returns and holds them until
  // the node has returned its last word. A ring reset, or a request taken
  // while they are held, means the read was not returned, and they come back.
  logic [3:0] status_held;
  logic       restore;

  assign status_read = register_result & is_register & (op_addr[4:0] == 5'h01);
  assign restore = ~ring_live | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held <= 4'b0000;
    end else if (status_read) begin
      status_held <= {sticky_clamped, sticky_overrun, sticky_cut, sticky_overflow};
    end else if (returned | restore) begin
      status_held <= 4'b0000;
    end
  end

  // an event in the cycle of the read is kept for the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_overflow <= 1'b0;
      sticky_cut <= 1'b0;
      sticky_overrun <= 1'b0;
      sticky_clamped <= 1'b0;
    end else begin
      sticky_overflow <= stat_overflow | (sticky_overflow & ~status_read) | (status_held[0] & restore);
      sticky_cut <= stat_cut | (sticky_cut & ~status_read) | (status_held[1] & restore);
      sticky_overrun <= stat_overrun | (sticky_overrun & ~status_read) | (status_held[2] & restore);
      sticky_clamped <= stat_clamped | (sticky_clamped & ~status_read) | (status_held[3] & restore);
    end
  end

  gated_register #(.WIDTH(8), .RESET(1'b1)) u_frames (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (walk_done),
    .test_enable (scan_en),
    .d           (frames + 8'h01),
    .q           (frames)
  );

endmodule

module lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bc_valid,
  input  logic signed [11:0] bc_sx,
  input  logic signed [11:0] bc_sy,
  input  logic [6:0]         bc_k,
  input  logic               bc_slope,
  input  logic               bc_first,
  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic               cfg_bank,
  input  logic [9:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_grant,
  output logic [31:0]        cfg_rdata,
  input  logic               walk_start,
  output logic [35:0]        walk_sum
);

  localparam int S = 112 / LANES;
  localparam int BANKS = 8 / LANES;
  localparam int SLICES = 6;

  // lane input register
  logic               in_valid;
  logic signed [11:0] in_sx;
  logic signed [11:0] in_sy;
  logic [6:0]         in_k;
  logic               in_slope;
  logic               in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  // Synthesis shares this register between the lanes, which a clock gate in
  // each lane would prevent, so it keeps its hold mux.
  always_ff @(posedge clk) begin
    if (bc_valid) begin
      in_sx    <= bc_sx;
      in_sy    <= bc_sy;
      in_k     <= bc_k;
      in_slope <= bc_slope;
      in_first <= bc_first;
    end
  end

  // first word of the pair
  logic       k_high;
  logic [6:0] k_low;
  logic [9:0] base_addr;

  if (BANKS == 2) begin : g_two_banks
    assign k_high = in_k >= 7'd36;
    assign k_low  = k_high ? in_k - 7'd36 : in_k;
  end else begin : g_one_bank
    assign k_high = 1'b0;
    assign k_low  = in_k;
  end

  assign base_addr = 10'(k_low * 10'(S));

  // read sequencer, one slot a cycle
  logic       start;
  logic       clear;
  logic       burst;
  logic       rd_go;
  logic [4:0] slot_q;
  logic [4:0] slot_now;
  logic [9:0] addr_q;
  logic [9:0] addr_now;
  logic       bank_q;
  logic       bank_now;

  assign start    = in_valid & in_slope;
  assign clear    = in_valid & ~in_slope & in_first;
  assign rd_go    = start | burst;
  assign slot_now = start ? 5'd0 : slot_q;
  assign addr_now = start ? base_addr : addr_q;
  assign bank_now = start ? k_high : bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 1'b0;
    end else begin
      burst <= rd_go & (slot_now != 5'(S - 1));
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot_now + 5'd1;
    addr_q <= addr_now + 10'd1;
    bank_q <= bank_now;
  end

  // bank ports, config takes the cycles the stream leaves free
  logic                   cfg_target;
  logic                   cfg_sel;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_req;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][9:0]  bank_addr;
  logic [BANKS-1:0][31:0] bank_rdata;

  assign cfg_target = (BANKS == 2) ? cfg_bank : 1'b0;
  assign cfg_grant  = cfg_req & ~(rd_go & (bank_now == cfg_target));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read[b]  = rd_go & (bank_now == 1'(b));
    assign bank_req[b]   = bank_read[b] | (cfg_grant & (cfg_target == 1'(b)));
    assign bank_write[b] = ~bank_read[b] & cfg_write;
    assign bank_addr[b]  = bank_read[b] ? addr_now : cfg_addr;
  end

  if (BANKS == 2) begin : g_banks
    sram_1p_1024x32 u_bank0 (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (bank_req[0]),
      .write (bank_write[0]),
      .addr  (bank_addr[0]),
      .wdata (cfg_wdata),
      .wmask ('1),
      .rdata (bank_rdata[0])
    );

    sram_1p_1024x32 u_bank1 (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (bank_req[1]),
      .write (bank_write[1]),
      .addr  (bank_addr[1]),
      .wdata (cfg_wdata),
      .wmask ('1),
      .rdata (bank_rdata[1])
    );
  end else begin : g_banks
    sram_1p_1024x32 u_bank0 (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (bank_req[0]),
      .write (bank_write[0]),
      .addr  (bank_addr[0]),
      .wdata (cfg_wdata),
      .wmask ('1),
      .rdata (bank_rdata[0])
    );
  end

  always_ff @(posedge clk) begin
    if (cfg_grant) begin
      cfg_sel <= cfg_target;
    end
  end

  assign cfg_rdata = bank_rdata[BANKS == 2 ? cfg_sel : 1'b0];

  // slot tags along the read latency
  logic         tag2_valid, tag3_valid, tag4_valid;
  logic         tag2_clear, tag3_clear, tag4_clear, tag5_clear;
  logic         tag2_first, tag3_first, tag4_first;
  logic [4:0]   tag2_slot, tag3_slot, tag4_slot;
  logic         tag2_bank, tag3_bank;
  logic [S-1:0] pick;
  logic [S-1:0] touch;
  logic [S-1:0] entry_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2_valid   <= 1'b0;
      tag3_valid   <= 1'b0;
      tag4_valid   <= 1'b0;
      tag2_clear   <= 1'b0;
      tag3_clear   <= 1'b0;
      tag4_clear   <= 1'b0;
      tag5_clear   <= 1'b0;
      pick         <= '0;
      touch        <= '0;
      entry_enable <= '0;
    end else begin
      tag2_valid <= rd_go;
      tag3_valid <= tag2_valid;
      tag4_valid <= tag3_valid;
      tag2_clear <= clear;
      tag3_clear <= tag2_clear;
      tag4_clear <= tag3_clear;
      tag5_clear <= tag4_clear;
      for (int j = 0; j < S; j++) begin
        pick[j]  <= tag4_valid & ~tag4_first & (tag4_slot == 5'(j));
        touch[j] <= tag4_clear | (tag4_valid & (tag4_slot == 5'(j)));
      end
      entry_enable <= touch;
    end
  end

  always_ff @(posedge clk) begin
    tag2_first <= in_first;
    tag3_first <= tag2_first;
    tag4_first <= tag3_first;
    tag2_slot  <= slot_now;
    tag3_slot  <= tag2_slot;
    tag4_slot  <= tag3_slot;
    tag2_bank  <= bank_now;
    tag3_bank  <= tag2_bank;
  end

  // slopes for the multipliers, taken as slot 0's word arrives
  logic signed [11:0] op_sx;
  logic signed [11:0] op_sy;

  gated_register #(.WIDTH(24)) u_operand (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (tag3_valid & (tag3_slot == 5'd0)),
    .test_enable (scan_en),
    .d           ({in_sx, in_sy}),
    .q           ({op_sx, op_sy})
  );

  // products in two halves of the slope
  logic signed [15:0] cx;
  logic signed [15:0] cy;
  logic signed [21:0] part_x_low;
  logic signed [21:0] part_x_high;
  logic signed [21:0] part_y_low;
  logic signed [21:0] part_y_high;

  // The bank select drives a 32-bit mux ahead of the multipliers. Each byte
  // of the word takes its own copy of the fourth-stage select, loaded from
  // tag3_bank, so that no select bit drives more than eight bits of the mux
  // (doc/plan.rst, The 115 MHz grade).
  logic [31:0] word;

  for (genvar q = 0; q < 4; q++) begin : g_select
    (* keep *) logic bank_copy;

    always_ff @(posedge clk) begin
      bank_copy <= tag3_bank;
    end

    assign word[8*q +: 8] = (BANKS == 2 && bank_copy) ? bank_rdata[BANKS - 1][8*q +: 8]
                                                     : bank_rdata[0][8*q +: 8];
  end

  assign cx = word[15:0];
  assign cy = word[31:16];

  always_ff @(posedge clk) begin
    part_x_low  <= cx * $signed({1'b0, op_sx[5:0]});
    part_x_high <= cx * $signed(op_sx[11:6]);
    part_y_low  <= cy * $signed({1'b0, op_sy[5:0]});
    part_y_high <= cy * $signed(op_sy[11:6]);
  end

  // pair term, and the old sum of the slot; a slot is updated at most once in
  // S cycles, so it can be read a cycle ahead of its update
  logic [S-1:0][35:0] psum;
  logic [35:0]        picked;
  logic signed [28:0] term;
  logic [35:0]        old_sum;

  always_comb begin
    picked = '0;
    for (int j = 0; j < S; j++) begin
      picked = picked | (psum[j] & {36{pick[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (tag5_clear) begin
      term <= '0;
    end else begin
      term <= (29'(part_x_high) <<< 6) + 29'(part_x_low) + (29'(part_y_high) <<< 6) + 29'(part_y_low);
    end
    old_sum <= picked;
  end

  // partial sums
  // slot 0 is updated five cycles after the input register (LANE_DEPTH in
  // pair_broadcast), and walk_go is timed on that
  logic [35:0] psum_next;

  assign psum_next = old_sum + 36'(term);

  // six gates per entry keep each gated clock net within six flops
  for (genvar j = 0; j < S; j++) begin : g_entry
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic       gated_clk;
      logic [5:0] bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable[j]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= psum_next[6*s +: 6];
      end

      assign psum[j][6*s +: 6] = bits;
    end
  end

  // walk read port
  // Every lane counts the walk's slots itself, in step with the integrator,
  // so that the select of its read mux starts from a local register. Each
  // six-bit slice of the mux has its own copy of the count, because a single
  // count driving all 36 bits of 28 entries was buffered into long fanout
  // chains and missed setup. The selected sum is registered here too, and
  // only a register-to-register hop crosses the die to the integrator.
  for (genvar s = 0; s < SLICES; s++) begin : g_walk
    (* keep *) logic [4:0] walk_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_slot <= '0;
      end else if (walk_start || walk_slot == 5'(S - 1)) begin
        walk_slot <= '0;
      end else begin
        walk_slot <= walk_slot + 5'd1;
      end
    end

    // The slice's column of the partial sums, so that the select indexes a
    // six-bit array: Icarus can't compile a part-select after a variable
    // index, and sign-off's RTL check could not match the netlist that a
    // 36-bit select of each entry gave (see the design review, L2).
    logic [S-1:0][5:0] column;

    for (genvar j = 0; j < S; j++) begin : g_column
      assign column[j] = psum[j][6*s +: 6];
    end

    always_ff @(posedge clk) begin
      walk_sum[6*s +: 6] <= column[walk_slot];
    end
  end

endmodule

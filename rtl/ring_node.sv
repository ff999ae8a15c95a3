module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_up,
  input  logic        scan_en,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  output logic        mb_ring_live,
  output logic        mb_req_toggle,
  output logic        mb_ret_toggle,
  output logic [1:0]  mb_cmd,
  output logic [15:0] mb_addr,
  output logic [31:0] mb_wdata,
  input  logic        mb_ack_toggle,
  input  logic [31:0] mb_rdata
);

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;
  localparam logic [7:0] NODE_ID = 8'h01;

  logic        ack_sync;
  logic        ack_seen;
  logic        completion;
  logic        outstanding;
  logic [1:0]  word;
  logic        write_capture;
  logic        read_capture;
  logic        read_return;
  logic        return_done;
  logic        commit;
  logic        read_taken;
  logic        core_flag;
  logic        flag_sent;
  logic        for_node;
  logic        write_cmd;
  logic        read_cmd;
  logic        settled;
  logic        box_empty;
  logic        result_ready;
  logic        accept_write;
  logic        take_read;
  logic        return_read;
  logic        acknowledge;
  logic [15:0] out_word;

  // Both resets reach this logic as values sampled on ring_clk edges
  // (ring_rst_n from reset_edge, core_up from reset_catch), so no register
  // here samples a reset while it changes.

  // ring live, one edge behind the node's reset
  // The core takes a low mb_ring_live as the ring reset. The toggles below
  // clear one edge later still, so the core has stopped reading them as
  // requests or returns by the time they move, and every toggle of the node
  // before its reset reaches the core ahead of mb_ring_live.
  always_ff @(posedge ring_clk) begin
    mb_ring_live <= ring_rst_n;
  end

  // acknowledge toggle
  // Neither the synchronizer nor the copy has a reset. A change is a
  // completion only while a request is outstanding, so a toggle that the core
  // clears for a ring reset is never taken as one.
  synchronizer u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (mb_ack_toggle),
    .data_out (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_sync;
  end

  assign completion = ack_sync ^ ack_seen;

  // header decode
  assign for_node = ring_in_start & ~ring_in_data[13] & (ring_in_data[7:0] == NODE_ID);
  assign write_cmd = for_node & (ring_in_data[15:14] == CMD_WRITE);
  assign read_cmd = for_node & (ring_in_data[15:14] == CMD_READ);

  // mailbox state as seen by this header
  assign settled = ring_rst_n & core_up & ~commit & ~(outstanding & ~completion);
  assign box_empty = settled & ~read_taken;
  assign result_ready = settled & read_taken;
  assign accept_write = write_cmd & box_empty;
  assign take_read = read_cmd & box_empty;
  assign return_read = read_cmd & result_ready;
  assign acknowledge = accept_write | return_read;

  // word position within the packet, 0 outside
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word <= 2'd0;
    end else if (ring_in_start) begin
      word <= 2'd1;
    end else if (word != 2'd0) begin
      word <= word + 2'd1;
    end
  end

  // mailbox control
  // A core seen in reset cancels a capture and abandons what the core holds.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_capture <= 1'b0;
      read_capture <= 1'b0;
      commit <= 1'b0;
      outstanding <= 1'b0;
      read_taken <= 1'b0;
    end else if (!core_up) begin
      write_capture <= 1'b0;
      read_capture <= 1'b0;
      commit <= 1'b0;
      outstanding <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      // a new header cancels a capture in progress
      if (ring_in_start) begin
        write_capture <= accept_write;
      end else if (word == 2'd3) begin
        write_capture <= 1'b0;
      end

      if (ring_in_start) begin
        read_capture <= take_read;
      end else if (word == 2'd1) begin
        read_capture <= 1'b0;
      end

      // hand over one cycle after the last held word is loaded
      commit <= ~ring_in_start & ((write_capture & (word == 2'd3)) | (read_capture & (word == 2'd1)));

      if (commit) begin
        outstanding <= 1'b1;
      end else if (completion) begin
        outstanding <= 1'b0;
      end

      if (return_read) begin
        read_taken <= 1'b0;
      end else if (commit & (mb_cmd == CMD_READ)) begin
        read_taken <= 1'b1;
      end
    end
  end

  // request and return toggles
  // No reset: they clear while the node is down, after mb_ring_live has fallen.
  // The return toggle moves once the last data word of a returned read has
  // been on ring_out_data for a whole cycle, so the core releases the status
  // bits of a read only when the controller has had all of it.
  always_ff @(posedge ring_clk) begin
    if (!mb_ring_live) begin
      mb_req_toggle <= 1'b0;
      mb_ret_toggle <= 1'b0;
    end else begin
      if (commit & core_up) begin
        mb_req_toggle <= ~mb_req_toggle;
      end
      if (return_done) begin
        mb_ret_toggle <= ~mb_ret_toggle;
      end
    end
  end

  // held words
  // They are gated here rather than through gated_register, so that their
  // flops keep the mailbox names that the crossing rules match.
  logic load_cmd;
  logic load_addr;
  logic load_high;
  logic load_low;
  logic cmd_clk;

  assign load_cmd = accept_write | take_read;
  assign load_addr = (write_capture | read_capture) & ~ring_in_start & (word == 2'd1);
  assign load_high = write_capture & ~ring_in_start & (word == 2'd2);
  assign load_low = write_capture & ~ring_in_start & (word == 2'd3);

  clock_gate u_cmd_gate (
    .clk         (ring_clk),
    .enable      (load_cmd),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    mb_cmd <= accept_write ? CMD_WRITE : CMD_READ;
  end

  for (genvar s = 0; s < 3; s++) begin : g_word_slice
    localparam int LOW = 6 * s;
    localparam int SIZE = (s == 2) ? 4 : 6;

    logic addr_clk;
    logic high_clk;
    logic low_clk;

    clock_gate u_addr_gate (
      .clk         (ring_clk),
      .enable      (load_addr),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    clock_gate u_high_gate (
      .clk         (ring_clk),
      .enable      (load_high),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    clock_gate u_low_gate (
      .clk         (ring_clk),
      .enable      (load_low),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge addr_clk) begin
      mb_addr[LOW +: SIZE] <= ring_in_data[LOW +: SIZE];
    end

    always_ff @(posedge high_clk) begin
      mb_wdata[16 + LOW +: SIZE] <= ring_in_data[LOW +: SIZE];
    end

    always_ff @(posedge low_clk) begin
      mb_wdata[LOW +: SIZE] <= ring_in_data[LOW +: SIZE];
    end
  end

  // outgoing word
  always_comb begin
    out_word = ring_in_data;
    if (acknowledge) begin
      out_word[13] = 1'b1;
      out_word[12] = core_flag & ~flag_sent;
    end else if (read_return & ~ring_in_start) begin
      case (word)
        2'd1: out_word = mb_addr;
        2'd2: out_word = mb_rdata[31:16];
        2'd3: out_word = mb_rdata[15:0];
        default: out_word = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_start <= 1'b0;
      ring_out_data <= 16'h0000;
      read_return <= 1'b0;
      return_done <= 1'b0;
      flag_sent <= 1'b0;
    end else begin
      ring_out_start <= ring_in_start;
      ring_out_data <= out_word;

      if (ring_in_start) begin
        read_return <= return_read;
      end else if (word == 2'd3) begin
        read_return <= 1'b0;
      end

      return_done <= read_return & ~ring_in_start & (word == 2'd3);
      flag_sent <= acknowledge;
    end
  end

  // core reset flag
  // No reset: a ring reset must not lose a flag that has not been sent. It
  // clears one edge after the acknowledged header, once that header has been
  // on ring_out_data for a whole cycle, since the header that the node
  // registers as it enters a ring reset never leaves. A header acknowledged
  // in that cycle goes out without it (out_word[12] above), and the ring
  // reset clears flag_sent, so the flag leaves in exactly one header.
  always_ff @(posedge ring_clk) begin
    if (!core_up) begin
      core_flag <= 1'b1;
    end else if (flag_sent) begin
      core_flag <= 1'b0;
    end
  end

endmodule

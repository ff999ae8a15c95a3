module centroid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sum_valid,
  input  logic [3:0]         sum_col,
  input  logic [17:0]        sum_i,
  input  logic signed [21:0] sum_x,
  input  logic signed [21:0] sum_y,
  input  logic               row_valid,
  input  logic [3:0]         row_index,
  input  logic [9:0]         row_mask,
  input  logic               frame_end,
  input  logic               frame_cut,
  input  logic [15:0]        frame_recip,
  output logic               ref_req,
  output logic [6:0]         ref_addr,
  input  logic               ref_grant,
  input  logic [31:0]        ref_rdata,
  output logic               pair_valid,
  output logic signed [11:0] pair_sx,
  output logic signed [11:0] pair_sy,
  output logic [6:0]         pair_k,
  output logic               pair_slope,
  output logic               pair_first,
  output logic               pair_eof,
  input  logic               pair_pop,
  output logic               tt_start,
  output logic signed [19:0] tt_sum_x,
  output logic signed [19:0] tt_sum_y,
  output logic [15:0]        tt_recip,
  input  logic               frame_open,
  output logic               stat_overflow,
  output logic               stat_cut,
  output logic               stat_overrun
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    LOAD,
    DIVIDE,
    SIGN,
    REFERENCE,
    PUSH,
    END_PUSH,
    END_CLEAR
  } state_t;

  state_t state;

  logic        end_pending;
  logic        end_next;
  logic        defer_end;
  logic [15:0] next_recip;
  logic        row_lost;
  logic        accept_row;
  logic        accept_end;
  logic [3:0]  job_row;
  logic [9:0]  todo;
  logic [9:0]  ref_need;
  logic [9:0]  col_hot;
  logic [3:0]  col_first;
  logic [6:0]  k;
  logic        eof_sent;
  logic        frame_first;
  logic [2:0]  step;

  assign accept_row = row_valid & (state == IDLE) & ~end_pending & ~row_lost;
  assign accept_end = frame_end & ~end_pending;

  // a second frame end, such as a frame cut just after the previous one ended,
  // waits for the first one to be queued rather than being dropped
  assign defer_end = frame_end & end_pending & ~end_next;

  // row buffer in sign and magnitude, an entry stays locked until its divide has taken it
  logic [9:0][17:0] row_i;
  logic [9:0][20:0] row_x;
  logic [9:0][20:0] row_y;
  logic [9:0]       row_neg_x;
  logic [9:0]       row_neg_y;
  logic [20:0]      sum_mag_x;
  logic [20:0]      sum_mag_y;
  logic             sum_blocked;

  assign sum_blocked = sum_valid & todo[sum_col];
  assign sum_mag_x = sum_x[21] ? 21'(-sum_x) : sum_x[20:0];
  assign sum_mag_y = sum_y[21] ? 21'(-sum_y) : sum_y[20:0];

  for (genvar c = 0; c < 10; c++) begin : g_row
    gated_register #(.WIDTH(62)) u_entry (
      .clk         (clk),
      .reset_n     (1'b1),
      .enable      (sum_valid & ~todo[c] & (sum_col == 4'(c))),
      .test_enable (scan_en),
      .d           ({sum_y[21], sum_x[21], sum_mag_y, sum_mag_x, sum_i}),
      .q           ({row_neg_y[c], row_neg_x[c], row_y[c], row_x[c], row_i[c]})
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_lost <= 1'b0;
    end else if (sum_valid) begin
      row_lost <= (sum_col == 4'd0) ? sum_blocked : (row_lost | sum_blocked);
    end
  end

  // next column of the row
  always_comb begin
    col_first = 4'd0;
    for (int c = 9; c >= 0; c--) begin
      if (todo[c]) begin
        col_first = 4'(c);
      end
    end
  end

  // reference buffer
  logic [9:0][11:0]   ref_x;
  logic [9:0][11:0]   ref_y;
  logic [9:0][3:0]    ref_tag;
  logic [9:0]         ref_valid;
  logic [3:0]         next_row;
  logic               ref_hold;
  logic [9:0]         ok_now;
  logic [9:0]         ok_next;
  logic [9:0]         miss_now;
  logic [9:0]         miss_next;
  logic               prefetch;
  logic [3:0]         pick;
  logic [3:0]         pick_row;
  logic               fetch_stale;
  logic [3:1]         fetch;
  logic [3:0]         fetch_entry;
  logic [3:0]         fetch_tag;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      ok_now[i] = ref_valid[i] & (ref_tag[i] == job_row);
      ok_next[i] = ref_valid[i] & (ref_tag[i] == next_row);
    end
  end

  // row 10 means no row to prefetch
  assign prefetch = ~ref_hold & ~end_pending & (next_row != 4'd10);
  assign miss_now = ref_need & ~ok_now;
  assign miss_next = ~ref_need & ~ok_next & {10{prefetch}};

  always_comb begin
    pick = 4'd0;
    pick_row = next_row;
    for (int i = 9; i >= 0; i--) begin
      if (miss_next[i]) begin
        pick = 4'(i);
      end
    end
    if (miss_now != 10'd0) begin
      pick_row = job_row;
      for (int i = 9; i >= 0; i--) begin
        if (miss_now[i]) begin
          pick = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
      fetch <= 3'd0;
      fetch_stale <= 1'b0;
    end else begin
      fetch <= {fetch[2:1], ref_req & ref_grant};
      if (ref_req && ref_grant) begin
        ref_req <= 1'b0;
      end else if (fetch == 3'd0) begin
        ref_req <= (miss_now != 10'd0) | (miss_next != 10'd0);
      end
      if (state == END_CLEAR) begin
        fetch_stale <= 1'b1;
      end else if (ref_req && ref_grant) begin
        fetch_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!(ref_req && ref_grant) && fetch == 3'd0) begin
      ref_addr <= 7'(pick_row) * 7'd10 + 7'(pick);
      fetch_entry <= pick;
      fetch_tag <= pick_row;
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_reference
    gated_register #(.WIDTH(28)) u_entry (
      .clk         (clk),
      .reset_n     (1'b1),
      .enable      (fetch[3] & (fetch_entry == 4'(i))),
      .test_enable (scan_en),
      .d           ({fetch_tag, ref_rdata[27:16], ref_rdata[11:0]}),
      .q           ({ref_tag[i], ref_y[i], ref_x[i]})
    );
  end

  // a frame end drops the buffer, so references written between frames are read again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 10'd0;
      ref_hold <= 1'b1;
      next_row <= 4'd0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (state == END_CLEAR) begin
          ref_valid[i] <= 1'b0;
        end else if (fetch[3] && fetch_entry == 4'(i)) begin
          ref_valid[i] <= ~fetch_stale;
        end
      end
      if (state == END_CLEAR) begin
        ref_hold <= 1'b1;
      end else if (sum_valid) begin
        ref_hold <= 1'b0;
      end
      if (state == END_CLEAR) begin
        next_row <= 4'd0;
      end else if (accept_row) begin
        next_row <= row_index + 4'd1;
      end
    end
  end

  // dividers, restoring on magnitudes, two quotient bits a cycle from three parallel trials
  logic [17:0] divisor;
  logic [19:0] divisor3;
  logic        divisor_zero;
  logic [17:0] rem_x;
  logic [17:0] rem_y;
  logic [9:0]  quo_x;
  logic [9:0]  quo_y;
  logic        neg_x;
  logic        neg_y;
  logic [20:0] mag_x;
  logic [20:0] mag_y;
  logic [19:0] step_x;
  logic [19:0] step_y;

  function automatic logic [19:0] divide_step(input logic [19:0] partial, input logic [17:0] div, input logic [19:0] div3);
    logic [20:0] trial1;
    logic [20:0] trial2;
    logic [20:0] trial3;
    trial1 = {1'b0, partial} - {3'b000, div};
    trial2 = {1'b0, partial} - {2'b00, div, 1'b0};
    trial3 = {1'b0, partial} - {1'b0, div3};
    if (!trial3[20]) begin
      divide_step = {trial3[17:0], 2'd3};
    end else if (!trial2[20]) begin
      divide_step = {trial2[17:0], 2'd2};
    end else if (!trial1[20]) begin
      divide_step = {trial1[17:0], 2'd1};
    end else begin
      divide_step = {partial[17:0], 2'd0};
    end
  endfunction

  // |S| < 8I, so the top 18 bits of 128|S| start below the divisor
  logic [17:0] pick_i;

  always_comb begin
    pick_i = '0;
    mag_x = '0;
    mag_y = '0;
    for (int c = 0; c < 10; c++) begin
      if (col_hot[c]) begin
        pick_i = pick_i | row_i[c];
        mag_x = mag_x | row_x[c];
        mag_y = mag_y | row_y[c];
      end
    end
  end

  assign step_x = divide_step({rem_x, quo_x[9:8]}, divisor, divisor3);
  assign step_y = divide_step({rem_y, quo_y[9:8]}, divisor, divisor3);

  // sat12 of the quotient is left out because it never exceeds 896
  logic signed [11:0] slope_x;
  logic signed [11:0] slope_y;
  logic signed [12:0] diff_x;
  logic signed [12:0] diff_y;

  function automatic logic signed [11:0] sat12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      sat12 = 12'sd2047;
    end else if (value < -13'sd2048) begin
      sat12 = -12'sd2048;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  logic [11:0] pick_ref_x;
  logic [11:0] pick_ref_y;
  logic        ref_ready;

  always_comb begin
    pick_ref_x = '0;
    pick_ref_y = '0;
    for (int c = 0; c < 10; c++) begin
      if (col_hot[c]) begin
        pick_ref_x = pick_ref_x | ref_x[c];
        pick_ref_y = pick_ref_y | ref_y[c];
      end
    end
  end

  assign ref_ready = |(ok_now & col_hot);
  assign diff_x = 13'(slope_x) - 13'($signed(pick_ref_x));
  assign diff_y = 13'(slope_y) - 13'($signed(pick_ref_y));

  // divider registers
  logic               load_divisor;
  logic               load_quotient;
  logic               load_slope;
  logic [17:0]        rem_x_next;
  logic [17:0]        rem_y_next;
  logic [9:0]         quo_x_next;
  logic [9:0]         quo_y_next;
  logic signed [11:0] slope_x_next;
  logic signed [11:0] slope_y_next;

  assign load_divisor = state == LOAD;
  assign load_quotient = (state == LOAD) | (state == DIVIDE);
  assign load_slope = (state == SIGN) | ((state == REFERENCE) & ref_ready);

  always_comb begin
    if (state == LOAD) begin
      rem_x_next = mag_x[20:3];
      rem_y_next = mag_y[20:3];
      quo_x_next = {mag_x[2:0], 7'd0};
      quo_y_next = {mag_y[2:0], 7'd0};
    end else begin
      rem_x_next = step_x[19:2];
      rem_y_next = step_y[19:2];
      quo_x_next = {quo_x[7:0], step_x[1:0]};
      quo_y_next = {quo_y[7:0], step_y[1:0]};
    end
  end

  always_comb begin
    if (state == REFERENCE) begin
      slope_x_next = sat12(diff_x);
      slope_y_next = sat12(diff_y);
    end else if (divisor_zero) begin
      slope_x_next = 12'sd0;
      slope_y_next = 12'sd0;
    end else begin
      slope_x_next = neg_x ? -$signed({2'b00, quo_x}) : $signed({2'b00, quo_x});
      slope_y_next = neg_y ? -$signed({2'b00, quo_y}) : $signed({2'b00, quo_y});
    end
  end

  gated_register #(.WIDTH(41)) u_divisor (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (load_divisor),
    .test_enable (scan_en),
    .d           ({|(row_neg_y & col_hot), |(row_neg_x & col_hot), pick_i == 18'd0,
                   {2'b00, pick_i} + {1'b0, pick_i, 1'b0}, pick_i}),
    .q           ({neg_y, neg_x, divisor_zero, divisor3, divisor})
  );

  gated_register #(.WIDTH(56)) u_quotient (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (load_quotient),
    .test_enable (scan_en),
    .d           ({quo_y_next, quo_x_next, rem_y_next, rem_x_next}),
    .q           ({quo_y, quo_x, rem_y, rem_x})
  );

  gated_register #(.WIDTH(24)) u_slope (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (load_slope),
    .test_enable (scan_en),
    .d           ({slope_y_next, slope_x_next}),
    .q           ({slope_y, slope_x})
  );

  // pair queue
  localparam int DEPTH = 11;

  logic [DEPTH-1:0][33:0] queue;
  logic [3:0]             head;
  logic [3:0]             tail;
  logic [3:0]             count;
  logic                   push;
  logic [33:0]            push_entry;
  logic                   pop;
  logic                   room;
  logic                   eof_here;
  logic                   eof_free;

  assign room = count != 4'(DEPTH);
  assign pop = pair_pop & pair_valid;
  // the eof flag rides only on a pair of row 9, so no command goes out before the frame ends
  assign eof_here = (job_row == 4'd9) & ((todo == 10'd0) | (k == 7'd71));
  assign eof_free = ~frame_open & ~tt_start;

  always_comb begin
    push = 1'b0;
    push_entry = {24'd0, 7'd0, 1'b0, frame_first, 1'b1};
    if (state == PUSH) begin
      push = room & (eof_free | ~eof_here);
      push_entry = {slope_x, slope_y, k, 1'b1, frame_first, eof_here};
    end else if (state == END_PUSH) begin
      push = room & eof_free & ~eof_sent;
    end
  end

  assign pair_valid = count != 4'd0;
  assign {pair_sx, pair_sy, pair_k, pair_slope, pair_first, pair_eof} = queue[head];

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    gated_register #(.WIDTH(34)) u_entry (
      .clk         (clk),
      .reset_n     (1'b1),
      .enable      (push & (tail == 4'(i))),
      .test_enable (scan_en),
      .d           (push_entry),
      .q           (queue[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (push) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // sequencer, one row or frame end at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      end_pending <= 1'b0;
      end_next <= 1'b0;
      job_row <= 4'd0;
      todo <= 10'd0;
      ref_need <= 10'd0;
      col_hot <= 10'd0;
      step <= 3'd0;
      k <= 7'd0;
      eof_sent <= 1'b0;
      frame_first <= 1'b1;
      tt_start <= 1'b0;
      stat_overflow <= 1'b0;
      stat_cut <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      stat_overflow <= 1'b0;
      stat_cut <= frame_end & frame_cut;
      stat_overrun <= (row_valid & ~accept_row) | (frame_end & ~accept_end & ~defer_end);
      tt_start <= 1'b0;

      if (defer_end) begin
        end_next <= 1'b1;
      end
      if (accept_end) begin
        end_pending <= 1'b1;
      end

      if (push) begin
        frame_first <= 1'b0;
      end
      if (push && push_entry[0]) begin
        eof_sent <= 1'b1;
        tt_start <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept_row) begin
            job_row <= row_index;
            todo <= row_mask;
            ref_need <= row_mask;
            state <= SCAN;
          end else if (end_pending) begin
            state <= END_PUSH;
          end
        end
        SCAN: begin
          for (int c = 0; c < 10; c++) begin
            col_hot[c] <= col_first == 4'(c);
          end
          if (todo == 10'd0) begin
            state <= IDLE;
          end else if (k >= 7'd72) begin
            stat_overflow <= 1'b1;
            todo <= 10'd0;
            ref_need <= 10'd0;
            state <= IDLE;
          end else begin
            state <= LOAD;
          end
        end
        LOAD: begin
          todo <= todo & ~col_hot;
          step <= 3'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= SIGN;
          end
        end
        SIGN: begin
          state <= REFERENCE;
        end
        REFERENCE: begin
          if (ref_ready) begin
            ref_need <= ref_need & ~col_hot;
            state <= PUSH;
          end
        end
        PUSH: begin
          if (push) begin
            k <= k + 7'd1;
            state <= SCAN;
          end
        end
        END_PUSH: begin
          if (push || eof_sent) begin
            state <= END_CLEAR;
          end
        end
        END_CLEAR: begin
          end_pending <= end_next | defer_end;
          end_next <= 1'b0;
          k <= 7'd0;
          eof_sent <= 1'b0;
          frame_first <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // tip-tilt operands
  logic load_sums;
  logic load_recip;
  logic end_clear;

  assign end_clear = state == END_CLEAR;
  assign load_sums = ((state == PUSH) & push) | end_clear;
  assign load_recip = accept_row | accept_end | (end_clear & (end_next | defer_end));

  gated_register #(.WIDTH(40), .RESET(1'b1)) u_tt_sum (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load_sums),
    .test_enable (scan_en),
    .d           (end_clear ? 40'd0 : {tt_sum_y + 20'(slope_y), tt_sum_x + 20'(slope_x)}),
    .q           ({tt_sum_y, tt_sum_x})
  );

  // a second frame end keeps its reciprocal until the first one is queued
  gated_register #(.WIDTH(16), .RESET(1'b1)) u_next_recip (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (defer_end),
    .test_enable (scan_en),
    .d           (frame_recip),
    .q           (next_recip)
  );

  gated_register #(.WIDTH(16), .RESET(1'b1)) u_tt_recip (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load_recip),
    .test_enable (scan_en),
    .d           ((end_clear & end_next) ? next_recip : frame_recip),
    .q           (tt_recip)
  );

endmodule

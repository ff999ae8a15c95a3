module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               px_valid,
  input  logic               px_sof,
  input  logic               px_sol,
  input  logic [23:0]        px_data,
  input  logic [11:0]        threshold,
  input  logic [99:0]        valid_set,
  input  logic [15:0]        recip_set,
  input  logic               bg_req,
  input  logic               bg_write,
  input  logic [10:0]        bg_addr,
  input  logic [31:0]        bg_wdata,
  output logic               bg_grant,
  output logic [31:0]        bg_rdata,
  output logic               sum_valid,
  output logic [3:0]         sum_col,
  output logic [17:0]        sum_i,
  output logic signed [21:0] sum_x,
  output logic signed [21:0] sum_y,
  output logic               row_valid,
  output logic [3:0]         row_index,
  output logic [9:0]         row_mask,
  output logic               frame_end,
  output logic               frame_cut,
  output logic [15:0]        frame_recip
);

  // camera input registers
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic [23:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
    end else begin
      in_valid <= px_valid;
      in_sof <= px_sof;
      in_sol <= px_sol;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= px_data;
  end

  // raster position
  logic       active;
  logic [6:0] line;
  logic [5:0] next_pair;
  logic [9:0] line_word;

  logic       start_frame;
  logic       start_line;
  logic       next_in_line;
  logic       take;
  logic [6:0] pair_line;
  logic [5:0] pair_index;
  logic       last_pair;
  logic       cut;
  logic       row_end;
  logic [9:0] word_here;
  logic [9:0] word_next;
  logic [9:0] read_addr;
  logic       fe_read;

  assign start_frame = in_valid & in_sof;
  assign start_line = in_valid & ~in_sof & in_sol & active;
  assign next_in_line = in_valid & ~in_sof & ~in_sol & active;

  // line 80 stands for every line past the frame
  always_comb begin
    pair_line = line;
    pair_index = next_pair;
    take = next_in_line & (line < 7'd80) & (next_pair < 6'd40);
    if (start_frame) begin
      pair_line = 7'd0;
      pair_index = 6'd0;
      take = 1'b1;
    end else if (start_line) begin
      pair_line = line + 7'd1;
      pair_index = 6'd0;
      take = line < 7'd79;
    end
  end

  assign last_pair = take & (pair_line == 7'd79) & (pair_index == 6'd39);
  assign cut = start_frame & active;
  assign row_end = take & (pair_line[2:0] == 3'd7) & (pair_index == 6'd39);

  assign word_here = line_word + 10'(next_pair[5:2]);
  assign word_next = line_word + 10'd10;
  assign read_addr = start_frame ? 10'd0 : (start_line ? word_next : word_here);
  assign fe_read = take & (pair_index[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      line <= 7'd0;
      next_pair <= 6'd0;
      line_word <= 10'd0;
    end else begin
      if (start_frame) begin
        active <= 1'b1;
      end else if (last_pair) begin
        active <= 1'b0;
      end

      if (start_frame) begin
        line <= 7'd0;
        line_word <= 10'd0;
      end else if (start_line && line != 7'd80) begin
        line <= line + 7'd1;
        line_word <= word_next;
      end

      if (take) begin
        next_pair <= pair_index + 6'd1;
      end
    end
  end

  // frame copies of the committed set
  logic [99:0] valid_map;
  logic [15:0] recip;
  logic [9:0]  map_row;

  gated_register #(.WIDTH(100)) u_valid_map (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (start_frame),
    .test_enable (scan_en),
    .d           (valid_set),
    .q           (valid_map)
  );

  gated_register #(.WIDTH(16)) u_recip (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (start_frame),
    .test_enable (scan_en),
    .d           (recip_set),
    .q           (recip)
  );

  always_comb begin
    map_row = valid_map[9:0];
    for (int r = 1; r < 10; r++) begin
      if (pair_line[6:3] == 4'(r)) begin
        map_row = valid_map[10*r +: 10];
      end
    end
  end

  // row and frame descriptors are set here and qualified later by the pulses
  logic [7:1] frame_event;

  // a frame that ends within eight cycles of the previous end has no slope pair,
  // so it leaves frame_recip to the earlier frame, whose end is still on its way
  gated_register #(.WIDTH(14)) u_row (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (row_end),
    .test_enable (scan_en),
    .d           ({pair_line[6:3], map_row}),
    .q           ({row_index, row_mask})
  );

  gated_register #(.WIDTH(16)) u_frame_recip (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (row_end | (cut & (frame_event == 7'd0))),
    .test_enable (scan_en),
    .d           (recip),
    .q           (frame_recip)
  );

  // background map access
  logic        ram_req;
  logic        ram_write;
  logic [9:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;
  logic [3:1]  cfg_read;
  logic [3:1]  cfg_half;
  logic [31:0] cfg_hold;

  assign bg_grant = bg_req & ~fe_read;
  assign ram_req = fe_read | bg_req;
  assign ram_write = ~fe_read & bg_write;
  assign ram_addr = fe_read ? read_addr : bg_addr[10:1];
  assign ram_wdata = {bg_wdata, bg_wdata};
  assign ram_wmask = bg_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_1p_1024x64 u_bg (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ram_req),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_read <= 3'd0;
    end else begin
      cfg_read <= {cfg_read[2:1], bg_grant & ~bg_write};
    end
  end

  always_ff @(posedge clk) begin
    cfg_half <= {cfg_half[2:1], bg_addr[0]};
  end

  gated_register #(.WIDTH(32)) u_cfg_hold (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (cfg_read[3]),
    .test_enable (scan_en),
    .d           (bg_rdata),
    .q           (cfg_hold)
  );

  // the word is caught in the one cycle it is sure to be there, then held
  always_comb begin
    if (cfg_read[3]) begin
      bg_rdata = cfg_half[3] ? ram_rdata[63:32] : ram_rdata[31:0];
    end else begin
      bg_rdata = cfg_hold;
    end
  end

  // pixels wait three stages for the background word
  logic        s1_take;
  logic        s2_take;
  logic        s3_take;
  logic        s4_take;
  logic        s5_take;
  logic [5:0]  s1_pair;
  logic [5:0]  s2_pair;
  logic [5:0]  s3_pair;
  logic [5:0]  s4_pair;
  logic [5:0]  s5_pair;
  logic [2:0]  s1_v;
  logic [2:0]  s2_v;
  logic [2:0]  s3_v;
  logic [2:0]  s4_v;
  logic [2:0]  s5_v;
  logic [23:0] s1_data;
  logic [23:0] s2_data;
  logic [23:0] s3_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_take <= 1'b0;
      s2_take <= 1'b0;
      s3_take <= 1'b0;
      s4_take <= 1'b0;
      s5_take <= 1'b0;
    end else begin
      s1_take <= take;
      s2_take <= s1_take;
      s3_take <= s2_take;
      s4_take <= s3_take;
      s5_take <= s4_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_pair <= pair_index;
    s2_pair <= s1_pair;
    s3_pair <= s2_pair;
    s4_pair <= s3_pair;
    s5_pair <= s4_pair;
    s1_v <= pair_line[2:0];
    s2_v <= s1_v;
    s3_v <= s2_v;
    s4_v <= s3_v;
    s5_v <= s4_v;
    s1_data <= in_data;
    s2_data <= s1_data;
    s3_data <= s2_data;
  end

  // background and threshold, stage 3
  logic [63:0]        word;
  logic [63:16]       word_held;
  logic [7:0]         back_even;
  logic [7:0]         back_odd;
  logic signed [13:0] diff_even;
  logic signed [13:0] diff_odd;
  logic [11:0]        s4_w_even;
  logic [11:0]        s4_w_odd;

  logic               word_fresh;

  assign word_fresh = s3_take & (s3_pair[1:0] == 2'd0);
  assign word = word_fresh ? ram_rdata : {word_held, 16'd0};

  gated_register #(.WIDTH(48)) u_word_held (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (word_fresh),
    .test_enable (scan_en),
    .d           (ram_rdata[63:16]),
    .q           (word_held)
  );

  always_comb begin
    back_even = word[7:0];
    back_odd = word[15:8];
    case (s3_pair[1:0])
      2'd1: begin
        back_even = word[23:16];
        back_odd = word[31:24];
      end
      2'd2: begin
        back_even = word[39:32];
        back_odd = word[47:40];
      end
      2'd3: begin
        back_even = word[55:48];
        back_odd = word[63:56];
      end
      default: ;
    endcase
  end

  assign diff_even = $signed({2'b00, s3_data[11:0]}) - $signed({6'd0, back_even}) - $signed({2'b00, threshold});
  assign diff_odd = $signed({2'b00, s3_data[23:12]}) - $signed({6'd0, back_odd}) - $signed({2'b00, threshold});

  // the difference never exceeds 4095
  function automatic logic [11:0] positive(input logic signed [13:0] value);
    positive = (value[13:12] != 2'b00) ? 12'd0 : value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    s4_w_even <= positive(diff_even);
    s4_w_odd <= positive(diff_odd);
  end

  // pair terms, stage 4
  logic [12:0]        pair_i;
  logic signed [16:0] pair_x;
  logic signed [16:0] pair_y;
  logic signed [16:0] sum_once;
  logic signed [16:0] odd_twice;
  logic signed [16:0] x_four;
  logic signed [16:0] x_eight;
  logic signed [16:0] y_two;
  logic signed [16:0] y_four;
  logic signed [16:0] y_eight;
  logic [12:0]        s5_i;
  logic signed [16:0] s5_x;
  logic signed [16:0] s5_y;
  logic [9:0]         s5_hot;
  logic [9:0]         s5_use;
  logic [9:0]         live_after;

  // an odd weight 2j-7 is 1 + 2j0 + 4j1 - 8(1-j2)
  assign pair_i = {1'b0, s4_w_even} + {1'b0, s4_w_odd};
  assign sum_once = $signed({4'd0, pair_i});
  assign odd_twice = $signed({4'd0, s4_w_odd, 1'b0});
  assign x_four = s4_pair[0] ? $signed({2'd0, pair_i, 2'd0}) : 17'sd0;
  assign x_eight = s4_pair[1] ? 17'sd0 : $signed({1'd0, pair_i, 3'd0});
  assign y_two = s4_v[0] ? $signed({3'd0, pair_i, 1'd0}) : 17'sd0;
  assign y_four = s4_v[1] ? $signed({2'd0, pair_i, 2'd0}) : 17'sd0;
  assign y_eight = s4_v[2] ? 17'sd0 : $signed({1'd0, pair_i, 3'd0});
  assign pair_x = sum_once + odd_twice + x_four - x_eight;
  assign pair_y = sum_once + y_two + y_four - y_eight;

  always_ff @(posedge clk) begin
    s5_i <= pair_i;
    s5_x <= pair_x;
    s5_y <= pair_y;
    for (int c = 0; c < 10; c++) begin
      s5_hot[c] <= s4_pair[5:2] == 4'(c);
      s5_use[c] <= (s4_pair[5:2] == 4'(c)) && live_after[c] && !(s4_v == 3'd0 && s4_pair == 6'd0);
    end
  end

  // column sums, stage 5
  logic [9:0][17:0]   col_i;
  logic [9:0][21:0]   col_x;
  logic [9:0][21:0]   col_y;
  logic [9:0]         col_live;
  logic [3:0]         s5_col;
  logic               s5_row_start;
  logic               s5_last;
  logic [17:0]        old_i;
  logic signed [21:0] old_x;
  logic signed [21:0] old_y;
  logic [17:0]        new_i;
  logic signed [21:0] new_x;
  logic signed [21:0] new_y;

  assign s5_col = s5_pair[5:2];
  assign s5_row_start = (s5_v == 3'd0) && (s5_pair == 6'd0);
  assign s5_last = (s5_v == 3'd7) && (s5_pair[1:0] == 2'd3);

  // a column not yet touched in this row starts from zero, even after short lines
  always_comb begin
    for (int c = 0; c < 10; c++) begin
      live_after[c] = s5_take ? (s5_hot[c] | (col_live[c] & ~s5_row_start)) : col_live[c];
    end
  end

  always_comb begin
    old_i = '0;
    old_x = '0;
    old_y = '0;
    for (int c = 0; c < 10; c++) begin
      if (s5_use[c]) begin
        old_i = old_i | col_i[c];
        old_x = old_x | col_x[c];
        old_y = old_y | col_y[c];
      end
    end
  end

  assign new_i = old_i + 18'(s5_i);
  assign new_x = old_x + 22'(s5_x);
  assign new_y = old_y + 22'(s5_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_live <= 10'd0;
    end else begin
      col_live <= live_after;
    end
  end

  for (genvar c = 0; c < 10; c++) begin : g_column
    gated_register #(.WIDTH(62)) u_sums (
      .clk         (clk),
      .reset_n     (1'b1),
      .enable      (s5_take & s5_hot[c]),
      .test_enable (scan_en),
      .d           ({new_y, new_x, new_i}),
      .q           ({col_y[c], col_x[c], col_i[c]})
    );
  end

  // hand-off to the row buffer
  gated_register #(.WIDTH(66)) u_hand_off (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (s5_take & s5_last),
    .test_enable (scan_en),
    .d           ({s5_col, new_y, new_x, new_i}),
    .q           ({sum_col, sum_y, sum_x, sum_i})
  );

  // row and frame pulses trail the last hand-off by one and two cycles
  logic [6:1] row_event;
  logic [7:1] cut_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      row_event <= '0;
      frame_event <= '0;
      cut_event <= '0;
      row_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_cut <= 1'b0;
    end else begin
      sum_valid <= s5_take & s5_last;
      row_event <= {row_event[5:1], row_end};
      frame_event <= {frame_event[6:1], last_pair | cut};
      cut_event <= {cut_event[6:1], cut};
      row_valid <= row_event[6];
      frame_end <= frame_event[7];
      if (frame_event[7]) begin
        frame_cut <= cut_event[7];
      end
    end
  end

endmodule

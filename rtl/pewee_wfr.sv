module pewee_wfr #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_sol,
  input  logic [23:0] px_data,
  output logic        dm_valid,
  output logic [6:0]  dm_index,
  output logic [13:0] dm_cmd,
  output logic        dm_last,
  output logic        tt_valid,
  output logic [13:0] tt_x,
  output logic [13:0] tt_y,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int S = 112 / LANES;
  localparam int LANE_BITS = $clog2(LANES);

  // resets
  logic core_rst_sync_n;
  logic core_rst_edge_n;
  logic ring_rst_edge_n;
  logic core_up;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // the core's registers take resets on clock edges, the outputs at once
  reset_edge u_core_rst_edge (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_edge_n)
  );

  // The ring stage takes both resets on ring_clk edges. The core reset is
  // caught at once and sampled, since a pulse of three core cycles can fall
  // between two ring edges. The core never sees the ring reset port.
  reset_edge u_ring_rst_edge (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_edge_n)
  );

  reset_catch u_core_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // register outputs of config
  logic [11:0] threshold;
  logic [4:0]  shift;
  logic [15:0] leak;
  logic [15:0] gain;
  logic [23:0] clamp_hi;
  logic [23:0] clamp_lo;
  logic [15:0] tt_leak;
  logic [15:0] tt_gain;
  logic [23:0] tt_clamp_hi;
  logic [23:0] tt_clamp_lo;
  logic [15:0] tt_recip_set;
  logic [99:0] valid_set;

  // background map access
  logic        bg_req;
  logic        bg_write;
  logic [10:0] bg_addr;
  logic [31:0] bg_wdata;
  logic        bg_grant;
  logic [31:0] bg_rdata;

  // front end to centroid
  logic               sum_valid;
  logic [3:0]         sum_col;
  logic [17:0]        sum_i;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic               row_valid;
  logic [3:0]         row_index;
  logic [9:0]         row_mask;
  logic               frame_end;
  logic               frame_cut;
  logic [15:0]        frame_recip;

  // reference slopes
  logic        ref_req;
  logic [6:0]  ref_addr;
  logic        ref_grant;
  logic [31:0] ref_rdata;

  // pair queue
  logic               pair_valid;
  logic signed [11:0] pair_sx;
  logic signed [11:0] pair_sy;
  logic [6:0]         pair_k;
  logic               pair_slope;
  logic               pair_first;
  logic               pair_eof;
  logic               pair_pop;

  // tip-tilt trigger
  logic               tt_start;
  logic signed [19:0] tt_sum_x;
  logic signed [19:0] tt_sum_y;
  logic [15:0]        tt_recip;
  logic               frame_open;

  // status
  logic stat_overflow;
  logic stat_cut;
  logic stat_overrun;
  logic stat_clamped;

  // broadcast
  logic               sums_free;
  logic               bc_valid;
  logic signed [11:0] bc_sx;
  logic signed [11:0] bc_sy;
  logic [6:0]         bc_k;
  logic               bc_slope;
  logic               bc_first;
  logic               walk_go;

  // matrix access
  logic [LANES-1:0]       mx_req;
  logic                   mx_write;
  logic                   mx_bank;
  logic [9:0]             mx_addr;
  logic [31:0]            mx_wdata;
  logic [LANES-1:0]       mx_grant;
  logic [LANES-1:0][31:0] mx_rdata;

  // walk
  logic [6:0]             walk_index;
  logic                   walk_start;
  logic [LANE_BITS-1:0]   walk_lane;
  logic [LANE_BITS-1:0]   walk_lane_late;
  logic [LANES-1:0][35:0] lane_walk_sum;
  logic [35:0]            walk_sum;
  logic                   frame_open_clear;
  logic                   walk_done;

  // state memory, integrator side
  logic        st_rd_req;
  logic [7:0]  st_rd_addr;
  logic [31:0] st_rd_data;
  logic        st_wr_req;
  logic [7:0]  st_wr_addr;
  logic [31:0] st_wr_data;

  // state memory, tip-tilt side
  logic        tt_rd_req;
  logic [7:0]  tt_rd_addr;
  logic        tt_rd_grant;
  logic [31:0] tt_rd_data;
  logic        tt_wr_req;
  logic [7:0]  tt_wr_addr;
  logic [31:0] tt_wr_data;
  logic        tt_wr_grant;
  logic        tt_done;
  logic        tt_busy;

  // state memory, config side
  logic        sm_req;
  logic        sm_write;
  logic [7:0]  sm_addr;
  logic [31:0] sm_wdata;
  logic        sm_grant;
  logic [31:0] sm_rdata;

  // mailbox
  logic        mb_ring_live;
  logic        mb_req_toggle;
  logic        mb_ret_toggle;
  logic [1:0]  mb_cmd;
  logic [15:0] mb_addr;
  logic [31:0] mb_wdata;
  logic        mb_ack_toggle;
  logic [31:0] mb_rdata;

  front_end u_front_end (
    .clk         (core_clk),
    .rst_n       (core_rst_edge_n),
    .scan_en     (scan_en),
    .px_valid    (px_valid),
    .px_sof      (px_sof),
    .px_sol      (px_sol),
    .px_data     (px_data),
    .threshold   (threshold),
    .valid_set   (valid_set),
    .recip_set   (tt_recip_set),
    .bg_req      (bg_req),
    .bg_write    (bg_write),
    .bg_addr     (bg_addr),
    .bg_wdata    (bg_wdata),
    .bg_grant    (bg_grant),
    .bg_rdata    (bg_rdata),
    .sum_valid   (sum_valid),
    .sum_col     (sum_col),
    .sum_i       (sum_i),
    .sum_x       (sum_x),
    .sum_y       (sum_y),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_mask    (row_mask),
    .frame_end   (frame_end),
    .frame_cut   (frame_cut),
    .frame_recip (frame_recip)
  );

  centroid u_centroid (
    .clk           (core_clk),
    .rst_n         (core_rst_edge_n),
    .scan_en       (scan_en),
    .sum_valid     (sum_valid),
    .sum_col       (sum_col),
    .sum_i         (sum_i),
    .sum_x         (sum_x),
    .sum_y         (sum_y),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_mask      (row_mask),
    .frame_end     (frame_end),
    .frame_cut     (frame_cut),
    .frame_recip   (frame_recip),
    .ref_req       (ref_req),
    .ref_addr      (ref_addr),
    .ref_grant     (ref_grant),
    .ref_rdata     (ref_rdata),
    .pair_valid    (pair_valid),
    .pair_sx       (pair_sx),
    .pair_sy       (pair_sy),
    .pair_k        (pair_k),
    .pair_slope    (pair_slope),
    .pair_first    (pair_first),
    .pair_eof      (pair_eof),
    .pair_pop      (pair_pop),
    .tt_start      (tt_start),
    .tt_sum_x      (tt_sum_x),
    .tt_sum_y      (tt_sum_y),
    .tt_recip      (tt_recip),
    .frame_open    (frame_open),
    .stat_overflow (stat_overflow),
    .stat_cut      (stat_cut),
    .stat_overrun  (stat_overrun)
  );

  pair_broadcast #(.LANES(LANES)) u_broadcast (
    .clk        (core_clk),
    .rst_n      (core_rst_edge_n),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_sx    (pair_sx),
    .pair_sy    (pair_sy),
    .pair_k     (pair_k),
    .pair_slope (pair_slope),
    .pair_first (pair_first),
    .pair_eof   (pair_eof),
    .pair_pop   (pair_pop),
    .sums_free  (sums_free),
    .bc_valid   (bc_valid),
    .bc_sx      (bc_sx),
    .bc_sy      (bc_sy),
    .bc_k       (bc_k),
    .bc_slope   (bc_slope),
    .bc_first   (bc_first),
    .walk_go    (walk_go)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_lane_gen
    lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_edge_n),
      .scan_en    (scan_en),
      .bc_valid   (bc_valid),
      .bc_sx      (bc_sx),
      .bc_sy      (bc_sy),
      .bc_k       (bc_k),
      .bc_slope   (bc_slope),
      .bc_first   (bc_first),
      .cfg_req    (mx_req[l]),
      .cfg_write  (mx_write),
      .cfg_bank   (mx_bank),
      .cfg_addr   (mx_addr),
      .cfg_wdata  (mx_wdata),
      .cfg_grant  (mx_grant[l]),
      .cfg_rdata  (mx_rdata[l]),
      .walk_start (walk_start),
      .walk_sum   (lane_walk_sum[l])
    );
  end

  // walk read mux
  always_ff @(posedge core_clk) begin
    walk_lane_late <= walk_lane;
  end

  assign walk_sum = lane_walk_sum[walk_lane_late];

  integrator #(.LANES(LANES)) u_integrator (
    .clk              (core_clk),
    .rst_n            (core_rst_edge_n),
    .out_rst_n        (core_rst_sync_n),
    .walk_go          (walk_go),
    .tt_done          (tt_done),
    .walk_index       (walk_index),
    .walk_start       (walk_start),
    .walk_lane        (walk_lane),
    .walk_sum         (walk_sum),
    .sums_free        (sums_free),
    .frame_open_clear (frame_open_clear),
    .shift            (shift),
    .leak             (leak),
    .gain             (gain),
    .clamp_hi         (clamp_hi),
    .clamp_lo         (clamp_lo),
    .st_rd_req        (st_rd_req),
    .st_rd_addr       (st_rd_addr),
    .st_rd_data       (st_rd_data),
    .st_wr_req        (st_wr_req),
    .st_wr_addr       (st_wr_addr),
    .st_wr_data       (st_wr_data),
    .dm_valid         (dm_valid),
    .dm_index         (dm_index),
    .dm_cmd           (dm_cmd),
    .dm_last          (dm_last),
    .walk_done        (walk_done),
    .clamped          (stat_clamped)
  );

  tip_tilt u_tip_tilt (
    .clk         (core_clk),
    .rst_n       (core_rst_edge_n),
    .scan_en     (scan_en),
    .out_rst_n   (core_rst_sync_n),
    .tt_start    (tt_start),
    .tt_sum_x    (tt_sum_x),
    .tt_sum_y    (tt_sum_y),
    .tt_recip    (tt_recip),
    .tt_leak     (tt_leak),
    .tt_gain     (tt_gain),
    .tt_clamp_hi (tt_clamp_hi),
    .tt_clamp_lo (tt_clamp_lo),
    .tt_rd_req   (tt_rd_req),
    .tt_rd_addr  (tt_rd_addr),
    .tt_rd_grant (tt_rd_grant),
    .tt_rd_data  (tt_rd_data),
    .tt_wr_req   (tt_wr_req),
    .tt_wr_addr  (tt_wr_addr),
    .tt_wr_data  (tt_wr_data),
    .tt_wr_grant (tt_wr_grant),
    .tt_valid    (tt_valid),
    .tt_x        (tt_x),
    .tt_y        (tt_y),
    .tt_done     (tt_done),
    .tt_busy     (tt_busy)
  );

  state_memory u_state_memory (
    .clk              (core_clk),
    .rst_n            (core_rst_edge_n),
    .st_rd_req        (st_rd_req),
    .st_rd_addr       (st_rd_addr),
    .st_rd_data       (st_rd_data),
    .st_wr_req        (st_wr_req),
    .st_wr_addr       (st_wr_addr),
    .st_wr_data       (st_wr_data),
    .tt_rd_req        (tt_rd_req),
    .tt_rd_addr       (tt_rd_addr),
    .tt_rd_grant      (tt_rd_grant),
    .tt_rd_data       (tt_rd_data),
    .tt_wr_req        (tt_wr_req),
    .tt_wr_addr       (tt_wr_addr),
    .tt_wr_data       (tt_wr_data),
    .tt_wr_grant      (tt_wr_grant),
    .tt_busy          (tt_busy),
    .ref_req          (ref_req),
    .ref_addr         (ref_addr),
    .ref_grant        (ref_grant),
    .ref_rdata        (ref_rdata),
    .cfg_req          (sm_req),
    .cfg_write        (sm_write),
    .cfg_addr         (sm_addr),
    .cfg_wdata        (sm_wdata),
    .cfg_grant        (sm_grant),
    .cfg_rdata        (sm_rdata),
    .tt_start         (tt_start),
    .frame_open_clear (frame_open_clear),
    .frame_open       (frame_open)
  );

  core_config #(
    .LANES (LANES)
  ) u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_edge_n),
    .scan_en         (scan_en),
    .mb_ring_live    (mb_ring_live),
    .mb_req_toggle   (mb_req_toggle),
    .mb_ret_toggle   (mb_ret_toggle),
    .mb_cmd          (mb_cmd),
    .mb_addr         (mb_addr),
    .mb_wdata        (mb_wdata),
    .mb_ack_toggle   (mb_ack_toggle),
    .mb_rdata        (mb_rdata),
    .threshold       (threshold),
    .shift           (shift),
    .leak            (leak),
    .gain            (gain),
    .clamp_hi        (clamp_hi),
    .clamp_lo        (clamp_lo),
    .tt_leak         (tt_leak),
    .tt_gain         (tt_gain),
    .tt_clamp_hi     (tt_clamp_hi),
    .tt_clamp_lo     (tt_clamp_lo),
    .tt_recip_set    (tt_recip_set),
    .valid_set       (valid_set),
    .mx_req          (mx_req),
    .mx_write        (mx_write),
    .mx_bank         (mx_bank),
    .mx_addr         (mx_addr),
    .mx_wdata        (mx_wdata),
    .mx_grant        (mx_grant),
    .mx_rdata        (mx_rdata),
    .bg_req          (bg_req),
    .bg_write        (bg_write),
    .bg_addr         (bg_addr),
    .bg_wdata        (bg_wdata),
    .bg_grant        (bg_grant),
    .bg_rdata        (bg_rdata),
    .sm_req          (sm_req),
    .sm_write        (sm_write),
    .sm_addr         (sm_addr),
    .sm_wdata        (sm_wdata),
    .sm_grant        (sm_grant),
    .sm_rdata        (sm_rdata),
    .stat_overflow   (stat_overflow),
    .stat_cut        (stat_cut),
    .stat_overrun    (stat_overrun),
    .stat_clamped    (stat_clamped),
    .walk_done       (walk_done)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_edge_n),
    .core_up         (core_up),
    .scan_en         (scan_en),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data),
    .mb_ring_live    (mb_ring_live),
    .mb_req_toggle   (mb_req_toggle),
    .mb_ret_toggle   (mb_ret_toggle),
    .mb_cmd          (mb_cmd),
    .mb_addr         (mb_addr),
    .mb_wdata        (mb_wdata),
    .mb_ack_toggle   (mb_ack_toggle),
    .mb_rdata        (mb_rdata)
  );

  // chains are stitched in layout
  assign scan_out = 8'h00;

endmodule

`timescale 1ns/1ps

module pewee_wfr_tb;

  localparam int SCRIPT_DEPTH = 16384;
  localparam int CAMERA_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 32768;
  localparam int IMAGE_WORDS = 3200;
  localparam int IMAGES = 24;
  localparam int FRAME_WORDS = 113;
  localparam int FRAMES_MAX = 256;
  localparam int CANDIDATES_MAX = 32;
  localparam int LATENCY_LIMIT = 430;
  localparam real RESET_HOLD = 200.0;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_READ_START = 8'h04;
  localparam logic [7:0] OP_READ_AS = 8'h05;
  localparam logic [7:0] OP_SEND = 8'h06;
  localparam logic [7:0] OP_CUT = 8'h07;
  localparam logic [7:0] OP_IDLE = 8'h08;
  localparam logic [7:0] OP_CAM_GO = 8'h09;
  localparam logic [7:0] OP_WAIT_CAM = 8'h0A;
  localparam logic [7:0] OP_WAIT_LINES = 8'h0B;
  localparam logic [7:0] OP_WAIT_OUT = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET_AT = 8'h0E;
  localparam logic [7:0] OP_RING_RESET = 8'h0F;
  localparam logic [7:0] OP_WAIT_CORE = 8'h10;
  localparam logic [7:0] OP_XFER_RESET = 8'h11;
  localparam logic [7:0] OP_CORE_PROBE = 8'h12;
  localparam logic [7:0] OP_RING_PROBE = 8'h13;
  localparam logic [7:0] OP_CORE_RESET_CAM = 8'h14;
  localparam logic [7:0] OP_LINES_BELOW = 8'h15;
  localparam logic [7:0] OP_NOTE = 8'h16;
  localparam logic [7:0] OP_RESET_FORK = 8'h17;
  localparam logic [7:0] OP_RESET_JOIN = 8'h18;
  localparam logic [7:0] OP_LOAD_PHASE = 8'h19;
  localparam logic [7:0] OP_READ_STATUS = 8'h1A;
  localparam logic [7:0] OP_WRITE_GAP = 8'h1B;
  localparam logic [7:0] OP_TEST_MODE = 8'h1C;
  localparam logic [7:0] OP_RESET_WRITE = 8'h1D;
  localparam logic [7:0] OP_RESET_OUTCOMES = 8'h1E;
  localparam logic [7:0] OP_CLAMP_PAIR = 8'h1F;
  localparam logic [7:0] OP_CLAMP_OUTCOMES = 8'h20;
  localparam logic [7:0] OP_WRITE_TIMED = 8'h21;
  localparam logic [7:0] OP_READ_MATCHED = 8'h22;
  localparam logic [7:0] OP_STATE_OUTCOMES = 8'h23;
  localparam logic [7:0] OP_CORE_PULSE = 8'h24;
  localparam logic [7:0] OP_RING_PULSE = 8'h25;
  localparam logic [7:0] OP_WRITE_FLAG = 8'h26;
  localparam logic [7:0] OP_FALL_PROBE = 8'h27;
  localparam logic [7:0] OP_RING_RESET_HEADER = 8'h28;
  localparam logic [7:0] OP_CUT_FLAG = 8'h29;

  localparam logic [3:0] CAM_STOP = 4'd0;
  localparam logic [3:0] CAM_LINE = 4'd1;
  localparam logic [3:0] CAM_IDLE = 4'd2;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic px_valid = 1'b0;
  logic px_sof = 1'b0;
  logic px_sol = 1'b0;
  logic [23:0] px_data = '0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire dm_valid;
  wire [6:0] dm_index;
  wire [13:0] dm_cmd;
  wire dm_last;
  wire tt_valid;
  wire [13:0] tt_x;
  wire [13:0] tt_y;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  pewee_wfr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .px_valid(px_valid),
    .px_sof(px_sof),
    .px_sol(px_sol),
    .px_data(px_data),
    .dm_valid(dm_valid),
    .dm_index(dm_index),
    .dm_cmd(dm_cmd),
    .dm_last(dm_last),
    .tt_valid(tt_valid),
    .tt_x(tt_x),
    .tt_y(tt_y),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [95:0] script [SCRIPT_DEPTH];
  logic [31:0] camera [CAMERA_DEPTH];
  logic [32:0] expected [EXPECT_DEPTH];
  logic [23:0] images [IMAGES * IMAGE_WORDS];

  string test_name = "workload";
  real core_half = 9.71 / 2.0;
  real ring_half = 20.0;
  real load_ring_half = 20.0;
  bit run_started = 1'b0;

  // failure report

  longint core_cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL test=%s time=%0t core_cycle=%0d ring_cycle=%0d: %s",
             test_name, $time, core_cycle, ring_cycle, reason);
    $finish;
  endtask

  // deterministic noise for idle words, junk pixels and gaps

  logic [31:0] noise_state = 32'h2545F491;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // clocks

  initial begin
    real period;
    period = 9.71;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    if ($value$plusargs("load_ring_ns=%f", period))
      load_ring_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge core_clk) scan_in <= noise()[7:0];

  // camera

  int camera_pc = 0;
  bit camera_run = 1'b0;
  bit camera_fresh = 1'b0;
  longint camera_start_cycle = 0;
  longint camera_first_cycle = 0;
  int camera_lines = 0;
  longint end_pair_cycle [$];
  longint last_pair_cycle = 0;

  task automatic pixel_junk();
    logic [31:0] bits;
    bits = noise();
    px_valid = 1'b0;
    px_sof = bits[30];
    px_sol = bits[29];
    px_data = bits[23:0];
  endtask

  initial begin
    logic [31:0] word;
    int image;
    int line;
    int count;
    forever begin
      @(negedge core_clk);
      while (!camera_run || core_cycle < camera_start_cycle) begin
        pixel_junk();
        @(negedge core_clk);
      end
      if (camera_fresh) begin
        camera_first_cycle = core_cycle;
        camera_fresh = 1'b0;
      end
      word = camera[camera_pc];
      camera_pc++;
      case (word[31:28])
        CAM_LINE: begin
          image = int'(word[23:18]);
          line = int'(word[17:11]);
          count = int'(word[10:4]);
          for (int p = 0; p < count; p++) begin
            if (word[26]) begin
              while (noise()[2:0] == 3'd0) begin
                pixel_junk();
                @(negedge core_clk);
              end
            end
            px_valid = 1'b1;
            px_sof = word[25] && p == 0;
            px_sol = word[24] && p == 0;
            px_data = images[image * IMAGE_WORDS + line * 40 + p % 40];
            if (word[27] && p == 39) begin
              end_pair_cycle.push_back(core_cycle + 1);
              last_pair_cycle = core_cycle + 1;
            end
            if (p < count - 1)
              @(negedge core_clk);
          end
          camera_lines++;
        end
        CAM_IDLE: begin
          pixel_junk();
          for (int i = 1; i < int'(word[23:0]); i++) begin
            @(negedge core_clk);
            pixel_junk();
          end
        end
        default: begin
          pixel_junk();
          camera_run = 1'b0;
        end
      endcase
    end
  end

  // mirror and tip-tilt checker

  // A frame whose dropped rows the specification leaves open has several
  // candidate blocks of 113 words. Header bits: 32 the core may drop the
  // whole frame, 31 latency measured, 30 rows dropped, 29 another candidate
  // follows, 28 OVERRUN either way.
  int frames_expected = 0;
  int frame_base [FRAMES_MAX];
  int frame_candidates [FRAMES_MAX];
  logic [CANDIDATES_MAX-1:0] alive = '0;
  bit overrun_seen = 1'b0;
  bit overrun_unknown = 1'b0;
  int tt_count = 0;
  int dm_frame = 0;
  int dm_position = 0;
  bit tt_last = 1'b0;
  bit abort_allowed = 1'b0;
  int latency_worst = 0;
  int latency_frames = 0;
  int frames_skipped = 0;
  longint tip_tilt_cycle = 0;

  function automatic string frame_text(int frame);
    return $sformatf("frame %0d", frame);
  endfunction

  function automatic logic [32:0] frame_word(int frame, int candidate, int position);
    return expected[frame_base[frame] + candidate * FRAME_WORDS + position];
  endfunction

  function automatic string candidates_text(int frame);
    if (frame_candidates[frame] == 1)
      return "";
    return $sformatf(" (matches none of %0d candidates, the first shown)", frame_candidates[frame]);
  endfunction

  task automatic build_frame_table();
    int base;
    base = 0;
    if (frames_expected > FRAMES_MAX)
      fail($sformatf("%0d frames expected, the table holds %0d", frames_expected, FRAMES_MAX));
    for (int f = 0; f < frames_expected; f++) begin
      frame_base[f] = base;
      frame_candidates[f] = 1;
      while (expected[base][29] === 1'b1) begin
        base += FRAME_WORDS;
        frame_candidates[f]++;
      end
      base += FRAME_WORDS;
      if (frame_candidates[f] > CANDIDATES_MAX || base > EXPECT_DEPTH)
        fail($sformatf("expected values of %s do not fit", frame_text(f)));
    end
  endtask

  task automatic retire_frame();
    if (frame_word(dm_frame, 0, 0)[31]) begin
      if (end_pair_cycle.size() == 0)
        fail("no end-of-frame pixel time recorded for a measured frame");
      void'(end_pair_cycle.pop_front());
    end
    dm_frame++;
    dm_position = 0;
  endtask

  function automatic bit frame_optional(int frame);
    return frame < frames_expected && frame_word(frame, 0, 0)[32] === 1'b1;
  endfunction

  // a frame that the core dropped must have set OVERRUN, and is missing from FRAMES
  task automatic skip_frame();
    frames_skipped++;
    overrun_seen = 1'b1;
    retire_frame();
    tt_count++;
  endtask

  function automatic logic [CANDIDATES_MAX-1:0] tip_tilt_match(int frame);
    logic [CANDIDATES_MAX-1:0] match;
    logic [32:0] head;
    match = '0;
    for (int n = 0; n < frame_candidates[frame]; n++) begin
      head = frame_word(frame, n, 0);
      if (tt_x === head[27:14] && tt_y === head[13:0])
        match[n] = 1'b1;
    end
    return match;
  endfunction

  always @(negedge core_clk) begin
    if (run_started) begin
      if (!dm_valid && (dm_index !== 7'd0 || dm_cmd !== 14'd0 || dm_last !== 1'b0))
        fail($sformatf("dm outputs not zero while dm_valid is low (index %0d cmd %0d last %0b)",
                       dm_index, dm_cmd, dm_last));
      if (!tt_valid && (tt_x !== 14'd0 || tt_y !== 14'd0))
        fail($sformatf("tt outputs not zero while tt_valid is low (x %0d y %0d)", tt_x, tt_y));
      if (dm_valid !== 1'b0 && dm_valid !== 1'b1)
        fail("dm_valid unknown");
      if (tt_valid !== 1'b0 && tt_valid !== 1'b1)
        fail("tt_valid unknown");

      if (!core_rst_n) begin
        if (dm_valid || tt_valid)
          fail("mirror or tip-tilt output valid during core reset");
        if (dm_position != 0 || tt_count > dm_frame) begin
          if (!abort_allowed)
            fail($sformatf("core reset while %s was being issued", frame_text(dm_frame)));
          while (dm_frame < tt_count)
            retire_frame();
        end
      end

      if (tt_valid) begin
        logic [32:0] head;
        if (tt_last)
          fail("tt_valid high for more than one cycle");
        if (tt_count >= frames_expected)
          fail($sformatf("unexpected tip-tilt pair (x %0d y %0d), only %0d frames expected",
                         $signed(tt_x), $signed(tt_y), frames_expected));
        if (tt_count > dm_frame)
          fail($sformatf("tip-tilt of %s before %s finished its commands",
                         frame_text(tt_count), frame_text(dm_frame)));
        alive = tip_tilt_match(tt_count);
        while (alive == '0 && frame_optional(tt_count) && tt_count + 1 < frames_expected) begin
          skip_frame();
          alive = tip_tilt_match(tt_count);
        end
        head = frame_word(tt_count, 0, 0);
        if (alive == '0)
          fail($sformatf("%s tip-tilt: expected x %0d y %0d, seen x %0d y %0d%s", frame_text(tt_count),
                         $signed(head[27:14]), $signed(head[13:0]), $signed(tt_x), $signed(tt_y),
                         candidates_text(tt_count)));
        tip_tilt_cycle = core_cycle;
        tt_count++;
      end
      tt_last = tt_valid;

      if (dm_valid) begin
        logic [32:0] want;
        logic [CANDIDATES_MAX-1:0] still;
        int first;
        if (dm_position == 0 && dm_frame >= frames_expected)
          fail($sformatf("unexpected mirror command (index %0d cmd %0d)", dm_index, $signed(dm_cmd)));
        if (dm_position == 0 && tt_count <= dm_frame)
          fail($sformatf("%s mirror commands before its tip-tilt pair", frame_text(dm_frame)));
        still = '0;
        first = -1;
        for (int n = frame_candidates[dm_frame] - 1; n >= 0; n--) begin
          if (alive[n]) begin
            first = n;
            if (dm_cmd === frame_word(dm_frame, n, 1 + dm_position)[13:0])
              still[n] = 1'b1;
          end
        end
        want = frame_word(dm_frame, first < 0 ? 0 : first, 1 + dm_position);
        if (dm_index !== 7'(dm_position))
          fail($sformatf("%s: expected dm_index %0d, seen %0d", frame_text(dm_frame), dm_position, dm_index));
        if (still == '0)
          fail($sformatf("%s actuator %0d: expected dm_cmd %0d, seen %0d%s", frame_text(dm_frame),
                         dm_position, $signed(want[13:0]), $signed(dm_cmd), candidates_text(dm_frame)));
        alive = still;
        if (dm_last !== (dm_position == 111))
          fail($sformatf("%s actuator %0d: dm_last %0b", frame_text(dm_frame), dm_position, dm_last));
        dm_position++;
        if (dm_position == 112) begin
          bit dropped;
          bit kept;
          dropped = 1'b0;
          kept = 1'b0;
          for (int n = 0; n < frame_candidates[dm_frame]; n++) begin
            if (alive[n]) begin
              if (frame_word(dm_frame, n, 0)[30])
                dropped = 1'b1;
              else
                kept = 1'b1;
              if (frame_word(dm_frame, n, 0)[28])
                overrun_unknown = 1'b1;
            end
          end
          if (dropped && kept)
            overrun_unknown = 1'b1;
          else if (dropped)
            overrun_seen = 1'b1;
          if (frame_word(dm_frame, 0, 0)[31]) begin
            int latency;
            if (end_pair_cycle.size() == 0)
              fail($sformatf("%s: last command issued before the frame's last pixel pair was taken (camera at line %0d of the run)",
                             frame_text(dm_frame), camera_lines));
            latency = int'(core_cycle - end_pair_cycle.pop_front());
            latency_frames++;
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("%s: last command %0d cycles after its last pixel pair, limit %0d",
                             frame_text(dm_frame), latency, LATENCY_LIMIT));
          end
          dm_frame++;
          dm_position = 0;
        end
      end else if (dm_position != 0) begin
        fail($sformatf("%s: dm_valid fell after %0d commands", frame_text(dm_frame), dm_position));
      end
    end
  end

  // ring monitor

  int ring_high_edges = 0;
  int ring_low_edges = 0;
  int core_high_edges = 0;
  int core_fall_edges = 1000;
  bit core_open = 1'b0;
  bit flag_pending = 1'b0;
  bit monitor_taken = 1'b0;
  bit monitor_shown = 1'b0;
  bit monitor_start = 1'b0;
  logic [15:0] monitor_data = '0;
  bit monitor_open = 1'b0;
  int monitor_core_high = 0;
  int monitor_core_fall = 0;
  bit monitor_pending = 1'b0;
  bit power_on = 1'b1;
  int packet_position = 4;
  bit read_returned = 1'b0;

  // A core reset pulse between two ring edges counts as well, so the edges are counted from the fall.
  always @(negedge core_rst_n) begin
    core_high_edges = 0;
    core_fall_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_high_edges = ring_high_edges < 1000 ? ring_high_edges + 1 : 1000;
      ring_low_edges = 0;
    end else begin
      ring_low_edges = ring_low_edges < 1000 ? ring_low_edges + 1 : 1000;
      ring_high_edges = 0;
    end
    core_fall_edges = core_fall_edges < 1000 ? core_fall_edges + 1 : 1000;
    core_high_edges = core_rst_n ? (core_high_edges < 1000 ? core_high_edges + 1 : 1000) : 0;

    // After power-on the node holds its power-up state until the ring reset has acted, which is by the
    // second edge with ring_rst_n low (Resets), or at once in test mode; its outputs are judged from then on.
    if (test_mode || ring_rst_n || ring_low_edges >= 2)
      power_on = 1'b0;

    // The node takes its input through the second edge of a ring reset, but its outputs clear at that
    // edge. In test mode it follows both reset ports directly.
    if (test_mode)
      monitor_taken = ring_rst_n;
    else if (ring_rst_n)
      monitor_taken = ring_high_edges >= 3;
    else
      monitor_taken = monitor_taken && ring_low_edges <= 2;
    monitor_shown = monitor_taken && (ring_rst_n || ring_low_edges < 2);

    // headers at the first two edges after a core reset falls still find the node as it was
    if (test_mode)
      core_open = core_rst_n;
    else if (core_fall_edges > 2)
      core_open = core_rst_n && core_high_edges >= 4;

    monitor_start = ring_in_start;
    monitor_data = ring_in_data;
    monitor_open = core_open;
    monitor_core_high = core_high_edges;
    monitor_core_fall = core_fall_edges;
    monitor_pending = flag_pending;

    if (test_mode ? !core_rst_n : core_fall_edges >= 3 && core_high_edges <= 3)
      flag_pending = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (run_started) begin
      if (!monitor_shown || (test_mode && !ring_rst_n)) begin
        if (!power_on && (ring_out_start !== 1'b0 || ring_out_data !== 16'd0))
          fail($sformatf("ring output %0b/%04x while the node is in reset", ring_out_start, ring_out_data));
        packet_position = 4;
        read_returned = 1'b0;
      end else begin
        if (ring_out_start !== monitor_start)
          fail($sformatf("ring_out_start %0b, expected %0b", ring_out_start, monitor_start));
        if (monitor_start) begin
          logic for_node;
          packet_position = 0;
          read_returned = 1'b0;
          for_node = (monitor_data[15:14] == 2'd1 || monitor_data[15:14] == 2'd2)
                     && monitor_data[7:0] == 8'h01 && !monitor_data[13];
          if (!for_node) begin
            if (ring_out_data !== monitor_data)
              fail($sformatf("foreign header %04x came out as %04x", monitor_data, ring_out_data));
          end else begin
            if (ring_out_data[15:14] !== monitor_data[15:14] || ring_out_data[11:0] !== monitor_data[11:0])
              fail($sformatf("header %04x came out as %04x", monitor_data, ring_out_data));
            if (!ring_out_data[13] && ring_out_data[12] !== monitor_data[12])
              fail($sformatf("header %04x came out as %04x: flag changed without acknowledge",
                             monitor_data, ring_out_data));
            if (ring_out_data[13]) begin
              if (!monitor_open && monitor_core_high == 0)
                fail($sformatf("packet %04x acknowledged at ring edge %0d after the core reset fell",
                               monitor_data, monitor_core_fall));
              if (!monitor_open)
                fail($sformatf("packet %04x acknowledged at ring edge %0d after the core reset release",
                               monitor_data, monitor_core_high));
              if (ring_out_data[12] !== monitor_pending)
                fail($sformatf("acknowledged header %04x: core reset flag %0b, expected %0b",
                               ring_out_data, ring_out_data[12], monitor_pending));
              flag_pending = 1'b0;
              read_returned = monitor_data[15:14] == 2'd2;
            end
          end
        end else begin
          if (packet_position < 4)
            packet_position++;
          if (!(read_returned && packet_position <= 3) && ring_out_data !== monitor_data)
            fail($sformatf("ring word %04x came out as %04x", monitor_data, ring_out_data));
          if (packet_position >= 3)
            read_returned = 1'b0;
        end
      end
    end
  end

  // ring controller

  bit read_outstanding = 1'b0;
  int write_gap = 0;
  bit write_gap_fixed = 1'b0;
  int writes_done = 0;
  int writes_refused = 0;
  int write_attempts = 0;
  logic [15:0] write_header = '0;

  function automatic logic [15:0] header(input logic [1:0] command, input logic [3:0] reserved);
    return {command, 2'b00, reserved, 8'h01};
  endfunction

  task automatic ring_word(input logic start, input logic [15:0] data, output logic [15:0] seen);
    @(negedge ring_clk);
    seen = ring_out_data;
    ring_in_start = start;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    logic [15:0] seen;
    for (int i = 0; i < cycles; i++)
      ring_word(1'b0, noise()[15:0], seen);
  endtask

  // the last word's output is seen one cycle after the packet, and a write does not wait for it
  task automatic send_packet(input logic [15:0] head, input logic [15:0] address, input logic [31:0] data,
                             output logic [15:0] seen [4], input bit last = 1'b1);
    logic [15:0] ignored;
    ring_word(1'b1, head, ignored);
    ring_word(1'b0, address, seen[0]);
    ring_word(1'b0, data[31:16], seen[1]);
    ring_word(1'b0, data[15:0], seen[2]);
    if (last)
      ring_word(1'b0, noise()[15:0], seen[3]);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] seen [4];
    int attempts;
    attempts = 0;
    ring_idle(write_gap);
    forever begin
      send_packet(header(2'd1, noise()[3:0]), address, data, seen, 1'b0);
      attempts++;
      write_attempts++;
      if (seen[0][13])
        break;
      if (attempts > 4000)
        fail($sformatf("write of %04x never acknowledged", address));
    end
    writes_done++;
    write_header = seen[0];
    if (attempts > 1)
      writes_refused++;
    if (!write_gap_fixed) begin
      if (attempts > 1 && write_gap < 8)
        write_gap++;
      else if (attempts == 1 && write_gap > 0 && writes_done % 8 == 0)
        write_gap--;
    end
  endtask

  task automatic ring_read(input logic [15:0] address, input bit outstanding,
                           output logic [15:0] returned, output logic [31:0] data);
    logic [15:0] seen [4];
    int attempts;
    attempts = 0;
    forever begin
      send_packet(header(2'd2, noise()[3:0]), address, noise(), seen);
      attempts++;
      if (seen[0][13])
        break;
      if (attempts > 4000)
        fail($sformatf("read of %04x never acknowledged", address));
    end
    if (attempts == 1 && !outstanding)
      fail($sformatf("read of %04x acknowledged on its first pass with no read outstanding", address));
    returned = seen[1];
    data = {seen[2], seen[3]};
    read_outstanding = 1'b0;
  endtask

  // resets

  int resets_running = 0;

  // resets are asserted clear of clock edges so that the monitors see a settled output
  task automatic pulse_core_reset(input real hold);
    #1.1;
    core_rst_n = 1'b0;
    #(hold);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real hold);
    #1.1;
    ring_rst_n = 1'b0;
    #(hold);
    @(negedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
  endtask

  // test mode takes the port straight to the registers, so a pulse inside one cycle clears them
  task automatic pulse_core_between(input real hold);
    if (!test_mode)
      fail("a core reset between two core_clk edges needs test_mode");
    if (1.1 + hold > 2.0 * core_half - 1.0)
      fail($sformatf("a core reset of %0.1f ns does not fit between two core_clk edges", hold));
    #1.1;
    core_rst_n = 1'b0;
    #(hold);
    core_rst_n = 1'b1;
  endtask

  bit fork_pending = 1'b0;
  logic [23:0] fork_mode;
  logic [31:0] fork_trigger;
  logic [31:0] fork_hold;

  task automatic fork_reset(input logic [23:0] mode, input logic [31:0] trigger, input logic [31:0] hold);
    if (fork_pending)
      fail("a forked reset is already waiting");
    fork_mode = mode;
    fork_trigger = trigger;
    fork_hold = hold;
    fork_pending = 1'b1;
    resets_running++;
  endtask

  initial begin
    forever begin
      wait (fork_pending);
      if (fork_mode[2]) begin
        wait (!camera_fresh);
        while (core_cycle < camera_first_cycle + longint'(fork_trigger))
          @(negedge core_clk);
        @(posedge core_clk);
      end else if (fork_mode[1])
        wait (camera_lines >= int'(fork_trigger));
      else
        #(real'(fork_trigger) + 0.7);
      if (fork_mode[0])
        pulse_ring_reset(real'(fork_hold));
      else if (fork_mode[2])
        pulse_core_between(real'(fork_hold));
      else
        pulse_core_reset(real'(fork_hold));
      fork_pending = 1'b0;
      resets_running--;
    end
  end

  task automatic probe(input bit ring, input int edge_number, input int expect_code,
                       input logic [15:0] address, input logic [31:0] data);
    logic [15:0] seen [4];
    logic [15:0] ignored;
    logic [15:0] head;
    head = header(2'd1, 4'd0);
    @(negedge ring_clk);
    ring_in_start = 1'b0;
    ring_in_data = noise()[15:0];
    #1.1;
    if (ring)
      ring_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(RESET_HOLD);
    @(negedge ring_clk);
    ring_in_start = edge_number == 1;
    ring_in_data = edge_number == 1 ? head : noise()[15:0];
    #3;
    if (ring)
      ring_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
    for (int e = 2; e <= edge_number; e++)
      ring_word(e == edge_number, e == edge_number ? head : noise()[15:0], ignored);
    ring_word(1'b0, address, seen[0]);
    ring_word(1'b0, data[31:16], seen[1]);
    ring_word(1'b0, data[15:0], seen[2]);
    ring_word(1'b0, noise()[15:0], seen[3]);
    if (expect_code == 0 && seen[0][13])
      fail($sformatf("write with its header at edge %0d after the %s reset release was accepted",
                     edge_number, ring ? "ring" : "core"));
    if (expect_code == 1 && !seen[0][13])
      fail($sformatf("write with its header at edge %0d after the %s reset release was refused",
                     edge_number, ring ? "ring" : "core"));
    ring_write(address, data);
  endtask

  // for edge 1 the header is driven before the fall
  task automatic fall_probe(input int edge_number, input int expect_code, input logic [15:0] address,
                            input logic [31:0] data);
    logic [15:0] seen [4];
    logic [15:0] ignored;
    logic [15:0] head;
    head = header(2'd1, 4'd0);
    @(negedge ring_clk);
    ring_in_start = edge_number == 1;
    ring_in_data = edge_number == 1 ? head : noise()[15:0];
    #1.1;
    core_rst_n = 1'b0;
    for (int e = 2; e <= edge_number; e++)
      ring_word(e == edge_number, e == edge_number ? head : noise()[15:0], ignored);
    ring_word(1'b0, address, seen[0]);
    ring_word(1'b0, data[31:16], seen[1]);
    ring_word(1'b0, data[15:0], seen[2]);
    ring_word(1'b0, noise()[15:0], seen[3]);
    if (expect_code == 0 && seen[0][13])
      fail($sformatf("write with its header at edge %0d after the core reset fell was accepted", edge_number));
    if (expect_code == 1 && !seen[0][13])
      fail($sformatf("write with its header at edge %0d after the core reset fell was refused", edge_number));
    #(RESET_HOLD);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_write(address, data);
  endtask

  // ring reset against a write in the mailbox

  int writes_carried = 0;
  int writes_dropped = 0;

  // The reset falls just after the given core_clk edge, counted from the ring edge that drives the
  // address word. The write must then be found whole or not at all.
  task automatic reset_write(input int edge_number, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] old);
    logic [15:0] seen [4];
    logic [15:0] ignored;
    logic [15:0] returned;
    logic [31:0] found;
    bit done;
    done = 1'b0;
    ring_word(1'b1, header(2'd1, 4'd0), ignored);
    fork
      begin
        ring_word(1'b0, address, seen[0]);
        ring_word(1'b0, data[31:16], seen[1]);
        ring_word(1'b0, data[15:0], seen[2]);
        while (!done)
          ring_word(1'b0, noise()[15:0], seen[3]);
      end
      begin
        @(negedge ring_clk);
        repeat (edge_number + 1) @(posedge core_clk);
        pulse_ring_reset(RESET_HOLD);
        done = 1'b1;
      end
    join
    ring_idle(4);
    if (!seen[0][13])
      fail($sformatf("write of %04x refused before the ring reset at core edge %0d", address, edge_number));

    ring_read(address, read_outstanding, returned, found);
    if (returned !== address)
      fail($sformatf("read of %04x returned address %04x", address, returned));
    if (found === data) begin
      writes_carried++;
      $display("ring reset at core edge %0d: write of %04x carried out", edge_number, address);
    end else if (found === old) begin
      writes_dropped++;
      $display("ring reset at core edge %0d: write of %04x dropped", edge_number, address);
    end else begin
      fail($sformatf("ring reset at core edge %0d: write of %04x carried out in part, %08x seen, %08x or %08x expected",
                     edge_number, address, found, old, data));
    end
  endtask

  // status reads against a clamp event

  int clamp_first = 0;
  int clamp_second = 0;

  // Exactly one of two back-to-back STATUS reads must return the one clamp event of a walk,
  // whichever cycle the first read meets.
  task automatic clamp_pair();
    logic [15:0] returned;
    logic [31:0] first;
    logic [31:0] second;
    ring_read(16'h6001, read_outstanding, returned, first);
    if (returned !== 16'h6001)
      fail($sformatf("read of 6001 returned address %04x", returned));
    ring_read(16'h6001, read_outstanding, returned, second);
    if (returned !== 16'h6001)
      fail($sformatf("read of 6001 returned address %04x", returned));
    if (first[3] === 1'b1 && second[3] === 1'b0)
      clamp_first++;
    else if (first[3] === 1'b0 && second[3] === 1'b1)
      clamp_second++;
    else
      fail($sformatf("status reads around a clamp event: CLAMPED %b then %b, expected exactly one 1",
                     first[3], second[3]));
  endtask

  // ring writes of the tip-tilt states against the update

  longint timed_write_cycle = 0;
  int state_used = 0;
  int state_later = 0;

  // The frame's candidate 0 has the write carried out after the update, candidate 1 has the update use it,
  // so the word read back must belong to the candidate that the tip-tilt pair matched.
  task automatic read_matched(input logic [15:0] address, input logic [31:0] later, input logic [31:0] used,
                              input bit timed);
    logic [15:0] returned;
    logic [31:0] data;
    logic [31:0] want;
    ring_read(address, read_outstanding, returned, data);
    if (returned !== address)
      fail($sformatf("read of %04x returned address %04x", address, returned));
    if (alive[1:0] == 2'b01)
      want = later;
    else if (alive[1:0] == 2'b10)
      want = used;
    else
      fail($sformatf("read of %04x: the last frame matched candidates %b, expected exactly one of two",
                     address, alive[1:0]));
    if (data !== want)
      fail($sformatf("read of %04x after a tip-tilt pair that %s the written state: expected %08x, seen %08x",
                     address, alive[0] ? "did not use" : "used", want, data));
    if (timed) begin
      string outcome;
      outcome = alive[0] ? "carried out after the update" : "used by the update";
      $display("state write of %04x at pair %0d, tip-tilt pair at %0d cycles: %s", address,
               timed_write_cycle - last_pair_cycle, tip_tilt_cycle - last_pair_cycle, outcome);
      if (alive[0])
        state_later++;
      else
        state_used++;
    end
  endtask

  // script

  int pc = 0;

  initial begin
    string path;
    int handle;
    logic [95:0] command;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [15:0] returned;
    logic [31:0] data;
    logic [15:0] seen [4];
    longint deadline;

    void'($value$plusargs("test=%s", test_name));
    foreach (script[i]) script[i] = '1;
    path = {"tests/cases/", test_name, ".script.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL test=%s: cannot open %s", test_name, path);
      $finish;
    end
    $fclose(handle);
    $readmemh(path, script);
    $readmemh({"tests/cases/", test_name, ".camera.hex"}, camera);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    $readmemh("tests/cases/images.hex", images);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      if (script[i][95:88] == OP_END) begin
        frames_expected = int'(script[i][87:64]);
        break;
      end
    end
    build_frame_table();

    // power-on: ring released first so that the first acknowledge carries the core reset flag
    #1;
    run_started = 1'b1;
    #(RESET_HOLD);
    @(negedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    forever begin
      command = script[pc];
      code = command[95:88];
      a = command[87:64];
      b = command[63:32];
      c = command[31:0];
      pc++;
      if (pc >= SCRIPT_DEPTH)
        fail("script ran past its end");
      case (code)
        OP_END: begin
          frames_expected = int'(a);
          deadline = core_cycle + 400000;
          while (dm_frame < frames_expected || camera_run) begin
            ring_idle(1);
            if (core_cycle > deadline)
              fail($sformatf("watchdog: %0d of %0d frames issued at the end", dm_frame, frames_expected));
          end
          repeat (600) @(negedge core_clk);
          while (dm_position == 0 && tt_count == dm_frame && frame_optional(dm_frame))
            skip_frame();
          if (tt_count != frames_expected || dm_frame != frames_expected)
            fail($sformatf("%0d tip-tilt pairs and %0d command sets, %0d expected", tt_count, dm_frame,
                           frames_expected));
          if (resets_running != 0)
            fail("a reset was still running at the end");
          $display("frames %0d (%0d dropped by the core), worst latency %0d cycles over %0d measured frames, %0d writes in %0d packets",
                   dm_frame, frames_skipped, latency_worst, latency_frames, writes_done, write_attempts);
          if (test_name == "workload")
            $display("FIGURE latency_cycles %0d", latency_worst);
          $display("BENCH PASS");
          $finish;
        end
        OP_WRITE: ring_write(a[15:0], b);
        OP_READ: begin
          ring_read(a[15:0], read_outstanding, returned, data);
          if (returned !== a[15:0])
            fail($sformatf("read of %04x returned address %04x", a[15:0], returned));
          if ((data & c) !== (b & c))
            fail($sformatf("read of %04x: expected %08x, seen %08x (mask %08x)", a[15:0], b, data, c));
        end
        OP_READ_STATUS: begin
          logic [31:0] want;
          logic [31:0] mask;
          ring_read(a[15:0], read_outstanding, returned, data);
          if (returned !== a[15:0])
            fail($sformatf("read of %04x returned address %04x", a[15:0], returned));
          want = b | {29'd0, overrun_seen, 2'd0};
          want[15:8] = b[15:8] - 8'(frames_skipped);
          mask = overrun_unknown ? c & ~32'd4 : c;
          if ((data & mask) !== (want & mask))
            fail($sformatf("status read: expected %08x, seen %08x (mask %08x)", want, data, mask));
          overrun_seen = 1'b0;
          overrun_unknown = 1'b0;
        end
        OP_READ_EITHER: begin
          ring_read(a[15:0], read_outstanding, returned, data);
          if (returned !== a[15:0])
            fail($sformatf("read of %04x returned address %04x", a[15:0], returned));
          if (data !== b && data !== c)
            fail($sformatf("read of %04x: expected %08x or %08x, seen %08x", a[15:0], b, c, data));
        end
        OP_READ_START: begin
          send_packet(header(2'd2, 4'd0), a[15:0], noise(), seen);
          if (seen[0][13])
            fail($sformatf("first pass of a read of %04x came back acknowledged", a[15:0]));
          read_outstanding = 1'b1;
        end
        OP_READ_AS: begin
          ring_read(a[15:0], 1'b1, returned, data);
          if (returned !== c[15:0])
            fail($sformatf("read packet for %04x returned address %04x, expected the taken read's %04x",
                           a[15:0], returned, c[15:0]));
          if (data !== b)
            fail($sformatf("read of %04x: expected %08x, seen %08x", c[15:0], b, data));
        end
        OP_SEND: begin
          send_packet(a[15:0], b[15:0], c, seen);
          if (a[17:16] == 2'd0 && seen[0] !== a[15:0])
            fail($sformatf("packet %04x should pass unchanged, came out as %04x", a[15:0], seen[0]));
          if (a[17:16] == 2'd1 && !seen[0][13])
            fail($sformatf("packet %04x should be acknowledged, came out as %04x", a[15:0], seen[0]));
        end
        OP_CUT: begin
          logic [15:0] ignored;
          ring_word(1'b1, a[15:0], ignored);
          if (a[19:16] > 1)
            ring_word(1'b0, b[15:0], ignored);
          if (a[19:16] > 2)
            ring_word(1'b0, c[31:16], ignored);
          ring_read(16'h6000, 1'b0, returned, data);
          if (returned !== 16'h6000 || data !== 32'h50574652)
            fail($sformatf("read after a cut packet returned %04x/%08x", returned, data));
        end
        OP_IDLE: ring_idle(int'(a));
        OP_CAM_GO: begin
          camera_start_cycle = core_cycle + longint'(a);
          camera_fresh = 1'b1;
          camera_run = 1'b1;
        end
        OP_WAIT_CAM: begin
          deadline = core_cycle + 400000;
          while (camera_run) begin
            ring_idle(1);
            if (core_cycle > deadline)
              fail("watchdog: camera never stopped");
          end
        end
        OP_WAIT_LINES: begin
          deadline = core_cycle + 400000;
          while (camera_lines < int'(a)) begin
            ring_idle(1);
            if (core_cycle > deadline)
              fail("watchdog: camera lines not reached");
          end
        end
        OP_WAIT_OUT: begin
          deadline = core_cycle + 400000;
          while (dm_frame < int'(a)) begin
            ring_idle(1);
            if (core_cycle > deadline)
              fail($sformatf("watchdog: waiting for %0d frames, %0d issued", a, dm_frame));
          end
        end
        OP_CORE_RESET: pulse_core_reset(real'(a));
        OP_CORE_RESET_AT: begin
          deadline = core_cycle + 400000;
          do begin
            @(negedge core_clk);
            if (core_cycle > deadline)
              fail("watchdog: mirror index for the reset not reached");
          end while (!(dm_valid && dm_index == a[6:0]));
          #1;
          abort_allowed = 1'b1;
          pulse_core_reset(real'(b));
          @(negedge core_clk);
          abort_allowed = 1'b0;
        end
        OP_RING_RESET: pulse_ring_reset(real'(a));
        OP_WAIT_CORE: repeat (int'(a)) @(negedge core_clk);
        OP_XFER_RESET: begin
          @(negedge ring_clk);
          fork_reset({22'd0, 1'b0, a[1]}, {16'd0, a[23:8]}, 32'(int'(RESET_HOLD)));
          send_packet(header(a[0] ? 2'd2 : 2'd1, 4'd0), b[15:0], c, seen);
          if (a[0] && seen[0][13])
            fail($sformatf("first pass of a read of %04x came back acknowledged", b[15:0]));
          while (resets_running != 0)
            ring_idle(1);
          ring_idle(4);
        end
        OP_CORE_PROBE: probe(1'b0, int'(a[7:0]), int'(a[9:8]), b[15:0], c);
        OP_RING_PROBE: probe(1'b1, int'(a[7:0]), int'(a[9:8]), b[15:0], c);
        OP_FALL_PROBE: fall_probe(int'(a[7:0]), int'(a[9:8]), b[15:0], c);
        // a ring reset, and a write header for the node at ring edge a after its fall
        OP_RING_RESET_HEADER: begin
          logic [15:0] ignored;
          @(negedge ring_clk);
          ring_in_start = a[7:0] == 8'd1;
          ring_in_data = a[7:0] == 8'd1 ? header(2'd1, 4'd0) : 16'd0;
          #1.1;
          ring_rst_n = 1'b0;
          for (int e = 2; e <= int'(a[7:0]); e++)
            ring_word(e == int'(a[7:0]), e == int'(a[7:0]) ? header(2'd1, 4'd0) : 16'd0, ignored);
          ring_word(1'b0, b[15:0], ignored);
          ring_word(1'b0, c[31:16], ignored);
          ring_word(1'b0, c[15:0], ignored);
          ring_word(1'b0, 16'd0, ignored);
          repeat (2) @(posedge ring_clk);
          @(negedge ring_clk);
          #3;
          ring_rst_n = 1'b1;
          read_outstanding = 1'b0;
        end
        OP_CORE_RESET_CAM: begin
          #1.1;
          core_rst_n = 1'b0;
          #(RESET_HOLD);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          camera_start_cycle = core_cycle + longint'(a) - 1;
          camera_run = 1'b1;
        end
        OP_LINES_BELOW: begin
          if (camera_lines >= int'(a))
            fail($sformatf("timing assumption: camera at line %0d, expected below %0d", camera_lines, a));
        end
        OP_NOTE: begin
          if (a == 24'd1)
            $display("FIGURE stream_start_ns %0d", longint'($time / 1ns));
          else if (a == 24'd2)
            $display("FIGURE stream_end_ns %0d", longint'($time / 1ns));
          else if (a == 24'd3)
            $display("%0d writes so far, %0d of them refused at least once, in %0d packets", writes_done,
                     writes_refused, write_attempts);
          else
            $display("note %0d at %0t", a, $time);
        end
        OP_RESET_FORK: fork_reset(a, b, c);
        OP_WRITE_GAP: begin
          write_gap = int'(a);
          write_gap_fixed = b[0];
        end
        OP_RESET_JOIN: begin
          deadline = core_cycle + 400000;
          while (resets_running != 0) begin
            ring_idle(1);
            if (core_cycle > deadline)
              fail("watchdog: forked reset never ran");
          end
          ring_idle(4);
        end
        OP_TEST_MODE: begin
          @(negedge ring_clk);
          ring_in_start = 1'b0;
          ring_in_data = noise()[15:0];
          #1.1;
          core_rst_n = 1'b0;
          ring_rst_n = 1'b0;
          #(RESET_HOLD);
          test_mode = a[0];
          #(RESET_HOLD);
          @(negedge ring_clk);
          #3;
          ring_rst_n = 1'b1;
          repeat (8) @(negedge ring_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          repeat (4) @(negedge ring_clk);
        end
        OP_RESET_WRITE: reset_write(int'(a[23:16]), a[15:0], b, c);
        OP_RESET_OUTCOMES: begin
          $display("ring resets on a write: %0d carried out, %0d dropped", writes_carried, writes_dropped);
          if (writes_carried == 0 || writes_dropped == 0)
            fail("the ring resets did not meet the write on both sides of its crossing");
          writes_carried = 0;
          writes_dropped = 0;
        end
        OP_CLAMP_PAIR: clamp_pair();
        OP_CLAMP_OUTCOMES: begin
          $display("status reads around a clamp: %0d returned it first, %0d second", clamp_first, clamp_second);
          if (clamp_first == 0 || clamp_second == 0)
            fail("the status reads did not meet the clamp event on both sides");
          clamp_first = 0;
          clamp_second = 0;
        end
        OP_WRITE_TIMED: begin
          deadline = core_cycle + 400000;
          while (camera_lines < int'(c)) begin
            @(negedge core_clk);
            if (core_cycle > deadline)
              fail("watchdog: camera lines for a timed write not reached");
          end
          repeat (int'(a[23:16])) @(negedge core_clk);
          send_packet(header(2'd1, 4'd0), a[15:0], b, seen, 1'b0);
          @(posedge ring_clk);
          timed_write_cycle = core_cycle;
          write_attempts++;
          if (!seen[0][13])
            fail($sformatf("timed write of %04x refused", a[15:0]));
          writes_done++;
        end
        OP_READ_MATCHED: read_matched(a[15:0], b, c, a[16]);
        OP_STATE_OUTCOMES: begin
          $display("tip-tilt state writes: %0d used by the update, %0d carried out after it", state_used,
                   state_later);
          if (state_used == 0 || state_later == 0)
            fail("the state writes did not meet the tip-tilt update on both sides");
          state_used = 0;
          state_later = 0;
        end
        OP_CORE_PULSE: begin
          @(negedge core_clk);
          #1.1;
          core_rst_n = 1'b0;
          repeat (int'(a)) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        // The ring is held at zero through the pulse, so that these steps check the mailbox and the flag
        // rather than the edge at which the node enters the reset. The reset abandons a taken read.
        OP_RING_PULSE: begin
          @(negedge ring_clk);
          ring_in_start = 1'b0;
          ring_in_data = '0;
          #1.1;
          ring_rst_n = 1'b0;
          repeat (int'(a)) @(posedge ring_clk);
          @(negedge ring_clk);
          #3;
          ring_rst_n = 1'b1;
          read_outstanding = 1'b0;
        end
        OP_WRITE_FLAG: begin
          ring_write(a[15:0], b);
          if (write_header[12] !== c[0])
            fail($sformatf("write of %04x acknowledged with core reset flag %0b, expected %0b", a[15:0],
                           write_header[12], c[0]));
        end
        OP_LOAD_PHASE: begin
          @(negedge ring_clk);
          ring_half = a[0] ? load_ring_half : 20.0;
          ring_idle(4);
        end
        // a[19:16] write headers for the node at consecutive ring edges, each cutting the packet before,
        // the last one followed by address a[15:0] and data b; each header leaves acknowledged, the first
        // with core reset flag c[0] and the others without it
        OP_CUT_FLAG: begin
          logic [15:0] head_seen;
          logic [15:0] ignored;
          for (int h = 0; h <= int'(a[19:16]); h++) begin
            if (h < int'(a[19:16]))
              ring_word(1'b1, header(2'd1, 4'd0), head_seen);
            else
              ring_word(1'b0, a[15:0], head_seen);
            if (h > 0) begin
              if (!head_seen[13])
                fail($sformatf("header %0d of %0d at consecutive edges left unacknowledged as %04x", h,
                               a[19:16], head_seen));
              if (head_seen[12] !== (h == 1 ? c[0] : 1'b0))
                fail($sformatf("header %0d of %0d at consecutive edges left with core reset flag %0b, expected %0b",
                               h, a[19:16], head_seen[12], h == 1 ? c[0] : 1'b0));
            end
          end
          ring_word(1'b0, b[31:16], ignored);
          ring_word(1'b0, b[15:0], ignored);
          ring_idle(1);
        end
        default: fail($sformatf("bad script operation %02x at %0d", code, pc - 1));
      endcase
    end
  end

  initial begin
    #60ms;
    fail("watchdog: simulation time limit");
  end

endmodule

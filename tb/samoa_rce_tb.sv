// Samoa-RCE top-level testbench

`timescale 1ns/1ps

module samoa_rce_tb;

  // Case table sizes
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_BRICKS = 4096;
  localparam int BRICK_LINES = 33;
  localparam int META_WORDS = 64;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;

  // Registers take their reset values at the third low edge and leave reset at the third high edge
  localparam int RESET_EDGE = 3;
  localparam int CLEAR_EDGE = 4;

  // Ring cycles within which an update reaches the core and a capture is fresh
  localparam int CROSSING_RING_CYCLES = 12;

  // No packet is accepted from the third edge after an occupancy beat is offered
  localparam int OCCUPANCY_GRACE = 2;

  // Stages of the step loop and packet IDs
  localparam int LOOP_STAGES = 6;
  localparam int PACKET_IDS = 16;

  // Configuration fields at reset, bytes 8 down to 0
  localparam logic [71:0] RING_SHADOW_RESET = {16'h0fff, 8'h00, 16'h03f0, 16'h03ff, 8'h40, 8'h20};

  // Ring segment at reset, with the configuration reset values in bytes 0 to 8
  localparam logic [191:0] RING_SEGMENT_RESET = {120'd0, RING_SHADOW_RESET};

  // Bits of bytes 8 down to 0 that hold configuration fields
  localparam logic [71:0] RING_SHADOW_MASK = 72'h0f_ff_0f_03_ff_03_ff_ff_ff;

  // Lone lanes of the jump run, checked in batches, with step components up to 1/sqrt(3) voxel and one of at least 1/4
  localparam int JUMP_LANES = 256;
  localparam int JUMP_BATCH = 32;
  localparam int JUMP_STEP_MAX = 18918;
  localparam int JUMP_STEP_MIN = 8192;

  // Slot test timing. A park trial holds back the fill of the slot below, so that the slot itself fills first.
  localparam int ID_SETTLE_CYCLES = 200;
  localparam int ID_FILL_LATENCY = 400;
  localparam int PARK_LATE_CYCLES = 150;

  // Cycles from the first beat of a park trial's fill to the offer of the packet that parks, in the first trial
  localparam int PARK_OFFSET_FIRST = 26;

  // Paced fills of the xview run: four beats every six cycles give a plane write every six cycles, the period of
  // the loop. The latencies step through the six phases of the loop.
  localparam int PACED_FILL_CYCLES = 6;
  localparam int PACED_FILL_LATENCY = 4;
  localparam int PACED_RENDER_CYCLES = 40000;

  // Cycles allowed for sixteen packets whose bricks share one slot
  localparam int PINNED_RENDER_CYCLES = 20000;

  // Cycles of a brick plane at full fill rate
  localparam int FULL_RATE_PLANE_CYCLES = 5;

  // Cycles from the offer of occupancy beat 0 to that of beat 1 in the late-beat trial
  localparam int LATE_BEAT_CYCLES = 40;

  localparam int ERROR_LIMIT = 8;
  localparam int QUIET_LIMIT = 60000;

  // Fill beat kinds
  localparam logic [1:0] OCC_BEAT = 2'd0;
  localparam logic [1:0] OCC_STRAY = 2'd1;
  localparam logic [1:0] BRICK_FILL = 2'd2;
  localparam logic [1:0] BRICK_STRAY = 2'd3;

  typedef struct packed {
    logic [127:0] data;
    logic [12:0]  user;
    logic         last;
    logic [1:0]   kind;
    logic         volume;
  } beat_t;

  typedef struct {
    int     volume;
    int     index;
  } ray_ref_t;

  typedef struct {
    int     volume;
    int     index;
    longint accepted;
  } flight_t;

  typedef struct {
    logic [11:0] brick;
    int          group;
    int          volume;
    longint      due;
    bit          stale;
  } request_t;

  // Clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start the ring clock at a phase that never meets a core edge
  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic         rst_n = 1'b0;
  logic         ray_valid = 1'b0;
  logic [447:0] ray_data = '0;
  wire          ray_ready;
  logic         fill_tvalid = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic [12:0]  fill_tuser = '0;
  logic         fill_tlast = 1'b0;
  wire          fill_tready;
  wire          req_valid;
  wire  [15:0]  req_data;
  logic         req_ready = 1'b0;
  wire          pix_valid;
  wire  [127:0] pix_data;
  logic         pix_ready = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [1:0]   ring_ctl = 2'd0;
  logic [7:0]   ring_in = 8'd0;
  wire  [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  samoa_rce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ray_valid   (ray_valid),
    .ray_data    (ray_data),
    .ray_ready   (ray_ready),
    .fill_tvalid (fill_tvalid),
    .fill_tdata  (fill_tdata),
    .fill_tuser  (fill_tuser),
    .fill_tlast  (fill_tlast),
    .fill_tready (fill_tready),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_ctl    (ring_ctl),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case tables, one set for each volume of a case
  string        case_root = "tests/cases";
  string        case_name [2];
  logic [191:0] case_config [2];
  logic [127:0] occ_a [0:255];
  logic [127:0] occ_b [0:255];
  logic [127:0] bricks_a [0:MAX_BRICKS*BRICK_LINES-1];
  logic [127:0] bricks_b [0:MAX_BRICKS*BRICK_LINES-1];
  logic [447:0] rays_a [0:MAX_PACKETS-1];
  logic [447:0] rays_b [0:MAX_PACKETS-1];
  logic [127:0] pixels_a [0:MAX_PACKETS-1];
  logic [127:0] pixels_b [0:MAX_PACKETS-1];
  logic [31:0]  figures_a [0:MAX_PACKETS-1];
  logic [31:0]  figures_b [0:MAX_PACKETS-1];
  logic [31:0]  meta [0:META_WORDS-1];
  logic [7:0]   config_file [0:23];
  logic [31:0]  figures_file [0:2*MAX_PACKETS-1];
  logic [127:0] dist_words [0:1023];
  int           packet_count [2];
  int           brick_count [2];
  int           measured_first [2];
  int           measured_count [2];
  longint       resident_samples [2];
  longint       resident_passes [2];
  int           brick_group [2][4096];
  int           layout [2][6];

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  int    lanes = 4;
  int    ray_gap = 0;
  int    fill_gap = 0;
  int    fill_spacing = 0;
  int    fill_latency = 4;
  int    fill_jitter = 0;
  int    req_stall = 0;
  int    pix_stall = 0;
  int    pix_burst = 0;
  bit    fill_any_order = 1'b0;
  int    late_brick = -1;
  int    late_cycles = 0;
  int    fill_pace = 0;
  int    paced_planes = 8;

  // Agent state
  ray_ref_t ray_queue [$];
  flight_t  in_flight [$];
  beat_t    fill_queue [$];
  request_t fabric_queue [$];
  beat_t    fill_beat = '0;
  bit       ray_fire = 1'b0;
  bit       fill_fire = 1'b0;
  bit       req_fire = 1'b0;
  bit       pix_fire = 1'b0;
  ray_ref_t ray_offered;
  int       fill_idle = 0;
  int       pix_hold = 0;
  int       ready_force = 0;
  bit       req_seen_valid = 1'b0;
  logic [15:0] req_seen_data = '0;
  bit       pix_seen_valid = 1'b0;
  logic [127:0] pix_seen_data = '0;
  int       occupancy_wait = 0;
  int       reset_low_edges = 0;
  int       reset_high_edges = 0;
  bit       reset_done = 1'b0;
  int       quiet_cycles = 0;
  realtime  ring_edge_time = -1.0;
  int       brick_beats_offered = 0;
  longint   plane_offered_cycle = 0;
  int       brick_beats_taken = 0;
  longint   plane_taken_cycle = 0;
  int       planes_taken = 0;
  int       planes_on_pace = 0;
  int       brick_beat = 0;
  bit       pitch_check = 1'b0;
  int       planes_checked = 0;
  int       bricks_checked = 0;
  longint   brick_taken_cycle = 0;
  longint   brick_beat_cycle [32];
  event     agents_done;

  // Expected state of the design
  int          active_volume = 0;
  logic [3:0]  pending_volume_index = 4'd0;
  logic [3:0]  active_volume_index = 4'd0;
  bit          config_pending = 1'b0;
  bit          rays_allowed = 1'b0;
  bit          occupancy_open = 1'b0;
  int          occupancies_done = 0;
  int          requests_seen = 0;
  int          fills_done = 0;
  int          packets_accepted = 0;
  int          stray_fills = 0;
  int          stray_beats = 0;
  int          slot_brick [64];
  int          pixels_received = 0;
  longint      last_pixel_cycle = 0;
  longint      last_latency = 0;
  logic [15:0] last_pixel_address = '0;
  int          watch_brick = -1;
  longint      watch_cycle = -1;
  longint      beat0_cycle = 0;
  longint      beat2_cycle = 0;
  bit          occupancy_held = 1'b0;
  int          held_volume = 0;
  longint      beat255_cycle = 0;
  longint      first_ray_cycle = 0;
  bit          first_ray_pending = 1'b0;
  logic [71:0] ring_shadow = '0;
  int          access_ray = -1;
  logic [11:0] access_brick = 12'hfff;

  // Measured wave
  bit     wave_open = 1'b0;
  longint wave_first_accept = -1;
  longint wave_cycle [$];
  int     wave_samples [$];

  // Last status read
  logic [31:0] status_samples = '0;
  logic [31:0] status_passes = '0;

  // Results
  int    errors = 0;
  bit    finished = 1'b0;
  string phase = "start";

  // Report helpers
  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, phase, text);
  endfunction

  // Report once, since the time step runs on after $finish
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0d] %s: %0d errors", cycle, test_name, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors, the first is the first ERROR line above", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("[%0d] %s: ERROR %s", cycle, phase, text);
    if (errors >= ERROR_LIMIT) begin
      $display("[%0d] %s: stopping after %0d errors", cycle, phase, errors);
      finish_run();
    end
  endfunction

  // Show what the environment still waits for
  function automatic void report_state();
    note($sformatf("%0d packets queued, %0d in flight, %0d requests at the fabric, %0d fill beats queued",
                   ray_queue.size(), in_flight.size(), fabric_queue.size(), fill_queue.size()));
    note($sformatf("%0d requests taken and %0d filled since the last core reset, %0d pixels out", requests_seen,
                   fills_done, pixels_received));
    note($sformatf("ray_valid %b ray_ready %b fill_tvalid %b fill_tready %b req_valid %b pix_valid %b",
                   ray_valid, ray_ready, fill_tvalid, fill_tready, req_valid, pix_valid));
    foreach (slot_brick[slot]) begin
      if (slot_brick[slot] >= 0) begin
        note($sformatf("slot %0d waits for brick %03h", slot, slot_brick[slot]));
      end
    end
  endfunction

  // Case access
  function automatic logic [447:0] ray_packet(int volume, int index);
    return volume == 0 ? rays_a[index] : rays_b[index];
  endfunction

  function automatic logic [127:0] expected_pixel(int volume, int index);
    return volume == 0 ? pixels_a[index] : pixels_b[index];
  endfunction

  function automatic logic [31:0] packet_figures(int volume, int index);
    return volume == 0 ? figures_a[index] : figures_b[index];
  endfunction

  function automatic logic [127:0] brick_line(int volume, int line);
    return volume == 0 ? bricks_a[line] : bricks_b[line];
  endfunction

  function automatic logic [127:0] occupancy_beat(int volume, int beat);
    return volume == 0 ? occ_a[beat] : occ_b[beat];
  endfunction

  function automatic logic [15:0] pixel_address(int volume, int index);
    logic [447:0] packet = ray_packet(volume, index);
    return packet[447:432];
  endfunction

  function automatic int brick_slot(logic [11:0] brick);
    return {brick[9:8], brick[5:4], brick[1:0]};
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(string name, string stem, string suffix);
    return {case_root, "/", name, "/", stem, suffix, ".hex"};
  endfunction

  // Tell whether any lane of an expected pixel reached the termination threshold
  function automatic bit any_lane_done(logic [127:0] pixel, logic [191:0] config_bytes);
    logic [9:0] threshold = {config_bytes[41:40], config_bytes[39:32]};
    for (int lane = 0; lane < 4; lane++) begin
      logic [27:0] field = pixel[28*lane +: 28];
      if (field[19:10] >= threshold) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Load one volume of a case
  task automatic load_case(string name, int volume, string suffix);
    int second;

    foreach (config_file[i]) begin
      config_file[i] = 8'd0;
    end
    foreach (meta[i]) begin
      meta[i] = 32'd0;
    end
    for (int stem = 0; stem < 6; stem++) begin
      string path = case_file(name, stem == 0 ? "config" : stem == 1 ? "occ" : stem == 2 ? "bricks" :
                              stem == 3 ? "rays" : stem == 4 ? "pixels" : "meta", stem == 5 ? "" : suffix);
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
    end
    case_name[volume] = suffix == "" ? name : {name, " volume 2"};
    $readmemh(case_file(name, "config", suffix), config_file);
    $readmemh(case_file(name, "meta", ""), meta);
    for (int i = 0; i < 24; i++) begin
      case_config[volume][8*i +: 8] = config_file[i];
    end
    second = suffix == "" ? 0 : 1;
    packet_count[volume] = meta[3 * second];
    brick_count[volume] = meta[3 * second + 1];
    measured_first[volume] = second == 0 ? meta[6] : 0;
    measured_count[volume] = second == 0 ? meta[7] : 0;
    resident_samples[volume] = meta[9 + second];
    resident_passes[volume] = meta[11 + second];
    for (int word = 0; word < 6; word++) begin
      layout[volume][word] = meta[15 + word];
    end
    if (packet_count[volume] > MAX_PACKETS || brick_count[volume] > MAX_BRICKS) begin
      fail($sformatf("case %s is larger than the bench tables", case_name[volume]));
      finish_run();
    end

    if (volume == 0) begin
      $readmemh(case_file(name, "occ", suffix), occ_a);
      if (brick_count[volume] > 0) begin
        $readmemh(case_file(name, "bricks", suffix), bricks_a);
      end
      $readmemh(case_file(name, "rays", suffix), rays_a);
      $readmemh(case_file(name, "pixels", suffix), pixels_a);
    end else begin
      $readmemh(case_file(name, "occ", suffix), occ_b);
      if (brick_count[volume] > 0) begin
        $readmemh(case_file(name, "bricks", suffix), bricks_b);
      end
      $readmemh(case_file(name, "rays", suffix), rays_b);
      $readmemh(case_file(name, "pixels", suffix), pixels_b);
    end

    // Take this volume's pass and sample figures, which follow the first volume's
    load_figures(name, volume, second == 0 ? 0 : meta[0]);

    // Index the served bricks
    for (int brick = 0; brick < 4096; brick++) begin
      brick_group[volume][brick] = -1;
    end
    for (int group = 0; group < brick_count[volume]; group++) begin
      logic [127:0] head = brick_line(volume, BRICK_LINES * group);
      if (brick_group[volume][head[11:0]] >= 0) begin
        fail($sformatf("case %s serves brick %03h twice", case_name[volume], head[11:0]));
      end
      brick_group[volume][head[11:0]] = group;
    end

    // Check that each expected pixel carries its packet's address
    for (int index = 0; index < packet_count[volume]; index++) begin
      logic [127:0] pixel = expected_pixel(volume, index);
      if (pixel[127:112] != pixel_address(volume, index)) begin
        fail($sformatf("case %s packet %0d: pixel address %04h, ray address %04h", case_name[volume], index,
                       pixel[127:112], pixel_address(volume, index)));
      end
    end
    note($sformatf("case %s: %0d packets, %0d bricks, volume index %0d", case_name[volume], packet_count[volume],
                   brick_count[volume], case_config[volume][51:48]));
  endtask

  task automatic load_figures(string name, int volume, int first);
    foreach (figures_file[i]) begin
      figures_file[i] = 32'd0;
    end
    if (file_exists(case_file(name, "packets", ""))) begin
      $readmemh(case_file(name, "packets", ""), figures_file);
    end
    for (int index = 0; index < MAX_PACKETS; index++) begin
      if (volume == 0) begin
        figures_a[index] = figures_file[first + index];
      end else begin
        figures_b[index] = figures_file[first + index];
      end
    end
  endtask

  // Transfers seen at the ports
  task automatic ray_accepted();
    flight_t entry;
    entry.volume = ray_offered.volume;
    entry.index = ray_offered.index;
    entry.accepted = cycle;
    in_flight.push_back(entry);
    if (rst_n) begin
      packets_accepted++;
    end
    if (in_flight.size() > PACKET_IDS) begin
      fail($sformatf("ray packet %0d accepted with all %0d packet IDs in use", entry.index, PACKET_IDS));
    end
    if (!rays_allowed) begin
      fail($sformatf("ray packet %0d accepted before its volume's occupancy was complete", entry.index));
    end
    if (first_ray_pending) begin
      first_ray_pending = 1'b0;
      first_ray_cycle = cycle;
    end
    if (wave_open && wave_first_accept < 0) begin
      wave_first_accept = cycle;
    end
  endtask

  // Plane pitch of the fabric for a brick's plane: full rate, or the pace of paced fills
  function automatic int plane_pitch(int plane);
    return (fill_pace > FULL_RATE_PLANE_CYCLES && plane < paced_planes) ? fill_pace : FULL_RATE_PLANE_CYCLES;
  endfunction

  // Cycles from a brick's fourth beat to its last at the fabric's pace
  function automatic int tail_cycles();
    int cycles = 0;
    for (int plane = 1; plane < 8; plane++) begin
      cycles += plane_pitch(plane);
    end
    return cycles;
  endfunction

  task automatic fill_accepted();
    logic [11:0] brick = fill_beat.user[11:0];

    // Time the first beat of each brick plane taken
    if (fill_beat.kind inside {BRICK_FILL, BRICK_STRAY}) begin
      if (brick_beats_taken % 4 == 0) begin
        planes_taken++;
        if (cycle - plane_taken_cycle == longint'(fill_pace)) begin
          planes_on_pace++;
        end

        // Expect every plane at the fabric's pitch where no pass may defer a plane write
        if (pitch_check && brick_beat != 0) begin
          planes_checked++;
          if (cycle - plane_taken_cycle > longint'(plane_pitch(brick_beat / 4))) begin
            fail($sformatf("plane %0d of brick %03h taken %0d cycles after the plane before, expected at most %0d",
                           brick_beat / 4, brick, cycle - plane_taken_cycle, plane_pitch(brick_beat / 4)));
          end
        end
        plane_taken_cycle = cycle;
      end
      if (brick_beat == 0) begin
        brick_taken_cycle = cycle;
      end
      brick_beat_cycle[brick_beat] = cycle - brick_taken_cycle;
      // Expect a brick's last beat seven plane pitches after its fourth, so that at full rate a brick offered alone
      // takes 39 cycles, first and last beat included. The port takes a plane's last beat four cycles before the
      // fill_tready low of its write, so a brick right behind another also holds that brick's last pause.
      if (pitch_check && fill_beat.last && brick_beat == 31) begin
        bricks_checked++;
        if (brick_beat_cycle[31] - brick_beat_cycle[3] > longint'(tail_cycles())) begin
          string beats = "";
          for (int beat = 0; beat < 32; beat++) begin
            beats = {beats, $sformatf(" %0d", brick_beat_cycle[beat])};
          end
          fail($sformatf("brick %03h took its last beat %0d cycles after its fourth, expected at most %0d; beats taken in cycles%s",
                         brick, brick_beat_cycle[31] - brick_beat_cycle[3], tail_cycles(), beats));
        end
      end
      brick_beats_taken++;
      brick_beat = fill_beat.last ? 0 : brick_beat + 1;
    end
    case (fill_beat.kind)
      OCC_BEAT: begin
        if (fill_beat.user[7:0] == 8'd0) begin
          rays_allowed = 1'b0;
          occupancy_open = 1'b1;
          occupancy_held = 1'b1;
          held_volume = fill_beat.volume;
          beat0_cycle = cycle;
        end

        // Beats 0 and 1 can wait in the port's input buffer, so the third beat shows that the volume started
        if (fill_beat.user[7:0] == 8'd2) begin
          beat2_cycle = cycle;
          if (occupancy_held) begin
            fail($sformatf("occupancy beat 2 taken with %0d packets in flight and %0d requests unfilled",
                           in_flight.size(), requests_seen - fills_done));
          end
        end
        if (fill_beat.last) begin
          rays_allowed = 1'b1;
          occupancy_open = 1'b0;
          occupancies_done++;
          beat255_cycle = cycle;
          first_ray_pending = 1'b1;
        end
      end
      OCC_STRAY: begin
        occupancy_open = 1'b0;
        if (rst_n) begin
          stray_beats++;
        end
      end
      BRICK_FILL: begin
        if (fill_beat.last) begin
          fills_done++;
          slot_brick[brick_slot(brick)] = -1;
        end
        if (int'(brick) == watch_brick && watch_cycle < 0) begin
          watch_cycle = cycle;
        end
      end
      default: begin
        if (fill_beat.last && rst_n) begin
          stray_fills++;
        end
      end
    endcase
  endtask

  // Start the new volume once beat 0 can leave the port's buffer, with no packet in flight and no fill owed
  task automatic start_held_volume();
    if (!occupancy_held || in_flight.size() != 0 || requests_seen != fills_done) begin
      return;
    end
    occupancy_held = 1'b0;
    active_volume = held_volume;
    active_volume_index = pending_volume_index;
    config_pending = 1'b0;
  endtask

  task automatic request_accepted();
    request_t request;
    int slot;
    request.brick = req_seen_data[11:0];
    request.volume = active_volume;
    request.group = brick_group[active_volume][request.brick];
    request.due = cycle + fill_latency + (fill_jitter > 0 ? $urandom_range(fill_jitter, 0) : 0);
    request.stale = 1'b0;
    if (int'(request.brick) == late_brick) begin
      request.due += late_cycles;
    end
    slot = brick_slot(request.brick);
    if (rst_n) begin
      requests_seen++;
    end
    if (req_seen_data[15:12] != active_volume_index) begin
      fail($sformatf("request %04h carries volume %0d, the configuration says %0d", req_seen_data,
                     req_seen_data[15:12], active_volume_index));
    end
    if (request.group < 0) begin
      fail($sformatf("request for brick %03h, which case %s does not serve", request.brick,
                     case_name[active_volume]));
      return;
    end
    if (slot_brick[slot] >= 0) begin
      fail($sformatf("request for brick %03h on slot %0d, where brick %03h is still pending", request.brick, slot,
                     slot_brick[slot]));
    end
    if (occupancy_open || (fill_queue.size() > 0 && fill_queue[$].kind == OCC_BEAT)) begin
      fail($sformatf("request for brick %03h while an occupancy waits on the fill stream", request.brick));
    end
    slot_brick[slot] = request.brick;
    fabric_queue.push_back(request);
  endtask

  task automatic pixel_accepted();
    logic [15:0] address = pix_seen_data[127:112];
    int match = -1;
    int same = -1;
    flight_t entry;
    logic [127:0] expected;
    logic [31:0] figures;

    for (int i = 0; i < in_flight.size(); i++) begin
      if (pixel_address(in_flight[i].volume, in_flight[i].index) == address) begin
        if (same < 0) begin
          same = i;
        end
        if (expected_pixel(in_flight[i].volume, in_flight[i].index) == pix_seen_data) begin
          match = i;
          break;
        end
      end
    end
    if (same < 0) begin
      fail($sformatf("pixel %032h for address %04h, which no packet in flight has", pix_seen_data, address));
      return;
    end
    if (match < 0) begin
      match = same;
      expected = expected_pixel(in_flight[same].volume, in_flight[same].index);
      fail($sformatf("pixel mismatch for packet %0d of %s at address %04h", in_flight[same].index,
                     case_name[in_flight[same].volume], address));
      for (int lane = 0; lane < 4; lane++) begin
        logic [27:0] got = pix_seen_data[28*lane +: 28];
        logic [27:0] want = expected[28*lane +: 28];
        $display("    lane %0d: depth %0d opacity %0d luminance %0d, expected depth %0d opacity %0d luminance %0d",
                 lane, got[27:20], got[19:10], got[9:0], want[27:20], want[19:10], want[9:0]);
      end
    end
    entry = in_flight[match];
    in_flight.delete(match);
    figures = packet_figures(entry.volume, entry.index);
    pixels_received++;
    last_pixel_cycle = cycle;
    last_pixel_address = address;
    last_latency = cycle - entry.accepted;
    if (wave_open) begin
      wave_cycle.push_back(cycle);
      wave_samples.push_back(figures[15:0]);
    end
  endtask

  // Check the port rules at each edge
  task automatic check_ports();
    bit in_reset = reset_low_edges >= RESET_EDGE || (reset_done && reset_high_edges > 0 &&
                                                    reset_high_edges < RESET_EDGE);
    bit settled = reset_done && reset_high_edges > 0;

    if (reset_done && $isunknown({ray_ready, fill_tready, req_valid, pix_valid})) begin
      fail("a ready or valid output is unknown after reset");
    end
    if (in_reset && (ray_ready || fill_tready || req_valid || pix_valid)) begin
      fail($sformatf("port open while the core is in reset: ray_ready %b fill_tready %b req_valid %b pix_valid %b",
                     ray_ready, fill_tready, req_valid, pix_valid));
    end

    // Hold valid and data until accepted
    if (settled && req_seen_valid && !req_fire && (!req_valid || req_data != req_seen_data)) begin
      fail($sformatf("request %04h withdrawn or changed to %b/%04h before it was accepted", req_seen_data,
                     req_valid, req_data));
    end
    if (settled && pix_seen_valid && !pix_fire && (!pix_valid || pix_data != pix_seen_data)) begin
      fail($sformatf("pixel %032h withdrawn or changed before it was accepted", pix_seen_data));
    end

    // Keep rays out while an occupancy beat waits
    if (fill_tvalid && fill_beat.user[12] && !fill_fire) begin
      occupancy_wait++;
    end else begin
      occupancy_wait = 0;
    end
    if (occupancy_wait >= OCCUPANCY_GRACE && ray_ready) begin
      fail($sformatf("ray_ready is high while an occupancy beat has waited %0d cycles", occupancy_wait));
    end
  endtask

  // Offer the next ray packet
  task automatic drive_ray();
    if (ray_fire) begin
      ray_valid = 1'b0;
    end
    if (!ray_valid && ray_queue.size() > 0 && ($urandom_range(99, 0) >= ray_gap)) begin
      ray_offered = ray_queue.pop_front();
      ray_valid = 1'b1;
      ray_data = ray_packet(ray_offered.volume, ray_offered.index);
    end
    if (!ray_valid) begin
      for (int word = 0; word < 14; word++) begin
        ray_data[32*word +: 32] = $urandom();
      end
    end
  endtask

  // Tell whether the head of the fill queue may go out, holding the first beat of each of a brick's first
  // paced_planes planes until fill_pace cycles after the first beat of the plane before
  function automatic bit plane_open();
    if (fill_pace == 0 || fill_queue[0].kind inside {OCC_BEAT, OCC_STRAY} || brick_beats_offered % 4 != 0 ||
        brick_beats_offered % 32 / 4 >= paced_planes) begin
      return 1'b1;
    end
    return cycle >= plane_offered_cycle + longint'(fill_pace);
  endfunction

  // Offer the next fill beat
  task automatic drive_fill();
    int pick;
    if (fill_fire) begin
      fill_tvalid = 1'b0;
      fill_idle = 0;
    end
    if (!fill_tvalid) begin
      fill_idle++;
    end

    // Answer requests once their latency has passed, in order unless any order is allowed
    pick = -1;
    foreach (fabric_queue[i]) begin
      if (pick < 0 && fabric_queue[i].due <= cycle && (i == 0 || fill_any_order)) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      request_t request = fabric_queue[pick];
      fabric_queue.delete(pick);
      for (int beat = 0; beat < 32; beat++) begin
        beat_t entry;
        entry.data = brick_line(request.volume, BRICK_LINES * request.group + 1 + beat);
        entry.user = {1'b0, request.brick};
        entry.last = beat == 31;
        entry.kind = request.stale ? BRICK_STRAY : BRICK_FILL;
        entry.volume = request.volume[0];
        fill_queue.push_back(entry);
      end
    end

    if (!fill_tvalid && fill_queue.size() > 0 && fill_idle > fill_spacing && ($urandom_range(99, 0) >= fill_gap) &&
        plane_open()) begin
      fill_beat = fill_queue.pop_front();
      if (fill_beat.kind inside {BRICK_FILL, BRICK_STRAY}) begin
        if (brick_beats_offered % 4 == 0) begin
          plane_offered_cycle = cycle;
        end
        brick_beats_offered++;
      end
      fill_tvalid = 1'b1;
      fill_tdata = fill_beat.data;
      fill_tuser = fill_beat.user;
      fill_tlast = fill_beat.last;
    end
    if (!fill_tvalid) begin
      fill_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      fill_tuser = 13'($urandom());
      fill_tlast = 1'($urandom());
    end
  endtask

  // Drive the two ready inputs
  task automatic drive_readies();
    if (ready_force > 0) begin
      ready_force--;
      req_ready = 1'b1;
      pix_ready = 1'b1;
      return;
    end
    req_ready = $urandom_range(99, 0) >= req_stall;
    if (pix_hold > 0) begin
      pix_hold--;
      pix_ready = 1'b0;
    end else begin
      pix_ready = $urandom_range(99, 0) >= pix_stall;
      if (pix_burst > 0 && $urandom_range(999, 0) == 0) begin
        pix_hold = pix_burst;
      end
    end
  endtask

  // Take the reset level at each rising edge, because a reset from the ring side can fall between a rising and a
  // falling edge and would otherwise be counted one edge early
  logic rst_n_edge = 1'b0;

  always @(posedge clk) begin
    rst_n_edge = rst_n;
  end

  // Port agents, between the rising edges
  always @(negedge clk) begin
    if (rst_n_edge) begin
      reset_high_edges++;
      reset_low_edges = 0;
    end else begin
      reset_low_edges++;
      reset_high_edges = 0;
    end

    // Account the transfers of the edge just passed, once reset has acted
    if (!reset_done) begin
      ray_fire = 1'b0;
      fill_fire = 1'b0;
      req_fire = 1'b0;
      pix_fire = 1'b0;
    end
    if (reset_low_edges >= CLEAR_EDGE) begin
      reset_done = 1'b1;
    end
    if (pix_fire) begin
      pixel_accepted();
    end
    if (ray_fire) begin
      ray_accepted();
    end
    if (fill_fire) begin
      fill_accepted();
    end
    if (req_fire) begin
      request_accepted();
    end
    start_held_volume();
    check_ports();

    if (ray_fire || fill_fire || req_fire || pix_fire) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", QUIET_LIMIT));
      report_state();
      finish_run();
    end

    // Drive the next cycle
    drive_ray();
    drive_fill();
    drive_readies();

    // Decide the transfers of the next edge
    ray_fire = ray_valid && ray_ready;
    fill_fire = fill_tvalid && fill_tready;
    req_fire = req_valid && req_ready;
    pix_fire = pix_valid && pix_ready;
    req_seen_valid = req_valid;
    req_seen_data = req_data;
    pix_seen_valid = pix_valid;
    pix_seen_data = pix_data;
    -> agents_done;
  end

  // Sequence steps
  task automatic tick(int count = 1);
    repeat (count) begin
      @(agents_done);
    end
  endtask

  task automatic ring_tick(int count = 1);
    repeat (count) begin
      @(negedge ring_clk);
    end
    ring_edge_time = $realtime;
    quiet_cycles = 0;
  endtask

  // Move to a falling ring edge unless already there
  task automatic ring_align();
    if ($realtime != ring_edge_time) begin
      ring_tick();
    end
  endtask

  task automatic start_phase(string name);
    phase = name;
    note("start");
  endtask

  // Shift a whole segment in, first byte to offset 23
  task automatic ring_shift(logic [191:0] segment);
    ring_align();
    for (int offset = 23; offset >= 0; offset--) begin
      ring_ctl = 2'd1;
      ring_in = segment[8*offset +: 8];
      ring_tick();
    end
    ring_ctl = 2'd0;
  endtask

  task automatic ring_update();
    ring_align();
    ring_ctl = 2'd3;
    ring_tick();
    ring_ctl = 2'd0;
  endtask

  // Capture status and shift all 24 bytes out
  task automatic ring_capture(output logic [191:0] segment);
    ring_align();
    ring_ctl = 2'd2;
    ring_tick();
    ring_ctl = 2'd1;
    ring_in = 8'($urandom());
    segment[191:184] = ring_out;
    for (int offset = 22; offset >= 0; offset--) begin
      ring_tick();
      ring_in = 8'($urandom());
      segment[8*offset +: 8] = ring_out;
      if (offset == 0) begin
        ring_ctl = 2'd0;
      end
    end
  endtask

  // Update a shifted-in configuration and let it cross to the core
  task automatic update_config(logic [191:0] segment, string label);
    ring_update();
    ring_tick(CROSSING_RING_CYCLES);
    pending_volume_index = segment[51:48];
    config_pending = 1'b1;
    ring_shadow = segment[71:0] & RING_SHADOW_MASK;
    note($sformatf("configuration %s updated (volume index %0d, step limit %0d)", label, segment[51:48],
                   segment[67:56]));
  endtask

  // Program a configuration through the ring
  task automatic program_config(logic [191:0] segment, string label);
    ring_shift(segment);
    update_config(segment, label);
  endtask

  // Read status and compare it with what the ports have seen
  task automatic check_status(string label, bit built = 1'b1, bit report = 1'b1);
    logic [191:0] status;
    logic [15:0]  packets;
    logic [15:0]  misses;
    logic [7:0]   unexpected;
    logic [7:0]   dropped;
    logic [7:0]   flags;

    ring_tick(CROSSING_RING_CYCLES);
    ring_capture(status);
    status_samples = status[103:72];
    status_passes = status[135:104];
    packets = status[151:136];
    misses = status[167:152];
    unexpected = status[175:168];
    dropped = status[183:176];
    flags = status[191:184];
    if (report) begin
      note($sformatf("status %s: samples %0d passes %0d packets %0d misses %0d unexpected %0d dropped %0d flags %08b",
                     label, status_samples, status_passes, packets, misses, unexpected, dropped, flags));
    end
    if (packets != 16'(packets_accepted)) begin
      fail($sformatf("status packets %0d, the ray port accepted %0d", packets, packets_accepted));
    end
    if (misses != 16'(requests_seen)) begin
      fail($sformatf("status misses %0d, the request port sent %0d", misses, requests_seen));
    end
    if (unexpected != 8'(stray_fills)) begin
      fail($sformatf("status unexpected %0d, %0d bricks that no request asked for were sent", unexpected,
                     stray_fills));
    end
    if (dropped != 8'(stray_beats)) begin
      fail($sformatf("status occ_dropped %0d, %0d stray occupancy beats were sent", dropped, stray_beats));
    end
    if (flags != {5'd0, config_pending, 1'b0, built}) begin
      fail($sformatf("status flags %03b, expected configuration pending %b, packets in flight 0, volume built %b",
                     flags, config_pending, built));
    end
    if (status[71:0] != ring_shadow) begin
      fail($sformatf("status bytes 8 to 0 read %018h, the ring's configuration shadow should be %018h",
                     status[71:0], ring_shadow));
    end
  endtask

  // Compare the growth of the sample and pass counters with the model
  task automatic check_counter_growth(string label, logic [31:0] samples_before, logic [31:0] passes_before,
                                      longint samples, longint passes, bit exact_passes);
    logic [31:0] issued = status_samples - samples_before;
    logic [31:0] passed = status_passes - passes_before;
    note($sformatf("%s: the design issued %0d samples in %0d passes, the model %0d in %0d", label, issued, passed,
                   samples, passes));
    if (issued != 32'(samples)) begin
      fail($sformatf("%s: %0d samples issued, the model issues %0d", label, issued, samples));
    end

    // A packet without a pixel credit goes round again, so only packets alone pass exactly as often as the model
    if (exact_passes ? passed != 32'(passes) : passed < 32'(passes)) begin
      fail($sformatf("%s: %0d passes, the model has %0d", label, passed, passes));
    end
  endtask

  // Wait until the fabric has sent every fill it owes
  task automatic wait_fills();
    while (fabric_queue.size() > 0 || fill_queue.size() > 0 || fill_tvalid) begin
      tick();
    end
  endtask

  // Send a full occupancy, optionally with a brick inside it, and wait for its last beat
  task automatic send_occupancy(int volume, int brick_after = -1);
    int done = occupancies_done;
    longint start;
    wait_fills();
    start = cycle;
    for (int beat = 0; beat < 256; beat++) begin
      beat_t entry;
      entry.data = occupancy_beat(volume, beat);
      entry.user = {1'b1, 4'd0, 8'(beat)};
      entry.last = beat == 255;
      entry.kind = OCC_BEAT;
      entry.volume = volume[0];
      fill_queue.push_back(entry);
      if (beat == brick_after) begin
        queue_stray_brick(access_brick);
      end
    end
    while (occupancies_done == done) begin
      tick();
      if (cycle - start > 200000) begin
        fail($sformatf("occupancy of %s not accepted after 200000 cycles", case_name[volume]));
        finish_run();
      end
    end
    note($sformatf("occupancy of %s accepted, beat 0 waited %0d cycles", case_name[volume], beat0_cycle - start));
  endtask

  // Queue ray packets
  task automatic queue_rays(int volume, int first, int count, int skip = -1);
    for (int index = first; index < first + count; index++) begin
      ray_ref_t entry;
      entry.volume = volume;
      entry.index = index;
      if (index != skip) begin
        ray_queue.push_back(entry);
      end
    end
  endtask

  // Wait until every packet is out and every request is filled
  task automatic wait_idle(string what, longint limit = 400000);
    longint start = cycle;
    while (ray_queue.size() > 0 || ray_valid || in_flight.size() > 0 || fabric_queue.size() > 0 ||
           fill_queue.size() > 0 || fill_tvalid || requests_seen != fills_done) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles, %0d packets queued, %0d in flight, %0d requests unfilled",
                       what, limit, ray_queue.size(), in_flight.size(), requests_seen - fills_done));
        report_state();
        finish_run();
      end
    end
  endtask

  // Render packets of a volume and check their pixels
  task automatic render(int volume, string label, int first = 0, int count = -1, longint limit = 400000);
    longint start = cycle;
    int pixels_before = pixels_received;
    int requests = requests_seen;
    queue_rays(volume, first, count < 0 ? packet_count[volume] : count);
    wait_idle(label, limit);
    note($sformatf("%s: %0d pixels in %0d cycles, %0d requests", label, pixels_received - pixels_before, cycle - start,
                   requests_seen - requests));
  endtask

  // Offer a brick that no request asked for
  task automatic queue_stray_brick(logic [11:0] brick);
    for (int beat = 0; beat < 32; beat++) begin
      beat_t entry;
      entry.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      entry.user = {1'b0, brick};
      entry.last = beat == 31;
      entry.kind = BRICK_STRAY;
      entry.volume = 1'b0;
      fill_queue.push_back(entry);
    end
  endtask

  // Offer one occupancy beat that must be dropped, or that starts a volume
  task automatic queue_occupancy_beat(int volume, int beat, logic last, logic [1:0] kind);
    beat_t entry;
    entry.data = occupancy_beat(volume, beat);
    entry.user = {1'b1, 4'd0, 8'(beat)};
    entry.last = last;
    entry.kind = kind;
    entry.volume = volume[0];
    fill_queue.push_back(entry);
  endtask

  // Pick a brick that the case never serves, other than skip
  function automatic logic [11:0] unserved_brick(int volume, int skip = -1);
    for (int brick = 4095; brick >= 0; brick--) begin
      if (brick_group[volume][brick] < 0 && brick != skip) begin
        return 12'(brick);
      end
    end
    return 12'hfff;
  endfunction

  // Forget what a core reset removes, while the fabric still answers every request it took
  task automatic clear_core_state(bit access);
    in_flight.delete();
    ray_queue.delete();
    foreach (fabric_queue[i]) begin
      fabric_queue[i].stale = 1'b1;
    end
    foreach (fill_queue[i]) begin
      if (fill_queue[i].kind == OCC_BEAT) begin
        fill_queue[i].kind = OCC_STRAY;
      end
      if (fill_queue[i].kind == BRICK_FILL) begin
        fill_queue[i].kind = BRICK_STRAY;
      end
    end
    if (fill_beat.kind == OCC_BEAT) begin
      fill_beat.kind = OCC_STRAY;
    end
    if (fill_beat.kind == BRICK_FILL) begin
      fill_beat.kind = BRICK_STRAY;
    end
    foreach (slot_brick[i]) begin
      slot_brick[i] = -1;
    end
    rays_allowed = 1'b0;
    occupancy_open = 1'b0;
    occupancy_held = 1'b0;
    pending_volume_index = 4'd0;
    active_volume_index = 4'd0;
    config_pending = 1'b0;
    requests_seen = 0;
    fills_done = 0;
    packets_accepted = 0;
    stray_fills = 0;
    stray_beats = 0;

    // Keep an offered packet at the port, or offer the first one, as the access after the reset
    access_ray = -1;
    if (ray_valid) begin
      access_ray = ray_offered.index;
    end else if (access) begin
      queue_rays(0, 0, 1);
      access_ray = 0;
    end
    if (access) begin
      queue_stray_brick(access_brick);
    end
  endtask

  // Hold the core in reset for its minimum length. Leave a falling edge of ring_clk first, because it can
  // coincide with a rising edge of clk and race the reset synchronizer.
  task automatic core_reset(bit access = 1'b1);
    if ($realtime == ring_edge_time) begin
      tick();
    end
    rst_n = 1'b0;
    tick(CLEAR_EDGE);
    clear_core_state(access);
    tick(CORE_RESET_CYCLES - CLEAR_EDGE - 1);
    ready_force = 4;
    tick();
    rst_n = 1'b1;
  endtask

  // Hold the ring in reset for its minimum length, with random control once it is in reset
  task automatic ring_reset();
    ring_align();
    ring_rst_n = 1'b0;
    ring_ctl = 2'd0;
    for (int edge_count = 1; edge_count <= RING_RESET_CYCLES; edge_count++) begin
      ring_tick();
      if (edge_count >= RESET_EDGE && ring_out != 8'd0) begin
        fail($sformatf("ring_out is %02h after edge %0d of a ring reset", ring_out, edge_count));
      end
      if (edge_count >= RESET_EDGE && edge_count < RING_RESET_CYCLES) begin
        ring_ctl = 2'($urandom());
        ring_in = 8'($urandom());
      end else begin
        ring_ctl = 2'd0;
      end
    end
    ring_rst_n = 1'b1;
    ring_shadow = RING_SHADOW_RESET;
  endtask

  // Shift from the first ring edge after a reset and read the segment back
  task automatic ring_shift_after_reset();
    logic [7:0] pattern [24];
    logic [7:0] readback [24];
    int lost = -1;
    for (int i = 0; i < 24; i++) begin
      pattern[i] = 8'($urandom()) | 8'h80;
    end
    for (int i = 0; i < 24; i++) begin
      ring_ctl = 2'd1;
      ring_in = pattern[i];
      ring_tick();
    end
    for (int i = 0; i < 24; i++) begin
      readback[i] = ring_out;
      ring_in = 8'd0;
      ring_tick();
    end
    ring_ctl = 2'd0;

    // Bytes shifted while the ring is still in reset are lost, so the segment's lowest reset bytes come out first
    for (int edges = RESET_EDGE - 1; edges <= RESET_EDGE && lost < 0; edges++) begin
      bit same = 1'b1;
      for (int i = 0; i < 24; i++) begin
        same &= readback[i] == (i < edges ? RING_SEGMENT_RESET[8*(edges-1-i) +: 8] : pattern[i]);
      end
      if (same) begin
        lost = edges;
      end
    end
    if (lost < 0) begin
      fail($sformatf("ring bytes 23 to 20 read back %02h %02h %02h %02h after a reset, %02h %02h %02h %02h expected",
                     readback[0], readback[1], readback[2], readback[3], RING_SEGMENT_RESET[15:8],
                     RING_SEGMENT_RESET[7:0], pattern[2], pattern[3]));
    end else begin
      note($sformatf("the ring ignored the first %0d edges after the reset", lost));
    end
  endtask

  // Shift the whole segment out after a ring reset, with ring_ctl idle on the first edges after it
  task automatic ring_reset_values();
    logic [191:0] segment;
    ring_reset();
    ring_tick(RESET_EDGE);
    segment[191:184] = ring_out;
    for (int offset = 22; offset >= 0; offset--) begin
      ring_ctl = 2'd1;
      ring_in = 8'd0;
      ring_tick();
      segment[8*offset +: 8] = ring_out;
    end
    ring_ctl = 2'd0;
    note($sformatf("segment bytes 8 to 0 shifted out after a ring reset: %018h", segment[71:0]));
    if (segment != RING_SEGMENT_RESET) begin
      fail($sformatf("segment bytes 23 to 0 shifted out after a ring reset read %048h, the reset values are %048h",
                     segment, RING_SEGMENT_RESET));
    end
  endtask

  // Start both resets from a random state with random inputs
  task automatic power_up();
    start_phase("power-up");
    for (int count = 0; count < 4; count++) begin
      ray_valid = 1'($urandom());
      fill_tvalid = 1'($urandom());
      fill_tuser = 13'($urandom());
      ring_ctl = 2'($urandom());
      ring_in = 8'($urandom());
      @(negedge clk);
    end
    ray_valid = 1'b0;
    fill_tvalid = 1'b0;
    fork
      begin
        tick(CORE_RESET_CYCLES);
      end
      begin
        ring_tick(RING_RESET_CYCLES);
        ring_ctl = 2'd0;
      end
    join
    clear_core_state(1'b0);
    ring_shadow = RING_SHADOW_RESET;
    ring_tick();
    ring_rst_n = 1'b1;
    tick();
    rst_n = 1'b1;
    tick(8);
    note("both resets released");
  endtask

  // Configure and build a volume
  task automatic build_volume(int volume);
    program_config(case_config[volume], case_name[volume]);
    send_occupancy(volume);
  endtask

  task automatic report_build();
    if (first_ray_cycle > beat255_cycle) begin
      note($sformatf("volume built %0d cycles after occupancy beat 255", first_ray_cycle - beat255_cycle));
    end
  endtask

  // Measure the samples a kilocycle of the measured wave
  function automatic int wave_rate(string label);
    int count = wave_cycle.size();
    int first;
    int last;
    longint samples = 0;
    longint cycles;

    // Take whole rounds of the loop between two pixels, or else the first round from the first acceptance
    if (count >= 2 * LOOP_STAGES) begin
      first = LOOP_STAGES - 1;
      last = first + LOOP_STAGES * ((count - 1 - first) / LOOP_STAGES);
      for (int k = first + 1; k <= last; k++) begin
        samples += wave_samples[k];
      end
      cycles = wave_cycle[last] - wave_cycle[first];
    end else if (count > 0) begin
      first = -1;
      last = (count < LOOP_STAGES ? count : LOOP_STAGES) - 1;
      for (int k = 0; k <= last; k++) begin
        samples += wave_samples[k];
      end
      cycles = wave_cycle[last] - wave_first_accept;
    end else begin
      fail($sformatf("%s: no pixels to measure a rate", label));
      return 0;
    end
    note($sformatf("%s: %0d samples in %0d cycles up to pixel %0d of %0d, from pixel %0d", label, samples, cycles,
                   last, count, first));
    return int'((1000 * samples + cycles / 2) / cycles);
  endfunction

  // Render the measured packets of a volume as one wave after its warm-up packets
  task automatic measured_wave(int volume, output int rate);
    logic [31:0] samples_before;
    logic [31:0] passes_before;
    longint samples = 0;
    longint passes = 0;
    int first = measured_first[volume];
    int count = measured_count[volume] > 0 ? measured_count[volume] : packet_count[volume];

    start_phase({case_name[volume], " warm-up"});
    if (first > 0) begin
      render(volume, "warm-up packets", 0, first);
    end else begin
      render(volume, "warm-up with every packet");
    end
    check_status("before the measured wave");
    samples_before = status_samples;
    passes_before = status_passes;

    start_phase({case_name[volume], " measured wave"});
    wave_cycle.delete();
    wave_samples.delete();
    wave_first_accept = -1;
    wave_open = 1'b1;
    $display("FIGURE wave_start_ns %0d", longint'($realtime));
    render(volume, "measured wave", first, count);
    $display("FIGURE wave_end_ns %0d", longint'($realtime));
    wave_open = 1'b0;
    rate = wave_rate(case_name[volume]);
    check_status("after the measured wave");
    for (int index = first; index < first + count; index++) begin
      logic [31:0] figures = packet_figures(volume, index);
      samples += figures[15:0];
      passes += figures[31:16];
    end
    if (measured_count[volume] > 0) begin
      check_counter_growth("measured wave", samples_before, passes_before, samples, passes, 1'b0);
    end
  endtask

  // Measure the loop latency with the measured packets, each offered alone
  task automatic measure_loop(int volume, output real loop_cycles);
    longint latency [$];
    int passes [$];
    int low = -1;
    int high = -1;
    logic [31:0] samples_before;
    logic [31:0] passes_before;
    longint samples_sum = 0;
    longint passes_sum = 0;

    start_phase("loop warm-up");
    render(volume, "warm-up packets", 0, measured_first[volume]);
    check_status("before the packets alone");
    samples_before = status_samples;
    passes_before = status_passes;

    start_phase("loop packets alone");
    for (int index = measured_first[volume]; index < measured_first[volume] + measured_count[volume]; index++) begin
      logic [31:0] figures = packet_figures(volume, index);
      queue_rays(volume, index, 1);
      wait_idle("packet alone", 40000);
      latency.push_back(last_latency);
      passes.push_back(figures[31:16]);
      samples_sum += figures[15:0];
      passes_sum += figures[31:16];
      note($sformatf("packet %0d: %0d passes, latency %0d cycles", index, figures[31:16], last_latency));
      tick(4);
    end
    check_status("after the packets alone");
    check_counter_growth("packets alone", samples_before, passes_before, samples_sum, passes_sum, 1'b1);

    foreach (passes[i]) begin
      if (low < 0 || passes[i] < passes[low]) begin
        low = i;
      end
      if (high < 0 || passes[i] > passes[high]) begin
        high = i;
      end
    end
    if (low < 0 || passes[high] == passes[low]) begin
      fail("the loop case has no two packets with different pass counts");
      loop_cycles = 0.0;
      return;
    end
    loop_cycles = real'(latency[high] - latency[low]) / real'(passes[high] - passes[low]);
    foreach (passes[i]) begin
      real predicted = real'(latency[low]) + loop_cycles * real'(passes[i] - passes[low]);
      if (real'(latency[i]) > predicted + 0.5 || real'(latency[i]) < predicted - 0.5) begin
        note($sformatf("packet %0d alone: latency %0d is %0.1f cycles off the line", i, latency[i],
                       real'(latency[i]) - predicted));
      end
    end
  endtask

  // Render a case, then run each packet alone twice
  task automatic render_and_repeat_alone(int volume);
    start_phase({case_name[volume], " render"});
    render(volume, "render");
    report_build();
    check_status("after the render");
    repeat_alone(volume);
  endtask

  // Run each packet alone twice and compare the second run's counters with the model
  task automatic repeat_alone(int volume);
    int compared = 0;
    longint issued = 0;

    start_phase({case_name[volume], " packets alone"});
    for (int index = 0; index < packet_count[volume]; index++) begin
      logic [31:0] figures = packet_figures(volume, index);
      logic [31:0] samples_before;
      logic [31:0] passes_before;
      int requests;
      queue_rays(volume, index, 1);
      wait_idle("packet alone");
      check_status("", 1'b1, 1'b0);
      samples_before = status_samples;
      passes_before = status_passes;
      requests = requests_seen;
      queue_rays(volume, index, 1);
      wait_idle("packet alone again");
      check_status("", 1'b1, 1'b0);

      // A packet alone with its bricks resident passes exactly as often as the model says
      if (requests_seen == requests && !any_lane_done(expected_pixel(volume, index), case_config[volume])) begin
        compared++;
        issued += status_samples - samples_before;
        if (status_passes - passes_before != figures[31:16]) begin
          fail($sformatf("packet %0d alone took %0d passes, the model %0d", index, status_passes - passes_before,
                         figures[31:16]));
        end
      end
    end
    note($sformatf("%0d of %0d packets alone had their bricks resident and no lane ending by opacity", compared,
                   packet_count[volume]));
    if (compared == packet_count[volume]) begin
      note($sformatf("the packets alone issued %0d samples, the model %0d", issued, resident_samples[volume]));
      if (issued != resident_samples[volume]) begin
        fail($sformatf("the packets alone issued %0d samples, the model %0d", issued, resident_samples[volume]));
      end
    end
  endtask

  // Read the radius of a cell from the case's distance bank image
  function automatic int cell_radius(int cx, int cy, int cz);
    logic [1:0] bank = {1'(cx) ^ 1'(cz), 1'(cy) ^ 1'(cz)};
    logic [7:0] word = {3'(cz >> 2), 3'(cy >> 2), 2'(cx >> 3)};
    logic [4:0] nibble = {2'(cz), 1'(cy >> 1), 2'(cx >> 1)};
    logic [127:0] line = dist_words[256 * bank + word];
    return int'(line[4*nibble +: 4]);
  endfunction

  // Tell whether a position in 7.15 voxels lies inside the sampled volume
  function automatic bit position_inside(longint position [3]);
    foreach (position[axis]) begin
      if (position[axis] < 0 || position[axis] >= (longint'(127) << 15)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Count the jumps of a lone lane until it leaves, or return -1 if it reaches a cell of radius 0
  function automatic int jump_passes(logic [59:0] entry, logic [47:0] step, int limit);
    longint start [3];
    longint delta [3];
    longint position [3];
    int index = 0;
    int passes = 0;
    foreach (start[axis]) begin
      start[axis] = longint'(entry[20*axis +: 20]) << 2;
      delta[axis] = longint'($signed(step[16*axis +: 16]));
    end
    forever begin
      int radius;
      foreach (position[axis]) begin
        position[axis] = start[axis] + index * delta[axis];
      end
      if (!position_inside(position)) begin
        return passes;
      end
      radius = cell_radius(int'(position[0] >>> 17), int'(position[1] >>> 17), int'(position[2] >>> 17));
      if (radius == 0) begin
        return -1;
      end
      passes++;
      index += 4 * radius;
      if (index >= limit) begin
        return passes;
      end
    end
  endfunction

  // Tests
  task automatic test_workload();
    real loop_cycles;
    int rate;
    int floor_rate = 3960 / ((4 + lanes - 1) / lanes);
    load_case("loop", 0, "");
    load_case("workload", 1, "");
    power_up();

    start_phase("loop build");
    build_volume(0);
    measure_loop(0, loop_cycles);
    $display("FIGURE loop_cycles %0.2f", loop_cycles);

    start_phase("workload build");
    build_volume(1);
    measured_wave(1, rate);
    $display("FIGURE samples_per_kcycle %0d", rate);
    if (loop_cycles > 6.0) begin
      fail($sformatf("loop_cycles %0.2f is above the specification's 6", loop_cycles));
    end
    if (rate < floor_rate) begin
      fail($sformatf("samples_per_kcycle %0d is below the specification's %0d", rate, floor_rate));
    end
  endtask

  task automatic test_xview();
    int rate;
    load_case("xview", 0, "");
    power_up();
    start_phase("xview build");
    build_volume(0);

    // Expect every brick at full rate while the oldest packet samples, since the fabric offers each brick's beats
    // back to back and only fills paced near the loop's period defer a plane write
    pitch_check = 1'b1;
    measured_wave(0, rate);
    pitch_check = 1'b0;
    note($sformatf("%0d planes and %0d bricks timed", planes_checked, bricks_checked));
    if (planes_checked == 0 || bricks_checked == 0) begin
      fail("no brick was timed in the xview renders");
    end
    $display("FIGURE xview_samples_per_kcycle %0d", rate);
    repeat_alone(0);
    paced_fills(0, PACED_FILL_LATENCY);

    // Render sixteen packets that evict each other's bricks, paced alike at fill latencies 0 to 5
    load_case("paced", 1, "");
    start_phase("paced build");
    build_volume(1);
    while (!ray_ready) begin
      tick();
    end
    paced_fills(1, 0);
  endtask

  // Render a case with fills paced at four beats every six cycles, once in each phase of the loop
  task automatic paced_fills(int volume, int first_latency);
    int requests = requests_seen;
    int on_pace = planes_on_pace;
    int pace_before = fill_pace;
    start_phase({case_name[volume], " paced fills"});
    fill_pace = PACED_FILL_CYCLES;
    check_status("", 1'b1, 1'b0);
    for (int offset = 0; offset < LOOP_STAGES; offset++) begin
      logic [31:0] passes_before = status_passes;
      int planes_before = planes_taken;
      int on_pace_before = planes_on_pace;
      fill_latency = first_latency + offset;
      render(volume, $sformatf("fill latency %0d", fill_latency), 0, -1, PACED_RENDER_CYCLES);
      check_status("", 1'b1, 1'b0);
      note($sformatf("%0d passes, %0d of %0d planes began %0d cycles after the plane before",
                     status_passes - passes_before, planes_on_pace - on_pace_before, planes_taken - planes_before,
                     fill_pace));
    end
    if (requests_seen == requests || planes_on_pace == on_pace) begin
      fail($sformatf("the paced renders made %0d requests and %0d planes at a %0d-cycle pitch",
                     requests_seen - requests, planes_on_pace - on_pace, fill_pace));
    end
    fill_pace = pace_before;
    check_status("after the paced fills");
  endtask

  // One case rendered twice under the current port settings
  task automatic test_plain(string name);
    load_case(name, 0, "");
    power_up();
    start_phase({name, " build"});
    build_volume(0);
    render_and_repeat_alone(0);
  endtask

  task automatic test_misses();
    fill_latency = 400;
    fill_jitter = 200;
    fill_spacing = 3;
    test_plain("misses");
  endtask

  task automatic test_contend();
    fill_latency = 0;
    test_plain("contend");
    start_phase("slots build");
    load_case("slots", 1, "");
    build_volume(1);
    slot_sweeps(1);
    id_rounds(1);
    park_rounds(1);

    // Replace every slot once more, after the park rounds have moved the waiter counts
    start_phase("last sweep");
    render(1, "lane 0 alone on a new tag", packet_count[1] - layout[1][0], layout[1][0], 20000);
    check_status("after the slot tests");
  endtask

  // Find the brick that holds a lane's entry
  function automatic logic [11:0] entry_brick(logic [447:0] packet, int lane);
    logic [59:0] entry = packet[108*lane +: 60];
    return {entry[59:56], entry[39:36], entry[19:16]};
  endfunction

  // Sweep all 64 slots with lone lanes, each lane in turn
  task automatic slot_sweeps(int volume);
    int size = layout[volume][0];
    start_phase("lone-lane sweeps");
    for (int sweep = 0; sweep < layout[volume][1]; sweep++) begin
      render(volume, $sformatf("sweep %0d with lane %0d alone", sweep, sweep % 4), size * sweep, size, 20000);
    end
  endtask

  // Fill all 16 IDs with the pixel port stalled, let one pixel leave, and expect exactly one more packet in.
  // Round r releases ID r first, so that each ID in turn is the only free one.
  task automatic id_rounds(int volume);
    int first = layout[volume][0] * layout[volume][1];
    int size = layout[volume][3];
    start_phase("ID rounds");
    fill_latency = ID_FILL_LATENCY;
    for (int round = 0; round < layout[volume][2]; round++) begin
      int base = first + size * round;
      int accepted;
      longint start = cycle;
      pix_stall = 100;
      queue_rays(volume, base, size);
      while (in_flight.size() < PACKET_IDS) begin
        tick();
        if (cycle - start > 20000) begin
          fail($sformatf("ID round %0d: only %0d packets in flight", round, in_flight.size()));
          report_state();
          finish_run();
        end
      end
      tick(ID_SETTLE_CYCLES);
      accepted = packets_accepted;
      if (!pix_valid || ray_ready) begin
        fail($sformatf("ID round %0d: pix_valid %b and ray_ready %b with every ID in use", round, pix_valid, ray_ready));
      end

      // Release one pixel, which must be that of the packet without rays
      ready_force = 1;
      tick(3);
      if (last_pixel_address != pixel_address(volume, base + round)) begin
        fail($sformatf("ID round %0d: the first pixel out is for address %04h, expected %04h", round,
                       last_pixel_address, pixel_address(volume, base + round)));
      end
      tick(40);
      if (packets_accepted != accepted + 1) begin
        fail($sformatf("ID round %0d: %0d packets accepted after one pixel left, expected 1", round,
                       packets_accepted - accepted));
      end
      pix_stall = 0;
      wait_idle($sformatf("ID round %0d", round), 20000);
      note($sformatf("round %0d: ID %0d freed alone, one packet taken, done in %0d cycles", round, round,
                     cycle - start));
    end
    fill_latency = 0;
  endtask

  // Park a packet on a slot in each cycle around the end of that slot's fill. The first packet of a trial
  // misses the slot below on lane 0 and the slot itself on lane 1, and waits on the slot below, whose fill
  // comes last. The second packet needs the slot alone and is offered one cycle later in each trial.
  task automatic park_rounds(int volume);
    int first = layout[volume][0] * layout[volume][1] + layout[volume][2] * layout[volume][3];
    int trials = layout[volume][5];
    start_phase("park rounds");
    fill_any_order = 1'b1;
    late_cycles = PARK_LATE_CYCLES;
    for (int slot_index = 0; slot_index < layout[volume][4]; slot_index++) begin
      longint start = cycle;
      logic [11:0] brick;
      for (int trial = 0; trial < trials; trial++) begin
        int pair = first + 2 * (slot_index * trials + trial);
        longint offered = cycle;
        logic [447:0] packet = ray_packet(volume, pair);
        brick = entry_brick(packet, 1);
        late_brick = int'(entry_brick(packet, 0));
        watch_brick = int'(brick);
        watch_cycle = -1;
        queue_rays(volume, pair, 1);
        while (watch_cycle < 0) begin
          tick();
          if (cycle - offered > 5000) begin
            fail($sformatf("park trial %0d: brick %03h not filled after 5000 cycles", trial, brick));
            report_state();
            finish_run();
          end
        end
        while (cycle < watch_cycle + PARK_OFFSET_FIRST + trial) begin
          tick();
        end
        queue_rays(volume, pair + 1, 1);
        wait_idle($sformatf("park trial %0d", trial), 5000);
      end
      note($sformatf("slot %0d: %0d trials in %0d cycles", brick_slot(brick), trials, cycle - start));
    end
    fill_any_order = 1'b0;
    late_brick = -1;
    watch_brick = -1;
  endtask

  task automatic test_slotshare();
    fill_latency = 0;
    fill_jitter = 40;
    test_plain("slotshare");

    // Render sixteen single-lane packets whose bricks share one slot, with fills at full rate
    load_case("pinned", 1, "");
    start_phase("pinned build");
    fill_jitter = 0;
    build_volume(1);
    start_phase("pinned slot");

    // Expect every brick at the fabric's pace, at full rate, paced and paced in part at each phase of the loop,
    // because no lane hits while its only slot fills, so no pass may defer a plane write
    pitch_check = 1'b1;
    render(1, "packets on one slot", 0, -1, PINNED_RENDER_CYCLES);
    check_status("after the packets on one slot");
    paced_fills(1, 0);

    // Pace only the first four planes of each brick, so that passes held in phase with paced planes would defer
    // a plane that comes at full rate
    paced_planes = 4;
    paced_fills(1, 0);
    paced_planes = 8;
    pitch_check = 1'b0;
    note($sformatf("%0d planes and %0d bricks timed", planes_checked, bricks_checked));
    if (planes_checked == 0 || bricks_checked == 0) begin
      fail("no brick plane was timed on the pinned slot");
    end
  endtask

  task automatic test_faces();
    fill_latency = 20;
    test_plain("faces");
  endtask

  task automatic test_backpressure();
    ray_gap = 40;
    fill_gap = 40;
    fill_latency = 10;
    fill_jitter = 60;
    req_stall = 50;
    pix_stall = 50;
    pix_burst = 300;
    test_plain("small");
  endtask

  task automatic test_random();
    ray_gap = $urandom_range(60, 0);
    fill_gap = $urandom_range(60, 0);
    fill_spacing = $urandom_range(2, 0);
    fill_latency = $urandom_range(100, 0);
    fill_jitter = $urandom_range(100, 0);
    req_stall = $urandom_range(70, 0);
    pix_stall = $urandom_range(70, 0);
    pix_burst = $urandom_range(200, 0);
    note($sformatf("seed %0d: ray gap %0d%%, fill gap %0d%%, spacing %0d, latency %0d+%0d, req stall %0d%%, pix stall %0d%%",
                   seed, ray_gap, fill_gap, fill_spacing, fill_latency, fill_jitter, req_stall, pix_stall));
    test_plain("random");
  endtask

  // Lone lanes that jump through empty space, whose passes follow from the distance image alone
  task automatic test_jumps();
    logic [191:0] settings;
    logic [31:0] samples_before;
    logic [31:0] passes_before;
    int limit = 4095;
    int first;
    int tried = 0;
    longint expected = 0;
    load_case("random", 0, "");
    $readmemh(case_file("random", "dist", ""), dist_words);
    power_up();

    // Render no case packet, so the step limit can be the largest
    start_phase("jumps build");
    settings = case_config[0];
    settings[56 +: 16] = 16'(limit);
    program_config(settings, "random with the largest step limit");
    send_occupancy(0);
    while (!ray_ready) begin
      tick();
    end
    check_status("before the jumps");
    samples_before = status_samples;
    passes_before = status_passes;

    // Draw lone lanes, in turn on each lane, with steps of 0.25 to 1 voxel
    start_phase("jumps");
    first = packet_count[0];
    for (int probe = 0; probe < JUMP_LANES; probe++) begin
      int index = first + probe;
      int lane = probe % 4;
      int passes = -1;
      logic [447:0] packet;
      logic [127:0] pixel;
      while (passes < 0) begin
        logic [59:0] entry;
        logic [47:0] step;
        bit long_enough = 1'b0;
        tried++;
        for (int axis = 0; axis < 3; axis++) begin
          int component = $urandom_range(2 * JUMP_STEP_MAX, 0) - JUMP_STEP_MAX;
          entry[20*axis +: 20] = 20'($urandom_range(127 * 8192 - 1, 0));
          step[16*axis +: 16] = 16'(component);
          long_enough |= component >= JUMP_STEP_MIN || component <= -JUMP_STEP_MIN;
        end
        if (long_enough) begin
          passes = jump_passes(entry, step, limit);
        end
        packet = '0;
        packet[108*lane +: 60] = entry;
        packet[108*lane + 60 +: 48] = step;
      end
      packet[447:432] = 16'h8000 + 16'(probe);
      pixel[127:112] = packet[447:432];
      for (int other = 0; other < 4; other++) begin
        pixel[28*other +: 28] = {8'hff, 10'd0, 10'd0};
      end
      rays_a[index] = packet;
      pixels_a[index] = pixel;
      expected += passes;

      // Offer each lane alone, and compare the counters after each batch
      queue_rays(0, index, 1);
      wait_idle("lone lane", 20000);
      if (probe % JUMP_BATCH == JUMP_BATCH - 1) begin
        check_status("", 1'b1, 1'b0);
        check_counter_growth($sformatf("lanes %0d to %0d", probe + 1 - JUMP_BATCH, probe), samples_before, passes_before, 0,
                             expected, 1'b1);
        samples_before = status_samples;
        passes_before = status_passes;
        expected = 0;
      end
    end
    note($sformatf("%0d lone lanes of %0d drawn jumped through empty space", JUMP_LANES, tried));
    check_status("after the jumps");
  endtask

  // Two volumes in a row
  task automatic test_volumes();
    longint offered;
    int waiting;
    int requests;
    int count;
    bit repeated = 1'b0;
    load_case("volumes", 0, "");
    load_case("volumes", 1, "2");
    fill_latency = 30;
    power_up();

    start_phase("first volume");
    build_volume(0);
    queue_rays(0, 0, packet_count[0]);

    // Shift the second configuration in during the build and update it once the first packet is in
    ring_shift(case_config[1]);
    while (packets_accepted == 0) begin
      tick();
    end
    update_config(case_config[1], case_name[1]);
    note($sformatf("%0d pixels of %0d were out after the update", pixels_received, packet_count[0]));
    wait_idle("first volume");
    check_status("with the second configuration pending");
    repeat_alone(0);

    // Find leading packets that render together without a miss, dropping the last one while slots collide
    start_phase("first volume again");
    count = packet_count[0];
    forever begin
      requests = requests_seen;
      render(0, $sformatf("%0d packets", count), 0, count);
      if (requests_seen == requests) begin
        break;
      end
      if (!repeated) begin
        repeated = 1'b1;
        continue;
      end
      if (count == 1) begin
        fail("packet 0 alone misses on every render");
        finish_run();
      end
      count--;
      repeated = 1'b0;
    end
    note($sformatf("packets 0 to %0d render with every brick resident", count - 1));

    // Offer the next occupancy as soon as these packets are in, while their bricks stay resident
    requests = requests_seen;
    queue_rays(0, 0, count);
    while (ray_queue.size() > 0 || ray_valid) begin
      tick();
    end
    waiting = in_flight.size();
    note($sformatf("second occupancy offered with %0d packets in flight", waiting));
    if (waiting == 0) begin
      fail("every packet had left before the second occupancy was offered");
    end
    offered = cycle;
    start_phase("second volume");
    send_occupancy(1);
    note($sformatf("the first volume's last pixel left %0d cycles after the offer, beat 0 was taken after %0d and beat 2 after %0d",
                   last_pixel_cycle - offered, beat0_cycle - offered, beat2_cycle - offered));
    if (beat2_cycle <= last_pixel_cycle) begin
      fail("the second volume started before the first volume's last pixel left");
    end
    if (requests_seen != requests) begin
      fail("the packets in flight during the second occupancy made requests");
    end

    // Offer the second volume's rays at once
    queue_rays(1, 0, packet_count[1]);
    wait_idle("second volume");
    report_build();
    check_status("after two volumes");
    repeat_alone(1);

    // Start the second volume again with beat 1 offered late
    start_phase("late occupancy beat 1");
    late_occupancy(1);
  endtask

  // Offer occupancy beat 0 alone to an idle block, then a packet, and beat 1 only much later. The packet must
  // wait until the new volume is built.
  task automatic late_occupancy(int volume);
    int done = occupancies_done;
    int pixels_before = pixels_received;
    int edges = 0;
    int high = 0;
    wait_idle("before the late occupancy");
    queue_occupancy_beat(volume, 0, 1'b0, OCC_BEAT);
    while (occupancies_done == done) begin
      tick();
      edges++;

      // Check ray_ready from the third edge after the offer of beat 0
      if (edges >= 3 && ray_ready) begin
        high++;
        if (high == 1) begin
          fail($sformatf("ray_ready high %0d cycles after occupancy beat 0 was offered, beat 1 %s", edges,
                         edges <= LATE_BEAT_CYCLES ? "not yet offered" : "offered"));
        end
      end
      // Offer a packet from the fourth cycle and the other beats from cycle LATE_BEAT_CYCLES + 1
      if (edges == 3) begin
        queue_rays(volume, 0, 1);
      end
      if (edges == LATE_BEAT_CYCLES) begin
        for (int beat = 1; beat < 256; beat++) begin
          queue_occupancy_beat(volume, beat, beat == 255, OCC_BEAT);
        end
      end
      if (edges > 20000) begin
        fail("the late occupancy was not accepted after 20000 cycles");
        report_state();
        finish_run();
      end
    end
    note($sformatf("occupancy accepted %0d cycles after beat 0 was offered, ray_ready high in %0d of them", edges,
                   high));
    wait_idle("packet after the late occupancy");
    report_build();
    if (pixels_received != pixels_before + 1) begin
      fail($sformatf("%0d pixels after the late occupancy, expected 1", pixels_received - pixels_before));
    end
    check_status("after the late occupancy");
  endtask

  // Unexpected fills, stray occupancy beats and a core reset inside an occupancy
  task automatic test_errors();
    logic [11:0] stray;
    logic [127:0] head;
    int tail;
    load_case("small", 0, "");
    fill_latency = 16;
    power_up();

    start_phase("build");
    build_volume(0);
    stray = unserved_brick(0);

    start_phase("unexpected fills");
    queue_stray_brick(stray);
    queue_rays(0, 0, packet_count[0]);
    while (pixels_received < packet_count[0] / 2) begin
      tick();
    end
    queue_stray_brick(unserved_brick(0, stray));
    wait_idle("rays with unexpected fills");
    note($sformatf("%0d pixels out with two unrequested bricks on the fill stream", pixels_received));

    // Fill a resident brick again with other data, which must change nothing
    head = brick_line(0, 0);
    queue_stray_brick(head[11:0]);
    wait_idle("a second fill of a resident brick");
    render(0, "render after a second fill");
    check_status("after three unexpected fills");

    start_phase("stray occupancy beats");
    queue_occupancy_beat(0, 9, 1'b0, OCC_STRAY);
    queue_occupancy_beat(0, 3, 1'b0, OCC_STRAY);
    queue_occupancy_beat(0, 200, 1'b0, OCC_STRAY);
    queue_occupancy_beat(0, 255, 1'b1, OCC_STRAY);
    queue_occupancy_beat(0, 0, 1'b1, OCC_STRAY);
    wait_idle("stray beats", 10000);
    check_status("after five stray occupancy beats");

    // Skip beat 10, so that beat 11 ends the occupancy and every later beat is stray
    start_phase("occupancy out of order");
    for (int beat = 0; beat < 256; beat++) begin
      if (beat != 10) begin
        queue_occupancy_beat(0, beat, beat == 255, beat < 10 ? OCC_BEAT : OCC_STRAY);
      end
    end
    wait_idle("occupancy out of order", 20000);
    check_status("after an occupancy without beat 10", 1'b0);

    start_phase("core reset inside an occupancy");
    for (int beat = 0; beat < 256; beat++) begin
      queue_occupancy_beat(0, beat, beat == 255, OCC_BEAT);
    end
    while (fill_queue.size() > 156) begin
      tick();
    end
    core_reset(1'b0);
    tail = fill_queue.size() + (fill_tvalid ? 1 : 0);
    note($sformatf("core reset released with %0d occupancy beats left", tail));
    wait_idle("occupancy tail", 20000);
    check_status("after the occupancy tail", 1'b0);

    start_phase("rebuild with a brick inside the occupancy");
    access_brick = stray;
    program_config(case_config[0], case_name[0]);
    send_occupancy(0, 127);
    render(0, "render after the rebuild");
    check_status("after the rebuild");
  endtask

  // Wait until half of a case's pixels are out again
  task automatic wait_half(int volume);
    int base = pixels_received;
    while (pixels_received - base < packet_count[volume] / 2) begin
      tick();
    end
  endtask

  // After the accesses of a core reset, configure, rebuild and render
  task automatic rebuild_after_core_reset(string label);
    tick(200);
    if (access_ray >= 0 && (ray_queue.size() != 0 || !ray_valid)) begin
      fail("the ray packet offered across a core reset was not held at the port");
    end
    program_config(case_config[0], label);
    wait_fills();
    check_status({"after ", label}, 1'b0);
    send_occupancy(0);
    queue_rays(0, 0, packet_count[0], access_ray);
    wait_idle({"render after ", label});
    report_build();
    check_status({"after ", label, " and a rebuild"});
  endtask

  // Resets alone, together, in mid-traffic and during a configuration crossing
  task automatic test_resets();
    logic [191:0] trial;
    load_case("small", 0, "");
    fill_latency = 12;
    fill_jitter = 20;
    ray_gap = 20;
    pix_stall = 20;
    power_up();
    access_brick = unserved_brick(0);

    // Read the segment's reset values before any shift-in
    start_phase("shift-out after a ring reset");
    ring_reset_values();

    start_phase("build");
    build_volume(0);
    render(0, "first render");
    check_status("after the first render");

    start_phase("core reset in mid-traffic");
    queue_rays(0, 0, packet_count[0]);
    wait_half(0);
    core_reset();
    rebuild_after_core_reset("the core reset");

    // Keep the core's configuration through a ring reset, shifting from the first ring edge after it
    start_phase("ring reset in mid-traffic");
    queue_rays(0, 0, packet_count[0]);
    wait_half(0);
    ring_reset();
    ring_shift_after_reset();
    wait_idle("render through the ring reset");
    check_status("after the ring reset");
    send_occupancy(0);
    render(0, "volume built after the ring reset");

    start_phase("both resets in mid-traffic");
    queue_rays(0, 0, packet_count[0]);
    wait_half(0);
    fork
      core_reset();
      begin
        ring_reset();
        ring_shift_after_reset();
      end
    join
    rebuild_after_core_reset("both resets");

    // Ring reset in each ring cycle of a configuration crossing
    start_phase("ring reset across a configuration crossing");
    trial = case_config[0];
    for (int delay = 0; delay < 10; delay++) begin
      trial[7:0] = 8'($urandom());
      trial[51:48] = case_config[0][51:48] ^ 4'(delay + 1);
      ring_shift(trial);
      ring_update();
      ring_tick(delay);
      ring_reset();
      ring_tick(4);
    end
    program_config(case_config[0], "after the ring reset sweep");
    send_occupancy(0);
    render(0, "after the ring reset sweep");

    // Core reset in each core cycle of a configuration crossing
    start_phase("core reset across a configuration crossing");
    trial[51:48] = ~case_config[0][51:48];
    ring_shift(trial);
    for (int delay = 0; delay < 56; delay++) begin
      ring_update();
      tick(delay);
      core_reset(1'b0);
      ring_tick(CROSSING_RING_CYCLES);
    end
    program_config(case_config[0], "after the core reset sweep");
    send_occupancy(0);
    render(0, "after the core reset sweep");
    check_status("at the end");
  endtask

  // Watchdog on the whole run
  initial begin
    longint limit = 3000000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: the run is not done after %0d cycles", limit));
    report_state();
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("fill_pace=%d", fill_pace));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    foreach (slot_brick[i]) begin
      slot_brick[i] = -1;
    end
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "xview": test_xview();
      "misses": test_misses();
      "contend": test_contend();
      "slotshare": test_slotshare();
      "faces": test_faces();
      "volumes": test_volumes();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "random": test_random();
      "jumps": test_jumps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

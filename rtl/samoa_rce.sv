// Samoa-RCE volume ray-cast engine

module samoa_rce #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Ray packets
  input  logic         ray_valid,
  input  logic [447:0] ray_data,
  output logic         ray_ready,

  // Brick and occupancy fill
  input  logic         fill_tvalid,
  input  logic [127:0] fill_tdata,
  input  logic [12:0]  fill_tuser,
  input  logic         fill_tlast,
  output logic         fill_tready,

  // Brick requests
  output logic         req_valid,
  output logic [15:0]  req_data,
  input  logic         req_ready,

  // Pixels
  output logic         pix_valid,
  output logic [127:0] pix_data,
  input  logic         pix_ready,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   ring_ctl,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // Scan, with the chains stitched in the netlist
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // Resets
  logic clk_reset;
  logic ring_clk_reset;
  logic core_rst_n;
  logic ring_side_rst_n;

  // Ray input to the loop
  logic         new_valid;
  logic [3:0]   new_id;
  logic [3:0]   new_mask;
  logic [239:0] new_entry;
  logic [191:0] new_step;
  logic         new_take;
  logic         ids_busy;
  logic         init_valid;
  logic [3:0]   init_id;
  logic [15:0]  init_pixaddr;

  // Parking and wake-up
  logic         wk_valid;
  logic [511:0] wk_packet;
  logic [5:0]   wk_slot;
  logic         wk_take;
  logic         pk_room;
  logic         pk_park;
  logic         pk_write;
  logic [511:0] pk_packet;
  logic [5:0]   rec_slot;
  logic         rec_woken;
  logic         wake_fill;
  logic [5:0]   wake_fill_slot;
  logic         wake_zero;
  logic [5:0]   wake_zero_slot;
  logic [3:0]   wake_fill_count;
  logic [3:0]   wake_zero_count;

  // Residency lookup
  logic         lk_valid;
  logic         lk_pass;
  logic [3:0]   lk_id;
  logic [3:0]   lk_active;
  logic [191:0] lk_allow;
  logic         lk_woke;
  logic [5:0]   lk_wait_slot;
  logic [3:0]   lk_hit;
  logic         lk_can_wait;
  logic         lk_oldest;

  // Requests
  logic         rq_valid;
  logic [11:0]  rq_brick;
  logic         rq_ready;

  // Samples and exits
  logic         smp_valid;
  logic [3:0]   smp_id;
  logic [3:0]   smp_lanes;
  logic [179:0] smp_coord;
  logic [47:0]  smp_step;
  logic         exit_valid;
  logic [3:0]   exit_id;
  logic [63:0]  lane_done;
  logic         pix_sent;
  logic [3:0]   pix_sent_id;

  // Fill and residency state
  logic         fill_write_next;
  logic         fill_defer;
  logic         fill_wr_en;
  logic         fill_wr_parity;
  logic [7:0]   fill_wr_addr;
  logic [511:0] fill_wr_data;
  logic         fill_done;
  logic [5:0]   fill_done_slot;
  logic [63:0]  res_pending;
  logic [383:0] res_tag;
  logic         loop_idle;
  logic         occ_offered;
  logic         vol_start;
  logic         vol_built;

  // Occupancy, scratch and distance writes
  logic          occ_valid;
  logic [7:0]    occ_beat;
  logic [127:0]  occ_data;
  logic          occ_ready;
  logic          occ_abort;
  logic          scr_en;
  logic [7:0]    scr_ce;
  logic [7:0]    scr_we;
  logic [63:0]   scr_addr;
  logic [1023:0] scr_wdata;
  logic [1023:0] scr_rdata;
  logic [3:0]    dist_we;
  logic [7:0]    dist_addr;
  logic [127:0]  dist_wdata;

  // Sampler lanes
  logic [LANES-1:0]    sample_valid;
  logic [3:0]          sample_id;
  logic [LANES*2-1:0]  sample_lane;
  logic [LANES*12-1:0] sample_step;
  logic [LANES*64-1:0] sample_voxels;
  logic [LANES*24-1:0] sample_fraction;
  logic [LANES*8-1:0]  density;
  logic [LANES*10-1:0] alpha;

  // Pixel formation
  logic         pixel_valid;
  logic [127:0] pixel_data;
  logic [3:0]   pixel_id;

  // Configuration and events
  logic [7:0]   cfg_ramp_low;
  logic [7:0]   cfg_ramp_gain;
  logic [9:0]   cfg_ramp_max;
  logic [9:0]   cfg_threshold;
  logic [3:0]   cfg_volume;
  logic [11:0]  cfg_step_limit;
  logic [2:0]   ev_samples;
  logic         ev_pass;
  logic         ev_packet;
  logic         ev_miss;
  logic         ev_unexpected;
  logic         ev_occ_drop;

  assign scan_out = '0;

  // Synchronize both resets
  samoa_clock_gate u_gate_reset (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_reset)
  );

  samoa_reset_sync u_reset_core (
    .clk       (clk_reset),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  samoa_clock_gate u_gate_ring_reset (
    .clk         (ring_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (ring_clk_reset)
  );

  samoa_reset_sync u_reset_ring (
    .clk       (ring_clk_reset),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_side_rst_n)
  );

  // Loop side
  samoa_ray_in u_ray_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ray_valid      (ray_valid),
    .ray_data       (ray_data),
    .ray_ready      (ray_ready),
    .vol_built      (vol_built),
    .occ_offered    (occ_offered),
    .cfg_step_limit (cfg_step_limit),
    .new_valid      (new_valid),
    .new_id         (new_id),
    .new_mask       (new_mask),
    .new_entry      (new_entry),
    .new_step       (new_step),
    .new_take       (new_take),
    .init_valid     (init_valid),
    .init_id        (init_id),
    .init_pixaddr   (init_pixaddr),
    .pix_sent       (pix_sent),
    .pix_sent_id    (pix_sent_id),
    .ids_busy       (ids_busy),
    .ev_packet      (ev_packet)
  );

  samoa_step_loop #(
    .LANES (LANES)
  ) u_step_loop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .new_valid       (new_valid),
    .new_id          (new_id),
    .new_mask        (new_mask),
    .new_entry       (new_entry),
    .new_step        (new_step),
    .new_take        (new_take),
    .wk_valid        (wk_valid),
    .wk_packet       (wk_packet),
    .wk_slot         (wk_slot),
    .wk_take         (wk_take),
    .pk_room         (pk_room),
    .pk_park         (pk_park),
    .pk_write        (pk_write),
    .pk_packet       (pk_packet),
    .lk_valid        (lk_valid),
    .lk_pass         (lk_pass),
    .lk_id           (lk_id),
    .lk_active       (lk_active),
    .lk_allow        (lk_allow),
    .lk_woke         (lk_woke),
    .lk_wait_slot    (lk_wait_slot),
    .lk_hit          (lk_hit),
    .lk_can_wait     (lk_can_wait),
    .lk_oldest       (lk_oldest),
    .smp_valid       (smp_valid),
    .smp_id          (smp_id),
    .smp_lanes       (smp_lanes),
    .smp_coord       (smp_coord),
    .smp_step        (smp_step),
    .exit_valid      (exit_valid),
    .exit_id         (exit_id),
    .lane_done       (lane_done),
    .pix_sent        (pix_sent),
    .fill_write_next (fill_write_next),
    .fill_defer      (fill_defer),
    .dist_we         (dist_we),
    .dist_addr       (dist_addr),
    .dist_wdata      (dist_wdata),
    .cfg_step_limit  (cfg_step_limit),
    .ev_samples      (ev_samples),
    .ev_pass         (ev_pass)
  );

  samoa_residency u_residency (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_pass         (lk_pass),
    .lk_id           (lk_id),
    .lk_active       (lk_active),
    .lk_allow        (lk_allow),
    .lk_woke         (lk_woke),
    .lk_wait_slot    (lk_wait_slot),
    .lk_hit          (lk_hit),
    .lk_can_wait     (lk_can_wait),
    .lk_oldest       (lk_oldest),
    .pk_write        (pk_write),
    .rec_slot        (rec_slot),
    .rec_woken       (rec_woken),
    .new_take        (new_take),
    .new_id          (new_id),
    .exit_valid      (exit_valid),
    .exit_id         (exit_id),
    .ids_busy        (ids_busy),
    .wake_fill       (wake_fill),
    .wake_fill_slot  (wake_fill_slot),
    .wake_zero       (wake_zero),
    .wake_zero_slot  (wake_zero_slot),
    .wake_fill_count (wake_fill_count),
    .wake_zero_count (wake_zero_count),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .vol_start       (vol_start),
    .res_pending     (res_pending),
    .res_tag         (res_tag),
    .loop_idle       (loop_idle),
    .rq_valid        (rq_valid),
    .rq_brick        (rq_brick),
    .rq_ready        (rq_ready),
    .ev_miss         (ev_miss)
  );

  samoa_park u_park (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wk_valid        (wk_valid),
    .wk_packet       (wk_packet),
    .wk_slot         (wk_slot),
    .wk_take         (wk_take),
    .pk_room         (pk_room),
    .pk_park         (pk_park),
    .pk_write        (pk_write),
    .pk_packet       (pk_packet),
    .rec_slot        (rec_slot),
    .rec_woken       (rec_woken),
    .wake_fill       (wake_fill),
    .wake_fill_slot  (wake_fill_slot),
    .wake_zero       (wake_zero),
    .wake_zero_slot  (wake_zero_slot),
    .wake_fill_count (wake_fill_count),
    .wake_zero_count (wake_zero_count)
  );

  samoa_req_tx u_req_tx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rq_valid   (rq_valid),
    .rq_brick   (rq_brick),
    .rq_ready   (rq_ready),
    .cfg_volume (cfg_volume),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready)
  );

  // Sample side
  samoa_fill_rx #(
    .LANES (LANES)
  ) u_fill_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_tvalid     (fill_tvalid),
    .fill_tdata      (fill_tdata),
    .fill_tuser      (fill_tuser),
    .fill_tlast      (fill_tlast),
    .fill_tready     (fill_tready),
    .occ_valid       (occ_valid),
    .occ_beat        (occ_beat),
    .occ_data        (occ_data),
    .occ_ready       (occ_ready),
    .occ_abort       (occ_abort),
    .loop_idle       (loop_idle),
    .res_pending     (res_pending),
    .res_tag         (res_tag),
    .occ_offered     (occ_offered),
    .vol_start       (vol_start),
    .fill_write_next (fill_write_next),
    .fill_defer      (fill_defer),
    .fill_wr_en      (fill_wr_en),
    .fill_wr_parity  (fill_wr_parity),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .ev_unexpected   (ev_unexpected),
    .ev_occ_drop     (ev_occ_drop)
  );

  samoa_voxel_cache #(
    .LANES (LANES)
  ) u_voxel_cache (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_id          (smp_id),
    .smp_lanes       (smp_lanes),
    .smp_coord       (smp_coord),
    .smp_step        (smp_step),
    .fill_wr_en      (fill_wr_en),
    .fill_wr_parity  (fill_wr_parity),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .scr_en          (scr_en),
    .scr_ce          (scr_ce),
    .scr_we          (scr_we),
    .scr_addr        (scr_addr),
    .scr_wdata       (scr_wdata),
    .scr_rdata       (scr_rdata),
    .sample_valid    (sample_valid),
    .sample_id       (sample_id),
    .sample_lane     (sample_lane),
    .sample_step     (sample_step),
    .sample_voxels   (sample_voxels),
    .sample_fraction (sample_fraction)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sampler
    samoa_sampler u_sampler (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .sample_valid  (sample_valid[lane]),
      .voxels        (sample_voxels[64*lane +: 64]),
      .fraction      (sample_fraction[24*lane +: 24]),
      .cfg_ramp_low  (cfg_ramp_low),
      .cfg_ramp_gain (cfg_ramp_gain),
      .cfg_ramp_max  (cfg_ramp_max),
      .density       (density[8*lane +: 8]),
      .alpha         (alpha[10*lane +: 10])
    );
  end

  samoa_compositor #(
    .LANES (LANES)
  ) u_compositor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_id     (sample_id),
    .sample_lane   (sample_lane),
    .sample_step   (sample_step),
    .density       (density),
    .alpha         (alpha),
    .cfg_threshold (cfg_threshold),
    .init_valid    (init_valid),
    .init_id       (init_id),
    .init_pixaddr  (init_pixaddr),
    .exit_valid    (exit_valid),
    .exit_id       (exit_id),
    .lane_done     (lane_done),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_id      (pixel_id)
  );

  samoa_pix_out u_pix_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_id    (pixel_id),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .pix_sent    (pix_sent),
    .pix_sent_id (pix_sent_id)
  );

  // Distance field
  samoa_dist_build u_dist_build (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .occ_valid  (occ_valid),
    .occ_beat   (occ_beat),
    .occ_data   (occ_data),
    .occ_ready  (occ_ready),
    .occ_abort  (occ_abort),
    .vol_start  (vol_start),
    .scr_en     (scr_en),
    .scr_ce     (scr_ce),
    .scr_we     (scr_we),
    .scr_addr   (scr_addr),
    .scr_wdata  (scr_wdata),
    .scr_rdata  (scr_rdata),
    .dist_we    (dist_we),
    .dist_addr  (dist_addr),
    .dist_wdata (dist_wdata),
    .vol_built  (vol_built)
  );

  // Configuration and status
  samoa_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .scan_en        (scan_en),
    .ring_ctl       (ring_ctl),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .vol_start      (vol_start),
    .vol_built      (vol_built),
    .ids_busy       (ids_busy),
    .ev_samples     (ev_samples),
    .ev_pass        (ev_pass),
    .ev_packet      (ev_packet),
    .ev_miss        (ev_miss),
    .ev_unexpected  (ev_unexpected),
    .ev_occ_drop    (ev_occ_drop),
    .cfg_ramp_low   (cfg_ramp_low),
    .cfg_ramp_gain  (cfg_ramp_gain),
    .cfg_ramp_max   (cfg_ramp_max),
    .cfg_threshold  (cfg_threshold),
    .cfg_volume     (cfg_volume),
    .cfg_step_limit (cfg_step_limit)
  );

endmodule

// Configuration ring

module samoa_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // Ring port
  input  logic [1:0]  ring_ctl,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // Volume and traffic state
  input  logic        vol_start,
  input  logic        vol_built,
  input  logic        ids_busy,

  // Events
  input  logic [2:0]  ev_samples,
  input  logic        ev_pass,
  input  logic        ev_packet,
  input  logic        ev_miss,
  input  logic        ev_unexpected,
  input  logic        ev_occ_drop,

  // Active configuration
  output logic [7:0]  cfg_ramp_low,
  output logic [7:0]  cfg_ramp_gain,
  output logic [9:0]  cfg_ramp_max,
  output logic [9:0]  cfg_threshold,
  output logic [3:0]  cfg_volume,
  output logic [11:0] cfg_step_limit
);

  logic         cfg_req;
  logic [51:0]  cfg_data;
  logic         cfg_ack;
  logic         status_req;
  logic [114:0] status_data;
  logic         status_ack;

  samoa_ring_link u_link (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .ring_ctl    (ring_ctl),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack)
  );

  samoa_ring_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack),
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

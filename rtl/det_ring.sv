// Configuration ring node with its configuration and status crossings into the core.
module det_ring (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst,         // synchronous, active high
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,         // synchronous, active high
  input  logic        scan_en,
  output logic [15:0] cfg_mod,          // newest valid committed word
  output logic [15:0] cfg_noise,
  output logic        cfg_settled,      // the core may bind the word
  input  logic [15:0] stat_symbols,
  input  logic [15:0] stat_framing,
  input  logic [15:0] stat_dropped
);

  // RING NODE
  logic [15:0] shadow_mod;
  logic [15:0] shadow_noise;
  logic        commit;
  logic        held_cfg_valid;
  logic [31:0] held_cfg;
  logic [79:0] stat_copy;

  det_ring_node u_node (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .scan_en         (scan_en),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .shadow_mod      (shadow_mod),
    .shadow_noise    (shadow_noise),
    .commit          (commit),
    .committed_valid (held_cfg_valid),
    .committed_cfg   (held_cfg),
    .stat_copy       (stat_copy)
  );

  // CROSSINGS
  logic [31:0] core_cfg;

  det_ring_cross u_cross (
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .commit         (commit),
    .shadow_mod     (shadow_mod),
    .shadow_noise   (shadow_noise),
    .held_cfg_valid (held_cfg_valid),
    .held_cfg       (held_cfg),
    .stat_copy      (stat_copy),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_cfg       (core_cfg),
    .core_cfg_settled (cfg_settled),
    .stat_symbols   (stat_symbols),
    .stat_framing   (stat_framing),
    .stat_dropped   (stat_dropped)
  );

  assign cfg_mod = core_cfg[31:16];
  assign cfg_noise = core_cfg[15:0];

endmodule

// Soft-output massive-MIMO uplink detector slice, top level.
module det_slice
  import det_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // SAMPLES IN
  input  logic [SAMP_W-1:0]       s_samp_tdata,
  input  logic                    s_samp_tvalid,
  output logic                    s_samp_tready,
  input  logic                    s_samp_tlast,
  input  logic [SAMP_USER_W-1:0]  s_samp_tuser,

  // CHANNEL ESTIMATES IN
  input  logic [CHAN_W-1:0]       s_chan_tdata,
  input  logic                    s_chan_tvalid,
  output logic                    s_chan_tready,
  input  logic                    s_chan_tlast,
  input  logic [CHAN_USER_W-1:0]  s_chan_tuser,

  // LLR OUT
  output logic [LLR_W-1:0]        m_llr_tdata,
  output logic                    m_llr_tvalid,
  input  logic                    m_llr_tready,
  output logic                    m_llr_tlast,
  output logic [LLR_USER_W-1:0]   m_llr_tuser,

  // CONFIGURATION RING
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [CHAINS-1:0]       scan_in,
  output logic [CHAINS-1:0]       scan_out
);

  // RESETS
  logic core_rst;
  logic ring_rst;

  det_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  det_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  // INGRESS
  logic               chan_wr_en;
  logic [1:0]         chan_wr_bank;
  logic [7:0]         chan_wr_addr;
  logic [CHAN_W-1:0]  chan_wr_data;
  logic               samp_wr_en;
  logic [6:0]         samp_wr_addr;
  logic [SAMP_W-1:0]  samp_wr_data;
  logic               set_stored;
  logic               set_stored_pair;
  logic [4:0]         set_stored_nb;
  logic               set_done;
  logic               set_done_pair;
  logic               grp_valid;
  logic               grp_ready;
  logic               grp_half;
  logic               grp_pair;
  logic [3:0]         grp_bundle;
  logic               grp_sym_last;
  logic               grp_set_last;
  logic [1:0]         grp_slot;
  logic               grp_release;
  logic [15:0]        stat_framing;
  logic [15:0]        stat_dropped;

  det_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .s_samp_tdata    (s_samp_tdata),
    .s_samp_tvalid   (s_samp_tvalid),
    .s_samp_tready   (s_samp_tready),
    .s_samp_tlast    (s_samp_tlast),
    .s_samp_tuser    (s_samp_tuser),
    .s_chan_tdata    (s_chan_tdata),
    .s_chan_tvalid   (s_chan_tvalid),
    .s_chan_tready   (s_chan_tready),
    .s_chan_tlast    (s_chan_tlast),
    .s_chan_tuser    (s_chan_tuser),
    .chan_wr_en      (chan_wr_en),
    .chan_wr_bank    (chan_wr_bank),
    .chan_wr_addr    (chan_wr_addr),
    .chan_wr_data    (chan_wr_data),
    .samp_wr_en      (samp_wr_en),
    .samp_wr_addr    (samp_wr_addr),
    .samp_wr_data    (samp_wr_data),
    .set_stored      (set_stored),
    .set_stored_pair (set_stored_pair),
    .set_stored_nb   (set_stored_nb),
    .set_done        (set_done),
    .set_done_pair   (set_done_pair),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_half        (grp_half),
    .grp_pair        (grp_pair),
    .grp_bundle      (grp_bundle),
    .grp_sym_last    (grp_sym_last),
    .grp_set_last    (grp_set_last),
    .grp_slot        (grp_slot),
    .grp_release     (grp_release),
    .stat_framing    (stat_framing),
    .stat_dropped    (stat_dropped)
  );

  // CHANNEL BANKS
  logic               chan_rd_en;
  logic [1:0]         chan_rd_bank;
  logic [7:0]         chan_rd_addr;
  logic [CHAN_W-1:0]  chan_rd_data;

  det_chan_mem u_chan_mem (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (chan_wr_en),
    .wr_bank   (chan_wr_bank),
    .wr_addr   (chan_wr_addr),
    .wr_data   (chan_wr_data),
    .rd_en     (chan_rd_en),
    .rd_bank   (chan_rd_bank),
    .rd_addr   (chan_rd_addr),
    .rd_data   (chan_rd_data)
  );

  // SAMPLE BUFFER
  // Bits 63:48 of every word are written as zero and never read.
  logic               samp_rd_en;
  logic [6:0]         samp_rd_addr;
  logic [63:0]        samp_rd_word;
  logic [SAMP_W-1:0]  samp_rd_data;

  det_rf_128x64 u_samp_buf (
    .clk       (core_clk),
    .test_mode (test_mode),
    .we        (samp_wr_en),
    .waddr     (samp_wr_addr),
    .wdata     ({16'd0, samp_wr_data}),
    .re        (samp_rd_en),
    .raddr     (samp_rd_addr),
    .rdata     (samp_rd_word)
  );

  assign samp_rd_data = samp_rd_word[SAMP_W-1:0];

  // CORE
  logic [15:0]        cfg_mod;
  logic [15:0]        cfg_noise;
  logic               cfg_settled;
  logic               llr_valid;
  logic [LLR_W-1:0]   llr_data;
  logic [2:0]         llr_user;
  logic               llr_last;
  logic [1:0]         llr_slot;
  logic               egress_room;

  det_core u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .chan_rd_en      (chan_rd_en),
    .chan_rd_bank    (chan_rd_bank),
    .chan_rd_addr    (chan_rd_addr),
    .chan_rd_data    (chan_rd_data),
    .samp_rd_en      (samp_rd_en),
    .samp_rd_addr    (samp_rd_addr),
    .samp_rd_data    (samp_rd_data),
    .set_stored      (set_stored),
    .set_stored_pair (set_stored_pair),
    .set_stored_nb   (set_stored_nb),
    .set_done        (set_done),
    .set_done_pair   (set_done_pair),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_half        (grp_half),
    .grp_pair        (grp_pair),
    .grp_bundle      (grp_bundle),
    .grp_sym_last    (grp_sym_last),
    .grp_set_last    (grp_set_last),
    .grp_slot        (grp_slot),
    .grp_release     (grp_release),
    .cfg_mod         (cfg_mod),
    .cfg_noise       (cfg_noise),
    .cfg_settled     (cfg_settled),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_user        (llr_user),
    .llr_last        (llr_last),
    .llr_slot        (llr_slot),
    .egress_room     (egress_room)
  );

  // EGRESS
  logic [15:0]        stat_symbols;

  det_egress u_egress (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_user     (llr_user),
    .llr_last     (llr_last),
    .llr_slot     (llr_slot),
    .egress_room  (egress_room),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (m_llr_tready),
    .m_llr_tlast  (m_llr_tlast),
    .m_llr_tuser  (m_llr_tuser),
    .stat_symbols (stat_symbols)
  );

  // CONFIGURATION RING
  det_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .cfg_mod        (cfg_mod),
    .cfg_noise      (cfg_noise),
    .cfg_settled    (cfg_settled),
    .stat_symbols   (stat_symbols),
    .stat_framing   (stat_framing),
    .stat_dropped   (stat_dropped)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL drives the outputs low.
  assign scan_out = '0;

endmodule

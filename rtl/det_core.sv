// Detector core: sequencer, MAC array, projection, reciprocal and LLR units with their memories.
module det_core
  import det_pkg::*;
(
  input  logic               clk,
  input  logic               rst,              // synchronous, active high
  input  logic               test_mode,
  input  logic               scan_en,

  // CHANNEL BANK READ, data three cycles after the request
  output logic               chan_rd_en,
  output logic [1:0]         chan_rd_bank,
  output logic [7:0]         chan_rd_addr,
  input  logic [CHAN_W-1:0]  chan_rd_data,

  // SAMPLE BUFFER READ, data three cycles after the request
  output logic               samp_rd_en,
  output logic [6:0]         samp_rd_addr,
  input  logic [SAMP_W-1:0]  samp_rd_data,

  // CHANNEL SETS
  input  logic               set_stored,       // pulse: a whole set is in its bank pair
  input  logic               set_stored_pair,  // 0 for A, 1 for B
  input  logic [4:0]         set_stored_nb,    // bundles, 1 to 16
  output logic               set_done,         // pulse: the set's last group has left the LLR unit
  output logic               set_done_pair,

  // GROUPS
  input  logic               grp_valid,
  output logic               grp_ready,        // descriptor taken when its matched filter starts
  input  logic               grp_half,         // sample buffer half
  input  logic               grp_pair,         // bank pair of its set
  input  logic [3:0]         grp_bundle,
  input  logic               grp_sym_last,     // last group of its symbol
  input  logic               grp_set_last,     // first group of a new set, whose arrival frees the set before it
  input  logic [1:0]         grp_slot,
  output logic               grp_release,      // pulse: the matched filter has read its half

  // CONFIGURATION, the newest valid committed word
  input  logic [15:0]        cfg_mod,
  input  logic [15:0]        cfg_noise,
  input  logic               cfg_settled,      // Gram work may bind the word

  // LLR BEATS
  output logic               llr_valid,
  output logic [LLR_W-1:0]   llr_data,
  output logic [2:0]         llr_user,
  output logic               llr_last,
  output logic [1:0]         llr_slot,
  input  logic               egress_room       // the egress FIFO has 16 or more free entries
);

  // SEQUENCER
  logic                         chan_load;
  logic                         samp_load;
  logic                         mfb_re;
  logic [4:0]                   mfb_raddr;
  logic                         load_valid;
  logic                         load_first;
  logic [4:0]                   load_entry;
  logic                         gram_re;
  logic [7:0]                   gram_raddr;
  logic                         gram_load;
  logic                         gram_load_i;
  logic                         gram_load_j;
  logic                         pw_re;
  logic [7:0]                   pw_raddr;
  logic [127:0]                 pw_rdata;
  logic                         pw_load;
  logic                         scale_load;
  logic [1:0]                   scale_pair;
  logic [LANES-1:0][SHW-1:0]    shift_mf;
  logic [2:0]                   iss_kind;
  logic                         iss_first;
  logic                         iss_last;
  logic [1:0]                   iss_sub;
  logic                         iss_odd;
  logic [2:0]                   iss_row;
  logic                         iss_which;
  logic                         iss_half;
  logic [1:0]                   iss_pair;
  logic [3:0]                   iss_step;
  logic                         ctx_pair;
  logic [3:0]                   ctx_bundle;
  logic [15:0]                  ctx_mod;
  logic [15:0]                  ctx_noise;
  logic                         diag_idle;
  logic                         bundle_done;
  logic [1:0]                   pj_slot;
  logic                         pj_sym_last;
  logic [15:0]                  pj_mod;
  logic                         llr_busy;
  logic                         llr_group_done;

  det_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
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
    .chan_rd_en      (chan_rd_en),
    .chan_rd_bank    (chan_rd_bank),
    .chan_rd_addr    (chan_rd_addr),
    .samp_rd_en      (samp_rd_en),
    .samp_rd_addr    (samp_rd_addr),
    .chan_load       (chan_load),
    .samp_load       (samp_load),
    .mfb_re          (mfb_re),
    .mfb_raddr       (mfb_raddr),
    .load_valid      (load_valid),
    .load_first      (load_first),
    .load_entry      (load_entry),
    .gram_re         (gram_re),
    .gram_raddr      (gram_raddr),
    .gram_load       (gram_load),
    .gram_load_i     (gram_load_i),
    .gram_load_j     (gram_load_j),
    .pw_re           (pw_re),
    .pw_raddr        (pw_raddr),
    .pw_shifts       (pw_rdata[126:119]),
    .pw_load         (pw_load),
    .scale_load      (scale_load),
    .scale_pair      (scale_pair),
    .shift_mf        (shift_mf),
    .iss_kind        (iss_kind),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_sub         (iss_sub),
    .iss_odd         (iss_odd),
    .iss_row         (iss_row),
    .iss_which       (iss_which),
    .iss_half        (iss_half),
    .iss_pair        (iss_pair),
    .iss_step        (iss_step),
    .ctx_pair        (ctx_pair),
    .ctx_bundle      (ctx_bundle),
    .ctx_mod         (ctx_mod),
    .ctx_noise       (ctx_noise),
    .diag_idle       (diag_idle),
    .bundle_done     (bundle_done),
    .pj_slot         (pj_slot),
    .pj_sym_last     (pj_sym_last),
    .pj_mod          (pj_mod),
    .llr_busy        (llr_busy),
    .llr_group_done  (llr_group_done)
  );

  // MAC ARRAY
  logic [2*128-1:0]                gram_rdata;
  logic [3:0][2*OPW-1:0]           step_coef;
  logic [3:0][2*OPW-1:0]           step_res;
  logic [2*OPW-1:0]                delta;
  logic [LANES-1:0][SHW-1:0]       shift_gram;
  logic [LANES-1:0][PRODW-1:0]     prod_i;
  logic [LANES-1:0][PRODW-1:0]     prod_q;
  logic                            diag_done;
  logic [LANES-1:0][27:0]          diag;
  logic                            row_done;
  logic [2:0]                      row_index;
  logic [LANES-1:0][2*GRAMW-1:0]   row_entries;
  logic                            mfb_we;
  logic [4:0]                      mfb_waddr;
  logic [2*MFW-1:0]                mfb_wdata;

  det_array u_array (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .iss_kind    (iss_kind),
    .iss_first   (iss_first),
    .iss_last    (iss_last),
    .iss_sub     (iss_sub),
    .iss_odd     (iss_odd),
    .iss_row     (iss_row),
    .iss_which   (iss_which),
    .chan_load   (chan_load),
    .chan_data   (chan_rd_data),
    .samp_load   (samp_load),
    .samp_data   (samp_rd_data),
    .gram_load   (gram_load),
    .gram_data   (gram_rdata),
    .gram_load_i (gram_load_i),
    .gram_load_j (gram_load_j),
    .step_coef   (step_coef),
    .step_res    (step_res),
    .delta       (delta),
    .shift_mf    (shift_mf),
    .shift_gram  (shift_gram),
    .prod_i      (prod_i),
    .prod_q      (prod_q),
    .diag_done   (diag_done),
    .diag        (diag),
    .row_done    (row_done),
    .row_index   (row_index),
    .row_entries (row_entries),
    .mfb_we      (mfb_we),
    .mfb_waddr   (mfb_waddr),
    .mfb_wdata   (mfb_wdata)
  );

  // MF BUFFER
  logic [2*MFW-1:0] mfb_rdata;

  det_rf_32x46 u_mf_buf (
    .clk       (clk),
    .test_mode (test_mode),
    .we        (mfb_we),
    .waddr     (mfb_waddr),
    .wdata     (mfb_wdata),
    .re        (mfb_re),
    .raddr     (mfb_raddr),
    .rdata     (mfb_rdata)
  );

  // PROJECTION
  localparam logic [2:0] KIND_PASS1 = 3'd4;
  localparam logic [2:0] KIND_PASS2 = 3'd5;

  logic                iss_pass1;
  logic                iss_pass2;
  logic [4:0]          x_sel;
  logic [2*ESTW-1:0]   x_data;
  logic                final_valid;
  logic [1:0]          final_pair;

  assign iss_pass1 = iss_kind == KIND_PASS1;
  assign iss_pass2 = iss_kind == KIND_PASS2;

  det_proj u_proj (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .iss_pass1   (iss_pass1),
    .iss_pass2   (iss_pass2),
    .iss_half    (iss_half),
    .iss_sub     (iss_sub),
    .iss_which   (iss_which),
    .iss_pair    (iss_pair),
    .iss_step    (iss_step),
    .pw_load     (pw_load),
    .pw_word     (pw_rdata[76:0]),
    .load_valid  (load_valid),
    .load_first  (load_first),
    .load_entry  (load_entry),
    .load_data   (mfb_rdata),
    .prod_i      (prod_i),
    .prod_q      (prod_q),
    .step_coef   (step_coef),
    .step_res    (step_res),
    .delta       (delta),
    .x_sel       (x_sel),
    .x_data      (x_data),
    .final_valid (final_valid),
    .final_pair  (final_pair)
  );

  // LLR UNIT
  det_llr u_llr (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .final_valid  (final_valid),
    .final_pair   (final_pair),
    .x_sel        (x_sel),
    .x_data       (x_data),
    .scale_load   (scale_load),
    .scale_pair   (scale_pair),
    .scale_word   (pw_rdata[118:77]),
    .grp_slot     (pj_slot),
    .grp_sym_last (pj_sym_last),
    .grp_mod      (pj_mod),
    .egress_room  (egress_room),
    .busy         (llr_busy),
    .group_done   (llr_group_done),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_user     (llr_user),
    .llr_last     (llr_last),
    .llr_slot     (llr_slot)
  );

  // ROW SHIFTS AND PAIR WORDS
  logic               recip_start;
  logic signed [15:0] recip_sii;
  logic signed [15:0] recip_sjj;
  logic signed [31:0] recip_sij;
  logic signed [31:0] recip_sji;
  logic [3:0]         recip_bi;
  logic [3:0]         recip_bj;
  logic [27:0]        recip_di;
  logic [27:0]        recip_dj;
  logic [1:0]         recip_mod_i;
  logic [1:0]         recip_mod_j;
  logic [15:0]        recip_noise;
  logic               recip_done;
  logic [126:0]       recip_word;
  logic               pw_req;
  logic [7:0]         pw_addr;
  logic [126:0]       pw_data;
  logic               pw_grant;

  det_diag u_diag (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .diag_done   (diag_done),
    .diag        (diag),
    .shift       (shift_gram),
    .row_done    (row_done),
    .row_index   (row_index),
    .row_entries (row_entries),
    .ctx_pair    (ctx_pair),
    .ctx_bundle  (ctx_bundle),
    .ctx_mod     (ctx_mod),
    .ctx_noise   (ctx_noise),
    .recip_start (recip_start),
    .recip_sii   (recip_sii),
    .recip_sjj   (recip_sjj),
    .recip_sij   (recip_sij),
    .recip_sji   (recip_sji),
    .recip_bi    (recip_bi),
    .recip_bj    (recip_bj),
    .recip_di    (recip_di),
    .recip_dj    (recip_dj),
    .recip_mod_i (recip_mod_i),
    .recip_mod_j (recip_mod_j),
    .recip_noise (recip_noise),
    .recip_done  (recip_done),
    .recip_word  (recip_word),
    .pw_req      (pw_req),
    .pw_addr     (pw_addr),
    .pw_data     (pw_data),
    .pw_grant    (pw_grant),
    .bundle_done (bundle_done),
    .idle        (diag_idle)
  );

  det_recip u_recip (
    .clk   (clk),
    .rst   (rst),
    .scan_en (scan_en),
    .start (recip_start),
    .sii   (recip_sii),
    .sjj   (recip_sjj),
    .sij   (recip_sij),
    .sji   (recip_sji),
    .bi    (recip_bi),
    .bj    (recip_bj),
    .di    (recip_di),
    .dj    (recip_dj),
    .mod_i (recip_mod_i),
    .mod_j (recip_mod_j),
    .noise (recip_noise),
    .busy  (),
    .done  (recip_done),
    .word  (recip_word)
  );

  // PAIR-WORD BANK
  // Reads of the sequencer are fixed in the period, so they win and a
  // pair-word write waits for the next free cycle.
  assign pw_grant = !pw_re;

  det_sram_256x128 u_pair_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pw_re | pw_req),
    .we        (pw_req & ~pw_re),
    .addr      (pw_re ? pw_raddr : pw_addr),
    .wdata     ({1'b0, pw_data}),
    .rdata     (pw_rdata)
  );

  // GRAM BANKS
  logic [7:0]   gram_addr;
  logic [255:0] gram_wdata;

  assign gram_addr = gram_re ? gram_raddr : {ctx_pair, ctx_bundle, row_index};

  for (genvar k = 0; k < LANES; k++) begin : g_gram_word
    assign gram_wdata[2*GRAMW*k +: 2*GRAMW] = row_entries[k];
  end

  det_sram_256x128 u_gram_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (gram_re | row_done),
    .we        (row_done & ~gram_re),
    .addr      (gram_addr),
    .wdata     (gram_wdata[127:0]),
    .rdata     (gram_rdata[127:0])
  );

  det_sram_256x128 u_gram_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (gram_re | row_done),
    .we        (row_done & ~gram_re),
    .addr      (gram_addr),
    .wdata     (gram_wdata[255:128]),
    .rdata     (gram_rdata[255:128])
  );

  // ASSERTIONS
  // The flops start at random, so the checks wait until a reset has acted.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(gram_re && row_done))
        else $error("det_core: Gram row write and projection read in one cycle");
    end
  end

endmodule

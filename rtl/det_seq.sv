// Sequencer of group periods, Gram chunks, memory reads and channel sets.
module det_seq
  import det_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // CHANNEL SETS
  input  logic                        set_stored,
  input  logic                        set_stored_pair,
  input  logic [4:0]                  set_stored_nb,
  output logic                        set_done,
  output logic                        set_done_pair,

  // GROUPS
  input  logic                        grp_valid,
  output logic                        grp_ready,
  input  logic                        grp_half,
  input  logic                        grp_pair,
  input  logic [3:0]                  grp_bundle,
  input  logic                        grp_sym_last,
  input  logic                        grp_set_last,
  input  logic [1:0]                  grp_slot,
  output logic                        grp_release,

  // CONFIGURATION
  input  logic [15:0]                 cfg_mod,
  input  logic [15:0]                 cfg_noise,
  input  logic                        cfg_settled,

  // CHANNEL AND SAMPLE READS
  output logic                        chan_rd_en,
  output logic [1:0]                  chan_rd_bank,
  output logic [7:0]                  chan_rd_addr,
  output logic                        samp_rd_en,
  output logic [6:0]                  samp_rd_addr,
  output logic                        chan_load,      // read data valid
  output logic                        samp_load,

  // MF BUFFER READS
  output logic                        mfb_re,
  output logic [4:0]                  mfb_raddr,
  output logic                        load_valid,
  output logic                        load_first,
  output logic [4:0]                  load_entry,

  // GRAM ROW READS
  output logic                        gram_re,
  output logic [7:0]                  gram_raddr,
  output logic                        gram_load,
  output logic                        gram_load_i,
  output logic                        gram_load_j,

  // PAIR-WORD READS
  output logic                        pw_re,
  output logic [7:0]                  pw_raddr,
  input  logic [7:0]                  pw_shifts,      // {b(j), b(i)} of the returned pair word
  output logic                        pw_load,        // pair word of the next step
  output logic                        scale_load,
  output logic [1:0]                  scale_pair,
  output logic [LANES-1:0][SHW-1:0]   shift_mf,

  // ISSUE, four cycles after the reads
  output logic [2:0]                  iss_kind,
  output logic                        iss_first,
  output logic                        iss_last,
  output logic [1:0]                  iss_sub,
  output logic                        iss_odd,
  output logic [2:0]                  iss_row,
  output logic                        iss_which,
  output logic                        iss_half,
  output logic [1:0]                  iss_pair,
  output logic [3:0]                  iss_step,

  // GRAM WORK
  output logic                        ctx_pair,
  output logic [3:0]                  ctx_bundle,
  output logic [15:0]                 ctx_mod,
  output logic [15:0]                 ctx_noise,
  input  logic                        diag_idle,
  input  logic                        bundle_done,

  // LLR UNIT
  output logic [1:0]                  pj_slot,
  output logic                        pj_sym_last,
  output logic [15:0]                 pj_mod,
  input  logic                        llr_busy,
  input  logic                        llr_group_done
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_MF = 3'd1;
  localparam logic [2:0] KIND_DIAG = 3'd2;
  localparam logic [2:0] KIND_GRAM = 3'd3;
  localparam logic [2:0] KIND_PASS1 = 3'd4;
  localparam logic [2:0] KIND_PASS2 = 3'd5;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PERIOD = 2'd1;
  localparam logic [1:0] MODE_CHUNK = 2'd2;

  // A period of 280 cycles has the matched filter head in 0-31, 12 pair steps
  // in 32-223, the matched filter tail in 224-247 and a Gram chunk in 248-279.
  localparam logic [8:0] PERIOD_LAST = 9'd279;
  localparam logic [8:0] STEPS_START = 9'd32;
  localparam logic [8:0] TAIL_START = 9'd224;
  localparam logic [8:0] GRAM_START = 9'd248;
  localparam logic [5:0] CHUNK_FLIGHT = 6'd48;

  // MODE AND COUNTER
  logic [1:0] mode;
  logic [8:0] count;
  logic       period;
  logic       boundary;

  assign period = mode == MODE_PERIOD;
  assign boundary = mode == MODE_IDLE
                    || (period && count == PERIOD_LAST)
                    || (mode == MODE_CHUNK && count == 9'd31);

  // GRAM WORK STATE
  logic       g_active;
  logic       g_pair;
  logic [4:0] g_nb;
  logic [3:0] g_bundle;
  logic [3:0] g_chunk;                  // 0 is the diagonal pass, 1 to 8 the rows
  logic [1:0] pending;
  logic [4:0] pending_nb [2];
  logic       pending_older;
  logic [4:0] ready [2];                // bundles of the pair with all pair words
  logic [5:0] flight;                   // a chunk or its results in the pipeline
  logic       ctx_void;                 // a set stored in ctx_pair since the chunk started
  logic [3:0] chunk_kind;

  logic chunk_ok;

  assign chunk_ok = g_active && (g_chunk != 4'd0 || (diag_idle && flight == '0));

  // PERIOD START
  logic held;                           // a group with its matched filter done or running
  logic bundle_ready;
  logic take;
  logic start_period;
  logic start_chunk;

  assign bundle_ready = ready[grp_pair] > {1'b0, grp_bundle};
  assign take = grp_valid && bundle_ready;
  assign start_period = boundary && !llr_busy && (take || (!grp_valid && held));
  assign start_chunk = chunk_ok && ((boundary && !start_period) || (period && count == GRAM_START - 9'd1));
  assign grp_ready = start_period && take && !rst;

  logic mf_on;
  logic pj_on;
  logic gram_on;
  logic [6:0] mf_slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      count <= '0;
      held <= 1'b0;
      mf_on <= 1'b0;
      pj_on <= 1'b0;
      gram_on <= 1'b0;
    end else begin
      if (mode != MODE_IDLE) begin
        count <= count + 9'd1;
      end
      if (start_period) begin
        mode <= MODE_PERIOD;
        count <= '0;
        held <= take;
        mf_on <= take;
        pj_on <= held;
        gram_on <= 1'b0;
      end else if (boundary && start_chunk) begin
        mode <= MODE_CHUNK;
        count <= '0;
      end else if (boundary) begin
        mode <= MODE_IDLE;
      end
      if (period && count == GRAM_START - 9'd1) begin
        gram_on <= start_chunk;
      end
    end
  end

  // GROUP DESCRIPTORS
  logic       mf_half;
  logic       mf_pair;
  logic [3:0] mf_bundle;
  logic       mf_sym_last;
  logic [1:0] mf_slot;
  logic       pj_pair;
  logic [3:0] pj_bundle;
  logic       desc_gclk;

  det_cg u_cg_desc (
    .clk     (clk),
    .en      (start_period),
    .scan_en (scan_en),
    .gclk    (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    pj_pair <= mf_pair;
    pj_bundle <= mf_bundle;
    pj_sym_last <= mf_sym_last;
    pj_slot <= mf_slot;
    mf_half <= grp_half;
    mf_pair <= grp_pair;
    mf_bundle <= grp_bundle;
    mf_sym_last <= grp_sym_last;
    mf_slot <= grp_slot;
  end

  // SET DONE
  // A group flagged grp_set_last frees the set of the group before it, once
  // every group taken before it has left the LLR unit.
  logic [2:0] taken;
  logic [2:0] finished;
  logic       prev_pair;
  logic       free_valid;
  logic       free_pair;
  logic [2:0] free_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      finished <= '0;
      free_valid <= 1'b0;
      set_done <= 1'b0;
    end else begin
      set_done <= 1'b0;
      if (grp_ready) begin
        taken <= taken + 3'd1;
      end
      if (llr_group_done) begin
        finished <= finished + 3'd1;
      end
      if (free_valid && finished == free_target) begin
        free_valid <= 1'b0;
        set_done <= 1'b1;
      end
      if (grp_ready && grp_set_last) begin
        free_valid <= 1'b1;
      end
    end
  end

  logic free_gclk;

  det_cg u_cg_free (
    .clk     (clk),
    .en      (grp_ready | (free_valid && finished == free_target)),
    .scan_en (scan_en),
    .gclk    (free_gclk)
  );

  always_ff @(posedge free_gclk) begin
    if (grp_ready) begin
      prev_pair <= grp_pair;
    end
    if (grp_ready && grp_set_last) begin
      free_pair <= prev_pair;
      free_target <= taken;
    end
    if (free_valid && finished == free_target) begin
      set_done_pair <= free_pair;
    end
  end

  // PERIOD DECODE
  logic       in_head;
  logic       in_steps;
  logic       in_tail;
  logic       in_gram;
  logic [8:0] step_count;
  logic [3:0] step;
  logic [3:0] phase;

  assign in_head = count < STEPS_START;
  assign in_steps = count >= STEPS_START && count < TAIL_START;
  assign in_tail = count >= TAIL_START && count < GRAM_START;
  assign in_gram = count >= GRAM_START;
  assign step_count = count - STEPS_START;
  assign step = step_count[7:4];
  assign phase = step_count[3:0];

  logic       mf_slot_now;
  logic       pass1_now;
  logic       pass2_now;
  logic       gram_now;
  logic       load_now;
  logic       shift_read_now;
  logic       pw_read_now;
  logic       row_read_now;
  logic [3:0] next_step;
  logic [4:0] port;

  assign mf_slot_now = period && mf_on
                       && (in_head || in_tail || (in_steps && !phase[2] && phase[1:0] != 2'd0));
  assign pass1_now = period && pj_on && in_steps && phase[2:0] == 3'd0;
  assign pass2_now = period && pj_on && in_steps && phase[2];
  assign gram_now = mode == MODE_CHUNK || (period && gram_on && in_gram);
  assign load_now = period && pj_on && in_head;
  assign shift_read_now = period && mf_on && count < 9'd4;
  assign pw_read_now = period && pj_on && (count == 9'd31 || (in_steps && phase == 4'd15 && step != 4'd11));
  assign row_read_now = period && pj_on
                        && (count == 9'd30 || count == 9'd31 || (in_steps && phase[3:1] == 3'b111 && step != 4'd11));
  assign next_step = in_steps ? step + 4'd1 : 4'd0;
  assign port = mode == MODE_CHUNK ? count[4:0] : count[4:0] - 5'd24;

  always_ff @(posedge clk) begin
    if (rst || start_period) begin
      mf_slot_count <= '0;
    end else if (mf_slot_now) begin
      mf_slot_count <= mf_slot_count + 7'd1;
    end
  end

  assign grp_release = period && mf_on && count == GRAM_START;

  // GRAM WORK
  logic [1:0][15:0] bound_mod;
  logic [1:0][15:0] bound_noise;
  logic             ctx_gclk;
  logic       activate;
  logic       choice;
  logic       abort;

  assign choice = (pending[0] && pending[1]) ? pending_older : pending[1];
  assign activate = !g_active && pending != 2'd0 && flight == '0 && diag_idle && !set_stored && cfg_settled;
  assign abort = set_stored && g_active && g_pair == set_stored_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_active <= 1'b0;
      pending <= '0;
      flight <= '0;
      for (int p = 0; p < 2; p++) begin
        ready[p] <= '0;
      end
    end else begin
      if (start_chunk) begin
        flight <= CHUNK_FLIGHT;
      end else if (flight != '0) begin
        flight <= flight - 6'd1;
      end
      if (bundle_done && !ctx_void) begin
        ready[ctx_pair] <= ready[ctx_pair] + 5'd1;
      end
      if (activate) begin
        g_active <= 1'b1;
        pending[choice] <= 1'b0;
      end
      if (start_chunk && g_chunk == 4'd8 && {1'b0, g_bundle} == g_nb - 5'd1) begin
        g_active <= 1'b0;
      end
      if (set_stored) begin
        pending[set_stored_pair] <= 1'b1;
        ready[set_stored_pair] <= '0;
      end
      if (abort) begin
        g_active <= 1'b0;
      end
    end
  end

  logic gram_state_gclk;

  det_cg u_cg_gram_state (
    .clk     (clk),
    .en      (activate | start_chunk | set_stored),
    .scan_en (scan_en),
    .gclk    (gram_state_gclk)
  );

  always_ff @(posedge gram_state_gclk) begin
    if (set_stored) begin
      pending_nb[set_stored_pair] <= set_stored_nb;
      pending_older <= pending[~set_stored_pair] ? ~set_stored_pair : set_stored_pair;
    end
    if (activate) begin
      g_pair <= choice;
      g_nb <= pending_nb[choice];
      g_bundle <= '0;
      g_chunk <= '0;
    end else if (start_chunk) begin
      g_chunk <= (g_chunk == 4'd8) ? 4'd0 : g_chunk + 4'd1;
      if (g_chunk == 4'd8) begin
        g_bundle <= g_bundle + 4'd1;
      end
    end
  end

  // Results of abandoned work still leave the pipeline after a new set is
  // stored in the pair, so none of them may count towards the new set.
  // A chunk that starts in the cycle of its abort is void from the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_void <= 1'b0;
    end else if (start_chunk) begin
      ctx_void <= abort;
    end else if (set_stored && set_stored_pair == ctx_pair) begin
      ctx_void <= 1'b1;
    end
  end

  det_cg u_cg_ctx (
    .clk     (clk),
    .en      (start_chunk),
    .scan_en (scan_en),
    .gclk    (ctx_gclk)
  );

  always_ff @(posedge ctx_gclk) begin
    ctx_pair <= g_pair;
    ctx_bundle <= g_bundle;
    chunk_kind <= g_chunk;
  end

  // The set's configuration is bound when its first diagonal pass starts.
  for (genvar p = 0; p < 2; p++) begin : g_bound
    logic [15:0] mod_word;
    logic [15:0] noise_word;
    logic        bound_gclk;

    det_cg u_cg_bound (
      .clk     (clk),
      .en      (start_chunk && g_bundle == 4'd0 && g_chunk == 4'd0 && g_pair == 1'(p)),
      .scan_en (scan_en),
      .gclk    (bound_gclk)
    );

    always_ff @(posedge bound_gclk) begin
      mod_word <= cfg_mod;
      noise_word <= cfg_noise;
    end

    assign bound_mod[p] = mod_word;
    assign bound_noise[p] = noise_word;
  end

  assign ctx_mod = bound_mod[ctx_pair];
  assign ctx_noise = bound_noise[ctx_pair];
  assign pj_mod = bound_mod[pj_pair];

  // READ REQUESTS
  logic [4:0] load_index;

  assign load_index = count[4:0];

  always_comb begin
    chan_rd_en = mf_slot_now | gram_now;
    chan_rd_bank = gram_now ? {ctx_pair, ctx_bundle[3]} : {mf_pair, mf_bundle[3]};
    chan_rd_addr = gram_now ? {ctx_bundle[2:0], port} : {mf_bundle[2:0], mf_slot_count[4:0]};
    samp_rd_en = mf_slot_now;
    samp_rd_addr = {mf_half, mf_slot_count[6:5], mf_slot_count[4:1]};
    mfb_re = load_now;
    mfb_raddr = {load_index[2:1], load_index[4:3], load_index[0]};
    gram_re = row_read_now;
    gram_raddr = {pj_pair, pj_bundle, next_step[1:0], count[0]};
    pw_re = shift_read_now | pw_read_now;
    pw_raddr = shift_read_now ? {mf_pair, 1'b0, mf_bundle, count[1:0]} : {pj_pair, 1'b0, pj_bundle, next_step[1:0]};
  end

  // READ RETURNS
  // Macro data is valid three cycles after the request.
  logic [2:0] chan_pipe;
  logic [2:0] samp_pipe;
  logic [2:0] load_pipe;
  logic [3:0] row_pipe;
  logic [2:0] shift_pipe;
  logic [2:0] pw_pipe;
  logic [4:0] load_entry_pipe [3];
  logic [3:0] row_which_pipe;
  logic [1:0] pw_pair_pipe [3];
  logic [2:0] pw_sweep_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_pipe <= '0;
      samp_pipe <= '0;
      load_pipe <= '0;
      row_pipe <= '0;
      shift_pipe <= '0;
      pw_pipe <= '0;
    end else begin
      chan_pipe <= {chan_pipe[1:0], chan_rd_en};
      samp_pipe <= {samp_pipe[1:0], samp_rd_en};
      load_pipe <= {load_pipe[1:0], mfb_re};
      row_pipe <= {row_pipe[2:0], gram_re};
      shift_pipe <= {shift_pipe[1:0], shift_read_now};
      pw_pipe <= {pw_pipe[1:0], pw_read_now};
    end
  end

  always_ff @(posedge clk) begin
    load_entry_pipe[0] <= mfb_raddr;
    load_entry_pipe[1] <= load_entry_pipe[0];
    load_entry_pipe[2] <= load_entry_pipe[1];
    row_which_pipe <= {row_which_pipe[2:0], count[0]};
    pw_pair_pipe[0] <= shift_read_now ? count[1:0] : next_step[1:0];
    pw_pair_pipe[1] <= pw_pair_pipe[0];
    pw_pair_pipe[2] <= pw_pair_pipe[1];
    pw_sweep_pipe <= {pw_sweep_pipe[1:0], next_step >= 4'd8};
  end

  assign chan_load = chan_pipe[2];
  assign samp_load = samp_pipe[2];
  assign load_valid = load_pipe[2];
  assign load_entry = load_entry_pipe[2];
  assign load_first = load_entry_pipe[2] == 5'd0;
  assign gram_load = row_pipe[2];
  assign gram_load_i = row_pipe[3] & ~row_which_pipe[3];
  assign gram_load_j = row_pipe[3] & row_which_pipe[3];
  assign pw_load = pw_pipe[2];
  assign scale_load = pw_pipe[2] & pw_sweep_pipe[2];
  assign scale_pair = pw_pair_pipe[2];

  // ROW SHIFTS OF THE MATCHED FILTER'S BUNDLE
  for (genvar q = 0; q < PAIRS; q++) begin : g_shift_mf
    logic [SHW-1:0] shift_i;
    logic [SHW-1:0] shift_j;
    logic           shift_gclk;

    det_cg u_cg_shift (
      .clk     (clk),
      .en      (shift_pipe[2] && pw_pair_pipe[2] == 2'(q)),
      .scan_en (scan_en),
      .gclk    (shift_gclk)
    );

    always_ff @(posedge shift_gclk) begin
      shift_i <= pw_shifts[3:0];
      shift_j <= pw_shifts[7:4];
    end

    assign shift_mf[2 * q] = shift_i;
    assign shift_mf[2 * q + 1] = shift_j;
  end

  // ISSUE PIPELINE
  // Commands wait four cycles for their channel rows and samples, three in
  // the macros and one in the array's input register.
  logic [2:0]  cmd_kind;
  logic [15:0] cmd_fields;
  logic [2:0]  kind_pipe [4];
  logic [3:0][15:0] field_pipe;

  always_comb begin
    cmd_kind = KIND_NONE;
    if (mf_slot_now) begin
      cmd_kind = KIND_MF;
    end else if (gram_now) begin
      cmd_kind = chunk_kind == 4'd0 ? KIND_DIAG : KIND_GRAM;
    end else if (pass1_now) begin
      cmd_kind = KIND_PASS1;
    end else if (pass2_now) begin
      cmd_kind = KIND_PASS2;
    end
  end

  logic       cmd_first;
  logic       cmd_last;
  logic [1:0] cmd_sub;
  logic [2:0] cmd_row;

  assign cmd_first = gram_now ? port == 5'd0 : mf_slot_count[4:0] == 5'd0;
  assign cmd_last = gram_now ? port == 5'd31 : mf_slot_count[4:0] == 5'd31;
  assign cmd_sub = mf_slot_now ? mf_slot_count[6:5] : {phase[3], phase[1]};
  assign cmd_row = 3'(chunk_kind - 4'd1);

  // {step, pair, half, which, row, odd, sub, last, first}
  assign cmd_fields = {step, step[1:0], phase[3], phase[0], cmd_row, mf_slot_count[0], cmd_sub, cmd_last, cmd_first};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 4; n++) begin
        kind_pipe[n] <= KIND_NONE;
      end
    end else begin
      kind_pipe[0] <= cmd_kind;
      for (int n = 1; n < 4; n++) begin
        kind_pipe[n] <= kind_pipe[n - 1];
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_issue
    logic [15:0] fields;
    logic        field_en;
    logic        field_gclk;

    if (n == 0) begin : g_first
      assign field_en = cmd_kind != KIND_NONE;
    end else begin : g_next
      assign field_en = kind_pipe[n - 1] != KIND_NONE;
    end

    det_cg u_cg_field (
      .clk     (clk),
      .en      (field_en),
      .scan_en (scan_en),
      .gclk    (field_gclk)
    );

    if (n == 0) begin : g_load_first
      always_ff @(posedge field_gclk) begin
        fields <= cmd_fields;
      end
    end else begin : g_load_next
      always_ff @(posedge field_gclk) begin
        fields <= field_pipe[n - 1];
      end
    end

    assign field_pipe[n] = fields;
  end

  assign iss_kind = kind_pipe[3];
  assign {iss_step, iss_pair, iss_half, iss_which, iss_row, iss_odd, iss_sub, iss_last, iss_first} = field_pipe[3];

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
      assert (!(grp_ready && grp_set_last && free_valid))
        else $error("det_seq: a second set change while the first set is still to be freed");
    end
  end

endmodule

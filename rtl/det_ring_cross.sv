// Configuration and status crossings between the ring node and the core.
module det_ring_cross (
  input  logic        scan_en,

  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        commit,
  input  logic [15:0] shadow_mod,
  input  logic [15:0] shadow_noise,
  output logic        held_cfg_valid,
  output logic [31:0] held_cfg,          // {modulation, noise}
  output logic [79:0] stat_copy,         // {symbols, framing, dropped, core mod, core noise}

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [31:0] core_cfg,          // {modulation, noise}
  output logic        core_cfg_settled,  // a pushed word taken or the wait over since the core reset
  input  logic [15:0] stat_symbols,
  input  logic [15:0] stat_framing,
  input  logic [15:0] stat_dropped
);

  localparam logic [31:0] CFG_RESET = 32'h0000_0100;
  localparam logic [79:0] STAT_RESET = {64'd0, 16'h0100};

  // CONFIGURATION, RING SIDE

  // COMMITTED WORD
  // The word has no reset. A ring reset clears only its valid mark.
  logic held_clk;

  det_cg u_held_cfg_cg (
    .clk     (ring_clk),
    .en      (commit),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_cfg <= {shadow_mod, shadow_noise};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held_cfg_valid <= 1'b0;
    end else if (commit) begin
      held_cfg_valid <= 1'b1;
    end
  end

  // PULL REQUESTS FROM THE CORE
  logic pull_toggle;
  logic pull_now;                        // pull_toggle in ring_clk
  logic pull_seen;
  logic pull_edge;

  det_sync2 #(.W(1)) pull_sync (
    .clk (ring_clk),
    .d   (pull_toggle),
    .q   (pull_now)
  );

  always_ff @(posedge ring_clk) begin
    pull_seen <= pull_now;
  end

  assign pull_edge = pull_now ^ pull_seen;

  // PUSH TOGGLE
  // A commit and a pull in one cycle give one flip, since the commit
  // pushes the newest word anyway.
  logic push_toggle;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      push_toggle <= 1'b0;
    end else if (commit || (pull_edge && held_cfg_valid)) begin
      push_toggle <= !push_toggle;
    end
  end

  // CONFIGURATION, CORE SIDE

  // PUSH DETECTION
  logic push_now;                        // push_toggle in core_clk
  logic push_seen;
  logic push_edge;

  det_sync2 #(.W(1)) push_sync (
    .clk (core_clk),
    .d   (push_toggle),
    .q   (push_now)
  );

  // Runs through core resets, so that the first cycle after a reset never
  // sees a stale edge and samples the word unqualified.
  always_ff @(posedge core_clk) begin
    push_seen <= push_now;
  end

  assign push_edge = push_now ^ push_seen;

  // CORE CONFIGURATION
  // held_cfg and its valid mark change only at ring_clk edges, and a push is
  // taken within four core cycles of its flip, so the word is stable here.
  logic core_cfg_clk;

  det_cg u_core_cfg_cg (
    .clk     (core_clk),
    .en      (core_rst || push_edge),
    .scan_en (scan_en),
    .gclk    (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk) begin
    if (core_rst) begin
      core_cfg <= CFG_RESET;
    end else if (held_cfg_valid) begin
      core_cfg <= held_cfg;
    end
  end

  // PULL AFTER CORE RESET
  // The pull toggle is cleared by a core reset and set 32 cycles after it.
  // The wait keeps the toggle low for at least three ring_clk periods, so
  // the ring node sees every pull even when core resets follow each other
  // faster than the ring clock.
  localparam logic [4:0] PULL_WAIT_LAST = 5'd31;

  logic       pull_clk;
  logic [4:0] pull_wait;

  det_cg u_pull_cg (
    .clk     (core_clk),
    .en      (core_rst || !pull_toggle),
    .scan_en (scan_en),
    .gclk    (pull_clk)
  );

  always_ff @(posedge pull_clk) begin
    if (core_rst) begin
      pull_wait <= 5'd0;
      pull_toggle <= 1'b0;
    end else begin
      pull_wait <= pull_wait + 5'd1;
      pull_toggle <= pull_wait == PULL_WAIT_LAST;
    end
  end

  // BINDING WAIT AFTER CORE RESET
  // A set must not bind the reset values while the pulled word is on its
  // way, so Gram work waits after a core reset until a push is taken or
  // 100 cycles have passed. The wait is bounded because the ring node
  // answers no pull without a valid word, or while ring_clk stops.
  localparam logic [6:0] SETTLE_LAST = 7'd99;

  logic       settle_clk;
  logic [6:0] settle_wait;

  det_cg u_settle_cg (
    .clk     (core_clk),
    .en      (core_rst || !core_cfg_settled),
    .scan_en (scan_en),
    .gclk    (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (core_rst) begin
      settle_wait <= 7'd0;
      core_cfg_settled <= 1'b0;
    end else begin
      settle_wait <= settle_wait + 7'd1;
      core_cfg_settled <= push_edge || settle_wait == SETTLE_LAST;
    end
  end

  // STATUS

  // REQUEST, RING SIDE
  // stat_started holds back the first refresh after a ring reset, because
  // the held word may date from before the reset.
  logic stat_req;
  logic stat_ack;
  logic ack_now;                         // stat_ack in ring_clk
  logic stat_started;
  logic stat_answered;
  logic stat_refresh;

  det_sync2 #(.W(1)) ack_sync (
    .clk (ring_clk),
    .d   (stat_ack),
    .q   (ack_now)
  );

  assign stat_answered = ack_now == stat_req;
  assign stat_refresh = stat_answered && stat_started;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stat_req <= 1'b0;
      stat_started <= 1'b0;
    end else if (stat_answered) begin
      stat_req <= !stat_req;
      stat_started <= 1'b1;
    end
  end

  // ACKNOWLEDGE, CORE SIDE
  // stat_ack follows the request in every cycle, core reset or not, so the
  // copies keep refreshing and read the reset values during a core reset.
  logic req_now;                         // stat_req in core_clk
  logic req_edge;

  det_sync2 #(.W(1)) req_sync (
    .clk (core_clk),
    .d   (stat_req),
    .q   (req_now)
  );

  always_ff @(posedge core_clk) begin
    stat_ack <= req_now;
  end

  assign req_edge = req_now ^ stat_ack;

  // HELD STATUS WORD
  // Loaded only on a request, also in reset, so it never changes while the
  // ring node may be taking it.
  logic        held_stat_clk;
  logic [79:0] held_stat;

  det_cg u_held_stat_cg (
    .clk     (core_clk),
    .en      (req_edge),
    .scan_en (scan_en),
    .gclk    (held_stat_clk)
  );

  always_ff @(posedge held_stat_clk) begin
    if (core_rst) begin
      held_stat <= STAT_RESET;
    end else begin
      held_stat <= {stat_symbols, stat_framing, stat_dropped, core_cfg};
    end
  end

  // STATUS COPIES
  logic stat_copy_clk;

  det_cg u_stat_copy_cg (
    .clk     (ring_clk),
    .en      (ring_rst || stat_refresh),
    .scan_en (scan_en),
    .gclk    (stat_copy_clk)
  );

  always_ff @(posedge stat_copy_clk) begin
    if (ring_rst) begin
      stat_copy <= STAT_RESET;
    end else begin
      stat_copy <= held_stat;
    end
  end

endmodule

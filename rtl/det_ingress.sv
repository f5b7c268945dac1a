// Ingress of the sample and channel streams into the sample buffer and the channel banks.
module det_ingress
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // SAMPLE STREAM
  input  logic [SAMP_W-1:0]       s_samp_tdata,
  input  logic                    s_samp_tvalid,
  output logic                    s_samp_tready,
  input  logic                    s_samp_tlast,
  input  logic [SAMP_USER_W-1:0]  s_samp_tuser,

  // CHANNEL STREAM
  input  logic [CHAN_W-1:0]       s_chan_tdata,
  input  logic                    s_chan_tvalid,
  output logic                    s_chan_tready,
  input  logic                    s_chan_tlast,
  input  logic [CHAN_USER_W-1:0]  s_chan_tuser,

  // CHANNEL BANK WRITE
  output logic                    chan_wr_en,
  output logic [1:0]              chan_wr_bank,
  output logic [7:0]              chan_wr_addr,
  output logic [CHAN_W-1:0]       chan_wr_data,

  // SAMPLE BUFFER WRITE
  output logic                    samp_wr_en,
  output logic [6:0]              samp_wr_addr,
  output logic [SAMP_W-1:0]       samp_wr_data,

  // CHANNEL SETS
  output logic                    set_stored,
  output logic                    set_stored_pair,
  output logic [4:0]              set_stored_nb,
  input  logic                    set_done,
  input  logic                    set_done_pair,

  // GROUPS
  output logic                    grp_valid,
  input  logic                    grp_ready,
  output logic                    grp_half,
  output logic                    grp_pair,
  output logic [3:0]              grp_bundle,
  output logic                    grp_sym_last,
  output logic                    grp_set_last,
  output logic [1:0]              grp_slot,
  input  logic                    grp_release,

  // STATUS
  output logic [15:0]             stat_framing,   // {channel, sample} framing errors
  output logic [15:0]             stat_dropped    // {sets, symbols} dropped
);

  localparam int SAMP_BEAT_W = SAMP_W + SAMP_USER_W + 1;
  localparam int CHAN_BEAT_W = CHAN_W + CHAN_USER_W + 1;

  // Bank pair states. A pair that is in use or waits for its set_done is BUSY.
  localparam logic [1:0] PAIR_FREE = 2'd0;
  localparam logic [1:0] PAIR_LOADING = 2'd1;
  localparam logic [1:0] PAIR_STORED = 2'd2;
  localparam logic [1:0] PAIR_BUSY = 2'd3;

  // Sample buffer half states
  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILL = 2'd1;
  localparam logic [1:0] HALF_READY = 2'd2;
  localparam logic [1:0] HALF_TAKEN = 2'd3;

  function automatic logic [11:0] sat12(input logic [11:0] value);
    return (value == 12'h800) ? 12'h801 : value;
  endfunction

  // INPUT SKID BUFFERS
  logic [SAMP_BEAT_W-1:0] samp_beat;
  logic                   samp_valid;
  logic                   samp_take;
  logic [SAMP_W-1:0]      samp_data;
  logic                   samp_last;
  logic                   samp_first;
  logic [1:0]             samp_slot;

  det_skid #(.W(SAMP_BEAT_W)) u_samp_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_data   ({s_samp_tuser, s_samp_tlast, s_samp_tdata}),
    .in_valid  (s_samp_tvalid),
    .in_ready  (s_samp_tready),
    .out_data  (samp_beat),
    .out_valid (samp_valid),
    .out_ready (samp_take)
  );

  assign samp_data = samp_beat[SAMP_W-1:0];
  assign samp_last = samp_beat[SAMP_W];
  assign samp_slot = samp_beat[SAMP_W+2:SAMP_W+1];
  assign samp_first = samp_beat[SAMP_W+3];

  logic [CHAN_BEAT_W-1:0] chan_beat;
  logic                   chan_valid;
  logic                   chan_take;
  logic [CHAN_W-1:0]      chan_data;
  logic                   chan_last;
  logic                   chan_first;
  logic [1:0]             chan_slot;

  det_skid #(.W(CHAN_BEAT_W)) u_chan_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_data   ({s_chan_tuser, s_chan_tlast, s_chan_tdata}),
    .in_valid  (s_chan_tvalid),
    .in_ready  (s_chan_tready),
    .out_data  (chan_beat),
    .out_valid (chan_valid),
    .out_ready (chan_take)
  );

  assign chan_data = chan_beat[CHAN_W-1:0];
  assign chan_last = chan_beat[CHAN_W];
  assign chan_slot = chan_beat[CHAN_W+2:CHAN_W+1];
  assign chan_first = chan_beat[CHAN_W+3];

  // PAIR TABLE
  logic [1:0] pair_state [2];
  logic [1:0] pair_slot [2];
  logic [4:0] pair_nb [2];
  logic       older_pair;        // the earlier stored pair when both are STORED
  logic       use_valid;
  logic       use_pair;
  logic [1:0] use_slot;
  logic [4:0] use_nb;

  // Oldest stored set that is not in use. A loading set is always the newest.
  logic       candidate_valid;
  logic       candidate_pair;
  logic [1:0] candidate_slot;
  logic [1:0] candidate_age;     // slots from the set to the symbol

  always_comb begin
    candidate_valid = 1'b1;
    candidate_pair = older_pair;
    if (pair_state[0] == PAIR_STORED && pair_state[1] != PAIR_STORED) begin
      candidate_pair = 1'b0;
    end else if (pair_state[1] == PAIR_STORED && pair_state[0] != PAIR_STORED) begin
      candidate_pair = 1'b1;
    end else if (pair_state[0] != PAIR_STORED) begin
      candidate_valid = 1'b0;
    end
  end

  assign candidate_slot = pair_slot[candidate_pair];

  // SAMPLE FRAMING AND SLOT RULES
  logic       samp_hunt;         // discarding up to the next first-beat flag
  logic       age_seen;          // a symbol dropped or a set passed since the reset
  logic [1:0] last_age;          // the age of that set at that symbol
  logic       sym_active;        // inside a detected symbol
  logic [3:0] beat_count;
  logic [1:0] subcarrier_count;  // subcarrier of the group
  logic [2:0] group_count;       // group of the bundle, 0 to 5
  logic [3:0] bundle_count;
  logic       fill_half;
  logic [1:0] half_state [2];
  logic       set_last_pending;

  logic sym_start;
  logic rule_use;
  logic group_start;
  logic half_open;
  logic group_end;
  logic sym_end;
  logic samp_drop;
  logic samp_write;
  logic do_switch;
  logic do_discard_set;
  logic do_drop_symbol;
  logic framing_fault;

  assign sym_start = samp_hunt ? samp_first : ~sym_active;
  assign rule_use = use_valid && use_slot == samp_slot;
  assign candidate_age = samp_slot - candidate_slot;
  assign group_start = beat_count == 4'd0 && subcarrier_count == 2'd0;
  assign half_open = ~group_start || half_state[fill_half] == HALF_FREE;
  assign group_end = beat_count == 4'd15 && subcarrier_count == 2'd3;
  assign sym_end = group_end && group_count == 3'd5 && {1'b0, bundle_count} == use_nb - 5'd1;

  // Until a set is taken after a reset, every stored set is taken to lead
  // the samples, because a 2-bit slot number cannot tell a set two slots
  // ahead from one two slots late. A mismatch then drops the symbol, and
  // the set is late only once the symbols have passed its slot, which shows
  // as a fall of its age. The age of a passed set is kept, since the next
  // set is passed too when its age is smaller.
  always_comb begin
    samp_drop = 1'b0;
    samp_write = 1'b0;
    do_switch = 1'b0;
    do_discard_set = 1'b0;
    do_drop_symbol = 1'b0;
    if (samp_valid) begin
      if (samp_hunt && !samp_first) begin
        samp_drop = 1'b1;
      end else if (!sym_start) begin
        samp_write = half_open;
      end else if (rule_use) begin
        samp_write = half_open;
      end else if (candidate_valid && candidate_slot == samp_slot) begin
        do_switch = 1'b1;
      end else if (candidate_valid && use_valid && (candidate_age == 2'd1 || candidate_age == 2'd2)) begin
        do_discard_set = 1'b1;
      end else if (candidate_valid && !use_valid && age_seen && candidate_age < last_age) begin
        do_discard_set = 1'b1;
      end else if (candidate_valid) begin
        samp_drop = 1'b1;
        do_drop_symbol = 1'b1;
      end
    end
  end

  assign samp_take = samp_drop | samp_write;

  // Framing is checked on detected beats only, one count per beat.
  assign framing_fault = samp_write && (samp_first != sym_start || samp_last != sym_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_seen <= 1'b0;
    end else if ((do_drop_symbol || do_discard_set) && !use_valid) begin
      age_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (do_drop_symbol || do_discard_set) begin
      last_age <= candidate_age;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      samp_hunt <= 1'b1;
      sym_active <= 1'b0;
      beat_count <= 4'd0;
      subcarrier_count <= 2'd0;
      group_count <= 3'd0;
      bundle_count <= 4'd0;
      fill_half <= 1'b0;
    end else begin
      if (do_drop_symbol) begin
        samp_hunt <= 1'b1;
      end
      if (samp_write) begin
        samp_hunt <= 1'b0;
        sym_active <= ~sym_end;
        beat_count <= beat_count + 4'd1;
        if (beat_count == 4'd15) begin
          subcarrier_count <= subcarrier_count + 2'd1;
        end
        if (group_end) begin
          fill_half <= ~fill_half;
          group_count <= (group_count == 3'd5) ? 3'd0 : group_count + 3'd1;
        end
        if (group_end && group_count == 3'd5) begin
          bundle_count <= bundle_count + 4'd1;
        end
        if (sym_end) begin
          bundle_count <= 4'd0;
        end
      end
    end
  end

  // SAMPLE BUFFER WRITE REGISTER
  logic samp_wr_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      samp_wr_en <= 1'b0;
    end else begin
      samp_wr_en <= samp_write;
    end
  end

  det_cg u_cg_samp_wr (
    .clk     (clk),
    .en      (samp_write),
    .scan_en (scan_en),
    .gclk    (samp_wr_gclk)
  );

  always_ff @(posedge samp_wr_gclk) begin
    samp_wr_addr <= {fill_half, subcarrier_count, beat_count};
    samp_wr_data[11:0] <= sat12(samp_data[11:0]);
    samp_wr_data[23:12] <= sat12(samp_data[23:12]);
    samp_wr_data[35:24] <= sat12(samp_data[35:24]);
    samp_wr_data[47:36] <= sat12(samp_data[47:36]);
  end

  // GROUP DESCRIPTORS
  // A half turns READY two cycles after its last write request, so that a
  // read issued on the descriptor finds the word in the macro.
  logic [1:0] ready_delay;
  logic       ready_half;
  logic       issue_half;
  logic       release_half;
  logic [8:0] desc_new;          // {pair, bundle, symbol last, set last, slot}
  logic [8:0] desc_issue;
  logic       group_done;

  assign group_done = samp_write && group_end;
  assign desc_new = {use_pair, bundle_count, sym_end, set_last_pending, use_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= 2'd0;
      issue_half <= 1'b0;
      release_half <= 1'b0;
    end else begin
      ready_delay <= {ready_delay[0], group_done};
      if (grp_valid && grp_ready) begin
        issue_half <= ~issue_half;
      end
      if (grp_release) begin
        release_half <= ~release_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      ready_half <= fill_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       desc_load;
    logic       desc_gclk;
    logic [8:0] desc;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_state[half] <= HALF_FREE;
      end else if (samp_write && group_start && fill_half == half) begin
        half_state[half] <= HALF_FILL;
      end else if (ready_delay[1] && ready_half == half) begin
        half_state[half] <= HALF_READY;
      end else if (grp_valid && grp_ready && issue_half == half) begin
        half_state[half] <= HALF_TAKEN;
      end else if (grp_release && release_half == half) begin
        half_state[half] <= HALF_FREE;
      end
    end

    // The enable is formed in an assign because Icarus reads a bare genvar
    // in a port connection as an implicit net, which left both enables unknown.
    assign desc_load = group_done && fill_half == half;

    det_cg u_cg_desc (
      .clk     (clk),
      .en      (desc_load),
      .scan_en (scan_en),
      .gclk    (desc_gclk)
    );

    always_ff @(posedge desc_gclk) begin
      desc <= desc_new;
    end
  end

  assign desc_issue = issue_half ? g_half[1].desc : g_half[0].desc;
  assign grp_valid = half_state[issue_half] == HALF_READY;
  assign grp_half = issue_half;
  assign {grp_pair, grp_bundle, grp_sym_last, grp_set_last, grp_slot} = desc_issue;

  // SET IN USE
  // The end of a set is known only at the first beat of a symbol that
  // switches sets, so the flag goes on the first group of the new set.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_valid <= 1'b0;
      set_last_pending <= 1'b0;
    end else begin
      if (do_switch) begin
        use_valid <= 1'b1;
        set_last_pending <= use_valid;
      end else if (group_done) begin
        set_last_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_switch) begin
      use_pair <= candidate_pair;
      use_slot <= candidate_slot;
      use_nb <= pair_nb[candidate_pair];
    end
  end

  // CHANNEL SET FRAMING
  logic       chan_hunt;         // discarding up to the next first-beat flag
  logic       chan_tail;         // discarding up to the next tlast
  logic       chan_active;
  logic       chan_pair;
  logic [8:0] chan_count;

  logic       free_valid;
  logic       free_pair;
  logic       chan_drop;
  logic       chan_write;
  logic       write_pair;
  logic [8:0] write_count;
  logic       set_end;
  logic       set_whole;
  logic       set_keep;
  logic       set_bad;
  logic       set_overrun;

  assign free_valid = pair_state[0] == PAIR_FREE || pair_state[1] == PAIR_FREE;
  assign free_pair = pair_state[0] != PAIR_FREE;

  always_comb begin
    chan_drop = 1'b0;
    chan_write = 1'b0;
    if (chan_valid) begin
      if (chan_tail || (chan_hunt && !chan_first)) begin
        chan_drop = 1'b1;
      end else if (chan_active) begin
        chan_write = 1'b1;
      end else begin
        chan_write = free_valid;
      end
    end
  end

  assign chan_take = chan_drop | chan_write;
  assign write_pair = chan_active ? chan_pair : free_pair;
  assign write_count = chan_active ? chan_count : 9'd0;
  assign set_whole = chan_last && write_count[4:0] == 5'd31;
  assign set_overrun = !chan_last && write_count == 9'd511;
  assign set_keep = chan_write && (set_whole || set_overrun);
  assign set_bad = chan_write && chan_last && !set_whole;
  assign set_end = chan_write && (chan_last || set_overrun);

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_hunt <= 1'b1;
      chan_tail <= 1'b0;
      chan_active <= 1'b0;
      chan_count <= 9'd0;
    end else begin
      if (chan_drop && chan_last) begin
        chan_tail <= 1'b0;
      end
      if (chan_write) begin
        chan_hunt <= 1'b0;
        chan_active <= ~set_end;
        chan_count <= set_end ? 9'd0 : write_count + 9'd1;
      end
      if (set_overrun && chan_write) begin
        chan_tail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chan_write && !chan_active) begin
      chan_pair <= free_pair;
    end
  end

  // CHANNEL BANK WRITE REGISTER
  logic chan_wr_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_wr_en <= 1'b0;
    end else begin
      chan_wr_en <= chan_write;
    end
  end

  det_cg u_cg_chan_wr (
    .clk     (clk),
    .en      (chan_write),
    .scan_en (scan_en),
    .gclk    (chan_wr_gclk)
  );

  always_ff @(posedge chan_wr_gclk) begin
    chan_wr_bank <= {write_pair, write_count[8]};
    chan_wr_addr <= write_count[7:0];
  end

  for (genvar field = 0; field < CHAN_W / 12; field++) begin : g_chan_sat
    always_ff @(posedge chan_wr_gclk) begin
      chan_wr_data[12*field+11:12*field] <= sat12(chan_data[12*field+11:12*field]);
    end
  end

  // PAIR STATES
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_state[pair] <= PAIR_FREE;
      end else begin
        case (pair_state[pair])
          PAIR_FREE: begin
            if (chan_write && !chan_active && free_pair == pair && !set_end) begin
              pair_state[pair] <= PAIR_LOADING;
            end
          end
          PAIR_LOADING: begin
            if (set_keep) begin
              pair_state[pair] <= PAIR_STORED;
            end else if (set_bad) begin
              pair_state[pair] <= PAIR_FREE;
            end
          end
          PAIR_STORED: begin
            if (do_switch && candidate_pair == pair) begin
              pair_state[pair] <= PAIR_BUSY;
            end else if (do_discard_set && candidate_pair == pair) begin
              pair_state[pair] <= PAIR_FREE;
            end
          end
          default: begin
            if (set_done && set_done_pair == pair) begin
              pair_state[pair] <= PAIR_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (chan_write && !chan_active && free_pair == pair) begin
        pair_slot[pair] <= chan_slot;
      end
      if (set_keep && chan_pair == pair) begin
        pair_nb[pair] <= write_count[8:5] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older_pair <= 1'b0;
    end else if (set_keep) begin
      older_pair <= (pair_state[~chan_pair] == PAIR_STORED) ? ~chan_pair : chan_pair;
    end
  end

  // SET STORED PULSE
  // The pulse follows the set's last write request by a cycle, so that a
  // read issued on it finds the row in the macro.
  logic       stored_delay;
  logic       stored_pair_delay;
  logic [4:0] stored_nb_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_delay <= 1'b0;
      set_stored <= 1'b0;
    end else begin
      stored_delay <= set_keep;
      set_stored <= stored_delay;
    end
  end

  always_ff @(posedge clk) begin
    stored_pair_delay <= chan_pair;
    stored_nb_delay <= write_count[8:5] + 5'd1;
    set_stored_pair <= stored_pair_delay;
    set_stored_nb <= stored_nb_delay;
  end

  // STATUS COUNTERS
  logic [7:0] samp_framing_count;
  logic [7:0] chan_framing_count;
  logic [7:0] dropped_symbol_count;
  logic [7:0] dropped_set_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      samp_framing_count <= 8'd0;
      chan_framing_count <= 8'd0;
      dropped_symbol_count <= 8'd0;
      dropped_set_count <= 8'd0;
    end else begin
      if (framing_fault && samp_framing_count != 8'hff) begin
        samp_framing_count <= samp_framing_count + 8'd1;
      end
      if ((set_bad || (set_overrun && chan_write)) && chan_framing_count != 8'hff) begin
        chan_framing_count <= chan_framing_count + 8'd1;
      end
      if (do_drop_symbol && dropped_symbol_count != 8'hff) begin
        dropped_symbol_count <= dropped_symbol_count + 8'd1;
      end
      if (do_discard_set && dropped_set_count != 8'hff) begin
        dropped_set_count <= dropped_set_count + 8'd1;
      end
    end
  end

  assign stat_framing = {chan_framing_count, samp_framing_count};
  assign stat_dropped = {dropped_set_count, dropped_symbol_count};

endmodule

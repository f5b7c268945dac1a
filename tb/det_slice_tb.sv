`timescale 1ns/1ps

module det_slice_tb;
  import det_pkg::*;

  // CASE STORAGE
  localparam int CHAN_BEATS_MAX = 2048;
  localparam int SAMP_BEATS_MAX = 16384;
  localparam int LLR_BEATS_MAX = 8192;
  localparam int SETS_MAX = 16;
  localparam int SYMBOLS_MAX = 256;
  localparam int PLAN_MAX = 16384;
  localparam int RX_FRAMES = 256;
  localparam int ERROR_LIMIT = 10;

  // The top bit of every line marks a line that the file did not fill.
  logic [200:0] chan_mem [CHAN_BEATS_MAX];
  logic [52:0] samp_mem [SAMP_BEATS_MAX];
  logic [56:0] llr_mem [LLR_BEATS_MAX];
  logic [32:0] cfg_mem [SETS_MAX];
  logic [32:0] sym_mem [SYMBOLS_MAX];
  logic [32:0] count_mem [4];

  string case_name;
  int chan_beats;
  int samp_beats;
  int llr_beats;
  int set_count;
  int symbol_count;
  int set_start [SETS_MAX];
  int set_end [SETS_MAX];
  int set_slot [SETS_MAX];
  int set_first_symbol [SETS_MAX];      // ordinal of the set's first symbol in the stream, from 1
  int symbol_start [SYMBOLS_MAX];       // first sample beat
  int symbol_end [SYMBOLS_MAX];
  int symbol_slot [SYMBOLS_MAX];
  int symbol_llr_start [SYMBOLS_MAX];
  int symbol_llr_end [SYMBOLS_MAX];

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_MODULATION = 8'h02;
  localparam logic [7:0] REG_NOISE = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_COMMITTED_MOD = 8'h05;
  localparam logic [7:0] REG_COMMITTED_NOISE = 8'h06;
  localparam logic [7:0] REG_STAT_SYMBOLS = 8'h08;
  localparam logic [7:0] REG_STAT_FRAMING = 8'h09;
  localparam logic [7:0] REG_STAT_DROPPED = 8'h0A;
  localparam logic [7:0] REG_STAT_CORE_MOD = 8'h0B;
  localparam logic [7:0] REG_STAT_CORE_NOISE = 8'h0C;

  localparam logic [15:0] ID_VALUE = 16'hDE01;
  localparam logic [15:0] NOISE_RESET = 16'h0100;
  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ = 8'h80;
  localparam logic [7:0] ECHO_WRITE = 8'h7F;
  localparam logic [7:0] ECHO_READ = 8'hBF;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [SAMP_W-1:0] s_samp_tdata = '0;
  logic s_samp_tvalid = 1'b0;
  logic s_samp_tready;
  logic s_samp_tlast = 1'b0;
  logic [SAMP_USER_W-1:0] s_samp_tuser = '0;

  logic [CHAN_W-1:0] s_chan_tdata = '0;
  logic s_chan_tvalid = 1'b0;
  logic s_chan_tready;
  logic s_chan_tlast = 1'b0;
  logic [CHAN_USER_W-1:0] s_chan_tuser = '0;

  logic [LLR_W-1:0] m_llr_tdata;
  logic m_llr_tvalid;
  logic m_llr_tready = 1'b0;
  logic m_llr_tlast;
  logic [LLR_USER_W-1:0] m_llr_tuser;

  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  det_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_samp_tdata(s_samp_tdata),
    .s_samp_tvalid(s_samp_tvalid),
    .s_samp_tready(s_samp_tready),
    .s_samp_tlast(s_samp_tlast),
    .s_samp_tuser(s_samp_tuser),
    .s_chan_tdata(s_chan_tdata),
    .s_chan_tvalid(s_chan_tvalid),
    .s_chan_tready(s_chan_tready),
    .s_chan_tlast(s_chan_tlast),
    .s_chan_tuser(s_chan_tuser),
    .m_llr_tdata(m_llr_tdata),
    .m_llr_tvalid(m_llr_tvalid),
    .m_llr_tready(m_llr_tready),
    .m_llr_tlast(m_llr_tlast),
    .m_llr_tuser(m_llr_tuser),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;
  int core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at 2.37 ns so that its edges stay clear of the core edges.
  initial begin
    #2.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ERRORS AND END OF RUN
  string test_name = "none";
  int errors = 0;
  int watchdog_cycles = 200000;

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: no errors at cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("run stopped with %0d errors at cycle %0d", errors, core_cycle);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // CASE LOADING
  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_readable(path)) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int lines;
    int ordinal;
    int symbol;

    case_name = name;

    path = $sformatf("tests/cases/%s/count.hex", name);
    require_file(path);
    for (int i = 0; i < 4; i++)
      count_mem[i] = {1'b1, 32'h0};
    $readmemh(path, count_mem);
    if (count_mem[3][32]) begin
      fail($sformatf("%s has fewer than four lines", path));
      finish_run();
    end
    chan_beats = count_mem[0][31:0];
    samp_beats = count_mem[1][31:0];
    llr_beats = count_mem[2][31:0];
    set_count = count_mem[3][31:0];
    if (chan_beats < 32 || chan_beats > CHAN_BEATS_MAX || samp_beats < 16 || samp_beats > SAMP_BEATS_MAX
        || llr_beats < 8 || llr_beats > LLR_BEATS_MAX || set_count < 1 || set_count > SETS_MAX) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d out of the bench's range", name,
                     chan_beats, samp_beats, llr_beats, set_count));
      finish_run();
    end

    path = $sformatf("tests/cases/%s/chan.hex", name);
    require_file(path);
    for (int i = 0; i < CHAN_BEATS_MAX; i++)
      chan_mem[i] = {1'b1, 200'h0};
    $readmemh(path, chan_mem);
    lines = 0;
    while (lines < CHAN_BEATS_MAX && !chan_mem[lines][200])
      lines++;
    if (lines != chan_beats)
      fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, chan_beats));

    path = $sformatf("tests/cases/%s/samp.hex", name);
    require_file(path);
    for (int i = 0; i < SAMP_BEATS_MAX; i++)
      samp_mem[i] = {1'b1, 52'h0};
    $readmemh(path, samp_mem);
    lines = 0;
    while (lines < SAMP_BEATS_MAX && !samp_mem[lines][52])
      lines++;
    if (lines != samp_beats)
      fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, samp_beats));

    path = $sformatf("tests/cases/%s/llr.hex", name);
    require_file(path);
    for (int i = 0; i < LLR_BEATS_MAX; i++)
      llr_mem[i] = {1'b1, 56'h0};
    $readmemh(path, llr_mem);
    lines = 0;
    while (lines < LLR_BEATS_MAX && !llr_mem[lines][56])
      lines++;
    if (lines != llr_beats)
      fail($sformatf("%s has %0d lines, count.hex says %0d", path, lines, llr_beats));

    path = $sformatf("tests/cases/%s/cfg.hex", name);
    require_file(path);
    for (int i = 0; i < SETS_MAX; i++)
      cfg_mem[i] = {1'b1, 32'h0};
    $readmemh(path, cfg_mem);
    lines = 0;
    while (lines < SETS_MAX && !cfg_mem[lines][32])
      lines++;
    if (lines != set_count)
      fail($sformatf("%s has %0d lines for %0d channel sets", path, lines, set_count));

    path = $sformatf("tests/cases/%s/sym.hex", name);
    require_file(path);
    for (int i = 0; i < SYMBOLS_MAX; i++)
      sym_mem[i] = {1'b1, 32'h0};
    $readmemh(path, sym_mem);
    symbol_count = 0;
    while (symbol_count < SYMBOLS_MAX && !sym_mem[symbol_count][32])
      symbol_count++;
    if (symbol_count == 0)
      fail($sformatf("%s holds no symbol", path));

    // channel sets from the first-beat flags
    lines = 0;
    for (int i = 0; i < chan_beats; i++) begin
      if (chan_mem[i][195]) begin
        if (lines < SETS_MAX) begin
          set_start[lines] = i;
          set_slot[lines] = int'(chan_mem[i][194:193]);
        end
        lines++;
      end
    end
    if (lines != set_count || chan_mem[0][195] !== 1'b1)
      fail($sformatf("case %s: chan.hex holds %0d first beats for %0d sets", name, lines, set_count));
    for (int k = 0; k < set_count; k++) begin
      set_end[k] = (k + 1 < set_count) ? set_start[k + 1] : chan_beats;
      if ((set_end[k] - set_start[k]) % 32 != 0 || chan_mem[set_end[k] - 1][192] !== 1'b1)
        fail($sformatf("case %s: channel set %0d is not whole bundles ending in tlast", name, k));
    end

    // symbols from sym.hex
    for (int s = 0; s < symbol_count; s++) begin
      symbol_start[s] = 16 * sym_mem[s][31:16];
      symbol_llr_start[s] = int'(sym_mem[s][15:0]);
    end
    for (int s = 0; s < symbol_count; s++) begin
      symbol_end[s] = (s + 1 < symbol_count) ? symbol_start[s + 1] : samp_beats;
      symbol_llr_end[s] = (s + 1 < symbol_count) ? symbol_llr_start[s + 1] : llr_beats;
      symbol_slot[s] = int'(samp_mem[symbol_start[s]][50:49]);
      if (samp_mem[symbol_start[s]][51] !== 1'b1 || samp_mem[symbol_end[s] - 1][48] !== 1'b1
          || symbol_end[s] <= symbol_start[s] || symbol_llr_end[s] <= symbol_llr_start[s])
        fail($sformatf("case %s: symbol %0d does not match samp.hex or llr.hex", name, s));
    end

    // first symbol of each set
    symbol = 0;
    for (int k = 0; k < set_count; k++) begin
      while (symbol < symbol_count && symbol_slot[symbol] != set_slot[k])
        symbol++;
      set_first_symbol[k] = symbol + 1;
      while (symbol < symbol_count && symbol_slot[symbol] == set_slot[k])
        symbol++;
    end

    $display("case %s: %0d channel beats in %0d sets, %0d sample beats in %0d symbols, %0d LLR beats",
             name, chan_beats, set_count, samp_beats, symbol_count, llr_beats);
  endtask

  // CHANNEL SOURCE
  int chan_index = 0;                   // next beat of chan.hex to offer
  int chan_limit = 0;                   // beats below this index may be offered
  int chan_skip_from = -1;
  int chan_skip_to = -1;
  int chan_cut_at = -1;                 // beat sent with tlast forced high
  int chan_gap_pct = 0;
  int chan_restart_index = 0;
  int chan_restart_request = 0;
  int chan_restart_done = 0;

  // Cycle at which each beat of chan.hex was first offered and at which it was taken, -1 for
  // neither; cleared by each case start.
  int chan_offer_cycle [CHAN_BEATS_MAX];
  int chan_take_cycle [CHAN_BEATS_MAX];

  always @(posedge core_clk) begin : chan_source
    int next;
    bit holding;
    next = chan_index;
    if (s_chan_tvalid && chan_index >= 0 && chan_index < CHAN_BEATS_MAX) begin
      if (chan_offer_cycle[chan_index] < 0)
        chan_offer_cycle[chan_index] = core_cycle;
      if (s_chan_tready === 1'b1 && chan_take_cycle[chan_index] < 0)
        chan_take_cycle[chan_index] = core_cycle;
    end
    holding = s_chan_tvalid && !s_chan_tready;
    if (s_chan_tvalid && s_chan_tready)
      next = next + 1;
    if (chan_restart_request != chan_restart_done) begin
      next = chan_restart_index;
      holding = 1'b0;
      chan_restart_done <= chan_restart_request;
    end
    if (next == chan_skip_from)
      next = chan_skip_to;
    chan_index <= next;
    if (!holding) begin
      if (next < chan_limit && $urandom_range(99) >= chan_gap_pct) begin
        s_chan_tvalid <= 1'b1;
        s_chan_tdata <= chan_mem[next][191:0];
        s_chan_tlast <= chan_mem[next][192] || next == chan_cut_at;
        s_chan_tuser <= chan_mem[next][195:193];
      end else begin
        s_chan_tvalid <= 1'b0;
      end
    end
  end

  // SAMPLE SOURCE
  int samp_index = 0;
  int samp_limit = 0;
  int samp_skip_from = -1;
  int samp_skip_to = -1;
  int samp_gap_pct = 0;
  int samp_restart_index = 0;
  int samp_restart_request = 0;
  int samp_restart_done = 0;

  always @(posedge core_clk) begin : samp_source
    int next;
    bit holding;
    next = samp_index;
    holding = s_samp_tvalid && !s_samp_tready;
    if (s_samp_tvalid && s_samp_tready)
      next = next + 1;
    if (samp_restart_request != samp_restart_done) begin
      next = samp_restart_index;
      holding = 1'b0;
      samp_restart_done <= samp_restart_request;
    end
    if (next == samp_skip_from)
      next = samp_skip_to;
    samp_index <= next;
    if (!holding) begin
      if (next < samp_limit && $urandom_range(99) >= samp_gap_pct) begin
        s_samp_tvalid <= 1'b1;
        s_samp_tdata <= samp_mem[next][47:0];
        s_samp_tlast <= samp_mem[next][48];
        s_samp_tuser <= samp_mem[next][51:49];
      end else begin
        s_samp_tvalid <= 1'b0;
      end
    end
  end

  // LLR SINK
  int sink_ready_pct = 100;

  always @(posedge core_clk)
    m_llr_tready <= ($urandom_range(99) < sink_ready_pct);

  // LLR CHECKER AND CORE RESET MONITOR
  int plan_beat [PLAN_MAX];             // index into llr.hex of every expected beat, in order
  int plan_length = 0;
  int plan_restart_request = 0;
  int plan_restart_done = 0;
  int plan_position = 0;
  bit expect_restart = 1'b1;
  int symbols_out = 0;                  // tlast beats since the core reset took effect
  int llr_transfers = 0;
  int window_start_beat = -1;
  int window_first_cycle = -1;
  int last_beat_cycle = -1;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit core_window_reported = 1'b0;
  bit first_cycle_samp = 1'b0;          // transfers at edge 4 after the last core reset
  bit first_cycle_chan = 1'b0;
  bit llr_stalled = 1'b0;
  logic [54:0] llr_held;
  int llr_line_cycle [LLR_BEATS_MAX];   // cycle at which each beat of llr.hex left m_llr, -1 before

  always @(posedge core_clk) begin : llr_checker
    bit in_reset;
    int line;
    logic [56:0] expected;
    logic [5:0] expected_user;

    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end
    in_reset = (core_rst_n === 1'b0 && core_low_edges >= 4)
               || (core_rst_n === 1'b1 && core_reset_seen && core_high_edges <= 3);

    if (plan_restart_request != plan_restart_done) begin
      plan_position = 0;
      plan_restart_done = plan_restart_request;
    end

    // reset windows
    if (in_reset) begin
      if ((s_samp_tready !== 1'b0 || s_chan_tready !== 1'b0 || m_llr_tvalid !== 1'b0) && !core_window_reported) begin
        core_window_reported = 1'b1;
        fail($sformatf("core reset window, edge %0d after the pin %s: s_samp_tready %b s_chan_tready %b m_llr_tvalid %b, all must be 0",
                       core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rose" : "fell",
                       s_samp_tready, s_chan_tready, m_llr_tvalid));
      end
    end else if (core_reset_seen) begin
      // Icarus 13 reports $isunknown of a concatenation wrongly, so a reduction finds unknown bits.
      if ((^{s_samp_tready, s_chan_tready, m_llr_tvalid}) === 1'bx)
        fail($sformatf("unknown handshake output after reset: s_samp_tready %b s_chan_tready %b m_llr_tvalid %b",
                       s_samp_tready, s_chan_tready, m_llr_tvalid));
    end
    if (core_rst_n === 1'b1 && core_reset_seen && core_high_edges == 4) begin
      core_window_reported = 1'b0;
      first_cycle_samp = s_samp_tvalid && s_samp_tready === 1'b1;
      first_cycle_chan = s_chan_tvalid && s_chan_tready === 1'b1;
      if (s_samp_tready !== 1'b1 || s_chan_tready !== 1'b1)
        fail($sformatf("edge 4 after core reset: s_samp_tready %b s_chan_tready %b, both must be 1",
                       s_samp_tready, s_chan_tready));
    end

    // m_llr protocol
    if (llr_stalled && !in_reset && core_reset_seen) begin
      if (m_llr_tvalid !== 1'b1)
        fail("m_llr_tvalid fell before the beat was taken");
      else if ({m_llr_tuser, m_llr_tlast, m_llr_tdata} !== llr_held)
        fail($sformatf("m_llr beat changed while stalled: was %h, now %h", llr_held,
                       {m_llr_tuser, m_llr_tlast, m_llr_tdata}));
    end
    llr_stalled = m_llr_tvalid === 1'b1 && m_llr_tready !== 1'b1;
    llr_held = {m_llr_tuser, m_llr_tlast, m_llr_tdata};

    // beat against the plan
    if (m_llr_tvalid === 1'b1 && m_llr_tready === 1'b1 && core_reset_seen) begin
      llr_transfers = llr_transfers + 1;
      last_beat_cycle = core_cycle;
      if (plan_position >= plan_length) begin
        fail($sformatf("unexpected LLR beat after the %0d expected: data %h last %b user %h",
                       plan_length, m_llr_tdata, m_llr_tlast, m_llr_tuser));
      end else begin
        line = plan_beat[plan_position];
        expected = llr_mem[line];
        expected_user = {expected[54:53], expect_restart, expected[51:49]};
        if (m_llr_tdata !== expected[47:0] || m_llr_tlast !== expected[48] || m_llr_tuser !== expected_user)
          fail($sformatf("LLR beat %0d (beat %0d of %s/llr.hex): got data %h last %b user %h, expected data %h last %b user %h",
                         plan_position, line, case_name, m_llr_tdata, m_llr_tlast, m_llr_tuser,
                         expected[47:0], expected[48], expected_user));
        if (line == window_start_beat)
          window_first_cycle = core_cycle;
        if (line >= 0 && line < LLR_BEATS_MAX)
          llr_line_cycle[line] = core_cycle;
        plan_position = plan_position + 1;
      end
      if (m_llr_tlast === 1'b1)
        symbols_out = symbols_out + 1;
      expect_restart = 1'b0;
    end

    // Edge 3 still completes transfers, so the reset is counted after the beat.
    if (core_rst_n === 1'b0 && core_low_edges == 3) begin
      core_reset_seen = 1'b1;
      expect_restart = 1'b1;
      symbols_out = 0;
      llr_stalled = 1'b0;
    end
  end

  // RING COLLECTOR AND RING RESET MONITOR
  logic [31:0] rx_frame [RX_FRAMES];    // byte 0 in bits 7:0
  int rx_length [RX_FRAMES];
  int rx_count = 0;
  logic [31:0] rx_bytes = '0;
  int rx_fill = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_reset_seen = 1'b0;
  bit ring_window_reported = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    bit in_reset;

    if (ring_rst_n === 1'b0) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
      if (ring_low_edges == 3)
        ring_reset_seen = 1'b1;
    end else begin
      ring_high_edges = ring_high_edges + 1;
      ring_low_edges = 0;
    end
    in_reset = (ring_rst_n === 1'b0 && ring_low_edges >= 4)
               || (ring_rst_n === 1'b1 && ring_reset_seen && ring_high_edges <= 3);

    if (in_reset) begin
      if (ring_out_valid !== 1'b0 && !ring_window_reported) begin
        ring_window_reported = 1'b1;
        fail($sformatf("ring reset window, ring edge %0d after the pin %s: ring_out_valid %b, must be 0",
                       ring_rst_n ? ring_high_edges : ring_low_edges, ring_rst_n ? "rose" : "fell",
                       ring_out_valid));
      end
    end else begin
      ring_window_reported = 1'b0;
      if (ring_reset_seen && (^ring_out_valid) === 1'bx)
        fail("ring_out_valid unknown after ring reset");
    end

    if (ring_out_valid === 1'b1 && ring_reset_seen) begin
      rx_bytes[8 * rx_fill +: 8] = ring_out_data;
      rx_fill = rx_fill + 1;
      if (rx_fill == 4) begin
        rx_frame[rx_count % RX_FRAMES] = rx_bytes;
        rx_length[rx_count % RX_FRAMES] = 4;
        rx_count = rx_count + 1;
        rx_fill = 0;
        rx_bytes = '0;
      end
    end else if (rx_fill > 0) begin
      rx_frame[rx_count % RX_FRAMES] = rx_bytes;
      rx_length[rx_count % RX_FRAMES] = rx_fill;
      rx_count = rx_count + 1;
      rx_fill = 0;
      rx_bytes = '0;
    end
  end

  // RING MASTER
  int commits_since_ring_reset = 0;

  // Bytes go out from bits 7:0 up, one per ring_clk cycle, with ring_in_valid high throughout. Each
  // byte is driven at a falling edge, because Verilator may apply a driver's update from a
  // suspended task before the node samples at the same rising edge.
  task automatic ring_send_now(input logic [127:0] bytes, input int length);
    for (int i = 0; i < length; i++) begin
      ring_in_data = bytes[8 * i +: 8];
      ring_in_valid = 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_send(input logic [127:0] bytes, input int length);
    @(negedge ring_clk);
    ring_send_now(bytes, length);
  endtask

  task automatic ring_wait_frame(input int frames_before, output logic [31:0] frame, output int length);
    int waited;
    waited = 0;
    while (rx_count == frames_before && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rx_count == frames_before) begin
      frame = '0;
      length = 0;
    end else begin
      frame = rx_frame[frames_before % RX_FRAMES];
      length = rx_length[frames_before % RX_FRAMES];
    end
  endtask

  task automatic ring_transact(input logic [31:0] frame, output logic [31:0] reply, output int length);
    int frames_before;
    frames_before = rx_count;
    ring_send({96'h0, frame}, 4);
    ring_wait_frame(frames_before, reply, length);
    if (length == 0)
      fail($sformatf("ring frame %h never came back", frame));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] reply;
    int length;
    ring_transact({data, address, OP_WRITE}, reply, length);
    if (length != 0 && (length != 4 || reply !== {data, address, ECHO_WRITE}))
      fail($sformatf("ring write %02h = %04h echoed as %0d bytes %h, expected %h", address, data,
                     length, reply, {data, address, ECHO_WRITE}));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] reply;
    int length;
    ring_transact({16'h0000, address, OP_READ}, reply, length);
    data = reply[31:16];
    if (length != 0 && (length != 4 || reply[15:0] !== {address, ECHO_READ}))
      fail($sformatf("ring read of %02h came back as %0d bytes %h", address, length, reply));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== value)
      fail($sformatf("ring read %s (%02h): got %04h, expected %04h", what, address, data, value));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    commits_since_ring_reset = 0;
  endtask

  // CONFIGURATION
  bit core_word_known = 1'b0;           // the core is known to hold core_mod and core_noise
  logic [15:0] core_mod = 16'h0000;
  logic [15:0] core_noise = NOISE_RESET;
  int last_set_done_cycle = 0;

  task automatic commit_config(input logic [15:0] modulation, input logic [15:0] noise);
    ring_write(REG_MODULATION, modulation);
    ring_write(REG_NOISE, noise);
    ring_write(REG_COMMIT, 16'h0000);
    commits_since_ring_reset++;
  endtask

  // STAT_CORE_* are copies refreshed every few ring cycles, so they are polled.
  task automatic wait_core_config(input logic [15:0] modulation, input logic [15:0] noise, input string why);
    logic [15:0] seen_mod;
    logic [15:0] seen_noise;
    int attempt;
    bit matched;
    matched = 1'b0;
    attempt = 0;
    seen_mod = '0;
    seen_noise = '0;
    while (!matched && attempt < 40) begin
      ring_read(REG_STAT_CORE_MOD, seen_mod);
      ring_read(REG_STAT_CORE_NOISE, seen_noise);
      matched = seen_mod === modulation && seen_noise === noise;
      attempt++;
    end
    if (matched) begin
      core_word_known = 1'b1;
      core_mod = modulation;
      core_noise = noise;
    end else begin
      fail($sformatf("%s: STAT_CORE_MOD/NOISE read %04h/%04h, expected %04h/%04h", why,
                     seen_mod, seen_noise, modulation, noise));
    end
  endtask

  // The configuration binds when a set's Gram work starts, which the ports do not show. A new word
  // is committed only when the previous set is stored and the set before it has finished a whole
  // symbol (so its Gram work is done), plus a margin.
  task automatic prepare_config(input int set, input int older_symbols);
    logic [15:0] modulation;
    logic [15:0] noise;
    modulation = cfg_mem[set][31:16];
    noise = cfg_mem[set][15:0];
    if (core_word_known && modulation == core_mod && noise == core_noise)
      return;
    while (core_cycle < last_set_done_cycle + 600)
      @(posedge core_clk);
    if (older_symbols > 0) begin
      wait_symbols(older_symbols, "symbol of the set before the previous one");
      repeat (600) @(posedge core_clk);
    end
    commit_config(modulation, noise);
    wait_core_config(modulation, noise, $sformatf("commit for channel set %0d", set));
  endtask

  // STREAM CONTROL
  task automatic wait_symbols(input int count, input string what);
    int start;
    start = core_cycle;
    while (symbols_out < count && core_cycle - start < 30000)
      @(posedge core_clk);
    if (symbols_out < count)
      fail($sformatf("waiting for %0d symbols out (%s), only %0d came", count, what, symbols_out));
  endtask

  task automatic wait_chan(input int index, input string what);
    int start;
    start = core_cycle;
    while (chan_index < index && core_cycle - start < 30000)
      @(posedge core_clk);
    if (chan_index < index)
      fail($sformatf("channel stream stuck at beat %0d before %0d (%s)", chan_index, index, what));
  endtask

  task automatic wait_samp(input int index, input string what);
    int start;
    start = core_cycle;
    while (samp_index < index && core_cycle - start < 30000)
      @(posedge core_clk);
    if (samp_index < index)
      fail($sformatf("sample stream stuck at beat %0d before %0d (%s)", samp_index, index, what));
  endtask

  task automatic wait_plan_position(input int position);
    int start;
    int seen;
    start = core_cycle;
    seen = plan_position;
    while (plan_position < position && core_cycle - start < 20000) begin
      @(posedge core_clk);
      if (plan_position != seen) begin
        seen = plan_position;
        start = core_cycle;
      end
    end
    if (plan_position < position)
      fail($sformatf("LLR stream stopped at beat %0d of %0d", plan_position, position));
  endtask

  task automatic release_set(input int set, input int older_symbols);
    prepare_config(set, older_symbols);
    chan_limit = set_end[set];
    wait_chan(set_end[set], $sformatf("channel set %0d", set));
    last_set_done_cycle = core_cycle;
  endtask

  task automatic restart_sources(input int chan_start, input int chan_stop, input int samp_start, input int samp_stop);
    chan_restart_index = chan_start;
    chan_limit = chan_stop;
    chan_restart_request++;
    samp_restart_index = samp_start;
    samp_limit = samp_stop;
    samp_restart_request++;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic plan_clear();
    plan_length = 0;
    plan_restart_request++;
  endtask

  task automatic plan_add_symbol(input int symbol);
    if (plan_length + symbol_llr_end[symbol] - symbol_llr_start[symbol] > PLAN_MAX) begin
      fail("expected LLR list is full");
      finish_run();
    end
    for (int line = symbol_llr_start[symbol]; line < symbol_llr_end[symbol]; line++) begin
      plan_beat[plan_length] = line;
      plan_length++;
    end
  endtask

  task automatic plan_all();
    plan_clear();
    for (int s = 0; s < symbol_count; s++)
      plan_add_symbol(s);
  endtask

  // The slot rules of the ingress, applied from a core reset to the sets and symbols that will be
  // offered after it. Until the first set is taken, a set that does not match drops the symbol, and
  // it is discarded as late only when its distance to a symbol falls below the last one kept.
  int order_sets [SETS_MAX];
  int order_set_count = 0;
  int order_symbols [SYMBOLS_MAX];
  int order_symbol_count = 0;
  int expected_dropped_symbols = 0;
  int expected_dropped_sets = 0;

  task automatic plan_by_slot_rules();
    int in_use;
    int next_set;
    int candidate;
    int distance;
    int last_distance;
    bit settled;
    bit starved;
    in_use = -1;
    next_set = 0;
    last_distance = -1;
    starved = 1'b0;
    for (int i = 0; i < order_symbol_count && !starved; i++) begin
      settled = 1'b0;
      while (!settled && !starved) begin
        if (in_use >= 0 && set_slot[in_use] == symbol_slot[order_symbols[i]]) begin
          plan_add_symbol(order_symbols[i]);
          settled = 1'b1;
        end else if (next_set >= order_set_count) begin
          starved = 1'b1;
        end else begin
          candidate = order_sets[next_set];
          distance = (symbol_slot[order_symbols[i]] - set_slot[candidate]) & 3;
          if (distance == 0) begin
            in_use = candidate;
            next_set++;
          end else if (in_use >= 0 ? distance == 3 : distance >= last_distance) begin
            expected_dropped_symbols++;
            last_distance = distance;
            settled = 1'b1;
          end else begin
            expected_dropped_sets++;
            last_distance = distance;
            next_set++;
          end
        end
      end
    end
    if (starved)
      fail("bench sequence leaves the sample stream waiting for a set that is never sent");
    $display("slot rules: %0d LLR beats expected, %0d dropped symbols, %0d dropped sets", plan_length,
             expected_dropped_symbols, expected_dropped_sets);
  endtask

  task automatic check_status(input logic [15:0] framing, input logic [15:0] dropped);
    ring_idle(20);
    ring_expect(REG_STAT_SYMBOLS, symbols_out[15:0], "STAT_SYMBOLS");
    ring_expect(REG_STAT_FRAMING, framing, "STAT_FRAMING");
    ring_expect(REG_STAT_DROPPED, dropped, "STAT_DROPPED");
  endtask

  task automatic finish_stream();
    wait_plan_position(plan_length);
    repeat (300) @(posedge core_clk);
  endtask

  // The first channel beat may go ahead of the commit, because a set binds its word only when it
  // is stored whole.
  task automatic start_case();
    foreach (chan_offer_cycle[i]) chan_offer_cycle[i] = -1;
    foreach (chan_take_cycle[i]) chan_take_cycle[i] = -1;
    foreach (llr_line_cycle[i]) llr_line_cycle[i] = -1;
    plan_all();
    restart_sources(0, set_start[0] + 1, 0, samp_beats);
  endtask

  // A set's bank pair is freed only when the set's last group has left the LLR unit
  // (doc/interface.rst, Slots and channel sets). While the sink takes every beat, the next set's
  // first beat beyond the two-beat input buffer is taken SET_RELEASE_LAG cycles after the last LLR
  // beat of the set that held the pair, if s_samp_tvalid has stayed high since the first beat of
  // that set's last symbol and only rules 1 to 3 have applied without a framing error; otherwise it
  // is taken at that cycle or later. The check requires the exact lag and does not test that
  // condition: the runs that reach it with the sink always ready have a sample source without gaps,
  // and stream_sets then requires framing and dropped counts of zero. A set that the bench offered
  // only after that beat was not held back and is not judged; a run that holds back no set fails,
  // as the check would be empty.
  localparam int SET_RELEASE_LAG = 2;

  task automatic check_set_release();
    int held_back;
    int last_symbol;
    int last_line;
    int beat;
    int left;
    held_back = 0;
    if (sink_ready_pct != 100 || set_count < 3) begin
      $display("set release: not judged in this run (sink ready %0d%%, %0d sets)", sink_ready_pct, set_count);
      return;
    end
    for (int k = 2; k < set_count; k++) begin
      last_symbol = set_first_symbol[k - 1] - 2;
      beat = set_start[k] + 2;
      if (last_symbol < set_first_symbol[k - 2] - 1 || last_symbol >= symbol_count
          || symbol_slot[last_symbol] != set_slot[k - 2] || beat >= set_end[k]) begin
        fail($sformatf("set release: case %s has no last symbol of set %0d or no third beat of set %0d",
                       case_name, k - 2, k));
        continue;
      end
      last_line = symbol_llr_end[last_symbol] - 1;
      left = llr_line_cycle[last_line];
      if (left < 0 || chan_take_cycle[beat] < 0) begin
        fail($sformatf("set release: set %0d: no record of LLR beat %0d or channel beat %0d", k,
                       last_line, beat));
      end else if (chan_offer_cycle[beat] > left) begin
        $display("set release: set %0d offered at cycle %0d, after set %0d left at %0d, not held back", k,
                 chan_offer_cycle[beat], k - 2, left);
      end else begin
        held_back++;
        $display("set release: set %0d: channel beat %0d offered at cycle %0d, taken at %0d, %0d cycles after LLR beat %0d, the last of set %0d",
                 k, beat, chan_offer_cycle[beat], chan_take_cycle[beat], chan_take_cycle[beat] - left, last_line, k - 2);
        if (chan_take_cycle[beat] - left != SET_RELEASE_LAG)
          fail($sformatf("set release: channel beat %0d (set %0d) taken at cycle %0d, %0d cycles after the last LLR beat of set %0d (beat %0d at cycle %0d), expected %0d",
                         beat, k, chan_take_cycle[beat], chan_take_cycle[beat] - left, k - 2, last_line,
                         left, SET_RELEASE_LAG));
      end
    end
    $display("set release: %0d of %0d sets held back and judged", held_back, set_count - 2);
    if (held_back == 0)
      fail("set release: no set was held back for a bank pair, so the check judged nothing");
  endtask

  // Every set bound to its own word from cfg.hex.
  task automatic stream_sets();
    for (int k = 0; k < set_count; k++)
      release_set(k, k >= 2 ? set_first_symbol[k - 2] : 0);
    finish_stream();
    check_set_release();
    check_status(16'h0000, 16'h0000);
  endtask

  task automatic play_loaded();
    start_case();
    stream_sets();
  endtask

  task automatic play_case(input string name);
    load_case(name);
    play_loaded();
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_word_known = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic check_first_cycle(input bit samp, input bit chan);
    repeat (8) @(posedge core_clk);
    if ((samp && !first_cycle_samp) || (chan && !first_cycle_chan))
      fail($sformatf("transfers at edge 4 after the core reset: s_samp %b s_chan %b, offered %b %b",
                     first_cycle_samp, first_cycle_chan, samp, chan));
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    core_reset_assert();
    repeat (low_cycles - 4) @(posedge core_clk);
    core_reset_release();
  endtask

  // RUNS
  task automatic run_workload();
    int subcarriers;
    int cycles;
    watchdog_cycles = 70000;
    load_case("workload");
    for (int s = 1; s < symbol_count && window_start_beat < 0; s++)
      if (symbol_slot[s] != symbol_slot[0])
        window_start_beat = symbol_llr_start[s];
    play_loaded();
    subcarriers = (llr_beats - window_start_beat) / USERS;
    cycles = last_beat_cycle - window_first_cycle + 1;
    if (window_start_beat < 0 || window_first_cycle < 0 || subcarriers <= 0) begin
      fail("workload: no second slot to measure");
    end else begin
      $display("workload: %0d cycles for %0d subcarrier-symbols from llr.hex beat %0d", cycles,
               subcarriers, window_start_beat);
      $display("FIGURE subcarrier_cycles %0d", (cycles + subcarriers - 1) / subcarriers);
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  task automatic run_modall();
    watchdog_cycles = 30000;
    chan_gap_pct = 40;
    samp_gap_pct = 20;
    sink_ready_pct = 70;
    play_case("modall");
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 50000;
    fork
      begin
        wait (m_llr_tvalid === 1'b1);
        sink_ready_pct = 0;
        repeat (6000) @(posedge core_clk);
        sink_ready_pct = 50;
        repeat (2000) @(posedge core_clk);
        repeat (30) begin
          sink_ready_pct = 0;
          repeat ($urandom_range(300, 1)) @(posedge core_clk);
          sink_ready_pct = 100;
          repeat ($urandom_range(40, 1)) @(posedge core_clk);
        end
        sink_ready_pct = 10;
        repeat (2000) @(posedge core_clk);
        sink_ready_pct = 100;
      end
    join_none
    play_case("short");
    if (llr_transfers != llr_beats)
      fail($sformatf("%0d LLR beats taken, case has %0d", llr_transfers, llr_beats));
  endtask

  task automatic run_core_reset();
    watchdog_cycles = 60000;
    load_case("short");
    start_case();
    release_set(0, 0);
    wait_plan_position(200);

    // core reset in mid-traffic
    chan_gap_pct = 85;
    chan_limit = set_end[1];
    wait_chan(set_start[1] + 20, "second channel set");
    fork
      begin
        ring_write(REG_SCRATCH, 16'hA55A);
        ring_expect(REG_SCRATCH, 16'hA55A, "SCRATCH across a core reset");
        ring_expect(REG_ID, ID_VALUE, "ID across a core reset");
      end
      begin
        repeat (30) @(posedge core_clk);
        if (chan_index <= set_start[1] || chan_index >= set_end[1])
          fail("core reset does not fall inside the channel set");
        core_reset_assert();
        $display("core reset taken at channel beat %0d, sample beat %0d, LLR beat %0d", chan_index,
                 samp_index, plan_position);
        chan_gap_pct = 0;
        start_case();
        repeat (4) @(posedge core_clk);
        core_reset_release();
      end
    join
    check_first_cycle(1'b1, 1'b1);

    release_set(0, 0);
    release_set(1, 0);
    finish_stream();
    check_status(16'h0000, 16'h0000);
  endtask

  // A frame started at the given edge after the ring reset pin rises.
  task automatic ring_reset_frame(input int start_edge, input logic [31:0] frame, input bit in_flight);
    if (in_flight) begin
      fork
        ring_send({96'h0, 8'h00, 8'h00, REG_ID, OP_READ}, 4);
        begin
          @(negedge ring_clk);
          repeat (2) @(posedge ring_clk);
          ring_reset_assert();
        end
      join
    end else begin
      ring_reset_assert();
    end
    ring_idle(6);
    ring_reset_release();
    repeat (start_edge - 1) @(negedge ring_clk);
    ring_send_now({96'h0, frame}, 4);
    ring_idle(8);
  endtask

  task automatic run_ring_reset();
    logic [31:0] reply;
    int length;
    int frames_before;
    watchdog_cycles = 40000;
    load_case("short");
    start_case();
    release_set(0, 0);
    wait_plan_position(100);

    // frames lost around a ring reset
    ring_reset_frame(1, {16'hC3C3, REG_SCRATCH, OP_WRITE}, 1'b1);
    ring_expect(REG_SCRATCH, 16'h0000, "SCRATCH after a frame at edge 1");
    ring_expect(REG_ID, ID_VALUE, "ID after ring reset");
    ring_expect(REG_MODULATION, 16'h0000, "MODULATION after ring reset");
    ring_expect(REG_NOISE, NOISE_RESET, "NOISE after ring reset");
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT after ring reset");
    ring_idle(16);
    ring_expect(REG_STAT_CORE_MOD, cfg_mem[0][31:16], "STAT_CORE_MOD kept over ring reset");
    ring_expect(REG_STAT_CORE_NOISE, cfg_mem[0][15:0], "STAT_CORE_NOISE kept over ring reset");

    // next set on the kept word
    release_set(1, 0);
    wait_plan_position(symbol_llr_start[set_first_symbol[1] - 1] + 50);
    ring_reset_frame(2, {16'hC3C3, REG_SCRATCH, OP_WRITE}, 1'b0);
    ring_expect(REG_SCRATCH, 16'h0000, "SCRATCH after a frame at edge 2");

    // frame taken at edge 3
    ring_reset_assert();
    ring_idle(6);
    ring_reset_release();
    repeat (2) @(negedge ring_clk);
    frames_before = rx_count;
    ring_send_now({96'h0, 16'h1234, REG_SCRATCH, OP_WRITE}, 4);
    ring_wait_frame(frames_before, reply, length);
    if (length != 4 || reply !== {16'h1234, REG_SCRATCH, ECHO_WRITE})
      fail($sformatf("write at edge 3 after ring reset echoed as %0d bytes %h", length, reply));
    ring_expect(REG_SCRATCH, 16'h1234, "SCRATCH after a frame at edge 3");

    finish_stream();
    check_status(16'h0000, 16'h0000);
  endtask

  task automatic run_cfgchange();
    logic [15:0] modulation;
    logic [15:0] noise;
    watchdog_cycles = 25000;
    load_case("cfgchange");
    start_case();
    release_set(0, 0);

    // two commits within slot 0
    while (core_cycle < last_set_done_cycle + 600)
      @(posedge core_clk);
    modulation = ~cfg_mem[1][31:16];
    noise = cfg_mem[1][15:0] ^ 16'h0F0F;
    commit_config(modulation, noise);
    wait_core_config(modulation, noise, "first commit within the slot");
    commit_config(cfg_mem[1][31:16], cfg_mem[1][15:0]);
    wait_core_config(cfg_mem[1][31:16], cfg_mem[1][15:0], "second commit within the slot");
    if (plan_position >= symbol_llr_end[set_first_symbol[1] - 2])
      fail("both commits should fall inside slot 0, but its LLRs are already out");
    ring_expect(REG_COMMIT, {8'h80, commits_since_ring_reset[7:0]}, "COMMIT after three commits");
    ring_expect(REG_COMMITTED_MOD, cfg_mem[1][31:16], "COMMITTED_MOD");
    ring_expect(REG_COMMITTED_NOISE, cfg_mem[1][15:0], "COMMITTED_NOISE");
    chan_limit = set_end[1];
    wait_chan(set_end[1], "channel set 1");
    finish_stream();
    check_status(16'h0000, 16'h0000);
  endtask

  task automatic run_fullscale();
    watchdog_cycles = 60000;
    play_case("fullscale");

    // pair determinants below 8 and P at the rail
    core_reset_assert();
    load_case("smalldet");
    start_case();
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    stream_sets();

    // pairs whose free sh is below 0
    core_reset_assert();
    load_case("branch");
    start_case();
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    stream_sets();

    // weak partners and near-singular pairs of the review
    core_reset_assert();
    load_case("singular");
    start_case();
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    stream_sets();
  endtask

  task automatic run_strong_weak();
    watchdog_cycles = 30000;
    play_case("strong");
    core_reset_assert();
    load_case("weak");
    start_case();
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    stream_sets();
  endtask

  task automatic run_ring();
    logic [31:0] reply;
    int length;
    int frames_before;
    watchdog_cycles = 20000;
    case_name = "ring";

    // reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_SCRATCH, 16'h0000, "SCRATCH reset");
    ring_expect(REG_MODULATION, 16'h0000, "MODULATION reset");
    ring_expect(REG_NOISE, NOISE_RESET, "NOISE reset");
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT reset");
    ring_expect(REG_STAT_SYMBOLS, 16'h0000, "STAT_SYMBOLS reset");
    ring_expect(REG_STAT_FRAMING, 16'h0000, "STAT_FRAMING reset");
    ring_expect(REG_STAT_DROPPED, 16'h0000, "STAT_DROPPED reset");
    ring_expect(REG_STAT_CORE_MOD, 16'h0000, "STAT_CORE_MOD reset");
    ring_expect(REG_STAT_CORE_NOISE, NOISE_RESET, "STAT_CORE_NOISE reset");

    // read and write
    ring_write(REG_SCRATCH, 16'h5AC3);
    ring_expect(REG_SCRATCH, 16'h5AC3, "SCRATCH");
    ring_write(REG_SCRATCH, 16'hFFFF);
    ring_expect(REG_SCRATCH, 16'hFFFF, "SCRATCH all ones");
    ring_write(REG_MODULATION, 16'hE4B1);
    ring_write(REG_NOISE, 16'h0000);
    ring_expect(REG_MODULATION, 16'hE4B1, "MODULATION shadow");
    ring_expect(REG_NOISE, 16'h0000, "NOISE shadow");
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT before any commit");

    // commits
    ring_write(REG_COMMIT, 16'h0000);
    ring_expect(REG_COMMIT, 16'h8001, "COMMIT after one commit");
    ring_expect(REG_COMMITTED_MOD, 16'hE4B1, "COMMITTED_MOD");
    ring_expect(REG_COMMITTED_NOISE, 16'h0000, "COMMITTED_NOISE");
    ring_write(REG_MODULATION, 16'h1B4E);
    ring_write(REG_NOISE, 16'h2345);
    ring_expect(REG_COMMITTED_MOD, 16'hE4B1, "COMMITTED_MOD before the second commit");
    ring_idle(16);
    ring_expect(REG_STAT_CORE_MOD, 16'hE4B1, "STAT_CORE_MOD after commit");
    ring_expect(REG_STAT_CORE_NOISE, 16'h0000, "STAT_CORE_NOISE after commit");
    ring_write(REG_COMMIT, 16'hFFFF);
    ring_expect(REG_COMMIT, 16'h8002, "COMMIT after two commits");
    ring_expect(REG_COMMITTED_MOD, 16'h1B4E, "COMMITTED_MOD after the second commit");
    ring_expect(REG_COMMITTED_NOISE, 16'h2345, "COMMITTED_NOISE after the second commit");
    wait_core_config(16'h1B4E, 16'h2345, "second commit");

    // unmapped and read-only addresses
    ring_expect(8'h07, 16'h0000, "unmapped 07");
    ring_expect(8'h0D, 16'h0000, "unmapped 0D");
    ring_expect(8'h41, 16'h0000, "unmapped 41");
    ring_expect(8'hFF, 16'h0000, "unmapped FF");
    ring_write(8'h07, 16'h1111);
    ring_expect(8'h07, 16'h0000, "unmapped 07 after a write");
    ring_write(8'h81, 16'h2222);
    ring_expect(REG_SCRATCH, 16'hFFFF, "SCRATCH after a write to 81");
    ring_write(REG_ID, 16'h3333);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_COMMITTED_MOD, 16'h4444);
    ring_expect(REG_COMMITTED_MOD, 16'h1B4E, "COMMITTED_MOD after a write");
    ring_write(REG_COMMITTED_NOISE, 16'h5555);
    ring_expect(REG_COMMITTED_NOISE, 16'h2345, "COMMITTED_NOISE after a write");
    ring_write(REG_STAT_SYMBOLS, 16'h6666);
    ring_expect(REG_STAT_SYMBOLS, 16'h0000, "STAT_SYMBOLS after a write");
    ring_write(REG_STAT_CORE_NOISE, 16'h7777);
    ring_expect(REG_STAT_CORE_NOISE, 16'h2345, "STAT_CORE_NOISE after a write");
    ring_expect(REG_COMMIT, 16'h8002, "COMMIT after writes elsewhere");

    // frames for other slices
    ring_transact({16'h0BAD, REG_SCRATCH, 8'h45}, reply, length);
    if (length != 4 || reply !== {16'h0BAD, REG_SCRATCH, 8'h44})
      fail($sformatf("write with hop 5 came back as %0d bytes %h, expected hop 4", length, reply));
    ring_transact({16'hBEEF, REG_ID, 8'h85}, reply, length);
    if (length != 4 || reply !== {16'hBEEF, REG_ID, 8'h84})
      fail($sformatf("read with hop 5 came back as %0d bytes %h, expected hop 4 and data unchanged", length, reply));
    ring_transact({16'h0BAD, REG_SCRATCH, 8'h7F}, reply, length);
    if (length != 4 || reply !== {16'h0BAD, REG_SCRATCH, 8'h7F})
      fail($sformatf("write with hop 63 came back as %0d bytes %h, expected unchanged", length, reply));
    ring_transact({16'h0BAD, REG_SCRATCH, 8'h01}, reply, length);
    if (length != 4 || reply !== {16'h0BAD, REG_SCRATCH, 8'h00})
      fail($sformatf("no-operation frame with hop 1 came back as %0d bytes %h", length, reply));
    ring_expect(REG_SCRATCH, 16'hFFFF, "SCRATCH after frames for other slices");

    // cut frame
    frames_before = rx_count;
    ring_send({104'h0, 8'h0B, REG_SCRATCH, OP_WRITE}, 3);
    ring_wait_frame(frames_before, reply, length);
    if (length != 3 || reply[23:8] !== {8'h0B, REG_SCRATCH})
      fail($sformatf("cut frame came back as %0d bytes %h, expected 3 bytes", length, reply));
    ring_idle(4);
    ring_expect(REG_SCRATCH, 16'hFFFF, "SCRATCH after a cut write");

    // back-to-back frames
    frames_before = rx_count;
    ring_send({32'h0000_0180, 32'h1357_0140, 32'h0000_0280, 32'h2468_0240}, 16);
    ring_idle(12);
    if (rx_count - frames_before != 4) begin
      fail($sformatf("four back-to-back frames gave %0d frames", rx_count - frames_before));
    end else begin
      if (rx_frame[frames_before % RX_FRAMES] !== 32'h2468_027F)
        fail($sformatf("back-to-back write of MODULATION echoed as %h", rx_frame[frames_before % RX_FRAMES]));
      if (rx_frame[(frames_before + 1) % RX_FRAMES] !== 32'h2468_02BF)
        fail($sformatf("back-to-back read of MODULATION gave %h", rx_frame[(frames_before + 1) % RX_FRAMES]));
      if (rx_frame[(frames_before + 2) % RX_FRAMES] !== 32'h1357_017F)
        fail($sformatf("back-to-back write of SCRATCH echoed as %h", rx_frame[(frames_before + 2) % RX_FRAMES]));
      if (rx_frame[(frames_before + 3) % RX_FRAMES] !== 32'h1357_01BF)
        fail($sformatf("back-to-back read of SCRATCH gave %h", rx_frame[(frames_before + 3) % RX_FRAMES]));
    end
    ring_expect(REG_COMMITTED_MOD, 16'h1B4E, "COMMITTED_MOD after shadow writes");
  endtask

  task automatic run_realign();
    int cut_chan;
    int cut_samp;
    int first_set;
    int first_symbol;
    int moved;
    int flagged;
    watchdog_cycles = 50000;
    load_case("realign");
    start_case();
    release_set(0, 0);
    chan_limit = set_start[1] + 12;
    wait_chan(set_start[1] + 12, "start of channel set 1");
    wait_samp(symbol_start[1] + 150, "second symbol");

    // core reset cutting set 1 and symbol 1
    core_reset_assert();
    cut_chan = chan_index;
    cut_samp = samp_index;
    $display("realign: core reset at channel beat %0d, sample beat %0d, LLR beat %0d", cut_chan, cut_samp,
             plan_position);
    first_set = 0;
    while (first_set < set_count && set_start[first_set] < cut_chan)
      first_set++;
    first_symbol = 0;
    while (first_symbol < symbol_count && symbol_start[first_symbol] < cut_samp)
      first_symbol++;
    if (set_start[first_set] == cut_chan || symbol_start[first_symbol] == cut_samp)
      fail("core reset does not cut a set and a symbol");
    order_set_count = 0;
    for (int k = first_set; k < set_count; k++)
      order_sets[order_set_count++] = k;
    order_symbol_count = 0;
    for (int s = first_symbol; s < symbol_count; s++)
      order_symbols[order_symbol_count++] = s;
    expected_dropped_symbols = 0;
    expected_dropped_sets = 0;
    plan_clear();
    plan_by_slot_rules();
    chan_limit = set_start[first_set];
    repeat (4) @(posedge core_clk);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    for (int k = first_set; k < set_count; k++)
      release_set(k, 0);
    finish_stream();
    check_status(16'h0000, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});

    // Clean restart with the samples of slot 2 left out, a tlast moved in symbol 1 and the first-beat
    // flag of the last symbol moved into its body. Set 1 is cut to 20 beats, which the ingress
    // discards as a channel framing error.
    moved = symbol_start[1] + 100;
    samp_mem[symbol_end[1] - 1][48] = 1'b0;
    samp_mem[moved][48] = 1'b1;

    // The flagged symbol must follow one of its own slot, so that framing keeps to the count and the
    // symbol is still detected with two sample framing errors.
    flagged = symbol_count - 1;
    if (flagged < 1 || symbol_slot[flagged] != symbol_slot[flagged - 1] || symbol_slot[flagged] == 1
        || symbol_slot[flagged] == 2)
      fail("realign: the last symbol cannot carry a moved first-beat flag");
    samp_mem[symbol_start[flagged]][51] = 1'b0;
    samp_mem[symbol_start[flagged] + 200][51] = 1'b1;
    core_reset_assert();
    order_set_count = 0;
    for (int k = 0; k < set_count; k++)
      if (set_slot[k] != 1)
        order_sets[order_set_count++] = k;
    order_symbol_count = 0;
    for (int s = 0; s < symbol_count; s++)
      if (symbol_slot[s] != 2)
        order_symbols[order_symbol_count++] = s;
    expected_dropped_symbols = 0;
    expected_dropped_sets = 0;
    plan_clear();
    plan_by_slot_rules();
    chan_cut_at = set_start[1] + 19;
    chan_skip_from = set_start[1] + 20;
    chan_skip_to = set_end[1];
    samp_skip_from = -1;
    for (int s = symbol_count - 1; s >= 0; s--)
      if (symbol_slot[s] == 2)
        samp_skip_from = symbol_start[s];
    samp_skip_to = samp_skip_from;
    for (int s = 0; s < symbol_count; s++)
      if (symbol_slot[s] == 2)
        samp_skip_to = symbol_end[s];
    restart_sources(0, 1, 0, samp_beats);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    for (int k = 0; k < order_set_count; k++)
      release_set(order_sets[k], 0);
    finish_stream();
    check_status(16'h0104, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});
  endtask

  task automatic run_wide();
    watchdog_cycles = 70000;
    play_case("wide");
  endtask

  task automatic run_reset_cfg();
    logic [31:0] reply;
    watchdog_cycles = 40000;
    load_case("cfgchange");
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);
    wait_core_config(cfg_mem[0][31:16], cfg_mem[0][15:0], "first commit");

    // long core reset with status reads
    core_reset_assert();
    ring_idle(20);
    ring_expect(REG_STAT_CORE_MOD, 16'h0000, "STAT_CORE_MOD in core reset");
    ring_expect(REG_STAT_CORE_NOISE, NOISE_RESET, "STAT_CORE_NOISE in core reset");
    ring_expect(REG_STAT_SYMBOLS, 16'h0000, "STAT_SYMBOLS in core reset");
    ring_expect(REG_COMMIT, 16'h8001, "COMMIT in core reset");
    ring_expect(REG_COMMITTED_MOD, cfg_mem[0][31:16], "COMMITTED_MOD in core reset");
    core_reset_release();

    // word pulled after the core reset
    wait_core_config(cfg_mem[0][31:16], cfg_mem[0][15:0], "word pulled after core reset");
    plan_clear();
    plan_add_symbol(0);
    plan_add_symbol(1);
    restart_sources(0, 0, 0, symbol_end[1]);
    release_set(0, 0);
    finish_stream();
    check_status(16'h0000, 16'h0000);

    // After a ring reset the node has no valid word, so a core reset leaves the core on reset values.
    ring_reset_assert();
    ring_idle(5);
    ring_reset_release();
    ring_idle(4);
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT after ring reset");
    ring_expect(REG_MODULATION, 16'h0000, "MODULATION after ring reset");
    ring_idle(16);
    ring_expect(REG_STAT_CORE_MOD, cfg_mem[0][31:16], "STAT_CORE_MOD over ring reset");
    ring_expect(REG_STAT_CORE_NOISE, cfg_mem[0][15:0], "STAT_CORE_NOISE over ring reset");
    core_reset_pulse(8);
    ring_idle(40);
    ring_expect(REG_STAT_CORE_MOD, 16'h0000, "STAT_CORE_MOD after ring and core reset");
    ring_expect(REG_STAT_CORE_NOISE, NOISE_RESET, "STAT_CORE_NOISE after ring and core reset");

    // ring reset at the Gram start of set 1
    commit_config(cfg_mem[1][31:16], cfg_mem[1][15:0]);
    wait_core_config(cfg_mem[1][31:16], cfg_mem[1][15:0], "commit after ring and core reset");
    ring_expect(REG_COMMIT, 16'h8001, "COMMIT after one commit since ring reset");
    plan_clear();
    plan_add_symbol(2);
    plan_add_symbol(3);
    restart_sources(set_start[1], set_end[1], symbol_start[2], samp_beats);
    wait_chan(set_end[1], "channel set 1");
    ring_reset_assert();
    ring_idle(5);
    ring_reset_release();
    ring_idle(4);
    wait_plan_position(plan_length);

    // slot 0 again, with a fresh commit
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);
    wait_core_config(cfg_mem[0][31:16], cfg_mem[0][15:0], "commit after ring reset at Gram start");
    plan_add_symbol(0);
    plan_add_symbol(1);
    restart_sources(0, set_end[0], 0, symbol_end[1]);
    wait_chan(set_end[0], "channel set 0 again");
    finish_stream();
    check_status(16'h0000, 16'h0000);
  endtask

  // A run can follow another in one simulation, so it sets the sources and the sink itself.
  task automatic bench_defaults();
    chan_gap_pct = 0;
    samp_gap_pct = 0;
    sink_ready_pct = 100;
    chan_skip_from = -1;
    chan_skip_to = -1;
    chan_cut_at = -1;
    samp_skip_from = -1;
    samp_skip_to = -1;
  endtask

  // Core reset of 5 cycles in the second symbol of a slot, with both sources going on where they
  // were. The set two slots ahead either waits with its first beats in the input buffer or has
  // not been offered yet.
  task automatic steady_cut(input int slot, input bit buffered);
    int symbol;
    int next_set;
    int cut_chan;
    int cut_samp;
    symbol = set_first_symbol[slot];
    next_set = slot + 2;
    wait_samp(symbol_start[symbol] + 192, $sformatf("second symbol of slot %0d", slot));
    core_reset_assert();
    cut_chan = chan_index;
    cut_samp = samp_index;
    $display("steady_reset: core reset in slot %0d at channel beat %0d, sample beat %0d, LLR beat %0d",
             slot, cut_chan, cut_samp, plan_position);
    if (cut_samp <= symbol_start[symbol] || cut_samp >= symbol_end[symbol])
      fail($sformatf("steady_reset: the reset falls outside the second symbol of slot %0d", slot));
    if (buffered && (cut_chan <= set_start[next_set] || cut_chan >= set_end[next_set]))
      fail($sformatf("steady_reset: channel set %0d should have beats in the input buffer", next_set));
    if (!buffered && cut_chan != set_start[next_set])
      fail($sformatf("steady_reset: channel set %0d should not have been offered yet", next_set));
    if (!buffered)
      chan_limit = chan_beats;

    order_set_count = 0;
    for (int k = 0; k < set_count; k++)
      if (set_start[k] >= cut_chan)
        order_sets[order_set_count++] = k;
    order_symbol_count = 0;
    for (int s = 0; s < symbol_count; s++)
      if (symbol_start[s] >= cut_samp)
        order_symbols[order_symbol_count++] = s;
    expected_dropped_symbols = 0;
    expected_dropped_sets = 0;
    plan_clear();
    plan_by_slot_rules();

    @(posedge core_clk);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
  endtask

  task automatic run_steady_reset();
    watchdog_cycles = core_cycle + 60000;
    bench_defaults();
    load_case("steady");
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);

    // clean start, set 7 held back for the second reset
    core_reset_assert();
    plan_all();
    restart_sources(0, set_end[6], 0, samp_beats);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);

    // lead of three sets
    steady_cut(1, 1'b1);
    wait_symbols(3, "slot 4 after the first reset");
    ring_idle(20);
    ring_expect(REG_STAT_FRAMING, 16'h0000, "STAT_FRAMING after the first reset");
    ring_expect(REG_STAT_DROPPED, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]},
                "STAT_DROPPED after the first reset");

    // lead of two sets
    steady_cut(5, 1'b0);
    finish_stream();
    if (chan_index != chan_beats || samp_index != samp_beats)
      fail($sformatf("steady_reset: sources stopped at channel beat %0d of %0d, sample beat %0d of %0d",
                     chan_index, chan_beats, samp_index, samp_beats));
    check_status(16'h0000, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});

    // Clean restart with sets 5 and 7 and the symbols of slots 4, 6 and 7. The symbols pass set 5
    // before any set is taken, so it is discarded, and set 7 then leads them.
    core_reset_assert();
    order_set_count = 0;
    order_sets[order_set_count++] = 5;
    order_sets[order_set_count++] = 7;
    order_symbol_count = 0;
    for (int s = set_first_symbol[4] - 1; s < set_first_symbol[8] - 1; s++)
      if (symbol_slot[s] != set_slot[5])
        order_symbols[order_symbol_count++] = s;
    expected_dropped_symbols = 0;
    expected_dropped_sets = 0;
    plan_clear();
    plan_by_slot_rules();
    chan_skip_from = set_start[6];
    chan_skip_to = set_end[6];
    samp_skip_from = symbol_start[set_first_symbol[5] - 1];
    samp_skip_to = symbol_start[set_first_symbol[6] - 1];
    restart_sources(set_start[5], set_end[7], symbol_start[set_first_symbol[4] - 1],
                    symbol_start[set_first_symbol[8] - 1]);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);
    finish_stream();
    check_status(16'h0000, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});
  endtask

  // Reset lengths below and above the 100 cycles of the binding wait, at several phases of ring_clk.
  task automatic run_reset_bind();
    int lengths [5] = '{60, 101, 124, 147, 160};
    watchdog_cycles = core_cycle + 30000;
    bench_defaults();
    load_case("bind");
    foreach (lengths[i]) begin
      commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);
      ring_idle(20);
      core_reset_assert();
      plan_clear();
      plan_add_symbol(0);
      repeat (lengths[i] - 6) @(posedge core_clk);
      restart_sources(0, set_end[0], 0, symbol_end[0]);
      core_reset_release();
      check_first_cycle(1'b1, 1'b1);
      finish_stream();
      check_status(16'h0000, 16'h0000);
    end
  endtask

  // Set A in use with its symbol sent, set B stored with its Gram work running, C and D waiting.
  // A symbol of D's slot then discards B and C as late, and D must come through with its own
  // estimates whatever B's Gram work had done. The delays from 0 to 3000 cycles in steps of 100 are
  // shared out over three runs, each taking every third one from its first delay.
  task automatic run_double_drop(input int first_delay);
    watchdog_cycles = core_cycle + 14000 * ((3000 - first_delay) / 300 + 1);
    bench_defaults();
    load_case("late_sets");
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);
    for (int delay = first_delay; delay <= 3000; delay += 300) begin
      core_reset_assert();
      plan_clear();
      plan_add_symbol(0);
      plan_add_symbol(3);
      restart_sources(0, set_start[0] + 1, symbol_start[0], symbol_end[0]);
      core_reset_release();
      check_first_cycle(1'b1, 1'b1);
      wait_core_config(cfg_mem[0][31:16], cfg_mem[0][15:0], "word pulled after core reset");
      chan_limit = chan_beats;

      wait_samp(symbol_end[0], "symbol of set A");
      repeat (delay) @(posedge core_clk);
      $display("double_drop: symbol of set D %0d cycles after the symbol of set A", delay);
      samp_restart_index = symbol_start[3];
      samp_limit = symbol_end[3];
      samp_restart_request++;
      finish_stream();
      check_status(16'h0000, 16'h0200);
    end
  endtask

  // Index of the first symbol of a set's slot, or the symbol count after the last set.
  function automatic int slot_symbol(input int set);
    return set < set_count ? set_first_symbol[set] - 1 : symbol_count;
  endfunction

  task automatic check_sources_done(input int chan_stop, input int samp_stop, input string what);
    if (chan_index != chan_stop || samp_index != samp_stop)
      fail($sformatf("%s: sources stopped at channel beat %0d of %0d, sample beat %0d of %0d", what,
                     chan_index, chan_stop, samp_index, samp_stop));
  endtask

  // Clean restart with sets 4, 6 and 7 and the symbols of slots 3, 5, 6 and 7, from the given symbol
  // of slot 5 on. Sets 4 and 6 are stored before any is taken. A symbol of slot 5 passes set 4, so
  // it is discarded and set 7 loads into its pair while set 6 is still stored. Set 6 is then the
  // older stored set and must be examined before set 7.
  task automatic older_pair_restart(input int first_kept);
    int samp_stop;
    core_reset_assert();
    order_set_count = 0;
    order_sets[order_set_count++] = 4;
    order_sets[order_set_count++] = 6;
    order_sets[order_set_count++] = 7;
    order_symbol_count = 0;
    for (int s = slot_symbol(3); s < slot_symbol(4); s++)
      order_symbols[order_symbol_count++] = s;
    for (int s = first_kept; s < slot_symbol(8); s++)
      order_symbols[order_symbol_count++] = s;
    expected_dropped_symbols = 0;
    expected_dropped_sets = 0;
    plan_clear();
    plan_by_slot_rules();
    $display("older_pair: symbols of slot 5 from symbol %0d", first_kept);

    chan_skip_from = set_start[5];
    chan_skip_to = set_end[5];
    samp_skip_from = symbol_start[slot_symbol(4)];
    samp_skip_to = symbol_start[first_kept];
    samp_stop = symbol_end[slot_symbol(8) - 1];
    restart_sources(set_start[4], set_end[7], symbol_start[slot_symbol(3)], samp_stop);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);

    // source positions that make set 6 the older one
    wait_samp(symbol_start[first_kept], "first symbol of slot 5");
    if (chan_index < set_start[7] || chan_index > set_start[7] + 2)
      fail($sformatf("older_pair: channel beat %0d when slot 5 starts, set 7 should wait at beat %0d",
                     chan_index, set_start[7]));
    wait_samp(symbol_start[first_kept + 1], "symbol after the first of slot 5");
    if (chan_index != set_end[7])
      fail($sformatf("older_pair: channel beat %0d when the symbol after the first of slot 5 starts, set 7 should be sent whole",
                     chan_index));

    finish_stream();
    check_sources_done(set_end[7], samp_stop, "older_pair");
    check_status(16'h0000, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});
  endtask

  task automatic run_older_pair();
    watchdog_cycles = core_cycle + 60000;
    bench_defaults();
    load_case("steady");
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);

    // Only the last symbol of slot 5 is sent, so set 7 is stored before the symbols of slot 6,
    // which set 6 must take.
    older_pair_restart(slot_symbol(6) - 1);

    // All three symbols of slot 5 are sent. Set 6 must drop the second and third, where set 7 would
    // be discarded as passed.
    older_pair_restart(slot_symbol(5));
  endtask

  // Set k is offered with the first beat of the symbols of slot k - lead, and a core reset of 5
  // cycles falls in the last symbol of a slot. The first whole set after the reset then leads the
  // first whole symbol by exactly the lead.
  task automatic paced_cut(input int first_slot, input int last_slot, input int lead, input int cut_slot);
    int cut_symbol;
    int cut_chan;
    int cut_samp;
    int samp_stop;
    core_reset_assert();
    plan_clear();
    for (int s = slot_symbol(first_slot); s < slot_symbol(last_slot + 1); s++)
      plan_add_symbol(s);
    samp_stop = symbol_end[slot_symbol(last_slot + 1) - 1];
    restart_sources(set_start[first_slot], set_end[first_slot + lead], symbol_start[slot_symbol(first_slot)],
                    samp_stop);
    core_reset_release();
    check_first_cycle(1'b1, 1'b1);

    fork
      for (int k = first_slot + lead + 1; k <= last_slot; k++) begin
        wait_samp(symbol_start[slot_symbol(k - lead)], $sformatf("first symbol of slot %0d", k - lead));
        chan_limit = set_end[k];
      end
      begin
        cut_symbol = slot_symbol(cut_slot + 1) - 1;
        wait_samp((symbol_start[cut_symbol] + symbol_end[cut_symbol]) / 2, $sformatf("last symbol of slot %0d", cut_slot));
        core_reset_assert();
        cut_chan = chan_index;
        cut_samp = samp_index;
        $display("small_leads: lead %0d, core reset in slot %0d at channel beat %0d, sample beat %0d, LLR beat %0d",
                 lead, cut_slot, cut_chan, cut_samp, plan_position);
        if (cut_samp <= symbol_start[cut_symbol] || cut_samp >= symbol_end[cut_symbol])
          fail($sformatf("small_leads: the reset falls outside the last symbol of slot %0d", cut_slot));
        if (cut_chan != set_end[cut_slot + lead])
          fail($sformatf("small_leads: channel set %0d should be the last one sent", cut_slot + lead));
        order_set_count = 0;
        for (int k = cut_slot + lead + 1; k <= last_slot; k++)
          order_sets[order_set_count++] = k;
        order_symbol_count = 0;
        for (int s = cut_symbol + 1; s < slot_symbol(last_slot + 1); s++)
          order_symbols[order_symbol_count++] = s;
        expected_dropped_symbols = 0;
        expected_dropped_sets = 0;
        plan_clear();
        plan_by_slot_rules();
        @(posedge core_clk);
        core_reset_release();
        check_first_cycle(1'b1, 1'b0);
      end
    join

    finish_stream();
    check_sources_done(set_end[last_slot], samp_stop, "small_leads");
    check_status(16'h0000, {expected_dropped_sets[7:0], expected_dropped_symbols[7:0]});
  endtask

  task automatic run_small_leads();
    watchdog_cycles = core_cycle + 90000;
    bench_defaults();
    load_case("steady");
    commit_config(cfg_mem[0][31:16], cfg_mem[0][15:0]);

    // lead of 0 slots
    paced_cut(0, 4, 0, 1);

    // lead of 1 slot
    paced_cut(4, 9, 1, 6);
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles, at channel beat %0d, sample beat %0d, LLR beat %0d of %0d",
                     watchdog_cycles, chan_index, samp_index, plan_position, plan_length));
      finish_run();
    end
  end

  task automatic run_test(input string name);
    $display("test %s at cycle %0d", name, core_cycle);
    if (name == "workload") run_workload();
    else if (name == "modall") run_modall();
    else if (name == "backpressure") run_backpressure();
    else if (name == "core_reset") run_core_reset();
    else if (name == "ring_reset") run_ring_reset();
    else if (name == "cfgchange") run_cfgchange();
    else if (name == "fullscale") run_fullscale();
    else if (name == "strong_weak") run_strong_weak();
    else if (name == "ring") run_ring();
    else if (name == "realign") run_realign();
    else if (name == "wide") run_wide();
    else if (name == "reset_cfg") run_reset_cfg();
    else if (name == "steady_reset") run_steady_reset();
    else if (name == "reset_bind") run_reset_bind();
    else if (name == "double_drop") run_double_drop(0);
    else if (name == "double_drop_100") run_double_drop(100);
    else if (name == "double_drop_200") run_double_drop(200);
    else if (name == "older_pair") run_older_pair();
    else if (name == "small_leads") run_small_leads();
    else fail($sformatf("unknown test %s", name));
  endtask

  // MAIN
  initial begin
    int first;
    case_name = "none";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";

    // Both reset pins start low. The core pin rises first and the ring pin later.
    #20.3;
    $display("test %s, core period %0.3f ns", test_name, period_ns);
    core_reset_release();
    #40.0;
    ring_reset_release();
    ring_idle(4);
    repeat (8) @(posedge core_clk);

    // A comma-separated list runs one test after the other.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    finish_run();
  end

endmodule

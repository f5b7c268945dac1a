// Single-port 256x64 SRAM with registered request and captured read data.
module det_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // REQUEST REGISTERS
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [63:0]  wdata_q;
  logic         addr_gclk;
  logic         wdata_gclk;

  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
  end

  // The wrapper has no scan_en, so test_mode opens its clock gates for shift.
  det_cg u_cg_addr (
    .clk     (clk),
    .en      (ce),
    .scan_en (test_mode),
    .gclk    (addr_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    addr_q <= addr;
  end

  det_cg u_cg_wdata (
    .clk     (clk),
    .en      (ce & we),
    .scan_en (test_mode),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata_q <= wdata;
  end

  // MACRO
  logic         macro_ce;
  logic         macro_we;
  logic         macro_gclk;
  logic [63:0]  macro_rd;

  // Shift loads arbitrary values into ce_q and we_q, so test_mode holds the
  // macro pins low.
  assign macro_ce = ce_q & ~test_mode;
  assign macro_we = we_q & ~test_mode;

  det_cg u_cg_macro (
    .clk     (clk),
    .en      (macro_ce),
    .scan_en (test_mode),
    .gclk    (macro_gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_gclk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rd)
  );

  // READ CAPTURE
  logic         read_q;
  logic         rdata_gclk;

  always_ff @(posedge clk) begin
    read_q <= macro_ce & ~macro_we;
  end

  det_cg u_cg_rdata (
    .clk     (clk),
    .en      (read_q),
    .scan_en (test_mode),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata <= macro_rd;
  end

endmodule

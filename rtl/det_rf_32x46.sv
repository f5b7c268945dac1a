// Register file 32x46 with one read and one write port, registered requests and captured read data.
module det_rf_32x46 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         we,
  input  logic [4:0]   waddr,
  input  logic [45:0]  wdata,
  input  logic         re,
  input  logic [4:0]   raddr,
  output logic [45:0]  rdata
);

  // WRITE REQUEST REGISTERS
  logic         we_q;
  logic [4:0]   waddr_q;
  logic [45:0]  wdata_q;
  logic         write_gclk;

  always_ff @(posedge clk) begin
    we_q <= we;
  end

  // The wrapper has no scan_en, so test_mode opens its clock gates for shift.
  det_cg u_cg_write (
    .clk     (clk),
    .en      (we),
    .scan_en (test_mode),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // READ REQUEST REGISTERS
  logic         re_q;
  logic [4:0]   raddr_q;
  logic         raddr_gclk;

  always_ff @(posedge clk) begin
    re_q <= re;
  end

  det_cg u_cg_raddr (
    .clk     (clk),
    .en      (re),
    .scan_en (test_mode),
    .gclk    (raddr_gclk)
  );

  always_ff @(posedge raddr_gclk) begin
    raddr_q <= raddr;
  end

  // MACRO
  logic         macro_we;
  logic         macro_re;
  logic         macro_wclk;
  logic         macro_rclk;
  logic [45:0]  macro_rd;

  // Shift loads arbitrary values into we_q and re_q, so test_mode holds the
  // macro pins low.
  assign macro_we = we_q & ~test_mode;
  assign macro_re = re_q & ~test_mode;

  det_cg u_cg_wclk (
    .clk     (clk),
    .en      (macro_we),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_re),
    .scan_en (test_mode),
    .gclk    (macro_rclk)
  );

  fakeregfile_32x46 u_macro (
    .wclk      (macro_wclk),
    .rclk      (macro_rclk),
    .wen_in    (macro_we),
    .ren_in    (macro_re),
    .waddr_in  (waddr_q),
    .raddr_in  (raddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_rd)
  );

  // READ CAPTURE
  logic         read_q;
  logic         rdata_gclk;

  always_ff @(posedge clk) begin
    read_q <= macro_re;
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

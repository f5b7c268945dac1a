[[mutant]]
name = "ram64_gate_on_request"
file = "rtl/det_sram_256x64.sv"
text = "    .en      (macro_ce),"
mutation = "    .en      (ce),"

[[mutant]]
name = "ram64_gate_on_registered_request"
file = "rtl/det_sram_256x64.sv"
text = "    .en      (macro_ce),"
mutation = "    .en      (ce_q),"

[[mutant]]
name = "ram64_gate_on_write"
file = "rtl/det_sram_256x64.sv"
text = "    .en      (macro_ce),"
mutation = "    .en      (macro_we),"

[[mutant]]
name = "ram64_address_gate_shared"
file = "rtl/det_sram_256x64.sv"
text = "    .clk     (macro_gclk),"
mutation = "    .clk     (addr_gclk),"

[[mutant]]
name = "ram64_gate_not_connected"
file = "rtl/det_sram_256x64.sv"
text = "    .clk     (macro_gclk),"
mutation = "    .clk     (clk),"

[[mutant]]
name = "ram64_test_enable_low"
file = "rtl/det_sram_256x64.sv"
text = '''
    .scan_en (test_mode),
    .gclk    (macro_gclk)'''
mutation = '''
    .scan_en (1'b0),
    .gclk    (macro_gclk)'''

[[mutant]]
name = "ram128_gate_on_request"
file = "rtl/det_sram_256x128.sv"
text = "    .en      (macro_ce),"
mutation = "    .en      (ce),"

[[mutant]]
name = "ram128_gate_on_write"
file = "rtl/det_sram_256x128.sv"
text = "    .en      (macro_ce),"
mutation = "    .en      (macro_we),"

[[mutant]]
name = "ram128_test_enable_low"
file = "rtl/det_sram_256x128.sv"
text = '''
    .scan_en (test_mode),
    .gclk    (macro_gclk)'''
mutation = '''
    .scan_en (1'b0),
    .gclk    (macro_gclk)'''

[[mutant]]
name = "samp_ports_swapped"
file = "rtl/det_rf_128x64.sv"
text = '''
    .en      (macro_we),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_re),'''
mutation = '''
    .en      (macro_re),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_we),'''

[[mutant]]
name = "samp_read_gate_on_request"
file = "rtl/det_rf_128x64.sv"
text = "    .en      (macro_re),"
mutation = "    .en      (re),"

[[mutant]]
name = "samp_write_gate_on_registered_request"
file = "rtl/det_rf_128x64.sv"
text = "    .en      (macro_we),"
mutation = "    .en      (we_q),"

[[mutant]]
name = "samp_one_gate_for_both_ports"
file = "rtl/det_rf_128x64.sv"
text = "    .rclk      (macro_rclk),"
mutation = "    .rclk      (macro_wclk),"

[[mutant]]
name = "samp_one_gate_on_either_enable"
file = "rtl/det_rf_128x64.sv"
text = '''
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

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .rclk      (macro_rclk),'''
mutation = '''
    .en      (macro_we | macro_re),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_re),
    .scan_en (test_mode),
    .gclk    (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .rclk      (macro_wclk),'''

[[mutant]]
name = "samp_read_test_enable_low"
file = "rtl/det_rf_128x64.sv"
text = '''
    .scan_en (test_mode),
    .gclk    (macro_rclk)'''
mutation = '''
    .scan_en (1'b0),
    .gclk    (macro_rclk)'''

[[mutant]]
name = "mf_ports_swapped"
file = "rtl/det_rf_32x46.sv"
text = '''
    .en      (macro_we),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_re),'''
mutation = '''
    .en      (macro_re),
    .scan_en (test_mode),
    .gclk    (macro_wclk)
  );

  det_cg u_cg_rclk (
    .clk     (clk),
    .en      (macro_we),'''

[[mutant]]
name = "mf_write_gate_on_request"
file = "rtl/det_rf_32x46.sv"
text = "    .en      (macro_we),"
mutation = "    .en      (we),"

[[mutant]]
name = "mf_read_gate_on_registered_request"
file = "rtl/det_rf_32x46.sv"
text = "    .en      (macro_re),"
mutation = "    .en      (re_q),"

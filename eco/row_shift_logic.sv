// Logic of the part shift for each row, mapped on its own and added to release 1.4's database.
module row_shift_logic #(
  parameter logic [5:0] PRODUCT_LEN_INVERTED = '0,
  parameter logic [5:0] LEN_SUM_INVERTED     = '0,
  parameter logic [4:0] N_INVERTED           = '0,
  parameter logic       N_HIGH_INVERTED      = 1'b0,
  parameter logic       ACC_ZERO_INVERTED    = 1'b0,
  parameter logic       CLEAR_INVERTED       = 1'b0
) (
  input  logic [5:0] len_row_i_qn,             // QN of the new flops
  input  logic [5:0] len_row_j_qn,
  input  logic [2:0] part_qn,
  input  logic [6:0] finish_arg_qn,            // finish_arg[7] is always 0
  input  logic       size_done_qn,
  input  logic       det_clamped_qn,
  input  logic [5:0] product_len_net,
  input  logic [5:0] len_sum_net,              // product_len + finish_arg[5:0]
  input  logic [4:0] n_net,                    // det_full_len[4:0]
  input  logic       n_high_net,               // bit 5 of det_len + d_abs
  input  logic       acc_zero_net,
  input  logic       clear_net,                // state == DET_CLAMP
  output logic [5:0] len_row_i_d,
  output logic [5:0] len_row_j_d,
  output logic       row_fits,
  output logic       row_long
);

  // NETS OF THE DATABASE
  logic [2:0]        part;
  logic [5:0]        len_row_i;
  logic [5:0]        len_row_j;
  logic signed [7:0] finish_arg;
  logic              size_done;
  logic              det_clamped;
  logic [5:0]        product_len;
  logic [5:0]        len_sum;
  logic [5:0]        det_full_len;
  logic              acc_zero;
  logic              clear;

  assign part = ~part_qn;
  assign len_row_i = ~len_row_i_qn;
  assign len_row_j = ~len_row_j_qn;
  assign finish_arg = {1'b0, ~finish_arg_qn};
  assign size_done = ~size_done_qn;
  assign det_clamped = ~det_clamped_qn;
  assign product_len = product_len_net ^ PRODUCT_LEN_INVERTED;
  assign len_sum = len_sum_net ^ LEN_SUM_INVERTED;
  assign det_full_len = {!det_clamped && (n_high_net ^ N_HIGH_INVERTED), n_net ^ N_INVERTED};
  assign acc_zero = acc_zero_net ^ ACC_ZERO_INVERTED;
  assign clear = clear_net ^ CLEAR_INVERTED;

  // ROW LENGTHS
  logic signed [7:0] floor_i;
  logic signed [7:0] floor_j;
  logic              done_row_j;
  logic              part_row_j;
  logic              grow_i;
  logic              grow_j;

  assign done_row_j = (part == 3'd0) || (part == 3'd2) || (part == 3'd5);
  assign part_row_j = (part == 3'd1) || (part == 3'd4) || (part == 3'd5);
  assign floor_i = 8'(len_row_i) - finish_arg;
  assign floor_j = 8'(len_row_j) - finish_arg;
  assign grow_i = size_done && !acc_zero && !done_row_j && (signed'(8'(product_len)) > floor_i);
  assign grow_j = size_done && !acc_zero && done_row_j && (signed'(8'(product_len)) > floor_j);

  always_comb begin
    len_row_i_d = len_row_i;
    len_row_j_d = len_row_j;
    if (clear) begin
      len_row_i_d = '0;
      len_row_j_d = '0;
    end else begin
      if (grow_i) begin
        len_row_i_d = len_sum;
      end
      if (grow_j) begin
        len_row_j_d = len_sum;
      end
    end
  end

  // ROW OF THE CURRENT PART
  logic [5:0] len_row;

  assign len_row = part_row_j ? len_row_j : len_row_i;
  assign row_fits = {1'b0, len_row} <= {1'b0, det_full_len} + 7'd6;
  assign row_long = !row_fits;

endmodule

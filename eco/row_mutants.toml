file = "rtl/det_recip.sv"

[[mutant]]
name = "row_filed_by_current_part"
text = "assign done_row_j = (part == 3'd0) || (part == 3'd2) || (part == 3'd5);"
mutation = "assign done_row_j = (part == 3'd1) || (part == 3'd4) || (part == 3'd5);"

[[mutant]]
name = "rows_swapped"
text = "assign len_row = part_row_j ? len_row_j : len_row_i;"
mutation = "assign len_row = part_row_j ? len_row_i : len_row_j;"

[[mutant]]
name = "one_length_for_both_rows"
text = "assign len_row = part_row_j ? len_row_j : len_row_i;"
mutation = "assign len_row = len_max;"

[[mutant]]
name = "no_floor_at_n_less_one"
text = "assign s_row = ((len_row >= 6'd11) && (len_row - 6'd11 > s_det)) ? len_row - 6'd11 : s_det;"
mutation = "assign s_row = (len_row >= 6'd11) ? len_row - 6'd11 : 6'd0;"

[[mutant]]
name = "floor_at_n"
text = "assign s_det = det_full_len - 6'd1;"
mutation = "assign s_det = det_full_len;"

[[mutant]]
name = "row_shift_one_low"
text = "assign s_row = ((len_row >= 6'd11) && (len_row - 6'd11 > s_det)) ? len_row - 6'd11 : s_det;"
mutation = "assign s_row = ((len_row >= 6'd10) && (len_row - 6'd10 > s_det)) ? len_row - 6'd10 : s_det;"

[[mutant]]
name = "rows_not_cleared"
text = '''
      len_row_i <= '0;
      len_row_j <= '0;'''
mutation = '''
      len_row_i <= len_row_i;
      len_row_j <= len_row_j;'''

[[mutant]]
name = "row_j_takes_every_product"
text = "if (done_row_j && (len_sum > len_row_j)) begin"
mutation = "if (len_sum > len_row_j) begin"

[[mutant]]
name = "branch_keeps_scaled_clamp"
text = "      s = 8'(s_row);"
mutation = "      s = s_free;"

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
name = "guard_one_wider"
text = "assign row_fits = {1'b0, len_row} <= {1'b0, det_full_len} + 7'd6;"
mutation = "assign row_fits = {1'b0, len_row} <= {1'b0, det_full_len} + 7'd7;"

[[mutant]]
name = "guard_inverted"
text = "s = row_fits ? 8'(det_full_len) - 8'sd1 : s_free;"
mutation = "s = row_fits ? s_free : 8'(det_full_len) - 8'sd1;"

[[mutant]]
name = "fitting_row_at_n"
text = "s = row_fits ? 8'(det_full_len) - 8'sd1 : s_free;"
mutation = "s = row_fits ? 8'(det_full_len) : s_free;"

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
text = "if (done_row_j && (signed'(8'(product_len)) > floor_j)) begin"
mutation = "if (signed'(8'(product_len)) > floor_j) begin"

[[mutant]]
name = "branch_keeps_scaled_clamp"
text = "s = row_fits ? 8'(det_full_len) - 8'sd1 : s_free;"
mutation = "s = s_free;"

file = "rtl/det_recip.sv"

[[mutant]]
name = "released_clamp"
text = '''
    if (sh_free < 0) begin
      s = s_free;'''
mutation = '''
    if (sh_free < 0) begin
      s = 8'(det_full_len) - 8'sd1;'''

[[mutant]]
name = "branch_inverted"
text = "if (sh_free < 0) begin"
mutation = "if (sh_free >= 0) begin"

[[mutant]]
name = "branch_from_minus_two"
text = "if (sh_free < 0) begin"
mutation = "if (sh_free < -1) begin"

[[mutant]]
name = "sh_not_cleared"
text = '''
      s = s_free;
      sh = 5'd0;'''
mutation = '''
      s = s_free;
      sh = sh_free[4:0];'''

[[mutant]]
name = "branch_s_plus_one"
text = '''
    if (sh_free < 0) begin
      s = s_free;'''
mutation = '''
    if (sh_free < 0) begin
      s = s_free + 8'sd1;'''

[[mutant]]
name = "s_free_bit0_low"
text = "assign s_free = (len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11;"
mutation = "assign s_free = ((len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11) & 8'sb11111110;"

[[mutant]]
name = "s_free_bit2_high"
text = "assign s_free = (len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11;"
mutation = "assign s_free = ((len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11) | 8'sb00000100;"

[[mutant]]
name = "sh_free_one_high"
text = "assign sh_free = 8'(det_full_len) - 8'sd1 - s_free;"
mutation = "assign sh_free = 8'(det_full_len) - s_free;"

// Sequential reciprocal unit: one pair word of compensated 2x2 inverse and LLR scales.
module det_recip
  import det_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,            // pulse, inputs held until done
  input  logic signed [15:0] sii,              // S(i,i), real
  input  logic signed [15:0] sjj,
  input  logic signed [31:0] sij,              // S(i,j), {Q, I}
  input  logic signed [31:0] sji,
  input  logic [3:0]         bi,
  input  logic [3:0]         bj,
  input  logic [27:0]        di,               // D(i)
  input  logic [27:0]        dj,
  input  logic [1:0]         mod_i,
  input  logic [1:0]         mod_j,
  input  logic [15:0]        noise,
  output logic               busy,
  output logic               done,             // pulse, word valid until the next start
  output logic [126:0]       word
);

  // STATES
  typedef enum logic [3:0] {
    IDLE,
    NOISE_DIV,                                 // Rn = 2^(nn+15) / N
    SCALE_MUL,                                 // X = C Rn
    DIAG_MUL,                                  // u = D X
    DET_MUL,                                   // sii sjj - Re(sij sji)
    DET_CLAMP,
    DET_LEAD,
    DET_DIV,                                   // R = 2^(n+15) / det
    SIZE_MUL,                                  // |a| R, for len(m)
    PART_MUL,                                  // a R, for the six parts
    FINISH
  } state_t;

  // Bit length of a non-negative value, found by halving so that the depth stays logarithmic.
  function automatic logic [5:0] bit_length(input logic [33:0] value);
    logic [63:0] rest;
    logic [5:0]  top;
    rest = {30'd0, value};
    for (int level = 5; level >= 0; level--) begin
      top[level] = |(rest >> (1 << level));
      if (top[level]) begin
        rest = rest >> (1 << level);
      end
    end
    return (value == '0) ? 6'd0 : top + 6'd1;
  endfunction

  // REGISTERS
  state_t             state;
  logic [4:0]         step;                    // cycle or digit position within a state
  logic [2:0]         part;                    // product of SIZE_MUL and PART_MUL, term of DET_MUL
  logic               user;                    // 0 for user i, 1 for user j
  logic [4:0]         window;                  // multiplier bits 4c+3 down to 4c-1, one cycle ahead
  logic               negate;
  logic signed [33:0] acc;                     // product, partial product or remainder
  logic [31:0]        operand;                 // N, X, sij, then det
  logic [16:0]        quotient;                // Rn, sii, then R
  logic [5:0]         det_len;                 // len(det) before the row shift
  logic               det_clamped;
  logic [5:0]         len_max;                 // len(m)
  logic signed [7:0]  s_hold;                  // s of the pass-1 shift, steady in PART_MUL
  logic               size_done;               // a product finished in the previous cycle
  logic               part_done;
  logic               scale_done;
  logic signed [7:0]  finish_arg;              // k, or the exponent before len, of that product
  logic [5:0]         round_shift;             // t - 1 of that product, at most 32
  logic               round_saturate;          // t of 4 or less
  logic [71:0]        part_field;
  logic [41:0]        scale_field;
  logic [4:0]         shift_field;
  logic [7:0]         row_field;

  assign busy = state != IDLE;
  assign word = {row_field, scale_field, shift_field, part_field};

  // RUN CLOCK
  // Registers that only matter between start and done run on this clock.
  // The unit has no scan enable port, so every gate here has its test enable
  // tied low and opens in shift only when its functional enable is high.
  logic run_clock;

  det_cg u_run_cg (
    .clk     (clk),
    .en      (busy || start),
    .scan_en (scan_en),
    .gclk    (run_clock)
  );

  // PAIR DECODE
  // A zero diagonal takes its partner's, so that a user without channel
  // leaves its partner solved alone.
  logic signed [15:0] sii_value;
  logic signed [15:0] sjj_value;
  logic               d_negative;
  logic [3:0]         d_abs;
  logic [4:0]         k_part;

  assign sii_value = (sii == '0) ? sjj : sii;
  assign sjj_value = (sjj == '0) ? sii : sjj;

  assign d_negative = bj < bi;
  assign d_abs = d_negative ? bi - bj : bj - bi;

  always_comb begin
    case (part)
      3'd0, 3'd1: k_part = {1'b0, d_abs};
      3'd2, 3'd3: k_part = d_negative ? 5'd0 : {d_abs, 1'b0};
      default:    k_part = d_negative ? {d_abs, 1'b0} : 5'd0;
    endcase
  end

  // NOISE
  logic [15:0] noise_value;
  logic [5:0]  noise_len;

  assign noise_value = (noise == '0) ? 16'd1 : noise;
  assign noise_len = bit_length({18'd0, noise_value});

  // DIAG_MUL LENGTH
  // DIAG_MUL stops once every multiplier bit above the next digit pair is zero.
  logic [27:0] diag;
  logic [7:0]  diag_rest_zero;
  logic        diag_last;

  assign diag = user ? dj : di;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      diag_rest_zero[position] = (diag >> (4 * position + 3)) == '0;
    end
  end

  assign diag_last = diag_rest_zero[step[2:0]];

  // SEQUENCE
  state_t     state_next;
  logic [4:0] step_next;
  logic [2:0] part_next;
  logic       user_next;

  always_comb begin
    state_next = state;
    step_next = step + 5'd1;
    part_next = part;
    user_next = user;
    case (state)
      IDLE: begin
        step_next = '0;
        user_next = 1'b0;
        if (start) begin
          state_next = NOISE_DIV;
        end
      end
      NOISE_DIV: begin
        if (step == 5'd16) begin
          state_next = SCALE_MUL;
          step_next = '0;
        end
      end
      SCALE_MUL: begin
        if (step == 5'd4) begin
          state_next = DIAG_MUL;
          step_next = '0;
        end
      end
      DIAG_MUL: begin
        if (diag_last) begin
          state_next = SCALE_MUL;
          if (user) begin
            state_next = DET_MUL;
          end
          step_next = '0;
          part_next = '0;
          user_next = 1'b1;
        end
      end
      DET_MUL: begin
        step_next = step;
        part_next = part + 3'd1;
        if (part == 3'd2) begin
          step_next = step + 5'd1;
          part_next = '0;
          if (step == 5'd3) begin
            state_next = DET_CLAMP;
          end
        end
      end
      DET_CLAMP: begin
        state_next = DET_LEAD;
      end
      DET_LEAD: begin
        state_next = DET_DIV;
        step_next = '0;
      end
      DET_DIV: begin
        if (step == 5'd16) begin
          state_next = SIZE_MUL;
          step_next = '0;
          part_next = '0;
        end
      end
      SIZE_MUL,
      PART_MUL: begin
        if (step == 5'd3) begin
          step_next = '0;
          part_next = part + 3'd1;
          if (part == 3'd5) begin
            state_next = FINISH;
            if (state == SIZE_MUL) begin
              state_next = PART_MUL;
            end
            part_next = '0;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (rst) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  always_ff @(posedge run_clock) begin
    step <= step_next;
    part <= part_next;
    user <= user_next;
  end

  // DATAPATH CONTROLS
  // Decoded from the next state and registered, so that the wide selects
  // below start the cycle from flops.
  typedef enum logic [1:0] {
    ADD_ZERO,                                  // first digit pair of a product
    ADD_SAME,                                  // acc as it is
    ADD_DOUBLE,                                // 2 acc, a division step
    ADD_SHIFT                                  // 16 acc, a Horner step
  } addend_t;

  typedef enum logic [2:0] {
    FROM_QUOTIENT,                             // Rn or R
    FROM_OPERAND,                              // X
    FROM_SII,                                  // sii, held in quotient
    FROM_SIJ_I,                                // sij, held in operand
    FROM_SIJ_Q
  } source_t;

  addend_t addend_mode;
  source_t source;
  logic    dividing;
  logic    right_shift;

  always_ff @(posedge run_clock) begin
    dividing <= (state_next == NOISE_DIV) || (state_next == DET_DIV);
    right_shift <= state_next == DIAG_MUL;
    case (state_next)
      NOISE_DIV,
      DET_DIV: begin
        addend_mode <= ADD_DOUBLE;
        if (step_next == 5'd0) begin
          addend_mode <= ADD_SAME;
        end
      end
      DIAG_MUL: begin
        addend_mode <= ADD_SAME;
        if (step_next == 5'd0) begin
          addend_mode <= ADD_ZERO;
        end
      end
      DET_MUL: begin
        if (part_next != 3'd0) begin
          addend_mode <= ADD_SAME;
        end else if (step_next == 5'd0) begin
          addend_mode <= ADD_ZERO;
        end else begin
          addend_mode <= ADD_SHIFT;
        end
      end
      default: begin
        addend_mode <= ADD_SHIFT;
        if (step_next == 5'd0) begin
          addend_mode <= ADD_ZERO;
        end
      end
    endcase
    case (state_next)
      DET_MUL: begin
        case (part_next)
          3'd0:    source <= FROM_SII;
          3'd1:    source <= FROM_SIJ_I;
          default: source <= FROM_SIJ_Q;
        endcase
      end
      DIAG_MUL: source <= FROM_OPERAND;
      default:  source <= FROM_QUOTIENT;
    endcase
  end

  // MULTIPLIER DIGITS
  // The window of two radix-4 Booth digits is picked from the next state and
  // registered, so that the digit decode starts the cycle.
  logic [2:0]  term_index;
  logic [15:0] term;
  logic [1:0]  mod_next;
  logic [15:0] scale_constant;
  logic [32:0] multiplier;
  logic [2:0]  position;

  always_comb begin
    if (state_next == DET_MUL) begin
      case (part_next)
        3'd0:    term_index = 3'd0;
        3'd1:    term_index = 3'd4;
        default: term_index = 3'd5;
      endcase
    end else begin
      term_index = part_next;
    end
  end

  always_comb begin
    case (term_index)
      3'd0:    term = sjj_value;
      3'd1:    term = sii_value;
      3'd2:    term = sij[15:0];
      3'd3:    term = sij[31:16];
      3'd4:    term = sji[15:0];
      default: term = sji[31:16];
    endcase
  end

  assign mod_next = user_next ? mod_j : mod_i;

  // C of the modulation table, shifted up by the modulation code so that its top bit is set.
  always_comb begin
    case (mod_next)
      2'd0:    scale_constant = 16'd46341;
      2'd1:    scale_constant = 16'd41448;
      2'd2:    scale_constant = 16'd40448;
      default: scale_constant = 16'd40208;
    endcase
  end

  always_comb begin
    case (state_next)
      SCALE_MUL: multiplier = {16'd0, scale_constant, 1'b0};
      DIAG_MUL:  multiplier = {4'd0, user_next ? dj : di, 1'b0};
      default:   multiplier = {{16{term[15]}}, term, 1'b0};
    endcase
  end

  always_comb begin
    case (state_next)
      SCALE_MUL: position = 3'd4 - step_next[2:0];
      DIAG_MUL:  position = step_next[2:0];
      default:   position = 3'd3 - {1'b0, step_next[1:0]};
    endcase
  end

  always_ff @(posedge run_clock) begin
    window <= multiplier[4 * position +: 5];
    case (state_next)
      DET_MUL:  negate <= part_next == 3'd1;
      SIZE_MUL: negate <= term[15];
      PART_MUL: negate <= part_next >= 3'd2;
      default:  negate <= 1'b0;
    endcase
  end

  logic low_one;
  logic low_two;
  logic low_minus;
  logic high_one;
  logic high_two;
  logic high_minus;

  assign low_one = window[1] ^ window[0];
  assign low_two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
  assign low_minus = window[2] ^ negate;
  assign high_one = window[3] ^ window[2];
  assign high_two = (window[4] & ~window[3] & ~window[2]) | (~window[4] & window[3] & window[2]);
  assign high_minus = window[4] ^ negate;

  // MULTIPLICAND
  logic signed [35:0] multiplicand;
  logic [35:0]        low_product;
  logic [35:0]        high_product;

  always_comb begin
    case (source)
      FROM_SII:     multiplicand = 36'(signed'(quotient));
      FROM_SIJ_I:   multiplicand = 36'(signed'(operand[15:0]));
      FROM_SIJ_Q:   multiplicand = 36'(signed'(operand[31:16]));
      FROM_OPERAND: multiplicand = {4'd0, operand};
      default:      multiplicand = {19'd0, quotient};
    endcase
  end

  always_comb begin
    low_product = '0;
    if (low_one) begin
      low_product = multiplicand;
    end
    if (low_two) begin
      low_product = multiplicand <<< 1;
    end
    high_product = '0;
    if (high_one) begin
      high_product = multiplicand;
    end
    if (high_two) begin
      high_product = multiplicand <<< 1;
    end
    if (low_minus) begin
      low_product = ~low_product;
    end
    if (high_minus) begin
      high_product = ~high_product;
    end
  end

  // ACCUMULATOR SIZE
  logic       acc_zero;
  logic       det_positive;
  logic [5:0] acc_len;

  assign acc_zero = acc == '0;
  assign det_positive = !acc[33] && !acc_zero;
  assign acc_len = bit_length(acc);

  // DIVISOR
  // The divisor is operand, and the first partial remainder 2^(len-1) is
  // loaded into acc in the cycle before each division, at start for N and in
  // DET_LEAD for det. The division does not restore: a negative remainder
  // adds the divisor in the next step, which gives the same quotient bits.
  // For det the first remainder is 2^(len-1) + 2^(len-4), 9/8 of the plain
  // one for len 4 and above, so that R and with it P come out scaled by 9/8,
  // the relaxation factor of the pair step.
  logic [5:0]  lead_len;
  logic [33:0] lead_one;
  logic [33:0] lead;

  assign lead_len = (state == IDLE) ? noise_len : det_len;
  assign lead_one = 34'd1 << (lead_len - 6'd1);
  assign lead = lead_one | ((state == DET_LEAD) ? lead_one >> 3 : 34'd0);

  // ADDER
  // Three operands meet in one carry-save row and one adder. The +1 of a
  // negated low digit rides in the free carry bit, and the +4 of a negated
  // high digit is two ones below it plus the carry-in.
  logic [35:0] addend;
  logic [35:0] second;
  logic [35:0] third;
  logic        carry_low;
  logic        carry_in;
  logic [35:0] save_sum;
  logic [35:0] save_carry;
  logic [35:0] total;

  always_comb begin
    case (addend_mode)
      ADD_SAME:   addend = 36'(acc);
      ADD_DOUBLE: addend = 36'(acc) << 1;
      ADD_SHIFT:  addend = 36'(acc) << 4;
      default:    addend = '0;
    endcase
  end

  always_comb begin
    if (dividing) begin
      second = acc[33] ? {4'd0, operand} : ~{4'd0, operand};
      third = '0;
      carry_low = 1'b0;
      carry_in = !acc[33];
    end else begin
      second = {high_product[33:0], high_minus, high_minus};
      third = low_product;
      carry_low = low_minus;
      carry_in = high_minus;
    end
  end

  assign save_sum = addend ^ second ^ third;
  assign save_carry = {(addend[34:0] & second[34:0]) | (addend[34:0] & third[34:0]) | (second[34:0] & third[34:0]), carry_low};

  det_prefix_adder #(
    .WIDTH (36)
  ) u_adder (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (carry_in),
    .sum      (total)
  );

  // ACCUMULATOR
  logic signed [33:0] acc_next;

  always_comb begin
    if ((state == IDLE) || (state == DET_LEAD)) begin
      acc_next = lead;
    end else if (right_shift) begin
      acc_next = 34'(signed'(total[35:4]));
    end else begin
      acc_next = total[33:0];
    end
  end

  always_ff @(posedge run_clock) begin
    acc <= acc_next;
  end

  // QUOTIENT
  // sii and sij are taken into quotient and operand in the last DIAG_MUL
  // cycle, so that DET_MUL multiplies flops rather than input ports.
  logic quotient_clock;
  logic pair_load;

  assign pair_load = (state == DIAG_MUL) && user && diag_last;

  det_cg u_quotient_cg (
    .clk     (clk),
    .en      (dividing || pair_load),
    .scan_en (scan_en),
    .gclk    (quotient_clock)
  );

  always_ff @(posedge quotient_clock) begin
    if (dividing) begin
      quotient <= {quotient[15:0], ~total[35]};
    end else begin
      quotient <= 17'(sii_value);
    end
  end

  // OPERAND
  logic        operand_enable;
  logic        operand_clock;
  logic [31:0] operand_next;

  assign operand_enable = (start && !busy) || ((state == SCALE_MUL) && (step == 5'd4)) || pair_load || (state == DET_CLAMP);

  always_comb begin
    if (!busy) begin
      operand_next = {16'd0, noise_value};
    end else if (state == SCALE_MUL) begin
      operand_next = total[31:0];
    end else if (state == DIAG_MUL) begin
      operand_next = sij;
    end else if (det_positive) begin
      operand_next = acc[31:0];
    end else begin
      operand_next = 32'd1;
    end
  end

  det_cg u_operand_cg (
    .clk     (clk),
    .en      (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= operand_next;
  end

  // PASS-1 SHIFT AND len(m)
  // A nonzero |a| R lies in 2^15 to 2^31, so its length comes from bits 31:15.
  logic [5:0]        product_len;
  logic signed [7:0] size_floor;               // len_max - k
  logic [5:0]        det_full_len;             // n
  logic signed [7:0] s_free;
  logic signed [7:0] sh_free;
  logic signed [7:0] s;
  logic [4:0]        sh;

  assign product_len = acc_zero ? 6'd0 : bit_length({17'd0, acc[31:15]}) + 6'd15;
  assign size_floor = 8'(len_max) - finish_arg;
  assign det_full_len = det_clamped ? 6'd1 : det_len + {2'd0, d_abs};
  assign s_free = (len_max < 6'd11) ? 8'sd0 : 8'(len_max) - 8'sd11;
  assign sh_free = 8'(det_full_len) - 8'sd1 - s_free;

  // PART SHIFT OF EACH ROW
  // Below a free sh of 0, a row of P whose longest product is at most n + 6
  // bits long rounds at n - 1, as in release 1.3. Its parts stay below 2^7
  // there, so a strong user keeps them beside a weak partner. Other rows
  // keep s_free, and a near-singular pair, whose rows are both long, keeps
  // the scaled step. Parts 0, 2 and 3 are row i, and size_done sees a
  // product when part already names the next one.
  logic [5:0]        len_row_i;               // longest product of row i, with k
  logic [5:0]        len_row_j;
  logic signed [7:0] floor_i;                 // len_row_i - k
  logic signed [7:0] floor_j;
  logic              done_row_j;
  logic              part_row_j;
  logic [5:0]        len_row;
  logic              row_fits;

  assign done_row_j = (part == 3'd0) || (part == 3'd2) || (part == 3'd5);
  assign part_row_j = (part == 3'd1) || (part == 3'd4) || (part == 3'd5);
  assign floor_i = 8'(len_row_i) - finish_arg;
  assign floor_j = 8'(len_row_j) - finish_arg;
  assign len_row = part_row_j ? len_row_j : len_row_i;
  assign row_fits = {1'b0, len_row} <= {1'b0, det_full_len} + 7'd6;

  always_comb begin
    if (sh_free < 0) begin
      s = row_fits ? 8'(det_full_len) - 8'sd1 : s_free;
      sh = 5'd0;
    end else if (sh_free > 31) begin
      s = 8'(det_full_len) - 8'sd32;
      sh = 5'd31;
    end else begin
      s = s_free;
      sh = sh_free[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DET_CLAMP) begin
      det_len <= det_positive ? acc_len : 6'd1;
      det_clamped <= !det_positive;
    end
    if (state == DET_CLAMP) begin
      len_max <= '0;
    end else if (size_done && !acc_zero && (signed'(8'(product_len)) > size_floor)) begin
      len_max <= product_len + finish_arg[5:0];
    end
    if (state == DET_CLAMP) begin
      len_row_i <= '0;
      len_row_j <= '0;
    end else if (size_done && !acc_zero) begin
      if (!done_row_j && (signed'(8'(product_len)) > floor_i)) begin
        len_row_i <= product_len + finish_arg[5:0];
      end
      if (done_row_j && (signed'(8'(product_len)) > floor_j)) begin
        len_row_j <= product_len + finish_arg[5:0];
      end
    end
  end

  always_ff @(posedge run_clock) begin
    s_hold <= s;
  end

  // PRODUCT FINISH
  // The cycle after a product reads these: k after SIZE_MUL, the rounding
  // shift after PART_MUL, and nn + 56 + zC - 4c after DIAG_MUL, where zC is
  // the shift of C above and c the count of DIAG_MUL cycles.
  logic signed [7:0] t_less;                   // t - 1

  assign t_less = s_hold - 8'(k_part) - 8'sd1;

  always_ff @(posedge run_clock) begin
    if (state == DIAG_MUL) begin
      finish_arg <= 8'(noise_len) + 8'sd52 + 8'(user ? mod_j : mod_i) - 8'({step[2:0], 2'b00});
    end else begin
      finish_arg <= 8'(k_part);
    end
    round_saturate <= t_less < 8'sd4;
    round_shift <= (t_less > 8'sd32) ? 6'd32 : t_less[5:0];
  end

  // PART ROUNDING
  // A nonzero product is at least 2^15, so a shift t of 4 or less saturates.
  logic signed [33:0] truncated;
  logic signed [14:0] halved;
  logic signed [11:0] part_value;

  assign truncated = acc >>> round_shift;
  assign halved = ($signed({truncated[13], truncated[13:0]}) + 15'sd1) >>> 1;

  always_comb begin
    if (acc_zero) begin
      part_value = 12'sd0;
    end else if (round_saturate || (truncated[33:13] != {21{truncated[33]}})) begin
      part_value = acc[33] ? -12'sd2047 : 12'sd2047;
    end else if (halved > 15'sd2047) begin
      part_value = 12'sd2047;
    end else if (halved < -15'sd2047) begin
      part_value = -12'sd2047;
    end else begin
      part_value = halved[11:0];
    end
  end

  // SCALE EXTRACTION
  // acc holds u / 2^(4c), so its top bit is one of bits 25 to 30.
  logic [5:0]        scale_len;
  logic [14:0]       mantissa;
  logic signed [7:0] exponent;
  logic [14:0]       scale_mantissa;
  logic [5:0]        scale_exponent;

  always_comb begin
    if (acc[30]) begin
      scale_len = 6'd31;
      mantissa = acc[30:16];
    end else if (acc[29]) begin
      scale_len = 6'd30;
      mantissa = acc[29:15];
    end else if (acc[28]) begin
      scale_len = 6'd29;
      mantissa = acc[28:14];
    end else if (acc[27]) begin
      scale_len = 6'd28;
      mantissa = acc[27:13];
    end else if (acc[26]) begin
      scale_len = 6'd27;
      mantissa = acc[26:12];
    end else begin
      scale_len = 6'd26;
      mantissa = acc[25:11];
    end
  end

  assign exponent = finish_arg - 8'(scale_len);

  always_comb begin
    if (acc_zero) begin
      scale_mantissa = '0;
      scale_exponent = '0;
    end else if (exponent < 0) begin
      scale_mantissa = 15'h7fff;
      scale_exponent = '0;
    end else begin
      scale_mantissa = mantissa;
      scale_exponent = exponent[5:0];
    end
  end

  // WORD
  logic part_clock;
  logic scale_clock;
  logic field_clock;

  det_cg u_part_cg (
    .clk     (clk),
    .en      (part_done),
    .scan_en (scan_en),
    .gclk    (part_clock)
  );

  det_cg u_scale_cg (
    .clk     (clk),
    .en      (scale_done),
    .scan_en (scan_en),
    .gclk    (scale_clock)
  );

  det_cg u_field_cg (
    .clk     (clk),
    .en      (state == FINISH),
    .scan_en (scan_en),
    .gclk    (field_clock)
  );

  // Parts enter at the top, so Pii ends in bits 11:0 after the sixth.
  always_ff @(posedge part_clock) begin
    part_field <= {part_value, part_field[71:12]};
  end

  always_ff @(posedge scale_clock) begin
    scale_field <= {scale_exponent, scale_mantissa, scale_field[41:21]};
  end

  always_ff @(posedge field_clock) begin
    shift_field <= sh;
    row_field <= {bj, bi};
  end

  // FLAGS
  always_ff @(posedge clk) begin
    size_done <= (state == SIZE_MUL) && (step == 5'd3);
    part_done <= (state == PART_MUL) && (step == 5'd3);
    scale_done <= (state == DIAG_MUL) && diag_last;
    done <= state == FINISH;
    if (rst) begin
      size_done <= 1'b0;
      part_done <= 1'b0;
      scale_done <= 1'b0;
      done <= 1'b0;
    end
  end

endmodule

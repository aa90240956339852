// AV1 setup shear process for one job per cycle, in eight pipeline stages.
module rfs_warp_shear (
  input  logic               clk,
  input  logic               reset_n,

  // PARAMETERS
  input  logic               start_valid,
  input  logic [1:0]         start_entry,
  input  logic               start_invalid,
  input  logic        [16:0] start_mat2,    // positive whenever start_invalid is low
  input  logic signed [17:0] start_mat3,
  input  logic signed [17:0] start_mat4,
  input  logic signed [17:0] start_mat5,

  // ALPHA AND BETA, STAGE 4
  output logic               ab_valid,
  output logic [1:0]         ab_entry,
  output logic signed [15:0] ab_alpha,
  output logic signed [15:0] ab_beta,

  // GAMMA, DELTA AND VERDICT, STAGE 8
  output logic               result_valid,
  output logic [1:0]         result_entry,
  output logic signed [15:0] result_gamma,
  output logic signed [15:0] result_delta,
  output logic               result_invalid
);

  // DIVISOR TABLE
  // Div_Lut[i] = round(2^22 / (256 + i)) for i = 0 to 256.
  function automatic logic [257*15-1:0] divisor_table();
    logic [257*15-1:0] entries;
    for (int i = 0; i < 257; i++) begin
      entries[15*i +: 15] = 15'(((1 << 23) + 256 + i) / (512 + 2 * i));
    end
    return entries;
  endfunction

  localparam logic [257*15-1:0] DivisorTable = divisor_table();

  // HELPERS
  function automatic logic [15:0] saturate16(logic [39:0] value);
    if (value[39:15] == {25{value[39]}}) begin
      return value[15:0];
    end
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

  // Round2Signed(term, 6) as (term + 32 - sign) >>> 6
  function automatic logic [10:0] reduce(logic [15:0] term);
    logic signed [16:0] sum;
    sum = $signed({term[15], term}) + (term[15] ? 17'sd31 : 17'sd32);
    return 11'(sum >>> 6);
  endfunction

  // The reduced terms lie in [-512, 512].
  function automatic logic [9:0] magnitude(logic [10:0] reduced);
    return reduced[10] ? 10'(-reduced) : reduced[9:0];
  endfunction

  function automatic logic [4:0] floor_log2(logic [16:0] value);
    logic [4:0] position;
    position = '0;
    for (int b = 0; b < 17; b++) begin
      if (value[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  // VALID PIPE
  logic [7:1] valid;
  logic [1:0] entry   [7:1];
  logic       invalid [7:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], start_valid};
    end
  end

  // STAGE 1, INPUT
  logic        [16:0] mat2_1;
  logic signed [17:0] mat3_1;
  logic signed [17:0] mat4_1;
  logic signed [17:0] mat5_1;

  always_ff @(posedge clk) begin
    entry[1]   <= start_entry;
    invalid[1] <= start_invalid;
    mat2_1     <= start_mat2;
    mat3_1     <= start_mat3;
    mat4_1     <= start_mat4;
    mat5_1     <= start_mat5;
  end

  // STAGE 2, DIVISOR INDEX AND PRODUCT W
  // Shifting mat2 until its leading one leaves bit 15 gives f of both branches
  // of the resolve divisor process as one rounding at bit 8.
  logic        [4:0]  leading_bit;
  logic        [15:0] mantissa;
  logic        [8:0]  lut_index;
  logic signed [17:0] alpha_term;
  logic signed [35:0] product_w;

  assign leading_bit = floor_log2(mat2_1);
  assign mantissa    = 16'(mat2_1 << (5'd16 - leading_bit));
  assign lut_index   = 9'((17'(mantissa) + 17'd128) >> 8);
  assign alpha_term  = $signed({1'b0, mat2_1}) - 18'sd65536;
  assign product_w   = mat3_1 * mat4_1;

  logic        [8:0]  lut_index_2;
  logic        [4:0]  log2_2;
  logic signed [17:0] mat4_2;
  logic signed [17:0] mat5_2;
  logic signed [35:0] w_2;
  logic        [15:0] alpha0_2;
  logic        [15:0] beta0_2;

  always_ff @(posedge clk) begin
    entry[2]    <= entry[1];
    invalid[2]  <= invalid[1];
    lut_index_2 <= lut_index;
    log2_2      <= leading_bit;
    mat4_2      <= mat4_1;
    mat5_2      <= mat5_1;
    w_2         <= product_w;
    alpha0_2    <= saturate16(40'(alpha_term));
    beta0_2     <= saturate16(40'(mat3_1));
  end

  // STAGE 3, DIVISOR LOOKUP, ALPHA AND BETA REDUCED
  logic [10:0] alpha_reduced;
  logic [10:0] beta_reduced;

  assign alpha_reduced = reduce(alpha0_2);
  assign beta_reduced  = reduce(beta0_2);

  logic        [14:0] factor_3;
  logic        [4:0]  log2_3;
  logic signed [17:0] mat4_3;
  logic signed [17:0] mat5_3;
  logic signed [35:0] w_3;
  logic        [15:0] alpha_3;
  logic        [15:0] beta_3;
  logic        [9:0]  alpha_magnitude_3;
  logic        [9:0]  beta_magnitude_3;

  always_ff @(posedge clk) begin
    entry[3]          <= entry[2];
    invalid[3]        <= invalid[2];
    factor_3          <= DivisorTable[15*lut_index_2 +: 15];
    log2_3            <= log2_2;
    mat4_3            <= mat4_2;
    mat5_3            <= mat5_2;
    w_3               <= w_2;
    alpha_3           <= {alpha_reduced[9:0], 6'b0};
    beta_3            <= {beta_reduced[9:0], 6'b0};
    alpha_magnitude_3 <= magnitude(alpha_reduced);
    beta_magnitude_3  <= magnitude(beta_reduced);
  end

  // STAGE 4, PRODUCTS WITH THE DIVISOR, ALPHA AND BETA CHECK
  // w * divFactor is formed as two 18-bit halves of w, added in stage 5.
  logic signed [15:0] factor_signed;
  logic signed [33:0] gamma_product;
  logic signed [33:0] delta_high_product;
  logic        [32:0] delta_low_product;
  logic        [12:0] ab_sum;

  assign factor_signed      = $signed({1'b0, factor_3});
  assign gamma_product      = mat4_3 * factor_signed;
  assign delta_high_product = $signed(w_3[35:18]) * factor_signed;
  assign delta_low_product  = w_3[17:0] * factor_3;
  assign ab_sum             = {1'b0, alpha_magnitude_3, 2'b0} + {beta_magnitude_3, 3'b0} - {3'b0, beta_magnitude_3};

  assign ab_valid = valid[3];
  assign ab_entry = entry[3];
  assign ab_alpha = alpha_3;
  assign ab_beta  = beta_3;

  logic signed [33:0] gamma_product_4;
  logic signed [33:0] delta_high_4;
  logic        [32:0] delta_low_4;
  logic        [4:0]  log2_4;
  logic               gamma_negative_4;
  logic               delta_negative_4;
  logic signed [17:0] mat5_4;

  always_ff @(posedge clk) begin
    entry[4]         <= entry[3];
    invalid[4]       <= invalid[3] | (ab_sum >= 13'd1024);
    gamma_product_4  <= gamma_product;
    delta_high_4     <= delta_high_product;
    delta_low_4      <= delta_low_product;
    log2_4           <= log2_3;
    gamma_negative_4 <= mat4_3[17];
    delta_negative_4 <= w_3[35];
    mat5_4           <= mat5_3;
  end

  // STAGE 5, ROUNDING ADD
  // Round2Signed(x, s) is (x + 2^(s-1) - sign) >>> s, and the sign of each
  // product is that of mat4 or w, because divFactor is positive.
  logic signed [51:0] half_step;
  logic signed [51:0] gamma_sum;
  logic signed [51:0] delta_sum;

  assign half_step = 52'sd1 <<< (log2_4 + 5'd13);
  assign gamma_sum = ($signed(52'(gamma_product_4)) <<< 16) + half_step - 52'(gamma_negative_4);
  assign delta_sum = ($signed(52'(delta_high_4)) <<< 18) + $signed({19'b0, delta_low_4}) + half_step
                     - 52'(delta_negative_4);

  logic signed [51:0] gamma_sum_5;
  logic signed [51:0] delta_sum_5;
  logic        [4:0]  log2_5;
  logic signed [17:0] mat5_5;

  always_ff @(posedge clk) begin
    entry[5]    <= entry[4];
    invalid[5]  <= invalid[4];
    gamma_sum_5 <= gamma_sum;
    delta_sum_5 <= delta_sum;
    log2_5      <= log2_4;
    mat5_5      <= mat5_4;
  end

  // STAGE 6, SHIFT AND CLIP
  logic        [4:0]  shift;
  logic signed [39:0] gamma_shifted;
  logic signed [39:0] delta_shifted;
  logic signed [39:0] delta_term;

  assign shift         = log2_5 + 5'd14;
  assign gamma_shifted = 40'(gamma_sum_5 >>> shift);
  assign delta_shifted = 40'(delta_sum_5 >>> shift);
  assign delta_term    = 40'(mat5_5) - delta_shifted - 40'sd65536;

  logic [15:0] gamma0_6;
  logic [15:0] delta0_6;

  always_ff @(posedge clk) begin
    entry[6]   <= entry[5];
    invalid[6] <= invalid[5];
    gamma0_6   <= saturate16(gamma_shifted);
    delta0_6   <= saturate16(delta_term);
  end

  // STAGE 7, GAMMA AND DELTA REDUCED
  logic [10:0] gamma_reduced;
  logic [10:0] delta_reduced;

  assign gamma_reduced = reduce(gamma0_6);
  assign delta_reduced = reduce(delta0_6);

  logic [15:0] gamma_7;
  logic [15:0] delta_7;
  logic [9:0]  gamma_magnitude_7;
  logic [9:0]  delta_magnitude_7;

  always_ff @(posedge clk) begin
    entry[7]          <= entry[6];
    invalid[7]        <= invalid[6];
    gamma_7           <= {gamma_reduced[9:0], 6'b0};
    delta_7           <= {delta_reduced[9:0], 6'b0};
    gamma_magnitude_7 <= magnitude(gamma_reduced);
    delta_magnitude_7 <= magnitude(delta_reduced);
  end

  // STAGE 8, GAMMA AND DELTA CHECK
  // 4|gamma| + 4|delta| < 2^16 on the reduced terms is |g| + |d| < 256.
  logic [10:0] gd_sum;

  assign gd_sum = {1'b0, gamma_magnitude_7} + {1'b0, delta_magnitude_7};

  assign result_valid   = valid[7];
  assign result_entry   = entry[7];
  assign result_gamma   = gamma_7;
  assign result_delta   = delta_7;
  assign result_invalid = invalid[7] | (gd_sum >= 11'd256);

endmodule

// AV1 setup shear process for one job per cycle, in nine pipeline stages.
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
  // Each term is a multiple of 64, so only its bits [15:6] are carried.
  output logic               ab_valid,
  output logic [1:0]         ab_entry,
  output logic [9:0]         ab_alpha,
  output logic [9:0]         ab_beta,

  // GAMMA, DELTA AND VERDICT, STAGE 9
  output logic               result_valid,
  output logic [1:0]         result_entry,
  output logic [9:0]         result_gamma,
  output logic [9:0]         result_delta,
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

  // Index 256 is the only one above 255, so bit 8 alone selects its entry.
  function automatic logic [14:0] divisor(logic [8:0] index);
    if (index[8]) begin
      return DivisorTable[15*256 +: 15];
    end
    return DivisorTable[15*index[7:0] +: 15];
  endfunction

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
  logic [8:1] valid;
  logic [1:0] entry   [8:1];
  logic       invalid [8:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], start_valid};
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

  // STAGE 2, DIVISOR INDEX, W IN TWO HALVES
  // Shifting mat2 until its leading one leaves bit 15 gives f of both branches
  // of the resolve divisor process as one rounding at bit 8.
  logic        [4:0]  leading_bit;
  logic        [15:0] mantissa;
  logic        [8:0]  lut_index;
  logic signed [17:0] alpha_term;
  logic signed [27:0] w_low_product;
  logic signed [26:0] w_high_product;

  assign leading_bit    = floor_log2(mat2_1);
  assign mantissa       = 16'(mat2_1 << (5'd16 - leading_bit));
  assign lut_index      = 9'((17'(mantissa) + 17'd128) >> 8);
  assign alpha_term     = $signed({1'b0, mat2_1}) - 18'sd65536;
  assign w_low_product  = mat3_1 * $signed({1'b0, mat4_1[8:0]});
  assign w_high_product = mat3_1 * $signed(mat4_1[17:9]);

  logic        [8:0]  lut_index_2;
  logic        [4:0]  log2_2;
  logic signed [17:0] mat4_2;
  logic signed [17:0] mat5_2;
  logic signed [27:0] w_low_2;
  logic signed [26:0] w_high_2;
  logic        [15:0] alpha0_2;
  logic        [15:0] beta0_2;

  always_ff @(posedge clk) begin
    entry[2]    <= entry[1];
    invalid[2]  <= invalid[1];
    lut_index_2 <= lut_index;
    log2_2      <= leading_bit;
    mat4_2      <= mat4_1;
    mat5_2      <= mat5_1;
    w_low_2     <= w_low_product;
    w_high_2    <= w_high_product;
    alpha0_2    <= saturate16(40'(alpha_term));
    beta0_2     <= saturate16(40'(mat3_1));
  end

  // STAGE 3, DIVISOR LOOKUP, W, ALPHA AND BETA REDUCED
  logic signed [35:0] product_w;
  logic        [10:0] alpha_reduced;
  logic        [10:0] beta_reduced;

  assign product_w     = (36'(w_high_2) <<< 9) + 36'(w_low_2);
  assign alpha_reduced = reduce(alpha0_2);
  assign beta_reduced  = reduce(beta0_2);

  logic        [14:0] factor_3;
  logic        [4:0]  log2_3;
  logic signed [17:0] mat4_3;
  logic signed [17:0] mat5_3;
  logic signed [35:0] w_3;
  logic        [9:0]  alpha_3;
  logic        [9:0]  beta_3;
  logic        [9:0]  alpha_magnitude_3;
  logic        [9:0]  beta_magnitude_3;

  always_ff @(posedge clk) begin
    entry[3]          <= entry[2];
    invalid[3]        <= invalid[2];
    factor_3          <= divisor(lut_index_2);
    log2_3            <= log2_2;
    mat4_3            <= mat4_2;
    mat5_3            <= mat5_2;
    w_3               <= product_w;
    alpha_3           <= alpha_reduced[9:0];
    beta_3            <= beta_reduced[9:0];
    alpha_magnitude_3 <= magnitude(alpha_reduced);
    beta_magnitude_3  <= magnitude(beta_reduced);
  end

  // STAGE 4, PARTIAL PRODUCTS WITH THE DIVISOR, ALPHA AND BETA CHECK
  // divFactor is split into bits [14:8] and [7:0], and w into its two 18-bit
  // halves, so that every product is at most 19 by 9 bits.
  logic signed [8:0]  factor_low;
  logic signed [7:0]  factor_high;
  logic signed [18:0] w_low;
  logic signed [17:0] w_high;
  logic signed [26:0] gamma_low_product;
  logic signed [25:0] gamma_high_product;
  logic signed [27:0] delta_low_low_product;
  logic signed [26:0] delta_low_high_product;
  logic signed [26:0] delta_high_low_product;
  logic signed [25:0] delta_high_high_product;
  logic        [29:0] half_step;
  logic        [12:0] ab_sum;

  assign factor_low              = $signed({1'b0, factor_3[7:0]});
  assign factor_high             = $signed({1'b0, factor_3[14:8]});
  assign w_low                   = $signed({1'b0, w_3[17:0]});
  assign w_high                  = w_3[35:18];
  assign gamma_low_product       = mat4_3 * factor_low;
  assign gamma_high_product      = mat4_3 * factor_high;
  assign delta_low_low_product   = w_low * factor_low;
  assign delta_low_high_product  = w_low * factor_high;
  assign delta_high_low_product  = w_high * factor_low;
  assign delta_high_high_product = w_high * factor_high;
  assign half_step               = 30'd1 << (log2_3 + 5'd13);
  assign ab_sum                  = {1'b0, alpha_magnitude_3, 2'b0} + {beta_magnitude_3, 3'b0} - {3'b0, beta_magnitude_3};

  assign ab_valid = valid[3];
  assign ab_entry = entry[3];
  assign ab_alpha = alpha_3;
  assign ab_beta  = beta_3;

  logic signed [26:0] gamma_low_4;
  logic signed [25:0] gamma_high_4;
  logic signed [27:0] delta_low_low_4;
  logic signed [26:0] delta_low_high_4;
  logic signed [26:0] delta_high_low_4;
  logic signed [25:0] delta_high_high_4;
  logic        [29:0] gamma_bias_4;
  logic        [29:0] delta_bias_4;
  logic        [4:0]  log2_4;
  logic signed [17:0] mat5_4;

  // Round2Signed(x, s) is (x + 2^(s-1) - sign) >>> s, and each product has the
  // sign of mat4 or w, because divFactor is positive.
  always_ff @(posedge clk) begin
    entry[4]          <= entry[3];
    invalid[4]        <= invalid[3] | (ab_sum >= 13'd1024);
    gamma_low_4       <= gamma_low_product;
    gamma_high_4      <= gamma_high_product;
    delta_low_low_4   <= delta_low_low_product;
    delta_low_high_4  <= delta_low_high_product;
    delta_high_low_4  <= delta_high_low_product;
    delta_high_high_4 <= delta_high_high_product;
    gamma_bias_4      <= half_step - 30'(mat4_3[17]);
    delta_bias_4      <= half_step - 30'(w_3[35]);
    log2_4            <= log2_3;
    mat5_4            <= mat5_3;
  end

  // STAGE 5, GAMMA ROUNDING ADD, DELTA HALVES
  logic signed [51:0] gamma_sum;
  logic signed [33:0] delta_high_sum;
  logic signed [34:0] delta_low_sum;

  assign gamma_sum      = (52'(gamma_high_4) <<< 24) + (52'(gamma_low_4) <<< 16) + $signed({22'b0, gamma_bias_4});
  assign delta_high_sum = (34'(delta_high_high_4) <<< 8) + 34'(delta_high_low_4);
  assign delta_low_sum  = (35'(delta_low_high_4) <<< 8) + 35'(delta_low_low_4);

  logic signed [51:0] gamma_sum_5;
  logic signed [33:0] delta_high_5;
  logic signed [34:0] delta_low_5;
  logic        [29:0] delta_bias_5;
  logic        [4:0]  gamma_log2_5;
  logic        [4:0]  delta_log2_5;
  logic signed [17:0] mat5_5;

  always_ff @(posedge clk) begin
    entry[5]     <= entry[4];
    invalid[5]   <= invalid[4];
    gamma_sum_5  <= gamma_sum;
    delta_high_5 <= delta_high_sum;
    delta_low_5  <= delta_low_sum;
    delta_bias_5 <= delta_bias_4;
    gamma_log2_5 <= log2_4;
    delta_log2_5 <= log2_4;
    mat5_5       <= mat5_4;
  end

  // STAGE 6, GAMMA SHIFT AND CLIP, DELTA ROUNDING ADD AND SHIFT
  logic signed [39:0] gamma_shifted;
  logic signed [51:0] delta_sum;

  // divShift is FloorLog2 + 14, so the fixed part of the shift is wiring.
  assign gamma_shifted = 40'((gamma_sum_5 >>> 14) >>> gamma_log2_5);
  assign delta_sum     = (52'(delta_high_5) <<< 18) + 52'(delta_low_5) + $signed({22'b0, delta_bias_5});

  logic        [15:0] gamma0_6;
  logic signed [39:0] delta_shifted_6;
  logic signed [18:0] delta_offset_6;

  always_ff @(posedge clk) begin
    entry[6]        <= entry[5];
    invalid[6]      <= invalid[5];
    gamma0_6        <= saturate16(gamma_shifted);
    delta_shifted_6 <= 40'((delta_sum >>> 14) >>> delta_log2_5);
    delta_offset_6  <= 19'(mat5_5) - 19'sd65536;
  end

  // STAGE 7, DELTA CLIP, GAMMA REDUCED
  logic signed [39:0] delta_term;
  logic        [10:0] gamma_reduced;

  assign delta_term    = 40'(delta_offset_6) - delta_shifted_6;
  assign gamma_reduced = reduce(gamma0_6);

  logic [15:0] delta0_7;
  logic [9:0]  gamma_7;
  logic [9:0]  gamma_magnitude_7;

  always_ff @(posedge clk) begin
    entry[7]          <= entry[6];
    invalid[7]        <= invalid[6];
    delta0_7          <= saturate16(delta_term);
    gamma_7           <= gamma_reduced[9:0];
    gamma_magnitude_7 <= magnitude(gamma_reduced);
  end

  // STAGE 8, DELTA REDUCED
  logic [10:0] delta_reduced;

  assign delta_reduced = reduce(delta0_7);

  logic [9:0] gamma_8;
  logic [9:0] delta_8;
  logic [9:0] gamma_magnitude_8;
  logic [9:0] delta_magnitude_8;

  always_ff @(posedge clk) begin
    entry[8]          <= entry[7];
    invalid[8]        <= invalid[7];
    gamma_8           <= gamma_7;
    delta_8           <= delta_reduced[9:0];
    gamma_magnitude_8 <= gamma_magnitude_7;
    delta_magnitude_8 <= magnitude(delta_reduced);
  end

  // STAGE 9, GAMMA AND DELTA CHECK
  // 4|gamma| + 4|delta| < 2^16 on the reduced terms is |g| + |d| < 256.
  logic [10:0] gd_sum;

  assign gd_sum = {1'b0, gamma_magnitude_8} + {1'b0, delta_magnitude_8};

  assign result_valid   = valid[8];
  assign result_entry   = entry[8];
  assign result_gamma   = gamma_8;
  assign result_delta   = delta_8;
  assign result_invalid = invalid[8] | (gd_sum >= 11'd256);

endmodule

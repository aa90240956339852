// One direct-mapped L1 bank with its own Q, R and W stages: macros, valid bits and tag flip-flops.
module rfs_l1_bank #(
  parameter int BANK_BITS = 2,  // 2 for four banks, 1 for two
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 invalidate,

  // FILL ENTERING Q, FROM THE FILL INPUT REGISTER
  input  logic                 fill_enter,
  input  logic                 fill_error,
  input  logic [33:0]          fill_tile,
  input  logic [3:0]           fill_row,
  input  logic [1:0]           fill_column,
  input  logic [319:0]         q_samples,    // the lane's fill line in Q
  input  logic [319:0]         r_samples,    // and in R

  // LOOKUP ENTERING Q
  input  logic                 lookup_valid,
  input  logic                 lookup_demand,
  input  logic [1:0]           lookup_buffer,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [33:0]          lookup_tile,
  input  logic [3:0]           lookup_row,
  input  logic [1:0]           lookup_column,

  // R STAGE
  output logic                 r_valid,
  output logic [33:0]          r_tile,

  // W STAGE
  output logic                 w_valid,
  output logic                 w_fill,
  output logic                 w_demand,
  output logic                 w_error,
  output logic                 w_hit,
  output logic [1:0]           w_buffer,
  output logic [SLOT_BITS-1:0] w_slot,
  output logic [33:0]          w_tile,
  output logic [3:0]           w_row,
  output logic [1:0]           w_column,
  output logic [319:0]         w_samples,

  output logic                 busy
);

  localparam int SetBits   = 8 - BANK_BITS;
  localparam int Rows      = 1 << (SetBits - 6);
  localparam int Sets      = 1 << SetBits;
  localparam int ExtraBits = 1 + BANK_BITS;  // tile[5] and tile[BANK_BITS-1:0]

  // ENTRY INTO Q
  // The line is set {ty[2:0], tile[4:BANK_BITS]}. The tag macro holds tile[33:6], and the
  // other tile bits that the set does not give sit in flip-flops beside the valid bit.
  logic [33:0]          enter_tile;
  logic [3:0]           enter_row;
  logic [SetBits-1:0]   enter_set;
  logic                 enter_access;

  assign enter_tile   = fill_enter ? fill_tile : lookup_tile;
  assign enter_row    = fill_enter ? fill_row : lookup_row;
  assign enter_set    = {enter_row[2:0], enter_tile[4:BANK_BITS]};
  assign enter_access = (fill_enter && !fill_error) || lookup_valid;

  // Q STAGE
  logic                 q_valid;
  logic                 q_access;
  logic                 q_fill;
  logic                 q_demand;
  logic                 q_error;
  logic [1:0]           q_buffer;
  logic [SLOT_BITS-1:0] q_slot;
  logic [33:0]          q_tile;
  logic [3:0]           q_row;
  logic [1:0]           q_column;
  logic [SetBits-1:0]   q_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid  <= 1'b0;
      q_access <= 1'b0;
    end else begin
      q_valid  <= fill_enter || lookup_valid;
      q_access <= enter_access;
    end
  end

  always_ff @(posedge clk) begin
    q_fill   <= fill_enter;
    q_demand <= !fill_enter && lookup_demand;
    q_error  <= fill_error;
    q_buffer <= lookup_buffer;
    q_slot   <= lookup_slot;
    q_tile   <= enter_tile;
    q_row    <= enter_row;
    q_column <= fill_enter ? fill_column : lookup_column;
    q_set    <= enter_set;
  end

  // VALID BITS AND TAG FLIP-FLOPS
  logic [ExtraBits-1:0] q_extra;
  logic [Sets-1:0]      valid_bits;
  logic [ExtraBits-1:0] extra_bits [Sets];

  assign q_extra = {q_tile[5], q_tile[BANK_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_bits <= '0;
    end else if (q_access && q_fill) begin
      valid_bits[q_set] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (q_access && q_fill) begin
      extra_bits[q_set] <= q_extra;
    end
  end

  // MACROS
  // The six unused bits of every 16-bit sample field are written 0 and never read.
  logic [511:0] fill_line;

  always_comb begin
    fill_line = '0;
    for (int sample = 0; sample < 32; sample++) begin
      fill_line[16*sample +: 10] = q_samples[10*sample +: 10];
    end
  end

  logic [Rows-1:0]        q_macro_row;
  logic [Rows-1:0][27:0]  tag_rdata;
  logic [Rows-1:0][511:0] line_rdata;

  for (genvar row = 0; row < Rows; row++) begin : g_row
    logic tag_enable;
    logic data_enable;

    assign q_macro_row[row] = (q_set >> 6) == SetBits'(row);
    assign tag_enable       = q_access && q_macro_row[row];
    assign data_enable      = tag_enable && (q_fill || q_demand);

    rfs_sram_64x28 u_tag (
      .clk   (clk),
      .ce    (tag_enable),
      .we    (q_fill),
      .addr  (q_set[5:0]),
      .wdata (q_tile[33:6]),
      .rdata (tag_rdata[row])
    );

    rfs_sram_64x256 u_data_low (
      .clk   (clk),
      .ce    (data_enable),
      .we    (q_fill),
      .addr  (q_set[5:0]),
      .wdata (fill_line[255:0]),
      .rdata (line_rdata[row][255:0])
    );

    rfs_sram_64x256 u_data_high (
      .clk   (clk),
      .ce    (data_enable),
      .we    (q_fill),
      .addr  (q_set[5:0]),
      .wdata (fill_line[511:256]),
      .rdata (line_rdata[row][511:256])
    );
  end

  // R STAGE
  logic                 r_lookup;
  logic                 r_fill;
  logic                 r_demand;
  logic                 r_error;
  logic [1:0]           r_buffer;
  logic [SLOT_BITS-1:0] r_slot;
  logic [3:0]           r_row;
  logic [1:0]           r_column;
  logic                 r_valid_bit;
  logic [ExtraBits-1:0] r_extra;
  logic [Rows-1:0]      r_macro_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid  <= 1'b0;
      r_lookup <= 1'b0;
    end else begin
      r_valid  <= q_valid;
      r_lookup <= q_access && !q_fill;
    end
  end

  always_ff @(posedge clk) begin
    r_fill      <= q_fill;
    r_demand    <= q_demand;
    r_error     <= q_error;
    r_buffer    <= q_buffer;
    r_slot      <= q_slot;
    r_tile      <= q_tile;
    r_row       <= q_row;
    r_column    <= q_column;
    r_valid_bit <= valid_bits[q_set];
    r_extra     <= extra_bits[q_set];
  end

  // With one macro row a bank (four banks) the row select is always 1 and
  // needs no register.
  if (Rows > 1) begin : g_macro_row_register
    always_ff @(posedge clk) r_macro_row <= q_macro_row;
  end else begin : g_macro_row_single
    assign r_macro_row = '1;
  end

  // Macro outputs are used only in the cycle after their read.
  logic [27:0]  tag_selected;
  logic [511:0] line_selected;
  logic         r_hit;

  always_comb begin
    tag_selected  = '0;
    line_selected = '0;
    for (int row = 0; row < Rows; row++) begin
      tag_selected  = tag_selected | (tag_rdata[row] & {28{r_macro_row[row]}});
      line_selected = line_selected | (line_rdata[row] & {512{r_macro_row[row]}});
    end
  end

  assign r_hit = r_lookup
              && r_valid_bit
              && tag_selected == r_tile[33:6]
              && r_extra == {r_tile[5], r_tile[BANK_BITS-1:0]};

  // W STAGE
  // An error fill writes zeros into its windows.
  logic w_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_fill   <= r_fill;
    w_demand <= r_demand;
    w_error  <= r_error;
    w_hit    <= r_hit;
    w_buffer <= r_buffer;
    w_slot   <= r_slot;
    w_tile   <= r_tile;
    w_row    <= r_row;
    w_column <= r_column;
  end

  rfs_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (r_valid && (r_fill || r_demand)),
    .test_enable (test_enable),
    .gated_clk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_samples <= (r_samples & {320{r_fill && !r_error}})
               | (rfs_pkg::line_samples(line_selected) & {320{!r_fill}});
  end

  assign busy = q_valid || r_valid || w_valid;

endmodule

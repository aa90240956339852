// One direct-mapped L1 bank: tag and data macros, valid bits and its Q and R stage control.
module rfs_l1_bank #(
  parameter int SET_BITS = 6  // 6 for one macro row, 7 for two
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                invalidate,

  // OPERATION ENTERING Q
  input  logic                issue_valid,
  input  logic                issue_write,      // fill: write tag, data and valid
  input  logic                issue_data_read,  // demand lookup: read the line too
  input  logic [SET_BITS-1:0] issue_set,

  // Q STAGE, FROM THE LANE'S SHARED REGISTERS
  input  logic [25:0]         q_tag,
  input  logic [319:0]        q_samples,        // fill line

  // R STAGE
  input  logic [25:0]         r_tag,
  output logic                hit,
  output logic [319:0]        read_samples
);

  localparam int Rows = 1 << (SET_BITS - 6);
  localparam int Sets = 1 << SET_BITS;

  // Q STAGE
  // The set register is the bank's own, since it drives the macro addresses and the valid bit select.
  logic                q_valid;
  logic                q_write;
  logic                q_data_read;
  logic [SET_BITS-1:0] q_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_write     <= issue_write;
    q_data_read <= issue_data_read;
    q_set       <= issue_set;
  end

  // VALID BITS
  logic [Sets-1:0] valid_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_bits <= '0;
    end else if (q_valid && q_write) begin
      valid_bits[q_set] <= 1'b1;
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

  logic [Rows-1:0]        q_row;
  logic [Rows-1:0][27:0]  tag_rdata;
  logic [Rows-1:0][511:0] line_rdata;

  for (genvar row = 0; row < Rows; row++) begin : g_row
    logic tag_enable;
    logic data_enable;

    assign q_row[row]  = (q_set >> 6) == SET_BITS'(row);
    assign tag_enable  = q_valid && q_row[row];
    assign data_enable = tag_enable && (q_write || q_data_read);

    rfs_sram_64x28 u_tag (
      .clk   (clk),
      .ce    (tag_enable),
      .we    (q_write),
      .addr  (q_set[5:0]),
      .wdata ({2'b00, q_tag}),
      .rdata (tag_rdata[row])
    );

    rfs_sram_64x256 u_data_low (
      .clk   (clk),
      .ce    (data_enable),
      .we    (q_write),
      .addr  (q_set[5:0]),
      .wdata (fill_line[255:0]),
      .rdata (line_rdata[row][255:0])
    );

    rfs_sram_64x256 u_data_high (
      .clk   (clk),
      .ce    (data_enable),
      .we    (q_write),
      .addr  (q_set[5:0]),
      .wdata (fill_line[511:256]),
      .rdata (line_rdata[row][511:256])
    );
  end

  // R STAGE
  logic            r_lookup;
  logic            r_valid_bit;
  logic [Rows-1:0] r_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_lookup <= 1'b0;
    end else begin
      r_lookup <= q_valid && !q_write;
    end
  end

  always_ff @(posedge clk) begin
    r_valid_bit <= valid_bits[q_set];
    r_row       <= q_row;
  end

  // Macro outputs are used only in the cycle after their read.
  logic [27:0]  tag_selected;
  logic [511:0] line_selected;

  always_comb begin
    tag_selected  = '0;
    line_selected = '0;
    for (int row = 0; row < Rows; row++) begin
      tag_selected  = tag_selected | (tag_rdata[row] & {28{r_row[row]}});
      line_selected = line_selected | (line_rdata[row] & {512{r_row[row]}});
    end
  end

  assign hit          = r_lookup && r_valid_bit && (tag_selected[25:0] == r_tag);
  assign read_samples = rfs_pkg::line_samples(line_selected);

endmodule

// Lookup issue of one L1 bank: demand before prefetch, one lookup a cycle, and the tile address stage.
module rfs_lookup_issue #(
  parameter int SLOT_BITS = 2  // slot within the bank's groups
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // A fill of this bank enters Q this cycle, so nothing of the bank moves into Q behind it.
  input  logic                 stall,

  // CANDIDATES
  input  logic                 demand_valid,
  input  logic [1:0]           demand_buffer,
  input  logic [SLOT_BITS-1:0] demand_slot,
  input  logic [4:1]           demand_row,       // one-hot tile row, none for row 0
  input  logic [1:0]           demand_column,
  input  logic [33:0]          demand_tile0,
  input  logic [11:0]          demand_stride,
  input  logic [13:0]          demand_stride3,
  input  logic [3:0]           demand_ty0,
  input  logic [1:0]           demand_tx0,
  output logic                 demand_take,
  input  logic                 prefetch_valid,
  input  logic [4:1]           prefetch_row,
  input  logic [1:0]           prefetch_column,
  input  logic [33:0]          prefetch_tile0,
  input  logic [11:0]          prefetch_stride,
  input  logic [13:0]          prefetch_stride3,
  input  logic [3:0]           prefetch_ty0,
  input  logic [1:0]           prefetch_tx0,

  // LOOKUP ENTERING Q
  output logic                 lookup_valid,
  output logic                 lookup_demand,
  output logic [1:0]           lookup_buffer,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic [33:0]          lookup_tile,
  output logic [3:0]           lookup_row,       // ty[3:0]
  output logic [1:0]           lookup_column,    // tx[1:0]

  output logic                 busy
);

  // SELECT
  logic advance;
  logic prefetch_take;

  assign advance       = !stall;
  assign demand_take   = advance && demand_valid;
  assign prefetch_take = advance && !demand_valid && prefetch_valid;

  // ADDRESS STAGE REGISTERS
  // The address stage only selects a row offset, with no multiply.
  logic                 address_valid;
  logic                 address_demand;
  logic [1:0]           address_buffer;
  logic [SLOT_BITS-1:0] address_slot;
  logic [4:1]           address_row;
  logic [1:0]           address_column;
  logic [33:0]          address_tile0;
  logic [11:0]          address_stride;
  logic [13:0]          address_stride3;
  logic [3:0]           address_ty0;
  logic [1:0]           address_tx0;
  logic                 address_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (advance) begin
      address_valid <= demand_take || prefetch_take;
    end
  end

  rfs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (demand_take || prefetch_take),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_demand  <= demand_valid;
    address_buffer  <= demand_buffer;
    address_slot    <= demand_slot;
    address_row     <= demand_valid ? demand_row : prefetch_row;
    address_column  <= demand_valid ? demand_column : prefetch_column;
    address_tile0   <= demand_valid ? demand_tile0 : prefetch_tile0;
    address_stride  <= demand_valid ? demand_stride : prefetch_stride;
    address_stride3 <= demand_valid ? demand_stride3 : prefetch_stride3;
    address_ty0     <= demand_valid ? demand_ty0 : prefetch_ty0;
    address_tx0     <= demand_valid ? demand_tx0 : prefetch_tx0;
  end

  // TILE ADDRESS AND COORDINATES
  // tile0 + m * stride + k for the one-hot tile row m
  logic [14:0] row_offset;
  logic [2:0]  row_index;

  assign row_offset = (15'(address_stride) & {15{address_row[1]}})
                    | (15'({address_stride, 1'b0}) & {15{address_row[2]}})
                    | (15'(address_stride3) & {15{address_row[3]}})
                    | (15'({address_stride, 2'b00}) & {15{address_row[4]}});

  assign row_index = {address_row[4], address_row[3] | address_row[2], address_row[3] | address_row[1]};

  assign lookup_tile   = address_tile0 + 34'(row_offset) + 34'(address_column);
  assign lookup_row    = address_ty0 + 4'(row_index);
  assign lookup_column = address_tx0 + address_column;
  assign lookup_valid  = address_valid && advance;
  assign lookup_demand = address_demand;
  assign lookup_buffer = address_buffer;
  assign lookup_slot   = address_slot;
  assign busy          = address_valid;

endmodule

// Lookup issue: demand before prefetch, one lookup a cycle, and the tile address stage.
module rfs_lookup_issue
  import rfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // A fill enters Q this cycle, so nothing moves into Q behind it.
  input  logic        stall,

  input  desc_t       entries [8],

  // CANDIDATES
  input  logic        demand_valid,
  input  logic [1:0]  demand_buffer,
  input  logic [3:0]  demand_slot,
  input  logic [2:0]  demand_entry,
  output logic        demand_take,
  input  logic        prefetch_valid,
  input  logic [3:0]  prefetch_slot,
  input  logic [2:0]  prefetch_entry,
  output logic        prefetch_take,

  // LOOKUP ENTERING Q
  output logic        lookup_valid,
  output logic        lookup_demand,
  output logic [1:0]  lookup_buffer,
  output logic [3:0]  lookup_slot,
  output logic [33:0] lookup_tile,

  output logic        busy
);

  // SELECT
  logic       advance;
  logic [2:0] chosen_entry;
  logic [3:0] chosen_slot;

  assign advance       = !stall;
  assign demand_take   = advance && demand_valid;
  assign prefetch_take = advance && !demand_valid && prefetch_valid;
  assign chosen_entry  = demand_valid ? demand_entry : prefetch_entry;
  assign chosen_slot   = demand_valid ? demand_slot : prefetch_slot;

  // ADDRESS STAGE REGISTERS
  logic        address_valid;
  logic        address_demand;
  logic [1:0]  address_buffer;
  logic [3:0]  address_slot;
  logic [2:0]  address_row;
  logic [1:0]  address_column;
  logic [33:0] address_tile0;
  logic [11:0] address_stride;
  logic        address_clock;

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

  // Slot 3m + k is tile row m and tile column k.
  always_ff @(posedge address_clock) begin
    address_demand <= demand_valid;
    address_buffer <= demand_buffer;
    address_slot   <= chosen_slot;
    address_row    <= 3'(chosen_slot / 4'd3);
    address_column <= 2'(chosen_slot % 4'd3);
    address_tile0  <= entries[chosen_entry].tile0;
    address_stride <= entries[chosen_entry].stride;
  end

  // TILE ADDRESS
  logic [14:0] row_offset;

  assign row_offset    = 15'(address_row) * 15'(address_stride);
  assign lookup_tile   = address_tile0 + 34'(row_offset) + 34'(address_column);
  assign lookup_valid  = address_valid && advance;
  assign lookup_demand = address_demand;
  assign lookup_buffer = address_buffer;
  assign lookup_slot   = address_slot;
  assign busy          = address_valid;

endmodule

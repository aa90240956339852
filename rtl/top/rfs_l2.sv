// Shared L2 cache: four miss ports, 256 sets of four ways, 64 miss entries and an AXI4 read master.
module rfs_l2
  import rfs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // LANE MISS PORTS
  input  logic [3:0]       miss_valid,
  output logic [3:0]       miss_ready,
  input  logic [3:0][33:0] miss_addr,
  input  logic [3:0][3:0]  miss_row,
  input  logic [3:0][1:0]  miss_column,

  // FILL BUS
  output logic [3:0]       fill_valid,
  output logic [33:0]      fill_addr,
  output logic [3:0]       fill_row,
  output logic [1:0]       fill_column,
  output logic [511:0]     fill_data,
  output logic             fill_error,

  // AXI4 READ MASTER
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [5:0]       m_axi_arid,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [511:0]     m_axi_rdata,
  input  logic [5:0]       m_axi_rid,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,

  // CONTROL
  input  logic             invalidate,
  output logic             idle,
  output logic             error_valid,
  output logic [33:0]      error_addr,
  input  logic             scan_en,

  // EVENTS
  output logic             lookup_event
);

  localparam int Entries = 64;
  localparam int Sets = 256;

  typedef struct packed {
    logic        fill;      // R beat, else lane lookup
    logic [33:0] tile;
    logic [3:0]  row;       // tile row in the plane, bits [3:0]
    logic [1:0]  column;    // tile column in the plane, bits [1:0]
    logic [3:0]  lanes;     // requesting lane, one-hot
    logic [5:0]  entry;
    logic [1:0]  way;
    logic        has_way;
    logic        error;     // RRESP other than OKAY
  } operation_t;

  // Log-depth prefix, so the first free entry is no carry chain
  function automatic logic [Entries-1:0] lowest_one(logic [Entries-1:0] bits);
    logic [Entries-1:0] below;
    below = bits << 1;
    for (int span = 1; span < Entries; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [5:0] encode(logic [Entries-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int entry = 0; entry < Entries; entry++) begin
      index = index | (one_hot[entry] ? 6'(entry) : 6'd0);
    end
    return index;
  endfunction

  // MISS ENTRIES
  logic [Entries-1:0]        entry_live;
  logic [Entries-1:0]        entry_unsent;
  logic [Entries-1:0][33:0]  entry_tile;
  logic [Entries-1:0][3:0]   entry_row;
  logic [Entries-1:0][1:0]   entry_column;
  logic [Entries-1:0][1:0]   entry_way;
  logic [Entries-1:0]        entry_has_way;
  logic [Entries-1:0][3:0]   entry_lanes;
  logic [6:0]                free_count;

  // PIPELINE REGISTERS
  logic                      r1_valid;
  operation_t                r1;
  logic                      r2_valid;
  operation_t                r2;
  logic [3:0]                r2_set_valid;
  logic [3:0]                r2_set_pending;
  logic                      r3_fill;
  logic                      r3_hit;
  logic                      r3_merge;
  logic                      r3_alloc;
  logic [33:0]               r3_tile;
  logic [3:0]                r3_row;
  logic [1:0]                r3_column;
  logic [3:0]                r3_lanes;
  logic [5:0]                r3_entry;
  logic [1:0]                r3_way;
  logic                      r3_has_way;
  logic                      r3_error;
  logic [3:0]                r3_set_valid;
  logic [3:0]                r3_set_pending;
  logic                      r4_valid;
  logic                      r4_fill;
  logic [1:0]                r4_way;
  logic [3:0]                r4_lanes;
  logic [33:0]               r4_tile;
  logic [3:0]                r4_row;
  logic [1:0]                r4_column;
  logic                      r4_error;
  logic                      r5_valid;
  logic [3:0]                r5_lanes;
  logic [33:0]               r5_tile;
  logic [3:0]                r5_row;
  logic [1:0]                r5_column;
  logic                      r5_error;
  logic [511:0]              r5_line;

  // RUNNING
  logic                      running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // R REGISTER
  // A beat always enters R1 in the next cycle, so the register can take a beat in every cycle.
  logic                      beat_valid;
  logic [5:0]                beat_id;
  logic                      beat_error;
  logic [511:0]              beat_line;
  logic                      beat_accept;
  logic                      beat_clock;

  assign m_axi_rready = running;
  assign beat_accept = m_axi_rvalid & m_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= m_axi_rid;
    beat_error <= m_axi_rresp != 2'b00;
  end

  rfs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_line <= m_axi_rdata;
  end

  // ENTRY READ PORT
  // The beat's entry has the port; the AR backlog uses it in the cycles without a beat.
  logic [5:0]                send_pick;
  logic [5:0]                read_index;
  logic [33:0]               read_tile;
  logic [3:0]                read_row;
  logic [1:0]                read_column;
  logic [1:0]                read_way;
  logic                      read_has_way;

  assign read_index = beat_valid ? beat_id : send_pick;
  assign read_tile = entry_tile[read_index];
  assign read_row = entry_row[read_index];
  assign read_column = entry_column[read_index];
  assign read_way = entry_way[read_index];
  assign read_has_way = entry_has_way[read_index];

  // MISS PORTS
  // A request that does not win R1 in its cycle waits in its port's hold register.
  logic [3:0]                hold_valid;
  logic [3:0][33:0]          hold_addr;
  logic [3:0][3:0]           hold_row;
  logic [3:0][1:0]           hold_column;
  logic [3:0]                port_valid;
  logic [3:0][33:0]          port_addr;
  logic [3:0][3:0]           port_row;
  logic [3:0][1:0]           port_column;
  logic [3:0]                port_taken;
  logic [1:0]                port_pointer;
  logic [1:0]                winner;
  logic [1:0]                lookups_ahead;
  logic                      admit;
  logic                      lane_grant;

  assign miss_ready = {4{running}} & ~hold_valid;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign port_valid[port] = hold_valid[port] | (miss_valid[port] & miss_ready[port]);
    assign port_addr[port] = hold_valid[port] ? hold_addr[port] : miss_addr[port];
    assign port_row[port] = hold_valid[port] ? hold_row[port] : miss_row[port];
    assign port_column[port] = hold_valid[port] ? hold_column[port] : miss_column[port];
    assign port_taken[port] = lane_grant & (winner == 2'(port));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[port] <= 1'b0;
      end else begin
        hold_valid[port] <= port_valid[port] & !port_taken[port];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_valid[port]) begin
        hold_addr[port] <= miss_addr[port];
        hold_row[port] <= miss_row[port];
        hold_column[port] <= miss_column[port];
      end
    end
  end

  // Round robin from the port after the last winner
  always_comb begin
    logic found;
    found = 1'b0;
    winner = port_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!found && port_valid[2'(port_pointer + 2'(step))]) begin
        winner = 2'(port_pointer + 2'(step));
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pointer <= 2'd0;
    end else if (lane_grant) begin
      port_pointer <= winner + 2'd1;
    end
  end

  // ADMISSION
  // Each lookup ahead of R3 may still take an entry, so a new one needs one more free entry.
  assign lookups_ahead = 2'(r1_valid & !r1.fill) + 2'(r2_valid & !r2.fill) + 2'(r3_alloc);
  assign admit = free_count > 7'(lookups_ahead);
  assign lane_grant = !beat_valid & admit & (|port_valid);

  // LOOKUP EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event <= 1'b0;
    end else begin
      lookup_event <= lane_grant;
    end
  end

  // R1 REQUEST REGISTER
  operation_t r1_next;

  always_comb begin
    r1_next.fill = beat_valid;
    r1_next.tile = beat_valid ? read_tile : port_addr[winner];
    r1_next.row = beat_valid ? read_row : port_row[winner];
    r1_next.column = beat_valid ? read_column : port_column[winner];
    r1_next.lanes = 4'b0001 << winner;
    r1_next.entry = beat_id;
    r1_next.way = read_way;
    r1_next.has_way = read_has_way;
    r1_next.error = beat_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= beat_valid | lane_grant;
    end
  end

  always_ff @(posedge clk) begin
    r1 <= r1_next;
  end

  // TAG ARRAY
  // The set is the tile's row in its plane over the address's low four bits, so any 16x16
  // area of tiles takes 256 different sets at every stride. A lookup reads all four ways and
  // a fill writes the tag of its own way only.
  logic [7:0]                r1_set;
  logic                      tag_write;
  logic [3:0]                tag_enable;
  logic [31:0]               tag_word;
  logic [3:0][31:0]          tag_read;

  assign r1_set = {r1.row, r1.tile[3:0]};
  assign tag_write = r1.fill & r1.has_way & !r1.error;
  assign tag_word = {2'd0, r1.tile[33:4]};

  for (genvar way = 0; way < 4; way++) begin : g_tag
    assign tag_enable[way] = r1_valid & (r1.fill ? tag_write & (r1.way == 2'(way)) : 1'b1);

    rfs_sram_256x32 u_tag (
      .clk   (clk),
      .ce    (tag_enable[way]),
      .we    (r1.fill),
      .addr  (r1_set),
      .wdata (tag_word),
      .rdata (tag_read[way])
    );
  end

  // R2
  // The set's valid and pending bits are read from R1, and both reads see the write from R3.
  logic [3:0]                read_valid;
  logic [3:0]                read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2 <= r1;
    r2_set_valid <= read_valid;
    r2_set_pending <= read_pending;
  end

  // VALID AND PENDING BITS
  // Each set's eight bits are rewritten whole from R3, which holds the set's current value.
  logic [Sets-1:0][3:0]      set_valid;
  logic [Sets-1:0][3:0]      set_pending;
  logic [7:0]                r2_set;
  logic [7:0]                r3_set;
  logic                      state_write;
  logic [3:0]                next_valid;
  logic [3:0]                next_pending;
  logic                      state_clear;

  assign state_clear = !rst_n | invalidate;

  for (genvar set = 0; set < Sets; set++) begin : g_set
    logic       set_clock;
    logic [3:0] valid_bits;
    logic [3:0] pending_bits;

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (state_clear | (state_write & (r3_set == 8'(set)))),
      .test_enable (scan_en),
      .gated_clk   (set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (state_clear) begin
        valid_bits <= 4'd0;
        pending_bits <= 4'd0;
      end else begin
        valid_bits <= next_valid;
        pending_bits <= next_pending;
      end
    end

    assign set_valid[set] = valid_bits;
    assign set_pending[set] = pending_bits;
  end

  // TAG COMPARE AND ENTRY CAM
  // Every lookup sees the valid and pending bits left by the operations ahead of it. A lookup
  // whose tile is being retired in R3 joins that fill, even where the fill writes a way.
  // Merging and joining need the row and column to match as well as the address, because a
  // fill returns the coordinates of the request it answers.
  logic                      bypass_read;
  logic                      bypass_set;
  logic [3:0]                view_valid;
  logic [3:0]                view_pending;
  logic [3:0]                way_hit;
  logic [1:0]                hit_way;
  logic                      lookup_valid;
  logic                      same_request;
  logic                      retiring_tile;
  logic                      retire_merge;
  logic                      fresh_merge;
  logic                      lookup_hit;
  logic [Entries-1:0]        match;
  logic                      match_any;
  logic [5:0]                match_index;
  logic [5:0]                alloc_index;

  assign r2_set = {r2.row, r2.tile[3:0]};
  assign bypass_read = state_write & (r1_set == r3_set);
  assign read_valid = bypass_read ? next_valid : set_valid[r1_set];
  assign read_pending = bypass_read ? next_pending : set_pending[r1_set];
  assign bypass_set = state_write & (r2_set == r3_set);
  assign view_valid = bypass_set ? next_valid : r2_set_valid;
  assign view_pending = bypass_set ? next_pending : r2_set_pending;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = (tag_read[way] == {2'd0, r2.tile[33:4]}) & view_valid[way] & !view_pending[way];
  end

  // Two misses on one tile with different columns fill two ways of the set with the same line,
  // so more than one way can hit. The lowest one is read.
  always_comb begin
    hit_way = 2'd3;
    for (int way = 2; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  for (genvar entry = 0; entry < Entries; entry++) begin : g_match
    assign match[entry] = entry_live[entry] & (entry_tile[entry] == r2.tile) & (entry_row[entry] == r2.row) & (entry_column[entry] == r2.column);
  end

  assign match_any = |match;
  assign match_index = encode(match);

  assign lookup_valid = r2_valid & !r2.fill;
  assign same_request = (r2.tile == r3_tile) & (r2.row == r3_row) & (r2.column == r3_column);
  assign retiring_tile = same_request & r3_fill;
  assign retire_merge = lookup_valid & retiring_tile;
  assign fresh_merge = same_request & r3_alloc;
  assign lookup_hit = (|way_hit) & !retiring_tile;

  // R3 HIT AND WAY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_fill <= 1'b0;
      r3_hit <= 1'b0;
      r3_merge <= 1'b0;
      r3_alloc <= 1'b0;
    end else begin
      r3_fill <= r2_valid & r2.fill;
      r3_hit <= lookup_valid & lookup_hit;
      r3_merge <= lookup_valid & !retiring_tile & !lookup_hit & (fresh_merge | match_any);
      r3_alloc <= lookup_valid & !retiring_tile & !lookup_hit & !fresh_merge & !match_any;
    end
  end

  // The set has a register of its own, so the set decode is not loaded onto the tile's 64
  // entry registers.
  always_ff @(posedge clk) begin
    r3_tile <= r2.tile;
    r3_set <= r2_set;
    r3_row <= r2.row;
    r3_column <= r2.column;
    r3_lanes <= r2.lanes;
    r3_entry <= r2.fill ? r2.entry : (fresh_merge ? alloc_index : match_index);
    r3_way <= r2.fill ? r2.way : hit_way;
    r3_has_way <= r2.has_way;
    r3_error <= r2.error;
    r3_set_valid <= view_valid;
    r3_set_pending <= view_pending;
  end

  // VICTIM
  // An invalid way that no miss holds goes first, else round robin among the ways no miss holds.
  logic [3:0]                free_ways;
  logic [3:0]                open_ways;
  logic                      alloc_has_way;
  logic [1:0]                victim;
  logic [1:0]                victim_pointer;

  assign free_ways = ~r3_set_valid & ~r3_set_pending;
  assign open_ways = ~r3_set_pending;
  assign alloc_has_way = |open_ways;

  always_comb begin
    logic found;
    found = 1'b0;
    victim = victim_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!found && open_ways[2'(victim_pointer + 2'(step))]) begin
        victim = 2'(victim_pointer + 2'(step));
        found = 1'b1;
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (free_ways[way]) begin
        victim = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= 2'd0;
    end else if (r3_alloc & (free_ways == 4'd0) & alloc_has_way) begin
      victim_pointer <= victim + 2'd1;
    end
  end

  // SET UPDATE
  // A miss marks its victim pending and invalid; a fill frees its way and validates it if OKAY.
  always_comb begin
    next_valid = r3_set_valid;
    next_pending = r3_set_pending;
    if (r3_alloc) begin
      next_valid[victim] = 1'b0;
      next_pending[victim] = 1'b1;
    end
    if (r3_fill) begin
      next_valid[r3_way] = !r3_error;
      next_pending[r3_way] = 1'b0;
    end
  end

  assign state_write = (r3_alloc & alloc_has_way) | (r3_fill & r3_has_way);

  // ENTRY ALLOCATION AND RETIRE
  logic [Entries-1:0]        alloc_one_hot;
  logic [3:0]                fill_lanes;
  logic                      ar_free;
  logic                      direct_load;
  logic                      backlog_load;
  logic                      send_valid;
  logic                      send_ready;

  assign alloc_one_hot = lowest_one(~entry_live);
  assign alloc_index = encode(alloc_one_hot);

  // The fill's mask takes a lookup joining it in this cycle.
  assign fill_lanes = entry_lanes[r3_entry] | (retire_merge ? r2.lanes : 4'd0);

  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic        entry_clock;
    logic        allocate;
    logic        target;
    logic [33:0] tile;
    logic [3:0]  row;
    logic [1:0]  column;
    logic [1:0]  way;
    logic        has_way;

    assign allocate = r3_alloc & alloc_one_hot[entry];
    assign target = r3_entry == 6'(entry);

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tile <= r3_tile;
      row <= r3_row;
      column <= r3_column;
      way <= victim;
      has_way <= alloc_has_way;
    end

    assign entry_tile[entry] = tile;
    assign entry_row[entry] = row;
    assign entry_column[entry] = column;
    assign entry_way[entry] = way;
    assign entry_has_way[entry] = has_way;

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_lanes[entry] <= r3_lanes;
      end else if (r3_merge & target) begin
        entry_lanes[entry] <= entry_lanes[entry] | r3_lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_live[entry] <= 1'b0;
      end else if (allocate) begin
        entry_live[entry] <= 1'b1;
      end else if (r3_fill & target) begin
        entry_live[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_unsent[entry] <= 1'b0;
      end else if (allocate) begin
        entry_unsent[entry] <= !direct_load;
      end else if (backlog_load & (send_pick == 6'(entry))) begin
        entry_unsent[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(Entries);
    end else begin
      free_count <= free_count - 7'(r3_alloc) + 7'(r3_fill);
    end
  end

  // AR REGISTER
  // A new miss goes straight to AR when nothing waits; otherwise entries wait as unsent and go
  // in round robin through the entry read port.
  logic [Entries-1:0]        after_pick;
  logic [Entries-1:0]        upper_unsent;
  logic [Entries-1:0]        pick_one_hot;
  logic [33:0]               ar_tile;

  assign ar_free = !m_axi_arvalid | m_axi_arready;
  assign send_ready = send_valid & entry_unsent[send_pick] & !beat_valid;
  assign backlog_load = ar_free & send_ready;
  assign direct_load = ar_free & r3_alloc & (entry_unsent == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (backlog_load | direct_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (backlog_load) begin
      ar_tile <= read_tile;
      m_axi_arid <= send_pick;
    end else if (direct_load) begin
      ar_tile <= r3_tile;
      m_axi_arid <= alloc_index;
    end
  end

  assign m_axi_araddr = {ar_tile, 6'd0};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;

  // Next unsent entry after the current pick, wrapping
  assign after_pick = {Entries{1'b1}} << (7'(send_pick) + 7'd1);
  assign upper_unsent = entry_unsent & after_pick;
  assign pick_one_hot = (upper_unsent != '0) ? lowest_one(upper_unsent) : lowest_one(entry_unsent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_pick <= 6'd0;
    end else begin
      send_valid <= entry_unsent != '0;
      send_pick <= encode(pick_one_hot);
    end
  end

  // DATA ARRAY
  // Way w sits in macros 2w (low half) and 2w + 1 (high half).
  logic                      data_access;
  logic [511:0]              line1;
  logic [511:0]              line2;
  logic [511:0]              line3;
  logic [511:0]              line4;
  logic [7:0][255:0]         data_read;

  assign data_access = r3_hit | (r3_fill & r3_has_way & !r3_error);

  for (genvar macro = 0; macro < 8; macro++) begin : g_data
    rfs_sram_256x256 u_data (
      .clk   (clk),
      .ce    (data_access & (r3_way == 2'(macro / 2))),
      .we    (r3_fill),
      .addr  (r3_set),
      .wdata (line3[256 * (macro % 2) +: 256]),
      .rdata (data_read[macro])
    );
  end

  // FILL LINE REGISTERS
  // The beat's line moves with its fill operation to the data write in R3 and to R5.
  logic [3:0]                line_enable;
  logic [3:0]                line_clock;

  assign line_enable = {r3_fill, r2_valid & r2.fill, r1_valid & r1.fill, beat_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_line_gate
    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (line_clock[stage])
    );
  end

  always_ff @(posedge line_clock[0]) begin
    line1 <= beat_line;
  end

  always_ff @(posedge line_clock[1]) begin
    line2 <= line1;
  end

  always_ff @(posedge line_clock[2]) begin
    line3 <= line2;
  end

  always_ff @(posedge line_clock[3]) begin
    line4 <= line3;
  end

  // R4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_hit | r3_fill;
    end
  end

  always_ff @(posedge clk) begin
    r4_fill <= r3_fill;
    r4_way <= r3_way;
    r4_lanes <= r3_fill ? fill_lanes : r3_lanes;
    r4_tile <= r3_tile;
    r4_row <= r3_row;
    r4_column <= r3_column;
    r4_error <= r3_fill & r3_error;
  end

  // R5 WAY READ REGISTER
  logic [511:0]              way_line;
  logic                      r5_clock;

  always_comb begin
    case (r4_way)
      2'd0:    way_line = {data_read[1], data_read[0]};
      2'd1:    way_line = {data_read[3], data_read[2]};
      2'd2:    way_line = {data_read[5], data_read[4]};
      default: way_line = {data_read[7], data_read[6]};
    endcase
  end

  rfs_clock_gate u_r5_gate (
    .clk         (clk),
    .enable      (r4_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_clock)
  );

  always_ff @(posedge r5_clock) begin
    r5_line <= r4_fill ? line4 : way_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_lanes <= r4_lanes;
    r5_tile <= r4_tile;
    r5_row <= r4_row;
    r5_column <= r4_column;
    r5_error <= r4_error;
  end

  // R6 FILL REGISTER
  logic                      r6_clock;

  rfs_clock_gate u_r6_gate (
    .clk         (clk),
    .enable      (r5_valid),
    .test_enable (scan_en),
    .gated_clk   (r6_clock)
  );

  always_ff @(posedge r6_clock) begin
    fill_addr <= r5_tile;
    fill_row <= r5_row;
    fill_column <= r5_column;
    fill_data <= r5_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'd0;
      fill_error <= 1'b0;
    end else begin
      fill_valid <= r5_valid ? r5_lanes : 4'd0;
      fill_error <= r5_valid & r5_error;
    end
  end

  assign error_valid = fill_error;
  assign error_addr = fill_addr;

  // IDLE
  logic pipeline_busy;

  assign pipeline_busy = beat_valid | r1_valid | r2_valid | r3_fill | r3_hit | r3_merge | r3_alloc | r4_valid | r5_valid;
  assign idle = (free_count == 7'(Entries)) & (hold_valid == 4'd0) & !pipeline_busy & (fill_valid == 4'd0);

  // PROTOCOL CHECKS
  // The reset is a register that starts at any value, so the checks wait until it has been
  // applied once.
`ifndef SYNTHESIS
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_applied <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) beat_valid |-> entry_live[beat_id] & !entry_unsent[beat_id]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) m_axi_rvalid |-> m_axi_rlast);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) r3_alloc |-> free_count != 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_applied) invalidate |-> idle);
`endif

endmodule

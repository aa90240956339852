`timescale 1ns / 1ps
module rfs_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import rfs_ref_pkg::*;
  import rfs_top_tb_pkg::*;

  typedef struct {
    logic [33:0]  tile;
    int           id;
    longint       due;
    bit           held;
    bit           error;
    logic [511:0] line;
    int           order;
  } read_t;

  localparam longint Presented = 64'h7FFF_FFFF_FFFF_FFFF;

  read_t  open_reads[$];
  bit     id_open[64];
  int     order_counter;
  bit     waiting;                     // an AR beat was offered and not taken
  logic [39:0] waiting_address;
  logic [5:0]  waiting_id;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    order_counter = 0;
    waiting = 1'b0;
    waiting_address = '0;
    waiting_id = '0;
    for (int id = 0; id < 64; id++) id_open[id] = 1'b0;
  end

  // Index of the next beat to present: due reads in random order, held ones first.
  function automatic int choose_read();
    int candidates[$];
    int held_candidates[$];
    foreach (open_reads[index]) begin
      longint due;
      due = open_reads[index].due;
      // A held beat follows its tile's release cycle as the test moves it.
      if (open_reads[index].held && due != Presented) begin
        if (release_cycle.exists(longint'(open_reads[index].tile)))
          due = release_cycle[longint'(open_reads[index].tile)];
        else due = 0;
      end
      if (due <= cycle) begin
        if (open_reads[index].held) held_candidates.push_back(index);
        else candidates.push_back(index);
      end
    end
    if (held_candidates.size() != 0) return held_candidates[0];
    if (candidates.size() == 0) return -1;
    return candidates[random_range(0, candidates.size() - 1, StreamMemory)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // The slave is reset with the core, like ARESETn: open reads are forgotten.
      open_reads.delete();
      for (int id = 0; id < 64; id++) id_open[id] = 1'b0;
      reads_in_flight = 0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      waiting = 1'b0;
      arready <= arready_in_reset;
    end
    else begin
      int chosen;

      // R BEAT TAKEN
      if (rvalid && rready) begin
        int oldest;
        int taken;
        taken = -1;
        oldest = 32'h7FFF_FFFF;
        foreach (open_reads[index]) begin
          if (open_reads[index].order < oldest) oldest = open_reads[index].order;
          if (open_reads[index].id == int'(rid)) taken = index;
        end
        if (taken >= 0) begin
          beat_cycle[longint'(open_reads[taken].tile)] = cycle;
          if (open_reads[taken].order != oldest) out_of_order_returns++;
          if (open_reads[taken].error) error_returned[longint'(open_reads[taken].tile)] = 1'b1;
          id_open[open_reads[taken].id] = 1'b0;
          open_reads.delete(taken);
          reads_in_flight--;
        end
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end

      // READ ADDRESS
      if (waiting && !(arvalid && araddr == waiting_address && arid == waiting_id)) begin
        fail("ARVALID, ARADDR or ARID changed before ARREADY");
      end
      waiting = arvalid && !arready;
      waiting_address = araddr;
      waiting_id = arid;
      if (arvalid && arready) begin
        read_t read;
        longint tile_key;
        if (arlen != 8'd0 || arsize != 3'd6 || arburst != 2'b01 || araddr[5:0] != 6'd0) begin
          fail($sformatf("AR burst ARLEN %0d ARSIZE %0d ARBURST %0d ARADDR %h", arlen, arsize,
                         arburst, araddr));
        end
        if (id_open[arid]) fail($sformatf("ARID %0d reused while its read is open", arid));
        if (!job_tile.exists(longint'(araddr[39:6]))) begin
          fail($sformatf("AXI read of tile %h, which no accepted job uses", araddr[39:6]));
        end
        read.tile = araddr[39:6];
        read.id = int'(arid);
        tile_key = longint'(read.tile);
        read.due = cycle + longint'(random_range(axi_latency_min, axi_latency_max, StreamMemory));
        read.held = release_cycle.exists(tile_key) && !release_free.exists(tile_key);
        release_free.delete(tile_key);
        if (read.held) read.due = release_cycle[tile_key];
        read.error = 1'b0;
        if (error_responses.exists(tile_key) && error_responses[tile_key] != 0) begin
          read.error = 1'b1;
          if (error_responses[tile_key] > 0) error_responses[tile_key]--;
        end
        read.line = tile_line(generation(read.tile), read.tile);
        if (read.error) begin
          int unsigned scramble;
          scramble = random32(StreamMemory);
          read.line = read.line ^ {16{scramble}};
        end
        read.order = order_counter;
        order_counter++;
        open_reads.push_back(read);
        id_open[arid] = 1'b1;
        reads_in_flight++;
        reads_total++;
        if (reads_in_flight > max_reads_in_flight) max_reads_in_flight = reads_in_flight;
        if (int'(arid) > highest_id) highest_id = int'(arid);
        address_cycles[tile_key].push_back(cycle);
        if (reads_per_tile.exists(tile_key)) reads_per_tile[tile_key]++;
        else reads_per_tile[tile_key] = 1;
      end
      arready <= !chance(arready_stall_percent, StreamMemory);

      // NEXT R BEAT
      // RVALID stays up with its beat until RREADY, so a beat is chosen only when none is shown.
      if (!rvalid || rready) begin
        chosen = choose_read();
        if (chosen >= 0 && (open_reads[chosen].held || !chance(rvalid_stall_percent, StreamMemory))) begin
          rvalid <= 1'b1;
          rlast <= 1'b1;
          rid <= 6'(open_reads[chosen].id);
          rdata <= open_reads[chosen].line;
          rresp <= open_reads[chosen].error ? (chance(50, StreamMemory) ? 2'b10 : 2'b11) : 2'b00;
          open_reads[chosen].due = Presented;
        end
      end
    end
  end

endmodule

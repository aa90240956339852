`timescale 1ns / 1ps
module rfs_window_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane,
  input  logic         valid,
  output logic         ready,
  input  logic [159:0] data
);

  import rfs_ref_pkg::*;
  import rfs_top_tb_pkg::*;

  window_t      beats;
  int           beat_count;
  bit           offered;               // a beat was offered and not taken
  logic [159:0] offered_data;

  initial begin
    ready = 1'b0;
    beats = '0;
    beat_count = 0;
    offered = 1'b0;
    offered_data = '0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // A window cut by the core reset is dropped with its job.
      beat_count = 0;
      offered = 1'b0;
      ready <= !window_blocked[lane] && !chance(window_stall_percent[lane], StreamSink + int'(lane));
    end
    else begin
      if (offered && !(valid && data == offered_data)) begin
        fail($sformatf("lane %0d window beat changed or withdrawn before ready (valid %0d, %h, was %h)", lane, valid, data[63:0], offered_data[63:0]));
      end
      offered = valid && !ready;
      offered_data = data;

      if (valid && ready) begin
        beats[beat_count] = data;
        beat_count++;
        if ((beat_count == 1 && data[14]) || beat_count == 16) begin
          check_window(int'(lane), beats, beat_count);
          beat_count = 0;
        end
      end
      ready <= !window_blocked[lane] && !chance(window_stall_percent[lane], StreamSink + int'(lane));
    end
  end

endmodule

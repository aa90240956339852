// Job input register, reference lookup and the queue of four lane jobs.
module rfs_job_queue
  import rfs_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // JOB INPUT
  input  logic               job_accept,
  input  logic [255:0]       job_data,
  input  logic               close_jobs,
  output logic               job_open,

  // REFERENCE LOOKUP
  output logic [2:0]         lookup_ref,
  input  logic [5:0][31:0]   ref_param,
  input  logic [12:0]        ref_width,
  input  logic [12:0]        ref_height,
  input  logic               ref_subx,
  input  logic               ref_suby,
  input  logic [33:0]        ref_ybase,
  input  logic [33:0]        ref_ubase,
  input  logic [33:0]        ref_vbase,
  input  logic [11:0]        ref_luma_stride,
  input  logic [11:0]        ref_chroma_stride,

  // SHEAR PIPELINE
  output logic               shear_valid,
  output logic [1:0]         shear_entry,
  output logic               shear_invalid,
  output logic        [16:0] shear_mat2,
  output logic signed [17:0] shear_mat3,
  output logic signed [17:0] shear_mat4,
  output logic signed [17:0] shear_mat5,
  input  logic               ab_valid,
  input  logic [1:0]         ab_entry,
  input  logic [9:0]         ab_alpha,      // bits [15:6], the rest are 0
  input  logic [9:0]         ab_beta,
  input  logic               result_valid,
  input  logic [1:0]         result_entry,
  input  logic [9:0]         result_gamma,
  input  logic [9:0]         result_delta,
  input  logic               result_invalid,

  // DISPATCH
  output lane_job_t          head_job,
  output logic               head_ready,
  input  logic               pop,
  output logic               empty,

  // EVENTS
  output logic               job_event,
  output logic               invalid_event
);

  // CREDITS
  // Every job holds a credit from its acceptance until a lane takes it, so a
  // job in setup always finds its queue entry free and the setup never stalls.
  logic [2:0] count;
  logic [2:0] count_next;

  assign count_next = count + 3'(job_accept) - 3'(pop);
  assign empty      = count == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count    <= '0;
      job_open <= 1'b0;
    end else begin
      count    <= count_next;
      job_open <= ~close_jobs & (count_next != 3'd4);
    end
  end

  // INPUT REGISTER
  logic [17:0] unused_reserved;

  assign unused_reserved = job_data[63:46];

  logic             input_valid;
  logic [7:0]       input_tag;
  logic [2:0]       input_ref;
  logic [1:0]       input_plane;
  logic             input_local;
  logic [12:0]      input_x;
  logic [12:0]      input_y;
  logic [2:0]       input_w8m1;
  logic [2:0]       input_h8m1;
  logic [5:0][31:0] input_param;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= job_accept;
    end
  end

  // The lookup takes the register in the very next cycle, so it loads on every
  // edge and the port reaches the flops with no enable in the way.
  always_ff @(posedge clk) begin
    input_tag   <= job_data[7:0];
    input_ref   <= job_data[10:8];
    input_plane <= job_data[12:11];
    input_local <= job_data[13];
    input_x     <= job_data[26:14];
    input_y     <= job_data[39:27];
    input_w8m1  <= job_data[42:40];
    input_h8m1  <= job_data[45:43];
    input_param <= job_data[255:64];
  end

  // REFERENCE LOOKUP
  // The registers are read in the cycle after acceptance, so a job sees every
  // write performed up to and including the edge that accepted it.
  logic [5:0][31:0] param;
  logic             chroma;
  logic             plane_subx;
  logic             plane_suby;
  logic [33:0]      plane_base;
  logic [11:0]      plane_stride;
  logic [12:0]      last_x;
  logic [12:0]      last_y;
  logic [11:0]      plane_width;
  logic             narrow_stride;
  logic [5:2]       out_of_range;
  logic             lookup_invalid;

  assign lookup_ref = input_ref;
  assign param      = input_local ? input_param : ref_param;
  assign chroma     = input_plane != 2'd0;
  assign plane_subx = chroma & ref_subx;
  assign plane_suby = chroma & ref_suby;

  always_comb begin
    case (input_plane)
      2'd0:    plane_base = ref_ybase;
      2'd1:    plane_base = ref_ubase;
      default: plane_base = ref_vbase;
    endcase
  end

  assign plane_stride = chroma ? ref_chroma_stride : ref_luma_stride;

  // ((size + sub) >> sub) - 1 equals (size - 1) >> sub for every size above 0
  assign last_x = (ref_width - 13'd1) >> plane_subx;
  assign last_y = (ref_height - 13'd1) >> plane_suby;

  // Width in tiles
  assign plane_width = 12'(last_x[12:3]) + 12'd1;
  assign narrow_stride = plane_stride < plane_width;

  for (genvar k = 2; k < 6; k++) begin : gen_range
    assign out_of_range[k] = param[k][31:17] != {15{param[k][17]}};
  end

  assign lookup_invalid = (input_ref == 3'd7) || (input_plane == 2'd3)
                       || (ref_width == 13'd0) || (ref_height == 13'd0) || narrow_stride
                       || (out_of_range != 4'b0) || param[2][31] || (param[2] == 32'd0);

  // QUEUE
  // Every lane job field but the shear terms and the verdict is known at lookup.
  typedef struct packed {
    logic [12:0] lasty;
    logic [12:0] lastx;
    logic [11:0] stride;
    logic [33:0] base;
    logic [17:0] mat5;
    logic [17:0] mat4;
    logic [17:0] mat3;
    logic [17:0] mat2;
    logic [31:0] mat1;
    logic [31:0] mat0;
    logic [2:0]  h8m1;
    logic [2:0]  w8m1;
    logic [12:0] y;
    logic [12:0] x;
    logic        suby;
    logic        subx;
    logic [1:0]  plane;
    logic [2:0]  ref_index;
    logic [7:0]  tag;
  } lookup_fields_t;

  lookup_fields_t fields  [4];
  logic [9:0]     alpha   [4];
  logic [9:0]     beta    [4];
  logic [9:0]     gamma   [4];
  logic [9:0]     delta   [4];
  logic           invalid [4];
  logic [3:0]     done;
  logic [1:0]     allocate;
  logic [1:0]     head;

  assign shear_valid   = input_valid;
  assign shear_entry   = allocate;
  assign shear_invalid = lookup_invalid;
  assign shear_mat2    = param[2][16:0];
  assign shear_mat3    = param[3][17:0];
  assign shear_mat4    = param[4][17:0];
  assign shear_mat5    = param[5][17:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate <= '0;
      head     <= '0;
      done     <= '0;
    end else begin
      if (input_valid) begin
        allocate <= allocate + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      for (int e = 0; e < 4; e++) begin
        if (result_valid && (result_entry == 2'(e))) begin
          done[e] <= 1'b1;
        end else if (pop && (head == 2'(e))) begin
          done[e] <= 1'b0;
        end
      end
    end
  end

  // entry fields, written at lookup, at stage 4 and at stage 9 of the setup
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (input_valid && (allocate == 2'(e))) begin
        fields[e].tag       <= input_tag;
        fields[e].ref_index <= input_ref;
        fields[e].plane     <= input_plane;
        fields[e].subx      <= plane_subx;
        fields[e].suby      <= plane_suby;
        fields[e].x         <= input_x;
        fields[e].y         <= input_y;
        fields[e].w8m1      <= input_w8m1;
        fields[e].h8m1      <= input_h8m1;
        fields[e].mat0      <= param[0];
        fields[e].mat1      <= param[1];
        fields[e].mat2      <= param[2][17:0];
        fields[e].mat3      <= param[3][17:0];
        fields[e].mat4      <= param[4][17:0];
        fields[e].mat5      <= param[5][17:0];
        fields[e].base      <= plane_base;
        fields[e].stride    <= plane_stride;
        fields[e].lastx     <= last_x;
        fields[e].lasty     <= last_y;
      end
      if (ab_valid && (ab_entry == 2'(e))) begin
        alpha[e] <= ab_alpha;
        beta[e]  <= ab_beta;
      end
      if (result_valid && (result_entry == 2'(e))) begin
        gamma[e]   <= result_gamma;
        delta[e]   <= result_delta;
        invalid[e] <= result_invalid;
      end
    end
  end

  // HEAD
  lookup_fields_t head_fields;

  assign head_fields = fields[head];

  always_comb begin
    head_job.tag       = head_fields.tag;
    head_job.ref_index = head_fields.ref_index;
    head_job.plane     = head_fields.plane;
    head_job.invalid   = invalid[head];
    head_job.subx      = head_fields.subx;
    head_job.suby      = head_fields.suby;
    head_job.x         = head_fields.x;
    head_job.y         = head_fields.y;
    head_job.w8m1      = head_fields.w8m1;
    head_job.h8m1      = head_fields.h8m1;
    head_job.mat0      = head_fields.mat0;
    head_job.mat1      = head_fields.mat1;
    head_job.mat2      = head_fields.mat2;
    head_job.mat3      = head_fields.mat3;
    head_job.mat4      = head_fields.mat4;
    head_job.mat5      = head_fields.mat5;
    head_job.alpha     = {alpha[head], 6'b0};
    head_job.beta      = {beta[head], 6'b0};
    head_job.gamma     = {gamma[head], 6'b0};
    head_job.delta     = {delta[head], 6'b0};
    head_job.base      = head_fields.base;
    head_job.stride    = head_fields.stride;
    head_job.lastx     = head_fields.lastx;
    head_job.lasty     = head_fields.lasty;
  end

  assign head_ready = done[head];

  // EVENTS
  // The setup gives one result a job, so a rejected job is counted once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_event     <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      job_event     <= job_accept;
      invalid_event <= result_valid & result_invalid;
    end
  end

endmodule

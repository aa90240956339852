// APB register file with the error status and the reference lookup port of the warp setup.
module rfs_regs (
  input  logic             clk,
  input  logic             reset_n,

  // ACCESS
  input  logic             write_enable,
  input  logic [11:2]      address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic             address_error,

  // REFERENCE LOOKUP
  input  logic [2:0]       lookup_ref,
  output logic [5:0][31:0] ref_param,
  output logic [12:0]      ref_width,
  output logic [12:0]      ref_height,
  output logic             ref_subx,
  output logic             ref_suby,
  output logic [33:0]      ref_ybase,
  output logic [33:0]      ref_ubase,
  output logic [33:0]      ref_vbase,
  output logic [11:0]      ref_luma_stride,
  output logic [11:0]      ref_chroma_stride,

  // CONTROL AND STATUS
  output logic             invalidate_request,
  input  logic             draining,
  input  logic             unit_idle,
  input  logic             error_valid,
  input  logic [33:0]      error_tile,

  // EVENTS
  input  logic             job_event,
  input  logic             invalid_event,
  input  logic             lookup_event,
  input  logic             miss_event
);

  localparam int          Refs    = 7;
  localparam logic [31:0] IdValue = 32'h5246_5301;

  // ADDRESS DECODE
  // Block 0 holds the control words, blocks 4 to 10 the references 0 to 6.
  logic [5:0] block;
  logic [3:0] word;
  logic       control_block;
  logic       ref_block;
  logic [2:0] block_ref;

  assign block         = address[11:6];
  assign word          = address[5:2];
  assign control_block = block == 6'd0;
  assign ref_block     = (block >= 6'd4) && (block <= 6'd10);
  assign block_ref     = 3'(block - 6'd4);

  logic select_ctrl;
  logic select_status;

  assign select_ctrl   = control_block && (word == 4'd1);
  assign select_status = control_block && (word == 4'd2);

  logic select_job_count;
  logic select_invalid_count;
  logic select_lookup_count;
  logic select_miss_count;

  assign select_job_count     = control_block && (word == 4'd8);
  assign select_invalid_count = control_block && (word == 4'd9);
  assign select_lookup_count  = control_block && (word == 4'd10);
  assign select_miss_count    = control_block && (word == 4'd11);

  // REFERENCE REGISTERS
  logic [5:0][31:0] param         [Refs];
  logic [12:0]      width         [Refs];
  logic [12:0]      height        [Refs];
  logic             subx          [Refs];
  logic             suby          [Refs];
  logic [33:0]      ybase         [Refs];
  logic [33:0]      ubase         [Refs];
  logic [33:0]      vbase         [Refs];
  logic [11:0]      luma_stride   [Refs];
  logic [11:0]      chroma_stride [Refs];

  for (genvar r = 0; r < Refs; r++) begin : gen_ref
    logic selected;

    assign selected = write_enable && ref_block && (block_ref == 3'(r));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        param[r]         <= '0;
        width[r]         <= '0;
        height[r]        <= '0;
        subx[r]          <= 1'b0;
        suby[r]          <= 1'b0;
        ybase[r]         <= '0;
        ubase[r]         <= '0;
        vbase[r]         <= '0;
        luma_stride[r]   <= '0;
        chroma_stride[r] <= '0;
      end else if (selected) begin
        case (word)
          4'd0:  param[r][0] <= write_data;
          4'd1:  param[r][1] <= write_data;
          4'd2:  param[r][2] <= write_data;
          4'd3:  param[r][3] <= write_data;
          4'd4:  param[r][4] <= write_data;
          4'd5:  param[r][5] <= write_data;
          4'd6: begin
            width[r]  <= write_data[12:0];
            height[r] <= write_data[28:16];
          end
          4'd7: begin
            subx[r] <= write_data[0];
            suby[r] <= write_data[1];
          end
          4'd8:  ybase[r][25:0]  <= write_data[31:6];
          4'd9:  ybase[r][33:26] <= write_data[7:0];
          4'd10: ubase[r][25:0]  <= write_data[31:6];
          4'd11: ubase[r][33:26] <= write_data[7:0];
          4'd12: vbase[r][25:0]  <= write_data[31:6];
          4'd13: vbase[r][33:26] <= write_data[7:0];
          4'd14: begin
            luma_stride[r]   <= write_data[11:0];
            chroma_stride[r] <= write_data[27:16];
          end
          default: ;
        endcase
      end
    end
  end

  // ERROR STATUS
  // An error beat in the cycle of the clearing write is kept, so that no error is lost.
  logic        axi_error;
  logic [33:0] error_address;
  logic        clear_error;

  assign clear_error = write_enable && select_status && write_data[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_error     <= 1'b0;
      error_address <= '0;
    end else begin
      axi_error <= error_valid | (axi_error & ~clear_error);
      if (error_valid && (!axi_error || clear_error)) begin
        error_address <= error_tile;
      end
    end
  end

  assign invalidate_request = write_enable && select_ctrl && write_data[0];

  // EVENT COUNTERS
  // A counter is eight nibbles, each with a flag that it holds 0xF. The carry into a nibble is
  // the event and the flags below it, so no carry ripples through 32 bits in one cycle. A
  // write in the cycle of an event loads the written value and drops that event.
  typedef struct packed {
    logic [31:0] count;
    logic [6:0]  full;
  } counter_t;

  function automatic counter_t counter_next(counter_t current, logic count_event, logic load,
                                            logic [31:0] data);
    counter_t   next;
    logic [7:0] carry;

    carry[0] = count_event;
    for (int n = 1; n < 8; n++) begin
      carry[n] = carry[n-1] & current.full[n-1];
    end
    for (int n = 0; n < 8; n++) begin
      next.count[4*n +: 4] = current.count[4*n +: 4] + 4'(carry[n]);
    end
    for (int n = 0; n < 7; n++) begin
      next.full[n] = carry[n] ? (current.count[4*n +: 4] == 4'hE) : (current.count[4*n +: 4] == 4'hF);
    end

    if (load) begin
      next.count = data;
      for (int n = 0; n < 7; n++) begin
        next.full[n] = data[4*n +: 4] == 4'hF;
      end
    end
    return next;
  endfunction

  counter_t job_counter;
  counter_t invalid_counter;
  counter_t lookup_counter;
  counter_t miss_counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_counter     <= '0;
      invalid_counter <= '0;
      lookup_counter  <= '0;
      miss_counter    <= '0;
    end else begin
      job_counter     <= counter_next(job_counter, job_event, write_enable && select_job_count, write_data);
      invalid_counter <= counter_next(invalid_counter, invalid_event, write_enable && select_invalid_count, write_data);
      lookup_counter  <= counter_next(lookup_counter, lookup_event, write_enable && select_lookup_count, write_data);
      miss_counter    <= counter_next(miss_counter, miss_event, write_enable && select_miss_count, write_data);
    end
  end

  // READ MUX
  logic [31:0] ref_word [Refs];
  logic [31:0] ref_read;
  logic [31:0] control_read;
  logic        control_mapped;

  always_comb begin
    for (int r = 0; r < Refs; r++) begin
      case (word)
        4'd0:    ref_word[r] = param[r][0];
        4'd1:    ref_word[r] = param[r][1];
        4'd2:    ref_word[r] = param[r][2];
        4'd3:    ref_word[r] = param[r][3];
        4'd4:    ref_word[r] = param[r][4];
        4'd5:    ref_word[r] = param[r][5];
        4'd6:    ref_word[r] = {3'b0, height[r], 3'b0, width[r]};
        4'd7:    ref_word[r] = {30'b0, suby[r], subx[r]};
        4'd8:    ref_word[r] = {ybase[r][25:0], 6'b0};
        4'd9:    ref_word[r] = {24'b0, ybase[r][33:26]};
        4'd10:   ref_word[r] = {ubase[r][25:0], 6'b0};
        4'd11:   ref_word[r] = {24'b0, ubase[r][33:26]};
        4'd12:   ref_word[r] = {vbase[r][25:0], 6'b0};
        4'd13:   ref_word[r] = {24'b0, vbase[r][33:26]};
        4'd14:   ref_word[r] = {4'b0, chroma_stride[r], 4'b0, luma_stride[r]};
        default: ref_word[r] = '0;
      endcase
    end
  end

  always_comb begin
    ref_read = '0;
    for (int r = 0; r < Refs; r++) begin
      if (block_ref == 3'(r)) begin
        ref_read = ref_read | ref_word[r];
      end
    end
  end

  always_comb begin
    control_mapped = 1'b1;
    case (word)
      4'd0:    control_read = IdValue;
      4'd1:    control_read = '0;
      4'd2:    control_read = {29'b0, unit_idle, axi_error, draining};
      4'd3:    control_read = {error_address[25:0], 6'b0};
      4'd4:    control_read = {24'b0, error_address[33:26]};
      default: begin
        control_read   = '0;
        control_mapped = 1'b0;
      end
    endcase
  end

  logic [31:0] register_read;
  logic        register_error;

  always_comb begin
    register_read  = '0;
    register_error = 1'b1;
    if (control_block) begin
      register_read  = control_read;
      register_error = ~control_mapped;
    end else if (ref_block && (word != 4'd15)) begin
      register_read  = ref_read;
      register_error = 1'b0;
    end
  end

  // COUNTER READ
  // The counters join the read data behind the register multiplexer, which reads 0 and an
  // address error at their offsets, so that the change leaves that multiplexer as it was.
  logic [31:0] counter_read;
  logic        counter_selected;

  always_comb begin
    counter_selected = control_block;
    case (word)
      4'd8:    counter_read = job_counter.count;
      4'd9:    counter_read = invalid_counter.count;
      4'd10:   counter_read = lookup_counter.count;
      4'd11:   counter_read = miss_counter.count;
      default: begin
        counter_read     = '0;
        counter_selected = 1'b0;
      end
    endcase
    if (!control_block) begin
      counter_read = '0;
    end
  end

  assign read_data     = register_read | counter_read;
  assign address_error = register_error & ~counter_selected;

  // REFERENCE LOOKUP
  // Reference 7 selects nothing and reads as unprogrammed.
  always_comb begin
    ref_param         = '0;
    ref_width         = '0;
    ref_height        = '0;
    ref_subx          = 1'b0;
    ref_suby          = 1'b0;
    ref_ybase         = '0;
    ref_ubase         = '0;
    ref_vbase         = '0;
    ref_luma_stride   = '0;
    ref_chroma_stride = '0;
    for (int r = 0; r < Refs; r++) begin
      if (lookup_ref == 3'(r)) begin
        ref_param         = ref_param | param[r];
        ref_width         = ref_width | width[r];
        ref_height        = ref_height | height[r];
        ref_subx          = ref_subx | subx[r];
        ref_suby          = ref_suby | suby[r];
        ref_ybase         = ref_ybase | ybase[r];
        ref_ubase         = ref_ubase | ubase[r];
        ref_vbase         = ref_vbase | vbase[r];
        ref_luma_stride   = ref_luma_stride | luma_stride[r];
        ref_chroma_stride = ref_chroma_stride | chroma_stride[r];
      end
    end
  end

endmodule

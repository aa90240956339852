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
  input  logic [33:0]      error_tile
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

  always_comb begin
    read_data     = '0;
    address_error = 1'b1;
    if (control_block) begin
      read_data     = control_read;
      address_error = ~control_mapped;
    end else if (ref_block && (word != 4'd15)) begin
      read_data     = ref_read;
      address_error = 1'b0;
    end
  end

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

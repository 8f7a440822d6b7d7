// ============================================================================
// lpi_assembler.sv : block header, argument alignment and zero fill
// ============================================================================

module lpi_assembler
  import lpi_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // job
  input  logic                 launch,
  input  logic [2:0]           launch_block,
  input  logic [31:0]          launch_grid_id,
  input  logic [31:0]          launch_grid_x,
  input  logic [15:0]          launch_grid_y,
  input  logic [15:0]          launch_grid_z,
  input  logic [10:0]          launch_block_x,
  input  logic [10:0]          launch_block_y,
  input  logic [6:0]           launch_block_z,
  input  logic [47:0]          launch_pointer,
  input  logic [3:0]           launch_error,
  input  logic [11:0]          launch_length,
  input  logic [SLOT_W-1:0]    launch_slot,
  input  logic [VERSION_W-1:0] launch_version,
  output logic                 busy,

  // beats from fetch
  input  logic                 beat_valid,
  input  logic [511:0]         beat_data,
  input  logic [1:0]           beat_resp,
  output logic                 beat_take,

  // lines to the staging buffer
  output logic                 line_valid,
  output logic [511:0]         line_data,
  output logic [2:0]           line_block,
  output logic [4:0]           line_index,
  output logic                 line_header,
  input  logic                 line_free,

  // error events
  output logic                 slave_error,
  output logic                 decode_error
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    ARGUMENTS,
    FLUSH,
    HEADER
  } assembler_state_t;

  assembler_state_t state_q;

  // job registers
  logic                 job_clk;
  logic [31:0]          grid_id_q;
  logic [31:0]          grid_x_q;
  logic [15:0]          grid_y_q;
  logic [15:0]          grid_z_q;
  logic [10:0]          block_x_q;
  logic [10:0]          block_y_q;
  logic [6:0]           block_z_q;
  logic [47:0]          pointer_q;
  logic [11:0]          length_q;
  logic [SLOT_W-1:0]    slot_q;
  logic [VERSION_W-1:0] version_q;
  logic [2:0]           block_q;
  logic [3:0]           error_q;
  logic [15:0]          from_previous_q;
  logic [4:0]           last_line_q;
  logic [4:0]           before_last_line_q;
  logic [4:0]           last_beat_q;
  logic [63:0]          keep_mask_q;
  logic [4:0]           beat_count_q;
  logic                 header_phase_q;
  logic                 last_line_now_q;

  logic [4:0]           final_beat;
  logic [4:0]           line_count;
  logic [4:0]           line_before_last;
  logic [15:0]          from_previous;
  logic [63:0]          keep_mask;

  // rotation pipeline
  logic                 advance;
  logic                 rotate_first_valid_q;
  logic [511:0]         rotate_first_q;
  logic [1:0]           rotate_first_resp_q;
  logic                 rotate_first_clk;
  logic [511:0]         rotate_first;
  logic                 rotate_second_valid_q;
  logic [511:0]         rotate_second_q;
  logic [1:0]           rotate_second_resp_q;
  logic                 rotate_second_clk;
  logic [511:0]         rotate_second;
  logic [511:0]         previous_q;
  logic                 previous_clk;

  // merge
  logic                 merge_take;
  logic                 last_beat;
  logic [63:0]          keep_bytes;
  logic [511:0]         merged;
  logic [511:0]         header;
  logic                 slave_error_q;
  logic                 decode_error_q;

  // ------------------------------------------------------------- job setup
  // A job's offset is a multiple of 4 bytes, so the rotation and the merge
  // work on 32-bit granules.
  assign final_beat       = 5'((12'(launch_pointer[5:0]) + launch_length - 12'd1) >> 6);
  assign line_count       = launch_length[10:6] + 5'(|launch_length[5:0]);
  assign line_before_last = launch_length[10:6] - 5'(launch_length[5:0] == 6'd0);

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      from_previous[g] = (5'(g) + 5'(launch_pointer[5:2])) < 5'd16;
    end
    for (int b = 0; b < 64; b++) begin
      keep_mask[b] = (launch_length[5:0] == 6'd0) | (6'(b) < launch_length[5:0]);
    end
  end

  lpi_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    grid_id_q       <= launch_grid_id;
    grid_x_q        <= launch_grid_x;
    grid_y_q        <= launch_grid_y;
    grid_z_q        <= launch_grid_z;
    block_x_q       <= launch_block_x;
    block_y_q       <= launch_block_y;
    block_z_q       <= launch_block_z;
    pointer_q       <= launch_pointer;
    length_q        <= launch_length;
    slot_q          <= launch_slot;
    version_q       <= launch_version;
    block_q         <= launch_block;
    from_previous_q <= from_previous;
    last_line_q        <= line_count;
    before_last_line_q <= line_before_last;
    last_beat_q        <= final_beat;
    keep_mask_q        <= keep_mask;
  end

  // ---------------------------------------------------------------- rotation
  // The beat is rotated down by the pointer offset in two steps, 16-byte
  // groups first and then 4-byte granules.
  always_comb begin
    case (pointer_q[5:4])
      2'd0:    rotate_first = beat_data;
      2'd1:    rotate_first = {beat_data[127:0], beat_data[511:128]};
      2'd2:    rotate_first = {beat_data[255:0], beat_data[511:256]};
      default: rotate_first = {beat_data[383:0], beat_data[511:384]};
    endcase
  end

  always_comb begin
    case (pointer_q[3:2])
      2'd0:    rotate_second = rotate_first_q;
      2'd1:    rotate_second = {rotate_first_q[31:0], rotate_first_q[511:32]};
      2'd2:    rotate_second = {rotate_first_q[63:0], rotate_first_q[511:64]};
      default: rotate_second = {rotate_first_q[95:0], rotate_first_q[511:96]};
    endcase
  end

  assign advance   = !rotate_second_valid_q | merge_take;
  assign beat_take = advance & beat_valid;

  lpi_clock_gate u_rotate_first_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (rotate_first_clk)
  );

  lpi_clock_gate u_rotate_second_gate (
    .clk         (clk),
    .enable      (advance & rotate_first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rotate_second_clk)
  );

  lpi_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (merge_take),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge rotate_first_clk) begin
    rotate_first_q      <= rotate_first;
    rotate_first_resp_q <= beat_resp;
  end

  always_ff @(posedge rotate_second_clk) begin
    rotate_second_q      <= rotate_second;
    rotate_second_resp_q <= rotate_first_resp_q;
  end

  always_ff @(posedge previous_clk) begin
    previous_q <= rotate_second_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_first_valid_q  <= 1'b0;
      rotate_second_valid_q <= 1'b0;
    end else if (advance) begin
      rotate_first_valid_q  <= beat_valid;
      rotate_second_valid_q <= rotate_first_valid_q;
    end
  end

  // ------------------------------------------------------------------ merge
  // Beat k completes line k: its low granules end line k and its high granules
  // start line k+1. Beat 0 only starts line 1, and a line left open after the
  // last beat goes out in FLUSH.
  assign merge_take = (state_q == ARGUMENTS) & rotate_second_valid_q & ((beat_count_q == 5'd0) | line_free);
  assign last_beat  = beat_count_q == last_beat_q;
  assign keep_bytes = keep_mask_q | {64{!last_line_now_q}};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 4; b++) begin
        if (!keep_bytes[4*g + b]) begin
          merged[32*g + 8*b +: 8] = 8'd0;
        end else if (from_previous_q[g]) begin
          merged[32*g + 8*b +: 8] = previous_q[32*g + 8*b +: 8];
        end else begin
          merged[32*g + 8*b +: 8] = rotate_second_q[32*g + 8*b +: 8];
        end
      end
    end
  end

  // ----------------------------------------------------------------- header
  always_comb begin
    header          = '0;
    header[31:0]    = grid_id_q;
    header[63:32]   = grid_x_q;
    header[79:64]   = grid_y_q;
    header[111:96]  = grid_z_q;
    header[138:128] = block_x_q;
    header[170:160] = block_y_q;
    header[198:192] = block_z_q;
    header[235:224] = length_q;
    header[287:256] = pointer_q[31:0];
    header[303:288] = pointer_q[47:32];
    header[323:320] = error_q;
    header[354:352] = slot_q;
    header[363:360] = version_q;
  end

  // -------------------------------------------------------------- sequence
  // header_phase_q and last_line_now_q are decoded one cycle ahead, because
  // they steer all 512 bits of the line.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q         <= IDLE;
      header_phase_q  <= 1'b0;
      last_line_now_q <= 1'b0;
      beat_count_q    <= '0;
      error_q         <= ERR_NONE;
      slave_error_q   <= 1'b0;
      decode_error_q  <= 1'b0;
    end else begin
      slave_error_q  <= merge_take & (rotate_second_resp_q == RESP_SLVERR);
      decode_error_q <= merge_take & (rotate_second_resp_q == RESP_DECERR);
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q         <= (launch_length == 12'd0) ? HEADER : ARGUMENTS;
            header_phase_q  <= launch_length == 12'd0;
            last_line_now_q <= 1'b0;
            beat_count_q    <= '0;
            error_q         <= launch_error;
          end
        end
        ARGUMENTS: begin
          if (merge_take) begin
            beat_count_q    <= beat_count_q + 5'd1;
            last_line_now_q <= last_beat | (beat_count_q == before_last_line_q);
            // first error response wins
            if (error_q == ERR_NONE) begin
              if (rotate_second_resp_q == RESP_SLVERR) begin
                error_q <= ERR_AXI_SLVERR;
              end else if (rotate_second_resp_q == RESP_DECERR) begin
                error_q <= ERR_AXI_DECERR;
              end
            end
            if (last_beat) begin
              if (last_beat_q == before_last_line_q) begin
                state_q <= FLUSH;
              end else begin
                state_q        <= HEADER;
                header_phase_q <= 1'b1;
              end
            end
          end
        end
        FLUSH: begin
          if (line_free) begin
            state_q        <= HEADER;
            header_phase_q <= 1'b1;
          end
        end
        default: begin
          if (line_free) begin
            state_q        <= IDLE;
            header_phase_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    case (state_q)
      ARGUMENTS: line_valid = rotate_second_valid_q & (beat_count_q != 5'd0);
      FLUSH:     line_valid = 1'b1;
      HEADER:    line_valid = 1'b1;
      default:   line_valid = 1'b0;
    endcase
  end

  assign line_data   = header_phase_q ? header : merged;
  assign line_index  = header_phase_q ? 5'd0 : ((state_q == FLUSH) ? last_line_q : beat_count_q);
  assign line_header = header_phase_q;
  assign line_block   = block_q;
  assign busy         = state_q != IDLE;
  assign slave_error  = slave_error_q;
  assign decode_error = decode_error_q;

endmodule

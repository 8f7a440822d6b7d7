// ============================================================================
// lpi_staging.sv : eight-block staging ring in two SRAMs
// ============================================================================

module lpi_staging
  import lpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // block allocation
  input  logic         launch,
  output logic [2:0]   write_block,
  output logic         block_free,

  // lines from the assembler
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [2:0]   line_block,
  input  logic [4:0]   line_index,
  input  logic         line_header,
  output logic         line_free,

  // root reads
  input  logic         read_low,
  input  logic         read_high,
  input  logic [7:0]   read_row,
  input  logic         release_block,
  input  logic [2:0]   release_index,
  output logic [255:0] low_data,
  output logic [255:0] high_data,
  output logic [7:0]   block_ready,
  output logic [3:0]   filled
);

  localparam int BLOCKS = 8;

  logic [2:0]        write_block_q;
  logic [BLOCKS-1:0] used_q;
  logic [BLOCKS-1:0] ready_q;
  logic [3:0]        filled_q;
  logic [3:0]        ready_count;
  logic              block_free_q;

  logic              hold_clk;
  logic [511:0]      hold_data_q;
  logic [7:0]        hold_row_q;
  logic              hold_header_q;
  logic              low_pending_q;
  logic              high_pending_q;
  logic              line_accept;
  logic              header_done;

  logic              write_low;
  logic              write_high;

  // ------------------------------------------------------------- port share
  // The root owns each SRAM in the cycles of its two words of a line; the
  // holding register writes its half in any other cycle.
  assign write_low  = low_pending_q & !read_low;
  assign write_high = high_pending_q & !read_high;

  assign line_free   = (!low_pending_q | write_low) & (!high_pending_q | write_high);
  assign line_accept = line_valid & line_free;
  assign header_done = hold_header_q & (low_pending_q | high_pending_q) & line_free;

  // -------------------------------------------------------- holding register
  lpi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (line_accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q   <= line_data;
    hold_row_q    <= {line_block, line_index};
    hold_header_q <= line_header;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_pending_q  <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      low_pending_q  <= line_accept | (low_pending_q & !write_low);
      high_pending_q <= line_accept | (high_pending_q & !write_high);
    end
  end

  // ---------------------------------------------------------------- SRAMs
  lpi_sram_256x256 u_stage_lo (
    .clk        (clk),
    .enable     (read_low | write_low),
    .write      (write_low),
    .address    (write_low ? hold_row_q : read_row),
    .write_data (hold_data_q[255:0]),
    .read_data  (low_data)
  );

  lpi_sram_256x256 u_stage_hi (
    .clk        (clk),
    .enable     (read_high | write_high),
    .write      (write_high),
    .address    (write_high ? hold_row_q : read_row),
    .write_data (hold_data_q[511:256]),
    .read_data  (high_data)
  );

  // ------------------------------------------------------------------- ring
  always_comb begin
    ready_count = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      ready_count = ready_count + 4'(ready_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_block_q <= '0;
      used_q        <= '0;
      ready_q       <= '0;
      filled_q      <= '0;
      block_free_q  <= 1'b0;
    end else begin
      filled_q <= ready_count;
      // a launch or a stale release only delays the next launch by a cycle
      block_free_q <= !launch & !used_q[write_block_q];
      if (launch) begin
        write_block_q <= write_block_q + 3'd1;
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (launch && (write_block_q == 3'(b))) begin
          used_q[b] <= 1'b1;
        end else if (release_block && (release_index == 3'(b))) begin
          used_q[b] <= 1'b0;
        end
        if (header_done && (hold_row_q[7:5] == 3'(b))) begin
          ready_q[b] <= 1'b1;
        end else if (release_block && (release_index == 3'(b))) begin
          ready_q[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- outputs
  assign write_block = write_block_q;
  assign block_free  = block_free_q;
  assign block_ready = ready_q;
  assign filled      = filled_q;

endmodule

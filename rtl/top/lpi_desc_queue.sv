// ============================================================================
// lpi_desc_queue.sv : descriptor intake, 64-entry queue and head checks
// ============================================================================

module lpi_desc_queue
  import lpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // queue head
  input  logic         dequeue,
  output logic         head_ready,
  output logic [255:0] head_descriptor,
  output logic [3:0]   head_error,
  output logic [11:0]  head_length,
  output logic [6:0]   head_last_word,

  // status
  output logic         accepted,
  output logic [6:0]   queued
);

  localparam int QUEUE_DEPTH = 64;

  logic         desc_ready_q;
  logic         intake_valid_q;
  logic [255:0] intake_data_q;
  logic         intake_clk;
  logic         accept;
  logic         intake_drain;
  logic         intake_clear;

  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   stored_q;
  logic         stored_empty_q;
  logic         read_pending_q;
  logic         ram_read;
  logic         ram_write;
  logic         bypass;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;

  logic         head_valid_q;
  logic         head_ready_q;
  logic [255:0] head_q;
  logic         head_clk;
  logic         head_load;
  logic [255:0] head_source;

  logic [6:0]   occupancy_q;
  logic         accepted_q;
  logic         dequeued_q;
  logic         queue_full;

  logic [11:0]  length;
  logic [1:0]   pointer_low;
  logic         length_error;
  logic         align_error;
  logic [11:0]  deliver_length;
  logic [6:0]   full_last_word;
  logic [3:0]   head_error_q;
  logic [11:0]  head_length_q;
  logic [6:0]   head_last_word_q;

  // ------------------------------------------------------------------ intake
  assign accept = desc_valid & desc_ready_q;

  lpi_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_data_q <= desc_data;
  end

  // ------------------------------------------------------- memory port use
  // A read for an empty head wins the single port; the intake then waits a cycle.
  assign ram_read     = !head_valid_q & !read_pending_q & !stored_empty_q;
  assign bypass       = !head_valid_q & !read_pending_q & stored_empty_q & intake_valid_q;
  assign ram_write    = intake_valid_q & !ram_read & !bypass;
  assign intake_drain = ram_write | bypass;
  assign intake_clear = !intake_valid_q | intake_drain;
  assign ram_address  = ram_write ? write_pointer_q : read_pointer_q;

  lpi_sram_64x256 u_queue_ram (
    .clk        (clk),
    .enable     (ram_read | ram_write),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (intake_data_q),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_valid_q  <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      stored_empty_q  <= 1'b1;
      read_pending_q  <= 1'b0;
    end else begin
      intake_valid_q <= accept | (intake_valid_q & !intake_drain);
      read_pending_q <= ram_read;
      if (ram_write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (ram_read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      if (ram_write) begin
        stored_q       <= stored_q + 7'd1;
        stored_empty_q <= 1'b0;
      end else if (ram_read) begin
        stored_q       <= stored_q - 7'd1;
        stored_empty_q <= stored_q == 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------- head
  assign head_load   = read_pending_q | bypass;
  assign head_source = read_pending_q ? ram_read_data : intake_data_q;

  lpi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_source;
  end

  // The head is offered one cycle after it loads, once its checks and the
  // allocator's grid ID match have been registered from it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & !dequeue);
      head_ready_q <= head_valid_q & !dequeue;
    end
  end

  // ------------------------------------------------------------ head checks
  assign length         = head_q[DESC_ARG_LEN_LSB +: 12];
  assign pointer_low    = head_q[DESC_ARG_PTR_LSB +: 2];
  assign length_error   = length > 12'(MAX_ARG_BYTES);
  assign align_error    = pointer_low != 2'b00;
  assign deliver_length = (length_error | align_error) ? 12'd0 : length;
  assign full_last_word = length[10:4] + 7'(HEADER_WORDS - 1) + 7'(|length[3:0]);

  always_ff @(posedge clk) begin
    if (length_error) begin
      head_error_q <= ERR_LENGTH;
    end else if (align_error) begin
      head_error_q <= ERR_ALIGN;
    end else begin
      head_error_q <= ERR_NONE;
    end
    head_length_q    <= deliver_length;
    head_last_word_q <= (length_error | align_error) ? 7'(HEADER_WORDS - 1) : full_last_word;
  end

  // -------------------------------------------------------------- occupancy
  // Intake, memory and head together hold at most QUEUE_DEPTH descriptors.
  // The count takes accepts and dequeues one cycle late, which keeps the port
  // and the launch decision off the counter. A dequeue that is not yet counted
  // only holds desc_ready low for a cycle longer.
  assign queue_full = accepted_q ? (occupancy_q >= 7'(QUEUE_DEPTH - 1)) : (occupancy_q == 7'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy_q  <= '0;
      accepted_q   <= 1'b0;
      dequeued_q   <= 1'b0;
    end else begin
      accepted_q <= accept;
      dequeued_q <= dequeue;
      if (accepted_q & !dequeued_q) begin
        occupancy_q <= occupancy_q + 7'd1;
      end else if (dequeued_q & !accepted_q) begin
        occupancy_q <= occupancy_q - 7'd1;
      end
    end
  end

  // ready is raised only with the intake empty, and drops after each accept
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      desc_ready_q <= 1'b0;
    end else if (desc_ready_q) begin
      desc_ready_q <= !desc_valid;
    end else begin
      desc_ready_q <= intake_clear & !queue_full;
    end
  end

  // ---------------------------------------------------------------- outputs
  assign desc_ready      = desc_ready_q;
  assign head_ready      = head_ready_q;
  assign head_descriptor = head_q;
  assign head_error      = head_error_q;
  assign head_length     = head_length_q;
  assign head_last_word  = head_last_word_q;
  assign accepted        = accepted_q;
  assign queued          = occupancy_q;

endmodule

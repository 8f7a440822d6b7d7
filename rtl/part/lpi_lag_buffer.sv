// ============================================================================
// lpi_lag_buffer.sv : per-port lag buffer with gated entry banks
// ============================================================================

module lpi_lag_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 143
)
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] write_entry,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int COUNT_W = (DEPTH < 2) ? 1 : (DEPTH < 4) ? 2 : (DEPTH < 8) ? 3 : 4;

  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [WIDTH-1:0]   entry [DEPTH];

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // The flags take push and pop at the last gate, because both come late
  // from the broadcast word.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      if (push && !pop) begin
        empty <= 1'b0;
        full  <= (count == COUNT_W'(DEPTH - 1));
      end else if (pop && !push) begin
        empty <= (count == COUNT_W'(1));
        full  <= 1'b0;
      end
    end
  end

  // rotating one-hot pointers
  if (DEPTH == 1) begin : g_single
    assign write_select = 1'b1;
    assign read_select  = 1'b1;
  end else begin : g_ring
    always_ff @(posedge clk) begin
      if (reset || clear) begin
        write_select <= DEPTH'(1);
        read_select  <= DEPTH'(1);
      end else begin
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end
    end
  end

  // entry banks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    lpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry[e] = stored;
  end

  // head select
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {WIDTH{read_select[e]}});
    end
  end

endmodule

// ============================================================================
// lpi_mirror.sv : slot mirror in four interleaved SRAMs
// ============================================================================

module lpi_mirror
  import lpi_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // broadcast word from the local station copy
  input  logic              write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [WORD_W-1:0] write_word,
  input  logic [DATA_W-1:0] write_data,

  // replay read, registered by the scheduler
  input  logic              read_valid,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [WORD_W-1:0] read_word,
  output logic [DATA_W-1:0] read_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0]  bank_write;
  logic [7:0]        write_address;
  logic [DATA_W-1:0] write_word_data;
  logic [BANKS-1:0]  bank_read;
  logic [7:0]        read_address;
  logic [BANKS-1:0]  bank_read_q;
  logic [DATA_W-1:0] bank_data [BANKS];

  // write register
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      for (int i = 0; i < BANKS; i++) begin
        bank_write[i] <= write_valid && (write_word[1:0] == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address   <= {write_slot, write_word[WORD_W-1:2]};
    write_word_data <= write_data;
  end

  // read decode
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      bank_read[i] = read_valid && (read_word[1:0] == 2'(i));
    end
  end

  assign read_address = {read_slot, read_word[WORD_W-1:2]};

  // banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_enable  = bank_write[i] || bank_read[i];
    assign bank_address = bank_write[i] ? write_address : read_address;

    lpi_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write[i]),
      .address    (bank_address),
      .write_data (write_word_data),
      .read_data  (bank_data[i])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    bank_read_q <= bank_read;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < BANKS; i++) begin
      read_data = read_data | (bank_data[i] & {DATA_W{bank_read_q[i]}});
    end
  end

  // Simulation can start from any state, so the checks wait for a reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The scheduler keeps reads off the bank that is being written.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) (bank_read & bank_write) == '0);

endmodule

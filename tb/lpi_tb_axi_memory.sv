// ============================================================================
// lpi_tb_axi_memory.sv : AXI4 read slave over the memory image
// ============================================================================

module lpi_tb_axi_memory
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          arvalid,
  output logic          arready,
  input  logic [47:0]   araddr,
  input  logic [7:0]    arlen,
  output logic          rvalid,
  input  logic          rready,
  output logic [511:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast
);

  lpi_tb_random  rng;
  bit            seeded;
  burst_t        pending [$];
  int            beat;
  bit            address_waiting;
  logic [55:0]   address_held;
  int            bursts_seen;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
  end

  // ---------------------------------------------------------------- address checks
  function automatic void accept_burst();
    burst_t expected;
    bursts_seen++;
    if (araddr[5:0] != 6'd0)
      fail($sformatf("AXI burst address 0x%012h is not 64-byte aligned", araddr));
    if (arlen > 8'd31)
      fail($sformatf("AXI burst at 0x%012h has %0d beats, more than 32", araddr, int'(arlen) + 1));
    if (int'(araddr[11:0]) + 64 * (int'(arlen) + 1) > 4096)
      fail($sformatf("AXI burst at 0x%012h with %0d beats crosses a 4 KB boundary", araddr, int'(arlen) + 1));
    if (bursts_expected.size() == 0)
      fail($sformatf("AXI burst at 0x%012h length %0d with no read outstanding", araddr, arlen));
    else begin
      expected = bursts_expected.pop_front();
      if (expected.address != araddr || expected.length != arlen)
        fail($sformatf("AXI burst at 0x%012h arlen %0d, expected 0x%012h arlen %0d for block %0d",
                       araddr, arlen, expected.address, expected.length, expected.block));
    end
    pending.push_back('{address: araddr, length: arlen, block: 32'(bursts_seen)});
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = rng.next();
    return value;
  endfunction

  // ---------------------------------------------------------------- channels
  always @(posedge clk) begin
    logic [47:0] address;
    logic [31:0] spare;
    if (!rst_n) begin
      if (!seeded) begin
        rng    = random_stream(7);
        seeded = 1'b1;
      end
      pending.delete();
      beat            = 0;
      address_waiting = 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      if (cycle > reset_cycle + 2 && (arvalid || rready))
        fail($sformatf("AXI arvalid %0d rready %0d during reset", arvalid, rready));
    end else begin
      if (arvalid) begin
        if (address_waiting && {araddr, arlen} != address_held)
          fail($sformatf("AXI araddr/arlen changed from 0x%012h/%0d to 0x%012h/%0d before arready",
                         address_held[55:8], address_held[7:0], araddr, arlen));
        if (arready) begin
          accept_burst();
          address_waiting = 1'b0;
        end else begin
          address_waiting = 1'b1;
          address_held    = {araddr, arlen};
        end
      end else if (address_waiting) begin
        fail("AXI arvalid fell before arready");
        address_waiting = 1'b0;
      end
      arready <= rng.chance(axi_arready_permille);

      if (rvalid && rready) begin
        beat++;
        if (beat > int'(pending[0].length)) begin
          void'(pending.pop_front());
          beat = 0;
        end
      end
      if (!(rvalid && !rready)) begin
        if (pending.size() > 0 && rng.chance(axi_rvalid_permille)) begin
          address = pending[0].address + 48'(64 * beat);
          rvalid <= 1'b1;
          rdata  <= beat_data(address);
          rresp  <= axi_fault_of(address);
          rlast  <= (beat == int'(pending[0].length));
        end else begin
          spare   = rng.next();
          rvalid <= 1'b0;
          rdata  <= noise();
          rresp  <= spare[1:0];
          rlast  <= spare[2];
        end
      end
    end
  end

  function automatic int outstanding();
    return pending.size();
  endfunction

endmodule

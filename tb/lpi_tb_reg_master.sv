// ============================================================================
// lpi_tb_reg_master.sv : register port master and protocol checks
// ============================================================================

module lpi_tb_reg_master
  import lpi_pkg::*;
  import lpi_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          reg_req,
  input  logic          reg_ack,
  output logic          reg_write,
  output logic [7:0]    reg_addr,
  output logic [31:0]   reg_wdata,
  input  logic [31:0]   reg_rdata
);

  localparam int ACK_TIMEOUT = 200;

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        check;
    logic [31:0] expected;
    logic [31:0] care;
  } request_t;

  request_t     requests [$];
  string        labels [$];
  logic [31:0]  results [int];
  int           request_cycles [int];
  int           ack_cycles [int];
  int           issued;
  int           completed;

  request_t     active;
  string        active_label;
  bit           busy;
  int           waited;
  bit           reset_during;
  bit           ack_before;
  int           edges_in_reset;
  int           edges_since_reset;
  int           bypass;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ---------------------------------------------------------------- protocol checks
  always @(posedge clk) begin
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;
    bypass         = reset_bypassed ? BYPASS_EDGES : 0;
    if (!rst_n && edges_in_reset > 3 - bypass && reg_ack)
      fail($sformatf("reg_ack still high after edge %0d of reset", edges_in_reset - 1));
    if (rst_n && edges_since_reset < 4 - bypass && reg_ack)
      fail($sformatf("reg_ack rose at edge %0d after rst_n rose", edges_since_reset));
    if (rst_n && reg_ack && !reg_req)
      fail("reg_ack without a request");
    if (rst_n && reg_ack && ack_before)
      fail("reg_ack high for two cycles");
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;
    ack_before        = reg_ack && rst_n;
  end

  // ---------------------------------------------------------------- access engine
  // The master keeps running through a reset: a request waits with reg_req
  // high until an acknowledge is seen outside reset. The next request goes
  // out in the cycle after an acknowledge.
  function automatic void finish_access();
    logic [31:0] data;
    data = reg_rdata;
    if (active.write) begin
      if (data != 32'd0)
        fail($sformatf("reg_rdata 0x%08h on the write acknowledge of 0x%02h", data, active.address));
      register_written(active.address, active.data);
    end
    if (active.check && (data & active.care) != (active.expected & active.care))
      fail($sformatf("register 0x%02h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     active.address, active_label, data, active.expected, active.care));
    results[completed]    = data;
    ack_cycles[completed] = cycle;
    completed++;
    busy = 1'b0;
  endfunction

  function automatic void start_access();
    active       = requests.pop_front();
    active_label = labels.pop_front();
    busy         = 1'b1;
    waited       = 0;
    reset_during = !rst_n;
    request_cycles[completed] = cycle + 1;
    reg_req   <= 1'b1;
    reg_write <= active.write;
    reg_addr  <= active.address;
    reg_wdata <= active.data;
  endfunction

  // The acknowledge rises between the second and the eighth edge after the
  // request, so it is seen at the third to ninth. A request held through a
  // reset is served as a new one and is not timed.
  always @(posedge clk) begin
    if (busy) begin
      waited++;
      if (!rst_n)
        reset_during = 1'b1;
      if (!reset_during && waited <= 2 && reg_ack && rst_n)
        fail($sformatf("reg_ack %0d edges after the request to 0x%02h", waited, active.address));
      if (!reset_during && waited == 10 && !reg_ack)
        fail($sformatf("no reg_ack within 8 edges of the request to 0x%02h", active.address));
      if (reg_ack && rst_n)
        finish_access();
      else if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of 0x%02h", active.write ? "write" : "read", active.address));
        results[completed] = 32'hdead_dead;
        completed++;
        busy = 1'b0;
      end
    end
    if (!busy) begin
      if (requests.size() > 0)
        start_access();
      else
        reg_req <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- caller side
  function automatic int post(bit write, logic [7:0] address, logic [31:0] data,
                              bit check = 1'b0, logic [31:0] expected = '0, logic [31:0] care = '0,
                              string label = "");
    requests.push_back({write, address, data, check, expected, care});
    labels.push_back(label);
    issued++;
    return issued - 1;
  endfunction

  task automatic wait_for(int ticket);
    while (completed <= ticket)
      @(posedge clk);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    wait_for(post(1'b1, address, data));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    ticket = post(1'b0, address, 32'd0);
    wait_for(ticket);
    data = results[ticket];
  endtask

  task automatic expect_value(input logic [7:0] address, input logic [31:0] value,
                              input logic [31:0] care = '1, input string what = "");
    wait_for(post(1'b0, address, 32'd0, 1'b1, value, care, what));
  endtask

endmodule

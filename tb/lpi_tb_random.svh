// ============================================================================
// lpi_tb_random.svh : random number stream of one bench component
// ============================================================================

// Each component owns a generator, so that the streams do not depend on
// the order in which a simulator runs processes. The state lives in an
// object because the simulator mishandles inout arguments.
class lpi_tb_random;
  logic [63:0] state;

  function new(logic [63:0] start);
    state = start;
    if (state == 64'd0)
      state = 64'd1;
  endfunction

  function logic [31:0] next();
    logic [63:0] product;
    state   = state ^ (state >> 12);
    state   = state ^ (state << 25);
    state   = state ^ (state >> 27);
    product = state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function int range(int low, int high);
    logic [31:0] value;
    if (high <= low)
      return low;
    value = next();
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function bit chance(int permille);
    return range(0, 999) < permille;
  endfunction
endclass

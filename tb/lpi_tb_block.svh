// ============================================================================
// lpi_tb_block.svh : expected argument block of one descriptor
// ============================================================================

class lpi_tb_block;

  // ---------------------------------------------------------------- descriptor
  int            index;
  logic [255:0]  descriptor;
  logic [31:0]   grid_id;
  logic [31:0]   grid_x;
  logic [15:0]   grid_y;
  logic [15:0]   grid_z;
  logic [10:0]   block_x;
  logic [10:0]   block_y;
  logic [6:0]    block_z;
  logic [47:0]   pointer;
  logic [11:0]   length;
  logic [63:0]   mask;

  // ---------------------------------------------------------------- expected content
  logic [3:0]    error_code;
  int            words;
  int            beats;
  logic [127:0]  body [WORDS_PER_BLOCK];

  // ---------------------------------------------------------------- observed life
  bit            bound;
  logic [2:0]    slot;
  logic [3:0]    version;
  int            accept_cycle;
  int            first_seen;
  int            arrival [NUM_CORES];
  int            finish [NUM_CORES];
  logic [63:0]   done_mask;
  logic [63:0]   skip_mask;
  bit            completion_queued;
  bit            completion_accepted;

  function new(int number, logic [255:0] value, int accepted);
    index                    = number;
    descriptor               = value;
    accept_cycle             = accepted;
    first_seen               = -1;
    done_mask                = '0;
    skip_mask                = '0;
    bound                    = 0;
    completion_queued        = 0;
    completion_accepted      = 0;
    decode();
    assemble();
  endfunction

  // ---------------------------------------------------------------- fields
  function void decode();
    grid_id = descriptor[DESC_GRID_ID_LSB   +: 32];
    grid_x  = descriptor[DESC_GRID_X_LSB    +: 32];
    grid_y  = descriptor[DESC_GRID_Y_LSB    +: 16];
    grid_z  = descriptor[DESC_GRID_Z_LSB    +: 16];
    block_x = descriptor[DESC_BLOCK_X_LSB   +: 11];
    block_y = descriptor[DESC_BLOCK_Y_LSB   +: 11];
    block_z = descriptor[DESC_BLOCK_Z_LSB   +: 7];
    pointer = descriptor[DESC_ARG_PTR_LSB   +: 48];
    length  = descriptor[DESC_ARG_LEN_LSB   +: 12];
    mask    = descriptor[DESC_CORE_MASK_LSB +: 64];
  endfunction

  // ---------------------------------------------------------------- header and arguments
  function void assemble();
    logic [31:0]  field [16];
    logic [47:0]  address;
    logic [47:0]  line;
    logic [47:0]  first_line;
    logic [1:0]   response;
    int           delivered;
    int           byte_index;

    error_code = ERR_NONE;
    beats      = 0;
    if (int'(length) > MAX_ARG_BYTES)
      error_code = ERR_LENGTH;
    else if (pointer[1:0] != 2'b00)
      error_code = ERR_ALIGN;
    else if (length != 0) begin
      first_line = {pointer[47:6], 6'b0};
      beats      = (int'(pointer[5:0]) + int'(length) + 63) / 64;
      for (int beat = 0; beat < beats; beat++) begin
        line     = first_line + 48'(64 * beat);
        response = axi_fault_of(line);
        if (error_code == ERR_NONE && response == 2'b10)
          error_code = ERR_AXI_SLVERR;
        if (error_code == ERR_NONE && response == 2'b11)
          error_code = ERR_AXI_DECERR;
      end
    end

    delivered = (error_code == ERR_LENGTH || error_code == ERR_ALIGN) ? 0 : int'(length);
    words     = HEADER_WORDS + (delivered + 15) / 16;

    for (int f = 0; f < 16; f++)
      field[f] = '0;
    field[0]  = grid_id;
    field[1]  = grid_x;
    field[2]  = {16'b0, grid_y};
    field[3]  = {16'b0, grid_z};
    field[4]  = {21'b0, block_x};
    field[5]  = {21'b0, block_y};
    field[6]  = {25'b0, block_z};
    field[7]  = delivered;
    field[8]  = pointer[31:0];
    field[9]  = {16'b0, pointer[47:32]};
    field[10] = error_code;
    for (int w = 0; w < HEADER_WORDS; w++)
      body[w] = {field[4*w+3], field[4*w+2], field[4*w+1], field[4*w]};

    for (int w = HEADER_WORDS; w < WORDS_PER_BLOCK; w++)
      body[w] = '0;
    for (int j = 0; j < delivered; j++) begin
      address    = pointer + 48'(j);
      byte_index = 64 + j;
      body[byte_index / 16][8 * (byte_index % 16) +: 8] = argument_byte(address);
    end
  endfunction

  // ---------------------------------------------------------------- word as sent
  function logic [127:0] word(int w);
    logic [127:0] value;
    value = body[w];
    if (w == 2)
      value[127:96] = {20'b0, version, 5'b0, slot};
    return value;
  endfunction

  function string name();
    return $sformatf("block %0d (grid 0x%08h)", index, grid_id);
  endfunction

endclass

module rxm_crc32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   pad,
  input  logic         valid,
  input  logic [255:0] data,
  output logic         good
);

  // Ethernet CRC-32, reflected, processed 32 bytes at a time. A short last
  // block is zero-filled above its bytes, which multiplies the register by the
  // zero-byte map, so the residue it must reach depends on the fill count.
  localparam logic [31:0] POLY = 32'hEDB88320;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] byte_step(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = (next >> 1) ^ (next[0] ? POLY : 32'd0);
    end
    return next;
  endfunction

  // row i holds the state bits that feed bit i after 32 zero bytes
  function automatic logic [1023:0] state_matrix();
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int k = 0; k < 32; k++) begin
        column = byte_step(column, 8'd0);
      end
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // row i holds the data bits that feed bit i, from a zero state
  function automatic logic [8191:0] data_matrix();
    logic [8191:0] rows;
    logic [255:0] columns;
    rows = '0;
    for (int b = 0; b < 8; b++) begin
      columns[32*b +: 32] = byte_step(32'd0, 8'd1 << b);
    end
    for (int k = 31; k >= 0; k--) begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 32; i++) begin
          rows[256*i + 8*k+b] = columns[32*b + i];
        end
        columns[32*b +: 32] = byte_step(columns[32*b +: 32], 8'd0);
      end
    end
    return rows;
  endfunction

  function automatic logic [1023:0] residue_table();
    logic [1023:0] table_value;
    logic [31:0] value;
    value = RESIDUE;
    for (int z = 0; z < 32; z++) begin
      table_value[32*z +: 32] = value;
      value = byte_step(value, 8'd0);
    end
    return table_value;
  endfunction

  localparam logic [1023:0] STATE_ROWS = state_matrix();
  localparam logic [8191:0] DATA_ROWS = data_matrix();
  localparam logic [1023:0] RESIDUES = residue_table();

  logic [31:0] state;
  logic [31:0] expected;
  logic [31:0] next_state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_state[i] = ^(state & STATE_ROWS[32*i +: 32]) ^ ^(data & DATA_ROWS[256*i +: 256]);
    end
  end

  assign good = next_state == expected;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= INIT;
    end else if (valid) begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= RESIDUES[31:0];
    end else if (start) begin
      expected <= RESIDUES[32*pad +: 32];
    end
  end

endmodule

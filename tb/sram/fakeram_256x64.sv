module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];
  logic [63:0] noise;

  // read data is unknown except in the cycle after a read: X in a four-state
  // simulator and a changing pattern in a two-state one, so that a capture in
  // the wrong cycle shows up in either
  always_ff @(posedge clk) begin
    noise <= noise * 64'd6364136223846793005 + 64'd1442695040888963407;
  end

  // a write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise ^ 'x;
    end
  end

endmodule

module rxm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (test_mode),
    .GCLK(gclk)
  );

endmodule

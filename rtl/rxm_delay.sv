module rxm_delay #(
  parameter int SIDE_W = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic              in_valid,
  input  logic [255:0]      in_data,
  input  logic [SIDE_W-1:0] in_side,

  output logic              s1_valid,

  output logic              s2_valid,
  output logic [SIDE_W-1:0] s2_side,
  input  logic              s2_keep,

  output logic              s3_valid,
  output logic [255:0]      s3_data,
  output logic [SIDE_W-1:0] s3_side
);

  logic [255:0]      s1_data;
  logic [SIDE_W-1:0] s1_side;
  logic [255:0]      s2_data;
  logic              s1_clk;
  logic              s2_clk;
  logic              s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & s2_keep;
    end
  end

  // each stage loads only when a beat moves into it
  rxm_clock_gate u_gate1 (
    .clk      (clk),
    .en       (in_valid),
    .test_mode(test_mode),
    .gclk     (s1_clk)
  );

  rxm_clock_gate u_gate2 (
    .clk      (clk),
    .en       (s1_valid),
    .test_mode(test_mode),
    .gclk     (s2_clk)
  );

  rxm_clock_gate u_gate3 (
    .clk      (clk),
    .en       (s2_valid & s2_keep),
    .test_mode(test_mode),
    .gclk     (s3_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= in_data;
    s1_side <= in_side;
  end

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_side <= s1_side;
  end

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
    s3_side <= s2_side;
  end

endmodule

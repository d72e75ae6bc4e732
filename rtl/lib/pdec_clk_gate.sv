// Integrated clock gate wrapper around the kit cell.
module pdec_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x4 drive feeds the partition's clock pin without a buffer after it, which keeps the core's clock
  // stretch from the port short.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// Clock gate: the kit's ICG, test enable on scan_en
module mipg_icg (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

// Pass-through stages for the neighbour's bus, reset by neither domain
module mipg_pt (
  input  wire         clk,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  input  wire [23:0]  in_side,
  output reg          out_valid,
  output reg  [511:0] out_data,
  output reg  [23:0]  out_side
);

  reg         stage_valid;
  reg [511:0] stage_data;
  reg [23:0]  stage_side;

  // Valid bits follow the previous stage every cycle
  always @(posedge clk) begin
    stage_valid <= in_valid;
    out_valid   <= stage_valid;
  end

  // Stage 1
  always @(posedge clk) begin
    if (in_valid) begin
      stage_data <= in_data;
      stage_side <= in_side;
    end
  end

  // Stage 2
  always @(posedge clk) begin
    if (stage_valid) begin
      out_data <= stage_data;
      out_side <= stage_side;
    end
  end

endmodule

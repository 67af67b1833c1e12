// Two-entry skid buffer, ready from a flop
module mipg_skid #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             data_clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire in_take  = in_valid & in_ready;
  wire out_free = out_ready | ~out_valid;

  // Control
  always @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | in_take;
        skid_valid <= 1'b0;
      end else if (in_take) begin
        skid_valid <= 1'b1;
      end
      in_ready <= out_free | ~(skid_valid | in_take);
    end
  end

  // Data, which loads only on a transfer, so data_clk may be a gated clk
  // that is open whenever a transfer can happen
  always @(posedge data_clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
    end else if (out_free & in_take) begin
      out_data <= in_data;
    end
  end

  always @(posedge data_clk) begin
    if (~out_free & in_take) begin
      skid_data <= in_data;
    end
  end

endmodule

// Write port 1 arbiter: encoder (a) against output metadata (b)
module mipg_arb #(
  parameter WIDTH = 291
) (
  input  wire             clk,
  input  wire             data_clk,
  input  wire             rst,
  input  wire             a_valid,
  output wire             a_ready,
  input  wire [WIDTH-1:0] a_data,
  input  wire             b_valid,
  output wire             b_ready,
  input  wire [WIDTH-1:0] b_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  // Priority turns only when both offer, so the first contention after
  // reset goes to the encoder and later ones alternate.
  reg b_first;

  wire out_free = out_ready | ~out_valid;
  wire pick_a   = a_valid & ~(b_valid & b_first);
  wire pick_b   = b_valid & ~pick_a;

  assign a_ready = out_free & pick_a;
  assign b_ready = out_free & pick_b;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      b_first   <= 1'b0;
    end else if (out_free) begin
      out_valid <= a_valid | b_valid;
      if (a_valid & b_valid) begin
        b_first <= ~b_first;
      end
    end
  end

  // Data, on data_clk as in the skid buffers
  always @(posedge data_clk) begin
    if (out_free & pick_a) begin
      out_data <= a_data;
    end else if (out_free & pick_b) begin
      out_data <= b_data;
    end
  end

endmodule

// Encoder pixel squeeze: channel deltas packed LSB first at the block's widths
module mipg_enc_pixel (
  input  wire [31:0] pixel,
  input  wire [31:0] base,
  input  wire [3:0]  offset_g,
  input  wire [4:0]  offset_b,
  input  wire [4:0]  offset_a,
  output wire [31:0] packed_bits
);

  wire [7:0] delta_r;
  wire [7:0] delta_g;
  wire [7:0] delta_b;
  wire [7:0] delta_a;

  assign delta_r = pixel[7:0] - base[7:0];
  assign delta_g = pixel[15:8] - base[15:8];
  assign delta_b = pixel[23:16] - base[23:16];
  assign delta_a = pixel[31:24] - base[31:24];

  // every delta is below 2^width, so the fields can simply be ORed
  wire [31:0] field_g;
  wire [31:0] field_b;
  wire [31:0] field_a;

  assign field_g = {24'd0, delta_g} << offset_g;
  assign field_b = {24'd0, delta_b} << offset_b;
  assign field_a = {24'd0, delta_a} << offset_a;

  assign packed_bits = {24'd0, delta_r} | field_g | field_b | field_a;

endmodule

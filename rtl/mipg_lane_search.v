// Nearest sRGB code of a linear value, three bits, three bits, then two
module mipg_lane_search (
  input  wire        clk,
  input  wire        load_a,
  input  wire        load_b,
  input  wire        load_c,
  input  wire [11:0] value,
  output reg  [7:0]  code
);

  // Bits 7..5
  wire [83:0] thr_a;
  wire [7:1]  above_a;

  mipg_lane_thr_a u_thr_a (
    .thr (thr_a)
  );

  genvar m;
  generate
    for (m = 1; m < 8; m = m + 1) begin : g_cmp_a
      assign above_a[m] = value > thr_a[12*m-1 -: 12];
    end
  endgenerate

  reg [11:0] value_a;
  reg [2:0]  hi_a;

  always @(posedge clk) begin
    if (load_a) begin
      value_a <= value;
      hi_a[2] <= above_a[4];
      hi_a[1] <= above_a[6] | (above_a[2] & ~above_a[4]);
      hi_a[0] <= above_a[7] | (above_a[5] & ~above_a[6]) | (above_a[3] & ~above_a[4]) | (above_a[1] & ~above_a[2]);
    end
  end

  // Bits 4..2
  wire [83:0] thr_b;
  wire [7:1]  above_b;

  mipg_lane_thr_b u_thr_b (
    .hi  (hi_a),
    .thr (thr_b)
  );

  generate
    for (m = 1; m < 8; m = m + 1) begin : g_cmp_b
      assign above_b[m] = value_a > thr_b[12*m-1 -: 12];
    end
  endgenerate

  reg [11:0] value_b;
  reg [5:0]  hi_b;

  always @(posedge clk) begin
    if (load_b) begin
      value_b <= value_a;
      hi_b[5:3] <= hi_a;
      hi_b[2] <= above_b[4];
      hi_b[1] <= above_b[6] | (above_b[2] & ~above_b[4]);
      hi_b[0] <= above_b[7] | (above_b[5] & ~above_b[6]) | (above_b[3] & ~above_b[4]) | (above_b[1] & ~above_b[2]);
    end
  end

  // Bits 1..0
  wire [35:0] thr_c;
  wire [3:1]  above_c;

  mipg_lane_thr_c u_thr_c (
    .prefix (hi_b),
    .thr    (thr_c)
  );

  generate
    for (m = 1; m < 4; m = m + 1) begin : g_cmp_c
      assign above_c[m] = value_b > thr_c[12*m-1 -: 12];
    end
  endgenerate

  always @(posedge clk) begin
    if (load_c) begin
      code[7:2] <= hi_b;
      code[1] <= above_c[2];
      code[0] <= above_c[3] | (above_c[1] & ~above_c[2]);
    end
  end

endmodule

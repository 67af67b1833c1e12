// Filter lane: one 2x2 quad a cycle, fixed latency of STAGES cycles.
// Colour goes through the sRGB table, the four linear values are summed and
// rounded, and the nearest code is found by a three-step search over the
// midpoints of the table. Alpha is averaged directly. The tag rides along.
module mipg_lane #(
  parameter TAG_WIDTH = 1
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 in_valid,
  input  wire [127:0]         in_quad,
  input  wire [TAG_WIDTH-1:0] in_tag,
  output wire                 out_valid,
  output wire [31:0]          out_px,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire                 busy
);

  localparam STAGES = 5;

  // Valid and tag pipeline
  reg [STAGES:1] valid;
  reg [TAG_WIDTH-1:0] tag [1:STAGES];

  always @(posedge clk) begin
    if (rst) begin
      valid <= {STAGES{1'b0}};
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      tag[1] <= in_tag;
    end
  end

  genvar s;
  generate
    for (s = 2; s <= STAGES; s = s + 1) begin : g_tag
      always @(posedge clk) begin
        if (valid[s-1]) begin
          tag[s] <= tag[s-1];
        end
      end
    end
  endgenerate

  // Table lookup
  wire [11:0] lin [0:3][0:2];
  reg  [11:0] lin_q [0:3][0:2];

  genvar p;
  genvar c;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_px
      for (c = 0; c < 3; c = c + 1) begin : g_ch
        mipg_lane_lin u_lin (
          .code (in_quad[32*p+8*c +: 8]),
          .lin  (lin[p][c])
        );

        always @(posedge clk) begin
          if (in_valid) begin
            lin_q[p][c] <= lin[p][c];
          end
        end
      end
    end
  endgenerate

  // Alpha average
  wire [9:0] alpha_sum = {2'd0, in_quad[31:24]} + {2'd0, in_quad[63:56]} + {2'd0, in_quad[95:88]} + {2'd0, in_quad[127:120]} + 10'd2;
  reg  [7:0] alpha [1:STAGES];

  always @(posedge clk) begin
    if (in_valid) begin
      alpha[1] <= alpha_sum[9:2];
    end
  end

  generate
    for (s = 2; s <= STAGES; s = s + 1) begin : g_alpha
      always @(posedge clk) begin
        if (valid[s-1]) begin
          alpha[s] <= alpha[s-1];
        end
      end
    end
  endgenerate

  // Sum and round, then search
  wire [7:0] code [0:2];

  generate
    for (c = 0; c < 3; c = c + 1) begin : g_sum
      wire [13:0] sum = {2'd0, lin_q[0][c]} + {2'd0, lin_q[1][c]} + {2'd0, lin_q[2][c]} + {2'd0, lin_q[3][c]} + 14'd2;
      reg  [11:0] value;

      always @(posedge clk) begin
        if (valid[1]) begin
          value <= sum[13:2];
        end
      end

      mipg_lane_search u_search (
        .clk    (clk),
        .load_a (valid[2]),
        .load_b (valid[3]),
        .load_c (valid[4]),
        .value  (value),
        .code   (code[c])
      );
    end
  endgenerate

  assign out_valid = valid[STAGES];
  assign out_px = {alpha[STAGES], code[2], code[1], code[0]};
  assign out_tag = tag[STAGES];
  assign busy = |valid;

endmodule

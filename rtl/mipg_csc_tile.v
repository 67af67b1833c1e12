// Output tile indices and last-tile flags of the source tiles in the cascade
module mipg_csc_tile (
  input  wire         clk,
  input  wire         rst,
  input  wire [7:0]   cfg_w_m1,
  input  wire [7:0]   cfg_h_m1,

  input  wire         start,
  input  wire         start_slot,
  input  wire [7:0]   start_x,
  input  wire [7:0]   start_y,

  output wire [15:0]  x_slot,
  output wire [15:0]  y_slot,
  output wire [95:0]  index_slot,
  output wire [5:0]   last_slot,
  output reg          busy
);

  // Two tiles can be in the cascade at once, slot = tile parity
  reg [7:0]  tile_x [0:1];
  reg [7:0]  tile_y [0:1];
  reg [15:0] index [0:1][1:3];
  reg [3:1]  last [0:1];

  always @(posedge clk) begin
    if (start) begin
      tile_x[start_slot] <= start_x;
      tile_y[start_slot] <= start_y;
    end
  end

  // One level a cycle: t_k = (y >> k) * W_k + (x >> k)
  reg [1:0]  level;
  reg        slot;
  reg [7:0]  x;
  reg [7:0]  y;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      level <= 2'd1;
    end else if (start) begin
      busy <= 1'b1;
      level <= 2'd1;
    end else if (busy) begin
      level <= level + 2'd1;
      if (level == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // The level's operands come from registers, so the product and sum have
  // the whole cycle: W_k is fixed for a job, and the shifted tile position
  // is taken when the tile starts.
  reg [7:0] width_level [1:3];
  reg [7:0] row_level [1:3];
  reg [7:0] column_level [1:3];
  integer k;

  always @(posedge clk) begin
    for (k = 1; k <= 3; k = k + 1) begin
      width_level[k] <= (cfg_w_m1 >> k) + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      x <= start_x;
      y <= start_y;
      for (k = 1; k <= 3; k = k + 1) begin
        row_level[k] <= start_y >> k;
        column_level[k] <= start_x >> k;
      end
    end
  end

  wire [7:0] width = width_level[level];
  wire [7:0] row = row_level[level];
  wire [7:0] column = column_level[level];
  wire [15:0] product = row * width + {8'd0, column};

  wire [7:0] mask = (8'd1 << level) - 8'd1;
  wire last_x = ((x & mask) == mask) || (x == cfg_w_m1);
  wire last_y = ((y & mask) == mask) || (y == cfg_h_m1);

  always @(posedge clk) begin
    if (busy) begin
      index[slot][level] <= product;
      last[slot][level] <= last_x && last_y;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_out
      assign x_slot[8*s +: 8] = tile_x[s];
      assign y_slot[8*s +: 8] = tile_y[s];
      assign index_slot[48*s +: 48] = {index[s][3], index[s][2], index[s][1]};
      assign last_slot[3*s +: 3] = last[s];
    end
  endgenerate

endmodule

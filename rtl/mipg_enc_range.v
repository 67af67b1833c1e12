// Encoder range tracking: per tag and channel minimum and maximum.
// A word is narrowed to two candidates per channel and extreme while it leaves
// the input buffer, and these are merged into its tag's running range in the
// next cycle. A tag's eighth word yields the block header one cycle later,
// when the block joins the packer's queue.
module mipg_enc_range (
  input  wire         clk,
  input  wire         rst,

  input  wire         move,
  input  wire [2:0]   move_tag,
  input  wire         move_first,
  input  wire         move_last,
  input  wire [3:0]   move_slot,
  input  wire [255:0] word,

  output wire         done_valid,
  output wire [3:0]   done_slot,
  output wire [47:0]  done_header,
  output wire         range_empty
);

  function [3:0] bit_length;
    input [7:0] v;
    integer i;
    begin
      bit_length = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (v[i]) begin
          bit_length = i[3:0] + 4'd1;
        end
      end
    end
  endfunction

  // word extremes, two of each kind per channel
  reg [7:0]  left;
  reg [7:0]  right;
  reg [7:0]  low [0:3];
  reg [7:0]  high [0:3];
  reg [31:0] word_min_a;
  reg [31:0] word_min_b;
  reg [31:0] word_max_a;
  reg [31:0] word_max_b;
  integer c;
  integer p;
  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      // one compare sorts each pixel pair
      for (p = 0; p < 4; p = p + 1) begin
        left = word[64*p + 8*c +: 8];
        right = word[64*p + 32 + 8*c +: 8];
        low[p] = (right < left) ? right : left;
        high[p] = (right < left) ? left : right;
      end
      word_min_a[8*c +: 8] = (low[1] < low[0]) ? low[1] : low[0];
      word_min_b[8*c +: 8] = (low[3] < low[2]) ? low[3] : low[2];
      word_max_a[8*c +: 8] = (high[1] > high[0]) ? high[1] : high[0];
      word_max_b[8*c +: 8] = (high[3] > high[2]) ? high[3] : high[2];
    end
  end

  reg        merge_valid;
  reg [2:0]  merge_tag;
  reg        merge_first;
  reg        merge_last;
  reg [3:0]  merge_slot;
  reg [31:0] merge_min_a;
  reg [31:0] merge_min_b;
  reg [31:0] merge_max_a;
  reg [31:0] merge_max_b;

  always @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= move;
    end
  end

  always @(posedge clk) begin
    if (move) begin
      merge_tag <= move_tag;
      merge_first <= move_first;
      merge_last <= move_last;
      merge_slot <= move_slot;
      merge_min_a <= word_min_a;
      merge_min_b <= word_min_b;
      merge_max_a <= word_max_a;
      merge_max_b <= word_max_b;
    end
  end

  // Running range per tag. The last two extremes of the word and the tag's
  // own are compared all at once, to keep this a single compare deep.
  reg [31:0] tag_min [0:7];
  reg [31:0] tag_max [0:7];
  reg [31:0] next_min;
  reg [31:0] next_max;
  reg [7:0]  a;
  reg [7:0]  b;
  reg [7:0]  t;
  reg        a_b;
  reg        a_t;
  reg        b_t;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      a = merge_min_a[8*c +: 8];
      b = merge_min_b[8*c +: 8];
      t = tag_min[merge_tag][8*c +: 8];
      a_b = a < b;
      a_t = merge_first | (a < t);
      b_t = merge_first | (b < t);
      next_min[8*c +: 8] = (a_b & a_t) ? a : ((~a_b & b_t) ? b : t);
      a = merge_max_a[8*c +: 8];
      b = merge_max_b[8*c +: 8];
      t = tag_max[merge_tag][8*c +: 8];
      a_b = a > b;
      a_t = merge_first | (a > t);
      b_t = merge_first | (b > t);
      next_max[8*c +: 8] = (a_b & a_t) ? a : ((~a_b & b_t) ? b : t);
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      tag_min[merge_tag] <= next_min;
      tag_max[merge_tag] <= next_max;
    end
  end

  // block header
  reg        block_valid;
  reg [3:0]  block_slot;
  reg [31:0] block_min;
  reg [31:0] block_max;

  always @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= merge_valid & merge_last;
    end
  end

  always @(posedge clk) begin
    if (merge_valid & merge_last) begin
      block_slot <= merge_slot;
      block_min <= next_min;
      block_max <= next_max;
    end
  end

  reg [15:0] widths;
  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      widths[4*c +: 4] = bit_length(block_max[8*c +: 8] - block_min[8*c +: 8]);
    end
  end

  assign done_valid = block_valid;
  assign done_slot = block_slot;
  assign done_header = {widths, block_min};
  assign range_empty = ~merge_valid & ~block_valid;

endmodule

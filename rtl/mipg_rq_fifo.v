// Small FIFO with its head in a fixed register; takes up to two entries a cycle
module mipg_rq_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             wr0,
  input  wire [WIDTH-1:0] wdata0,
  input  wire             wr1,
  input  wire [WIDTH-1:0] wdata1,
  output wire [3:0]       free,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg  [3:0] count;
  wire       pop = out_valid && out_ready;
  wire [3:0] base = count - {3'b000, pop};
  wire [3:0] written = {3'b000, wr0} + {3'b000, wr1};

  reg  [WIDTH-1:0] entry [0:DEPTH-1];
  wire [3:0]       size = DEPTH;

  assign free = size - count;
  assign out_valid = (count != 4'd0);
  assign out_data = entry[0];

  always @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
    end else begin
      count <= base + written;
    end
  end

  // wr1 is only used together with wr0
  integer i;
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (wr0 && (base == i)) begin
        entry[i] <= wdata0;
      end else if (wr1 && (base + 4'd1 == i)) begin
        entry[i] <= wdata1;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

endmodule

// Filter lane against a direct computation of the sRGB filter
module mipg_lane_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #1 clk = ~clk;

  reg          in_valid = 1'b0;
  reg  [127:0] in_quad = 128'd0;
  reg  [15:0]  in_tag = 16'd0;
  wire         out_valid;
  wire [31:0]  out_px;
  wire [15:0]  out_tag;

  mipg_lane #(
    .TAG_WIDTH (16)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_quad   (in_quad),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_px    (out_px),
    .out_tag   (out_tag)
  );

  // Reference table from the sRGB decoding curve
  integer table_lin [0:255];

  function automatic real decode(input real x);
    if (x <= 0.04045) begin
      decode = x / 12.92;
    end else begin
      decode = $pow((x + 0.055) / 1.055, 2.4);
    end
  endfunction

  initial begin
    for (int c = 0; c < 256; c++) begin
      table_lin[c] = $rtoi($floor(4095.0 * decode(c / 255.0) + 0.5));
    end
  end

  function automatic [7:0] nearest(input integer value);
    integer count;
    count = 0;
    for (int c = 1; c < 256; c++) begin
      if (2 * value > table_lin[c - 1] + table_lin[c]) begin
        count = count + 1;
      end
    end
    nearest = count[7:0];
  endfunction

  function automatic [31:0] reduce(input [127:0] quad);
    integer sum;
    reg [31:0] result;
    for (int ch = 0; ch < 3; ch++) begin
      sum = 0;
      for (int p = 0; p < 4; p++) begin
        sum = sum + table_lin[quad[32 * p + 8 * ch +: 8]];
      end
      result[8 * ch +: 8] = nearest((sum + 2) >>> 2);
    end
    sum = 0;
    for (int p = 0; p < 4; p++) begin
      sum = sum + quad[32 * p + 24 +: 8];
    end
    result[31:24] = (sum + 2) >>> 2;
    reduce = result;
  endfunction

  // Expected results by tag
  reg [31:0] expected [0:65535];
  integer sent = 0;
  integer checked = 0;
  integer errors = 0;

  task automatic send(input [127:0] quad);
    expected[sent[15:0]] = reduce(quad);
    in_valid <= 1'b1;
    in_quad <= quad;
    in_tag <= sent[15:0];
    sent = sent + 1;
    @(posedge clk);
    in_valid <= 1'b0;
    if (($urandom % 8) == 0) begin
      @(posedge clk);
    end
  endtask

  function automatic [127:0] uniform(input [7:0] r, input [7:0] g, input [7:0] b, input [7:0] a);
    uniform = {4{a, b, g, r}};
  endfunction

  function automatic [127:0] pair_quad(input [7:0] low, input [7:0] high, input integer highs);
    reg [127:0] quad;
    for (int p = 0; p < 4; p++) begin
      quad[32 * p +: 32] = (p < highs) ? {high, high, high, high} : {low, low, low, low};
    end
    pair_quad = quad;
  endfunction

  // Checker
  always @(posedge clk) begin
    if (out_valid) begin
      if (out_tag !== checked[15:0]) begin
        if (errors < 10) begin
          $display("tag %0d out of order, expected %0d", out_tag, checked[15:0]);
        end
        errors = errors + 1;
      end else if (out_px !== expected[out_tag]) begin
        if (errors < 10) begin
          $display("quad %0d: got %08h, expected %08h", out_tag, out_px, expected[out_tag]);
        end
        errors = errors + 1;
      end
      checked = checked + 1;
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1);
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Every code through the table, round trip and in mixed channels
    for (int c = 0; c < 256; c++) begin
      send(uniform(c, 255 - c, (c * 7) & 255, c));
    end

    // Midpoints and ties between neighbouring codes
    for (int c = 1; c < 256; c++) begin
      for (int highs = 1; highs < 4; highs++) begin
        send(pair_quad(c - 1, c, highs));
      end
    end

    // Random quads, and quads spread over a narrow band
    for (int n = 0; n < 20000; n++) begin
      reg [127:0] quad;
      for (int w = 0; w < 4; w++) begin
        quad[32 * w +: 32] = $urandom;
      end
      if (n % 2 == 1) begin
        reg [7:0] base;
        base = $urandom % 250;
        for (int k = 0; k < 16; k++) begin
          quad[8 * k +: 8] = base + ($urandom % 6);
        end
      end
      send(quad);
    end

    repeat (20) @(posedge clk);
    if (checked != sent) begin
      $display("%0d results for %0d quads", checked, sent);
      errors = errors + 1;
    end
    $display("%0d quads checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule

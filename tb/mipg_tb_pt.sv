`timescale 1ns/1ps

// Pass-through traffic and its two-stage check
module mipg_tb_pt (
  input  wire         clk,
  output logic        in_valid,
  output logic [511:0] in_data,
  output logic [23:0] in_side,
  input  wire         out_valid,
  input  wire [511:0] out_data,
  input  wire [23:0]  out_side
);

  int          valid_pct = 50;
  int          errors = 0;
  longint      beats = 0;
  longint      cycle = 0;
  logic [63:0] random_state = 64'hC0FF_EE12_3456_789B;

  // Reference stages, whose data is known once a valid beat has passed
  logic        stage1_valid = 1'b0;
  logic        stage2_valid = 1'b0;
  logic [535:0] stage1_word = '0;
  logic [535:0] stage2_word = '0;
  bit          stage1_known = 1'b0;
  bit          stage2_known = 1'b0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_side = '0;
  end

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void seed(int value);
    random_state = 64'hC0FF_EE12_3456_789B ^ (64'(value) * 64'hD6E8_FEB8_6659_FD93);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns (clk cycle %0d), pass-through: %s", $realtime, cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    logic [63:0] draw;
    string what;

    cycle = cycle + 1;

    // Output of the last edge against the reference
    if (cycle > 3) begin
      if (out_valid !== stage2_valid) begin
        report($sformatf("pt_out_valid %b, expected %b", out_valid, stage2_valid));
      end
      if (stage2_known && {out_side, out_data} !== stage2_word) begin
        what = stage2_valid ? "beat wrong" : "changed while pt_out_valid is 0";
        report($sformatf("pt_out %s\n  got      side %h data %h\n  expected side %h data %h",
                         what, out_side, out_data, stage2_word[535:512], stage2_word[511:0]));
      end
      if (out_valid === 1'b1) begin
        beats = beats + 1;
      end
    end

    // Reference stages follow this edge
    stage2_valid = stage1_valid;
    if (stage1_valid) begin
      stage2_word = stage1_word;
      stage2_known = stage1_known;
    end
    stage1_valid = in_valid;
    if (in_valid) begin
      stage1_word = {in_side, in_data};
      stage1_known = 1'b1;
    end

    // New traffic, with data and sideband changing on idle cycles too
    draw = next_random();
    in_valid <= (draw % 100) < valid_pct;
    in_side <= draw[63:40];
    in_data <= {next_random(), next_random(), next_random(), next_random(),
                next_random(), next_random(), next_random(), next_random()};
  end

endmodule

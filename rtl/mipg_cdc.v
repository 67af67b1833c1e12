// Level synchronizers between the fabric (hclk) and core (clk) domains
module mipg_cdc (
  input  wire clk,
  input  wire rst,
  input  wire hclk,
  input  wire hresetn,
  input  wire req,
  output wire req_sync,
  input  wire ack,
  output wire ack_sync,
  input  wire core_busy,
  output wire busy_sync,
  output wire core_reset_sync,
  output wire fabric_reset_sync
);

  // Reset states, registered in their own domain before crossing
  reg core_reset;
  reg fabric_reset;

  always @(posedge clk) begin
    core_reset <= rst;
  end

  always @(posedge hclk) begin
    fabric_reset <= ~hresetn;
  end

  // No synchronizer here is reset. The ones into hclk must keep the core's
  // state across hresetn, and the core edge-detects the request, which
  // must not look new when rst ends while the request is still high.
  mipg_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  mipg_sync u_fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_reset),
    .q   (fabric_reset_sync)
  );

  mipg_sync u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  mipg_sync u_busy_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_busy),
    .q   (busy_sync)
  );

  mipg_sync u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

endmodule

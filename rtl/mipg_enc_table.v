// Encoder block table: address, identifier and header of each staging slot
module mipg_enc_table (
  input  wire        clk,

  input  wire        open_valid,
  input  wire [3:0]  open_slot,
  input  wire [34:0] open_addr,
  input  wire [24:0] open_id,

  input  wire        done_valid,
  input  wire [3:0]  done_slot,
  input  wire [47:0] done_header,

  input  wire [3:0]  read_slot,
  output wire [47:0] read_header,
  output wire [34:0] read_addr,
  output wire [24:0] read_id
);

  reg [34:0] slot_addr [0:15];
  reg [24:0] slot_id [0:15];
  reg [47:0] slot_header [0:15];

  always @(posedge clk) begin
    if (open_valid) begin
      slot_addr[open_slot] <= open_addr;
      slot_id[open_slot] <= open_id;
    end
  end

  always @(posedge clk) begin
    if (done_valid) begin
      slot_header[done_slot] <= done_header;
    end
  end

  assign read_header = slot_header[read_slot];
  assign read_addr = slot_addr[read_slot];
  assign read_id = slot_id[read_slot];

endmodule

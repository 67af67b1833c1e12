// Encoder outputs: sector queue behind the write port and the code queue
module mipg_enc_out (
  input  wire         clk,
  input  wire         rst,

  input  wire         push_a,
  input  wire         push_b,
  input  wire [255:0] sector_a,
  input  wire [255:0] sector_b,
  input  wire [34:0]  addr_a,
  input  wire [34:0]  addr_b,
  input  wire         last_a,
  input  wire [24:0]  push_id,
  input  wire [3:0]   push_code,
  output wire [1:0]   queue_fill,

  output wire         wr_valid,
  input  wire         wr_ready,
  output wire [34:0]  wr_addr,
  output wire [255:0] wr_data,

  output wire         code_valid,
  input  wire         code_ready,
  output wire [24:0]  code_id,
  output wire [3:0]   code_value,

  output wire         out_empty
);

  // Port register. The sector is held inverted because the kit's flops have
  // an inverting output only, which then drives the port directly.
  reg         port_valid;
  reg         port_full;
  reg [255:0] port_data_n;
  reg [34:0]  port_addr;
  reg         port_last;
  reg [24:0]  port_id;
  reg [3:0]   port_code;

  // two more entries, kept as a ring
  reg [1:0]   fifo_count;
  reg         fifo_head;
  reg [255:0] fifo_data [0:1];
  reg [34:0]  fifo_addr [0:1];
  reg         fifo_last [0:1];
  reg [24:0]  fifo_id [0:1];
  reg [3:0]   fifo_code [0:1];

  reg         code_full;
  reg [24:0]  code_out_id;
  reg [3:0]   code_out_value;
  reg         spare_valid;
  reg [24:0]  spare_id;
  reg [3:0]   spare_value;

  wire       sent;
  wire       port_free;
  wire       from_fifo;
  wire       a_to_port;
  wire       slot_a;
  wire       port_next;
  wire       last_next;
  wire [1:0] fifo_next;

  // Both sectors are written at the ring's tail from registered state alone,
  // so no write enable waits for wr_ready. A sector that goes straight to the
  // port register is then skipped by moving the head past it.
  assign sent = port_valid & wr_ready;
  assign port_free = ~port_full | sent;
  assign from_fifo = port_free & (fifo_count != 2'd0);
  assign a_to_port = port_free & (fifo_count == 2'd0) & push_a;
  assign slot_a = fifo_head ^ fifo_count[0];
  assign port_next = port_free ? (from_fifo | push_a) : 1'b1;
  assign last_next = port_free ? ((fifo_count != 2'd0) ? fifo_last[fifo_head] : (last_a & ~push_b)) : port_last;
  assign fifo_next = fifo_count - {1'b0, from_fifo} + {1'b0, push_a & ~a_to_port} + {1'b0, push_b};
  assign queue_fill = {1'b0, port_next} + fifo_next;

  // code queue
  wire       code_sent;
  wire       code_push;
  wire       code_free;
  wire [1:0] code_fill;

  assign code_sent = code_full & code_ready;
  assign code_push = sent & port_last;
  assign code_free = ~code_full | code_sent;
  assign code_fill = {1'b0, code_full} + {1'b0, spare_valid} + {1'b0, code_push} - {1'b0, code_sent};

  // a last sector is offered only while its code has room
  always @(posedge clk) begin
    if (rst) begin
      port_full <= 1'b0;
      port_valid <= 1'b0;
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
    end else begin
      port_full <= port_next;
      port_valid <= port_next & (~last_next | (code_fill != 2'd2));
      fifo_count <= fifo_next;
      fifo_head <= a_to_port ? ~slot_a : fifo_head ^ from_fifo;
    end
  end

  always @(posedge clk) begin
    if (port_free & (fifo_count != 2'd0)) begin
      port_data_n <= ~fifo_data[fifo_head];
      port_addr <= fifo_addr[fifo_head];
      port_last <= fifo_last[fifo_head];
      port_id <= fifo_id[fifo_head];
      port_code <= fifo_code[fifo_head];
    end else if (port_free & push_a) begin
      port_data_n <= ~sector_a;
      port_addr <= addr_a;
      port_last <= last_a & ~push_b;
      port_id <= push_id;
      port_code <= push_code;
    end
  end

  integer e;
  always @(posedge clk) begin
    for (e = 0; e < 2; e = e + 1) begin
      if (push_a & (slot_a == e[0])) begin
        fifo_data[e] <= sector_a;
        fifo_addr[e] <= addr_a;
        fifo_last[e] <= last_a & ~push_b;
        fifo_id[e] <= push_id;
        fifo_code[e] <= push_code;
      end else if (push_b & (slot_a != e[0])) begin
        fifo_data[e] <= sector_b;
        fifo_addr[e] <= addr_b;
        fifo_last[e] <= 1'b1;
        fifo_id[e] <= push_id;
        fifo_code[e] <= push_code;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      code_full <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (code_free) begin
        code_full <= spare_valid | code_push;
      end
      if (code_free) begin
        spare_valid <= spare_valid & code_push;
      end else if (code_push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (code_free & spare_valid) begin
      code_out_id <= spare_id;
      code_out_value <= spare_value;
    end else if (code_free & code_push) begin
      code_out_id <= port_id;
      code_out_value <= port_code;
    end
  end

  always @(posedge clk) begin
    if (code_push & (spare_valid | ~code_free)) begin
      spare_id <= port_id;
      spare_value <= port_code;
    end
  end

  assign wr_valid = port_valid;
  assign wr_addr = port_addr;
  assign wr_data = ~port_data_n;
  assign code_valid = code_full;
  assign code_id = code_out_id;
  assign code_value = code_out_value;
  assign out_empty = ~port_full & (fifo_count == 2'd0) & ~code_full & ~spare_valid;

endmodule

// Encoder packer: reads staged blocks in completion order and packs one row a cycle.
// Each read fetches a row pair from both SRAMs. Rows are squeezed, merged into
// a string of S bytes and shifted to the byte pointer inside a two-sector
// window. The row pipeline advances on one registered enable, which drops only
// when the sector queue could not take what the next row completes.
module mipg_enc_pack (
  input  wire         clk,
  input  wire         rst,

  input  wire         done_valid,
  input  wire [3:0]   done_slot,

  output wire         read_issue,
  output wire [5:0]   read_addr,
  input  wire [255:0] rdata0,
  input  wire [255:0] rdata1,

  output wire [3:0]   land_slot,
  input  wire [47:0]  land_header,
  input  wire [34:0]  land_addr,
  input  wire [24:0]  land_id,

  output wire         release_valid,
  output wire [3:0]   release_slot,

  input  wire [1:0]   queue_fill,
  output wire         push_a,
  output wire         push_b,
  output wire [255:0] sector_a,
  output wire [255:0] sector_b,
  output wire [34:0]  addr_a,
  output wire [34:0]  addr_b,
  output wire         last_a,
  output wire [24:0]  push_id,
  output wire [3:0]   push_code,

  output wire         pack_empty
);

  // The pipeline enable is kept in one copy per stage to limit its fan-out.
  reg go;
  reg go_squeeze;
  reg go_window;

  // completed blocks in order
  reg [3:0] order_slot [0:15];
  reg [4:0] order_write;
  reg [4:0] order_read;
  reg [1:0] read_pair;

  always @(posedge clk) begin
    if (rst) begin
      order_write <= 5'd0;
    end else if (done_valid) begin
      order_write <= order_write + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (done_valid) begin
      order_slot[order_write[3:0]] <= done_slot;
    end
  end

  // Reads are issued before the pair register is known to be free, to keep
  // one row a cycle. A read that lands on a full register is dropped and the
  // pointer rewinds to it.
  reg       read_now;
  reg       read_data;
  reg [4:0] flight_read;
  reg [1:0] flight_pair;
  reg [3:0] flight_slot;
  reg [1:0] pair_rows;

  wire       land_ok;
  wire       land;
  wire       drop;
  wire [4:0] from_read;
  wire [1:0] from_pair;
  wire       have_block;
  wire [3:0] issue_slot;
  wire       consume;

  assign consume = go & (pair_rows != 2'd0);
  assign land_ok = (pair_rows == 2'd0) | ((pair_rows == 2'd1) & go);
  assign land = read_data & land_ok;
  assign drop = read_data & ~land_ok;
  assign from_read = drop ? flight_read : order_read;
  assign from_pair = drop ? flight_pair : read_pair;
  assign have_block = from_read != order_write;
  assign issue_slot = order_slot[from_read[3:0]];
  assign read_issue = ~read_now & have_block & go;
  assign read_addr = {issue_slot, from_pair};

  always @(posedge clk) begin
    if (rst) begin
      read_now <= 1'b0;
      read_data <= 1'b0;
      order_read <= 5'd0;
      read_pair <= 2'd0;
    end else begin
      read_now <= read_issue;
      read_data <= read_now;
      if (read_issue) begin
        order_read <= (from_pair == 2'd3) ? from_read + 5'd1 : from_read;
        read_pair <= from_pair + 2'd1;
      end else if (drop) begin
        order_read <= flight_read;
        read_pair <= flight_pair;
      end
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      flight_read <= from_read;
      flight_pair <= from_pair;
      flight_slot <= issue_slot;
    end
  end

  // row pair register
  reg [255:0] pair_low;
  reg [255:0] pair_high;
  reg [1:0]   pair_index;
  reg [31:0]  pair_base;
  reg [3:0]   pair_offset_g;
  reg [4:0]   pair_offset_b;
  reg [4:0]   pair_offset_a;
  reg [5:0]   pair_sum;
  reg         pair_raw;
  reg [47:0]  pair_header;
  reg [34:0]  pair_addr;
  reg [24:0]  pair_id;

  always @(posedge clk) begin
    if (rst) begin
      pair_rows <= 2'd0;
    end else if (land) begin
      pair_rows <= 2'd2;
    end else if (consume) begin
      pair_rows <= pair_rows - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (land) begin
      pair_low <= rdata0;
      pair_high <= rdata1;
      pair_index <= flight_pair;
    end
  end

  assign land_slot = flight_slot;

  // the table is read at the first landing, so the slot is free after the last
  assign release_valid = land & (flight_pair == 2'd3);
  assign release_slot = flight_slot;

  wire [3:0] width_r;
  wire [3:0] width_g;
  wire [3:0] width_b;
  wire [3:0] width_a;
  wire [5:0] land_sum;
  wire       land_raw;

  assign width_r = land_header[35:32];
  assign width_g = land_header[39:36];
  assign width_b = land_header[43:40];
  assign width_a = land_header[47:44];
  assign land_sum = {2'd0, width_r} + {2'd0, width_g} + {2'd0, width_b} + {2'd0, width_a};
  assign land_raw = land_sum > 6'd27;

  // a raw block is squeezed as base 0 and width 8, which leaves its pixels as they are
  always @(posedge clk) begin
    if (land & (flight_pair == 2'd0)) begin
      pair_base <= land_raw ? 32'd0 : land_header[31:0];
      pair_offset_g <= land_raw ? 4'd8 : width_r;
      pair_offset_b <= land_raw ? 5'd16 : {1'b0, width_r} + {1'b0, width_g};
      pair_offset_a <= land_raw ? 5'd24 : {1'b0, width_r} + {1'b0, width_g} + {1'b0, width_b};
      pair_sum <= land_raw ? 6'd32 : land_sum;
      pair_raw <= land_raw;
      pair_header <= land_header;
      pair_addr <= land_addr;
      pair_id <= land_id;
    end
  end

  // squeeze
  wire         odd_row;
  wire [255:0] row_pixels;
  wire [255:0] squeezed;

  assign odd_row = pair_rows == 2'd1;
  assign row_pixels = odd_row ? {pair_high[255:128], pair_low[255:128]} : {pair_high[127:0], pair_low[127:0]};

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_pixel
      mipg_enc_pixel u_pixel (
        .pixel       (row_pixels[32*g +: 32]),
        .base        (pair_base),
        .offset_g    (pair_offset_g),
        .offset_b    (pair_offset_b),
        .offset_a    (pair_offset_a),
        .packed_bits (squeezed[32*g +: 32])
      );
    end
  endgenerate

  reg         sq_valid;
  reg [255:0] sq_pixels;
  reg [2:0]   sq_row;
  reg [5:0]   sq_sum;
  reg [6:0]   sq_triple;
  reg         sq_raw;

  always @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end else if (go_squeeze) begin
      sq_valid <= consume;
    end
  end

  always @(posedge clk) begin
    if (consume) begin
      sq_pixels <= squeezed;
      sq_row <= {pair_index, odd_row};
      sq_sum <= pair_sum;
      sq_triple <= {1'b0, pair_sum} + {pair_sum, 1'b0};
      sq_raw <= pair_raw;
    end
  end

  // Merge the eight pixels into one row of 8S bits, four pixels at a time
  // against 0, S, 2S and 3S, to keep the stage shallow.
  wire [4:0]   step;
  wire [107:0] quad [0:1];
  wire [215:0] merged;

  assign step = sq_sum[4:0];

  generate
    for (g = 0; g < 2; g = g + 1) begin : gen_quad
      assign quad[g] = {81'd0, sq_pixels[128*g +: 27]}
                     | ({81'd0, sq_pixels[128*g + 32 +: 27]} << step)
                     | ({81'd0, sq_pixels[128*g + 64 +: 27]} << {step, 1'b0})
                     | ({81'd0, sq_pixels[128*g + 96 +: 27]} << sq_triple);
    end
  endgenerate

  assign merged = {108'd0, quad[0]} | ({108'd0, quad[1]} << {step, 2'b00});

  // row register, with the block's fields from its first row
  reg         row_valid;
  reg [255:0] row_bits;
  reg [2:0]   row_index;
  reg         row_raw;
  reg         row_full;
  reg         row_over;
  reg [4:0]   pointer;
  reg [47:0]  block_header;
  reg [34:0]  block_addr;
  reg [24:0]  block_id;
  reg [3:0]   block_code;
  reg [255:0] window;
  reg [2:0]   sector_index;

  wire       enter;
  wire [4:0] enter_pointer;
  wire [5:0] enter_end;
  wire [6:0] code_sum;

  assign enter = go_squeeze & sq_valid;
  assign enter_pointer = (sq_row == 3'd0) ? (sq_raw ? 5'd0 : 5'd6) : pointer + sq_sum[4:0];
  assign enter_end = {1'b0, enter_pointer} + sq_sum;
  assign code_sum = {sq_sum[4:0], 2'b00} + 7'd18;

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (go_squeeze) begin
      row_valid <= sq_valid;
    end
  end

  always @(posedge clk) begin
    if (enter) begin
      row_bits <= sq_raw ? sq_pixels : {40'd0, merged};
      row_index <= sq_row;
      row_raw <= sq_raw;
      row_full <= enter_end >= 6'd32;
      row_over <= enter_end > 6'd32;
      pointer <= enter_pointer;
    end
  end

  // row 1 of the same block is still in the pair register when row 0 moves on
  always @(posedge clk) begin
    if (enter & (sq_row == 3'd0)) begin
      block_header <= pair_header;
      block_addr <= pair_addr;
      block_id <= pair_id;
      block_code <= sq_raw ? 4'd8 : {1'b0, code_sum[6:4]};
    end
  end

  // window
  wire         first_row;
  wire         last_row;
  wire         consume_row;
  wire [463:0] shifted;
  wire [463:0] combined;
  wire [2:0]   index_now;

  assign first_row = row_index == 3'd0;
  assign last_row = row_index == 3'd7;
  assign consume_row = go_window & row_valid;

  // A raw row always sits at pointer 0, so its top 40 bits bypass the shifter.
  assign shifted = ({248'd0, row_bits[215:0]} << {pointer, 3'b000}) | {208'd0, row_bits[255:216], 216'd0};
  assign combined = shifted | {208'd0, first_row ? 256'd0 : window} | {416'd0, (first_row & ~row_raw) ? block_header : 48'd0};
  assign index_now = first_row ? 3'd0 : sector_index;

  always @(posedge clk) begin
    if (consume_row) begin
      window <= row_full ? {48'd0, combined[463:256]} : combined[255:0];
      sector_index <= index_now + {2'd0, row_full | last_row} + {2'd0, last_row & row_over};
    end
  end

  assign push_a = consume_row & (row_full | last_row);
  assign push_b = consume_row & last_row & row_over;
  assign sector_a = combined[255:0];
  assign sector_b = {48'd0, combined[463:256]};
  assign addr_a = block_addr + {32'd0, index_now};
  assign addr_b = block_addr + {32'd0, index_now} + 35'd1;
  assign last_a = last_row & ~row_over;
  assign push_id = block_id;
  assign push_code = block_code;

  // pipeline enable for the next cycle
  wire       next_valid;
  wire       next_last;
  wire       next_full;
  wire       next_over;
  wire [1:0] next_need;

  assign next_valid = go_window ? sq_valid : row_valid;
  assign next_last = go_window ? (sq_row == 3'd7) : last_row;
  assign next_full = go_window ? (enter_end >= 6'd32) : row_full;
  assign next_over = go_window ? (enter_end > 6'd32) : row_over;
  assign next_need = ~next_valid ? 2'd0 : (next_last ? {next_over, ~next_over} : {1'b0, next_full});

  wire go_next;
  assign go_next = ({1'b0, queue_fill} + {1'b0, next_need}) <= 3'd3;

  always @(posedge clk) begin
    if (rst) begin
      go <= 1'b1;
      go_squeeze <= 1'b1;
      go_window <= 1'b1;
    end else begin
      go <= go_next;
      go_squeeze <= go_next;
      go_window <= go_next;
    end
  end

  assign pack_empty = ~have_block & ~read_now & ~read_data & (pair_rows == 2'd0) & ~sq_valid & ~row_valid;

endmodule

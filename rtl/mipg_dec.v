// Block decoder. Sectors arrive in an eight-entry queue and every block runs
// through one row datapath in exactly eight row cycles: a byte shift out of
// the two head sectors, a shift per pixel, then a shift per channel with the
// base add. Raw blocks pass as pixels of widths 8 and bases 0, and blocks
// without data or with a fault as widths and bases of 0, so one path serves
// all codes. Row pairs leave as 4x2 words, one word a cycle.
module mipg_dec #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         bd_valid,
  output wire         bd_ready,
  input  wire [3:0]   bd_code,
  input  wire         bd_bank,
  input  wire [2:0]   bd_rank,
  input  wire [1:0]   bd_slot,
  input  wire         bd_last,

  input  wire [511:0] rsp_data,
  input  wire         dq_push0,
  input  wire         dq_push1,
  output reg          dq_pop,

  output reg          tb_we,
  output reg          tb_bank,
  output reg  [1:0]   tb_slot,
  output reg  [5:0]   tb_addr,
  output reg  [255:0] tb_wdata,
  output reg          tb_done,
  input  wire [1:0]   tb_free,

  output reg          dec_err,
  output wire         busy,
  output wire         tb_due,
  output wire         pop_due
);

  // Input queue
  // The two head sectors form the row window and sit in fixed registers, so
  // the byte shift has no read multiplexer in front of it. Sectors behind
  // them wait in a ring of six. Every push is written to the ring, and a
  // sector that goes straight to a head is passed over by the ring's read
  // pointer, so the ring's write side never waits on this cycle's consume.

  localparam [3:0] RING = 4'd6;

  reg  [255:0] head0;
  reg  [255:0] head1;
  reg  [2:0]   ring_wr;
  reg  [2:0]   ring_rd;
  reg  [3:0]   avail;
  reg  [3:0]   pop_owed;
  reg  [255:0] ring [0:RING-1];

  function [2:0] ring_step;
    input [2:0] pointer;
    begin
      ring_step = ({1'b0, pointer} == RING - 4'd1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  wire [2:0]   ring_wr_next = ring_step(ring_wr);
  wire [2:0]   ring_rd_next = ring_step(ring_rd);
  wire [1:0]   push_count = {1'b0, dq_push0} + {1'b0, dq_push1};
  wire [255:0] push_first = dq_push0 ? rsp_data[255:0] : rsp_data[511:256];
  wire [255:0] ring_out0 = ring[ring_rd];
  wire [255:0] ring_out1 = ring[ring_rd_next];

  always @(posedge clk) begin
    if (dq_push0 || dq_push1) begin
      ring[ring_wr] <= push_first;
    end
    if (dq_push0 && dq_push1) begin
      ring[ring_wr_next] <= rsp_data[511:256];
    end
  end

  // Next block, descriptor

  reg        h0_valid;
  reg  [3:0] h0_code;
  reg        h0_bank;
  reg  [2:0] h0_rank;
  reg  [1:0] h0_slot;
  reg        h0_last;

  // Block in the row stage

  reg        f_valid;
  reg  [3:0] f_row;
  reg  [4:0] f_off;
  reg  [3:0] f_rem;
  reg  [5:0] f_size;
  reg [15:0] f_width;
  reg [31:0] f_base;
  reg        f_bank;
  reg  [2:0] f_rank;
  reg  [1:0] f_slot;
  reg        f_last;

  wire       f_load;

  assign bd_ready = ~h0_valid;

  always @(posedge clk) begin
    if (rst) begin
      h0_valid <= 1'b0;
    end else if (bd_valid && !h0_valid) begin
      h0_valid <= 1'b1;
    end else if (f_load) begin
      h0_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (bd_valid && !h0_valid) begin
      h0_code <= bd_code;
      h0_bank <= bd_bank;
      h0_rank <= bd_rank;
      h0_slot <= bd_slot;
      h0_last <= bd_last;
    end
  end

  // Row issue and sector consumption
  // A row of S bytes needs the head sector, and the next one too when it
  // runs past the head. After the last row, and all through a block of
  // width zero, the block's remaining sectors are taken as they arrive.
  // We take at most two sectors a cycle, as many as the heads can be
  // refilled with, so a padded block with more than two sectors left at
  // its last row runs a cycle longer for every further two.

  wire [5:0] f_end = {1'b0, f_off} + f_size;
  wire       f_span = (f_end > 6'd32);
  wire [3:0] f_need = (f_size == 6'd0) ? 4'd0 : (f_span ? 4'd2 : 4'd1);
  wire       row_go = f_valid && !f_row[3] && tb_free[f_bank] && (avail >= f_need);
  wire       f_drain = f_valid && ((f_size == 6'd0) || f_row[3] || (row_go && (f_row == 4'd7)));
  wire       drain_two = (f_rem >= 4'd2) && (avail >= 4'd2);
  wire       drain_one = (f_rem != 4'd0) && (avail != 4'd0);
  wire [1:0] drain_count = drain_two ? 2'd2 : {1'b0, drain_one};
  wire [1:0] consume = f_drain ? drain_count : {1'b0, row_go && f_end[5]};
  wire [3:0] f_row_next = f_row + {3'b000, row_go};
  wire [3:0] f_rem_next = f_rem - {2'b00, consume};
  wire       f_finish = f_valid && f_row_next[3] && (f_rem_next == 4'd0);

  // Header parse
  // The next header sits right behind the sectors that the row stage still
  // holds. It is parsed on the cycle that the block is loaded, which is the
  // cycle of the previous block's last row. That cycle consumes all that
  // is left of the block, at most two sectors, so the header is in a head
  // or at the front of the ring.

  wire        h0_compressed = (h0_code != 4'd0) && (h0_code < 4'd8);
  wire [3:0]  hdr_gap = f_valid ? f_rem : 4'd0;
  wire        hdr_here = (avail > hdr_gap);
  wire [47:0] hdr = hdr_gap[1] ? ring_out0[47:0] : (hdr_gap[0] ? head1[47:0] : head0[47:0]);

  wire [3:0]  width_r = hdr[35:32];
  wire [3:0]  width_g = hdr[39:36];
  wire [3:0]  width_b = hdr[43:40];
  wire [3:0]  width_a = hdr[47:44];
  wire [5:0]  hdr_size = {2'b00, width_r} + {2'b00, width_g} + {2'b00, width_b} + {2'b00, width_a};
  wire [9:0]  hdr_bits = {1'b0, hdr_size, 3'b000} + 10'd37;
  wire [4:0]  hdr_need = hdr_bits[9:5];
  wire        hdr_wide = (width_r > 4'd8) || (width_g > 4'd8) || (width_b > 4'd8) || (width_a > 4'd8);
  wire        hdr_fault = hdr_wide || (hdr_size > 6'd27) || (hdr_need > {1'b0, h0_code});
  wire        code_fault = (h0_code > 4'd8);

  assign f_load = h0_valid && (!f_valid || f_finish) && (!h0_compressed || hdr_here);

  // Queue update
  // The ring holds whatever is left beyond the two heads, and its read
  // pointer is set back from the write pointer by that count.

  wire [3:0] avail_left = avail - {2'b00, consume};
  wire [3:0] avail_next = avail_left + {2'b00, push_count};
  wire [3:0] beyond_heads = avail_next - 4'd2;
  wire [3:0] ring_held = (avail_next > 4'd2) ? beyond_heads : 4'd0;
  wire [2:0] ring_wr_new = (push_count == 2'd2) ? ring_step(ring_wr_next)
                         : ((push_count == 2'd1) ? ring_wr_next : ring_wr);
  wire [3:0] ring_rd_sum = {1'b0, ring_wr_new} + RING - ring_held;
  wire [3:0] ring_rd_wrap = ring_rd_sum - RING;
  wire       pop_now = (pop_owed != 4'd0) || (consume != 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      ring_wr <= 3'd0;
      ring_rd <= 3'd0;
      avail <= 4'd0;
      pop_owed <= 4'd0;
      dq_pop <= 1'b0;
    end else begin
      ring_wr <= ring_wr_new;
      ring_rd <= (ring_rd_sum >= RING) ? ring_rd_wrap[2:0] : ring_rd_sum[2:0];
      avail <= avail_next;
      dq_pop <= pop_now;
      pop_owed <= pop_owed + {2'b00, consume} - {3'b000, pop_now};
    end
  end

  // Head refill: from the heads and the ring front after a consume, or
  // straight from the pushed sectors once those run out. A head that stays
  // empty is not loaded, so a waiting decoder does not copy rsp_data.

  wire [255:0] shift0 = consume[1] ? ring_out0 : head1;
  wire [255:0] shift1 = consume[1] ? ring_out1 : ring_out0;

  always @(posedge clk) begin
    if (avail_left == 4'd0) begin
      if (push_count != 2'd0) begin
        head0 <= push_first;
      end
    end else if (consume != 2'd0) begin
      head0 <= shift0;
    end
    if (avail_left == 4'd0) begin
      if (push_count == 2'd2) begin
        head1 <= rsp_data[511:256];
      end
    end else if (avail_left == 4'd1) begin
      if (push_count != 2'd0) begin
        head1 <= push_first;
      end
    end else if (consume != 2'd0) begin
      head1 <= shift1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      dec_err <= 1'b0;
    end else begin
      dec_err <= f_load && (code_fault || (h0_compressed && hdr_fault));
      if (f_load) begin
        f_valid <= 1'b1;
      end else if (f_finish) begin
        f_valid <= 1'b0;
      end
    end
  end

  // Raw blocks are 32-bit pixels at widths of 8. Empty and faulty blocks
  // have widths and bases of zero but still consume their sectors.
  always @(posedge clk) begin
    if (f_load) begin
      f_row <= 4'd0;
      f_bank <= h0_bank;
      f_rank <= h0_rank;
      f_slot <= h0_slot;
      f_last <= h0_last;
      if (h0_code == 4'd8) begin
        f_size <= 6'd32;
        f_off <= 5'd0;
        f_rem <= 4'd8;
        f_width <= 16'h8888;
        f_base <= 32'd0;
      end else if (h0_compressed && !hdr_fault) begin
        f_size <= hdr_size;
        f_off <= 5'd6;
        f_rem <= h0_code;
        f_width <= hdr[47:32];
        f_base <= hdr[31:0];
      end else begin
        f_size <= 6'd0;
        f_off <= 5'd0;
        f_rem <= h0_compressed ? h0_code : 4'd0;
        f_width <= 16'd0;
        f_base <= 32'd0;
      end
    end else if (f_valid) begin
      f_row <= f_row_next;
      f_rem <= f_rem_next;
      if (row_go) begin
        f_off <= f_end[4:0];
      end
    end
  end

  // Byte shift out of the two head sectors

  wire [511:0] window = {head1, head0};
  wire [511:0] window_shift = window >> {f_off, 3'b000};

  reg          r1_valid;
  reg  [2:0]   r1_row;
  reg  [255:0] r1_data;
  reg  [5:0]   r1_size;
  reg  [6:0]   r1_size3;
  reg  [7:0]   r1_size5;
  reg  [7:0]   r1_size7;
  reg  [15:0]  r1_width;
  reg  [31:0]  r1_base;
  reg          r1_bank;
  reg  [2:0]   r1_rank;
  reg  [1:0]   r1_slot;
  reg          r1_last;

  always @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= row_go;
    end
  end

  always @(posedge clk) begin
    if (row_go) begin
      r1_row <= f_row[2:0];
    end
    if (row_go && (f_size != 6'd0)) begin
      r1_data <= window_shift[255:0];
    end
    if (row_go && (f_row == 4'd0)) begin
      r1_size <= f_size;
      r1_size3 <= {1'b0, f_size} + {f_size, 1'b0};
      r1_size5 <= {2'b00, f_size} + {f_size, 2'b00};
      r1_size7 <= {f_size[4:0], 3'b000} - {2'b00, f_size};
      r1_width <= f_width;
      r1_base <= f_base;
      r1_bank <= f_bank;
      r1_rank <= f_rank;
      r1_slot <= f_slot;
      r1_last <= f_last;
    end
  end

  // Pixel shift: pixel p starts at bit p*S of the row

  wire [63:0]  pixel1_shift = r1_data[63:0] >> r1_size;
  wire [95:0]  pixel2_shift = r1_data[95:0] >> {r1_size, 1'b0};
  wire [127:0] pixel3_shift = r1_data[127:0] >> r1_size3;
  wire [159:0] pixel4_shift = r1_data[159:0] >> {r1_size, 2'b00};
  wire [191:0] pixel5_shift = r1_data[191:0] >> r1_size5;
  wire [223:0] pixel6_shift = r1_data[223:0] >> {r1_size3, 1'b0};
  wire [255:0] pixel7_shift = r1_data[255:0] >> r1_size7;

  reg          r2_valid;
  reg  [2:0]   r2_row;
  reg  [255:0] r2_pixel;
  reg  [31:0]  r2_mask;
  reg  [3:0]   r2_off_g;
  reg  [4:0]   r2_off_b;
  reg  [4:0]   r2_off_a;
  reg  [31:0]  r2_base;
  reg          r2_bank;
  reg  [2:0]   r2_rank;
  reg  [1:0]   r2_slot;
  reg          r2_last;

  function [7:0] width_mask;
    input [3:0] width;
    begin
      width_mask = ~(8'hff << width);
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    if (r1_valid) begin
      r2_row <= r1_row;
      r2_pixel <= {pixel7_shift[31:0], pixel6_shift[31:0], pixel5_shift[31:0], pixel4_shift[31:0],
                   pixel3_shift[31:0], pixel2_shift[31:0], pixel1_shift[31:0], r1_data[31:0]};
    end
    if (r1_valid && (r1_row == 3'd0)) begin
      r2_mask <= {width_mask(r1_width[15:12]), width_mask(r1_width[11:8]),
                  width_mask(r1_width[7:4]), width_mask(r1_width[3:0])};
      r2_off_g <= r1_width[3:0];
      r2_off_b <= {1'b0, r1_width[3:0]} + {1'b0, r1_width[7:4]};
      r2_off_a <= {1'b0, r1_width[3:0]} + {1'b0, r1_width[7:4]} + {1'b0, r1_width[11:8]};
      r2_base <= r1_base;
      r2_bank <= r1_bank;
      r2_rank <= r1_rank;
      r2_slot <= r1_slot;
      r2_last <= r1_last;
    end
  end

  // Channel shift and base add

  wire [255:0] row_value;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
      wire [31:0] field = r2_pixel[32*pixel +: 32];
      wire [15:0] field_g = field[15:0] >> r2_off_g;
      wire [23:0] field_b = field[23:0] >> r2_off_b;
      wire [31:0] field_a = field >> r2_off_a;
      wire [7:0]  delta_r = field[7:0] & r2_mask[7:0];
      wire [7:0]  delta_g = field_g[7:0] & r2_mask[15:8];
      wire [7:0]  delta_b = field_b[7:0] & r2_mask[23:16];
      wire [7:0]  delta_a = field_a[7:0] & r2_mask[31:24];

      assign row_value[32*pixel +: 8] = r2_base[7:0] + delta_r;
      assign row_value[32*pixel + 8 +: 8] = r2_base[15:8] + delta_g;
      assign row_value[32*pixel + 16 +: 8] = r2_base[23:16] + delta_b;
      assign row_value[32*pixel + 24 +: 8] = r2_base[31:24] + delta_a;
    end
  endgenerate

  // Word assembly
  // An even row waits in row_hold. With the odd row below it, the left word
  // goes out at once and the right word on the next cycle, from row_hold,
  // whose left half by then holds the odd row's right half.

  reg [255:0] row_hold;
  reg         right_owed;
  reg         right_done;

  always @(posedge clk) begin
    if (r2_valid && !r2_row[0]) begin
      row_hold <= row_value;
    end else if (r2_valid && r2_row[0]) begin
      row_hold[127:0] <= row_value[255:128];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tb_we <= 1'b0;
      tb_done <= 1'b0;
      right_owed <= 1'b0;
    end else begin
      tb_we <= (r2_valid && r2_row[0]) || right_owed;
      tb_done <= right_owed && right_done;
      right_owed <= r2_valid && r2_row[0];
    end
  end

  always @(posedge clk) begin
    if (r2_valid && r2_row[0]) begin
      tb_wdata <= {row_value[127:0], row_hold[127:0]};
      tb_bank <= r2_bank;
      tb_slot <= r2_slot;
      tb_addr <= {r2_rank, r2_row[2:1], 1'b0};
      right_done <= r2_last && (r2_row == 3'd7);
    end else if (right_owed) begin
      tb_wdata <= {row_hold[127:0], row_hold[255:128]};
      tb_addr[0] <= 1'b1;
    end
  end

  // Activity for the unit clock gate
  // busy is 1 whenever a register would change without a new push or
  // descriptor. A decoder that waits for sectors or for its bank holds
  // still, so its gate can close.
  assign busy = f_load || f_finish || row_go || (consume != 2'd0) || (pop_owed != 4'd0) || dq_pop ||
                dec_err || r1_valid || r2_valid || right_owed || tb_we || tb_done;

  // A tile-buffer write or done pulse follows in the next cycle
  assign tb_due = (r2_valid && r2_row[0]) || right_owed;

  // A pop follows in the next cycle
  assign pop_due = pop_now;

endmodule

// AHB-Lite slave with the fabric registers, BUSY and the done interrupt.
// Transfers complete with no wait state, and a bad size, an unaligned or an
// unmapped address gets the two-cycle ERROR response. Read data is taken at
// the address phase from the registers' next values, so a read right behind
// a write sees it. BUSY joins the request level with the core's acknowledge
// and busy levels, which arrive through synchronizers that hresetn leaves
// alone.
module mipg_ahb #(
  parameter LANES = 8
) (
  input  wire         hclk,
  input  wire         hresetn,

  // Bus
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,
  output reg  [31:0]  ahb_hrdata,
  output reg          irq,

  // Core handshake
  output reg          req,
  input  wire         ack_sync,
  input  wire         busy_sync,
  input  wire         core_reset_sync,
  input  wire         err_decode,

  // Configuration
  output wire [7:0]   reg_w_m1,
  output wire [7:0]   reg_h_m1,
  output wire [139:0] reg_data_base,
  output wire [139:0] reg_md_base
);

  localparam [5:0] CTRL       = 6'h00;
  localparam [5:0] STATUS     = 6'h01;
  localparam [5:0] IRQ_STATUS = 6'h02;
  localparam [5:0] IRQ_ENABLE = 6'h03;
  localparam [5:0] SIZE       = 6'h04;
  localparam [5:0] ID         = 6'h05;
  localparam [5:0] PARAM      = 6'h06;
  localparam [5:0] BASE_FIRST = 6'h08;
  localparam [5:0] BASE_LAST  = 6'h17;

  localparam [31:0] ID_VALUE    = 32'h4D495047;
  localparam [3:0]  LANES_FIELD = LANES;

  // Address phase
  wire       access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire [5:0] word   = ahb_haddr[7:2];
  wire       mapped = (word <= PARAM) | ((word >= BASE_FIRST) & (word <= BASE_LAST));
  wire       bad    = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~mapped;
  wire       take   = access & ~bad;

  reg       write_phase;
  reg [5:0] write_word;

  always @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= take & ahb_hwrite;
    end
  end

  always @(posedge hclk) begin
    if (take & ahb_hwrite) begin
      write_word <= word;
    end
  end

  // Response
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (access & bad) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (~ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // Registers
  reg        done;
  reg        done_en;
  reg        err_start;
  reg        err_config;
  reg        err_dec;
  reg [7:0]  w_m1;
  reg [7:0]  h_m1;
  reg [34:0] base [0:7];

  // Data-phase writes
  wire busy       = req | ack_sync | busy_sync;
  wire write_ctrl = write_phase & (write_word == CTRL);
  wire start      = write_ctrl & ahb_hwdata[0];
  wire start_ok   = start & ~busy & ~core_reset_sync;
  wire start_bad  = start & (busy | core_reset_sync);
  wire write_cfg  = write_phase & ((write_word == SIZE) | (write_word >= BASE_FIRST));
  wire cfg_ok     = write_cfg & ~busy;
  wire cfg_bad    = write_cfg & busy;
  wire clear_stat = write_phase & (write_word == STATUS);
  wire clear_irq  = write_phase & (write_word == IRQ_STATUS);
  wire write_en   = write_phase & (write_word == IRQ_ENABLE);

  // Job events. An acknowledge seen together with the core's reset still
  // counts as done, because every sector of the job was accepted by then.
  wire job_done = req & ack_sync;
  wire job_lost = req & core_reset_sync & ~ack_sync;

  wire req_next        = start_ok | (req & ~job_done & ~job_lost);
  wire done_next       = job_done | (done & ~(clear_irq & ahb_hwdata[0]));
  wire done_en_next    = write_en ? ahb_hwdata[0] : done_en;
  wire err_dec_next    = (job_done & err_decode) | (err_dec & ~(clear_stat & ahb_hwdata[8]));
  wire err_start_next  = start_bad | job_lost | (err_start & ~(clear_stat & ahb_hwdata[9]));
  wire err_config_next = cfg_bad | (err_config & ~(clear_stat & ahb_hwdata[10]));
  wire [7:0] w_m1_next = (cfg_ok & (write_word == SIZE)) ? ahb_hwdata[7:0] : w_m1;
  wire [7:0] h_m1_next = (cfg_ok & (write_word == SIZE)) ? ahb_hwdata[15:8] : h_m1;

  // Bases: even words hold byte address bits 31..5, odd words bits 39..32
  wire [5:0] base_offset = write_word - BASE_FIRST;
  wire [3:0] base_slot   = base_offset[3:0];
  wire       base_write  = cfg_ok & (write_word >= BASE_FIRST);

  reg [34:0] base_next [0:7];
  integer    index;

  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      base_next[index] = base[index];
      if (base_write && base_slot[3:1] == index[2:0]) begin
        if (base_slot[0]) begin
          base_next[index][34:27] = ahb_hwdata[7:0];
        end else begin
          base_next[index][26:0] = ahb_hwdata[31:5];
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      req        <= 1'b0;
      done       <= 1'b0;
      done_en    <= 1'b0;
      err_dec    <= 1'b0;
      err_start  <= 1'b0;
      err_config <= 1'b0;
      irq        <= 1'b0;
    end else begin
      req        <= req_next;
      done       <= done_next;
      done_en    <= done_en_next;
      err_dec    <= err_dec_next;
      err_start  <= err_start_next;
      err_config <= err_config_next;
      irq        <= done_next & done_en_next;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      w_m1 <= 8'd0;
      h_m1 <= 8'd0;
    end else if (cfg_ok & (write_word == SIZE)) begin
      w_m1 <= w_m1_next;
      h_m1 <= h_m1_next;
    end
  end

  always @(posedge hclk) begin
    for (index = 0; index < 8; index = index + 1) begin
      if (!hresetn) begin
        base[index] <= 35'd0;
      end else if (base_write && base_slot[3:1] == index[2:0]) begin
        base[index] <= base_next[index];
      end
    end
  end

  // Read data
  wire       busy_next   = req_next | ack_sync | busy_sync;
  wire [5:0] read_offset = word - BASE_FIRST;

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (word)
      STATUS: begin
        read_value[0]  = busy_next;
        read_value[1]  = core_reset_sync;
        read_value[8]  = err_dec_next;
        read_value[9]  = err_start_next;
        read_value[10] = err_config_next;
      end
      IRQ_STATUS: begin
        read_value[0] = done_next;
      end
      IRQ_ENABLE: begin
        read_value[0] = done_en_next;
      end
      SIZE: begin
        read_value[15:0] = {h_m1_next, w_m1_next};
      end
      ID: begin
        read_value = ID_VALUE;
      end
      PARAM: begin
        read_value[3:0] = LANES_FIELD;
      end
      default: begin
        if (word >= BASE_FIRST) begin
          if (read_offset[0]) begin
            read_value[7:0] = base_next[read_offset[3:1]][34:27];
          end else begin
            read_value[31:5] = base_next[read_offset[3:1]][26:0];
          end
        end
      end
    endcase
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (take & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Configuration out, in level order
  assign reg_w_m1 = w_m1;
  assign reg_h_m1 = h_m1;

  genvar level;
  generate
    for (level = 0; level < 4; level = level + 1) begin : g_level
      assign reg_data_base[35*level +: 35] = base[2*level];
      assign reg_md_base[35*level +: 35]   = base[2*level + 1];
    end
  endgenerate

endmodule

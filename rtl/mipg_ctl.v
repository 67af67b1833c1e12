// Core job control. A rising synchronized start request while idle takes a
// copy of the fabric's configuration, and the job starts only if the request
// is still high four cycles later, so a copy taken while hresetn clears the
// fabric registers is dropped. The job ends when every unit is idle and the
// write ports are empty, and the acknowledge then follows the four-phase
// handshake with the request.
module mipg_ctl #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             rst,

  // Fabric side, qualified by the request
  input  wire             req_sync,
  input  wire             fabric_reset_sync,
  input  wire [7:0]       reg_w_m1,
  input  wire [7:0]       reg_h_m1,
  input  wire [139:0]     reg_data_base,
  input  wire [139:0]     reg_md_base,
  output reg              ack,
  output reg              core_busy,
  output reg              err_decode,

  // Job
  output reg  [7:0]       cfg_w_m1,
  output reg  [7:0]       cfg_h_m1,
  output reg  [139:0]     cfg_data_base,
  output reg  [139:0]     cfg_md_base,
  output reg              job_start,
  input  wire             rq_walk_done,
  input  wire             enc_idle_l1,
  input  wire             enc_idle_l23,
  input  wire             omd_done,
  input  wire             ports_empty,
  input  wire [LANES/2-1:0] dec_err,

  // Clock gates and port reset
  output reg              unit_wake,
  output wire             port_reset
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] CONFIRM = 2'd1;
  localparam [1:0] RUN     = 2'd2;
  localparam [1:0] ACK     = 2'd3;

  reg [1:0] state;
  reg [1:0] confirm_count;
  reg       req_seen;
  reg       finished;
  reg       hold_first;
  reg       hold_second;

  wire req_rise = req_sync & ~req_seen;

  // Request edge, tracked through reset as well
  always @(posedge clk) begin
    req_seen <= req_sync;
  end

  // Configuration copy
  always @(posedge clk) begin
    if (state == IDLE && req_rise) begin
      cfg_w_m1      <= reg_w_m1;
      cfg_h_m1      <= reg_h_m1;
      cfg_data_base <= reg_data_base;
      cfg_md_base   <= reg_md_base;
    end
  end

  // End of job, one cycle behind the units. The job_start cycle is masked
  // because the units clear their done levels on that edge.
  always @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= (state == RUN) & ~job_start & rq_walk_done & enc_idle_l1 &
                  enc_idle_l23 & omd_done & ports_empty;
    end
  end

  // Sequencing
  always @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      confirm_count <= 2'd0;
      job_start     <= 1'b0;
      ack           <= 1'b0;
      core_busy     <= 1'b0;
    end else begin
      job_start <= 1'b0;
      case (state)
        IDLE: begin
          if (req_rise) begin
            state         <= CONFIRM;
            confirm_count <= 2'd0;
            core_busy     <= 1'b1;
          end
        end
        CONFIRM: begin
          if (~req_sync) begin
            state     <= IDLE;
            core_busy <= 1'b0;
          end else if (confirm_count == 2'd3) begin
            state     <= RUN;
            job_start <= 1'b1;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        RUN: begin
          if (finished) begin
            if (req_sync & ~fabric_reset_sync) begin
              state <= ACK;
              ack   <= 1'b1;
            end else begin
              state     <= IDLE;
              core_busy <= 1'b0;
            end
          end
        end
        default: begin
          if (~req_sync | fabric_reset_sync) begin
            state     <= IDLE;
            ack       <= 1'b0;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Decode error flag, stable from the end of the job until the next copy.
  // rst clears it only while the request is low. An acknowledge already in
  // the fabric's synchronizer can still be taken after the core reset, and
  // the fabric then samples this flag with it, but only while its request
  // is still high.
  always @(posedge clk) begin
    if (rst) begin
      if (!req_sync) begin
        err_decode <= 1'b0;
      end
    end else if (state == IDLE && req_rise) begin
      err_decode <= 1'b0;
    end else if (state == RUN && |dec_err) begin
      err_decode <= 1'b1;
    end
  end

  // Unit clock gates, opened in reset and from the configuration copy to
  // the first cycle of the job, so that the units take the new
  // configuration and job_start. Each unit's own activity keeps its gate
  // open after that.
  always @(posedge clk) begin
    unit_wake <= rst | (state == CONFIRM);
  end

  // Memory ports stay in reset for two cycles after rst falls
  always @(posedge clk) begin
    hold_first  <= rst;
    hold_second <= hold_first;
  end

  assign port_reset = rst | hold_second;

endmodule

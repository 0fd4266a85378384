// Global registers and the settings of ports 10 to 12, in the control clock
module global_regs (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic              reg_write,
  input  logic              reg_read,
  output logic [31:0]       reg_rdata,
  output logic              reg_done,

  output logic [3:0]        soft_reset_req,
  input  logic [12:0]       port_up,
  input  logic [4:0]        disc_in,
  output logic [4:0]        disc_out,

  output logic              time_set_now,
  output logic              time_set_next,
  output logic [31:0]       time_set_seconds,
  input  logic [31:0]       time_seconds,
  input  logic [31:0]       time_ticks,
  input  logic [31:0]       time_next_seconds,
  input  logic              time_next_armed,
  input  logic [15:0]       pps_count,
  input  logic              pps_present,

  output logic [12:0][10:0] reply_rid,
  output logic [15:0]       hk_period_ms,
  output logic [10:0]       hk_rid,
  output logic [31:0]       scratch,

  output logic [2:0]        port_enable,
  output logic [1:0][15:0]  baud_divider,
  output logic [1:0][15:0]  rx_gap
);

  import ctrl_pkg::*;

  logic [31:0] ticks_snapshot;
  logic [31:0] time_status;
  logic        in_ports;
  logic [1:0]  port_index;
  logic [5:0]  offset;

  assign time_status = {14'd0, pps_present, time_next_armed, pps_count};
  assign in_ports    = reg_addr >= 16'h0680 && reg_addr < 16'h0740;
  assign port_index  = 2'((reg_addr - 16'h0680) >> 6);
  assign offset      = reg_addr[5:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rdata        <= '0;
      reg_done         <= 1'b0;
      soft_reset_req   <= '0;
      disc_out         <= '0;
      time_set_now     <= 1'b0;
      time_set_next    <= 1'b0;
      time_set_seconds <= '0;
      ticks_snapshot   <= '0;
      reply_rid        <= '0;
      hk_period_ms     <= '0;
      hk_rid           <= '0;
      scratch          <= '0;
      port_enable      <= '1;
      baud_divider     <= {2{DEFAULT_BAUD_DIVIDER}};
      rx_gap           <= {2{DEFAULT_RX_GAP}};
    end else begin
      reg_rdata      <= '0;
      reg_done       <= reg_write || reg_read;
      soft_reset_req <= '0;
      time_set_now   <= 1'b0;
      time_set_next  <= 1'b0;

      // writes
      if (reg_write) begin
        case (reg_addr)
          REG_DOMAIN_RESET:  soft_reset_req <= reg_wdata[3:0];
          REG_DISCRETE_OUT:  disc_out <= reg_wdata[4:0];
          REG_TIME_SECONDS: begin
            time_set_now     <= 1'b1;
            time_set_seconds <= reg_wdata;
          end
          REG_TIME_NEXT_PPS: begin
            time_set_next    <= 1'b1;
            time_set_seconds <= reg_wdata;
          end
          REG_HK_PERIOD:     hk_period_ms <= reg_wdata[15:0];
          REG_HK_RID:        hk_rid <= reg_wdata[10:0];
          REG_SCRATCH:       scratch <= reg_wdata;
          default: begin
            if (reg_addr >= REG_REPLY_RID && reg_addr < REG_REPLY_RID + 16'd13)
              reply_rid[4'(reg_addr - REG_REPLY_RID)] <= reg_wdata[10:0];
            if (in_ports) begin
              if (offset == PORT_CONTROL) port_enable[port_index] <= reg_wdata[0];
              if (port_index != 2'd2 && offset == PORT_BAUD_DIVIDER) baud_divider[port_index[0]] <= reg_wdata[15:0];
              if (port_index != 2'd2 && offset == PORT_RX_GAP)       rx_gap[port_index[0]] <= reg_wdata[15:0];
            end
          end
        endcase
      end

      // reads
      if (reg_read) begin
        case (reg_addr)
          REG_ID:            reg_rdata <= ID_VALUE;
          REG_VERSION:       reg_rdata <= VERSION_VALUE;
          REG_PORT_UP:       reg_rdata <= {19'd0, port_up};
          REG_DISCRETE_IN:   reg_rdata <= {27'd0, disc_in};
          REG_DISCRETE_OUT:  reg_rdata <= {27'd0, disc_out};
          REG_TIME_SECONDS: begin
            reg_rdata      <= time_seconds;
            ticks_snapshot <= time_ticks;
          end
          REG_TIME_TICKS:    reg_rdata <= ticks_snapshot;
          REG_TIME_NEXT_PPS: reg_rdata <= time_next_seconds;
          REG_TIME_STATUS:   reg_rdata <= time_status;
          REG_HK_PERIOD:     reg_rdata <= {16'd0, hk_period_ms};
          REG_HK_RID:        reg_rdata <= {21'd0, hk_rid};
          REG_SCRATCH:       reg_rdata <= scratch;
          default: begin
            if (reg_addr >= REG_REPLY_RID && reg_addr < REG_REPLY_RID + 16'd13)
              reg_rdata <= {21'd0, reply_rid[4'(reg_addr - REG_REPLY_RID)]};
            if (in_ports) begin
              if (offset == PORT_CONTROL) reg_rdata <= {31'd0, port_enable[port_index]};
              if (port_index != 2'd2 && offset == PORT_BAUD_DIVIDER) reg_rdata <= {16'd0, baud_divider[port_index[0]]};
              if (port_index != 2'd2 && offset == PORT_RX_GAP)       reg_rdata <= {16'd0, rx_gap[port_index[0]]};
            end
          end
        endcase
      end
    end
  end

endmodule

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
  input  logic [3:0]        domain_ready,
  input  logic [12:0]       port_up,
  input  logic [4:0]        disc_in,
  output logic [4:0]        disc_out,

  output logic              time_load,
  output logic [31:0]       time_load_value,
  input  logic [31:0]       time_seconds,
  input  logic [25:0]       time_ticks,
  input  logic [31:0]       time_load_seconds,
  input  logic              time_load_armed,
  input  logic              pps_level,
  input  logic              pps_present,

  input  logic [3:0]        reply_port,
  output logic [10:0]       reply_rid,
  output logic [1:0]        sc_enable,
  output logic [1:0][15:0]  baud_divider,
  output logic              hk_enable,
  output logic [15:0]       hk_period_ms,
  output logic              hk_restart,
  output logic [10:0]       hk_rid
);

  import ctrl_pkg::*;

  // domain reset: a bit stays set until its domain has gone into reset and
  // come out again
  logic [3:0] reset_pending;
  logic [3:0] reset_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_pending <= '0;
      reset_seen    <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (reg_write && reg_addr == REG_DOMAIN_RESET && reg_wdata[d]) begin
          reset_pending[d] <= 1'b1;
          reset_seen[d]    <= 1'b0;
        end else if (reset_pending[d]) begin
          if (!domain_ready[d])   reset_seen[d] <= 1'b1;
          else if (reset_seen[d]) reset_pending[d] <= 1'b0;
        end
      end
    end
  end

  // accesses
  logic [25:0] ticks_latched;
  logic [31:0] scratch;
  logic        sc_index;
  logic        in_sc;
  logic        in_ctrl;
  logic        in_reply;
  logic [3:0]  reply_index;
  logic [10:0] reply_read;

  // ranges decoded from bit fields: 0x0680 to 0x06FF, 0x0700 to 0x073F and
  // 0x0010 to 0x001C
  assign in_sc       = reg_addr[15:7] == REG_SC0_SETTINGS[15:7];
  assign in_ctrl     = reg_addr[15:6] == REG_CTRL_SETTINGS[15:6];
  assign sc_index    = reg_addr[6];
  assign in_reply    = reg_addr[15:4] == REG_REPLY_RID[15:4] && reg_addr[3:0] <= 4'd12;
  assign reply_index = reg_addr[3:0];

  // reply routing IDs
  // They sit in LUT RAM with a written flag each, and an entry not written
  // since reset reads as its reset value, because LUT RAM has no reset.
  logic [10:0] reply_mem [16];
  logic [15:0] reply_written;

  function automatic logic [10:0] reply_default(input logic [3:0] port);
    case (port)
      4'd10:   return DEFAULT_REPLY_SC0;
      4'd11:   return DEFAULT_REPLY_SC1;
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (reg_write && in_reply) reply_mem[reply_index] <= reg_wdata[10:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                        reply_written <= '0;
    else if (reg_write && in_reply) reply_written[reply_index] <= 1'b1;
  end

  // One read port serves both register reads and the control port, which
  // takes reply_rid only in a cycle without a register access.
  logic [3:0] reply_address;

  assign reply_address = reg_read ? reply_index : reply_port;
  assign reply_read    = reply_written[reply_address] ? reply_mem[reply_address] : reply_default(reply_address);
  assign reply_rid     = reply_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done        <= 1'b0;
      soft_reset_req  <= '0;
      disc_out        <= '0;
      time_load       <= 1'b0;
      ticks_latched   <= '0;
      scratch         <= '0;
      sc_enable       <= '1;
      baud_divider    <= {2{DEFAULT_BAUD_DIVIDER}};
      hk_enable       <= 1'b1;
      hk_period_ms    <= DEFAULT_HK_PERIOD;
      hk_restart      <= 1'b0;
      hk_rid          <= DEFAULT_HK_RID;
    end else begin
      reg_done       <= reg_write || reg_read;
      soft_reset_req <= '0;
      time_load      <= 1'b0;
      hk_restart     <= 1'b0;

      if (reg_write) begin
        case (reg_addr)
          REG_DOMAIN_RESET: soft_reset_req <= reg_wdata[3:0];
          REG_DISCRETE_OUT: disc_out <= reg_wdata[4:0];
          REG_SECONDS_LOAD: time_load <= 1'b1;
          REG_SCRATCH:      scratch <= reg_wdata;
          default: ;
        endcase
        if (in_sc && reg_addr[5:0] == SC_CONTROL)      sc_enable[sc_index] <= reg_wdata[0];
        if (in_sc && reg_addr[5:0] == SC_BAUD_DIVIDER) baud_divider[sc_index] <= reg_wdata[15:0];
        if (in_ctrl && reg_addr[5:0] == HK_CONTROL)    hk_enable <= reg_wdata[0];
        if (in_ctrl && reg_addr[5:0] == HK_PERIOD) begin
          hk_period_ms <= reg_wdata[15:0];
          hk_restart   <= 1'b1;
        end
        if (in_ctrl && reg_addr[5:0] == HK_RID)        hk_rid <= reg_wdata[10:0];
      end

      if (reg_read && reg_addr == REG_TIME_SECONDS) ticks_latched <= time_ticks;
    end
  end

  // the load value goes with the time_load pulse
  always_ff @(posedge clk) begin
    if (reg_write && reg_addr == REG_SECONDS_LOAD) time_load_value <= reg_wdata;
  end

  // Read data is zero outside its done cycle, as a synchronous clear.
  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (reg_read) begin
      case (reg_addr)
        REG_ID:            reg_rdata <= ID_VALUE;
        REG_VERSION:       reg_rdata <= VERSION_VALUE;
        REG_DOMAIN_RESET:  reg_rdata <= {28'd0, reset_pending};
        REG_PORT_UP:       reg_rdata <= {19'd0, port_up};
        REG_DISCRETE_IN:   reg_rdata <= {23'd0, pps_level, 3'd0, disc_in};
        REG_DISCRETE_OUT:  reg_rdata <= {27'd0, disc_out};
        REG_TIME_SECONDS:  reg_rdata <= time_seconds;
        REG_TIME_TICKS:    reg_rdata <= {6'd0, ticks_latched};
        REG_SECONDS_LOAD:  reg_rdata <= time_load_seconds;
        REG_TIME_STATUS:   reg_rdata <= {30'd0, time_load_armed, pps_present};
        REG_SCRATCH:       reg_rdata <= scratch;
        default: ;
      endcase
      if (in_reply) reg_rdata <= {21'd0, reply_read};
      if (in_sc && reg_addr[5:0] == SC_CONTROL)      reg_rdata <= {31'd0, sc_enable[sc_index]};
      if (in_sc && reg_addr[5:0] == SC_BAUD_DIVIDER) reg_rdata <= {16'd0, baud_divider[sc_index]};
      if (in_ctrl && reg_addr[5:0] == HK_CONTROL)    reg_rdata <= {31'd0, hk_enable};
      if (in_ctrl && reg_addr[5:0] == HK_PERIOD)     reg_rdata <= {16'd0, hk_period_ms};
      if (in_ctrl && reg_addr[5:0] == HK_RID)        reg_rdata <= {21'd0, hk_rid};
    end
  end

endmodule

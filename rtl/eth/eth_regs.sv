// Register slave of one Ethernet port on the clk_eth side of the register
// bridge: settings, station MAC, MDIO, PHY control, the CAM entries and the
// policer, whose accesses are done when its sequencer has landed them.
// Settings are cleared only by the control reset, so an Ethernet reset keeps
// them. Two-word entries are staged and then written in one step. The bridge
// is shared by every port and sits far away, so its request is registered
// here before any decoding, and the decoded write strobes are registered once
// more before they reach the settings, the MDIO master and the CAM.
module eth_regs #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_settings,

  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata,
  output logic        reg_done,

  output logic        enable,
  output logic [47:0] station_mac,
  output logic [15:0] ethertype,
  output logic        phy_reset,
  input  logic        phy_interrupt,

  output logic        cam_write,
  output logic [4:0]  cam_write_index,
  output logic [59:0] cam_write_entry,
  output logic        cam_read_req,
  output logic [4:0]  cam_read_index,
  input  logic        cam_read_done,
  input  logic [59:0] cam_read_entry,

  output logic        policer_request,
  output logic        policer_write,
  output logic [7:0]  policer_offset,
  output logic [31:0] policer_data,
  input  logic        policer_done,
  input  logic [31:0] policer_word,

  output logic        mdio_start,
  output logic [31:0] mdio_start_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);

  localparam logic [15:0] SETTINGS_BASE = 16'h0400 + 16'(PORT) * 16'h0040;
  localparam logic [15:0] CAM_BASE      = 16'h1900 + 16'(PORT) * 16'h0040;
  localparam logic [15:0] POLICER_BASE  = 16'h1A00 + 16'(PORT) * 16'h0100;

  localparam logic [5:0] CONTROL      = 6'h00;
  localparam logic [5:0] MAC_HIGH     = 6'h01;
  localparam logic [5:0] MAC_LOW      = 6'h02;
  localparam logic [5:0] ETHERTYPE    = 6'h03;
  localparam logic [5:0] MDIO_COMMAND = 6'h05;
  localparam logic [5:0] MDIO_STATUS  = 6'h06;
  localparam logic [5:0] PHY_CONTROL  = 6'h07;

  // request from the bridge, a copy per port
  logic        write;
  logic        read;
  logic [15:0] address;
  logic [31:0] data;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write <= 1'b0;
      read  <= 1'b0;
    end else begin
      write <= reg_write;
      read  <= reg_read;
    end
  end

  // The bridge holds the address and data until the access is done, so they
  // are sampled every cycle and are still valid for the decoded strobes.
  (* keep *)
  always_ff @(posedge clk) begin
    address <= reg_addr;
    data    <= reg_wdata;
  end

  logic       settings_hit;
  logic       cam_hit;
  logic       policer_hit;
  logic [5:0] offset;

  assign settings_hit = address[15:6] == SETTINGS_BASE[15:6];
  assign cam_hit      = address[15:6] == CAM_BASE[15:6];
  assign policer_hit  = address[15:8] == POLICER_BASE[15:8];
  assign offset       = address[5:0];

  // Decoded write strobes. The done goes back from the request, a cycle before
  // the write lands, which no access can see, since the next one needs a
  // round trip through the bridge.
  logic write_control;
  logic write_mac_high;
  logic write_mac_low;
  logic write_ethertype;
  logic write_mdio;
  logic write_phy;
  logic write_cam_high;
  logic write_cam_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_control   <= 1'b0;
      write_mac_high  <= 1'b0;
      write_mac_low   <= 1'b0;
      write_ethertype <= 1'b0;
      write_mdio      <= 1'b0;
      write_phy       <= 1'b0;
      write_cam_high  <= 1'b0;
      write_cam_low   <= 1'b0;
    end else begin
      write_control   <= write && settings_hit && offset == CONTROL;
      write_mac_high  <= write && settings_hit && offset == MAC_HIGH;
      write_mac_low   <= write && settings_hit && offset == MAC_LOW;
      write_ethertype <= write && settings_hit && offset == ETHERTYPE;
      write_mdio      <= write && settings_hit && offset == MDIO_COMMAND;
      write_phy       <= write && settings_hit && offset == PHY_CONTROL;
      write_cam_high  <= write && cam_hit && !offset[0];
      write_cam_low   <= write && cam_hit && offset[0];
    end
  end

  // settings
  logic [31:0] mac_staged;
  logic [31:0] cam_staged;
  logic [31:0] mdio_command;

  always_ff @(posedge clk or posedge rst_settings) begin
    if (rst_settings) begin
      enable       <= 1'b1;
      station_mac  <= {32'h0200_0000, 16'h5200 + 16'(PORT)};
      ethertype    <= 16'h88B5;
      phy_reset    <= 1'b0;
      mac_staged   <= '0;
      cam_staged   <= '0;
      mdio_command <= '0;
    end else begin
      if (write_control)             enable       <= data[0];
      if (write_mac_high)            mac_staged   <= data;
      if (write_mac_low)             station_mac  <= {mac_staged, data[15:0]};
      if (write_ethertype)           ethertype    <= data[15:0];
      if (write_mdio && !mdio_busy)  mdio_command <= {4'h0, data[27:0]};
      if (write_phy)                 phy_reset    <= data[0];
      if (write_cam_high)            cam_staged   <= data;
    end
  end

  assign mdio_start         = write_mdio && !mdio_busy;
  assign mdio_start_command = data;
  assign cam_write          = write_cam_low;
  assign cam_write_index    = offset[5:1];
  assign cam_write_entry    = {data[31], data[26:16], cam_staged, data[15:0]};
  assign cam_read_req       = read && cam_hit;
  assign cam_read_index     = offset[5:1];

  // The register bridge decodes only the policer's mapped offsets. Address
  // and data stay in place until the policer's done.
  assign policer_request = (write || read) && policer_hit;
  assign policer_write   = write;
  assign policer_offset  = address[7:0];
  assign policer_data    = data;

  // Settings word at the held offset. The offset of a settings read is
  // decoded into a register and the word is picked from it a cycle later, so
  // a read is answered three cycles after its request rather than one. The
  // word is zero outside that read, like the policer's, so the two are ORed.
  logic [6:0]  settings_select;
  logic [31:0] settings_word;

  always_ff @(posedge clk) begin
    settings_select <= {7{read && settings_hit}} &
                       {offset == PHY_CONTROL, offset == MDIO_STATUS, offset == MDIO_COMMAND, offset == ETHERTYPE,
                        offset == MAC_LOW, offset == MAC_HIGH, offset == CONTROL};
    settings_word   <= ({32{settings_select[0]}} & {31'h0, enable}) |
                       ({32{settings_select[1]}} & station_mac[47:16]) |
                       ({32{settings_select[2]}} & {16'h0, station_mac[15:0]}) |
                       ({32{settings_select[3]}} & {16'h0, ethertype}) |
                       ({32{settings_select[4]}} & mdio_command) |
                       ({32{settings_select[5]}} & {mdio_busy, 15'h0, mdio_read_data}) |
                       ({32{settings_select[6]}} & {23'h0, phy_interrupt, 7'h0, phy_reset});
  end

  // Access handshake. The bridge holds the address until the access is
  // done, so the word of a CAM read is picked from the offset as it stands.
  logic       cam_reading;
  logic [1:0] settings_reading;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done         <= 1'b0;
      reg_rdata        <= '0;
      cam_reading      <= 1'b0;
      settings_reading <= '0;
    end else begin
      reg_done  <= policer_done;
      reg_rdata <= policer_word | settings_word;

      if (write && (settings_hit || cam_hit)) reg_done <= 1'b1;

      settings_reading <= {settings_reading[0], read && settings_hit};
      if (settings_reading[1]) reg_done <= 1'b1;

      cam_reading <= cam_reading ? !cam_read_done : cam_read_req;
      if (cam_reading && cam_read_done) begin
        reg_done  <= 1'b1;
        reg_rdata <= !offset[0] ? cam_read_entry[47:16]
                                : {cam_read_entry[59], 4'h0, cam_read_entry[58:48], cam_read_entry[15:0]};
      end
    end
  end

endmodule

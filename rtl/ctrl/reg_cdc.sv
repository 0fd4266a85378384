// Register access bridge from the control clock into another clock domain.
//
// One access at a time crosses with a four-phase req/ack handshake. The
// address, data and direction are held in the source domain while req is
// high, so the target side samples them only after its synchronized req has
// risen, and the read data is held on the target side while ack is high.
// Every output on the target side comes from a target flip-flop, loaded with
// the write or read strobe. The target starts an access only on a req that it
// has seen low first, so an access cut by a target reset is never replayed
// when the reset ends. The source ends such an access with an error, as it
// does on a timeout.
module reg_cdc #(
  parameter int TIMEOUT = 4095
) (
  input  logic        clk_src,
  input  logic        rst_src,
  input  logic [15:0] s_addr,
  input  logic [31:0] s_wdata,
  input  logic        s_write,
  input  logic        s_read,
  output logic [31:0] s_rdata,
  output logic        s_done,
  output logic        s_error,
  output logic        s_target_ready,

  input  logic        clk_tgt,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_tgt,
  /* verilator lint_on SYNCASYNCNET */
  output logic [15:0] t_addr,
  output logic [31:0] t_wdata,
  output logic        t_write,
  output logic        t_read,
  input  logic [31:0] t_rdata,
  input  logic        t_done
);

  import rtr_pkg::count_up;

  localparam int TIMER_BITS = $clog2(TIMEOUT + 1);

  // source side
  typedef enum logic [1:0] {S_IDLE, S_WAIT, S_DRAIN} src_state_t;

  src_state_t            src_state;
  logic                  req;
  logic                  ack_sync;
  logic                  target_reset_sync;
  logic [TIMER_BITS-1:0] timer;
  logic [15:0]           hold_addr;
  logic [31:0]           hold_wdata;
  logic                  hold_write;
  logic [31:0]           hold_rdata;
  logic                  ack;
  logic                  queued;

  cdc_sync ack_synchronizer (.clk(clk_src), .rst(rst_src), .d(ack), .q(ack_sync));

  // The target reset is sampled here as data. Its shortest assertion is 16
  // target cycles, which is several source cycles.
  cdc_sync #(.RESET_VALUE(1'b1)) reset_synchronizer (
    .clk(clk_src), .rst(rst_src), .d(rst_tgt), .q(target_reset_sync)
  );

  assign s_target_ready = !target_reset_sync;

  // The read data is zero outside its done cycle, because the sources are
  // ORed. Without a reset the zero is a synchronous clear and needs no LUT.
  always_ff @(posedge clk_src) begin
    s_rdata <= (src_state == S_WAIT && ack_sync && !hold_write) ? hold_rdata : '0;
  end

  // held access
  always_ff @(posedge clk_src) begin
    if (s_write || s_read) begin
      hold_addr  <= s_addr;
      hold_wdata <= s_wdata;
      hold_write <= s_write;
    end
  end

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      src_state  <= S_IDLE;
      req        <= 1'b0;
      timer      <= '0;
      s_done     <= 1'b0;
      s_error    <= 1'b0;
      queued     <= 1'b0;
    end else begin
      s_done  <= 1'b0;
      s_error <= 1'b0;

      // A strobe that comes while the last access drains waits here. Its
      // address and data go straight into the hold registers, because the
      // target has already answered and reads them only after the next req.
      if ((s_write || s_read) && src_state != S_IDLE) begin
        queued <= 1'b1;
      end

      case (src_state)
        S_IDLE: begin
          if (s_write || s_read || queued) begin
            queued <= 1'b0;
            if (target_reset_sync) begin
              s_done  <= 1'b1;
              s_error <= 1'b1;
            end else begin
              req        <= 1'b1;
              timer      <= '0;
              src_state  <= S_WAIT;
            end
          end
        end

        S_WAIT: begin
          timer <= TIMER_BITS'(count_up(16'(timer)));
          if (ack_sync) begin
            s_done    <= 1'b1;
            req       <= 1'b0;
            timer     <= '0;
            src_state <= S_DRAIN;
          end else if (target_reset_sync || timer == TIMER_BITS'(TIMEOUT)) begin
            s_done    <= 1'b1;
            s_error   <= 1'b1;
            req       <= 1'b0;
            timer     <= '0;
            src_state <= S_DRAIN;
          end
        end

        // req stays low for at least four cycles, so the slowest target sees
        // it. The timer enters from zero and stops at four, which bit 2 shows.
        default: begin
          if (!timer[2]) timer <= TIMER_BITS'(count_up(16'(timer)));
          if (!ack_sync && timer[2]) src_state <= S_IDLE;
        end
      endcase
    end
  end

  // target side
  typedef enum logic [1:0] {T_IDLE, T_WAIT, T_ACK} tgt_state_t;

  tgt_state_t tgt_state;
  logic       req_sync;
  logic       armed;
  logic       start;

  cdc_sync req_synchronizer (.clk(clk_tgt), .rst(rst_tgt), .d(req), .q(req_sync));

  assign start = tgt_state == T_IDLE && req_sync && armed;

  // The hold registers are stable while the synchronized req is high. The
  // address and data copies keep their reset value, because units outside
  // this one decode them.
  always_ff @(posedge clk_tgt or posedge rst_tgt) begin
    if (rst_tgt) begin
      t_addr  <= '0;
      t_wdata <= '0;
    end else if (start) begin
      t_addr  <= hold_addr;
      t_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_tgt) begin
    if (tgt_state == T_WAIT && t_done) hold_rdata <= t_rdata;
  end

  // The acknowledge loads from the next state in every cycle, so that it has
  // no enable of its own. As a single register with its own enable, strict
  // legalisation once placed it 60 rows from its logic.
  tgt_state_t tgt_next;

  always_comb begin
    tgt_next = tgt_state;
    case (tgt_state)
      T_IDLE:  if (start) tgt_next = T_WAIT;
      T_WAIT:  if (t_done) tgt_next = T_ACK;
      default: if (!req_sync) tgt_next = T_IDLE;
    endcase
  end

  always_ff @(posedge clk_tgt or posedge rst_tgt) begin
    if (rst_tgt) begin
      tgt_state  <= T_IDLE;
      armed      <= 1'b0;
      ack        <= 1'b0;
      t_write    <= 1'b0;
      t_read     <= 1'b0;
    end else begin
      tgt_state <= tgt_next;
      ack       <= tgt_next == T_ACK;
      t_write   <= start && hold_write;
      t_read    <= start && !hold_write;
      if (start)          armed <= 1'b0;
      else if (!req_sync) armed <= 1'b1;
    end
  end

endmodule

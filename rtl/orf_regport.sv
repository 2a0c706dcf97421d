// ============================================================================
// orf_regport.sv  Four-phase register port and control registers
// ============================================================================

module orf_regport
  import orf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] status_awake,
  input  logic             status_empty,
  input  logic             count_op,
  input  logic             count_replay,
  input  logic             count_wake,
  output logic             cfg_sleep_enable,
  output logic [7:0]       cfg_idle_limit,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             rp_req,
  input  logic             rp_write,
  input  logic [7:0]       rp_addr,
  input  logic [31:0]      rp_wdata,
  output logic             rp_ack,
  output logic [31:0]      rp_rdata
);

  logic        port_req;
  logic        port_req_held;
  logic        port_armed;
  logic        port_ack_rise;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack_sync;
  logic        core_req;
  logic        core_ack;
  logic        core_ack_echo;
  logic        core_resync;
  logic        access;
  logic        capture;
  logic        core_pending;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] core_rdata;
  logic [31:0] scratch;
  logic [31:0] ops_count;
  logic [31:0] replay_count;
  logic [31:0] wake_count;

  // --------------------------------------------------------------------------
  // Port side request
  // --------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_req      <= 1'b0;
      port_req_held <= 1'b0;
    end else begin
      port_req      <= rp_req;
      port_req_held <= port_req;
    end
  end

  // The fields load at the edge that raises port_req and then hold, so they
  // are stable whenever the core side sees the synchronized request high.
  always_ff @(posedge reg_clk) begin
    if (!port_req) begin
      port_write <= rp_write;
      port_addr  <= rp_addr;
      port_wdata <= rp_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side access
  // --------------------------------------------------------------------------

  orf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_req),
    .sync_out (core_req)
  );

  // The port side's synchronized acknowledge comes back to the core side
  orf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_echo_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_ack_sync),
    .sync_out (core_ack_echo)
  );

  // A core reset clears core_ack while an earlier high may still be in the
  // port side's synchronizer. Until the echo shows the port side has taken
  // the reset, an access is performed at once, so a write takes effect, but
  // its read data and acknowledge wait. Read data then never changes under
  // a capture that a stale acknowledge starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resync <= 1'b1;
    end else if (!core_ack_echo) begin
      core_resync <= 1'b0;
    end
  end

  // One access per rising edge of the synchronized request
  assign access       = core_req && !core_ack && !core_pending;
  assign write_access = access && port_write;
  assign capture      = core_req && !core_ack && (access || core_pending) && !(core_resync && core_ack_echo);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pending <= 1'b0;
    end else begin
      core_pending <= core_req && !capture && (core_pending || access);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (capture || !core_req) begin
      core_ack <= core_req;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (port_addr)
      RP_ID:      read_value = ORF_ID;
      RP_CTRL:    read_value = {16'b0, cfg_idle_limit, 7'b0, cfg_sleep_enable};
      RP_STATUS:  read_value = {23'b0, status_empty, 2'b0, status_awake};
      RP_OPS:     read_value = ops_count;
      RP_REPLAYS: read_value = replay_count;
      RP_WAKES:   read_value = wake_count;
      RP_SCRATCH: read_value = scratch;
      default:    read_value = '0;
    endcase
  end

  // A write returns zero read data
  always_ff @(posedge clk) begin
    if (capture) begin
      core_rdata <= port_write ? '0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sleep_enable <= CTRL_RESET[0];
      cfg_idle_limit   <= CTRL_RESET[15:8];
    end else if (write_access && port_addr == RP_CTRL) begin
      cfg_sleep_enable <= port_wdata[0];
      cfg_idle_limit   <= port_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_access && port_addr == RP_SCRATCH) begin
      scratch <= port_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_count    <= '0;
      replay_count <= '0;
      wake_count   <= '0;
    end else begin
      ops_count    <= ops_count + 32'(count_op);
      replay_count <= replay_count + 32'(count_replay);
      wake_count   <= wake_count + 32'(count_wake);
    end
  end

  // --------------------------------------------------------------------------
  // Port side acknowledge
  // --------------------------------------------------------------------------

  orf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (port_ack_sync)
  );

  // An acknowledge belongs to the request only if it was seen low after the
  // request was sampled twice, since a core reset can leave the core side
  // performing a request that the pins have already dropped.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_armed <= 1'b0;
    end else begin
      port_armed <= port_req && !port_ack_rise && (port_armed || (port_req_held && !port_ack_sync));
    end
  end

  assign port_ack_rise = port_armed && port_ack_sync && port_req && rp_req && !rp_ack;

  // Read data is taken as rp_ack rises, and rp_ack falls with the
  // synchronized acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rp_ack   <= 1'b0;
      rp_rdata <= '0;
    end else begin
      rp_ack <= port_ack_rise || (rp_ack && port_ack_sync);
      if (port_ack_rise) begin
        rp_rdata <= core_rdata;
      end
    end
  end

endmodule

// ============================================================================
// reset_x_tb.sv  Control outputs known after the shortest reset
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD     = 1.25ns;
  localparam realtime REG_PERIOD     = 10ns;
  localparam realtime REG_PHASE      = 3.3ns;
  localparam realtime POWER_UP       = 4ns;

  // Shortest pulses that the Operand Register File Interface allows (section
  // 8.1), in rising edges of each pin's own clock, and the edges after the
  // release that end each reset interval
  localparam int CORE_PULSE_EDGES    = 4;
  localparam int REG_PULSE_EDGES     = 3;
  localparam int INTERVAL_END_EDGES  = 3;
  localparam int RUN_CYCLES          = 200;
  localparam int MESSAGES_MAX        = 20;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  // Every input is unknown until the resets fall. Data inputs stay unknown
  // for the whole run, so only control inputs are ever driven.
  logic           clk       = 1'b0;
  logic           reg_clk   = 1'b0;
  logic           rst_n     = 1'bx;
  logic           reg_rst_n = 1'bx;
  logic           op_valid  = 1'bx;
  logic [63:0]    op_data   = 'x;
  logic           opd_ready = 1'bx;
  logic           res_valid = 1'bx;
  logic [39:0]    res_tag   = 'x;
  logic [511:0]   res_data  = 'x;
  logic           rp_req    = 1'bx;
  logic           rp_write  = 1'bx;
  logic [7:0]     rp_addr   = 'x;
  logic [31:0]    rp_wdata  = 'x;
  logic           scan_en   = 1'bx;
  logic [8:0]     scan_in   = 'x;

  wire            op_ready;
  wire            hint_valid;
  wire [4:0]      hint_warp;
  wire [4:0]      hint_delay;
  wire            opd_valid;
  wire [4:0]      opd_warp;
  wire [15:0]     opd_id;
  wire [1535:0]   opd_data;
  wire            res_credit;
  wire            rp_ack;
  wire [31:0]     rp_rdata;
  wire [8:0]      scan_out;

  orf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_ready   (op_ready),
    .hint_valid (hint_valid),
    .hint_warp  (hint_warp),
    .hint_delay (hint_delay),
    .opd_valid  (opd_valid),
    .opd_warp   (opd_warp),
    .opd_id     (opd_id),
    .opd_data   (opd_data),
    .opd_ready  (opd_ready),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .res_credit (res_credit),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic checking       = 1'b0;
  logic core_interval  = 1'b0;
  logic reg_interval   = 1'b0;
  logic rdata_settled  = 1'b0;
  logic core_done      = 1'b0;
  logic reg_done       = 1'b0;

  initial begin
    #(POWER_UP);
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    op_valid      = 1'b0;
    res_valid     = 1'b0;
    rp_req        = 1'b0;
    opd_ready     = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    checking      = 1'b1;
    core_interval = 1'b1;
    reg_interval  = 1'b1;
  end

  // Each pin is released between edges, after exactly its shortest pulse
  initial begin
    wait (rst_n === 1'b0);
    repeat (CORE_PULSE_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (INTERVAL_END_EDGES) @(posedge clk);
    core_interval = 1'b0;
    core_done     = 1'b1;
  end

  initial begin
    wait (reg_rst_n === 1'b0);
    repeat (REG_PULSE_EDGES) @(posedge reg_clk);
    rdata_settled = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (INTERVAL_END_EDGES) @(posedge reg_clk);
    reg_interval = 1'b0;
    reg_done     = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int samples = 0;
  int errors  = 0;
  int credits = 0;

  function automatic void fault(string what);
    errors++;
    if (errors <= MESSAGES_MAX) begin
      $error("%s", what);
    end
  endfunction

  function automatic void known(string name, logic [31:0] value, int width);
    if ($isunknown(value)) begin
      fault($sformatf("%s is %s at %.3f ns", name,
                      width == 1 ? $sformatf("%b", value[0]) : $sformatf("%h", value), $realtime / 1ns));
    end
  endfunction

  // Sampled mid-cycle of clk, which also sees every reg_clk cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      known("op_ready", 32'(op_ready), 1);
      known("opd_valid", 32'(opd_valid), 1);
      known("hint_valid", 32'(hint_valid), 1);
      known("res_credit", 32'(res_credit), 1);
      known("rp_ack", 32'(rp_ack), 1);
      if (rdata_settled) begin
        known("rp_rdata", rp_rdata, 32);
      end

      if (core_interval && (op_ready || opd_valid || hint_valid || res_credit)) begin
        fault($sformatf("op_ready %b, opd_valid %b, hint_valid %b, res_credit %b in the core reset interval at %.3f ns",
                        op_ready, opd_valid, hint_valid, res_credit, $realtime));
      end
      if (reg_interval && rp_ack) begin
        fault($sformatf("rp_ack high in the register port reset interval at %.3f ns", $realtime / 1ns));
      end
      if (reg_interval && rdata_settled && rp_rdata != '0) begin
        fault($sformatf("rp_rdata %h in the register port reset interval at %.3f ns", rp_rdata, $realtime / 1ns));
      end

      if (res_credit === 1'b1) begin
        credits++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    wait (core_done && reg_done);
    repeat (RUN_CYCLES) @(negedge clk);
    #(CLK_PERIOD / 4);
    $display("%0d samples of the control outputs from %.1f ns, to %0d cycles after both reset intervals",
             samples, POWER_UP / 1ns, RUN_CYCLES);
    $display("res_credit high in %0d samples, %0d unknown or wrong values", credits, errors);
    if (errors > 0 || samples == 0) begin
      $fatal(1, "reset X check FAILED");
    end
    $display("reset X check passed");
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known from reset, four-state
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS    = 7.272;
  localparam real INPUT_NS     = 1.0;
  localparam int  RESET_CYCLES = 2;
  localparam int  IGNORED      = 4;
  localparam int  RUN_CYCLES   = 160;
  localparam int  REPORT_LIMIT = 20;

  // rst_n and the link start unknown, like every register
  logic        clk = 1'b0;
  logic        rst_n;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic [7:0]  rx_cfg;
  logic        rx_sop;
  logic        rx_valid;
  wire  [3:0]  scan_out;
  wire         st_dac_ready;
  wire         st_error;
  wire  [3:0]  dac_txp;
  wire  [3:0]  dac_txn;

  londrina dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .rx_cfg       (rx_cfg),
    .rx_sop       (rx_sop),
    .rx_valid     (rx_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .st_dac_ready (st_dac_ready),
    .st_error     (st_error),
    .dac_txp      (dac_txp),
    .dac_txn      (dac_txn)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

`ifdef RESET_X_STATUS_UNRESET
  // Bad input on purpose: the status registers never see the reset.
`ifdef RESET_X_NORTH
  initial force dut.u_status_source.rst_n = 1'b1;
  initial force dut.u_status_output.rst_n = 1'b1;
`else
  initial force dut.u_status.rst_n = 1'b1;
`endif
`endif

  // ---- last partition on the broadcast ---------------------------------------
`ifdef RESET_X_NORTH
  // The broadcast runs down the strip, so u_pg0 takes it last.
  localparam string LAST_PARTITION = "u_pg0";
  wire broadcast_last = dut.u_pg0.bc_in_valid;
`else
  localparam string LAST_PARTITION = "u_pg3";
  wire broadcast_last = dut.u_pg3.bc_out_valid;
`endif

  // ---- checks ----------------------------------------------------------------
  int errors = 0;

  task automatic check(string name, logic [31:0] value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("cycle %0d: %s is %h", cycle, name, value);
      end
    end
  endtask

  task automatic check_outputs(int cycle);
    check("st_error", 32'(st_error), cycle);
    check("st_dac_ready", 32'(st_dac_ready), cycle);
    check("u_dac.VALID", 32'(dut.u_dac.VALID), cycle);
    check("u_dac.DATA_I", 32'(dut.u_dac.DATA_I), cycle);
    check("u_dac.DATA_Q", 32'(dut.u_dac.DATA_Q), cycle);
    check("dac_txp", 32'(dac_txp), cycle);
    check("dac_txn", 32'(dac_txn), cycle);
    check("u_pg0.rs_out_valid", 32'(dut.u_pg0.rs_out_valid), cycle);
    check("u_pg1.rs_out_valid", 32'(dut.u_pg1.rs_out_valid), cycle);
    check("u_pg2.rs_out_valid", 32'(dut.u_pg2.rs_out_valid), cycle);
    check("u_pg3.rs_out_valid", 32'(dut.u_pg3.rs_out_valid), cycle);
`ifdef RESET_X_NORTH
    check("u_pg0.bc_in_valid", 32'(dut.u_pg0.bc_in_valid), cycle);
    check("u_pg1.bc_in_valid", 32'(dut.u_pg1.bc_in_valid), cycle);
    check("u_pg2.bc_in_valid", 32'(dut.u_pg2.bc_in_valid), cycle);
    check("u_pg3.bc_in_valid", 32'(dut.u_pg3.bc_in_valid), cycle);
    check("u_pg0.link_in_valid", 32'(dut.u_pg0.link_in_valid), cycle);
    check("u_link_register.word_valid", 32'(dut.u_link_register.word_valid), cycle);
    check("u_result_register.rs_valid", 32'(dut.u_result_register.rs_valid), cycle);
    check("u_status_source.lane_ready", 32'(dut.u_status_source.lane_ready), cycle);
    check("u_status_source.lane_error", 32'(dut.u_status_source.lane_error), cycle);
`else
    check("u_pg0.bc_out_valid", 32'(dut.u_pg0.bc_out_valid), cycle);
    check("u_pg1.bc_out_valid", 32'(dut.u_pg1.bc_out_valid), cycle);
    check("u_pg2.bc_out_valid", 32'(dut.u_pg2.bc_out_valid), cycle);
    check("u_pg3.bc_out_valid", 32'(dut.u_pg3.bc_out_valid), cycle);
`endif
    check("u_pg0.sd_out_ready", 32'(dut.u_pg0.sd_out_ready), cycle);
    check("u_pg1.sd_out_ready", 32'(dut.u_pg1.sd_out_ready), cycle);
    check("u_pg2.sd_out_ready", 32'(dut.u_pg2.sd_out_ready), cycle);
    check("u_pg3.sd_out_ready", 32'(dut.u_pg3.sd_out_ready), cycle);
    check("u_pg0.sd_out_error", 32'(dut.u_pg0.sd_out_error), cycle);
    check("u_pg1.sd_out_error", 32'(dut.u_pg1.sd_out_error), cycle);
    check("u_pg2.sd_out_error", 32'(dut.u_pg2.sd_out_error), cycle);
    check("u_pg3.sd_out_error", 32'(dut.u_pg3.sd_out_error), cycle);
  endtask

  // ---- stimulus --------------------------------------------------------------
  // Inputs change INPUT_NS after a rising edge, as the link's input delay has
  // them. Cycle numbers count rising edges from the one after rst_n falls.
  int valid_words = 0;
  int valid_seen  = 0;
  int dac_words   = 0;

  initial begin
    dacser_pkg::ready_level = 1'b0;
    #(PERIOD_NS / 4);

    // Reset at its minimum length
    rst_n    = 1'b0;
    rx_valid = 1'b0;
    rx_sop   = 1'b0;
    rx_cfg   = '0;
    rx_i     = '0;
    rx_q     = '0;
    #(PERIOD_NS / 4 - 0.1);
    check_outputs(-1);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(INPUT_NS);
    rst_n = 1'b1;

    // Idle link while it is ignored, then a valid word every cycle with idle
    // configuration bytes, so that the lanes run
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (cycle == IGNORED) begin
        rx_valid = 1'b1;
      end
      if (rx_valid) begin
        rx_i = 12'($urandom);
        rx_q = 12'($urandom);
        valid_words++;
      end
      if (cycle == RUN_CYCLES / 2) begin
        dacser_pkg::ready_level = 1'b1;
      end
      @(posedge clk);
      #(INPUT_NS);
    end

    if (valid_seen == 0) begin
      $error("no broadcast sample reached %s in %0d cycles", LAST_PARTITION, RUN_CYCLES);
    end
    if (errors != 0) begin
      $error("RESET X FAIL: %0d unknown control outputs", errors);
    end else begin
      $display("RESET X PASS: %0d reset cycles, %0d cycles after release, %0d link words, %0d broadcast samples at %s, %0d macro words",
               RESET_CYCLES, RUN_CYCLES, valid_words, valid_seen, LAST_PARTITION, dac_words);
    end
    $finish;
  end

  // Every cycle from the first edge in reset, just before the next edge
  int sampled = 0;

  always @(posedge clk) begin
    #(PERIOD_NS - 0.1);
    check_outputs(sampled);
    if (broadcast_last === 1'b1) begin
      valid_seen++;
    end
    if (dut.u_dac.VALID === 1'b1) begin
      dac_words++;
    end
    sampled++;
  end

endmodule

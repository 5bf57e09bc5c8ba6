// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [119:0] key_data = '0;
  logic [7:0]   key_tag = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [39:0]  result_data;
  logic         s_axi_aclk = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  coucal_pcl dut (.*);

  // Run the three clocks
  always #0.41665 clk = ~clk;
  always #0.8333 s_axi_aclk = ~s_axi_aclk;
  always #10.0 tap_tck = ~tap_tck;

  // Collect the control outputs of both levels
  wire [31:0] controls = {
    key_ready, result_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, tap_tdo,
    dut.u_bank0.probe_credit, dut.u_bank0.resp_valid, dut.u_bank0.cfg_done, dut.u_bank0.bist_done,
    dut.u_bank1.probe_credit, dut.u_bank1.resp_valid, dut.u_bank1.cfg_done, dut.u_bank1.bist_done,
    dut.u_bank2.probe_credit, dut.u_bank2.resp_valid, dut.u_bank2.cfg_done, dut.u_bank2.bist_done,
    dut.u_bank3.probe_credit, dut.u_bank3.resp_valid, dut.u_bank3.cfg_done, dut.u_bank3.bist_done,
    scan_out[7:0]
  };

  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  initial begin
    // Hold every reset, unless told to skip them
    if ($test$plusargs("no_reset")) begin
      $display("xcheck: resets left inactive on purpose");
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
      tap_trst_n = 1'b1;
      tap_tms = 1'b0;
    end
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Let the stretched reset and its pipeline finish
    repeat (60) @(posedge clk);

    // Check every control output for unknown values
    repeat (300) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if ($isunknown(controls)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) begin
          $display("xcheck: unknown control output at %0t: %b", $time, controls);
        end
      end
    end

    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

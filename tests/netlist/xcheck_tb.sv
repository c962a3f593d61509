`timescale 1ns/1ps

module xcheck_tb;

  import bpr_pkg::*;

  localparam int IDLE_CYCLES = 600;
  localparam int MARKER_CYCLE = 120;
  localparam int ACK_CYCLES = 70;
  localparam realtime RESET_LENGTH = 40ns;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        tclk = 1'b0;
  logic        rst_n;
  logic [31:0] adc_data = 32'h0;
  logic        adc_rev = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  logic checking = 1'b0;
  int errors = 0;
  int checked_cycles = 0;
  int acks = 0;
  int sclk_cycles = 0;

  always #3.75ns sclk = ~sclk;
  always #20ns tclk = ~tclk;
  initial begin
    #1.3ns;
    forever #5ns cclk = ~cclk;
  end

  bpr_top dut (
    .sclk(sclk),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(tclk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_dom(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // adc samples and one marker, changed on the rising edge because the port captures on the falling one
  always @(posedge sclk) begin
    sclk_cycles <= sclk_cycles + 1;
    adc_data <= $urandom;
    adc_rev <= (sclk_cycles == MARKER_CYCLE);
  end

  task automatic report(input string what, input logic [63:0] value);
    if (errors < 20) begin
      $display("FAIL %s unknown (%h) at %0t", what, value, $realtime);
    end
    errors++;
  endtask

  // control outputs every cycle; data only where it is valid
  always @(negedge cclk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(reg_ack)) begin
        report("reg_ack", 64'(reg_ack));
      end
      if ($isunknown(m_axis_tvalid)) begin
        report("m_axis_tvalid", 64'(m_axis_tvalid));
      end
      if ($isunknown(m_axis_tlast)) begin
        report("m_axis_tlast", 64'(m_axis_tlast));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", 64'(scan_out));
      end
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) begin
          report($sformatf("reg_rdata of address %h", reg_addr), 64'(reg_rdata));
        end
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        report("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  // inputs move 1 ns after the rising edge and outputs are read on the falling edge, away from the flops
  task automatic read_register(input logic [7:0] address);
    @(posedge cclk);
    #1ns;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(negedge cclk);
      if (reg_ack === 1'b1) begin
        break;
      end
      if (wait_cycles == ACK_CYCLES) begin
        $display("FAIL no acknowledge of address %h in %0d cycles", address, ACK_CYCLES);
        errors++;
        break;
      end
    end
    @(posedge cclk);
    #1ns;
    reg_req = 1'b0;
  endtask

  initial begin
    #200us;
    $display("FAIL time-out at %0t", $realtime);
    $fatal(1, "xcheck: time-out");
  end

  // rst_n falls before the first clock edge. In the RTL an edge while rst_n is unknown takes the else branch
  // of if (!rst_n) and would load a flop that lacks its reset.
  initial begin
    #0.1ns;
    rst_n = 1'b0;
    #0.1ns;
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    repeat (20) @(posedge cclk);
    read_register(ADDR_ID);
    read_register(ADDR_CTRL);
    read_register(ADDR_GUARD);
    read_register(ADDR_STATUS);
    read_register(ADDR_DROPS);
    read_register(ADDR_TAP_SLOT);
    read_register(ADDR_TAP_LO);
    read_register(ADDR_TAP_HI);
    read_register(ADDR_TAP_CMD);
    read_register(ADDR_TURN);
    repeat (IDLE_CYCLES) @(posedge cclk);
    @(negedge cclk);
    #1ns;

    if (acks != 10) begin
      $display("FAIL %0d register acknowledges, expected 10", acks);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS cclk cycles checked %0d sclk cycles %0d register reads %0d", checked_cycles, sclk_cycles, acks);
    end else begin
      $display("XCHECK FAIL errors %0d cclk cycles checked %0d", errors, checked_cycles);
      $fatal(1, "xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule

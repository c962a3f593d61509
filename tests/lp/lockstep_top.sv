`timescale 1ns / 1ps

// The top that the locked bench builds for the lockstep runs: the gated top and release 1.1's top take the same
// inputs, and every output of the two is compared at each falling edge of sclk, cclk and tclk in every mode.
// The gated top's outputs leave, so the bench judges it as usual.
module bpr_top
  import bpr_pkg::*;
(
  input  logic        sclk,
  input  logic [31:0] adc_data,
  input  logic        adc_rev,

  input  logic        cclk,
  input  logic        rst_n,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_dom,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [63:0] ref_tdata;
  logic        ref_tvalid;
  logic        ref_tlast;
  logic        ref_ack;
  logic [31:0] ref_rdata;
  logic [7:0]  ref_scan_out;

  bpr_top_gated u_gated (
    .sclk(sclk),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_dom(test_dom),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bpr_top_ref u_ref (
    .sclk(sclk),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(ref_tdata),
    .m_axis_tvalid(ref_tvalid),
    .m_axis_tlast(ref_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(ref_ack),
    .reg_rdata(ref_rdata),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_dom(test_dom),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // both tops start from unknown flops, so the comparison starts with the first reset
  bit armed = 1'b0;
  int unsigned compared = 0;
  int unsigned differed = 0;
  logic [105:0] gated_out;
  logic [105:0] ref_out;

  assign gated_out = {m_axis_tdata, m_axis_tvalid, m_axis_tlast, reg_ack, reg_rdata, scan_out};
  assign ref_out = {ref_tdata, ref_tvalid, ref_tlast, ref_ack, ref_rdata, ref_scan_out};

  always @(negedge rst_n)
    armed = 1'b1;

  always @(negedge sclk or negedge cclk or negedge tclk) begin
    if (armed) begin
      compared++;
      if (gated_out !== ref_out) begin
        differed++;
        if (differed <= 8)
          bpr_model_pkg::fail($sformatf("lockstep: outputs at %0t: gated %h, release 1.1 %h (test_mode %b, scan_en %b)",
                                        $realtime, gated_out, ref_out, test_mode, scan_en));
      end
    end
  end

  final
    $display("lockstep: %0d comparisons, %0d with outputs that differ", compared, differed);

endmodule

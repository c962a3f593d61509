module bpr_occ (
  input  logic functional_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_dom,
  input  logic rst_n,
  input  logic domain_select,
  output logic clk_out
);

  logic sel_q;
  logic dom_q;
  logic sel_sync;
  logic dom_sync;
  logic sel_last;
  logic capture_start;
  logic pulse;
  logic pulse_second;
  logic gate_enable;
  logic gated_clk;
  logic pulse_rst_n;

  // test controls on the falling tclk edge, so the select moves while tclk is low
  always_ff @(negedge tclk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      dom_q <= 1'b0;
    end else begin
      sel_q <= scan_en;
      dom_q <= test_dom;
    end
  end

  // pulse logic on the free-running clock
  bpr_sync2 u_sel_sync (
    .clk(functional_clk),
    .rst_n(rst_n),
    .d(sel_q),
    .q(sel_sync)
  );

  bpr_sync2 u_dom_sync (
    .clk(functional_clk),
    .rst_n(rst_n),
    .d(dom_q),
    .q(dom_sync)
  );

  // the pulse flops are no synchronizer, so their reset release is synchronized
  bpr_sync2 u_pulse_reset (
    .clk(functional_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(pulse_rst_n)
  );

  assign capture_start = sel_last & !sel_sync & (dom_sync == domain_select);

  always_ff @(posedge functional_clk or negedge pulse_rst_n) begin
    if (!pulse_rst_n) begin
      sel_last <= 1'b0;
      pulse <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      sel_last <= sel_sync;
      if (capture_start) begin
        pulse <= 1'b1;
        pulse_second <= 1'b1;
      end else if (pulse_second) begin
        pulse_second <= 1'b0;
      end else begin
        pulse <= 1'b0;
      end
    end
  end

  // exactly two functional pulses per capture
  two_pulses: assert property (@(posedge functional_clk) disable iff (pulse_rst_n !== 1'b1) pulse == ($past(capture_start) || $past(capture_start, 2)));

  // gate and mux
  assign gate_enable = !test_mode | pulse;

  bpr_clock_gate u_gate (
    .clk(functional_clk),
    .enable(gate_enable),
    .gated_clk(gated_clk)
  );

  bpr_clock_mux u_mux (
    .functional_clk(gated_clk),
    .test_clk(tclk),
    .select_test(test_mode & sel_q),
    .clk_out(clk_out)
  );

endmodule

`timescale 1ns/1ps

module clock_monitor #(
  parameter string NAME = "clock",
  parameter realtime FUNCTIONAL_HIGH = 3.75ns,
  parameter realtime TEST_HIGH = 20ns
) (
  input logic clock,
  input logic source
);

  realtime tolerance = 1ps;
  logic    checking = 1'b0;
  int      errors = 0;
  int      functional_pulses = 0;
  int      test_pulses = 0;
  int      clock_rises = 0;
  int      source_rises = 0;
  realtime narrowest_high = 1s;
  realtime narrowest_low = 1s;
  realtime window_high = 1s;
  realtime window_low = 1s;

  realtime rise_time;
  realtime fall_time;
  logic    rose = 1'b0;
  logic    fell = 1'b0;

  function automatic void fail(input string what);
    if (errors < 10) begin
      $display("FAIL %s: %s at %0t", NAME, what, $realtime);
    end
    errors++;
  endfunction

  function automatic void start();
    rose = 1'b0;
    fell = 1'b0;
    checking = 1'b1;
  endfunction

  function automatic realtime distance(input realtime a, input realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  int      mark_functional;
  int      mark_test;
  int      mark_rises;
  int      mark_sources;

  function automatic void mark();
    mark_functional = functional_pulses;
    mark_test = test_pulses;
    mark_rises = clock_rises;
    mark_sources = source_rises;
    window_high = 1s;
    window_low = 1s;
  endfunction

  function automatic string phase(input realtime width);
    return (width == 1s) ? "none" : $sformatf("%0.3f", width / 1ns);
  endfunction

  // one line a window, read by the results page: pulses and the narrowest phases since the mark
  function automatic void report(input int window, input string name);
    $display("PULSES window=%0d name=\"%s\" probe=\"%s\" edges=%0d functional=%0d test=%0d high_ns=%s low_ns=%s", window, name, NAME,
             source_rises - mark_sources, functional_pulses - mark_functional, test_pulses - mark_test, phase(window_high), phase(window_low));
  endfunction

  // pulses since the mark; a negative expectation is not compared
  function automatic void expect_pulses(input string window, input int functional, input int test);
    int functional_seen;
    int test_seen;
    functional_seen = functional_pulses - mark_functional;
    test_seen = test_pulses - mark_test;
    if ((functional >= 0 && functional_seen != functional) || (test >= 0 && test_seen != test)) begin
      fail($sformatf("%s: %0d functional and %0d test pulses, expected %0d and %0d", window, functional_seen,
                     test_seen, functional, test));
    end
  endfunction

  // every rising edge of the source since the mark came through as a whole functional pulse
  function automatic void expect_every_edge(input string window);
    int sources;
    sources = source_rises - mark_sources;
    if (sources == 0 || clock_rises - mark_rises != sources || functional_pulses - mark_functional != sources
        || test_pulses != mark_test) begin
      fail($sformatf("%s: %0d source edges, %0d clock edges, %0d functional and %0d test pulses", window, sources,
                     clock_rises - mark_rises, functional_pulses - mark_functional, test_pulses - mark_test));
    end
  endfunction

  always @(clock) begin
    if (checking && $isunknown(clock)) begin
      fail("clock unknown");
    end
  end

  // a low phase shorter than the functional half period is a runt
  always @(posedge clock) begin
    clock_rises++;
    if (checking && fell) begin
      if ($realtime - fall_time < narrowest_low) begin
        narrowest_low = $realtime - fall_time;
      end
      if ($realtime - fall_time < window_low) begin
        window_low = $realtime - fall_time;
      end
      if ($realtime - fall_time < FUNCTIONAL_HIGH - tolerance) begin
        fail($sformatf("low phase of %0.3f ns", ($realtime - fall_time) / 1ns));
      end
    end
    rise_time = $realtime;
    rose = 1'b1;
  end

  // every high phase is a whole functional or test pulse
  always @(negedge clock) begin
    if (checking && rose) begin
      if ($realtime - rise_time < narrowest_high) begin
        narrowest_high = $realtime - rise_time;
      end
      if ($realtime - rise_time < window_high) begin
        window_high = $realtime - rise_time;
      end
      if (distance($realtime - rise_time, FUNCTIONAL_HIGH) <= tolerance) begin
        functional_pulses++;
      end else if (distance($realtime - rise_time, TEST_HIGH) <= tolerance) begin
        test_pulses++;
      end else begin
        fail($sformatf("high phase of %0.3f ns", ($realtime - rise_time) / 1ns));
      end
    end
    fall_time = $realtime;
    fell = 1'b1;
  end

  always @(posedge source) begin
    source_rises++;
  end

endmodule

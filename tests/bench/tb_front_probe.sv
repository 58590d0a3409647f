module tb_front_probe;
  import tb_dassie_pkg::*;

  tb_dassie_corr bench ();

  localparam int UNITS = 4;
  localparam string UNIT_NAMES [UNITS] = '{"filter", "transform", "rotator", "transpose"};
  localparam string VALID_NAMES [UNITS] = '{"u_pfb.read_valid", "u_fft.in_valid", "u_rotator.in_valid",
                                            "u_corner_turn.in_valid"};
  localparam int SPAN [UNITS] = '{7, 40, 8, 0};
  localparam int HISTORY = 41;
  localparam int WASTED_LIMIT = 0;
  localparam int REPORTED = 4;

  // gated clocks and the units' input valids
  logic [UNITS-1:0] gated;
  logic [UNITS-1:0] taking;

`ifdef FRONT_ONE_GATE
  // revision 2, whose single front gate clocks all four units
  assign gated = {UNITS{bench.dut.clk_front}};
`else
  assign gated = {bench.dut.u_clock_ctrl.clk_transpose, bench.dut.u_clock_ctrl.clk_rotator,
                  bench.dut.u_clock_ctrl.clk_transform, bench.dut.u_clock_ctrl.clk_filter};
`endif
  assign taking = {bench.dut.u_corner_turn.in_valid, bench.dut.u_rotator.in_valid, bench.dut.u_fft.in_valid,
                   bench.dut.u_pfb.read_valid};

  // reset and test mode, each seen at any time in a half-open span between falling edges
  bit reset_now = 1'b0;
  bit test_now = 1'b0;

  always @(posedge bench.dut.core_rst) begin
    reset_now = 1'b1;
  end

  always @(posedge bench.dut.test_mode) begin
    test_now = 1'b1;
  end

  longint edge_time = 0;

  always @(posedge bench.core_clk) begin
    edge_time = $time;
  end

  // pulses of each gated clock
  int     pulses [UNITS] = '{default: 0};
  longint pulse_time [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_pulses
    always @(posedge gated[u]) begin
      pulses[u]++;
      pulse_time[u] = $time;
    end
  end

  // counts
  int     seen [UNITS] = '{default: 0};
  int     taken [UNITS] = '{default: 0};
  int     needed [UNITS] = '{default: 0};
  int     wasted [UNITS] = '{default: 0};
  int     missing [UNITS] = '{default: 0};
  int     skipped [UNITS] = '{default: 0};
  logic [HISTORY-1:0] history [UNITS] = '{default: '0};
  bit     reset_last = 1'b1;
  bit     test_last = 1'b0;
  longint falling_edges = 0;
  int     held_open [UNITS] = '{default: 0};
  bit     core_reset_1 = 1'b0;
  bit     core_reset_2 = 1'b0;

  function automatic void note(input int unit, input string message);
    if (wasted[unit] <= WASTED_LIMIT + REPORTED) begin
      $display("front probe: %s: %s", UNIT_NAMES[unit], message);
    end
  endfunction

  // The falling edge in cycle c judges the edge that ended cycle c - 1, whose needs are in the
  // history taken at the falling edge before.
  always @(negedge bench.core_clk) begin
    bit reset_span;
    bit test_span;
    reset_span = reset_now || bench.dut.core_rst === 1'b1;
    test_span = test_now || bench.dut.test_mode === 1'b1;
    falling_edges++;

    for (int u = 0; u < UNITS; u++) begin
      bit pulsed;
      bit need;
      pulsed = pulses[u] != seen[u];
      seen[u] = pulses[u];
      need = (history[u] & HISTORY'((64'd2 << SPAN[u]) - 1)) != '0;
      if (falling_edges == 1) begin
        continue;
      end
      // The enable samples the core reset, so a cycle in reset opens every gate for the edge that
      // ends the cycle after it, whatever the unit holds.
      if (core_reset_2 && !test_span && !test_last) begin
        held_open[u]++;
        if (!pulsed) begin
          summary();
          fail($sformatf("front gate %s: edge at %0t ps missing, the core was in reset in the cycle before",
                         UNIT_NAMES[u], edge_time));
        end
      end
      if (reset_span || reset_last || test_span || test_last) begin
        skipped[u] += int'(pulsed);
        continue;
      end
      taken[u] += int'(pulsed);
      needed[u] += int'(need);
      if (pulsed && !need) begin
        wasted[u]++;
        if (wasted[u] > WASTED_LIMIT) begin
          note(u, $sformatf("edge at %0t ps wasted, %s low in its cycle and the %0d before", pulse_time[u],
                            VALID_NAMES[u], SPAN[u]));
        end
      end
      // a missing edge loses data, so the run stops on it before the output shows the loss
      if (need && !pulsed) begin
        missing[u]++;
        summary();
        fail($sformatf("front gate %s: edge at %0t ps missing, %s high %0d cycles before its cycle ended",
                       UNIT_NAMES[u], edge_time, VALID_NAMES[u], last_valid(history[u])));
      end
    end

    for (int u = 0; u < UNITS; u++) begin
      history[u] = {history[u][HISTORY-2:0], taking[u] === 1'b1};
    end
    reset_last = reset_span;
    test_last = test_span;
    reset_now = bench.dut.core_rst === 1'b1;
    test_now = bench.dut.test_mode === 1'b1;
    core_reset_2 = core_reset_1;
    core_reset_1 = bench.dut.core_rst === 1'b1;
  end

  function automatic int last_valid(input logic [HISTORY-1:0] bits);
    for (int i = 0; i < HISTORY; i++) begin
      if (bits[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void summary();
    for (int u = 0; u < UNITS; u++) begin
      $display("front gate %-9s %0d edges, %0d needed, %0d wasted, %0d missing, %0d in reset or test mode, %0d forced by reset",
               UNIT_NAMES[u], taken[u], needed[u], wasted[u], missing[u], skipped[u], held_open[u]);
    end
  endfunction

  final begin
    string over;
    over = "";
    summary();
    for (int u = 0; u < UNITS; u++) begin
      if (wasted[u] > WASTED_LIMIT) begin
        over = {over, over == "" ? "" : ", ", $sformatf("%s %0d", UNIT_NAMES[u], wasted[u])};
      end
    end
    if (over != "") begin
      $display("BENCH FAIL: front gates: wasted edges %s, at most %0d allowed", over, WASTED_LIMIT);
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in the wrapped bench", errors);
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule

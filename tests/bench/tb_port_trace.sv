// bound into dassie_corr; writes a line for every change of a port, and of the three nets that
// the compare takes its masks from
module tb_port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        in_valid,
  input logic        in_start,
  input logic [15:0] in_data,
  input logic        out_valid,
  input logic [63:0] out_data,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        tdo,
  input logic        core_reset,
  input logic        ring_reset,
  input logic        shift,
  input logic        memory_test
);

  int file = 0;

  initial begin
    string path;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("BENCH FAIL: cannot write the port trace %s", path);
        $finish;
      end
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "%0t end", $time);
      $fclose(file);
    end
  end

  // ports
  always @(core_clk) if (file != 0) $fdisplay(file, "%0t core_clk %h", $time, core_clk);
  always @(core_rst_n) if (file != 0) $fdisplay(file, "%0t core_rst_n %h", $time, core_rst_n);
  always @(in_valid) if (file != 0) $fdisplay(file, "%0t in_valid %h", $time, in_valid);
  always @(in_start) if (file != 0) $fdisplay(file, "%0t in_start %h", $time, in_start);
  always @(in_data) if (file != 0) $fdisplay(file, "%0t in_data %h", $time, in_data);
  always @(out_valid) if (file != 0) $fdisplay(file, "%0t out_valid %h", $time, out_valid);
  always @(out_data) if (file != 0) $fdisplay(file, "%0t out_data %h", $time, out_data);
  always @(ring_clk) if (file != 0) $fdisplay(file, "%0t ring_clk %h", $time, ring_clk);
  always @(ring_rst_n) if (file != 0) $fdisplay(file, "%0t ring_rst_n %h", $time, ring_rst_n);
  always @(ring_in_data) if (file != 0) $fdisplay(file, "%0t ring_in_data %h", $time, ring_in_data);
  always @(ring_in_frame) if (file != 0) $fdisplay(file, "%0t ring_in_frame %h", $time, ring_in_frame);
  always @(ring_out_data) if (file != 0) $fdisplay(file, "%0t ring_out_data %h", $time, ring_out_data);
  always @(ring_out_frame) if (file != 0) $fdisplay(file, "%0t ring_out_frame %h", $time, ring_out_frame);
  always @(tck) if (file != 0) $fdisplay(file, "%0t tck %h", $time, tck);
  always @(trst_n) if (file != 0) $fdisplay(file, "%0t trst_n %h", $time, trst_n);
  always @(tms) if (file != 0) $fdisplay(file, "%0t tms %h", $time, tms);
  always @(tdi) if (file != 0) $fdisplay(file, "%0t tdi %h", $time, tdi);
  always @(tdo) if (file != 0) $fdisplay(file, "%0t tdo %h", $time, tdo);

  // mask sources
  always @(core_reset) if (file != 0) $fdisplay(file, "%0t .core_rst %h", $time, core_reset);
  always @(ring_reset) if (file != 0) $fdisplay(file, "%0t .ring_rst %h", $time, ring_reset);
  always @(shift) if (file != 0) $fdisplay(file, "%0t .shift_enable %h", $time, shift);
  always @(memory_test) if (file != 0) $fdisplay(file, "%0t .memory_test %h", $time, memory_test);

endmodule

bind dassie_corr tb_port_trace u_port_trace (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .in_valid      (in_valid),
  .in_start      (in_start),
  .in_data       (in_data),
  .out_valid     (out_valid),
  .out_data      (out_data),
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .ring_in_data  (ring_in_data),
  .ring_in_frame (ring_in_frame),
  .ring_out_data (ring_out_data),
  .ring_out_frame(ring_out_frame),
  .tck           (tck),
  .trst_n        (trst_n),
  .tms           (tms),
  .tdi           (tdi),
  .tdo           (tdo),
  .core_reset    (core_rst),
  .ring_reset    (ring_rst),
  .shift         (shift_enable),
  .memory_test   (u_mbist.active_q)
);

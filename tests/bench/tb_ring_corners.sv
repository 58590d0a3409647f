module tb_ring_corners;
  import tb_dassie_pkg::*;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        in_valid;
  logic        in_start;
  logic [15:0] in_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms;
  logic        tdi;
  logic        tdo;

  dassie_corr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  tb_sample_source source (
    .core_clk (core_clk),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_data  (in_data)
  );

  tb_out_check check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  tb_ring_host ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  tb_tap_host tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // core_clk can be stopped low, which lets a run place core edges against ring edges to the
  // picosecond. Its period comes from +period_ns, and every placement below is derived from it.
  localparam int RING_PERIOD = 8000;

  function automatic int period_ps();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      return int'(period_ns * 1000.0);
    end
    return 941;
  endfunction

  int     period = period_ps();
  bit     core_hold = 1'b0;
  longint core_edges = 0;

  initial begin
    forever begin
      #(period - period / 2);
      if (core_hold) begin
        wait (!core_hold);
      end
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0;
    end
  end

  // an input change placed just after a clock edge
  function automatic int settle();
    return period / 8;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
  end

  initial begin
    #3217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    #11503;
    forever begin
      tck = 1'b1;
      #20000;
      tck = 1'b0;
      #20000;
    end
  end

  // run control
  string        test_name;
  string        cases;
  int           revision;
  logic [127:0] weights [256];

  task automatic watchdog(input int microseconds);
    for (int i = 0; i < microseconds; i++) begin
      #1000000;
    end
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, microseconds));
    $finish;
  endtask

  task automatic finish_run();
    if (ring.replies() != 0) begin
      fail($sformatf("%0d ring packets left the slice unasked", ring.replies()));
    end
    if (errors == 0) begin
      $display("run %s: %0d output words, %0d checks", test_name, check.words_seen, checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // The resets fall just after time zero. A level that starts low gives the asynchronous reset
  // flops no edge, and a run from a random start would leave them random until a clock edge.
  initial begin
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  task automatic power_up();
    logic [15:0] status;
    fork
      begin
        repeat (5) @(negedge ring_clk);
        #1300;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (40) @(negedge core_clk);
        #(settle());
        core_rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge tck);
        #3000;
        trst_n = 1'b1;
      end
    join
    ring.flush();
    ring.wait_core_ready(status);
    check_register("STATUS after power-up", status, 16'h0000);
  endtask

  task automatic hold_core_clock();
    core_hold = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  // weight words of the ring runs
  function automatic logic [127:0] pattern(input int index);
    logic [31:0] state;
    logic [127:0] word;
    state = 32'h6A09_E667 + 32'(index);
    for (int i = 0; i < 4; i++) begin
      state = xorshift32(state);
      word[32 * i +: 32] = state;
    end
    return word;
  endfunction

  // WDATA holds the word of the last weight read, whatever other transfers follow or however
  // they end
  task automatic run_wdata();
    logic [7:0]   status;
    logic [15:0]  value;
    logic [127:0] word;

    power_up();
    ring.load_weight(8'd5, pattern(5));
    ring.load_weight(8'd6, pattern(6));
    ring.fetch_weight(8'd5, word);
    check_equal("WDATA after a weight read of word 5", word, pattern(5));

    ring.write_flags(16'h0F0F);
    ring.read_wdata(word);
    check_equal("WDATA after a FLAGS write", word, pattern(5));

    ring.load_weight(8'd7, pattern(7));
    ring.read_wdata(word);
    check_equal("WDATA after a weight write", word, pattern(5));

    ring.write_flags(16'h0000);
    ring.read_wdata(word);
    check_equal("WDATA after a second FLAGS write", word, pattern(5));

    // a pending write, and a read refused by the node behind it
    hold_core_clock();
    ring.weight_write(8'd8, pattern(8), status);
    check_status("status of a weight write with core_clk held", status, DONE);
    ring.weight_read(8'd6, status);
    check_status("status of a weight read while a transfer is pending", status, REFUSED);
    core_hold = 1'b0;
    ring.wait_transfer(value);
    check_register("STATUS after the pending weight write", value, 16'h0000);
    ring.read_wdata(word);
    check_equal("WDATA after a refused weight read", word, pattern(5));

    // a write that meets a core reset ends refused
    hold_core_clock();
    ring.weight_write(8'd9, pattern(9), status);
    check_status("status of a weight write with core_clk held", status, DONE);
    #(period + period / 2);
    core_rst_n = 1'b0;
    #(2 * period);
    core_hold = 1'b0;
    ring.wait_transfer(value);
    check_register("STATUS after a weight write met a core reset", value, 16'h0006);
    @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b1;
    ring.wait_core_ready(value);
    ring.read_wdata(word);
    check_equal("WDATA after a weight write refused by a core reset", word, pattern(5));

    ring.fetch_weight(8'd6, word);
    check_equal("WDATA after a weight read of word 6", word, pattern(6));
    ring.expect_weight(8'd7, pattern(7));
    ring.expect_weight(8'd8, pattern(8));
  endtask

  // core_clk starts again with the request toggle in place, so the core has it from edge 2 and
  // can take it at edge 5 at the earliest. A ring reset seen before then must keep the core from
  // taking it, and one seen later must not.
  task automatic request_against_ring_reset(input logic [7:0] address, input int edges_before, input bit taken);
    logic [7:0]   status;
    logic [15:0]  value;
    logic [127:0] word;
    longint       start;

    ring.load_weight(address, pattern(address));
    hold_core_clock();
    ring.weight_write(address, ~pattern(address), status);
    check_status($sformatf("status of weight write %0d with core_clk held", address), status, DONE);

    start = core_edges;
    core_hold = 1'b0;
    wait (core_edges == start + 64'(1 + edges_before));
    #(period / 3);
    ring_rst_n = 1'b0;
    ring.stop();
    repeat (4) @(negedge ring_clk);
    ring.flush();
    @(negedge ring_clk);
    #1000;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring.wait_core_ready(value);
    check_register($sformatf("STATUS after a ring reset %0d core edges into weight write %0d", edges_before, address),
                   value, 16'h0000);
    ring.fetch_weight(address, word);
    check_equal($sformatf("weight word %0d, written with a ring reset %0d core edges after the request arrived",
                          address, edges_before), word, taken ? ~pattern(address) : pattern(address));
  endtask

  task automatic run_request_race();
    power_up();
    request_against_ring_reset(8'd20, 0, 1'b0);
    request_against_ring_reset(8'd21, 1, 1'b0);
    request_against_ring_reset(8'd22, 12, 1'b1);
    request_against_ring_reset(8'd23, 0, 1'b0);
  endtask

  // A FLAGS write is released onto the core just after ring edge R0, so the core toggles the
  // acknowledge at core edge 5, before R1. The core reset starts 3/8 of a ring cycle after ring
  // edge R(cycles). The node takes the acknowledge only after its synchronized copy has held for
  // two more ring cycles with the core reset unseen, so the transfer ends refused unless the
  // reset comes three cycles later.
  task automatic ack_against_core_reset(input int cycles, input bit refused);
    logic [7:0]  status;
    logic [15:0] value;

    hold_core_clock();
    ring.reg_write(REG_FLAGS, 16'h00F0, status);
    check_status("status of a FLAGS write with core_clk held", status, DONE);
    @(posedge ring_clk);
    #(settle());
    core_hold = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(3 * RING_PERIOD / 8);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b1;

    ring.wait_transfer(value);
    ring.wait_core_ready(value);
    check_register($sformatf("STATUS after a FLAGS write met a core reset %0d ring cycles after its acknowledge",
                             cycles), value, refused ? 16'h0002 : 16'h0000);
    ring.expect_register(REG_FLAGS, 16'h0000);
  endtask

  task automatic run_ack_race();
    power_up();
    ack_against_core_reset(1, 1'b1);
    ack_against_core_reset(2, 1'b1);
    ack_against_core_reset(3, 1'b0);
    ack_against_core_reset(2, 1'b1);
    ack_against_core_reset(6, 1'b0);
  endtask

  // A FLAGS write or a weight write whose last byte is sampled `lead` ps after core_rst_n falls,
  // in a core reset of `cycles` core cycles. core_clk stops while the packet goes out and starts
  // again `offset` ps ahead of the reset, which places every core edge against the reset and the
  // ring edges. The core is in reset when the node takes the packet, so the transfer must end
  // refused, at once or in STATUS bit 1, and must not be performed after the reset either.
  int refused_by_node = 0;
  int refused_later = 0;

  task automatic transfer_in_short_reset(input bit weight, input int lead, input int cycles, input int offset,
                                         input logic [7:0] address);
    logic [7:0]   status;
    logic [15:0]  value;
    logic [127:0] word;
    string        what;
    int           length;
    bit           refused;

    what = $sformatf("%s with its last byte %0d ps into a %0d-cycle core reset that falls %0d ps after a core edge",
                     weight ? $sformatf("weight write %0d", address) : "FLAGS write 0590", lead, cycles,
                     offset);
    if (weight) begin
      ring.load_weight(address, pattern(address));
    end
    length = weight ? 20 : 6;

    core_hold = 1'b1;
    fork
      begin
        if (weight) begin
          ring.weight_write(address, ~pattern(address), status);
        end else begin
          ring.reg_write(REG_FLAGS, 16'h0590, status);
        end
      end
      begin
        repeat (length) @(negedge ring_clk);
        #(RING_PERIOD / 2 - lead - offset);
        core_hold = 1'b0;
        #(offset);
        core_rst_n = 1'b0;
        #(cycles * period);
        core_rst_n = 1'b1;
      end
    join

    refused = 1'b1;
    if (status == DONE) begin
      ring.wait_transfer(value);
      refused = value[1];
      refused_later += int'(refused);
    end else begin
      check_status($sformatf("status of a %s", what), status, REFUSED);
      refused_by_node++;
    end
    check_true($sformatf("%s was reported done", what), refused);
    ring.wait_core_ready(value);
    ring.read(REG_FLAGS, value);
    check_register($sformatf("FLAGS after a %s", what), value, 16'h0000);
    if (weight) begin
      ring.fetch_weight(address, word);
      check_equal($sformatf("weight word after a %s", what), word, pattern(address));
    end
  endtask

  // leads of 0.3 to 0.9 ns, with the reset falling 1/8 and 1/2 of a period after a core edge
  task automatic run_short_reset();
    int leads [4] = '{300, 500, 700, 900};
    int address;

    power_up();
    address = 8'h40;
    for (int weight = 0; weight < 2; weight++) begin
      for (int cycles = 1; cycles <= 4; cycles++) begin
        foreach (leads[i]) begin
          for (int eighths = 1; eighths <= 4; eighths += 3) begin
            transfer_in_short_reset(weight[0], leads[i], cycles, eighths * period / 8, 8'(address));
            address++;
          end
        end
      end
    end
    $display("short_reset: %0d transfers refused by the node (status 02), %0d ended refused (STATUS bit 1)",
             refused_by_node, refused_later);
  endtask

  // STATUS bit 2 follows the core reset for 32 core cycles after it ends. core_clk stops after
  // a set number of edges past the release, so the ring reads a level that no longer moves.
  task automatic reset_visible_after(input int edges, input bit visible);
    logic [15:0] value;
    longint      start;

    @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b1;
    start = core_edges;
    wait (core_edges == start + 64'(edges));
    core_hold = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring.read(REG_STATUS, value);
    check_register($sformatf("STATUS bit 2 with core_clk stopped %0d edges after the core reset", edges),
                   16'(value[2]), 16'(visible));
    core_hold = 1'b0;
    ring.wait_core_ready(value);
    check_register("STATUS once the core reset has cleared", value, 16'h0000);
  endtask

  task automatic run_reset_hold();
    power_up();
    reset_visible_after(8, 1'b1);
    reset_visible_after(24, 1'b1);
    reset_visible_after(28, 1'b1);
    reset_visible_after(40, 1'b0);
    reset_visible_after(64, 1'b0);
  endtask

  // Every register starts at random, as at power-up. SKIPPED and CLIPPED read zero after the resets
  // until a transfer completes, and at 17 cells SKIPPED stays zero after one.
  task automatic run_power_up();
    logic [7:0]  status;
    logic [15:0] value;

    power_up();
    ring.expect_register(REG_ID, 16'hDA55);
    ring.expect_register(REG_SKIPPED, 16'h0000);
    ring.expect_register(REG_CLIPPED, 16'h0000);
    ring.expect_register(REG_FLAGS, 16'h0000);

    ring.weight_read(8'd0, status);
    ring.finish_transfer("weight read 0 after power-up", status);
    ring.expect_register(REG_SKIPPED, 16'h0000);
    ring.expect_register(REG_CLIPPED, 16'h0000);

    @(negedge ring_clk);
    #1000;
    ring_rst_n = 1'b0;
    ring.stop();
    repeat (4) @(negedge ring_clk);
    ring.flush();
    @(negedge ring_clk);
    #1000;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring.expect_register(REG_SKIPPED, 16'h0000);
    ring.expect_register(REG_CLIPPED, 16'h0000);
    ring.expect_register(REG_STATUS, 16'h0000);
  endtask

  task automatic open_case(input string name);
    string prefix;
    prefix = {cases, "/", name};
    source.load(prefix);
    $readmemh({prefix, ".weights.hex"}, weights);
    check.load({prefix, ".expected.hex"});
  endtask

  task automatic load_weights();
    for (int address = 0; address < 256; address++) begin
      ring.load_weight(8'(address), weights[address]);
    end
  endtask

  // one frame of the case from an aligned start, compared word by word
  task automatic compare_frame(input logic [15:0] flags);
    int cycles;

    ring.write_flags(flags);
    ring.expect_register(REG_FLAGS, flags);
    check.add_compare(WORDS_PER_FRAME);
    source.begin_segment();
    source.send_blocks(HISTORY_BLOCKS + FRAME_BLOCKS);
    cycles = 0;
    while (!check.done() && cycles < 40000) begin
      source.pause(1);
      cycles++;
    end
    if (!check.done()) begin
      fail($sformatf("output stopped at %0d words, %0d idle cycles after the input", check.words_seen, cycles));
    end
    source.pause(4096);
    check_number("output words", 32'(check.words_seen), 32'(WORDS_PER_FRAME));
  endtask

  task automatic core_reset();
    logic [15:0] value;
    @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    #(settle());
    core_rst_n = 1'b1;
    ring.wait_core_ready(value);
  endtask

  // One frame with antennas 1, 3, 9 and 11 flagged and their even partners live, compared word
  // by word. The corner turn ends such a group on lane 1, from the flags in the rotator's tag.
  task automatic run_odd_flags();
    open_case("odd_flags");
    power_up();
    load_weights();
    compare_frame(source.params[2][15:0]);
  endtask

  // A core reset while the rotator streams the windows of a frame, 500 samples into spectrum 8
  // (the length of segment 0 in the case file). Nothing of that frame may leave, and the frame
  // after the reset, with the even antennas of groups 0 and 1 and the odd ones of groups 4 and 5
  // flagged, is compared word by word.
  task automatic run_frame_reset();
    open_case("frame_reset");
    power_up();
    load_weights();

    source.begin_segment();
    source.send((HISTORY_BLOCKS + 8) * BLOCK_SAMPLES + 500);
    fork
      source.pause(64);
      core_reset();
    join
    check_number("output words after the core reset", 32'(check.words_seen), 32'd0);
    compare_frame(source.params[2][15:0]);
  endtask

  // STATUS bit 3 reads the node's copy of the memory test's active signal in revisions 2 to 4
  function automatic logic [15:0] memory_test_status(input bit active);
    return (revision inside {[2:4]} && active) ? 16'h0008 : 16'h0000;
  endfunction

  task automatic memory_test_done();
    logic [63:0] data_out;
    int          polls;

    tap.instruction(IR_MBIST_STATUS);
    polls = 0;
    data_out = 64'd0;
    while (!data_out[12] && polls < 200) begin
      tap.scan_dr(64'd0, 13, data_out);
      polls++;
    end
    check_number("MBIST_STATUS", 32'(data_out[12:0]), 32'h1000);
  endtask

  // Samples stream on through a memory test started four spectra into a frame. The input stage
  // drops those that arrive while it runs and stays unaligned after it, since no in_start
  // follows, so the frame never completes and no word may leave before the core reset that must
  // follow. The weights are loaded after that reset, because memory test leaves test patterns in
  // their memory.
  task automatic run_memory_test();
    logic [7:0] status;

    open_case("memory_test");
    power_up();
    tap.steps(1'b0, 1);

    source.begin_segment();
    fork
      source.send_blocks(HISTORY_BLOCKS + FRAME_BLOCKS);
      begin
        wait (source.sent == (HISTORY_BLOCKS + 4) * BLOCK_SAMPLES);
        tap.instruction(IR_MBIST_RUN);
        tap.steps(1'b0, 2);
        ring.expect_register(REG_STATUS, memory_test_status(1'b1));
        ring.reg_write(REG_FLAGS, 16'hFFFF, status);
        check_status("status of a FLAGS write during memory test", status, REFUSED);
        memory_test_done();
        ring.expect_register(REG_STATUS, memory_test_status(1'b0));
      end
    join
    source.pause(2 * 4096);
    check_number("output words before the core reset", 32'(check.words_seen), 32'd0);

    core_reset();
    load_weights();
    compare_frame(source.params[2][15:0]);
  endtask

  // A FLAGS write of 5ec3 over 7aad is cut off by a ring reset. The core may or may not have taken
  // it, so either word can stand, but FLAGS read straight after the reset, FLAGS read after a
  // completed weight read and the flags that the next frame applies must all be that word.
  localparam logic [15:0] FLAGS_OLD = 16'h7AAD;
  localparam logic [15:0] FLAGS_NEW = 16'h5EC3;

  int          kept_old = 0;
  int          took_new = 0;
  int          latest_old = -1;
  int          earliest_new = -1;
  int          frames_old = 0;
  int          frames_new = 0;
  bit          frame_watch = 1'b0;
  int          frame_words = 0;
  logic [15:0] frame_live;

  function automatic logic [15:0] antennas_of(input int product);
    return (16'd1 << check.product_x[product]) | (16'd1 << check.product_y[product]);
  endfunction

  // antennas with a nonzero dump in the frame being watched, sampled as the checker samples
  always @(posedge core_clk) begin
    if (frame_watch && core_rst_n && out_valid === 1'b1) begin
      if (out_data[25:0] != 26'd0) begin
        frame_live |= antennas_of(2 * (frame_words % WORDS_PER_CHANNEL));
      end
      if (out_data[51:26] != 26'd0) begin
        frame_live |= antennas_of(2 * (frame_words % WORDS_PER_CHANNEL) + 1);
      end
      frame_words++;
    end
  end

  // The frame is the first after a core reset, so no flags of an earlier frame reach the array.
  // A flagged antenna must leave only zero dumps, and a live one a nonzero dump somewhere.
  task automatic frame_flags(input logic [15:0] flags, input string what);
    int cycles;

    frame_live = 16'd0;
    frame_words = 0;
    frame_watch = 1'b1;
    check.add_shape(WORDS_PER_FRAME, int'(flags), 0);
    source.begin_segment();
    source.send_blocks(HISTORY_BLOCKS + FRAME_BLOCKS);
    cycles = 0;
    while (!check.done() && cycles < 40000) begin
      source.pause(1);
      cycles++;
    end
    frame_watch = 1'b0;
    if (!check.done()) begin
      fail($sformatf("output stopped at %0d words of the frame after a %s", frame_words, what));
    end
    check_register($sformatf("flags that the frame applies after a %s", what), ~frame_live, flags);
  endtask

  // The write's last byte is sampled at ring edge E0. core_clk stops while the packet goes out and
  // starts again `phase` ps after E0, and ring_rst_n falls `offset` ps after E0 for `cycles` ring
  // cycles. The first byte of the FLAGS read that follows is sampled at the fourth ring edge after
  // the release.
  task automatic flags_write_cut(input int offset, input int cycles, input int phase, input bit frame);
    logic [7:0]  status;
    logic [15:0] after_reset;
    logic [15:0] after_read;
    string       what;
    bit          received;

    what = $sformatf("FLAGS write %04h cut by a %0d-cycle ring reset %0d ps after its last byte, core edges %0d ps after it",
                     FLAGS_NEW, cycles, offset, phase);
    if (frame) begin
      core_reset();
    end
    ring.write_flags(FLAGS_OLD);

    ring.build(8'h00, OP_REG_WRITE, REG_FLAGS, 2, 128'(FLAGS_NEW));
    core_hold = 1'b1;
    fork
      ring.send(1);
      begin
        repeat (ring.tx_length) @(negedge ring_clk);
        @(posedge ring_clk);
        fork
          begin
            #(phase);
            core_hold = 1'b0;
          end
          begin
            #(offset);
            ring_rst_n = 1'b0;
            ring.stop();
            #(cycles * RING_PERIOD);
            ring_rst_n = 1'b1;
          end
        join
      end
    join

    // a reply that left whole before the reset
    if (ring.replies() > 0) begin
      ring.receive(received);
      if (ring.rx_length == ring.tx_length) begin
        check_status($sformatf("status of a %s", what), ring.rx[ring.tx_length - 1], DONE);
      end
    end

    fork
      ring.flush();
      begin
        repeat (3) @(posedge ring_clk);
        ring.read(REG_FLAGS, after_reset);
      end
    join
    ring.weight_read(8'hAA, status);
    ring.finish_transfer($sformatf("weight read aa after a %s", what), status);
    ring.read(REG_FLAGS, after_read);

    check_register($sformatf("FLAGS straight after a %s", what), after_reset, after_read);
    if (after_read == FLAGS_OLD) begin
      kept_old++;
      latest_old = offset > latest_old ? offset : latest_old;
    end else if (after_read == FLAGS_NEW) begin
      took_new++;
      earliest_new = earliest_new < 0 || offset < earliest_new ? offset : earliest_new;
    end else begin
      fail($sformatf("FLAGS reads %04h after a weight read that follows a %s", after_read, what));
    end

    if (frame) begin
      frame_flags(after_read, what);
      frames_old += int'(after_read == FLAGS_OLD);
      frames_new += int'(after_read == FLAGS_NEW);
    end
  endtask

  // Offsets of 0.25 to 66.25 ns in steps of 2 ns place four resets in every ring cycle from E0 to
  // past the acknowledge, which clears STATUS bit 0 at E7 or E8. The core edges start 1/8, 3/8,
  // 5/8 and 7/8 of a period after E0. Frames follow the cases listed as {step, cycles, quarter}:
  // two with the reset before the request leaves the node, and three after the core has taken it.
  task automatic run_cut_flags();
    int framed [5][3] = '{'{1, 1, 0}, '{16, 1, 0}, '{7, 3, 3}, '{22, 2, 1}, '{19, 3, 2}};
    int cases_run;
    int old_before;
    int new_before;
    bit frame;

    source.load({cases, "/cut_flags"});
    $readmemh({cases, "/cut_flags.weights.hex"}, weights);
    power_up();

    // channel group 0 of every path is enough to give each live antenna nonzero dumps
    for (int path = 0; path < 32; path++) begin
      ring.load_weight(8'(8 * path), weights[8 * path]);
    end

    cases_run = 0;
    for (int cycles = 1; cycles <= 3; cycles++) begin
      old_before = kept_old;
      new_before = took_new;
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int step = 0; step <= 33; step++) begin
          frame = 1'b0;
          foreach (framed[i]) begin
            frame |= framed[i][0] == step && framed[i][1] == cycles && framed[i][2] == quarter;
          end
          flags_write_cut(250 + 2000 * step, cycles, (2 * quarter + 1) * period / 8, frame);
          cases_run++;
        end
      end
      $display("cut_flags: ring reset of %0d cycles, FLAGS %04h in %0d cases and %04h in %0d", cycles, FLAGS_OLD,
               kept_old - old_before, FLAGS_NEW, took_new - new_before);
    end
    $display("cut_flags: %0d cases at %0d ps, FLAGS %04h in %0d (offsets up to %0d ps) and %04h in %0d (from %0d ps)",
             cases_run, period, FLAGS_OLD, kept_old, latest_old, FLAGS_NEW, took_new, earliest_new);
    $display("cut_flags: frames checked after %0d cases with %04h and %0d with %04h", frames_old, FLAGS_OLD,
             frames_new, FLAGS_NEW);
    check_true("no frame followed a case that kept the old word", frames_old > 0);
    check_true("no frame followed a case that took the new word", frames_new > 0);
  endtask

  initial begin
    int limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ring_corners";
    end
    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 1;
    end
    if (revision < 1 || revision > 5) begin
      fail($sformatf("run %s knows revisions 1 to 5, not %0d", test_name, revision));
      $finish;
    end

    // The core reset must stay visible to the ring for three ring cycles (32 core cycles after it
    // ends), and in ack_race core edge 5 must come before ring edge R1. Outside these bounds the
    // races no longer test what they say.
    if (32 * period < 3 * RING_PERIOD || settle() + 4 * period >= RING_PERIOD) begin
      fail($sformatf("run %s places core edges for periods of %0d to %0d ps, not %0d ps", test_name,
                     3 * RING_PERIOD / 32, 8 * RING_PERIOD / 33, period));
      $finish;
    end

    case (test_name)
      "wdata": limit = 100;
      "request_race": limit = 100;
      "ack_race": limit = 100;
      "reset_hold": limit = 100;
      "power_up": limit = 100;
      "short_reset": limit = 100;
      "odd_flags": limit = 300;
      "frame_reset": limit = 400;
      "memory_test": limit = 400;
      "cut_flags": limit = 800;
      default: limit = 1;
    endcase
    fork
      watchdog(limit);
    join_none

    case (test_name)
      "wdata": run_wdata();
      "request_race": run_request_race();
      "ack_race": run_ack_race();
      "reset_hold": run_reset_hold();
      "power_up": run_power_up();
      "short_reset": run_short_reset();
      "odd_flags": run_odd_flags();
      "frame_reset": run_frame_reset();
      "memory_test": run_memory_test();
      "cut_flags": run_cut_flags();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

module tb_latency;
  import tb_dassie_pkg::*;

  tb_dassie_corr bench ();

  localparam int MAX_FRAMES = 64;

  // core reset as the two-stage synchronizer gives it
  logic reset_first = 1'b0;
  logic core_reset = 1'b0;

  always @(posedge bench.core_clk or negedge bench.core_rst_n) begin
    if (!bench.core_rst_n) begin
      reset_first <= 1'b1;
      core_reset <= 1'b1;
    end else begin
      reset_first <= 1'b0;
      core_reset <= reset_first;
    end
  end

  longint edge_number = 0;
  bit     aligned = 1'b0;
  int     sample = 0;
  int     block = 0;
  int     frames_in = 0;
  int     words = 0;
  longint last_sample [MAX_FRAMES];
  int     measured = 0;
  longint shortest = 0;
  longint longest = 0;

  // input as the input stage counts it, at 17 cells, where no block is skipped
  always @(posedge bench.core_clk) begin
    edge_number++;
    if (core_reset) begin
      aligned = 1'b0;
      frames_in = 0;
      words = 0;
    end else if (bench.dut.in_valid === 1'b1) begin
      if (bench.dut.in_start === 1'b1 && !(aligned && sample == 0)) begin
        aligned = 1'b1;
        block = 0;
        sample = 0;
      end
      if (aligned) begin
        if (block >= HISTORY_BLOCKS && (block - HISTORY_BLOCKS) % FRAME_BLOCKS == FRAME_BLOCKS - 1
            && sample == BLOCK_SAMPLES - 1 && frames_in < MAX_FRAMES) begin
          last_sample[frames_in] = edge_number;
          frames_in++;
        end
        sample++;
        if (sample == BLOCK_SAMPLES) begin
          sample = 0;
          block++;
        end
      end
    end
  end

  // first word of each frame, taken at the edge that samples it
  always @(posedge bench.core_clk) begin
    longint cycles;
    int     frame;
    if (!core_reset && bench.dut.out_valid === 1'b1) begin
      if (words % WORDS_PER_FRAME == 0) begin
        frame = words / WORDS_PER_FRAME;
        if (bench.dut.out_data[57] !== 1'b1 || bench.dut.out_data[56:52] !== 5'd0) begin
          fail($sformatf("latency: word %0d is not word 0 of channel 0", words));
        end else if (frame >= frames_in) begin
          fail($sformatf("latency: frame %0d leaves before its last sample", frame));
        end else begin
          cycles = edge_number - last_sample[frame];
          $display("LATENCY frame %0d last sample at edge %0d, word 0 at edge %0d, %0d cycles", frame,
                   last_sample[frame], edge_number, cycles);
          if (measured == 0 || cycles < shortest) begin
            shortest = cycles;
          end
          if (measured == 0 || cycles > longest) begin
            longest = cycles;
          end
          measured++;
        end
      end
      words++;
    end
  end

  final begin
    $display("LATENCY %0d frames, %0d to %0d cycles", measured, shortest, longest);
  end

endmodule

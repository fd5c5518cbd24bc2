// Partition mutant in lockstep

`timescale 1ns / 1ps

module seg_lockstep_tb;
  import tf_pkg::*;

  localparam realtime CLK_HALF = 6.2375ns;
  localparam int SHOWN_DIFFERENCES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [HALF_IMAGE_BITS-1:0] hit_data = '0;
  logic hit_first = 1'b0;
  logic [BEND_PATTERNS-1:0] pattern_en = '1;
  logic [2:0] min_layers = MIN_LAYERS_RESET;
  logic [2*SEG_BITS-1:0] reference_data;
  logic [2*SEG_BITS-1:0] mutant_data;
  logic [1:0] reference_valid;
  logic [1:0] mutant_valid;
  logic reference_first;
  logic mutant_first;
  logic [SEG_SCAN_CHAINS-1:0] reference_scan_out;
  logic [SEG_SCAN_CHAINS-1:0] mutant_scan_out;

  always #(CLK_HALF) clk = !clk;

  seg_finder u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_first(hit_first),
    .seg_data(reference_data),
    .seg_valid(reference_valid),
    .seg_first(reference_first),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(reference_scan_out)
  );

  seg_finder_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_first(hit_first),
    .seg_data(mutant_data),
    .seg_valid(mutant_valid),
    .seg_first(mutant_first),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(mutant_scan_out)
  );

  int cycles = 400000;
  int min_reset = 2;
  int reset_span = 10;
  int cycle = 0;
  int differences = 0;
  int first_difference = -1;
  int segments = 0;
  int stretched_differences = 0;
  int rank_differences = 0;
  int select_differences = 0;
  int crossings = 0;
  int resets = 0;
  int reset_cycles = 0;
  bit comparing = 1'b0;

  // Make one crossing of noise and up to four muons of random bend
  // Each muon leaves a hit on a layer with probability 5/6, spread by one half-strip.
  function automatic logic [2*HALF_IMAGE_BITS-1:0] random_crossing();
    logic [2*HALF_IMAGE_BITS-1:0] bits;

    bits = '0;
    repeat ($urandom_range(0, 12)) begin
      bits[$urandom_range(0, 2*HALF_IMAGE_BITS-1)] = 1'b1;
    end
    repeat ($urandom_range(0, 4)) begin
      int key;
      int bend;

      key = $urandom_range(0, HALF_STRIPS-1);
      bend = $urandom_range(0, 6) - 3;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int strip;

        strip = key + ((layer < 3) ? -bend * (3 - layer) / 2 : bend * (layer - 2) / 2) + $urandom_range(0, 2) - 1;
        if ($urandom_range(0, 5) != 0 && strip >= 0 && strip < HALF_STRIPS) begin
          bits[HALF_STRIPS*layer + strip] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  // Drive resets, settings and crossings between falling edges
  initial begin
    logic [2*HALF_IMAGE_BITS-1:0] crossing;
    bit second_half;
    int gap;
    int reset_left;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_reset=%d", min_reset));
    void'($value$plusargs("reset_span=%d", reset_span));
    $display("Lockstep of %0d cycles, resets of %0d to %0d cycles", cycles, min_reset, min_reset + reset_span);

    second_half = 1'b0;
    gap = 0;
    reset_left = 0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    comparing = 1'b1;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);

      // Pulse the reset about once in a thousand cycles
      if (reset_left > 0) begin
        reset_left--;
        rst_n = (reset_left == 0);
      end else if ($urandom_range(0, 999) == 0) begin
        reset_left = $urandom_range(min_reset, min_reset + reset_span);
        rst_n = 1'b0;
        resets++;
      end
      reset_cycles += int'(!rst_n);

      // Change the settings about once in a hundred cycles
      if ($urandom_range(0, 99) == 0) begin
        pattern_en = BEND_PATTERNS'($urandom_range(0, 2**BEND_PATTERNS-1));
      end
      if ($urandom_range(0, 99) == 0) begin
        min_layers = 3'($urandom_range(0, 7));
      end

      // Send crossings with gaps of up to three cycles, and stray or held markers
      if (!second_half) begin
        if (gap > 0) begin
          gap--;
          hit_first = ($urandom_range(0, 49) == 0);
          for (int word = 0; word < HALF_IMAGE_BITS / 32; word++) begin
            hit_data[32*word +: 32] = $urandom;
          end
        end else begin
          crossing = random_crossing();
          hit_first = 1'b1;
          hit_data = crossing[0 +: HALF_IMAGE_BITS];
          second_half = 1'b1;
          crossings++;
        end
      end else begin
        hit_first = ($urandom_range(0, 19) == 0);
        hit_data = crossing[HALF_IMAGE_BITS +: HALF_IMAGE_BITS];
        second_half = 1'b0;
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
      end

      if ((c + 1) % 100000 == 0) begin
        $display("Cycle %0d: %0d crossings, %0d resets, %0d segments, %0d differing cycles", c + 1, crossings, resets,
                 segments, differences);
      end
    end

    // Give the verdict
    $display("Internal differing cycles: stretched window %0d, key ranks %0d, selection valid %0d", stretched_differences,
             rank_differences, select_differences);
    $display("LOCKSTEP cycles %0d crossings %0d resets %0d reset_cycles %0d segments %0d differing_cycles %0d first_difference %0d",
             cycles, crossings, resets, reset_cycles, segments, differences, first_difference);
    if (differences != 0) begin
      $display("LOCKSTEP DIFFER: the mutant's outputs differ in %0d cycles", differences);
    end else if (segments == 0 || resets == 0) begin
      $display("LOCKSTEP FAIL: the run sent no segments or no resets, so it shows nothing");
    end else begin
      $display("LOCKSTEP SAME: no differing cycle");
    end
    $finish;
  end

  // Compare every output in every cycle after the first reset
  // Data are compared while not valid too, and an unknown bit on one side alone differs.
  always @(posedge clk) begin
    #1ns;
    if (comparing) begin
      cycle++;
      if (reference_first) begin
        segments += int'(reference_valid[0]) + int'(reference_valid[1]);
      end
      if (reference_data !== mutant_data || reference_valid !== mutant_valid || reference_first !== mutant_first) begin
        if (differences < SHOWN_DIFFERENCES) begin
          $display("Cycle %0d differs: reference %h %b %b, mutant %h %b %b", cycle, reference_data, reference_valid,
                   reference_first, mutant_data, mutant_valid, mutant_first);
        end
        if (first_difference < 0) begin
          first_difference = cycle;
        end
        differences++;
      end

      // Count cycles in which the mutant's inner state differs, to show that the run reaches it
      stretched_differences += int'(u_reference.stretched_window !== u_mutant.stretched_window);
      rank_differences += int'(u_reference.key_rank !== u_mutant.key_rank);
      select_differences += int'(u_reference.select_valid !== u_mutant.select_valid);
    end
  end

endmodule

// Readout receiver

module readout_receiver (
  input  logic       clk_core,
  input  longint     core_edge,
  input  longint     edge_time_ps,
  input  bit         reset_window,
  input  bit         scan_window,
  input  logic       ro_clk,
  input  logic       ro_frame,
  input  logic [3:0] ro_data,
  output int         frames_received
);

  timeunit 1ns;
  timeprecision 1ps;

  import skiffwake_tb_pkg::*;

  localparam int Depth = 262144;
  localparam int FrameWords = 65;
  localparam int FrameNibbles = 8 * FrameWords;
  localparam logic [7:0] CutTag = 8'hCC;

  // Bit 32 marks a word that the file did not fill
  logic [32:0] expected [Depth];
  int expected_words = 0;

  // Place of each frame's words in the file, and for a frame cut by a datapath
  // reset its nibble count and the cycles of the reset and of the first zero
  int     entry_base [$];
  int     entry_nibbles [$];
  longint entry_reset [$];
  longint entry_zero [$];

  logic [31:0] words [FrameWords];
  int nibble_count = 0;
  int frames_compared = 0;
  int frames_skipped = 0;
  int frames_cut = 0;
  logic last_ro_frame = 1'b0;
  bit clock_stopped = 0;

  bit data_changed = 0;
  bit data_off_edge = 0;
  longint fall_ps = -1;
  logic last_ro_clk = 1'b0;
  bit last_reset_window = 1;

  initial begin
    frames_received = 0;
    for (int i = 0; i < Depth; i++)
      expected[i] = {1'b1, 32'h0};
    $readmemh(existing_case_file("exp_ro.hex"), expected);
    while (expected_words < Depth && !expected[expected_words][32])
      expected_words++;
    if (expected_words % FrameWords != 0)
      fail($sformatf("exp_ro.hex holds %0d words, not whole frames of %0d", expected_words,
                     FrameWords));

    // Split the file into frames, a cut frame taking a slot of its own ahead of its words
    for (int base = 0; base + FrameWords <= expected_words; base += FrameWords) begin
      if (expected[base][31:24] == CutTag) begin
        entry_nibbles.push_back(int'(expected[base][9:0]));
        entry_reset.push_back(longint'(expected[base + 1][31:0]));
        entry_zero.push_back(longint'(expected[base + 2][31:0]));
        base += FrameWords;
        if (base + FrameWords > expected_words)
          fail("exp_ro.hex ends after a cut slot");
      end else begin
        entry_nibbles.push_back(FrameNibbles);
        entry_reset.push_back(-1);
        entry_zero.push_back(-1);
      end
      entry_base.push_back(base);
    end
    $display("readout_receiver: %0d expected frames (%0d words)", entry_base.size(),
             expected_words);
  end

  function automatic int expected_frames();
    return entry_base.size();
  endfunction

  function automatic bit cut_expected(int index);
    return index < entry_base.size() && entry_nibbles[index] < FrameNibbles;
  endfunction

  // Nibble i of the frame being received, from the words shifted in so far
  function automatic logic [3:0] seen_nibble(int i);
    int filled;
    filled = (i / 8 == nibble_count / 8) ? nibble_count % 8 : 8;
    return words[i / 8][4 * (filled - 1 - i % 8) +: 4];
  endfunction

  // Compare a whole frame with its place in the file
  task automatic finish_frame();
    int index;
    int base;
    index = frames_received;
    frames_received++;

    if (words[0][31:22] != {8'hA5, 2'b00})
      fail($sformatf("readout frame %0d header %h does not start with A5 and two zero bits", index,
                     words[0]));

    if (index >= entry_base.size()) begin
      $display("%0.3f ns  readout frame %0d (view %0d, seq %0d) beyond the expected file", $realtime,
               index, words[0][21:16], words[0][15:0]);
      return;
    end
    base = entry_base[index];
    if (cut_expected(index)) begin
      fail($sformatf("readout frame %0d arrived whole, expected a cut after %0d nibbles", index,
                     entry_nibbles[index]));
      return;
    end
    if (expected[base][31:0] == 32'hFFFFFFFF) begin
      frames_skipped++;
      $display("%0.3f ns  readout frame %0d (view %0d, seq %0d) skipped", $realtime, index,
               words[0][21:16], words[0][15:0]);
      return;
    end

    for (int w = 0; w < FrameWords; w++) begin
      if (words[w] !== expected[base + w][31:0]) begin
        fail($sformatf("readout frame %0d word %0d: expected %h, seen %h", index, w,
                       expected[base + w][31:0], words[w]));
        return;
      end
    end
    frames_compared++;
    $display("%0.3f ns  readout frame %0d (view %0d, seq %0d) matches", $realtime, index,
             words[0][21:16], words[0][15:0]);
  endtask

  // Compare the nibbles of a frame cut by a datapath reset with the start of its words
  task automatic finish_cut_frame();
    int index;
    int base;
    logic [3:0] nibble;
    index = frames_received;
    frames_received++;
    base = entry_base[index];
    for (int i = 0; i < nibble_count; i++) begin
      nibble = expected[base + i / 8][31 - 4 * (i % 8) -: 4];
      if (seen_nibble(i) !== nibble) begin
        fail($sformatf("readout frame %0d nibble %0d: expected %h, seen %h", index, i, nibble,
                       seen_nibble(i)));
        return;
      end
    end
    frames_cut++;
    $display("%0.3f ns  readout frame %0d (view %0d, seq %0d) cut after %0d nibbles as expected",
             $realtime, index, words[0][21:16], words[0][15:0], nibble_count);
  endtask

  // Collect nibbles on ro_clk rising edges
  always @(posedge ro_clk) begin
    if (scan_window) begin
      nibble_count = 0;
    end else if (ro_frame === 1'b1) begin
      words[nibble_count / 8] = {words[nibble_count / 8][27:0], ro_data};
      nibble_count++;
      if (nibble_count == FrameNibbles) begin
        finish_frame();
        nibble_count = 0;
      end
    end else begin
      if (nibble_count != 0) begin
        if (reset_window) begin
          $display("%0.3f ns  readout frame cut by a chip reset after %0d nibbles", $realtime,
                   nibble_count);
        end else if (cut_expected(frames_received) &&
                     nibble_count == entry_nibbles[frames_received]) begin
          finish_cut_frame();
        end else begin
          if (cut_expected(frames_received))
            fail($sformatf("readout frame %0d ended after %0d nibbles, expected %0d (reset at %0d)",
                           frames_received, nibble_count, entry_nibbles[frames_received],
                           entry_reset[frames_received]));
          else
            fail($sformatf("readout frame %0d ended after %0d of %0d nibbles", frames_received,
                           nibble_count, FrameNibbles));
          frames_received++;
        end
        nibble_count = 0;
      end
      if (!reset_window && ro_frame !== 1'b0)
        fail($sformatf("ro_frame is %b", ro_frame));
      else if (!reset_window && ro_data !== 4'h0)
        fail($sformatf("ro_data is %h while ro_frame is low", ro_data));
    end
  end

  // Record output changes
  always @(ro_data or ro_frame) begin
    data_changed = 1;
    if (now_ps() != edge_time_ps)
      data_off_edge = 1;
  end

  always @(negedge ro_clk)
    fall_ps = now_ps();

  // Check ro_clk and the output change times in the middle of every cycle
  always @(negedge clk_core) begin
    if (scan_window) begin
      last_reset_window = 1;
    end else begin
      // A cut frame must end exactly at the first ro_clk fall after its reset
      if (last_ro_frame === 1'b1 && ro_frame !== 1'b1 && !reset_window && nibble_count != 0 &&
          cut_expected(frames_received) && core_edge != entry_zero[frames_received])
        fail($sformatf("readout frame %0d: ro_frame fell at cycle %0d, expected %0d (reset at %0d)",
                       frames_received, core_edge, entry_zero[frames_received],
                       entry_reset[frames_received]));

      // Report a stopped ro_clk once, so that the checks of the frame it cut still run
      if (!reset_window && !last_reset_window &&
          (ro_clk === last_ro_clk || $isunknown(ro_clk))) begin
        if (!clock_stopped)
          fail($sformatf("ro_clk did not toggle (%b) at cycle %0d", ro_clk, core_edge));
        clock_stopped = 1;
      end else begin
        clock_stopped = 0;
      end
      last_reset_window = reset_window;

      if (data_changed && (data_off_edge || fall_ps != edge_time_ps)) begin
        if (!(reset_window && ro_frame === 1'b0 && ro_data === 4'h0))
          fail($sformatf("ro_data/ro_frame changed to %h/%b away from an ro_clk falling edge",
                         ro_data, ro_frame));
      end
    end
    last_ro_clk = ro_clk;
    last_ro_frame = ro_frame;
    data_changed = 0;
    data_off_edge = 0;
  end

  task automatic report();
    $display("readout_receiver: %0d frames received, %0d compared, %0d cut, %0d skipped, %0d expected",
             frames_received, frames_compared, frames_cut, frames_skipped, expected_frames());
  endtask

endmodule

// Readout receiver

module readout_receiver (
  input  logic       clk_core,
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

  // Bit 32 marks a word that the file did not fill
  logic [32:0] expected [Depth];
  int expected_words = 0;

  logic [31:0] words [FrameWords];
  int nibble_count = 0;
  int frames_compared = 0;
  int frames_skipped = 0;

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
    $display("readout_receiver: %0d expected frames (%0d words)", expected_words / FrameWords,
             expected_words);
    if (expected_words % FrameWords != 0)
      fail($sformatf("exp_ro.hex holds %0d words, not whole frames of %0d", expected_words,
                     FrameWords));
  end

  function automatic int expected_frames();
    return expected_words / FrameWords;
  endfunction

  // Compare a whole frame with its place in the file
  task automatic finish_frame();
    int index;
    int base;
    index = frames_received;
    base = index * FrameWords;
    frames_received++;

    if (words[0][31:22] != {8'hA5, 2'b00})
      fail($sformatf("readout frame %0d header %h does not start with A5 and two zero bits", index,
                     words[0]));

    if (base + FrameWords > expected_words) begin
      $display("%0.3f ns  readout frame %0d (view %0d, seq %0d) beyond the expected file", $realtime,
               index, words[0][21:16], words[0][15:0]);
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
        if (reset_window)
          $display("%0.3f ns  readout frame cut by a reset after %0d nibbles", $realtime,
                   nibble_count);
        else
          fail($sformatf("readout frame ended after %0d of %0d nibbles", nibble_count,
                         FrameNibbles));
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
      if (!reset_window && !last_reset_window && (ro_clk === last_ro_clk || $isunknown(ro_clk)))
        fail($sformatf("ro_clk did not toggle (%b)", ro_clk));
      last_reset_window = reset_window;

      if (data_changed && (data_off_edge || fall_ps != edge_time_ps)) begin
        if (!(reset_window && ro_frame === 1'b0 && ro_data === 4'h0))
          fail($sformatf("ro_data/ro_frame changed to %h/%b away from an ro_clk falling edge",
                         ro_data, ro_frame));
      end
    end
    last_ro_clk = ro_clk;
    data_changed = 0;
    data_off_edge = 0;
  end

  task automatic report();
    $display("readout_receiver: %0d frames received, %0d compared, %0d skipped, %0d expected",
             frames_received, frames_compared, frames_skipped, expected_frames());
  endtask

endmodule

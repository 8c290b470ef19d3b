// Neighbor link port model

module link_port #(
  parameter string Side = "west",
  parameter string ReceiveFile = "nbr_w.hex",
  parameter string ExpectFile = "exp_tx_w.hex"
) (
  input  logic       clk_core,
  input  longint     core_edge,
  input  longint     edge_time_ps,
  input  bit         base_known,
  input  bit         base_aligned,
  input  bit         base_realign,
  input  int         base_count,
  input  bit         chip_reset_window,
  input  logic       test_mode,
  input  bit         test_window,
  input  bit         test_pins_checked,
  input  logic [3:0] tx,
  output logic [3:0] rx
);

  timeunit 1ns;
  timeprecision 1ps;

  import skiffwake_tb_pkg::*;

  localparam int Depth = 524288;

  typedef enum {Idle, InFrame, SkipBeat, Resync} decode_state_t;

  // Bit 8 marks a word that the file did not fill
  logic [8:0] receive_words [Depth];
  logic [8:0] expect_words [Depth];
  int receive_count = 0;
  int expect_count = 0;

  longint beat_zero = -1;
  bit     streaming = 0;
  bit     expecting = 0;
  int beats_checked = 0;

  bit tx_changed = 0;
  bit tx_off_edge = 0;

  decode_state_t state = Idle;
  logic [3:0] nibbles [9];
  int nibble_count = 0;
  int zero_run = 0;
  int frames = 0;
  int companions = 0;
  int requests = 0;
  int start_count = 0;

  initial begin
    rx = 4'h0;
    for (int i = 0; i < Depth; i++) begin
      receive_words[i] = 9'h100;
      expect_words[i] = 9'h100;
    end
    $readmemh(existing_case_file(ReceiveFile), receive_words);
    $readmemh(existing_case_file(ExpectFile), expect_words);
    while (receive_count < Depth && !receive_words[receive_count][8])
      receive_count++;
    while (expect_count < Depth && !expect_words[expect_count][8])
      expect_count++;
    $display("link_port %s: %0d receive beats, %0d expected transmit beats", Side, receive_count,
             expect_count);
  end

  // Drive a constant until the next stream start
  task automatic drive_constant(logic [3:0] value);
    streaming = 0;
    rx = value;
  endtask

  // Mark the beat grid of the receive stream and the transmit check
  task automatic start_stream(longint first_edge);
    beat_zero = first_edge;
    streaming = 1;
    expecting = 1;
  endtask

  // Drive each beat two nanoseconds after its phase-0 edge
  always @(posedge clk_core) begin
    if (streaming && beat_zero >= 0 && core_edge >= beat_zero && (core_edge - beat_zero) % 4 == 0)
      begin
        int beat;
        beat = int'((core_edge - beat_zero) / 4);
        #2;
        if (streaming) begin
          if (beat >= receive_count || receive_words[beat][4])
            rx = 4'h0;
          else
            rx = receive_words[beat][3:0];
        end
      end
  end

  // Record transmit pin changes
  always @(tx) begin
    tx_changed = 1;
    if (now_ps() != edge_time_ps)
      tx_off_edge = 1;
  end

  // Check the pins in the middle of every cycle
  always @(negedge clk_core) begin
    check_launch();
    check_expected();
    decode();
  end

  // Check that the launching register changes only at phase-0 edges
  task automatic check_launch();
    // The RTL ties the scan outputs low until the chains are stitched, so test mode reads 0.
    // A window marked for the netlists leaves the pins unchecked, because the stitched
    // chains drive them there.
    if (test_window) begin
      if (test_pins_checked && test_mode === 1'b1 && tx !== 4'h0)
        fail($sformatf("nbr_%s_tx is %h in test mode (cycle %0d)", Side, tx, core_edge));
      tx_changed = 0;
      tx_off_edge = 0;
      return;
    end

    if (tx_changed && base_known) begin
      if (!tx_off_edge && base_aligned && base_count % 4 == 0)
        ;
      else if (chip_reset_window && tx === 4'h0)
        ;
      else if (tx_off_edge)
        fail($sformatf("nbr_%s_tx changed to %h between clock edges (cycle %0d)", Side, tx,
                       core_edge));
      else if (!base_aligned)
        fail($sformatf("nbr_%s_tx changed to %h while the time base is not aligned (cycle %0d)",
                       Side, tx, core_edge));
      else
        fail($sformatf("nbr_%s_tx changed to %h at an edge of beat phase %0d (cycle %0d)", Side,
                       tx, base_count % 4, core_edge));
    end
    tx_changed = 0;
    tx_off_edge = 0;

    if (!chip_reset_window && $isunknown(tx))
      fail($sformatf("nbr_%s_tx is unknown (%b) in cycle %0d", Side, tx, core_edge));
    else if (!chip_reset_window && base_known && !base_aligned && tx !== 4'h0)
      fail($sformatf("nbr_%s_tx is %h while the time base is not aligned (cycle %0d)", Side, tx,
                     core_edge));
  endtask

  // Compare the phase-3 cycle of each beat with the expected stream
  task automatic check_expected();
    int beat;
    if (!expecting || test_window || core_edge < beat_zero || (core_edge - beat_zero) % 4 != 3)
      return;
    beat = int'((core_edge - beat_zero) / 4);
    if (beat >= expect_count || expect_words[beat][4])
      return;
    beats_checked++;
    if (tx !== expect_words[beat][3:0])
      fail($sformatf("nbr_%s_tx beat %0d (cycle %0d): expected %h, seen %h", Side, beat,
                     core_edge, expect_words[beat][3:0], tx));
  endtask

  // Decode the transmit stream and check the frame format
  task automatic decode();
    logic [3:0] nibble;
    logic [11:0] amplitude;

    // A frame cut by test mode is not decoded
    if (!base_known || test_window) begin
      state = Resync;
      zero_run = 0;
      return;
    end
    if (!base_aligned) begin
      state = Idle;
      return;
    end
    if (base_realign) begin
      // The frame in flight is abandoned, and the beat of the realign may still carry it
      state = SkipBeat;
      return;
    end
    if (base_count % 4 != 3)
      return;

    nibble = tx;
    if ($isunknown(nibble))
      return;
    case (state)
      SkipBeat: begin
        state = Idle;
      end

      Resync: begin
        zero_run = (nibble == 4'h0) ? zero_run + 1 : 0;
        if (zero_run >= 4)
          state = Idle;
      end

      Idle: begin
        if (nibble != 4'h0) begin
          if (!nibble[3]) begin
            fail($sformatf("nbr_%s_tx nibble %h outside a frame has no start bit (cycle %0d)",
                           Side, nibble, core_edge));
            state = Resync;
            zero_run = 0;
          end else begin
            nibbles[0] = nibble;
            nibble_count = 1;
            zero_run = 0;
            start_count = base_count - 3;
            state = InFrame;
          end
        end
      end

      InFrame: begin
        nibbles[nibble_count] = nibble;
        nibble_count++;
        zero_run = (nibble == 4'h0) ? zero_run + 1 : 0;
        if (zero_run >= 4) begin
          fail($sformatf("nbr_%s_tx frame cut short after %0d nibbles (cycle %0d)", Side,
                         nibble_count - zero_run, core_edge));
          state = Idle;
        end else if (nibble_count == 5) begin
          amplitude = {nibbles[1][0], nibbles[2], nibbles[3], nibbles[4][3:1]};
          if (amplitude == 12'd0) begin
            // An alignment request carries row 0, comp 0 and the stamp of the cycle before it
            if (nibbles[0][2] || nibbles[4][0] ||
                {nibbles[0][1:0], nibbles[1][3:1]} != 5'(start_count - 1))
              fail($sformatf("nbr_%s_tx request %h%h%h%h%h with a wrong row, comp or stamp (cycle %0d)",
                             Side, nibbles[0], nibbles[1], nibbles[2], nibbles[3], nibbles[4],
                             core_edge));
            requests++;
            state = Idle;
          end else if (!nibbles[4][0]) begin
            frames++;
            state = Idle;
          end
        end else if (nibble_count == 6) begin
          if (nibble == 4'h0 || nibble == 4'h8)
            fail($sformatf("nbr_%s_tx companion offset %h is not in -7..7 or is zero (cycle %0d)",
                           Side, nibble, core_edge));
        end else if (nibble_count == 9) begin
          amplitude = {nibbles[6], nibbles[7], nibbles[8]};
          if (amplitude == 12'd0)
            fail($sformatf("nbr_%s_tx companion with amplitude 0 (cycle %0d)", Side, core_edge));
          frames++;
          companions++;
          state = Idle;
        end
      end
    endcase
  endtask

  task automatic report();
    $display("link_port %s: %0d frames sent (%0d with companion), %0d requests, %0d beats compared",
             Side, frames, companions, requests, beats_checked);
    if (expecting && beat_zero >= 0 && core_edge < beat_zero + 4 * longint'(expect_count))
      $display("link_port %s: run ended at beat %0d of %0d expected beats", Side,
               (core_edge - beat_zero) / 4, expect_count);
  endtask

endmodule

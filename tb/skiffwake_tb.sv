// Skiffwake-PUR top-level testbench

module skiffwake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import skiffwake_tb_pkg::*;

  localparam int ScriptDepth = 65536;
  localparam longint FirstEdgePs = 10000;
  localparam longint SpiCycles = 450;
  localparam longint WaitFramesLimit = 200000;
  localparam longint SettleCycles = 8;
  localparam longint SyncSettleCycles = 6;
  localparam longint AdcFirstEdgePs = 13333;
  localparam longint AdcPeriodPs = 10000;

  localparam logic [3:0] OpEnd = 4'd0;
  localparam logic [3:0] OpWait = 4'd1;
  localparam logic [3:0] OpSpiWrite = 4'd2;
  localparam logic [3:0] OpSpiRead = 4'd3;
  localparam logic [3:0] OpViewSync = 4'd4;
  localparam logic [3:0] OpChipReset = 4'd5;
  localparam logic [3:0] OpLaneAlign = 4'd6;
  localparam logic [3:0] OpRxDrive = 4'd7;
  localparam logic [3:0] OpMeasureStart = 4'd8;
  localparam logic [3:0] OpMeasureStop = 4'd9;
  localparam logic [3:0] OpPrintReg = 4'd10;
  localparam logic [3:0] OpWaitFrames = 4'd11;
  localparam logic [3:0] OpStreamStart = 4'd12;
  localparam logic [3:0] OpTestMode = 4'd13;
  localparam logic [3:0] OpSpiAbort = 4'd14;
  localparam logic [3:0] OpSpiFastRead = 4'd15;

  localparam logic [6:0] AddrCtrl = 7'h01;

  // Chip pins
  logic        clk_core = 1'b0;
  logic        rst_n;
  logic        view_sync = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         adc_clk;
  wire  [39:0] adc_data;
  wire  [3:0]  nbr_w_rx;
  wire  [3:0]  nbr_w_tx;
  wire  [3:0]  nbr_e_rx;
  wire  [3:0]  nbr_e_tx;
  wire         ro_clk;
  wire  [3:0]  ro_data;
  wire         ro_frame;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  // Clock and time base model
  longint period_ps = 8695;
  longint core_edge = -1;
  longint edge_time_ps = 0;
  bit     base_known = 1;
  bit     base_aligned = 0;
  bit     base_realign = 0;
  int     base_count = 0;
  longint base_anchor = 0;
  longint sync_target = -1;
  longint last_sync_edge = -1;
  longint release_edge = -1;

  // Chip reset window that relaxes the output checks
  bit     chip_reset_window = 1;
  longint chip_window_end = -1;
  bit     first_release_done = 0;

  // Test mode window, which ends one cycle after the pin falls
  bit     test_window = 0;
  longint test_window_end = -1;
  bit     test_pins_checked = 1;

  // Scan shift, in which the readout and spi_miso follow the chains on a netlist
  wire    scan_window = test_window && scan_en === 1'b1;

  int     frames_received;

  skiffwake dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .view_sync (view_sync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .nbr_w_rx  (nbr_w_rx),
    .nbr_w_tx  (nbr_w_tx),
    .nbr_e_rx  (nbr_e_rx),
    .nbr_e_tx  (nbr_e_tx),
    .ro_clk    (ro_clk),
    .ro_data   (ro_data),
    .ro_frame  (ro_frame),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  adc_driver u_adc (
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  spi_master u_spi (
    .clk_core     (clk_core),
    .check_enable (first_release_done && !scan_window),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  link_port #(
    .Side        ("w"),
    .ReceiveFile ("nbr_w.hex"),
    .ExpectFile  ("exp_tx_w.hex")
  ) u_west (
    .clk_core          (clk_core),
    .core_edge         (core_edge),
    .edge_time_ps      (edge_time_ps),
    .base_known        (base_known),
    .base_aligned      (base_aligned),
    .base_realign      (base_realign),
    .base_count        (base_count),
    .chip_reset_window (chip_reset_window),
    .test_mode         (test_mode),
    .test_window       (test_window),
    .test_pins_checked (test_pins_checked),
    .tx                (nbr_w_tx),
    .rx                (nbr_w_rx)
  );

  link_port #(
    .Side        ("e"),
    .ReceiveFile ("nbr_e.hex"),
    .ExpectFile  ("exp_tx_e.hex")
  ) u_east (
    .clk_core          (clk_core),
    .core_edge         (core_edge),
    .edge_time_ps      (edge_time_ps),
    .base_known        (base_known),
    .base_aligned      (base_aligned),
    .base_realign      (base_realign),
    .base_count        (base_count),
    .chip_reset_window (chip_reset_window),
    .test_mode         (test_mode),
    .test_window       (test_window),
    .test_pins_checked (test_pins_checked),
    .tx                (nbr_e_tx),
    .rx                (nbr_e_rx)
  );

  readout_receiver u_readout (
    .clk_core        (clk_core),
    .core_edge       (core_edge),
    .edge_time_ps    (edge_time_ps),
    .reset_window    (chip_reset_window),
    .scan_window     (scan_window),
    .ro_clk          (ro_clk),
    .ro_frame        (ro_frame),
    .ro_data         (ro_data),
    .frames_received (frames_received)
  );

  function automatic longint edge_ps(longint index);
    return FirstEdgePs + index * period_ps;
  endfunction

  // Follow the chip's cycle counter from the view syncs that the script drives
  function automatic void step_time_base(longint index);
    base_realign = 0;
    if (sync_target == index) begin
      sync_target = -1;
      if (rst_n !== 1'b1) begin
        base_aligned = 0;
      end else if (release_edge >= 0 && index < release_edge + SyncSettleCycles) begin
        // A sync this close to the reset release may be lost in the reset synchronizer
        base_known = 0;
        base_aligned = 1;
        base_anchor = index;
      end else begin
        if (base_known && base_aligned && (index - base_anchor) % 64 != 0)
          base_realign = 1;
        base_known = 1;
        base_aligned = 1;
        base_anchor = index;
      end
    end
    base_count = base_aligned ? int'((index - base_anchor) % 64) : 0;

    if (chip_reset_window && chip_window_end >= 0 && index >= chip_window_end) begin
      chip_reset_window = 0;
      first_release_done = 1;
    end
    if (test_window && test_window_end >= 0 && index >= test_window_end)
      test_window = 0;
  endfunction

  // Assert the power-on reset with a falling edge, because the SPI domain has no clock during it
  initial #1 rst_n = 1'b0;

  // Generate clk_core and stop a run that does not end
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ps = longint'(text.atoreal() * 1000.0);
    $display("clk_core period %0d ps", period_ps);
    for (longint index = 0; ; index++) begin
      wait_until_ps(edge_ps(index));
      if (index >= CycleLimit) begin
        abort_run($sformatf("watchdog: no END after %0d cycles", CycleLimit));
      end
      core_edge = index;
      edge_time_ps = edge_ps(index);
      step_time_base(index);
      clk_core = 1'b1;
      wait_until_ps(edge_ps(index) + period_ps / 2);
      clk_core = 1'b0;
    end
  end

  // Scenario player
  logic [32:0] script [ScriptDepth];
  int          script_words = 0;
  longint      command_edge = 0;
  longint      measure_edge = -1;

  function automatic string label_name(int label);
    case (label)
      0: return "edge_delivered_west";
      1: return "edge_dropped_west";
      2: return "edge_delivered_east";
      3: return "edge_dropped_east";
      4: return "overrun";
      5: return "cluster_drop";
      default: return "";
    endcase
  endfunction

  function automatic longint adc_edges_before(longint time_ps);
    if (time_ps < AdcFirstEdgePs)
      return 0;
    return (time_ps - AdcFirstEdgePs) / AdcPeriodPs + 1;
  endfunction

  // Wait for the edge that starts a command and the input delay after it
  task automatic at_edge(longint index, longint delay_ps = 1000);
    wait_until_ps(edge_ps(index) + delay_ps);
  endtask

  task automatic spi_access(bit read, logic [6:0] address, logic [15:0] write_data,
                            output logic [15:0] read_data, input real half_period = 50.0,
                            input int rises = 32);
    at_edge(command_edge);
    if (test_mode !== 1'b0)
      fail($sformatf("SPI access at cycle %0d in test mode", command_edge));
    u_spi.transfer(read, address, write_data, read_data, half_period, rises);
    command_edge += SpiCycles;
  endtask

  task automatic chip_reset(longint cycles);
    at_edge(command_edge);
    rst_n = 1'b0;
    base_aligned = 0;
    base_known = 1;
    sync_target = -1;
    chip_reset_window = 1;
    chip_window_end = -1;
    command_edge += cycles;
    at_edge(command_edge);
    rst_n = 1'b1;
    release_edge = command_edge;
    chip_window_end = command_edge + SettleCycles;
  endtask

  task automatic lane_align(logic [15:0] ctrl_base);
    logic [15:0] capture [2];
    logic [3:0] phase;
    logic [15:0] ctrl;
    for (int lane = 0; lane < 4; lane++) begin
      spi_access(1, 7'(8 + 2 * lane), 16'h0, capture[0]);
      spi_access(1, 7'(9 + 2 * lane), 16'h0, capture[1]);
      if ({capture[0][9:0], capture[1][9:0]} === {10'h2AA, 10'h155})
        phase[lane] = 1'b0;
      else if ({capture[0][9:0], capture[1][9:0]} === {10'h155, 10'h2AA})
        phase[lane] = 1'b1;
      else begin
        phase[lane] = 1'b0;
        fail($sformatf("lane %0d capture pair %h %h is not the test pattern 2AA/155", lane,
                       capture[0], capture[1]));
      end
    end
    ctrl = (ctrl_base & 16'hFF0F) | {8'h00, phase, 4'h0};
    $display("%0.3f ns  lane phases %b, CTRL = %h", $realtime, phase, ctrl);
    spi_access(0, AddrCtrl, ctrl, capture[0]);
  endtask

  task automatic finish_run();
    u_west.report();
    u_east.report();
    u_readout.report();
    $display("FIGURE cycles %0d", command_edge);
    if (frames_received < u_readout.expected_frames())
      abort_run($sformatf("only %0d of %0d expected readout frames arrived", frames_received,
                          u_readout.expected_frames()));
    else if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;

    // Hold the player while the simulator closes the run
    wait (1'b0);
  endtask

  initial begin
    string       test;
    int          index;
    logic [31:0] word;
    logic [31:0] check;
    logic [15:0] read_data;
    logic [6:0]  address;
    longint      limit;

    if (!$value$plusargs("test=%s", test)) begin
      abort_run("no +test=NAME given");
      wait (1'b0);
    end

    // Load the script
    for (int i = 0; i < ScriptDepth; i++)
      script[i] = {1'b1, 32'h0};
    $readmemh(existing_case_file("script.hex"), script);
    while (script_words < ScriptDepth && !script[script_words][32])
      script_words++;
    $display("test %s: %0d script words", test, script_words);

    // Release the power-on reset unless the script starts with its own
    if (script_words == 0 || script[0][31:28] != OpChipReset) begin
      at_edge(0);
      rst_n = 1'b1;
      release_edge = 0;
      chip_window_end = SettleCycles;
    end

    index = 0;
    forever begin
      if (index >= script_words) begin
        abort_run("script ends without END");
        wait (1'b0);
      end
      word = script[index][31:0];
      wait_until_ps(edge_ps(command_edge));
      address = word[22:16];

      case (word[31:28])
        OpEnd: begin
          $display("%0.3f ns  cycle %0d  command %0d  END", $realtime, command_edge, index);
          finish_run();
        end

        OpWait: begin
          $display("%0.3f ns  cycle %0d  command %0d  WAIT %0d", $realtime, command_edge, index,
                   word[27:0]);
          command_edge += longint'(word[27:0]);
        end

        OpSpiWrite: begin
          $display("%0.3f ns  cycle %0d  command %0d  SPI_WRITE %02h = %04h", $realtime,
                   command_edge, index, address, word[15:0]);
          spi_access(0, address, word[15:0], read_data);
        end

        OpSpiRead: begin
          index++;
          check = script[index][31:0];
          $display("%0.3f ns  cycle %0d  command %0d  SPI_READ %02h mask %04h expect %04h",
                   $realtime, command_edge, index - 1, address, check[31:16], check[15:0]);
          spi_access(1, address, 16'h0, read_data);
          if ((read_data & check[31:16]) !== (check[15:0] & check[31:16]))
            fail($sformatf("SPI_READ %02h (command %0d): expected %04h under mask %04h, read %04h",
                           address, index - 1, check[15:0], check[31:16], read_data));
        end

        OpViewSync: begin
          $display("%0.3f ns  cycle %0d  command %0d  VIEW_SYNC", $realtime, command_edge, index);
          at_edge(command_edge);
          view_sync = 1'b1;
          sync_target = command_edge + 2;
          last_sync_edge = command_edge;
          command_edge += 1;
          at_edge(command_edge);
          view_sync = 1'b0;
        end

        OpChipReset: begin
          $display("%0.3f ns  cycle %0d  command %0d  CHIP_RESET %0d", $realtime, command_edge,
                   index, word[27:0]);
          chip_reset(longint'(word[27:0]));
        end

        OpLaneAlign: begin
          $display("%0.3f ns  cycle %0d  command %0d  LANE_ALIGN %04h", $realtime, command_edge,
                   index, word[15:0]);
          lane_align(word[15:0]);
        end

        OpRxDrive: begin
          $display("%0.3f ns  cycle %0d  command %0d  RX_DRIVE %s %h", $realtime, command_edge,
                   index, word[16] ? "east" : "west", word[3:0]);
          at_edge(command_edge);
          if (word[16])
            u_east.drive_constant(word[3:0]);
          else
            u_west.drive_constant(word[3:0]);
        end

        OpMeasureStart: begin
          $display("%0.3f ns  cycle %0d  command %0d  MEASURE_START", $realtime, command_edge,
                   index);
          measure_edge = command_edge;
        end

        OpMeasureStop: begin
          real elapsed_us;
          longint samples;
          $display("%0.3f ns  cycle %0d  command %0d  MEASURE_STOP", $realtime, command_edge,
                   index);
          if (measure_edge < 0 || command_edge <= measure_edge) begin
            fail("MEASURE_STOP without an earlier MEASURE_START");
          end else begin
            samples = 4 * (adc_edges_before(edge_ps(command_edge)) -
                           adc_edges_before(edge_ps(measure_edge)));
            elapsed_us = real'(edge_ps(command_edge) - edge_ps(measure_edge)) / 1.0e6;
            $display("FIGURE sustained_msps %0.1f", real'(samples) / elapsed_us);
          end
        end

        OpPrintReg: begin
          string name;
          name = label_name(int'(word[7:0]));
          $display("%0.3f ns  cycle %0d  command %0d  PRINT_REG %02h", $realtime, command_edge,
                   index, address);
          check = 32'h0;
          if (word[8]) begin
            index++;
            check = script[index][31:0];
          end
          spi_access(1, address, 16'h0, read_data);
          if (name == "")
            fail($sformatf("PRINT_REG label %0d is not defined", word[7:0]));
          else
            $display("FIGURE %s %0d", name, read_data);
          if ((read_data & check[31:16]) !== (check[15:0] & check[31:16]))
            fail($sformatf("PRINT_REG %02h: expected %h under mask %h, read %h", address,
                           check[15:0], check[31:16], read_data));
        end

        OpWaitFrames: begin
          $display("%0.3f ns  cycle %0d  command %0d  WAIT_FRAMES %0d", $realtime, command_edge,
                   index, word[15:0]);
          limit = command_edge + WaitFramesLimit;
          while (frames_received < int'(word[15:0])) begin
            if (command_edge >= limit) begin
              abort_run($sformatf("WAIT_FRAMES %0d: %0d frames after %0d cycles", word[15:0],
                                  frames_received, WaitFramesLimit));
              wait (1'b0);
            end
            command_edge++;
            wait_until_ps(edge_ps(command_edge));
          end
        end

        OpStreamStart: begin
          $display("%0.3f ns  cycle %0d  command %0d  STREAM_START (beat 0 at cycle %0d)",
                   $realtime, command_edge, index, last_sync_edge + 2);
          if (last_sync_edge < 0)
            fail("STREAM_START without an earlier VIEW_SYNC");
          else if (last_sync_edge + 2 < command_edge)
            $display("note: beat 0 lies %0d cycles before STREAM_START", command_edge -
                     last_sync_edge - 2);
          u_west.start_stream(last_sync_edge + 2);
          u_east.start_stream(last_sync_edge + 2);
        end

        OpTestMode: begin
          string mode;
          mode = "";
          if (word[0] && word[2])
            mode = {mode, ", shift"};
          if (word[0] && word[1])
            mode = {mode, ", transmit pins unchecked"};
          $display("%0.3f ns  cycle %0d  command %0d  TEST_MODE %0d%s", $realtime, command_edge,
                   index, word[0], mode);
          at_edge(command_edge);
          test_mode = word[0];
          scan_en = word[0] & word[2];
          // A second TEST_MODE 1 keeps the window open and changes only its checks
          if (word[0]) begin
            test_window = 1;
            test_window_end = -1;
            test_pins_checked = !word[1];
          end else begin
            test_window_end = command_edge + 1;
          end
        end

        OpSpiAbort: begin
          int rises;
          index++;
          rises = int'(script[index][5:0]);
          $display("%0.3f ns  cycle %0d  command %0d  SPI_ABORT %s %02h after %0d rises",
                   $realtime, command_edge, index - 1, word[23] ? "read" : "write", address,
                   rises);
          if (rises < 1 || rises > 31)
            fail($sformatf("SPI_ABORT with %0d rises", rises));
          spi_access(word[23], address, word[15:0], read_data, 50.0, rises);
        end

        OpSpiFastRead: begin
          real half_period;
          index++;
          check = script[index][31:0];
          half_period = real'(word[15:0]) / 1000.0;
          $display("%0.3f ns  cycle %0d  command %0d  SPI_FAST_READ %02h half period %0.3f ns",
                   $realtime, command_edge, index - 1, address, half_period);
          spi_access(1, address, 16'h0, read_data, half_period);
          if ((read_data & check[31:16]) !== (check[15:0] & check[31:16]))
            fail($sformatf("SPI_FAST_READ %02h: expected %04h under mask %04h, read %04h",
                           address, check[15:0], check[31:16], read_data));
        end

        default: begin
          abort_run($sformatf("unknown command %08h at word %0d", word, index));
          wait (1'b0);
        end
      endcase
      index++;
    end
  end

endmodule

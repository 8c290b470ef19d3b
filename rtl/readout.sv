// View readout
module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [5:0]   view,
  input  logic         sync_pulse,
  input  logic         aligned,
  input  logic         counting_enabled,
  input  logic [3:0]   event_valid,
  output logic         count_allow,
  output logic [6:0]   backlog,
  output logic [15:0]  overrun_count,
  output logic [7:0]   drain_req,
  output logic [8:0]   drain_addr,
  input  logic [7:0]   drain_valid,
  input  logic [255:0] drain_data,
  output logic         ro_clk,
  output logic [3:0]   ro_data,
  output logic         ro_frame
);

  // flag a full ring
  logic ring_full;
  logic view_done;
  logic view_drained;
  logic aligned_q;

  // The backlog register takes a completed view one cycle after the view changes, so the sync cycle itself
  // looks ahead to keep the new view out of an undrained slot.
  assign ring_full   = backlog[6] | (view_done & (backlog == 7'd63));
  assign count_allow = counting_enabled & ~ring_full;

  // the first sync after alignment only starts view 0
  assign view_done = sync_pulse & aligned_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else begin
      aligned_q <= aligned;
    end
  end

  // count completed views not yet drained
  logic backlog_up;

  // A view that ends while the ring is full still counts, so every undrained view keeps its own slot and the
  // oldest stays at view - backlog. Such a view holds no counts and drains as a frame of zeros.
  assign backlog_up = view_done & (backlog != 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= 7'd0;
    end else if (backlog_up && !view_drained) begin
      backlog <= backlog + 7'd1;
    end else if (view_drained && !backlog_up) begin
      backlog <= backlog - 7'd1;
    end
  end

  // count cycles since the last sync, saturating at 128
  logic [7:0] since_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_sync <= 8'd0;
    end else if (sync_pulse) begin
      since_sync <= 8'd1;
    end else if (!since_sync[7]) begin
      since_sync <= since_sync + 8'd1;
    end
  end

  // register events refused by a full ring
  logic [3:0] overrun_events;
  logic [2:0] overrun_step;
  logic [16:0] overrun_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_events <= 4'd0;
    end else begin
      overrun_events <= event_valid & {4{counting_enabled & ring_full}};
    end
  end

  // add them to the saturating overrun counter
  assign overrun_step = {2'd0, overrun_events[0]} + {2'd0, overrun_events[1]} + {2'd0, overrun_events[2]} + {2'd0, overrun_events[3]};
  assign overrun_sum  = {1'b0, overrun_count} + {14'd0, overrun_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else if (overrun_sum[16]) begin
      overrun_count <= 16'hFFFF;
    end else begin
      overrun_count <= overrun_sum[15:0];
    end
  end

  // toggle the forwarded clock, outputs change where it falls
  // The port registers take the core reset, so that ro_clk runs through a
  // datapath reset, and the outputs fall to zero at the next falling edge.
  logic step;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ro_clk <= 1'b0;
    end else begin
      ro_clk <= ~ro_clk;
    end
  end

  assign step = ro_clk;

  // pick the oldest undrained view, then start its frame in the next cycle
  logic       active;
  logic       start;
  logic       drain_due;
  logic [5:0] start_view;

  assign drain_due = (backlog >= 7'd2) | ((backlog == 7'd1) & since_sync[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start      <= 1'b0;
      start_view <= 6'd0;
    end else begin
      start      <= ~active & ~start & ~ro_frame & counting_enabled & ~sync_pulse & drain_due;
      start_view <= view - backlog[5:0];
    end
  end

  // step through the frame (header at nibbles 0..7, word w at 8w+8..8w+15)
  logic [9:0]  nibble;
  logic        last_nibble;
  logic        word_end;
  logic [31:0] shift;
  logic [31:0] next_word;
  logic        next_ready;
  logic [5:0]  drain_view;
  logic [15:0] seq;

  assign last_nibble = (nibble == 10'd519);
  assign word_end    = (nibble[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      nibble     <= 10'd0;
      shift      <= 32'd0;
      drain_view <= 6'd0;
      seq        <= 16'd0;
    end else if (start) begin
      active     <= 1'b1;
      nibble     <= 10'd0;
      shift      <= {8'hA5, 2'b00, start_view, seq};
      drain_view <= start_view;
      seq        <= seq + 16'd1;
    end else if (active && step) begin
      nibble <= nibble + 10'd1;
      if (last_nibble) begin
        active <= 1'b0;
      end
      if (word_end) begin
        shift <= next_word;
      end else begin
        shift <= {shift[27:0], 4'd0};
      end
    end
  end

  // drive the outputs on falling ro_clk edges
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ro_data  <= 4'd0;
      ro_frame <= 1'b0;
    end else if (step) begin
      ro_data  <= active ? shift[31:28] : 4'd0;
      ro_frame <= active;
    end
  end

  // fetch words in frame order: memory 0..7, bins 0..7
  logic [6:0] fetch_index;
  logic       fetch_busy;
  logic       fetch_issue;
  logic       fetch_capture;
  logic       word_taken;

  assign fetch_issue   = active & ~next_ready & ~fetch_busy & ~fetch_index[6];
  assign fetch_capture = fetch_busy & (|drain_valid);
  assign word_taken    = active & step & word_end & ~last_nibble;
  assign view_drained  = fetch_capture & (fetch_index[5:0] == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= 7'd0;
      fetch_busy  <= 1'b0;
      drain_req   <= 8'd0;
      drain_addr  <= 9'd0;
    end else begin
      drain_req <= 8'd0;
      if (start) begin
        fetch_index <= 7'd0;
      end else if (fetch_issue) begin
        fetch_busy                  <= 1'b1;
        drain_req[fetch_index[5:3]] <= 1'b1;
        drain_addr                  <= {drain_view, fetch_index[2:0]};
      end else if (fetch_capture) begin
        fetch_busy  <= 1'b0;
        fetch_index <= fetch_index + 7'd1;
      end
    end
  end

  // buffer the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word  <= 32'd0;
      next_ready <= 1'b0;
    end else if (start) begin
      next_ready <= 1'b0;
    end else if (fetch_capture) begin
      next_word  <= drain_data[32*fetch_index[5:3] +: 32];
      next_ready <= 1'b1;
    end else if (word_taken) begin
      next_ready <= 1'b0;
    end
  end

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  // They are off in test mode, where the flops hold whatever a shift or a scan
  // pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // check output timing and word supply
  output_on_falling_edge: assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
    (ro_data != $past(ro_data)) || (ro_frame != $past(ro_frame)) |-> $past(ro_clk));

  // The words come from memories on other group clocks.
  word_in_time: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    word_taken |-> next_ready);

  capture_before_take: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(fetch_capture && word_taken));

  /* verilator lint_on SYNCASYNCNET */

endmodule

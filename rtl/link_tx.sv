// Neighbor link transmitter
module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        test_mode,
  input  logic [5:0]  cycle,
  input  logic        aligned,
  input  logic        realign,
  input  logic        link_aligned,
  input  logic        aligning,
  input  logic        request,
  input  logic        ev_valid,
  input  logic        ev_row,
  input  logic [11:0] ev_amp,
  input  logic [5:0]  ev_stamp,
  output logic [1:0]  sent,
  output logic [11:0] sent_stamp,
  output logic [1:0]  dropped,
  output logic [3:0]  tx_pins
);

  localparam int MAX_WAIT = 20;
  localparam int COMPANION_LATE = 4;
  localparam int COMPANION_SPREAD = 7;
  localparam int HOLD_OFF = 9;
  localparam int IDLE_BEATS = 4;
  localparam int REQUEST_PERIOD = 16;

  // Every decision is taken in the cycle before the phase-0 edge it launches at.
  // An event reaches the transmitter in its stamp cycle, so it is pending from
  // the next cycle and can leave in the frame launched at that edge.
  logic       beat_edge;
  logic [5:0] next_cycle;

  assign beat_edge = aligned & (cycle[1:0] == 2'd3);
  assign next_cycle = cycle + 6'd1;

  logic [1:0]  slot_valid;
  logic [11:0] slot_amp [2];
  logic [5:0]  slot_stamp [2];

  logic        arrive;
  logic        accept;
  logic        arrive_drop;
  logic        take;
  logic [1:0]  pend_valid;
  logic [11:0] pend_amp [2];
  logic [5:0]  pend_stamp [2];
  logic [3:0]  hold;

  // After the receiver aligns in cycle T, take only events stamped T+9 or
  // later. A neighbor event within the largest window (7) of such an event
  // then leaves in a frame that starts after T, which the receiver takes.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold <= 4'(HOLD_OFF);
    end else if (!link_aligned) begin
      hold <= 4'(HOLD_OFF);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  assign accept = link_aligned & (hold == 4'd0);

  // check an arrival against the slots as they stand
  assign arrive = ev_valid & aligned & dp_rst_n;
  assign arrive_drop = arrive & (!accept | slot_valid[ev_row]);
  assign take = arrive & accept & !slot_valid[ev_row];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pend_valid[r] = slot_valid[r];
      pend_amp[r] = slot_amp[r];
      pend_stamp[r] = slot_stamp[r];
      if (take && ev_row == 1'(r)) begin
        pend_valid[r] = 1'b1;
        pend_amp[r] = ev_amp;
        pend_stamp[r] = ev_stamp;
      end
    end
  end

  logic       active;
  logic       requesting;
  logic [3:0] beat;
  logic       has_companion;
  logic       first_row;
  logic [5:0] first_stamp;
  logic [11:0] first_amp;
  logic [3:0] offset;
  logic [11:0] second_amp;
  logic [3:0] tx_q;
  logic       last;
  logic       free;

  // end the frame after nibble 4, or after nibble 8 with a companion
  assign last = active & ((beat == 4'd4 && !has_companion) || beat == 4'd8);
  assign free = !active | last;

  logic [1:0] stale;
  logic [1:0] live;
  logic       opportunity;
  logic       start;
  logic       pick;
  logic [5:0] pend_age [2];
  logic [2:0] quiet;
  logic [3:0] wait_beats;
  logic       start_request;

  // drop stale events, then start a frame with the larger one
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pend_age[r] = next_cycle - pend_stamp[r];
      stale[r] = pend_valid[r] & (pend_age[r] > 6'(MAX_WAIT));
      live[r] = pend_valid[r] & !stale[r];
    end
  end

  assign opportunity = beat_edge & free & link_aligned;
  assign start = opportunity & (quiet == 3'd0) & (|live);
  assign start_request = beat_edge & free & !link_aligned & !aligning & (wait_beats == 4'd0);

  // send idle beats before the next frame once the neighbor asks to align
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      quiet <= '0;
    end else if (request) begin
      quiet <= 3'(IDLE_BEATS);
    end else if (beat_edge && free && quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  // While the receiver is unaligned, send idle beats after the frame in flight
  // and then a request every 16 beats. The request is a base frame of amplitude
  // 0 stamped one cycle before it starts, so it passes the neighbor's stamp check.
  // No request starts in the cycle in which the receiver aligns.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wait_beats <= 4'(IDLE_BEATS);
    end else if (link_aligned || realign) begin
      wait_beats <= 4'(IDLE_BEATS);
    end else if (beat_edge) begin
      if (start_request) begin
        wait_beats <= 4'(REQUEST_PERIOD - 1);
      end else if (active && !requesting && !last) begin
        wait_beats <= 4'(IDLE_BEATS);
      end else if (wait_beats != 4'd0) begin
        wait_beats <= wait_beats - 4'd1;
      end
    end
  end
  assign pick = live[1] & (!live[0] | pend_amp[1] > pend_amp[0]);

  logic       companion_edge;
  logic       other;
  logic [5:0] frame_start;
  logic [5:0] lateness;
  logic [5:0] spread;
  logic       late_ok;
  logic       spread_ok;
  logic       companion;

  // add the other row as companion if it was pending in time and close in stamp
  assign companion_edge = beat_edge & active & !requesting & (beat == 4'd3);
  assign other = !first_row;
  assign frame_start = next_cycle - 6'd16;
  assign lateness = slot_stamp[other] - frame_start;
  assign spread = slot_stamp[other] - first_stamp;
  assign late_ok = (lateness < 6'd32) | (lateness >= 6'(64 - COMPANION_LATE));
  assign spread_ok = (spread != 6'd0) & ((spread <= 6'(COMPANION_SPREAD)) | (spread >= 6'(64 - COMPANION_SPREAD)));
  assign companion = companion_edge & link_aligned & slot_valid[other] & late_ok & spread_ok;

  // A slot takes an event's fields whenever one arrives for its row while the slot is empty, even if the
  // event is then dropped. The slot stays empty in that case, so the fields are never read.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_amp[0] <= '0;
      slot_amp[1] <= '0;
      slot_stamp[0] <= '0;
      slot_stamp[1] <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (ev_valid && ev_row == 1'(r) && !slot_valid[r]) begin
          slot_amp[r] <= ev_amp;
          slot_stamp[r] <= ev_stamp;
        end
      end
    end
  end

  // update the slots and report sent events
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_valid <= '0;
      sent <= '0;
      sent_stamp <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        slot_valid[r] <= pend_valid[r];
        sent[r] <= 1'b0;

        if (opportunity) begin
          slot_valid[r] <= live[r] & !(start && pick == 1'(r));
        end

        if (!link_aligned) begin
          slot_valid[r] <= 1'b0;
        end

        if (start && pick == 1'(r)) begin
          sent[r] <= 1'b1;
          sent_stamp[6*r +: 6] <= pend_stamp[r];
        end

        if (companion && other == 1'(r)) begin
          slot_valid[r] <= 1'b0;
          sent[r] <= 1'b1;
          sent_stamp[6*r +: 6] <= slot_stamp[r];
        end
      end
    end
  end

  // count drops of this cycle, and waiting events when alignment is lost
  always_comb begin
    dropped = 2'(arrive_drop);
    if (opportunity) begin
      dropped = dropped + 2'(stale[0]) + 2'(stale[1]);
    end
    if (!link_aligned) begin
      dropped = dropped + 2'(slot_valid[0]) + 2'(slot_valid[1]);
    end
  end

  // The serializer runs on the chip reset only, so a frame in flight finishes
  // through a datapath reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      requesting <= 1'b0;
      beat <= '0;
      has_companion <= 1'b0;
      first_row <= 1'b0;
      first_stamp <= '0;
      first_amp <= '0;
      offset <= '0;
      second_amp <= '0;
      tx_q <= '0;
    end else if (realign) begin
      active <= 1'b0;
    end else if (beat_edge) begin
      if (start) begin
        active <= 1'b1;
        requesting <= 1'b0;
        beat <= 4'd0;
        has_companion <= 1'b0;
        first_row <= pick;
        first_stamp <= pend_stamp[pick];
        first_amp <= pend_amp[pick];
        tx_q <= {1'b1, pick, pend_stamp[pick][4:3]};
      end else if (start_request) begin
        active <= 1'b1;
        requesting <= 1'b1;
        beat <= 4'd0;
        has_companion <= 1'b0;
        first_row <= 1'b0;
        first_stamp <= cycle;
        first_amp <= '0;
        tx_q <= {2'b10, cycle[4:3]};
      end else if (active && !last) begin
        beat <= beat + 4'd1;
        case (beat)
          4'd0: tx_q <= {first_stamp[2:0], first_amp[11]};
          4'd1: tx_q <= first_amp[10:7];
          4'd2: tx_q <= first_amp[6:3];
          4'd3: tx_q <= {first_amp[2:0], companion};
          4'd4: tx_q <= offset;
          4'd5: tx_q <= second_amp[11:8];
          4'd6: tx_q <= second_amp[7:4];
          default: tx_q <= second_amp[3:0];
        endcase

        if (beat == 4'd3) begin
          has_companion <= companion;
          offset <= spread[3:0];
          second_amp <= slot_amp[other];
        end
      end else begin
        active <= 1'b0;
        tx_q <= 4'd0;
      end
    end
  end

  assign tx_pins = tx_q;

  // The checks are off in test mode, where the flops hold whatever a shift or a
  // scan pattern left.

  // start no event frame while the receiver is unaligned
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) (sent != 2'b00) |-> $past(link_aligned))
    else $error("link transmitter sent an event while unaligned");

  // Take no event in the nine cycles from alignment on. The events and the time
  // base come from other group clocks, which a shift steps apart from this one.
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) take |-> $past(link_aligned, HOLD_OFF))
    else $error("link transmitter took an event too soon after alignment");

  // keep each slot's fields until an event arrives for its empty row
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode)
    !$past(ev_valid && !ev_row && !slot_valid[0]) |-> $stable(slot_amp[0]) && $stable(slot_stamp[0]))
    else $error("link transmitter slot 0 changed without an arrival");

  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode)
    !$past(ev_valid && ev_row && !slot_valid[1]) |-> $stable(slot_amp[1]) && $stable(slot_stamp[1]))
    else $error("link transmitter slot 1 changed without an arrival");

  // launch only at edges that begin a phase-0 cycle
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !$stable(tx_q) |-> cycle[1:0] == 2'd0)
    else $error("link transmitter changed outside beat phase 0");

endmodule

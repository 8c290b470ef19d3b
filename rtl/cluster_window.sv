// Cluster window of one column
module cluster_window #(
  parameter bit EDGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  window,
  input  logic [5:0]  view,
  input  logic        in_valid,
  input  logic        in_row,
  input  logic [11:0] in_amp,
  input  logic        in_view,
  input  logic        in_count,
  input  logic        in_delivered,
  output logic [1:0]  max_valid,
  output logic [23:0] max_amp,
  output logic [7:0]  max_pos,
  output logic        col_valid,
  output logic        col_row,
  output logic [11:0] col_amp,
  output logic [1:0]  dmax_valid,
  output logic [23:0] dmax_amp,
  output logic [7:0]  dmax_pos,
  output logic        dcol_valid,
  output logic        dcol_row,
  output logic [11:0] dcol_amp,
  input  logic [7:0]  look_pos,
  output logic [1:0]  look_sender,
  output logic [13:0] look_fwd,
  input  logic [7:0]  dlook_pos,
  output logic [1:0]  dlook_sender,
  output logic [13:0] dlook_fwd,
  output logic        dec_valid,
  output logic        dec_row,
  output logic [11:0] dec_amp,
  output logic        dec_delivered,
  input  logic        dec_winner,
  input  logic        res_add,
  input  logic        res_sender,
  input  logic [6:0]  res_fwd,
  input  logic [3:0]  bc_valid,
  input  logic [27:0] bc_fwd,
  output logic        send_valid,
  output logic [11:0] send_amount,
  output logic [6:0]  send_fwd,
  input  logic [5:0]  land_valid,
  input  logic [23:0] land_pos,
  input  logic [71:0] land_amount,
  output logic        out_valid,
  output logic        out_row,
  output logic [11:0] out_sum,
  output logic [5:0]  out_view
);

  // Index k of the shift register holds the event of age 41 + k. Indices 0 to
  // 14 form the window around index 7, which is decided. The group leaders are
  // registered at index 8, the row and column maxima at 9, where the target is
  // found, and the forward event is found at 10. A sender's sum is read at 12
  // and lands one cycle later at index 13 plus its forward distance, which
  // reaches indices 5 to 20. A counted event leaves from index 21 (age 62).
  localparam int SPAN = 15;
  localparam int CENTER = 7;
  localparam int GROUP = 8;
  localparam int LAG = 5;
  localparam int DECIDE = CENTER + 2;
  localparam int RESOLVE = DECIDE + 1;
  localparam int READ = RESOLVE + 2;
  localparam int LAST = SPAN + LAG + 1;
  localparam int PORTS = 6;
  localparam int FWD = 7;

  // Forward events are kept while the event can still be a target, up to
  // index 17, since a target found at window index p sits at p + 3 when its
  // forward event is looked up.
  localparam int FIRST_FWD = RESOLVE + 1;
  localparam int LAST_FWD = SPAN + 2;

  function automatic int gt_length(input int distance);
    return (distance == GROUP - 1) ? 1 : SPAN - distance;
  endfunction

  function automatic int gt_base(input int distance);
    int base;
    base = 0;
    for (int d = 1; d < distance; d++) begin
      base += gt_length(d);
    end
    return base;
  endfunction

  localparam int GT_BITS = gt_base(GROUP);

  // mark the comparison bits that travel with the event at index k
  function automatic logic [GT_BITS-1:0] gt_at(input int k);
    logic [GT_BITS-1:0] mask;
    mask = '0;
    for (int d = 1; d < GROUP; d++) begin
      if (k < gt_length(d)) begin
        mask[gt_base(d) + k] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [SPAN-1:0]    valid_q;
  logic [LAST:0]      row_q;
  logic [DECIDE:0]    count_q;
  logic [LAST:0]      view_q;
  logic [11:0]        amp_q [SPAN];
  logic [11:0]        sum_q [LAG+1:LAST];
  logic [LAST:DECIDE+1] winner_q;
  logic [LAST:DECIDE+1] kept_q;
  logic [GT_BITS-1:0] gt_q;
  logic [GT_BITS-1:0] gt_next;
  logic [SPAN-1:0]    deliv_q;
  logic [SPAN-1:0]    in_window;
  logic [11:0]        cur_sum [LAG:LAST-1];
  logic [11:0]        next_sum [LAG+1:LAST];
  logic [LAST_FWD:SPAN]   late_q;
  logic [LAST_FWD:FIRST_FWD] sender_q;
  logic [FWD-1:0]     fwd_q [FIRST_FWD:LAST_FWD];
  logic [FWD-1:0]     fwd_next [FIRST_FWD:LAST_FWD];
  logic               add_q;
  logic [LAST_FWD:FIRST_FWD] holds;

  // compare the new event with the seven events ahead of it
  always_comb begin
    for (int d = 1; d < GROUP; d++) begin
      gt_next[gt_base(d)] = in_amp > amp_q[d-1];

      for (int k = 1; k < gt_length(d); k++) begin
        gt_next[gt_base(d) + k] = gt_q[gt_base(d) + k - 1];
      end
    end
  end

  // move the valid bits, counted event flags and winner flags every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      kept_q <= '0;
      winner_q <= '0;
    end else begin
      valid_q <= {valid_q[SPAN-2:0], in_valid};
      kept_q <= {kept_q[LAST-1:DECIDE+1], valid_q[DECIDE] & count_q[DECIDE]};
      winner_q <= {winner_q[LAST-1:DECIDE+1], dec_winner & count_q[DECIDE]};
    end
  end

  // Stage 0 takes the FIFO head in every cycle, because the release compare
  // behind in_valid is too deep for a gate enable. Every later stage loads
  // only when a valid event enters it, so an empty stage keeps a stale event
  // that nothing reads without its valid bit. Past the decision only the
  // counted events carry their sum, row and view on to the exit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SPAN; k++) begin
        amp_q[k] <= '0;
        row_q[k] <= 1'b0;
        for (int d = 1; d < GROUP; d++) begin
          if (k < gt_length(d)) begin
            gt_q[gt_base(d) + k] <= 1'b0;
          end
        end
      end
      for (int k = 0; k <= DECIDE; k++) begin
        count_q[k] <= 1'b0;
      end
      for (int k = SPAN; k <= LAST; k++) begin
        row_q[k] <= 1'b0;
      end
      for (int k = 0; k <= LAST; k++) begin
        view_q[k] <= 1'b0;
      end
      for (int k = LAG + 1; k <= LAST; k++) begin
        sum_q[k] <= '0;
      end
    end else begin
      amp_q[0] <= in_amp;
      row_q[0] <= in_row;
      count_q[0] <= in_count;
      view_q[0] <= in_view;
      for (int d = 1; d < GROUP; d++) begin
        gt_q[gt_base(d)] <= gt_next[gt_base(d)];
      end

      for (int k = 1; k < SPAN; k++) begin
        if (valid_q[k-1]) begin
          amp_q[k] <= amp_q[k-1];
          row_q[k] <= row_q[k-1];
          for (int d = 1; d < GROUP; d++) begin
            if (k < gt_length(d)) begin
              gt_q[gt_base(d) + k] <= gt_next[gt_base(d) + k];
            end
          end
        end
      end
      for (int k = 1; k <= DECIDE; k++) begin
        if (valid_q[k-1]) begin
          count_q[k] <= count_q[k-1];
        end
      end
      for (int k = 1; k <= DECIDE + 1; k++) begin
        if (valid_q[k-1]) begin
          view_q[k] <= view_q[k-1];
        end
      end
      for (int k = LAG + 1; k <= READ; k++) begin
        if (valid_q[k-1]) begin
          sum_q[k] <= next_sum[k];
        end
      end

      for (int k = READ + 1; k <= LAST; k++) begin
        if (kept_q[k-1]) begin
          sum_q[k] <= next_sum[k];
        end
      end
      for (int k = DECIDE + 2; k <= LAST; k++) begin
        if (kept_q[k-1]) begin
          view_q[k] <= view_q[k-1];
        end
      end
      for (int k = SPAN; k <= LAST; k++) begin
        if (kept_q[k-1]) begin
          row_q[k] <= row_q[k-1];
        end
      end
    end
  end

  // select the window around the decided event
  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      in_window[k] = ((k >= CENTER) ? k - CENTER : CENTER - k) <= int'(window);
    end
  end

  // tell whether event i outranks event j of the same group
  function automatic logic outranks(input int i, input int j);
    if (i < j) begin
      return gt_q[gt_base(j - i) + i];
    end
    return !gt_q[gt_base(i - j) + j];
  endfunction

  // find the leader of one group: valid, index, amplitude
  function automatic logic [16:0] leader(input logic [SPAN-1:0] member, input int low,
                                         input int high);
    logic [11:0] amp;
    logic [3:0]  pos;
    logic        any;
    logic        wins;

    amp = '0;
    pos = '0;
    any = 1'b0;
    for (int i = low; i <= high; i++) begin
      any = any | member[i];
      wins = member[i];
      for (int j = low; j <= high; j++) begin
        if (j != i) begin
          wins = wins & (!member[j] | outranks(i, j));
        end
      end

      if (wins) begin
        amp = amp | amp_q[i];
        pos = pos | 4'(i);
      end
    end
    return {any, pos, amp};
  endfunction

  // Classes are row 0, row 1 and, at an edge, the delivered events of each row.
  // Every class is split into a young group (0 to 7) and an old group (8 to 14)
  // whose leaders are registered before the final comparison.
  localparam int CLASSES = EDGE ? 4 : 2;

  logic [SPAN-1:0] member [CLASSES];
  logic [16:0]     young_q [CLASSES];
  logic [16:0]     old_q [CLASSES];
  logic [16:0]     young_next [CLASSES];
  logic [16:0]     old_next [CLASSES];

  // sort the window into classes
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      member[c] = valid_q & in_window & (c[0] ? row_q[SPAN-1:0] : ~row_q[SPAN-1:0]);
      if (c >= 2) begin
        member[c] = member[c] & deliv_q;
      end
      young_next[c] = leader(member[c], 0, GROUP - 1);
      old_next[c] = leader(member[c], GROUP, SPAN - 1);
    end
  end

  // Keep the valid bit of each leader in every cycle, and load its index and
  // amplitude only while its group holds a valid event.
  logic young_load;
  logic old_load;

  assign young_load = |valid_q[GROUP-1:0];
  assign old_load = |valid_q[SPAN-1:GROUP];

  // register the group leaders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        young_q[c] <= '0;
        old_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        young_q[c][16] <= young_next[c][16];
        old_q[c][16] <= old_next[c][16];
        if (young_load) begin
          young_q[c][15:0] <= young_next[c][15:0];
        end
        if (old_load) begin
          old_q[c][15:0] <= old_next[c][15:0];
        end
      end
    end
  end

  // Rank four leaders, listed so that an earlier one wins a tie: the old and
  // young group of row 0, then of row 1. Returns the one-hot winner.
  function automatic logic [3:0] rank4(input logic [3:0][16:0] cand);
    logic [3:0] wins;
    logic       beats;

    for (int i = 0; i < 4; i++) begin
      wins[i] = cand[i][16];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          beats = (i < j) ? cand[i][11:0] >= cand[j][11:0] : cand[i][11:0] > cand[j][11:0];
          wins[i] = wins[i] & (!cand[j][16] | beats);
        end
      end
    end
    return wins;
  endfunction

  logic [16:0] row_best [CLASSES];
  logic [12:0] column_best [CLASSES / 2];
  logic        column_row [CLASSES / 2];

  // pick the row and column maxima of each pair of classes
  always_comb begin
    for (int p = 0; p < CLASSES / 2; p++) begin
      logic [3:0][16:0] cand;
      logic [3:0]  wins;

      cand[0] = old_q[2*p];
      cand[1] = young_q[2*p];
      cand[2] = old_q[2*p+1];
      cand[3] = young_q[2*p+1];
      wins = rank4(cand);

      for (int r = 0; r < 2; r++) begin
        logic take_old;

        take_old = old_q[2*p+r][16]
                 & (!young_q[2*p+r][16] | old_q[2*p+r][11:0] >= young_q[2*p+r][11:0]);
        row_best[2*p+r] = take_old ? old_q[2*p+r] : young_q[2*p+r];
      end

      column_best[p] = '0;
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          column_best[p] = column_best[p] | {1'b1, cand[i][11:0]};
        end
      end
      column_row[p] = wins[2] | wins[3];
    end
  end

  // The maxima load only while a leader of their classes is valid. Their valid
  // bits load in every cycle and are read ahead of them.
  logic local_load;

  assign local_load = young_q[0][16] | old_q[0][16] | young_q[1][16] | old_q[1][16];

  // register the maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_valid <= '0;
      col_valid <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        max_valid[r] <= row_best[r][16];
      end
      col_valid <= column_best[0][12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_amp <= '0;
      max_pos <= '0;
      col_row <= 1'b0;
      col_amp <= '0;
    end else if (local_load) begin
      for (int r = 0; r < 2; r++) begin
        max_pos[4*r +: 4] <= row_best[r][15:12];
        max_amp[12*r +: 12] <= row_best[r][11:0];
      end
      col_row <= column_row[0];
      col_amp <= column_best[0][11:0];
    end
  end

  if (EDGE) begin : g_delivered

    // carry the delivered flags with their events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deliv_q <= '0;
      end else begin
        deliv_q[0] <= in_delivered;
        for (int k = 1; k < SPAN; k++) begin
          if (valid_q[k-1]) begin
            deliv_q[k] <= deliv_q[k-1];
          end
        end
      end
    end

    logic delivered_load;

    assign delivered_load = young_q[2][16] | old_q[2][16] | young_q[3][16] | old_q[3][16];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dmax_valid <= '0;
        dcol_valid <= 1'b0;
      end else begin
        for (int r = 0; r < 2; r++) begin
          dmax_valid[r] <= row_best[2+r][16];
        end
        dcol_valid <= column_best[CLASSES/2-1][12];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dmax_amp <= '0;
        dmax_pos <= '0;
        dcol_row <= 1'b0;
        dcol_amp <= '0;
      end else if (delivered_load) begin
        for (int r = 0; r < 2; r++) begin
          dmax_pos[4*r +: 4] <= row_best[2+r][15:12];
          dmax_amp[12*r +: 12] <= row_best[2+r][11:0];
        end
        dcol_row <= column_row[CLASSES/2-1];
        dcol_amp <= column_best[CLASSES/2-1][11:0];
      end
    end

    // check that empty stages and maxima hold
    /* verilator lint_off SYNCASYNCNET */
    delivered_stage_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      (~valid_q[SPAN-1:1] & (deliv_q[SPAN-1:1] ^ $past(deliv_q[SPAN-1:1]))) == '0)
      else $error("cluster window moved a delivered flag into an empty stage");

    delivered_max_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      dmax_valid == 2'b00 |-> $stable({dmax_amp, dmax_pos, dcol_row, dcol_amp}))
      else $error("cluster window loaded delivered maxima without a valid leader");
    /* verilator lint_on SYNCASYNCNET */

  end else begin : g_local

    logic unused_delivered;

    assign unused_delivered = in_delivered;
    assign deliv_q = '0;
    assign dmax_valid = '0;
    assign dmax_amp = '0;
    assign dmax_pos = '0;
    assign dcol_valid = 1'b0;
    assign dcol_row = 1'b0;
    assign dcol_amp = '0;

  end

  // hand the decided event to the target choice
  assign dec_valid = valid_q[DECIDE];
  assign dec_row = row_q[DECIDE];
  assign dec_amp = amp_q[DECIDE];
  assign dec_delivered = deliv_q[DECIDE];

  // keep the valid bits of the last two stages that hold forward events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= '0;
    end else begin
      late_q <= {late_q[LAST_FWD-1:SPAN], valid_q[SPAN-1]};
    end
  end

  // tell which forward stages hold an event
  for (genvar k = FIRST_FWD; k <= LAST_FWD; k++) begin : g_holds
    if (k < SPAN) begin : g_window
      assign holds[k] = valid_q[k];
    end else begin : g_late
      assign holds[k] = late_q[k];
    end
  end

  // A stored forward event that is a sender resolved in this cycle moves on to
  // that sender's forward event. The event at index k lies 10 - k stamps from
  // the resolved one, which is the distance that marks such a pointer.
  always_comb begin
    for (int k = FIRST_FWD; k <= LAST_FWD; k++) begin
      logic [1:0] col;
      logic [4:0] here;

      col = fwd_q[k][6:5];
      here = 5'(RESOLVE - k);
      fwd_next[k] = fwd_q[k];
      if (fwd_q[k][4:0] == here && bc_valid[col]) begin
        fwd_next[k] = {bc_fwd[FWD*col + 5 +: 2], here + bc_fwd[FWD*col +: 5]};
      end
    end
  end

  // move sender flags and forward events with their events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_q <= 1'b0;
      sender_q <= '0;
      for (int k = FIRST_FWD; k <= LAST_FWD; k++) begin
        fwd_q[k] <= '0;
      end
    end else begin
      if (valid_q[RESOLVE]) begin
        add_q <= res_add;
        sender_q[FIRST_FWD] <= res_sender;
        fwd_q[FIRST_FWD] <= res_fwd;
      end
      for (int k = FIRST_FWD + 1; k <= LAST_FWD; k++) begin
        if (holds[k-1]) begin
          sender_q[k] <= sender_q[k-1];
          fwd_q[k] <= fwd_next[k-1];
        end
      end
    end
  end

  // look up whether each row maximum of the last decision has sent on, and where to
  function automatic logic [FWD:0] look(input logic [3:0] pos);
    logic [FWD:0] found;

    found = '0;
    for (int k = FIRST_FWD; k <= LAST_FWD; k++) begin
      if (pos == 4'(k - 3)) begin
        found = {sender_q[k], fwd_q[k]};
      end
    end
    return found;
  endfunction

  for (genvar r = 0; r < 2; r++) begin : g_look
    logic [FWD:0] row_found;
    logic [FWD:0] delivered_found;

    assign row_found = look(look_pos[4*r +: 4]);
    assign look_sender[r] = row_found[FWD];
    assign look_fwd[FWD*r +: FWD] = row_found[FWD-1:0];

    if (EDGE) begin : g_delivered_look
      assign delivered_found = look(dlook_pos[4*r +: 4]);
    end else begin : g_no_delivered_look
      logic unused_dlook;

      assign unused_dlook = ^dlook_pos[4*r +: 4];
      assign delivered_found = '0;
    end
    assign dlook_sender[r] = delivered_found[FWD];
    assign dlook_fwd[FWD*r +: FWD] = delivered_found[FWD-1:0];
  end

  // hand a sender's sum to the merge
  assign send_valid = valid_q[READ] & sender_q[READ];
  assign send_amount = sum_q[READ];
  assign send_fwd = fwd_q[READ];

  // Add the landing amounts into the sums. A sum holds only what other events
  // give until the cycle after the decision, when winners and senders add
  // their own amplitude. A sender's sum is cleared once it has been read, and
  // what reaches it later stays there. Indices 15 to 20 exist only to catch
  // amounts for events that have left the window.
  always_comb begin
    cur_sum[LAG] = '0;
    for (int k = LAG + 1; k < LAST; k++) begin
      cur_sum[k] = sum_q[k];
    end
    if (send_valid) begin
      cur_sum[READ] = '0;
    end

    // Each event takes at most one merged amount per cycle, and the event
    // entering the read index also its own amplitude.
    for (int k = LAG; k < LAST; k++) begin
      logic [11:0] incoming;
      logic [11:0] own;
      logic [13:0] total;

      incoming = '0;
      for (int u = 0; u < PORTS; u++) begin
        if (land_valid[u] && land_pos[4*u +: 4] == 4'(k - LAG)) begin
          incoming = incoming | land_amount[12*u +: 12];
        end
      end

      own = (k == READ - 1 && add_q) ? amp_q[READ-1] : 12'd0;
      total = {2'b0, cur_sum[k]} + {2'b0, incoming} + {2'b0, own};
      next_sum[k+1] = (total > 14'd4095) ? 12'd4095 : total[11:0];
    end
  end

  // Only the low view bit travels with the event. It leaves 62 cycles after its
  // stamp and a view lasts 64 cycles unless a sync realigns the counter, so the
  // event belongs to the current view or the one before. A non-winner leaves
  // as a count when it holds amplitudes.
  assign out_valid = kept_q[LAST] & (winner_q[LAST] | (sum_q[LAST] != '0));
  assign out_row = row_q[LAST];
  assign out_sum = sum_q[LAST];
  assign out_view = (view_q[LAST] == view[0]) ? view : view - 6'd1;

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  // They are also off in test mode, where the flops hold whatever a shift or a
  // scan pattern left: the group clocks step in turn during a shift, and the
  // amounts from other columns no longer line up with this column's stages
  // until the next reset.
  /* verilator lint_off SYNCASYNCNET */

  // check that an empty stage keeps its event
  for (genvar k = 1; k < SPAN; k++) begin : g_stage_check
    localparam logic [GT_BITS-1:0] GT_MASK = gt_at(k);

    stage_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !valid_q[k] |-> $stable({amp_q[k], row_q[k], gt_q & GT_MASK}))
      else $error("cluster window loaded stage %0d without a valid event", k);
  end

  flags_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (~valid_q[DECIDE:1] & (count_q[DECIDE:1] ^ $past(count_q[DECIDE:1]))) == '0
    && (~valid_q[DECIDE+1:1] & (view_q[DECIDE+1:1] ^ $past(view_q[DECIDE+1:1]))) == '0)
    else $error("cluster window moved a count or view flag into an empty stage");

  // check that sums load with valid events and, past the read, with counted ones
  for (genvar k = LAG + 1; k <= LAST; k++) begin : g_sum_check
    if (k <= READ) begin : g_window
      sum_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !valid_q[k] |-> $stable(sum_q[k]))
        else $error("cluster window loaded the sum of empty stage %0d", k);
    end else begin : g_exit
      sum_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !kept_q[k] |-> $stable({sum_q[k], (k > DECIDE + 1) ? view_q[k] : 1'b0}))
        else $error("cluster window loaded the sum of stage %0d without a counted event", k);
    end
  end

  exit_row_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (~kept_q[LAST:SPAN] & (row_q[LAST:SPAN] ^ $past(row_q[LAST:SPAN]))) == '0)
    else $error("cluster window moved a row flag to the exit without a counted event");

  winner_kept: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (winner_q & ~kept_q) == '0)
    else $error("cluster window flagged a winner that is not counted");

  // check that leaders and maxima hold while their groups are empty
  for (genvar c = 0; c < CLASSES; c++) begin : g_leader_check
    young_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      valid_q[GROUP-1:0] == '0 |=> $stable(young_q[c][15:0]))
      else $error("cluster window loaded young leader %0d of an empty group", c);

    old_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      valid_q[SPAN-1:GROUP] == '0 |=> $stable(old_q[c][15:0]))
      else $error("cluster window loaded old leader %0d of an empty group", c);
  end

  max_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    max_valid == 2'b00 |-> $stable({max_amp, max_pos, col_row, col_amp}))
    else $error("cluster window loaded maxima without a valid leader");

  // check that forward events move only with their events
  for (genvar k = FIRST_FWD; k <= LAST_FWD; k++) begin : g_forward_check
    forward_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !holds[k] |-> $stable({sender_q[k], fwd_q[k]}))
      else $error("cluster window moved a forward event into empty stage %0d", k);
  end

  add_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !valid_q[RESOLVE+1] |-> $stable(add_q))
    else $error("cluster window took an own-amplitude flag without a decided event");

  // check that the landing ports hold while no amount arrives
  land_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    land_valid == '0 |-> $stable({land_pos, land_amount}))
    else $error("cluster window saw its landing ports move without an amount");

  // check that amounts land only on events, and never on a sender being read
  for (genvar u = 0; u < PORTS; u++) begin : g_land_check
    land_on_event: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      land_valid[u] && int'(land_pos[4*u +: 4]) + LAG < SPAN
      |-> valid_q[int'(land_pos[4*u +: 4]) + LAG])
      else $error("cluster window landed amount %0d on an empty stage", u);

    land_after_read: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      land_valid[u] && int'(land_pos[4*u +: 4]) + LAG == READ |-> !send_valid)
      else $error("cluster window landed amount %0d on a sender in its read cycle", u);

    for (genvar v = u + 1; v < PORTS; v++) begin : g_pair
      land_apart: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !(land_valid[u] && land_valid[v] && land_pos[4*u +: 4] == land_pos[4*v +: 4]))
        else $error("cluster window landed amounts %0d and %0d on one event", u, v);
    end
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule

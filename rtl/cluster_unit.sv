// Cluster unit
module cluster_unit (
  input  logic [3:0]  clk_col,
  input  logic        rst_n,
  input  logic [5:0]  cycle,
  input  logic [2:0]  window,
  input  logic [3:0]  local_valid,
  input  logic [3:0]  local_row,
  input  logic [47:0] local_amp,
  input  logic [23:0] local_view,
  input  logic [3:0]  local_count,
  output logic        west_tx_valid,
  output logic        west_tx_row,
  output logic [11:0] west_tx_amp,
  output logic [5:0]  west_tx_stamp,
  output logic        east_tx_valid,
  output logic        east_tx_row,
  output logic [11:0] east_tx_amp,
  output logic [5:0]  east_tx_stamp,
  input  logic [1:0]  west_sent,
  input  logic [11:0] west_sent_stamp,
  input  logic [1:0]  east_sent,
  input  logic [11:0] east_sent_stamp,
  input  logic        west_rx_valid,
  input  logic        west_rx_row,
  input  logic [11:0] west_rx_amp,
  input  logic [5:0]  west_rx_stamp,
  input  logic        east_rx_valid,
  input  logic        east_rx_row,
  input  logic [11:0] east_rx_amp,
  input  logic [5:0]  east_rx_stamp,
  output logic [3:0]  win_valid,
  output logic [3:0]  win_row,
  output logic [47:0] win_sum,
  output logic [23:0] win_view,
  output logic [15:0] drop_count
);

  // Pipeline, by the age of the decided event: at 48 the group leaders are
  // taken, at 49 the row and column maxima, at 50 the targets, at 51 the
  // update amounts, and at 52 the amounts are added into the target sums.
  // Counted events leave at age 60.

  // window index of the decided event when its leaders are taken
  localparam int CENTER = 7;

  logic [3:0]  accept;
  logic [3:0]  fifo_valid;
  logic [3:0]  fifo_row;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_delivered;
  logic [3:0]  fifo_view;
  logic [11:0] fifo_amp [4];

  logic [1:0]  max_valid [4];
  logic [23:0] max_amp [4];
  logic [7:0]  max_pos [4];
  logic [3:0]  col_valid;
  logic [3:0]  col_row;
  logic [11:0] col_amp [4];
  logic [1:0]  dmax_valid [4];
  logic [23:0] dmax_amp [4];
  logic [7:0]  dmax_pos [4];
  logic [3:0]  dcol_valid;
  logic [3:0]  dcol_row;
  logic [11:0] dcol_amp [4];
  logic [3:0]  dec_valid;
  logic [3:0]  dec_row;
  logic [3:0]  dec_delivered;
  logic [11:0] dec_amp [4];
  logic [11:0] con_amp [4];

  logic [3:0]  winner;
  logic [3:0]  to_own;
  logic [3:0]  to_left;
  logic [3:0]  to_left_row;
  logic [3:0]  to_right;
  logic [3:0]  to_right_row;

  // Events of one stamp are decided in one cycle. A non-winner with a local
  // target passes on what same-stamp neighbors give it, so a chain of one
  // stamp runs across the columns in the amount stage and only its last
  // event's target takes the total.
  logic [3:0]  same_left;
  logic [3:0]  same_right;
  logic [3:0]  passes;
  logic [3:0]  same_left_q;
  logic [3:0]  same_right_q;
  logic [3:0]  passes_q;
  logic [3:0]  through_left;
  logic [3:0]  through_right;
  logic [13:0] chain_right [4];
  logic [13:0] chain_left [4];
  logic [13:0] send_amount [4];

  logic [1:0]  rx_max_valid [2];
  logic [23:0] rx_max_amp [2];
  logic [1:0]  rx_any_valid;
  logic [11:0] rx_any_amp [2];
  logic [1:0]  rx_hit;
  logic [1:0]  rx_hit_row;
  logic [11:0] rx_con_amp [2];
  logic [1:0]  rx_dec_valid;

  // hand accepted edge events to the transmitters in their stamp cycle
  assign west_tx_valid = accept[0];
  assign west_tx_row = local_row[0];
  assign west_tx_amp = local_amp[11:0];
  assign west_tx_stamp = cycle;
  assign east_tx_valid = accept[3];
  assign east_tx_row = local_row[3];
  assign east_tx_amp = local_amp[47:36];
  assign east_tx_stamp = cycle;

  for (genvar c = 0; c < 4; c++) begin : g_col

    localparam bit EDGE = (c == 0) || (c == 3);
    localparam bit HAS_LEFT = (c > 0);
    localparam bit HAS_RIGHT = (c < 3);
    localparam int LEFT = HAS_LEFT ? c - 1 : c;
    localparam int RIGHT = HAS_RIGHT ? c + 1 : c;
    localparam int SIDE = (c == 0) ? 0 : 1;

    logic [1:0]  sent;
    logic [11:0] sent_stamp;

    // take the sent strobes of the own side
    if (c == 0) begin : g_west
      assign sent = west_sent;
      assign sent_stamp = west_sent_stamp;
    end else if (c == 3) begin : g_east
      assign sent = east_sent;
      assign sent_stamp = east_sent_stamp;
    end else begin : g_inner
      assign sent = '0;
      assign sent_stamp = '0;
    end

    delay_fifo #(
      .EDGE (EDGE)
    ) u_fifo (
      .clk           (clk_col[c]),
      .rst_n         (rst_n),
      .cycle         (cycle),
      .in_valid      (local_valid[c]),
      .in_row        (local_row[c]),
      .in_amp        (local_amp[12*c +: 12]),
      .in_view       (local_view[6*c]),
      .in_count      (local_count[c]),
      .accept        (accept[c]),
      .sent          (sent),
      .sent_stamp    (sent_stamp),
      .out_valid     (fifo_valid[c]),
      .out_row       (fifo_row[c]),
      .out_amp       (fifo_amp[c]),
      .out_view      (fifo_view[c]),
      .out_count     (fifo_count[c]),
      .out_delivered (fifo_delivered[c])
    );

    logic [2:0]  upd_valid;
    logic [11:0] upd_pos;
    logic [35:0] upd_amount;

    cluster_window #(
      .EDGE (EDGE)
    ) u_window (
      .clk           (clk_col[c]),
      .rst_n         (rst_n),
      .window        (window),
      .view          (local_view[6*c +: 6]),
      .in_valid      (fifo_valid[c]),
      .in_row        (fifo_row[c]),
      .in_amp        (fifo_amp[c]),
      .in_view       (fifo_view[c]),
      .in_count      (fifo_count[c]),
      .in_delivered  (fifo_delivered[c]),
      .max_valid     (max_valid[c]),
      .max_amp       (max_amp[c]),
      .max_pos       (max_pos[c]),
      .col_valid     (col_valid[c]),
      .col_row       (col_row[c]),
      .col_amp       (col_amp[c]),
      .dmax_valid    (dmax_valid[c]),
      .dmax_amp      (dmax_amp[c]),
      .dmax_pos      (dmax_pos[c]),
      .dcol_valid    (dcol_valid[c]),
      .dcol_row      (dcol_row[c]),
      .dcol_amp      (dcol_amp[c]),
      .dec_valid     (dec_valid[c]),
      .dec_row       (dec_row[c]),
      .dec_amp       (dec_amp[c]),
      .dec_delivered (dec_delivered[c]),
      .dec_winner    (winner[c]),
      .con_amp       (con_amp[c]),
      .upd_valid     (upd_valid),
      .upd_pos       (upd_pos),
      .upd_amount    (upd_amount),
      .out_valid     (win_valid[c]),
      .out_row       (win_row[c]),
      .out_sum       (win_sum[12*c +: 12]),
      .out_view      (win_view[6*c +: 6])
    );

    logic        remote_valid;
    logic [11:0] remote_amp;

    // take the best received event of the own side
    if (EDGE) begin : g_remote
      assign remote_valid = rx_any_valid[SIDE];
      assign remote_amp = rx_any_amp[SIDE];
    end else begin : g_no_remote
      assign remote_valid = 1'b0;
      assign remote_amp = '0;
    end

    local_target #(
      .HAS_LEFT     (HAS_LEFT),
      .HAS_RIGHT    (HAS_RIGHT),
      .EDGE         (EDGE),
      .REMOTE_FIRST (c == 0)
    ) u_target (
      .dec_valid     (dec_valid[c]),
      .dec_row       (dec_row[c]),
      .dec_amp       (dec_amp[c]),
      .dec_delivered (dec_delivered[c]),
      .own_valid     (max_valid[c]),
      .own_amp       (max_amp[c]),
      .left_valid    (col_valid[LEFT]),
      .left_row      (col_row[LEFT]),
      .left_amp      (col_amp[LEFT]),
      .right_valid   (col_valid[RIGHT]),
      .right_row     (col_row[RIGHT]),
      .right_amp     (col_amp[RIGHT]),
      .dmax_valid    (dmax_valid[c]),
      .dmax_amp      (dmax_amp[c]),
      .remote_valid  (remote_valid),
      .remote_amp    (remote_amp),
      .winner        (winner[c]),
      .to_own        (to_own[c]),
      .to_left       (to_left[c]),
      .to_left_row   (to_left_row[c]),
      .to_right      (to_right[c]),
      .to_right_row  (to_right_row[c])
    );

    logic [1:0] from_left;
    logic [1:0] from_own;
    logic [1:0] from_right;
    logic [1:0] from_left_q;
    logic [1:0] from_own_q;
    logic [1:0] from_right_q;
    logic [7:0] pos_q;

    // collect the contributions aimed at each row of this column
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign from_left[r] = HAS_LEFT & to_right[LEFT] & (to_right_row[LEFT] == 1'(r));
      assign from_own[r] = to_own[c] & (dec_row[c] != 1'(r));
      assign from_right[r] = HAS_RIGHT & to_left[RIGHT] & (to_left_row[RIGHT] == 1'(r));
    end

    // note a target of the same stamp, which is the neighbor's decided event
    assign same_left[c] = HAS_LEFT & to_left[c]
                        & (max_pos[LEFT][4*col_row[LEFT] +: 4] == 4'(CENTER));
    assign same_right[c] = HAS_RIGHT & to_right[c]
                         & (max_pos[RIGHT][4*col_row[RIGHT] +: 4] == 4'(CENTER));
    assign passes[c] = to_own[c] | to_left[c] | to_right[c];

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        from_left_q <= '0;
        from_own_q <= '0;
        from_right_q <= '0;
        same_left_q[c] <= 1'b0;
        same_right_q[c] <= 1'b0;
        passes_q[c] <= 1'b0;
      end else begin
        from_left_q <= from_left;
        from_own_q <= from_own;
        from_right_q <= from_right;
        same_left_q[c] <= same_left[c];
        same_right_q[c] <= same_right[c];
        passes_q[c] <= passes[c];
      end
    end

    // take what same-stamp neighbors pass through this event
    assign through_left[c] = HAS_LEFT & same_right_q[LEFT] & passes_q[c];
    assign through_right[c] = HAS_RIGHT & same_left_q[RIGHT] & passes_q[c];

    // Sum the chains from each side separately. A chain of one stamp runs one
    // way, so an event that passes rightward never takes a leftward chain.
    if (HAS_LEFT) begin : g_chain_right
      assign chain_right[c] = {2'b0, con_amp[c]} + (through_left[c] ? chain_right[LEFT] : 14'd0);
    end else begin : g_chain_right_start
      assign chain_right[c] = {2'b0, con_amp[c]};
    end

    if (HAS_RIGHT) begin : g_chain_left
      assign chain_left[c] = {2'b0, con_amp[c]} + (through_right[c] ? chain_left[RIGHT] : 14'd0);
    end else begin : g_chain_left_start
      assign chain_left[c] = {2'b0, con_amp[c]};
    end

    assign send_amount[c] = chain_right[c] + (through_right[c] ? chain_left[RIGHT] : 14'd0);

    // Keep the row maxima only in a cycle that can send a contribution here:
    // a decision in this column or a neighbor, or of the received pool at an edge.
    logic pos_load;

    if (EDGE) begin : g_pos_edge
      assign pos_load = dec_valid[LEFT] | dec_valid[c] | dec_valid[RIGHT] | rx_dec_valid[SIDE];
    end else begin : g_pos_inner
      assign pos_load = dec_valid[LEFT] | dec_valid[c] | dec_valid[RIGHT];
    end

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        pos_q <= '0;
      end else if (pos_load) begin
        pos_q <= max_pos[c];
      end
    end

    logic [2:0]  next_valid;
    logic [11:0] next_pos;
    logic [15:0] next_total [3];
    logic [1:0]  land_left;
    logic [1:0]  land_right;

    // A contribution to a same-stamp event that passes it on does not land
    assign land_left = from_left_q & {2{!through_left[c]}};
    assign land_right = from_right_q & {2{!through_right[c]}};

    if (EDGE) begin : g_edge

      logic [1:0] rx_hit_q;
      logic [1:0] same_q;
      logic [7:0] dpos_q;
      logic [1:0] merge;
      logic [1:0] apart;

      // note where a received event lands
      always_ff @(posedge clk_col[c] or negedge rst_n) begin
        if (!rst_n) begin
          rx_hit_q <= '0;
        end else begin
          rx_hit_q <= {rx_hit[SIDE] & rx_hit_row[SIDE], rx_hit[SIDE] & !rx_hit_row[SIDE]};
        end
      end

      // note whether that event is also the row maximum, only while the pool decides
      always_ff @(posedge clk_col[c] or negedge rst_n) begin
        if (!rst_n) begin
          same_q <= '0;
          dpos_q <= '0;
        end else if (rx_dec_valid[SIDE]) begin
          dpos_q <= dmax_pos[c];
          for (int r = 0; r < 2; r++) begin
            same_q[r] <= max_pos[c][4*r +: 4] == dmax_pos[c][4*r +: 4];
          end
        end
      end

      /* verilator lint_off SYNCASYNCNET */
      delivered_pos_hold: assert property (@(posedge clk_col[c]) disable iff (!rst_n)
        !rx_dec_valid[SIDE] |=> $stable({dpos_q, same_q}))
        else $error("cluster unit took delivered positions of column %0d without a pool decision", c);
      /* verilator lint_on SYNCASYNCNET */

      // fold a received contribution into the row update when both hit one event
      assign merge = rx_hit_q & same_q;
      assign apart = rx_hit_q & ~same_q;

      always_comb begin
        for (int r = 0; r < 2; r++) begin
          next_valid[r] = land_left[r] | from_own_q[r] | land_right[r] | merge[r];
          next_total[r] = (land_left[r] ? {2'b0, send_amount[LEFT]} : 16'd0)
                        + (from_own_q[r] ? {2'b0, send_amount[c]} : 16'd0)
                        + (land_right[r] ? {2'b0, send_amount[RIGHT]} : 16'd0)
                        + (merge[r] ? {4'b0, rx_con_amp[SIDE]} : 16'd0);
        end
        next_valid[2] = |apart;
        next_pos = {apart[0] ? dpos_q[3:0] : dpos_q[7:4], pos_q};
        next_total[2] = {4'b0, rx_con_amp[SIDE]};
      end

    end else begin : g_inner_update

      logic unused_dmax;

      assign unused_dmax = ^{dmax_valid[c], dmax_amp[c], dmax_pos[c], dec_delivered[c],
                             dcol_valid[c], dcol_row[c], dcol_amp[c]};

      always_comb begin
        for (int r = 0; r < 2; r++) begin
          next_valid[r] = land_left[r] | from_own_q[r] | land_right[r];
          next_total[r] = (land_left[r] ? {2'b0, send_amount[LEFT]} : 16'd0)
                        + (from_own_q[r] ? {2'b0, send_amount[c]} : 16'd0)
                        + (land_right[r] ? {2'b0, send_amount[RIGHT]} : 16'd0);
        end
        next_valid[2] = 1'b0;
        next_pos = {4'd0, pos_q};
        next_total[2] = '0;
      end

    end

    // Register the amounts, clamped to 4095 like the sums they feed, so that
    // the window adds only one operand to the stored sum. Each position and
    // amount loads only with its valid bit.
    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        upd_valid <= '0;
      end else begin
        upd_valid <= next_valid;
      end
    end

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        upd_pos <= '0;
        upd_amount <= '0;
      end else begin
        for (int u = 0; u < 3; u++) begin
          if (next_valid[u]) begin
            upd_pos[4*u +: 4] <= next_pos[4*u +: 4];
            upd_amount[12*u +: 12] <= (next_total[u] > 16'd4095) ? 12'd4095 : next_total[u][11:0];
          end
        end
      end
    end

    // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
    /* verilator lint_off SYNCASYNCNET */

    // check that positions and amounts hold without a contribution
    for (genvar u = 0; u < 3; u++) begin : g_update_check
      update_hold: assert property (@(posedge clk_col[c]) disable iff (!rst_n)
        !upd_valid[u] |-> $stable({upd_pos[4*u +: 4], upd_amount[12*u +: 12]}))
        else $error("cluster unit loaded update %0d of column %0d without a contribution", u, c);
    end

    if (EDGE) begin : g_pos_check
      pos_hold: assert property (@(posedge clk_col[c]) disable iff (!rst_n)
        !(dec_valid[LEFT] || dec_valid[c] || dec_valid[RIGHT] || rx_dec_valid[SIDE])
        |=> $stable(pos_q))
        else $error("cluster unit took row maxima of column %0d without a decision", c);
    end else begin : g_pos_check
      pos_hold: assert property (@(posedge clk_col[c]) disable iff (!rst_n)
        !(dec_valid[LEFT] || dec_valid[c] || dec_valid[RIGHT]) |=> $stable(pos_q))
        else $error("cluster unit took row maxima of column %0d without a decision", c);
    end

    /* verilator lint_on SYNCASYNCNET */

  end

  for (genvar s = 0; s < 2; s++) begin : g_side

    localparam int COL = (s == 0) ? 0 : 3;

    logic        in_valid;
    logic        in_row;
    logic [11:0] in_amp;
    logic [5:0]  in_stamp;
    logic        dec_rx_valid;
    logic        dec_rx_row;
    logic [11:0] dec_rx_amp;

    // take the received events of this side
    if (s == 0) begin : g_west
      assign in_valid = west_rx_valid;
      assign in_row = west_rx_row;
      assign in_amp = west_rx_amp;
      assign in_stamp = west_rx_stamp;
    end else begin : g_east
      assign in_valid = east_rx_valid;
      assign in_row = east_rx_row;
      assign in_amp = east_rx_amp;
      assign in_stamp = east_rx_stamp;
    end

    rx_pool u_pool (
      .clk       (clk_col[COL]),
      .rst_n     (rst_n),
      .cycle     (cycle),
      .window    (window),
      .rx_valid  (in_valid),
      .rx_row    (in_row),
      .rx_amp    (in_amp),
      .rx_stamp  (in_stamp),
      .max_valid (rx_max_valid[s]),
      .max_amp   (rx_max_amp[s]),
      .any_valid (rx_any_valid[s]),
      .any_amp   (rx_any_amp[s]),
      .dec_valid (dec_rx_valid),
      .dec_row   (dec_rx_row),
      .dec_amp   (dec_rx_amp)
    );

    rx_target #(
      .LOCAL_FIRST (s == 1)
    ) u_target (
      .dec_valid   (dec_rx_valid),
      .dec_row     (dec_rx_row),
      .dec_amp     (dec_rx_amp),
      .rx_valid    (rx_max_valid[s]),
      .rx_amp      (rx_max_amp[s]),
      .local_valid (dcol_valid[COL]),
      .local_row   (dcol_row[COL]),
      .local_amp   (dcol_amp[COL]),
      .hit         (rx_hit[s]),
      .hit_row     (rx_hit_row[s])
    );

    logic [11:0] con_amp_q;

    // keep the amplitude of a decided entry for the contribution cycle
    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        con_amp_q <= '0;
      end else if (dec_rx_valid) begin
        con_amp_q <= dec_rx_amp;
      end
    end

    assign rx_con_amp[s] = con_amp_q;
    assign rx_dec_valid[s] = dec_rx_valid;

    /* verilator lint_off SYNCASYNCNET */
    con_amp_hold: assert property (@(posedge clk_col[COL]) disable iff (!rst_n)
      !dec_rx_valid |=> $stable(con_amp_q))
      else $error("cluster unit took a pool amplitude without a pool decision");
    /* verilator lint_on SYNCASYNCNET */

  end

  logic [2:0] drops;

  // count events lost to a full FIFO
  always_comb begin
    drops = '0;
    for (int c = 0; c < 4; c++) begin
      drops = drops + 3'(local_valid[c] & !accept[c]);
    end
  end

  always_ff @(posedge clk_col[0] or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drops != 3'd0) begin
      drop_count <= ({1'b0, drop_count} + 17'(drops) > 17'hFFFF) ? 16'hFFFF : drop_count + 16'(drops);
    end
  end

endmodule

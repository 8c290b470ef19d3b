// Cluster unit
module cluster_unit (
  input  logic [3:0]  clk_col,
  input  logic        rst_n,
  input  logic        test_mode,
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
  // taken, at 49 the row and column maxima, at 50 the targets and at 51 the
  // forward events. At 53, after the next stamp's forward events, each
  // sender's amount is merged with the others of its stamp by destination,
  // and at 54 it is added into the destination's sum. Counted events leave at
  // age 62.

  // window index of the decided event when its leaders are taken
  localparam int CENTER = 7;

  // Forward events are a column and a stamp distance, the sender's stamp minus
  // the event's, as a 5-bit two's complement number.
  localparam int FWD = 7;
  localparam int SOURCES = 6;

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

  logic [1:0]  look_sender [4];
  logic [2*FWD-1:0] look_fwd [4];
  logic [1:0]  dlook_sender [4];
  logic [2*FWD-1:0] dlook_fwd [4];

  logic [3:0]  winner;
  logic [3:0]  to_own;
  logic [3:0]  to_left;
  logic [3:0]  to_left_row;
  logic [3:0]  to_right;
  logic [3:0]  to_right_row;

  // Senders of one stamp that target each other are decided in one cycle, and
  // such a chain runs one way, at most three steps. Each column's forward
  // event is found in three rounds that follow those links.
  logic [3:0]     sender;
  logic [3:0]     sender_q;
  logic [3:0]     add_q;
  logic [1:0]     target_col_q [4];
  logic [3:0]     target_row_q;
  logic [3:0]     target_pos_q [4];
  logic [7:0]     pos_q [4];
  logic [7:0]     dpos_q [4];
  logic [3:0]     link;
  logic [1:0]     link_col [4];
  logic [FWD-1:0] found [4];
  logic [FWD-1:0] node [4];
  logic [FWD-1:0] node_1 [4];
  logic [FWD-1:0] node_2 [4];
  logic [FWD-1:0] node_3 [4];
  logic [FWD-1:0] forward [4];
  logic [4*FWD-1:0] bc_fwd;

  logic [SOURCES-1:0] src_valid;
  logic [11:0]        src_amount [SOURCES];
  logic [FWD-1:0]     src_fwd [SOURCES];
  logic [SOURCES-1:0] first;
  logic [11:0]        total [SOURCES];

  logic [1:0]  rx_decided;
  logic [1:0]  rx_max_valid [2];
  logic [23:0] rx_max_amp [2];
  logic [1:0]  rx_any_valid;
  logic [11:0] rx_any_amp [2];

  // hand accepted edge events to the transmitters in their stamp cycle
  assign west_tx_valid = accept[0];
  assign west_tx_row = local_row[0];
  assign west_tx_amp = local_amp[11:0];
  assign west_tx_stamp = cycle;
  assign east_tx_valid = accept[3];
  assign east_tx_row = local_row[3];
  assign east_tx_amp = local_amp[47:36];
  assign east_tx_stamp = cycle;

  // find the event that an amount reaching a target at window index pos goes
  // to, from the target's own forward event when it has already sent on
  function automatic logic [FWD-1:0] resolve(input logic [1:0] col, input logic [3:0] pos,
                                             input logic sent, input logic [FWD-1:0] onward);
    logic signed [5:0] distance;
    logic signed [5:0] beyond;

    distance = 6'(signed'({1'b0, pos})) - 6'sd7;
    beyond = distance + 6'(signed'(onward[4:0]));
    if (sent && pos > 4'(CENTER) && beyond <= 6'sd7) begin
      return {onward[6:5], beyond[4:0]};
    end
    return {col, distance[4:0]};
  endfunction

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
      .test_mode     (test_mode),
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

    logic [SOURCES-1:0]    arrive;
    logic [SOURCES-1:0]    port_valid;
    logic [4*SOURCES-1:0]  port_pos;
    logic [12*SOURCES-1:0] port_amount;
    logic                  send_valid;
    logic [11:0]           send_amount;
    logic [FWD-1:0]        send_fwd;

    // Register the merged amounts that land in this column, with the window
    // index each lands at, so that every column adds from registers of its
    // own. All ports load together when any amount arrives, to keep one clock
    // gate, and a port is read only behind its valid bit.
    for (genvar i = 0; i < SOURCES; i++) begin : g_port
      assign arrive[i] = first[i] & (src_fwd[i][6:5] == 2'(c));
    end

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        port_pos <= '0;
        port_amount <= '0;
      end else if (|arrive) begin
        for (int i = 0; i < SOURCES; i++) begin
          port_pos[4*i +: 4] <= src_fwd[i][3:0] ^ 4'b1000;
          port_amount[12*i +: 12] <= total[i];
        end
      end
    end

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        port_valid <= '0;
      end else begin
        port_valid <= arrive;
      end
    end

    cluster_window #(
      .EDGE (EDGE)
    ) u_window (
      .clk           (clk_col[c]),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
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
      .look_pos      (pos_q[c]),
      .look_sender   (look_sender[c]),
      .look_fwd      (look_fwd[c]),
      .dlook_pos     (dpos_q[c]),
      .dlook_sender  (dlook_sender[c]),
      .dlook_fwd     (dlook_fwd[c]),
      .dec_valid     (dec_valid[c]),
      .dec_row       (dec_row[c]),
      .dec_amp       (dec_amp[c]),
      .dec_delivered (dec_delivered[c]),
      .dec_winner    (winner[c]),
      .res_add       (add_q[c]),
      .res_sender    (sender_q[c]),
      .res_fwd       (forward[c]),
      .bc_valid      (sender_q),
      .bc_fwd        (bc_fwd),
      .send_valid    (send_valid),
      .send_amount   (send_amount),
      .send_fwd      (send_fwd),
      .land_valid    (port_valid),
      .land_pos      (port_pos),
      .land_amount   (port_amount),
      .out_valid     (win_valid[c]),
      .out_row       (win_row[c]),
      .out_sum       (win_sum[12*c +: 12]),
      .out_view      (win_view[6*c +: 6])
    );

    assign src_valid[c] = send_valid;
    assign src_amount[c] = send_amount;
    assign src_fwd[c] = send_fwd;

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

    logic [1:0] target_col;
    logic       target_row;
    logic [3:0] target_pos;

    // locate the target: column, row and window index
    assign sender[c] = to_own[c] | to_left[c] | to_right[c];
    assign target_col = to_left[c] ? 2'(LEFT) : to_right[c] ? 2'(RIGHT) : 2'(c);
    assign target_row = to_left[c] ? to_left_row[c] : to_right[c] ? to_right_row[c] : !dec_row[c];
    assign target_pos = max_pos[target_col][4*target_row +: 4];

    // Register the choice, and the row maxima that a decision of this column
    // or a neighbor can target, since forward events are found a cycle later.
    logic pos_load;

    if (EDGE) begin : g_pos_edge
      assign pos_load = dec_valid[LEFT] | dec_valid[c] | dec_valid[RIGHT] | rx_decided[SIDE];
    end else begin : g_pos_inner
      assign pos_load = dec_valid[LEFT] | dec_valid[c] | dec_valid[RIGHT];
    end

    logic       sender_r;
    logic       add_r;
    logic [1:0] target_col_r;
    logic       target_row_r;
    logic [3:0] target_pos_r;
    logic [7:0] pos_r;
    logic [7:0] dpos_r;

    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        sender_r <= 1'b0;
        add_r <= 1'b0;
      end else begin
        sender_r <= sender[c];
        add_r <= sender[c] | winner[c];
      end
    end

    // The target loads with the row maxima, whose enable covers every
    // decision of this column, and is read only behind the sender flag.
    always_ff @(posedge clk_col[c] or negedge rst_n) begin
      if (!rst_n) begin
        target_col_r <= '0;
        target_row_r <= 1'b0;
        target_pos_r <= '0;
        pos_r <= '0;
        dpos_r <= '0;
      end else if (pos_load) begin
        target_col_r <= target_col;
        target_row_r <= target_row;
        target_pos_r <= target_pos;
        pos_r <= max_pos[c];
        dpos_r <= dmax_pos[c];
      end
    end

    assign sender_q[c] = sender_r;
    assign add_q[c] = add_r;
    assign target_col_q[c] = target_col_r;
    assign target_row_q[c] = target_row_r;
    assign target_pos_q[c] = target_pos_r;
    assign pos_q[c] = pos_r;
    assign dpos_q[c] = dpos_r;

    // Resolve the target into a forward event. One that is an event of the
    // same stamp is followed in the rounds below.
    assign found[c] = resolve(target_col_q[c], target_pos_q[c],
                              look_sender[target_col_q[c]][target_row_q[c]],
                              look_fwd[target_col_q[c]][FWD*target_row_q[c] +: FWD]);
    assign link[c] = sender_q[c] & (found[c][4:0] == 5'd0);
    assign link_col[c] = found[c][6:5];

    assign node[c] = sender_q[c] ? found[c] : {2'(c), 5'd0};
    assign forward[c] = node_3[c];
    assign bc_fwd[FWD*c +: FWD] = node_3[c];

  end

  // follow same-stamp links, one step per round
  for (genvar c = 0; c < 4; c++) begin : g_link
    assign node_1[c] = link[c] ? node[link_col[c]] : node[c];
    assign node_2[c] = link[c] ? node_1[link_col[c]] : node_1[c];
    assign node_3[c] = link[c] ? node_2[link_col[c]] : node_2[c];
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
    logic        hit;
    logic        hit_row;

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
      .test_mode (test_mode),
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
      .hit         (hit),
      .hit_row     (hit_row)
    );

    logic           hit_q;
    logic           hit_row_q;
    logic [11:0]    hit_amount_q;
    logic [3:0]     hit_pos_q;
    logic [FWD-1:0] target_fwd;
    logic [FWD-1:0] rx_found;

    assign rx_decided[s] = dec_rx_valid;

    // register a received event that has a local target
    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        hit_q <= 1'b0;
      end else begin
        hit_q <= hit;
      end
    end

    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        hit_row_q <= 1'b0;
        hit_amount_q <= '0;
        hit_pos_q <= '0;
      end else if (hit) begin
        hit_row_q <= hit_row;
        hit_amount_q <= dec_rx_amp;
        hit_pos_q <= dmax_pos[COL][4*hit_row +: 4];
      end
    end

    // find its forward event, through a local event of the same stamp when
    // the target or its forward event is one
    assign rx_found = resolve(2'(COL), hit_pos_q, dlook_sender[COL][hit_row_q],
                              dlook_fwd[COL][FWD*hit_row_q +: FWD]);
    assign target_fwd = (rx_found[4:0] == 5'd0) ? node_3[rx_found[6:5]] : rx_found;

    logic           wait_valid;
    logic [11:0]    wait_amount;
    logic [FWD-1:0] wait_fwd;
    logic           ready_valid;
    logic [11:0]    ready_amount;
    logic [FWD-1:0] ready_fwd;

    // Hold the decided event for two cycles, so that it sends with the local
    // senders of its stamp. A forward event that the next stamp decides as a
    // sender is replaced by that sender's forward event.
    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        wait_valid <= 1'b0;
        ready_valid <= 1'b0;
      end else begin
        wait_valid <= hit_q;
        ready_valid <= wait_valid;
      end
    end

    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        wait_amount <= '0;
        wait_fwd <= '0;
      end else if (hit_q) begin
        wait_amount <= hit_amount_q;
        wait_fwd <= target_fwd;
      end
    end

    always_ff @(posedge clk_col[COL] or negedge rst_n) begin
      if (!rst_n) begin
        ready_amount <= '0;
        ready_fwd <= '0;
      end else if (wait_valid) begin
        ready_amount <= wait_amount;
        if (wait_fwd[4:0] == 5'h1F && sender_q[wait_fwd[6:5]]) begin
          ready_fwd <= {bc_fwd[FWD*wait_fwd[6:5] + 5 +: 2],
                        5'h1F + bc_fwd[FWD*wait_fwd[6:5] +: 5]};
        end else begin
          ready_fwd <= wait_fwd;
        end
      end
    end

    assign src_valid[4+s] = ready_valid;
    assign src_amount[4+s] = ready_amount;
    assign src_fwd[4+s] = ready_fwd;

    // off in test mode, like the checks below
    /* verilator lint_off SYNCASYNCNET */
    received_hold: assert property (@(posedge clk_col[COL]) disable iff (!rst_n || test_mode)
      !src_valid[4+s] |-> $stable(src_amount[4+s]))
      else $error("cluster unit moved a received amplitude that was not ready");
    /* verilator lint_on SYNCASYNCNET */

  end

  // Merge the senders of one stamp by destination, so that every destination
  // takes one amount. The lowest source of a destination carries the sum.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [14:0] sum;

      first[i] = src_valid[i];
      sum = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (src_valid[j] && src_fwd[j] == src_fwd[i]) begin
          if (j < i) begin
            first[i] = 1'b0;
          end else begin
            sum = sum + 15'(src_amount[j]);
          end
        end
      end
      total[i] = (sum > 15'd4095) ? 12'd4095 : sum[11:0];
    end
  end

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  // They are also off in test mode, where the flops hold whatever a shift or a
  // scan pattern left: the four column clocks step in turn during a shift, and
  // the merged senders are then out of step until the next reset.
  /* verilator lint_off SYNCASYNCNET */

  // check that a sender's forward event lies within the stages that hold sums
  for (genvar i = 0; i < SOURCES; i++) begin : g_source_check
    localparam int GROUP = (i < 4) ? i : (i == 4) ? 0 : 3;

    source_reach: assert property (@(posedge clk_col[GROUP]) disable iff (!rst_n || test_mode)
      src_valid[i] |-> (src_fwd[i][4] == src_fwd[i][3]))
      else $error("cluster unit source %0d sends beyond the stages that hold sums", i);
  end

  /* verilator lint_on SYNCASYNCNET */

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

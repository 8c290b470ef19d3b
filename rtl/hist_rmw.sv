// Histogram counter memory
module hist_rmw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ev_valid,
  input  logic        ev_row,
  input  logic [11:0] ev_amp,
  input  logic [5:0]  ev_view,
  input  logic [83:0] bin_th,
  output logic        cleared,
  input  logic        drain_req,
  input  logic [8:0]  drain_addr,
  output logic        drain_valid,
  output logic [31:0] drain_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  // hold the ports around a BIST mode change
  logic bist_en_q;
  logic bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  assign bist_hold = bist_en | bist_en_q;

  // bin the amplitude by the thresholds
  logic [2:0] event_bin;

  always_comb begin
    event_bin = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (ev_amp >= bin_th[12*i +: 12]) begin
        event_bin = event_bin + 3'd1;
      end
    end
  end

  // queue events as {row, address}
  logic [3:0][9:0] queue_entry;
  logic [2:0]      queue_wr_ptr;
  logic [2:0]      queue_rd_ptr;
  logic            queue_empty;
  logic            queue_full;
  logic            queue_push;
  logic            queue_pop;
  logic [9:0]      queue_head;

  assign queue_empty = (queue_wr_ptr == queue_rd_ptr);
  assign queue_full  = (queue_wr_ptr == {~queue_rd_ptr[2], queue_rd_ptr[1:0]});
  assign queue_push  = ev_valid & (~queue_full | queue_pop);
  assign queue_head  = queue_entry[queue_rd_ptr[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry  <= '0;
      queue_wr_ptr <= 3'd0;
    end else if (queue_push) begin
      queue_entry[queue_wr_ptr[1:0]] <= {ev_row, ev_view, event_bin};
      queue_wr_ptr                   <= queue_wr_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd_ptr <= 3'd0;
    end else if (queue_pop) begin
      queue_rd_ptr <= queue_rd_ptr + 3'd1;
    end
  end

  // alternate read and write slots on port A
  logic write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // issue a read into the coming read slot
  logic       issue;
  logic       issue_forward;
  logic       a_men;
  logic       a_wen;
  logic       a_ren;
  logic [8:0] a_addr;
  logic       a_row;

  assign issue = write_slot & ~queue_empty & ~bist_hold;
  assign queue_pop = issue;

  // track each read through data out, increment and write
  logic       read_row;
  logic       read_forward;
  logic       wait_valid;
  logic       wait_row;
  logic [8:0] wait_addr;
  logic       wait_forward;
  logic       calc_valid;
  logic       calc_row;
  logic [8:0] calc_addr;
  logic       calc_forward;

  // forward when the previous event updates the same counter
  assign issue_forward = wait_valid & ({wait_row, wait_addr} == queue_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row     <= 1'b0;
      read_forward <= 1'b0;
      wait_valid   <= 1'b0;
      calc_valid   <= 1'b0;
      calc_row     <= 1'b0;
      calc_addr    <= 9'd0;
      calc_forward <= 1'b0;
    end else begin
      read_row     <= queue_head[9];
      read_forward <= issue_forward;
      wait_valid   <= a_ren;
      calc_valid   <= wait_valid;
      calc_row     <= wait_row;
      calc_addr    <= wait_addr;
      calc_forward <= wait_forward;
    end
  end

  // take the issued read into the wait stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_row     <= 1'b0;
      wait_addr    <= 9'd0;
      wait_forward <= 1'b0;
    end else if (a_ren) begin
      wait_row     <= read_row;
      wait_addr    <= a_addr;
      wait_forward <= read_forward;
    end
  end

  // capture A_DOUT with no logic in front
  logic        dout_rst_n;
  logic [31:0] a_dout;
  logic [31:0] read_data;

  // BIST_EN releases this register's reset, because MBIST runs while the datapath is held in reset and still
  // needs the read data.
  assign dout_rst_n = rst_n | (bist_en & ~test_mode);

  // Load on a counting read and in every cycle of MBIST, whose reads the datapath does not track. The
  // enable reaches only this register's clock gate, never the SRAM clock.
  always_ff @(posedge clk or negedge dout_rst_n) begin
    if (!dout_rst_n) begin
      read_data <= 32'd0;
    end else if (wait_valid || bist_en) begin
      read_data <= a_dout;
    end
  end

  assign bist_dout = read_data;

  // increment the counter, saturating at 65535
  logic [15:0] a_din;
  logic [15:0] count_read;
  logic [15:0] count_base;
  logic [15:0] count_next;

  assign count_read = calc_row ? read_data[31:16] : read_data[15:0];
  assign count_base = calc_forward ? a_din : count_read;
  assign count_next = (&count_base) ? count_base : count_base + 16'd1;

  // load port A with a write or the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= 1'b0;
      a_wen  <= 1'b0;
      a_ren  <= 1'b0;
      a_row  <= 1'b0;
    end else begin
      a_men  <= issue | calc_valid;
      a_wen  <= calc_valid;
      a_ren  <= issue;
      a_row  <= calc_row;
    end
  end

  // Load the address in every read slot, taken or not, and with every write. Decoding the taken read
  // instead would put the queue compare in front of the clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr <= 9'd0;
    end else if (write_slot || calc_valid) begin
      a_addr <= calc_valid ? calc_addr : queue_head[8:0];
    end
  end

  // keep the write data, which also feeds forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_din <= 16'd0;
    end else if (calc_valid) begin
      a_din <= count_next;
    end
  end

  // clear all words after reset, counting in b_addr
  logic       clear_done;
  logic       clear_issue;
  logic [8:0] clear_addr;
  logic       b_men;
  logic       b_wen;
  logic       b_ren;
  logic [8:0] b_addr;

  assign clear_issue = ~clear_done & ~bist_hold;
  assign clear_addr  = b_men ? b_addr + 9'd1 : b_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      cleared    <= 1'b0;
    end else begin
      if (clear_issue && clear_addr == 9'd511) begin
        clear_done <= 1'b1;
      end
      cleared <= clear_done;
    end
  end

  // drive port B with clear writes, or a drain read and its zero write
  logic drain_issue;
  logic drain_wait;

  assign drain_issue = drain_req & clear_done & ~b_ren & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men      <= 1'b0;
      b_wen      <= 1'b0;
      b_ren      <= 1'b0;
      b_addr     <= 9'd0;
      drain_wait <= 1'b0;
    end else begin
      b_men      <= clear_issue | drain_issue | b_ren;
      b_wen      <= clear_issue | b_ren;
      b_ren      <= drain_issue;
      drain_wait <= b_ren;
      // Take the drain address only with a request to this memory, since port B is idle in between.
      if (clear_issue) begin
        b_addr <= clear_addr;
      end else if (!b_ren && drain_req) begin
        b_addr <= drain_addr;
      end
    end
  end

  // capture B_DOUT with no logic in front, on drain reads only
  logic [31:0] b_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= 32'd0;
    end else if (drain_wait) begin
      drain_data <= b_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_wait;
    end
  end

  // instantiate the memory
  sram_2p u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .a_men     (a_men),
    .a_wen     (a_wen),
    .a_ren     (a_ren),
    .a_addr    (a_addr),
    .a_din     ({a_din, a_din}),
    .a_bm      ({{16{a_row}}, {16{~a_row}}}),
    .a_dout    (a_dout),
    .b_men     (b_men),
    .b_wen     (b_wen),
    .b_ren     (b_ren),
    .b_addr    (b_addr),
    .b_din     (32'd0),
    .b_bm      ({32{1'b1}}),
    .b_dout    (b_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  /* verilator lint_off SYNCASYNCNET */

  // check the port protocol
  logic port_busy;

  assign port_busy = a_men | b_men;

  // The checks are off in test mode, where the flops hold whatever a shift or a
  // scan pattern left: events, drain requests and the BIST controls come from
  // other group clocks, which step in turn during a shift.
  bist_change_quiet: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (bist_en != bist_en_q) |-> !port_busy && !$past(port_busy));

  bist_change_quiet_after: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (bist_en != bist_en_q) |=> !port_busy);

  queue_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    ev_valid |-> !queue_full || queue_pop);

  count_after_clear: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    ev_valid |-> cleared);

  drain_accepted: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    drain_req |-> drain_issue);

  // hold the gated banks between their loads
  wait_stage_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(a_ren) |-> $stable({wait_row, wait_addr, wait_forward}))
    else $error("histogram wait stage changed without a read");

  port_a_address_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(write_slot) && !$past(calc_valid) |-> $stable(a_addr))
    else $error("histogram port A address changed outside a read slot or write");

  read_data_held: assert property (@(posedge clk) disable iff (!dout_rst_n || test_mode)
    !$past(wait_valid) && !$past(bist_en) |-> $stable(read_data))
    else $error("histogram read data changed without a counting read or MBIST");

  port_b_address_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(clear_issue) && !$past(drain_req) |-> $stable(b_addr))
    else $error("histogram port B address changed without a drain request");

  drain_data_held: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(drain_wait) |-> $stable(drain_data))
    else $error("histogram drain data changed without a drain read");

  /* verilator lint_on SYNCASYNCNET */

endmodule

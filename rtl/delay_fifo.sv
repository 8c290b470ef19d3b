// Column delay FIFO
module delay_fifo #(
  parameter bit EDGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  cycle,
  input  logic        in_valid,
  input  logic        in_row,
  input  logic [11:0] in_amp,
  input  logic        in_view,
  input  logic        in_count,
  output logic        accept,
  input  logic [1:0]  sent,
  input  logic [11:0] sent_stamp,
  output logic        out_valid,
  output logic        out_row,
  output logic [11:0] out_amp,
  output logic        out_view,
  output logic        out_count,
  output logic        out_delivered
);

  localparam int DEPTH = 12;
  localparam int RELEASE_AGE = 40;

  logic [DEPTH-1:0] row_q;
  logic [DEPTH-1:0] count_q;
  logic [5:0]       stamp_q [DEPTH];
  logic [11:0]      amp_q [DEPTH];
  logic [DEPTH-1:0] view_q;
  logic [3:0]       wr_ptr;
  logic [3:0]       rd_ptr;
  logic [3:0]       level;
  logic             full;
  logic [5:0]       head_age;

  // accept while fewer than twelve events are younger than the release age
  assign full = (level == 4'(DEPTH));
  assign accept = in_valid & !full;

  // The pointers are 4 bits wide and wrap at DEPTH, so they never reach
  // entries 12 to 15. The head is selected by comparing the pointer with each
  // entry's index, so that no read past the last entry exists in the logic
  // (review finding L-4); a pointer out of range would read zeros.
  logic [DEPTH-1:0] rd_sel;
  logic [DEPTH-1:0] wr_sel;
  logic [5:0]       head_stamp;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      rd_sel[i] = (rd_ptr == 4'(i));
      wr_sel[i] = (wr_ptr == 4'(i));
    end
  end

  always_comb begin
    head_stamp = '0;
    out_row = 1'b0;
    out_amp = '0;
    out_view = 1'b0;
    out_count = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_sel[i]) begin
        head_stamp = stamp_q[i];
        out_row = row_q[i];
        out_amp = amp_q[i];
        out_view = view_q[i];
        out_count = count_q[i];
      end
    end
  end

  // release the head when it reaches the window
  assign head_age = cycle - head_stamp;
  assign out_valid = (level != 4'd0) & (head_age >= 6'(RELEASE_AGE));

  // store entries, each word only in its own write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      count_q <= '0;
      view_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        stamp_q[i] <= '0;
        amp_q[i] <= '0;
      end
    end else if (accept) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wr_sel[i]) begin
          row_q[i] <= in_row;
          count_q[i] <= in_count;
          stamp_q[i] <= cycle;
          amp_q[i] <= in_amp;
          view_q[i] <= in_view;
        end
      end
    end
  end

  // advance pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level <= '0;
    end else begin
      if (accept) begin
        wr_ptr <= (wr_ptr == 4'(DEPTH - 1)) ? 4'd0 : wr_ptr + 4'd1;
      end

      if (out_valid) begin
        rd_ptr <= (rd_ptr == 4'(DEPTH - 1)) ? 4'd0 : rd_ptr + 4'd1;
      end

      level <= level + 4'(accept) - 4'(out_valid);
    end
  end

  if (EDGE) begin : g_delivered

    logic [DEPTH-1:0] delivered_q;

    // mark entries the transmitter reported as sent
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delivered_q <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          for (int r = 0; r < 2; r++) begin
            if (sent[r] && row_q[i] == 1'(r) && stamp_q[i] == sent_stamp[6*r +: 6]) begin
              delivered_q[i] <= 1'b1;
            end
          end

          // a newly written entry starts undelivered
          if (accept && wr_sel[i]) begin
            delivered_q[i] <= 1'b0;
          end
        end
      end
    end

    assign out_delivered = |(delivered_q & rd_sel);

  end else begin : g_local

    logic unused_sent;

    assign unused_sent = ^{sent, sent_stamp};
    assign out_delivered = 1'b0;

  end

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  // They are off in test mode, where the flops hold whatever a shift or a scan
  // pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // check that a word changes only when an accepted event is written to it
  for (genvar i = 0; i < DEPTH; i++) begin : g_word_check
    word_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(accept && wr_ptr == 4'(i))
      |=> $stable({row_q[i], count_q[i], stamp_q[i], amp_q[i], view_q[i]}))
      else $error("delay FIFO wrote word %0d without an accepted event", i);
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule

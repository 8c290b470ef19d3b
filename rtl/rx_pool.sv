// Received event pool of one side
module rx_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  cycle,
  input  logic [2:0]  window,
  input  logic        rx_valid,
  input  logic        rx_row,
  input  logic [11:0] rx_amp,
  input  logic [5:0]  rx_stamp,
  output logic [1:0]  max_valid,
  output logic [23:0] max_amp,
  output logic        any_valid,
  output logic [11:0] any_amp,
  output logic        dec_valid,
  output logic        dec_row,
  output logic [11:0] dec_amp
);

  // A received event stays here from its arrival (age 21 to 40) until it has
  // passed the window. The pool ranks one cycle after the local columns, at
  // age 49 with the WINDOW value of age 48, so that its maxima meet the local
  // ones. Arrivals are at least 16 cycles apart, so at most three are held at
  // a time.
  localparam int ENTRIES = 4;
  localparam int DECIDE_AGE = 49;
  localparam int LAST_AGE = 56;
  localparam int LATEST_ARRIVAL = 40;

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] row_q;
  logic [11:0]        amp_q [ENTRIES];
  logic [5:0]         stamp_q [ENTRIES];
  logic [5:0]         age [ENTRIES];
  logic [ENTRIES-1:0] expire;
  logic [ENTRIES-1:0] member;
  logic [ENTRIES-1:0] deciding;
  logic [ENTRIES-1:0] free;
  logic [5:0]         arrival_age;
  logic               arrive;
  logic [5:0]         low_age;
  logic [5:0]         high_age;
  logic [2:0]         window_q;

  // age every entry and place it against the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else begin
      window_q <= window;
    end
  end

  assign low_age = 6'(DECIDE_AGE) - {3'b0, window_q};
  assign high_age = 6'(DECIDE_AGE) + {3'b0, window_q};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      age[i] = cycle - stamp_q[i];
      expire[i] = valid_q[i] & (age[i] >= 6'(LAST_AGE));
      member[i] = valid_q[i] & (age[i] >= low_age) & (age[i] <= high_age);
      deciding[i] = valid_q[i] & (age[i] == 6'(DECIDE_AGE));
      free[i] = !valid_q[i] | expire[i];
    end
  end

  // take an arrival into the first free entry
  assign arrival_age = cycle - rx_stamp;
  assign arrive = rx_valid & (arrival_age <= 6'(LATEST_ARRIVAL));

  logic [ENTRIES-1:0] place;

  always_comb begin
    logic earlier_free;

    earlier_free = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      place[i] = arrive & free[i] & !earlier_free;
      earlier_free = earlier_free | free[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (expire[i]) begin
          valid_q[i] <= 1'b0;
        end

        if (place[i]) begin
          valid_q[i] <= 1'b1;
        end
      end
    end
  end

  // load an entry's event only when an arrival is placed in it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        amp_q[i] <= '0;
        stamp_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (place[i]) begin
          row_q[i] <= rx_row;
          amp_q[i] <= rx_amp;
          stamp_q[i] <= rx_stamp;
        end
      end
    end
  end

  logic outranks [ENTRIES][ENTRIES];

  // compare every pair once, the lower entry wins a tie
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        outranks[i][j] = (i < j) ? (amp_q[i] >= amp_q[j]) : (amp_q[i] > amp_q[j]);
      end
    end
  end

  // find the largest amplitude of a set of entries
  function automatic logic [12:0] largest(input logic [ENTRIES-1:0] set);
    logic [11:0] amp;
    logic        wins;

    amp = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      wins = set[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          wins = wins & (!set[j] | outranks[i][j]);
        end
      end

      if (wins) begin
        amp = amp | amp_q[i];
      end
    end
    return {|set, amp};
  endfunction

  logic [12:0] row_best [2];
  logic [12:0] all_best;
  logic        next_dec_valid;
  logic        next_dec_row;
  logic [11:0] next_dec_amp;

  // rank per row and over both rows, and pick the decided entry
  always_comb begin
    row_best[0] = largest(member & ~row_q);
    row_best[1] = largest(member & row_q);
    all_best = largest(member);

    next_dec_valid = |deciding;
    next_dec_row = 1'b0;
    next_dec_amp = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (deciding[i]) begin
        next_dec_row = row_q[i];
        next_dec_amp = amp_q[i];
      end
    end
  end

  // Register the maxima and the decided entry. Their amplitudes and the
  // decided row load only while the pool holds an entry, and are read only
  // with their valid bits.
  logic pool_load;

  assign pool_load = |valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_valid <= '0;
      any_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      max_valid <= {row_best[1][12], row_best[0][12]};
      any_valid <= all_best[12];
      dec_valid <= next_dec_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_amp <= '0;
      any_amp <= '0;
      dec_row <= 1'b0;
      dec_amp <= '0;
    end else if (pool_load) begin
      max_amp <= {row_best[1][11:0], row_best[0][11:0]};
      any_amp <= all_best[11:0];
      dec_row <= next_dec_row;
      dec_amp <= next_dec_amp;
    end
  end

  // The checks below sample the asynchronous reset to disable themselves, which the linter flags.
  // They are off in test mode, where the flops hold whatever a shift or a scan
  // pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // Check that entries load only with a placed arrival. The arrivals come from
  // the link's group clock.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check
    entry_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(rx_valid && (!valid_q[i] || expire[i])) |=> $stable({row_q[i], amp_q[i], stamp_q[i]}))
      else $error("receive pool loaded entry %0d without a free slot for an arrival", i);
  end

  // check that the outputs hold while the pool is empty
  output_hold: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    valid_q == '0 |=> $stable({max_amp, any_amp, dec_row, dec_amp}))
    else $error("receive pool loaded its outputs while empty");

  /* verilator lint_on SYNCASYNCNET */

endmodule

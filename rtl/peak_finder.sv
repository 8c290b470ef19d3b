// Peak finder and arrival time
module peak_finder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               f_valid,
  input  logic               f_row,
  input  logic signed [15:0] f,
  input  logic [11:0]        trig,
  output logic [14:0]        det_height,
  output logic [16:0]        det_curvature,
  output logic               pk_sample,
  output logic               pk_valid,
  output logic               pk_row,
  output logic [11:0]        pk_amp,
  output logic signed [4:0]  pk_fine
);

  localparam int STEPS = 3;

  logic signed [15:0] older [2];
  logic signed [15:0] newer [2];
  logic [1:0]         filled [2];

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic               peak;
  logic [16:0]        curvature;
  logic [15:0]        rise;
  logic [15:0]        fall;
  logic               negative;

  logic               det_sample;
  logic               det_peak;
  logic               det_row;
  logic [11:0]        det_amp;
  logic               det_negative;
  logic               det_top;
  logic [15:0]        det_rest;
  logic [61:0]        det_fields;

  logic               div_sample [STEPS+1];
  logic               div_valid [STEPS+1];
  logic               div_row [STEPS+1];
  logic [11:0]        div_amp [STEPS+1];
  logic               div_negative [STEPS+1];
  logic [16:0]        div_divisor [STEPS];
  logic [16:0]        div_rest [STEPS];

  logic [17:0]        trial_dividend [1:STEPS];
  logic [18:0]        trial [1:STEPS];
  logic               quotient_bit [1:STEPS];
  logic [4:0]         magnitude;

  // read the two previous values of the pixel
  assign a = older[f_row];
  assign b = newer[f_row];
  assign c = f;

  // find the peak at b
  assign peak = f_valid
              & (filled[f_row] == 2'd2)
              & (b > $signed({4'b0, trig}))
              & (b > a)
              & (b >= c);

  // form d = 2b - a - c and |c - a|
  assign curvature = 17'(b) + 17'(b) - 17'(a) - 17'(c);
  assign rise      = 16'(c - a);
  assign fall      = 16'(a - c);
  assign negative  = (a > c);

  // keep the pixel's last two values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        older[r]  <= '0;
        newer[r]  <= '0;
        filled[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (f_valid && f_row == 1'(r)) begin
          older[r]  <= b;
          newer[r]  <= c;
          filled[r] <= filled[r] + 2'(filled[r] != 2'd2);
        end
      end
    end
  end

  // The top quotient bit needs no subtraction: |c - a| <= d, with equality
  // exactly when b equals c, and the quotient is then 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_fields <= '0;
    end else if (f_valid) begin
      det_fields <= {b[14:0],
                     curvature,
                     (b[14:12] != 3'd0) ? 12'd4095 : b[11:0],
                     negative,
                     b == c,
                     (b == c) ? 16'd0 : (negative ? fall : rise)};
    end
  end

  assign {det_height, det_curvature, det_amp, det_negative, det_top, det_rest} = det_fields;

  // The sample and row flags load in every cycle, because the pileup check
  // follows each pixel's samples through them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_sample <= 1'b0;
      det_row    <= 1'b0;
      det_peak   <= 1'b0;
    end else begin
      det_sample <= f_valid;
      det_row    <= f_row;
      det_peak   <= peak;
    end
  end

  // start the division
  assign div_sample[0]   = det_sample;
  assign div_valid[0]    = det_peak;
  assign div_row[0]      = det_row;
  assign div_amp[0]      = det_amp;
  assign div_negative[0] = det_negative;
  assign div_divisor[0]  = det_curvature;
  assign div_rest[0]     = {1'b0, det_rest};

  // take the remaining quotient bits, one per stage
  for (genvar s = 1; s <= STEPS; s++) begin : g_step
    logic [s-1:0] quotient_in;
    logic [s:0]   quotient;

    if (s == 1) begin : g_first
      assign quotient_in = det_top;
    end else begin : g_next
      assign quotient_in = g_step[s-1].quotient;
    end

    assign trial_dividend[s] = {div_rest[s-1], 1'b0};
    assign trial[s]          = {1'b0, trial_dividend[s]} - {2'b0, div_divisor[s-1]};
    assign quotient_bit[s]   = ~trial[s][18];

    // pass the flags on
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        div_sample[s] <= 1'b0;
        div_valid[s]  <= 1'b0;
        div_row[s]    <= 1'b0;
      end else begin
        div_sample[s] <= div_sample[s-1];
        div_valid[s]  <= div_valid[s-1];
        div_row[s]    <= div_row[s-1];
      end
    end

    // Each stage's event fields are one register that loads with the event
    // only. A stuck load enable then fails the hold check at once after
    // reset, because the quotient bit taken from the reset state is 1.
    if (s < STEPS) begin : g_rest
      logic [s+47:0] fields;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fields <= '0;
        end else if (div_valid[s-1]) begin
          fields <= {div_amp[s-1],
                     div_negative[s-1],
                     quotient_in,
                     quotient_bit[s],
                     div_divisor[s-1],
                     quotient_bit[s] ? trial[s][16:0] : trial_dividend[s][16:0]};
        end
      end

      assign {div_amp[s], div_negative[s], quotient, div_divisor[s], div_rest[s]} = fields;
    end else begin : g_last
      logic [s+13:0] fields;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fields <= '0;
        end else if (div_valid[s-1]) begin
          fields <= {div_amp[s-1], div_negative[s-1], quotient_in, quotient_bit[s]};
        end
      end

      assign {div_amp[s], div_negative[s], quotient} = fields;
    end
  end

  // sign the quotient
  assign magnitude = {1'b0, g_step[STEPS].quotient};

  assign pk_sample = div_sample[STEPS];
  assign pk_valid  = div_valid[STEPS];
  assign pk_row    = div_row[STEPS];
  assign pk_amp    = div_amp[STEPS];
  assign pk_fine   = div_negative[STEPS] ? -$signed(magnitude) : $signed(magnitude);

  // The checks are off in test mode, where the flops hold whatever a shift or
  // a scan pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // hold the detection fields between samples
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !f_valid |=> $stable({det_height, det_curvature, det_amp, det_negative, det_top, det_rest}))
    else $error("peak finder detection fields changed without a sample");

  // hold the event fields of each division stage between events
  for (genvar s = 1; s <= STEPS; s++) begin : g_step_hold
    if (s < STEPS) begin : g_rest
      assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !div_valid[s-1] |=> $stable({div_amp[s], div_negative[s], g_step[s].quotient, div_divisor[s], div_rest[s]}))
        else $error("peak finder event fields changed without an event");
    end else begin : g_last
      assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !div_valid[s-1] |=> $stable({div_amp[s], div_negative[s], g_step[s].quotient}))
        else $error("peak finder event fields changed without an event");
    end
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule

// Pixel filter engine
module filter_engine #(
  parameter int MF_TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 sample_valid,
  input  logic                 sample_row,
  input  logic [9:0]           sample,
  input  logic [2:0]           bl_shift,
  input  logic [7:0]           bl_gate,
  input  logic [MF_TAPS*8-1:0] mf_coef,
  input  logic [3:0]           mf_shift,
  input  logic [11:0]          trig,
  input  logic [9:0]           pileup_sep,
  input  logic [5:0]           shape_ratio,
  output logic                 event_valid,
  output logic                 event_row,
  output logic [11:0]          event_amp,
  output logic                 event_pileup
);

  // Stage budget, in edges after the pop edge P of a sample: the input delay
  // loads at P+1 to P+7, the baseline, products, sum, filter output, peak test
  // and three quotient bits follow, and the pileup register loads at P+16.
  localparam int INPUT_DELAY = 7;

  logic [INPUT_DELAY-1:0] delay_valid;
  logic [INPUT_DELAY-1:0] delay_row;
  logic [9:0]         delay_sample [INPUT_DELAY];

  logic               y_valid;
  logic               y_row;
  logic signed [10:0] y;

  logic               f_valid;
  logic               f_row;
  logic signed [15:0] f;

  logic [14:0]        det_height;
  logic [16:0]        det_curvature;

  logic               pk_sample;
  logic               pk_valid;
  logic               pk_row;
  logic [11:0]        pk_amp;
  logic signed [4:0]  pk_fine;

  // delay the samples to the fixed event latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < INPUT_DELAY; i++) begin
        delay_valid[i]  <= 1'b0;
        delay_row[i]    <= 1'b0;
        delay_sample[i] <= '0;
      end
    end else begin
      delay_valid[0]  <= sample_valid;
      delay_row[0]    <= sample_row;
      delay_sample[0] <= sample;
      for (int i = 1; i < INPUT_DELAY; i++) begin
        delay_valid[i]  <= delay_valid[i-1];
        delay_row[i]    <= delay_row[i-1];
        delay_sample[i] <= delay_sample[i-1];
      end
    end
  end

  baseline_restorer u_baseline (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sample_valid (delay_valid[INPUT_DELAY-1]),
    .sample_row   (delay_row[INPUT_DELAY-1]),
    .sample       (delay_sample[INPUT_DELAY-1]),
    .bl_shift     (bl_shift),
    .bl_gate      (bl_gate),
    .y_valid      (y_valid),
    .y_row        (y_row),
    .y            (y)
  );

  matched_filter #(
    .MF_TAPS (MF_TAPS)
  ) u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode (test_mode),
    .y_valid  (y_valid),
    .y_row    (y_row),
    .y        (y),
    .mf_coef  (mf_coef),
    .mf_shift (mf_shift),
    .f_valid  (f_valid),
    .f_row    (f_row),
    .f        (f)
  );

  peak_finder u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .f_valid       (f_valid),
    .f_row         (f_row),
    .f             (f),
    .trig          (trig),
    .det_height    (det_height),
    .det_curvature (det_curvature),
    .pk_sample     (pk_sample),
    .pk_valid      (pk_valid),
    .pk_row        (pk_row),
    .pk_amp        (pk_amp),
    .pk_fine       (pk_fine)
  );

  pileup_check u_pileup (
    .clk           (clk),
    .rst_n         (rst_n),
    .det_height    (det_height),
    .det_curvature (det_curvature),
    .pk_sample     (pk_sample),
    .pk_valid      (pk_valid),
    .pk_row        (pk_row),
    .pk_amp        (pk_amp),
    .pk_fine       (pk_fine),
    .pileup_sep    (pileup_sep),
    .shape_ratio   (shape_ratio),
    .ev_valid      (event_valid),
    .ev_row        (event_row),
    .ev_amp        (event_amp),
    .ev_pileup     (event_pileup)
  );

endmodule

// Baseline restorer
module baseline_restorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               sample_valid,
  input  logic               sample_row,
  input  logic [9:0]         sample,
  input  logic [2:0]         bl_shift,
  input  logic [7:0]         bl_gate,
  output logic               y_valid,
  output logic               y_row,
  output logic signed [10:0] y
);

  logic [15:0]        base [2];
  logic [1:0]         seeded;

  logic [15:0]        base_read;
  logic               first;
  logic signed [10:0] level;
  logic signed [16:0] step;
  logic               follow;

  logic               update_valid;
  logic               update_first;
  logic [15:0]        update_base;
  logic signed [16:0] update_step;
  logic [44:0]        update_fields;

  logic [2:0]         shift;
  logic [15:0]        step_shifted;
  logic [15:0]        base_next;

  // read the pixel's baseline
  assign base_read = base[sample_row];
  assign first     = ~seeded[sample_row];

  // subtract the baseline and gate the update
  assign level  = $signed({1'b0, sample}) - $signed({1'b0, base_read[15:6]});
  assign step   = $signed({1'b0, sample, 6'b0}) - $signed({1'b0, base_read});
  assign follow = first | (level < $signed({3'b0, bl_gate}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid      <= 1'b0;
      y_row        <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      y_valid      <= sample_valid;
      y_row        <= sample_row;
      update_valid <= sample_valid & follow;
    end
  end

  // The output and update fields are one register, so that a stuck load
  // enable fails the hold check below right after reset, through the
  // first-sample flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_fields <= '0;
    end else if (sample_valid) begin
      update_fields <= {first ? 11'sd0 : level, first, base_read, step};
    end
  end

  assign {y, update_first, update_base, update_step} = update_fields;

  // move the baseline by the shifted step, or load the sample on the first one
  assign shift        = update_first ? 3'd0 : ((bl_shift == 3'd0) ? 3'd1 : bl_shift);
  assign step_shifted = 16'(update_step >>> shift);
  assign base_next    = update_base + step_shifted;

  // The baseline is written back one cycle after it is read. The pixel's next
  // sample comes two or more cycles later, so it always sees the new value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base[0] <= '0;
      base[1] <= '0;
      seeded  <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (update_valid && y_row == 1'(r)) begin
          base[r]   <= base_next;
          seeded[r] <= 1'b1;
        end
      end
    end
  end

  // The checks are off in test mode, where the flops hold whatever a shift or
  // a scan pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // hold the output and update fields between samples
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !sample_valid |=> $stable({y, update_first, update_base, update_step}))
    else $error("baseline restorer fields changed without a sample");

  /* verilator lint_on SYNCASYNCNET */

endmodule

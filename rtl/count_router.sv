// Corrected count router
module count_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  win_valid,
  input  logic [3:0]  win_row,
  input  logic [47:0] win_sum,
  input  logic [23:0] win_view,
  output logic [3:0]  cor_valid,
  output logic [3:0]  cor_row,
  output logic [47:0] cor_amp,
  output logic [23:0] cor_view
);

  // register the winners of every column toward its corrected memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= '0;
      cor_row <= '0;
      cor_amp <= '0;
      cor_view <= '0;
    end else begin
      cor_valid <= win_valid;
      for (int c = 0; c < 4; c++) begin
        if (win_valid[c]) begin
          cor_row[c] <= win_row[c];
          cor_amp[12*c +: 12] <= win_sum[12*c +: 12];
          cor_view[6*c +: 6] <= win_view[6*c +: 6];
        end
      end
    end
  end

  // Keep each column's fields between its winners. The winners come from the
  // column clocks, so the check is off in test mode, where a shift leaves them
  // out of step.
  for (genvar c = 0; c < 4; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !$past(win_valid[c]) |-> $stable({cor_row[c], cor_amp[12*c +: 12], cor_view[6*c +: 6]}))
      else $error("count router fields changed without a winner");
  end

endmodule

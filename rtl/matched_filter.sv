// Matched filter
module matched_filter #(
  parameter int MF_TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 y_valid,
  input  logic                 y_row,
  input  logic signed [10:0]   y,
  input  logic [MF_TAPS*8-1:0] mf_coef,
  input  logic [3:0]           mf_shift,
  output logic                 f_valid,
  output logic                 f_row,
  output logic signed [15:0]   f
);

  logic signed [10:0] history [2][MF_TAPS-1];
  logic signed [10:0] tap [MF_TAPS];

  logic signed [18:0] product [MF_TAPS];
  logic [MF_TAPS*19-1:0] product_next;
  logic [MF_TAPS*19-1:0] products;
  logic               product_valid;
  logic               product_row;

  logic signed [20:0] total;
  logic signed [20:0] accumulator;
  logic               accumulator_valid;
  logic               accumulator_row;

  logic signed [20:0] scaled;
  logic               overflow;

  // line up the current value with the pixel's history
  assign tap[0] = y;

  for (genvar i = 1; i < MF_TAPS; i++) begin : g_tap
    assign tap[i] = history[y_row][i-1];
  end

  // shift the pixel's history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < MF_TAPS - 1; i++) begin
          history[r][i] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (y_valid && y_row == 1'(r)) begin
          for (int i = 0; i < MF_TAPS - 1; i++) begin
            history[r][i] <= tap[i];
          end
        end
      end
    end
  end

  // multiply every tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_row   <= 1'b0;
    end else begin
      product_valid <= y_valid;
      product_row   <= y_row;
    end
  end

  // The products are one register. The first tap alone repeats its value
  // between samples, so the hold check below would miss a stuck load enable
  // on it.
  for (genvar i = 0; i < MF_TAPS; i++) begin : g_product
    assign product_next[19*i +: 19] = 19'(tap[i] * $signed(mf_coef[8*i +: 8]));
    assign product[i]               = products[19*i +: 19];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products <= '0;
    end else if (y_valid) begin
      products <= product_next;
    end
  end

  // add the products
  always_comb begin
    total = '0;
    for (int i = 0; i < MF_TAPS; i++) begin
      total = total + 21'(product[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
      accumulator_row   <= 1'b0;
      accumulator       <= '0;
    end else begin
      accumulator_valid <= product_valid;
      accumulator_row   <= product_row;
      accumulator       <= total;
    end
  end

  // scale and saturate to 16 bits
  assign scaled   = accumulator >>> mf_shift;
  assign overflow = (scaled[20:15] != {6{scaled[20]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_row   <= 1'b0;
      f       <= '0;
    end else begin
      f_valid <= accumulator_valid;
      f_row   <= accumulator_row;
      if (overflow) begin
        f <= scaled[20] ? -16'sd32768 : 16'sd32767;
      end else begin
        f <= scaled[15:0];
      end
    end
  end

  // The checks are off in test mode, where the flops hold whatever a shift or
  // a scan pattern left.
  /* verilator lint_off SYNCASYNCNET */

  // hold the products between samples
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !y_valid |=> $stable(products))
    else $error("matched filter products changed without a sample");

  /* verilator lint_on SYNCASYNCNET */

endmodule

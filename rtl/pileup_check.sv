// Pileup check
module pileup_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [14:0]        det_height,
  input  logic [16:0]        det_curvature,
  input  logic               pk_sample,
  input  logic               pk_valid,
  input  logic               pk_row,
  input  logic [11:0]        pk_amp,
  input  logic signed [4:0]  pk_fine,
  input  logic [9:0]         pileup_sep,
  input  logic [5:0]         shape_ratio,
  output logic               ev_valid,
  output logic               ev_row,
  output logic [11:0]        ev_amp,
  output logic               ev_pileup
);

  // The shape test sees the detection stage, this many cycles ahead of the divider output.
  localparam int SHAPE_DELAY = 3;

  logic [7:0]         gap_count [2];
  logic [1:0]         gap_seen;
  logic [7:0]         gap;

  logic               shape_hit;
  logic [SHAPE_DELAY-1:0] shape_delay;

  logic signed [4:0]  last_fine [2];
  logic signed [13:0] separation;
  logic               close;

  // flag a peak too narrow for its height
  assign shape_hit = (shape_ratio != 6'd0) & ({det_curvature, 4'b0} < (det_height * shape_ratio));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SHAPE_DELAY; i++) begin
        shape_delay[i] <= 1'b0;
      end
    end else begin
      shape_delay[0] <= shape_hit;
      for (int i = 1; i < SHAPE_DELAY; i++) begin
        shape_delay[i] <= shape_delay[i-1];
      end
    end
  end

  // count the pixel's samples since its last peak
  assign gap = gap_seen[pk_row] ? gap_count[pk_row] : 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count[0] <= '0;
      gap_count[1] <= '0;
      gap_seen     <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (pk_sample && pk_row == 1'(r)) begin
          gap_count[r] <= pk_valid ? 8'd1 : gap_count[r] + 8'(gap_count[r] != 8'd255);
          gap_seen[r]  <= gap_seen[r] | pk_valid;
        end
      end
    end
  end

  // compare the separation from the previous peak
  assign separation = $signed({2'b0, gap, 4'b0}) + 14'(pk_fine) - 14'(last_fine[pk_row]);
  assign close      = (gap != 8'd255) & (separation < $signed({4'b0, pileup_sep}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid  <= 1'b0;
      ev_row    <= 1'b0;
      ev_amp    <= '0;
      ev_pileup <= 1'b0;
    end else begin
      ev_valid  <= pk_valid;
      ev_row    <= pk_row;
      ev_amp    <= pk_amp;
      ev_pileup <= close | shape_delay[SHAPE_DELAY-1];
    end
  end

  // remember the fine time of every peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_fine[0] <= '0;
      last_fine[1] <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (pk_valid && pk_row == 1'(r)) begin
          last_fine[r] <= pk_fine;
        end
      end
    end
  end

endmodule

// ADC lane capture
module adc_lane (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        scan_en,
  input  logic [9:0]  adc_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_phase,
  output logic        sample_valid,
  output logic        sample_row,
  output logic [9:0]  sample,
  output logic [9:0]  cap0,
  output logic [9:0]  cap1,
  output logic        cap_valid,
  output logic [15:0] fifo_drop
);

  logic [9:0]  pin_data;
  logic        pin_toggle;
  logic        pin_loaded;

  logic        fifo_full;
  logic        drop_toggle;

  logic [9:0]  hold0;
  logic [9:0]  hold1;
  logic        hold0_loaded;
  logic        hold1_loaded;

  logic        hold_sync;
  logic        drop_sync;
  logic        drop_seen;

  logic        word_valid;
  logic [10:0] word;

  // capture the lane at the pins
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pin_data   <= '0;
      pin_toggle <= 1'b0;
      pin_loaded <= 1'b0;
    end else begin
      pin_data   <= adc_data;
      pin_toggle <= pin_loaded & ~pin_toggle;
      pin_loaded <= 1'b1;
    end
  end

  // write the held sample at the next edge
  cdc_fifo #(
    .WIDTH (11),
    .DEPTH (8)
  ) u_fifo (
    .wclk    (adc_clk),
    .wrst_n  (adc_rst_n),
    .scan_en (scan_en),
    .wen     (pin_loaded),
    .wdata   ({pin_toggle, pin_data}),
    .wfull   (fifo_full),
    .rclk    (clk),
    .rrst_n  (rst_n),
    .rvalid  (word_valid),
    .rdata   (word)
  );

  // flag a sample that found the FIFO full
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (pin_loaded && fifo_full) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // Gate the held samples by hand as well, since they load only twice after
  // a reset.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (adc_clk),
    .enable      (pin_loaded && !hold1_loaded),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // hold the first two samples for the phase search
  always_ff @(posedge hold_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      hold0        <= '0;
      hold1        <= '0;
      hold0_loaded <= 1'b0;
      hold1_loaded <= 1'b0;
    end else if (pin_loaded) begin
      if (!hold0_loaded) begin
        hold0        <= pin_data;
        hold0_loaded <= 1'b1;
      end else if (!hold1_loaded) begin
        hold1        <= pin_data;
        hold1_loaded <= 1'b1;
      end
    end
  end

  // synchronize the hold flag and the drop toggle
  sync_2ff #(.WIDTH(1)) u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold1_loaded),
    .q     (hold_sync)
  );

  sync_2ff #(.WIDTH(1)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  // take the held samples once the flag has crossed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap0      <= '0;
      cap1      <= '0;
      cap_valid <= 1'b0;
    end else if (hold_sync && !cap_valid) begin
      cap0      <= hold0;
      cap1      <= hold1;
      cap_valid <= 1'b1;
    end
  end

  // count dropped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      fifo_drop <= '0;
    end else begin
      drop_seen <= drop_sync;
      if ((drop_sync != drop_seen) && (fifo_drop != 16'hFFFF)) begin
        fifo_drop <= fifo_drop + 1'b1;
      end
    end
  end

  // assign the pixel on the core side
  assign sample_valid = word_valid;
  assign sample_row   = word[10] ^ lane_phase;
  assign sample       = word[9:0];

endmodule

// Gray-pointer crossing FIFO
module cdc_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             scan_en,
  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_bin_next;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_sync;
  logic          write_accept;

  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_bin_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_sync;
  logic          read_pop;

  // bring each pointer into the other domain
  sync_2ff #(.WIDTH(ADDR + 1)) u_read_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  sync_2ff #(.WIDTH(ADDR + 1)) u_write_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // detect full against the synchronized read pointer
  assign wfull = (write_gray == {~read_gray_sync[ADDR:ADDR-1], read_gray_sync[ADDR-2:0]});

  assign write_accept = wen & ~wfull;

  assign write_bin_next = write_bin + 1'b1;

  // advance the write pointer
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Give each word a clock gate of its own, since synthesis puts none behind
  // the lane's test clock mux and a word loads once in DEPTH samples.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (wclk),
      .enable      (write_accept && write_bin[ADDR-1:0] == ADDR'(i)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    // write the word
    always_ff @(posedge word_clk or negedge wrst_n) begin
      if (!wrst_n) begin
        memory[i] <= '0;
      end else begin
        memory[i] <= wdata;
      end
    end
  end

  // pop whenever the synchronized write pointer shows a new word
  assign read_pop = (write_gray_sync != read_gray);

  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      rvalid    <= 1'b0;
      rdata     <= '0;
    end else begin
      rvalid <= read_pop;
      if (read_pop) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        rdata     <= memory[read_bin[ADDR-1:0]];
      end
    end
  end

endmodule

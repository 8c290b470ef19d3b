// Skiffwake core
module skiffwake_core #(
  parameter int MF_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        view_sync,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adc_clk,
  input  logic [39:0] adc_data,
  input  logic [3:0]  nbr_w_rx,
  input  logic [3:0]  nbr_e_rx,
  output logic [3:0]  nbr_w_tx,
  output logic [3:0]  nbr_e_tx,
  output logic        ro_clk,
  output logic [3:0]  ro_data,
  output logic        ro_frame,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Group of each unit that exists once. These balance the scan groups and
  // can move without other changes.
  localparam int ResetGroup   = 0;
  localparam int TimeGroup    = 0;
  localparam int WestGroup    = 1;
  localparam int SpiGroup     = 1;
  localparam int ReadoutGroup = 2;
  localparam int MbistGroup   = 2;
  localparam int RouterGroup  = 2;
  localparam int EastGroup    = 2;

  // clocks and resets
  logic [3:0]   gclk;
  logic [3:0]   lane_clk;
  logic         spi_clk;
  logic         core_rst_n;
  logic         spi_rst_n;
  logic         datapath_run;
  logic         lane_run;
  logic         dp_rst_n;
  logic         lane_rst_n;
  logic         lane_arst_n;
  logic         lane_func_arst_n;
  logic [3:0]   adc_rst_n;

  // time base
  logic [5:0]   cycle;
  logic [5:0]   view;
  logic         aligned;
  logic         sync_pulse;
  logic         realign;
  logic         link_aligned_w;
  logic         link_aligned_e;

  // registers
  logic         dp_reset;
  logic         adc_reset;
  logic [3:0]   lane_phase;
  logic         mbist_start;
  logic [7:0]   mbist_inject;
  logic [11:0]  trig;
  logic [2:0]   bl_shift;
  logic [7:0]   bl_gate;
  logic [3:0]   mf_shift;
  logic [2:0]   window;
  logic [9:0]   pileup_sep;
  logic [5:0]   shape_ratio;
  logic [MF_TAPS*8-1:0] mf_coef;
  logic [83:0]  bin_th;

  // lanes and engines
  logic [3:0]   sample_valid;
  logic [3:0]   sample_row;
  logic [39:0]  sample;
  logic [39:0]  lane_cap0;
  logic [39:0]  lane_cap1;
  logic [3:0]   lane_cap_valid;
  logic [63:0]  lane_fifo_drop;
  logic [15:0]  fifo_drop;
  logic [3:0]   event_valid;
  logic [3:0]   event_row;
  logic [47:0]  event_amp;
  logic [3:0]   event_pileup;
  logic         count_allow;

  // cluster and links
  logic [3:0]   local_valid;
  logic [3:0]   local_count;
  logic [23:0]  local_view;
  logic         west_tx_valid;
  logic         west_tx_row;
  logic [11:0]  west_tx_amp;
  logic [5:0]   west_tx_stamp;
  logic         east_tx_valid;
  logic         east_tx_row;
  logic [11:0]  east_tx_amp;
  logic [5:0]   east_tx_stamp;
  logic [1:0]   west_sent;
  logic [11:0]  west_sent_stamp;
  logic [1:0]   east_sent;
  logic [11:0]  east_sent_stamp;
  logic         west_rx_valid;
  logic         west_rx_row;
  logic [11:0]  west_rx_amp;
  logic [5:0]   west_rx_stamp;
  logic         east_rx_valid;
  logic         east_rx_row;
  logic [11:0]  east_rx_amp;
  logic [5:0]   east_rx_stamp;
  logic [3:0]   west_tx_pins;
  logic [3:0]   east_tx_pins;
  logic [15:0]  link_sent_w;
  logic [15:0]  link_drop_w;
  logic [15:0]  link_recv_w;
  logic [15:0]  link_err_w;
  logic [15:0]  link_sent_e;
  logic [15:0]  link_drop_e;
  logic [15:0]  link_recv_e;
  logic [15:0]  link_err_e;
  logic [15:0]  link_err;
  logic [15:0]  cluster_drop;

  // corrected counts
  logic [3:0]   win_valid;
  logic [3:0]   win_row;
  logic [47:0]  win_sum;
  logic [23:0]  win_view;
  logic [3:0]   cor_valid;
  logic [3:0]   cor_row;
  logic [47:0]  cor_amp;
  logic [23:0]  cor_view;

  // histogram memories, index 0..3 raw and 4..7 corrected
  logic [7:0]   hist_valid;
  logic [7:0]   hist_row;
  logic [95:0]  hist_amp;
  logic [47:0]  hist_view;
  logic [7:0]   cleared;
  logic         clear_busy;
  logic         counting_enabled;
  logic [7:0]   drain_req;
  logic [8:0]   drain_addr;
  logic [7:0]   drain_valid;
  logic [255:0] drain_data;
  logic [6:0]   backlog;
  logic [15:0]  overrun;

  // memory test
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_rejected;
  logic [7:0]   mbist_fail;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [255:0] bist_din;
  logic [255:0] bist_dout;

  // scan outputs
  logic [7:0]   scan_out;

  // group clocks and test clock muxes
  test_ctrl #(.SPI_GROUP(SpiGroup)) u_test_ctrl (
    .clk_core  (clk_core),
    .adc_clk   (adc_clk),
    .spi_sclk  (spi_sclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gclk      (gclk),
    .lane_clk  (lane_clk),
    .spi_clk   (spi_clk)
  );

  // release the chip reset in the core domain
  reset_sync u_core_reset (
    .clk        (gclk[ResetGroup]),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // release the chip reset in the spi domain
  reset_sync u_spi_reset (
    .clk        (spi_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (spi_rst_n)
  );

  // Register the datapath and lane resets so that each reset net comes from
  // one flop and cannot glitch. The lane reset leaves out the datapath reset
  // because the two sides of the lane FIFO must always reset together.
  always_ff @(posedge gclk[ResetGroup] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_run <= 1'b0;
      lane_run     <= 1'b0;
    end else begin
      datapath_run <= !dp_reset;
      lane_run     <= !adc_reset;
    end
  end

  reset_mux u_dp_reset_mux (
    .rst_func_n (datapath_run),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (dp_rst_n)
  );

  reset_mux u_lane_reset_mux (
    .rst_func_n (lane_run),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (lane_rst_n)
  );

  // Take adc_reset off the adc-domain reset input in test mode, since the
  // register that drives it is shifted with the scan chain.
  assign lane_func_arst_n = rst_n && !adc_reset;

  reset_mux u_lane_arst_mux (
    .rst_func_n (lane_func_arst_n),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (lane_arst_n)
  );

  // cycle and view counters
  time_base u_time_base (
    .clk        (gclk[TimeGroup]),
    .rst_n      (core_rst_n),
    .view_sync  (view_sync),
    .cycle      (cycle),
    .view       (view),
    .aligned    (aligned),
    .sync_pulse (sync_pulse),
    .realign    (realign)
  );

  // saturate the summed counters
  always_comb begin
    logic [17:0] drop_sum;
    logic [16:0] err_sum;
    drop_sum = 18'(lane_fifo_drop[15:0]) + 18'(lane_fifo_drop[31:16])
             + 18'(lane_fifo_drop[47:32]) + 18'(lane_fifo_drop[63:48]);
    err_sum = 17'(link_err_w) + 17'(link_err_e);
    fifo_drop = (drop_sum > 18'hFFFF) ? 16'hFFFF : drop_sum[15:0];
    link_err  = err_sum[16] ? 16'hFFFF : err_sum[15:0];
  end

  // A clear runs only once the datapath is out of reset.
  assign clear_busy       = datapath_run && !(&cleared);
  assign counting_enabled = (&cleared) && aligned;

  // register file
  spi_regs #(.MF_TAPS(MF_TAPS)) u_spi_regs (
    .spi_clk          (spi_clk),
    .spi_rst_n        (spi_rst_n),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .clk              (gclk[SpiGroup]),
    .rst_n            (core_rst_n),
    .dp_reset         (dp_reset),
    .adc_reset        (adc_reset),
    .lane_phase       (lane_phase),
    .mbist_start      (mbist_start),
    .mbist_inject     (mbist_inject),
    .trig             (trig),
    .bl_shift         (bl_shift),
    .bl_gate          (bl_gate),
    .mf_shift         (mf_shift),
    .window           (window),
    .pileup_sep       (pileup_sep),
    .shape_ratio      (shape_ratio),
    .mf_coef          (mf_coef),
    .bin_th           (bin_th),
    .aligned          (aligned),
    .realign          (realign),
    .clear_busy       (clear_busy),
    .counting_enabled (counting_enabled),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_rejected   (mbist_rejected),
    .mbist_fail       (mbist_fail),
    .lane_cap0        (lane_cap0),
    .lane_cap1        (lane_cap1),
    .lane_cap_valid   (lane_cap_valid),
    .link_aligned_w   (link_aligned_w),
    .link_aligned_e   (link_aligned_e),
    .link_sent_w      (link_sent_w),
    .link_drop_w      (link_drop_w),
    .link_recv_w      (link_recv_w),
    .link_sent_e      (link_sent_e),
    .link_drop_e      (link_drop_e),
    .link_recv_e      (link_recv_e),
    .link_err         (link_err),
    .overrun          (overrun),
    .cluster_drop     (cluster_drop),
    .fifo_drop        (fifo_drop),
    .view             (view),
    .backlog          (backlog)
  );

  // one column per group: lane, engine, raw and corrected memories
  for (genvar k = 0; k < 4; k++) begin : g_column
    reset_sync u_adc_reset (
      .clk        (lane_clk[k]),
      .arst_n     (lane_arst_n),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .rst_n      (adc_rst_n[k])
    );

    adc_lane u_lane (
      .adc_clk      (lane_clk[k]),
      .adc_rst_n    (adc_rst_n[k]),
      .scan_en      (scan_en),
      .adc_data     (adc_data[10*k +: 10]),
      .clk          (gclk[k]),
      .rst_n        (lane_rst_n),
      .lane_phase   (lane_phase[k]),
      .sample_valid (sample_valid[k]),
      .sample_row   (sample_row[k]),
      .sample       (sample[10*k +: 10]),
      .cap0         (lane_cap0[10*k +: 10]),
      .cap1         (lane_cap1[10*k +: 10]),
      .cap_valid    (lane_cap_valid[k]),
      .fifo_drop    (lane_fifo_drop[16*k +: 16])
    );

    filter_engine #(.MF_TAPS(MF_TAPS)) u_engine (
      .clk          (gclk[k]),
      .rst_n        (dp_rst_n),
      .test_mode    (test_mode),
      .sample_valid (sample_valid[k]),
      .sample_row   (sample_row[k]),
      .sample       (sample[10*k +: 10]),
      .bl_shift     (bl_shift),
      .bl_gate      (bl_gate),
      .mf_coef      (mf_coef),
      .mf_shift     (mf_shift),
      .trig         (trig),
      .pileup_sep   (pileup_sep),
      .shape_ratio  (shape_ratio),
      .event_valid  (event_valid[k]),
      .event_row    (event_row[k]),
      .event_amp    (event_amp[12*k +: 12]),
      .event_pileup (event_pileup[k])
    );

    // Stamp, view and count join the event in its output cycle. The stamp
    // is implied by the cycle in which the cluster sees the event.
    assign local_valid[k]         = event_valid[k] && !event_pileup[k];
    assign local_count[k]         = count_allow;
    assign local_view[6*k +: 6]   = view;

    // count every event of the engine in its raw memory
    assign hist_valid[k]          = event_valid[k] && count_allow;
    assign hist_row[k]            = event_row[k];
    assign hist_amp[12*k +: 12]   = event_amp[12*k +: 12];
    assign hist_view[6*k +: 6]    = view;

    // count the routed winners in the corrected memory
    assign hist_valid[4+k]        = cor_valid[k];
    assign hist_row[4+k]          = cor_row[k];
    assign hist_amp[12*(4+k) +: 12] = cor_amp[12*k +: 12];
    assign hist_view[6*(4+k) +: 6]  = cor_view[6*k +: 6];
  end

  for (genvar m = 0; m < 8; m++) begin : g_memory
    hist_rmw u_hist (
      .clk         (gclk[m % 4]),
      .rst_n       (dp_rst_n),
      .test_mode   (test_mode),
      .ev_valid    (hist_valid[m]),
      .ev_row      (hist_row[m]),
      .ev_amp      (hist_amp[12*m +: 12]),
      .ev_view     (hist_view[6*m +: 6]),
      .bin_th      (bin_th),
      .cleared     (cleared[m]),
      .drain_req   (drain_req[m]),
      .drain_addr  (drain_addr),
      .drain_valid (drain_valid[m]),
      .drain_data  (drain_data[32*m +: 32]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din[32*m +: 32]),
      .bist_dout   (bist_dout[32*m +: 32])
    );
  end

  // cluster resolution across the four columns and both links
  cluster_unit u_cluster (
    .clk_col         (gclk),
    .rst_n           (dp_rst_n),
    .test_mode       (test_mode),
    .cycle           (cycle),
    .window          (window),
    .local_valid     (local_valid),
    .local_row       (event_row),
    .local_amp       (event_amp),
    .local_view      (local_view),
    .local_count     (local_count),
    .west_tx_valid   (west_tx_valid),
    .west_tx_row     (west_tx_row),
    .west_tx_amp     (west_tx_amp),
    .west_tx_stamp   (west_tx_stamp),
    .east_tx_valid   (east_tx_valid),
    .east_tx_row     (east_tx_row),
    .east_tx_amp     (east_tx_amp),
    .east_tx_stamp   (east_tx_stamp),
    .west_sent       (west_sent),
    .west_sent_stamp (west_sent_stamp),
    .east_sent       (east_sent),
    .east_sent_stamp (east_sent_stamp),
    .west_rx_valid   (west_rx_valid),
    .west_rx_row     (west_rx_row),
    .west_rx_amp     (west_rx_amp),
    .west_rx_stamp   (west_rx_stamp),
    .east_rx_valid   (east_rx_valid),
    .east_rx_row     (east_rx_row),
    .east_rx_amp     (east_rx_amp),
    .east_rx_stamp   (east_rx_stamp),
    .win_valid       (win_valid),
    .win_row         (win_row),
    .win_sum         (win_sum),
    .win_view        (win_view),
    .drop_count      (cluster_drop)
  );

  // west neighbor link
  nbr_link u_link_west (
    .clk        (gclk[WestGroup]),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .test_mode  (test_mode),
    .cycle      (cycle),
    .aligned    (aligned),
    .realign    (realign),
    .ev_valid   (west_tx_valid),
    .ev_row     (west_tx_row),
    .ev_amp     (west_tx_amp),
    .ev_stamp   (west_tx_stamp),
    .sent       (west_sent),
    .sent_stamp (west_sent_stamp),
    .rx_pins    (nbr_w_rx),
    .tx_pins    (west_tx_pins),
    .rx_valid   (west_rx_valid),
    .rx_row     (west_rx_row),
    .rx_amp     (west_rx_amp),
    .rx_stamp   (west_rx_stamp),
    .sent_count (link_sent_w),
    .drop_count (link_drop_w),
    .recv_count (link_recv_w),
    .err_count  (link_err_w),
    .link_aligned (link_aligned_w)
  );

  // east neighbor link
  nbr_link u_link_east (
    .clk        (gclk[EastGroup]),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .test_mode  (test_mode),
    .cycle      (cycle),
    .aligned    (aligned),
    .realign    (realign),
    .ev_valid   (east_tx_valid),
    .ev_row     (east_tx_row),
    .ev_amp     (east_tx_amp),
    .ev_stamp   (east_tx_stamp),
    .sent       (east_sent),
    .sent_stamp (east_sent_stamp),
    .rx_pins    (nbr_e_rx),
    .tx_pins    (east_tx_pins),
    .rx_valid   (east_rx_valid),
    .rx_row     (east_rx_row),
    .rx_amp     (east_rx_amp),
    .rx_stamp   (east_rx_stamp),
    .sent_count (link_sent_e),
    .drop_count (link_drop_e),
    .recv_count (link_recv_e),
    .err_count  (link_err_e),
    .link_aligned (link_aligned_e)
  );

  // carry winners to the corrected memories
  count_router u_router (
    .clk       (gclk[RouterGroup]),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .win_valid (win_valid),
    .win_row   (win_row),
    .win_sum   (win_sum),
    .win_view  (win_view),
    .cor_valid (cor_valid),
    .cor_row   (cor_row),
    .cor_amp   (cor_amp),
    .cor_view  (cor_view)
  );

  // ring of views and readout port
  readout u_readout (
    .clk              (gclk[ReadoutGroup]),
    .rst_n            (dp_rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .view             (view),
    .sync_pulse       (sync_pulse),
    .aligned          (aligned),
    .counting_enabled (counting_enabled),
    .event_valid      (event_valid),
    .count_allow      (count_allow),
    .backlog          (backlog),
    .overrun_count    (overrun),
    .drain_req        (drain_req),
    .drain_addr       (drain_addr),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .ro_clk           (ro_clk),
    .ro_data          (ro_data),
    .ro_frame         (ro_frame)
  );

  // march test of the eight memories
  mbist_ctrl u_mbist (
    .clk       (gclk[MbistGroup]),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .dp_idle   (dp_reset),
    .inject    (mbist_inject),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .rejected  (mbist_rejected),
    .fail      (mbist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (bist_dout)
  );

  // Tie the scan outputs low for now. Each tie is a kit cell so that synthesis
  // keeps the pad muxes, and the stitch script moves the mux input to the chain end.
  sg13g2_tielo u_scan_out_tie_0 (.L_LO (scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO (scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO (scan_out[2]));
  sg13g2_tielo u_scan_out_tie_3 (.L_LO (scan_out[3]));
  sg13g2_tielo u_scan_out_tie_4 (.L_LO (scan_out[4]));
  sg13g2_tielo u_scan_out_tie_5 (.L_LO (scan_out[5]));
  sg13g2_tielo u_scan_out_tie_6 (.L_LO (scan_out[6]));
  sg13g2_tielo u_scan_out_tie_7 (.L_LO (scan_out[7]));

  // select scan outputs onto the link transmit pads
  scan_mux u_scan_mux_0 (.func (west_tx_pins[0]), .scan (scan_out[0]), .test_mode (test_mode), .out (nbr_w_tx[0]));
  scan_mux u_scan_mux_1 (.func (west_tx_pins[1]), .scan (scan_out[1]), .test_mode (test_mode), .out (nbr_w_tx[1]));
  scan_mux u_scan_mux_2 (.func (west_tx_pins[2]), .scan (scan_out[2]), .test_mode (test_mode), .out (nbr_w_tx[2]));
  scan_mux u_scan_mux_3 (.func (west_tx_pins[3]), .scan (scan_out[3]), .test_mode (test_mode), .out (nbr_w_tx[3]));
  scan_mux u_scan_mux_4 (.func (east_tx_pins[0]), .scan (scan_out[4]), .test_mode (test_mode), .out (nbr_e_tx[0]));
  scan_mux u_scan_mux_5 (.func (east_tx_pins[1]), .scan (scan_out[5]), .test_mode (test_mode), .out (nbr_e_tx[1]));
  scan_mux u_scan_mux_6 (.func (east_tx_pins[2]), .scan (scan_out[6]), .test_mode (test_mode), .out (nbr_e_tx[2]));
  scan_mux u_scan_mux_7 (.func (east_tx_pins[3]), .scan (scan_out[7]), .test_mode (test_mode), .out (nbr_e_tx[3]));

endmodule

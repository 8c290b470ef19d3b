// SPI register file
module spi_regs #(
  parameter int MF_TAPS = 4
) (
  input  logic                 spi_clk,
  input  logic                 spi_rst_n,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  input  logic                 test_mode,
  input  logic                 test_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 dp_reset,
  output logic                 adc_reset,
  output logic [3:0]           lane_phase,
  output logic                 mbist_start,
  output logic [7:0]           mbist_inject,
  output logic [11:0]          trig,
  output logic [2:0]           bl_shift,
  output logic [7:0]           bl_gate,
  output logic [3:0]           mf_shift,
  output logic [2:0]           window,
  output logic [9:0]           pileup_sep,
  output logic [5:0]           shape_ratio,
  output logic [MF_TAPS*8-1:0] mf_coef,
  output logic [83:0]          bin_th,
  input  logic                 aligned,
  input  logic                 realign,
  input  logic                 clear_busy,
  input  logic                 counting_enabled,
  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic                 mbist_rejected,
  input  logic [7:0]           mbist_fail,
  input  logic [39:0]          lane_cap0,
  input  logic [39:0]          lane_cap1,
  input  logic [3:0]           lane_cap_valid,
  input  logic                 link_aligned_w,
  input  logic                 link_aligned_e,
  input  logic [15:0]          link_sent_w,
  input  logic [15:0]          link_drop_w,
  input  logic [15:0]          link_recv_w,
  input  logic [15:0]          link_sent_e,
  input  logic [15:0]          link_drop_e,
  input  logic [15:0]          link_recv_e,
  input  logic [15:0]          link_err,
  input  logic [15:0]          overrun,
  input  logic [15:0]          cluster_drop,
  input  logic [15:0]          fifo_drop,
  input  logic [5:0]           view,
  input  logic [6:0]           backlog
);

  localparam logic [15:0] ChipId = 16'h5C01;

  // Default taps are a sampled pulse shape for each allowed filter length.
  function automatic logic [7:0] coef_default(input int taps, input logic [2:0] index);
    logic [7:0] shape [0:7];
    case (taps)
      4:       shape = '{8'd16, 8'd48, 8'd48, 8'd16, 8'd0, 8'd0, 8'd0, 8'd0};
      5:       shape = '{8'd8, 8'd32, 8'd48, 8'd32, 8'd8, 8'd0, 8'd0, 8'd0};
      7:       shape = '{8'd8, 8'd16, 8'd32, 8'd40, 8'd32, 8'd16, 8'd8, 8'd0};
      8:       shape = '{8'd8, 8'd16, 8'd24, 8'd32, 8'd32, 8'd24, 8'd16, 8'd8};
      default: shape = '{8'd8, 8'd24, 8'd40, 8'd40, 8'd24, 8'd8, 8'd0, 8'd0};
    endcase
    return shape[index];
  endfunction

  logic        read_toggle;
  logic        write_toggle;
  logic        error_toggle;
  logic [6:0]  address;
  logic [15:0] write_data;
  logic        ack_toggle;
  logic [15:0] read_hold;
  logic        read_synced;
  logic        write_synced;
  logic        error_synced;
  logic        read_seen;
  logic        write_seen;
  logic        error_seen;
  logic        read_request;
  logic        write_request;
  logic        error_request;
  logic [15:0] read_value;
  logic        realign_sticky;
  logic        rejected_sticky;
  logic        spi_err_sticky;
  logic [7:0]  coef [MF_TAPS];

  // shifter in the spi clock domain
  spi_slave u_slave (
    .spi_clk      (spi_clk),
    .spi_rst_n    (spi_rst_n),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .test_rst_n   (test_rst_n),
    .read_toggle  (read_toggle),
    .write_toggle (write_toggle),
    .error_toggle (error_toggle),
    .address      (address),
    .write_data   (write_data),
    .ack_toggle   (ack_toggle),
    .read_data    (read_hold)
  );

  // synchronize the request toggles
  sync_2ff #(.WIDTH(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_toggle, write_toggle, error_toggle}),
    .q     ({read_synced, write_synced, error_synced})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen  <= 1'b0;
      write_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      read_seen  <= read_synced;
      write_seen <= write_synced;
      error_seen <= error_synced;
    end
  end

  assign read_request  = read_synced != read_seen;
  assign write_request = write_synced != write_seen;
  assign error_request = error_synced != error_seen;

  // select the read value
  always_comb begin
    read_value = '0;
    case (address)
      7'h00: read_value = ChipId;
      7'h01: read_value = {7'd0, 1'b0, lane_phase, 2'd0, adc_reset, dp_reset};
      7'h02: read_value = {2'd0, link_aligned_e, link_aligned_w, lane_cap_valid, spi_err_sticky,
                           rejected_sticky, mbist_done, mbist_busy, counting_enabled, clear_busy, realign_sticky, aligned};
      7'h04: read_value = {8'd0, mbist_fail};
      7'h05: read_value = {8'd0, mbist_inject};
      7'h10: read_value = {4'd0, trig};
      7'h11: read_value = {bl_gate, 5'd0, bl_shift};
      7'h12: read_value = {12'd0, mf_shift};
      7'h13: read_value = {13'd0, window};
      7'h14: read_value = {6'd0, pileup_sep};
      7'h15: read_value = {10'd0, shape_ratio};
      7'h30: read_value = link_sent_w;
      7'h31: read_value = link_drop_w;
      7'h32: read_value = link_recv_w;
      7'h33: read_value = link_sent_e;
      7'h34: read_value = link_drop_e;
      7'h35: read_value = link_recv_e;
      7'h36: read_value = link_err;
      7'h37: read_value = overrun;
      7'h38: read_value = cluster_drop;
      7'h39: read_value = fifo_drop;
      7'h3A: read_value = {1'b0, backlog, 2'd0, view};
      default: begin
        for (int k = 0; k < 4; k++) begin
          if (address == 7'h08 + 7'(2 * k) && lane_cap_valid[k]) begin
            read_value = {6'd0, lane_cap0[10*k +: 10]};
          end
          if (address == 7'h09 + 7'(2 * k) && lane_cap_valid[k]) begin
            read_value = {6'd0, lane_cap1[10*k +: 10]};
          end
        end
        for (int i = 0; i < MF_TAPS; i++) begin
          if (address == 7'h18 + 7'(i)) begin
            read_value = {8'd0, coef[i]};
          end
        end
        for (int i = 1; i < 8; i++) begin
          if (address == 7'h20 + 7'(i)) begin
            read_value = {4'd0, bin_th[12*(i-1) +: 12]};
          end
        end
      end
    endcase
  end

  // capture the read value and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold  <= '0;
      ack_toggle <= 1'b0;
    end else if (read_request) begin
      read_hold  <= read_value;
      ack_toggle <= !ack_toggle;
    end
  end

  // apply writes to the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset     <= 1'b0;
      adc_reset    <= 1'b0;
      lane_phase   <= '0;
      mbist_start  <= 1'b0;
      mbist_inject <= '0;
      trig         <= 12'd64;
      bl_shift     <= 3'd4;
      bl_gate      <= 8'h20;
      mf_shift     <= 4'd4;
      window       <= 3'd4;
      pileup_sep   <= 10'd64;
      shape_ratio  <= '0;
      for (int i = 0; i < MF_TAPS; i++) begin
        coef[i] <= coef_default(MF_TAPS, 3'(i));
      end
      for (int i = 1; i < 8; i++) begin
        bin_th[12*(i-1) +: 12] <= 12'(512 * i);
      end
    end else begin
      mbist_start <= 1'b0;
      if (write_request) begin
        case (address)
          7'h01: begin
            dp_reset    <= write_data[0];
            adc_reset   <= write_data[1];
            lane_phase  <= write_data[7:4];
            mbist_start <= write_data[8];
          end
          7'h05: mbist_inject <= write_data[7:0];
          7'h10: trig <= write_data[11:0];
          7'h11: begin
            bl_shift <= write_data[2:0];
            bl_gate  <= write_data[15:8];
          end
          7'h12: mf_shift <= write_data[3:0];
          7'h13: window <= write_data[2:0];
          7'h14: pileup_sep <= write_data[9:0];
          7'h15: shape_ratio <= write_data[5:0];
          default: begin
            for (int i = 0; i < MF_TAPS; i++) begin
              if (address == 7'h18 + 7'(i)) begin
                coef[i] <= write_data[7:0];
              end
            end
            for (int i = 1; i < 8; i++) begin
              if (address == 7'h20 + 7'(i)) begin
                bin_th[12*(i-1) +: 12] <= write_data[11:0];
              end
            end
          end
        endcase
      end
    end
  end

  // pack the taps
  always_comb begin
    for (int i = 0; i < MF_TAPS; i++) begin
      mf_coef[8*i +: 8] = coef[i];
    end
  end

  // keep the sticky status bits, a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_sticky  <= 1'b0;
      rejected_sticky <= 1'b0;
      spi_err_sticky  <= 1'b0;
    end else begin
      if (realign) begin
        realign_sticky <= 1'b1;
      end else if (write_request && address == 7'h03 && write_data[1]) begin
        realign_sticky <= 1'b0;
      end
      if (mbist_rejected) begin
        rejected_sticky <= 1'b1;
      end else if (write_request && address == 7'h03 && write_data[6]) begin
        rejected_sticky <= 1'b0;
      end
      if (error_request) begin
        spi_err_sticky <= 1'b1;
      end else if (write_request && address == 7'h03 && write_data[7]) begin
        spi_err_sticky <= 1'b0;
      end
    end
  end

endmodule

// Neighbor link receiver
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        test_mode,
  input  logic [5:0]  cycle,
  input  logic        aligned,
  input  logic        realign,
  input  logic [3:0]  rx_pins,
  output logic        rx_valid,
  output logic        rx_row,
  output logic [11:0] rx_amp,
  output logic [5:0]  rx_stamp,
  output logic        received,
  output logic        error,
  output logic        link_aligned,
  output logic        aligning,
  output logic        request
);

  localparam int MAX_DELAY = 19;

  // The pins are sampled at the edge that begins phase 3, three cycles after the
  // neighbor launched the nibble. The nibble is decoded at the next edge, which
  // begins phase 0. Idle nibbles count only once the time base is aligned,
  // because the beat phase before the first view_sync is arbitrary.
  logic       sample_edge;
  logic       decode_edge;
  logic [3:0] sample_q;

  assign sample_edge = cycle[1:0] == 2'd2;
  assign decode_edge = cycle[1:0] == 2'd3;

  // Keep sampling through a datapath reset, so that the first nibble decoded
  // after it is one the neighbor sent and not a reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else if (sample_edge) begin
      sample_q <= rx_pins;
    end
  end

  logic       synced;
  logic [2:0] zeros;
  logic       in_frame;
  logic [3:0] index;
  logic       row_q;
  logic [4:0] stamp5_q;
  logic [11:3] amp_q;
  logic       base_ok;
  logic [5:0] base_stamp;
  logic [3:0] offset_q;
  logic [11:4] second_amp;

  logic [5:0] arrival_base;
  logic [4:0] delay;
  logic       delay_ok;
  logic [5:0] stamp;
  logic [5:0] second_stamp;

  // Rebuild the full stamp from its five low bits. The base event is presented
  // at A = cycle + 1, and a delay d = (A - 21 - stamp5) mod 32 above 19 is a
  // protocol error.
  assign arrival_base = cycle - 6'd20;
  assign delay = arrival_base[4:0] - stamp5_q;
  assign delay_ok = delay <= 5'(MAX_DELAY);
  assign stamp = arrival_base - {1'b0, delay};
  assign second_stamp = base_stamp + {{2{offset_q[3]}}, offset_q};

  logic present_base;
  logic present_second;
  logic is_request;

  // accept a start bit only after four idle nibbles
  assign synced = zeros == 3'd4;
  assign link_aligned = synced;
  assign aligning = aligned & !realign & decode_edge & !synced & (zeros == 3'd3) & (sample_q == 4'd0);

  // A base frame of amplitude 0 is an alignment request. It ends after nibble
  // 4 and is never presented, counted or checked.
  assign is_request = (amp_q == '0) && (sample_q[3:1] == 3'd0);

  assign present_base = decode_edge & aligned & in_frame & (index == 4'd4);
  assign present_second = decode_edge & aligned & in_frame & (index == 4'd8);

  // decode the frame
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      zeros <= '0;
      in_frame <= 1'b0;
      index <= '0;
      row_q <= 1'b0;
      stamp5_q <= '0;
      amp_q <= '0;
      base_ok <= 1'b0;
      base_stamp <= '0;
      offset_q <= '0;
      second_amp <= '0;
    end else if (realign || !aligned) begin
      zeros <= '0;
      in_frame <= 1'b0;
    end else if (decode_edge) begin
      if (!synced) begin
        zeros <= (sample_q == 4'd0) ? zeros + 3'd1 : 3'd0;
      end else if (!in_frame) begin
        if (sample_q[3]) begin
          in_frame <= 1'b1;
          index <= 4'd1;
          row_q <= sample_q[2];
          stamp5_q[4:3] <= sample_q[1:0];
        end
      end else begin
        index <= index + 4'd1;
        case (index)
          4'd1: begin
            stamp5_q[2:0] <= sample_q[3:1];
            amp_q[11] <= sample_q[0];
          end
          4'd2: amp_q[10:7] <= sample_q;
          4'd3: amp_q[6:3] <= sample_q;
          4'd4: begin
            base_ok <= delay_ok;
            base_stamp <= stamp;
            in_frame <= sample_q[0] & !is_request;
          end
          4'd5: offset_q <= sample_q;
          4'd6: second_amp[11:8] <= sample_q;
          4'd7: second_amp[7:4] <= sample_q;
          default: in_frame <= 1'b0;
        endcase
      end
    end
  end

  // present the events to the cluster unit
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rx_valid <= 1'b0;
      rx_row <= 1'b0;
      rx_amp <= '0;
      rx_stamp <= '0;
      received <= 1'b0;
      error <= 1'b0;
      request <= 1'b0;
    end else begin
      rx_valid <= 1'b0;
      received <= 1'b0;
      error <= 1'b0;
      request <= 1'b0;

      if (present_base && is_request) begin
        request <= 1'b1;
      end else if (present_base) begin
        rx_valid <= delay_ok;
        rx_row <= row_q;
        rx_amp <= {amp_q, sample_q[3:1]};
        rx_stamp <= stamp;
        received <= delay_ok;
        error <= !delay_ok;
      end

      if (present_second) begin
        rx_valid <= base_ok;
        rx_row <= !row_q;
        rx_amp <= {second_amp, sample_q};
        rx_stamp <= second_stamp;
        received <= base_ok;
      end
    end
  end

  // The checks are off in test mode, where the flops hold whatever a shift or a
  // scan pattern left.

  // never present a request
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) request |-> !rx_valid && !received && !error)
    else $error("link receiver presented an alignment request");

  // Lose alignment at a realignment and stay unaligned while the time base is.
  // The time base runs on group 0, which a shift steps apart from this one.
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) (realign || !aligned) |=> !link_aligned)
    else $error("link receiver aligned across a realignment");

  // sample only at edges that begin a phase-3 cycle
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) (!$stable(sample_q) && !realign && !$rose(aligned)) |-> cycle[1:0] == 2'd3)
    else $error("link receiver sampled outside beat phase 3");

endmodule

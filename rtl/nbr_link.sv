// Neighbor link
module nbr_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        test_mode,
  input  logic [5:0]  cycle,
  input  logic        aligned,
  input  logic        realign,
  input  logic        ev_valid,
  input  logic        ev_row,
  input  logic [11:0] ev_amp,
  input  logic [5:0]  ev_stamp,
  output logic [1:0]  sent,
  output logic [11:0] sent_stamp,
  input  logic [3:0]  rx_pins,
  output logic [3:0]  tx_pins,
  output logic        rx_valid,
  output logic        rx_row,
  output logic [11:0] rx_amp,
  output logic [5:0]  rx_stamp,
  output logic [15:0] sent_count,
  output logic [15:0] drop_count,
  output logic [15:0] recv_count,
  output logic [15:0] err_count,
  output logic        link_aligned
);

  logic [1:0] dropped;
  logic       received;
  logic       error;
  logic       request;
  logic       aligning;

  link_tx u_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst_n   (dp_rst_n),
    .test_mode  (test_mode),
    .cycle      (cycle),
    .aligned    (aligned),
    .realign    (realign),
    .link_aligned (link_aligned),
    .aligning   (aligning),
    .request    (request),
    .ev_valid   (ev_valid),
    .ev_row     (ev_row),
    .ev_amp     (ev_amp),
    .ev_stamp   (ev_stamp),
    .sent       (sent),
    .sent_stamp (sent_stamp),
    .dropped    (dropped),
    .tx_pins    (tx_pins)
  );

  link_rx u_rx (
    .clk      (clk),
    .rst_n    (rst_n),
    .dp_rst_n (dp_rst_n),
    .test_mode (test_mode),
    .cycle    (cycle),
    .aligned  (aligned),
    .realign  (realign),
    .rx_pins  (rx_pins),
    .rx_valid (rx_valid),
    .rx_row   (rx_row),
    .rx_amp   (rx_amp),
    .rx_stamp (rx_stamp),
    .received (received),
    .error    (error),
    .link_aligned (link_aligned),
    .aligning (aligning),
    .request  (request)
  );

  // add to a counter and hold it at full scale
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] total;

    total = {1'b0, count} + 17'(step);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // count link traffic
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sent_count <= '0;
      drop_count <= '0;
      recv_count <= '0;
      err_count <= '0;
    end else begin
      sent_count <= saturate(sent_count, 2'(sent[0]) + 2'(sent[1]));
      drop_count <= saturate(drop_count, dropped);
      if (received) begin
        recv_count <= saturate(recv_count, 2'd1);
      end
      if (error) begin
        err_count <= saturate(err_count, 2'd1);
      end
    end
  end

  // Keep the received and error counters while their strobes are low. The checks
  // are off in test mode, where the flops hold whatever a shift or a scan
  // pattern left.
  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) !$past(received) |-> $stable(recv_count))
    else $error("link received counter changed without a received event");

  assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode) !$past(error) |-> $stable(err_count))
    else $error("link error counter changed without an error");

endmodule

// counts of the bank sharing that the no-write-to-busy-half assertion guards
module busy_half_monitor (
  input logic        clk,
  input logic        reset,
  input logic [3:0]  group_write,
  input logic [10:0] group_index [4],
  input logic        draining,
  input logic        drain_half,
  input logic        window_close,
  input logic        window_index_half,
  input logic [1:0]  half_busy
);

  longint shared_group_cycles[4] = '{0, 0, 0, 0};
  longint busy_write_cycles = 0;
  int     disable_closes = 0;
  int     closes_in_drain = 0;

  always @(posedge clk) begin
    if (!reset) begin
      for (int group = 0; group < 4; group++) begin
        if (group_write[group] && draining && group_index[group][10] != drain_half) shared_group_cycles[group]++;
      end
      if (group_write != 4'b0000 && half_busy != 2'b00) busy_write_cycles++;
      if (window_close) begin
        disable_closes++;
        if (draining && drain_half != window_index_half) closes_in_drain++;
      end
    end
  end

  final begin
    $display("busy half: cycles with a fill write and a drain read in the two banks of group 0 to 3: %0d %0d %0d %0d",
             shared_group_cycles[0], shared_group_cycles[1], shared_group_cycles[2], shared_group_cycles[3]);
    $display("busy half: cycles with a write checked against a busy half: %0d", busy_write_cycles);
    $display("busy half: disable closes %0d, of them while the other half drains %0d", disable_closes, closes_in_drain);
  end

endmodule

// markers that arrive while alignment waits for the fill half
module busy_half_marker_monitor (
  input logic       clk,
  input logic       reset,
  input logic       capture_valid,
  input logic       capture_frame,
  input logic       receive_on,
  input logic       rx_aligned,
  input logic       lanes_busy,
  input logic       stream_empty,
  input logic       fill_half,
  input logic [1:0] half_busy
);

  int held_markers = 0;

  always @(posedge clk) begin
    if (!reset && capture_valid && capture_frame && receive_on && !rx_aligned && !lanes_busy && stream_empty
        && half_busy[fill_half]) begin
      held_markers++;
    end
  end

  final begin
    $display("busy half: markers held back only because the fill half was busy: %0d", held_markers);
  end

endmodule

bind realign_buffer busy_half_monitor u_busy_half_monitor (
  .clk               (clk),
  .reset             (reset),
  .group_write       (group_write),
  .group_index       (group_index),
  .draining          (draining),
  .drain_half        (drain_half),
  .window_close      (window_close),
  .window_index_half (window_index[10]),
  .half_busy         (half_busy)
);

bind rx_control busy_half_marker_monitor u_busy_half_marker_monitor (
  .clk           (clk),
  .reset         (reset),
  .capture_valid (capture_valid),
  .capture_frame (capture_frame),
  .receive_on    (receive_on),
  .rx_aligned    (rx_aligned),
  .lanes_busy    (lanes_busy),
  .stream_empty  (stream_empty),
  .fill_half     (fill_half),
  .half_busy     (half_busy)
);

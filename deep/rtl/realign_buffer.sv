module realign_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [255:0] window_words,
  input  logic [15:0]  group_select,
  input  logic [10:0]  window_index,
  input  logic         window_padded,
  input  logic         window_close,
  output logic [1:0]   half_busy,
  output logic [255:0] llr_data,
  output logic         llr_valid,
  output logic         llr_start
);

  // drain state
  logic        draining;
  logic        drain_half;
  logic [7:0]  drain_beat;
  logic [1:0]  pending;
  logic [10:0] close_count [2];

  logic [2:0]  drain_word;
  logic [4:0]  drain_chunk_beat;
  logic [7:0]  read_address;

  assign drain_word = drain_beat[7:5];
  assign drain_chunk_beat = drain_beat[4:0];
  assign read_address = {drain_word, drain_chunk_beat};

  // write steering and banks
  logic [3:0]  group_write;
  logic [10:0] group_index [4];
  logic [63:0] read_data [4][2];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [63:0] group_data;
    logic [1:0]  word_offset;
    logic [7:0]  write_address;

    // consecutive words go to consecutive groups
    always_comb begin
      group_data = '0;
      for (int word = 0; word < 4; word++) begin
        group_data |= window_words[64*word +: 64] & {64{group_select[4*group + word]}};
      end
    end

    assign group_write[group] = |group_select[4*group +: 4];
    assign word_offset = 2'(group) - window_index[1:0];
    assign group_index[group] = window_index + 11'(word_offset);
    assign write_address = {group_index[group][4:2], group_index[group][9:5]};

    // a write never lands in a half that is closed and not yet drained
    no_write_to_busy_half: assert property (@(posedge clk) disable iff (reset) !(group_write[group] && half_busy[group_index[group][10]]));

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic        bank_enable;
      logic        bank_write;
      logic [7:0]  bank_address;
      logic [63:0] bank_data;
      logic        write_here;
      logic        read_here;

      // one bank a half
      assign write_here = group_write[group] && group_index[group][10] == 1'(bank);
      assign read_here = draining && drain_half == 1'(bank);

      always_ff @(posedge clk) begin
        if (reset) begin
          bank_enable <= 1'b0;
          bank_write <= 1'b0;
        end else begin
          bank_enable <= write_here || read_here;
          bank_write <= write_here;
        end
      end

      // address and write data hold between accesses, on clocks of their own
      logic address_clk;
      logic data_clk;

      clock_gate u_address_gate (
        .clk         (clk),
        .enable      (write_here || read_here),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
      );

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge address_clk) begin
        bank_address <= write_here ? write_address : read_address;
      end

      always_ff @(posedge data_clk) begin
        bank_data <= group_data;
      end

      sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_data),
        .read_data  (read_data[group][bank])
      );

      no_read_write_collision: assert property (@(posedge clk) disable iff (reset) !(write_here && read_here));
    end
  end

  // half closes
  logic        count_close;
  logic        close_valid;
  logic        close_half;
  logic [10:0] close_words;

  assign count_close = group_write[3] && group_index[3][9:0] == 10'd1023 && !window_padded;
  assign close_valid = count_close || window_close;
  assign close_half = count_close ? group_index[3][10] : window_index[10];
  assign close_words = count_close ? 11'd1024 : {1'b0, window_index[9:0]} + 11'(group_write[0] || group_write[1] || group_write[2] || group_write[3]);

  // drain scheduling
  logic [1:0] pending_next;
  logic       drain_last;
  logic       drain_free;

  assign pending_next = pending | (close_valid ? 2'b01 << close_half : 2'b00);
  assign drain_last = draining && drain_beat == 8'd255;
  assign drain_free = !draining || drain_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_half <= 1'b0;
      drain_beat <= '0;
      pending <= '0;
    end else if (drain_free && pending_next != 2'b00) begin
      draining <= 1'b1;
      drain_half <= !pending_next[0];
      drain_beat <= '0;
      pending <= pending_next & (pending_next[0] ? 2'b10 : 2'b01);
    end else begin
      draining <= draining && !drain_last;
      drain_beat <= drain_beat + 8'(draining);
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_count[close_half] <= close_words;
    end
  end

  assign half_busy[0] = pending[0] || (draining && !drain_half);
  assign half_busy[1] = pending[1] || (draining && drain_half);

  // gather selects, aligned with the bank read and then with its data
  logic [7:0]  issue_select;
  logic [7:0]  access_select;
  logic [7:0]  gather_select;
  logic        access_valid;
  logic        access_start;
  logic        gather_valid;
  logic        gather_start;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int bank = 0; bank < 2; bank++) begin
        issue_select[2*group + bank] = draining && drain_half == 1'(bank) && {1'b0, drain_chunk_beat, drain_word, 2'(group)} < close_count[drain_half];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_select <= '0;
      access_valid <= 1'b0;
      access_start <= 1'b0;
      gather_select <= '0;
      gather_valid <= 1'b0;
      gather_start <= 1'b0;
    end else begin
      access_select <= issue_select;
      access_valid <= draining;
      access_start <= draining && drain_chunk_beat == 5'd0;
      gather_select <= access_select;
      gather_valid <= access_valid;
      gather_start <= access_start;
    end
  end

  // output registers, nothing between them and the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_data <= '0;
      llr_valid <= 1'b0;
      llr_start <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        llr_data[64*group +: 64] <= (read_data[group][0] & {64{gather_select[2*group]}})
                                  | (read_data[group][1] & {64{gather_select[2*group + 1]}});
      end
      llr_valid <= gather_valid;
      llr_start <= gather_start;
    end
  end

endmodule

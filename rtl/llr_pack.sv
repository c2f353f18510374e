module llr_pack #(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [24*LANES-1:0]            lane_llr,
  input  logic [LANES*(LANES+1)/2-1:0]   place_select,
  input  logic [4:0]                     beat_pairs,
  input  logic                           beat_valid,
  input  logic                           lanes_busy,
  input  logic                           rx_aligned,
  output logic [255:0]                   window_words,
  output logic [15:0]                    group_select,
  output logic [10:0]                    window_index,
  output logic                           window_padded,
  output logic                           window_close,
  output logic                           stream_empty,
  output logic                           fill_half
);

  // Counts are always even, so the stream moves in pairs of llrs (8 bits)
  // and the fill level within a word is a pair index from 0 to 7.
  localparam int BEAT_PAIRS = 3 * LANES;
  localparam int WINDOW_WORDS = (BEAT_PAIRS + 14) / 8;
  localparam int WINDOW_PAIRS = 8 * WINDOW_WORDS;

  // compaction
  logic [8*BEAT_PAIRS-1:0] compact;
  logic [8*BEAT_PAIRS-1:0] packed_pairs;
  logic [5:0]              packed_count;
  logic                    packed_valid;

  always_comb begin
    compact = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int wide = 0; wide <= lane; wide++) begin
        compact[8*(2*lane+wide) +: 24] |= lane_llr[24*lane +: 24] & {24{place_select[lane*(lane+1)/2 + wide]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    packed_pairs <= compact;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packed_count <= '0;
      packed_valid <= 1'b0;
    end else begin
      packed_count <= 6'(beat_pairs);
      packed_valid <= beat_valid;
    end
  end

  // fill level loop
  logic [2:0]                  fill;
  logic [10:0]                 open_index;
  logic [8*WINDOW_WORDS-1:0]   shift_select;
  logic [7:0]                  keep_pair;
  logic [WINDOW_WORDS-1:0]     residue_select;
  logic [5:0]                  fill_sum;
  logic [2:0]                  complete;
  logic                        close_now;
  logic [2:0]                  fill_next;
  logic [10:0]                 open_index_next;
  logic [3:0]                  word_write;

  assign fill_sum = 6'(fill) + packed_count;
  assign complete = fill_sum[5:3];
  assign close_now = !rx_aligned && !lanes_busy && !packed_valid && (open_index[9:0] != 10'd0 || fill != 3'd0);
  assign fill_next = close_now ? 3'd0 : fill_sum[2:0];

  // word index candidates, added ahead of the fill sum
  logic [10:0] open_index_step [5];

  always_comb begin
    for (int words = 0; words < 5; words++) begin
      open_index_step[words] = open_index + 11'(words);
    end
  end

  always_comb begin
    open_index_next = open_index_step[0];
    for (int words = 1; words < 5; words++) begin
      if (complete == 3'(words)) begin
        open_index_next = open_index_step[words];
      end
    end
    if (close_now) begin
      open_index_next = {!open_index[10], 10'd0};
    end
  end

  // complete words of a beat, or the padded open word in a cycle without one
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      word_write[word] = packed_valid ? 3'(word) < complete : word == 0 && fill != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      open_index <= '0;
      shift_select <= {WINDOW_WORDS{8'd1}};
      keep_pair <= '0;
      residue_select <= WINDOW_WORDS'(1);
    end else begin
      fill <= fill_next;
      open_index <= open_index_next;
      for (int word = 0; word < WINDOW_WORDS; word++) begin
        shift_select[8*word +: 8] <= 8'd1 << fill_next;
      end
      for (int pair = 0; pair < 8; pair++) begin
        keep_pair[pair] <= 3'(pair) < fill_next;
      end
      residue_select <= WINDOW_WORDS'(1) << complete;
    end
  end

  // window
  logic [8*WINDOW_PAIRS-1:0] window;
  logic [8*WINDOW_PAIRS-1:0] window_next;
  logic [63:0]               residue;

  always_comb begin
    residue = '0;
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      residue |= window[64*word +: 64] & {64{residue_select[word]}};
    end
  end

  always_comb begin
    window_next = '0;
    for (int pair = 0; pair < WINDOW_PAIRS; pair++) begin
      for (int shift = 0; shift < 8; shift++) begin
        if (pair - shift >= 0 && pair - shift < BEAT_PAIRS) begin
          window_next[8*pair +: 8] |= packed_pairs[8*(pair-shift) +: 8] & {8{shift_select[8*(pair/8) + shift]}};
        end
      end
    end
    for (int pair = 0; pair < 8; pair++) begin
      if (keep_pair[pair]) begin
        window_next[8*pair +: 8] = residue[8*pair +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // words for the realign buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      group_select <= '0;
      window_index <= '0;
      window_padded <= 1'b0;
      window_close <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        for (int word = 0; word < 4; word++) begin
          group_select[4*group + word] <= word_write[word] && open_index[1:0] + 2'(word) == 2'(group);
        end
      end
      window_index <= open_index;
      window_padded <= !packed_valid && fill != 3'd0;
      window_close <= close_now;
    end
  end

  assign window_words = window[255:0];
  assign stream_empty = open_index[9:0] == 10'd0 && fill == 3'd0 && !packed_valid && !window_close;
  assign fill_half = open_index[10];

endmodule

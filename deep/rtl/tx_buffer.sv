module tx_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        cfg_tx_enable,
  input  logic [63:0] enc_data,
  input  logic        enc_valid,
  output logic        enc_ready,
  output logic [63:0] chunk_data,
  output logic        chunk_valid,
  input  logic        chunk_take
);

  localparam int DEPTH = 4;

  logic        clear;
  logic        accept;
  logic        fill_done;
  logic        fill_half;
  logic        fill_half_next;
  logic [7:0]  fill_count;
  logic [1:0]  half_full;
  logic [1:0]  half_full_next;
  logic        write_bank;
  logic [7:0]  write_address;

  logic        read_half;
  logic [7:0]  read_chunk;
  logic        read_issue;
  logic        read_done;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [2:0]  reserved;
  logic        read_stage1_valid;
  logic        read_stage1_bank;
  logic        read_stage2_valid;
  logic        read_stage2_bank;

  logic [1:0]  write_hit;
  logic [1:0]  read_hit;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [63:0] write_data;
  logic [63:0] read_data [2];

  logic [63:0] fifo_data [DEPTH];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;

  // a disable returns every control register to its reset value
  assign clear = reset | ~cfg_tx_enable;

  // encoder writes
  assign accept = enc_valid & enc_ready;
  assign fill_done = accept & (fill_count == 8'd255);
  // one bank a half
  assign write_bank = fill_half;
  assign write_address = fill_count;

  // interleaved reads, chunk c is word c mod 8, beat c div 8
  assign read_issue = half_full[read_half] & (reserved != 3'(DEPTH));
  assign read_done = read_issue & (read_chunk == 8'd255);
  assign read_bank = read_half;
  assign read_address = {read_chunk[2:0], read_chunk[7:3]};

  // half bookkeeping
  always_comb begin
    half_full_next = half_full;
    if (fill_done) begin
      half_full_next[fill_half] = 1'b1;
    end
    if (read_done) begin
      half_full_next[read_half] = 1'b0;
    end
    fill_half_next = fill_half ^ fill_done;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_half <= 1'b0;
      fill_count <= 8'd0;
      half_full <= 2'b00;
      enc_ready <= 1'b0;
    end else begin
      fill_half <= fill_half_next;
      fill_count <= fill_count + 8'(accept);
      half_full <= half_full_next;
      enc_ready <= ~half_full_next[fill_half_next];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_half <= 1'b0;
      read_chunk <= 8'd0;
      reserved <= 3'd0;
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
    end else begin
      read_half <= read_half ^ read_done;
      read_chunk <= read_chunk + 8'(read_issue);
      reserved <= reserved + 3'(read_issue) - 3'(chunk_take);
      read_stage1_valid <= read_issue;
      read_stage2_valid <= read_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage1_bank <= read_bank;
    read_stage2_bank <= read_stage1_bank;
  end

  // bank registers
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_hit[k] = accept & (write_bank == 1'(k));
      read_hit[k] = read_issue & (read_bank == 1'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
    end else begin
      bank_enable <= write_hit | read_hit;
      bank_write <= write_hit;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_address
    logic       address_clk;
    logic [7:0] address;

    // an address holds between accesses to its bank
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_hit[k] || read_hit[k]),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= write_hit[k] ? write_address : read_address;
    end

    assign bank_address[k] = address;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= enc_data;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    sram_256x64 u_bank (
      .clk       (clk),
      .enable    (bank_enable[k]),
      .write     (bank_write[k]),
      .address   (bank_address[k]),
      .write_data(write_data),
      .read_data (read_data[k])
    );
  end

  // chunk queue ahead of the unpack window
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    // an entry holds from its write until the next pass of the pointer
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_stage2_valid && fifo_write_pointer == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data[read_stage2_bank];
    end

    assign fifo_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 2'(read_stage2_valid);
      fifo_read_pointer <= fifo_read_pointer + 2'(chunk_take);
      fifo_count <= fifo_count + 3'(read_stage2_valid) - 3'(chunk_take);
    end
  end

  assign chunk_valid = (fifo_count != 3'd0);
  assign chunk_data = fifo_data[fifo_read_pointer];

  // single-port banks
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert ((write_hit & read_hit) == 2'b00);
      assert (!(chunk_take && !chunk_valid));
    end
  end

endmodule

// Audio FIFO from clk_dsp to clk_aud, eight stereo words.
// Words sit in write-domain registers and the read side uses them only behind
// the synchronized Gray write pointer. Each side clears its own pointer, and a
// flush runs as a request from the read side and an acknowledge from the write
// side, so neither side ever clears the other asynchronously.
module fmeq_audio_fifo (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic [47:0] write_data,
  input  logic        write_valid,

  input  logic        read_clk,
  input  logic        read_reset_n,
  output logic [47:0] read_data,
  output logic        read_empty,
  input  logic        read_enable,
  output logic        source_alive
);

  localparam int DEPTH = 8;

  // Packed, so that no reader of the source takes the words, each written
  // under a clock of its own, for a memory with eight write clocks
  logic [DEPTH-1:0][47:0] words;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic       flush_request_seen;
  logic       flush_acknowledge;
  logic       write_running;
  logic       write_open;
  logic       write_full;
  logic       write_accept;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic       flush_request;
  logic       acknowledge_seen;
  logic       running_seen;
  logic       read_live;
  logic       read_accept;

  // Write side crossings
  fmeq_sync u_request_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (flush_request),
    .data_out (flush_request_seen)
  );

  fmeq_fifo_sync u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // Flush acknowledge
  // write_running rises one cycle before the acknowledge falls, so the read
  // side cannot take the end of a handshake for a write side still in reset.
  // After its own reset the write side stays closed until a full handshake.
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      flush_acknowledge <= 1'b0;
      write_running <= 1'b0;
    end else begin
      if (flush_acknowledge & ~flush_request_seen) begin
        write_running <= 1'b1;
      end
      flush_acknowledge <= flush_request_seen | (flush_acknowledge & ~write_running);
    end
  end

  // Write pointer
  assign write_open = write_running & ~flush_acknowledge & ~flush_request_seen;
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_accept = write_valid & write_open & ~write_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_open) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Word registers
  // Each word has a gate of its own that opens only for a write to it, so a
  // word the read side may be using never sees a clock edge.
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic words_clock;

    fmeq_clock_gate u_words_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_binary[2:0] == 3'(w)),
      .test_enable (1'b0),
      .clk_out     (words_clock)
    );

    always_ff @(posedge words_clock) begin
      words[w] <= write_data;
    end
  end

  // Read side crossings
  fmeq_sync u_acknowledge_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (flush_acknowledge),
    .data_out (acknowledge_seen)
  );

  fmeq_sync u_running_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_running),
    .data_out (running_seen)
  );

  fmeq_fifo_sync u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  // Flush request
  // The request is raised by the read side's own reset and whenever the
  // write side is seen stopped, and it drops once acknowledged. Reading
  // starts when the acknowledge has gone again and the write side runs.
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      flush_request <= 1'b1;
      read_live <= 1'b0;
    end else if (flush_request) begin
      if (acknowledge_seen) begin
        flush_request <= 1'b0;
      end
    end else if (!read_live) begin
      if (!acknowledge_seen && running_seen) begin
        read_live <= 1'b1;
      end else if (!acknowledge_seen) begin
        flush_request <= 1'b1;
      end
    end else if (!running_seen) begin
      read_live <= 1'b0;
      flush_request <= 1'b1;
    end
  end

  // Read pointer
  assign read_empty = ~read_live | ~running_seen | (write_gray_seen == read_gray);
  assign read_accept = read_enable & ~read_empty;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_live) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_data = words[read_binary[2:0]];
  assign source_alive = running_seen;

endmodule

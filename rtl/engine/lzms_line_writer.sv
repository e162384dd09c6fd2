// Window write path. A write is decided a cycle ahead of its RAM cycle, and the
// line stays at the queue head until that cycle ends. Writes give way to
// extension steps and to a restart's first issue, which keeps the restart
// bound, and never come back to back, which keeps the search's slots.
module lzms_line_writer (
  input  logic        clk,
  input  logic        reset_n,

  // input queue head
  input  logic        head_valid,
  input  logic [4:0]  head_bytes,
  input  logic        head_first,
  input  logic        head_frame,
  input  logic        head_last,
  input  logic        head_enable,
  input  logic        head_history,
  output logic        pop,

  // write-ahead and credits
  input  logic [15:0] commit_position,
  input  logic [15:0] insert_position,
  input  logic [3:0]  credits_used,
  input  logic        blocks_full,
  input  logic        extend_ready,
  input  logic        restart_ready,

  output logic        write_next,
  output logic        write_active,
  output logic [11:0] write_line,
  output logic        reserve_end,

  // block queue
  output logic        block_push,
  output logic [11:0] block_start_line,
  output logic [12:0] block_history_key,
  output logic        block_enable,
  output logic        block_reset_repeats,
  output logic        block_tiny,
  output logic [1:0]  block_tiny_bytes,
  output logic        block_end_write,
  output logic [3:0]  block_end_line,
  output logic [4:0]  block_end_bytes
);

  localparam logic [12:0] MAX_OFFSET = 13'd8064;

  logic [11:0] line;
  logic        pending;
  logic [12:0] frame_count;
  logic        ended_partial;
  logic        seen_block;
  logic        pending_reset;

  // the new line may lie at most 7 lines past the oldest line still needed
  logic [3:0] commit_distance;
  logic [3:0] insert_distance;
  logic       room;
  logic       credit_room;

  assign commit_distance = line[3:0] - commit_position[7:4];
  assign insert_distance = line[3:0] - insert_position[7:4];
  assign room            = commit_distance <= 4'd7 && insert_distance <= 4'd7;
  assign credit_room     = !head_first || (credits_used <= 4'd6 && !blocks_full);

  assign write_next   = head_valid && !pending && room && credit_room && !extend_ready && !restart_ready;
  assign write_active = pending;
  assign write_line   = line;
  assign reserve_end  = write_next && head_first;
  assign pop          = pending;

  // The head stays in place from the write decision to the end of the write,
  // so the write cycle works from a copy of its fields. That keeps the queue's
  // read select out of the frame count and the block entry.
  logic [4:0] written_bytes;
  logic       written_first;
  logic       written_frame;
  logic       written_last;
  logic       written_enable;
  logic       written_history;

  always_ff @(posedge clk) begin
    if (write_next) begin
      written_bytes   <= head_bytes;
      written_first   <= head_first;
      written_frame   <= head_frame;
      written_last    <= head_last;
      written_enable  <= head_enable;
      written_history <= head_history;
    end
  end

  // history start of a new block
  logic        frame_start;
  logic        protocol_error;
  logic        history_restart;
  logic [12:0] history_base;
  logic        reset_repeats;
  logic        tiny;
  logic [13:0] count_sum;
  logic [12:0] count_next;

  assign frame_start     = written_frame || !seen_block;
  assign protocol_error  = !frame_start && ended_partial;
  assign history_restart = frame_start || protocol_error;
  assign history_base    = (history_restart || written_history) ? 13'd0 : frame_count;
  assign reset_repeats   = frame_start || pending_reset;
  assign tiny            = written_last && written_bytes < 5'd4;

  // a restart counts the line alone, which is below the limit, so the restart
  // only selects the result
  assign count_sum  = {1'b0, frame_count} + 14'(written_bytes);
  assign count_next = (written_first && history_restart) ? 13'(written_bytes)
                    : count_sum > 14'(MAX_OFFSET) ? MAX_OFFSET : count_sum[12:0];

  // block queue
  assign block_push          = pending && written_first;
  assign block_start_line    = line;
  assign block_history_key   = history_base - {line[8:0], 4'd0};
  assign block_enable        = written_enable;
  assign block_reset_repeats = reset_repeats;
  assign block_tiny          = tiny;
  assign block_tiny_bytes    = written_bytes[1:0];
  assign block_end_write     = pending && written_last;
  assign block_end_line      = line[3:0];
  assign block_end_bytes     = written_bytes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line          <= '0;
      pending       <= 1'b0;
      frame_count   <= '0;
      ended_partial <= 1'b0;
      seen_block    <= 1'b0;
      pending_reset <= 1'b0;
    end else begin
      pending <= write_next;
      if (pending) begin
        line        <= line + 12'd1;
        frame_count <= count_next;
        if (written_first) begin
          seen_block    <= 1'b1;
          pending_reset <= tiny && reset_repeats;
        end
        if (written_last) begin
          ended_partial <= written_bytes != 5'd16;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Registers may start in any state, so nothing is judged until the reset
  // has been applied once.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen && pending) begin
      assert (head_valid && {written_bytes, written_first, written_frame, written_last, written_enable,
                             written_history} == {head_bytes, head_first, head_frame, head_last,
                                                  head_enable, head_history})
        else $error("line writer: the queue head changed during its write");
    end
  end
`endif

endmodule

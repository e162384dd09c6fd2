// Blocks from the write of their first line until the selector has queued
// their end record. The hash unit, the issue stage and the selector walk the
// queue with pointers of their own, and the selector's pointer frees entries.
module lzms_block_queue (
  input  logic        clk,
  input  logic        reset_n,

  // first line of a block
  input  logic        push,
  input  logic [11:0] push_start_line,
  input  logic [12:0] push_history_key,
  input  logic        push_enable,
  input  logic        push_reset_repeats,
  input  logic        push_tiny,
  input  logic [1:0]  push_tiny_bytes,

  // last line of a block
  input  logic        end_write,
  input  logic [3:0]  end_line,
  input  logic [4:0]  end_bytes,

  input  logic [3:0]  select_pointer,
  output logic        full,

  // hash unit
  input  logic [3:0]  insert_pointer,
  output logic        insert_present,
  output logic [11:0] insert_start_line,
  output logic [12:0] insert_history_key,
  output logic        insert_tiny,
  output logic        insert_end_known,
  output logic [3:0]  insert_end_line,
  output logic [4:0]  insert_end_bytes,

  // issue stage
  input  logic [3:0]  issue_pointer,
  output logic        issue_present,
  output logic [11:0] issue_start_line,
  output logic [12:0] issue_history_key,
  output logic        issue_enable,
  output logic        issue_reset_repeats,
  output logic        issue_tiny,

  // selector, its block and the next one
  output logic        select_present,
  output logic [11:0] select_start_line,
  output logic        select_reset_repeats,
  output logic        select_tiny,
  output logic [1:0]  select_tiny_bytes,
  output logic        select_end_known,
  output logic [3:0]  select_end_line,
  output logic [4:0]  select_end_bytes,
  output logic        following_present,
  output logic [11:0] following_start_line,
  output logic        following_reset_repeats,
  output logic        following_tiny
);

  logic [11:0] start_line     [8];
  logic [12:0] history_key    [8];
  logic        enable         [8];
  logic        reset_repeats  [8];
  logic        tiny           [8];
  logic [1:0]  tiny_bytes     [8];
  logic        end_known      [8];
  logic [3:0]  end_line_of    [8];
  logic [4:0]  end_bytes_of   [8];
  logic [3:0]  write_pointer;
  logic [2:0]  end_index;
  logic [3:0]  following_pointer;

  // the last line belongs to the block being pushed or to the newest one
  assign end_index = push ? write_pointer[2:0] : write_pointer[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      for (int i = 0; i < 8; i++) begin
        end_known[i] <= 1'b0;
      end
    end else begin
      if (push) begin
        write_pointer                 <= write_pointer + 4'd1;
        end_known[write_pointer[2:0]] <= 1'b0;
      end
      if (end_write) begin
        end_known[end_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      start_line[write_pointer[2:0]]    <= push_start_line;
      history_key[write_pointer[2:0]]   <= push_history_key;
      enable[write_pointer[2:0]]        <= push_enable;
      reset_repeats[write_pointer[2:0]] <= push_reset_repeats;
      tiny[write_pointer[2:0]]          <= push_tiny;
      tiny_bytes[write_pointer[2:0]]    <= push_tiny_bytes;
    end
    if (end_write) begin
      end_line_of[end_index]  <= end_line;
      end_bytes_of[end_index] <= end_bytes;
    end
  end

  assign full = write_pointer - select_pointer == 4'd8;

  // readers
  assign insert_present     = insert_pointer != write_pointer;
  assign insert_start_line  = start_line[insert_pointer[2:0]];
  assign insert_history_key = history_key[insert_pointer[2:0]];
  assign insert_tiny        = tiny[insert_pointer[2:0]];
  assign insert_end_known   = end_known[insert_pointer[2:0]];
  assign insert_end_line    = end_line_of[insert_pointer[2:0]];
  assign insert_end_bytes   = end_bytes_of[insert_pointer[2:0]];

  assign issue_present       = issue_pointer != write_pointer;
  assign issue_start_line    = start_line[issue_pointer[2:0]];
  assign issue_history_key   = history_key[issue_pointer[2:0]];
  assign issue_enable        = enable[issue_pointer[2:0]];
  assign issue_reset_repeats = reset_repeats[issue_pointer[2:0]];
  assign issue_tiny          = tiny[issue_pointer[2:0]];

  assign select_present       = select_pointer != write_pointer;
  assign select_start_line    = start_line[select_pointer[2:0]];
  assign select_reset_repeats = reset_repeats[select_pointer[2:0]];
  assign select_tiny          = tiny[select_pointer[2:0]];
  assign select_tiny_bytes    = tiny_bytes[select_pointer[2:0]];
  assign select_end_known     = end_known[select_pointer[2:0]];
  assign select_end_line      = end_line_of[select_pointer[2:0]];
  assign select_end_bytes     = end_bytes_of[select_pointer[2:0]];

  assign following_pointer       = select_pointer + 4'd1;
  assign following_present       = select_present && following_pointer != write_pointer;
  assign following_start_line    = start_line[following_pointer[2:0]];
  assign following_reset_repeats = reset_repeats[following_pointer[2:0]];
  assign following_tiny          = tiny[following_pointer[2:0]];

endmodule

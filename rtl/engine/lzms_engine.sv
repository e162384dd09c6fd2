// One match engine. Lines go through a small queue into the window, the line
// store and the hash unit, which fills the replay buffer one position a cycle.
// The search issues positions from the replay buffer to the window's four read
// ports, and the lazy selector accepts or defers each scored position,
// restarting the issue behind every match.
module lzms_engine #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_frame,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data,
  input  logic [31:0]  ctrl_word,
  output logic         stat_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // port registers
  logic         reset_n;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [4:0]   in_bytes_q;
  logic         in_first_q;
  logic         in_frame_q;
  logic         in_last_q;
  logic [31:0]  ctrl_word_q;
  logic         out_ready_q;

  always_ff @(posedge clk) begin
    reset_n <= srst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q  <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      out_ready_q <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q   <= in_data;
    in_bytes_q  <= in_bytes;
    in_first_q  <= in_first;
    in_frame_q  <= in_frame;
    in_last_q   <= in_last;
    ctrl_word_q <= ctrl_word;
  end

  assign scan_out = 4'd0;

  // input queue
  // ENGINE_CTRL bits 0 and 1 go with every line and count at a block's first line.
  localparam int LINE_WIDTH = 138;

  logic [LINE_WIDTH-1:0] head_line;
  logic                  head_valid;
  logic                  queue_empty;
  logic                  cleared;
  logic                  pop;
  logic [127:0]          head_data;
  logic [4:0]            head_bytes;
  logic                  head_first;
  logic                  head_frame;
  logic                  head_last;
  logic                  head_enable;
  logic                  head_history;

  lzms_input_queue #(
    .WIDTH (LINE_WIDTH)
  ) u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .open       (cleared),
    .push       (in_valid_q),
    .push_line  ({ctrl_word_q[1:0], in_last_q, in_frame_q, in_first_q, in_bytes_q, in_data_q}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_line  (head_line),
    .empty      (queue_empty),
    .ready      (in_ready)
  );

  assign head_data    = head_line[127:0];
  assign head_bytes   = head_line[132:128];
  assign head_first   = head_line[133];
  assign head_frame   = head_line[134];
  assign head_last    = head_line[135];
  assign head_enable  = head_line[136];
  assign head_history = head_line[137];

  // window slot, taken by an extension step or a restart's first issue, then
  // by a line write, then by the search
  logic              extend_next;
  logic [12:0]       extend_candidate;
  logic [12:0]       extend_current;
  logic              restart_ready;
  logic              search_next;
  logic [3:0][12:0]  read_address;

  // write path
  logic        write_next;
  logic        write_active;
  logic [11:0] write_line;
  logic        reserve_end;
  logic [15:0] commit_position;
  logic [15:0] insert_position;
  logic [3:0]  credits_used;
  logic        blocks_full;
  logic        block_push;
  logic [11:0] block_start_line;
  logic [12:0] block_history_key;
  logic        block_enable;
  logic        block_reset_repeats;
  logic        block_tiny;
  logic [1:0]  block_tiny_bytes;
  logic        block_end_write;
  logic [3:0]  block_end_line;
  logic [4:0]  block_end_bytes;

  lzms_line_writer u_writer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .head_valid          (head_valid),
    .head_bytes          (head_bytes),
    .head_first          (head_first),
    .head_frame          (head_frame),
    .head_last           (head_last),
    .head_enable         (head_enable),
    .head_history        (head_history),
    .pop                 (pop),
    .commit_position     (commit_position),
    .insert_position     (insert_position),
    .credits_used        (credits_used),
    .blocks_full         (blocks_full),
    .extend_ready        (extend_next),
    .restart_ready       (restart_ready),
    .write_next          (write_next),
    .write_active        (write_active),
    .write_line          (write_line),
    .reserve_end         (reserve_end),
    .block_push          (block_push),
    .block_start_line    (block_start_line),
    .block_history_key   (block_history_key),
    .block_enable        (block_enable),
    .block_reset_repeats (block_reset_repeats),
    .block_tiny          (block_tiny),
    .block_tiny_bytes    (block_tiny_bytes),
    .block_end_write     (block_end_write),
    .block_end_line      (block_end_line),
    .block_end_bytes     (block_end_bytes)
  );

  // line store
  logic [15:0]                current_position;
  logic [8*COMPARE_BYTES-1:0] current_bytes;
  logic [2:0]                 word_slot;
  logic [31:0]                word;
  logic [15:0]                byte_position;
  logic [7:0]                 byte_value;

  lzms_line_store #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_line_store (
    .clk              (clk),
    .scan_en          (scan_en),
    .load             (write_active),
    .load_slot        (write_line[2:0]),
    .load_data        (head_data),
    .current_position (current_position),
    .current_bytes    (current_bytes),
    .word_slot        (word_slot),
    .word             (word),
    .byte_position    (byte_position),
    .byte_value       (byte_value)
  );

  // block queue
  logic [3:0]  insert_pointer;
  logic        insert_present;
  logic [11:0] insert_start_line;
  logic [12:0] insert_history_key;
  logic        insert_tiny;
  logic        insert_end_known;
  logic [3:0]  insert_end_line;
  logic [4:0]  insert_end_bytes;
  logic [3:0]  issue_pointer;
  logic        issue_present;
  logic [11:0] issue_start_line;
  logic [12:0] issue_history_key;
  logic        issue_enable;
  logic        issue_reset_repeats;
  logic        issue_tiny;
  logic [3:0]  select_pointer;
  logic        select_present;
  logic [11:0] select_start_line;
  logic        select_reset_repeats;
  logic        select_tiny;
  logic [1:0]  select_tiny_bytes;
  logic        select_end_known;
  logic [3:0]  select_end_line;
  logic [4:0]  select_end_bytes;
  logic        following_present;
  logic [11:0] following_start_line;
  logic        following_reset_repeats;
  logic        following_tiny;

  lzms_block_queue u_blocks (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .push                    (block_push),
    .push_start_line         (block_start_line),
    .push_history_key        (block_history_key),
    .push_enable             (block_enable),
    .push_reset_repeats      (block_reset_repeats),
    .push_tiny               (block_tiny),
    .push_tiny_bytes         (block_tiny_bytes),
    .end_write               (block_end_write),
    .end_line                (block_end_line),
    .end_bytes               (block_end_bytes),
    .select_pointer          (select_pointer),
    .full                    (blocks_full),
    .insert_pointer          (insert_pointer),
    .insert_present          (insert_present),
    .insert_start_line       (insert_start_line),
    .insert_history_key      (insert_history_key),
    .insert_tiny             (insert_tiny),
    .insert_end_known        (insert_end_known),
    .insert_end_line         (insert_end_line),
    .insert_end_bytes        (insert_end_bytes),
    .issue_pointer           (issue_pointer),
    .issue_present           (issue_present),
    .issue_start_line        (issue_start_line),
    .issue_history_key       (issue_history_key),
    .issue_enable            (issue_enable),
    .issue_reset_repeats     (issue_reset_repeats),
    .issue_tiny              (issue_tiny),
    .select_present          (select_present),
    .select_start_line       (select_start_line),
    .select_reset_repeats    (select_reset_repeats),
    .select_tiny             (select_tiny),
    .select_tiny_bytes       (select_tiny_bytes),
    .select_end_known        (select_end_known),
    .select_end_line         (select_end_line),
    .select_end_bytes        (select_end_bytes),
    .following_present       (following_present),
    .following_start_line    (following_start_line),
    .following_reset_repeats (following_reset_repeats),
    .following_tiny          (following_tiny)
  );

  // hash unit and replay buffer
  logic [15:0] inserted_end;
  logic        replay_write;
  logic [4:0]  replay_write_index;
  logic [37:0] replay_write_data;
  logic [4:0]  replay_read_index;
  logic [37:0] replay_entry;
  logic        lookup_valid;
  logic [15:0] lookup_position;

  lzms_hash_unit u_hash (
    .clk               (clk),
    .reset_n           (reset_n),
    .block_pointer     (insert_pointer),
    .block_present     (insert_present),
    .block_start_line  (insert_start_line),
    .block_history_key (insert_history_key),
    .block_tiny        (insert_tiny),
    .block_end_known   (insert_end_known),
    .block_end_line    (insert_end_line),
    .block_end_bytes   (insert_end_bytes),
    .word_slot         (word_slot),
    .word              (word),
    .byte_position     (byte_position),
    .byte_value        (byte_value),
    .write_line        (write_line[3:0]),
    .commit_position   (commit_position),
    .cleared           (cleared),
    .insert_position   (insert_position),
    .inserted_end      (inserted_end),
    .replay_write      (replay_write),
    .replay_index      (replay_write_index),
    .replay_data       (replay_write_data),
    .lookup_valid      (lookup_valid),
    .lookup_position   (lookup_position)
  );

  lzms_replay_buffer u_replay (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (replay_write),
    .write_index (replay_write_index),
    .write_data  (replay_write_data),
    .read_index  (replay_read_index),
    .read_data   (replay_entry)
  );

  // issue
  logic              restart;
  logic [1:0]        restart_mode;
  logic [15:0]       restart_position;
  logic [3:0]        restart_block;
  logic [2:0][12:0]  restart_repeats;
  logic              restart_search;
  logic              score_valid;
  logic [15:0]       score_position;
  logic [4:0]        score_remaining;
  logic              score_literals_zero;
  logic [3:0]        score_candidate_valid;
  logic [3:0][1:0]   score_code;
  logic [3:0][12:0]  score_distance;
  logic [3:0][3:0]   score_cost;
  logic [15:0]       issue_position;
  logic [4:0]        issue_remaining;
  logic [4:0]        read_remaining;

  lzms_issue u_issue (
    .clk                   (clk),
    .reset_n               (reset_n),
    .replay_index          (replay_read_index),
    .replay_entry          (replay_entry),
    .inserted_end          (inserted_end),
    .block_pointer         (issue_pointer),
    .block_present         (issue_present),
    .block_start_line      (issue_start_line),
    .block_history_key     (issue_history_key),
    .block_enable          (issue_enable),
    .block_reset_repeats   (issue_reset_repeats),
    .block_tiny            (issue_tiny),
    .write_next            (write_next),
    .extend_next           (extend_next),
    .extend_candidate      (extend_candidate),
    .extend_current        (extend_current),
    .credits_used          (credits_used),
    .restart_ready         (restart_ready),
    .search_next           (search_next),
    .read_address          (read_address),
    .restart               (restart),
    .restart_mode          (restart_mode),
    .restart_position      (restart_position),
    .restart_block         (restart_block),
    .restart_repeats       (restart_repeats),
    .squash                (restart),
    .current_position      (current_position),
    .score_valid           (score_valid),
    .score_position        (score_position),
    .score_remaining       (score_remaining),
    .score_literals_zero   (score_literals_zero),
    .score_candidate_valid (score_candidate_valid),
    .score_code            (score_code),
    .score_distance        (score_distance),
    .score_cost            (score_cost),
    .issue_position        (issue_position),
    .issue_remaining       (issue_remaining),
    .read_remaining        (read_remaining)
  );

  // window
  logic [3:0][COMPARE_BYTES-1:0] leading;
  logic [4:0]                    extend_length;

  lzms_window #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_next     (write_next),
    .write_line     (write_line[8:0]),
    .search_next    (search_next),
    .extend_next    (extend_next),
    .read_address   (read_address),
    .write_data     (head_data),
    .current_bytes  (current_bytes),
    .remaining      (read_remaining),
    .leading        (leading),
    .extend_length  (extend_length)
  );

  // scorer
  logic        best_valid;
  logic        best_has;
  logic [6:0]  best_score;
  logic [4:0]  best_length;
  logic [12:0] best_distance;
  logic [1:0]  best_code;
  logic        best_full;
  logic [15:0] best_position;
  logic [4:0]  best_remaining;
  logic        best_literals_zero;

  lzms_scorer #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_scorer (
    .valid              (score_valid),
    .position           (score_position),
    .remaining          (score_remaining),
    .literals_zero      (score_literals_zero),
    .candidate_valid    (score_candidate_valid),
    .code               (score_code),
    .distance           (score_distance),
    .cost               (score_cost),
    .leading            (leading),
    .best_valid         (best_valid),
    .best_has           (best_has),
    .best_score         (best_score),
    .best_length        (best_length),
    .best_distance      (best_distance),
    .best_code          (best_code),
    .best_full          (best_full),
    .best_position      (best_position),
    .best_remaining     (best_remaining),
    .best_literals_zero (best_literals_zero)
  );

  // selector and extender
  logic        extend_start;
  logic [15:0] extend_position;
  logic [12:0] extend_distance;
  logic        extend_done;
  logic [17:0] extend_final_length;
  logic [15:0] extend_target;
  logic        extend_searchable;
  logic [1:0]  extend_tail;
  logic [15:0] extend_next_start;
  logic [15:0] extend_confirmed;
  logic        reserve_match;
  logic        emit_valid;
  logic [17:0] emit_literals;
  logic [17:0] emit_match;
  logic [1:0]  emit_code;
  logic [12:0] emit_distance;
  logic        emit_end;
  logic        accept_event;

  lzms_selector u_selector (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .incoming_valid          (best_valid),
    .incoming_has            (best_has),
    .incoming_score          (best_score),
    .incoming_length         (best_length),
    .incoming_distance       (best_distance),
    .incoming_code           (best_code),
    .incoming_full           (best_full),
    .incoming_position       (best_position),
    .incoming_remaining      (best_remaining),
    .incoming_literals_zero  (best_literals_zero),
    .credits_used            (credits_used),
    .block_pointer           (select_pointer),
    .select_present          (select_present),
    .select_start_line       (select_start_line),
    .select_reset_repeats    (select_reset_repeats),
    .select_tiny             (select_tiny),
    .select_tiny_bytes       (select_tiny_bytes),
    .following_present       (following_present),
    .following_start_line    (following_start_line),
    .following_reset_repeats (following_reset_repeats),
    .following_tiny          (following_tiny),
    .extend_start            (extend_start),
    .extend_position         (extend_position),
    .extend_distance         (extend_distance),
    .extend_done             (extend_done),
    .extend_length           (extend_final_length),
    .extend_target           (extend_target),
    .extend_searchable       (extend_searchable),
    .extend_tail             (extend_tail),
    .extend_next_start       (extend_next_start),
    .extend_confirmed        (extend_confirmed),
    .restart                 (restart),
    .restart_mode            (restart_mode),
    .restart_position        (restart_position),
    .restart_block           (restart_block),
    .restart_repeats         (restart_repeats),
    .restart_search          (restart_search),
    .reserve_match           (reserve_match),
    .emit_valid              (emit_valid),
    .emit_literals           (emit_literals),
    .emit_match              (emit_match),
    .emit_code               (emit_code),
    .emit_distance           (emit_distance),
    .emit_end                (emit_end),
    .commit_position         (commit_position),
    .accept_event            (accept_event)
  );

  lzms_extender #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_extender (
    .clk               (clk),
    .reset_n           (reset_n),
    .start             (extend_start),
    .start_position    (extend_position),
    .start_distance    (extend_distance),
    .end_known         (select_end_known),
    .end_line          (select_end_line),
    .end_bytes         (select_end_bytes),
    .write_line        (write_line[3:0]),
    .step_next         (extend_next),
    .candidate_address (extend_candidate),
    .current_address   (extend_current),
    .step_length       (extend_length),
    .done              (extend_done),
    .length            (extend_final_length),
    .target            (extend_target),
    .searchable        (extend_searchable),
    .tail              (extend_tail),
    .next_start        (extend_next_start),
    .confirmed         (extend_confirmed)
  );

  // sequence queue and output ports
  lzms_sequence_queue u_sequences (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .reserve_end   (reserve_end),
    .reserve_match (reserve_match),
    .credits_used  (credits_used),
    .emit_valid    (emit_valid),
    .emit_literals (emit_literals),
    .emit_match    (emit_match),
    .emit_code     (emit_code),
    .emit_distance (emit_distance),
    .emit_end      (emit_end),
    .ready         (out_ready_q),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last)
  );

  // busy from the first line taken until the last end record has left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= in_valid_q || !queue_empty || credits_used != 4'd0 || out_valid;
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

  // Rule W1: a position issues only once the line of byte min(p + 15, E) is
  // written. issue_remaining is min(20, E - p + 1).
  logic [15:0] needed_byte;
  logic [11:0] lines_beyond;

  assign needed_byte  = issue_position + (issue_remaining > 5'd16 ? 16'd15 : 16'(issue_remaining) - 16'd1);
  assign lines_beyond = write_line - needed_byte[15:4];

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen && search_next) begin
      assert (lines_beyond >= 12'd1 && lines_beyond <= 12'd8)
        else $error("rule W1: position %0d issued before line %0d is written", issue_position, needed_byte[15:4]);
    end
  end

  // Rule R1: the search at p+L issues at most 8 cycles after the accept, or
  // after p+L's hash lookup if that comes later
  longint unsigned cycle;
  longint unsigned accept_cycle;
  longint unsigned lookup_cycle [32];
  logic [15:0]     lookup_tag [32];
  logic            lookup_seen [32];
  logic            restart_pending;
  logic [15:0]     restart_target;
  logic            bound_known;
  longint unsigned restart_from;
  longint unsigned bound;

  function automatic longint unsigned later(input longint unsigned a, input longint unsigned b);
    return a > b ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle           <= 0;
      restart_pending <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        lookup_seen[i] <= 1'b0;
      end
    end else begin
      cycle <= cycle + 1;
      if (lookup_valid) begin
        lookup_cycle[lookup_position[4:0]] <= cycle;
        lookup_tag[lookup_position[4:0]]   <= lookup_position;
        lookup_seen[lookup_position[4:0]]  <= 1'b1;
      end
      if (accept_event) begin
        accept_cycle <= cycle;
      end

      if (restart_pending && reset_seen) begin
        if (!bound_known && lookup_valid && lookup_position == restart_target) begin
          bound_known <= 1'b1;
          bound       <= later(restart_from, cycle) + 8;
        end
        if (search_next && issue_position == restart_target) begin
          assert (bound_known && cycle <= bound)
            else $error("rule R1: position %0d issued at cycle %0d, bound %0d", restart_target, cycle, bound);
          restart_pending <= 1'b0;
        end else if (bound_known) begin
          assert (cycle <= bound)
            else $error("rule R1: position %0d not issued by cycle %0d", restart_target, bound);
        end
      end

      if (restart && restart_search) begin
        longint unsigned from;
        from = accept_event ? cycle : accept_cycle;
        restart_pending <= 1'b1;
        restart_target  <= restart_position;
        restart_from    <= from;
        if (lookup_valid && lookup_position == restart_position) begin
          bound_known <= 1'b1;
          bound       <= cycle + 8;
        end else if (lookup_seen[restart_position[4:0]] && lookup_tag[restart_position[4:0]] == restart_position) begin
          bound_known <= 1'b1;
          bound       <= later(from, lookup_cycle[restart_position[4:0]]) + 8;
        end else begin
          bound_known <= 1'b0;
        end
      end
    end
  end
`endif

endmodule

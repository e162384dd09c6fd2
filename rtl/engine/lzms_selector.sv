// Lazy selector. It holds the scores of p, p+1 and p+2 and decides p in one
// cycle, updating the repeat offsets in the same register stage. An accept
// squashes everything in flight and restarts the issue stage at p+L, or hands
// the match to the extender when it reached COMPARE_BYTES. The selector also
// closes every block with its end record and keeps the commit point.
module lzms_selector (
  input  logic              clk,
  input  logic              reset_n,

  // scored position
  input  logic              incoming_valid,
  input  logic              incoming_has,
  input  logic [6:0]        incoming_score,
  input  logic [4:0]        incoming_length,
  input  logic [12:0]       incoming_distance,
  input  logic [1:0]        incoming_code,
  input  logic              incoming_full,
  input  logic [15:0]       incoming_position,
  input  logic [4:0]        incoming_remaining,
  input  logic              incoming_literals_zero,

  input  logic [3:0]        credits_used,

  // block queue
  output logic [3:0]        block_pointer,
  input  logic              select_present,
  input  logic [11:0]       select_start_line,
  input  logic              select_reset_repeats,
  input  logic              select_tiny,
  input  logic [1:0]        select_tiny_bytes,
  input  logic              following_present,
  input  logic [11:0]       following_start_line,
  input  logic              following_reset_repeats,
  input  logic              following_tiny,

  // extender
  output logic              extend_start,
  output logic [15:0]       extend_position,
  output logic [12:0]       extend_distance,
  input  logic              extend_done,
  input  logic [17:0]       extend_length,
  input  logic [15:0]       extend_target,
  input  logic              extend_searchable,
  input  logic [1:0]        extend_tail,
  input  logic [15:0]       extend_next_start,
  input  logic [15:0]       extend_confirmed,

  // issue stage
  output logic              restart,
  output logic [1:0]        restart_mode,
  output logic [15:0]       restart_position,
  output logic [3:0]        restart_block,
  output logic [2:0][12:0]  restart_repeats,
  output logic              restart_search,

  // sequences
  output logic              reserve_match,
  output logic              emit_valid,
  output logic [17:0]       emit_literals,
  output logic [17:0]       emit_match,
  output logic [1:0]        emit_code,
  output logic [12:0]       emit_distance,
  output logic              emit_end,

  output logic [15:0]       commit_position,
  output logic              accept_event
);

  localparam logic [1:0] MODE_RUN    = 2'd0;
  localparam logic [1:0] MODE_NEXT   = 2'd1;
  localparam logic [1:0] MODE_EXTEND = 2'd2;
  localparam logic [1:0] MODE_CLOSE  = 2'd3;

  localparam logic [1:0] ISSUE_RUN   = 2'd0;
  localparam logic [1:0] ISSUE_ENTER = 2'd1;
  localparam logic [1:0] ISSUE_HOLD  = 2'd2;

  // deferral margins for p+1 and p+2
  localparam logic [7:0] MARGIN1 = 8'd1;
  localparam logic [7:0] MARGIN2 = 8'd1;

  localparam logic [2:0][12:0] INITIAL_REPEATS = {13'd8, 13'd4, 13'd1};

  logic [1:0]        mode;
  logic [3:0]        pointer;
  logic [2:0][12:0]  repeats;
  logic [17:0]       literal_count;
  logic [15:0]       commit;
  logic [4:0]        close_literals;
  logic [17:0]       match_literals;
  logic [1:0]        match_code;
  logic [12:0]       match_distance;

  // window of scored positions
  logic [2:0]        window_valid;
  logic [2:0]        window_has;
  logic [2:0][6:0]   window_score;
  logic [2:0][4:0]   window_length;
  logic [2:0][12:0]  window_distance;
  logic [2:0][1:0]   window_code;
  logic [2:0]        window_full;
  logic [2:0][15:0]  window_position;
  logic [2:0][4:0]   window_remaining;
  logic [2:0]        window_literals_zero;

  // decision
  logic need1;
  logic need2;
  logic ready;
  logic better1;
  logic better2;
  logic wants;
  logic accept;
  logic defer;
  logic last;

  assign need1   = window_remaining[0] >= 5'd5;
  assign need2   = window_remaining[0] >= 5'd6;
  assign ready   = mode == MODE_RUN && window_valid[0] && (!need1 || window_valid[1])
                && (!need2 || window_valid[2]);
  assign better1 = need1 && window_has[1]
                && {1'b0, window_score[1]} >= {1'b0, window_score[0]} + MARGIN1;
  assign better2 = need2 && window_has[2]
                && {1'b0, window_score[2]} >= {1'b0, window_score[0]} + MARGIN2;
  assign wants   = window_has[0] && !better1 && !better2;
  // only the first position after a restart can find no free credit
  assign accept  = ready && wants && credits_used <= 4'd7;
  assign defer   = ready && !wants;
  assign last    = window_remaining[0] == 5'd4;

  // repeat offsets after an accept
  logic              keep;
  logic              swap;
  logic [2:0][12:0]  accepted_repeats;

  assign keep = !window_literals_zero[0] && window_code[0] == 2'd1;
  assign swap = window_literals_zero[0] ? window_code[0] == 2'd1 : window_code[0] == 2'd2;

  always_comb begin
    if (keep) begin
      accepted_repeats = repeats;
    end else if (swap) begin
      accepted_repeats = {repeats[2], repeats[0], repeats[1]};
    end else begin
      accepted_repeats = {repeats[1], repeats[0], window_distance[0]};
    end
  end

  // where the accepted match ends
  logic [15:0] target;
  logic        stays;
  logic [15:0] block_end;
  logic [15:0] next_start;

  // The line part of the target only takes the carry of the byte part (0, 1
  // or 2), so its increments are formed beside the byte sum and selected.
  logic [5:0]  target_low;
  logic [11:0] target_line;

  assign target_low  = 6'(window_position[0][3:0]) + 6'(window_length[0]);
  assign target_line = ({12{target_low[5:4] == 2'd0}} & window_position[0][15:4])
                     | ({12{target_low[5:4] == 2'd1}} & (window_position[0][15:4] + 12'd1))
                     | ({12{target_low[5]}} & (window_position[0][15:4] + 12'd2));

  assign target     = {target_line, target_low[3:0]};
  assign stays      = 6'(window_length[0]) + 6'd4 <= 6'(window_remaining[0]);
  assign block_end  = window_position[0] + 16'(window_remaining[0]) - 16'd1;
  assign next_start = {block_end[15:4] + 12'd1, 4'd0};

  logic finish;
  logic extend_finish;

  assign extend_finish = mode == MODE_EXTEND && extend_done;
  assign finish        = (defer && last) || mode == MODE_CLOSE;

  // restart of the issue stage
  assign restart         = accept || extend_finish;
  assign restart_search  = accept ? (!window_full[0] && stays) : extend_searchable;
  assign restart_repeats = accept ? accepted_repeats : repeats;

  always_comb begin
    if (accept) begin
      restart_position = target;
      if (window_full[0]) begin
        restart_mode  = ISSUE_HOLD;
        restart_block = pointer;
      end else if (stays) begin
        restart_mode  = ISSUE_RUN;
        restart_block = pointer;
      end else begin
        restart_mode  = ISSUE_ENTER;
        restart_block = pointer + 4'd1;
      end
    end else begin
      restart_position = extend_target;
      if (extend_searchable) begin
        restart_mode  = ISSUE_RUN;
        restart_block = pointer;
      end else begin
        restart_mode  = ISSUE_ENTER;
        restart_block = pointer + 4'd1;
      end
    end
  end

  assign extend_start    = accept && window_full[0];
  assign extend_position = window_position[0];
  assign extend_distance = window_distance[0];
  assign reserve_match   = accept;
  assign accept_event    = accept;
  assign block_pointer   = pointer;
  assign commit_position = mode == MODE_EXTEND ? extend_confirmed : commit;

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode          <= MODE_NEXT;
      pointer       <= '0;
      repeats       <= INITIAL_REPEATS;
      literal_count <= '0;
      commit        <= '0;
      emit_valid    <= 1'b0;
    end else begin
      emit_valid <= 1'b0;

      if (accept) begin
        repeats <= accepted_repeats;
        if (window_full[0]) begin
          mode           <= MODE_EXTEND;
          match_literals <= literal_count;
          match_code     <= window_code[0];
          match_distance <= window_distance[0];
        end else begin
          emit_valid    <= 1'b1;
          emit_literals <= literal_count;
          emit_match    <= 18'(window_length[0]);
          emit_code     <= window_code[0];
          emit_distance <= window_distance[0];
          emit_end      <= 1'b0;
          literal_count <= '0;
          if (stays) begin
            commit <= target;
          end else begin
            mode           <= MODE_CLOSE;
            close_literals <= window_remaining[0] - window_length[0];
            commit         <= next_start;
          end
        end
      end

      if (extend_finish) begin
        emit_valid    <= 1'b1;
        emit_literals <= match_literals;
        emit_match    <= extend_length;
        emit_code     <= match_code;
        emit_distance <= match_distance;
        emit_end      <= 1'b0;
        literal_count <= '0;
        if (extend_searchable) begin
          mode   <= MODE_RUN;
          commit <= extend_target;
        end else begin
          mode           <= MODE_CLOSE;
          close_literals <= 5'(extend_tail);
          commit         <= extend_next_start;
        end
      end

      if (defer && !last) begin
        literal_count <= literal_count + 18'd1;
        commit        <= window_position[0] + 16'd1;
      end

      // end record, then the next block if it is already known
      if (finish) begin
        emit_valid    <= 1'b1;
        emit_literals <= mode == MODE_CLOSE ? 18'(close_literals) : literal_count + 18'd4;
        emit_match    <= '0;
        emit_code     <= '0;
        emit_distance <= '0;
        emit_end      <= 1'b1;
        pointer       <= pointer + 4'd1;
        if (following_present && !following_tiny) begin
          mode          <= MODE_RUN;
          literal_count <= '0;
          commit        <= {following_start_line, 4'd0};
          if (following_reset_repeats) begin
            repeats <= INITIAL_REPEATS;
          end
        end else begin
          mode   <= MODE_NEXT;
          if (mode != MODE_CLOSE) begin
            commit <= next_start;
          end
        end
      end

      if (mode == MODE_NEXT && select_present) begin
        if (select_tiny) begin
          emit_valid    <= 1'b1;
          emit_literals <= 18'(select_tiny_bytes);
          emit_match    <= '0;
          emit_code     <= '0;
          emit_distance <= '0;
          emit_end      <= 1'b1;
          pointer       <= pointer + 4'd1;
          commit        <= {select_start_line + 12'd1, 4'd0};
        end else begin
          mode          <= MODE_RUN;
          literal_count <= '0;
          commit        <= {select_start_line, 4'd0};
          if (select_reset_repeats) begin
            repeats <= INITIAL_REPEATS;
          end
        end
      end
    end
  end

  // window update
  // An accept clears the window, a defer shifts it, and a new score joins at
  // the first free entry.
  logic [2:0] base_valid;
  logic [1:0] free_index;

  always_comb begin
    if (accept) begin
      base_valid = 3'b000;
    end else if (defer) begin
      base_valid = {1'b0, window_valid[2:1]};
    end else begin
      base_valid = window_valid;
    end
    free_index = base_valid[0] ? (base_valid[1] ? 2'd2 : 2'd1) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      window_valid <= 3'b000;
    end else begin
      window_valid <= base_valid;
      if (incoming_valid) begin
        window_valid[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (defer) begin
      window_has[1:0]           <= window_has[2:1];
      window_score[1:0]         <= window_score[2:1];
      window_length[1:0]        <= window_length[2:1];
      window_distance[1:0]      <= window_distance[2:1];
      window_code[1:0]          <= window_code[2:1];
      window_full[1:0]          <= window_full[2:1];
      window_position[1:0]      <= window_position[2:1];
      window_remaining[1:0]     <= window_remaining[2:1];
      window_literals_zero[1:0] <= window_literals_zero[2:1];
    end
    if (incoming_valid) begin
      window_has[free_index]           <= incoming_has;
      window_score[free_index]         <= incoming_score;
      window_length[free_index]        <= incoming_length;
      window_distance[free_index]      <= incoming_distance;
      window_code[free_index]          <= incoming_code;
      window_full[free_index]          <= incoming_full;
      window_position[free_index]      <= incoming_position;
      window_remaining[free_index]     <= incoming_remaining;
      window_literals_zero[free_index] <= incoming_literals_zero;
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
    if (reset_n && reset_seen) begin
      assert (!(incoming_valid && !restart && base_valid == 3'b111))
        else $error("selector window overflow");
      assert (!(mode == MODE_RUN && window_valid[0] && window_position[0] != commit))
        else $error("selector window out of step with the commit point");
    end
  end
`endif

endmodule

// Issue stage and the side pipeline of the search. Whenever the window is free
// we take the next searchable position from the replay buffer and send its
// candidates to the read ports, hash ways on copies 0 and 1 and repeat offsets
// on copies 2 and 3. Distances, history checks and offset codes are worked out
// beside the window read. Until the selector restarts it behind an accepted
// match, the stage runs ahead with the repeat offsets it has.
module lzms_issue (
  input  logic               clk,
  input  logic               reset_n,

  // replay buffer
  output logic [4:0]         replay_index,
  input  logic [37:0]        replay_entry,
  input  logic [15:0]        inserted_end,

  // block queue
  output logic [3:0]         block_pointer,
  input  logic               block_present,
  input  logic [11:0]        block_start_line,
  input  logic [12:0]        block_history_key,
  input  logic               block_enable,
  input  logic               block_reset_repeats,
  input  logic               block_tiny,

  // window slot of the next cycle
  input  logic               write_next,
  input  logic               extend_next,
  input  logic [12:0]        extend_candidate,
  input  logic [12:0]        extend_current,
  input  logic [3:0]         credits_used,
  output logic               restart_ready,
  output logic               search_next,
  output logic [3:0][12:0]   read_address,

  // restart from the selector
  input  logic               restart,
  input  logic [1:0]         restart_mode,
  input  logic [15:0]        restart_position,
  input  logic [3:0]         restart_block,
  input  logic [2:0][12:0]   restart_repeats,
  input  logic               squash,

  // to the line store, in the window's address cycle
  output logic [15:0]        current_position,

  // to the scorer
  output logic               score_valid,
  output logic [15:0]        score_position,
  output logic [4:0]         score_remaining,
  output logic               score_literals_zero,
  output logic [3:0]         score_candidate_valid,
  output logic [3:0][1:0]    score_code,
  output logic [3:0][12:0]   score_distance,
  output logic [3:0][3:0]    score_cost,

  output logic [15:0]        issue_position,
  output logic [4:0]         issue_remaining,

  // to the window, in its read cycle
  output logic [4:0]         read_remaining
);

  localparam logic [1:0]  MODE_RUN   = 2'd0;
  localparam logic [1:0]  MODE_ENTER = 2'd1;
  localparam logic [1:0]  MODE_HOLD  = 2'd2;
  localparam logic [12:0] MAX_OFFSET = 13'd8064;

  logic [1:0]        mode;
  logic [15:0]       position;
  logic [3:0]        pointer;
  logic [2:0][12:0]  repeats;
  logic              literals_zero;
  logic              forced;

  // replay entry
  logic [15:0] way0;
  logic [15:0] way1;
  logic [4:0]  remaining;
  logic        saturated;
  logic        inserted;
  logic        issue;

  assign replay_index  = position[4:0];
  assign way0          = replay_entry[15:0];
  assign way1          = replay_entry[31:16];
  assign remaining     = replay_entry[36:32];
  assign saturated     = replay_entry[37];
  // The sign of inserted_end - position is its top bits' difference and the
  // borrow from below, which is a compare rather than a subtraction.
  assign inserted = inserted_end != position
                 && !(inserted_end[15] ^ position[15] ^ (inserted_end[14:0] < position[14:0]));

  // A restart issues its first position whatever the credits, which keeps the
  // restart bound under back-pressure. The selector then waits for a credit
  // before it accepts.
  assign issue = mode == MODE_RUN && inserted && !write_next && !extend_next
              && (forced || credits_used <= 4'd7);

  assign restart_ready = mode == MODE_RUN && inserted && forced;
  assign search_next   = issue;
  assign block_pointer = pointer;
  assign issue_position  = position;
  assign issue_remaining = remaining;

  // port addresses
  logic [12:0] repeat0_address;
  logic [12:0] repeat1_address;

  assign repeat0_address = position[12:0] - repeats[0];
  assign repeat1_address = position[12:0] - repeats[1];

  assign read_address[0] = way0[12:0];
  assign read_address[1] = way1[12:0];
  assign read_address[2] = extend_next ? extend_candidate : repeat0_address;
  assign read_address[3] = extend_next ? extend_current : repeat1_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode          <= MODE_ENTER;
      position      <= '0;
      pointer       <= '0;
      repeats       <= {13'd8, 13'd4, 13'd1};
      literals_zero <= 1'b1;
      forced        <= 1'b0;
    end else if (restart) begin
      mode          <= restart_mode;
      position      <= restart_position;
      pointer       <= restart_block;
      repeats       <= restart_repeats;
      literals_zero <= 1'b1;
      forced        <= 1'b1;
    end else begin
      case (mode)
        MODE_ENTER: begin
          if (block_present) begin
            if (block_tiny) begin
              pointer <= pointer + 4'd1;
            end else begin
              mode          <= MODE_RUN;
              position      <= {block_start_line, 4'd0};
              literals_zero <= 1'b1;
              if (block_reset_repeats) begin
                repeats <= {13'd8, 13'd4, 13'd1};
              end
            end
          end
        end
        MODE_RUN: begin
          if (issue) begin
            literals_zero <= 1'b0;
            forced        <= 1'b0;
            if (remaining == 5'd4) begin
              mode    <= MODE_ENTER;
              pointer <= pointer + 4'd1;
            end else begin
              position <= position + 16'd1;
            end
          end
        end
        MODE_HOLD: begin
        end
        default: begin
        end
      endcase
    end
  end

  // address cycle: distances, history and offset codes
  logic              address_valid;
  logic [15:0]       address_position;
  logic [15:0]       address_way0;
  logic [15:0]       address_way1;
  logic [4:0]        address_remaining;
  logic              address_saturated;
  logic [12:0]       address_history_key;
  logic              address_enable;
  logic              address_literals_zero;
  logic [2:0][12:0]  address_repeats;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= issue && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address_position      <= position;
      address_way0          <= way0;
      address_way1          <= way1;
      address_remaining     <= remaining;
      address_saturated     <= saturated;
      address_history_key   <= block_history_key;
      address_enable        <= block_enable;
      address_literals_zero <= literals_zero;
      address_repeats       <= repeats;
    end
  end

  assign current_position = address_position;

  logic [12:0]      history;
  logic [12:0]      repeat0_less;
  logic [3:0][15:0] distance;
  logic [3:0]       candidate_near;
  logic [3:0][1:0]  code;

  assign history      = address_saturated ? MAX_OFFSET : address_position[12:0] + address_history_key;
  assign repeat0_less = address_repeats[0] - 13'd1;

  assign distance[0] = address_position - address_way0;
  assign distance[1] = address_position - address_way1;
  assign distance[2] = {3'd0, address_repeats[0]};
  assign distance[3] = {3'd0, address_repeats[1]};

  // A hash candidate's distance equals an offset when the way plus the offset
  // gives the position. That sum is checked bit by bit without a carry chain,
  // so the codes do not wait for the distance subtraction.
  function automatic logic adds_up(input logic [15:0] a, input logic [15:0] b, input logic [15:0] sum);
    logic [15:0] carry;

    carry = {(a[14:0] & b[14:0]) | ((a[14:0] | b[14:0]) & ~sum[14:0]), 1'b0};
    return (a ^ b ^ sum) == carry;
  endfunction

  logic [1:0][15:0] way;

  assign way[0] = address_way0;
  assign way[1] = address_way1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic equal0;
      logic equal1;
      logic equal2;
      logic equal_less;

      // the compare with the history waits for the read cycle
      candidate_near[i] = address_enable && distance[i] != 16'd0 && distance[i][15:13] == 3'd0;
      if (i < 2) begin
        equal0     = adds_up(way[i], {3'd0, address_repeats[0]}, address_position);
        equal1     = adds_up(way[i], {3'd0, address_repeats[1]}, address_position);
        equal2     = adds_up(way[i], {3'd0, address_repeats[2]}, address_position);
        equal_less = adds_up(way[i], {3'd0, repeat0_less}, address_position);
      end else begin
        equal0     = distance[i] == {3'd0, address_repeats[0]};
        equal1     = distance[i] == {3'd0, address_repeats[1]};
        equal2     = distance[i] == {3'd0, address_repeats[2]};
        equal_less = distance[i] == {3'd0, repeat0_less};
      end

      // repeat codes, with literal length zero shifted by one
      if (!address_literals_zero) begin
        code[i] = equal0 ? 2'd1 : equal1 ? 2'd2 : equal2 ? 2'd3 : 2'd0;
      end else begin
        code[i] = equal1 ? 2'd1 : equal2 ? 2'd2 : equal_less ? 2'd3 : 2'd0;
      end
    end
  end

  // read cycle: history check and offset bit lengths
  logic              read_valid;
  logic [15:0]       read_position;
  logic              read_literals_zero;
  logic [3:0]        read_candidate_near;
  logic [12:0]       read_history;
  logic [3:0][1:0]   read_code;
  logic [3:0][12:0]  read_distance;
  logic [3:0]        read_candidate_valid;
  logic [3:0][3:0]   cost;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      read_position        <= address_position;
      read_remaining       <= address_remaining;
      read_literals_zero   <= address_literals_zero;
      read_candidate_near  <= candidate_near;
      read_history         <= history;
      read_code            <= code;
      for (int i = 0; i < 4; i++) begin
        read_distance[i] <= distance[i][12:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_candidate_valid[i] = read_candidate_near[i] && read_distance[i] <= read_history;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] value;

      value   = read_code[i] != 2'd0 ? {12'd0, read_code[i]} : {1'b0, read_distance[i]} + 14'd3;
      cost[i] = 4'd0;
      for (int b = 0; b < 14; b++) begin
        if (value[b]) begin
          cost[i] = 4'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= read_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      score_position        <= read_position;
      score_remaining       <= read_remaining;
      score_literals_zero   <= read_literals_zero;
      score_candidate_valid <= read_candidate_valid;
      score_code            <= read_code;
      score_distance        <= read_distance;
      score_cost            <= cost;
    end
  end

endmodule

// Extends a match that reached COMPARE_BYTES. Each step compares the next
// COMPARE_BYTES bytes of the candidate (window copy 2) with the current bytes
// (copy 3) as soon as their lines are written, and steps go out ahead of their
// results until one falls short. While it runs, the start of the first
// unconfirmed step is the commit point.
module lzms_extender #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic [15:0] start_position,
  input  logic [12:0] start_distance,

  // end of the selector's block
  input  logic        end_known,
  input  logic [3:0]  end_line,
  input  logic [4:0]  end_bytes,
  input  logic [3:0]  write_line,

  // window slot of the next cycle, taken ahead of a line write
  output logic        step_next,
  output logic [12:0] candidate_address,
  output logic [12:0] current_address,
  input  logic [4:0]  step_length,

  output logic        done,
  output logic [17:0] length,
  output logic [15:0] target,
  output logic        searchable,
  output logic [1:0]  tail,
  output logic [15:0] next_start,
  output logic [15:0] confirmed
);

  localparam int          STEP       = COMPARE_BYTES;
  localparam logic [4:0]  UNKNOWN    = 5'd31;

  logic        active;
  logic        issuing;
  logic [15:0] position;
  logic [12:0] candidate;
  logic [17:0] offset;

  // Bytes from the next step to the block end, 31 when far or unknown. While
  // the end is unknown, a step waits for the lines up to three bytes past it.
  logic [3:0] end_ahead;
  logic [8:0] to_end;
  logic [4:0] remaining;
  logic [3:0] written_ahead;
  logic [5:0] reach;
  logic       lines_ready;
  logic       last_step;

  assign end_ahead     = end_line - position[7:4];
  assign to_end        = {1'b0, end_ahead, 4'd0} + 9'(end_bytes) - 9'(position[3:0]);
  assign remaining     = (end_known && to_end < 9'(UNKNOWN)) ? to_end[4:0] : UNKNOWN;
  assign written_ahead = write_line - position[7:4];
  assign reach         = 6'(position[3:0]) + 6'(STEP + 2);
  assign lines_ready   = end_known || written_ahead > 4'(reach[5:4]);

  // remaining <= STEP without the sum: the end lies in the step's own line, or
  // in the next line close enough to the step's byte
  assign last_step = end_known
                  && ((end_ahead == 4'd0 && end_bytes >= 5'(position[3:0])
                       && end_bytes - 5'(position[3:0]) <= 5'(STEP))
                   || (end_ahead == 4'd1 && 6'(end_bytes) + 6'(16 - STEP) <= 6'(position[3:0])));

  assign step_next         = active && issuing && lines_ready;
  assign candidate_address = candidate;
  assign current_address   = position[12:0];

  // steps in flight, one a stage
  logic [2:0]       step_valid;
  logic [2:0][15:0] step_position;
  logic [2:0][17:0] step_offset;
  logic [2:0][4:0]  step_remaining;

  // result of the oldest step
  logic [4:0]  result_remaining;
  logic        mismatch;
  logic        reached;
  logic        finish;
  logic [4:0]  matched;
  logic [4:0]  left;
  logic [15:0] last_byte;

  assign result_remaining = step_remaining[2];
  assign mismatch  = step_length < 5'(STEP) && step_length < result_remaining;
  assign reached   = !mismatch && result_remaining <= 5'(STEP);
  assign finish    = step_valid[2] && (mismatch || reached);
  assign matched   = mismatch ? step_length : result_remaining;
  assign left      = result_remaining - matched;
  assign last_byte = step_position[2] + 16'(result_remaining) - 16'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active     <= 1'b0;
      issuing    <= 1'b0;
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[1:0], step_next};
      if (start) begin
        active  <= 1'b1;
        issuing <= 1'b1;
      end
      if (step_next && last_step) begin
        issuing <= 1'b0;
      end
      if (finish) begin
        active     <= 1'b0;
        issuing    <= 1'b0;
        step_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position  <= start_position + 16'(STEP);
      candidate <= start_position[12:0] - start_distance + 13'(STEP);
      offset    <= 18'(STEP);
      confirmed <= start_position + 16'(STEP);
    end else begin
      if (step_next) begin
        position  <= position + 16'(STEP);
        candidate <= candidate + 13'(STEP);
        offset    <= offset + 18'(STEP);
      end
      if (step_valid[2] && !finish) begin
        confirmed <= step_position[2] + 16'(STEP);
      end
    end
    step_position  <= {step_position[1:0], position};
    step_offset    <= {step_offset[1:0], offset};
    step_remaining <= {step_remaining[1:0], remaining};
  end

  assign done       = finish;
  assign length     = step_offset[2] + 18'(matched);
  assign target     = step_position[2] + 16'(matched);
  assign searchable = left >= 5'd4;
  assign tail       = left[1:0];
  assign next_start = {last_byte[15:4] + 12'd1, 4'd0};

endmodule

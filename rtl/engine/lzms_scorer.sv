// Scores the four candidates of a position and picks the best. A score is four
// times the length, cut at the block end, less the bit length of the offset
// value. Ties go to repeat 0, repeat 1, hash way 0 and hash way 1, in that order.
module lzms_scorer #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic              valid,
  input  logic [15:0]       position,
  input  logic [4:0]        remaining,
  input  logic              literals_zero,
  input  logic [3:0]        candidate_valid,
  input  logic [3:0][1:0]   code,
  input  logic [3:0][12:0]  distance,
  input  logic [3:0][3:0]   cost,
  input  logic [3:0][4:0]   length,

  output logic              best_valid,
  output logic              best_has,
  output logic [6:0]        best_score,
  output logic [4:0]        best_length,
  output logic [12:0]       best_distance,
  output logic [1:0]        best_code,
  output logic              best_full,
  output logic [15:0]       best_position,
  output logic [4:0]        best_remaining,
  output logic              best_literals_zero
);

  logic [3:0][4:0] limited;
  logic [3:0]      scored;
  logic [3:0][6:0] score;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      limited[i] = length[i] < remaining ? length[i] : remaining;
      scored[i]  = candidate_valid[i] && limited[i] >= 5'd4;
      score[i]   = {limited[i], 2'b00} - 7'(cost[i]);
    end
  end

  // repeats against each other, hash ways against each other, then the two
  logic       repeat_pick;
  logic       repeat_has;
  logic       hash_pick;
  logic       hash_has;
  logic [1:0] first;
  logic [1:0] second;
  logic [1:0] pick;

  assign repeat_pick = !scored[2] || (scored[3] && score[3] > score[2]);
  assign repeat_has  = scored[2] || scored[3];
  assign hash_pick   = !scored[0] || (scored[1] && score[1] > score[0]);
  assign hash_has    = scored[0] || scored[1];
  assign first       = repeat_pick ? 2'd3 : 2'd2;
  assign second      = hash_pick ? 2'd1 : 2'd0;
  assign pick        = !repeat_has || (hash_has && score[second] > score[first]) ? second : first;

  assign best_valid         = valid;
  assign best_has           = repeat_has || hash_has;
  assign best_score         = score[pick];
  assign best_length        = limited[pick];
  assign best_distance      = distance[pick];
  assign best_code          = code[pick];
  assign best_full          = limited[pick] == 5'(COMPARE_BYTES) && remaining > 5'(COMPARE_BYTES);
  assign best_position      = position;
  assign best_remaining     = remaining;
  assign best_literals_zero = literals_zero;

endmodule

// Scores the four candidates of a position and picks the best. A score is four
// times the length, cut at the block end, less the bit length of the offset
// value. Ties go to repeat 0, repeat 1, hash way 0 and hash way 1, in that order.
// Lengths come from the window as leading-equal flags, cut at the block end.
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
  input  logic [3:0][COMPARE_BYTES-1:0] leading,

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

  // lengths, already cut at the block end by the window
  // A length is the place of the last leading flag set.
  logic [3:0][COMPARE_BYTES:0] run;
  logic [3:0][4:0]             limited;
  logic [3:0]                  scored;
  logic [3:0][6:0]             score;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run[i]     = {1'b0, leading[i]};
      limited[i] = '0;
      for (int k = 0; k < COMPARE_BYTES; k++) begin
        if (run[i][k] && !run[i][k + 1]) begin
          limited[i] |= 5'(k + 1);
        end
      end
      scored[i] = candidate_valid[i] && run[i][3];
      score[i]  = {limited[i], 2'b00} - 7'(cost[i]);
    end
  end

  // repeats against each other, hash ways against each other, then the two
  // All six compares run side by side, and the last one is only selected, so
  // that no compare waits for the first two picks.
  logic            repeat_greater;
  logic            hash_greater;
  logic [1:0][1:0] cross_greater;

  assign repeat_greater = score[3] > score[2];
  assign hash_greater   = score[1] > score[0];

  always_comb begin
    for (int hash = 0; hash < 2; hash++) begin
      for (int rep = 0; rep < 2; rep++) begin
        cross_greater[hash][rep] = score[hash] > score[2 + rep];
      end
    end
  end

  logic       repeat_pick;
  logic       repeat_has;
  logic       hash_pick;
  logic       hash_has;
  logic       pick_hash;
  logic [1:0] pick;

  assign repeat_pick = !scored[2] || (scored[3] && repeat_greater);
  assign repeat_has  = scored[2] || scored[3];
  assign hash_pick   = !scored[0] || (scored[1] && hash_greater);
  assign hash_has    = scored[0] || scored[1];
  assign pick_hash   = !repeat_has || (hash_has && cross_greater[hash_pick][repeat_pick]);
  assign pick        = pick_hash ? {1'b0, hash_pick} : {1'b1, repeat_pick};

  assign best_valid         = valid;
  assign best_has           = repeat_has || hash_has;
  assign best_score         = score[pick];
  assign best_length        = limited[pick];
  assign best_distance      = distance[pick];
  assign best_code          = code[pick];
  assign best_full          = run[pick][COMPARE_BYTES-1] && remaining > 5'(COMPARE_BYTES);
  assign best_position      = position;
  assign best_remaining     = remaining;
  assign best_literals_zero = literals_zero;

endmodule

// Number of equal leading bytes of two byte strings
module lzms_match_length #(
  parameter int BYTES = 16
) (
  input  logic [8*BYTES-1:0] candidate,
  input  logic [8*BYTES-1:0] current,
  output logic [4:0]         length
);

  logic [BYTES-1:0] equal;

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      equal[k] = candidate[8*k +: 8] == current[8*k +: 8];
    end
  end

  // first unequal byte
  always_comb begin
    length = 5'(BYTES);
    for (int k = BYTES - 1; k >= 0; k--) begin
      if (!equal[k]) begin
        length = 5'(k);
      end
    end
  end

endmodule

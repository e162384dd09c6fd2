// Number of equal leading bytes of two byte strings, also as flags: leading[k]
// is set when bytes 0 to k are all equal
module lzms_match_length #(
  parameter int BYTES = 16
) (
  input  logic [8*BYTES-1:0] candidate,
  input  logic [8*BYTES-1:0] current,
  output logic [BYTES-1:0]   leading,
  output logic [4:0]         length
);

  localparam int QUADS = (BYTES + 3) / 4;

  logic [4*QUADS-1:0] equal;

  always_comb begin
    equal = '1;
    for (int k = 0; k < BYTES; k++) begin
      equal[k] = candidate[8*k +: 8] == current[8*k +: 8];
    end
  end

  // leading flags, by groups of four bytes so that the flag of the last byte
  // is two gates deep rather than a chain
  logic [QUADS-1:0] quad_equal;
  logic [QUADS-1:0] quads_before;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    assign quad_equal[q] = &equal[4*q +: 4];
    if (q == 0) begin : g_first
      assign quads_before[q] = 1'b1;
    end else begin : g_later
      assign quads_before[q] = &quad_equal[q-1:0];
    end
  end

  for (genvar k = 0; k < BYTES; k++) begin : g_leading
    assign leading[k] = quads_before[k / 4] && &equal[k:4*(k/4)];
  end

  // length from the flags: the place of the last flag set
  logic [BYTES:0] run;

  assign run = {1'b0, leading};

  always_comb begin
    length = '0;
    for (int k = 0; k < BYTES; k++) begin
      if (run[k] && !run[k + 1]) begin
        length |= 5'(k + 1);
      end
    end
  end

endmodule

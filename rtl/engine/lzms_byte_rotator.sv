// Takes BYTES bytes from a 32-byte circular window, starting at byte `offset`.
// Each group of output bytes in every stage has its own copy of the offset, so
// no select drives more than 32 / GROUPS bytes of a stage.
module lzms_byte_rotator #(
  parameter int BYTES  = 16,
  parameter int GROUPS = 1
) (
  input  logic [255:0]              window_bytes,
  input  logic [GROUPS-1:0][4:0]    offset,
  output logic [8*BYTES-1:0]        result
);

  localparam int GROUP_BYTES = 32 / GROUPS;

  // rotate right by 16, 8, 4, 2 and 1 bytes
  always_comb begin
    logic [31:0][7:0] bytes;
    logic [31:0][7:0] rotated;

    bytes = window_bytes;
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        rotated[j] = offset[j / GROUP_BYTES][4 - level] ? bytes[(j + (16 >> level)) % 32] : bytes[j];
      end
      bytes = rotated;
    end
    result = bytes[BYTES-1:0];
  end

endmodule

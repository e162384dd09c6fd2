// Takes BYTES bytes from a 32-byte circular window, starting at byte `offset`
module lzms_byte_rotator #(
  parameter int BYTES = 16
) (
  input  logic [255:0]         window_bytes,
  input  logic [4:0]           offset,
  output logic [8*BYTES-1:0]   result
);

  logic [255:0] stage1;
  logic [255:0] stage2;
  logic [255:0] stage3;
  logic [255:0] stage4;
  logic [255:0] stage5;

  // rotate right by 16, 8, 4, 2 and 1 bytes
  assign stage1 = offset[4] ? {window_bytes[127:0], window_bytes[255:128]} : window_bytes;
  assign stage2 = offset[3] ? {stage1[63:0], stage1[255:64]} : stage1;
  assign stage3 = offset[2] ? {stage2[31:0], stage2[255:32]} : stage2;
  assign stage4 = offset[1] ? {stage3[15:0], stage3[255:16]} : stage3;
  assign stage5 = offset[0] ? {stage4[7:0], stage4[255:8]} : stage4;

  assign result = stage5[8*BYTES-1:0];

endmodule

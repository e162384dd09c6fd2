// The last eight lines written, at slot line[2:0], for the comparators and the
// hash unit
module lzms_line_store #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic [2:0]                 load_slot,
  input  logic [127:0]               load_data,
  input  logic [15:0]                current_position,
  output logic [8*COMPARE_BYTES-1:0] current_bytes,
  input  logic [2:0]                 word_slot,
  output logic [31:0]                word,
  input  logic [15:0]                byte_position,
  output logic [7:0]                 byte_value
);

  logic [127:0] lines [8];

  // lines
  for (genvar i = 0; i < 8; i++) begin : g_line
    logic         gated_clk;
    logic [127:0] data;

    lzms_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && load_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= load_data;
    end

    assign lines[i] = data;
  end

  // current bytes, from the line of the position and the next one
  logic [2:0]   current_slot;
  logic [2:0]   next_slot;
  logic [255:0] current_pair;

  assign current_slot = current_position[6:4];
  assign next_slot    = current_slot + 3'd1;
  assign current_pair = {lines[next_slot], lines[current_slot]};

  lzms_byte_rotator #(
    .BYTES (COMPARE_BYTES)
  ) u_current (
    .window_bytes (current_pair),
    .offset       ({1'b0, current_position[3:0]}),
    .result       (current_bytes)
  );

  // hash unit bytes
  logic [127:0] byte_line;

  assign word       = lines[word_slot][31:0];
  assign byte_line  = lines[byte_position[6:4]];
  assign byte_value = byte_line[8*byte_position[3:0] +: 8];

endmodule

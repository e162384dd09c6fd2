// Replay buffer of 32 positions at slot position[4:0]
module lzms_replay_buffer #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [4:0]       write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [4:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entries [32];

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    lzms_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_data;
    end

    assign entries[i] = data;
  end

  assign read_data = entries[read_index];

endmodule

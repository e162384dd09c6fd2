// Four-entry line queue behind the input port registers. The sender can still
// deliver three lines after in_ready falls, so we raise in_ready only while the
// queue has room for those and one more.
module lzms_input_queue #(
  parameter int WIDTH = 139
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             open,
  input  logic             push,
  input  logic [WIDTH-1:0] push_line,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_line,
  output logic             empty,
  output logic             ready
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] stored [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             ready_delayed1;
  logic             ready_delayed2;
  logic [3:0]       promised;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] line;

    lzms_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= push_line;
    end

    assign stored[i] = line;
  end

  // pointers
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_line  = stored[read_pointer];
  assign empty      = count == 3'd0;

  // lines promised by the last three ready cycles, and one more
  assign promised = 4'(count_next) + 4'(ready) + 4'(ready_delayed1) + 4'(ready_delayed2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready          <= 1'b0;
      ready_delayed1 <= 1'b0;
      ready_delayed2 <= 1'b0;
    end else begin
      ready          <= open && promised <= 4'(DEPTH - 1);
      ready_delayed1 <= ready;
      ready_delayed2 <= ready_delayed1;
    end
  end

`ifndef SYNTHESIS
  // Registers may start in any state, so nothing is judged until the reset
  // has been applied once.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(push && count == 3'(DEPTH) && !pop))
        else $error("input queue overflow");
      assert (!(pop && count == 3'd0))
        else $error("input queue underflow");
    end
  end
`endif

endmodule

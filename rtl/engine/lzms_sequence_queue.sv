// Eight-entry sequence queue with the output port registers. Credits count the
// entries in use, the end records of the blocks in the engine and an accepted
// match on its way, so a sequence always finds an entry.
module lzms_sequence_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        reserve_end,
  input  logic        reserve_match,
  output logic [3:0]  credits_used,

  input  logic        emit_valid,
  input  logic [17:0] emit_literals,
  input  logic [17:0] emit_match,
  input  logic [1:0]  emit_code,
  input  logic [12:0] emit_distance,
  input  logic        emit_end,

  input  logic        ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int DEPTH = 8;

  // sequence word
  logic [13:0] offset_value;
  logic [63:0] word;

  assign offset_value = emit_end ? 14'd0
                      : emit_code != 2'd0 ? 14'(emit_code) : {1'b0, emit_distance} + 14'd3;
  assign word = {emit_end, emit_end ? 13'd0 : emit_distance, offset_value, emit_match, emit_literals};

  // entries
  logic [63:0] stored [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [63:0] data;

    lzms_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= word;
    end

    assign stored[i] = data;
  end

  assign pop = ready && count != 4'd0;

  // credits after the pop, then the reserves, which come late and only select
  logic [3:0] credits_popped;
  logic [3:0] credits_next;

  assign credits_popped = credits_used - 4'(pop);

  always_comb begin
    case ({reserve_end, reserve_match})
      2'b00:   credits_next = credits_popped;
      2'b11:   credits_next = credits_popped + 4'd2;
      default: credits_next = credits_popped + 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits_used  <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (emit_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count        <= count + 4'(emit_valid) - 4'(pop);
      credits_used <= credits_next;
      out_valid    <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= stored[read_pointer];
      out_last <= stored[read_pointer][63];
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
      assert (!(emit_valid && count == 4'(DEPTH)))
        else $error("sequence queue overflow");
      assert (credits_used <= 4'(DEPTH))
        else $error("sequence credits above the queue depth");
      assert (count <= credits_used)
        else $error("sequence queue holds an unreserved entry");
    end
  end
`endif

endmodule

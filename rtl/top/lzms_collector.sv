// Sequence collector. Each engine's sequences wait in a two-entry pair queue
// in flip-flops, and a pair is written into that engine's 64-slot region of the
// two banks, the earlier sequence in bank 0 and the later one in bank 1 at the
// same address. A block's end record closes a pair early, so a slot holds one
// or two sequences. Each cycle the banks do one thing, a pair write or a slot read;
// slot reads go round the engines in turn and feed the seq_* register, with a
// two-entry spill queue behind it.
module lzms_collector (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][63:0]  out_data,
  input  logic [3:0]        out_last,

  output logic              seq_tvalid,
  input  logic              seq_tready,
  output logic [127:0]      seq_tdata,
  output logic [15:0]       seq_tkeep,
  output logic              seq_tlast,
  output logic [1:0]        seq_tid,

  output logic              sent_valid,
  output logic [1:0]        sent_engine,
  output logic              sent_pair,
  output logic              sent_last
);

  // Port registers. Bit 63 of a stored sequence is its end flag, taken from
  // out_last so that the packing and seq_tlast follow the port.

  logic [3:0]       arrival_valid;
  logic [3:0][63:0] arrival_data;
  logic [3:0]       move;

  lzms_gated_register #(.WIDTH(64)) u_arrival0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_valid[0]),
    .d       ({out_last[0], out_data[0][62:0]}),
    .q       (arrival_data[0])
  );

  lzms_gated_register #(.WIDTH(64)) u_arrival1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_valid[1]),
    .d       ({out_last[1], out_data[1][62:0]}),
    .q       (arrival_data[1])
  );

  lzms_gated_register #(.WIDTH(64)) u_arrival2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_valid[2]),
    .d       ({out_last[2], out_data[2][62:0]}),
    .q       (arrival_data[2])
  );

  lzms_gated_register #(.WIDTH(64)) u_arrival3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_valid[3]),
    .d       ({out_last[3], out_data[3][62:0]}),
    .q       (arrival_data[3])
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      arrival_valid <= 4'd0;
    else
      arrival_valid <= out_valid | (arrival_valid & ~move);
  end

`ifndef SYNTHESIS
  // A sequence that finds the port register still full would be lost.
  // Registers may start in any state, so nothing is judged until the reset
  // has been applied once.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen)
      assert ((out_valid & arrival_valid & ~move) == 4'd0);
  end
`endif

  // Pair queue

  logic [3:0]           pair_head;
  logic [3:0][1:0]      pair_count;
  logic [3:0][1:0]      pair_count_next;
  logic [3:0][1:0][63:0] pair_entry;
  logic [3:0][1:0]      pair_load;
  logic [3:0]           pair_ready;
  logic [3:0]           pair_single;
  logic [3:0]           write_grant;

  // A pair is ready when it is full or its first sequence is an end record; an
  // end record leaves alone and the next block's first sequence moves up.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      move[engine] = arrival_valid[engine] && pair_count[engine] != 2'd2;
      pair_single[engine] = pair_entry[engine][pair_head[engine]][63];
      pair_ready[engine] = pair_count[engine] == 2'd2 || (pair_count[engine] == 2'd1 && pair_single[engine]);
      for (int entry = 0; entry < 2; entry++)
        pair_load[engine][entry] = move[engine] && (pair_head[engine] ^ pair_count[engine][0]) == 1'(entry);
      pair_count_next[engine] = pair_count[engine] + 2'(move[engine]);
      if (write_grant[engine])
        pair_count_next[engine] = pair_count[engine] + 2'(move[engine]) - (pair_single[engine] ? 2'd1 : 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_head <= 4'd0;
      for (int engine = 0; engine < 4; engine++)
        pair_count[engine] <= 2'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        pair_count[engine] <= pair_count_next[engine];
        if (write_grant[engine])
          pair_head[engine] <= pair_head[engine] ^ pair_single[engine];
      end
    end
  end

  lzms_gated_register #(.WIDTH(64)) u_pair0_entry0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[0][0]),
    .d       (arrival_data[0]),
    .q       (pair_entry[0][0])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair0_entry1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[0][1]),
    .d       (arrival_data[0]),
    .q       (pair_entry[0][1])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair1_entry0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[1][0]),
    .d       (arrival_data[1]),
    .q       (pair_entry[1][0])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair1_entry1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[1][1]),
    .d       (arrival_data[1]),
    .q       (pair_entry[1][1])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair2_entry0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[2][0]),
    .d       (arrival_data[2]),
    .q       (pair_entry[2][0])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair2_entry1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[2][1]),
    .d       (arrival_data[2]),
    .q       (pair_entry[2][1])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair3_entry0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[3][0]),
    .d       (arrival_data[3]),
    .q       (pair_entry[3][0])
  );

  lzms_gated_register #(.WIDTH(64)) u_pair3_entry1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_load[3][1]),
    .d       (arrival_data[3]),
    .q       (pair_entry[3][1])
  );

  // out_ready: the port register and the pair queue hold three sequences. A
  // ready issued now can bring a sequence three cycles on, and the three
  // readies before it may still bring theirs, so each of them holds a place.
  logic [3:0]      ready_before;
  logic [3:0]      ready_before_last;
  logic [3:0][2:0] places_promised;

  always_comb begin
    for (int engine = 0; engine < 4; engine++)
      places_promised[engine] = 3'(arrival_valid[engine] && !move[engine]) + 3'(pair_count_next[engine])
                              + 3'(out_ready[engine]) + 3'(ready_before[engine]) + 3'(ready_before_last[engine]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_ready <= 4'd0;
      ready_before <= 4'd0;
      ready_before_last <= 4'd0;
    end else begin
      ready_before <= out_ready;
      ready_before_last <= ready_before;
      for (int engine = 0; engine < 4; engine++)
        out_ready[engine] <= places_promised[engine] <= 3'd2;
    end
  end

  // Bank schedule

  logic [3:0][6:0] write_pointer;
  logic [3:0][6:0] read_pointer;
  logic [3:0]      write_request;
  logic [3:0]      slot_ready;
  logic [1:0]      write_turn;
  logic [1:0]      read_turn;
  logic [1:0]      write_choice;
  logic [1:0]      read_choice;
  logic            read_request;
  logic            read_grant;
  logic            any_write;
  logic            favour_read;
  logic [1:0]      queue_used;
  logic [2:0]      queue_promised;
  logic            operation_valid;
  logic            operation_write;
  logic            operation_single;
  logic            operation_head;
  logic [1:0]      operation_engine;
  logic [5:0]      operation_slot;
  logic            landing;
  logic [1:0]      landing_engine;

  function automatic logic [1:0] next_in_turn(input logic [3:0] request, input logic [1:0] turn);
    logic [1:0] choice;
    logic [1:0] candidate;
    logic       found;
    choice = turn;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      candidate = turn + 2'(step);
      if (!found && request[candidate]) begin
        choice = candidate;
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      write_request[engine] = pair_ready[engine] && write_pointer[engine] != read_pointer[engine] + 7'd64;
      slot_ready[engine] = write_pointer[engine] != read_pointer[engine];
    end
  end

  // Reads wait for room in the output register and the spill queue. A read
  // holds its place from its issue, and a beat that leaves frees its place one
  // cycle late, so seq_tready stays out of this logic.
  assign queue_promised = 3'(queue_used) + 3'(operation_valid && !operation_write) + 3'(landing);
  assign any_write = |write_request;
  assign read_request = |slot_ready && queue_promised < 3'd3;
  assign read_grant = read_request && (favour_read || !any_write);
  assign write_choice = next_in_turn(write_request, write_turn);
  assign read_choice = next_in_turn(slot_ready, read_turn);

  always_comb begin
    write_grant = 4'd0;
    if (any_write && !read_grant)
      write_grant[write_choice] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_turn <= 2'd0;
      read_turn <= 2'd0;
      favour_read <= 1'b0;
      operation_valid <= 1'b0;
      operation_write <= 1'b0;
      landing <= 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        write_pointer[engine] <= 7'd0;
        read_pointer[engine] <= 7'd0;
      end
    end else begin
      operation_valid <= read_grant || any_write;
      operation_write <= !read_grant;
      landing <= operation_valid && !operation_write;
      if (read_request && any_write)
        favour_read <= !read_grant;
      if (read_grant) begin
        read_turn <= read_choice + 2'd1;
        read_pointer[read_choice] <= read_pointer[read_choice] + 7'd1;
      end
      if (|write_grant) begin
        write_turn <= write_choice + 2'd1;
        write_pointer[write_choice] <= write_pointer[write_choice] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant || any_write) begin
      operation_engine <= read_grant ? read_choice : write_choice;
      operation_single <= pair_single[write_choice];
      operation_head <= pair_head[write_choice];
      operation_slot <= read_grant ? read_pointer[read_choice][5:0] : write_pointer[write_choice][5:0];
    end
    if (operation_valid && !operation_write)
      landing_engine <= operation_engine;
  end

  // Sequence banks

  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  lzms_buffer_ram u_bank0 (
    .clk        (clk),
    .enable     (operation_valid),
    .write      (operation_write),
    .address    ({operation_engine, operation_slot}),
    .write_data (pair_entry[operation_engine][operation_head]),
    .read_data  (bank0_read_data)
  );

  lzms_buffer_ram u_bank1 (
    .clk        (clk),
    .enable     (operation_valid && !(operation_write && operation_single)),
    .write      (operation_write),
    .address    ({operation_engine, operation_slot}),
    .write_data (pair_entry[operation_engine][!operation_head]),
    .read_data  (bank1_read_data)
  );

  // Output register and spill queue. seq_* comes straight from the output
  // register, and a beat that lands while it is taken waits in the spill queue.
  // Only the output register depends on seq_tready. Bit 63 of a beat is the
  // end flag of its first sequence, so it also tells a single sequence.

  logic              output_valid;
  logic [127:0]      output_data;
  logic              output_last;
  logic              output_single;
  logic [1:0]        output_engine;
  logic [1:0][127:0] spill_data;
  logic [1:0]        spill_last;
  logic [1:0][1:0]   spill_engine;
  logic [1:0]        spill_count;
  logic              spill_write;
  logic              spill_read;
  logic              output_free;
  logic              take_spill;
  logic              take_landing;
  logic              to_spill;
  logic              depart;
  logic [127:0]      landing_data;
  logic              landing_last;

  assign landing_last = bank0_read_data[63] || bank1_read_data[63];
  assign landing_data = {bank0_read_data[63] ? 64'd0 : bank1_read_data, bank0_read_data};

  assign depart = output_valid && seq_tready;
  assign output_free = !output_valid || seq_tready;
  assign take_spill = output_free && spill_count != 2'd0;
  assign take_landing = output_free && spill_count == 2'd0 && landing;
  assign to_spill = landing && !take_landing;
  assign queue_used = 2'(output_valid) + spill_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      spill_count <= 2'd0;
      spill_write <= 1'b0;
      spill_read <= 1'b0;
    end else begin
      output_valid <= (output_valid && !seq_tready) || take_spill || take_landing;
      spill_count <= spill_count + 2'(to_spill) - 2'(take_spill);
      spill_write <= spill_write ^ to_spill;
      spill_read <= spill_read ^ take_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (take_spill)
      output_data <= spill_data[spill_read];
    else if (take_landing)
      output_data <= landing_data;
  end

  // The beat's control fields are reset, so seq_tlast, seq_tkeep and seq_tid
  // are known from reset on, also while seq_tvalid is 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_last <= 1'b0;
      output_single <= 1'b0;
      output_engine <= 2'd0;
    end else if (take_spill) begin
      output_last <= spill_last[spill_read];
      output_single <= spill_data[spill_read][63];
      output_engine <= spill_engine[spill_read];
    end else if (take_landing) begin
      output_last <= landing_last;
      output_single <= landing_data[63];
      output_engine <= landing_engine;
    end
  end

  // The spill queue is written on every landing; the entry counts only if the
  // beat did not go straight to the output register. A landing never finds
  // both entries full, as reads wait for room.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (landing && spill_write == 1'(entry)) begin
        spill_data[entry] <= landing_data;
        spill_last[entry] <= landing_last;
        spill_engine[entry] <= landing_engine;
      end
    end
  end

  assign seq_tvalid = output_valid;
  assign seq_tdata = output_data;
  assign seq_tkeep = {{8{!output_single}}, 8'hff};
  assign seq_tlast = output_last;
  assign seq_tid = output_engine;

  // Departures, for the counters

  always_ff @(posedge clk) begin
    if (!reset_n)
      sent_valid <= 1'b0;
    else
      sent_valid <= depart;
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      sent_engine <= output_engine;
      sent_pair <= !output_single;
      sent_last <= output_last;
    end
  end

endmodule

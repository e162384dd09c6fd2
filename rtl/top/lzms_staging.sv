// Input staging. Beats from raw_* wait in a two-entry queue behind a registered
// raw_tready and are written into their engine's staging buffer as two words,
// low word first. Each engine has a reader that reads a beat back into its in_*
// port registers and offers it as one line. A reader always wins its buffer
// over the writer, so writes never delay a line. A descriptor queue per engine
// records the frame flag, the last beat and the byte count of each block in
// the buffer.
module lzms_staging (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              raw_tvalid,
  output logic              raw_tready,
  input  logic [127:0]      raw_tdata,
  input  logic [15:0]       raw_tkeep,
  input  logic              raw_tlast,
  input  logic              raw_tuser,
  input  logic [1:0]        raw_tdest,

  output logic [3:0]        in_valid,
  input  logic [3:0]        in_ready,
  output logic [3:0][127:0] in_data,
  output logic [3:0][4:0]   in_bytes,
  output logic [3:0]        in_first,
  output logic [3:0]        in_frame,
  output logic [3:0]        in_last,

  output logic              accept_valid,
  output logic [1:0]        accept_engine,
  output logic [4:0]        accept_bytes,
  output logic              accept_last,
  output logic              accept_error
);

  // A buffer holds at most eight blocks. Blocks shorter than 256 bytes fill the
  // descriptors before the buffer, which then holds up raw_* as a full buffer does.
  localparam int DESCRIPTORS = 8;

  // Input queue

  logic              push;
  logic              pop;
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic              queue_write_slot;
  logic              queue_read_slot;
  logic [1:0][127:0] queue_data;
  logic [1:0][15:0]  queue_keep;
  logic [1:0]        queue_last;
  logic [1:0]        queue_user;
  logic [1:0][1:0]   queue_dest;

  assign push = raw_tvalid && raw_tready;

  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop)
      queue_count_next = queue_count + 2'd1;
    if (pop && !push)
      queue_count_next = queue_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_tready <= 1'b0;
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      raw_tready <= queue_count_next != 2'd2;
      queue_count <= queue_count_next;
      queue_write_slot <= queue_write_slot ^ push;
      queue_read_slot <= queue_read_slot ^ pop;
    end
  end

  // The free slot takes the port values in every ready cycle, so that only the
  // count and the slot pointer wait for raw_tvalid.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (raw_tready && queue_write_slot == 1'(slot)) begin
        queue_data[slot] <= raw_tdata;
        queue_keep[slot] <= raw_tkeep;
        queue_last[slot] <= raw_tlast;
        queue_user[slot] <= raw_tuser;
        queue_dest[slot] <= raw_tdest;
      end
    end
  end

  // Accepted beats: frame state, protocol errors and counter events

  logic        accepted;
  logic [1:0]  accepted_dest;
  logic [15:0] accepted_keep;
  logic        accepted_last;
  logic        accepted_user;
  logic [4:0]  accepted_bytes;
  logic [3:0]  block_open;
  logic [3:0]  block_partial;
  logic        partial_error;

  always_ff @(posedge clk) begin
    if (!reset_n)
      accepted <= 1'b0;
    else
      accepted <= push;
  end

  always_ff @(posedge clk) begin
    if (raw_tready) begin
      accepted_dest <= raw_tdest;
      accepted_keep <= raw_tkeep;
      accepted_last <= raw_tlast;
      accepted_user <= raw_tuser;
    end
  end

  always_comb begin
    accepted_bytes = 5'd0;
    for (int lane = 0; lane < 16; lane++)
      accepted_bytes = accepted_bytes + {4'd0, accepted_keep[lane]};
  end

  // A block that follows a partial block of the same engine and does not start
  // a frame is the partial-line error.
  assign partial_error = !block_open[accepted_dest] && block_partial[accepted_dest] && !accepted_user;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_open <= 4'd0;
      block_partial <= 4'd0;
      accept_valid <= 1'b0;
      accept_error <= 1'b0;
    end else begin
      accept_valid <= accepted;
      accept_error <= accepted && partial_error;
      if (accepted) begin
        block_open[accepted_dest] <= !accepted_last;
        if (accepted_last)
          block_partial[accepted_dest] <= !accepted_keep[15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      accept_engine <= accepted_dest;
      accept_bytes <= accepted_bytes;
      accept_last <= accepted_last;
    end
  end

  // Writer

  logic [127:0]    head_data;
  logic [15:0]     head_keep;
  logic            head_last;
  logic            head_user;
  logic [1:0]      head_dest;
  logic [4:0]      head_bytes;
  logic            head_first;
  logic            write_phase;
  logic            write_room;
  logic            write_grant;
  logic [3:0]      write_open;
  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] read_pointer;
  logic [3:0]      reader_request;
  logic [3:0]      buffer_full;

  assign head_data = queue_data[queue_read_slot];
  assign head_keep = queue_keep[queue_read_slot];
  assign head_last = queue_last[queue_read_slot];
  assign head_user = queue_user[queue_read_slot];
  assign head_dest = queue_dest[queue_read_slot];

  always_comb begin
    head_bytes = 5'd0;
    for (int lane = 0; lane < 16; lane++)
      head_bytes = head_bytes + {4'd0, head_keep[lane]};
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++)
      buffer_full[engine] = write_pointer[engine] == read_pointer[engine] + 8'd128;
  end

  // The low word of a beat is written only when the high word and, for a first
  // beat, a descriptor have room; the high word then follows unconditionally.
  logic [3:0][3:0] descriptor_count;

  assign head_first = !write_open[head_dest];
  assign write_room = write_phase || (!buffer_full[head_dest] && !(head_first && descriptor_count[head_dest] == 4'(DESCRIPTORS)));
  assign write_grant = queue_count != 2'd0 && write_room && !reader_request[head_dest];
  assign pop = write_grant && write_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
      write_open <= 4'd0;
      for (int engine = 0; engine < 4; engine++)
        write_pointer[engine] <= 8'd0;
    end else begin
      write_phase <= write_phase ^ write_grant;
      if (pop) begin
        write_open[head_dest] <= !head_last;
        write_pointer[head_dest] <= write_pointer[head_dest] + 8'd1;
      end
    end
  end

  // Block descriptors

  logic [3:0][DESCRIPTORS-1:0]      descriptor_frame;
  logic [3:0][DESCRIPTORS-1:0][6:0] descriptor_end;
  logic [3:0][DESCRIPTORS-1:0][3:0] descriptor_bytes;
  logic [3:0][2:0]                  descriptor_write;
  logic [3:0][2:0]                  descriptor_read;
  logic [3:0]                       descriptor_pop;
  logic [2:0]                       descriptor_target;

  // Every beat rewrites its block's end; the reader trusts it once the block is closed.
  assign descriptor_target = head_first ? descriptor_write[head_dest] : descriptor_write[head_dest] - 3'd1;

  always_ff @(posedge clk) begin
    if (pop) begin
      descriptor_end[head_dest][descriptor_target] <= write_pointer[head_dest][6:0];
      descriptor_bytes[head_dest][descriptor_target] <= head_bytes[3:0];
      if (head_first)
        descriptor_frame[head_dest][descriptor_target] <= head_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        descriptor_write[engine] <= 3'd0;
        descriptor_read[engine] <= 3'd0;
        descriptor_count[engine] <= 4'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (pop && head_first && head_dest == 2'(engine))
          descriptor_write[engine] <= descriptor_write[engine] + 3'd1;
        if (descriptor_pop[engine])
          descriptor_read[engine] <= descriptor_read[engine] + 3'd1;
        if (pop && head_first && head_dest == 2'(engine) && !descriptor_pop[engine])
          descriptor_count[engine] <= descriptor_count[engine] + 4'd1;
        if (descriptor_pop[engine] && !(pop && head_first && head_dest == 2'(engine)))
          descriptor_count[engine] <= descriptor_count[engine] - 4'd1;
      end
    end
  end

  // Readers

  logic [3:0]      in_ready_registered;
  logic [3:0]      line_full;
  logic [3:0]      read_start;
  logic [3:0]      reading_high;
  logic [3:0]      landing_low;
  logic [3:0]      landing_high;
  logic [3:0]      block_start;
  logic [3:0]      send;
  logic [3:0]      line_closed;
  logic [3:0]      line_last;
  logic [3:0][3:0] line_bytes;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      send[engine] = line_full[engine] && in_ready_registered[engine];
      read_start[engine] = write_pointer[engine] != read_pointer[engine]
                           && !reading_high[engine] && !landing_low[engine] && !landing_high[engine]
                           && (!line_full[engine] || send[engine]);
      reader_request[engine] = read_start[engine] || reading_high[engine];
      line_closed[engine] = descriptor_count[engine] > 4'd1 || !write_open[engine];
      line_last[engine] = line_closed[engine] && read_pointer[engine][6:0] == descriptor_end[engine][descriptor_read[engine]];
      line_bytes[engine] = descriptor_bytes[engine][descriptor_read[engine]];
      descriptor_pop[engine] = reading_high[engine] && line_last[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready_registered <= 4'd0;
      in_valid <= 4'd0;
      line_full <= 4'd0;
      reading_high <= 4'd0;
      landing_low <= 4'd0;
      landing_high <= 4'd0;
      block_start <= 4'hf;
      for (int engine = 0; engine < 4; engine++)
        read_pointer[engine] <= 8'd0;
    end else begin
      in_ready_registered <= in_ready;
      in_valid <= send;
      line_full <= (line_full & ~send) | landing_high;
      reading_high <= read_start;
      landing_low <= reading_high;
      landing_high <= landing_low;
      for (int engine = 0; engine < 4; engine++) begin
        if (reading_high[engine]) begin
          read_pointer[engine] <= read_pointer[engine] + 8'd1;
          block_start[engine] <= line_last[engine];
        end
      end
    end
  end

  // The line's flags load while the previous line is on in_* for its only
  // cycle; the engine samples that line at the same edge. A descriptor keeps a
  // count of 16 bytes as 0.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (reading_high[engine]) begin
        in_first[engine] <= block_start[engine];
        in_frame[engine] <= descriptor_frame[engine][descriptor_read[engine]];
        in_last[engine] <= line_last[engine];
        in_bytes[engine] <= line_last[engine] ? {line_bytes[engine] == 4'd0, line_bytes[engine]} : 5'd16;
      end
    end
  end

  // Staging buffers

  logic [3:0]       buffer_enable;
  logic [3:0]       buffer_write;
  logic [3:0][7:0]  buffer_address;
  logic [63:0]      buffer_write_data;
  logic [3:0][63:0] buffer_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_enable <= 4'd0;
      buffer_write <= 4'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        buffer_enable[engine] <= reader_request[engine] || (write_grant && head_dest == 2'(engine));
        buffer_write[engine] <= !reader_request[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (reader_request[engine])
        buffer_address[engine] <= {read_pointer[engine][6:0], reading_high[engine]};
      else if (write_grant && head_dest == 2'(engine))
        buffer_address[engine] <= {write_pointer[engine][6:0], write_phase};
    end
    if (write_grant)
      buffer_write_data <= write_phase ? head_data[127:64] : head_data[63:0];
  end

  lzms_buffer_ram u_buffer0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[0])
  );

  lzms_buffer_ram u_buffer1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[1])
  );

  lzms_buffer_ram u_buffer2 (
    .clk        (clk),
    .enable     (buffer_enable[2]),
    .write      (buffer_write[2]),
    .address    (buffer_address[2]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[2])
  );

  lzms_buffer_ram u_buffer3 (
    .clk        (clk),
    .enable     (buffer_enable[3]),
    .write      (buffer_write[3]),
    .address    (buffer_address[3]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data[3])
  );

  // Line registers, loaded straight from the buffers

  lzms_gated_register #(.WIDTH(64)) u_low_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_low[0]),
    .d       (buffer_read_data[0]),
    .q       (in_data[0][63:0])
  );

  lzms_gated_register #(.WIDTH(64)) u_low_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_low[1]),
    .d       (buffer_read_data[1]),
    .q       (in_data[1][63:0])
  );

  lzms_gated_register #(.WIDTH(64)) u_low_word2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_low[2]),
    .d       (buffer_read_data[2]),
    .q       (in_data[2][63:0])
  );

  lzms_gated_register #(.WIDTH(64)) u_low_word3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_low[3]),
    .d       (buffer_read_data[3]),
    .q       (in_data[3][63:0])
  );

  lzms_gated_register #(.WIDTH(64)) u_high_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_high[0]),
    .d       (buffer_read_data[0]),
    .q       (in_data[0][127:64])
  );

  lzms_gated_register #(.WIDTH(64)) u_high_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_high[1]),
    .d       (buffer_read_data[1]),
    .q       (in_data[1][127:64])
  );

  lzms_gated_register #(.WIDTH(64)) u_high_word2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_high[2]),
    .d       (buffer_read_data[2]),
    .q       (in_data[2][127:64])
  );

  lzms_gated_register #(.WIDTH(64)) u_high_word3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (landing_high[3]),
    .d       (buffer_read_data[3]),
    .q       (in_data[3][127:64])
  );

endmodule

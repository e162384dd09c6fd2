// Hash front end. It inserts the searchable positions of each block in order,
// one a cycle, and puts each position's old bucket into the replay buffer. We
// insert a position only when the lines up to 19 bytes past it (or up to the
// block end) are written, so its search can issue as soon as the replay entry
// exists and a restart never waits for a line.
module lzms_hash_unit (
  input  logic        clk,
  input  logic        reset_n,

  // block queue
  output logic [3:0]  block_pointer,
  input  logic        block_present,
  input  logic [11:0] block_start_line,
  input  logic [12:0] block_history_key,
  input  logic        block_tiny,
  input  logic        block_end_known,
  input  logic [3:0]  block_end_line,
  input  logic [4:0]  block_end_bytes,

  // line store
  output logic [2:0]  word_slot,
  input  logic [31:0] word,
  output logic [15:0] byte_position,
  input  logic [7:0]  byte_value,

  // write-ahead
  input  logic [3:0]  write_line,
  input  logic [15:0] commit_position,
  output logic        cleared,
  output logic [15:0] insert_position,
  output logic [15:0] inserted_end,

  // replay buffer
  output logic        replay_write,
  output logic [4:0]  replay_index,
  output logic [37:0] replay_data,

  output logic        lookup_valid,
  output logic [15:0] lookup_position
);

  localparam logic [12:0] MAX_OFFSET      = 13'd8064;
  localparam logic [4:0]  REMAINING_LIMIT = 5'd20;

  // table clear after reset
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_address <= '0;
      cleared       <= 1'b0;
    end else if (!cleared) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        cleared <= 1'b1;
      end
    end
  end

  // insert point
  logic        running;
  logic [15:0] position;
  logic [12:0] history;
  logic        at_start;
  logic [3:0]  pointer;

  logic [3:0]  written_ahead;
  logic [3:0]  end_ahead;
  logic [8:0]  to_end;
  logic        block_done;
  logic        lines_ready;
  logic [4:0]  remaining;
  logic [15:0] lead;
  logic        room;
  logic        insert;
  logic [12:0] history_base;

  assign written_ahead = write_line - position[7:4];
  assign end_ahead     = block_end_line - position[7:4];
  assign to_end        = {1'b0, end_ahead, 4'd0} + 9'(block_end_bytes) - 9'(position[3:0]);
  assign block_done    = running && block_end_known && to_end < 9'd4;
  assign lines_ready   = block_end_known || written_ahead >= (position[3:0] >= 4'd13 ? 4'd3 : 4'd2);
  assign remaining     = (block_end_known && to_end < 9'(REMAINING_LIMIT)) ? to_end[4:0] : REMAINING_LIMIT;
  assign lead          = position - commit_position;
  assign room          = $signed(lead) < 16'sd32;
  assign insert        = running && !block_done && lines_ready && room && cleared;
  assign history_base  = block_history_key + {block_start_line[8:0], 4'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running  <= 1'b0;
      position <= '0;
      history  <= '0;
      at_start <= 1'b0;
      pointer  <= '0;
    end else if (!running) begin
      if (block_present) begin
        if (block_tiny) begin
          pointer  <= pointer + 4'd1;
          position <= {block_start_line + 12'd1, 4'd0};
        end else begin
          running  <= 1'b1;
          position <= {block_start_line, 4'd0};
          history  <= history_base;
          at_start <= 1'b1;
        end
      end
    end else if (block_done) begin
      running  <= 1'b0;
      pointer  <= pointer + 4'd1;
      position <= {position[15:4] + 12'(end_ahead) + 12'd1, 4'd0};
    end else if (insert) begin
      position <= position + 16'd1;
      history  <= history == MAX_OFFSET ? MAX_OFFSET : history + 13'd1;
      at_start <= 1'b0;
    end
  end

  assign block_pointer   = pointer;
  assign insert_position = position;
  assign word_slot       = position[6:4];
  assign byte_position   = position + 16'd3;

  // hash stage
  logic        hash_valid;
  logic [15:0] hash_position;
  logic [31:0] hash_bytes;
  logic [4:0]  hash_remaining;
  logic        hash_saturated;
  logic [9:0]  bucket;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      hash_position  <= position;
      hash_bytes     <= at_start ? word : {byte_value, hash_bytes[31:8]};
      hash_remaining <= remaining;
      hash_saturated <= history == MAX_OFFSET;
    end
  end

  function automatic logic [9:0] rotate10(input logic [7:0] value, input int amount);
    logic [19:0] doubled;
    doubled = {2'b00, value, 2'b00, value} << amount;
    return doubled[19:10];
  endfunction

  assign bucket = {2'b00, hash_bytes[7:0]}
                ^ rotate10(hash_bytes[15:8], 3)
                ^ rotate10(hash_bytes[23:16], 6)
                ^ rotate10(hash_bytes[31:24], 9);

  assign lookup_valid    = hash_valid;
  assign lookup_position = hash_position;

  // update stage
  logic        update_valid;
  logic [15:0] update_position;
  logic [9:0]  update_bucket;
  logic [4:0]  update_remaining;
  logic        update_saturated;
  logic        update_bypass;
  logic [15:0] last_position;
  logic [15:0] last_way0;
  logic [63:0] table_data [4];
  logic [63:0] read_word;
  logic [31:0] read_half;
  logic [15:0] way0;
  logic [15:0] way1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= hash_valid;
    end
  end

  // A read does not see the bucket written in the same cycle, so a position
  // right behind one of the same bucket takes it from the last update.
  always_ff @(posedge clk) begin
    if (hash_valid) begin
      update_position  <= hash_position;
      update_bucket    <= bucket;
      update_remaining <= hash_remaining;
      update_saturated <= hash_saturated;
      update_bypass    <= update_valid && update_bucket == bucket;
    end
  end

  assign read_word = table_data[update_bucket[9:8]];
  assign read_half = update_bucket[0] ? read_word[63:32] : read_word[31:0];
  assign way0      = update_bypass ? last_position : read_half[15:0];
  assign way1      = update_bypass ? last_way0 : read_half[31:16];

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_position <= update_position;
      last_way0     <= way0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inserted_end <= '0;
    end else if (update_valid) begin
      inserted_end <= update_position + 16'd1;
    end
  end

  assign replay_write = update_valid;
  assign replay_index = update_position[4:0];
  assign replay_data  = {update_saturated, update_remaining, way1, way0};

  // table ports
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_enable[i]  = hash_valid && bucket[9:8] == 2'(i);
      write_enable[i] = !cleared || (update_valid && update_bucket[9:8] == 2'(i));
    end
  end

  assign write_address = cleared ? update_bucket[7:1] : clear_address;
  assign write_data    = cleared ? {way0, update_position, way0, update_position} : 64'd0;
  assign write_mask    = !cleared ? {64{1'b1}}
                       : update_bucket[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  lzms_hash_ram u_table0 (
    .clk           (clk),
    .read          (read_enable[0]),
    .read_address  (bucket[7:1]),
    .read_data     (table_data[0]),
    .write         (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  lzms_hash_ram u_table1 (
    .clk           (clk),
    .read          (read_enable[1]),
    .read_address  (bucket[7:1]),
    .read_data     (table_data[1]),
    .write         (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  lzms_hash_ram u_table2 (
    .clk           (clk),
    .read          (read_enable[2]),
    .read_address  (bucket[7:1]),
    .read_data     (table_data[2]),
    .write         (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  lzms_hash_ram u_table3 (
    .clk           (clk),
    .read          (read_enable[3]),
    .read_address  (bucket[7:1]),
    .read_data     (table_data[3]),
    .write         (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule

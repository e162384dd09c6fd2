// Registers in the core clock and the core half of the APB crossing. When the
// synchronized request rises, the held address is decoded; in the next cycle
// the register is read or written and the response is held, and in the cycle
// after that the acknowledge rises. A request that is already up in the first
// cycle after a core reset is answered with an error and has no effect.
module lzms_registers (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             request,
  output logic             acknowledge,
  output logic             alive,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic [31:0]      response_data,
  output logic             response_error,

  input  logic             accept_valid,
  input  logic [1:0]       accept_engine,
  input  logic [4:0]       accept_bytes,
  input  logic             accept_last,
  input  logic             accept_error,

  input  logic             sent_valid,
  input  logic [1:0]       sent_engine,
  input  logic             sent_pair,
  input  logic             sent_last,

  output logic [3:0][31:0] ctrl_word,
  input  logic [3:0]       engine_busy
);

  localparam logic [31:0] IDENTITY = 32'h4c5a4d53;

  localparam logic [4:0] WORD_ID     = 5'd0;
  localparam logic [4:0] WORD_CTRL   = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;

  // Request handshake

  logic       request_synced;
  logic       access_start;
  logic       access_decode;
  logic       access_respond;
  logic [4:0] access_word;
  logic       access_mapped;
  logic       access_write;
  logic       access_refused;

  // The request synchronizer has no reset, so that it shows the true request
  // level as soon as the core leaves reset.
  lzms_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  assign access_start = request_synced && !acknowledge && !access_decode && !access_respond;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alive <= 1'b0;
      access_decode <= 1'b0;
      access_respond <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      alive <= 1'b1;
      access_decode <= access_start;
      access_respond <= access_decode;
      acknowledge <= access_respond || (acknowledge && request_synced);
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_word <= request_address[4:0];
      access_mapped <= request_address < 10'd20 && request_address != 10'd3;
      access_write <= request_write;
      access_refused <= !alive;
    end
  end

  // Counters and status

  logic [3:0]       accept_here;
  logic [3:0]       sent_here;
  logic [3:0]       error_here;
  logic [3:0]       block_here;
  logic [3:0][31:0] byte_count;
  logic [3:0][31:0] sequence_count;
  logic [3:0][31:0] block_count;
  logic [3:0][31:0] error_count;
  logic [3:0][9:0]  pending_blocks;
  logic [3:0]       open_block;
  logic [3:0]       busy;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      accept_here[engine] = accept_valid && accept_engine == 2'(engine);
      sent_here[engine] = sent_valid && sent_engine == 2'(engine);
      error_here[engine] = accept_error && accept_engine == 2'(engine);
      block_here[engine] = sent_here[engine] && sent_last;
    end
  end

  // Counters. ERRORS saturates: its increment is dropped once every bit is set.
  lzms_gated_register #(.WIDTH(32)) u_byte_count0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept_here[0] || !reset_n),
    .d       (reset_n ? byte_count[0] + 32'(accept_bytes) : 32'd0),
    .q       (byte_count[0])
  );

  lzms_gated_register #(.WIDTH(32)) u_sequence_count0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sent_here[0] || !reset_n),
    .d       (reset_n ? sequence_count[0] + 32'(sent_pair) + 32'd1 : 32'd0),
    .q       (sequence_count[0])
  );

  lzms_gated_register #(.WIDTH(32)) u_block_count0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (block_here[0] || !reset_n),
    .d       (reset_n ? block_count[0] + 32'd1 : 32'd0),
    .q       (block_count[0])
  );

  lzms_gated_register #(.WIDTH(32)) u_error_count0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (error_here[0] || !reset_n),
    .d       (reset_n ? error_count[0] + 32'(!(&error_count[0])) : 32'd0),
    .q       (error_count[0])
  );

  lzms_gated_register #(.WIDTH(32)) u_byte_count1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept_here[1] || !reset_n),
    .d       (reset_n ? byte_count[1] + 32'(accept_bytes) : 32'd0),
    .q       (byte_count[1])
  );

  lzms_gated_register #(.WIDTH(32)) u_sequence_count1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sent_here[1] || !reset_n),
    .d       (reset_n ? sequence_count[1] + 32'(sent_pair) + 32'd1 : 32'd0),
    .q       (sequence_count[1])
  );

  lzms_gated_register #(.WIDTH(32)) u_block_count1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (block_here[1] || !reset_n),
    .d       (reset_n ? block_count[1] + 32'd1 : 32'd0),
    .q       (block_count[1])
  );

  lzms_gated_register #(.WIDTH(32)) u_error_count1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (error_here[1] || !reset_n),
    .d       (reset_n ? error_count[1] + 32'(!(&error_count[1])) : 32'd0),
    .q       (error_count[1])
  );

  lzms_gated_register #(.WIDTH(32)) u_byte_count2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept_here[2] || !reset_n),
    .d       (reset_n ? byte_count[2] + 32'(accept_bytes) : 32'd0),
    .q       (byte_count[2])
  );

  lzms_gated_register #(.WIDTH(32)) u_sequence_count2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sent_here[2] || !reset_n),
    .d       (reset_n ? sequence_count[2] + 32'(sent_pair) + 32'd1 : 32'd0),
    .q       (sequence_count[2])
  );

  lzms_gated_register #(.WIDTH(32)) u_block_count2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (block_here[2] || !reset_n),
    .d       (reset_n ? block_count[2] + 32'd1 : 32'd0),
    .q       (block_count[2])
  );

  lzms_gated_register #(.WIDTH(32)) u_error_count2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (error_here[2] || !reset_n),
    .d       (reset_n ? error_count[2] + 32'(!(&error_count[2])) : 32'd0),
    .q       (error_count[2])
  );

  lzms_gated_register #(.WIDTH(32)) u_byte_count3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept_here[3] || !reset_n),
    .d       (reset_n ? byte_count[3] + 32'(accept_bytes) : 32'd0),
    .q       (byte_count[3])
  );

  lzms_gated_register #(.WIDTH(32)) u_sequence_count3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sent_here[3] || !reset_n),
    .d       (reset_n ? sequence_count[3] + 32'(sent_pair) + 32'd1 : 32'd0),
    .q       (sequence_count[3])
  );

  lzms_gated_register #(.WIDTH(32)) u_block_count3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (block_here[3] || !reset_n),
    .d       (reset_n ? block_count[3] + 32'd1 : 32'd0),
    .q       (block_count[3])
  );

  lzms_gated_register #(.WIDTH(32)) u_error_count3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (error_here[3] || !reset_n),
    .d       (reset_n ? error_count[3] + 32'(!(&error_count[3])) : 32'd0),
    .q       (error_count[3])
  );

  // An engine is busy from its first accepted beat until the end record of its
  // last accepted block has left seq_*. Ten bits of pending blocks cover what
  // staging, an engine and the collector can hold.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_block <= 4'd0;
      busy <= 4'd0;
      for (int engine = 0; engine < 4; engine++)
        pending_blocks[engine] <= 10'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (accept_here[engine])
          open_block[engine] <= !accept_last;
        pending_blocks[engine] <= pending_blocks[engine] + 10'(accept_here[engine] && accept_last) - 10'(block_here[engine]);
        busy[engine] <= open_block[engine] || pending_blocks[engine] != 10'd0;
      end
    end
  end

  // Engine pipeline status, registered at the boundary

  logic [3:0] engine_held;

  always_ff @(posedge clk) begin
    if (!reset_n)
      engine_held <= 4'd0;
    else
      engine_held <= engine_busy;
  end

  // Read and write

  logic [31:0] read_value;
  logic        ctrl_write;
  logic        ctrl_loaded;
  logic [31:0] engine_ctrl;

  always_comb begin
    case (access_word)
      WORD_ID:     read_value = IDENTITY;
      WORD_CTRL:   read_value = engine_ctrl;
      WORD_STATUS: read_value = {24'd0, engine_held, busy};
      5'd4:        read_value = byte_count[0];
      5'd5:        read_value = sequence_count[0];
      5'd6:        read_value = block_count[0];
      5'd7:        read_value = error_count[0];
      5'd8:        read_value = byte_count[1];
      5'd9:        read_value = sequence_count[1];
      5'd10:       read_value = block_count[1];
      5'd11:       read_value = error_count[1];
      5'd12:       read_value = byte_count[2];
      5'd13:       read_value = sequence_count[2];
      5'd14:       read_value = block_count[2];
      5'd15:       read_value = error_count[2];
      5'd16:       read_value = byte_count[3];
      5'd17:       read_value = sequence_count[3];
      5'd18:       read_value = block_count[3];
      5'd19:       read_value = error_count[3];
      default:     read_value = 32'd0;
    endcase
  end

  assign ctrl_write = access_decode && !access_refused && access_mapped && access_write && access_word == WORD_CTRL;

  // The held response keeps its value through a core reset, so the APB side
  // never returns a response that was only partly written.
  lzms_gated_register #(.WIDTH(33)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (access_decode),
    .d       ({access_refused || !access_mapped || (access_write && access_word != WORD_CTRL),
               !access_refused && access_mapped && !access_write ? read_value : 32'd0}),
    .q       ({response_error, response_data})
  );

  // ENGINE_CTRL and its copy at each engine's ctrl_word pins

  lzms_gated_register #(.WIDTH(32)) u_engine_ctrl (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ctrl_write || !reset_n),
    .d       (reset_n ? request_data : 32'h00000001),
    .q       (engine_ctrl)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      ctrl_loaded <= 1'b0;
    else
      ctrl_loaded <= ctrl_write;
  end

  lzms_gated_register #(.WIDTH(32)) u_ctrl_word0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ctrl_loaded || !reset_n),
    .d       (reset_n ? engine_ctrl : 32'h00000001),
    .q       (ctrl_word[0])
  );

  lzms_gated_register #(.WIDTH(32)) u_ctrl_word1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ctrl_loaded || !reset_n),
    .d       (reset_n ? engine_ctrl : 32'h00000001),
    .q       (ctrl_word[1])
  );

  lzms_gated_register #(.WIDTH(32)) u_ctrl_word2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ctrl_loaded || !reset_n),
    .d       (reset_n ? engine_ctrl : 32'h00000001),
    .q       (ctrl_word[2])
  );

  lzms_gated_register #(.WIDTH(32)) u_ctrl_word3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ctrl_loaded || !reset_n),
    .d       (reset_n ? engine_ctrl : 32'h00000001),
    .q       (ctrl_word[3])
  );

endmodule

// Rajkot-LZMS top level: four engines, the input staging, the sequence
// collector, the APB registers and the core reset pipeline.
module lzms_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         raw_tvalid,
  output logic         raw_tready,
  input  logic [127:0] raw_tdata,
  input  logic [15:0]  raw_tkeep,
  input  logic         raw_tlast,
  input  logic         raw_tuser,
  input  logic [1:0]   raw_tdest,
  output logic         seq_tvalid,
  input  logic         seq_tready,
  output logic [127:0] seq_tdata,
  output logic [15:0]  seq_tkeep,
  output logic         seq_tlast,
  output logic [1:0]   seq_tid
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Core reset

  logic       reset_synced;
  logic       core_reset_n;
  logic       reset_stage_n;
  logic       staging_reset_n;
  logic       collector_reset_n;
  logic       register_reset_n;
  logic [3:0] engine_reset_n;

  lzms_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_synced)
  );

  assign core_reset_n = reset_synced || scan_mode;

  // One register per unit and per engine, so that each reset tree starts next
  // to what it resets.
  always_ff @(posedge clk) begin
    reset_stage_n <= core_reset_n;
    staging_reset_n <= reset_stage_n;
    collector_reset_n <= reset_stage_n;
    register_reset_n <= reset_stage_n;
    engine_reset_n <= {4{reset_stage_n}};
  end

  // Engine connections

  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0][4:0]   in_bytes;
  logic [3:0]        in_first;
  logic [3:0]        in_frame;
  logic [3:0]        in_last;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][63:0]  out_data;
  logic [3:0]        out_last;
  logic [3:0][31:0]  ctrl_word;
  logic [3:0]        engine_busy;

  // Counter events

  logic       accept_valid;
  logic [1:0] accept_engine;
  logic [4:0] accept_bytes;
  logic       accept_last;
  logic       accept_error;
  logic       sent_valid;
  logic [1:0] sent_engine;
  logic       sent_pair;
  logic       sent_last;

  // APB crossing

  logic        request;
  logic        acknowledge;
  logic        alive;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;

  lzms_staging u_staging (
    .clk           (clk),
    .reset_n       (staging_reset_n),
    .scan_en       (scan_en),
    .raw_tvalid    (raw_tvalid),
    .raw_tready    (raw_tready),
    .raw_tdata     (raw_tdata),
    .raw_tkeep     (raw_tkeep),
    .raw_tlast     (raw_tlast),
    .raw_tuser     (raw_tuser),
    .raw_tdest     (raw_tdest),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_first      (in_first),
    .in_frame      (in_frame),
    .in_last       (in_last),
    .accept_valid  (accept_valid),
    .accept_engine (accept_engine),
    .accept_bytes  (accept_bytes),
    .accept_last   (accept_last),
    .accept_error  (accept_error)
  );

  lzms_collector u_collector (
    .clk         (clk),
    .reset_n     (collector_reset_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .seq_tvalid  (seq_tvalid),
    .seq_tready  (seq_tready),
    .seq_tdata   (seq_tdata),
    .seq_tkeep   (seq_tkeep),
    .seq_tlast   (seq_tlast),
    .seq_tid     (seq_tid),
    .sent_valid  (sent_valid),
    .sent_engine (sent_engine),
    .sent_pair   (sent_pair),
    .sent_last   (sent_last)
  );

  lzms_apb_slave u_apb (
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .acknowledge     (acknowledge),
    .alive           (alive),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  lzms_registers u_registers (
    .clk             (clk),
    .reset_n         (register_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .acknowledge     (acknowledge),
    .alive           (alive),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .response_data   (response_data),
    .response_error  (response_error),
    .accept_valid    (accept_valid),
    .accept_engine   (accept_engine),
    .accept_bytes    (accept_bytes),
    .accept_last     (accept_last),
    .accept_error    (accept_error),
    .sent_valid      (sent_valid),
    .sent_engine     (sent_engine),
    .sent_pair       (sent_pair),
    .sent_last       (sent_last),
    .ctrl_word       (ctrl_word),
    .engine_busy     (engine_busy)
  );

  // Engines

  lzms_engine u_engine0 (
    .clk       (clk),
    .srst_n    (engine_reset_n[0]),
    .in_valid  (in_valid[0]),
    .in_ready  (in_ready[0]),
    .in_data   (in_data[0]),
    .in_bytes  (in_bytes[0]),
    .in_first  (in_first[0]),
    .in_frame  (in_frame[0]),
    .in_last   (in_last[0]),
    .out_valid (out_valid[0]),
    .out_ready (out_ready[0]),
    .out_last  (out_last[0]),
    .out_data  (out_data[0]),
    .ctrl_word (ctrl_word[0]),
    .stat_busy (engine_busy[0]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  ()
  );

  lzms_engine u_engine1 (
    .clk       (clk),
    .srst_n    (engine_reset_n[1]),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .in_data   (in_data[1]),
    .in_bytes  (in_bytes[1]),
    .in_first  (in_first[1]),
    .in_frame  (in_frame[1]),
    .in_last   (in_last[1]),
    .out_valid (out_valid[1]),
    .out_ready (out_ready[1]),
    .out_last  (out_last[1]),
    .out_data  (out_data[1]),
    .ctrl_word (ctrl_word[1]),
    .stat_busy (engine_busy[1]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  ()
  );

  lzms_engine u_engine2 (
    .clk       (clk),
    .srst_n    (engine_reset_n[2]),
    .in_valid  (in_valid[2]),
    .in_ready  (in_ready[2]),
    .in_data   (in_data[2]),
    .in_bytes  (in_bytes[2]),
    .in_first  (in_first[2]),
    .in_frame  (in_frame[2]),
    .in_last   (in_last[2]),
    .out_valid (out_valid[2]),
    .out_ready (out_ready[2]),
    .out_last  (out_last[2]),
    .out_data  (out_data[2]),
    .ctrl_word (ctrl_word[2]),
    .stat_busy (engine_busy[2]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  ()
  );

  lzms_engine u_engine3 (
    .clk       (clk),
    .srst_n    (engine_reset_n[3]),
    .in_valid  (in_valid[3]),
    .in_ready  (in_ready[3]),
    .in_data   (in_data[3]),
    .in_bytes  (in_bytes[3]),
    .in_first  (in_first[3]),
    .in_frame  (in_frame[3]),
    .in_last   (in_last[3]),
    .out_valid (out_valid[3]),
    .out_ready (out_ready[3]),
    .out_last  (out_last[3]),
    .out_data  (out_data[3]),
    .ctrl_word (ctrl_word[3]),
    .stat_busy (engine_busy[3]),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  ()
  );

endmodule

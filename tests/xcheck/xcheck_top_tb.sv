// Unknown control outputs of lzms_top after reset, from an all-X start
`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real APB_HALF_NS = 5.0;
  // rst_n passes a two-stage synchronizer and two register stages before the
  // units' own registers, so the core outputs are judged from the sixth clk
  // edge of the reset. apb_presetn acts at its first edge and is given two.
  localparam int CORE_GRACE = 6;
  localparam int APB_GRACE = 2;
  localparam int RESET_NS = 60;
  localparam int SETTLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int WATCHDOG_NS = 20000;
  localparam logic [31:0] ID_VALUE = 32'h4c5a_4d53;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 'x;
  logic         apb_pwrite = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  logic         raw_tvalid = 1'b0;
  logic         raw_tready;
  logic [127:0] raw_tdata = 'x;
  logic [15:0]  raw_tkeep = 'x;
  logic         raw_tlast = 'x;
  logic         raw_tuser = 'x;
  logic [1:0]   raw_tdest = 'x;
  logic         seq_tvalid;
  logic         seq_tready = 1'b1;
  logic [127:0] seq_tdata;
  logic [15:0]  seq_tkeep;
  logic         seq_tlast;
  logic [1:0]   seq_tid;

  lzms_top dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // sampling at falling edges, once the resets have acted

  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int failures = 0;
  int sequence_beats = 0;
  int end_records = 0;

  always @(posedge clk)
    if (!rst_n)
      core_edges_in_reset++;

  always @(posedge apb_pclk)
    if (!apb_presetn)
      apb_edges_in_reset++;

  // Per output: unknown samples, those with seq_tvalid high, first and last time
  int unknown_count [string];
  int unknown_valid [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic sample(input string name, input bit is_unknown);
    if (!is_unknown)
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_valid[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    if (seq_tvalid === 1'b1)
      unknown_valid[name]++;
    last_unknown[name] = $realtime;
    failures++;
  endtask

  always @(negedge clk) begin
    if (core_edges_in_reset >= CORE_GRACE) begin
      core_samples++;
      sample("raw_tready", $isunknown(raw_tready));
      sample("seq_tvalid", $isunknown(seq_tvalid));
      sample("seq_tlast", $isunknown(seq_tlast));
      sample("seq_tkeep", $isunknown(seq_tkeep));
      sample("seq_tid", $isunknown(seq_tid));
      sample("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_edges_in_reset >= APB_GRACE) begin
      apb_samples++;
      sample("apb_pready", $isunknown(apb_pready));
      sample("apb_pslverr", $isunknown(apb_pslverr));
    end
  end

  always @(posedge clk) begin
    if (seq_tvalid === 1'b1 && seq_tready) begin
      sequence_beats++;
      if (seq_tlast === 1'b1)
        end_records++;
    end
  end

  // APB access; data and address are unknown outside the access

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      if (++waited > 400) begin
        $display("XCHECK FAIL no apb_pready for the access to 0x%03x", address);
        failures++;
        break;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 'x;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // One beat of a one-beat block for an engine; its bytes repeat every four so
  // that the engine finds a match.
  task automatic send_block(input int engine, input int bytes);
    @(negedge clk);
    raw_tvalid = 1'b1;
    raw_tdest = 2'(engine);
    raw_tuser = 1'b1;
    raw_tlast = 1'b1;
    raw_tkeep = 16'((32'd1 << bytes) - 1);
    for (int lane = 0; lane < 16; lane++)
      raw_tdata[lane * 8 +: 8] = lane < bytes ? 8'h61 + 8'(lane % 4) : 'x;
    do
      @(posedge clk);
    while (raw_tready !== 1'b1);
    @(negedge clk);
    raw_tvalid = 1'b0;
    raw_tdata = 'x;
    raw_tkeep = 'x;
    raw_tlast = 'x;
    raw_tuser = 'x;
    raw_tdest = 'x;
  endtask

  task automatic finish_run();
    $display("core outputs sampled %0d times, APB outputs %0d times, %0d sequence beats, %0d end records",
             core_samples, apb_samples, sequence_beats, end_records);
    foreach (unknown_count[name])
      $display("XCHECK FAIL %s unknown in %0d samples (%0d with seq_tvalid high), from %0.3f to %0.3f ns",
               name, unknown_count[name], unknown_valid[name], first_unknown[name], last_unknown[name]);
    if (failures)
      $error("XCHECK FAIL: %0d unknown or missing values", failures);
    else
      $display("XCHECK PASS");
    $finish;
  endtask

  logic [31:0] read_data;
  logic        error;

  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    apb_access(1'b0, 12'h000, 'x, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      $display("XCHECK FAIL ID read gave %h, pslverr %b", read_data, error);
      failures++;
    end
    apb_access(1'b1, 12'h004, 32'h0000_0001, read_data, error);

    for (int engine = 0; engine < 4; engine++)
      send_block(engine, 12 + engine);

    fork
      begin
        wait (end_records == 4);
        repeat (20) @(negedge clk);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(negedge clk);
        $display("XCHECK FAIL %0d of 4 end records after %0d cycles", end_records, TIMEOUT_CYCLES);
        failures++;
      end
    join_any
    disable fork;

    apb_access(1'b0, 12'h008, 'x, read_data, error);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL the run did not end within %0d ns", WATCHDOG_NS);
    failures++;
    finish_run();
  end

endmodule

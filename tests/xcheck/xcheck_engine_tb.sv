// Unknown control outputs of lzms_engine after reset, from an all-X start
`timescale 1ns / 1ps

module xcheck_engine_tb;

  localparam real CLK_HALF_NS = 0.588;
  // srst_n is registered once at the port, so the engine's own registers are
  // reset from its second edge, and their outputs are judged from the third.
  localparam int GRACE = 3;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int WATCHDOG_NS = 10000;

  logic         clk = 1'b0;
  logic         srst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = 'x;
  logic [4:0]   in_bytes = 'x;
  logic         in_first = 'x;
  logic         in_frame = 'x;
  logic         in_last = 'x;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [63:0]  out_data;
  logic [31:0]  ctrl_word = 32'h0000_0001;
  logic         stat_busy;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  lzms_engine dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  int edges_in_reset = 0;
  int samples = 0;
  int failures = 0;
  int end_records = 0;
  int last_unknown_count = 0;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  always @(posedge clk)
    if (!srst_n)
      edges_in_reset++;

  task automatic sample(input string name, input bit is_unknown);
    if (!is_unknown)
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    last_unknown[name] = $realtime;
    failures++;
  endtask

  always @(negedge clk) begin
    if (edges_in_reset >= GRACE) begin
      samples++;
      sample("in_ready", $isunknown(in_ready));
      sample("out_valid", $isunknown(out_valid));
      sample("stat_busy", $isunknown(stat_busy));
      sample("scan_out", $isunknown(scan_out));
    end
  end

  // out_last is only counted: it is a data bit of the sequence, read with out_valid.
  always @(negedge clk)
    if (edges_in_reset >= GRACE && $isunknown(out_last))
      last_unknown_count++;

  always @(posedge clk)
    if (out_valid === 1'b1 && out_last === 1'b1)
      end_records++;

  // One line of a block. A line is sent only when in_ready was 1 two cycles
  // earlier, as the engine boundary requires.
  logic ready_delayed1;
  logic ready_delayed2;

  always @(posedge clk) begin
    ready_delayed1 <= in_ready;
    ready_delayed2 <= ready_delayed1;
  end

  task automatic send_line(input int bytes, input bit first, input bit last);
    @(negedge clk);
    while (ready_delayed2 !== 1'b1)
      @(negedge clk);
    in_valid = 1'b1;
    in_bytes = 5'(bytes);
    in_first = first;
    in_frame = first;
    in_last = last;
    for (int lane = 0; lane < 16; lane++)
      in_data[lane * 8 +: 8] = lane < bytes ? 8'h61 + 8'(lane % 4) : 'x;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    in_bytes = 'x;
    in_first = 'x;
    in_frame = 'x;
    in_last = 'x;
  endtask

  task automatic finish_run();
    $display("engine outputs sampled %0d times, %0d end records", samples, end_records);
    $display("note: out_last unknown in %0d samples, not judged", last_unknown_count);
    foreach (unknown_count[name])
      $display("XCHECK FAIL %s unknown in %0d samples, from %0.3f to %0.3f ns",
               name, unknown_count[name], first_unknown[name], last_unknown[name]);
    if (failures)
      $error("XCHECK FAIL: %0d unknown or missing values", failures);
    else
      $display("XCHECK PASS");
    $finish;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    srst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    send_line(16, 1'b1, 1'b0);
    send_line(9, 1'b0, 1'b1);
    send_line(5, 1'b1, 1'b1);

    fork
      begin
        wait (end_records == 2);
        repeat (20) @(negedge clk);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(negedge clk);
        $display("XCHECK FAIL %0d of 2 end records after %0d cycles", end_records, TIMEOUT_CYCLES);
        failures++;
      end
    join_any
    disable fork;

    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL the run did not end within %0d ns", WATCHDOG_NS);
    failures++;
    finish_run();
  end

endmodule

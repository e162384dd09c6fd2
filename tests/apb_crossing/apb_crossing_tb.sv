// APB accesses of lzms_top swept across core resets
`timescale 1ns / 1ps

module apb_crossing_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real CLK_PERIOD_NS = 2.0 * CLK_HALF_NS;
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_NS;
  // rst_n moves at one of these delays after a clk edge, never on one, so
  // that the core's exit from reset moves against rst_n within a cycle
  localparam int SKEWS = 5;
  localparam real RESET_SKEW_NS [SKEWS] = '{0.05, 0.3, 0.55, 0.8, 1.05};

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h4c5a_4d53;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // at most 13 wait states, however long a core reset lasts (interface, Registers)
  localparam int ACCESS_LIMIT = 14;
  localparam int HANG_LIMIT = 2000;
  // the core leaves reset at the fourth clk edge after rst_n rises
  localparam int SERVED_AFTER_CYCLES = 5;
  localparam int LENGTHS = 5;
  localparam int RESET_LENGTHS [LENGTHS] = '{5, 6, 20, 130, 3000};

  // Sweeps, in ns: the access phase of the first access against the fall of
  // rst_n, and the setup phase of the write after it against the rise
  localparam real BEFORE_FIRST_NS = -40.0;
  localparam real BEFORE_STEP_NS = 0.25;
  localparam int BEFORE_POINTS = 321;
  localparam int BEFORE_STRIDE = 100;
  localparam real AFTER_FIRST_NS = -60.0;
  localparam real AFTER_STEP_NS = 0.125;
  localparam int AFTER_POINTS = 1281;

  localparam int SETTLE_CYCLES = 30;
  localparam int APB_RESET_EVERY = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         raw_tvalid = 1'b0;
  logic         raw_tready;
  logic [127:0] raw_tdata = '0;
  logic [15:0]  raw_tkeep = '0;
  logic         raw_tlast = 1'b0;
  logic         raw_tuser = 1'b0;
  logic [1:0]   raw_tdest = '0;
  logic         seq_tvalid;
  logic         seq_tready = 1'b1;
  logic [127:0] seq_tdata;
  logic [15:0]  seq_tkeep;
  logic         seq_tlast;
  logic [1:0]   seq_tid;

  lzms_top dut (.*);

  // Clocks

  always #(CLK_HALF_NS) clk = ~clk;

  // apb_pclk runs at its period, but its low phase can be stretched once by
  // apb_stretch_ns. That moves its edges against clk by any fraction of a
  // cycle, and no cycle is ever shorter than 10 ns.
  real apb_stretch_ns = 0.0;

  initial begin
    forever begin
      #(APB_HALF_NS);
      if (apb_stretch_ns > 0.0) begin
        #(apb_stretch_ns);
        apb_stretch_ns = 0.0;
      end
      apb_pclk = 1'b1;
      #(APB_HALF_NS);
      apb_pclk = 1'b0;
    end
  end

  // Bookkeeping

  int failures = 0;
  int accesses = 0;
  int cases = 0;

  typedef enum int {
    QUIET,
    AFTER_APB_RESET,
    MET_BY_RESET,
    BESIDE_RESET,
    CLASSES
  } access_class_t;

  // An access is met by a core reset if it is still open when rst_n falls
  // and starts less than SERVED_AFTER_CYCLES after rst_n rises.
  string class_names [CLASSES] = '{
    "no core reset near",
    "first access after an APB reset",
    "access met by a core reset",
    "next to a core reset, not met by it"
  };
  int most_wait_states [CLASSES] = '{default: -1};
  int class_accesses [CLASSES] = '{default: 0};
  string worst_access [CLASSES];

  // per reset length and first access: error and clean endings of the first
  // access and of the write after the reset
  int first_errors [2][LENGTHS];
  int first_clean [2][LENGTHS];
  int after_errors [2][LENGTHS];
  int after_clean [2][LENGTHS];

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    realtime     start_ns;
    realtime     end_ns;
  } access_t;

  // APB master

  // The caller is at a rising apb_pclk edge, which starts the setup phase.
  // The access ends at the edge that samples apb_pready high, and the next
  // access may start at that same edge.
  task automatic apb_access(inout access_t access);
    access.start_ns = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= access.write;
    apb_paddr <= access.address;
    apb_pwdata <= access.write ? access.data : 32'hdead_beef;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    access.cycles = 0;
    do begin
      @(posedge apb_pclk);
      access.cycles++;
      if (access.cycles == HANG_LIMIT) begin
        fail($sformatf("access to 0x%03x (pwrite %b) started at %0.3f ns has no apb_pready after %0d cycles",
                       access.address, access.write, access.start_ns, HANG_LIMIT));
        $fatal(1, "APB CROSSING FAIL: hung access");
      end
    end while (apb_pready !== 1'b1);
    access.read_data = apb_prdata;
    access.error = apb_pslverr;
    access.end_ns = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
  endtask

  task automatic record(input access_t access, input access_class_t access_class, input string what);
    class_accesses[access_class]++;
    if (access.cycles - 1 > most_wait_states[access_class]) begin
      most_wait_states[access_class] = access.cycles - 1;
      worst_access[access_class] = what;
    end
    if (access.cycles > ACCESS_LIMIT)
      fail($sformatf("%s: %0d access-phase cycles, limit %0d", what, access.cycles, ACCESS_LIMIT));
    if ($isunknown({access.error, access.read_data}))
      fail($sformatf("%s: unknown response (pslverr %b, prdata 0x%08x)", what, access.error, access.read_data));
  endtask

  // Waits from a rising apb_pclk edge for the first edge at or after
  // target_ns, stretching one low phase so that the edge falls on target_ns
  // where it is more than a cycle away.
  task automatic apb_wait_until(input realtime target_ns);
    realtime now_ns = $realtime;
    real gap_ns;
    int cycles;
    if (target_ns <= now_ns + 0.0005)
      return;
    if (target_ns < now_ns + APB_PERIOD_NS) begin
      @(posedge apb_pclk);
      return;
    end
    gap_ns = target_ns - now_ns - APB_PERIOD_NS;
    cycles = int'($floor(gap_ns / APB_PERIOD_NS));
    apb_stretch_ns = gap_ns - cycles * APB_PERIOD_NS;
    repeat (cycles + 1) @(posedge apb_pclk);
  endtask

  function automatic logic [31:0] fresh_value(input logic [31:0] other);
    logic [31:0] value;
    do
      value = $urandom;
    while (value == CTRL_RESET || value == other);
    return value;
  endfunction

  function automatic string describe(input access_t access, input realtime fall_ns, input realtime rise_ns);
    return $sformatf("%s 0x%03x%s, setup at fall %+0.3f / rise %+0.3f ns, %0d cycles, pslverr %b, prdata 0x%08x",
                     access.write ? "write" : "read", access.address,
                     access.write ? $sformatf(" <- 0x%08x", access.data) : "",
                     access.start_ns - fall_ns, access.start_ns - rise_ns,
                     access.cycles, access.error, access.read_data);
  endfunction

  // APB reset, with the first access in the first cycle after it

  task automatic apb_reset(input real phase_ns);
    access_t first;
    @(posedge apb_pclk);
    apb_presetn <= 1'b0;
    repeat (2) @(posedge apb_pclk);
    apb_wait_until($realtime + APB_PERIOD_NS + phase_ns);
    apb_presetn <= 1'b1;
    first.write = 1'b0;
    first.address = ADDRESS_ID;
    apb_access(first);
    record(first, AFTER_APB_RESET, "first read of ID after an APB reset");
    if (first.error !== 1'b0 || first.read_data !== ID_VALUE)
      fail($sformatf("first read of ID after an APB reset: pslverr %b, prdata 0x%08x, expected 0 and 0x%08x",
                     first.error, first.read_data, ID_VALUE));
  endtask

  // every APB_RESET_EVERY cases, at another apb_pclk phase against clk
  task automatic apb_reset_now();
    real phase_ns;
    if (cases % APB_RESET_EVERY != 0)
      return;
    phase_ns = (cases / APB_RESET_EVERY) * 0.37;
    apb_reset(phase_ns - $floor(phase_ns / APB_PERIOD_NS) * APB_PERIOD_NS);
  endtask

  // One core reset with an access at its fall and a write at its rise

  task automatic reset_case(input bit first_write, input int length_index, input real skew_ns,
                            input real before_ns, input real after_ns, input bit write_after);
    int length = RESET_LENGTHS[length_index];
    int lead_cycles = 80;
    realtime fall_ns;
    realtime rise_ns;
    realtime fall_seen_ns;
    realtime rise_seen_ns;
    access_t first;
    access_t later;
    access_t final_read;
    string where;
    logic [31:0] first_data;

    cases++;
    first_data = fresh_value(32'h0);
    first.write = first_write;
    first.address = first_write ? ADDRESS_CTRL : ADDRESS_ID;
    first.data = first_data;
    later.write = 1'b1;
    later.address = ADDRESS_CTRL;
    later.data = fresh_value(first_data);
    later.cycles = 0;
    later.error = 1'b0;

    @(posedge clk);
    fall_ns = $realtime + lead_cycles * CLK_PERIOD_NS + skew_ns;
    rise_ns = fall_ns + length * CLK_PERIOD_NS;

    fork
      begin
        repeat (lead_cycles) @(posedge clk);
        #(skew_ns) rst_n = 1'b0;
        fall_seen_ns = $realtime;
        repeat (length) @(posedge clk);
        #(skew_ns) rst_n = 1'b1;
        rise_seen_ns = $realtime;
      end
      begin
        @(posedge apb_pclk);
        apb_wait_until(fall_ns + before_ns - APB_PERIOD_NS);
        apb_access(first);
        if (write_after) begin
          apb_wait_until(rise_ns + after_ns);
          apb_access(later);
        end
      end
    join

    if (fall_seen_ns - fall_ns > 0.002 || fall_ns - fall_seen_ns > 0.002
        || rise_seen_ns - rise_ns > 0.002 || rise_ns - rise_seen_ns > 0.002)
      $fatal(1, "APB CROSSING FAIL: rst_n moved at %0.3f and %0.3f ns, planned %0.3f and %0.3f ns",
             fall_seen_ns, rise_seen_ns, fall_ns, rise_ns);

    repeat (SETTLE_CYCLES) @(posedge apb_pclk);
    final_read.write = 1'b0;
    final_read.address = ADDRESS_CTRL;
    apb_access(final_read);

    where = $sformatf("rst_n low %0d cycles from %0.2f ns after a clk edge, first %s at %+0.3f ns", length,
                      skew_ns, first_write ? "write" : "read", before_ns);

    // first access
    record(first, first.end_ns > fall_ns && first.start_ns < rise_ns + SERVED_AFTER_CYCLES * CLK_PERIOD_NS
                  ? MET_BY_RESET : BESIDE_RESET, {where, ": ", describe(first, fall_ns, rise_ns)});
    if (first.error === 1'b1)
      first_errors[first_write][length_index]++;
    else
      first_clean[first_write][length_index]++;
    if (!first_write && !(first.error === 1'b0 && first.read_data === ID_VALUE)
        && !(first.error === 1'b1 && first.read_data === 32'h0))
      fail($sformatf("%s: read of ID ended with pslverr %b, prdata 0x%08x", where, first.error, first.read_data));

    // write after the reset
    if (write_after) begin
      record(later, later.start_ns < rise_ns + SERVED_AFTER_CYCLES * CLK_PERIOD_NS
                    ? MET_BY_RESET : BESIDE_RESET, {where, ": ", describe(later, fall_ns, rise_ns)});
      if (later.error === 1'b1)
        after_errors[first_write][length_index]++;
      else
        after_clean[first_write][length_index]++;
      if (later.start_ns >= rise_ns + SERVED_AFTER_CYCLES * CLK_PERIOD_NS && later.error !== 1'b0)
        fail($sformatf("%s: write started %0.3f ns after rst_n rose ended with pslverr %b: %s", where,
                       later.start_ns - rise_ns, later.error, describe(later, fall_ns, rise_ns)));
    end

    // final read of ENGINE_CTRL
    record(final_read, QUIET, {where, ": final read of ENGINE_CTRL"});
    if (final_read.error !== 1'b0)
      fail($sformatf("%s: final read of ENGINE_CTRL ended with pslverr %b", where, final_read.error));
    if (write_after && later.error === 1'b0 && final_read.read_data !== later.data)
      fail($sformatf("%s: ENGINE_CTRL reads 0x%08x after the write after the reset ended cleanly (%s)",
                     where, final_read.read_data, describe(later, fall_ns, rise_ns)));
    if (write_after && later.error === 1'b1 && final_read.read_data !== CTRL_RESET)
      fail($sformatf("%s: ENGINE_CTRL reads 0x%08x after the write after the reset ended with an error (%s), %s",
                     where, final_read.read_data, describe(later, fall_ns, rise_ns),
                     $sformatf("expected 0x%08x", CTRL_RESET)));
    if (first_write && (!write_after || later.error === 1'b1)) begin
      if (first.error === 1'b1 && final_read.read_data !== CTRL_RESET)
        fail($sformatf("%s: ENGINE_CTRL reads 0x%08x after a refused write (%s), expected 0x%08x",
                       where, final_read.read_data, describe(first, fall_ns, rise_ns), CTRL_RESET));
      if (first.error === 1'b0 && final_read.read_data !== CTRL_RESET && final_read.read_data !== first_data)
        fail($sformatf("%s: ENGINE_CTRL reads 0x%08x after %s, expected 0x%08x or 0x%08x",
                       where, final_read.read_data, describe(first, fall_ns, rise_ns), CTRL_RESET, first_data));
    end
  endtask

  // Sweeps

  initial begin
    int before_index;

    repeat (20) @(posedge clk);
    #(RESET_SKEW_NS[0]) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge apb_pclk);
    apb_reset(0.0);

    // Every after offset is taken once per reset length and pass. The before
    // offset moves BEFORE_STRIDE points from one case to the next, so that
    // neighbouring after offsets meet very different first accesses.
    for (int pass = 0; pass < 2; pass++) begin
      for (int length_index = 0; length_index < LENGTHS; length_index++) begin
        for (int after_index = 0; after_index < AFTER_POINTS; after_index++) begin
          before_index = after_index * BEFORE_STRIDE % BEFORE_POINTS;
          reset_case(pass[0], length_index, RESET_SKEW_NS[after_index % SKEWS],
                     BEFORE_FIRST_NS + before_index * BEFORE_STEP_NS,
                     AFTER_FIRST_NS + after_index * AFTER_STEP_NS, 1'b1);
          apb_reset_now();
        end
        // The write before the reset is judged by the final read only where
        // no write follows it, so the write pass has these cases as well.
        if (pass == 1)
          for (before_index = 0; before_index < BEFORE_POINTS; before_index++) begin
            reset_case(1'b1, length_index, RESET_SKEW_NS[before_index % SKEWS],
                       BEFORE_FIRST_NS + before_index * BEFORE_STEP_NS, 0.0, 1'b0);
            apb_reset_now();
          end
      end
    end

    // Summary

    $display("reset cycles  first access  first: error clean  write after: error clean");
    for (int pass = 0; pass < 2; pass++)
      for (int length_index = 0; length_index < LENGTHS; length_index++)
        $display("%12d  %s  %12d %5d  %18d %5d", RESET_LENGTHS[length_index], pass ? "write CTRL" : "read ID   ",
                 first_errors[pass][length_index], first_clean[pass][length_index],
                 after_errors[pass][length_index], after_clean[pass][length_index]);
    for (int index = 0; index < CLASSES; index++)
      $display("most wait states, %s: %0d (%0d accesses)\n  first seen: %s", class_names[index],
               most_wait_states[index], class_accesses[index], worst_access[index]);
    if (failures != 0)
      $fatal(1, "APB CROSSING FAIL: %0d failed checks in %0d cases, %0d accesses", failures, cases, accesses);
    $display("APB CROSSING PASS: %0d cases, %0d accesses", cases, accesses);
    $finish;
  end

endmodule

// Scan shift through every chain of the flat lzms_top netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  // scan_in starts unknown, so that the first known bit leaves a chain after
  // exactly as many cycles as the chain has flops.
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         raw_tready;
  logic         seq_tvalid;
  logic [127:0] seq_tdata;
  logic [15:0]  seq_tkeep;
  logic         seq_tlast;
  logic [1:0]   seq_tid;

  // Functional inputs stay at 0 and both resets are held inactive, since
  // scan_en selects SI at every flop and the values are never captured.
  lzms_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .raw_tvalid  (1'b0),
    .raw_tready  (raw_tready),
    .raw_tdata   (128'd0),
    .raw_tkeep   (16'd0),
    .raw_tlast   (1'b0),
    .raw_tuser   (1'b0),
    .raw_tdest   (2'd0),
    .seq_tvalid  (seq_tvalid),
    .seq_tready  (1'b0),
    .seq_tdata   (seq_tdata),
    .seq_tkeep   (seq_tkeep),
    .seq_tlast   (seq_tlast),
    .seq_tid     (seq_tid)
  );

  // both clocks in phase at the shift period
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) apb_pclk = ~apb_pclk;

  int unsigned cycles;
  int unsigned seed;
  logic [31:0] lfsr [CHAINS];
  string shifted_in [CHAINS];
  string shifted_out [CHAINS];

  // A Galois LFSR per chain, each from its own start, so that two swapped
  // chains give different streams.
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL: no +cycles=N");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (seed + chain) + 1;
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end

    // sample at the falling edge, then drive the next bit
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {shifted_out[chain], $sformatf("%b", scan_out[chain])};
        scan_in[chain] = lfsr[chain][0];
        shifted_in[chain] = {shifted_in[chain], $sformatf("%b", lfsr[chain][0])};
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("in %0d %s", chain, shifted_in[chain]);
      $display("out %0d %s", chain, shifted_out[chain]);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule

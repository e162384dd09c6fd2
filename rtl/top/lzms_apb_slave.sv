// APB3 slave in apb_pclk. An access holds its address, direction and write
// data, raises a four-phase request to the core clock and ends once the
// synchronized acknowledge returns, with the response that the core holds.
// While the core is seen in reset, an access ends after a few cycles with an
// error, whether its request is still to be raised or already up: the wait of
// a few cycles is there because the core's alive flag arrives late after a
// reset. A request that is already up stays up, as a stale request, until the
// core answers it, which it does refused in its first cycle out of reset; no
// new request is raised before that answer has come and gone, so it is never
// taken for the answer to a later access. An access is taken in its first
// access-phase cycle, and apb_pready rises no earlier than the cycle after.
module lzms_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  input  logic        acknowledge,
  input  logic        alive,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  localparam logic [2:0] PATIENCE = 3'd4;

  state_t     state;
  logic [2:0] refused_cycles;
  logic       acknowledge_synced;
  logic       alive_synced;
  logic       capture;
  logic       pending;
  logic       issue;
  logic       waiting;
  logic       abort;
  logic       finish;
  logic       stale;
  logic       settled;

  // Both synchronizers reset to 1: after an APB reset the slave waits for the
  // true acknowledge level before it raises a request, and does not refuse an
  // access until the core is really seen in reset.
  lzms_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  lzms_sync #(.RESET_VALUE(1'b1)) u_alive_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (alive),
    .q     (alive_synced)
  );

  assign capture = state == IDLE && apb_psel && apb_penable;
  assign pending = capture || state == ISSUE;
  assign issue = pending && alive_synced && !acknowledge_synced && !stale;
  assign waiting = state == ISSUE || state == WAIT;
  assign finish = state == WAIT && acknowledge_synced;
  assign abort = waiting && !finish && !alive_synced && refused_cycles == PATIENCE;
  assign settled = stale && acknowledge_synced;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      state <= IDLE;
      request <= 1'b0;
      stale <= 1'b0;
      refused_cycles <= 3'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= abort || finish;
      apb_pslverr <= abort || (finish && response_error);
      refused_cycles <= waiting && !alive_synced ? refused_cycles + 3'd1 : 3'd0;
      if (issue)
        request <= 1'b1;
      if (finish || settled)
        request <= 1'b0;
      // An access ended while its request is up leaves that request stale
      if (abort && state == WAIT)
        stale <= 1'b1;
      else if (settled)
        stale <= 1'b0;
      case (state)
        IDLE:    state <= !capture ? IDLE : issue ? WAIT : ISSUE;
        ISSUE:   state <= abort ? DONE : issue ? WAIT : ISSUE;
        WAIT:    state <= finish || abort ? DONE : WAIT;
        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Each access raises a request of its own: none is raised while one is up,
  // stale or not, so an acknowledge always answers the access that waits for
  // it. Registers may start in any state, so nothing is judged until the APB
  // reset has been applied once.
  bit reset_seen = 1'b0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_presetn && reset_seen)
      assert (!(issue && request));
  end
`endif

  // Held request

  lzms_gated_register #(.WIDTH(43)) u_hold (
    .clk     (apb_pclk),
    .scan_en (scan_en),
    .load    (capture),
    .d       ({apb_paddr[11:2], apb_pwrite, apb_pwdata}),
    .q       ({request_address, request_write, request_data})
  );

  // Read data, taken from the core's held response once its acknowledge is seen

  lzms_gated_register #(.WIDTH(32)) u_read_data (
    .clk     (apb_pclk),
    .scan_en (scan_en),
    .load    (abort || finish),
    .d       (finish ? response_data : 32'd0),
    .q       (apb_prdata)
  );

endmodule

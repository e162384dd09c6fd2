// APB3 slave in apb_pclk. An access holds its address, direction and write
// data, raises a four-phase request to the core clock and ends once the
// synchronized acknowledge returns, with the response that the core holds.
// While the core is seen in reset, the access waits a few cycles, because the
// core's alive flag arrives late after a reset, and then ends with an error.
// An access is taken in its first access-phase cycle, and apb_pready rises
// no earlier than the cycle after.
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
  logic       abort;
  logic       finish;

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
  assign issue = pending && alive_synced && !acknowledge_synced;
  assign abort = state == ISSUE && !alive_synced && refused_cycles == PATIENCE;
  assign finish = state == WAIT && acknowledge_synced;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      state <= IDLE;
      request <= 1'b0;
      refused_cycles <= 3'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= abort || finish;
      apb_pslverr <= abort || (finish && response_error);
      refused_cycles <= state == ISSUE && !alive_synced ? refused_cycles + 3'd1 : 3'd0;
      if (issue)
        request <= 1'b1;
      if (finish)
        request <= 1'b0;
      case (state)
        IDLE:    state <= !capture ? IDLE : issue ? WAIT : ISSUE;
        ISSUE:   state <= abort ? DONE : issue ? WAIT : ISSUE;
        WAIT:    state <= finish ? DONE : WAIT;
        default: state <= IDLE;
      endcase
    end
  end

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

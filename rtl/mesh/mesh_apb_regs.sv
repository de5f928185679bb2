// APB4 register block and its crossings into the core clock.
// The APB side decodes a 12-bit byte address with no wait states and answers
// pslverr outside the map. Read data and pslverr are registered before the
// access phase and pready is a register too, so no port path runs straight
// through. BIST start and error clear reach the core as
// four-phase handshakes whose core acknowledge has no reset and always follows
// the synchronised request, so a reset of either domain alone can never make
// a request edge. Routing control, results and error flags cross as
// synchronised levels, and BIST status as a staged word that changes one bit
// at a time.
module mesh_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        test_enable,
  // The byte within a register is not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_hold,
  input  logic [31:0] bist_result,
  input  logic [23:0] error_flags,
  output logic        bist_start,
  output logic        error_clear,
  output logic [3:0]  route_adaptive
);

  localparam logic [31:0] ID_VALUE = 32'h5046_4D01;

  localparam logic [2:0] ADDR_ID          = 3'd0;
  localparam logic [2:0] ADDR_ROUTE_CTRL  = 3'd1;
  localparam logic [2:0] ADDR_BIST_CTRL   = 3'd2;
  localparam logic [2:0] ADDR_BIST_STATUS = 3'd3;
  localparam logic [2:0] ADDR_BIST_RESULT = 3'd4;
  localparam logic [2:0] ADDR_ERROR       = 3'd5;
  localparam logic [2:0] ADDR_SCRATCH     = 3'd6;
  localparam logic [2:0] ADDR_ERROR_CLEAR = 3'd7;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int FAIL = 2;
  localparam int HOLD = 3;

  logic        mapped;
  logic [2:0]  index;
  logic        access;
  logic        write;
  logic        adaptive;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_clk;
  logic        start_req;
  logic        start_ack_sync;
  logic        start_pending;
  logic        clear_req;
  logic        clear_ack_sync;
  logic        clear_pending;
  logic [3:0]  status_core;
  logic [3:0]  status_next;
  logic [3:0]  status_staged;
  logic        status_moved;
  logic [6:0]  reset_run;
  logic [3:0]  status_sync;
  logic [31:0] result_sync;
  logic [23:0] error_sync;
  logic        adaptive_sync;
  logic        adaptive_core;
  logic        start_req_sync;
  logic        start_ack;
  logic        clear_req_sync;
  logic        clear_ack;

  // decode
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        load;

  assign mapped     = apb_paddr[11:5] == 7'd0;
  assign index      = apb_paddr[4:2];
  assign access     = apb_psel && apb_penable && ready;
  assign write      = access && apb_pwrite && mapped && (apb_pstrb != 4'd0);

  // No transfer completes while the APB domain is in reset. pready follows
  // the synchronised reset through a flop, which keeps presetn off the pin in
  // test mode, where the synchroniser is bypassed.
  always_ff @(posedge pclk) begin
    ready <= apb_rst_n;
  end

  assign apb_pready  = ready;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;

  // response registered in the setup phase and in every wait state, so a
  // transfer that starts while the block is still leaving reset reads the
  // value present when it completes
  assign load = apb_psel && !(apb_penable && ready);

  always_ff @(posedge pclk) begin
    if (load) begin
      error <= !mapped;
      read_data <= read_value;
    end else if (!apb_rst_n) begin
      error <= 1'b0;
      read_data <= 32'd0;
    end
  end

  // ROUTE_CTRL
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      adaptive <= 1'b1;
    end else if (write && index == ADDR_ROUTE_CTRL) begin
      adaptive <= apb_pwdata[0];
    end
  end

  // SCRATCH
  assign scratch_write = write && index == ADDR_SCRATCH;

  pf_clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      (scratch_write || !apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!apb_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // BIST start request
  // A write while BIST is busy or while a start is still in the handshake is
  // ignored.
  assign start_pending = start_req || start_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_req <= 1'b0;
    end else if (start_ack_sync) begin
      start_req <= 1'b0;
    end else if (write && index == ADDR_BIST_CTRL && apb_pwdata[0] && !start_pending && !status_sync[0]) begin
      start_req <= 1'b1;
    end
  end

  // ERROR clear request
  assign clear_pending = clear_req || clear_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      clear_req <= 1'b0;
    end else if (clear_ack_sync) begin
      clear_req <= 1'b0;
    end else if (write && index == ADDR_ERROR_CLEAR && apb_pwdata[0] && !clear_pending) begin
      clear_req <= 1'b1;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (index)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_ROUTE_CTRL:  read_value = {31'd0, adaptive};
        ADDR_BIST_STATUS: read_value = {28'd0, status_sync};
        ADDR_BIST_RESULT: read_value = result_sync;
        ADDR_ERROR:       read_value = {8'd0, error_sync};
        ADDR_SCRATCH:     read_value = scratch;
        default:          read_value = 32'd0;
      endcase
    end
  end

  // core to APB levels
  pf_sync u_start_ack_sync (
    .clk (pclk),
    .in  (start_ack),
    .out (start_ack_sync)
  );

  pf_sync u_clear_ack_sync (
    .clk (pclk),
    .in  (clear_ack),
    .out (clear_ack_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    pf_sync u_sync (
      .clk (pclk),
      .in  (status_staged[i]),
      .out (status_sync[i])
    );
  end

  for (genvar i = 0; i < 32; i++) begin : g_result_sync
    pf_sync u_sync (
      .clk (pclk),
      .in  (bist_result[i]),
      .out (result_sync[i])
    );
  end

  for (genvar i = 0; i < 24; i++) begin : g_error_sync
    pf_sync u_sync (
      .clk (pclk),
      .in  (error_flags[i]),
      .out (error_sync[i])
    );
  end

  // APB to core
  pf_sync u_adaptive_sync (
    .clk (clk),
    .in  (adaptive),
    .out (adaptive_sync)
  );

  pf_sync u_start_req_sync (
    .clk (clk),
    .in  (start_req),
    .out (start_req_sync)
  );

  pf_sync u_clear_req_sync (
    .clk (clk),
    .in  (clear_req),
    .out (clear_req_sync)
  );

  // core acknowledges, deliberately without reset
  always_ff @(posedge clk) begin
    start_ack <= start_req_sync;
    clear_ack <= clear_req_sync;
  end

  assign bist_start  = start_req_sync && !start_ack;
  assign error_clear = clear_req_sync && !clear_ack;

  // BIST status staging
  // The controller sets done and fail and clears busy at one edge, and four
  // separate synchronisers could then read a mix of old and new bits. We move
  // the staged word one bit per step with an idle cycle between steps, in an
  // order in which every word is valid: busy rises before hold, fail (the
  // results are final by then) rises before done, and busy falls last.
  // common.sdc bounds each status path to 1,066.7 ps, so a bit launched two cycles later cannot overtake.
  assign status_core = {bist_hold, bist_fail, bist_done, bist_busy};

  always_comb begin
    status_next = status_staged;
    if (status_core[BUSY] && !status_staged[BUSY]) begin
      status_next[BUSY] = 1'b1;
    end else if (status_core[HOLD] && !status_staged[HOLD]) begin
      status_next[HOLD] = 1'b1;
    end else if (status_core[FAIL] && !status_staged[FAIL]) begin
      status_next[FAIL] = 1'b1;
    end else if (status_core[DONE] && !status_staged[DONE]) begin
      status_next[DONE] = 1'b1;
    end else if (!status_core[BUSY] && status_staged[BUSY]) begin
      status_next[BUSY] = 1'b0;
    end
  end

  // reset_run[i] is set once the core reset has been seen at i + 1 edges in a
  // row. It needs no reset of its own.
  always_ff @(posedge clk) begin
    reset_run <= {reset_run[5:0], 1'b1} & {7{!core_rst_n}};
  end

  // Done, fail and hold fall only in a core reset, which clears the staged
  // bits in that order and busy last, two cycles apart, so the word read
  // across a core reset is never torn either.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_moved <= 1'b1;
      if (reset_run[0]) begin
        status_staged[DONE] <= 1'b0;
      end
      if (reset_run[2]) begin
        status_staged[FAIL] <= 1'b0;
      end
      if (reset_run[4]) begin
        status_staged[HOLD] <= 1'b0;
      end
      if (reset_run[6]) begin
        status_staged[BUSY] <= 1'b0;
      end
    end else if (status_moved) begin
      status_moved <= 1'b0;
    end else begin
      status_moved  <= status_next != status_staged;
      status_staged <= status_next;
    end
  end

  // routing control toward the columns
  always_ff @(posedge clk) begin
    adaptive_core <= adaptive_sync;
  end

  // one kept copy per column
  for (genvar x = 0; x < 4; x++) begin : g_route
    (* keep *)
    always_ff @(posedge clk) begin
      route_adaptive[x] <= adaptive_core;
    end
  end

endmodule

// One input side: narrow input registers and FIFOs, and the data line store.
// Data beats are paired into rows of the port SRAM, written in write slots and
// read in read slots of the free-running phase, with 16 lines per VC kept as
// circular queues. Line headers and the per-line error flag live in flops,
// and the head line of each VC is copied into a register in every read slot
// so that the allocator in the following write slot works from flops.
module xp_input_port #(
  parameter int SIDE = 0,
  parameter int NARROW_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [2:0]          node_id,
  input  logic                route_adaptive,
  input  logic                link_ready,
  input  logic                write_slot,

  input  logic                rx_req_valid,
  input  logic                rx_req_vc,
  input  logic [51:0]         rx_req_flit,
  output logic [1:0]          rx_req_credit,
  input  logic                rx_snp_valid,
  input  logic                rx_snp_vc,
  input  logic [39:0]         rx_snp_flit,
  output logic [1:0]          rx_snp_credit,
  input  logic                rx_rsp_valid,
  input  logic                rx_rsp_vc,
  input  logic [27:0]         rx_rsp_flit,
  output logic [1:0]          rx_rsp_credit,
  input  logic                rx_dat_valid,
  input  logic                rx_dat_vc,
  input  logic [147:0]        rx_dat_flit,
  output logic [1:0]          rx_dat_credit,

  input  logic [1:0]          req_pop,
  output logic [1:0]          req_head_valid,
  output logic [1:0][3:0]     req_head_exit,
  output logic [1:0]          req_head_dual,
  output logic [1:0][51:0]    req_head_flit,
  input  logic [1:0]          snp_pop,
  output logic [1:0]          snp_head_valid,
  output logic [1:0][3:0]     snp_head_exit,
  output logic [1:0]          snp_head_dual,
  output logic [1:0][39:0]    snp_head_flit,
  input  logic [1:0]          rsp_pop,
  output logic [1:0]          rsp_head_valid,
  output logic [1:0][3:0]     rsp_head_exit,
  output logic [1:0]          rsp_head_dual,
  output logic [1:0][27:0]    rsp_head_flit,

  input  logic                dat_grant,
  input  logic                dat_grant_vc,
  output logic [1:0]          dat_head_valid,
  output logic [1:0][3:0]     dat_head_exit,
  output logic [1:0]          dat_head_dual,
  output logic                dat_busy,
  output logic [1:0][147:0]   dat_read_flit,

  output logic                route_error,
  output logic                frame_error,
  output logic                overflow_error,
  output logic                data_active,

  input  logic                bist_active,
  input  logic                bist_clear,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [5:0]          bist_address,
  input  logic                bist_pattern,
  input  logic                bist_invert,
  output logic                bist_fail
);

  localparam int LINES = 16;

  logic [2:0] narrow_route_error;
  logic [2:0] narrow_overflow;

  // narrow classes
  xp_narrow_input #(
    .SIDE  (SIDE),
    .WIDTH (52),
    .DEPTH (NARROW_DEPTH)
  ) u_req (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .node_id        (node_id),
    .route_adaptive (route_adaptive),
    .link_ready     (link_ready),
    .rx_valid       (rx_req_valid),
    .rx_vc          (rx_req_vc),
    .rx_flit        (rx_req_flit),
    .rx_credit      (rx_req_credit),
    .pop            (req_pop),
    .head_valid     (req_head_valid),
    .head_exit      (req_head_exit),
    .head_dual      (req_head_dual),
    .head_flit      (req_head_flit),
    .route_error    (narrow_route_error[0]),
    .overflow_error (narrow_overflow[0])
  );

  xp_narrow_input #(
    .SIDE  (SIDE),
    .WIDTH (40),
    .DEPTH (NARROW_DEPTH)
  ) u_snp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .node_id        (node_id),
    .route_adaptive (route_adaptive),
    .link_ready     (link_ready),
    .rx_valid       (rx_snp_valid),
    .rx_vc          (rx_snp_vc),
    .rx_flit        (rx_snp_flit),
    .rx_credit      (rx_snp_credit),
    .pop            (snp_pop),
    .head_valid     (snp_head_valid),
    .head_exit      (snp_head_exit),
    .head_dual      (snp_head_dual),
    .head_flit      (snp_head_flit),
    .route_error    (narrow_route_error[1]),
    .overflow_error (narrow_overflow[1])
  );

  xp_narrow_input #(
    .SIDE  (SIDE),
    .WIDTH (28),
    .DEPTH (NARROW_DEPTH)
  ) u_rsp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .node_id        (node_id),
    .route_adaptive (route_adaptive),
    .link_ready     (link_ready),
    .rx_valid       (rx_rsp_valid),
    .rx_vc          (rx_rsp_vc),
    .rx_flit        (rx_rsp_flit),
    .rx_credit      (rx_rsp_credit),
    .pop            (rsp_pop),
    .head_valid     (rsp_head_valid),
    .head_exit      (rsp_head_exit),
    .head_dual      (rsp_head_dual),
    .head_flit      (rsp_head_flit),
    .route_error    (narrow_route_error[2]),
    .overflow_error (narrow_overflow[2])
  );

  // data input register, with the drop check of a possible beat 0 made on the
  // way in
  logic         beat_valid;
  logic         beat_vc;
  logic [147:0] beat;
  logic         beat_drop;
  logic [3:0]   unused_pin_exit;
  logic         unused_pin_dual;
  logic         pin_drop;

  xp_route #(
    .SIDE (SIDE)
  ) u_pin_route (
    .node_id        (node_id),
    .route_adaptive (route_adaptive),
    .destination    (rx_dat_flit[131:128]),
    .vc             (rx_dat_vc),
    .exit_side      (unused_pin_exit),
    .dual           (unused_pin_dual),
    .drop           (pin_drop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_dat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_vc <= rx_dat_vc;
    beat <= rx_dat_flit;
    beat_drop <= pin_drop;
  end

  // line start
  logic       gathering;
  logic [1:0] position;
  logic       line_vc;
  logic [3:0] line_slot;
  logic       discard;
  logic       completed;
  logic       first_beat;
  logic       start_store;
  logic       start_drop;
  logic [1:0] start_store_vc;
  logic       gap;
  logic       open_vc;
  logic       vc_change;

  assign first_beat = ~gathering & beat_valid;
  assign start_store = first_beat & ~beat_drop;
  assign start_drop = first_beat & beat_drop;
  assign start_store_vc[0] = start_store & ~beat_vc;
  assign start_store_vc[1] = start_store & beat_vc;
  // a beat of the other VC inside a line is treated like a missing beat
  assign vc_change = beat_valid & (beat_vc != open_vc);
  assign gap = gathering & (~beat_valid | vc_change);

  // line queues
  logic [1:0][3:0]       head_slot;
  logic [1:0][LINES-1:0] head_select;
  logic [1:0][3:0]       tail_slot;
  logic [1:0][LINES-1:0] line_level;
  logic [1:0]            take_line;

  assign take_line[0] = dat_grant & ~dat_grant_vc;
  assign take_line[1] = dat_grant & dat_grant_vc;

  for (genvar v = 0; v < 2; v++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_slot[v] <= 4'd0;
        head_select[v] <= LINES'(1);
        tail_slot[v] <= 4'd0;
        line_level[v] <= '0;
      end else begin
        if (start_store_vc[v]) begin
          tail_slot[v] <= tail_slot[v] + 1'b1;
        end
        if (take_line[v]) begin
          head_slot[v] <= head_slot[v] + 1'b1;
          head_select[v] <= {head_select[v][LINES-2:0], head_select[v][LINES-1]};
        end
        if (start_store_vc[v] && !take_line[v]) begin
          line_level[v] <= {line_level[v][LINES-2:0], 1'b1};
        end else if (take_line[v] && !start_store_vc[v]) begin
          line_level[v] <= {1'b0, line_level[v][LINES-1:1]};
        end
      end
    end
  end

  // gather state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathering <= 1'b0;
      position <= 2'd0;
      completed <= 1'b0;
      discard <= 1'b0;
    end else if (first_beat) begin
      gathering <= 1'b1;
      position <= 2'd1;
      completed <= 1'b0;
      discard <= beat_drop;
    end else if (gathering) begin
      gathering <= position != 2'd3;
      position <= position + 1'b1;
      completed <= completed | gap;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      open_vc <= beat_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (start_store) begin
      line_vc <= beat_vc;
      line_slot <= tail_slot[beat_vc];
    end
  end

  // header and error flags
  logic [1:0][LINES-1:0][19:0] header;
  logic [1:0][LINES-1:0]       line_error;
  logic                        last_beat;
  logic                        last_error;

  for (genvar v = 0; v < 2; v++) begin : g_header_vc
    for (genvar k = 0; k < LINES; k++) begin : g_line
      logic        gated_clk;
      logic [19:0] value;

      pf_clock_gate u_gate (
        .clk         (clk),
        .enable      (start_store_vc[v] & (tail_slot[v] == 4'(k))),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= beat[147:128];
      end

      assign header[v][k] = value;
    end
  end

  // beat 3 error, or a line completed by the port
  assign last_beat = gathering & (position == 2'd3) & ~discard;
  assign last_error = (beat_valid & ~vc_change) ? (beat[132] | completed) : 1'b1;

  for (genvar v = 0; v < 2; v++) begin : g_error
    logic [LINES-1:0] flags;

    always_ff @(posedge clk) begin
      if (last_beat && line_vc == v[0]) begin
        flags[line_slot] <= last_error;
      end
    end

    assign line_error[v] = flags;
  end

  // pair registers
  logic [127:0] pair_low;
  logic [127:0] pair_high;
  logic         pair_low_clk;
  logic         pair_high_clk;

  pf_clock_gate u_pair_low_gate (
    .clk         (clk),
    .enable      (first_beat | (gathering & (position == 2'd2))),
    .test_enable (test_enable),
    .gated_clk   (pair_low_clk)
  );

  pf_clock_gate u_pair_high_gate (
    .clk         (clk),
    .enable      (gathering & position[0]),
    .test_enable (test_enable),
    .gated_clk   (pair_high_clk)
  );

  always_ff @(posedge pair_low_clk) begin
    pair_low <= beat[127:0];
  end

  always_ff @(posedge pair_high_clk) begin
    pair_high <= beat[127:0];
  end

  // row writes: in this write slot from the input register, else in the next
  // write slot from the pair registers
  logic row_due;
  logic write_now;
  logic pending;
  logic pending_row;

  assign row_due = gathering & position[0] & ~discard;
  assign write_now = row_due & write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= row_due & ~write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (row_due) begin
      pending_row <= position[1];
    end
  end

  // Head line of each VC, refreshed in read slots. A grant in a write slot
  // moves the valid flag and the exit on to the next line at once, because
  // the agent-output priority reads them in the read slot that follows.
  logic [1:0]       head_valid;
  logic [1:0][19:0] head_header;
  logic [1:0]       head_load_valid;
  logic [1:0][19:0] head_load_header;
  logic [1:0][3:0]  head_load_exit;
  logic [1:0]       head_load_dual;

  for (genvar v = 0; v < 2; v++) begin : g_head
    logic        queued;
    logic [19:0] queued_header;
    logic        next_valid;
    logic [19:0] next_header;
    logic [3:0]  next_destination;
    logic [3:0]  next_exit;
    logic        next_dual;
    logic        header_clk;
    logic        exit_clk;
    logic        unused_drop;
    logic        unused_next_drop;
    logic [19:0] header_value;
    logic [3:0]  exit_value;
    logic        dual_value;

    // one-hot reads of the header bank, head line and the one after it
    always_comb begin
      queued_header = '0;
      next_header = '0;
      for (int k = 0; k < LINES; k++) begin
        queued_header = queued_header | (header[v][k] & {20{head_select[v][k]}});
        next_header = next_header | (header[v][k] & {20{head_select[v][(k + LINES - 1) % LINES]}});
      end
    end

    assign next_destination = next_header[3:0];

    assign queued = line_level[v][0];
    assign head_load_valid[v] = queued | start_store_vc[v];
    assign head_load_header[v] = queued ? queued_header : beat[147:128];

    xp_route #(
      .SIDE (SIDE)
    ) u_head_route (
      .node_id        (node_id),
      .route_adaptive (route_adaptive),
      .destination    (head_load_header[v][3:0]),
      .vc             (v[0]),
      .exit_side      (head_load_exit[v]),
      .dual           (head_load_dual[v]),
      .drop           (unused_drop)
    );

    // next line after a grant: the second queued line. A line whose beat 0
    // is in the input register in the grant cycle has no row 0 written yet;
    // the read-slot load after the grant makes it the head a cycle later.
    assign next_valid = line_level[v][1];

    xp_route #(
      .SIDE (SIDE)
    ) u_next_route (
      .node_id        (node_id),
      .route_adaptive (route_adaptive),
      .destination    (next_destination),
      .vc             (v[0]),
      .exit_side      (next_exit),
      .dual           (next_dual),
      .drop           (unused_next_drop)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[v] <= 1'b0;
      end else if (!write_slot) begin
        head_valid[v] <= head_load_valid[v];
      end else if (take_line[v]) begin
        head_valid[v] <= next_valid;
      end
    end

    pf_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (~write_slot),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_value <= head_load_header[v];
    end

    pf_clock_gate u_exit_gate (
      .clk         (clk),
      .enable      (~write_slot | take_line[v]),
      .test_enable (test_enable),
      .gated_clk   (exit_clk)
    );

    always_ff @(posedge exit_clk) begin
      exit_value <= write_slot ? next_exit : head_load_exit[v];
      dual_value <= write_slot ? next_dual : head_load_dual[v];
    end

    assign head_header[v] = header_value;
    assign dat_head_exit[v] = exit_value;
    assign dat_head_dual[v] = dual_value;
  end

  assign dat_head_valid = head_valid;

  // line read: row 0 at g+1, row 1 at g+3, beats to the crossbar at g+2..g+5
  logic [5:1]  read_stage;
  logic        read_vc;
  logic [3:0]  read_slot;
  logic [19:0] read_header;
  logic        read_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[4:1], dat_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (dat_grant) begin
      read_vc <= dat_grant_vc;
      read_slot <= head_slot[dat_grant_vc];
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      read_header <= read_vc ? head_header[1] : head_header[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[3]) begin
      read_error <= read_vc ? line_error[1][read_slot] : line_error[0][read_slot];
    end
  end

  assign dat_busy = read_stage[2];

  // SRAM port
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;
  logic         read_now;

  assign read_now = ~write_slot & (read_stage[1] | read_stage[3]);
  assign sram_write = write_now | pending;
  assign sram_enable = sram_write | read_now;
  assign sram_address = write_slot ? {line_vc, line_slot, pending ? pending_row : position[1]}
                                   : {read_vc, read_slot, read_stage[3]};
  assign sram_write_data = {pending ? pair_high : beat[127:0], pair_low};

  xp_sram_collar u_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (sram_enable),
    .write        (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_invert  (bist_invert),
    .fail         (bist_fail)
  );

  // Both halves of the row go to the crossbar and the output picks one. Beats 1
  // and 3 are taken a cycle after the read, during a write slot, so this
  // relies on the macro holding its read data while it writes. Beat 3 carries
  // the line error in header bit 4.
  logic [19:0] read_header_out;

  assign read_header_out = {read_header[19:5], read_stage[5] ? read_error : read_header[4], read_header[3:0]};
  assign dat_read_flit[0] = {read_header_out, sram_read_data[127:0]};
  assign dat_read_flit[1] = {read_header_out, sram_read_data[255:128]};

  // line credits
  for (genvar v = 0; v < 2; v++) begin : g_credit
    xp_credit_return #(
      .DEPTH (LINES)
    ) u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .link_ready    (link_ready),
      .held          (line_level[v]),
      .arrive        (first_beat & (beat_vc == v[0])),
      .drop          (start_drop & (beat_vc == v[0])),
      .release_entry (take_line[v]),
      .credit        (rx_dat_credit[v])
    );
  end

  // errors and activity
  assign route_error = (|narrow_route_error) | start_drop;
  assign frame_error = gap & ~completed & ~discard;

  // beat 0 of a line sent without credit finds its VC full
  logic [1:0] line_overflow;

  assign line_overflow[0] = start_store_vc[0] & line_level[0][LINES-1] & ~take_line[0];
  assign line_overflow[1] = start_store_vc[1] & line_level[1][LINES-1] & ~take_line[1];
  assign overflow_error = (|narrow_overflow) | (|line_overflow);

  assign data_active = beat_valid | gathering | pending | (|read_stage);

endmodule

// Memory BIST controller for the 32 SRAM macros of the mesh.
// A start (rising edge of the synchronised mbist_en pin, or the APB request)
// holds every crosspoint's links, waits for the partitions to drain, then hands
// the SRAMs to the collars and broadcasts March C- followed by a checkerboard
// test, one command per cycle. Commands go out and fail bits come back through
// register pipelines of equal depth for every crosspoint. Links stay held until
// the next core reset, because BIST leaves test patterns in the SRAMs.
module mesh_mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mbist_en,
  input  logic            apb_start,
  input  logic [7:0]      xp_idle,
  input  logic [31:0]     xp_fail,
  output logic [7:0]      xp_hold,
  output logic [7:0]      xp_active,
  output logic [7:0]      xp_valid,
  output logic [7:0]      xp_write,
  output logic [7:0][5:0] xp_addr,
  output logic [7:0]      xp_pattern,
  output logic [7:0]      xp_invert,
  output logic            mbist_done,
  output logic            mbist_fail,
  output logic            busy,
  output logic            hold,
  output logic [31:0]     result
);

  // The drain wait covers the hold pipeline, lines that a partner starts
  // before it sees tx_ready low, and the idle pipeline, with margin.
  localparam int DRAIN_CYCLES  = 32;
  localparam int SETTLE_CYCLES = 4;

  // After the last command a crosspoint has 12 cycles from the command at its
  // pins to the fail bit at its pins. The collar's read and compare need three.
  localparam int FLUSH_CYCLES  = 16;

  localparam logic [3:0] LAST_ELEMENT = 4'd9;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    RUN,
    FLUSH,
    DONE
  } state_t;

  typedef struct packed {
    logic       hold;
    logic       active;
    logic       valid;
    logic       write;
    logic       pattern;
    logic       invert;
    logic [5:0] addr;
  } command_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       enable_sync;
  logic       enable_last;
  logic       start;
  logic [3:0] element;
  logic [5:0] address;
  logic       second;
  logic       two_ops;
  logic       down;
  logic       last_address;
  command_t   command;
  command_t   command_q;
  command_t   half_q [2];
  command_t   column_q [4];
  logic [3:0] column_idle;
  logic       all_idle;
  logic [7:0] column_fail [4];

  // start
  // enable_last resets low, so mbist_en held high through a core reset starts
  // a new run when the reset ends.
  pf_sync u_enable_sync (
    .clk (clk),
    .in  (mbist_en),
    .out (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= enable_sync;
    end
  end

  assign start = (enable_sync && !enable_last) || apb_start;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            wait_count <= 5'd0;
          end
        end
        DRAIN: begin
          if (wait_count != 5'(DRAIN_CYCLES - 1)) begin
            wait_count <= wait_count + 5'd1;
          end else if (all_idle) begin
            state      <= SETTLE;
            wait_count <= 5'd0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
            state <= RUN;
          end
        end
        RUN: begin
          wait_count <= 5'd0;
          if (element == LAST_ELEMENT && last_address) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(FLUSH_CYCLES - 1)) begin
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // element, address, operation
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0), 6 up(w cb), 7 up(r cb), 8 up(w ~cb), 9 up(r ~cb).
  assign two_ops      = (element >= 4'd1) && (element <= 4'd4);
  assign down         = (element == 4'd3) || (element == 4'd4);
  assign last_address = (address == 6'd63) && (!two_ops || second);

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      element <= 4'd0;
      address <= 6'd0;
      second  <= 1'b0;
    end else if (two_ops && !second) begin
      second <= 1'b1;
    end else begin
      second  <= 1'b0;
      address <= address + 6'd1;
      if (address == 6'd63) begin
        element <= element + 4'd1;
      end
    end
  end

  // command decode
  always_comb begin
    command.hold    = state != IDLE;
    command.active  = (state == SETTLE) || (state == RUN) || (state == FLUSH) || (state == DONE);
    command.valid   = state == RUN;
    command.write   = (element == 4'd0) || (element == 4'd6) || (element == 4'd8) || (two_ops && second);
    command.pattern = element >= 4'd6;
    command.addr    = down ? ~address : address;
    case (element)
      4'd1:    command.invert = second;
      4'd2:    command.invert = !second;
      4'd3:    command.invert = second;
      4'd4:    command.invert = !second;
      4'd8:    command.invert = 1'b1;
      4'd9:    command.invert = 1'b1;
      default: command.invert = 1'b0;
    endcase
  end

  // broadcast pipeline: controller, half, column
  // Only the first stage is reset. The later stages flush to its reset value
  // within the reset, which is longer than the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= command;
    end
  end

  // Each copy is a kept flop of its own, or synthesis merges the equal
  // copies back into one register for the whole die.
  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      half_q[half] <= command_q;
    end
  end

  for (genvar x = 0; x < 4; x++) begin : g_broadcast
    (* keep *)
    always_ff @(posedge clk) begin
      column_q[x] <= half_q[x / 2];
    end
  end

  // Each node reads its column's command through a local copy, because
  // Icarus cannot select a member of one element of a struct array.
  for (genvar n = 0; n < 8; n++) begin : g_node
    command_t column;
    assign column        = column_q[n % 4];
    assign xp_hold[n]    = column.hold;
    assign xp_active[n]  = column.active;
    assign xp_valid[n]   = column.valid;
    assign xp_write[n]   = column.write;
    assign xp_addr[n]    = column.addr;
    assign xp_pattern[n] = column.pattern;
    assign xp_invert[n]  = column.invert;
  end

  // idle and fail return: column, central
  for (genvar x = 0; x < 4; x++) begin : g_column
    always_ff @(posedge clk) begin
      column_idle[x] <= xp_idle[x] && xp_idle[x + 4];
      column_fail[x] <= {xp_fail[4 * x + 19 -: 4], xp_fail[4 * x + 3 -: 4]};
    end
  end

  always_ff @(posedge clk) begin
    all_idle <= &column_idle;
    for (int x = 0; x < 4; x++) begin
      result[4 * x +: 4]      <= column_fail[x][3:0];
      result[4 * x + 16 +: 4] <= column_fail[x][7:4];
    end
  end

  // pins and status
  // Status leaves through synchronisers, so every bit comes straight from a
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      busy       <= 1'b0;
    end else begin
      mbist_done <= state == DONE;
      mbist_fail <= (state == DONE) && (result != 32'd0);
      busy       <= (state != IDLE) && (state != DONE);
    end
  end

  assign hold = command_q.hold;

endmodule

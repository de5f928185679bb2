// Four-entry flit FIFO of the inbound relay, one per class and VC
module mesh_relay_fifo #(
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_flit,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [3:0]       write_enable;
  logic [3:0]       entry_clk;
  logic [WIDTH-1:0] entry [4];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // entries, one clock gate each
  // A write fills the free entry at the write pointer, and only a push with
  // it moves the pointer on and keeps the flit.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign write_enable[i] = write && (write_pointer == 2'(i));

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_flit;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];

endmodule

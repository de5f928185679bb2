// Transmit credit counter for one class and VC, kept as a thermometer code.
// Bit k is set when more than k credits are held, so a credit or a grant is a
// one-place shift and the late grant only selects between two shifted values.
module xp_credit_counter #(
  parameter int MAXIMUM = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               partner_ready,
  input  logic               credit_in,
  input  logic               take,
  output logic [MAXIMUM-1:0] level,
  output logic               increment,
  output logic               available,
  output logic               overflow
);

  logic               full;
  logic               credit;
  logic [MAXIMUM-1:0] level_up;
  logic [MAXIMUM-1:0] level_down;

  // A credit at a full counter still fits when a grant takes one in the same
  // cycle, so only the untaken case overflows.
  assign full = level[MAXIMUM-1];
  assign credit = partner_ready & credit_in;
  assign increment = credit & (~full | take);
  assign overflow = credit & full & ~take;

  // No grant from the first cycle in which the partner's ready is seen low.
  assign available = level[0] & partner_ready;

  // both results ready before the grant arrives
  assign level_up = (credit & ~full) ? {level[MAXIMUM-2:0], 1'b1} : level;
  assign level_down = credit ? level : {1'b0, level[MAXIMUM-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || !partner_ready) begin
      level <= '0;
    end else begin
      level <= take ? level_down : level_up;
    end
  end

endmodule

// Stand-in for rtl/common/pf_sync.sv with wire skew and an unresolved first stage
module pf_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  import status_skew_pkg::*;

  string   path;
  integer  draw;
  int      delay_ps;
  logic    arrived;
  logic    present;
  logic    previous;
  realtime arrival;
  logic    stage1;
  logic    stage2;

  // delay per instance and phase
  // The stream is seeded from the instance path, so the synchronisers differ
  // from each other and a run repeats exactly for one seed. The testbench
  // moves to a new phase only while the inputs are steady, which is also
  // where the arrived value is brought in line with the input.
  always @(phase) begin
    if (path.len() == 0) begin
      path = $sformatf("%m");
      draw = seed;
      for (int i = 0; i < path.len(); i++) begin
        draw = draw * 31 + path[i];
      end
    end
    delay_ps = $unsigned($random(draw)) % (skew_ps + 1);
    arrived  = in;
  end

  // transport delay
  always @(in) begin
    arrived <= #(delay_ps) in;
  end

  always @(arrived) begin
    previous = present;
    present  = arrived;
    arrival  = $realtime;
  end

  // first stage
  // An arrival inside the window before the edge resolves either way.
  always @(posedge clk) begin
    if ($realtime - arrival < window_ps && ($random(draw) & 1)) begin
      stage1 <= previous;
    end else begin
      stage1 <= present;
    end
    stage2 <= stage1;
  end

  assign out = stage2;

endmodule

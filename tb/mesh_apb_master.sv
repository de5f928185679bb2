// APB4 requester on pclk
module mesh_apb_master
  import mesh_tb_pkg::*;
(
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer waits at most this long in its access phase, which covers an
  // access held off by a register block that is still leaving reset.
  localparam int WAIT_LIMIT = 32;

  int wait_states;

  // pwdata of reads, random unless fixed by the test
  bit read_pwdata_fixed = 1'b0;
  logic [31:0] read_pwdata = '0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    wait_states = 0;
  end

  // With start_now set the setup phase begins in the current pclk cycle, so the
  // caller must be at a pclk edge.
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                          input bit start_now = 1'b0);
    int waited = 0;
    if (!start_now) begin
      @(posedge pclk);
    end
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? write_data : (read_pwdata_fixed ? read_pwdata : $urandom);
    pstrb <= write ? strobe : 4'b0000;
    pprot <= 3'($urandom);
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    wait_states = waited;
    psel <= 1'b0;
    penable <= 1'b0;
    if (!pready) begin
      bench_error($sformatf("APB %s of 0x%03h got no pready in %0d cycles", write ? "write" : "read",
                            address, WAIT_LIMIT));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input bit expect_error = 1'b0, input bit start_now = 1'b0);
    logic [31:0] unused;
    bit error;
    transfer(address, 1'b1, data, strobe, unused, error, start_now);
    if (error != expect_error) begin
      bench_error($sformatf("APB write of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                      input bit start_now = 1'b0);
    bit error;
    transfer(address, 1'b0, '0, 4'h0, data, error, start_now);
    if (error != expect_error) begin
      bench_error($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input bit start_now = 1'b0);
    logic [31:0] data;
    read(address, data, 1'b0, start_now);
    if ((data & mask) != (expected & mask)) begin
      bench_error($sformatf("APB %s at 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address,
                            data, expected, mask));
    end
  endtask

endmodule

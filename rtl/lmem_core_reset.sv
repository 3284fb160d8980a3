// Core-domain reset, synchronous in assertion and release, and port open
module lmem_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic port_open
);

  logic sample1;
  logic sample2;
  logic delay1;
  logic delay2;
  logic open1;
  logic open2;

  // sample and delay chain
  always_ff @(posedge clk) begin
    sample1 <= rst_n;
    sample2 <= sample1;
    delay1  <= sample2;
    delay2  <= delay1;
  end

  assign core_rst_n = scan_mode ? rst_n : delay2;

  // port open
  // open2 also looks at sample2 so that the ports close one edge before the
  // rest of the core goes into reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open1 <= 1'b0;
      open2 <= 1'b0;
    end else begin
      open1 <= sample2;
      open2 <= open1 & sample2;
    end
  end

  assign port_open = open2;

endmodule

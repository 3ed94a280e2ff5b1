// ----------------------------------------------------------------------
// acc_strobed_register.sv
// Configuration field with one clock gate per byte
// ----------------------------------------------------------------------

module acc_strobed_register #(
  parameter int               WIDTH   = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic                     aclk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic [(WIDTH+7)/8-1:0]   strobe,
  input  logic [WIDTH-1:0]         data,
  output logic [WIDTH-1:0]         value
);

  // Each byte is clocked only when it is written, so the flops need no
  // hold path. The gates also open during reset to load the default.
  for (genvar b = 0; b < (WIDTH + 7) / 8; b++) begin : g_byte
    localparam int LOW  = 8 * b;
    localparam int HIGH = (8 * b + 7 < WIDTH) ? 8 * b + 7 : WIDTH - 1;

    logic                byte_clk;
    logic [HIGH:LOW]     byte_value;

    acc_clock_gate u_gate (
      .clk       (aclk),
      .enable    ((write && strobe[b]) || reset),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (reset) begin
        byte_value <= DEFAULT[HIGH:LOW];
      end else begin
        byte_value <= data[HIGH:LOW];
      end
    end

    assign value[HIGH:LOW] = byte_value;
  end

endmodule

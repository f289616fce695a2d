// Two-entry skid buffer
module rbs_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // One pair of clock gates serves each 32 bits of data, so that every gate clocks
  // few registers and its clock arrives close to theirs. A single gate for a wide
  // skid stood up to 230 ps ahead of its registers, which the enables from the port
  // inputs could not meet at 833 ps.
  localparam int GATE_BITS = 32;
  localparam int GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  // Gate both handshake outputs with the reset, so that no transfer happens in a reset cycle.
  assign in_ready = ~spare_valid & ~rst;
  assign out_valid = main_valid & ~rst;

  assign take = in_valid & in_ready;
  assign advance = out_ready | ~main_valid;

  // main entry drives the output
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid | take;
    end
  end

  // spare entry holds the word taken while the output stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // The data registers are clock gated, so that out_ready and in_valid reach the gate
  // enables and two flags instead of the enable of every data bit.
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    localparam int LOW = g * GATE_BITS;
    localparam int HIGH = (LOW + GATE_BITS < WIDTH) ? LOW + GATE_BITS - 1 : WIDTH - 1;

    logic main_clk;
    logic spare_clk;

    rbs_clock_gate u_gate_main (
      .clk(clk),
      .enable(advance | rst),
      .test_enable(test_enable),
      .gated_clk(main_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data[HIGH:LOW] <= spare_valid ? spare_data[HIGH:LOW] : in_data[HIGH:LOW];
    end

    // The spare entry loads whenever it is empty and the output stalls, whether or not a
    // word comes, so that in_valid reaches no gate enable. A word loaded without a take
    // is never read, because spare_valid stays low.
    rbs_clock_gate u_gate_spare (
      .clk(clk),
      .enable((~spare_valid & ~advance) | rst),
      .test_enable(test_enable),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data[HIGH:LOW] <= in_data[HIGH:LOW];
    end
  end

endmodule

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

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             main_clk;
  logic             spare_clk;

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

  // The data registers are clock gated, so that out_ready and in_valid reach two gate enables
  // and two flags instead of the enable of every data bit.
  rbs_clock_gate u_gate_main (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(test_enable),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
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

  rbs_clock_gate u_gate_spare (
    .clk(clk),
    .enable((take & ~advance) | rst),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule

// Two-entry skid buffer
module rbs_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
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

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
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

  always_ff @(posedge clk) begin
    if (take && !advance) begin
      spare_data <= in_data;
    end
  end

endmodule

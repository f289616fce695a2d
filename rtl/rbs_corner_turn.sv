// Corner-turn
module rbs_corner_turn
  import rbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_mode,
  input  logic                        start,
  input  logic                        row_valid,
  input  logic [2*RECORD_SAMPLES-1:0] row_data,
  output logic                        row_take,
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [2*RECORD_SAMPLES-1:0] out_data,
  output logic [9:0]                  out_tag,
  output logic                        out_last
);

  localparam int N = RECORD_SAMPLES;

  typedef logic [N-1:0][N-1:0] cells_t;

  // Shift one place down (new row into row 0) or across (new row into column 0).
  // The border takes the row reversed, so that the far edge leaves bit 0 first.
  function automatic cells_t shifted(input cells_t cells, input logic [N-1:0] row, input logic downward);
    cells_t next;
    if (downward) begin
      for (int c = 0; c < N; c++) begin
        next[0][c] = row[N-1-c];
      end
      for (int r = 1; r < N; r++) begin
        next[r] = cells[r-1];
      end
    end else begin
      for (int r = 0; r < N; r++) begin
        next[r] = {cells[r][N-2:0], row[N-1-r]};
      end
    end
    return next;
  endfunction

  // The far row leaves a downward period and the far column an across period,
  // each holding sample s of the old block in its place N-1-s.
  function automatic logic [N-1:0] record(input cells_t cells, input logic downward);
    logic [N-1:0] samples;
    for (int s = 0; s < N; s++) begin
      samples[s] = downward ? cells[N-1][N-1-s] : cells[N-1-s][N-1];
    end
    return samples;
  endfunction

  logic       running;
  logic [5:0] period;
  logic [4:0] bit_index;
  logic       first_period;
  logic       last_period;
  logic       downward;
  logic       shift;
  logic [4:0] block;

  // period and bit counters
  // The first and last period have flags of their own, because period[0] also
  // selects the direction of every cell and is slow to reach.
  assign downward = period[0];
  assign shift = running & (row_valid | last_period) & (out_ready | first_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      period <= 6'd0;
      bit_index <= 5'd0;
      first_period <= 1'b1;
      last_period <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      period <= 6'd0;
      bit_index <= 5'd0;
      first_period <= 1'b1;
      last_period <= 1'b0;
    end else if (shift) begin
      bit_index <= bit_index + 5'd1;
      if (bit_index == 5'(N - 1)) begin
        period <= period + 6'd1;
        first_period <= 1'b0;
        last_period <= (period == 6'(BLOCKS_PER_HALF - 1));
      end
      if (out_last) begin
        running <= 1'b0;
      end
    end
  end

  // row and record handshakes
  assign row_take = shift & ~last_period;
  assign out_valid = shift & ~first_period;
  assign out_last = last_period & (bit_index == 5'(N - 1));

  // tag of the block leaving
  assign block = 5'(period - 6'd1);
  assign out_tag = {block, bit_index};

  // register arrays
  cells_t even_cells;
  cells_t odd_cells;
  logic   even_clk;
  logic   odd_clk;

  rbs_clock_gate u_gate_even (
    .clk(clk),
    .enable(shift | rst),
    .test_enable(scan_mode),
    .gated_clk(even_clk)
  );

  rbs_clock_gate u_gate_odd (
    .clk(clk),
    .enable(shift | rst),
    .test_enable(scan_mode),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_cells <= shifted(even_cells, row_data[N-1:0], downward);
  end

  always_ff @(posedge odd_clk) begin
    odd_cells <= shifted(odd_cells, row_data[2*N-1:N], downward);
  end

  assign out_data = {record(odd_cells, downward), record(even_cells, downward)};

endmodule

// Drain control
module rbs_drain_ctl
  import rbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             cap_drain,
  input  logic                             cap_half,
  input  logic [5:0]                       cap_drain_steps,
  output logic [7:0]                       drain_read,
  output logic [7:0]                       drain_addr,
  input  logic [7:0][2*LANE_WIDTH-1:0]     sram_rdata,
  output logic                             row_valid,
  output logic [2*LANE_WIDTH-1:0]          row_data,
  input  logic                             row_take,
  input  logic                             rec_valid,
  input  logic                             rec_ready,
  input  logic                             rec_last,
  output logic                             busy
);

  localparam int QUEUE_ROWS = 4;

  logic                        reading;
  logic [9:0]                  read_index;
  logic                        drain_half;
  logic [5:0]                  valid_steps;
  logic [2:0]                  reserved;
  logic                        fetch;
  logic [2:0]                  read_sram;

  // read sequence
  // The index runs {block, step}, so one block's 32 rows are read in step order.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_index <= 10'd0;
    end else if (cap_drain) begin
      reading <= 1'b1;
      read_index <= 10'd0;
    end else if (fetch) begin
      read_index <= read_index + 10'd1;
      if (&read_index) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_drain) begin
      drain_half <= ~cap_half;
      valid_steps <= cap_drain_steps;
    end
  end

  // queue credits
  // A row holds its place from the read until the corner-turn takes it, so a read
  // starts only when the SRAM, the stage and the queue together leave room.
  assign fetch = reading & (~reserved[2] | row_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'b0, fetch} - {2'b0, row_take};
    end
  end

  // SRAM read
  assign read_sram = {drain_half, read_index[9:8]};
  assign drain_addr = {read_index[4:0], read_index[7:5]};

  always_comb begin
    drain_read = 8'd0;
    drain_read[read_sram] = fetch;
  end

  // read data stage
  logic                        read_pending;
  logic [2:0]                  pending_sram;
  logic                        pending_zero;
  logic                        stage_valid;
  logic [2*LANE_WIDTH-1:0]     stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      read_pending <= fetch;
      stage_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_sram <= read_sram;
    pending_zero <= ({1'b0, read_index[4:0]} >= valid_steps);
    stage_data <= pending_zero ? '0 : sram_rdata[pending_sram];
  end

  // row queue
  logic [QUEUE_ROWS-1:0][2*LANE_WIDTH-1:0] queue_rows;
  logic [1:0]                              write_slot;
  logic [1:0]                              read_slot;
  logic [2:0]                              queue_count;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_rows[write_slot] <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      write_slot <= write_slot + {1'b0, stage_valid};
      read_slot <= read_slot + {1'b0, row_take};
      queue_count <= queue_count + {2'b0, stage_valid} - {2'b0, row_take};
    end
  end

  assign row_valid = (queue_count != 3'd0);
  assign row_data = queue_rows[read_slot];

  // drain flag
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (cap_drain) begin
      busy <= 1'b1;
    end else if (rec_valid && rec_ready && rec_last) begin
      busy <= 1'b0;
    end
  end

  // queue invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(stage_valid && !row_take && queue_count == 3'(QUEUE_ROWS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(row_take && queue_count == 3'd0));

endmodule

// Mapping table lookup
module rbs_map_lookup
  import rbs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   drain_start,
  input  logic [SLICES-1:0]                      entry_release,
  input  logic [SLICES-1:0][4:0]                 entry_block,
  output logic [SLICES-1:0][1:0]                 entry_valid,
  output logic [SLICES-1:0][1:0][LANE_WIDTH-1:0] entry_even_mask,
  output logic [SLICES-1:0][1:0][LANE_WIDTH-1:0] entry_odd_mask,
  output logic [SLICES-1:0][1:0][ID_WIDTH-1:0]   entry_base,
  input  logic                                   cfg_high_req,
  input  logic                                   cfg_table_req,
  input  logic                                   cfg_we,
  input  logic [7:0]                             cfg_index,
  input  logic [31:0]                            cfg_wdata,
  output logic                                   cfg_ack,
  output logic [31:0]                            cfg_rdata
);

  // hold one entry set for each lane and block parity
  localparam int SETS = 2 * SLICES;
  localparam int SET_INDEX_WIDTH = $clog2(SETS);

  logic [SETS-1:0]       set_pending;
  logic [SETS-1:0]       set_valid;
  logic [4:0]            set_block [SETS];
  logic [LANE_WIDTH-1:0] set_even_mask [SETS];
  logic [LANE_WIDTH-1:0] set_odd_mask [SETS];
  logic [ID_WIDTH-1:0]   set_base [SETS];

  logic                       fetch_start;
  logic [SET_INDEX_WIDTH-1:0] fetch_set;
  logic                       fetch_odd;
  logic [6:0]                 reading_addr;
  logic [SET_INDEX_WIDTH-1:0] reading_set;
  logic                       even_return;
  logic                       odd_return;
  logic [SET_INDEX_WIDTH-1:0] odd_return_set;

  logic        cfg_issue;
  logic        cfg_in_flight;
  logic [31:0] map_high;

  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [63:0] map_rdata;

  // request fetches at drain start and after each block
  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam int LANE = set / 2;
    localparam int PARITY = set % 2;

    always_ff @(posedge clk) begin
      if (rst) begin
        set_pending[set] <= 1'b0;
        set_valid[set] <= 1'b0;
        set_block[set] <= '0;
      end else if (drain_start) begin
        set_pending[set] <= 1'b1;
        set_valid[set] <= 1'b0;
        set_block[set] <= 5'(PARITY);
      end else begin
        if (entry_release[LANE] && entry_block[LANE][0] == 1'(PARITY)) begin
          set_valid[set] <= 1'b0;
          if (entry_block[LANE] < 5'(BLOCKS_PER_HALF - 2)) begin
            set_pending[set] <= 1'b1;
            set_block[set] <= entry_block[LANE] + 5'd2;
          end
        end
        if (fetch_start && fetch_set == SET_INDEX_WIDTH'(set)) begin
          set_pending[set] <= 1'b0;
        end

        // A fetch that was overtaken by a new request leaves the set invalid for the new one.
        if (odd_return && odd_return_set == SET_INDEX_WIDTH'(set)) begin
          set_valid[set] <= ~set_pending[set];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (even_return && reading_set == SET_INDEX_WIDTH'(set)) begin
        set_even_mask[set] <= map_rdata[LANE_WIDTH-1:0];
        set_base[set] <= map_rdata[32 +: ID_WIDTH];
      end
      if (odd_return && odd_return_set == SET_INDEX_WIDTH'(set)) begin
        set_odd_mask[set] <= map_rdata[LANE_WIDTH-1:0];
      end
    end

    assign entry_valid[LANE][PARITY] = set_valid[set];
    assign entry_even_mask[LANE][PARITY] = set_even_mask[set];
    assign entry_odd_mask[LANE][PARITY] = set_odd_mask[set];
    assign entry_base[LANE][PARITY] = set_base[set];
  end

  // pick the lowest pending set
  always_comb begin
    fetch_set = '0;
    for (int set = SETS - 1; set >= 0; set--) begin
      if (set_pending[set]) begin
        fetch_set = SET_INDEX_WIDTH'(set);
      end
    end
  end

  assign fetch_start = ~fetch_odd & (|set_pending);

  // read the even entry, then the odd one
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_odd <= 1'b0;
      even_return <= 1'b0;
      odd_return <= 1'b0;
    end else begin
      fetch_odd <= fetch_start;
      even_return <= fetch_start;
      odd_return <= fetch_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      reading_addr <= {2'(fetch_set / 2), set_block[fetch_set]};
      reading_set <= fetch_set;
    end
    odd_return_set <= reading_set;
  end

  // give configuration a cycle with no prefetch
  assign cfg_issue = cfg_table_req & ~cfg_in_flight & ~fetch_start & ~fetch_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_in_flight <= 1'b0;
    end else begin
      cfg_in_flight <= cfg_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_high <= '0;
    end else if (cfg_high_req && cfg_we) begin
      map_high <= cfg_wdata;
    end else if (cfg_in_flight && !cfg_we) begin
      map_high <= map_rdata[63:32];
    end
  end

  assign cfg_ack = cfg_high_req | cfg_in_flight;

  always_comb begin
    cfg_rdata = '0;
    if (cfg_high_req && !cfg_we) begin
      cfg_rdata = map_high;
    end else if (cfg_in_flight && !cfg_we) begin
      cfg_rdata = map_rdata[31:0];
    end
  end

  // drive the mapping table
  assign map_ce = fetch_start | fetch_odd | cfg_issue;
  assign map_we = cfg_issue & cfg_we;

  always_comb begin
    if (fetch_start) begin
      map_addr = {2'(fetch_set / 2), set_block[fetch_set], 1'b0};
    end else if (fetch_odd) begin
      map_addr = {reading_addr, 1'b1};
    end else begin
      map_addr = cfg_index;
    end
  end

  rbs_sram_256x64 u_map (
    .clk(clk),
    .ce(map_ce),
    .we(map_we),
    .addr(map_addr),
    .wdata({map_high, cfg_wdata}),
    .rdata(map_rdata)
  );

  // check invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cfg_high_req && cfg_table_req));

endmodule

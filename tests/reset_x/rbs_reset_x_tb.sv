// Reset from an unknown state
`timescale 1ns/1ps

module rbs_reset_x_tb;
  import rbs_pkg::*;

  localparam real CORE_PERIOD = 0.938;
  localparam real STEP_PERIOD = 4.0;
  localparam real STEP_OFFSET = 0.3;
  localparam int  CORE_RESET_EDGES = 32;
  localparam int  STEP_RESET_EDGES = 4;
  localparam int  SYNC_EDGES = 3;
  localparam int  CORE_CHECK_EDGES = 256;
  localparam int  CONTROLS = 6;

  logic                          core_clk;
  logic                          step_clk;
  logic                          core_rst_n;
  logic                          step_rst_n;
  logic [LANES-1:0]              lane_valid;
  logic [LANES*LANE_WIDTH-1:0]   lane_data;
  logic [LANES-1:0]              lane_ready;
  logic                          trace_valid;
  logic [TRACE_ADDR_WIDTH-1:0]   trace_addr;
  logic [BEAT_RECORDS-1:0]       trace_strb;
  logic [BEAT_WIDTH-1:0]         trace_data;
  logic                          trace_ready;
  logic                          cfg_in_valid;
  logic [31:0]                   cfg_in_data;
  logic                          cfg_in_ready;
  logic                          cfg_out_valid;
  logic [31:0]                   cfg_out_data;
  logic                          cfg_out_ready;
  logic                          host_in_valid;
  logic [BEAT_WIDTH-1:0]         host_in_data;
  logic                          host_in_ready;
  logic                          host_out_valid;
  logic [BEAT_WIDTH-1:0]         host_out_data;
  logic                          host_out_ready;
  logic                          step_stop;
  logic                          step_done;
  logic [SCAN_CHAINS-1:0]        scan_out;

  rbs_top dut (
    .core_clk       (core_clk),
    .step_clk       (step_clk),
    .core_rst_n     (core_rst_n),
    .step_rst_n     (step_rst_n),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_ready     (lane_ready),
    .trace_valid    (trace_valid),
    .trace_addr     (trace_addr),
    .trace_strb     (trace_strb),
    .trace_data     (trace_data),
    .trace_ready    (trace_ready),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_ready  (cfg_out_ready),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .step_stop      (step_stop),
    .step_done      (step_done),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // core handshake outputs
  string            control_name [CONTROLS] = '{"lane_ready", "trace_valid", "cfg_in_ready",
                                                "cfg_out_valid", "host_in_ready", "host_out_valid"};
  logic [LANES-1:0] control [CONTROLS];

  assign control[0] = lane_ready;
  assign control[1] = LANES'(trace_valid);
  assign control[2] = LANES'(cfg_in_ready);
  assign control[3] = LANES'(cfg_out_valid);
  assign control[4] = LANES'(host_in_ready);
  assign control[5] = LANES'(host_out_valid);

  // samples and first failure of each window
  typedef struct {
    string       rule;
    int          samples;
    int          bad;
    int          first_edge;
    logic [31:0] first_value;
  } window_t;

  window_t core_held [CONTROLS];
  window_t core_known [CONTROLS];
  window_t step_held;
  window_t step_known;

  int  core_edge = 0;
  int  step_edge = 0;
  int  core_release_edge = -1;
  int  step_release_edge = -1;
  int  start_unknown = 0;
  int  passed = 0;
  int  failed = 0;

  // count a sample and keep the first failure
  function automatic void note(ref window_t window, input int clock_edge, input logic [31:0] value, input bit bad);
    window.samples++;
    if (bad) begin
      if (window.bad == 0) begin
        window.first_edge = clock_edge;
        window.first_value = value;
      end
      window.bad++;
    end
  endfunction

  // report a window
  function automatic void judge(string name, window_t window, int width);
    string value;
    if (window.samples == 0) begin
      $display("FAIL: %s %s, never sampled", name, window.rule);
      failed++;
    end else if (window.bad == 0) begin
      $display("pass: %s %s (%0d samples)", name, window.rule, window.samples);
      passed++;
    end else begin
      value = width == 1 ? $sformatf("%b", window.first_value[0]) : $sformatf("%h", window.first_value);
      $display("FAIL: %s %s in %0d of %0d samples, first after edge %0d with %s",
               name, window.rule, window.bad, window.samples, window.first_edge, value);
      failed++;
    end
  endfunction

  // count unknown bits
  function automatic int unknown_bits(logic [BEAT_WIDTH-1:0] value);
    int count = 0;
    for (int b = 0; b < BEAT_WIDTH; b++) begin
      if ($isunknown(value[b])) count++;
    end
    return count;
  endfunction

  // drive every input to a known value from the start
  initial begin
    core_clk = 1'b0;
    step_clk = 1'b0;
    core_rst_n = 1'b0;
    step_rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    trace_ready = 1'b1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    host_in_valid = 1'b0;
    host_in_data = '0;
    host_out_ready = 1'b1;
    step_stop = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      core_held[i].rule = "is 0 in core reset";
      core_known[i].rule = "is known after core reset";
    end
    step_held.rule = "is 0 in step reset";
    step_known.rule = "is known after step reset";
    $display("[%0.3f ns] reset from an unknown state: core_clk %0.3f ns, step_clk %0.3f ns",
             $realtime, CORE_PERIOD, STEP_PERIOD);
  end

  // run both clocks
  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(STEP_PERIOD / 2.0 + STEP_OFFSET);
    forever begin
      step_clk = 1'b1;
      #(STEP_PERIOD / 2.0);
      step_clk = 1'b0;
      #(STEP_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) core_edge++;
  always @(posedge step_clk) step_edge++;

  // release each reset after its minimum length, half a cycle after its last low edge
  initial begin
    wait (core_edge == CORE_RESET_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    $display("[%0.3f ns] core_rst_n released after core edge %0d", $realtime, core_edge);
  end

  initial begin
    wait (step_edge == STEP_RESET_EDGES);
    @(negedge step_clk);
    step_rst_n = 1'b1;
    step_release_edge = step_edge;
    $display("[%0.3f ns] step_rst_n released after step edge %0d", $realtime, step_edge);
  end

  // Sample at the falling edge, half a cycle after the edge that last changed the outputs. The
  // handshakes must be 0 from edge 3 of the reset up to edge 2 after the release, and known after that.
  // The run is void unless the registers start unknown, so some handshake must be X after edge 1.
  always @(negedge core_clk) begin
    if (core_edge == 1) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) start_unknown++;
      end
    end
    if (core_edge >= SYNC_EDGES && (core_release_edge < 0 || core_edge < core_release_edge + SYNC_EDGES)) begin
      for (int i = 0; i < CONTROLS; i++) begin
        note(core_held[i], core_edge, control[i], control[i] !== '0);
      end
    end
    if (core_release_edge >= 0 && core_edge >= core_release_edge + SYNC_EDGES) begin
      for (int i = 0; i < CONTROLS; i++) begin
        note(core_known[i], core_edge, control[i], $isunknown(control[i]));
      end
    end
  end

  always @(negedge step_clk) begin
    if (step_edge >= SYNC_EDGES && (step_release_edge < 0 || step_edge < step_release_edge + SYNC_EDGES)) begin
      note(step_held, step_edge, 32'(step_done), step_done !== 1'b0);
    end
    if (step_release_edge >= 0 && step_edge >= step_release_edge + SYNC_EDGES) begin
      note(step_known, step_edge, 32'(step_done), $isunknown(step_done));
    end
  end

  // report progress at the window boundaries
  initial begin
    wait (core_edge == SYNC_EDGES);
    $display("[%0.3f ns] core edge %0d: handshakes must now be 0", $realtime, core_edge);
    wait (core_release_edge >= 0 && core_edge == core_release_edge + SYNC_EDGES);
    $display("[%0.3f ns] core edge %0d: control outputs must now be known", $realtime, core_edge);
  end

  initial begin
    wait (step_release_edge >= 0 && step_edge == step_release_edge + SYNC_EDGES);
    $display("[%0.3f ns] step edge %0d: step_done must now be known", $realtime, step_edge);
  end

  // judge every window once the core has run long enough after its reset
  initial begin
    wait (core_release_edge >= 0 && core_edge == core_release_edge + SYNC_EDGES + CORE_CHECK_EDGES);
    @(negedge core_clk);
    $display("[%0.3f ns] core edge %0d, step edge %0d: results", $realtime, core_edge, step_edge);
    if (start_unknown > 0) begin
      $display("pass: %0d of %0d handshakes are unknown after core edge 1", start_unknown, CONTROLS);
      passed++;
    end else begin
      $display("FAIL: no handshake is unknown after core edge 1, the registers did not start unknown");
      failed++;
    end
    for (int i = 0; i < CONTROLS; i++) begin
      judge(control_name[i], core_held[i], i == 0 ? LANES : 1);
    end
    judge("step_done", step_held, 1);
    for (int i = 0; i < CONTROLS; i++) begin
      judge(control_name[i], core_known[i], i == 0 ? LANES : 1);
    end
    judge("step_done", step_known, 1);

    // count what the data outputs, which take no reset, leave unknown
    $display("note: unknown bits left, not checked: trace_addr %0d, trace_strb %0d, trace_data %0d, cfg_out_data %0d, host_out_data %0d",
             unknown_bits(BEAT_WIDTH'(trace_addr)), unknown_bits(BEAT_WIDTH'(trace_strb)),
             unknown_bits(trace_data), unknown_bits(BEAT_WIDTH'(cfg_out_data)), unknown_bits(host_out_data));

    if (failed > 0) begin
      $error("control outputs broke the reset rules");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Lislethread-RBS testbench environment
`timescale 1ns/1ps

package rbs_tb_env_pkg;
  import rbs_model_pkg::*;
  import rbs_tb_pkg::*;
  import rbs_tb_agents_pkg::*;

  typedef enum int {FAULT_NONE, FAULT_CRC, FAULT_EXTRA, FAULT_SHORT, FAULT_LATE, FAULT_AFTER} fault_t;

  // A lane that owes words joins a step at its cap_open, so its FPGA waits this many core cycles after the step_clk
  // edge that registers step_stop before it offers the step's words
  localparam int JOIN_WAIT = 16;

  class rbs_env;
    virtual rbs_tb_if bus;
    lane_agent        lanes;
    cfg_agent         cfg;
    trace_agent       trace;
    host_agent        host;
    step_agent        step;
    reset_agent       resets;

    // Faults of the next step, cleared when it ends
    fault_t           fault       [LANES];
    int               fault_words [LANES];
    int               stray_words [LANES];
    logic [31:0]      late        [LANES][$];
    logic [31:0]      given       [LANES][$];

    // Core edges from the step_clk edge that registers step_stop to lane_ready low, for lanes that join a step
    int               join_edges_min;
    int               join_edges_max;
    int               joins_seen;

    list_table_t      lists;
    map_table_t       maps;

    // Feed the two lanes of each SRAM in lockstep, so that their row writes meet in the fill control
    bit               lockstep;

    function new(virtual rbs_tb_if bus);
      this.bus = bus;
      lanes    = new(bus);
      cfg      = new(bus);
      trace    = new(bus);
      host     = new(bus);
      step     = new(bus);
      resets   = new(bus);
      lockstep = 1'b0;
      join_edges_min = 0;
      join_edges_max = 0;
      joins_seen     = 0;
      clear_faults();
      foreach (lists[i]) lists[i] = '0;
      foreach (maps[i]) maps[i] = '0;
    endfunction

    task run();
      lanes.run();
      cfg.run();
      trace.run();
      host.run();
      step.run();
    endtask

    // Called at the fourth core_clk edge of a core reset
    function void core_reset_taken();
      model.core_reset();
      cfg.abort();
      host.lose_contents();
    endfunction

    task cycles(int count);
      repeat (count) @(negedge bus.core_clk);
    endtask

    function void clear_faults();
      for (int l = 0; l < LANES; l++) begin
        fault[l]       = FAULT_NONE;
        fault_words[l] = 0;
        stray_words[l] = 0;
        given[l].delete();
      end
    endfunction

    // Write the whole frame list in one packet
    task load_lists();
      logic [31:0] data [$];
      foreach (lists[i]) data.push_back(lists[i]);
      cfg.post(cfg.head(OP_WRITE, data.size(), ADDR_FRAME_LIST), data);
      cfg.settle();
    endtask

    // Write the mapping table, or the entries from first to last, setting MAP_HI before each run of entries that share it
    task load_mapping(int first = 0, int last = TABLE_SIZE - 1);
      logic [31:0] data [$];
      logic [31:0] upper [$];
      while (first <= last) begin
        upper.delete();
        upper.push_back(maps[first][63:32]);
        cfg.post(cfg.head(OP_WRITE, 1, ADDR_MAP_HI), upper);
        data.delete();
        data.push_back(maps[first][31:0]);
        while (first + data.size() <= last && maps[first + data.size()][63:32] == maps[first][63:32])
          data.push_back(maps[first + data.size()][31:0]);
        cfg.post(cfg.head(OP_WRITE, data.size(), ADDR_MAPPING + 16'(first)), data);
        first += data.size();
      end
      cfg.settle();
    endtask

    task write_slices(int frame_last, logic [7:0] enable);
      for (int s = 0; s < SLICES; s++) begin
        cfg.write1(slice_addr(s, OFFSET_FRAME_LAST), 32'(frame_last));
        cfg.write1(slice_addr(s, OFFSET_LANE_EN), {24'h0, enable});
      end
    endtask

    task write_frame_last(int frame_last [SLICES]);
      for (int s = 0; s < SLICES; s++) cfg.write1(slice_addr(s, OFFSET_FRAME_LAST), 32'(frame_last[s]));
    endtask

    task write_ctrl(bit run, bit flush);
      cfg.write1(ADDR_CTRL, {30'h0, flush, run});
    endtask

    // Tables for the sustained workload: every bit probed, bases contiguous from window boundaries
    function void full_tables(int frame_last, int max_frames);
      for (int lane = 0; lane < LANES; lane++) stimulus::list_spread(lists, lane, frame_last, max_frames);
      for (int s = 0; s < SLICES; s++) stimulus::map_full(maps, s, 2048 * s);
    endfunction

    // Load the tables, set the slices and the pack, and close one handshake with RUN at 0
    task setup(int frame_last, logic [7:0] enable, logic [23:0] timeout, logic [11:0] trace_base);
      load_lists();
      load_mapping();
      write_slices(frame_last, enable);
      cfg.write1(ADDR_TIMEOUT, {8'h0, timeout});
      cfg.write1(ADDR_TRACE_BASE, {20'h0, trace_base});
      write_ctrl(1'b0, 1'b0);
      step.handshake();
    endtask

    // Between steps, an idle lane holds lane_ready low and a disabled one holds it high
    task check_lane_states();
      logic [31:0] idle_lanes;
      cycles(4);
      if (bus.core_in_reset || cycle - bus.core_rise_cycle < 12) return;
      for (int l = 0; l < LANES; l++) idle_lanes[l] = model.lane_idle(l);
      for (int l = 0; l < LANES; l++)
        if (bus.lane_ready[l] !== !idle_lanes[l] && lanes.queue[l].size() == 0)
          fail($sformatf("lane_ready[%0d]", l), $sformatf("%b between steps, with the lane %s", bus.lane_ready[l],
                                                        idle_lanes[l] ? "idle" : "disabled"));
    endtask

    // Raise step_stop and give each lane that takes part its readback
    task begin_step();
      logic [31:0] words [$];
      int          index;
      bit          early;

      // Send the stray words of a lane that will join the step before step_stop rises, as its FPGA must
      early = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stray_words[lane] == 0 || !model.joins_next(lane)) continue;
        words.delete();
        repeat (stray_words[lane]) words.push_back(random_word());
        lanes.load(lane, words);
        early = 1'b1;
      end
      if (early) lanes.wait_idle(200, "before step_stop, by a lane that owes words");

      check_lane_states();
      step.raise();
      for (int lane = 0; lane < LANES; lane++) lanes.joining[lane] = model.joins_now(lane);
      if (lanes.joining != '0) begin
        fork
          watch_joining(lanes.joining);
        join_none
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.takes_part(lane)) begin
          if (given[lane].size() > 0) words = given[lane];
          else stimulus::readback(model.lane_frames(lane), model.lane_frame_last(lane), words);
          case (fault[lane])
            FAULT_CRC: begin
              if (words.size() > 0) begin
                index        = pick(0, words.size() - 1);
                words[index] = words[index] ^ (32'h1 << pick(0, 31));
              end
            end
            FAULT_EXTRA: repeat (fault_words[lane]) words.push_back(random_word());
            FAULT_SHORT: repeat (fault_words[lane]) if (words.size() > 0) void'(words.pop_back());
            FAULT_LATE: begin
              late[lane].delete();
              repeat (fault_words[lane]) if (words.size() > 0) late[lane].push_front(words.pop_back());
            end
            FAULT_AFTER: begin
              late[lane].delete();
              repeat (fault_words[lane]) late[lane].push_back(random_word());
            end
            default: ;
          endcase
          lanes.load(lane, words);
        end else if (stray_words[lane] > 0) begin
          words.delete();
          repeat (stray_words[lane]) words.push_back(random_word());
          lanes.load(lane, words);
        end
      end
      if (lockstep) begin
        for (int lane = 0; lane < LANES; lane++) if (model.takes_part(lane)) lanes.hold[lane] = 1'b1;
        fork
          release_pairs();
        join_none
      end
    endtask

    // Hold the FPGAs of joining lanes until their lanes have had cap_open, and measure when lane_ready fell
    task watch_joining(logic [31:0] joining);
      logic [31:0] seen;
      bit          quiet;
      seen  = '0;
      quiet = 1'b1;
      @(posedge bus.step_clk);
      for (int edges = 1; edges <= JOIN_WAIT; edges++) begin
        @(posedge bus.core_clk);
        @(negedge bus.core_clk);
        quiet = quiet && !bus.core_in_reset && !bus.step_window;
        for (int l = 0; l < LANES; l++) begin
          if (!joining[l] || seen[l] || bus.lane_ready[l] !== 1'b0) continue;
          seen[l] = 1'b1;
          if (!quiet) continue;
          if (joins_seen == 0 || edges < join_edges_min) join_edges_min = edges;
          if (joins_seen == 0 || edges > join_edges_max) join_edges_max = edges;
          joins_seen++;
        end
      end
      for (int l = 0; l < LANES; l++)
        if (joining[l] && !seen[l] && quiet)
          fail($sformatf("lane_ready[%0d]", l),
               $sformatf("high %0d core edges after the step_clk edge that registered step_stop, with the lane to join the step",
                         JOIN_WAIT));
      lanes.joining = lanes.joining & ~joining;
    endtask

    // Let each pair of lanes go once both are ready for words
    task release_pairs();
      bit waiting;
      int waited;
      waited = 0;
      do begin
        @(negedge bus.core_clk);
        waited++;
        waiting = 1'b0;
        for (int lane = 0; lane < LANES; lane += 2) begin
          if (lanes.hold[lane] || lanes.hold[lane + 1]) begin
            if ((bus.lane_ready[lane] === 1'b1 || !model.takes_part(lane)) &&
                (bus.lane_ready[lane + 1] === 1'b1 || !model.takes_part(lane + 1))) begin
              lanes.hold[lane]     = 1'b0;
              lanes.hold[lane + 1] = 1'b0;
            end else begin
              waiting = 1'b1;
            end
          end
        end
      end while (waiting && waited < 2000);
      lanes.hold = '0;
    endtask

    // Wait for step_done, let the lanes take what is left, and close the handshake
    task end_step(int hold = 1);
      step.wait_done();
      for (int lane = 0; lane < LANES; lane++)
        if (fault[lane] == FAULT_LATE || fault[lane] == FAULT_AFTER) lanes.load(lane, late[lane]);
      lanes.wait_idle(600, "after step_done");
      step.lower(hold);
      step.wait_released();
      clear_faults();
    endtask

    task run_step(int hold = 1);
      begin_step();
      end_step(hold);
    endtask

    task run_steps(int count);
      for (int i = 0; i < count; i++) run_step(pick(1, 3));
    endtask

    // Wait until every beat that the model expects has left on trace
    task wait_beats(int limit = 40000);
      int waited;
      waited = 0;
      while (model.outstanding() > 0 && waited < limit) begin
        @(negedge bus.core_clk);
        waited++;
      end
      if (model.outstanding() > 0) begin
        for (int s = 0; s < SLICES; s++)
          if (model.expected[s].size() > 0)
            fail("trace_valid", $sformatf("%0d beats of slice %0d missing after %0d cycles, next at %04h",
                                          model.expected[s].size(), s, limit, model.expected[s][0].addr));
        for (int s = 0; s < SLICES; s++) model.expected[s].delete();
      end
      cycles(40);
    endtask

    // Wait for beats of the drain in progress to leave on trace
    task wait_slice_beats(int slice, int count, int limit = 20000);
      int waited;
      waited = 0;
      while (model.popped[slice] < count && waited < limit) begin
        @(negedge bus.core_clk);
        waited++;
      end
      if (model.popped[slice] < count) fail("trace_valid", $sformatf("fewer than %0d beats of slice %0d after %0d cycles", count, slice, limit));
    endtask

    // Wait for step_done high without taking it as the end of the step
    task wait_done_seen(int limit = 4000);
      int waited;
      waited = 0;
      while (bus.step_done !== 1'b1 && waited < limit) begin
        @(negedge bus.step_clk);
        waited++;
      end
      if (bus.step_done !== 1'b1) fail("step_done", $sformatf("did not rise within %0d step cycles", limit));
    endtask

    // Poll STATUS until no flush is pending
    task wait_flush(int limit = 40000);
      logic [31:0] data [$];
      int          waited;
      waited = 0;
      do begin
        cfg.read_raw(ADDR_STATUS, 1, data);
        if (data[0][25] !== 1'b1) break;
        cycles(16);
        waited += 16;
      end while (waited < limit);
      if (data[0][25] !== 1'b0) fail("cfg_out_data", $sformatf("STATUS shows a flush pending after %0d cycles", limit));
      model.flush_settled();
      model_problems("cfg_out_data");
    endtask

    // Read every register that has no read side effect and compare it with the model
    task check_registers();
      cfg.read(ADDR_ID, 2);
      cfg.read(ADDR_CTRL, 3);
      cfg.read(ADDR_DRAIN_STEPS, 3);
      for (int s = 0; s < SLICES; s++) cfg.read(slice_addr(s, OFFSET_LANE_EN), 10);
    endtask

    // Read the error log empty, one entry at a time, and once more for the 0 of an empty log
    task read_log();
      int entries;
      entries = model.errlog.size();
      repeat (entries + 1) cfg.read(ADDR_ERRLOG, 1);
    endtask

    // Clear every sticky lane flag
    task clear_flags();
      for (int s = 0; s < SLICES; s++) begin
        cfg.write1(slice_addr(s, OFFSET_CRC_ERR), 32'hff);
        cfg.write1(slice_addr(s, OFFSET_OVERRUN), 32'hff);
        cfg.write1(slice_addr(s, OFFSET_FAILED), 32'hff);
        cfg.write1(slice_addr(s, OFFSET_DISCARD), 32'hff);
      end
    endtask

    // Clear the bits of a W1C register one at a time, in random order, reading it after each write
    task clear_one_by_one(int slice, logic [7:0] offset);
      int order [SLICE_LANES];
      int other;
      int swap;
      foreach (order[i]) order[i] = i;
      for (int i = SLICE_LANES - 1; i > 0; i--) begin
        other        = pick(0, i);
        swap         = order[i];
        order[i]     = order[other];
        order[other] = swap;
      end
      cfg.write1(slice_addr(slice, offset), 32'hffff_ff00);
      cfg.read(slice_addr(slice, offset), 1);
      foreach (order[i]) begin
        cfg.write1(slice_addr(slice, offset), 32'h1 << order[i]);
        cfg.read(slice_addr(slice, offset), 1);
      end
    endtask

    task flush_and_drain();
      write_ctrl(model.run, 1'b1);
      wait_flush();
      wait_beats();
    endtask

    task finish();
      wait_beats();
      cfg.settle();
      lanes.wait_idle(2000, "at the end of the test");
      check_registers();
      model_problems("end");
      if (joins_seen > 0)
        progress($sformatf("%0d lanes joined a step, lane_ready low %0d to %0d core edges after the step_clk edge",
                           joins_seen, join_edges_min, join_edges_max));
      if (errors == 0) begin
        progress($sformatf("%0d steps, %0d beats, %0d packets, %0d pass-through beats, %0d core and %0d step resets",
                           step.handshakes, trace.beats, cfg.packets, host.received, resets.core_resets, resets.step_resets));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask
  endclass

  rbs_env env;

endpackage

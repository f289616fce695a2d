// Lislethread-RBS testbench tests
`timescale 1ns/1ps

package rbs_tb_tests_pkg;
  import rbs_model_pkg::*;
  import rbs_tb_pkg::*;
  import rbs_tb_agents_pkg::*;
  import rbs_tb_env_pkg::*;

  class rbs_tests;

    // Sustained workload: two halves through all four slices at full probe
    task workload();
      longint figure;
      longint span;
      progress("tables: every bit probed, bases contiguous from window boundaries");
      env.full_tables(7, 2);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      for (int step = 0; step < 2 * STEPS; step++) begin
        env.run_step();
        if (step % 16 == 15) progress($sformatf("%0d steps, %0d beats", step + 1, env.trace.beats));
      end
      env.wait_beats();
      figure = 0;
      for (int seq = 0; seq < 2; seq++) begin
        span = env.trace.last_cycle[seq] - env.trace.first_cycle[seq] + 1;
        progress($sformatf("half %0d: %0d beats from cycle %0d to %0d, %0d cycles", seq, env.trace.half_beats[seq],
                           env.trace.first_cycle[seq], env.trace.last_cycle[seq], span));
        if (env.trace.half_beats[seq] != 512)
          fail("trace_valid", $sformatf("half %0d gave %0d beats, not 512", seq, env.trace.half_beats[seq]));
        if (span > figure) figure = span;
      end
      $display("FIGURE drain_cycles %0d", figure);
      if (figure > 1024) fail("trace_valid", $sformatf("a sustained half took %0d cycles on trace, more than 1024", figure));

      // Move each slice's first base off a window, so that every slice gives 129 beats a half
      progress("two halves with first bases off a window boundary");
      for (int s = 0; s < SLICES; s++) stimulus::map_full(env.maps, s, 2048 * s + pick(1, 15));
      env.load_mapping();
      env.run_steps(2 * STEPS);
      env.wait_beats();
      for (int seq = 2; seq < 4; seq++) begin
        span = env.trace.last_cycle[seq] - env.trace.first_cycle[seq] + 1;
        progress($sformatf("half %0d: %0d beats in %0d cycles", seq, env.trace.half_beats[seq], span));
        if (env.trace.half_beats[seq] != 516)
          fail("trace_valid", $sformatf("half %0d gave %0d beats, not 516", seq, env.trace.half_beats[seq]));
        if (span > 1024 + 8) fail("trace_valid", $sformatf("half %0d took %0d cycles on trace, more than 1032", seq, span));
      end
      env.read_log();
    endtask

    // Stall trace in bursts until the flag drops
    bit stalls_on;

    task stall_bursts();
      while (stalls_on) begin
        env.trace.stalled = 1'b1;
        repeat (pick(100, 900)) @(negedge env.bus.core_clk);
        env.trace.stalled = 1'b0;
        repeat (pick(50, 400)) @(negedge env.bus.core_clk);
      end
      env.trace.stalled = 1'b0;
    endtask

    // Scattered bases and sparse masks, with the tail of each slice's half keeping little or nothing
    function void stall_mapping(int round);
      int lane;
      for (int s = 0; s < SLICES; s++) begin
        stimulus::map_random(env.maps, s, round % 2 == 1);
        for (int block = 32 - pick(0, 3 + round); block < 32; block++) begin
          lane = SLICE_LANES * s + block / PAIRS;
          env.maps[ENTRIES * lane + 2 * (block % PAIRS)][31:0]     = (round == 1) ? 32'h0 : stimulus::mask() & stimulus::mask();
          env.maps[ENTRIES * lane + 2 * (block % PAIRS) + 1][31:0] = '0;
        end
      end
    endfunction

    // Long trace stalls with the beat FIFO full, while the compaction lanes close beats at every slot
    task stalls();
      progress("scattered bases and sparse masks, trace stalled in long bursts");
      env.full_tables(7, 2);
      stall_mapping(0);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      env.trace.ready_percent = 60;
      stalls_on = 1'b1;
      fork
        stall_bursts();
      join_none
      for (int round = 0; round < 3; round++) begin
        env.run_steps(STEPS);
        progress($sformatf("round %0d: half swapped, %0d beats so far", round, env.trace.beats));
        repeat (4) begin
          env.cfg.read(ADDR_STATUS, 1);
          repeat (pick(50, 300)) @(negedge env.bus.core_clk);
        end
        env.wait_beats();
        stall_mapping(round + 1);
        env.load_mapping();
      end
      stalls_on = 1'b0;
      env.run_steps(5);
      env.flush_and_drain();
      env.check_registers();
    endtask

    // Trace back-pressure, with a stall that holds the next swap
    task backpressure();
      int waited;
      progress("tables with every bit probed, trace_ready random and lanes in lockstep");
      env.full_tables(7, 2);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      env.trace.ready_percent = 30;
      env.lockstep            = 1'b1;
      env.run_steps(STEPS);
      env.lockstep            = 1'b0;

      progress("half 0 swapped, trace_ready held low while half 1 fills");
      env.trace.stalled = 1'b1;
      env.run_steps(STEPS - 1);
      env.begin_step();
      env.lanes.wait_idle(2000, "in the step that completes half 1");
      repeat (600) @(negedge env.bus.core_clk);
      if (env.bus.step_done !== 1'b0) fail("step_done", "high while the swap waits for the stalled drain");
      env.cfg.read_expect(ADDR_STATUS, {5'd0, 1'b1, 1'b0, 1'b1, 1'b0, 7'd1, 7'd0, 1'b1, 2'b0, 6'd32}, 32'hff7f_013f);
      for (int s = 0; s < SLICES; s++) env.cfg.read_expect(slice_addr(s, OFFSET_DRAIN), 32'h1, 32'hffff_ffff);
      if (env.trace.half_beats[0] >= 512) fail("trace_valid", "the stalled drain finished");

      progress("trace_ready released in bursts, and the swap completes");
      env.trace.stalled = 1'b0;
      env.trace.ready_percent = 50;
      stalls_on = 1'b1;
      fork
        stall_bursts();
      join_none
      env.end_step();
      env.run_steps(6);
      env.flush_and_drain();
      stalls_on = 1'b0;
      waited = 0;
      while (env.trace.stalled && waited < 2000) begin
        @(negedge env.bus.core_clk);
        waited++;
      end
      env.wait_beats();
      if (env.trace.half_beats[1] != 512) fail("trace_valid", $sformatf("half 1 gave %0d beats", env.trace.half_beats[1]));
    endtask

    // A list that breaks the order or names a word beyond FRAME_LAST
    function void list_broken(int lane, int frame_last);
      stimulus::list_spread(env.lists, lane, frame_last, 3);
      case (pick(0, 2))
        0: env.lists[ENTRIES * lane + 3] = list_entry(1'b1, 0, frame_last + pick(1, 2));
        1: begin
          logic [31:0] entry;
          entry                         = env.lists[ENTRIES * lane + 2];
          env.lists[ENTRIES * lane + 2] = env.lists[ENTRIES * lane + 5];
          env.lists[ENTRIES * lane + 5] = entry;
        end
        default: env.lists[ENTRIES * lane + 4] = env.lists[ENTRIES * lane + 3];
      endcase
    endfunction

    function void sparse_lists(int frame_last [SLICES]);
      int fl;
      for (int lane = 0; lane < LANES; lane++) begin
        fl = frame_last[lane / SLICE_LANES];
        case (pick(0, 5))
          0: stimulus::list_short(env.lists, lane, fl, pick(0, 7));
          1: list_broken(lane, fl);
          default: stimulus::list_spread(env.lists, lane, fl, 3);
        endcase
      end
    endfunction

    // Random masks, with a first block in slice 0 whose two records of bit 0 fall either side of a window boundary
    function void sparse_mapping();
      for (int s = 0; s < SLICES; s++) stimulus::map_random(env.maps, s, pick(0, 1) == 1);
      env.maps[0] = map_entry(16 * pick(1, 100) + 15, random_word() | 32'h1);
      env.maps[1] = {32'(random_word()), random_word() | 32'h1};
    endfunction

    task write_frame_last(int frame_last [SLICES]);
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_FRAME_LAST), 32'(frame_last[s]));
    endtask

    // Sparse and random probe masks, scattered bases, partial and broken lists
    task sparse();
      int frame_last [SLICES];
      frame_last = '{7, 3, 12, 1};
      progress("round 0: random masks and lists, lanes and trace with gaps");
      sparse_lists(frame_last);
      sparse_mapping();
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      write_frame_last(frame_last);
      env.write_ctrl(1'b1, 1'b0);
      env.lanes.gap_percent   = 30;
      env.trace.ready_percent = 80;
      env.run_steps(STEPS / 2);
      env.lanes.gap_percent   = 0;
      env.lockstep            = 1'b1;
      env.run_steps(STEPS / 2);
      env.lockstep            = 1'b0;
      env.lanes.gap_percent   = 30;

      progress("round 1: new lists at once, new mapping after the drain of round 0");
      frame_last = '{2, 9, 5, 4};
      write_frame_last(frame_last);
      sparse_lists(frame_last);
      env.load_lists();
      env.run_steps(6);
      env.wait_beats();
      sparse_mapping();
      env.load_mapping();
      env.run_steps(STEPS - 6);

      progress("round 2: partial half and flush");
      env.run_steps(3);
      env.wait_beats();
      sparse_mapping();
      env.load_mapping();
      env.run_steps(7);
      env.flush_and_drain();
      env.read_log();
    endtask

    // Lane errors, disabled lanes and the error log
    task lane_errors();
      logic [31:0] entry;
      int          crc_lanes [$];
      int          lane;
      progress("step 0: CRC error on lane 3, one word over on lane 9, one word short on lane 20, lane 5 disabled");
      env.full_tables(7, 2);
      env.setup(7, 8'hff, 24'd3000, 12'(pick(0, 4095)));
      env.cfg.write1(slice_addr(0, OFFSET_LANE_EN_CLR), 32'h20);
      env.cfg.write1(slice_addr(3, OFFSET_LANE_EN), 32'hbf);
      env.step.handshake();
      env.write_ctrl(1'b1, 1'b0);
      env.fault[3]        = FAULT_CRC;
      env.fault[9]        = FAULT_EXTRA;
      env.fault_words[9]  = 1;
      env.fault[20]       = FAULT_LATE;
      env.fault_words[20] = 1;
      env.stray_words[5]  = 6;
      env.begin_step();
      env.lanes.wait_idle(2000, "before the timeout");
      repeat (60) @(negedge env.bus.core_clk);
      env.cfg.read(slice_addr(2, OFFSET_LANE_DONE), 1);
      env.cfg.read(ADDR_STATUS, 1);
      if (env.bus.step_done !== 1'b0) fail("step_done", "high while lane 20 still waits for a word");
      env.end_step();
      env.check_registers();
      env.read_log();

      progress("step 1: lane 20 enabled again but discarding until cap_end, lane 12 cleared in mid-step");
      env.cfg.write1(slice_addr(2, OFFSET_LANE_EN_SET), 32'h10);
      env.cfg.read(slice_addr(2, OFFSET_LANE_EN), 1);
      env.clear_flags();
      env.stray_words[20] = 16;
      env.lanes.hold[12]  = 1'b1;
      env.begin_step();
      repeat (30) @(negedge env.bus.core_clk);
      env.cfg.write1(slice_addr(1, OFFSET_LANE_EN_CLR), 32'h10);
      env.lanes.hold[12] = 1'b0;
      env.end_step();
      env.check_registers();

      progress("step 2: lane 20 takes part again");
      env.cfg.write1(slice_addr(1, OFFSET_LANE_EN_SET), 32'h10);
      env.run_step();
      env.check_registers();

      progress("step 3: one-word frames in slice 1, an empty list, a short list and a broken one");
      env.cfg.write1(slice_addr(1, OFFSET_FRAME_LAST), 32'h0);
      for (int l = 8; l < 16; l++)
        for (int e = 0; e < ENTRIES; e++) env.lists[ENTRIES * l + e] = list_entry(1'b1, e, 0);
      env.lists[ENTRIES * 27] = list_entry(1'b0, 0, 0);
      stimulus::list_short(env.lists, 17, 7, 3);
      env.lists[ENTRIES * 18 + 2] = list_entry(1'b1, 1, 7);
      env.lists[ENTRIES * 18 + 3] = list_entry(1'b1, 0, 6);
      env.load_lists();
      env.fault[10]       = FAULT_CRC;
      env.fault[27]       = FAULT_EXTRA;
      env.fault_words[27] = 2;
      env.run_step();
      env.check_registers();
      env.read_log();
      env.clear_flags();

      progress("step 4: twenty CRC errors fill the log and hold step_done");
      for (int l = 0; l < LANES && crc_lanes.size() < 20; l++)
        if (model.lane_armed(l) && l != 27) crc_lanes.push_back(l);
      foreach (crc_lanes[i]) env.fault[crc_lanes[i]] = FAULT_CRC;
      env.begin_step();
      env.lanes.wait_idle(2000, "in the step that fills the log");
      repeat (400) @(negedge env.bus.core_clk);
      if (env.bus.step_done !== 1'b0) fail("step_done", "high while the error log is full");
      env.cfg.read_expect(ADDR_STATUS, {5'd16, 27'h0}, 32'hf800_0000);
      for (int i = 0; i < 4; i++) begin
        lane  = crc_lanes[i];
        entry = log_entry(KIND_CRC, model.step_seq, model.step_index, lane);
        env.cfg.read_expect(ADDR_ERRLOG, entry, 32'hffff_ffff);
      end
      env.end_step();
      model.log_taken(4);
      env.check_registers();
      env.read_log();

      progress("step 5: frames of 256 words in slice 2, with the CRC words kept and no timeout");
      env.cfg.write1(ADDR_TIMEOUT, 32'h0);
      env.cfg.write1(slice_addr(2, OFFSET_FRAME_LAST), 32'd255);
      for (int l = 16; l < 24; l++) begin
        env.lists[ENTRIES * l + 0] = list_entry(1'b1, 0, 0);
        env.lists[ENTRIES * l + 1] = list_entry(1'b1, 0, pick(1, 253));
        env.lists[ENTRIES * l + 2] = list_entry(1'b1, 0, 254);
        env.lists[ENTRIES * l + 3] = list_entry(1'b1, 0, 255);
        env.lists[ENTRIES * l + 4] = list_entry(1'b1, 1, 0);
        env.lists[ENTRIES * l + 5] = list_entry(1'b1, 1, 128);
        env.lists[ENTRIES * l + 6] = list_entry(1'b1, 1, 255);
        env.lists[ENTRIES * l + 7] = list_entry(l == 23 ? 1'b0 : 1'b1, 2, 255);
      end
      env.load_lists();
      env.fault[21] = FAULT_CRC;
      env.run_step();
      progress($sformatf("step_done rose %0.1f ns after step_stop", env.step.done_rise_time - env.step.rise_time));
      env.check_registers();
      env.read_log();
      env.clear_flags();
      env.cfg.write1(slice_addr(2, OFFSET_FRAME_LAST), 32'd7);
      env.cfg.write1(ADDR_TIMEOUT, 32'd3000);

      progress("restore the lists, drain the six steps and check the rows");
      env.cfg.write1(slice_addr(1, OFFSET_FRAME_LAST), 32'd7);
      env.full_tables(7, 2);
      env.load_lists();
      env.run_step();
      env.flush_and_drain();
      sticky_flags();
    endtask

    // Set a group of lanes' faults for the next step
    function void slice_faults(int slice, fault_t kind, int words);
      for (int l = SLICE_LANES * slice; l < SLICE_LANES * (slice + 1); l++) begin
        env.fault[l]       = kind;
        env.fault_words[l] = words;
      end
    endfunction

    function void slice_strays(int slice, int words);
      for (int l = SLICE_LANES * slice; l < SLICE_LANES * (slice + 1); l++) env.stray_words[l] = words;
    endfunction

    // Every sticky flag of every lane set, then cleared bit by bit
    task sticky_flags();
      progress("flags: CRC errors and extra words on every lane of every slice");
      env.cfg.write1(ADDR_TIMEOUT, 32'h0);
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN), 32'hff);
      env.run_step();
      env.clear_flags();
      for (int step = 0; step < SLICES; step++) begin
        for (int s = 0; s < SLICES; s++) slice_faults(s, s == step ? FAULT_CRC : FAULT_EXTRA, pick(1, 4));
        env.run_step();
        env.check_registers();
        env.read_log();
      end
      for (int s = 0; s < SLICES; s++) begin
        env.clear_one_by_one(s, OFFSET_CRC_ERR);
        env.clear_one_by_one(s, OFFSET_OVERRUN);
      end

      progress("flags: timeouts in slices 1 and 3, words after the timeout on the finished lanes of slices 0 and 2");
      env.cfg.write1(ADDR_TIMEOUT, 32'd3000);
      slice_faults(0, FAULT_AFTER, 4);
      slice_faults(1, FAULT_SHORT, 1);
      slice_faults(2, FAULT_AFTER, 4);
      slice_faults(3, FAULT_SHORT, 1);
      env.run_step();
      env.check_registers();
      env.read_log();

      progress("flags: slices 1 and 3 enabled again but discarding, timeouts in slices 0 and 2");
      env.cfg.write1(slice_addr(1, OFFSET_LANE_EN_SET), 32'hff);
      env.cfg.write1(slice_addr(3, OFFSET_LANE_EN_SET), 32'hff);
      slice_strays(1, 6);
      slice_strays(3, 6);
      slice_faults(0, FAULT_SHORT, 1);
      slice_faults(2, FAULT_SHORT, 1);
      env.run_step();
      env.check_registers();
      env.read_log();

      progress("flags: slices 0 and 2 discarding, words after the timeout on slices 1 and 3");
      slice_strays(0, 6);
      slice_strays(2, 6);
      slice_faults(1, FAULT_AFTER, 4);
      slice_faults(3, FAULT_AFTER, 4);
      env.fault[8] = FAULT_SHORT;
      env.run_step();
      env.check_registers();
      env.read_log();
      for (int s = 0; s < SLICES; s++) begin
        env.clear_one_by_one(s, OFFSET_FAILED);
        env.clear_one_by_one(s, OFFSET_DISCARD);
        env.clear_one_by_one(s, OFFSET_OVERRUN);
      end

      progress("flags: every lane enabled again");
      env.cfg.write1(ADDR_TIMEOUT, 32'h0);
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN_SET), 32'hff);
      env.run_steps(3);
      env.flush_and_drain();
      env.check_registers();
    endtask

    function logic [31:0] random_list_entry();
      return list_entry(pick(0, 1) == 1, pick(0, 7), pick(0, 255));
    endfunction

    // Registers, tables, packets and the requests that meet
    task configuration();
      logic [31:0] data [$];
      logic [31:0] none [$];
      logic [31:0] value;
      logic [15:0] unmapped [5];
      logic [1:0]  invalid [2];
      unmapped = '{16'h0100, 16'h0f00, 16'h2400, 16'h8000, 16'hff00};
      invalid  = '{2'd0, 2'd3};
      progress("reset values");
      env.check_registers();
      env.read_log();

      progress("writes and reads of every register");
      env.cfg.ready_percent = 40;
      env.cfg.gap_percent   = 30;
      data = '{random_word(), random_word()};
      env.cfg.write(ADDR_ID, data);
      env.cfg.write1(ADDR_CTRL, 32'hffff_fffd);
      env.cfg.write1(ADDR_CTRL, 32'h0);
      data = '{random_word() | 32'hff00_0000, random_word(), random_word(), random_word(), random_word(), random_word()};
      env.cfg.write(ADDR_TIMEOUT, data);
      env.check_registers();
      for (int s = 0; s < SLICES; s++) begin
        data.delete();
        for (int i = 0; i < 10; i++) data.push_back(random_word());
        data[3] = 32'hffff_ffff;
        env.cfg.write(slice_addr(s, OFFSET_LANE_EN), data);
        env.cfg.write1(slice_addr(s, OFFSET_LANE_EN_SET), 32'(pick(0, 255)));
        env.cfg.read(slice_addr(s, OFFSET_LANE_EN), 10);
        env.cfg.write1(slice_addr(s, OFFSET_LANE_EN_CLR), 32'(pick(0, 255)));
        env.cfg.read(slice_addr(s, OFFSET_LANE_EN), 10);
      end
      env.cfg.write1(ADDR_TIMEOUT, 32'h0);
      env.check_registers();

      progress("empty offsets of the mapped ranges");
      env.cfg.ready_percent = 100;
      env.cfg.gap_percent   = 0;
      data.delete();
      repeat (254) data.push_back(random_word());
      env.cfg.write(16'h0002, data);
      env.cfg.read(16'h0002, 254);
      env.cfg.read(16'h1007, 249);
      env.cfg.read(16'h1300, 256);
      env.cfg.read(16'h1f00, 256);
      for (int s = 0; s < SLICES; s++) begin
        data.delete();
        repeat (246) data.push_back(random_word());
        env.cfg.write(slice_addr(s, 8'h0a), data);
        env.cfg.read(slice_addr(s, 8'h0a), 246);
      end
      env.check_registers();

      progress("unmapped addresses and the wrap at 0xffff");
      foreach (unmapped[i]) begin
        data.delete();
        repeat (256) data.push_back(random_word());
        env.cfg.write(unmapped[i], data);
        env.cfg.read(unmapped[i], 256);
      end
      env.cfg.read(16'h00ff, 2);
      env.cfg.read(16'h23ff, 2);
      env.cfg.read(16'hfffe, 4);
      data = '{random_word(), random_word(), random_word()};
      env.cfg.write(16'hffff, data);
      env.check_registers();

      progress("invalid op, followed at once by a read");
      foreach (invalid[i]) begin
        value = {invalid[i], 6'(pick(0, 63)), 8'(pick(0, 255)), ADDR_SCRATCH};
        env.cfg.post(value, none);
        env.cfg.post(env.cfg.head(OP_READ, 2, ADDR_ID), none);
        env.cfg.settle();
      end

      progress("frame list and mapping: every entry written, rewritten and read back, with back-pressure");
      env.cfg.ready_percent = 50;
      env.cfg.gap_percent   = 20;
      foreach (env.lists[i]) env.lists[i] = random_list_entry();
      env.load_lists();
      env.cfg.read(ADDR_FRAME_LIST, 256);
      foreach (env.maps[i]) env.maps[i] = {random_word(), random_word()};
      env.load_mapping();
      for (int i = 0; i < TABLE_SIZE; i++) begin
        env.cfg.post(env.cfg.head(OP_READ, 1, ADDR_MAPPING + 16'(i)), none);
        env.cfg.post(env.cfg.head(OP_READ, 1, ADDR_MAP_HI), none);
      end
      env.cfg.settle();
      env.cfg.read(ADDR_MAPPING + 16'h40, 8);
      env.cfg.read(ADDR_MAP_HI, 1);

      // Rewrite entries with fewer ones, and read each in the same stream as its write
      for (int i = 0; i < 16; i++) begin
        int index;
        index = pick(0, 255);
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_FRAME_LIST + 16'(index)), '{list_entry(1'b1, 7, 255)});
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_FRAME_LIST + 16'(index)), '{list_entry(1'b0, 0, i)});
        env.cfg.post(env.cfg.head(OP_READ, 1, ADDR_FRAME_LIST + 16'(index)), none);
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_MAP_HI), '{32'hffff_ffff});
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_MAPPING + 16'(index)), '{32'hffff_ffff});
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_MAP_HI), '{32'(i)});
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_MAPPING + 16'(index)), '{32'(i << 4)});
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_MAP_HI), '{32'h0});
        env.cfg.post(env.cfg.head(OP_READ, 2, ADDR_MAPPING + 16'(index)), none);
        env.cfg.post(env.cfg.head(OP_READ, 1, ADDR_MAP_HI), none);
        env.cfg.post(env.cfg.head(OP_WRITE, 1, ADDR_SCRATCH), '{random_word()});
        env.cfg.post(env.cfg.head(OP_READ, 1, ADDR_SCRATCH), none);
      end
      env.cfg.settle();

      progress("a frame list write during delivery applies from the next step");
      env.cfg.ready_percent = 100;
      env.cfg.gap_percent   = 0;
      env.full_tables(7, 2);
      env.setup(7, 8'hff, 24'h0, 12'h5a5);
      env.write_ctrl(1'b1, 1'b0);
      env.begin_step();
      repeat (40) @(negedge env.bus.core_clk);
      data.delete();
      for (int e = 0; e < ENTRIES; e++) data.push_back(list_entry(1'b1, 1, e));
      env.cfg.post(env.cfg.head(OP_WRITE, ENTRIES, ADDR_FRAME_LIST + 16'(ENTRIES * 6)), data);
      env.cfg.post(env.cfg.head(OP_READ, ENTRIES, ADDR_FRAME_LIST + 16'(ENTRIES * 6)), none);
      env.cfg.read(ADDR_STATUS, 1);
      env.end_step();
      env.run_step();

      progress("RUN cleared during a step: the step goes on, the next is answered without capture");
      env.begin_step();
      repeat (50) @(negedge env.bus.core_clk);
      env.write_ctrl(1'b0, 1'b0);
      env.end_step();
      env.cfg.read(ADDR_STATUS, 1);
      env.step.handshake();
      env.cfg.read(ADDR_STATUS, 1);
      env.write_ctrl(1'b1, 1'b0);
      env.run_step();

      progress("mapping and TRACE_BASE written during a drain");
      env.cfg.write1(ADDR_MAP_HI, {19'h0, 13'(2048 - 64)});
      data = '{32'h0000_ffff, 32'hffff_ffff};
      env.cfg.write(ADDR_MAPPING + 16'(ENTRIES * 7 + 6), data);
      env.write_ctrl(1'b1, 1'b1);
      data = '{32'hffff_ffff, 32'h0000_ffff};
      env.cfg.write(ADDR_MAPPING + 16'(ENTRIES * 7 + 6), data);
      env.wait_slice_beats(1, 8);
      env.cfg.write1(ADDR_MAP_HI, {19'h0, 13'(2048 + 8)});
      data = '{32'hffff_ffff, 32'hffff_ffff};
      env.cfg.write(ADDR_MAPPING + 16'(ENTRIES * 8), data);
      env.cfg.write1(ADDR_TRACE_BASE, 32'h0000_0a5a);
      env.wait_flush();
      env.wait_beats();
      progress($sformatf("the last block of slice 0 showed %s, the first block of slice 1 %s", model.alt_outcome[0],
                         model.alt_outcome[1]));
      env.check_registers();
      env.run_steps(2);
      env.flush_and_drain();

      progress("FLUSH with no step stored");
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      env.check_registers();
    endtask

    // Pass-through: latency, rate, order and back-pressure
    task passthrough();
      longint start;
      longint count;
      progress("single beats into an empty pipe leave two edges after they are accepted");
      env.host.out_percent = 100;
      env.host.in_percent  = 100;
      for (int i = 0; i < 8; i++) begin
        env.host.to_send = 1;
        env.host.wait_empty(100);
        if (env.host.last_latency != 2)
          fail("host_out_valid", $sformatf("beat left %0d edges after it was accepted into an empty pipe", env.host.last_latency));
        repeat (pick(1, 5)) @(negedge env.bus.core_clk);
      end

      progress("one beat a cycle with both sides ready");
      env.host.to_send = 300;
      repeat (20) @(negedge env.bus.core_clk);
      start = env.host.received;
      repeat (200) begin
        @(negedge env.bus.core_clk);
        if (env.bus.host_in_ready !== 1'b1) fail("host_in_ready", "low with host_out_ready always high");
      end
      count = env.host.received - start;
      if (count != 200) fail("host_out_valid", $sformatf("%0d beats in 200 cycles with both sides ready", count));
      env.host.wait_empty(1000);

      progress("random valid and ready");
      for (int round = 0; round < 6; round++) begin
        env.host.in_percent  = pick(10, 100);
        env.host.out_percent = pick(0, 100);
        env.host.to_send     = 300;
        repeat (400) @(negedge env.bus.core_clk);
        env.host.out_percent = 100;
        env.host.wait_empty(4000);
      end

      progress("host_out_ready held low fills the pipe, then releases it in order");
      env.host.out_percent = 0;
      env.host.in_percent  = 100;
      env.host.to_send     = 12;
      repeat (40) @(negedge env.bus.core_clk);
      if (env.host.held() != 4) fail("host_in_ready", $sformatf("the stalled pipe took %0d beats, not 4", env.host.held()));
      env.host.out_percent = 100;
      env.host.wait_empty(1000);
    endtask

    // Flush of a partly filled half
    task flush();
      progress("FLUSH with no step stored does nothing");
      env.full_tables(7, 2);
      for (int s = 0; s < SLICES; s++) stimulus::map_random(env.maps, s, 1'b1);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      env.check_registers();

      progress("five steps, then FLUSH: steps 5 to 31 read 0");
      env.run_steps(5);
      env.flush_and_drain();
      env.check_registers();

      progress("FLUSH during a step waits for its end");
      env.run_steps(2);
      env.begin_step();
      repeat (50) @(negedge env.bus.core_clk);
      env.write_ctrl(1'b1, 1'b1);
      env.cfg.read_expect(ADDR_CTRL, 32'h3, 32'hffff_ffff);
      env.end_step();
      env.wait_flush();
      env.wait_beats();
      env.check_registers();

      progress("FLUSH behind a stalled drain stays pending; a step raised meanwhile goes to the new half");
      env.trace.stalled = 1'b1;
      env.run_steps(4);
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      env.run_steps(3);
      env.write_ctrl(1'b1, 1'b1);
      env.cfg.read_expect(ADDR_STATUS, 32'h0200_0000, 32'h0200_0000);
      env.cfg.read_expect(ADDR_CTRL, 32'h3, 32'hffff_ffff);
      fork
        env.run_step();
        begin
          repeat (1500) @(negedge env.bus.core_clk);
          env.trace.stalled       = 1'b0;
          env.trace.ready_percent = 70;
        end
      join
      env.wait_flush();
      env.wait_beats();
      env.check_registers();

      progress("a full half after the flushes");
      env.run_steps(STEPS);
      env.wait_beats();
      env.check_registers();
      env.read_log();
    endtask

  endclass

endpackage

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

      progress("blocks that fill two windows from every offset, with the FIFO held full while the lanes close beats");
      window_mapping();
      env.load_mapping();
      env.run_steps(8);
      env.trace.stalled = 1'b1;
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      repeat (400) @(negedge env.bus.core_clk);

      // Take about one beat in 16 cycles, so that each lane waits longer for the FIFO than for its next close
      env.trace.ready_percent = 6;
      env.trace.stalled       = 1'b0;
      env.wait_beats();
      env.trace.ready_percent = 100;
      env.check_registers();
    endtask

    // Each block keeps 32 - offset records from the given offset, so that its last window is full and the next block
    // opens its own window at that offset. The first records of the blocks cover every slot, with both records of bit 0
    // kept in blocks 0 to 15 and only the odd one in blocks 16 to 31.
    function void window_mapping();
      int          lane;
      int          offset;
      int          records;
      int          base;
      logic [31:0] even;
      logic [31:0] odd;
      for (int s = 0; s < SLICES; s++) begin
        for (int block = 0; block < 32; block++) begin
          lane    = SLICE_LANES * s + block / PAIRS;
          offset  = (block + s) % 16;
          records = 32 - offset;
          base    = 2048 * s + 32 * block + offset;
          if (block < 16) begin
            even = (32'h1 << ((records + 1) / 2)) - 1;
            odd  = (32'h1 << (records / 2)) - 1;
          end else begin
            odd  = (32'h1 << ((records + 1) / 2)) - 1;
            even = ((32'h1 << (records / 2)) - 1) << 1;
          end
          env.maps[ENTRIES * lane + 2 * (block % PAIRS)]     = map_entry(base, even);
          env.maps[ENTRIES * lane + 2 * (block % PAIRS) + 1] = map_entry(base, odd);
        end
      end
    endfunction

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

      progress({"step 1: lane 20 enabled again, discarding its stray words until cap_open and then taking part, ",
                "lane 12 cleared in mid-step"});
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

      progress("step 2: lane 12 enabled again, taking part from cap_open");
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
        if (model.lane_enabled(l) && l != 27) crc_lanes.push_back(l);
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

      progress("flags: slices 1 and 3 enabled again, discarding their stray words until cap_open, timeouts in slices 0 and 2");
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

      late_drains();
    endtask

    // Blocks of the late slice keep the records of bit 0 on either side of a window boundary, each block in windows of
    // its own, so that every pair after the first opens two windows while another is open. Its last blocks keep nothing.
    localparam int SPLIT_BLOCKS = 30;

    function void split_mapping(int late);
      int lane;
      for (int s = 0; s < SLICES; s++) stimulus::map_none(env.maps, s);
      for (int block = 0; block < SPLIT_BLOCKS; block++) begin
        lane = SLICE_LANES * late + block / PAIRS;
        env.maps[ENTRIES * lane + 2 * (block % PAIRS)]     = map_entry(2048 * late + 32 * block + 15, 32'h1);
        env.maps[ENTRIES * lane + 2 * (block % PAIRS) + 1] = map_entry(2048 * late + 32 * block + 15, 32'h1);
      end
    endfunction

    // Each slice in turn drains alone and last, while a flush waits for the end of its drain
    task late_drains();
      int     seq;
      longint span;
      longint limit;
      progress("drains that end behind a waiting flush, each slice in turn the only one with records");

      // Allow each split pair two cycles for the FIFO to write the first of its beats
      limit = 1024 + 2 * (SPLIT_BLOCKS - 1) + 8;
      for (int late = 0; late < SLICES; late++) begin
        split_mapping(late);
        if (late == 0) env.load_mapping();
        else env.load_mapping(SLICE_LANES * ENTRIES * (late - 1), SLICE_LANES * ENTRIES * (late + 1) - 1);
        env.run_step();
        seq = int'(model.half_seq);
        env.write_ctrl(1'b1, 1'b1);
        env.wait_flush();
        env.run_step();
        env.write_ctrl(1'b1, 1'b1);
        env.wait_flush();
        env.wait_beats();
        for (int half = 0; half < 2; half++) begin
          span = env.trace.last_cycle[seq + half] - env.trace.first_cycle[seq + half] + 1;
          progress($sformatf("slice %0d, half %0d: %0d beats in %0d cycles", late, seq + half,
                             env.trace.half_beats[seq + half], span));
          if (span > limit)
            fail("trace_valid", $sformatf("slice %0d took %0d cycles for a half of split pairs, more than %0d", late, span, limit));
        end
      end
    endtask

    // The lane whose late frame is discarded
    localparam int LATE_LANE = 13;

    // The walker starts a step and loads its timer 4 core edges after the step_clk edge that registers step_stop, one
    // before a lane that joins the step drops lane_ready, and raises cap_abort TIMEOUT + 1 edges later. With TIMEOUT
    // 100 the timer runs out while the lists are delivered, and cap_abort rises as the walker starts to wait for the
    // lanes, 273 edges after that step_clk edge.
    localparam int START_EDGES      = 4;
    localparam int LIST_ABORT_EDGES = 273;

    // A LANE_EN_CLR packet posted after one core edge reaches the slice's enable 8 edges later
    localparam int CLEAR_EDGES = 8;

    longint stop_edge;
    int     finished_seen;
    int     stopped_seen;

    function int abort_edge(int timeout);
      return START_EDGES + timeout + 1;
    endfunction

    // Four-word frames: entries 0 to 3 of every list keep words 0 to 3 of frame 0, CRC included
    function void four_word_tables();
      for (int lane = 0; lane < LANES; lane++)
        for (int e = 0; e < ENTRIES; e++) env.lists[ENTRIES * lane + e] = list_entry(e < 4, 0, (e < 4) ? e : 0);
      for (int s = 0; s < SLICES; s++) stimulus::map_full(env.maps, s, 2048 * s);
    endfunction

    function void counted_frame(logic [31:0] first, output logic [31:0] words [$]);
      words.delete();
      for (int i = 0; i < 3; i++) words.push_back(first + 32'(i));
      words.push_back(crc32(words));
    endfunction

    // Raise step_stop and note the cycle count at the step_clk edge that registers it
    task begin_counted_step();
      env.begin_step();
      @(posedge env.bus.step_clk);
      stop_edge = cycle;
    endtask

    // Return just after the given core edge of the step, counted from that step_clk edge
    task wait_edge(int edge_count);
      while (cycle < stop_edge + edge_count - 1) @(negedge env.bus.core_clk);
      @(posedge env.bus.core_clk);
    endtask

    // Read FAILED while step_done is high, and tell the model how the lane ended
    task read_lane_end(int lane, output bit stopped);
      logic [31:0] data [$];
      env.wait_done_seen();
      env.cfg.read_raw(slice_addr(lane / SLICE_LANES, OFFSET_FAILED), 1, data);
      stopped = data[0][lane % SLICE_LANES] === 1'b1;
      model.lane_end(lane, stopped);
      if (stopped) stopped_seen++;
      else finished_seen++;
    endtask

    // Check the log and the registers against the lane's end
    task check_lane_end(int lane, bit stopped);
      logic [31:0] data [$];
      logic [31:0] lane_bit;
      lane_bit = 32'h1 << (lane % SLICE_LANES);
      env.cfg.read_raw(slice_addr(lane / SLICE_LANES, OFFSET_DISCARD), 1, data);
      if (!stopped && data[0][lane % SLICE_LANES] !== 1'b0)
        fail("cfg_out_data", $sformatf("DISCARD set for lane %0d, which finished its frame", lane));
      env.cfg.write1(slice_addr(lane / SLICE_LANES, OFFSET_DISCARD), lane_bit);
      env.read_log();
      env.check_registers();
    endtask

    // A step in which the lane's last word is taken at the given edge
    task release_step(int lane, int edge_count);
      logic [31:0] words [$];
      logic [31:0] last [$];
      bit          stopped;
      stimulus::readback(1, 3, words);
      last.push_back(words.pop_back());
      env.given[lane] = words;
      begin_counted_step();
      wait_edge(edge_count - 1);
      env.lanes.load(lane, last);
      read_lane_end(lane, stopped);
      env.end_step();
      check_lane_end(lane, stopped);
    endtask

    // A step in which the lane waits for its last word, and a LANE_EN_CLR reaches the slice at the given edge
    task clear_step(int lane, int edge_count);
      logic [31:0] words [$];
      bit          stopped;
      stimulus::readback(1, 3, words);
      void'(words.pop_back());
      env.given[lane] = words;
      begin_counted_step();
      wait_edge(edge_count - CLEAR_EDGES);
      env.cfg.post(env.cfg.head(OP_WRITE, 1, slice_addr(lane / SLICE_LANES, OFFSET_LANE_EN_CLR)),
                   '{32'h1 << (lane % SLICE_LANES)});
      read_lane_end(lane, stopped);
      env.cfg.settle();
      env.end_step();
      check_lane_end(lane, stopped);
    endtask

    // Check that the first step after a set-up from a core reset is stored
    task first_step();
      progress("first step: core reset of 32 cycles, then four-word frames, LANE_EN 0xff and RUN at 1 with no step between");
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();
      env.cycles(4);
      four_word_tables();
      env.load_lists();
      env.load_mapping();
      env.write_slices(3, 8'hff);
      env.write_ctrl(1'b1, 1'b0);
      env.run_step();
      env.cfg.read(ADDR_STATUS, 1);
      env.check_registers();
      env.flush_and_drain();

      progress("first step: slice 3 disabled through a step, so that its lanes owe words, then the same after a core reset");
      env.cfg.write1(slice_addr(3, OFFSET_LANE_EN), 32'h0);
      env.run_step();
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();
      env.cycles(4);
      env.load_lists();
      env.load_mapping();
      env.write_slices(3, 8'hff);
      env.write_ctrl(1'b1, 1'b0);
      env.run_step();
      env.cfg.read(ADDR_STATUS, 1);
      env.check_registers();
      env.flush_and_drain();
    endtask

    // Check that a lane enabled again while step_done is high discards its late frame and takes part in the next step
    task late_frame();
      logic [31:0] words [$];
      logic [31:0] lane_bit;
      int          slice;
      slice    = LATE_LANE / SLICE_LANES;
      lane_bit = 32'h1 << (LATE_LANE % SLICE_LANES);
      progress($sformatf("late frame: TIMEOUT 1000, lane %0d sends nothing and is stopped", LATE_LANE));
      four_word_tables();
      env.setup(3, 8'hff, 24'd1000, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      env.fault[LATE_LANE]       = FAULT_SHORT;
      env.fault_words[LATE_LANE] = 4;
      env.begin_step();
      env.step.wait_done();

      progress("late frame: log read, lane enabled again and FAILED cleared while step_done is high");
      env.read_log();
      env.cfg.write1(slice_addr(slice, OFFSET_LANE_EN_SET), lane_bit);
      env.cfg.write1(slice_addr(slice, OFFSET_FAILED), lane_bit);
      env.lanes.wait_idle(600, "after step_done");
      env.step.lower();
      env.step.wait_released();
      env.clear_faults();

      progress("late frame: sent 30 cycles after step_done falls, and discarded before the next step");
      env.cycles(30);
      counted_frame(32'hdead_0000, words);
      env.lanes.load(LATE_LANE, words);
      env.lanes.wait_idle(100, "of the late frame");
      env.cfg.read_expect(slice_addr(slice, OFFSET_DISCARD), lane_bit, lane_bit);

      progress("late frame: the next step, in which the lane joins at cap_open and stores 0xbeef0000 to 0xbeef0002");
      counted_frame(32'hbeef_0000, env.given[LATE_LANE]);
      env.run_step();
      env.check_registers();
      env.read_log();
      env.flush_and_drain();
    endtask

    // The lane that owes words in the flush and reset parts
    localparam int OWING_LANE = 21;

    // A lane that joins a step holds lane_ready low from this core edge after the step_clk edge that registers step_stop
    localparam int OPEN_EDGES = 6;

    // Set up from a core reset with four-word frames and RUN at 1. LANE_EN is set only after the set-up's handshake,
    // whose cap_end leaves the disabled lanes owing words, so that the part does not rest on what the core reset left.
    task owing_setup();
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();
      env.cycles(4);
      four_word_tables();
      env.setup(3, 8'h00, 24'h0, 12'(pick(0, 4095)));
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN), 32'hff);
      env.write_ctrl(1'b1, 1'b0);
    endtask

    // Check that a lane that owes words keeps its frame of a step that waits behind a flush
    task flush_join();
      logic [31:0] lane_bit;
      longint      taken;
      int          slice;
      int          offer_edge;
      slice    = OWING_LANE / SLICE_LANES;
      lane_bit = 32'h1 << (OWING_LANE % SLICE_LANES);
      progress("flush join: core reset, four-word frames, every lane enabled and RUN at 1");
      owing_setup();

      progress("flush join: two steps, then FLUSH with trace_ready held low, so that their drain cannot end");
      env.run_steps(2);
      env.trace.stalled = 1'b1;
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();

      progress($sformatf("flush join: lane %0d cleared through one step, so that it owes words, then enabled again", OWING_LANE));
      env.cfg.write1(slice_addr(slice, OFFSET_LANE_EN_CLR), lane_bit);
      env.run_step();
      env.cfg.write1(slice_addr(slice, OFFSET_LANE_EN_SET), lane_bit);

      progress("flush join: FLUSH behind the stalled drain, then a step that opens behind it");
      env.write_ctrl(1'b1, 1'b1);
      offer_edge = pick(18, 22);
      taken      = env.lanes.taken[OWING_LANE];
      env.lanes.hold[OWING_LANE] = 1'b1;
      begin_counted_step();
      wait_edge(OPEN_EDGES);
      @(negedge env.bus.core_clk);
      if (env.bus.lane_ready[OWING_LANE] !== 1'b0)
        fail($sformatf("lane_ready[%0d]", OWING_LANE),
             $sformatf({"high %0d core edges after the step_clk edge that registered step_stop, with the lane owing words ",
                        "and the step behind a flush"}, OPEN_EDGES));

      progress($sformatf("flush join: lane %0d offers its frame %0d core edges after that step_clk edge", OWING_LANE, offer_edge));
      wait_edge(offer_edge);
      env.lanes.hold[OWING_LANE] = 1'b0;
      env.cycles(400);
      env.cfg.read_expect(ADDR_STATUS, 32'h0200_0000, 32'h0200_0000);
      if (env.lanes.taken[OWING_LANE] != taken)
        fail($sformatf("lane_ready[%0d]", OWING_LANE),
             $sformatf("%0d words taken while the step waited behind the flush", env.lanes.taken[OWING_LANE] - taken));

      progress("flush join: trace_ready released, so that the flush swaps and the step starts");
      env.trace.stalled = 1'b0;
      env.end_step();
      env.wait_flush();
      env.check_registers();
      env.read_log();
      env.flush_and_drain();
    endtask

    // Check that lanes cleared between steps owe no words from their idle state, but do once a step opens while they
    // are disabled, even a step that waits behind a flush; every lane position of a slice is covered
    task idle_clear();
      logic [31:0] words [$];
      int          first;
      int          slice;
      slice = pick(0, SLICES - 1);
      first = slice * SLICE_LANES;
      progress("idle clear: core reset, four-word frames, every lane enabled and RUN at 1, then one step");
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();
      env.cycles(4);
      four_word_tables();
      env.setup(3, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      env.run_step();

      progress("idle clear: every lane cleared and set again between steps, so that each goes back to idle at once");
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN_CLR), 32'hff);
      env.cycles(16);
      env.check_lane_states();
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN_SET), 32'hff);
      env.cycles(16);
      env.check_lane_states();

      progress("idle clear: the next step, in which every lane takes part");
      env.run_step();
      env.check_registers();

      progress("idle clear: FLUSH with trace_ready held low, so that its drain cannot end");
      env.trace.stalled = 1'b1;
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      env.run_step();

      progress($sformatf("idle clear: lanes %0d to %0d cleared between steps, then FLUSH and a step that opens behind it",
                         first, first + SLICE_LANES - 1));
      env.cfg.write1(slice_addr(slice, OFFSET_LANE_EN_CLR), 32'hff);
      env.write_ctrl(1'b1, 1'b1);
      begin_counted_step();
      wait_edge(OPEN_EDGES);

      // The lanes were disabled when the step opened, so they owe words and must keep discarding until the next step
      progress($sformatf("idle clear: lanes %0d to %0d set again while the step waits, and each offers a frame to be discarded",
                         first, first + SLICE_LANES - 1));
      env.cfg.write1(slice_addr(slice, OFFSET_LANE_EN_SET), 32'hff);
      env.cycles(16);
      @(negedge env.bus.core_clk);
      for (int lane = first; lane < first + SLICE_LANES; lane++)
        if (env.bus.lane_ready[lane] !== 1'b1)
          fail($sformatf("lane_ready[%0d]", lane),
               "low after LANE_EN set in a step that opened with the lane disabled and waits behind a flush");
      for (int lane = first; lane < first + SLICE_LANES; lane++) begin
        counted_frame(32'hdead_0000 + 32'(lane << 4), words);
        env.lanes.load(lane, words);
      end

      // The other lanes hold their frames until the step starts, so only this slice's queues are awaited
      for (int i = 0; i < 100; i++) begin
        int left;
        left = 0;
        for (int lane = first; lane < first + SLICE_LANES; lane++) left += env.lanes.queue[lane].size();
        if (left == 0) break;
        @(negedge env.bus.core_clk);
      end
      for (int lane = first; lane < first + SLICE_LANES; lane++)
        if (env.lanes.queue[lane].size() > 0)
          fail($sformatf("lane_ready[%0d]", lane), $sformatf("%0d words not taken of the frame offered while the step waits",
                                                           env.lanes.queue[lane].size()));
      env.cfg.read_expect(slice_addr(slice, OFFSET_DISCARD), 32'hff, 32'hff);
      env.cfg.read_expect(ADDR_STATUS, 32'h0200_0000, 32'h0200_0000);

      progress($sformatf("idle clear: trace_ready released, so that the step completes without lanes %0d to %0d",
                         first, first + SLICE_LANES - 1));
      env.trace.stalled = 1'b0;
      env.end_step();
      env.wait_flush();
      env.check_registers();
      env.read_log();

      progress($sformatf("idle clear: the next step, in which lanes %0d to %0d join at cap_open",
                         first, first + SLICE_LANES - 1));
      env.run_step();
      env.check_registers();
      env.flush_and_drain();
    endtask

    // Check that the frame of a step cut short by a core reset is discarded, and is not stored as the next step's data
    task reset_step();
      logic [31:0] words [$];
      logic [31:0] lane_bit;
      logic [63:0] row;
      bit          half;
      int          index;
      int          slice;
      int          reset_edge;
      int          offer_cycles;
      slice        = OWING_LANE / SLICE_LANES;
      lane_bit     = 32'h1 << (OWING_LANE % SLICE_LANES);
      reset_edge   = START_EDGES + pick(20, 100);
      offer_cycles = pick(20, 60);
      progress("reset step: core reset, four-word frames, every lane enabled and RUN at 1");
      owing_setup();

      progress($sformatf("reset step: step_stop raised with no word offered, core reset from edge %0d after the step_clk edge",
                         reset_edge));
      env.step.raise();
      @(posedge env.bus.step_clk);
      stop_edge = cycle;
      wait_edge(reset_edge);
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();

      // FRAME_LAST waits for the end of the handshake, because it is written only between steps
      progress("reset step: LANE_EN and RUN written again with step_stop still high");
      for (int s = 0; s < SLICES; s++) env.cfg.write1(slice_addr(s, OFFSET_LANE_EN), 32'hff);
      env.write_ctrl(1'b1, 1'b0);
      @(negedge env.bus.core_clk);
      if (env.bus.lane_ready[OWING_LANE] !== 1'b1)
        fail($sformatf("lane_ready[%0d]", OWING_LANE), "low after a core reset and LANE_EN set, with the lane owing words");

      progress($sformatf("reset step: lane %0d offers its frame of the cut step %0d cycles later, to be discarded",
                         OWING_LANE, offer_cycles));
      env.cycles(offer_cycles);
      counted_frame(32'hdead_0000, words);
      env.lanes.load(OWING_LANE, words);
      env.lanes.wait_idle(100, "of the frame of the cut step");
      env.cfg.read_expect(slice_addr(slice, OFFSET_DISCARD), lane_bit, lane_bit);
      env.end_step();
      write_frame_last('{3, 3, 3, 3});

      progress("reset step: the next step, in which the lane stores 0xbeef0000 to 0xbeef0002");
      counted_frame(32'hbeef_0000, env.given[OWING_LANE]);
      half  = model.fill_half;
      index = model.stored;
      env.run_step();

      // Check the row that the scoreboard will want on trace, which holds the words that the lane took in the step
      row = model.rows[slice][half][OWING_LANE % SLICE_LANES][0][index];
      if (row !== 64'hbeef_0001_beef_0000)
        fail("trace_data", $sformatf("pair 0 of lane %0d in the step after the cut one holds %016h, expected beef0001beef0000",
                                     OWING_LANE, row));
      env.cfg.read_expect(slice_addr(slice, OFFSET_OVERRUN), 32'h0, lane_bit);
      env.cfg.read_expect(slice_addr(slice, OFFSET_CRC_ERR), 32'h0, lane_bit);
      env.check_registers();
      env.read_log();
      env.flush_and_drain();
    endtask

    // Start a sweep from a core reset, so that it needs no lane enabled again
    task sweep_setup(int timeout, logic [7:0] last_enable);
      env.resets.core_pulse(32, 0.5);
      env.resets.wait_core_free();
      env.cycles(4);
      four_word_tables();
      env.setup(3, 8'hff, 24'(timeout), 12'(pick(0, 4095)));
      env.cfg.write1(slice_addr(SLICES - 1, OFFSET_LANE_EN), {24'h0, last_enable});
      env.write_ctrl(1'b1, 1'b0);
      finished_seen = 0;
      stopped_seen  = 0;
    endtask

    // Count the ends that a sweep saw, check that it crossed the point from which the timeout stops the lane, and
    // check the stored steps on trace
    task sweep_ends(string what);
      progress($sformatf("%s: the lane finished in %0d steps and was stopped in %0d", what, finished_seen, stopped_seen));
      if (finished_seen == 0 || stopped_seen == 0) fail("cfg_out_data", $sformatf("%s never crossed the expiry", what));
      env.flush_and_drain();
    endtask

    // Check that the timeout log names exactly the lanes whose FAILED bit the timeout sets. Each step of a sweep
    // takes the next lane, and a lane once stopped or cleared stays out until the next sweep.
    task timeout_log();
      progress("timeout log: TIMEOUT 600, the last word of lanes 0 to 16 taken from 16 edges before cap_abort to cap_abort");
      sweep_setup(600, 8'hff);
      for (int offset = -16; offset <= 0; offset++) release_step(16 + offset, abort_edge(600) + offset);
      sweep_ends("last word at TIMEOUT 600");

      progress("timeout log: LANE_EN_CLR of waiting lanes 17 to 29 reaching their slices from 8 edges before cap_abort to 4 after");
      sweep_setup(600, 8'hff);
      for (int offset = -8; offset <= 4; offset++) clear_step(25 + offset, abort_edge(600) + offset);
      sweep_ends("LANE_EN_CLR");

      progress({"timeout log: TIMEOUT 100, lanes 25 to 31 disabled, the last word of lanes 8 to 24 taken from 16 edges ",
                "before cap_abort to cap_abort"});
      sweep_setup(100, 8'h01);
      for (int offset = -16; offset <= 0; offset++) release_step(24 + offset, LIST_ABORT_EDGES + offset);
      sweep_ends("last word at TIMEOUT 100");
    endtask

    // Lane enables and the timeout log, or one part alone with +part=NAME
    task lane_enables();
      string part;
      part = "";
      void'($value$plusargs("part=%s", part));
      if (part == "" || part == "first_step") first_step();
      if (part == "" || part == "late_frame") late_frame();
      if (part == "" || part == "timeout_log") timeout_log();
      if (part == "" || part == "flush_join") flush_join();
      if (part == "" || part == "reset_step") reset_step();
      if (part == "" || part == "idle_clear") idle_clear();
      if (part != "" && part != "first_step" && part != "late_frame" && part != "timeout_log" && part != "flush_join" &&
          part != "reset_step" && part != "idle_clear")
        fail("plusargs", $sformatf("no part named %s", part));
    endtask

  endclass

endpackage

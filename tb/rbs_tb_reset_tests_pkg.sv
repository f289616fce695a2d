// Lislethread-RBS testbench reset tests
`timescale 1ns/1ps

package rbs_tb_reset_tests_pkg;
  import rbs_model_pkg::*;
  import rbs_tb_pkg::*;
  import rbs_tb_agents_pkg::*;
  import rbs_tb_env_pkg::*;

  localparam int CORE_MIN = 32;
  localparam int STEP_MIN = 4;

  // A step timeout that expires after the capture lists have been delivered
  localparam int ABORT_CYCLES = 300;

  typedef enum int {RESET_CORE, RESET_STEP, RESET_BOTH} reset_kind_t;

  class rbs_reset_tests;
    bit     traffic_on;
    longint first_cfg_edge;

    // Continuous pass-through traffic for the length of a test
    task host_traffic(int in_percent, int out_percent);
      env.host.in_percent  = in_percent;
      env.host.out_percent = out_percent;
      env.host.to_send     = 1000000;
    endtask

    task host_stop();
      env.host.to_send     = 0;
      env.host.out_percent = 100;
      env.host.wait_empty(2000);
    endtask

    // Wait until a lane of the step in progress has taken some of its words
    task wait_lane_words(int words);
      longint taken_before;
      longint now_taken;
      int     waited;
      taken_before = 0;
      for (int l = 0; l < LANES; l++) taken_before += env.lanes.taken[l];
      waited = 0;
      do begin
        @(negedge env.bus.core_clk);
        now_taken = 0;
        for (int l = 0; l < LANES; l++) now_taken += env.lanes.taken[l];
        waited++;
      end while (now_taken - taken_before < words && waited < 4000);
      if (now_taken - taken_before < words) fail("lane_ready", "lanes took no words in the step");
    endtask

    // Post a read of ID and SCRATCH once the reset has taken the port, so that it waits there for the first edge that can take it
    task access_after_reset();
      longint words;
      int     waited;
      waited = 0;
      while (!env.bus.core_in_reset && waited < 100) begin
        @(negedge env.bus.core_clk);
        waited++;
      end
      while (env.bus.core_after_fall < 5 && waited < 100) begin
        @(negedge env.bus.core_clk);
        waited++;
      end
      words = env.cfg.words_in;
      env.cfg.post_read(ADDR_ID, 2);
      first_cfg_edge = -1;
      while (env.cfg.words_in == words && waited < 400) begin
        @(negedge env.bus.core_clk);
        waited++;
      end
      if (env.cfg.words_in == words) fail("cfg_in_ready", "the port took no word after the core reset");
      else first_cfg_edge = env.cfg.last_in_cycle - env.bus.core_rise_cycle;
    endtask

    // Configure a data-carrying set-up after a core reset, run a few steps and check them through a flush
    task recover(int steps);
      env.cfg.settle();
      env.lanes.wait_idle(2000, "after the reset");
      env.check_registers();
      env.clear_flags();
      env.full_tables(7, 2);
      for (int s = 0; s < SLICES; s++) stimulus::map_random(env.maps, s, 1'b1);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);
      env.run_steps(steps);
      env.flush_and_drain();
      env.check_registers();
    endtask

    // Busy every interface: pass-through, a drain on trace, a step with lane words flowing and a table write in flight
    task busy_everywhere();
      logic [31:0] data [$];
      logic [31:0] none [$];
      host_traffic(70, 70);
      env.trace.ready_percent = 70;
      env.run_steps(3);
      env.write_ctrl(1'b1, 1'b1);
      env.wait_flush();
      for (int s = 0; s < SLICES; s++) env.wait_slice_beats(s, 1);
      env.begin_step();
      wait_lane_words(20);
      env.cfg.gap_percent   = 30;
      env.cfg.ready_percent = 50;
      foreach (env.lists[i]) data.push_back(env.lists[i]);
      env.cfg.post(env.cfg.head(OP_WRITE, 256, ADDR_FRAME_LIST), data);
      env.cfg.post(env.cfg.head(OP_READ, 8, slice_addr(2, OFFSET_LANE_EN)), none);
      repeat (pick(20, 120)) @(negedge env.bus.core_clk);
    endtask

    // Each reset alone in mid-traffic, both together, each at its minimum length
    task resets();
      longint beats_before;
      progress("set-up: full lists, random masks, all lanes");
      env.full_tables(7, 2);
      for (int s = 0; s < SLICES; s++) stimulus::map_random(env.maps, s, 1'b1);
      env.setup(7, 8'hff, 24'h0, 12'(pick(0, 4095)));
      env.write_ctrl(1'b1, 1'b0);

      progress("core reset of 32 cycles in mid-traffic on every interface, step_stop high, falling 100 ps before an edge");
      busy_everywhere();
      env.trace.stalled = 1'b1;
      env.cycles(8);
      fork
        env.resets.core_pulse(CORE_MIN, 1.0 - 0.1 / core_period);
        access_after_reset();
        begin
          @(negedge env.bus.core_rst_n);
          progress($sformatf("core_rst_n falls with trace_valid %b", env.bus.trace_valid));
        end
      join
      env.trace.stalled = 1'b0;
      env.cfg.settle();
      progress($sformatf("first configuration word taken at edge %0d after the rise", first_cfg_edge));
      beats_before = env.trace.beats;
      env.end_step();
      env.cfg.gap_percent   = 0;
      env.cfg.ready_percent = 100;
      repeat (200) @(negedge env.bus.core_clk);
      if (env.trace.beats != beats_before) fail("trace_valid", "beats left after the core reset emptied the pipeline");
      if (env.bus.lane_ready !== '1) fail("lane_ready", $sformatf("%08h after a core reset, expected every lane disabled", env.bus.lane_ready));
      recover(3);

      progress("step reset of four step_clk cycles in mid-traffic");
      busy_everywhere();
      env.resets.step_pulse(STEP_MIN, 0.05 + 0.9 * real'(pick(0, 100)) / 100.0);
      env.cfg.settle();
      env.cfg.gap_percent   = 0;
      env.cfg.ready_percent = 100;
      env.end_step();
      env.run_steps(2);
      env.flush_and_drain();
      env.check_registers();

      progress("step reset while step_done is high");
      env.begin_step();
      env.wait_done_seen();
      env.resets.step_pulse(STEP_MIN, 0.5);
      env.end_step();
      env.check_registers();

      progress("both resets together in mid-traffic");
      busy_everywhere();
      fork
        env.resets.both_pulse(CORE_MIN, 0.05 + 0.9 * real'(pick(0, 100)) / 100.0);
        access_after_reset();
      join
      env.cfg.settle();
      env.end_step();
      env.cfg.gap_percent   = 0;
      env.cfg.ready_percent = 100;
      recover(2);

      progress("core reset with step_done high and the emulator yet to lower step_stop");
      env.begin_step();
      env.wait_done_seen();
      fork
        env.resets.core_pulse(CORE_MIN, 0.3);
        begin
          env.step.wait_done();
          repeat (20) @(negedge env.bus.step_clk);
          env.step.lower();
          env.step.wait_released();
        end
      join
      host_stop();
      recover(2);
    endtask

    // Start a step reset at an offset from a time given by the caller
    task step_reset_at(realtime when);
      if (when > $realtime) #(when - $realtime);
      env.resets.step_low(STEP_MIN * step_period + 0.05);
    endtask

    task core_reset_at(realtime when);
      if (when > $realtime) #(when - $realtime);
      env.resets.core_low(CORE_MIN * core_period + 0.05);
    endtask

    // One handshake with a reset started at a time counted from its own step_stop rise
    task swept_handshake(reset_kind_t kind, realtime delay);
      realtime start;
      fork
        begin
          env.run_step(1);
        end
        begin
          @(posedge env.bus.step_stop);
          start = $realtime;
          case (kind)
            RESET_STEP: step_reset_at(start + delay);
            RESET_CORE: core_reset_at(start + delay);
            default: fork
              step_reset_at(start + delay);
              core_reset_at(start + delay);
            join
          endcase
        end
      join
      env.resets.wait_core_free();
      repeat (2) @(negedge env.bus.step_clk);
    endtask

    // Step resets swept across every phase of the handshake and every cycle of both crossings
    task step_resets();
      realtime to_done;
      realtime to_release;
      realtime length;
      realtime delay;
      int      points;
      progress("set-up: RUN at 1, no lane enabled, no record kept, so that every step counts and swaps cost nothing");
      env.full_tables(7, 2);
      for (int s = 0; s < SLICES; s++) stimulus::map_none(env.maps, s);
      env.setup(7, 8'h00, 24'h0, 12'h0);
      env.write_ctrl(1'b1, 1'b0);

      // Measure the handshake
      env.run_step(1);
      to_done    = env.step.done_rise_time - env.step.rise_time;
      to_release = env.step.done_fall_time - env.step.fall_time;
      length     = env.step.done_fall_time - env.step.rise_time;
      progress($sformatf("handshake: step_done %0.2f ns after the rise, %0.2f ns after the fall, %0.2f ns in all",
                         to_done, to_release, length));

      progress("step reset swept across the step_stop crossing, the step_done crossing and the release");
      points = 0;
      for (delay = 0.0; delay < 4.0 * step_period; delay += 0.47 * core_period) begin
        swept_handshake(RESET_STEP, delay);
        points++;
      end
      for (delay = to_done - 4.0 * step_period; delay < to_done + 2.0 * step_period; delay += 0.47 * core_period) begin
        swept_handshake(RESET_STEP, delay);
        points++;
      end
      for (delay = length - to_release - step_period; delay < length + step_period; delay += 0.47 * core_period) begin
        swept_handshake(RESET_STEP, delay);
        points++;
      end
      progress($sformatf("%0d step resets swept", points));
      env.cfg.read(ADDR_STATUS, 1);
      env.check_registers();

      progress("core reset swept across the handshake, step_stop high or on its way down");
      points = 0;
      for (delay = 0.0; delay < length + step_period; delay += 1.7 * step_period) begin
        swept_handshake(RESET_CORE, delay);
        env.check_registers();
        env.write_ctrl(1'b1, 1'b0);
        points++;
      end
      progress($sformatf("%0d core resets swept", points));

      progress("both resets swept across the handshake");
      for (delay = 0.0; delay < length; delay += 2.3 * step_period) begin
        swept_handshake(RESET_BOTH, delay);
        env.check_registers();
        env.write_ctrl(1'b1, 1'b0);
      end

      capture_pulse_sweeps();
      env.run_steps(4);
      env.check_registers();
    endtask

    // One handshake with a core reset started at a time counted from its own step_stop fall
    task released_handshake(realtime delay);
      realtime start;
      fork
        begin
          env.run_step(1);
        end
        begin
          @(negedge env.bus.step_stop);
          start = $realtime;
          core_reset_at(start + delay);
        end
      join
      env.resets.wait_core_free();
      repeat (2) @(negedge env.bus.step_clk);
    endtask

    // A FLUSH of one stored step with a core reset started at a time counted from the transfer of its data word
    task flush_with_reset(realtime delay);
      longint words;
      env.run_step(1);
      words = env.cfg.words_in;
      fork
        env.write_ctrl(1'b1, 1'b1);
        begin
          while (env.cfg.words_in < words + 2) @(negedge env.bus.core_clk);
          #(delay);
          env.resets.core_low(CORE_MIN * core_period + 0.05);
        end
      join
      env.resets.wait_core_free();
      env.cfg.settle();
      repeat (2) @(negedge env.bus.step_clk);
    endtask

    // A step in which lane 0 sends nothing, so that the timeout stops it, with a core reset started at a time counted
    // from the step_stop rise. The lane's words wait until the reset has ended, and the disabled lane then discards them.
    task timed_out_handshake(realtime delay);
      realtime start;
      env.cfg.write1(ADDR_TIMEOUT, 32'(ABORT_CYCLES));
      env.write_ctrl(1'b1, 1'b0);
      env.step.handshake();
      env.cfg.write1(slice_addr(0, OFFSET_LANE_EN_SET), 32'h1);
      env.lanes.hold[0] = 1'b1;
      fork
        begin
          env.run_step(1);
        end
        begin
          @(posedge env.bus.step_stop);
          start = $realtime;
          core_reset_at(start + delay);
          env.resets.wait_core_free();
          env.lanes.hold[0] = 1'b0;
        end
      join
      repeat (2) @(negedge env.bus.step_clk);
    endtask

    // Core resets whose third edge meets each capture pulse of the walker and the pack's register acknowledge.
    // The sweeps step by less than half a core cycle.
    task capture_pulse_sweeps();
      realtime delay;
      int      points;
      points = 0;
      progress("core reset swept in fine steps across the walker's start of the step, for cap_start");
      for (delay = 0.0; delay < 2.0 * step_period + 2.0 * core_period; delay += 0.41 * core_period) begin
        swept_handshake(RESET_CORE, delay);
        env.write_ctrl(1'b1, 1'b0);
        points++;
      end

      progress("core reset swept in fine steps after the step_stop fall, for cap_end");
      for (delay = 0.0; delay < 2.0 * step_period + 2.0 * core_period; delay += 0.41 * core_period) begin
        released_handshake(delay);
        env.write_ctrl(1'b1, 1'b0);
        points++;
      end

      progress("core reset swept in fine steps after a FLUSH write, for reg_ack and cap_drain");
      for (delay = 0.0; delay < 12.0 * core_period; delay += 0.41 * core_period) begin
        flush_with_reset(delay);
        env.write_ctrl(1'b1, 1'b0);
        points++;
      end

      progress("core reset swept in fine steps across a step timeout, for cap_abort");
      for (delay = 0.0; delay < 2.0 * step_period + 2.0 * core_period; delay += 0.41 * core_period) begin
        timed_out_handshake(ABORT_CYCLES * core_period + delay);
        env.write_ctrl(1'b1, 1'b0);
        points++;
      end
      progress($sformatf("%0d core resets swept across capture pulses", points));
      env.check_registers();
    endtask

    // Random traffic on every interface until the flag drops
    task random_traffic();
      while (traffic_on) begin
        if (model.errlog.size() >= 8) env.read_log();
        case (pick(0, 5))
          0, 1, 2: begin
            env.fault[pick(0, LANES - 1)] = FAULT_CRC;
            env.run_step(pick(1, 3));
          end
          3: env.cfg.read(ADDR_SLICE + 16'(pick(0, 1023)), pick(1, 12));
          4: env.cfg.write1(ADDR_SCRATCH, random_word());
          default: env.trace.ready_percent = pick(10, 100);
        endcase
      end
    endtask

    // Resets of a random kind at a random time in random traffic
    task random_resets();
      reset_kind_t kind;
      int          wait_cycles;
      for (int round = 0; round < 3; round++) begin
        kind        = reset_kind_t'(pick(0, 2));
        wait_cycles = pick(200, 4000);
        progress($sformatf("round %0d: random traffic, then a %s reset after %0d cycles", round,
                           kind == RESET_CORE ? "core" : (kind == RESET_STEP ? "step" : "combined"), wait_cycles));
        env.full_tables(pick(3, 9), 3);
        for (int s = 0; s < SLICES; s++) stimulus::map_random(env.maps, s, pick(0, 1) == 1);
        env.setup(9, 8'(pick(0, 255)) | 8'h81, 24'h0, 12'(pick(0, 4095)));
        env.write_ctrl(1'b1, 1'b0);
        env.lanes.gap_percent = pick(0, 40);
        host_traffic(pick(20, 100), pick(20, 100));
        traffic_on = 1'b1;
        fork
          random_traffic();
          begin
            repeat (wait_cycles) @(negedge env.bus.core_clk);
            case (kind)
              RESET_CORE: env.resets.core_pulse(CORE_MIN + pick(0, 40), real'(pick(5, 95)) / 100.0);
              RESET_STEP: env.resets.step_pulse(STEP_MIN + pick(0, 4), real'(pick(5, 95)) / 100.0);
              default:    env.resets.both_pulse(CORE_MIN + pick(0, 40), real'(pick(5, 95)) / 100.0);
            endcase
            repeat (pick(100, 1500)) @(negedge env.bus.core_clk);
            traffic_on = 1'b0;
          end
        join
        env.trace.ready_percent = 100;
        host_stop();
        env.cfg.settle();
        if (kind == RESET_STEP) begin
          env.write_ctrl(1'b1, 1'b1);
          env.wait_flush();
          env.wait_beats();
          env.check_registers();
          env.read_log();
        end else begin
          env.wait_flush();
          env.wait_beats();
          recover(3);
          env.read_log();
        end
      end
    endtask

  endclass

endpackage

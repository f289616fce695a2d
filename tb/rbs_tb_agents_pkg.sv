// Lislethread-RBS testbench port agents
`timescale 1ns/1ps

package rbs_tb_agents_pkg;
  import rbs_model_pkg::*;
  import rbs_tb_pkg::*;

  // Every agent drives and samples at the falling edge of its clock, half a cycle from the rising edge on which the
  // design acts, so a transfer is known from the values that were held through that edge.

  // Lane senders
  class lane_agent;
    virtual rbs_tb_if bus;
    logic [31:0]      queue [LANES][$];
    logic [31:0]      offered;
    logic [31:0]      ready_seen;
    logic [31:0]      hold;
    logic [31:0]      joining;
    logic [31:0]      must_take;
    int               gap_percent;
    longint           taken [LANES];
    int               since [LANES];
    bit               more  [LANES];

    function new(virtual rbs_tb_if bus);
      this.bus       = bus;
      bus.lane_valid = '0;
      bus.lane_data  = '0;
      offered        = '0;
      ready_seen     = '0;
      hold           = '0;
      joining        = '0;
      must_take      = '0;
      gap_percent    = 0;
      foreach (taken[l]) begin
        taken[l] = 0;
        since[l] = 0;
        more[l]  = 1'b0;
      end
    endfunction

    function void load(int lane, logic [31:0] words [$]);
      foreach (words[i]) queue[lane].push_back(words[i]);
    endfunction

    function bit idle();
      for (int l = 0; l < LANES; l++) if (queue[l].size() > 0) return 1'b0;
      return 1'b1;
    endfunction

    function longint total();
      longint sum;
      sum = 0;
      foreach (taken[l]) sum += taken[l];
      return sum;
    endfunction

    task wait_idle(int limit, string what);
      int waited;
      waited = 0;
      while (!idle() && waited < limit) begin
        @(negedge bus.core_clk);
        waited++;
      end
      if (!idle())
        for (int l = 0; l < LANES; l++)
          if (queue[l].size() > 0) fail($sformatf("lane_ready[%0d]", l), $sformatf("%0d words not taken %s", queue[l].size(), what));
    endtask

    // An active lane holds lane_ready low for three cycles after each word but its last, then raises it again
    function void check_pace(int l);
      if (since[l] == 0) return;
      if (!more[l]) begin
        since[l] = 0;
        return;
      end
      if (bus.core_in_reset || (model.timeout != 0 && model.now - model.raise_cycle + 64 >= longint'(model.timeout))) begin
        since[l] = 0;
        return;
      end
      if (since[l] <= 3 && bus.lane_ready[l] !== 1'b0)
        fail($sformatf("lane_ready[%0d]", l), $sformatf("high %0d cycles after a word", since[l]));
      if (since[l] == 4 && bus.lane_ready[l] !== 1'b1)
        fail($sformatf("lane_ready[%0d]", l), "still low four cycles after a word, with more words due");
      since[l] = (since[l] == 4) ? 0 : since[l] + 1;
    endfunction

    function void sample();
      bit counted;
      for (int l = 0; l < LANES; l++) begin
        if (offered[l] && must_take[l] && ready_seen[l] !== 1'b1 && !bus.core_in_reset)
          fail($sformatf("lane_ready[%0d]", l), $sformatf("low for a word that the %s lane must discard at once",
                                                        model.lane_idle(l) ? "finished" : "disabled"));
        if (offered[l] && ready_seen[l] === 1'b1) begin
          counted = model.counts_next_word(l);
          model.lane_word(l, queue[l].pop_front());
          offered[l] = 1'b0;
          taken[l]++;
          if (counted) begin
            since[l] = 1;
            more[l]  = model.counts_next_word(l);
          end
        end
        check_pace(l);
        if (!offered[l] && queue[l].size() > 0 && !hold[l] && !joining[l] && !chance(gap_percent)) begin
          offered[l]                  = 1'b1;
          bus.lane_data[32 * l +: 32] = queue[l][0];
        end
        must_take[l] = offered[l] && !bus.core_in_reset && cycle - bus.core_rise_cycle > 16 && model.discards_now(l);
      end
      bus.lane_valid = offered;
      ready_seen     = bus.lane_ready;
      model_problems("lane");
    endfunction

    task run();
      fork
        forever begin
          @(negedge bus.core_clk);
          sample();
        end
      join_none
    endtask
  endclass

  // Configuration packets and responses
  class cfg_agent;
    virtual rbs_tb_if bus;

    // Words to send, and the packets they belong to; the model takes a packet when its last word is taken
    logic [31:0]      tx [$];
    bit               offered;
    bit               in_ready_seen;
    logic [31:0]      packet_head  [$];
    int               packet_left  [$];
    bit               packet_raw   [$];
    logic [31:0]      packet_data  [$];
    word_t            raw_want     [$];
    int               raw_count    [$];
    logic [31:0]      taken_heads  [$];

    // Response words still to come, in order, and the packets that they answer
    word_t            want          [$];
    string            want_what     [$];
    logic [15:0]      want_addr     [$];
    bit               want_peek     [$];
    int               response_left [$];
    logic [31:0]      captured      [$];

    bit               out_valid_seen;
    logic [31:0]      out_data_seen;
    bit               out_ready_set;

    int               gap_percent;
    int               ready_percent;
    logic [5:0]       tag;
    longint           packets;
    longint           words_in;
    longint           last_in_cycle;

    function new(virtual rbs_tb_if bus);
      this.bus          = bus;
      bus.cfg_in_valid  = 1'b0;
      bus.cfg_in_data   = '0;
      bus.cfg_out_ready = 1'b0;
      offered           = 1'b0;
      in_ready_seen     = 1'b0;
      out_valid_seen    = 1'b0;
      out_data_seen     = '0;
      out_ready_set     = 1'b0;
      gap_percent       = 0;
      ready_percent     = 100;
      tag               = '0;
      packets           = 0;
      words_in          = 0;
      last_in_cycle     = 0;
    endfunction

    function logic [31:0] head(logic [1:0] op, int words, logic [15:0] addr);
      tag = tag + 6'd1;
      return header(op, tag, words, addr);
    endfunction

    function void send(logic [31:0] head_word, logic [31:0] data [$], bit raw);
      int words;
      words = 1;
      tx.push_back(head_word);
      if (head_word[31:30] == OP_WRITE) begin
        foreach (data[i]) begin
          tx.push_back(data[i]);
          packet_data.push_back(data[i]);
        end
        words += data.size();
      end
      packet_head.push_back(head_word);
      packet_left.push_back(words);
      packet_raw.push_back(raw);
      packets++;
    endfunction

    function void expect_response(logic [31:0] head_word, word_t words [$], bit check_again);
      logic [15:0] addr;
      foreach (words[i]) begin
        addr = head_word[15:0] + 16'(i - 1);
        want.push_back(words[i]);
        want_what.push_back(i == 0 ? $sformatf("response header of packet %08h", head_word)
                                   : $sformatf("word %0d of the read at %04h", i - 1, addr));
        want_addr.push_back(addr);
        want_peek.push_back(check_again && i > 0 && model.peekable(addr));
      end
      response_left.push_back(words.size());
    endfunction

    // Send a packet whose response the model predicts
    function void post(logic [31:0] head_word, logic [31:0] data [$]);
      send(head_word, data, 1'b0);
    endfunction

    // Send a packet whose response the test gives
    function void post_raw(logic [31:0] head_word, logic [31:0] data [$], word_t words [$]);
      send(head_word, data, 1'b1);
      foreach (words[i]) raw_want.push_back(words[i]);
      raw_count.push_back(words.size());
    endfunction

    // The last word of a packet has been taken
    function void packet_taken();
      logic [31:0] head_word;
      logic [31:0] data [$];
      word_t       words [$];
      head_word = packet_head.pop_front();
      void'(packet_left.pop_front());
      if (head_word[31:30] == OP_WRITE) repeat (int'(head_word[23:16]) + 1) data.push_back(packet_data.pop_front());
      if (packet_raw.pop_front()) begin
        repeat (raw_count.pop_front()) words.push_back(raw_want.pop_front());
        expect_response(head_word, words, 1'b0);
      end else begin
        model.packet(head_word, data, words);
        model_problems("cfg_in");
        expect_response(head_word, words, 1'b1);
      end
    endfunction

    function bit busy();
      return tx.size() > 0 || want.size() > 0;
    endfunction

    task settle(int limit = 20000);
      int waited;
      waited = 0;
      while (busy() && waited < limit) begin
        @(negedge bus.core_clk);
        waited++;
      end
      if (busy()) fail("cfg_out_valid", $sformatf("%0d packet words not taken and %0d response words missing after %0d cycles",
                                                  tx.size(), want.size(), limit));
    endtask

    task write(logic [15:0] addr, logic [31:0] data [$]);
      post(head(OP_WRITE, data.size(), addr), data);
      settle();
    endtask

    task write1(logic [15:0] addr, logic [31:0] value);
      logic [31:0] data [$];
      data.push_back(value);
      write(addr, data);
    endtask

    function void post_read(logic [15:0] addr, int words);
      logic [31:0] none [$];
      post(head(OP_READ, words, addr), none);
    endfunction

    task read(logic [15:0] addr, int words);
      post_read(addr, words);
      settle();
    endtask

    // Read one word and check it against a value of the test's own
    task read_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] care);
      logic [31:0] none [$];
      logic [31:0] head_word;
      word_t       words [$];
      word_t       response;
      head_word      = head(OP_READ, 1, addr);
      response.value = {head_word[31:16], 16'h0};
      response.care  = '1;
      words.push_back(response);
      response.value = value;
      response.care  = care;
      words.push_back(response);
      post_raw(head_word, none, words);
      settle();
    endtask

    // Read without a prediction and return the data
    task read_raw(logic [15:0] addr, int words, output logic [31:0] data [$]);
      logic [31:0] none [$];
      logic [31:0] head_word;
      word_t       expected [$];
      word_t       response;
      settle();
      head_word      = head(OP_READ, words, addr);
      response.value = {head_word[31:16], 16'h0};
      response.care  = '1;
      expected.push_back(response);
      response.care = '0;
      repeat (words) expected.push_back(response);
      captured.delete();
      post_raw(head_word, none, expected);
      settle();
      data = captured;
      if (data.size() < words + 1) begin
        data.delete();
        repeat (words + 1) data.push_back('x);
      end
      void'(data.pop_front());
    endtask

    // A core reset has taken the port: what was taken of a packet may or may not have been done, the rest is lost
    function void abort();
      foreach (taken_heads[i]) model.forget_packet(taken_heads[i]);
      if (packet_left.size() > 0 && packet_left[0] < 1 + ((packet_head[0][31:30] == OP_WRITE) ? int'(packet_head[0][23:16]) + 1 : 0))
        model.forget_packet(packet_head[0]);
      tx.delete();
      offered = 1'b0;
      packet_head.delete();
      packet_left.delete();
      packet_raw.delete();
      packet_data.delete();
      raw_want.delete();
      raw_count.delete();
      taken_heads.delete();
      want.delete();
      want_what.delete();
      want_addr.delete();
      want_peek.delete();
      response_left.delete();
    endfunction

    function void sample_in();
      if (offered && in_ready_seen) begin
        void'(tx.pop_front());
        offered       = 1'b0;
        words_in++;
        last_in_cycle = cycle;
        packet_left[0]--;
        if (packet_left[0] == 0) begin
          taken_heads.push_back(packet_head[0]);
          packet_taken();
        end
      end
      if (!offered && tx.size() > 0 && !chance(gap_percent)) begin
        offered         = 1'b1;
        bus.cfg_in_data = tx[0];
      end
      bus.cfg_in_valid = offered;
      in_ready_seen    = bus.cfg_in_ready === 1'b1;
    endfunction

    function void sample_out();
      word_t w;
      word_t again;
      if (!bus.core_started) out_valid_seen = 1'b0;
      if (out_valid_seen && out_ready_set) begin
        captured.push_back(out_data_seen);
        if (want.size() == 0) begin
          fail("cfg_out_data", $sformatf("response word %08h with no packet waiting for one", out_data_seen));
        end else begin
          w = want.pop_front();
          if (want_peek.pop_front()) begin
            again  = model.peek(want_addr[0]);
            w.care = w.care & again.care & ~(w.value ^ again.value);
          end
          void'(want_addr.pop_front());
          if (((out_data_seen ^ w.value) & w.care) !== 32'h0)
            fail("cfg_out_data", $sformatf("%s is %08h, expected %08h (care %08h)", want_what[0], out_data_seen, w.value, w.care));
          void'(want_what.pop_front());
          response_left[0]--;
          if (response_left[0] == 0) begin
            void'(response_left.pop_front());
            void'(taken_heads.pop_front());
            model.packet_done();
          end
        end
      end else if (out_valid_seen && !out_ready_set && !bus.core_in_reset) begin
        if (bus.cfg_out_valid !== 1'b1) fail("cfg_out_valid", "withdrawn before the transfer");
        else if (bus.cfg_out_data !== out_data_seen) fail("cfg_out_data", "changed while cfg_out_valid waited for cfg_out_ready");
      end
      bus.cfg_out_ready = chance(ready_percent);
      out_valid_seen    = bus.cfg_out_valid === 1'b1;
      out_data_seen     = bus.cfg_out_data;
      out_ready_set     = bus.cfg_out_ready;
    endfunction

    task run();
      fork
        forever begin
          @(negedge bus.core_clk);
          sample_in();
          sample_out();
        end
      join_none
    endtask
  endclass

  // Trace memory
  class trace_agent;
    virtual rbs_tb_if bus;
    int               ready_percent;
    bit               stalled;
    bit               valid_seen;
    logic [27:0]      addr_seen;
    logic [15:0]      strb_seen;
    logic [511:0]     data_seen;
    bit               ready_set;
    longint           beats;
    longint           first_cycle [128];
    longint           last_cycle  [128];
    int               half_beats  [128];

    function new(virtual rbs_tb_if bus);
      this.bus        = bus;
      bus.trace_ready = 1'b0;
      ready_percent   = 100;
      stalled         = 1'b0;
      valid_seen      = 1'b0;
      ready_set       = 1'b0;
      beats           = 0;
      foreach (half_beats[i]) begin
        half_beats[i]  = 0;
        first_cycle[i] = 0;
        last_cycle[i]  = 0;
      end
    endfunction

    function void sample();
      string text;
      int    seq;
      if (!bus.core_started) valid_seen = 1'b0;
      if (valid_seen && ready_set) begin
        text = model.trace_beat(addr_seen, strb_seen, data_seen);
        if (text != "") fail("trace_data", text);
        seq = int'(addr_seen[15:9]);
        if (half_beats[seq] == 0) first_cycle[seq] = cycle;
        last_cycle[seq] = cycle;
        half_beats[seq]++;
        beats++;
      end else if (valid_seen && !ready_set && !bus.core_in_reset) begin
        if (bus.trace_valid !== 1'b1) fail("trace_valid", "withdrawn before the transfer");
        else if (bus.trace_addr !== addr_seen || bus.trace_strb !== strb_seen || bus.trace_data !== data_seen)
          fail("trace_data", "beat changed while trace_valid waited for trace_ready");
      end
      bus.trace_ready = !stalled && chance(ready_percent);
      valid_seen      = bus.trace_valid === 1'b1;
      addr_seen       = bus.trace_addr;
      strb_seen       = bus.trace_strb;
      data_seen       = bus.trace_data;
      ready_set       = bus.trace_ready;
    endfunction

    task run();
      fork
        forever begin
          @(negedge bus.core_clk);
          sample();
        end
      join_none
    endtask
  endclass

  // Host link pass-through
  class host_agent;
    virtual rbs_tb_if bus;
    int               in_percent;
    int               out_percent;
    int               to_send;
    logic [511:0]     flight [$];
    longint           flight_cycle [$];
    bit               offered;
    bit               in_ready_seen;
    bit               out_valid_seen;
    logic [511:0]     out_data_seen;
    bit               out_ready_set;
    longint           sent;
    longint           received;
    longint           last_latency;

    function new(virtual rbs_tb_if bus);
      this.bus           = bus;
      bus.host_in_valid  = 1'b0;
      bus.host_in_data   = '0;
      bus.host_out_ready = 1'b0;
      in_percent         = 0;
      out_percent        = 100;
      to_send            = 0;
      offered            = 1'b0;
      in_ready_seen      = 1'b0;
      out_valid_seen     = 1'b0;
      out_data_seen      = '0;
      out_ready_set      = 1'b0;
      sent               = 0;
      received           = 0;
      last_latency       = 0;
    endfunction

    // A core reset empties the pipe
    function void lose_contents();
      flight.delete();
      flight_cycle.delete();
    endfunction

    function int held();
      return flight.size();
    endfunction

    task wait_empty(int limit);
      int waited;
      waited = 0;
      while ((to_send > 0 || offered || flight.size() > 0) && waited < limit) begin
        @(negedge bus.core_clk);
        waited++;
      end
      if (to_send > 0 || offered || flight.size() > 0)
        fail("host_out_valid", $sformatf("%0d beats still in the pipe after %0d cycles", flight.size(), limit));
    endtask

    function void sample();
      logic [511:0] beat;
      longint       accepted;
      if (!bus.core_started) out_valid_seen = 1'b0;
      if (offered && in_ready_seen) begin
        flight.push_back(bus.host_in_data);
        flight_cycle.push_back(cycle);
        offered = 1'b0;
        sent++;
      end
      if (out_valid_seen && out_ready_set) begin
        if (flight.size() == 0) begin
          fail("host_out_valid", "a beat left that was never accepted");
        end else begin
          beat     = flight.pop_front();
          accepted = flight_cycle.pop_front();
          if (out_data_seen !== beat)
            fail("host_out_data", $sformatf("beat accepted at cycle %0d left changed or out of order", accepted));
          last_latency = cycle - accepted;
          if (last_latency < 2) fail("host_out_valid", $sformatf("beat left %0d edges after it was accepted", last_latency));
          received++;
        end
      end else if (out_valid_seen && !out_ready_set && !bus.core_in_reset) begin
        if (bus.host_out_valid !== 1'b1) fail("host_out_valid", "withdrawn before the transfer");
        else if (bus.host_out_data !== out_data_seen) fail("host_out_data", "changed while host_out_valid waited for host_out_ready");
      end
      if (flight.size() > 4) fail("host_in_ready", $sformatf("the pipe holds %0d beats", flight.size()));
      if (!offered && to_send > 0 && chance(in_percent)) begin
        offered          = 1'b1;
        bus.host_in_data = stimulus::beat();
        to_send--;
      end
      bus.host_in_valid  = offered;
      bus.host_out_ready = chance(out_percent);
      in_ready_seen      = bus.host_in_ready === 1'b1;
      out_valid_seen     = bus.host_out_valid === 1'b1;
      out_data_seen      = bus.host_out_data;
      out_ready_set      = bus.host_out_ready;
    endfunction

    task run();
      fork
        forever begin
          @(negedge bus.core_clk);
          sample();
        end
      join_none
    endtask
  endclass

  // Emulator side of the step handshake
  class step_agent;
    virtual rbs_tb_if bus;
    bit               done_seen;
    bit               stop_seen;
    longint           handshakes;
    realtime          rise_time;
    realtime          fall_time;
    realtime          done_rise_time;
    realtime          done_fall_time;

    function new(virtual rbs_tb_if bus);
      this.bus       = bus;
      bus.step_stop  = 1'b0;
      done_seen      = 1'b0;
      stop_seen      = 1'b0;
      handshakes     = 0;
      rise_time      = 0;
      fall_time      = 0;
      done_rise_time = 0;
      done_fall_time = 0;
    endfunction

    // Check the design's half of the handshake
    function void sample();
      if (!bus.step_started) begin
        stop_seen = bus.step_stop;
        return;
      end
      if (bus.step_done === 1'b1 && !done_seen) begin
        if (!stop_seen) fail("step_done", "rose while step_stop was low");
        done_rise_time = $realtime;
      end
      if (bus.step_done === 1'b0 && done_seen) begin
        if (stop_seen && !bus.step_window) fail("step_done", "fell while step_stop was high");
        done_fall_time = $realtime;
      end
      done_seen = bus.step_done === 1'b1;
      stop_seen = bus.step_stop;
    endfunction

    task run();
      fork
        forever begin
          @(negedge bus.step_clk);
          sample();
        end
      join_none
    endtask

    task raise();
      @(negedge bus.step_clk);
      bus.step_stop = 1'b1;
      rise_time     = $realtime;
      model.step_begin();
      model_problems("step_stop");
    endtask

    task wait_done(int limit = 8000);
      int waited;
      waited = 0;
      do begin
        @(negedge bus.step_clk);
        waited++;
      end while (bus.step_done !== 1'b1 && waited < limit);
      if (bus.step_done !== 1'b1) begin
        fail("step_done", $sformatf("did not rise within %0d step cycles", limit));
        return;
      end
      model.step_complete();
      model_problems("step_done");
    endtask

    task lower(int hold = 1);
      repeat (hold) @(negedge bus.step_clk);
      bus.step_stop = 1'b0;
      fall_time     = $realtime;
      model.step_release();
      model_problems("step_stop");
    endtask

    task wait_released(int limit = 2000);
      int waited;
      waited = 0;
      do begin
        @(negedge bus.step_clk);
        waited++;
      end while (bus.step_done !== 1'b0 && waited < limit);
      if (bus.step_done !== 1'b0) begin
        fail("step_done", $sformatf("did not fall within %0d step cycles", limit));
        return;
      end
      model.cap_end();
      model_problems("step_done");
      handshakes++;
    endtask

    // A whole handshake with nothing to send
    task handshake(int hold = 1, int gap = 1);
      raise();
      wait_done();
      lower(hold);
      wait_released();
      repeat (gap) @(negedge bus.step_clk);
    endtask
  endclass

  // Reset ports
  class reset_agent;
    virtual rbs_tb_if bus;
    longint           core_resets;
    longint           step_resets;

    function new(virtual rbs_tb_if bus);
      this.bus       = bus;
      bus.core_rst_n = 1'b0;
      bus.step_rst_n = 1'b0;
      core_resets    = 0;
      step_resets    = 0;
    endfunction

    // Move off a clock edge, where the first edge after the change would be ambiguous
    task off_edges();
      realtime core_phase;
      realtime step_phase;
      core_phase = $realtime - bus.last_core_edge;
      step_phase = $realtime - bus.last_step_edge;
      if (core_phase < 0.02 || core_phase > core_period - 0.02 || step_phase < 0.02 || step_phase > step_period - 0.02)
        #(0.05);
    endtask

    task core_low(real length);
      off_edges();
      bus.core_rst_n = 1'b0;
      core_resets++;
      #(length);
      off_edges();
      bus.core_rst_n = 1'b1;
    endtask

    task step_low(real length);
      off_edges();
      bus.step_rst_n = 1'b0;
      step_resets++;
      #(length);
      off_edges();
      bus.step_rst_n = 1'b1;
    endtask

    // Apply a reset at a point within the cycle, given as a fraction of the period after a rising edge
    task core_pulse(int cycles, real phase);
      @(posedge bus.core_clk);
      #(phase * core_period);
      core_low(cycles * core_period);
    endtask

    task step_pulse(int cycles, real phase);
      @(posedge bus.step_clk);
      #(phase * step_period);
      step_low(cycles * step_period);
    endtask

    // Both resets together, each for its minimum length or longer
    task both_pulse(int cycles, real phase);
      @(posedge bus.core_clk);
      #(phase * core_period);
      fork
        core_low(cycles * core_period);
        step_low(4.0 * step_period + 0.1);
      join
    endtask

    task release_initial(int cycles);
      repeat (cycles) @(posedge bus.core_clk);
      #(0.3 * core_period);
      bus.core_rst_n = 1'b1;
      bus.step_rst_n = 1'b1;
    endtask

    task wait_core_free();
      while (bus.core_in_reset) @(negedge bus.core_clk);
    endtask
  endclass

endpackage

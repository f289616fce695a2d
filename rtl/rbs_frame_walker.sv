// Frame walker
module rbs_frame_walker
  import rbs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   stop,
  output logic                                   done,
  output logic [SLICES-1:0]                      cap_valid,
  output logic [2:0]                             cap_lane,
  output logic [2:0]                             cap_index,
  output logic [11:0]                            cap_entry,
  output logic                                   cap_open,
  output logic                                   cap_start,
  output logic [4:0]                             cap_step,
  output logic                                   cap_half,
  output logic                                   cap_end,
  output logic                                   cap_abort,
  output logic                                   cap_drain,
  output logic [5:0]                             cap_drain_steps,
  input  logic [SLICES-1:0][LANES_PER_SLICE-1:0] fill_done,
  input  logic [SLICES-1:0][LANES_PER_SLICE-1:0] fill_crc_err,
  input  logic [SLICES-1:0]                      fill_drain_busy,
  input  logic                                   compactor_idle,
  input  logic                                   fifo_empty,
  output logic                                   drain_start,
  output logic [6:0]                             drain_seq,
  input  logic                                   cfg_reg_req,
  input  logic                                   cfg_list_req,
  input  logic                                   cfg_we,
  input  logic [7:0]                             cfg_index,
  input  logic [31:0]                            cfg_wdata,
  output logic                                   cfg_ack,
  output logic [31:0]                            cfg_rdata
);

  // Wait this long after the last list read before sampling fill_done. The guard covers the round
  // trip through the capture output register, the slice's input register and lane update, its
  // fill_done register and the input register here, with a few cycles to spare.
  localparam int GUARD_CYCLES = 12;

  // The slices act on cap_abort two cycles after it is raised, and their fill_done of that cycle
  // reaches the input register here one cycle later. The lanes to log are taken from that value,
  // so that the log names exactly the lanes that the slices stop.
  localparam int ABORT_CYCLES = 3;
  localparam int LOG_DEPTH = 16;
  localparam int LIST_ENTRIES = LANES * KEPT_WORDS;

  typedef enum logic [3:0] {
    IDLE,
    START,
    DELIVER,
    GUARD,
    WAIT,
    ABORT,
    LOG,
    SWAP,
    DONE,
    FLUSH
  } state_t;

  state_t state;

  logic        run;
  logic        stop_seen;
  logic        step_open;
  logic        step_run;
  logic        capture;
  logic        flush_pending;
  logic [23:0] timeout;
  logic [4:0]  count;
  logic [6:0]  fill_seq;

  logic [LANES-1:0]  done_lanes;
  logic [LANES-1:0]  crc_lanes;
  logic [SLICES-1:0] busy_slices;
  logic              drain_idle;
  logic              drain_busy;

  logic [7:0]  deliver_index;
  logic        list_read;
  logic [7:0]  list_read_index;
  logic [3:0]  guard;
  logic [23:0] timer;
  logic        timer_armed;
  logic        expired;
  logic        swap;
  logic [5:0]  swap_steps;

  logic [2*LANES-1:0] error_pending;
  logic [2*LANES-1:0] error_lowest;
  logic [5:0]         error_index;
  logic               log_push;
  logic               log_pop;
  logic [17:0]        log_entry [LOG_DEPTH];
  logic [3:0]         log_write;
  logic [3:0]         log_read;
  logic [4:0]         log_count;
  logic [17:0]        log_oldest;
  logic [31:0]        log_word;
  logic [31:0]        status_word;
  logic [5:0]         status_steps;
  logic               step_active;

  logic        list_cfg_issue;
  logic        list_cfg_in_flight;
  logic        list_ce;
  logic        list_we;
  logic [7:0]  list_addr;
  logic [31:0] list_rdata;

  // register the slice status
  always_ff @(posedge clk) begin
    done_lanes <= fill_done;
    crc_lanes <= fill_crc_err;
    busy_slices <= fill_drain_busy;
  end

  assign drain_busy = (|busy_slices) | ~compactor_idle;
  assign drain_idle = ~drain_busy;

  // count down the step timeout
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
      timer_armed <= 1'b0;
    end else if (state == START) begin
      timer <= timeout;
      timer_armed <= timeout != '0;
    end else if (timer != '0) begin
      timer <= timer - 24'd1;
    end
  end

  assign expired = timer_armed & (timer == '0);

  // swap halves when the earlier drain has finished
  assign swap = ((state == SWAP) || (state == FLUSH)) && drain_idle;
  assign swap_steps = (state == SWAP) ? 6'(STEPS_PER_HALF) : {1'b0, count};

  // isolate the next error, CRC lanes first
  assign error_lowest = error_pending & (~error_pending + 1'b1);

  always_comb begin
    error_index = '0;
    for (int bit_index = 0; bit_index < 2 * LANES; bit_index++) begin
      if (error_lowest[bit_index]) begin
        error_index = error_index | 6'(bit_index);
      end
    end
  end

  assign log_push = (state == LOG) && (error_pending != '0) && (log_count != 5'(LOG_DEPTH));

  // A step opens when the walker first sees stop high. RUN of that cycle decides whether the step is
  // captured, also for a step that waits behind a flush, and cap_open tells the lanes at once, so
  // that a lane that owes words stops discarding a fixed time after the step_clk edge.
  assign step_open = stop & ~stop_seen;
  assign capture = step_open ? run : step_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_seen <= 1'b0;
      step_run <= 1'b0;
      cap_open <= 1'b0;
    end else begin
      stop_seen <= stop;
      if (step_open) begin
        step_run <= run;
      end
      cap_open <= step_open & run;
    end
  end

  // sequence the step
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      count <= '0;
      cap_half <= 1'b0;
      fill_seq <= '0;
      drain_seq <= '0;
      cap_drain_steps <= '0;
      flush_pending <= 1'b0;
      deliver_index <= '0;
      guard <= '0;
      error_pending <= '0;
      cap_start <= 1'b0;
      cap_end <= 1'b0;
      cap_abort <= 1'b0;
      cap_drain <= 1'b0;
    end else begin
      cap_start <= 1'b0;
      cap_end <= 1'b0;
      cap_abort <= 1'b0;
      cap_drain <= swap;

      if (swap) begin
        cap_half <= ~cap_half;
        drain_seq <= fill_seq;
        fill_seq <= fill_seq + 7'd1;
        cap_drain_steps <= swap_steps;
        count <= '0;
      end

      if (cfg_reg_req && cfg_we && cfg_index[2:0] == 3'd0 && cfg_wdata[1]) begin
        flush_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (flush_pending) begin
            if (count == '0) begin
              flush_pending <= 1'b0;
            end else begin
              state <= FLUSH;
            end
          end else if (!capture || done) begin
            done <= stop;
            if (done && !stop) begin
              cap_end <= 1'b1;
            end
          end else if (stop) begin
            state <= START;
          end
        end

        START: begin
          cap_start <= 1'b1;
          deliver_index <= '0;
          state <= DELIVER;
        end

        DELIVER: begin
          deliver_index <= deliver_index + 8'd1;
          if (deliver_index == 8'(LIST_ENTRIES - 1)) begin
            guard <= '0;
            state <= GUARD;
          end
        end

        GUARD: begin
          guard <= guard + 4'd1;
          if (guard == 4'(GUARD_CYCLES - 1)) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (&done_lanes) begin
            error_pending <= {{LANES{1'b0}}, crc_lanes};
            state <= LOG;
          end else if (expired) begin
            cap_abort <= 1'b1;
            guard <= '0;
            state <= ABORT;
          end
        end

        ABORT: begin
          guard <= guard + 4'd1;
          if (guard == 4'(ABORT_CYCLES - 1)) begin
            error_pending <= {~done_lanes, crc_lanes};
            state <= LOG;
          end
        end

        LOG: begin
          if (log_push) begin
            error_pending <= error_pending & ~error_lowest;
          end
          if (error_pending == '0) begin
            if (count == 5'(STEPS_PER_HALF - 1)) begin
              state <= SWAP;
            end else begin
              count <= count + 5'd1;
              done <= 1'b1;
              state <= DONE;
            end
          end
        end

        SWAP: begin
          if (drain_idle) begin
            done <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!stop) begin
            cap_end <= 1'b1;
            done <= 1'b0;
            state <= IDLE;
          end
        end

        FLUSH: begin
          if (drain_idle) begin
            flush_pending <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cap_step = count;
  assign drain_start = cap_drain;

  // deliver the list one entry a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      list_read <= 1'b0;
      cap_valid <= '0;
    end else begin
      list_read <= state == DELIVER;
      for (int slice = 0; slice < SLICES; slice++) begin
        cap_valid[slice] <= list_read && list_read_index[7:6] == 2'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    list_read_index <= deliver_index;
    cap_lane <= list_read_index[5:3];
    cap_index <= list_read_index[2:0];
    cap_entry <= {list_rdata[31], list_rdata[18:16], list_rdata[7:0]};
  end

  // share the frame list with configuration
  assign list_cfg_issue = cfg_list_req & ~list_cfg_in_flight & (state != DELIVER);
  assign list_ce = (state == DELIVER) | list_cfg_issue;
  assign list_we = list_cfg_issue & cfg_we;
  assign list_addr = (state == DELIVER) ? deliver_index : cfg_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_cfg_in_flight <= 1'b0;
    end else begin
      list_cfg_in_flight <= list_cfg_issue;
    end
  end

  rbs_sram_256x32 u_frame_list (
    .clk(clk),
    .ce(list_ce),
    .we(list_we),
    .addr(list_addr),
    .wdata(cfg_wdata),
    .rdata(list_rdata)
  );

  // keep the error log
  assign log_pop = cfg_reg_req && !cfg_we && cfg_index[2:0] == 3'd3 && log_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_write <= '0;
      log_read <= '0;
      log_count <= '0;
    end else begin
      if (log_push) begin
        log_write <= log_write + 4'd1;
      end
      if (log_pop) begin
        log_read <= log_read + 4'd1;
      end
      log_count <= log_count + 5'(log_push) - 5'(log_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      log_entry[log_write] <= {error_index[5], fill_seq, count, error_index[4:0]};
    end
  end

  assign log_oldest = log_entry[log_read];
  assign log_word = (log_count == '0) ? '0 :
                    {1'b1, 5'd0, log_oldest[17] ? 2'd2 : 2'd1, 1'b0, log_oldest[16:10],
                     3'd0, log_oldest[9:5], 3'd0, log_oldest[4:0]};

  // write CTRL and TIMEOUT
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      timeout <= '0;
    end else if (cfg_reg_req && cfg_we) begin
      if (cfg_index[2:0] == 3'd0) begin
        run <= cfg_wdata[0];
      end
      if (cfg_index[2:0] == 3'd1) begin
        timeout <= cfg_wdata[23:0];
      end
    end
  end

  // The count reads 32 while a full half waits for the earlier drain.
  assign status_steps = (state == SWAP) ? 6'd32 : {1'b0, count};
  assign step_active = ((state != IDLE) && (state != FLUSH)) | done;
  assign status_word = {log_count, step_active, flush_pending, drain_busy | ~fifo_empty, 1'b0, fill_seq,
                        7'd0, cap_half, 2'd0, status_steps};

  // answer the register bus
  assign cfg_ack = cfg_reg_req | list_cfg_in_flight;

  always_comb begin
    cfg_rdata = '0;
    if (cfg_reg_req && !cfg_we) begin
      case (cfg_index[2:0])
        3'd0: cfg_rdata = {30'd0, flush_pending, run};
        3'd1: cfg_rdata = {8'd0, timeout};
        3'd2: cfg_rdata = status_word;
        3'd3: cfg_rdata = log_word;
        3'd4: cfg_rdata = {26'd0, cap_drain_steps};
        default: cfg_rdata = '0;
      endcase
    end else if (list_cfg_in_flight && !cfg_we) begin
      cfg_rdata = list_rdata;
    end
  end

  // check invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) log_count <= 5'(LOG_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cfg_reg_req && cfg_list_req));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(list_cfg_in_flight && list_read));

endmodule

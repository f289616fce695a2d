// Configuration port
module rbs_cfg_port
  import rbs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_mode,

  input  logic                                  cfg_in_valid,
  output logic                                  cfg_in_ready,
  input  logic [31:0]                           cfg_in_data,
  output logic                                  cfg_out_valid,
  input  logic                                  cfg_out_ready,
  output logic [31:0]                           cfg_out_data,

  output logic [SLICES:0]                       reg_req,
  output logic                                  reg_we,
  output logic [REG_ADDR_WIDTH-1:0]             reg_addr,
  output logic [REG_DATA_WIDTH-1:0]             reg_wdata,
  input  logic [SLICES:0]                       reg_ack,
  input  logic [(SLICES+1)*REG_DATA_WIDTH-1:0]  reg_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [31:0] BLOCK_ID = 32'h5242_5301;
  localparam int PACK = SLICES;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HEADER,
    DATA,
    ISSUE,
    WAIT
  } state_t;

  state_t                    state;
  state_t                    state_next;
  state_t                    after_word;
  logic                      in_ready;
  logic                      accept;
  logic                      take_header;
  logic                      take_data;
  logic                      out_valid;
  logic                      out_valid_next;
  logic                      out_free;
  logic                      response_ready;
  logic [31:0]               out_data;
  logic                      load_header;
  logic                      load_word;

  logic [1:0]                op;
  logic [5:0]                tag;
  logic [7:0]                count;
  logic [16:0]               addr;
  logic [7:0]                remaining;
  logic [1:0]                status;
  logic [REG_DATA_WIDTH-1:0] wdata;
  logic [REG_DATA_WIDTH-1:0] scratch;

  logic                      reading;
  logic                      op_valid;
  logic [16:0]               range_end;
  logic                      range_in_top;
  logic                      range_in_partitions;
  logic                      to_top;
  logic                      to_pack;
  logic                      to_slice;
  logic                      remote;
  logic                      last;
  logic                      issue;
  logic                      word_done;
  logic [SLICES:0]           req;
  logic [SLICES:0]           req_next;
  logic [REG_DATA_WIDTH-1:0] local_rdata;
  logic                      bus_ack;
  logic [REG_DATA_WIDTH-1:0] bus_rdata;

  // gate the handshakes
  assign cfg_in_ready = in_ready & ~rst;

  // A skid stage drives the response port, so that cfg_out_ready reaches only its flags.
  rbs_skid #(
    .WIDTH(32)
  ) u_out_skid (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_mode),
    .in_valid(out_valid),
    .in_ready(response_ready),
    .in_data(out_data),
    .out_valid(cfg_out_valid),
    .out_ready(cfg_out_ready),
    .out_data(cfg_out_data)
  );

  assign accept = cfg_in_valid & cfg_in_ready;
  assign take_header = accept && state == IDLE;
  assign take_data = accept && state == DATA;
  assign out_free = ~out_valid | response_ready;

  // check the packet range
  assign reading = op == OP_READ;
  assign op_valid = op == OP_WRITE || op == OP_READ;
  assign range_end = {1'b0, addr[15:0]} + {9'd0, count};
  assign range_in_top = range_end <= 17'h000ff;
  assign range_in_partitions = addr[15:0] >= 16'h1000 && range_end <= 17'h023ff;

  // decode the current word
  assign to_top = addr[16:8] == 9'h000;
  assign to_pack = addr[16:12] == 5'h01;
  assign to_slice = addr[16:10] == 7'h08;
  assign remote = to_pack | to_slice;
  assign last = remaining == 8'd0;

  // answer the top registers
  always_comb begin
    local_rdata = '0;
    if (to_top && addr[7:0] == 8'h00) begin
      local_rdata = BLOCK_ID;
    end
    if (to_top && addr[7:0] == 8'h01) begin
      local_rdata = scratch;
    end
  end

  // merge partition answers
  always_comb begin
    bus_rdata = '0;
    for (int p = 0; p <= SLICES; p++) begin
      bus_rdata = bus_rdata | reg_rdata[p*REG_DATA_WIDTH +: REG_DATA_WIDTH];
    end
  end

  assign bus_ack = |reg_ack;

  // A read is issued only once the response register is empty or emptying, so that its answer
  // can be loaded there in the acknowledge cycle.
  assign issue = state == ISSUE && (!reading || out_free);
  assign word_done = (issue && !remote) || (state == WAIT && bus_ack);

  // choose the next state
  always_comb begin
    if (last) begin
      after_word = reading ? IDLE : HEADER;
    end else begin
      after_word = reading ? ISSUE : DATA;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = op == OP_WRITE ? DATA : HEADER;
      end
      HEADER: begin
        state_next = reading ? ISSUE : IDLE;
      end
      DATA: begin
        if (accept) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (issue) begin
          state_next = remote ? WAIT : after_word;
        end
      end
      WAIT: begin
        if (bus_ack) begin
          state_next = after_word;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Raise cfg_in_ready one cycle after the port has settled in IDLE or DATA, which keeps the next-state
  // logic off its input. It stays low while a response word waits, so that the next packet is taken
  // only once the previous response has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (state == IDLE || state == DATA) && !accept && !(out_valid && !response_ready);
    end
  end

  // capture the header
  always_ff @(posedge clk) begin
    if (take_header) begin
      op <= cfg_in_data[31:30];
      tag <= cfg_in_data[29:24];
      count <= cfg_in_data[23:16];
    end
  end

  // Step the address modulo 2^16, so that a packet running past 0xffff goes on at 0x0000.
  // The 17th bit stays 0 and only widens the range check.
  always_ff @(posedge clk) begin
    if (take_header) begin
      addr <= {1'b0, cfg_in_data[15:0]};
      remaining <= cfg_in_data[23:16];
    end else if (word_done && !last) begin
      addr <= {1'b0, addr[15:0] + 16'd1};
      remaining <= remaining - 8'd1;
    end
  end

  // set the response status
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      status[1] <= !op_valid;
      status[0] <= op_valid && !(range_in_top || range_in_partitions);
    end
  end

  // capture write data
  always_ff @(posedge clk) begin
    if (take_data) begin
      wdata <= cfg_in_data;
    end
  end

  // write the scratch register
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (issue && !reading && to_top && addr[7:0] == 8'h01) begin
      scratch <= wdata;
    end
  end

  // issue bus requests
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      req_next[s] = issue && to_slice && addr[9:8] == 2'(s);
    end
    req_next[PACK] = issue && to_pack;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= '0;
    end else begin
      req <= req_next;
    end
  end

  assign reg_req = req & {(SLICES + 1){~rst}};

  assign reg_we = op == OP_WRITE;
  assign reg_addr = addr[15:0];
  assign reg_wdata = wdata;

  // load the response register
  assign load_header = state == HEADER;
  assign load_word = word_done && reading;

  assign out_valid_next = load_header || load_word || (out_valid && !response_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      out_data <= {op, tag, count, 14'd0, status};
    end else if (load_word) begin
      out_data <= remote ? bus_rdata : local_rdata;
    end
  end

  // check bus and response invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((reg_ack & (reg_ack - 1'b1)) == '0);
      assert (!bus_ack || state == WAIT);
      assert (state != WAIT || !reading || !out_valid);
      assert (!in_ready || !out_valid);
      assert (!in_ready || state == IDLE || state == DATA);
      assert (state != HEADER || !out_valid);
      assert (!issue || remote || to_top || status[0]);
    end
  end

endmodule

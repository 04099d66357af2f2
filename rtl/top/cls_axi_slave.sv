// AXI4-Lite slave on aclk, with the registers that live on aclk.
module cls_axi_slave
  import cls_pkg::*;
  import cls_top_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        core_hold,     // core reset under way, from the clk side

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // OPERATION TO THE CLK SIDE
  output logic        op_req,
  output logic [2:0]  op_code,
  output logic [4:0]  op_index,
  output logic [31:0] op_wdata,
  input  logic        op_ack,
  input  logic        op_err,
  input  logic [31:0] op_rdata,
  input  logic        core_busy
);

  localparam logic [31:0] ID_VALUE     = 32'h434C_5300 + 32'(REVISION);
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 5'(MAX_DEPTH), 7'(SLOTS), 4'(QUEUE_DEPTH)};

  typedef enum logic [1:0] {
    WAIT_CORE,
    IDLE,
    REMOTE,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        offer_read;
  logic        offer_read_next;
  logic        open;
  logic [13:0] word;            // word address of the held transfer
  logic        strobe_full;
  logic        status_reset;    // STATUS[0]
  logic        core_idle;       // clk side idle with its acknowledge low
  logic        start;
  logic        finish;
  logic        data_word;       // DATA[0] to DATA[23]
  logic        counter_word;    // ERR_COUNT to ERR_RESULTS
  logic        dec_remote;
  logic        dec_err;
  logic        dec_status_clear;
  logic [2:0]  dec_code;
  logic [4:0]  dec_index;
  logic [31:0] dec_rdata;
  logic        unused_byte_offset;

  assign unused_byte_offset = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  assign start  = (state == IDLE) && (ar_held || (aw_held && w_held));
  assign finish = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

  // ADDRESS DECODE
  assign data_word  = (word >= 14'h0040) && (word <= 14'h0057);
  assign counter_word = (word >= 14'h0080) && (word <= 14'h0095);

  always_comb begin
    dec_remote       = 1'b0;
    dec_err          = 1'b0;
    dec_status_clear = 1'b0;
    dec_code         = OP_READ;
    dec_index        = word[4:0];
    dec_rdata        = '0;
    if (ar_held) begin
      if (word == 14'h0000) begin
        dec_rdata = ID_VALUE;
      end else if (word == 14'h0001) begin
        dec_rdata = PARAMS_VALUE;
      end else if (word == 14'h0002) begin
        dec_rdata = {30'd0, ~core_idle, status_reset};
      end else if (word == 14'h0004) begin
        dec_remote = 1'b1;
        dec_index  = READ_SELECT;
      end else if (counter_word) begin
        dec_remote = 1'b1;
      end else if (!(word == 14'h0005 || word == 14'h0006 || data_word)) begin
        dec_err = 1'b1;
      end
    end else begin
      if (!strobe_full) begin
        dec_err = 1'b1;
      end else if (word == 14'h0002) begin
        dec_status_clear = op_wdata[0];
      end else if (word == 14'h0004) begin
        dec_remote = 1'b1;
        dec_code   = OP_SELECT;
      end else if (word == 14'h0005) begin
        dec_remote = 1'b1;
        dec_code   = OP_COMMIT;
      end else if (word == 14'h0006) begin
        dec_remote = 1'b1;
        dec_code   = OP_ERR_CLEAR;
      end else if (data_word) begin
        dec_remote = 1'b1;
        dec_code   = OP_DATA;
      end else begin
        dec_err = 1'b1;
      end
    end
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      WAIT_CORE: begin
        if (core_idle) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (start && !dec_remote) begin
          state_next = RESPOND;
        end else if (start && !op_ack) begin
          state_next = REMOTE;
        end
      end
      REMOTE: begin
        if (op_ack) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_CORE;
      end
    endcase
  end

  // ACCEPTANCE
  // Only one transfer is taken at a time, so the write and read channels are offered in turn while idle.
  assign aw_held_next    = (finish ? 1'b0 : aw_held) | (axi_awvalid & axi_awready);
  assign w_held_next     = (finish ? 1'b0 : w_held) | (axi_wvalid & axi_wready);
  assign ar_held_next    = (finish ? 1'b0 : ar_held) | (axi_arvalid & axi_arready);
  assign offer_read_next = (state_next == IDLE && !aw_held_next && !w_held_next && !ar_held_next) ? ~offer_read
                                                                                                    : offer_read;
  assign open            = ~core_hold & (state_next == IDLE) & ~ar_held_next;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      state       <= WAIT_CORE;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      offer_read  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      state       <= state_next;
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      ar_held     <= ar_held_next;
      offer_read  <= offer_read_next;
      axi_awready <= open & ~aw_held_next & (w_held_next | ~offer_read_next);
      axi_wready  <= open & ~w_held_next & (aw_held_next | ~offer_read_next);
      axi_arready <= open & ~aw_held_next & ~w_held_next & offer_read_next;
    end
  end

  // TRANSFER CAPTURE
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      word        <= '0;
      op_wdata    <= '0;
      strobe_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        word <= axi_awaddr[15:2];
      end
      if (axi_arvalid && axi_arready) begin
        word <= axi_araddr[15:2];
      end
      if (axi_wvalid && axi_wready) begin
        op_wdata    <= axi_wdata;
        strobe_full <= &axi_wstrb;
      end
    end
  end

  // CLK SIDE REQUEST
  // op_code, op_index and op_wdata stay still while op_req is high, so the clk side may sample them at any edge.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      op_req   <= 1'b0;
      op_code  <= OP_READ;
      op_index <= '0;
    end else if (state == IDLE && state_next == REMOTE) begin
      op_req   <= 1'b1;
      op_code  <= dec_code;
      op_index <= dec_index;
    end else if (state == REMOTE && op_ack) begin
      op_req <= 1'b0;
    end
  end

  // RESPONSES
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= RESP_OKAY;
    end else begin
      if (state == IDLE && state_next == RESPOND) begin
        if (ar_held) begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= dec_rdata;
          axi_rresp  <= dec_err ? RESP_SLVERR : RESP_OKAY;
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= dec_err ? RESP_SLVERR : RESP_OKAY;
        end
      end else if (state == REMOTE && op_ack) begin
        if (ar_held) begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= op_err ? 32'd0 : op_rdata;
          axi_rresp  <= op_err ? RESP_SLVERR : RESP_OKAY;
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= op_err ? RESP_SLVERR : RESP_OKAY;
        end
      end else begin
        if (axi_bready) begin
          axi_bvalid <= 1'b0;
        end
        if (axi_rready) begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // CLK SIDE IDLE
  // The sample is forced to busy during aresetn, so the first decision after the reset rests on a sample taken
  // after the clk side could last have taken the dropped request.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ~core_busy;
    end
  end

  // STATUS
  // The bit is set from the core reset directly, so it is already 1 when the ports open again.
  always_ff @(posedge aclk) begin
    if (!aresetn || core_hold) begin
      status_reset <= 1'b1;
    end else if (start && !ar_held && dec_status_clear) begin
      status_reset <= 1'b0;
    end
  end

endmodule

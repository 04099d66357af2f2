// Core-side register block and configuration master.
module cls_top_config
  import cls_pkg::*;
  import cls_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // operation from the AXI4-Lite slave
  input  logic                  op_req,
  input  logic [2:0]            op_code,
  input  logic [4:0]            op_index,
  input  logic [31:0]           op_wdata,
  output logic                  op_ack,
  output logic                  op_err,
  output logic [31:0]           op_rdata,
  output logic                  busy,

  // configuration bus, target BANKS is the walker
  output logic [BANKS:0]        cfg_valid,
  input  logic [BANKS:0]        cfg_ready,
  output logic [2:0]            cfg_op,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]           cfg_data,
  input  logic [BANKS:0]        cfg_done,
  input  logic [BANKS:0]        cfg_err,

  // error registers
  output logic                  err_clear,
  input  logic [BANKS*4*16-1:0] err_count,
  input  logic [BANKS*10-1:0]   first_fail,
  input  logic [15:0]           depth_count,
  input  logic [15:0]           results_count
);

  localparam logic [2:0] WALKER = 3'(BANKS);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    PULSE,
    CHECK,
    WAIT_DONE,
    ANSWER
  } state_t;

  state_t          state;
  logic [2:0]      code;
  logic [4:0]      index;
  logic [2:0]      select_kind;
  logic [9:0]      select_index;
  logic [2:0]      target;
  logic            commit_err;
  logic [BANKS:0]  ready_seen;
  logic [BANKS:0]  done_seen;
  logic [BANKS:0]  err_seen;
  logic [31:0]     read_value;
  logic            kind_valid;
  logic [2:0]      kind_target;
  logic [2:0]      commit_op;
  logic [9:0]      commit_addr;
  logic [31:0]     op_wdata_q;

  assign busy     = state != IDLE;
  assign cfg_data = op_wdata_q;

  // PARTITION HANDSHAKE CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      done_seen  <= '0;
      err_seen   <= '0;
    end else begin
      ready_seen <= cfg_ready;
      done_seen  <= cfg_done;
      err_seen   <= cfg_err;
    end
  end

  // SELECTED ITEM DECODE
  always_comb begin
    kind_valid  = 1'b1;
    kind_target = {1'b0, select_index[1:0]};
    commit_op   = CFG_COMMIT_A;
    commit_addr = {2'b00, select_index[9:2]};
    case (select_kind)
      KIND_ROW: begin
      end
      KIND_NODE: begin
        commit_op = CFG_COMMIT_B;
      end
      KIND_DESC: begin
        kind_target = WALKER;
        commit_addr = {4'd0, select_index[5:0]};
      end
      KIND_ROOT: begin
        kind_target = WALKER;
        commit_op   = CFG_COMMIT_B;
        commit_addr = '0;
      end
      KIND_STASH: begin
        kind_target = {1'b0, select_index[2:1]};
        commit_op   = CFG_COMMIT_STASH;
        commit_addr = {9'd0, select_index[0]};
      end
      default: begin
        kind_valid = 1'b0;
      end
    endcase
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    if (index < READ_FIRST_FAIL) begin
      read_value[15:0] = err_count[index[3:0]*16 +: 16];
    end else if (index < READ_DEPTH) begin
      read_value[31]  = first_fail[index[1:0]*10 + 9];
      read_value[8:0] = first_fail[index[1:0]*10 +: 9];
    end else if (index == READ_DEPTH) begin
      read_value[15:0] = depth_count;
    end else if (index == READ_RESULTS) begin
      read_value[15:0] = results_count;
    end else if (index == READ_SELECT) begin
      read_value[18:16] = select_kind;
      read_value[9:0]   = select_index;
    end
  end

  // OPERATION SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      code         <= OP_READ;
      index        <= '0;
      op_wdata_q   <= '0;
      op_ack       <= 1'b0;
      op_err       <= 1'b0;
      op_rdata     <= '0;
      select_kind  <= 3'd7;             // invalid kind, so staging after a core reset needs a new SELECT
      select_index <= '0;
      target       <= '0;
      commit_err   <= 1'b0;
      cfg_valid    <= '0;
      cfg_op       <= CFG_STAGE;
      cfg_addr     <= '0;
      err_clear    <= 1'b0;
    end else begin
      cfg_valid <= '0;
      err_clear <= 1'b0;
      case (state)
        // The operation is loaded on every idle cycle, which keeps op_req off the load enable of the 40 bits.
        IDLE: begin
          code       <= op_code;
          index      <= op_index;
          op_wdata_q <= op_wdata;
          if (op_req) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          op_err <= 1'b0;
          case (code)
            OP_READ: begin
              op_rdata <= read_value;
              op_ack   <= 1'b1;
              state    <= ANSWER;
            end
            OP_SELECT: begin
              select_kind  <= op_wdata_q[18:16];
              select_index <= op_wdata_q[9:0];
              op_ack       <= 1'b1;
              state        <= ANSWER;
            end
            OP_ERR_CLEAR: begin
              err_clear <= 1'b1;
              op_ack    <= 1'b1;
              state     <= ANSWER;
            end
            OP_DATA, OP_COMMIT: begin
              if (kind_valid) begin
                target                 <= kind_target;
                cfg_valid[kind_target] <= 1'b1;
                commit_err             <= 1'b0;
                state                  <= PULSE;
                if (code == OP_DATA) begin
                  cfg_op   <= CFG_STAGE;
                  cfg_addr <= {5'd0, index};
                end else begin
                  cfg_op   <= commit_op;
                  cfg_addr <= commit_addr;
                end
              end else begin
                op_err <= 1'b1;
                op_ack <= 1'b1;
                state  <= ANSWER;
              end
            end
            default: begin
              op_err <= 1'b1;
              op_ack <= 1'b1;
              state  <= ANSWER;
            end
          endcase
        end

        // cfg_valid is high for this one cycle and the ready it met is read in CHECK. Holding it longer would
        // repeat the transfer, because the partition's ready is seen a cycle late.
        PULSE: begin
          state <= CHECK;
        end

        CHECK: begin
          if (!ready_seen[target]) begin
            cfg_valid[target] <= 1'b1;
            state             <= PULSE;
          end else if (cfg_op == CFG_STAGE) begin
            op_ack <= 1'b1;
            state  <= ANSWER;
          end else begin
            state <= WAIT_DONE;
          end
        end

        WAIT_DONE: begin
          if (done_seen[target]) begin
            if (target != WALKER) begin
              commit_err        <= err_seen[target];
              target            <= WALKER;
              cfg_op            <= CFG_CLEAR_MERGE;
              cfg_addr          <= '0;
              cfg_valid[WALKER] <= 1'b1;
              state             <= PULSE;
            end else begin
              if (cfg_op != CFG_CLEAR_MERGE) begin
                op_err <= err_seen[WALKER];
              end else begin
                op_err <= commit_err;
              end
              op_ack <= 1'b1;
              state  <= ANSWER;
            end
          end
        end

        ANSWER: begin
          if (!op_req) begin
            op_ack <= 1'b0;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// Reset control

module top_reset_control (
  input  logic core_clk,
  input  logic mem_clk,
  input  logic core_rst_pin_n,
  input  logic mem_rst_pin_n,
  input  logic flush_done,

  output logic core_rst_n,
  output logic bank_rst_n,
  output logic core_run,
  output logic core_fifo_clear,
  output logic mem_abort,
  output logic mem_rst_n,
  output logic mem_run,
  output logic mem_flush,
  output logic mem_fifo_clear
);

  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_ABORT,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  typedef enum logic [1:0] {
    MEM_WAIT,
    MEM_CLEARED,
    MEM_RUN,
    MEM_FLUSH
  } mem_state_t;

  logic        core_synced_n;
  logic        mem_synced_n;
  core_state_t core_state;
  logic [3:0]  abort_count;
  logic        core_hold;
  logic        clear_request;
  logic        ack_core;
  logic        waiting_core;
  logic        core_logic_rst_q;
  logic [1:0]  bank_rst_stage;
  logic [1:0]  abort_stage;
  mem_state_t  mem_state;
  logic        clear_ack;
  logic        mem_waiting;
  logic        request_mem;

  // Synchronize the reset pins
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_pin_n),
    .rst_n     (core_synced_n)
  );

  reset_sync u_mem_reset_sync (
    .clk       (mem_clk),
    .rst_pin_n (mem_rst_pin_n),
    .rst_n     (mem_synced_n)
  );

  // Handshake signals crossing each way
  sync_2ff u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_synced_n),
    .d     (clear_ack),
    .q     (ack_core)
  );

  sync_2ff u_waiting_sync (
    .clk   (core_clk),
    .rst_n (core_synced_n),
    .d     (mem_waiting),
    .q     (waiting_core)
  );

  sync_2ff u_request_sync (
    .clk   (mem_clk),
    .rst_n (mem_synced_n),
    .d     (clear_request),
    .q     (request_mem)
  );

  // Core side: request a FIFO clear after a core reset or once the mem side has been reset
  always_ff @(posedge core_clk) begin
    if (!core_synced_n) begin
      core_state    <= CORE_REQUEST;
      core_hold     <= 1'b1;
      clear_request <= 1'b1;
      abort_count   <= '0;
    end else begin
      case (core_state)
        CORE_RUN: begin
          if (waiting_core) begin
            core_state  <= CORE_ABORT;
            abort_count <= '0;
          end
        end
        CORE_ABORT: begin
          abort_count <= abort_count + 4'd1;
          if (abort_count == 4'd15) begin
            core_state    <= CORE_REQUEST;
            clear_request <= 1'b1;
          end
        end
        CORE_REQUEST: begin
          if (ack_core) begin
            core_state    <= CORE_RELEASE;
            clear_request <= 1'b0;
          end
        end
        default: begin
          if (!ack_core) begin
            core_state <= CORE_RUN;
            core_hold  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the run flag, which fans out to the scheduler and the FIFOs
  always_ff @(posedge core_clk) begin
    if (!core_synced_n) begin
      core_run <= 1'b0;
    end else begin
      case (core_state)
        CORE_RUN:     core_run <= ~waiting_core;
        CORE_RELEASE: core_run <= ~ack_core;
        default:      core_run <= 1'b0;
      endcase
    end
  end

  assign core_fifo_clear = (core_state == CORE_REQUEST) & ack_core;

  // Pipeline the reset and the abort to the banks
  always_ff @(posedge core_clk) begin
    core_logic_rst_q <= core_synced_n & ~core_hold;
    bank_rst_stage   <= {bank_rst_stage[0], core_synced_n & ~core_hold};
    abort_stage      <= {abort_stage[0], ~core_run};
  end

  assign core_rst_n = core_logic_rst_q;
  assign bank_rst_n = bank_rst_stage[1];
  assign mem_abort  = abort_stage[1];

  // Mem side: flush started bursts on a request, then clear and acknowledge
  always_ff @(posedge mem_clk) begin
    if (!mem_synced_n) begin
      mem_state   <= MEM_WAIT;
      clear_ack   <= 1'b0;
      mem_waiting <= 1'b1;
    end else begin
      case (mem_state)
        MEM_WAIT: begin
          if (request_mem) begin
            mem_state   <= MEM_CLEARED;
            clear_ack   <= 1'b1;
            mem_waiting <= 1'b0;
          end
        end
        MEM_CLEARED: begin
          if (!request_mem) begin
            mem_state <= MEM_RUN;
            clear_ack <= 1'b0;
          end
        end
        MEM_RUN: begin
          if (request_mem) begin
            mem_state <= MEM_FLUSH;
          end
        end
        default: begin
          if (flush_done) begin
            mem_state <= MEM_CLEARED;
            clear_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  assign mem_rst_n      = mem_synced_n;
  assign mem_run        = mem_state == MEM_RUN;
  assign mem_flush      = mem_state == MEM_FLUSH;
  assign mem_fifo_clear = mem_state == MEM_CLEARED;

endmodule

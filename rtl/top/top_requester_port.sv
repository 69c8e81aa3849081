// Requester port

module top_requester_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic        banks_ready,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0]  req_wstrb,
  input  logic [3:0]  req_tag,

  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [63:0] rsp_data,
  output logic [3:0]  rsp_tag,

  input  logic        grant_next_valid,
  input  logic [1:0]  grant_next_bank,
  input  logic [3:0]  outstanding_clear,

  output logic        pop,
  output logic        head_write,
  output logic        head_config,
  output logic [28:0] head_addr,
  output logic [63:0] head_wdata,
  output logic [7:0]  head_wstrb,
  output logic [3:0]  head_tag,

  input  logic        response_valid,
  input  logic        response_error,
  input  logic [63:0] response_data,
  input  logic [3:0]  response_tag
);

  // Entry 0 of the default table gives bank b to requester 2b
  localparam logic       RESET_GRANT_VALID = (PORT % 2) == 0;
  localparam logic [1:0] RESET_GRANT_BANK  = 2'(PORT / 2);

  logic        ready_q;
  logic        accept;
  logic        accept_write;
  logic        is_config;
  logic [63:0] header;
  logic        data_beat_pending;
  logic        wdata_clock;
  logic [63:0] wdata_hold;
  logic        queue_write;
  logic [63:0] queue_write_data;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        queue_write_q;
  logic [6:0]  write_base;
  logic        accept_read_q;
  logic [6:0]  used;
  logic [6:0]  used_next;
  logic [6:0]  used_settled;
  logic        room_if_read;
  logic        room_if_idle;
  logic        entry_available;
  logic        header_pending;
  logic        data_pending;
  logic        issue_header;
  logic        issue_data;
  logic        queue_read;
  logic [63:0] queue_read_data;
  logic        head_valid;
  logic        head_complete;
  logic        header_clock;
  logic        head_data_clock;
  logic        grant_valid;
  logic [1:0]  grant_bank;
  logic [3:0]  outstanding;
  logic        response_clock;

  // Accept
  assign req_ready    = ready_q & rst_pin_n;
  assign accept       = req_valid & req_ready;
  assign accept_write = accept & req_write;
  assign is_config    = (PORT == 0) & req_write & (&req_addr[31:16]);

  // Pack the header entry
  assign header = {21'd0, is_config, req_addr[31:3], req_wstrb, req_tag, req_write};

  // Hold write data for the beat after the header
  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (accept_write),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    wdata_hold <= req_wdata;
  end

  // Write the queue
  assign queue_write      = accept | data_beat_pending;
  assign queue_write_data = data_beat_pending ? wdata_hold : header;

  // Count reserved entries; a write reserves its data beat at once. The
  // pointer and the count take last cycle's accept, so the port inputs only
  // reach the macro pins, the ready select and single flops.
  assign write_pointer = write_base + {6'd0, queue_write_q};
  assign used_settled  = used + {5'd0, data_beat_pending, accept_read_q};
  assign used_next     = used_settled - {6'd0, queue_read};
  assign room_if_read  = queue_read ? used_settled <= 7'd62 : used_settled <= 7'd61;
  assign room_if_idle  = queue_read ? used_settled <= 7'd63 : used_settled <= 7'd62;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q           <= 1'b0;
      data_beat_pending <= 1'b0;
      accept_read_q     <= 1'b0;
      queue_write_q     <= 1'b0;
      write_base        <= '0;
      used              <= '0;
    end else begin
      ready_q           <= banks_ready & ~accept_write & (accept ? room_if_read : room_if_idle);
      data_beat_pending <= accept_write;
      accept_read_q     <= accept & ~req_write;
      queue_write_q     <= queue_write;
      write_base        <= write_pointer;
      used              <= used_next;
    end
  end

  // Queue macro
  regfile_64x64 u_queue (
    .write_clk    (clk),
    .write_enable (queue_write),
    .write_addr   (write_pointer[5:0]),
    .write_data   (queue_write_data),
    .read_clk     (clk),
    .read_enable  (queue_read),
    .read_addr    (read_pointer[5:0]),
    .read_data    (queue_read_data)
  );

  // Fetch the next request into the head register
  // An entry written at the last edge is always unread, so the compare can use the registered base
  assign entry_available = queue_write_q | (write_base != read_pointer);
  assign issue_header    = entry_available & ~header_pending & ~data_pending & (~head_valid | pop);
  assign issue_data      = header_pending & queue_read_data[0];
  assign queue_read      = issue_header | issue_data;
  assign head_complete   = (header_pending & ~queue_read_data[0]) | data_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      header_pending <= 1'b0;
      data_pending   <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      read_pointer   <= read_pointer + {6'd0, queue_read};
      header_pending <= issue_header;
      data_pending   <= issue_data;
      head_valid     <= (head_valid & ~pop) | head_complete;
    end
  end

  // Head register
  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_pending),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    head_write  <= queue_read_data[0];
    head_tag    <= queue_read_data[4:1];
    head_wstrb  <= queue_read_data[12:5];
    head_addr   <= queue_read_data[41:13];
    head_config <= queue_read_data[42];
  end

  clock_gate u_head_data_gate (
    .clk     (clk),
    .enable  (data_pending),
    .scan_en (scan_en),
    .gclk    (head_data_clock)
  );

  always_ff @(posedge head_data_clock) begin
    head_wdata <= queue_read_data;
  end

  // Register next cycle's grant beside the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= RESET_GRANT_VALID;
      grant_bank  <= RESET_GRANT_BANK;
    end else begin
      grant_valid <= grant_next_valid;
      grant_bank  <= grant_next_bank;
    end
  end

  // Pop on a matching slot with nothing outstanding there
  assign pop = head_valid & grant_valid & (head_addr[4:3] == grant_bank) & ~outstanding[grant_bank];

  // Track one outstanding access per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        outstanding[b] <= (outstanding[b] & ~outstanding_clear[b])
                        | (pop & ~head_config & (grant_bank == 2'(b)));
      end
    end
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
      rsp_error <= response_valid & response_error;
    end
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_valid),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_data  <= response_data;
    rsp_tag   <= response_tag;
  end

endmodule

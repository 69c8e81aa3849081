// Memory request scheduler

module top_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         fifo_clear,

  input  logic [63:0]  budget,
  input  logic [15:0]  budget_period,

  input  logic [31:0]  miss_offer,
  input  logic [31:0]  wb_offer,
  output logic [3:0]   mem_grant,
  output logic         mem_grant_write,
  output logic [2:0]   mem_grant_owner,
  input  logic [3:0]   flit_valid,
  input  logic [511:0] flit,

  input  logic [7:0]   fifo_used,
  output logic         fifo_write,
  output logic [127:0] fifo_write_data
);

  logic [31:0]  miss_land;
  logic [31:0]  wb_land;
  logic [7:0]   budget_count [8];
  logic [15:0]  period_remaining;
  logic         period_end;
  logic [1:0]   bank_pointer;
  logic [2:0]   miss_pointer [4];
  logic [2:0]   wb_pointer   [4];
  logic [3:0]   bank_blocked;
  logic [3:0]   bank_wanted;
  logic [3:0]   bank_write;
  logic [2:0]   bank_choice  [4];
  logic [3:0]   history_valid;
  logic [3:0]   history_write;
  logic [1:0]   history_bank  [4];
  logic [2:0]   history_owner [4];
  logic [3:0]   in_flight;
  logic [7:0]   reserved;
  logic         room;
  logic         streaming;
  logic [31:0]  miss_eligible;
  logic [31:0]  wb_eligible;
  logic [7:0]   budget_left;
  logic         found;
  logic [2:0]   chosen;
  logic [1:0]   chosen_bank;
  logic         chosen_write;
  logic         grant;
  logic         flit_any;
  logic [127:0] flit_merged;
  logic         land_clock;

  // First set bit at or after a start position, wrapping
  function automatic logic [2:0] first_at_or_after(input logic [7:0] bits, input logic [2:0] start);
    logic [2:0] pick;
    pick = '0;
    for (int r = 7; r >= 0; r--) begin
      if (bits[r]) begin
        pick = 3'(r);
      end
    end
    for (int r = 7; r >= 0; r--) begin
      if (bits[r] && 3'(r) >= start) begin
        pick = 3'(r);
      end
    end
    return pick;
  endfunction

  // Land the offers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_land <= '0;
      wb_land   <= '0;
    end else begin
      miss_land <= miss_offer;
      wb_land   <= wb_offer;
    end
  end

  // Mask banks granted in the last four cycles, whose landed offers may be stale
  always_comb begin
    bank_blocked = '0;
    for (int k = 0; k < 4; k++) begin
      if (history_valid[k]) begin
        bank_blocked[history_bank[k]] = 1'b1;
      end
    end
  end

  // Find the eligible offers; a writeback is never held by a budget
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      budget_left[r] = |budget_count[r];
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 8; r++) begin
        miss_eligible[8*b+r] = miss_land[8*b+r] & budget_left[r] & ~bank_blocked[b];
        wb_eligible[8*b+r]   = wb_land[8*b+r] & ~bank_blocked[b];
      end
      bank_wanted[b] = |miss_eligible[8*b+:8] | |wb_eligible[8*b+:8];
    end
  end

  // Pick each bank's requester, writebacks first, from that bank's own pointers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]  = |wb_eligible[8*b+:8];
      bank_choice[b] = first_at_or_after(bank_write[b] ? wb_eligible[8*b+:8] : miss_eligible[8*b+:8],
                                         bank_write[b] ? wb_pointer[b] : miss_pointer[b]);
    end
  end

  // Pick the first bank at or after the bank pointer
  always_comb begin
    found        = |bank_wanted;
    chosen_bank  = '0;
    for (int b = 3; b >= 0; b--) begin
      if (bank_wanted[b]) begin
        chosen_bank = 2'(b);
      end
    end
    for (int b = 3; b >= 0; b--) begin
      if (bank_wanted[b] && 2'(b) >= bank_pointer) begin
        chosen_bank = 2'(b);
      end
    end
    chosen       = bank_choice[chosen_bank];
    chosen_write = bank_write[chosen_bank];
  end

  // Hold grants while a writeback streams, the FIFO lacks five entries, or the mem side is out
  assign reserved  = fifo_used + {4'd0, in_flight};
  assign streaming = |(history_valid & history_write);
  assign grant     = found & room & ~streaming & run;

  // Charge the budget; a grant in the reload cycle counts against the new period
  assign period_end = period_remaining == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        budget_count[r] <= 8'd8;
      end
      period_remaining <= 16'd255;
      bank_pointer     <= '0;
      for (int b = 0; b < 4; b++) begin
        miss_pointer[b] <= '0;
        wb_pointer[b]   <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (period_end) begin
          budget_count[r] <= budget[8*r+:8] - {7'd0, grant && chosen == 3'(r)};
        end else if (grant && chosen == 3'(r) && budget_left[r]) begin
          budget_count[r] <= budget_count[r] - 8'd1;
        end
      end
      if (period_end) begin
        period_remaining <= budget_period - 16'd1;
      end else begin
        period_remaining <= period_remaining - 16'd1;
      end
      if (grant) begin
        bank_pointer <= chosen_bank + 2'd1;
        if (chosen_write) begin
          wb_pointer[chosen_bank] <= chosen + 3'd1;
        end else begin
          miss_pointer[chosen_bank] <= chosen + 3'd1;
        end
      end
    end
  end

  // Grant register and its history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid   <= '0;
      history_write   <= '0;
      mem_grant       <= '0;
    end else begin
      history_valid <= {history_valid[2:0], grant};
      history_write <= {history_write[2:0], grant & chosen_write};
      for (int b = 0; b < 4; b++) begin
        mem_grant[b] <= grant && chosen_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    history_bank[0]  <= chosen_bank;
    history_owner[0] <= chosen;
    for (int k = 1; k < 4; k++) begin
      history_bank[k]  <= history_bank[k-1];
      history_owner[k] <= history_owner[k-1];
    end
  end

  assign mem_grant_write = history_write[0];
  assign mem_grant_owner = history_owner[0];

  // Register the room with a margin of one grant and one unseen write, so the FIFO check stays out of the grant loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= reserved <= 8'd117;
    end
  end

  // Count granted flits not yet in the FIFO
  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (grant ? (chosen_write ? 4'd5 : 4'd1) : 4'd0) - {3'd0, fifo_write & run};
    end
  end

  // Merge the banks' flits; the command flit two cycles after a grant gets the bank number
  always_comb begin
    flit_any    = |flit_valid;
    flit_merged = '0;
    for (int b = 0; b < 4; b++) begin
      if (flit_valid[b]) begin
        flit_merged = flit_merged | flit[128*b+:128];
      end
    end
    if (history_valid[2]) begin
      flit_merged[125:124] = history_bank[2];
    end
  end

  // Land the flit, then write it into the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= flit_any & run;
    end
  end

  clock_gate u_land_gate (
    .clk     (clk),
    .enable  (flit_any),
    .scan_en (scan_en),
    .gclk    (land_clock)
  );

  always_ff @(posedge land_clock) begin
    fifo_write_data <= flit_merged;
  end

endmodule

// Slot table

module top_slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        shadow_write,
  input  logic [3:0]  shadow_entry,
  input  logic [15:0] shadow_data,
  input  logic        commit,
  output logic        commit_pending,
  output logic        shadow_complete,

  output logic [7:0]  port_grant_next_valid,
  output logic [15:0] port_grant_next_bank,
  output logic [3:0]  bank_grant_valid,
  output logic [11:0] bank_grant_owner
);

  // Default entry e gives bank b to requester (e + 2b) mod 8
  function automatic logic [15:0] default_entry(input int entry);
    logic [15:0] value;
    for (int b = 0; b < 4; b++) begin
      value[4*b+3]  = 1'b1;
      value[4*b+:3] = 3'((entry + 2 * b) % 8);
    end
    return value;
  endfunction

  logic [15:0] active [16];
  logic [15:0] shadow [16];
  logic [3:0]  counter;
  logic [3:0]  read_index;
  logic [15:0] next_entry;
  logic [15:0] current_entry;
  logic [31:0] covered;

  // Read two entries ahead, so each port registers next cycle's grant
  assign read_index = counter + 4'd2;

  // Wait one cycle before entry 0 until the banks are ready, so that entry 0
  // is in force in the first cycle in which req_ready can be high.
  // The swap at counter 13 takes effect from entry 0 because of the two-entry lookahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter        <= 4'd15;
      next_entry     <= default_entry(0);
      current_entry  <= default_entry(15);
      commit_pending <= 1'b0;
      for (int e = 0; e < 16; e++) begin
        active[e] <= default_entry(e);
        shadow[e] <= default_entry(e);
      end
    end else begin
      if (run) begin
        counter       <= counter + 4'd1;
        next_entry    <= active[read_index];
        current_entry <= next_entry;
      end

      if (commit_pending && counter == 4'd13) begin
        for (int e = 0; e < 16; e++) begin
          active[e] <= shadow[e];
        end
      end

      if (commit) begin
        commit_pending <= 1'b1;
      end else if (counter == 4'd13) begin
        commit_pending <= 1'b0;
      end

      if (shadow_write) begin
        shadow[shadow_entry] <= shadow_data;
      end
    end
  end

  // Check that the shadow gives every requester a slot on every bank
  always_comb begin
    covered = '0;
    for (int e = 0; e < 16; e++) begin
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 8; r++) begin
          if (shadow[e][4*b+3] && shadow[e][4*b+:3] == 3'(r)) begin
            covered[4*r+b] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_complete <= 1'b1;
    end else begin
      shadow_complete <= &covered;
    end
  end

  // Decode next cycle's grant for each requester
  always_comb begin
    port_grant_next_valid = '0;
    port_grant_next_bank  = '0;
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (next_entry[4*b+3] && next_entry[4*b+:3] == 3'(r)) begin
          port_grant_next_valid[r]     = 1'b1;
          port_grant_next_bank[2*r+:2] = port_grant_next_bank[2*r+:2] | 2'(b);
        end
      end
    end
  end

  // Current entry for the request crossbar
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_grant_valid[b]       = current_entry[4*b+3];
      bank_grant_owner[3*b+:3]  = current_entry[4*b+:3];
    end
  end

endmodule

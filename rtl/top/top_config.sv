// Configuration registers

module top_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        packet_valid,
  input  logic [12:0] packet_offset,
  input  logic [15:0] packet_data,
  input  logic [3:0]  packet_tag,

  input  logic        shadow_complete,
  input  logic        commit_pending,
  output logic        shadow_write,
  output logic [3:0]  shadow_entry,
  output logic [15:0] shadow_data,
  output logic        commit,

  output logic [63:0] way_mask,
  output logic [63:0] budget,
  output logic [15:0] budget_period,
  output logic [11:0] inject,

  output logic        response_valid,
  output logic        response_error,
  output logic [3:0]  response_tag
);

  logic        captured_valid;
  logic [12:0] captured_offset;
  logic [15:0] captured_data;
  logic [3:0]  captured_tag;
  logic        select_shadow;
  logic        select_commit;
  logic        select_way_mask;
  logic        select_budget;
  logic        select_period;
  logic        select_inject;
  logic        entry_conflict;
  logic        refuse;
  logic        apply;
  logic [5:0]  delay_valid;
  logic [5:0]  delay_error;
  logic [3:0]  delay_tag [6];

  // Capture the packet as it pops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= packet_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      captured_offset <= packet_offset;
      captured_data   <= packet_data;
      captured_tag    <= packet_tag;
    end
  end

  // Decode the register (offsets in 8-byte words)
  assign select_shadow   = captured_offset[12:4] == 9'h000;
  assign select_commit   = captured_offset == 13'h0010;
  assign select_way_mask = captured_offset[12:3] == 10'h004;
  assign select_budget   = captured_offset[12:3] == 10'h008;
  assign select_period   = captured_offset == 13'h0050;
  assign select_inject   = captured_offset == 13'h0060;

  // Find a requester named for two banks of one entry
  always_comb begin
    entry_conflict = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int c = b + 1; c < 4; c++) begin
        if (captured_data[4*b+3] && captured_data[4*c+3]
            && captured_data[4*b+:3] == captured_data[4*c+:3]) begin
          entry_conflict = 1'b1;
        end
      end
    end
  end

  // Refuse what would stop progress; shadow writes also wait for a pending commit
  always_comb begin
    if (select_shadow) begin
      refuse = entry_conflict | commit_pending;
    end else if (select_commit) begin
      refuse = ~shadow_complete;
    end else if (select_way_mask || select_budget) begin
      refuse = captured_data[7:0] == 8'd0;
    end else if (select_period) begin
      refuse = captured_data == 16'd0;
    end else if (select_inject) begin
      refuse = 1'b0;
    end else begin
      refuse = 1'b1;
    end
  end

  assign apply = captured_valid & ~refuse;

  // Table writes go to the slot table
  assign shadow_write = apply & select_shadow;
  assign shadow_entry = captured_offset[3:0];
  assign shadow_data  = captured_data;
  assign commit       = apply & select_commit;

  // Write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        way_mask[8*r+:8] <= 8'(1 << r);
        budget[8*r+:8]   <= 8'd8;
      end
      budget_period <= 16'd256;
      inject        <= '0;
    end else if (apply) begin
      for (int r = 0; r < 8; r++) begin
        if (select_way_mask && captured_offset[2:0] == 3'(r)) begin
          way_mask[8*r+:8] <= captured_data[7:0];
        end
        if (select_budget && captured_offset[2:0] == 3'(r)) begin
          budget[8*r+:8] <= captured_data[7:0];
        end
      end
      if (select_period) begin
        budget_period <= captured_data;
      end
      if (select_inject) begin
        for (int b = 0; b < 4; b++) begin
          inject[3*b+:3] <= captured_data[2:0] & {3{captured_data[4+b]}};
        end
      end
    end
  end

  // Delay the answer to cycle 7 of the slot, so the port shows it in cycle 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[4:0], captured_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_error <= {delay_error[4:0], refuse};
    delay_tag[0] <= captured_tag;
    for (int k = 1; k < 6; k++) begin
      delay_tag[k] <= delay_tag[k-1];
    end
  end

  assign response_valid = delay_valid[5];
  assign response_error = delay_error[5];
  assign response_tag   = delay_tag[5];

endmodule

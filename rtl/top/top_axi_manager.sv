// AXI manager

module top_axi_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         run,
  input  logic         flush,
  output logic         flush_done,

  input  logic [7:0]   flit_available,
  output logic         flit_read,
  input  logic [127:0] flit_data,

  input  logic [7:0]   r_data_used,
  input  logic [4:0]   r_info_used,
  output logic         r_write,
  output logic         r_info_write,
  output logic [5:0]   r_info,
  output logic         b_write,
  output logic [4:0]   b_info,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam logic [1:0] KIND_AR = 2'b01;
  localparam logic [1:0] KIND_AW = 2'b10;

  logic        flit_valid;
  logic [2:0]  w_flits_left;
  logic        flit_is_w;
  logic        consume_w;
  logic        consume_ar;
  logic        consume_aw;
  logic        consume_other;
  logic        consume;
  logic        w_reads_pending;
  logic        arvalid_q;
  logic        awvalid_q;
  logic        wvalid_q;
  logic        rready_q;
  logic        bready_q;
  logic        ar_accepted;
  logic        aw_accepted;
  logic        r_last_accepted;
  logic        b_accepted;
  logic [4:0]  ar_outstanding;
  logic [4:0]  aw_outstanding;

  // Classify the flit held at the FIFO output
  assign flit_is_w     = w_flits_left != 3'd0;
  assign consume_w     = flit_valid & flit_is_w & (~wvalid_q | axi_wready);
  assign consume_ar    = flit_valid & ~flit_is_w & run & (flit_data[127:126] == KIND_AR)
                       & (~arvalid_q | axi_arready);
  assign consume_aw    = flit_valid & ~flit_is_w & run & (flit_data[127:126] == KIND_AW)
                       & (~awvalid_q | axi_awready) & (flit_available >= 8'd4);
  assign consume_other = flit_valid & ~flit_is_w & run
                       & (flit_data[127:126] != KIND_AR) & (flit_data[127:126] != KIND_AW);
  assign consume       = consume_w | consume_ar | consume_aw | consume_other;

  // Read ahead; during a flush only the W flits of an offered AW are read
  assign w_reads_pending = {2'd0, flit_valid & flit_is_w} < w_flits_left;
  assign flit_read = (~flit_valid | consume) & (flit_available != 8'd0)
                   & (run | (flush & w_reads_pending));

  always_ff @(posedge clk) begin
    if (!rst_n || !(run || flush)) begin
      flit_valid   <= 1'b0;
      w_flits_left <= '0;
    end else begin
      flit_valid <= flit_read | (flit_valid & ~consume);
      if (consume_aw) begin
        w_flits_left <= 3'd4;
      end else if (consume_w) begin
        w_flits_left <= w_flits_left - 3'd1;
      end
    end
  end

  // Channel registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
    end else begin
      arvalid_q <= consume_ar | (arvalid_q & ~axi_arready);
      awvalid_q <= consume_aw | (awvalid_q & ~axi_awready);
      wvalid_q  <= consume_w | (wvalid_q & ~axi_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (consume_ar) begin
      axi_arid   <= flit_data[125:122];
      axi_araddr <= flit_data[31:0];
    end
    if (consume_aw) begin
      axi_awid   <= flit_data[125:122];
      axi_awaddr <= flit_data[31:0];
    end
    if (consume_w) begin
      axi_wdata <= flit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (consume_w) begin
      axi_wlast <= w_flits_left == 3'd1;
    end
  end

  // Force VALID low by the reset pin
  assign axi_arvalid = arvalid_q & rst_pin_n;
  assign axi_awvalid = awvalid_q & rst_pin_n;
  assign axi_wvalid  = wvalid_q & rst_pin_n;

  // Accept R while there is room for the beats of this cycle, the next and one not yet counted; drop R and B during a flush
  // B needs no room check, since the B FIFO has an entry for each of the
  // 4 x FILL_LINES writebacks that can be outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      rready_q <= flush | (run & (r_data_used <= 8'd125) & (r_info_used <= 5'd12));
      bready_q <= flush | run;
    end
  end

  // Force READY low by the reset pin at the port only
  // Every internal strobe takes the registered READY, so a pin that falls
  // near a clock edge cannot split one beat between the FIFO macros, the
  // pointer and the ID entry.
  assign axi_rready = rready_q & rst_pin_n;
  assign axi_bready = bready_q & rst_pin_n;

  // R data goes straight into the macros; the IDs are registered before their flop FIFOs
  assign r_write = axi_rvalid & rready_q & run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_info_write <= 1'b0;
      b_write      <= 1'b0;
    end else begin
      r_info_write <= r_write;
      b_write      <= axi_bvalid & bready_q & run;
    end
  end

  always_ff @(posedge clk) begin
    r_info <= {axi_rid, axi_rresp != 2'b00, axi_rlast};
    b_info <= {axi_bid, axi_bresp != 2'b00};
  end

  // Count bursts still owed a response
  assign ar_accepted     = arvalid_q & axi_arready;
  assign aw_accepted     = awvalid_q & axi_awready;
  assign r_last_accepted = axi_rvalid & rready_q & axi_rlast;
  assign b_accepted      = axi_bvalid & bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_outstanding <= '0;
      aw_outstanding <= '0;
    end else begin
      ar_outstanding <= ar_outstanding + {4'd0, ar_accepted} - {4'd0, r_last_accepted};
      aw_outstanding <= aw_outstanding + {4'd0, aw_accepted} - {4'd0, b_accepted};
    end
  end

  assign flush_done = flush & ~arvalid_q & ~awvalid_q & ~wvalid_q & (w_flits_left == 3'd0)
                    & (ar_outstanding == 5'd0) & (aw_outstanding == 5'd0);

endmodule

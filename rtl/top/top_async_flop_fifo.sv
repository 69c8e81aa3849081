// Two-clock flop FIFO

module top_async_flop_fifo #(
  parameter int WIDTH      = 6,
  parameter int ADDR_WIDTH = 4
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic                  write_run,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDR_WIDTH:0]   write_used,

  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  read_run,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic [ADDR_WIDTH:0]   read_available
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_read_pointer;
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_write_pointer;

  // Write side
  top_fifo_pointer #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_write_pointer (
    .clk     (write_clk),
    .clear   (write_clear),
    .advance (write_enable),
    .binary  (write_pointer),
    .gray    (write_gray)
  );

  top_fifo_pointer_sync #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_read_pointer_sync (
    .clk    (write_clk),
    .run    (write_run),
    .gray   (read_gray),
    .binary (write_read_pointer)
  );

  // Count without this cycle's write, so a port strobe stays off the adder; users keep a margin
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_used <= '0;
    end else begin
      write_used <= write_pointer - write_read_pointer;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  // Read side; the entry is stable once its pointer has crossed
  top_fifo_pointer #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_read_pointer (
    .clk     (read_clk),
    .clear   (read_clear),
    .advance (read_enable),
    .binary  (read_pointer),
    .gray    (read_gray)
  );

  top_fifo_pointer_sync #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_write_pointer_sync (
    .clk    (read_clk),
    .run    (read_run),
    .gray   (write_gray),
    .binary (read_write_pointer)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_available <= '0;
    end else begin
      read_available <= read_write_pointer - read_pointer - {{ADDR_WIDTH{1'b0}}, read_enable};
    end
  end
  assign read_data      = storage[read_pointer[ADDR_WIDTH-1:0]];

endmodule

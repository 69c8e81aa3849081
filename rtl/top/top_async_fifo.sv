// Two-clock FIFO, 128 x 128 bits

module top_async_fifo (
  input  logic         write_clk,
  input  logic         write_clear,
  input  logic         write_run,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [7:0]   write_used,

  input  logic         read_clk,
  input  logic         read_clear,
  input  logic         read_run,
  input  logic         read_enable,
  output logic [127:0] read_data,
  output logic [7:0]   read_available
);

  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] read_pointer;
  logic [7:0] read_gray;
  logic [7:0] read_write_pointer;
  logic [7:0] write_read_pointer;
  logic [7:0] available_base;
  logic       read_last;

  // Write side
  top_fifo_pointer #(
    .ADDR_WIDTH (7)
  ) u_write_pointer (
    .clk     (write_clk),
    .clear   (write_clear),
    .advance (write_enable),
    .binary  (write_pointer),
    .gray    (write_gray)
  );

  top_fifo_pointer_sync #(
    .ADDR_WIDTH (7)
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

  // Read side
  top_fifo_pointer #(
    .ADDR_WIDTH (7)
  ) u_read_pointer (
    .clk     (read_clk),
    .clear   (read_clear),
    .advance (read_enable),
    .binary  (read_pointer),
    .gray    (read_gray)
  );

  top_fifo_pointer_sync #(
    .ADDR_WIDTH (7)
  ) u_write_pointer_sync (
    .clk    (read_clk),
    .run    (read_run),
    .gray   (write_gray),
    .binary (read_write_pointer)
  );

  // Count from registered pointers and take off last cycle's read, so the reader's own strobe stays off the adder
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      available_base <= '0;
      read_last      <= 1'b0;
    end else begin
      available_base <= read_write_pointer - read_pointer;
      read_last      <= read_enable;
    end
  end

  assign read_available = available_base - {7'd0, read_last};


  // Two macros side by side
  regfile_128x64 u_low (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_pointer[6:0]),
    .write_data   (write_data[63:0]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[6:0]),
    .read_data    (read_data[63:0])
  );

  regfile_128x64 u_high (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_pointer[6:0]),
    .write_data   (write_data[127:64]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[6:0]),
    .read_data    (read_data[127:64])
  );

endmodule

// ==========================================================================
// async_fifo.sv : four-entry clock-crossing FIFO, Gray pointers
// ==========================================================================

module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_level,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [4];
  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_next;
  logic [2:0]       write_pointer_gray;
  logic [2:0]       read_gray_at_write;
  logic [2:0]       read_pointer_at_write;
  logic             write_accept;

  assign read_pointer_at_write[2] = read_gray_at_write[2];
  assign read_pointer_at_write[1] = read_gray_at_write[2] ^ read_gray_at_write[1];
  assign read_pointer_at_write[0] = read_pointer_at_write[1] ^ read_gray_at_write[0];

  assign write_level        = write_pointer - read_pointer_at_write;
  assign write_accept       = write_enable & ~write_level[2];
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer      <= 3'd0;
      write_pointer_gray <= 3'd0;
    end else if (write_accept) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[1:0]] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_pointer_gray;
  logic [2:0] write_gray_at_read;

  assign read_valid        = read_pointer_gray != write_gray_at_read;
  assign read_data         = storage[read_pointer[1:0]];
  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer      <= 3'd0;
      read_pointer_gray <= 3'd0;
    end else if (read_enable && read_valid) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : g_pointer_sync
    sync_bit u_read_to_write (
      .clk      (write_clk),
      .data_in  (read_pointer_gray[i]),
      .data_out (read_gray_at_write[i])
    );

    sync_bit u_write_to_read (
      .clk      (read_clk),
      .data_in  (write_pointer_gray[i]),
      .data_out (write_gray_at_read[i])
    );
  end

endmodule

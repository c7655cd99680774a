// ============================================================================
// wdec_out_fifo.v  Output FIFO storage rows
// ============================================================================

module wdec_out_fifo #(
  parameter WIDTH = 512
) (
  input              clk,
  input              write,
  input  [2:0]       write_row,
  input  [WIDTH-1:0] write_data,
  input  [2:0]       read_row,
  output [WIDTH-1:0] read_data
);

  reg [WIDTH-1:0] rows [0:7];

  // Row write
  integer row;
  always @(posedge clk) begin
    for (row = 0; row < 8; row = row + 1)
      if (write && (write_row == row[2:0]))
        rows[row] <= write_data;
  end

  // Head read
  assign read_data = rows[read_row];

endmodule

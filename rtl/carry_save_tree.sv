// ==========================================================================
// carry_save_tree.sv : 3:2 counter levels reducing many rows to few
// ==========================================================================

module carry_save_tree #(
  parameter int ROWS     = 13,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 20
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // Each level takes rows in groups of three and passes the rest through,
  // until no more than OUT_ROWS remain; missing rows are zero.
  always_comb begin
    logic [WIDTH-1:0] work [ROWS];
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int count;
    int next;
    for (int i = 0; i < ROWS; i++) begin
      work[i] = rows[i];
    end
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > OUT_ROWS) begin
        next = 0;
        for (int i = 0; i + 2 < count; i += 3) begin
          a = work[i];
          b = work[i+1];
          c = work[i+2];
          work[next]   = a ^ b ^ c;
          work[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
          next = next + 2;
        end
        for (int i = count - count % 3; i < count; i++) begin
          work[next] = work[i];
          next = next + 1;
        end
        count = next;
      end
    end
    for (int i = 0; i < OUT_ROWS; i++) begin
      reduced[i] = (i < count) ? work[i] : '0;
    end
  end

endmodule

// Leading-zero count as a binary tree
module acc_readout_leading_zeros #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  // Ones below a short input keep its count, so a zero input gives WIDTH or more
  logic [SIZE-1:0] padded;

  always_comb begin
    padded = '1;
    padded[SIZE-1 -: WIDTH] = value;
  end

  // Each level merges pairs of nodes in place, node n from nodes 2n and 2n + 1
  logic [SIZE-1:0]   zero;
  logic [LEVELS-1:0] partial [SIZE];

  always_comb begin
    zero = ~padded;
    for (int node = 0; node < SIZE; node++) begin
      partial[node] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (SIZE >> level); node++) begin
        partial[node] = zero[2*node+1] ? (partial[2*node] | LEVELS'(1 << (level - 1))) : partial[2*node+1];
        zero[node] = zero[2*node+1] & zero[2*node];
      end
    end
    count = partial[0];
  end

endmodule

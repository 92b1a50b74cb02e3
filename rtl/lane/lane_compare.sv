// Pipelined minimum of the lag SADs, two tree levels a stage.
module lane_compare #(
  parameter int LAGS = 16
) (
  input  logic               clk,
  input  logic [LAGS*18-1:0] sad,
  input  logic [LAGS*5-1:0]  rank,       // distance of each lag from the center lag
  output logic [17:0]        min_sad,
  output logic [4:0]         min_index
);

  localparam int LEVELS = $clog2(LAGS);

  function automatic int nodes_at(int level);
    int count;
    count = LAGS;
    for (int k = 0; k < level; k++)
      count = (count + 1) / 2;
    return count;
  endfunction

  logic [17:0] node_sad   [0:LEVELS][0:LAGS-1];
  logic [4:0]  node_rank  [0:LEVELS][0:LAGS-1];
  logic [4:0]  node_index [0:LEVELS][0:LAGS-1];

  // LEAVES
  for (genvar j = 0; j < LAGS; j++) begin : g_leaf
    assign node_sad[0][j]   = sad[18*j +: 18];
    assign node_rank[0][j]  = rank[5*j +: 5];
    assign node_index[0][j] = 5'(j);
  end

  // TREE LEVELS
  // Of equal SADs the lag nearer the center wins, and of equal distance the
  // left one, which has the lower displacement.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = nodes_at(level);
    localparam int INPUTS = nodes_at(level - 1);
    localparam bit REGISTERED = (level % 2 == 0) || (level == LEVELS);

    for (genvar i = 0; i < COUNT; i++) begin : g_node
      logic [17:0] pick_sad;
      logic [4:0]  pick_rank;
      logic [4:0]  pick_index;

      if (2 * i + 1 < INPUTS) begin : g_pair
        logic left_wins;
        assign left_wins = (node_sad[level-1][2*i] < node_sad[level-1][2*i+1])
                        || ((node_sad[level-1][2*i] == node_sad[level-1][2*i+1])
                            && (node_rank[level-1][2*i] <= node_rank[level-1][2*i+1]));
        assign pick_sad   = left_wins ? node_sad[level-1][2*i]   : node_sad[level-1][2*i+1];
        assign pick_rank  = left_wins ? node_rank[level-1][2*i]  : node_rank[level-1][2*i+1];
        assign pick_index = left_wins ? node_index[level-1][2*i] : node_index[level-1][2*i+1];
      end else begin : g_single
        assign pick_sad   = node_sad[level-1][2*i];
        assign pick_rank  = node_rank[level-1][2*i];
        assign pick_index = node_index[level-1][2*i];
      end

      if (REGISTERED) begin : g_register
        always_ff @(posedge clk) begin
          node_sad[level][i]   <= pick_sad;
          node_rank[level][i]  <= pick_rank;
          node_index[level][i] <= pick_index;
        end
      end else begin : g_wire
        assign node_sad[level][i]   = pick_sad;
        assign node_rank[level][i]  = pick_rank;
        assign node_index[level][i] = pick_index;
      end
    end
  end

  assign min_sad   = node_sad[LEVELS][0];
  assign min_index = node_index[LEVELS][0];

endmodule

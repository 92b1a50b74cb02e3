// Pipelined minimum of the lag SADs, one four-way tournament a stage.
module lane_compare #(
  parameter int LAGS = 16
) (
  input  logic               clk,
  input  logic [LAGS*18-1:0] sad,
  input  logic [LAGS*5-1:0]  rank,       // distance of each lag from the center lag
  output logic [17:0]        min_sad,
  output logic [4:0]         min_index
);

  function automatic int nodes_at(int stage);
    int count;
    count = LAGS;
    for (int k = 0; k < stage; k++)
      count = (count + 3) / 4;
    return count;
  endfunction

  function automatic int stage_count();
    int stages;
    stages = 0;
    while (nodes_at(stages) > 1)
      stages++;
    return stages;
  endfunction

  localparam int STAGES = stage_count();

  // A key orders the lags by SAD and then by distance from the center. Of
  // equal keys the left one wins, which has the lower displacement.
  logic [22:0] node_key   [0:STAGES][0:LAGS-1];
  logic [4:0]  node_index [0:STAGES][0:LAGS-1];

  // LEAVES
  for (genvar j = 0; j < LAGS; j++) begin : g_leaf
    assign node_key[0][j]   = {sad[18*j +: 18], rank[5*j +: 5]};
    assign node_index[0][j] = 5'(j);
  end

  // TOURNAMENT STAGES
  // Every pair of a group is compared at once, so that a stage costs one
  // comparator and a select instead of two levels of a binary tree.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int COUNT  = nodes_at(stage);
    localparam int INPUTS = nodes_at(stage - 1);

    for (genvar i = 0; i < COUNT; i++) begin : g_node
      localparam int FIRST = 4 * i;
      localparam int WIDTH = (INPUTS - FIRST < 4) ? INPUTS - FIRST : 4;

      logic [3:0]  left_wins [0:3];
      logic [3:0]  wins;
      logic [22:0] pick_key;
      logic [4:0]  pick_index;

      always_comb begin
        for (int a = 0; a < 4; a++)
          for (int b = 0; b < 4; b++)
            if (a < b && b < WIDTH)
              left_wins[a][b] = node_key[stage-1][FIRST+a] <= node_key[stage-1][FIRST+b];
            else
              left_wins[a][b] = 1'b0;

        for (int a = 0; a < 4; a++) begin
          wins[a] = a < WIDTH;
          for (int b = 0; b < WIDTH; b++)
            if (b > a)
              wins[a] = wins[a] && left_wins[a][b];
            else if (b < a)
              wins[a] = wins[a] && !left_wins[b][a];
        end

        pick_key   = '0;
        pick_index = '0;
        for (int a = 0; a < WIDTH; a++) begin
          pick_key   = pick_key | ({23{wins[a]}} & node_key[stage-1][FIRST+a]);
          pick_index = pick_index | ({5{wins[a]}} & node_index[stage-1][FIRST+a]);
        end
      end

      always_ff @(posedge clk) begin
        node_key[stage][i]   <= pick_key;
        node_index[stage][i] <= pick_index;
      end
    end
  end

  assign min_sad   = node_key[STAGES][0][22:5];
  assign min_index = node_index[STAGES][0];

endmodule

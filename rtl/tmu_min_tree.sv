module tmu_min_tree #(
  parameter int SEGMENTS = 64,
  localparam int SEG_BITS = $clog2(SEGMENTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   start,
  input  logic [SEGMENTS-1:0]    candidates,
  input  logic [SEGMENTS*12-1:0] ages,

  output logic                   done,
  output logic                   found,
  output logic [SEG_BITS-1:0]    winner,
  output logic [SEGMENTS-1:0]    winner_select
);

  localparam int NODE_BITS = 1 + 12 + SEG_BITS;

  logic [SEG_BITS-1:0] pointer;
  logic [3:0]          stage_valid;

  // a node is {present, age, turn}; turn is the segment number counted from the round-robin pointer
  logic [SEGMENTS-1:0][NODE_BITS-1:0] leaf;

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      leaf[segment] = {candidates[segment], ages[segment*12 +: 12], SEG_BITS'(segment) - pointer};
    end
  end

  function automatic logic [NODE_BITS-1:0] pick(input logic [NODE_BITS-1:0] left, input logic [NODE_BITS-1:0] right);
    logic left_present;
    logic right_present;
    logic left_older;
    left_present = left[NODE_BITS-1];
    right_present = right[NODE_BITS-1];
    if (left[NODE_BITS-2:SEG_BITS] != right[NODE_BITS-2:SEG_BITS]) begin
      left_older = left[NODE_BITS-2:SEG_BITS] > right[NODE_BITS-2:SEG_BITS];
    end else begin
      left_older = left[SEG_BITS-1:0] < right[SEG_BITS-1:0];
    end
    if (left_present & (~right_present | left_older)) begin
      return left;
    end
    return right;
  endfunction

  logic [SEGMENTS/2-1:0][NODE_BITS-1:0] level1;
  logic [SEGMENTS/8-1:0][NODE_BITS-1:0] level3;
  logic [SEGMENTS/32-1:0][NODE_BITS-1:0] level5;
  logic [NODE_BITS-1:0] level6;

  logic [SEGMENTS/2-1:0][NODE_BITS-1:0] stage1;
  logic [SEGMENTS/8-1:0][NODE_BITS-1:0] stage2;
  logic [SEGMENTS/32-1:0][NODE_BITS-1:0] stage3;

  always_comb begin
    for (int node = 0; node < SEGMENTS / 2; node++) begin
      level1[node] = pick(leaf[2*node], leaf[2*node+1]);
    end
  end

  always_comb begin
    logic [SEGMENTS/4-1:0][NODE_BITS-1:0] level2;
    for (int node = 0; node < SEGMENTS / 4; node++) begin
      level2[node] = pick(stage1[2*node], stage1[2*node+1]);
    end
    for (int node = 0; node < SEGMENTS / 8; node++) begin
      level3[node] = pick(level2[2*node], level2[2*node+1]);
    end
  end

  always_comb begin
    logic [SEGMENTS/16-1:0][NODE_BITS-1:0] level4;
    for (int node = 0; node < SEGMENTS / 16; node++) begin
      level4[node] = pick(stage2[2*node], stage2[2*node+1]);
    end
    for (int node = 0; node < SEGMENTS / 32; node++) begin
      level5[node] = pick(level4[2*node], level4[2*node+1]);
    end
  end

  // with 32 segments the last stage has a single node left
  always_comb begin
    if (SEGMENTS / 32 == 2) begin
      level6 = pick(stage3[0], stage3[SEGMENTS/32 - 1]);
    end else begin
      level6 = stage3[0];
    end
  end

  // stage registers
  logic tree_clk;

  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (stage_valid[2:0] != 3'd0)),
    .test_enable (scan_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    stage1 <= level1;
    stage2 <= level3;
    stage3 <= level5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      found <= level6[NODE_BITS-1];
      winner <= level6[SEG_BITS-1:0] + pointer;
      winner_select <= SEGMENTS'(1) << (level6[SEG_BITS-1:0] + pointer);
    end
  end

  assign done = stage_valid[3];

  // the next search starts after the last winner, so no segment always loses a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (stage_valid[2] & level6[NODE_BITS-1]) begin
      pointer <= level6[SEG_BITS-1:0] + pointer + SEG_BITS'(1);
    end
  end

endmodule

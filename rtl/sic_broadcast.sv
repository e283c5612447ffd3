// ============================================================================
//  sic_broadcast.sv : antenna word spine and cluster copies
// ============================================================================

module sic_broadcast #(
  parameter int CLUSTERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [9:0]                in_word,
  input  logic [31:0]               in_data0,
  input  logic [31:0]               in_data1,

  output logic                      spine_valid,
  output logic [9:0]                spine_word,
  output logic [31:0]               spine_data0,
  output logic [31:0]               spine_data1,

  output logic [CLUSTERS-1:0]       cluster_valid,
  output logic [CLUSTERS-1:0][9:0]  cluster_word,
  output logic [CLUSTERS-1:0][31:0] cluster_data0,
  output logic [CLUSTERS-1:0][31:0] cluster_data1
);

  // --------------------------------------------------------------------------
  //  Spine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_word  <= 10'd0;
    end else begin
      spine_valid <= in_valid;
      spine_word  <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    spine_data0 <= in_data0;
    spine_data1 <= in_data1;
  end

  // --------------------------------------------------------------------------
  //  Cluster copies
  // --------------------------------------------------------------------------
  // Each cluster has its own copy so that the copies can be placed at the
  // clusters. Synthesis must keep them apart.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cluster_valid[c] <= 1'b0;
        cluster_word[c]  <= 10'd0;
      end else begin
        cluster_valid[c] <= spine_valid;
        cluster_word[c]  <= spine_word;
      end
    end

    always_ff @(posedge clk) begin
      cluster_data0[c] <= spine_data0;
      cluster_data1[c] <= spine_data1;
    end

  end

endmodule

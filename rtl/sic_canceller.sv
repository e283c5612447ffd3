// ============================================================================
//  sic_canceller.sv : sum of the lanes' regenerated chips
// ============================================================================

module sic_canceller
  import sic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                in_valid,
  input  logic [9:0]                          in_word,
  input  logic [LANES-1:0][7:0][REGEN_W-1:0]  in_regen,

  output logic                                out_valid,
  output logic [9:0]                          out_word,
  output logic [7:0][CANCEL_W-1:0]            out_value
);

  localparam int CLUSTERS = LANES / 4;

  // --------------------------------------------------------------------------
  //  Cluster sums
  // --------------------------------------------------------------------------
  logic                                     cluster_valid;
  logic [9:0]                               cluster_word;
  logic [CLUSTERS-1:0][7:0][CANCEL_W-1:0]   cluster_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      cluster_word  <= 10'd0;
    end else begin
      cluster_valid <= in_valid;
      cluster_word  <= in_word;
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    for (genvar k = 0; k < 8; k++) begin : g_component
      always_ff @(posedge clk) begin
        cluster_sum[c][k] <= CANCEL_W'(in_regen[4*c][k])
                           + CANCEL_W'(in_regen[4*c+1][k])
                           + CANCEL_W'(in_regen[4*c+2][k])
                           + CANCEL_W'(in_regen[4*c+3][k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Total
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word  <= 10'd0;
    end else begin
      out_valid <= cluster_valid;
      out_word  <= cluster_word;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_total
    logic [CANCEL_W-1:0] total;

    always_comb begin
      total = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        total = total + cluster_sum[c][k];
      end
    end

    always_ff @(posedge clk) begin
      out_value[k] <= total;
    end
  end

endmodule

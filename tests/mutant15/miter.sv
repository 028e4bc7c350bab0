module lane_mutant15_miter
  import txrs_pkg::*;
#(
  parameter int RESET_MIN_CYCLES = 2
) (
  input logic                        clk_lane,
  input logic                        rst_lane_n,
  input logic [LANE_BITS-1:0]        rd_data,
  input logic                        rd_valid,
  input logic [MU_BUS_BITS-1:0]      ph_mu,
  input logic [ADV_BITS-1:0]         ph_adv,
  input logic                        ph_realign,
  input logic                        scan_en,
  input logic [LANE_SCAN_CHAINS-1:0] scan_in
);

  logic [LANE_SCAN_CHAINS-1:0] scan_out_design;
  logic [LANE_SCAN_CHAINS-1:0] scan_out_mutant;
  logic [LANE_BITS-1:0]        dac_data_design;
  logic [LANE_BITS-1:0]        dac_data_mutant;
  logic                        started = 1'b0;
  logic                        reset_seen = 1'b0;
  logic [1:0]                  low_cycles = 2'd0;

  txrs_lane u_design (
    .clk_lane(clk_lane),
    .rst_lane_n(rst_lane_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .ph_mu(ph_mu),
    .ph_adv(ph_adv),
    .ph_realign(ph_realign),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out_design),
    .dac_data(dac_data_design)
  );

  txrs_lane_m15 u_mutant (
    .clk_lane(clk_lane),
    .rst_lane_n(rst_lane_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .ph_mu(ph_mu),
    .ph_adv(ph_adv),
    .ph_realign(ph_realign),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out_mutant),
    .dac_data(dac_data_mutant)
  );

  // reset history
  always_ff @(posedge clk_lane) begin
    started <= 1'b1;
    if (!rst_lane_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_lane_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  // Both copies start from any state, so the outputs are compared only after the first reset edge. Every
  // reset, the first included, lasts at least RESET_MIN_CYCLES lane cycles.
  always_comb begin
    if (!started) begin
      assume (!rst_lane_n);
    end
    if (rst_lane_n && low_cycles != 2'd0) begin
      assume (low_cycles >= 2'(RESET_MIN_CYCLES));
    end
    if (reset_seen) begin
      assert (dac_data_design == dac_data_mutant && scan_out_design == scan_out_mutant);
    end
  end

endmodule

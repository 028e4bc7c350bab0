module phase_bcast
  import txrs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              phase_rst_n,
  input  logic [MU_BUS_BITS-1:0]            mu,
  input  logic [ADV_BITS-1:0]               adv,
  input  logic                              realign,
  output logic [LANES-1:0][MU_BUS_BITS-1:0] ph_mu,
  output logic [LANES-1:0][ADV_BITS-1:0]    ph_adv,
  output logic [LANES-1:0]                  ph_realign
);

  // Both stages are shared and stand beside the NCO, so a single 224-bit bus with a tap for each lane runs
  // along the band, and the room above each lane is left to its bank.
  (* keep *) logic [MU_BUS_BITS-1:0] mu_copy;
  (* keep *) logic [ADV_BITS-1:0]    adv_copy;
  (* keep *) logic [MU_BUS_BITS-1:0] mu_late;
  (* keep *) logic [ADV_BITS-1:0]    adv_late;
  (* keep *) logic                   realign_copy;

  always_ff @(posedge clk) begin
    mu_copy <= mu;
    mu_late <= mu_copy;
  end

  always_ff @(posedge clk) begin
    if (!phase_rst_n) begin
      adv_copy <= '0;
      adv_late <= '0;
    end else begin
      adv_copy <= adv;
      adv_late <= adv_copy;
    end
  end

  // the realign marker follows the read, which has one stage fewer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_copy <= 1'b0;
    end else begin
      realign_copy <= realign;
    end
  end

  assign ph_mu = {LANES{mu_late}};
  assign ph_adv = {LANES{adv_late}};
  assign ph_realign = {LANES{realign_copy}};

endmodule

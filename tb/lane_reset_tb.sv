`timescale 1ns / 1ps

module lane_reset_tb;

  import txrs_pkg::*;

  localparam int FILL_WORDS = 24;
  localparam int QUIET_CYCLES = 40;

  real period_ns = 0.74074;
  int  reset_cycles = 1;
  int  failures = 0;

  logic                        clk_lane = 1'b0;
  logic                        rst_lane_n = 1'b0;
  logic [LANE_BITS-1:0]        rd_data = '0;
  logic                        rd_valid = 1'b0;
  logic [MU_BUS_BITS-1:0]      ph_mu = '0;
  logic [ADV_BITS-1:0]         ph_adv = '0;
  logic                        ph_realign = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [LANE_BITS-1:0]        dac_data;

  txrs_lane dut (
    .clk_lane(clk_lane),
    .rst_lane_n(rst_lane_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .ph_mu(ph_mu),
    .ph_adv(ph_adv),
    .ph_realign(ph_realign),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .dac_data(dac_data)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_lane = ~clk_lane;
  end

  // watchdog
  initial begin
    #(period_ns * 1000.0);
    $display("BENCH FAIL watchdog after %0.1f ns", $realtime);
    $finish;
  end

  // inputs change at the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_lane);
  endtask

  function automatic logic [LANE_BITS-1:0] word_of(input int number);
    logic [LANE_BITS-1:0] word;
    for (int j = 0; j < OUTPUTS; j++) begin
      word[SAMPLE_BITS*j +: SAMPLE_BITS] = SAMPLE_BITS'(32 + (number + j) % 16);
    end
    return word;
  endfunction

  initial begin
    int active_cycles;
    int low_edges;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("run lane_reset, reset of %0d lane cycles after the window is full, period %0.5f ns",
             reset_cycles, period_ns);

    // power-up reset, then a full window at a step of exactly one sample
    idle(4);
    rst_lane_n = 1'b1;
    ph_mu = '0;
    ph_adv = ADV_BITS'(OUTPUTS);
    active_cycles = 0;
    for (int number = 0; number < FILL_WORDS; number++) begin
      @(negedge clk_lane);
      rd_valid = 1'b1;
      rd_data = word_of(number);
      ph_realign = (number == 0);
      if (dac_data != '0) active_cycles++;
    end
    if (active_cycles == 0) begin
      $display("BENCH FAIL the lane gave no samples during %0d words", FILL_WORDS);
      failures++;
    end

    // The lane reset is asserted while words still arrive, and no word follows it, so every
    // later output must be zero.
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    low_edges = 0;
    while (low_edges < reset_cycles) begin
      @(posedge clk_lane);
      low_edges++;
      #(period_ns / 2.0);
      rd_valid = 1'b0;
      ph_realign = 1'b0;
    end
    rst_lane_n = 1'b1;

    for (int cycle = 1; cycle <= QUIET_CYCLES; cycle++) begin
      @(negedge clk_lane);
      if (dac_data != '0) begin
        $display("BENCH FAIL dac_data 0x%h in cycle %0d after a reset of %0d cycles, expected zero",
                 dac_data[63:0], cycle, reset_cycles);
        failures++;
      end
    end

    $display("run lane_reset: %0d output cycles before the reset, %0d failures", active_cycles, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

module clock_mux_glitchfree (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic select_b,
  input  logic test_enable,
  output logic clk_out
);

  logic request_a;
  logic request_b;
  logic enable_a_meta;
  logic enable_a;
  logic enable_b_meta;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic inverted_a;
  logic inverted_b;

  // each side asks only while the other side's enable is low
  assign request_a = !select_b && !enable_b;
  assign request_b = select_b && !enable_a;

  // side a comes out of reset enabled, so the lane domain is clocked at full rate while its registers clear.
  // both stages sample on the rising edge because the gate latch takes the enable while the clock is low.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      enable_a_meta <= 1'b1;
      enable_a <= 1'b1;
    end else begin
      enable_a_meta <= request_a;
      enable_a <= enable_a_meta;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      enable_b_meta <= 1'b0;
      enable_b <= 1'b0;
    end else begin
      enable_b_meta <= request_b;
      enable_b <= enable_b_meta;
    end
  end

  // gated_a | gated_b, as a NAND of the inverted gate outputs. Each side's clock gate, inverter and NAND input are
  // matched so that a falling edge passes no slower than a rising one, and on the clk_dac_a side at most 0.37 ps
  // faster, at SS and FF. None of these cells may be resized or replaced.
  clock_gate_slvt u_gate_a (
    .clk(clk_a),
    .enable(enable_a),
    .test_enable(test_enable),
    .gated_clk(gated_a)
  );

  clock_gate u_gate_b (
    .clk(clk_b),
    .enable(enable_b),
    .test_enable(test_enable),
    .gated_clk(gated_b)
  );

  INVx3_ASAP7_75t_SL u_inv_a (
    .A(gated_a),
    .Y(inverted_a)
  );

  INVx1_ASAP7_75t_R u_inv_b (
    .A(gated_b),
    .Y(inverted_b)
  );

  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(inverted_a),
    .B(inverted_b),
    .Y(clk_out)
  );

endmodule

// clk_dac_a's clock gate, in SLVT at twice the drive. It is kept apart from clock_gate, which the lanes share,
// so that the lanes' sources stay unchanged.
module clock_gate_slvt (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 5.0;
  localparam int MARGIN = 64;
  localparam int STREAM = 2 * LONGEST_CHAIN + MARGIN;
  localparam int CHECKED = STREAM - LONGEST_CHAIN;
  localparam int STRIDE = 11;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) shift_clk = ~shift_clk;

  // device
`ifdef SCAN_FLUSH_TOP
  wire host_ready;
  wire [255:0] dac_xi, dac_xq, dac_yi, dac_yq;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout, ahb_hresp;

  txrs_top dut (
    .clk_dac_a(1'b0),
    .clk_dac_b(1'b0),
    .clk_host(1'b0),
    .clk_rx(1'b0),
    .clk_ahb(1'b0),
    .scan_clk(shift_clk),
    .rst_dac_n(1'b1),
    .rst_host_n(1'b1),
    .rst_rx_n(1'b1),
    .rst_ahb_n(1'b1),
    .host_data(1024'b0),
    .host_valid(1'b0),
    .host_ready(host_ready),
    .dac_xi(dac_xi),
    .dac_xq(dac_xq),
    .dac_yi(dac_yi),
    .dac_yq(dac_yq),
    .rx_phase(32'b0),
    .rx_ref_switch(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [255:0] dac_data;

  txrs_lane dut (
    .clk_lane(shift_clk),
    .rst_lane_n(1'b1),
    .rd_data(256'b0),
    .rd_valid(1'b0),
    .ph_mu(224'b0),
    .ph_adv(6'b0),
    .ph_realign(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dac_data(dac_data)
  );
`endif

  // Each chain gets a walking one, then a walking zero, then a 16-bit LFSR of its own seed. The two
  // walks repeat every STRIDE bits, so only the LFSR part pins the chain length exactly.
  bit stream [CHAINS][STREAM];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'((chain + 1) * 16'h9e37);
      for (int index = 0; index < STREAM; index++) begin
        automatic bit walk = ((index + chain) % STRIDE) == 0;
        if (index < CHECKED / 3) begin
          stream[chain][index] = walk;
        end else if (index < 2 * CHECKED / 3) begin
          stream[chain][index] = !walk;
        end else begin
          stream[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // shift and compare
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    automatic int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST_CHAIN, STREAM);

    for (int cycle = 0; cycle < STREAM; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          automatic logic expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // results
    $display("chain  length  inverts  checked  errors  first error");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %7d  %6d  %11s  %s", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               checked[chain], errors[chain], first_error[chain] < 0 ? "-" : $sformatf("%0d", first_error[chain]),
               errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] != 0 || checked[chain] < CHECKED) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module fourstate_tb;

  localparam int REGISTERS = 25;
  localparam logic [31:0] ID_VALUE = 32'h54585253;
  localparam int SETTLE_AHB_CYCLES = 30;
  localparam int WATCHDOG_AHB_CYCLES = 40;

  // clocks, each with its own phase
  logic clk_dac_a = 1'b0;
  logic clk_dac_b = 1'b0;
  logic clk_host = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_ahb = 1'b0;

  initial forever #0.37037 clk_dac_a = ~clk_dac_a;
  initial begin
    #0.131;
    forever #0.46296 clk_dac_b = ~clk_dac_b;
  end
  initial begin
    #0.287;
    forever #0.35714 clk_host = ~clk_host;
  end
  initial begin
    #0.413;
    forever #0.4 clk_rx = ~clk_rx;
  end
  initial begin
    #0.571;
    forever #1.0 clk_ahb = ~clk_ahb;
  end

  // ports
  logic rst_dac_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  wire host_ready;
  wire [255:0] dac_xi, dac_xq, dac_yi, dac_yq;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [39:0] scan_out;

  // The bus's ready follows the slave that owns the data phase, and between transfers a default slave owns it
  // and is ready. With +ready_loop the bus has this slave alone and ahb_hready is ahb_hreadyout, also in reset.
  bit ready_loop = 1'b0;
  logic data_phase_ours = 1'b0;
  wire ahb_hready = (data_phase_ours || ready_loop) ? ahb_hreadyout : 1'b1;

  initial ready_loop = $test$plusargs("ready_loop");

  always @(posedge clk_ahb) if (ahb_hready) data_phase_ours <= ahb_hsel && ahb_htrans[1];

  txrs_top dut (
    .clk_dac_a(clk_dac_a),
    .clk_dac_b(clk_dac_b),
    .clk_host(clk_host),
    .clk_rx(clk_rx),
    .clk_ahb(clk_ahb),
    .scan_clk(1'b0),
    .rst_dac_n(rst_dac_n),
    .rst_host_n(rst_host_n),
    .rst_rx_n(rst_rx_n),
    .rst_ahb_n(rst_ahb_n),
    .host_data(1024'b0),
    .host_valid(1'b0),
    .host_ready(host_ready),
    .dac_xi(dac_xi),
    .dac_xq(dac_xq),
    .dac_yi(dac_yi),
    .dac_yq(dac_yq),
    .rx_phase(32'b0),
    .rx_ref_switch(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'b0),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  // monitors
  typedef enum int {
    HOST_READY,
    HREADYOUT,
    HRESP,
    HRDATA,
    DAC_XI,
    DAC_XQ,
    DAC_YI,
    DAC_YQ,
    WATCHED
  } watched_t;

  bit armed = 1'b0;
  int samples [WATCHED];
  int unknown [WATCHED];
  int nonzero [WATCHED];
  realtime first_unknown [WATCHED];

  function automatic void sample(watched_t what, logic [255:0] value, int width);
    logic [255:0] mask = (width == 256) ? '1 : ((256'b1 << width) - 1);
    samples[what]++;
    if ($isunknown(value & mask)) begin
      if (unknown[what] == 0) begin
        first_unknown[what] = $realtime;
        $display("t=%0.3f ns: %s is %h", $realtime, what.name(), value & mask);
      end
      unknown[what]++;
    end else if (what >= DAC_XI && (value & mask) != '0) begin
      if (nonzero[what] == 0) $display("t=%0.3f ns: %s is not zero with no host word sent", $realtime, what.name());
      nonzero[what]++;
    end
  endfunction

  always @(negedge clk_host) if (armed) sample(HOST_READY, 256'(host_ready), 1);

  always @(negedge clk_ahb) begin
    if (armed) begin
      sample(HREADYOUT, 256'(ahb_hreadyout), 1);
      sample(HRESP, 256'(ahb_hresp), 1);
    end
  end

  // the lane clock is clk_dac_a after a lane reset
  always @(negedge clk_dac_a) begin
    if (armed) begin
      sample(DAC_XI, dac_xi, 256);
      sample(DAC_XQ, dac_xq, 256);
      sample(DAC_YI, dac_yi, 256);
      sample(DAC_YQ, dac_yq, 256);
    end
  end

  // AHB-Lite reads, one at a time
  int read_errors = 0;
  int bus_timeouts = 0;

  task automatic read_register(input logic [7:0] address);
    int waited = 0;
    logic [31:0] data;
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    while (ahb_hready !== 1'b1 && waited < WATCHDOG_AHB_CYCLES) begin
      @(negedge clk_ahb);
      waited++;
    end
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < WATCHDOG_AHB_CYCLES) begin
      @(negedge clk_ahb);
      waited++;
    end
    if (waited >= WATCHDOG_AHB_CYCLES) begin
      $display("t=%0.3f ns: read of 0x%02h got no response in %0d clk_ahb cycles", $realtime, address, waited);
      bus_timeouts++;
      return;
    end
    data = ahb_hrdata;
    sample(HRDATA, 256'(data), 32);
    if (ahb_hresp !== 1'b0) begin
      $display("t=%0.3f ns: read of 0x%02h: hresp %b", $realtime, address, ahb_hresp);
      read_errors++;
    end
    if (address == 8'h00 && data !== ID_VALUE) begin
      $display("t=%0.3f ns: ID reads %h, expected %h", $realtime, data, ID_VALUE);
      read_errors++;
    end
    $display("read 0x%02h: %h after %0d wait cycles", address, data, waited);
  endtask

  // resets, then checks with every domain out of reset
  initial begin
    automatic int failed = 0;
    for (int what = 0; what < WATCHED; what++) begin
      samples[what] = 0;
      unknown[what] = 0;
      nonzero[what] = 0;
    end

    #40.0;
    @(negedge clk_ahb);
    #0.05 rst_ahb_n = 1'b1;
    @(negedge clk_rx);
    #0.05 rst_rx_n = 1'b1;
    @(negedge clk_host);
    #0.05 rst_host_n = 1'b1;
    @(negedge clk_dac_a);
    #0.05 rst_dac_n = 1'b1;
    repeat (SETTLE_AHB_CYCLES) @(negedge clk_ahb);
    $display("t=%0.3f ns: every reset released, checks armed", $realtime);
    armed = 1'b1;

    // a bus that stops answering is reported once, not for every register
    for (int index = 0; index < REGISTERS && bus_timeouts == 0; index++) read_register(8'(4 * index));
    repeat (20) @(negedge clk_ahb);
    armed = 1'b0;

    // results
    $display("       output  samples  unknown  first unknown (ns)  not zero");
    for (int what = 0; what < WATCHED; what++) begin
      automatic watched_t name = watched_t'(what);
      $display("%13s  %7d  %7d  %18.3f  %8d", name.name(), samples[what], unknown[what],
               unknown[what] ? first_unknown[what] : 0.0, nonzero[what]);
      if (samples[what] == 0 || unknown[what] != 0 || nonzero[what] != 0) failed++;
    end
    if (samples[HRDATA] != REGISTERS) failed++;
    if (failed != 0 || read_errors != 0 || bus_timeouts != 0) begin
      $display("FOURSTATE FAIL: %0d failed checks, %0d read errors, %0d reads without response", failed, read_errors,
               bus_timeouts);
      $fatal(1, "four-state reset check failed");
    end
    $display("FOURSTATE PASS: %0d registers read", REGISTERS);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module txrs_tb;

  import txrs_pkg::*;
  import txrs_tb_pkg::*;

  // clocks
  real period_dac_a = 0.74074;
  real period_dac_b = 0.92592;
  real period_host = 0.71428;
  real period_rx = 0.8;
  real period_ahb = 2.0;

  logic clk_dac_a = 1'b0;
  logic clk_dac_b = 1'b0;
  logic clk_host = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_ahb = 1'b0;
  logic scan_clk = 1'b0;

  // a one-shot stretch of the next phase moves a DAC clock against the other one
  real stretch_dac_a = 0.0;
  real stretch_dac_b = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_dac_a));
    forever begin
      #(period_dac_a / 2.0 + stretch_dac_a) clk_dac_a = ~clk_dac_a;
      stretch_dac_a = 0.0;
    end
  end
  initial begin
    #0.131;
    forever begin
      #(period_dac_b / 2.0 + stretch_dac_b) clk_dac_b = ~clk_dac_b;
      stretch_dac_b = 0.0;
    end
  end
  initial begin
    #0.287;
    forever #(period_host / 2.0) clk_host = ~clk_host;
  end

  // clk_rx may be held low, while the receive phase keeps moving, to make a late loop update
  bit rx_hold = 1'b0;
  bit held_half = 1'b0;
  longint unsigned rx_accumulator = 0;
  longint unsigned rx_increment = 0;
  initial begin
    #0.413;
    forever begin
      #(period_rx / 2.0);
      if (!rx_hold || clk_rx) clk_rx = ~clk_rx;
      else if (held_half) rx_accumulator = rx_accumulator + rx_increment;
      held_half = !held_half;
    end
  end
  initial begin
    #0.571;
    forever #(period_ahb / 2.0) clk_ahb = ~clk_ahb;
  end

  // ports
  logic rst_dac_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic [HOST_BITS-1:0] host_data = '0;
  logic host_valid = 1'b0;
  logic host_ready;
  logic [LANE_BITS-1:0] dac_xi, dac_xq, dac_yi, dac_yq;
  logic [31:0] rx_phase = '0;
  logic rx_ref_switch = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // another slave may own the data phase
  logic other_slave_ready = 1'b0;
  assign ahb_hready = ahb_hreadyout | other_slave_ready;

  txrs_top dut (
    .clk_dac_a(clk_dac_a),
    .clk_dac_b(clk_dac_b),
    .clk_host(clk_host),
    .clk_rx(clk_rx),
    .clk_ahb(clk_ahb),
    .scan_clk(scan_clk),
    .rst_dac_n(rst_dac_n),
    .rst_host_n(rst_host_n),
    .rst_rx_n(rst_rx_n),
    .rst_ahb_n(rst_ahb_n),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .dac_xi(dac_xi),
    .dac_xq(dac_xq),
    .dac_yi(dac_yi),
    .dac_yq(dac_yq),
    .rx_phase(rx_phase),
    .rx_ref_switch(rx_ref_switch),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string test_name;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %s (t=%0.3f ns)", message, $realtime);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) fail($sformatf("%s: got 0x%08x, expected 0x%08x", what, got, expected));
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  // watchdog
  real watchdog_ns = 100000.0;
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in run %s", watchdog_ns, test_name);
    $finish;
  end

  // DAC sampling
  localparam int SAMPLE_A = 0;
  localparam int SAMPLE_B = 1;
  localparam int SAMPLE_DETECT = 2;

  dac_reference reference = new();
  int sample_mode = SAMPLE_A;
  int detect_target = SAMPLE_A;
  realtime detect_until = 0;
  logic [HOST_BITS-1:0] last_dac = '0;
  bit recording = 1'b0;
  int epoch_wait = 0;
  bit epoch_mark = 1'b0;
  int epoch_start = -1;
  int unsigned host_sent = 0;

  realtime rise_a = 0;
  realtime rise_b = 0;

  always @(posedge clk_dac_b) rise_b = $realtime;

  function automatic void record_obs(int from_clock);
    if (epoch_mark) begin
      epoch_mark = 1'b0;
      epoch_start = reference.n_obs;
      reference.add_event(EV_EPOCH, 0);
    end
    reference.record(dac_xi, dac_xq, dac_yi, dac_yq, host_sent, $realtime, from_clock == SAMPLE_A ? rise_a : rise_b);
    last_dac = {dac_yq, dac_yi, dac_xq, dac_xi};
  endfunction

  function automatic void sample_edge(int from_clock);
    if (!recording) return;
    if (sample_mode == SAMPLE_DETECT) begin
      if ({dac_yq, dac_yi, dac_xq, dac_xi} != last_dac) record_obs(from_clock);
      if ($realtime >= detect_until && from_clock == detect_target) sample_mode = detect_target;
    end else if (sample_mode == from_clock) begin
      record_obs(from_clock);
    end
  endfunction

  always @(negedge clk_dac_a) sample_edge(SAMPLE_A);
  always @(negedge clk_dac_b) sample_edge(SAMPLE_B);

  // NCO cycle 0 starts at the second clk_dac_a edge after rst_dac_n rises
  always @(posedge clk_dac_a) begin
    rise_a = $realtime;
    if (epoch_wait > 0) begin
      epoch_wait--;
      if (epoch_wait == 0) epoch_mark = 1'b1;
    end
  end

  // interval position of the lane side, as the bench counts it
  function automatic int lane_cycle();
    if (epoch_start < 0) return -1;
    return reference.n_obs - 1 - epoch_start;
  endfunction

  task automatic wait_lane_cycles(int count);
    int target;
    target = reference.n_obs + count;
    while (reference.n_obs < target) @(negedge clk_ahb);
  endtask

  task automatic next_interval(int low, int high);
    int current;
    current = lane_cycle() / 1024;
    while (lane_cycle() / 1024 == current) @(negedge clk_ahb);
    wait_interval(low, high);
  endtask

  // the first window [300, 600] from now, after the update of the interval
  task automatic update_window();
    if (lane_cycle() >= 0 && lane_cycle() % 1024 < 300) wait_interval(300, 600);
    else next_interval(300, 600);
  endtask

  task automatic wait_interval(int low, int high);
    int position;
    forever begin
      position = lane_cycle() % 1024;
      if (lane_cycle() >= 0 && position >= low && position <= high) break;
      @(negedge clk_ahb);
    end
  endtask

  // the step in use from the cycle after the next apply strobe
  function automatic void schedule_step(logic [31:0] step);
    int cycle;
    cycle = lane_cycle();
    reference.add_event(EV_STEP, {32'(((cycle / 1024) * 1024) + STEP_APPLY_CYCLE + 1), step});
  endfunction

  // host ingress
  bit host_enable = 1'b0;
  int host_stall_percent = 5;
  bit host_offered = 1'b0;
  bit host_ready_seen = 1'b0;
  realtime host_edge_time = 0;

  always @(negedge clk_host) begin
    if (host_offered && host_ready_seen) begin
      reference.note_host(host_sent, host_edge_time);
      host_sent++;
    end
    host_ready_seen = (host_ready === 1'b1);
    host_offered = host_enable && ((next_random() % 100) >= host_stall_percent);
    host_valid = host_offered;
    host_data = host_word(seed, host_sent);
  end

  // host_ready rules of the Resets section
  bit checks_armed = 1'b0;
  int dac_fall_edges = -1;
  int dac_release_edges = -1;
  int host_release_edges = -1;

  always @(posedge clk_host) begin
    host_edge_time = $realtime;
    if (dac_fall_edges >= 0) dac_fall_edges++;
    if (dac_release_edges >= 0) dac_release_edges++;
    if (host_release_edges >= 0) host_release_edges++;
  end

  always @(negedge rst_dac_n) if (checks_armed) dac_fall_edges = 0;
  always @(posedge rst_dac_n) if (dac_fall_edges >= 0) dac_release_edges = 0;
  always @(posedge rst_host_n) if (checks_armed) host_release_edges = 0;

  always @(negedge rst_host_n) begin
    if (checks_armed) begin
      #0.001;
      checks++;
      if (host_ready !== 1'b0) fail($sformatf("host_ready %b, not low, 1 ps after rst_host_n fell", host_ready));
    end
  end

  always @(negedge clk_host) begin
    if (checks_armed) begin
      if (dac_fall_edges >= 3 && (dac_release_edges < 0 || dac_release_edges < 1)) begin
        checks++;
        if (host_ready !== 1'b0)
          fail($sformatf("host_ready high after clk_host edge %0d since rst_dac_n fell", dac_fall_edges));
      end
      if (dac_release_edges >= 1) begin
        dac_fall_edges = -1;
        dac_release_edges = -1;
      end
      if (!rst_host_n || (host_release_edges >= 0 && host_release_edges < 1)) begin
        checks++;
        if (host_ready !== 1'b0) fail("host_ready high while rst_host_n is asserted or just released");
      end
      if (host_release_edges >= 1) host_release_edges = -1;
    end
  end

  always @(host_ready) begin
    if (checks_armed && rst_host_n && $realtime != host_edge_time)
      fail("host_ready changed away from a clk_host edge");
  end

  // receive phase drive: 32.32 accumulator, one step per clk_rx cycle
  localparam int MAX_RX = 40000;
  logic [31:0] rx_history [MAX_RX];
  realtime rx_time [MAX_RX];
  int rx_cycles = 0;

  always @(negedge clk_rx) begin
    rx_accumulator = rx_accumulator + rx_increment;
    rx_phase = rx_accumulator[63:32];
    if (rx_cycles < MAX_RX) begin
      rx_history[rx_cycles] = rx_phase;
      rx_time[rx_cycles] = $realtime;
    end
    rx_cycles++;
  end

  // the receive phase that matches the nominal NCO phase rate
  function automatic longint unsigned rx_rate(logic [31:0] step, real ppm, bit reduced = 1'b0);
    real samples_per_ns;
    samples_per_ns = 32.0 * (real'(step) / 4294967296.0) / (reduced ? period_dac_b : period_dac_a);
    return longint'(samples_per_ns * period_rx * 65536.0 * 4294967296.0 * (1.0 + ppm * 1.0e-6));
  endfunction

  // clk_rx cycle at which a captured phase word was on rx_phase
  function automatic int rx_cycle_of(logic [31:0] value);
    for (int cycle = (rx_cycles < MAX_RX ? rx_cycles : MAX_RX) - 1; cycle >= 0; cycle--)
      if (rx_history[cycle] == value) return cycle;
    return -1;
  endfunction

  task automatic pulse_ref_switch(int cycles);
    @(negedge clk_rx);
    rx_ref_switch = 1'b1;
    repeat (cycles) @(negedge clk_rx);
    rx_ref_switch = 1'b0;
  endtask

  // AHB-Lite master
  bit trace_ahb = 1'b0;
  initial trace_ahb = $test$plusargs("trace_ahb");
  always @(negedge clk_ahb)
    if (trace_ahb) $display("  ahb t=%0.1f sel %b addr %h trans %b write %b size %0d ready %b | readyout %b resp %b rdata %h",
                            $realtime, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready,
                            ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // ahb_hrdata in every clk_ahb cycle. The bus inputs are taken at the rising edge, and the outputs 200 ps after
  // the falling edge, once the bench has driven that edge.
  bit hrdata_armed = 1'b0;
  logic [31:0] hrdata_held = '0;
  bit hready_before = 1'b0;
  bit edge_reset = 1'b0;
  bit edge_address = 1'b0;
  bit edge_write;
  logic [7:0] edge_offset;
  logic [2:0] edge_size;
  bit phase_open = 1'b0;
  bit phase_write;
  logic [7:0] phase_offset;
  logic [2:0] phase_size;
  int hrdata_cycles = 0;

  always @(posedge clk_ahb) begin
    edge_reset = !rst_ahb_n;
    edge_address = ahb_hsel && ahb_htrans[1] && hready_before;
    edge_write = ahb_hwrite;
    edge_offset = ahb_haddr;
    edge_size = ahb_hsize;
    if (edge_reset) hrdata_armed = 1'b1;
  end

  always @(negedge clk_ahb) begin
    logic [31:0] expected;
    #0.2;
    if (hrdata_armed) begin
      expected = hrdata_held;
      if (edge_reset) begin
        phase_open = 1'b0;
        expected = '0;
      end else begin
        if (edge_address) begin
          phase_open = 1'b1;
          phase_write = edge_write;
          phase_offset = edge_offset;
          phase_size = edge_size;
        end
        if (phase_open && ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b0 && !phase_write) expected = ahb_hrdata;
          if (ahb_hresp === 1'b0 && phase_write && phase_size == 3'd2 && phase_offset >= ADDR_CTRL &&
              phase_offset <= ADDR_STATUS + 8'd3)
            expected = '0;
          phase_open = 1'b0;
        end
      end
      hrdata_cycles++;
      if (ahb_hrdata !== expected)
        fail($sformatf("ahb_hrdata 0x%08x, expected 0x%08x (%s)", ahb_hrdata, expected,
                       pick(edge_reset, "slave in reset", pick(phase_open, "data phase not finished", "no read finished in this cycle"))));
      hrdata_held = ahb_hrdata;
    end
    hready_before = (ahb_hready === 1'b1);
  end

  // one process drives the bus, so the protocol is elaborated once
  bit bus_request = 1'b0;
  bit bus_write;
  bit bus_now;
  logic [7:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0] bus_size;
  logic [31:0] bus_rdata;
  bit bus_error;

  initial begin
    int guard;
    bit error_first;
    forever begin
      wait (bus_request);
      if (!bus_now) @(negedge clk_ahb);
      guard = 0;
      ahb_hsel = 1'b1;
      ahb_haddr = bus_address;
      ahb_htrans = 2'b10;
      ahb_hwrite = bus_write;
      ahb_hsize = bus_size;
      // driven while clk_ahb is high, the address phase is sampled only at the rise after the next fall
      if (bus_now && clk_ahb === 1'b1) @(negedge clk_ahb);
      while (ahb_hready !== 1'b1) begin
        @(negedge clk_ahb);
        if (++guard > 4000) begin
          fail($sformatf("AHB address phase to %s never accepted", reg_name(bus_address)));
          break;
        end
      end
      @(negedge clk_ahb);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = bus_wdata;
      error_first = 1'b0;
      guard = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) error_first = 1'b1;
        @(negedge clk_ahb);
        if (++guard > 4000) begin
          fail($sformatf("AHB data phase to %s never completed", reg_name(bus_address)));
          break;
        end
      end
      bus_error = (ahb_hresp === 1'b1);
      bus_rdata = ahb_hrdata;
      checks++;
      if (bus_error && !error_first) fail($sformatf("ERROR response to %s took one cycle", reg_name(bus_address)));
      @(posedge clk_ahb);
      bus_request = 1'b0;
    end
  end

  task automatic ahb_start(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, input bit now);
    while (bus_request) @(negedge clk_ahb);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_now = now;
    bus_request = 1'b1;
  endtask

  task automatic ahb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit now, output logic [31:0] rdata,
                            output bit error);
    ahb_start(write, address, wdata, size, now);
    wait (!bus_request);
    rdata = bus_rdata;
    error = bus_error;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, 1'b0, data, error);
    if (error) fail($sformatf("read of %s got ERROR", reg_name(address)));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'd2, 1'b0, unused, error);
    if (error) fail($sformatf("write of %s got ERROR", reg_name(address)));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(reg_name(address), data & mask, expected & mask);
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input logic [2:0] size, string why);
    bit error;
    logic [31:0] data;
    ahb_access(write, address, 32'hA5A5_5A5A, size, 1'b0, data, error);
    checks++;
    if (!error) fail($sformatf("%s of %s (%s) got OKAY, expected ERROR", pick(write, "write", "read"), reg_name(address), why));
  endtask

  bit splice_pending = 1'b0;
  bit last_discarded = 1'b0;
  bit trial_discarded [16];
  bit trial_reload [16];
  int n_trials = 0;

  // A re-seat between the snapshot request of interval cycle 0 and its arrival discards that update. The
  // arrival comes after two synchronizers each way, never before interval cycle 4, so a re-seat before cycle 4
  // must discard and one from cycle 104, where the update is finished, must not. Either way the next counted
  // update is a reload.
  task automatic check_discards(int first_build_out);
    int position;
    for (int t = 0; t < n_trials; t++) begin
      if (first_build_out + t >= reference.n_reseat) begin
        fail($sformatf("build-out %0d: no re-seat found in the output", t));
        continue;
      end
      position = reference.reseat_position[first_build_out + t];
      checks++;
      $display("  build-out %0d: re-seat at interval cycle %0d, next snapshot %s", t, position,
               pick(trial_discarded[t], "discarded", pick(trial_reload[t], "counted as a reload", "counted")));
      if (position < 4 && !trial_discarded[t])
        fail($sformatf("build-out %0d re-seated at interval cycle %0d, after the snapshot request, but that update was kept",
                       t, position));
      if (position >= 104 && trial_discarded[t])
        fail($sformatf("build-out %0d re-seated at interval cycle %0d, after the update, but the next snapshot was discarded",
                       t, position));
    end
  endtask

  // lane register shadow
  logic [31:0] ctrl_shadow = 32'h0;
  logic [31:0] step_full_shadow = STEP_RESET;
  logic [31:0] step_reduced_shadow = STEP_RESET;
  logic [21:0] gain_p_shadow [2] = '{GAIN_P_FULL_RESET, GAIN_P_REDUCED_RESET};
  logic [21:0] gain_i_shadow [2] = '{GAIN_I_FULL_RESET, GAIN_I_REDUCED_RESET};

  task automatic write_gains(bit reduced, logic [21:0] gain_p, logic [21:0] gain_i);
    reg_write(reduced ? ADDR_GAIN_P_REDUCED : ADDR_GAIN_P_FULL, 32'(gain_p));
    reg_write(reduced ? ADDR_GAIN_I_REDUCED : ADDR_GAIN_I_FULL, 32'(gain_i));
    gain_p_shadow[reduced] = gain_p;
    gain_i_shadow[reduced] = gain_i;
  endtask

  task automatic set_ctrl(logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    ctrl_shadow = value & 32'h3;
  endtask

  // rate switch under traffic: the bench counts lane edges by change while the mux moves
  task automatic switch_rate(bit reduced);
    detect_target = reduced ? SAMPLE_B : SAMPLE_A;
    sample_mode = SAMPLE_DETECT;
    detect_until = $realtime + 1.0e9;
    reference.add_event(EV_GAP, 0);
    set_ctrl((ctrl_shadow & ~CTRL_RATE) | (reduced ? CTRL_RATE : 32'h0));
    detect_until = $realtime + 30.0;
    schedule_step(reduced ? step_reduced_shadow : step_full_shadow);
  endtask

  task automatic write_step(bit reduced, logic [31:0] step);
    reg_write(reduced ? ADDR_STEP_REDUCED : ADDR_STEP_FULL, step);
    if (reduced) step_reduced_shadow = step;
    else step_full_shadow = step;
    if (ctrl_shadow[0] == reduced) schedule_step(step);
  endtask

  // resets
  task automatic release_lane_reset();
    @(negedge clk_dac_a);
    #0.05;
    rst_dac_n = 1'b1;
    epoch_wait = 2;
    ctrl_shadow = 32'h0;
    step_full_shadow = STEP_RESET;
    step_reduced_shadow = STEP_RESET;
    gain_p_shadow = '{GAIN_P_FULL_RESET, GAIN_P_REDUCED_RESET};
    gain_i_shadow = '{GAIN_I_FULL_RESET, GAIN_I_REDUCED_RESET};
  endtask

  task automatic pulse_lane_reset(real width_ns);
    reference.add_event(EV_LANE_RESET, 0);
    rst_dac_n = 1'b0;
    epoch_start = -1;
    // the mux reset selects clk_dac_a at once
    sample_mode = SAMPLE_A;
    #(width_ns);
    release_lane_reset();
  endtask

  task automatic pulse_host_reset(real width_ns);
    @(posedge clk_host);
    #0.05;
    reference.add_event(EV_HOST_RESET, 0);
    rst_host_n = 1'b0;
    #(width_ns);
    rst_host_n = 1'b1;
  endtask

  task automatic bring_up(bit traffic);
    rst_dac_n = 1'b0;
    rst_host_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_ahb_n = 1'b0;
    #20.0;
    rst_ahb_n = 1'b1;
    rst_rx_n = 1'b1;
    #1.3;
    rst_host_n = 1'b1;
    #1.1;
    recording = 1'b1;
    release_lane_reset();
    repeat (4) @(negedge clk_ahb);
    checks_armed = 1'b1;
    host_enable = traffic;
  endtask

  task automatic wait_running(int limit_cycles);
    logic [31:0] status;
    int start;
    start = reference.n_obs;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status & STATUS_RUNNING) break;
      if (reference.n_obs - start > limit_cycles) begin
        fail("STATUS.running not set");
        break;
      end
      wait_lane_cycles(20);
    end
  endtask

  // loop state mirrored from register reads
  loop_state_t loop_model;

  task automatic read_loop(output logic [31:0] values [8]);
    reg_read(ADDR_UPDATES, values[0]);
    reg_read(ADDR_NCO_SNAP, values[1]);
    reg_read(ADDR_RX_SNAP, values[2]);
    reg_read(ADDR_ERR_LO, values[3]);
    reg_read(ADDR_ERR_HI, values[4]);
    reg_read(ADDR_INTEG, values[5]);
    reg_read(ADDR_CORR, values[6]);
    reg_read(ADDR_BO_COUNT, values[7]);
  endtask

  task automatic compare_loop(string where, logic [31:0] values [8]);
    logic [127:0] error_bits, integ_bits;
    error_bits = loop_model.error;
    integ_bits = loop_model.integ;
    expect_equal({where, " ERR_LO"}, values[3], error_bits[31:0]);
    expect_equal({where, " ERR_HI"}, values[4], {{16{error_bits[47]}}, error_bits[47:32]});
    expect_equal({where, " INTEG"}, values[5], integ_bits[79:48]);
    expect_equal({where, " CORR"}, values[6], loop_model.corr[31:0]);
    expect_equal({where, " UPDATES"}, values[0], {16'(loop_model.reloads), 16'(loop_model.updates)});
  endtask

  // steps of about 0.53, 0.66 and 0.79
  localparam logic [31:0] LANE_STEPS [3] = '{32'h87AE_147B, 32'hA8F5_C28F, 32'hCA3D_70A4};

  // runs
  task automatic run_workload();
    logic [31:0] value;
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(600);
    reference.steady_from = reference.n_obs;
    wait_lane_cycles(3000);
    reference.steady_to = reference.n_obs;
    reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, STEP_RESET);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_RUNNING, STATUS_RUNNING);
    reg_read(ADDR_FIFO_FILL, value);
    $display("  lane-side fill %0d words at the end of the steady window", value);

    // After the steady window, steps that put output 11 on every index from 5 to 9, a build-out and a lane
    // reset, because this is the only run of the lane partition's own sign-off.
    foreach (LANE_STEPS[n]) begin
      next_interval(100, 300);
      write_step(1'b0, LANE_STEPS[n]);
      wait_interval(880, 1000);
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, LANE_STEPS[n]);
    end
    next_interval(100, 300);
    reference.add_event(EV_BUILDOUT, 0);
    reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
    wait_lane_cycles(300);
    pulse_lane_reset(12.0);
    wait_lane_cycles(20);
    wait_running(2000);
    wait_lane_cycles(300);
    reference.check_outputs();
    $display("FIGURE dac_samples_per_cycle %0d", reference.steady_correct / (reference.steady_to - reference.steady_from));
    $display("FIGURE cycles %0d", reference.n_obs);
    $display("FIGURE steady_from_ns %0d", int'(reference.obs_time[reference.steady_from]));
    $display("FIGURE steady_to_ns %0d", int'(reference.obs_time[reference.steady_to - 1]));
    if (reference.steady_correct != (reference.steady_to - reference.steady_from) * LANES * OUTPUTS)
      fail("fewer than 128 correct samples per lane cycle in steady state");
  endtask

  task automatic run_reduced();
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(100);
    wait_interval(100, 400);
    switch_rate(1'b1);
    wait_lane_cycles(3000);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RATE);
    reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, STEP_RESET);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_RUNNING, STATUS_RUNNING);
    reference.check_outputs();
    $display("FIGURE cycles %0d", reference.n_obs);
  endtask

  task automatic first_cycle_access(input logic [7:0] address, input logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, 1'b1, data, error);
    checks++;
    if (!error && data !== expected)
      fail($sformatf("%s read in the first clk_ahb cycle after %s: got 0x%08x, expected 0x%08x or ERROR",
                     reg_name(address), what, data, expected));
    $display("  first access after %s: %s %s", what, reg_name(address), pick(error, "ERROR", "OKAY"));
  endtask

  task automatic release_on_ahb_cycle(ref logic reset_port);
    @(negedge clk_ahb);
    #0.05;
    reset_port = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] value, bo_before, updates_before;
    bring_up(1'b1);
    wait_running(2000);
    write_gains(1'b0, 22'h0, 22'h0);
    write_gains(1'b1, 22'h0, 22'h0);
    set_ctrl(CTRL_LOOP_EN);
    write_step(1'b1, 32'hD000_0000);
    reg_write(ADDR_BO_DEPTH, 32'd48);
    reg_write(ADDR_LOCK_COUNT, 32'd5);
    wait_lane_cycles(800);

    // host reset alone
    reg_read(ADDR_BO_COUNT, bo_before);
    @(posedge clk_host);
    #0.05;
    reference.add_event(EV_HOST_RESET, 0);
    rst_host_n = 1'b0;
    #12.0;
    release_on_ahb_cycle(rst_host_n);
    first_cycle_access(ADDR_HOST_STATUS, 32'h0, "rst_host_n");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN);
    reg_expect(ADDR_STEP_REDUCED, 32'hFFFF_FFFF, 32'hD000_0000);
    reg_expect(ADDR_BO_DEPTH, 32'hFFFF_FFFF, 32'd48);
    reg_expect(ADDR_LOCK_COUNT, 32'hFFFF_FFFF, 32'd5);
    wait_lane_cycles(400);
    reg_expect(ADDR_STATUS, STATUS_RUNNING, STATUS_RUNNING);
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);

    // one reference switch, then a receive reset alone
    reference.add_event(EV_BUILDOUT, 0);
    pulse_ref_switch(3);
    wait_lane_cycles(400);
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h1);
    reg_read(ADDR_BO_COUNT, bo_before);
    rst_rx_n = 1'b0;
    #12.0;
    release_on_ahb_cycle(rst_rx_n);
    first_cycle_access(ADDR_RX_STATUS, 32'h0, "rst_rx_n");
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h0);
    reg_expect(ADDR_STATUS, STATUS_FROZEN, STATUS_FROZEN);
    wait_lane_cycles(600);
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN);

    // bus reset alone at reduced rate
    wait_interval(100, 300);
    switch_rate(1'b1);
    track_step(32'hD000_0000, 1'b1);
    reference.add_event(EV_BUILDOUT, 0);
    pulse_ref_switch(3);
    wait_lane_cycles(600);
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    repeat (2) @(negedge clk_ahb);
    checks++;
    if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high while rst_ahb_n is asserted");
    repeat (4) @(negedge clk_ahb);
    #0.05;
    rst_ahb_n = 1'b1;
    first_cycle_access(ADDR_ID, ID_VALUE, "rst_ahb_n");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN | CTRL_RATE);
    reg_expect(ADDR_STEP_REDUCED, 32'hFFFF_FFFF, 32'hD000_0000);
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h1);
    reg_expect(ADDR_STATUS, STATUS_RUNNING, STATUS_RUNNING);
    wait_lane_cycles(400);

    // bus reset after a build-out write, which must not be taken a second time
    reg_read(ADDR_BO_COUNT, bo_before);
    pulse_ahb_reset();
    reference.add_event(EV_BUILDOUT, 0);
    reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
    wait_lane_cycles(400);
    pulse_ahb_reset();
    wait_lane_cycles(400);
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);

    // lane reset alone
    pulse_lane_reset(12.0);
    first_cycle_access(ADDR_CTRL, 32'h0, "rst_dac_n");
    wait_lane_cycles(20);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_STEP_FULL, 32'hFFFF_FFFF, STEP_RESET);
    reg_expect(ADDR_STEP_REDUCED, 32'hFFFF_FFFF, STEP_RESET);
    reg_expect(ADDR_BO_DEPTH, 32'hFFFF_FFFF, 32'(BO_DEPTH_RESET));
    reg_expect(ADDR_LOCK_COUNT, 32'hFFFF_FFFF, 32'(LOCK_COUNT_RESET));
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h1);
    wait_running(2000);
    wait_lane_cycles(600);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);

    // lane reset inside a receive reset: the step stays at its reset value across a strobe while frozen
    next_interval(100, 300);
    write_step(1'b0, 32'hD000_0000);
    track_step(32'hD000_0000, 1'b1);
    rst_rx_n = 1'b0;
    #12.0;
    pulse_lane_reset(12.0);
    wait_lane_cycles(1100);
    reg_expect(ADDR_STATUS, STATUS_FROZEN, STATUS_FROZEN);
    reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, STEP_RESET);
    rst_rx_n = 1'b1;
    wait_running(2000);
    wait_lane_cycles(600);
    reference.check_outputs();
  endtask

  task automatic pulse_ahb_reset();
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    repeat (6) @(negedge clk_ahb);
    #0.05;
    rst_ahb_n = 1'b1;
  endtask

  real rx_per_interval;

  task automatic run_buildout();
    logic [31:0] values [8];
    logic [31:0] earlier [8];
    int capture, target, placed;
    bring_up(1'b1);
    rx_increment = rx_rate(STEP_RESET, 0.0);
    rx_per_interval = 1024.0 * (2.0 * $floor(period_dac_a * 500.0 + 0.5) / 1000.0) / period_rx;
    wait_running(2000);
    set_ctrl(CTRL_LOOP_EN);
    next_interval(300, 600);
    read_loop(values);
    loop_sync(values);
    loop_interval(1'b1, "closed", values);

    // build-out by register write, away from any snapshot
    earlier = values;
    reference.add_event(EV_BUILDOUT, 0);
    reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
    loop_model.reload_mark = 1'b1;
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN);
    loop_interval(1'b1, "after CTRL build-out", values);
    expect_equal("BO_COUNT after a CTRL build-out", values[7] & 32'hFFFF, (earlier[7] & 32'hFFFF) + 1);
    expect_equal("ERR_LO after the splice", values[3], 32'h0);
    loop_interval(1'b1, "second after CTRL build-out", values);

    // reference switches 0, 1 and 2 clk_rx cycles after a capture
    for (int offset = 0; offset < 3; offset++) begin
      earlier = values;
      capture = rx_cycle_of(values[2]);
      if (capture < 0) begin
        fail("RX_SNAP matches no driven rx_phase value");
        break;
      end
      for (int n = 1; n < 40; n++) begin
        target = capture + int'($floor(n * rx_per_interval + 0.5));
        if (target > rx_cycles + 100) break;
      end
      target += offset;
      while (rx_cycles < target) @(negedge clk_rx);
      reference.add_event(EV_BUILDOUT, 0);
      rx_ref_switch = 1'b1;
      placed = rx_cycles;
      splice_pending = 1'b1;
      repeat (3) @(negedge clk_rx);
      rx_ref_switch = 1'b0;
      loop_interval(1'b1, $sformatf("switch +%0d, first", offset), values);
      trial_discarded[n_trials] = last_discarded;
      trial_reload[n_trials] = !last_discarded && values[0][31:16] != earlier[0][31:16];
      n_trials++;
      loop_interval(1'b1, $sformatf("switch +%0d, second", offset), values);
      capture = rx_cycle_of(values[2]);
      $display("  reference switch raised after clk_rx cycle %0d, capture planned after cycle %0d, next capture after %0d",
               placed, target - offset, capture);
      expect_equal("BO_COUNT after a reference switch", values[7] & 32'hFFFF, (earlier[7] & 32'hFFFF) + 1);
      expect_equal("switch count of the last update", (values[7] >> 16) & 32'hF, 32'(offset + 1));
      checks++;
      if (splice_pending) fail($sformatf("no reload in the two updates after the reference switch +%0d", offset));
      splice_pending = 1'b0;
    end
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);
    reference.check_outputs();
    check_discards(1);
  endtask

  task automatic run_underflow();
    logic [31:0] value;
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(600);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);
    host_enable = 1'b0;
    wait_lane_cycles(500);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_RUNNING, STATUS_UNDERFLOW | STATUS_RUNNING);
    reg_expect(ADDR_FIFO_FILL, 32'hFF, 32'h0);
    // the host side sees the same empty FIFO through the Gray read pointer, now far from zero
    reg_expect(ADDR_HOST_STATUS, 32'h1FF, 32'h100);
    @(negedge clk_host);
    reference.add_event(EV_HOST_RESUME, host_sent);
    host_enable = 1'b1;
    wait_lane_cycles(600);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, STATUS_UNDERFLOW);
    reg_write(ADDR_STATUS, STATUS_UNDERFLOW);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_RUNNING, STATUS_RUNNING);
    reg_read(ADDR_FIFO_FILL, value);
    checks++;
    if (value[7:0] == 0) fail("FIFO_FILL still zero after the host resumed");
    wait_lane_cycles(400);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);
    reference.check_outputs();
    shift_pause();
  endtask

  // A build-out request while the fill is below BO_DEPTH. The reference follows it carry by carry until the
  // take, which it may place from the request on and must place once the write has completed.
  task automatic request_pending_buildout(int depth);
    int event_number;
    event_number = reference.n_ev;
    reference.add_event(EV_BUILDOUT_PENDING, longint'(depth));
    reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
    reference.ev_arg[event_number] = {32'(reference.n_obs), 32'(depth)};
  endtask

  task automatic drain_below(int words);
    logic [31:0] fill;
    host_enable = 1'b0;
    forever begin
      reg_read(ADDR_FIFO_FILL, fill);
      if (fill[7:0] < words) break;
    end
  endtask

  task automatic wait_taken(int limit_cycles);
    logic [31:0] status;
    int start;
    start = reference.n_obs;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!(status & STATUS_PENDING)) break;
      if (reference.n_obs - start > limit_cycles) begin
        fail("STATUS.build-out pending still set");
        break;
      end
      wait_lane_cycles(20);
    end
  endtask

  // three requests while one build-out is pending: one build-out, one switch counted
  task automatic run_merged();
    logic [31:0] bo_before;
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(600);
    reg_read(ADDR_BO_COUNT, bo_before);
    drain_below(40);
    host_enable = 1'b1;
    request_pending_buildout(int'(BO_DEPTH_RESET));
    reg_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING);
    pulse_ref_switch(3);
    reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
    reg_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING);
    wait_taken(3000);
    wait_lane_cycles(300);
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h1);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING, STATUS_RUNNING);
    reference.check_outputs();
  endtask

  // an underflow while a build-out is pending: zero words only while the fill is zero, then the take
  task automatic run_bopending();
    logic [31:0] bo_before, fill;
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(600);
    reg_read(ADDR_BO_COUNT, bo_before);
    drain_below(40);
    request_pending_buildout(int'(BO_DEPTH_RESET));
    reg_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING);
    forever begin
      reg_read(ADDR_FIFO_FILL, fill);
      if (fill[7:0] == 0) break;
    end
    wait_lane_cycles(200);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING,
               STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING);
    @(negedge clk_host);
    host_enable = 1'b1;
    wait_taken(3000);
    wait_lane_cycles(300);
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING, STATUS_UNDERFLOW | STATUS_RUNNING);
    reg_write(ADDR_STATUS, STATUS_UNDERFLOW);
    wait_lane_cycles(300);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);
    reference.check_outputs();
  endtask

  // STATUS.underflow written near the last underflow of a stretch. The lane side takes the write somewhere
  // between its address phase and the end of its data phase, so a trial is judged only where that whole span
  // lies before an underflow (bit set) or after the last one (bit clear).
  localparam int W1C_TRIALS = 10;

  task automatic run_w1c();
    realtime write_from [W1C_TRIALS];
    realtime write_to [W1C_TRIALS];
    realtime read_at [W1C_TRIALS];
    bit outcome [W1C_TRIALS];
    logic [31:0] status, fill;
    real offset, event_from, event_to;
    // offset: start of the write against the host resume, in ns
    int set_trials, clear_trials, open_trials;
    host_stall_percent = 0;
    bring_up(1'b1);
    wait_running(2000);
    wait_lane_cycles(400);
    for (int trial = 0; trial < W1C_TRIALS; trial++) begin
      host_enable = 1'b0;
      forever begin
        reg_read(ADDR_FIFO_FILL, fill);
        if (fill[7:0] == 0) break;
      end
      wait_lane_cycles(40);
      offset = -24.0 + 4.0 * trial;
      fork
        begin
          if (offset < 0.0) #(-offset);
          @(negedge clk_host);
          reference.add_event(EV_HOST_RESUME, host_sent);
          host_enable = 1'b1;
        end
      join_none
      if (offset > 0.0) #(offset);
      // the request crosses two lane flops and the acknowledge two clk_ahb flops
      write_from[trial] = $realtime + 2.0 * period_dac_a;
      reg_write(ADDR_STATUS, STATUS_UNDERFLOW);
      write_to[trial] = $realtime - 2.0 * period_ahb;
      wait_lane_cycles(60);
      reg_read(ADDR_STATUS, status);
      read_at[trial] = $realtime;
      outcome[trial] = status[2];
      reg_write(ADDR_STATUS, STATUS_UNDERFLOW);
      wait_lane_cycles(200);
    end
    reference.check_outputs();

    // judge each trial against the underflows that the output shows
    set_trials = 0;
    clear_trials = 0;
    open_trials = 0;
    for (int trial = 0; trial < W1C_TRIALS; trial++) begin
      bit must_set, may_set;
      must_set = 1'b0;
      may_set = 1'b0;
      for (int z = 0; z < reference.n_zero_carries; z++) begin
        event_from = reference.cycle_start(reference.zero_carries[z] + 1);
        event_to = reference.cycle_start(reference.zero_carries[z] + 2);
        if (event_to < read_at[trial]) begin
          if (event_from > write_to[trial]) must_set = 1'b1;
          if (event_to > write_from[trial]) may_set = 1'b1;
        end
      end
      checks++;
      if (must_set) set_trials++;
      else if (!may_set) clear_trials++;
      else open_trials++;
      $display("  W1C trial %0d: write taken from %0.3f to %0.3f ns, STATUS.underflow %0d, %s", trial, write_from[trial], write_to[trial],
               outcome[trial], pick(must_set, "an underflow after the write", pick(may_set, "last underflow inside the write", "no underflow after the write")));
      if (must_set && !outcome[trial]) fail($sformatf("W1C trial %0d: STATUS.underflow clear after an underflow that followed the write", trial));
      if (!may_set && outcome[trial]) fail($sformatf("W1C trial %0d: STATUS.underflow set with no underflow after the write", trial));
    end
    $display("  W1C trials: %0d before the last underflow, %0d after it, %0d not decided by the ports", set_trials, clear_trials, open_trials);
    checks++;
    if (set_trials == 0 || clear_trials == 0) fail("the W1C trials did not straddle the end of the underflow");
  endtask

  // Late step targets. With the specified clocks the update ends about 40 cycles into the interval, so the
  // run holds clk_rx low from before the snapshot request until interval cycle RELEASE, which moves the update
  // and its target towards the apply strobe in cycle 768. At each strobe the step in use must be the one
  // before it or the newest target, and the output follows the read-back step from the cycle after.
  localparam int LATE_TRIALS = 8;
  localparam int LATE_RELEASE [LATE_TRIALS] = '{600, 615, 625, 630, 635, 640, 645, 780};

  task automatic run_steplate();
    logic [31:0] values [8];
    logic [31:0] step_before, step_now, target;
    int applied, kept, strobe;
    bring_up(1'b1);
    rx_increment = rx_rate(STEP_RESET, 40.0);
    wait_running(2000);
    write_gains(1'b0, TEST_GAIN_P, TEST_GAIN_I);
    update_window();
    read_loop(values);
    loop_sync(values);
    set_ctrl(CTRL_LOOP_EN);
    loop_model.reload_mark = 1'b1;
    for (int n = 0; n < 3; n++) begin
      loop_interval(1'b1, $sformatf("closed %0d", n), values);
      track_step(loop_model.step_eff, 1'b1);
    end
    step_before = loop_model.step_eff;
    applied = 0;
    kept = 0;
    for (int trial = 0; trial < LATE_TRIALS; trial++) begin
      wait_interval(1000, 1010);
      rx_hold = 1'b1;
      next_interval(LATE_RELEASE[trial], LATE_RELEASE[trial] + 2);
      rx_hold = 1'b0;
      wait_interval(880, 900);
      strobe = ((lane_cycle() / 1024) * 1024) + STEP_APPLY_CYCLE + 1;
      reg_read(ADDR_STEP_EFF, step_now);
      read_loop(values);
      checks++;
      if (values[0][15:0] != 16'(loop_model.updates + 1)) begin
        fail($sformatf("late trial %0d: UPDATES 0x%08x, one update expected in the interval", trial, values[0]));
        loop_sync(values);
        continue;
      end
      loop_update(loop_model, values[2], values[1], values[7][19:16], 1'b1, gain_p_shadow[0], gain_i_shadow[0],
                  step_full_shadow, 0);
      compare_loop($sformatf("late trial %0d", trial), values);
      target = loop_model.step_eff;
      reference.add_event(EV_STEP, {32'(strobe), step_now});
      checks++;
      if (step_now !== target && step_now !== step_before)
        fail($sformatf("late trial %0d: STEP_EFF 0x%08x is neither the step before the strobe 0x%08x nor the newest target 0x%08x",
                       trial, step_now, step_before, target));
      if (LATE_RELEASE[trial] >= STEP_APPLY_CYCLE && step_now === target && target !== step_before)
        fail($sformatf("late trial %0d: a target made after clk_rx resumed in cycle %0d was applied at the strobe in cycle %0d",
                       trial, LATE_RELEASE[trial], STEP_APPLY_CYCLE));
      if (LATE_RELEASE[trial] <= 600 && step_now !== target)
        fail($sformatf("late trial %0d: the target of an update ended long before the strobe was not applied", trial));
      if (step_now === target) applied++;
      else kept++;
      $display("  late trial %0d: clk_rx held until interval cycle %0d, target 0x%08x, step after the strobe 0x%08x (%s)", trial,
               LATE_RELEASE[trial], target, step_now, pick(step_now === target, "applied", "kept"));

      // the next ordinary update replaces a target that missed its strobe
      loop_interval(1'b1, $sformatf("after late trial %0d", trial), values);
      track_step(loop_model.step_eff, 1'b1);
      step_before = loop_model.step_eff;
    end
    $display("  late targets: %0d applied at their strobe, %0d not", applied, kept);
    checks++;
    if (applied == 0 || kept == 0) fail("the late trials did not straddle the rebuild time before the strobe");
    reference.check_outputs();
  endtask

  // stall share of the host that leaves it 0.02 words/ns below the reads at the step and rate in force
  function automatic int slow_host_stalls(logic [31:0] step, bit reduced);
    real reads, host;
    reads = real'(step) / 4294967296.0 / (reduced ? period_dac_b : period_dac_a);
    host = 1.0 / period_host;
    return int'($ceil(100.0 * (1.0 - (reads - 0.02) / host)));
  endfunction

  // Rate switches with a build-out pending. The host is held just below the read rate, the request is made at
  // a fill far below BO_DEPTH, the rate is switched, and the host then runs free, so the take comes after the
  // switch. A step change in every stretch between re-seats pins the latency there.
  task automatic run_switchpend();
    localparam logic [31:0] SWITCHED_STEPS [2] = '{32'hD000_0000, 32'hC000_0000};
    localparam logic [31:0] LATER_STEPS [2] = '{32'hE000_0000, STEP_RESET};
    logic [31:0] bo_before, status;
    int resume, last;
    reference.latency_check = 1'b1;
    host_stall_percent = 0;
    bring_up(1'b1);
    wait_running(2000);
    write_step(1'b1, SWITCHED_STEPS[0]);
    next_interval(100, 300);
    write_step(1'b0, SWITCHED_STEPS[1]);
    wait_interval(880, 1000);
    for (int turn = 0; turn < 2; turn++) begin
      next_interval(100, 200);
      reg_read(ADDR_BO_COUNT, bo_before);
      drain_below(36);
      host_stall_percent = slow_host_stalls(ctrl_shadow[0] ? step_reduced_shadow : step_full_shadow, ctrl_shadow[0]);
      host_enable = 1'b1;
      request_pending_buildout(int'(BO_DEPTH_RESET));
      switch_rate(turn == 0);
      reg_read(ADDR_STATUS, status);
      checks++;
      if (!(status & STATUS_PENDING)) fail($sformatf("switch %0d: no build-out pending once the rate write had completed", turn));
      host_stall_percent = 0;
      wait_taken(3000);
      reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);
      reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING, STATUS_RUNNING);
      wait_interval(880, 1000);
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, SWITCHED_STEPS[turn]);
      next_interval(100, 300);
      write_step(turn == 0, LATER_STEPS[turn]);
      wait_interval(880, 1000);
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, LATER_STEPS[turn]);
    end
    wait_lane_cycles(300);
    reference.check_outputs();

    // latency in every stretch between re-seats, and aligned output from the switch on
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d: latency %0d lane cycles, %0d other offsets fit a stretch between re-seats", lane,
               reference.latency_consistent[lane] - 1, reference.latency_other[lane]);
      checks++;
      if (reference.latency_consistent[lane] != 15 || reference.latency_other[lane] != 0)
        fail($sformatf("lane %0d latency not exactly 14 cycles across the switches and takes", lane));
    end
    checks++;
    if (reference.n_gap != 2 || reference.n_splices != 2)
      fail($sformatf("%0d rate switches and %0d re-seats found in the output, 2 of each made", reference.n_gap, reference.n_splices));
    for (int g = 0; g < reference.n_gap; g++) begin
      last = g + 1 < reference.n_gap ? reference.gap_obs[g + 1] : reference.n_obs;
      resume = 0;
      for (int i = reference.gap_obs[g]; i < last; i++)
        if (reference.match_run(i, 1, 4'hF) != 1) resume = i + 1 - reference.gap_obs[g];
      $display("  switch %0d: %0d lane cycles lost, aligned from %0d lane cycles on, zero output of the build-out from %0d lane cycles after the write", g,
               reference.gap_delta[g], resume, g < reference.n_splices ? reference.splice_zero[g] - reference.gap_obs[g] : -1);
      checks++;
      if (reference.gap_resolved[g] != 0) fail($sformatf("switch %0d: lane cycles lost across the rate switch", g));
      if (resume > RESUME_LIMIT) fail($sformatf("switch %0d: output aligned only %0d lane cycles after the write", g, resume));
    end
  endtask

  // BO_DEPTH at the largest value that is taken while running with the host at its limit, and one above it: at
  // the reset step (0.9) and at the largest step, at both rates
  localparam int MAX_TRIALS = 4;
  localparam logic [31:0] MAX_STEP [MAX_TRIALS] = '{STEP_RESET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, STEP_RESET};
  localparam bit MAX_REDUCED [MAX_TRIALS] = '{1'b0, 1'b0, 1'b1, 1'b1};
  localparam int MAX_DEPTH [MAX_TRIALS] = '{117, 116, 117, 118};

  task automatic run_bomax();
    logic [31:0] bo_before, status, fill;
    int event_number, fill_most;
    host_stall_percent = 0;
    bring_up(1'b1);
    wait_running(2000);
    write_step(1'b1, 32'hFFFF_FFFF);
    for (int trial = 0; trial < MAX_TRIALS; trial++) begin
      if (MAX_REDUCED[trial] != ctrl_shadow[0]) begin
        next_interval(100, 300);
        switch_rate(MAX_REDUCED[trial]);
        wait_interval(880, 1000);
      end
      if (MAX_STEP[trial] != (ctrl_shadow[0] ? step_reduced_shadow : step_full_shadow)) begin
        next_interval(100, 300);
        write_step(ctrl_shadow[0], MAX_STEP[trial]);
        wait_interval(880, 1000);
      end
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, MAX_STEP[trial]);
      wait_lane_cycles(200);

      // one word above the largest: the request stays pending
      reg_read(ADDR_BO_COUNT, bo_before);
      reg_write(ADDR_BO_DEPTH, 32'(MAX_DEPTH[trial] + 1));
      reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
      fill_most = 0;
      for (int n = 0; n < 150; n++) begin
        reg_read(ADDR_FIFO_FILL, fill);
        if (int'(fill[7:0]) > fill_most) fill_most = int'(fill[7:0]);
      end
      reg_read(ADDR_STATUS, status);
      checks++;
      if (!(status & STATUS_PENDING) || !(status & STATUS_RUNNING))
        fail($sformatf("BO_DEPTH %0d at %s rate, step 0x%08x: STATUS 0x%02x, the build-out was taken or the lane side stopped",
                       MAX_DEPTH[trial] + 1, pick(MAX_REDUCED[trial], "reduced", "full"), MAX_STEP[trial], status));
      reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before);

      // the largest: taken at the first carry that finds it
      event_number = reference.n_ev;
      reference.add_event(EV_BUILDOUT_PENDING, longint'(MAX_DEPTH[trial]));
      reg_write(ADDR_BO_DEPTH, 32'(MAX_DEPTH[trial]));
      reference.ev_arg[event_number] = {32'(reference.n_obs), 32'(MAX_DEPTH[trial])};
      wait_taken(3000);
      reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);
      $display("  %s rate, step 0x%08x: BO_DEPTH %0d pending for 150 FIFO_FILL reads (largest read %0d), then %0d taken",
               pick(MAX_REDUCED[trial], "reduced", "full"), MAX_STEP[trial], MAX_DEPTH[trial] + 1, fill_most,
               MAX_DEPTH[trial]);
      reg_write(ADDR_BO_DEPTH, 32'(BO_DEPTH_RESET));
    end
    wait_lane_cycles(300);
    reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, 32'h0);
    reference.check_outputs();
  endtask

  // shift mode with scan_clk held low
  int dac_moves = 0;
  int port_moves = 0;

  always @(dac_xi or dac_xq or dac_yi or dac_yq) dac_moves++;
  always @(dac_xi or dac_xq or dac_yi or dac_yq or host_ready or ahb_hreadyout or ahb_hresp or ahb_hrdata) port_moves++;

  // In shift mode every domain runs on scan_clk, so with scan_clk held low no output may move until scan_mode
  // falls. scan_mode changes while clk_dac_a is low, so a lane clock taken from the wrong side of scan_clk
  // gives the lanes an edge there. scan_en rises after scan_mode and falls before it, and the gate of
  // clk_dac_b is given two of its cycles to close before scan_mode falls.
  task automatic shift_pause();
    int moves_from;
    recording = 1'b0;
    checks_armed = 1'b0;
    host_enable = 1'b0;
    moves_from = dac_moves;
    repeat (16) @(negedge clk_dac_a);
    checks++;
    if (dac_moves - moves_from < 8)
      fail($sformatf("DAC output moved in only %0d of 16 lane cycles before the shift-mode pause", dac_moves - moves_from));
    #0.1;
    moves_from = port_moves;
    scan_mode = 1'b1;
    #0.1;
    scan_en = 1'b1;
    #20.0;
    scan_en = 1'b0;
    repeat (2) @(negedge clk_dac_b);
    @(negedge clk_dac_a);
    #0.1;
    checks++;
    if (port_moves != moves_from) fail($sformatf("%0d output changes in shift mode with scan_clk held low", port_moves - moves_from));
    scan_mode = 1'b0;
    moves_from = dac_moves;
    repeat (16) @(negedge clk_dac_a);
    checks++;
    if (dac_moves == moves_from) fail("DAC output did not move after shift mode ended");
    $display("  shift-mode pause: no output change with scan_clk held low, DAC output moved in %0d lane cycles after it",
             dac_moves - moves_from);
  endtask

  task automatic run_ahb();
    logic [7:0] offsets [ADDR_COUNT];
    logic [31:0] value, pattern, expected, old_value;
    bit error;
    for (int r = 0; r < ADDR_COUNT; r++) offsets[r] = 8'(4 * r);
    bring_up(1'b0);
    rx_increment = 0;

    // reset values
    wait_lane_cycles(60);
    for (int r = 0; r < ADDR_COUNT; r++) begin
      reg_read(offsets[r], value);
      case (offsets[r])
        ADDR_STATUS: expect_equal("STATUS after reset", value & ~STATUS_PENDING, 32'h0);
        ADDR_UPDATES: expect_equal("UPDATES after the first snapshot", value, 32'h0001_0001);
        ADDR_HOST_STATUS: expect_equal("HOST_STATUS after reset", value, 32'h0000_0100);
        default: expect_equal({reg_name(offsets[r]), " after reset"}, value, reg_reset(offsets[r]));
      endcase
    end

    // write and read back
    for (int r = 0; r < ADDR_COUNT; r++) begin
      for (int p = 0; p < 2; p++) begin
        pattern = p ? 32'h5A5A_A5A5 : 32'hA5A5_5A5A;
        if (offsets[r] == ADDR_CTRL || offsets[r] == ADDR_STATUS) continue;
        reg_read(offsets[r], old_value);
        reg_write(offsets[r], pattern);
        reg_read(offsets[r], value);
        if (offsets[r] == ADDR_BO_DEPTH) expected = 32'(clamp_bo_depth(int'(pattern[6:0])));
        else if (reg_rw_mask(offsets[r]) == 0) expected = old_value;
        else expected = pattern & reg_rw_mask(offsets[r]);
        if (offsets[r] == ADDR_FIFO_FILL || offsets[r] == ADDR_UPDATES || offsets[r] == ADDR_NCO_SNAP ||
            offsets[r] == ADDR_RX_PHASE || offsets[r] == ADDR_HOST_STATUS)
          continue;
        expect_equal({reg_name(offsets[r]), " readback"}, value, expected);
      end
    end
    foreach (offsets[r]) if (offsets[r] != ADDR_CTRL && reg_rw_mask(offsets[r]) != 0) reg_write(offsets[r], reg_reset(offsets[r]));
    for (int depth = 0; depth < 128; depth += 37) begin
      reg_write(ADDR_BO_DEPTH, 32'(depth));
      reg_expect(ADDR_BO_DEPTH, 32'hFFFF_FFFF, 32'(clamp_bo_depth(depth)));
    end
    reg_write(ADDR_BO_DEPTH, 32'd3);
    reg_expect(ADDR_BO_DEPTH, 32'hFFFF_FFFF, 32'd4);
    reg_write(ADDR_BO_DEPTH, 32'd121);
    reg_expect(ADDR_BO_DEPTH, 32'hFFFF_FFFF, 32'd120);
    reg_write(ADDR_BO_DEPTH, 32'(BO_DEPTH_RESET));
    set_ctrl(CTRL_LOOP_EN);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN);
    reg_write(ADDR_CTRL, CTRL_LOOP_EN | CTRL_BUILDOUT);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_LOOP_EN);
    set_ctrl(32'h0);

    // ERROR responses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_LOCK_THRESH, 3'(size), "size");
        expect_error(1'b0, ADDR_ID, 3'(size), "size");
      end
    reg_expect(ADDR_LOCK_THRESH, 32'hFFFF_FFFF, LOCK_THRESH_RESET);
    for (int offset = 8'h64; offset < 256; offset += 4) begin
      expect_error(offset % 8 == 0, 8'(offset), 3'd2, "unmapped");
    end
    reg_expect(8'h02, 32'hFFFF_FFFF, ID_VALUE);

    // receive phase and switch count as read through the receive domain
    rx_accumulator = {32'h1357_9BDF, 32'h0};
    repeat (8) @(negedge clk_rx);
    reg_expect(ADDR_RX_PHASE, 32'hFFFF_FFFF, 32'h1357_9BDF);
    reg_expect(ADDR_RX_STATUS, 32'h0000_000F, 32'h0);
    // At their own periods clk_ahb and clk_rx meet at the same phases every 4 ns, which can hide a handshake
    // toggled in every bus cycle, so the reads are made again with clk_rx slowed to 900 ps. A faster clock
    // would leave the specified clocks.
    for (int n = 0; n < 6; n++) begin
      if (n == 3) period_rx = 0.9;
      reg_expect(ADDR_RX_PHASE, 32'hFFFF_FFFF, 32'h1357_9BDF);
      reg_expect(ADDR_RX_STATUS, 32'h0000_000F, 32'h0);
      reg_expect(ADDR_LOCK_COUNT, 32'hFFFF_FFFF, 32'(LOCK_COUNT_RESET));
    end
    period_rx = 0.8;
    rx_accumulator = 0;

    // both fills agree once the host stops, before a build-out can start the reads
    host_enable = 1'b1;
    wait (host_sent >= 40);
    @(negedge clk_host);
    host_enable = 1'b0;
    repeat (24) @(negedge clk_host);
    reg_read(ADDR_HOST_STATUS, value);
    reg_read(ADDR_FIFO_FILL, pattern);
    expect_equal("HOST_STATUS fill against words sent", {24'h0, value[7:0]}, 32'(host_sent));
    expect_equal("FIFO_FILL against HOST_STATUS fill", pattern & 32'hFF, {24'h0, value[7:0]});

    // domains held in reset
    rst_host_n = 1'b0;
    repeat (6) @(negedge clk_ahb);
    expect_error(1'b0, ADDR_HOST_STATUS, 3'd2, "host domain in reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    rst_host_n = 1'b1;
    rst_rx_n = 1'b0;
    repeat (6) @(negedge clk_ahb);
    expect_error(1'b0, ADDR_RX_STATUS, 3'd2, "receive domain in reset");
    expect_error(1'b0, ADDR_RX_PHASE, 3'd2, "receive domain in reset");
    rst_rx_n = 1'b1;
    reference.add_event(EV_LANE_RESET, 0);
    rst_dac_n = 1'b0;
    epoch_start = -1;
    repeat (6) @(negedge clk_ahb);
    expect_error(1'b1, ADDR_LOCK_COUNT, 3'd2, "lane domain in reset");
    expect_error(1'b0, ADDR_CTRL, 3'd2, "lane domain in reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    release_lane_reset();
    repeat (8) @(negedge clk_ahb);
    reg_expect(ADDR_LOCK_COUNT, 32'hFFFF_FFFF, 32'(LOCK_COUNT_RESET));
    reg_expect(ADDR_HOST_STATUS, 32'h100, 32'h100);

    // the slave's own reset
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    repeat (3) begin
      @(negedge clk_ahb);
      checks++;
      if (ahb_hreadyout !== 1'b0 || ahb_hrdata !== 32'h0) fail("slave in reset: ahb_hreadyout or ahb_hrdata not low");
    end
    // an address phase seen in reset while another slave ends its data phase
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_LOCK_COUNT;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    other_slave_ready = 1'b1;
    @(negedge clk_ahb);
    other_slave_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd77;
    repeat (3) @(negedge clk_ahb);
    #0.05;
    rst_ahb_n = 1'b1;
    begin
      int guard;
      bit error_first;
      guard = 0;
      error_first = 1'b0;
      @(negedge clk_ahb);
      while (ahb_hreadyout !== 1'b1 && guard < 200) begin
        if (ahb_hresp === 1'b1) error_first = 1'b1;
        @(negedge clk_ahb);
        guard++;
      end
      checks++;
      if (ahb_hresp !== 1'b1 || !error_first) fail("data phase of an address phase seen in reset did not get a two-cycle ERROR");
      @(posedge clk_ahb);
    end
    reg_expect(ADDR_LOCK_COUNT, 32'hFFFF_FFFF, 32'(LOCK_COUNT_RESET));
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);

    // a bus reset while a lane write is in flight
    old_value = LOCK_THRESH_RESET;
    for (int delay = 0; delay < 8; delay++) begin
      pattern = 32'h1234_0000 + 32'(delay * 32'h0101_0101);
      ahb_start(1'b1, ADDR_LOCK_THRESH, pattern, 3'd2, 1'b0);
      repeat (delay + 2) @(negedge clk_ahb);
      #0.3;
      rst_ahb_n = 1'b0;
      repeat (4) @(negedge clk_ahb);
      #0.05;
      rst_ahb_n = 1'b1;
      wait (!bus_request);
      repeat (30) @(negedge clk_ahb);
      reg_read(ADDR_LOCK_THRESH, value);
      checks++;
      if (value !== old_value && value !== pattern)
        fail($sformatf("LOCK_THRESH corrupted by a bus reset in flight: 0x%08x, neither 0x%08x nor 0x%08x",
                       value, old_value, pattern));
      $display("  bus reset %0d cycles into a LOCK_THRESH write: %s", delay,
               pick(value === pattern, "written", "not written"));
      old_value = value;
    end

    // loop open: every snapshot is a reload
    reg_read(ADDR_UPDATES, value);
    wait_lane_cycles(2048);
    reg_read(ADDR_UPDATES, expected);
    checks++;
    if (expected[15:0] - value[15:0] < 2 || (expected[31:16] - value[31:16]) != (expected[15:0] - value[15:0]))
      fail($sformatf("UPDATES with the loop open went from 0x%08x to 0x%08x", value, expected));
  endtask

  // A bus reset that falls inside the data phase of a LOCK_THRESH access, while the master holds that phase
  // through the reset. The phase is taken as the master takes it, at each rising clk_ahb edge, from values held
  // 10 ps before the edge. It completes at the first edge with ahb_hreadyout high, which can be the first edge
  // of the reset, and is cut when the slave is in reset at an edge before that. A cut phase must end in a
  // two-cycle ERROR after the release.
  task automatic ahb_cut_trial(input bit write, input logic [31:0] wdata, input real offset_ns, input real hold_ns,
                               output bit cut, output bit okay, output logic [31:0] rdata, output string outcome);
    bit completed = 1'b0;
    bit in_reset = 1'b0;
    bit error_first = 1'b0;
    int guard = 0;

    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_LOCK_THRESH;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    #(period_ahb / 2.0 - 0.01);
    checks++;
    if (ahb_hready !== 1'b1) fail("ahbcut: address phase to LOCK_THRESH not accepted");
    @(posedge clk_ahb);

    fork
      begin
        #(offset_ns);
        rst_ahb_n = 1'b0;
      end
      begin
        @(negedge clk_ahb);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      begin
        while (!completed && !in_reset) begin
          @(negedge clk_ahb);
          #(period_ahb / 2.0 - 0.01);
          in_reset = rst_ahb_n !== 1'b1;
          completed = ahb_hreadyout === 1'b1;
          okay = ahb_hresp === 1'b0;
          rdata = ahb_hrdata;
          @(posedge clk_ahb);
        end
      end
    join
    #(hold_ns);
    rst_ahb_n = 1'b1;
    cut = !completed;
    outcome = pick(okay, "completed with OKAY", "completed with ERROR");
    if (!cut) return;

    // the response to the cut phase, taken in the middle of each clk_ahb cycle as the master takes it
    okay = 1'b0;
    forever begin
      @(negedge clk_ahb);
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      if (++guard > 200) begin
        outcome = "no response";
        fail($sformatf("ahbcut: %s cut by a bus reset %0.2f ns into its data phase got no response in 200 clk_ahb cycles",
                       pick(write, "write", "read"), offset_ns));
        return;
      end
    end
    checks++;
    if (ahb_hresp !== 1'b1) begin
      outcome = "OKAY";
      fail($sformatf("ahbcut: %s cut by a bus reset %0.2f ns into its data phase answered OKAY (hrdata 0x%08x) %0d cycles after the release",
                     pick(write, "write", "read"), offset_ns, ahb_hrdata, guard));
    end else if (!error_first) begin
      outcome = "one-cycle ERROR";
      fail($sformatf("ahbcut: %s cut by a bus reset %0.2f ns into its data phase got an ERROR of one cycle",
                     pick(write, "write", "read"), offset_ns));
    end else begin
      outcome = "ERROR";
    end
    @(posedge clk_ahb);
  endtask

  task automatic run_ahbcut();
    logic [31:0] value, old_value, pattern;
    int cut_writes = 0;
    int cut_reads = 0;
    int landed = 0;
    int trials = 0;
    real offset_ns, hold_ns;
    bit write, cut, okay;
    logic [31:0] rdata;
    string outcome;
    bring_up(1'b1);
    wait_running(2000);

    old_value = LOCK_THRESH_RESET;
    while ((cut_writes < 24 || cut_reads < 12) && trials < 120) begin
      write = cut_writes < 24;
      if (!write && cut_reads == 0) begin
        old_value = 32'h0200_0000 | (next_random() & 32'h00FF_FFFF);
        reg_write(ADDR_LOCK_THRESH, old_value);
      end
      pattern = 32'h0100_0000 | (next_random() & 32'h00FF_FFFF);

      // cut 0.05 to 13.95 ns into the data phase, off the clock edges, and held 8 to 16 ns
      offset_ns = 0.05 + 0.1 * real'(next_random() % 140);
      hold_ns = 8.03 + 0.1 * real'(next_random() % 80);
      ahb_cut_trial(write, pattern, offset_ns, hold_ns, cut, okay, rdata, outcome);
      trials++;

      // a normal access after each release, which also shows whether a write landed
      repeat (2) @(negedge clk_ahb);
      reg_read(ADDR_LOCK_THRESH, value);
      checks++;
      if (!write && value !== old_value)
        fail($sformatf("ahbcut: LOCK_THRESH 0x%08x after a read cut by a bus reset, expected 0x%08x", value, old_value));
      if (write && value !== old_value && value !== pattern)
        fail($sformatf("ahbcut: LOCK_THRESH 0x%08x after a write cut by a bus reset, neither 0x%08x nor 0x%08x",
                       value, old_value, pattern));

      // a phase that completed with OKAY, before the reset or at its first edge, must have done its access
      if (!cut && okay && write && value !== pattern)
        fail($sformatf("ahbcut: write completed with OKAY ahead of a bus reset %0.2f ns into its data phase, but LOCK_THRESH is 0x%08x, not 0x%08x",
                       offset_ns, value, pattern));
      if (!cut && okay && !write && rdata !== old_value)
        fail($sformatf("ahbcut: read completed with OKAY before a bus reset returned 0x%08x, not 0x%08x", rdata, old_value));
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
      $display("  ahbcut trial %0d: %s reset %0.2f ns into the data phase for %0.2f ns, %s%s", trials,
               pick(write, "write", "read"), offset_ns, hold_ns, outcome,
               pick(write && cut, pick(value === pattern, ", written", ", not written"), ""));
      if (cut && write) begin
        cut_writes++;
        if (value === pattern) landed++;
      end
      if (cut && !write) cut_reads++;
      old_value = value;
    end
    checks++;
    if (cut_writes < 24 || cut_reads < 12)
      fail($sformatf("ahbcut: %0d writes and %0d reads cut in %0d trials, 24 and 12 needed", cut_writes, cut_reads, trials));
    $display("  ahbcut: %0d cut writes (%0d landed) and %0d cut reads in %0d trials", cut_writes, landed, cut_reads, trials);
    reference.check_outputs();
  endtask

  task automatic run_latency();
    logic [31:0] steps [3];
    steps[0] = 32'h8000_0000;
    steps[1] = 32'hC000_0000;
    steps[2] = 32'hFFBE_76C8;
    reference.latency_check = 1'b1;
    host_stall_percent = 0;
    bring_up(1'b1);
    wait_running(2000);
    for (int rate = 0; rate < 2; rate++) begin
      for (int s = 0; s < 3; s++) begin
        next_interval(100, 300);
        if (rate == 1 && s == 0) begin
          write_step(1'b1, steps[0]);
          switch_rate(1'b1);
        end else begin
          write_step(rate, steps[s]);
        end
        wait_interval(880, 1000);
        reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, steps[s]);
      end
    end
    reference.check_outputs();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d: latency %0d lane cycles, %0d other offsets fit", lane, reference.latency_consistent[lane] - 1,
               reference.latency_other[lane]);
      checks++;
      if (reference.latency_consistent[lane] != 15 || reference.latency_other[lane] != 0)
        fail($sformatf("lane %0d latency not exactly 14 cycles", lane));
    end
    for (int g = 0; g < reference.n_gap; g++) begin
      checks++;
      if (reference.gap_resolved[g] != 0) fail("lane cycles lost across the rate switch");
    end
  endtask

  task automatic run_rateswitch();
    bring_up(1'b1);
    wait_running(2000);
    write_step(1'b1, 32'hD000_0000);
    for (int turn = 0; turn < 4; turn++) begin
      next_interval(100, 300);
      switch_rate(turn % 2 == 0);
      wait_interval(880, 1000);
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, turn % 2 == 0 ? 32'hD000_0000 : STEP_RESET);
    end
    wait_lane_cycles(300);
    reference.check_outputs();
  endtask

  // Twenty switches, one an interval, each written at a drawn interval cycle from 100 to 560 after a
  // stretch of up to one clk_dac_b period of the clock that is not selected, so that the mux meets a new
  // phase of the two DAC clocks every time.
  localparam int SWITCHES = 20;
  localparam int RESUME_LIMIT = 200;

  task automatic run_switch20();
    realtime written [SWITCHES];
    real stretch [SWITCHES];
    int position, resume, resume_most, index, last;
    // A default slave keeps the bus ready through the bus reset. The slave's missed flag has no reset value
    // and is loaded in reset only while ahb_hready is high, so a netlist would otherwise keep it unknown.
    other_slave_ready = 1'b1;
    bring_up(1'b1);
    other_slave_ready = 1'b0;
    wait_running(2000);
    write_step(1'b1, 32'hD000_0000);
    for (int turn = 0; turn < SWITCHES; turn++) begin
      position = 100 + int'(next_random() % 461);
      next_interval(position, position + 40);
      stretch[turn] = real'(next_random() % 926) / 1000.0;
      if (ctrl_shadow[0]) stretch_dac_a = stretch[turn];
      else stretch_dac_b = stretch[turn];
      written[turn] = $realtime;
      switch_rate(turn % 2 == 0);
      wait_interval(880, 1000);
      reg_expect(ADDR_STEP_EFF, 32'hFFFF_FFFF, turn % 2 == 0 ? 32'hD000_0000 : STEP_RESET);
    end
    wait_lane_cycles(300);
    reference.check_outputs();

    // Aligned output resumes at the first lane cycle from which all four lanes agree with the reference up to
    // the next switch, counted from the cycle of the CTRL write.
    checks++;
    if (reference.n_gap != SWITCHES) fail($sformatf("%0d rate switches found in the output, %0d made", reference.n_gap, SWITCHES));
    resume_most = 0;
    for (int g = 0; g < reference.n_gap && g < SWITCHES; g++) begin
      index = reference.gap_obs[g];
      last = g + 1 < reference.n_gap ? reference.gap_obs[g + 1] : reference.n_obs;
      resume = 0;
      for (int i = index; i < last; i++)
        if (reference.match_run(i, 1, 4'hF) != 1) resume = i + 1 - index;
      if (resume > resume_most) resume_most = resume;
      $display("  switch %0d to %s: written at %0.3f ns, lane cycle %0d, stretch %0.0f ps, %0d lane cycles lost, aligned from %0d lane cycles on",
               g, pick(g % 2 == 0, "clk_dac_b", "clk_dac_a"), written[g], index - reference.model_start, stretch[g] * 1000.0,
               reference.gap_delta[g], resume);
      checks++;
      if (resume > RESUME_LIMIT)
        fail($sformatf("switch %0d: output aligned only %0d lane cycles after the write, limit %0d", g, resume, RESUME_LIMIT));
    end
    $display("FIGURE switches %0d", reference.n_gap);
    $display("FIGURE resume_cycles %0d", resume_most);
    $display("FIGURE cycles %0d", reference.n_obs);
  endtask

  // loop tracking against register reads: one update per interval

  function automatic void loop_sync(logic [31:0] values [8]);
    logic signed [47:0] error;
    loop_reset(loop_model);
    error = {values[4][15:0], values[3]};
    loop_model.error = error;
    loop_model.previous = values[2] - values[1];
    loop_model.updates = values[0][15:0];
    loop_model.reloads = values[0][31:16];
    loop_model.switch_count = values[7][19:16];
  endfunction

  // step in use from the last apply strobe, for the output reference
  task automatic track_step(logic [31:0] expected, bit compare);
    logic [31:0] step;
    int strobe;
    wait_interval(880, 1000);
    strobe = ((lane_cycle() / 1024) * 1024) + STEP_APPLY_CYCLE + 1;
    reg_read(ADDR_STEP_EFF, step);
    if (compare) expect_equal("STEP_EFF", step, expected);
    reference.add_event(EV_STEP, {32'(strobe), step});
  endtask
  int must_reload_misses = 0;

  // The request of interval cycle 0 toggles at the lane edge that ends the cycle and reaches clk_rx through a
  // two-flop synchronizer, where the registered rx_phase is captured as it arrives. RX_SNAP must therefore
  // have been sampled from the pin at the first or second rising clk_rx edge after the request edge.
  task automatic check_capture(int interval, logic [31:0] rx_word, string where);
    int index, cycle;
    real request, sampled;
    if (rx_increment == 0 || epoch_start < 0) return;
    index = epoch_start + 1024 * interval;
    if (index >= reference.n_obs || index >= MAX_OBS) return;
    cycle = rx_cycle_of(rx_word);
    checks++;
    if (cycle < 0) begin
      fail($sformatf("%s: RX_SNAP 0x%08x matches no driven rx_phase value", where, rx_word));
      return;
    end
    request = reference.obs_time[index] + (ctrl_shadow[0] ? period_dac_b : period_dac_a) / 2.0;
    sampled = rx_time[cycle] + period_rx / 2.0;
    if (sampled <= request || sampled > request + 2.0 * period_rx + 0.001)
      fail($sformatf("%s: RX_SNAP was on rx_phase at the clk_rx edge %0.3f ns after the request, not at the first or second edge",
                     where, sampled - request));
  endtask

  int reload_disagreements = 0;

  task automatic loop_interval(bit closed, string where, output logic [31:0] values [8]);
    logic [31:0] previous_updates;
    logic [127:0] error_bits;
    bit dut_reload, model_reload;
    int mode, interval;
    previous_updates = {16'(loop_model.reloads), 16'(loop_model.updates)};
    update_window();
    interval = lane_cycle() / 1024;
    read_loop(values);
    last_discarded = values[0][15:0] == previous_updates[15:0];
    checks++;
    if (values[0][15:0] != previous_updates[15:0] && values[0][15:0] != previous_updates[15:0] + 16'd1) begin
      fail($sformatf("%s: UPDATES moved from 0x%08x to 0x%08x in one interval", where, previous_updates, values[0]));
      loop_sync(values);
      return;
    end
    if (last_discarded) begin
      loop_model.reload_mark = 1'b1;
      $display("  %s: snapshot discarded", where);
      return;
    end
    check_capture(interval, values[2], where);
    dut_reload = values[0][31:16] != previous_updates[31:16];
    model_reload = loop_model.reload_mark || (values[7][19:16] != loop_model.switch_count) || !closed;
    mode = 0;
    // next to a build-out the snapshot may have been taken on either side of the re-seat
    if (splice_pending) begin
      mode = dut_reload ? 1 : 2;
      if (dut_reload) splice_pending = 1'b0;
    end else if (dut_reload != model_reload) begin
      reload_disagreements++;
      fail($sformatf("%s: update was %s, the reload rules (specification, section Update, and the interface, section Where requests meet) give %s", where,
                     pick(dut_reload, "a reload", "a normal update"), pick(model_reload, "a reload", "a normal update")));
      mode = dut_reload ? 1 : 2;
    end
    loop_update(loop_model, values[2], values[1], values[7][19:16], closed, gain_p_shadow[ctrl_shadow[0]],
                gain_i_shadow[ctrl_shadow[0]], ctrl_shadow[0] ? step_reduced_shadow : step_full_shadow, mode);
    if (mode == 2 && splice_pending) loop_model.reload_mark = 1'b1;
    compare_loop(where, values);
    error_bits = loop_model.error;
    checks++;
    if (error_bits[47] ? (-loop_model.error > (128'sd1 <<< 26)) : (loop_model.error > (128'sd1 <<< 26)))
      fail($sformatf("%s: |E| above 2^26 (E[31:0] 0x%08x), a phase step reached the loop", where, error_bits[31:0]));
  endtask

  localparam logic [21:0] TEST_GAIN_P = 22'h05_DB78;
  localparam logic [21:0] TEST_GAIN_I = 22'h09_81B7;

  task automatic run_loopclose();
    logic [31:0] values [8];
    bring_up(1'b1);
    rx_increment = rx_rate(STEP_RESET, 40.0);
    wait_running(2000);
    write_gains(1'b0, TEST_GAIN_P, TEST_GAIN_I);
    update_window();
    read_loop(values);
    loop_sync(values);
    for (int n = 0; n < 3; n++) begin
      loop_interval(1'b0, "open", values);
      expect_equal("ERR_LO while open", values[3], 32'h0);
      expect_equal("ERR_HI while open", values[4], 32'h0);
      expect_equal("INTEG while open", values[5], 32'h0);
      expect_equal("CORR while open", values[6], 32'h0);
    end
    // closing marks nothing, so the first update adds one interval of change to the zero error of the last
    // open update, as the reference's loop model computes it
    set_ctrl(CTRL_LOOP_EN);
    for (int n = 0; n < 8; n++) begin
      loop_interval(1'b1, $sformatf("closed %0d", n), values);
      if (n == 0 && values[3] == 32'h0) fail("the first update after closing shows no change of phase");
      track_step(loop_model.step_eff, 1'b1);
    end
    checks++;
    if (loop_model.step_eff == STEP_RESET) fail("the loop never moved the step");
    reference.check_outputs();
  endtask

  task automatic run_bosnap();
    logic [31:0] values [8];
    logic [31:0] earlier [8];
    int discarded, position;
    bring_up(1'b1);
    rx_increment = rx_rate(STEP_RESET, 0.0);
    wait_running(2000);
    set_ctrl(CTRL_LOOP_EN);
    next_interval(300, 600);
    read_loop(values);
    loop_sync(values);
    discarded = 0;
    for (int trial = 0; trial < 8; trial++) begin
      earlier = values;
      position = 990 + 5 * trial;
      if (position >= 1024) next_interval(position - 1024, position - 1021);
      else wait_interval(position, position + 3);
      reference.add_event(EV_BUILDOUT, 0);
      splice_pending = 1'b1;
      reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
      loop_interval(1'b1, $sformatf("build-out trial %0d, first", trial), values);
      if (last_discarded) discarded++;
      trial_discarded[n_trials] = last_discarded;
      trial_reload[n_trials] = !last_discarded && values[0][31:16] != earlier[0][31:16];
      n_trials++;
      loop_interval(1'b1, $sformatf("build-out trial %0d, second", trial), values);
      expect_equal("BO_COUNT per trial", values[7] & 32'hFFFF, (earlier[7] & 32'hFFFF) + 1);
      checks++;
      if (splice_pending) fail($sformatf("no reload in the two updates after build-out trial %0d", trial));
      splice_pending = 1'b0;
    end
    $display("  %0d of 8 snapshots were discarded by a build-out in flight", discarded);
    checks++;
    if (discarded == 0) fail("no snapshot in flight was discarded by a build-out");
    reference.check_outputs();
    check_discards(0);
  endtask

  // Build-outs by CTRL write and by reference switch with the loop closed, every interval read from before the
  // loop closes. After the run the take carries are found in the output, and NCO_SNAP, E, I, Q, STEP_EFF and the
  // reloads of every update are compared with the bench's replay of the NCO and the loop from the lane reset,
  // which is first checked against the model's vectors. bocarry_reduced runs at reduced rate with its own
  // nominal step and gains, and requests each build-out just before a snapshot.
  localparam int BOCARRY_TRIALS = 6;
  localparam bit BOCARRY_SWITCH [BOCARRY_TRIALS] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
  localparam logic [31:0] BOCARRY_STEP_REDUCED = 32'hD000_0000;
  localparam int BOCARRY_NEAR = 4;
  logic [31:0] bocarry_values [MAX_REPLAY][8];
  logic [31:0] bocarry_step [MAX_REPLAY];
  bit bocarry_closed [MAX_REPLAY];
  int bocarry_first = -1;
  int bocarry_last = -1;
  bit bocarry_reduced = 1'b0;
  int bocarry_switch_interval = -1;

  // The request of a trial comes after the update and well before the next snapshot at full rate, and 3 to 17
  // lane cycles before the next snapshot at reduced rate, where the take follows the request by about ten
  // cycles. The seed moves each request, so that seeds place the take carry at other phases of the accumulator.
  function automatic int bocarry_position(int trial);
    if (bocarry_reduced) return 1007 + 2 * trial + int'(seed % 5);
    return 640 + 19 * trial + int'(seed % 10);
  endfunction

  task automatic bocarry_request(int trial);
    int position;
    position = bocarry_position(trial);
    checks++;
    if (lane_cycle() % 1024 > position)
      fail($sformatf("bocarry trial %0d: registers read after interval cycle %0d", trial, position));
    wait_interval(position, position + 3);
    reference.add_event(EV_BUILDOUT, 0);
    if (BOCARRY_SWITCH[trial]) pulse_ref_switch(3);
    else reg_write(ADDR_CTRL, ctrl_shadow | CTRL_BUILDOUT);
  endtask

  task automatic bocarry_interval(int trial, bit close_loop = 1'b0);
    logic [31:0] values [8];
    int interval, strobe;
    update_window();
    interval = lane_cycle() / 1024;
    read_loop(values);
    if (interval >= MAX_REPLAY) begin
      fail($sformatf("bocarry: interval %0d beyond the replay's %0d", interval, MAX_REPLAY));
      return;
    end
    if (bocarry_first < 0) bocarry_first = interval;
    else if (interval != bocarry_last + 1) fail($sformatf("bocarry: interval %0d read after %0d", interval, bocarry_last));
    bocarry_last = interval;
    bocarry_values[interval] = values;
    bocarry_closed[interval] = ctrl_shadow[1];
    if (interval > bocarry_first && values[0][15:0] != bocarry_values[interval - 1][0][15:0])
      check_capture(interval, values[2], $sformatf("bocarry update %0d", interval));

    if (close_loop) set_ctrl(ctrl_shadow | CTRL_LOOP_EN);
    if (trial >= 0 && bocarry_position(trial) < 880) bocarry_request(trial);

    // the step in use after this interval's strobe, for the output reference as well
    wait_interval(880, 1000);
    strobe = interval * 1024 + STEP_APPLY_CYCLE + 1;
    reg_read(ADDR_STEP_EFF, bocarry_step[interval]);
    reference.add_event(EV_STEP, {32'(strobe), bocarry_step[interval]});

    if (trial >= 0 && bocarry_position(trial) >= 880) bocarry_request(trial);
  endtask

  task automatic run_bocarry(bit reduced);
    loop_replay replay;
    string vectors;
    logic [31:0] values [8];
    logic [127:0] error_bits, integ_bits;
    int with_carry, near, take, reseat, update, offset, snapshot;
    bit reload;

    replay = new();
    vectors = "tests/cases/bocarry_vectors.txt";
    void'($value$plusargs("bocarry_vectors=%s", vectors));
    replay.check_vectors(vectors);
    failures += replay.failures;

    bocarry_reduced = reduced;
    bring_up(1'b1);
    if (reduced) begin
      write_step(1'b1, BOCARRY_STEP_REDUCED);
      rx_increment = rx_rate(BOCARRY_STEP_REDUCED, 40.0, 1'b1);
    end else begin
      rx_increment = rx_rate(STEP_RESET, 40.0);
    end
    wait_running(2000);
    write_gains(reduced, TEST_GAIN_P, TEST_GAIN_I);

    // the switch must reach the lane side before the target of interval cycle 640, which then takes the
    // reduced nominal step to the strobe
    if (reduced) begin
      wait_interval(100, 300);
      bocarry_switch_interval = lane_cycle() / 1024;
      switch_rate(1'b1);
      checks++;
      if (lane_cycle() / 1024 != bocarry_switch_interval || lane_cycle() % 1024 >= STEP_TARGET_CYCLE - 20)
        fail($sformatf("bocarry: rate switch of interval %0d completed in lane cycle %0d", bocarry_switch_interval,
                       lane_cycle()));
      next_interval(0, 100);
    end

    bocarry_interval(-1);
    bocarry_interval(-1, 1'b1);
    for (int trial = 0; trial < BOCARRY_TRIALS; trial++) begin
      bocarry_interval(trial);
      bocarry_interval(-1);
    end
    bocarry_interval(-1);
    reference.check_outputs();
    checks++;
    if (reduced && bocarry_switch_interval >= bocarry_first)
      fail($sformatf("bocarry: rate switch in interval %0d, not before the first read in %0d", bocarry_switch_interval,
                     bocarry_first));

    // the replay from the lane reset: updates up to the first read count as not made, with the loop open, which
    // leaves the state of the lane reset, and the first one compared is the open update after that read
    replay = new();
    replay.gain_p = TEST_GAIN_P;
    replay.gain_i = TEST_GAIN_I;
    replay.n_update = bocarry_last + 1;
    for (int u = 0; u <= bocarry_last; u++) begin
      replay.kept[u] = u > bocarry_first && bocarry_values[u][0][15:0] != bocarry_values[u - 1][0][15:0];
      replay.closed[u] = u > bocarry_first && bocarry_closed[u];
      replay.rx_word[u] = bocarry_values[u][2];
      replay.switch_count[u] = bocarry_values[u][7][19:16];
      replay.nominal[u] = reduced && u >= bocarry_switch_interval ? BOCARRY_STEP_REDUCED : STEP_RESET;
    end
    replay.n_take = reference.n_take;
    for (int t = 0; t < reference.n_take; t++) replay.take_cycle[t] = reference.take_cycle[t];
    replay.run();
    failures += replay.failures;

    for (int u = bocarry_first + 1; u <= bocarry_last; u++) begin
      values = bocarry_values[u];
      error_bits = replay.after[u].error;
      integ_bits = replay.after[u].integ;
      expect_equal($sformatf("bocarry update %0d NCO_SNAP", u), values[1], replay.nco_snap[u]);
      expect_equal($sformatf("bocarry update %0d ERR_LO", u), values[3], error_bits[31:0]);
      expect_equal($sformatf("bocarry update %0d ERR_HI", u), values[4], {{16{error_bits[47]}}, error_bits[47:32]});
      expect_equal($sformatf("bocarry update %0d INTEG", u), values[5], integ_bits[79:48]);
      expect_equal($sformatf("bocarry update %0d CORR", u), values[6], replay.after[u].corr[31:0]);
      expect_equal($sformatf("bocarry update %0d STEP_EFF", u), bocarry_step[u], replay.step_used[u]);
      reload = values[0][31:16] != bocarry_values[u - 1][0][31:16];
      checks++;
      if (reload != replay.reload[u])
        fail($sformatf("bocarry update %0d: %s, the replay gives %s", u, pick(reload, "a reload", "no reload"),
                       pick(replay.reload[u], "a reload", "no reload")));
    end
    values = bocarry_values[bocarry_last];
    expect_equal("bocarry BO_COUNT against the takes found in the output", values[7] & 32'hFFFF, 32'(reference.n_take));
    expect_equal("bocarry switch count", (values[7] >> 16) & 32'hF, 32'(BOCARRY_SWITCH.sum() with (int'(item))));

    // Takes, the start-up one first. A re-seat in interval cycles 0 to 3 falls between the snapshot request and
    // its arrival and must discard that update, and one from cycle 104 comes before the next request and must
    // leave the next update.
    with_carry = 0;
    near = 0;
    for (int t = 0; t < reference.n_take; t++) begin
      take = reference.take_cycle[t];
      reseat = take + 1;
      update = take / 1024 + 1;
      while (update <= bocarry_last && !replay.kept[update]) update++;
      snapshot = (take + 512) / 1024;
      offset = take - 1024 * snapshot;
      if (t > 0) begin
        with_carry += int'(replay.carry_after[t]);
        if (offset >= -BOCARRY_NEAR && offset <= BOCARRY_NEAR) near++;
      end
      $display("  %s take in NCO cycle %0d (interval cycle %0d, %0d from the snapshot of update %0d), %s in the next cycle, NCO_SNAP 0x%08x at update %0d",
               pick(t == 0, "start-up", $sformatf("build-out %0d", t)), take, take % 1024, offset, snapshot,
               pick(replay.carry_after[t], "a carry", "no carry"),
               update <= bocarry_last ? bocarry_values[update][1] : 32'h0, update);
      update = reseat % 1024 < 104 ? reseat / 1024 : reseat / 1024 + 1;
      if (t == 0 || update <= bocarry_first || update > bocarry_last) continue;
      checks++;
      if (reseat % 1024 < 4 && replay.kept[update])
        fail($sformatf("bocarry: re-seat in interval cycle %0d, after the snapshot request, but update %0d was kept",
                       reseat % 1024, update));
      if (reseat % 1024 >= 104 && !replay.kept[update])
        fail($sformatf("bocarry: re-seat in interval cycle %0d, before the next snapshot request, but update %0d was discarded",
                       reseat % 1024, update));
    end
    $display("  %0d build-out takes, %0d of them with an NCO carry in the cycle after the take, %0d within %0d lane cycles of a snapshot",
             reference.n_take - 1, with_carry, near, BOCARRY_NEAR);
    checks++;
    if (reference.n_take - 1 < BOCARRY_TRIALS)
      fail($sformatf("bocarry: %0d takes found after the start-up, %0d requested", reference.n_take - 1, BOCARRY_TRIALS));
    checks++;
    if (with_carry == 0) fail("bocarry: no build-out take had an NCO carry in the cycle after it");
    checks++;
    if (reduced && near == 0) fail($sformatf("bocarry: no build-out take within %0d lane cycles of a snapshot", BOCARRY_NEAR));
  endtask

  task automatic run_rxfreeze();
    logic [31:0] values [8];
    logic [31:0] frozen, status;
    bring_up(1'b1);
    rx_increment = rx_rate(STEP_RESET, 60.0);
    wait_running(2000);
    write_gains(1'b0, TEST_GAIN_P, TEST_GAIN_I);
    update_window();
    read_loop(values);
    loop_sync(values);
    set_ctrl(CTRL_LOOP_EN);
    loop_model.reload_mark = 1'b1;
    for (int n = 0; n < 4; n++) begin
      loop_interval(1'b1, $sformatf("before freeze %0d", n), values);
      track_step(loop_model.step_eff, 1'b1);
    end
    frozen = loop_model.step_eff;
    checks++;
    if (frozen == STEP_RESET) fail("the loop never moved the step before the freeze");

    // receive reset across the snapshot request of interval cycle 0
    wait_interval(1010, 1015);
    rst_rx_n = 1'b0;
    #12.0;
    rst_rx_n = 1'b1;
    loop_model.reload_mark = 1'b1;
    reg_read(ADDR_STATUS, status);
    expect_equal("STATUS.frozen after a clk_rx reset", status & STATUS_FROZEN, STATUS_FROZEN);
    reg_expect(ADDR_RX_STATUS, 32'hF, 32'h0);
    loop_interval(1'b1, "across the freeze", values);
    checks++;
    if (!last_discarded) fail("the snapshot in flight across a clk_rx reset was not discarded");
    track_step(frozen, 1'b1);
    for (int n = 0; n < 3; n++) begin
      loop_interval(1'b1, $sformatf("after freeze %0d", n), values);
      if (n == 0) expect_equal("ERR_LO at the reload after a clk_rx reset", values[3], 32'h0);
      track_step(loop_model.step_eff, 1'b1);
    end
    reg_expect(ADDR_BO_COUNT, 32'hFFFF, values[7] & 32'hFFFF);
    reference.check_outputs();
  endtask

  // STEP_EFF in interval cycles 800 to 900, after the strobe of cycle 768
  task automatic expect_step_after_strobe(logic [31:0] expected, string where);
    logic [31:0] step;
    wait_interval(800, 900);
    reg_read(ADDR_STEP_EFF, step);
    expect_equal($sformatf("rxrate: STEP_EFF %s", where), step, expected);
  endtask

  // A rate write and a STEP_REDUCED write while rst_rx_n is held. Both land in interval cycles 300 to 400,
  // ahead of the target of cycle 640, so each must reach the step at that interval's strobe. With the loop
  // closed, the target adds the correction that the freeze holds, which the bench has from the last update.
  localparam logic [31:0] RXRATE_FULL = 32'hE666_6666;
  localparam logic [31:0] RXRATE_REDUCED = 32'hCDAB_CCD3;
  localparam logic [31:0] RXRATE_NEW = 32'hD288_1C77;

  task automatic run_rxrate(bit closed);
    logic [31:0] values [8];
    logic [31:0] status;
    logic signed [127:0] held;
    bring_up(1'b1);
    rx_increment = rx_rate(RXRATE_FULL, 60.0);
    wait_running(2000);
    write_step(1'b0, RXRATE_FULL);
    write_step(1'b1, RXRATE_REDUCED);
    held = 0;
    if (closed) begin
      write_gains(1'b0, TEST_GAIN_P, TEST_GAIN_I);
      update_window();
      read_loop(values);
      loop_sync(values);
      set_ctrl(CTRL_LOOP_EN);
      loop_model.reload_mark = 1'b1;
      for (int n = 0; n < 4; n++) begin
        loop_interval(1'b1, $sformatf("rxrate before the receive reset %0d", n), values);
        track_step(loop_model.step_eff, 1'b1);
      end

      // the last update before the reset, whose target the strobe of its interval applies
      loop_interval(1'b1, "rxrate before the receive reset", values);
      schedule_step(loop_model.step_eff);
      held = loop_model.corr;
      checks++;
      if (held == 0) fail("rxrate: the loop held no correction before the receive reset");
    end else begin
      next_interval(300, 600);
    end

    // receive reset held from after the update over the next strobes
    rst_rx_n = 1'b0;
    next_interval(300, 400);
    reg_read(ADDR_STATUS, status);
    expect_equal("rxrate: STATUS.frozen while rst_rx_n is held", status & STATUS_FROZEN, STATUS_FROZEN);

    wait_interval(300, 400);
    switch_rate(1'b1);
    schedule_step(step_target(RXRATE_REDUCED, held));
    rx_increment = rx_rate(RXRATE_NEW, 60.0, 1'b1);
    expect_step_after_strobe(step_target(RXRATE_REDUCED, held), "at the strobe after the rate write");
    next_interval(800, 900);
    expect_step_after_strobe(step_target(RXRATE_REDUCED, held), "one interval later");

    next_interval(300, 400);
    write_step(1'b1, RXRATE_NEW);
    schedule_step(step_target(RXRATE_NEW, held));
    expect_step_after_strobe(step_target(RXRATE_NEW, held), "at the strobe after the STEP_REDUCED write");

    // released after the strobe: the first update is a reload, and the target follows it
    wait_interval(950, 1000);
    rst_rx_n = 1'b1;
    if (closed) begin
      loop_model.reload_mark = 1'b1;
      loop_interval(1'b1, "rxrate after the receive reset", values);
      expect_step_after_strobe(loop_model.step_eff, "after the first update after the release");
      schedule_step(loop_model.step_eff);
    end else begin
      next_interval(800, 900);
      expect_step_after_strobe(RXRATE_NEW, "after the first update after the release");
    end
    wait_lane_cycles(400);
    reference.check_outputs();
  endtask

  // loop vectors of the model, one update per interval, no host traffic
  localparam int MAX_UPDATES = 128;
  int loop_updates = 70;

  task automatic run_loop();
    int file, count, closed_from, fields, index;
    string line;
    logic [31:0] rx_word [MAX_UPDATES];
    logic [47:0] error_word [MAX_UPDATES];
    logic [31:0] integ_word [MAX_UPDATES];
    logic [31:0] corr_word [MAX_UPDATES];
    logic [31:0] step_word [MAX_UPDATES];
    int lock_bit [MAX_UPDATES];
    logic [31:0] gain_p, gain_i, value, status;
    logic [31:0] values [8];
    longint unsigned acc, sum, step;
    int words, cycle;
    logic [31:0] nco_word;

    file = $fopen("tests/cases/loop_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/loop_vectors.txt");
      return;
    end
    count = 0;
    closed_from = -1;
    gain_p = 32'hFFFF_FFFF;
    gain_i = 32'hFFFF_FFFF;
    while (!$feof(file) && count < MAX_UPDATES) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2) continue;
      if (line.substr(0, 1) == "//") begin
        for (int i = 0; i + 14 < line.len(); i++) begin
          if (line.substr(i, i + 13) == "GAIN_P_FULL 0x") void'($sscanf(line.substr(i + 14, line.len() - 1), "%h", gain_p));
          if (line.substr(i, i + 13) == "GAIN_I_FULL 0x") void'($sscanf(line.substr(i + 14, line.len() - 1), "%h", gain_i));
          if (line.substr(i, i + 13) == "closed from up")
            void'($sscanf(line.substr(i + 19, line.len() - 1), "%d", closed_from));
        end
        continue;
      end
      fields = $sscanf(line, "%d %h %h %h %h %h %d", index, rx_word[count], error_word[count], integ_word[count],
                       corr_word[count], step_word[count], lock_bit[count]);
      if (fields != 7 || index != count) begin
        fail($sformatf("unparsed line in tests/cases/loop_vectors.txt: %s", line));
        continue;
      end
      count++;
    end
    $fclose(file);
    if (count < 64 || closed_from < 0 || gain_p == 32'hFFFF_FFFF || gain_i == 32'hFFFF_FFFF) begin
      fail($sformatf("loop vectors incomplete: %0d updates, closed from %0d", count, closed_from));
      return;
    end
    if (loop_updates > count) loop_updates = count;
    $display("  loop vectors: %0d updates, gains 0x%06x 0x%06x, closed from update %0d, %0d run", count, gain_p, gain_i,
             closed_from, loop_updates);

    rx_increment = 0;
    rx_accumulator = {rx_word[0], 32'h0};
    bring_up(1'b0);
    write_gains(1'b0, gain_p[21:0], gain_i[21:0]);

    acc = 0;
    words = 0;
    step = STEP_RESET;
    cycle = 0;
    for (int u = 0; u < loop_updates; u++) begin
      update_window();
      read_loop(values);
      reg_read(ADDR_STATUS, status);
      if (u + 1 < count) rx_accumulator = {rx_word[u + 1], 32'h0};
      if (u == closed_from - 1) set_ctrl(CTRL_LOOP_EN);

      // bench NCO up to the snapshot cycle of this update
      while (cycle < 1024 * u) begin
        if (cycle % 1024 == STEP_APPLY_CYCLE + 1) step = step_word[cycle / 1024];
        sum = acc + 32 * step;
        words += int'(sum[37]);
        acc = sum & ((64'd1 << 37) - 1);
        cycle++;
      end
      if (cycle % 1024 == STEP_APPLY_CYCLE + 1) step = step_word[cycle / 1024];
      nco_word = {11'(words), acc[36:16]};

      expect_equal($sformatf("update %0d NCO_SNAP", u), values[1], nco_word);
      expect_equal($sformatf("update %0d RX_SNAP", u), values[2], rx_word[u]);
      expect_equal($sformatf("update %0d ERR_LO", u), values[3], error_word[u][31:0]);
      expect_equal($sformatf("update %0d ERR_HI", u), values[4], {{16{error_word[u][47]}}, error_word[u][47:32]});
      expect_equal($sformatf("update %0d INTEG", u), values[5], integ_word[u]);
      expect_equal($sformatf("update %0d CORR", u), values[6], corr_word[u]);
      expect_equal($sformatf("update %0d UPDATES[15:0]", u), values[0] & 32'hFFFF, 32'(u + 1));
      expect_equal($sformatf("update %0d STATUS.lock", u), status & STATUS_LOCK, 32'(lock_bit[u]));
      wait_interval(880, 1000);
      reg_read(ADDR_STEP_EFF, value);
      expect_equal($sformatf("update %0d STEP_EFF", u), value, step_word[u]);
    end
    check_windup_limit();
  endtask

  // Anti-windup at the limit L. With the loop just closed, I = 0 and P + J = L exactly for E = 2^28, sp = 1,
  // mp = 0xFFFF and mi = 0x8000, which is not above L, so I takes J. The next update puts P + I + J above L
  // with J > 0, so I holds. The receive phase is set so that each interval changes D by 2^28.
  localparam logic [21:0] WINDUP_GAIN_P = 22'h01_FFFF;
  localparam logic [21:0] WINDUP_GAIN_I = 22'h00_8000;

  task automatic check_windup_limit();
    logic [31:0] values [8];
    logic [31:0] rx_word;
    logic signed [127:0] prop, incr, total, integ_before;
    logic [127:0] integ_bits;
    real advance;
    next_interval(300, 600);
    set_ctrl(32'h0);
    write_gains(1'b0, WINDUP_GAIN_P, WINDUP_GAIN_I);
    update_window();
    update_window();
    read_loop(values);
    loop_sync(values);
    for (int trial = 0; trial < 2; trial++) begin
      // a whole interval at the nominal step advances N by exactly S / 2, since S is even; after the first
      // trial the step moves at the strobe, so the advance is only near 2^28 there
      if (trial == 0) advance = real'(STEP_RESET) / 2.0;
      else advance = (real'(STEP_APPLY_CYCLE + 1) * real'(STEP_RESET) + real'(1023 - STEP_APPLY_CYCLE) * real'(loop_model.step_eff)) / 2048.0;
      rx_word = values[2] + 32'(longint'(advance)) + 32'h1000_0000;
      rx_accumulator = {rx_word, 32'h0};
      if (trial == 0) set_ctrl(CTRL_LOOP_EN);
      update_window();
      read_loop(values);
      integ_before = loop_model.integ;
      loop_update(loop_model, values[2], values[1], values[7][19:16], 1'b1, WINDUP_GAIN_P, WINDUP_GAIN_I, STEP_RESET, 0);
      prop = (loop_model.error * 128'(WINDUP_GAIN_P[15:0]) * (128'sd1 <<< P_GAIN_LIFT)) >>> WINDUP_GAIN_P[21:16];
      incr = (loop_model.error * 128'(WINDUP_GAIN_I[15:0]) * (128'sd1 <<< I_GAIN_LIFT)) >>> WINDUP_GAIN_I[21:16];
      total = prop + integ_before + incr;
      integ_bits = loop_model.integ;
      $display("  windup trial %0d: E 0x%0h, P + I + J - L = %0d, I[79:48] 0x%08x", trial, loop_model.error,
               total - LOOP_LIMIT, integ_bits[79:48]);
      checks++;
      if (trial == 0 && total != LOOP_LIMIT) fail("windup trial 0 did not put P + I + J at L");
      if (trial == 1 && !(total > LOOP_LIMIT && incr > 0)) fail("windup trial 1 did not put P + I + J above L");
      compare_loop($sformatf("windup trial %0d", trial), values);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    reference.seed = seed;
    reference.host_period = period_host;
    void'($value$plusargs("dump_from=%d", reference.dump_from));
    void'($value$plusargs("dump_count=%d", reference.dump_count));
    $display("run %s, seed %0d, clk_dac_a period %0.5f ns, FARROW_ORDER %0d", test_name, seed, period_dac_a, FARROW_ORDER);
    reference.self_check();
    if (!(test_name inside {"workload", "reduced", "resets", "buildout", "underflow", "ahb", "loop", "latency",
                            "switchpend", "bomax",
                            "rateswitch", "loopclose", "bosnap", "bocarry", "bocarry_reduced", "rxfreeze", "switch20",
                            "merged", "bopending",
                            "steplate", "w1c",
                            "ahbcut", "rxrate", "rxrate_closed"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  function automatic void finish_run();
    failures += reference.failures;
    $display("run %s: %0d checks, %0d failures, %0d lane cycles, %0d ns, ahb_hrdata checked in %0d clk_ahb cycles",
             test_name, checks, failures, reference.n_obs, int'($realtime), hrdata_cycles);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", failures, test_name);
    $finish;
  endfunction

  // one initial block a run keeps each run's code apart
  initial begin #0; if (test_name == "workload") begin run_workload(); finish_run(); end end
  initial begin #0; if (test_name == "reduced") begin run_reduced(); finish_run(); end end
  initial begin #0; if (test_name == "resets") begin run_resets(); finish_run(); end end
  initial begin #0; if (test_name == "buildout") begin run_buildout(); finish_run(); end end
  initial begin #0; if (test_name == "underflow") begin run_underflow(); finish_run(); end end
  initial begin #0; if (test_name == "ahb") begin run_ahb(); finish_run(); end end
  initial begin #0; if (test_name == "ahbcut") begin run_ahbcut(); finish_run(); end end
  initial begin #0; if (test_name == "loop") begin run_loop(); finish_run(); end end
  initial begin #0; if (test_name == "latency") begin run_latency(); finish_run(); end end
  initial begin #0; if (test_name == "switchpend") begin run_switchpend(); finish_run(); end end
  initial begin #0; if (test_name == "bomax") begin run_bomax(); finish_run(); end end
  initial begin #0; if (test_name == "rateswitch") begin run_rateswitch(); finish_run(); end end
  initial begin #0; if (test_name == "loopclose") begin run_loopclose(); finish_run(); end end
  initial begin #0; if (test_name == "bosnap") begin run_bosnap(); finish_run(); end end
  initial begin #0; if (test_name == "bocarry") begin run_bocarry(1'b0); finish_run(); end end
  initial begin #0; if (test_name == "bocarry_reduced") begin run_bocarry(1'b1); finish_run(); end end
  initial begin #0; if (test_name == "rxfreeze") begin run_rxfreeze(); finish_run(); end end
  initial begin #0; if (test_name == "rxrate") begin run_rxrate(1'b0); finish_run(); end end
  initial begin #0; if (test_name == "rxrate_closed") begin run_rxrate(1'b1); finish_run(); end end
  initial begin #0; if (test_name == "switch20") begin run_switch20(); finish_run(); end end
  initial begin #0; if (test_name == "merged") begin run_merged(); finish_run(); end end
  initial begin #0; if (test_name == "bopending") begin run_bopending(); finish_run(); end end
  initial begin #0; if (test_name == "steplate") begin run_steplate(); finish_run(); end end
  initial begin #0; if (test_name == "w1c") begin run_w1c(); finish_run(); end end

endmodule

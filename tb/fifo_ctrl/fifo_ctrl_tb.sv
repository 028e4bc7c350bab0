`timescale 1ps / 1fs

module fifo_ctrl_tb;
  import txrs_pkg::*;

  localparam int P = FIFO_PTR_BITS;
  localparam real LANE_PERIOD = 740.74;
  localparam real HOST_PERIOD = 714.28;
  localparam real JITTER = 0.02;
  localparam int SHOWN = 5;
  localparam int WINDOW = 48;

  typedef logic [P-1:0] pointer_t;
  typedef enum int {HOST_STOP, HOST_FREE, HOST_LEVEL} host_mode_t;
  typedef enum int {CLEAR_NONE, CLEAR_LONE, CLEAR_LONE_PAIR, CLEAR_PAIR} clear_plan_t;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t code);
    pointer_t value;
    value[P-1] = code[P-1];
    for (int i = P - 2; i >= 0; i--) value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

  // words from b forward to a
  function automatic int ahead(pointer_t a, pointer_t b);
    pointer_t distance;
    distance = a - b;
    return int'(distance);
  endfunction

  // random streams, one for each use, so that every simulator draws the same run from a seed
  int unsigned seed = 1;
  int depth_override = 0;
  int unsigned lane_random = 1;
  int unsigned host_random = 1;
  int unsigned case_random = 1;

  function automatic int draw(int span);
    case_random = xorshift(case_random);
    return int'(case_random % span);
  endfunction

  // dut

  logic clk = 1'b0;
  logic clk_host = 1'b0;
  logic host_rst_n = 1'b0;
  logic lane_rst_host_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic host_rst_lane_n = 1'b0;
  logic write_enable = 1'b0;
  logic carry = 1'b0;
  logic bo_request = 1'b0;
  logic switch_event = 1'b0;
  logic underflow_clear = 1'b0;
  logic [6:0] depth = BO_DEPTH_RESET;

  logic [LANES-1:0][FIFO_ADDR_BITS-1:0] write_address;
  logic space_next;
  logic [P-1:0] host_fill;
  logic readable_next;
  logic take_next;
  logic [FIFO_ADDR_BITS-1:0] reseat_address;
  logic buildout_taken;
  logic realign_mark;
  logic [P-1:0] st_fill;
  logic st_running;
  logic st_underflow;
  logic st_bo_pending;
  logic [15:0] st_bo_count;

  fifo_ctrl dut (
    .clk_host(clk_host),
    .host_rst_n(host_rst_n),
    .lane_rst_host_n(lane_rst_host_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .space_next(space_next),
    .host_fill(host_fill),
    .clk(clk),
    .lane_rst_n(lane_rst_n),
    .host_rst_lane_n(host_rst_lane_n),
    .carry(carry),
    .bo_request(bo_request),
    .switch_event(switch_event),
    .underflow_clear(underflow_clear),
    .cfg_bo_depth(depth),
    .readable_next(readable_next),
    .take_next(take_next),
    .reseat_address(reseat_address),
    .buildout_taken(buildout_taken),
    .realign_mark(realign_mark),
    .st_fill(st_fill),
    .st_running(st_running),
    .st_underflow(st_underflow),
    .st_bo_pending(st_bo_pending),
    .st_bo_count(st_bo_count)
  );

  // failures

  int failures = 0;
  int failures_by_check[string];
  int lane_cycle = 0;

  function automatic void fail(string check, string message);
    failures++;
    if (!failures_by_check.exists(check)) failures_by_check[check] = 0;
    failures_by_check[check]++;
    if (failures_by_check[check] <= SHOWN) begin
      $display("FAIL %s: %s (lane cycle %0d, %.3f ns)", check, message, lane_cycle, $realtime / 1000.0);
    end
  endfunction

  function automatic void compare(string name, int actual, int expected);
    if (actual != expected) begin
      fail("reference", $sformatf("%s is %0d, expected %0d", name, actual, expected));
    end
  endfunction

  // Synchronizer bits of the design, reported by a watcher bound into every sync_bit, so that the crossing
  // checks find each Gray bus that clk_host synchronizes without knowing its name. A bus is the set of bits in
  // one generate block, and it counts as crossing into clk_host once its bits have had eight clock edges each
  // and clk_host was high at every one.
  localparam int MAX_BUSES = 8;

  int bus_number [string];
  string bus_name [MAX_BUSES];
  int buses = 0;
  int bus_bits [MAX_BUSES];
  int bus_edges [MAX_BUSES];
  int bus_off_host [MAX_BUSES];
  pointer_t bus_in [MAX_BUSES];
  pointer_t bus_out [MAX_BUSES];
  pointer_t last_bus_in [MAX_BUSES];
  pointer_t last_bus_out [MAX_BUSES];

  function automatic int add_sync_bit(string path);
    string block;
    int index = 0;
    int cut = -1;
    int dots = 0;
    int bus;

    // the watcher's path ends in .u_sync.watch, below the generate block and its index
    for (int i = path.len() - 1; i >= 0 && dots < 2; i--) begin
      if (path[i] == ".") begin
        dots++;
        cut = i;
      end
    end
    block = path.substr(0, cut - 1);
    for (int i = block.len() - 1; i >= 0; i--) begin
      if (block[i] == "[") begin
        index = block.substr(i + 1, block.len() - 2).atoi();
        block = block.substr(0, i - 1);
        break;
      end
    end
    if (!bus_number.exists(block)) begin
      if (buses == MAX_BUSES || index >= P) begin
        fail("gray_step", $sformatf("synchronizer %s not taken into the crossing checks", path));
        return -1;
      end
      bus_number[block] = buses;
      bus_name[buses] = block;
      bus_bits[buses] = 0;
      bus_edges[buses] = 0;
      bus_off_host[buses] = 0;
      bus_in[buses] = '0;
      bus_out[buses] = '0;
      last_bus_in[buses] = '0;
      last_bus_out[buses] = '0;
      buses++;
    end
    bus = bus_number[block];
    bus_bits[bus]++;
    return bus * P + index;
  endfunction

  function automatic void sync_input(int id, logic value);
    if (id >= 0) bus_in[id / P][id % P] = value;
  endfunction

  function automatic void sync_output(int id, logic value);
    if (id >= 0) bus_out[id / P][id % P] = value;
  endfunction

  function automatic void sync_edge(int id);
    if (id < 0) return;
    bus_edges[id / P]++;
    if (clk_host !== 1'b1) bus_off_host[id / P]++;
  endfunction

  function automatic bit host_bus(int bus);
    return bus_bits[bus] == P && bus_edges[bus] >= 8 * P && bus_off_host[bus] == 0;
  endfunction

  // the read pointer as the host side receives it: the sum of the codes that cross
  function automatic pointer_t crossing_copy();
    pointer_t sum = '0;
    for (int bus = 0; bus < buses; bus++) if (host_bus(bus)) sum += from_gray(bus_in[bus]);
    return sum;
  endfunction

  function automatic int host_buses();
    int count = 0;
    for (int bus = 0; bus < buses; bus++) count += int'(host_bus(bus));
    return count;
  endfunction

  // clocks, each half period drawn within 2% of nominal

  task automatic run_lane_clock();
    forever begin
      lane_random = xorshift(lane_random);
      #(LANE_PERIOD / 2.0 * (1.0 + JITTER * (real'(lane_random % 2001) / 1000.0 - 1.0)));
      clk = ~clk;
    end
  endtask

  task automatic run_host_clock();
    forever begin
      host_random = xorshift(host_random);
      #(HOST_PERIOD / 2.0 * (1.0 + JITTER * (real'(host_random % 2001) / 1000.0 - 1.0)));
      clk_host = ~clk_host;
    end
  endtask

  // host side: the ingress registers ahead of write_enable, and the bench's own write pointer

  host_mode_t host_mode = HOST_STOP;
  int host_level = 0;
  logic host_ready = 1'b0;
  logic write_clear_n = 1'b0;
  pointer_t write_pointer = '0;
  int host_quiet = 0;
  int host_cycles_checked = 0;
  bit first_write_due = 1'b0;
  int lane_quiet = 0;
  pointer_t write_pointer_before = '0;
  pointer_t host_copy_seen = '0;

  always @(posedge clk_host) begin
    logic host_valid;
    int content;

    // in level mode the host keeps its words, written or on the way, a set number ahead of the read pointer
    content = ahead(write_pointer + pointer_t'(write_enable), dut.read_pointer);
    case (host_mode)
      HOST_STOP: host_valid = 1'b0;
      HOST_FREE: host_valid = 1'b1;
      default: host_valid = content < host_level;
    endcase

    if (!host_rst_n) begin
      host_ready <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      host_ready <= lane_rst_host_n && space_next;
      write_enable <= host_valid && host_ready;
    end
    write_clear_n <= host_rst_n && lane_rst_host_n;
    write_pointer <= write_clear_n ? write_pointer + pointer_t'(write_enable) : '0;

    // every write goes to the bench's write pointer, and the first one after a reset of case 7 to address 0
    if (write_enable) begin
      for (int bank = 0; bank < LANES; bank++) begin
        if (write_address[bank] != write_pointer[FIFO_ADDR_BITS-1:0]) begin
          fail("write_address", $sformatf("bank %0d writes at address %0d, the write pointer is %0d", bank,
               write_address[bank], write_pointer));
        end
      end
      if (first_write_due && write_address[0] != '0) begin
        fail("c7_access", $sformatf("first word after the reset written at address %0d, not 0", write_address[0]));
      end
      first_write_due = 1'b0;
    end

    // the host's copy of the read pointer as host_fill shows it, one edge after it was used
    host_copy_seen = write_pointer_before - host_fill;
    write_pointer_before = write_pointer;

    // pointer crossing as clk_host receives it, on every synchronized bus
    if (host_quiet >= 2) begin
      host_cycles_checked++;
      for (int bus = 0; bus < buses; bus++) begin
        if (!host_bus(bus)) continue;
        if ($countones(bus_out[bus] ^ last_bus_out[bus]) > 1) begin
          fail("host_gray_step", $sformatf("code of %s at clk_host went from %b to %b", bus_name[bus],
               last_bus_out[bus], bus_out[bus]));
        end
        if (ahead(from_gray(bus_out[bus]), from_gray(last_bus_out[bus])) > 1) begin
          fail("host_step", $sformatf("copy of %s at clk_host went from %0d to %0d", bus_name[bus],
               from_gray(last_bus_out[bus]), from_gray(bus_out[bus])));
        end
      end
      if (ahead(write_pointer, dut.read_pointer_host) > 128) begin
        fail("host_fill", $sformatf("write pointer %0d minus the host's copy of the read pointer %0d is %0d, outside 0..128",
             write_pointer, dut.read_pointer_host, ahead(write_pointer, dut.read_pointer_host)));
      end
      if (host_quiet >= 3 && lane_quiet >= 4 && ahead(dut.read_pointer, host_copy_seen) > 128) begin
        fail("host_behind_read", $sformatf("host_fill %0d puts the host's copy of the read pointer at %0d, ahead of the read pointer %0d",
             host_fill, host_copy_seen, dut.read_pointer));
      end
    end
    for (int bus = 0; bus < buses; bus++) last_bus_out[bus] = bus_out[bus];
    host_quiet = (host_rst_n && lane_rst_host_n && write_clear_n) ? host_quiet + 1 : 0;
  end

  // lane side: reference of the read side, assertions and stimulus

  logic r_readable = 1'b0;
  logic r_armed = 1'b0;
  logic r_running = 1'b0;
  logic r_pending = 1'b0;
  pointer_t r_read = '0;
  logic r_underflow = 1'b0;
  logic [15:0] r_count = '0;
  logic r_realign_pending = 1'b1;
  logic r_realign = 1'b0;

  // the lane cycle that has just ended
  logic s_carry, s_request, s_switch, s_clear;
  logic s_readable, s_armed, s_running, s_pending, s_underflow, s_realign, s_taken;
  pointer_t s_write_lane, s_read, s_copy, s_pointer, s_gray;
  logic [15:0] s_count;
  logic c_read, c_take, c_underflow;
  logic e_pending, e_running;
  int c_found;
  int c_depth;
  pointer_t c_target;

  pointer_t prev_write_lane = '0;
  pointer_t prev_read = '0;
  pointer_t prev_copy = '0;
  logic [6:0] prev_depth = BO_DEPTH_RESET;
  pointer_t last_word = '0;
  logic have_word = 1'b0;
  int lane_cycles_checked = 0;
  int takes = 0;

  int unsigned step = 45000;
  int unsigned phase = 0;
  logic request_plan = 1'b0;
  logic switch_plan = 1'b0;
  clear_plan_t clear_plan = CLEAR_NONE;
  int lone_clear_cycle = -1;
  int pair_clear_cycle = -1;
  event cycle_done;

  always @(posedge clk) begin
    logic read_side;
    logic running_next;
    logic pending_next;
    pointer_t fill_after;
    logic next_carry;
    logic next_clear;
    int unsigned sum;

    lane_cycle++;
    s_carry = carry;
    s_request = bo_request;
    s_switch = switch_event;
    s_clear = underflow_clear;
    s_write_lane = dut.write_pointer_lane;
    s_read = dut.read_pointer;
    s_copy = crossing_copy();
    s_pointer = dut.crossing_pointer;
    s_gray = dut.crossing_gray;
    s_readable = dut.readable;
    s_armed = dut.take_armed;
    s_running = st_running;
    s_pending = st_bo_pending;
    s_underflow = st_underflow;
    s_count = st_bo_count;
    s_realign = realign_mark;
    s_taken = buildout_taken;
    read_side = lane_rst_n && host_rst_lane_n;

    // reference, then its state taken from the design so that one fault is reported once
    if (lane_cycle > 2) begin
      compare("readable", int'(s_readable), int'(r_readable));
      compare("take_armed", int'(s_armed), int'(r_armed));
      compare("running", int'(s_running), int'(r_running));
      compare("pending", int'(s_pending), int'(r_pending));
      compare("read_pointer", int'(s_read), int'(r_read));
      compare("st_underflow", int'(s_underflow), int'(r_underflow));
      compare("st_bo_count", int'(s_count), int'(r_count));
      compare("realign_mark", int'(s_realign), int'(r_realign));
      compare("buildout_taken", int'(s_taken), int'(s_carry && s_armed));
    end
    r_readable = s_readable;
    r_armed = s_armed;
    r_running = s_running;
    r_pending = s_pending;
    r_read = s_read;
    r_underflow = s_underflow;
    r_count = s_count;
    r_realign = s_realign;

    e_pending = r_pending;
    e_running = r_running;
    c_read = s_carry && r_readable;
    c_take = s_carry && r_armed;
    c_underflow = s_carry && r_running && !r_readable;
    c_found = ahead(prev_write_lane, s_read);
    c_depth = int'(prev_depth);
    c_target = prev_write_lane - pointer_t'(prev_depth);
    if (c_take) takes++;

    // assertions of every lane cycle
    if (lane_quiet >= 4) begin
      lane_cycles_checked++;
      if (s_gray != to_gray(s_pointer)) begin
        fail("gray_step", $sformatf("crossing code %b is not the Gray code of the pointer copy %0d", s_gray, s_pointer));
      end
      for (int bus = 0; bus < buses; bus++) begin
        if (!host_bus(bus)) continue;
        if ($countones(bus_in[bus] ^ last_bus_in[bus]) > 1) begin
          fail("gray_step", $sformatf("code into %s went from %b to %b", bus_name[bus], last_bus_in[bus], bus_in[bus]));
        end
        if (ahead(from_gray(bus_in[bus]), from_gray(last_bus_in[bus])) > 1) begin
          fail("copy_follow", $sformatf("code into %s stepped from %0d to %0d", bus_name[bus],
               from_gray(last_bus_in[bus]), from_gray(bus_in[bus])));
        end
      end
      if (prev_copy == prev_read ? s_copy != prev_copy :
          ahead(s_copy, prev_copy) < 1 || ahead(s_copy, prev_copy) > ahead(prev_read, prev_copy)) begin
        fail("copy_follow", $sformatf("crossing copy went from %0d to %0d with the read pointer at %0d",
             prev_copy, s_copy, prev_read));
      end

      // after a re-seat the copy must close the gap by a word a cycle at least, whatever the step
      if (ahead(prev_read, prev_copy) >= 2 && ahead(prev_read, prev_copy) <= 128 && ahead(s_read, prev_read) <= 1 &&
          ahead(s_read, s_copy) > ahead(prev_read, prev_copy) - 1) begin
        fail("copy_close", $sformatf("crossing copy %0d words behind the read pointer, %0d the cycle before",
             ahead(s_read, s_copy), ahead(prev_read, prev_copy)));
      end
      if (ahead(s_read, s_copy) > 128) begin
        fail("copy_behind_read", $sformatf("crossing copy %0d is ahead of the read pointer %0d", s_copy, s_read));
      end
      if (ahead(write_pointer, s_copy) > 128) begin
        fail("copy_behind_write", $sformatf("write pointer %0d minus the crossing copy %0d is %0d, outside 0..128",
             write_pointer, s_copy, ahead(write_pointer, s_copy)));
      end
      if (ahead(s_read, prev_read) > 128 || (have_word && ahead(s_read, last_word) > 128)) begin
        fail("read_back", $sformatf("read pointer went from %0d to %0d, behind word %0d already read",
             prev_read, s_read, last_word));
      end
      if (ahead(write_pointer, s_read) > 128) begin
        fail("read_past_write", $sformatf("read pointer %0d passed the write pointer %0d", s_read, write_pointer));
      end
      if (c_read && (ahead(write_pointer, s_read) == 0 || ahead(write_pointer, s_read) > 128)) begin
        fail("word_read", $sformatf("carry read word %0d with the write pointer at %0d: not written or overwritten",
             s_read, write_pointer));
      end
    end
    if (!read_side) begin
      have_word = 1'b0;
    end else if (c_read) begin
      last_word = s_read;
      have_word = 1'b1;
    end

    // next state
    fill_after = s_write_lane - r_read - pointer_t'(c_read);
    running_next = r_running || c_take;
    pending_next = (r_pending || s_request || s_switch) && !c_take;
    if (!read_side) begin
      r_readable = 1'b0;
      r_armed = 1'b0;
      r_running = 1'b0;
      r_pending = 1'b0;
      r_read = '0;
    end else begin
      r_armed = (pending_next || !running_next) && fill_after >= pointer_t'(depth);
      r_readable = c_take || (running_next && fill_after != '0);
      r_read = c_take ? c_target : r_read + pointer_t'(c_read);
      r_running = running_next;
      r_pending = pending_next;
    end
    if (!lane_rst_n) begin
      r_underflow = 1'b0;
      r_count = '0;
      r_realign_pending = 1'b1;
      r_realign = 1'b0;
    end else begin
      r_underflow = c_underflow || (r_underflow && !s_clear);
      r_count = r_count + 16'(c_take);
      r_realign = s_carry && r_realign_pending;
      r_realign_pending = !host_rst_lane_n || c_take || (r_realign_pending && !s_carry);
    end

    prev_write_lane = s_write_lane;
    prev_read = s_read;
    prev_copy = s_copy;
    for (int bus = 0; bus < buses; bus++) last_bus_in[bus] = bus_in[bus];
    prev_depth = depth;
    lane_quiet = (lane_rst_n && host_rst_lane_n && host_rst_n && lane_rst_host_n && write_clear_n) ? lane_quiet + 1 : 0;

    // carry of an accumulator that steps by 0.5 to 0.95 words a cycle
    if (!lane_rst_n) begin
      phase = 0;
      next_carry = 1'b0;
    end else begin
      sum = phase + step;
      next_carry = sum >= 65536;
      phase = sum % 65536;
    end

    // STATUS.underflow writes: alone in a cycle without a carry, then with the next carry that underflows
    next_clear = 1'b0;
    if ((clear_plan == CLEAR_LONE || clear_plan == CLEAR_LONE_PAIR) && !next_carry && lane_rst_n) begin
      next_clear = 1'b1;
      lone_clear_cycle = lane_cycle + 1;
      clear_plan = clear_plan == CLEAR_LONE_PAIR ? CLEAR_PAIR : CLEAR_NONE;
    end else if (clear_plan == CLEAR_PAIR && next_carry && r_running && !r_readable) begin
      next_clear = 1'b1;
      pair_clear_cycle = lane_cycle + 1;
      clear_plan = CLEAR_NONE;
    end

    carry <= next_carry;
    underflow_clear <= next_clear;
    bo_request <= request_plan;
    switch_event <= switch_plan;
    request_plan = 1'b0;
    switch_plan = 1'b0;
    -> cycle_done;
  end

  // case helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_carries(int count);
    int seen = 0;
    while (seen < count) begin
      @(cycle_done);
      if (s_carry) seen++;
    end
  endtask

  // take rule of a pending or automatic build-out, at this carry
  function automatic void take_rule(string check);
    logic expected;
    if (!s_carry) return;
    expected = (e_pending || !e_running) && c_found >= c_depth;
    if (c_take && !expected) begin
      fail(check, $sformatf("take at a carry that found %0d words, BO_DEPTH %0d", c_found, c_depth));
    end
    if (!c_take && expected) begin
      fail(check, $sformatf("no take at a carry that found %0d words, BO_DEPTH %0d, %s", c_found, c_depth,
           e_running ? "build-out pending" : "not running"));
    end
  endfunction

  task automatic set_step();
    step = 32768 + draw(29500);
  endtask

  task automatic ensure_running(string check);
    if (s_running) return;
    host_mode = HOST_FREE;
    repeat (4000) begin
      @(cycle_done);
      if (s_running) return;
    end
    fail(check, "the lane side did not start running");
  endtask

  task automatic hold_level(int level, int carries);
    host_mode = HOST_LEVEL;
    host_level = level;
    wait_carries(carries);
  endtask

  task automatic begin_case(string id, string title, output int first);
    first = failures;
    $display("CASE %s: %s", id, title);
  endtask

  task automatic end_case(string id, int first, string note);
    if (failures == first) begin
      $display("CASE %s PASS: %s", id, note);
    end else begin
      $display("CASE %s FAIL: %0d failed checks", id, failures - first);
    end
  endtask

  // resets change at falling edges, away from the sampling edges
  task automatic pulse_reset(bit lane, bit host);
    fork
      begin
        @(negedge clk);
        if (lane) lane_rst_n = 1'b0;
        if (host) host_rst_lane_n = 1'b0;
        repeat (8) @(negedge clk);
        lane_rst_n = 1'b1;
        host_rst_lane_n = 1'b1;
      end
      begin
        @(negedge clk_host);
        if (lane) lane_rst_host_n = 1'b0;
        if (host) host_rst_n = 1'b0;
        repeat (8) @(negedge clk_host);
        lane_rst_host_n = 1'b1;
        host_rst_n = 1'b1;
      end
    join
    wait_cycles(2);
  endtask

  // case 6: automatic take while not running, after a reset

  task automatic case_idle_take(string id, string title);
    int first;
    int found = 0;
    int carries = 0;
    bit taken = 1'b0;
    pointer_t target;

    begin_case(id, title, first);
    set_step();
    host_mode = HOST_FREE;
    for (int cycle = 0; cycle < 4000 && !taken; cycle++) begin
      @(cycle_done);
      if (!s_carry || lane_quiet < 2) continue;
      carries++;
      if (c_read) begin
        fail("c6_idle", $sformatf("a carry read word %0d while the lane side was not running", s_read));
      end
      take_rule("c6_take");
      if (c_take) begin
        taken = 1'b1;
        found = c_found;
        target = c_target;
      end
    end
    if (!taken) begin
      fail("c6_take", $sformatf("no take in %0d carries after the reset", carries));
    end else begin
      @(cycle_done);
      if (s_read != target) begin
        fail("c6_reseat", $sformatf("re-seat to %0d, expected the write pointer of the cycle before minus BO_DEPTH, %0d",
             s_read, target));
      end
    end
    end_case(id, first, $sformatf("take at carry %0d after the reset, at a fill of %0d words, BO_DEPTH %0d",
             carries, found, depth));
  endtask

  // case 1: pending take at a fill of exactly BO_DEPTH while running, host matched to the reads

  task automatic case_exact_depth();
    int first;
    int attempt = 0;
    int carries = 0;
    int window = 0;
    int window_max = 0;
    int misses = 0;
    int raises = 0;
    bit taken = 1'b0;
    bit take_read = 1'b0;
    int take_found = 0;
    pointer_t take_word;
    pointer_t take_target;

    begin_case("1", "pending take at a lane-side fill of exactly BO_DEPTH while running", first);
    ensure_running("c1_take");
    set_step();

    // The host level rises by one word after each window in which no carry found BO_DEPTH words. Where the
    // fill at the carries wanders past BO_DEPTH in one step, the take is checked like any other and the case
    // is tried again.
    while (attempt < 6 && !(taken && take_found == int'(depth))) begin
      hold_level(int'(depth) - 6, 64);
      request_plan = 1'b1;
      wait_cycles(2);
      attempt++;
      carries = 0;
      window = 0;
      window_max = 0;
      misses = 0;
      raises = 0;
      taken = 1'b0;
      while (!taken && carries < 3000 && misses < 200) begin
        @(cycle_done);
        if (!s_carry) continue;
        carries++;
        take_rule("c1_take");
        if (c_take) begin
          taken = 1'b1;
          take_read = c_read;
          take_found = c_found;
          take_word = s_read;
          take_target = c_target;
        end else if (c_found >= int'(depth)) begin
          misses++;
        end
        if (c_found > window_max) window_max = c_found;
        window++;
        if (window == WINDOW) begin
          if (window_max < int'(depth)) begin
            host_level++;
            raises++;
          end
          window = 0;
          window_max = 0;
        end
      end
      if (!taken) break;
      if (!take_read) begin
        fail("c1_twice", "the take carry read nothing while running");
      end
      @(cycle_done);
      if (s_read != take_target) begin
        fail("c1_reseat", $sformatf("re-seat to %0d, expected the write pointer of the cycle before minus BO_DEPTH, %0d",
             s_read, take_target));
      end
    end

    if (!taken) begin
      fail("c1_take", $sformatf("no take in %0d carries while pending, %0d of them found BO_DEPTH (%0d) words or more",
           carries, misses, depth));
    end else if (take_found != int'(depth)) begin
      fail("c1_take", $sformatf("the fill was not held at BO_DEPTH in %0d attempts: the last take carry found %0d words",
           attempt, take_found));
    end else begin
      if (s_read != take_word) begin
        fail("c1_twice", $sformatf("re-seat to %0d, not onto word %0d that the take carry read", s_read, take_word));
      end
      while (!(s_carry && c_read)) @(cycle_done);
      if (s_read != take_word) begin
        fail("c1_twice", $sformatf("first read after the take is word %0d, not word %0d again", s_read, take_word));
      end
    end
    end_case("1", first, $sformatf("take at the first carry that found BO_DEPTH (%0d) words, attempt %0d after %0d carries and %0d level steps; word %0d read twice",
             depth, attempt, carries, raises, take_word));
  endtask

  // case 2: fill held at BO_DEPTH - 1, then one word more

  task automatic case_one_short();
    int first;
    int attempt = 0;
    int carries = 0;
    int window = 0;
    int window_max = 0;
    int held = 0;
    int stage = 0;
    int stage_windows = 0;
    bit taken = 1'b0;
    int take_found = 0;

    begin_case("2", "fill held at BO_DEPTH - 1 with a build-out pending, then one word more", first);
    ensure_running("c2_hold");
    set_step();

    // Stage 0 raises the host level until a carry finds BO_DEPTH - 1 words, stage 1 holds it there for two
    // windows, and stage 2 adds one word. The fill at the carries wanders by a word or two, so BO_DEPTH can
    // come early or be stepped over. Such a take is checked like any other, and the case is tried again.
    while (attempt < 6 && !(taken && held >= 8 && take_found == int'(depth))) begin
      hold_level(int'(depth) - 6 - 2 * attempt, 64);
      request_plan = 1'b1;
      wait_cycles(2);
      attempt++;
      carries = 0;
      window = 0;
      window_max = 0;
      held = 0;
      stage = 0;
      stage_windows = 0;
      taken = 1'b0;
      while (!taken && carries < 3000) begin
        @(cycle_done);
        if (!s_carry) continue;
        carries++;
        take_rule(c_found >= int'(depth) ? "c2_take" : "c2_hold");
        if (c_take) begin
          taken = 1'b1;
          take_found = c_found;
        end else if (c_found == int'(depth) - 1) begin
          held++;
        end
        if (c_found > window_max) window_max = c_found;
        window++;
      if (window == WINDOW) begin
          if (stage < 2 && window_max < int'(depth) - 1) begin
            host_level++;
          end else if (stage == 0) begin
            stage = 1;
          end else if (stage == 1) begin
            stage_windows++;
            if (stage_windows >= 2 && held >= 8) begin
              stage = 2;
              host_level++;
            end
          end
          window = 0;
          window_max = 0;
        end
      end
      if (!taken) break;
    end

    if (!taken) begin
      fail("c2_take", $sformatf("no take in %0d carries while pending, stage %0d", carries, stage));
    end else if (held < 8 || take_found != int'(depth)) begin
      fail("c2_hold", $sformatf("fill not held at BO_DEPTH - 1 and then raised by one word in %0d attempts", attempt));
    end
    end_case("2", first, $sformatf("no take at %0d carries that found BO_DEPTH - 1 (%0d) words, take at BO_DEPTH in stage %0d of attempt %0d",
             held, int'(depth) - 1, stage, attempt));
  endtask

  // case 3: underflow while a build-out is pending

  task automatic case_underflow_pending();
    int first;
    int zero_carries = 0;
    int cycles = 0;
    int carries = 0;
    int window = 0;
    int window_max = 0;
    int zero_cycle = -1;
    bit taken = 1'b0;
    int take_found = 0;

    begin_case("3", "underflow while a build-out is pending, then the host resumes", first);
    ensure_running("c3_underflow");
    set_step();
    host_mode = HOST_FREE;
    clear_plan = CLEAR_LONE;
    lone_clear_cycle = -1;
    while (lone_clear_cycle < 0 || lane_cycle <= lone_clear_cycle) @(cycle_done);

    host_mode = HOST_STOP;
    while (!(s_carry && c_found < int'(depth))) @(cycle_done);
    request_plan = 1'b1;
    wait_cycles(2);

    while (zero_carries < 24 && cycles < 4000) begin
      @(cycle_done);
      cycles++;
      if (lane_cycle == zero_cycle + 1 && !s_underflow) begin
        fail("c3_underflow", $sformatf("STATUS.underflow not set by the carry at zero fill in lane cycle %0d", zero_cycle));
      end
      if (!s_carry) continue;
      take_rule("c3_take");
      if (c_found == 0) begin
        if (c_read) fail("c3_zero", $sformatf("a carry read word %0d at a fill of zero", s_read));
        if (zero_carries == 0) begin
          zero_cycle = lane_cycle;
          if (s_underflow) fail("c3_underflow", "STATUS.underflow was set before the first underflow");
        end
        zero_carries++;
      end else if (!c_read) begin
        fail("c3_zero", $sformatf("a carry passed a zero word at a fill of %0d words", c_found));
      end
    end
    if (zero_carries < 24) fail("c3_zero", "the fill did not stay at zero for 24 carries");
    if (!s_underflow) fail("c3_underflow", "STATUS.underflow not set after the underflow");
    if (!s_pending) fail("c3_take", "the build-out was no longer pending after the underflow");

    host_level = int'(depth) - 8;
    host_mode = HOST_LEVEL;
    while (!taken && carries < 4000) begin
      @(cycle_done);
      if (!s_carry) continue;
      carries++;
      take_rule("c3_take");
      if (c_take) begin
        taken = 1'b1;
        take_found = c_found;
      end
      if (c_found > window_max) window_max = c_found;
      window++;
      if (window == WINDOW / 2) begin
        if (window_max < int'(depth)) host_level++;
        window = 0;
        window_max = 0;
      end
    end
    if (!taken) fail("c3_take", $sformatf("no take in %0d carries after the host resumed", carries));
    wait_cycles(4);
    if (!s_underflow) fail("c3_underflow", "STATUS.underflow cleared without a write");
    end_case("3", first, $sformatf("%0d zero words with STATUS.underflow set, take at a fill of %0d words, BO_DEPTH %0d",
             zero_carries, take_found, depth));
  endtask

  // case 4: CTRL build-out, switch event and another request merged into one take

  task automatic case_merged();
    int first;
    int takes_before;
    int carries = 0;
    logic [15:0] count_before;

    begin_case("4", "CTRL build-out, switch event and a second request, merged", first);
    ensure_running("c4_one");
    set_step();
    hold_level(int'(depth) - 8, 64);
    takes_before = takes;
    count_before = s_count;
    request_plan = 1'b1;
    wait_cycles(6);
    if (!s_pending) fail("c4_one", "CTRL build-out request not pending");
    switch_plan = 1'b1;
    wait_cycles(9);
    request_plan = 1'b1;
    wait_cycles(6);
    if (takes != takes_before) fail("c4_one", "take before the fill reached BO_DEPTH");

    host_level = int'(depth) + 4;
    while (takes == takes_before && carries < 2000) begin
      @(cycle_done);
      if (!s_carry) continue;
      carries++;
      take_rule("c4_one");
    end
    wait_carries(300);
    if (takes - takes_before != 1) fail("c4_one", $sformatf("%0d takes for three merged requests", takes - takes_before));
    if (s_count != count_before + 16'd1) begin
      fail("c4_one", $sformatf("st_bo_count went from %0d to %0d", count_before, s_count));
    end
    if (s_pending) fail("c4_one", "a build-out still pending after the take");
    end_case("4", first, $sformatf("one take, st_bo_count %0d to %0d", count_before, s_count));
  endtask

  // case 5: STATUS.underflow written with 1 alone, then in the cycle of a new underflow

  task automatic case_clear();
    int first;
    int cycles = 0;

    begin_case("5", "write of 1 to STATUS.underflow alone, then in the cycle of a new underflow", first);
    ensure_running("c5_coincident");
    set_step();
    host_mode = HOST_STOP;
    while (!(s_carry && c_found == 0)) @(cycle_done);
    wait_cycles(4);
    clear_plan = CLEAR_LONE_PAIR;
    lone_clear_cycle = -1;
    pair_clear_cycle = -1;
    while ((pair_clear_cycle < 0 || lane_cycle <= pair_clear_cycle) && cycles < 1000) begin
      @(cycle_done);
      cycles++;
      if (lane_cycle == lone_clear_cycle + 1 && s_underflow) begin
        fail("c5_clear", "STATUS.underflow still set after a write of 1 in a cycle without an underflow");
      end
      if (lane_cycle == pair_clear_cycle) begin
        if (!(s_clear && c_underflow)) fail("c5_coincident", "the write did not meet an underflow");
        if (s_underflow) fail("c5_clear", "STATUS.underflow set again before the coincident write");
      end
    end
    if (pair_clear_cycle < 0) fail("c5_coincident", "no underflow met the write within 1000 lane cycles");
    if (!s_underflow) fail("c5_coincident", "STATUS.underflow cleared by a write of 1 in the cycle of a new underflow");
    host_mode = HOST_FREE;
    wait_cycles(200);
    end_case("5", first, $sformatf("cleared in lane cycle %0d, kept set in lane cycle %0d", lone_clear_cycle, pair_clear_cycle));
  endtask

  // case 6b: re-seat that moves the read pointer forward by several words

  task automatic case_forward();
    int first;
    int cycles = 0;
    int carries = 0;
    int found = 0;
    int moved = 0;
    bit taken = 1'b0;
    pointer_t word;
    pointer_t target;

    begin_case("6b", "re-seat forward by several words while running", first);
    ensure_running("c6_forward");
    set_step();
    host_mode = HOST_FREE;
    while (!(s_carry && c_found >= int'(depth) + 8) && cycles < 4000) begin
      @(cycle_done);
      cycles++;
    end
    if (cycles >= 4000) fail("c6_forward", "the fill did not reach BO_DEPTH + 8");
    wait_cycles(200);
    request_plan = 1'b1;
    wait_cycles(1);
    while (!taken && carries < 200) begin
      @(cycle_done);
      if (!s_carry) continue;
      carries++;
      take_rule("c6_forward");
      if (c_take) begin
        taken = 1'b1;
        found = c_found;
        word = s_read;
        target = c_target;
      end
    end
    if (!taken) begin
      fail("c6_forward", "no take at a fill above BO_DEPTH");
    end else begin
      @(cycle_done);
      moved = ahead(s_read, word);
      if (s_read != target || moved != found - int'(depth) || moved < 2) begin
        fail("c6_forward", $sformatf("re-seat from %0d to %0d at a fill of %0d words, expected %0d",
             word, s_read, found, target));
      end
    end
    wait_cycles(moved + 20);
    end_case("6b", first, $sformatf("re-seat forward by %0d words at a fill of %0d, BO_DEPTH %0d", moved, found, depth));
  endtask

  // case 8: BO_DEPTH written in the take's own cycle, after the take was armed, and in the arming cycle

  task automatic case_depth_write();
    int first;
    int original;
    int written;
    int cycles;
    int carries;
    bit placed;
    bit taken;
    pointer_t target;
    pointer_t other;
    int moved [2];

    begin_case("8", "BO_DEPTH written between the arming of a take and the take, and in the arming cycle", first);
    ensure_running("c8_reseat");
    set_step();
    original = int'(depth);

    // a raise and a cut in the take's own cycle: the re-seat keeps the BO_DEPTH of the arming cycle
    for (int trial = 0; trial < 2; trial++) begin
      written = trial == 0 ? original + 12 : original - 12;
      if (written > int'(BO_DEPTH_MAX)) written = int'(BO_DEPTH_MAX);
      if (written < int'(BO_DEPTH_MIN)) written = int'(BO_DEPTH_MIN);
      moved[trial] = written - original;
      if (written == original) continue;
      hold_level(original + 4, 64);
      request_plan = 1'b1;
      placed = 1'b0;
      cycles = 0;
      while (!placed && cycles < 3000) begin
        @(negedge clk);
        cycles++;
        placed = carry && dut.take_armed;
      end
      if (!placed) begin
        fail("c8_reseat", "no take armed within 3000 lane cycles of the request");
        continue;
      end
      depth = 7'(written);
      @(cycle_done);
      target = c_target;
      other = prev_write_lane - pointer_t'(written);
      if (!c_take) fail("c8_reseat", $sformatf("armed take not made after BO_DEPTH was written from %0d to %0d in its cycle",
                                              original, written));
      @(cycle_done);
      if (s_read != target) begin
        fail("c8_reseat", $sformatf("re-seat to %0d after BO_DEPTH went from %0d to %0d in the take's cycle, expected %0d (%0d with the new value)",
             s_read, original, written, target, other));
      end
      @(negedge clk);
      depth = 7'(original);
      wait_cycles(20);
    end

    // a raise in the arming cycle above the fill that armed it: no take at the next carry, and the take comes at
    // the first carry that finds the new BO_DEPTH
    hold_level(original + 4, 64);
    request_plan = 1'b1;
    placed = 1'b0;
    cycles = 0;
    while (!placed && cycles < 3000) begin
      @(negedge clk);
      cycles++;
      placed = take_next && phase + step >= 65536;
    end
    written = int'(dut.fill_after) + 1;
    if (!placed || written > int'(BO_DEPTH_MAX)) begin
      fail("c8_arm", "no take to be armed at a fill below the largest BO_DEPTH within 3000 lane cycles of the request");
    end else begin
      depth = 7'(written);
      wait_cycles(2);
      if (!s_carry || c_take) begin
        fail("c8_arm", $sformatf("%s after BO_DEPTH was raised to %0d in the arming cycle",
             s_carry ? "take at the next carry" : "no carry in the cycle planned", written));
      end
      host_level += 3;
      carries = 0;
      taken = 1'b0;
      while (!taken && carries < 3000) begin
        @(cycle_done);
        if (!s_carry) continue;
        carries++;
        take_rule("c8_arm");
        if (c_take) begin
          taken = 1'b1;
          target = c_target;
        end
      end
      if (!taken) begin
        fail("c8_arm", $sformatf("no take in %0d carries after BO_DEPTH was raised to %0d", carries, written));
      end else begin
        @(cycle_done);
        if (s_read != target) fail("c8_arm", $sformatf("re-seat to %0d, expected %0d with BO_DEPTH %0d", s_read, target, written));
      end
    end
    @(negedge clk);
    depth = 7'(original);
    wait_cycles(20);
    end_case("8", first, $sformatf("BO_DEPTH %0d kept by the re-seats after writes of %0d and %0d in the take's cycle, take at %0d after a raise in the arming cycle",
             original, original + moved[0], original + moved[1], written));
  endtask

  // cases 7a to 7d: a lane or a host reset asserted in the take's own cycle or in the cycle before it, with a
  // CTRL request, a carry and a host word in the first cycle after it ends

  task automatic case_reset_take(string id, bit lane, bit own_cycle);
    int first;
    int cycles = 0;
    int carries = 0;
    int takes_before;
    int count_expected;
    bit placed = 1'b0;
    bit taken = 1'b0;
    bit host_released = 1'b0;
    logic [15:0] count_before;
    pointer_t target;
    string reset_name;
    string cycle_name;

    reset_name = "host";
    if (lane) reset_name = "lane";
    cycle_name = "the cycle before the take";
    if (own_cycle) cycle_name = "the take's own cycle";
    begin_case(id, $sformatf("%s reset asserted in %s, access in the first cycle after it", reset_name, cycle_name), first);
    ensure_running("c7_take");
    set_step();
    host_mode = HOST_FREE;
    while (!(s_carry && c_found >= int'(depth)) && cycles < 4000) begin
      @(cycle_done);
      cycles++;
    end
    if (cycles >= 4000) fail("c7_take", "the fill did not reach BO_DEPTH");
    request_plan = 1'b1;

    // the take's own cycle holds the carry and the armed take, and the cycle before arms it for a planned carry
    cycles = 0;
    while (!placed && cycles < 200) begin
      @(negedge clk);
      cycles++;
      placed = own_cycle ? carry && dut.take_armed : take_next && phase + step >= 65536;
    end
    if (!placed) begin
      fail("c7_take", "no take armed within 200 lane cycles of the request");
      end_case(id, first, "");
      return;
    end
    takes_before = takes;
    count_before = st_bo_count;
    if (lane) lane_rst_n = 1'b0;
    else host_rst_lane_n = 1'b0;

    // The host side sees a lane reset through a two-flop synchronizer and its own reset at once.
    fork
      begin
        repeat (lane ? 2 : 1) @(negedge clk_host);
        if (lane) lane_rst_host_n = 1'b0;
        else host_rst_n = 1'b0;
        repeat (8) @(negedge clk_host);
        lane_rst_host_n = 1'b1;
        host_rst_n = 1'b1;
        first_write_due = 1'b1;
        #1;
        if (space_next !== 1'b1) fail("c7_access", "space_next low in the first clk_host cycle after the reset");
        host_released = 1'b1;
      end
    join_none

    // Eight lane cycles, then released so that the first cycle after the reset has the CTRL request and, after
    // a host reset, a carry. A lane reset clears the NCO, which cannot carry in its first cycle.
    repeat (8) @(negedge clk);
    while (!lane && phase + step < 65536) @(negedge clk);
    request_plan = 1'b1;
    @(negedge clk);
    lane_rst_n = 1'b1;
    host_rst_lane_n = 1'b1;

    count_expected = lane ? 0 : int'(count_before) + int'(own_cycle);
    @(cycle_done);
    if (takes - takes_before != int'(own_cycle)) begin
      fail("c7_take", $sformatf("%0d takes from the cycle in which the reset was asserted until it ended, expected %0d",
           takes - takes_before, own_cycle));
    end
    if (s_count != 16'(count_expected)) begin
      fail("c7_count", $sformatf("st_bo_count %0d after the reset, expected %0d (%0d before it)", s_count, count_expected,
           count_before));
    end
    if (s_running || s_pending || s_read != '0 || s_copy != '0 || (lane && s_underflow)) begin
      fail("c7_clear", $sformatf("first cycle after the reset: running %b, pending %b, read pointer %0d, crossing copy %0d, underflow %b",
           s_running, s_pending, s_read, s_copy, s_underflow));
    end
    if (!s_request || lane == s_carry || c_read || c_take) begin
      fail("c7_access", $sformatf("first cycle after the reset: request %b, carry %b, read %b, take %b", s_request, s_carry,
           c_read, c_take));
    end
    @(cycle_done);
    if (!s_pending) fail("c7_access", "CTRL request of the first cycle after the reset not pending");

    // the build-out that follows the reset, merged with the request
    cycles = 0;
    while (!taken && cycles < 4000) begin
      @(cycle_done);
      cycles++;
      if (!s_carry) continue;
      carries++;
      take_rule("c7_reseat");
      if (c_read) fail("c7_reseat", $sformatf("carry read word %0d before the build-out after the reset", s_read));
      if (c_take) begin
        taken = 1'b1;
        target = c_target;
      end
    end
    if (!taken) begin
      fail("c7_reseat", $sformatf("no build-out in %0d carries after the reset", carries));
    end else begin
      @(cycle_done);
      if (s_read != target) fail("c7_reseat", $sformatf("re-seat to %0d, expected %0d", s_read, target));
      while (!s_carry) @(cycle_done);
      if (!c_read || s_read != target) fail("c7_reseat", "first carry after the re-seat did not read the re-seat word");
      @(cycle_done);
      if (!s_realign) fail("c7_reseat", "no realign marker on the first word after the re-seat");
      wait_cycles(4);
      if (s_pending || !s_running) fail("c7_reseat", $sformatf("after the build-out: pending %b, running %b", s_pending, s_running));
      if (s_count != 16'(count_expected + 1)) begin
        fail("c7_count", $sformatf("st_bo_count %0d after the build-out that followed the reset, expected %0d", s_count,
             count_expected + 1));
      end
    end
    wait (host_released);
    wait_cycles(20);
    end_case(id, first, $sformatf("BO_DEPTH %0d, st_bo_count %0d before the reset and %0d after the build-out at carry %0d after it",
             depth, count_before, s_count, carries));
  endtask

  // case 9: a re-seat of about a hundred words at a step just below one word a cycle, then a take at a large
  // BO_DEPTH, which needs the host side to refill the skipped words

  task automatic case_reseat_refill();
    int first;
    int original;
    int cycles = 0;
    int carries = 0;
    int moved = 0;
    int take_cycle = 0;
    int caught = -1;
    int second = -1;
    bit taken = 1'b0;
    pointer_t word;
    pointer_t target;
    pointer_t recent [16];

    begin_case("9", "re-seat of about a hundred words at a step near one, then a take at BO_DEPTH 100", first);
    ensure_running("c9_refill");
    original = int'(depth);
    step = 65535;
    host_mode = HOST_FREE;
    while (!(s_carry && c_found >= 100) && cycles < 4000) begin
      @(cycle_done);
      cycles++;
    end
    if (cycles >= 4000) fail("c9_refill", "the fill did not reach 100 words");
    wait_cycles(200);

    @(negedge clk);
    depth = 7'(BO_DEPTH_MIN);
    request_plan = 1'b1;
    while (!taken && carries < 200) begin
      @(cycle_done);
      if (!s_carry) continue;
      carries++;
      if (c_take) begin
        taken = 1'b1;
        word = s_read;
        target = c_target;
        take_cycle = lane_cycle;
      end
    end
    if (!taken) begin
      fail("c9_refill", "no take at BO_DEPTH 4");
    end else begin
      @(cycle_done);
      moved = ahead(s_read, word);
      foreach (recent[i]) recent[i] = s_read;

      // Within the re-seat plus 16 lane cycles the host's copy must reach the read pointer of 12 lane cycles
      // before, which leaves the synchronizers and the registers behind them 12 cycles.
      while (lane_cycle - take_cycle <= moved + 16 && caught < 0) begin
        @(cycle_done);
        recent[lane_cycle % 16] = s_read;
        if (lane_cycle - 12 > take_cycle && ahead(host_copy_seen, recent[(lane_cycle - 12) % 16]) <= 128) begin
          caught = lane_cycle - take_cycle;
        end
      end
      if (caught < 0) begin
        fail("c9_refill", $sformatf("re-seat of %0d words: %0d lane cycles after it host_fill puts the host's copy of the read pointer %0d words behind the read pointer of 12 cycles before",
             moved, moved + 16, ahead(recent[(lane_cycle - 12) % 16], host_copy_seen)));
      end
    end

    // the skipped words refilled, a take at a large BO_DEPTH
    while (lane_cycle - take_cycle < 300) @(cycle_done);
    @(negedge clk);
    depth = 7'd100;
    request_plan = 1'b1;
    wait_cycles(2);
    taken = 1'b0;
    carries = 0;
    while (!taken && carries < 8000) begin
      @(cycle_done);
      if (!s_carry) continue;
      carries++;
      take_rule("c9_take");
      if (c_take) begin
        taken = 1'b1;
        second = lane_cycle - take_cycle;
      end
    end
    if (!taken) fail("c9_take", $sformatf("no take at BO_DEPTH 100 in %0d carries, lane-side fill %0d", carries, st_fill));
    @(negedge clk);
    depth = 7'(original);
    set_step();
    wait_cycles(20);
    end_case("9", first, $sformatf("re-seat forward by %0d words seen at clk_host %0d lane cycles after the take, take at BO_DEPTH 100 %0d lane cycles after it",
             moved, caught, second));
  endtask

  // run

  initial begin
    void'($value$plusargs("seed=%d", seed));
    lane_random = xorshift(seed * 32'h9E37_79B9 + 1);
    host_random = xorshift(seed * 32'h85EB_CA6B + 7);
    case_random = xorshift(seed * 32'hC2B2_AE35 + 13);
    depth = seed == 1 ? BO_DEPTH_RESET : 7'(4 + draw(97));
    if ($value$plusargs("depth=%d", depth_override)) depth = 7'(depth_override);
    $display("seed %0d, BO_DEPTH %0d, lane period %.2f ps, clk_host period %.2f ps, jitter %.0f%%",
             seed, depth, LANE_PERIOD, HOST_PERIOD, JITTER * 100.0);

    fork
      run_lane_clock();
      begin
        #(real'(draw(700)));
        run_host_clock();
      end
    join_none

    repeat (10) @(posedge clk);
    pulse_reset(1'b1, 1'b1);

    case_idle_take("6a", "take while not running, after the first reset");
    case_exact_depth();
    case_one_short();
    case_merged();
    case_underflow_pending();
    case_clear();
    case_forward();
    case_depth_write();
    case_reset_take("7a", 1'b1, 1'b1);
    case_reset_take("7b", 1'b1, 1'b0);
    case_reset_take("7c", 1'b0, 1'b1);
    case_reset_take("7d", 1'b0, 1'b0);
    pulse_reset(1'b1, 1'b0);
    case_idle_take("6c", "take while not running, after a lane reset");
    pulse_reset(1'b0, 1'b1);
    case_idle_take("6d", "take while not running, after a host reset");
    case_reseat_refill();

    foreach (failures_by_check[check]) begin
      $display("FAIL %s: %0d in all", check, failures_by_check[check]);
    end
    if (host_buses() == 0) fail("gray_step", "no synchronized bus crosses into clk_host");
    $display("assertions checked in %0d lane cycles and %0d clk_host cycles, %0d takes, buses into clk_host:",
             lane_cycles_checked, host_cycles_checked, takes);
    for (int bus = 0; bus < buses; bus++) if (host_bus(bus)) $display("  %s", bus_name[bus]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

  bind sync_bit fifo_sync_watch watch (.clk(clk), .async_in(async_in), .sync_out(sync_out));

endmodule

module fifo_sync_watch (
  input logic clk,
  input logic async_in,
  input logic sync_out
);

  int id = -1;

  initial id = fifo_ctrl_tb.add_sync_bit($sformatf("%m"));

  always @(async_in) fifo_ctrl_tb.sync_input(id, async_in);
  always @(sync_out) fifo_ctrl_tb.sync_output(id, sync_out);
  always @(posedge clk) fifo_ctrl_tb.sync_edge(id);

endmodule

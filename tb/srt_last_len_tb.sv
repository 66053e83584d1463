module srt_last_len_tb;
  import srt_pkg::*;

  parameter int NUM_BANKS = 20;

  localparam int CORE_LOW_PS = 416;
  localparam int CORE_HIGH_PS = 417;
  localparam int RING_HALF_PS = 2500;
  localparam int RING_PHASE_PS = 1300;
  localparam int RESET_PS = 30000;
  localparam int SNAPSHOT_WAIT_RING = 20;
  localparam int IDLE_LIMIT = 400;
  localparam int LONG_GAP = 60;
  localparam int SCENARIOS = 11;
  localparam int MAX_DISTANCE = 64;
  localparam logic [31:0] SETTER_HASH = 32'h55;
  localparam logic [31:0] OTHER_HASH = 32'h54;
  localparam logic [31:0] FOLLOW_HASH = 32'h123;
  localparam logic [31:0] FOLLOW_OTHER_HASH = 32'h122;
  localparam logic [7:0] NONE = 8'h00;
  localparam logic [7:0] FIN = 8'h01;
  localparam logic [7:0] SYN = 8'h02;

  typedef struct packed {
    logic [31:0] seq;
    logic [15:0] len;
    logic [7:0]  flags;
    logic [31:0] hash;
    logic [2:0]  code;
  } segment_t;

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    segment_t          segment;
  } expected_t;

  logic                 core_clk;
  logic                 ring_clk;
  logic                 core_rst_n;
  logic                 ring_rst_n;
  logic                 desc_valid;
  logic                 desc_ready;
  logic [FLOW_W-1:0]    desc_flow;
  logic [31:0]          desc_seq;
  logic [15:0]          desc_len;
  logic [7:0]           desc_flags;
  logic [31:0]          desc_hash;
  logic                 verd_valid;
  logic                 verd_ready;
  logic [2:0]           verd_code;
  logic [FLOW_W-1:0]    verd_flow;
  logic [31:0]          verd_seq;
  logic [15:0]          verd_len;
  logic                 ring_in_valid;
  logic [FLIT_W-1:0]    ring_in_data;
  logic                 ring_out_valid;
  logic [FLIT_W-1:0]    ring_out_data;
  logic                 scan_en;
  logic [15:0]          scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 payload_out_valid;
  logic [PAYLOAD_W-1:0] payload_out_data;
  logic [15:0]          scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  srt_slice #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_flow         (desc_flow),
    .desc_seq          (desc_seq),
    .desc_len          (desc_len),
    .desc_flags        (desc_flags),
    .desc_hash         (desc_hash),
    .verd_valid        (verd_valid),
    .verd_ready        (verd_ready),
    .verd_code         (verd_code),
    .verd_flow         (verd_flow),
    .verd_seq          (verd_seq),
    .verd_len          (verd_len),
    .payload_in_valid  (1'b0),
    .payload_in_data   ('0),
    .payload_out_valid (payload_out_valid),
    .payload_out_data  (payload_out_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW_PS core_clk = 1'b1;
      #CORE_HIGH_PS core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE_PS;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF_PS ring_clk = 1'b0;
      #RING_HALF_PS;
    end
  end

  // run state
  int        errors;
  int        checked;
  int        core_cycle;
  bit        running;
  int        accepted;
  int        issue_cycle [$];
  expected_t expected [$];
  string     labels [$];
  longint    tally [COUNTERS];

  // current plan
  string    plan_name;
  segment_t plan_setup [$];
  segment_t plan_setter;
  segment_t plan_probe;
  segment_t plan_follow;
  bit       plan_matches;

  bit distance_seen [SCENARIOS][MAX_DISTANCE + 1];

  function automatic void error(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  function automatic string verdict_name(logic [2:0] code);
    case (code)
      VERDICT_IN_ORDER: return "in order";
      VERDICT_HOLE_FILLED: return "hole filled";
      VERDICT_NEW_HOLE: return "new hole";
      VERDICT_EXACT_RETRANSMISSION: return "exact retransmission";
      VERDICT_CONFLICTING_OVERLAP: return "conflicting overlap";
      VERDICT_PARTIAL_OVERLAP: return "partial overlap";
      VERDICT_OUT_OF_WINDOW: return "out of window";
      default: return "code 7";
    endcase
  endfunction

  function automatic segment_t segment(int seq, logic [15:0] len, logic [7:0] flags, logic [31:0] hash, logic [2:0] code);
    segment_t result;
    result.seq = 32'(seq);
    result.len = len;
    result.flags = flags;
    result.hash = hash;
    result.code = code;
    return result;
  endfunction

  // verdict and issue monitor
  always @(negedge core_clk) begin
    core_cycle++;
    if (running) begin
      if (dut.x0_valid === 1'b1)
        issue_cycle.push_back(core_cycle);
      if (verd_valid === 1'b1 && verd_ready === 1'b1) begin
        if (expected.size() == 0) begin
          error($sformatf("verdict %0d for flow %0d seq %0d with none due", verd_code, verd_flow, verd_seq));
        end else begin
          expected_t want;
          string label;
          want = expected.pop_front();
          label = labels.pop_front();
          if (verd_flow !== want.flow || verd_seq !== want.segment.seq || verd_len !== want.segment.len)
            error($sformatf("%s: verdict carries flow %0d seq %0d len %0d, expected flow %0d seq %0d len %0d", label,
                            verd_flow, verd_seq, verd_len, want.flow, want.segment.seq, want.segment.len));
          else if (verd_code !== want.segment.code)
            error($sformatf("%s: flow %0d seq %0d len %0d flags %02h hash %03h gave %s (%0d), expected %s (%0d)",
                            label, want.flow, want.segment.seq, want.segment.len, want.segment.flags,
                            want.segment.hash, verdict_name(verd_code), verd_code,
                            verdict_name(want.segment.code), want.segment.code));
          tally[{1'b0, want.segment.code}]++;
          checked++;
        end
      end
    end
  end

  // descriptor port
  task automatic send(logic [FLOW_W-1:0] flow, segment_t item, string label);
    int waited;
    desc_valid = 1'b1;
    desc_flow = flow;
    desc_seq = item.seq;
    desc_len = item.len;
    desc_flags = item.flags;
    desc_hash = item.hash;
    waited = 0;
    while (desc_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited == IDLE_LIMIT) begin
        error($sformatf("%s: desc_ready stayed low for %0d cycles", label, waited));
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(0);
      end
    end
    expected.push_back({flow, item});
    labels.push_back(label);
    accepted++;
    @(negedge core_clk);
    desc_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (expected.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == IDLE_LIMIT) begin
        error($sformatf("%0d verdicts still missing after %0d cycles", expected.size(), waited));
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(0);
      end
    end
    repeat (2) @(negedge core_clk);
  endtask

  // ring access, one flit at a time
  task automatic ring_access(logic [1:0] op, logic [9:0] addr, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 4'd0, addr, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    result = ring_out_data[31:0];
    if (ring_out_valid !== 1'b1)
      error($sformatf("no ring response to op %0d at address %03h", op, addr));
    else if (ring_out_data[FLIT_W-1:FLIT_ADDR_LSB] !== {op | 2'd2, 4'd0, addr})
      error($sformatf("ring response %012h to op %0d at address %03h", ring_out_data, op, addr));
    @(negedge ring_clk);
  endtask

  task automatic check_counters(string after);
    logic [31:0] low;
    logic [31:0] high;
    longint      value;
    wait_idle();
    repeat (SNAPSHOT_WAIT_RING) @(negedge ring_clk);
    for (int k = 0; k < 7; k++) begin
      ring_access(OP_READ, ADDR_COUNTER_BASE + 10'(2 * k), '0, low);
      ring_access(OP_READ, ADDR_COUNTER_BASE + 10'(2 * k + 1), '0, high);
      value = longint'({high[15:0], low});
      if (high[31:16] != 16'd0)
        error($sformatf("high word of counter %0d reads %08h, bits 31:16 set", k, high));
      if (value != tally[k])
        error($sformatf("counter %0d (%s) reads %0d after %s, expected %0d", k, verdict_name(3'(k)), value, after,
                        tally[k]));

      // count on from the value read, so that a miscount is reported only by the scenario that made it
      tally[k] = value;
    end
  endtask

  // scenarios, each starting from a closed record
  function automatic void make_plan(int index);
    int e0;
    plan_setup.delete();
    plan_matches = 1'b0;
    case (index)
      0: begin
        plan_name = "SYN and FIN on 65,535 bytes, one byte at E-1";
        plan_setter = segment(100, 65535, SYN | FIN, SETTER_HASH, VERDICT_IN_ORDER);
        plan_probe = segment(65636, 1, NONE, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(65637, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      1: begin
        plan_name = "SYN and FIN on 65,535 bytes, FIN at E-1";
        plan_setter = segment(100, 65535, SYN | FIN, SETTER_HASH, VERDICT_IN_ORDER);
        plan_probe = segment(65636, 0, FIN, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(65637, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      2: begin
        plan_name = "SYN on 65,535 bytes, one byte at E-1";
        plan_setter = segment(100, 65535, SYN, SETTER_HASH, VERDICT_IN_ORDER);
        plan_probe = segment(65635, 1, NONE, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(65636, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      3: begin
        plan_name = "open record, a = -2, position 0, one byte at E-1";
        plan_setup.push_back(segment(5000, 0, SYN, 32'h7, VERDICT_IN_ORDER));
        plan_setter = segment(4999, 65535, SYN | FIN, SETTER_HASH, VERDICT_PARTIAL_OVERLAP);
        plan_probe = segment(70535, 1, NONE, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(70536, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      4: begin
        plan_name = "open record, a = -40000, position 0, FIN at E-1";
        plan_setup.push_back(segment(50000, 0, SYN, 32'h7, VERDICT_IN_ORDER));
        plan_setter = segment(10001, 65535, SYN | FIN, SETTER_HASH, VERDICT_PARTIAL_OVERLAP);
        plan_probe = segment(75537, 0, FIN, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(75538, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      // hole [0, 100), data up to 65,535, so the setter ends in data and E moves past it
      5, 6: begin
        e0 = 1001;
        plan_name = index == 5 ? "one hole, position 5 with aux 35,535, one byte at -aux"
                               : "one hole, position 5 with aux 35,535, FIN at -aux";
        plan_setup.push_back(segment(1000, 0, SYN, 32'h7, VERDICT_IN_ORDER));
        plan_setup.push_back(segment(e0 + 100, 65435, NONE, 32'h9, VERDICT_NEW_HOLE));
        plan_setter = segment(e0 - 35537, 65535, SYN | FIN, SETTER_HASH, VERDICT_PARTIAL_OVERLAP);
        plan_probe = index == 5 ? segment(e0 + 29999, 1, NONE, '0, VERDICT_PARTIAL_OVERLAP)
                                : segment(e0 + 29999, 0, FIN, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(e0 + 65535, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      // holes [0, 100) and [150, 200), the setter ends at 120 and leaves one hole
      7: begin
        e0 = 1001;
        plan_name = "two holes, position 5 with aux 30, one byte at -aux";
        plan_setup.push_back(segment(1000, 0, SYN, 32'h7, VERDICT_IN_ORDER));
        plan_setup.push_back(segment(e0 + 200, 65335, NONE, 32'h9, VERDICT_NEW_HOLE));
        plan_setup.push_back(segment(e0 + 100, 50, NONE, 32'hA, VERDICT_HOLE_FILLED));
        plan_setter = segment(e0 - 65417, 65535, SYN | FIN, SETTER_HASH, VERDICT_PARTIAL_OVERLAP);
        plan_probe = segment(e0 + 119, 1, NONE, '0, VERDICT_PARTIAL_OVERLAP);
        plan_follow = segment(e0 + 150, 50, NONE, FOLLOW_HASH, VERDICT_HOLE_FILLED);
      end
      8: begin
        plan_name = "control, SYN of L 1, FIN at E-1";
        plan_matches = 1'b1;
        plan_setter = segment(100, 0, SYN, SETTER_HASH, VERDICT_IN_ORDER);
        plan_probe = segment(100, 0, FIN, '0, VERDICT_EXACT_RETRANSMISSION);
        plan_follow = segment(101, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      9: begin
        plan_name = "control, SYN and FIN of L 65,535 sent again";
        plan_matches = 1'b1;
        plan_setter = segment(100, 65533, SYN | FIN, SETTER_HASH, VERDICT_IN_ORDER);
        plan_probe = segment(100, 65533, SYN | FIN, '0, VERDICT_EXACT_RETRANSMISSION);
        plan_follow = segment(65635, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
      default: begin
        e0 = 1001;
        plan_name = "control, one byte at position 5 sent again";
        plan_matches = 1'b1;
        plan_setup.push_back(segment(1000, 0, SYN, 32'h7, VERDICT_IN_ORDER));
        plan_setup.push_back(segment(e0 + 1, 1000, NONE, 32'h9, VERDICT_NEW_HOLE));
        plan_setter = segment(e0, 1, NONE, SETTER_HASH, VERDICT_HOLE_FILLED);
        plan_probe = segment(e0, 1, NONE, '0, VERDICT_EXACT_RETRANSMISSION);
        plan_follow = segment(e0 + 1001, 100, NONE, FOLLOW_HASH, VERDICT_IN_ORDER);
      end
    endcase
  endfunction

  // setter, probe with both hashes, then a segment that depends on the record and its two copies
  task automatic run_trial(int index, logic [FLOW_W-1:0] flow, int gap, bit other_first);
    segment_t probe;
    segment_t follow;
    string    where;
    int       setter_at;
    int       probe_at;
    int       distance;

    make_plan(index);
    where = $sformatf("%s, gap %0d", plan_name, gap);
    foreach (plan_setup[i])
      send(flow, plan_setup[i], {where, ", setup"});
    wait_idle();

    setter_at = accepted;
    send(flow, plan_setter, {where, ", setter"});
    repeat (gap) @(negedge core_clk);

    probe_at = accepted;
    for (int copy = 0; copy < 2; copy++) begin
      bit other;
      other = other_first ^ (copy == 1);
      probe = plan_probe;
      probe.hash = other ? OTHER_HASH : SETTER_HASH;
      if (plan_matches && other)
        probe.code = VERDICT_CONFLICTING_OVERLAP;
      send(flow, probe, $sformatf("%s, probe with hash %02h", where, probe.hash));
      repeat (gap) @(negedge core_clk);
    end

    follow = plan_follow;
    send(flow, follow, {where, ", segment after the probes"});
    repeat (gap) @(negedge core_clk);
    follow.code = VERDICT_EXACT_RETRANSMISSION;
    send(flow, follow, {where, ", that segment again"});
    repeat (gap) @(negedge core_clk);
    follow.hash = FOLLOW_OTHER_HASH;
    follow.code = VERDICT_CONFLICTING_OVERLAP;
    send(flow, follow, {where, ", that segment with another hash"});
    wait_idle();

    if (issue_cycle.size() < accepted) begin
      error($sformatf("%s: %0d descriptors issued, %0d accepted", where, issue_cycle.size(), accepted));
    end else begin
      distance = issue_cycle[probe_at] - issue_cycle[setter_at];
      distance_seen[index][distance < MAX_DISTANCE ? distance : MAX_DISTANCE] = 1'b1;
    end
  endtask

  initial begin
    logic [31:0] data;
    int          flow;
    int          gaps [$];
    string       distances;
    bit          far;

    $assertoff;
    errors = 0;
    checked = 0;
    core_cycle = 0;
    running = 1'b0;
    accepted = 0;
    for (int k = 0; k < COUNTERS; k++)
      tally[k] = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_flow = '0;
    desc_seq = '0;
    desc_len = '0;
    desc_flags = '0;
    desc_hash = '0;
    verd_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets, then tracking enable through the ring and the end of the init sweep
    #RESET_PS;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    $asserton;
    running = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_access(OP_WRITE, ADDR_CONTROL, 32'h1, data);
    ring_access(OP_READ, ADDR_CONTROL, '0, data);
    if (data !== 32'h1)
      error($sformatf("CONTROL reads %08h after writing 1", data));
    for (int poll = 0; poll < 100; poll++) begin
      ring_access(OP_READ, ADDR_STATUS, '0, data);
      if (data[1:0] == 2'b01)
        break;
    end
    if (data[1:0] !== 2'b01)
      error($sformatf("STATUS reads %08h, the init sweep did not finish", data));
    for (int wait_cycles = 0; wait_cycles < IDLE_LIMIT && desc_ready !== 1'b1; wait_cycles++)
      @(negedge core_clk);
    if (desc_ready !== 1'b1)
      error("desc_ready low after the init sweep");

    for (int gap = 0; gap <= 10; gap++)
      gaps.push_back(gap);
    gaps.push_back(LONG_GAP);

    // one fresh flow per trial
    flow = 0;
    for (int index = 0; index < SCENARIOS; index++) begin
      foreach (gaps[g])
        for (int order = 0; order < 2; order++) begin
          run_trial(index, FLOW_W'(flow), gaps[g], order == 1);
          flow++;
        end
      check_counters(plan_name);

      // every forwarding distance and a read of the written record must have served a probe
      distances = "";
      far = 1'b0;
      for (int d = 0; d <= MAX_DISTANCE; d++)
        if (distance_seen[index][d]) begin
          distances = {distances, $sformatf(" %0d", d)};
          far |= d >= 10;
        end
      for (int d = 2; d <= 8; d++)
        if (!distance_seen[index][d])
          error($sformatf("%s: no probe issued %0d cycles after its setter", plan_name, d));
      if (!far)
        error($sformatf("%s: no probe read the written record", plan_name));
      $display("%s: probes issued%s cycles after the setter", plan_name, distances);
    end

    $display("%0d flows, %0d verdicts checked, counters 0 to 6 read after every scenario", flow, checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(0);
    end
  end

  initial begin
    #1ms;
    error("watchdog, the run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(0);
  end

endmodule

// Coucal-PCL testbench

module coucal_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import coucal_model_pkg::*;

  localparam int AXI_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int ERROR_LIMIT = 12;
  localparam int SYNC_MARGIN = 4;

  // Core reset timing, in clk edges from the first edge that samples rst_n low (k) or high (m)
  localparam int CORE_RESET_ENTRY = 4;
  localparam int CORE_AXI_QUIET = 6;
  localparam int CORE_RESET_EXIT = 19;
  localparam int CORE_AXI_REOPEN = 2;

  // A reply made by the core before it enters reset reaches the AXI pins up to two cycles later, as the
  // ready signals do, and one more AXI period passes before the bench samples it.
  localparam int CUT_RESPONSE_LAG = 4;

  // Bound on the answer to an access cut by a core reset, in AXI cycles
  // The interface gives no figure. A reset of minimum length, the 19 clk cycles to leave it and the reopening
  // of the AXI side take about 14 AXI cycles, so a block that answers only after the reset still passes.
  localparam int CUT_ANSWER_LIMIT = 32;

  localparam int TCK_CYCLES = 24;
  localparam int BIST_LIMIT = 25000;
  localparam int BIST_SHORTEST = 20480;

  // Long enough for a run started by mistake to show as running and then as done
  localparam int QUIET_CYCLES = BIST_LIMIT + 1000;
  localparam real WATCHDOG_NS = 400000.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [119:0] key_data = '0;
  logic [7:0] key_tag = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [39:0] result_data;
  logic s_axi_aclk = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  coucal_pcl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  coucal_model model;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8333;
  int errors = 0;
  int cycle = 0;
  logic finished = 1'b0;
  logic bist_seen_done = 1'b0;

  // Bench sample points, just before the rising edges of clk and s_axi_aclk
  logic sample_clk = 1'b0;
  logic axi_sample_clk = 1'b0;

  // Drive strobe, an eighth of a period after the falling edge of clk
  logic drive_clk = 1'b0;

  // Pin requests from the sequences, copied to the pins by module processes
  logic rst_request = 1'b0;
  logic aresetn_request = 1'b0;
  logic trst_request = 1'b0;
  logic tms_request = 1'b1;
  logic tdi_request = 1'b0;
  logic awvalid_request = 1'b0;
  logic [15:0] awaddr_request = '0;
  logic wvalid_request = 1'b0;
  logic [31:0] wdata_request = '0;
  logic [3:0] wstrb_request = '0;
  logic bready_request = 1'b0;
  logic arvalid_request = 1'b0;
  logic [15:0] araddr_request = '0;
  logic rready_request = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $fatal(1, "coucal_tb: too many errors");
    end
  endfunction

  // Clocks
  initial begin : clock_generator
    realtime edge_time;
    realtime lead;
    void'($value$plusargs("period_ns=%f", period_ns));
    lead = period_ns / 8.0;
    edge_time = period_ns;
    forever begin
      #(edge_time - lead - $realtime);
      sample_clk = 1'b1;
      if (!s_axi_aclk) axi_sample_clk = 1'b1;
      #(edge_time - $realtime);
      sample_clk = 1'b0;
      axi_sample_clk = 1'b0;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(edge_time + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      #(edge_time + period_ns / 2.0 + lead - $realtime);
      drive_clk = 1'b1;
      #(edge_time + period_ns - 2.0 * lead - $realtime);
      drive_clk = 1'b0;
      edge_time += period_ns;
    end
  end

  // Test clock on an odd phase
  // Setting tck_held drops the rising edges, so TCK stops low on its own grid and resumes in phase.
  logic tck_held = 1'b0;

  initial begin : test_clock
    #7.3;
    forever begin
      #10.0 if (!tck_held) tap_tck = 1'b1;
      #10.0 tap_tck = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Copy requests to the pins. Verilator does not re-evaluate logic inside the design after a class method
  // writes a pin, so every input is driven from a module process.
  always @(posedge drive_clk) begin
    rst_n <= rst_request;
    s_axi_aresetn <= aresetn_request;
    tap_trst_n <= trst_request;
    s_axi_awvalid <= awvalid_request;
    s_axi_awaddr <= awaddr_request;
    s_axi_wvalid <= wvalid_request;
    s_axi_wdata <= wdata_request;
    s_axi_wstrb <= wstrb_request;
    s_axi_bready <= bready_request;
    s_axi_arvalid <= arvalid_request;
    s_axi_araddr <= araddr_request;
    s_axi_rready <= rready_request;
  end

  always @(negedge tap_tck) begin
    tap_tms <= tms_request;
    tap_tdi <= tdi_request;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $fatal(1, "coucal_tb: watchdog");
  end

  //--------------------------------------------------------------------------
  // Key and result channels

  class key_item;
    key_t key;
    int gap;
    logic check_latency;
    function new(key_t key_value, int gap_cycles = 0, logic latency = 1'b0);
      key = key_value;
      gap = gap_cycles;
      check_latency = latency;
    endfunction
  endclass

  class lookup_record;
    key_t key;
    logic [7:0] tag;
    int accept_edge;
    int first_valid_edge;
    logic [39:0] seen;
    logic [39:0] allowed [$];
    logic check_latency;
    int feasible_load;
    function void allow(logic [39:0] result);
      foreach (allowed[i]) if (allowed[i] == result) return;
      allowed.push_back(result);
    endfunction
  endclass

  key_item plan [$];
  key_item offered;
  logic key_taken = 1'b0;
  logic [7:0] next_tag = '0;
  int key_swap_percent = 0;
  logic feed_flows = 1'b0;
  lookup_record outstanding [$];
  int last_accept_edge = -10;
  int accept_count = 0;
  int result_count = 0;
  int accept_edges [$];
  logic log_accepts = 1'b0;
  int latencies [$];
  int latency_edges [$];
  logic log_latencies = 1'b0;

  // Result ready: 0 always, 1 random, 2 held low
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;

  // Judging state
  logic judge_core = 1'b0;
  logic judge_axi = 1'b0;
  logic judge_tap = 1'b0;
  int enable_clear_cycle = 0;
  int bist_close_edge = 1 << 30;
  int core_quiet_from = 0;
  int core_quiet_until = 0;

  // Latest core reset: first edges sampling rst_n low and high, and the edge from which admission may open
  int core_reset_edge = -100;
  int core_release_edge = 1 << 30;
  int core_open_edge = 0;

  // Pending table command, and a CONTROL write that may open admission before its response
  logic enable_pending = 1'b0;
  logic change_pending = 1'b0;
  table_change_t pending_change;

  function automatic logic admission_closed(int edge_number);
    if (edge_number > core_reset_edge + CORE_RESET_ENTRY && edge_number < core_open_edge) return 1'b1;
    if (model.bist_active && edge_number >= bist_close_edge) return 1'b1;
    if (!model.lookup_enable && !enable_pending && edge_number > enable_clear_cycle + SYNC_MARGIN) return 1'b1;
    return 1'b0;
  endfunction

  // Response rule for an access that a core reset may have cut: 0 normal, 1 normal or SLVERR, 2 SLVERR
  // A reply that the core made before it entered reset can reach the AXI pins as late as the ready signals
  // fall, and is sampled one AXI period later, so SLVERR is required only after that.
  function automatic int cut_kind(int accept_edge, int response_edge);
    if (response_edge <= core_reset_edge + CORE_RESET_ENTRY + 2) return 0;
    if (accept_edge > core_reset_edge + CORE_AXI_QUIET) return 0;
    if (response_edge > core_reset_edge + CORE_AXI_QUIET + 2) return 2;
    return 1;
  endfunction

  function automatic logic cut_response_ok(int kind, logic [1:0] response, logic [1:0] expected);
    case (kind)
      0: return response === expected;
      1: return response === expected || response === RESP_SLVERR;
      default: return response === RESP_SLVERR;
    endcase
  endfunction

  function automatic string cut_expectation(int kind, logic [1:0] expected);
    case (kind)
      0: return $sformatf("%b", expected);
      1: return $sformatf("%b or SLVERR", expected);
      default: return "SLVERR";
    endcase
  endfunction

  // An access issued before the bench model took the core reset and answered after it
  function automatic logic straddles_reset(int call_edge, int response_edge);
    return call_edge < core_reset_edge + CORE_RESET_ENTRY + 1 && response_edge >= core_reset_edge + CORE_RESET_ENTRY + 1;
  endfunction

  function automatic void accept_key(int edge_number);
    lookup_record record;
    logic known;
    logic [31:0] tuples;
    record = new();
    record.key = key_t'(key_data);
    record.tag = key_tag;
    record.accept_edge = edge_number;
    record.first_valid_edge = -1;
    record.check_latency = offered != null && offered.check_latency;
    tuples = model.feasible(record.key, known);
    record.feasible_load = busiest_bank_load(tuples);
    record.allow(model.lookup(record.key, record.tag, known));
    if (!known && !admission_closed(edge_number))
      fail($sformatf("bench sent key %h over undefined table contents", record.key));
    if (change_pending) record.allow(model.lookup_with(record.key, record.tag, pending_change, known));
    outstanding.push_back(record);
    accept_count++;
    if (log_accepts) accept_edges.push_back(edge_number);
  endfunction

  function automatic void refresh_outstanding();
    logic known;
    foreach (outstanding[i]) outstanding[i].allow(model.lookup(outstanding[i].key, outstanding[i].tag, known));
  endfunction

  function automatic void retire(lookup_record record);
    int latency;
    logic match;
    latency = record.first_valid_edge - record.accept_edge - 1;
    match = 1'b0;
    foreach (record.allowed[i]) if (record.allowed[i] == result_data) match = 1'b1;
    if (!match)
      fail($sformatf("result %h for key %h tag %h, expected %h%s", result_data, record.key, record.tag,
                     record.allowed[0], record.allowed.size() > 1 ? " or another listed state" : ""));
    if (record.check_latency) begin
      if (record.feasible_load == 0 && latency > IDLE_MISS_LATENCY)
        fail($sformatf("latency %0d with no feasible tuple, limit %0d", latency, IDLE_MISS_LATENCY));
      if (record.feasible_load > 0 && latency != BASE_LATENCY + record.feasible_load)
        fail($sformatf("latency %0d with %0d tuples in the busiest bank, expected %0d", latency,
                       record.feasible_load, BASE_LATENCY + record.feasible_load));
    end
    if (log_latencies) begin
      latencies.push_back(latency);
      latency_edges.push_back(record.accept_edge);
    end
    result_count++;
  endfunction

  // Sample the key and result channels
  always @(posedge sample_clk) begin : core_monitor
    int edge_number;
    lookup_record record;
    edge_number = cycle + 1;
    if (judge_core) begin
      if (key_ready !== 1'b0 && key_ready !== 1'b1) fail("key_ready unknown");
      if (result_valid !== 1'b0 && result_valid !== 1'b1) fail("result_valid unknown");
      if (key_ready === 1'b1 && last_accept_edge == edge_number - 1)
        fail("key_ready high in the cycle after an accepted key");
      if (key_ready === 1'b1 && admission_closed(edge_number))
        fail($sformatf("key_ready high while admission must be closed (enable %0d, BIST %0d, core reset at %0d, open from %0d)",
                       model.lookup_enable, model.bist_active, core_reset_edge, core_open_edge));
    end
    if (key_valid && key_ready === 1'b1) begin
      key_taken = 1'b1;
      if (judge_core) begin
        accept_key(edge_number);
        last_accept_edge = edge_number;
      end
    end
    if (judge_core) begin
      if (result_valid === 1'b1) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("result %h with no key outstanding", result_data));
        end else begin
          record = outstanding[0];
          if (record.first_valid_edge < 0) begin
            record.first_valid_edge = edge_number;
          end else if (result_data !== record.seen) begin
            fail($sformatf("result_data changed from %h to %h while waiting", record.seen, result_data));
          end
          record.seen = result_data;
          if (result_ready) begin
            retire(record);
            void'(outstanding.pop_front());
          end
        end
      end else if (outstanding.size() > 0 && outstanding[0].first_valid_edge >= 0) begin
        fail("result_valid fell before the result was taken");
      end
    end

    // Drop the lookups and the register state once the core is in reset
    // A result can still be taken at the first edge after entry, since the result register clears on it.
    if (edge_number == core_reset_edge + CORE_RESET_ENTRY + 1) begin
      outstanding.delete();
      model.reset_core();
      enable_pending = 1'b0;
      enable_clear_cycle = edge_number - SYNC_MARGIN - 1;
      bist_close_edge = 1 << 30;
    end
  end

  // Drive the key and result channels
  always @(negedge clk) begin : core_driver
    key_item swapped;
    if (key_taken) begin
      offered = null;
      key_taken = 1'b0;
    end
    if (feed_flows && plan.size() < 8) begin
      key_item item;
      key_t fed;
      fed = flows[$urandom_range(flows.size() - 1)];
      fed.source_port = 16'($urandom);
      fed.destination_port = 16'($urandom);
      item = new(fed);
      plan.push_back(item);
    end
    if (offered == null && plan.size() > 0) begin
      if (plan[0].gap > 0) begin
        plan[0].gap--;
      end else begin
        offered = plan.pop_front();
        key_tag = next_tag;
        next_tag++;
      end
    end else if (offered != null && key_swap_percent > 0 && plan.size() > 0 && plan[0].gap == 0 &&
                 $urandom_range(99) < key_swap_percent) begin
      swapped = offered;
      offered = plan.pop_front();
      plan.push_front(swapped);
      key_tag = next_tag;
      next_tag++;
    end
    if (offered != null) begin
      key_valid = 1'b1;
      key_data = offered.key;
    end else begin
      key_valid = 1'b0;
      key_data = {$urandom, $urandom, $urandom, $urandom};
      key_tag = 8'($urandom);
    end
    case (ready_mode)
      0: result_ready = 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          result_ready = 1'b0;
        end else if ($urandom_range(999) < stall_percent) begin
          stall_left = 20 + $urandom_range(40);
          result_ready = 1'b0;
        end else begin
          result_ready = $urandom_range(99) < ready_percent;
        end
      end
      default: result_ready = 1'b0;
    endcase
  end

  function automatic logic keys_idle();
    return plan.size() == 0 && offered == null && outstanding.size() == 0;
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master

  logic axi_abort = 1'b0;
  logic axi_busy = 1'b0;
  logic axi_jitter = 1'b0;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;
  int write_issue_cycle = 0;
  int write_accept_edge = 0;
  logic [1:0] write_response_seen = '0;
  int write_response_edge = 0;
  int read_accept_edge = 0;
  int read_response_edge = 0;
  logic write_accepted = 1'b0;
  logic read_accepted = 1'b0;

  logic judge_axi_reset = 1'b0;
  logic [3:0] aresetn_history = '1;

  always @(posedge axi_sample_clk) begin : axi_monitor
    int edge_number;
    edge_number = cycle + 1;

    // Ready low from the second AXI edge after s_axi_aresetn is first sampled low, while it stays low
    aresetn_history = {aresetn_history[2:0], s_axi_aresetn};
    if (judge_axi_reset && aresetn_history == 4'b0000 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AXI ready high while the AXI side is in reset");

    if (judge_axi) begin
      if (s_axi_bvalid === 1'b1 && b_handshakes >= (aw_handshakes < w_handshakes ? aw_handshakes : w_handshakes))
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && r_handshakes >= ar_handshakes) fail("read response with no read outstanding");
      if (edge_number >= core_quiet_from && edge_number < core_quiet_until &&
          (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
        fail($sformatf("AXI ready high while the core is in reset (rst_n sampled low from %0d, high from %0d)",
                       core_reset_edge, core_release_edge));
      if (s_axi_bvalid === 1'b1 && s_axi_bresp === 2'b01) fail("write response EXOKAY");
      if (s_axi_rvalid === 1'b1 && s_axi_rresp === 2'b01) fail("read response EXOKAY");
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_handshakes++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_handshakes++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) b_handshakes++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_handshakes++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) r_handshakes++;
    end
  end

  // AXI channels by name (aw, w, b, ar, r) for the low-level handshakes of test axi_cut
  logic cut_holding = 1'b0;

  function automatic void cut_request(string channel, logic value);
    case (channel)
      "aw": awvalid_request = value;
      "w": wvalid_request = value;
      "b": bready_request = value;
      "ar": arvalid_request = value;
      default: rready_request = value;
    endcase
  endfunction

  function automatic logic cut_fires(string channel);
    case (channel)
      "aw": return s_axi_awvalid && s_axi_awready === 1'b1;
      "w": return s_axi_wvalid && s_axi_wready === 1'b1;
      "b": return s_axi_bvalid === 1'b1 && s_axi_bready;
      "ar": return s_axi_arvalid && s_axi_arready === 1'b1;
      default: return s_axi_rvalid === 1'b1 && s_axi_rready;
    endcase
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // Choose between two strings
  // A ?: of two string literals is padded to the longer one in Verilator, so the choice is made in a function.
  function automatic string text_if(logic condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Response channel as {valid, response, read data}
  function automatic logic [34:0] cut_payload(string channel);
    if (channel == "b") return {s_axi_bvalid, s_axi_bresp, 32'd0};
    return {s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  //--------------------------------------------------------------------------
  // Table access

  int next_node [TRIES][LEVELS];

  //--------------------------------------------------------------------------
  // Test access port

  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  logic [3:0] tap_instruction = IR_IDCODE;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // Track the TAP state and hold tap_tdo low outside the shift states
  always @(posedge tap_tck or negedge tap_trst_n) begin : tap_monitor
    if (!tap_trst_n) begin
      tap_state <= TLR;
    end else begin
      if (judge_tap && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo %b in state %s", tap_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  //--------------------------------------------------------------------------
  // Table scenarios

  key_t flows [$];
  logic [31:0] saved_masks [TUPLES];

  function automatic logic [31:0] spread_bitmap(int per_bank);
    logic [31:0] bits;
    int chosen;
    int tuple;
    bits = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen = 0;
      while (chosen < per_bank) begin
        tuple = bank + BANKS * int'($urandom_range(7));
        if (!bits[tuple]) begin
          bits[tuple] = 1'b1;
          chosen++;
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] random_mask();
    int lengths [11] = '{0, 4, 8, 13, 16, 20, 24, 31, 32, 40, 63};
    return make_mask(lengths[$urandom_range(10)], lengths[$urandom_range(10)], 1'($urandom_range(1)),
                     1'($urandom_range(1)));
  endfunction

  function automatic key_t random_key();
    key_t key;
    key = {$urandom, $urandom, $urandom, $urandom};
    return key;
  endfunction

  function automatic key_t with_ports(key_t key);
    key.source_port = 16'($urandom);
    key.destination_port = 16'($urandom);
    return key;
  endfunction

  function automatic rule_t make_rule(key_t key, int tuple, int rule_priority, int rule_id);
    rule_t rule;
    int span;
    rule = '0;
    rule.valid = 1'b1;
    rule.tuple = 5'(tuple);
    rule.key = masked_key(key, model.tuple_mask[tuple]);
    rule.rule_priority = 15'(rule_priority);
    rule.rule_id = 16'(rule_id);
    span = $urandom_range(3);
    rule.source_low = span == 0 ? 16'd0 : 16'($urandom_range(32767));
    rule.source_high = span == 0 ? 16'hFFFF : rule.source_low + 16'($urandom_range(32767));
    span = $urandom_range(3);
    rule.destination_low = span == 0 ? 16'd0 : 16'($urandom_range(32767));
    rule.destination_high = span == 0 ? 16'hFFFF : rule.destination_low + 16'($urandom_range(32767));
    return rule;
  endfunction

  //--------------------------------------------------------------------------
  // Sequences

  // Keep the sequences in a class so that Verilator calls them instead of inlining every call
  class bench;

    static task automatic finish_run();
      finished = 1'b1;
      if (errors == 0) begin
        $display("coucal_tb: test %s done at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "coucal_tb: test failed");
      end
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Wait for every planned key to be accepted and answered
    static task automatic drain(string what);
      int waited;
      waited = 0;
      while (!keys_idle()) begin
        @(negedge clk);
        waited++;
        if (waited > DRAIN_TIMEOUT) begin
          fail($sformatf("%s: %0d keys planned, %0d results outstanding after %0d cycles", what, plan.size(),
                         outstanding.size(), waited));
          plan.delete();
          offered = null;
          outstanding.delete();
          return;
        end
      end
    endtask

    static task automatic send(key_t key, int gap = 0, logic check_latency = 1'b0);
      key_item item;
      item = new(key, gap, check_latency);
      plan.push_back(item);
    endtask

    // AXI drive point, a quarter of an AXI period after its rising edge
    static task automatic axi_drive_point();
      do @(negedge clk); while (!s_axi_aclk);
    endtask

    static task automatic axi_acquire();
      while (axi_busy) @(posedge axi_sample_clk);
      axi_busy = 1'b1;
    endtask

    static task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, output logic done);
      int address_delay;
      int data_delay;
      int waited;
      int address_edge;
      int data_edge;
      address_edge = 0;
      data_edge = 0;
      address_delay = axi_jitter ? $urandom_range(2) : 0;
      data_delay = axi_jitter ? $urandom_range(2) : 0;
      response = 2'bxx;
      done = 1'b0;
      write_accepted = 1'b0;
      write_issue_cycle = cycle;
      fork
        begin
          repeat (address_delay) axi_drive_point();
          axi_drive_point();
          if (!axi_abort) begin
            awvalid_request = 1'b1;
            awaddr_request = address;
            waited = 0;
            do begin
              @(posedge axi_sample_clk);
              waited++;
            end while (s_axi_awready !== 1'b1 && !axi_abort && waited < AXI_TIMEOUT);
            if (waited >= AXI_TIMEOUT) fail($sformatf("awready timeout at %h", address));
            address_edge = cycle + 1;
            axi_drive_point();
            awvalid_request = 1'b0;
          end
        end
        begin
          int data_waited;
          repeat (data_delay) axi_drive_point();
          axi_drive_point();
          if (!axi_abort) begin
            wvalid_request = 1'b1;
            wdata_request = data;
            wstrb_request = strobe;
            data_waited = 0;
            do begin
              @(posedge axi_sample_clk);
              data_waited++;
            end while (s_axi_wready !== 1'b1 && !axi_abort && data_waited < AXI_TIMEOUT);
            if (data_waited >= AXI_TIMEOUT) fail($sformatf("wready timeout at %h", address));
            data_edge = cycle + 1;
            axi_drive_point();
            wvalid_request = 1'b0;
          end
        end
      join
      if (axi_abort) return;
      write_accept_edge = address_edge > data_edge ? address_edge : data_edge;
      write_accepted = 1'b1;
      if (axi_jitter) repeat ($urandom_range(2)) axi_drive_point();
      bready_request = 1'b1;
      waited = 0;
      do begin
        @(posedge axi_sample_clk);
        waited++;
      end while (s_axi_bvalid !== 1'b1 && !axi_abort && waited < AXI_TIMEOUT);
      if (axi_abort) begin
        bready_request = 1'b0;
        return;
      end
      if (waited >= AXI_TIMEOUT) fail($sformatf("bvalid timeout at %h", address));
      response = s_axi_bresp;
      write_response_seen = s_axi_bresp;
      write_response_edge = cycle + 1;
      axi_drive_point();
      bready_request = 1'b0;
      done = waited < AXI_TIMEOUT;
    endtask

    static task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                output logic done);
      int waited;
      data = 'x;
      response = 2'bxx;
      done = 1'b0;
      read_accepted = 1'b0;
      if (axi_jitter) repeat ($urandom_range(2)) axi_drive_point();
      axi_drive_point();
      if (axi_abort) return;
      arvalid_request = 1'b1;
      araddr_request = address;
      waited = 0;
      do begin
        @(posedge axi_sample_clk);
        waited++;
      end while (s_axi_arready !== 1'b1 && !axi_abort && waited < AXI_TIMEOUT);
      if (waited >= AXI_TIMEOUT) fail($sformatf("arready timeout at %h", address));
      read_accept_edge = cycle + 1;
      axi_drive_point();
      arvalid_request = 1'b0;
      if (axi_abort) return;
      read_accepted = 1'b1;
      if (axi_jitter) repeat ($urandom_range(2)) axi_drive_point();
      rready_request = 1'b1;
      waited = 0;
      do begin
        @(posedge axi_sample_clk);
        waited++;
      end while (s_axi_rvalid !== 1'b1 && !axi_abort && waited < AXI_TIMEOUT);
      if (axi_abort) begin
        rready_request = 1'b0;
        return;
      end
      if (waited >= AXI_TIMEOUT) fail($sformatf("rvalid timeout at %h", address));
      data = s_axi_rdata;
      response = s_axi_rresp;
      read_response_edge = cycle + 1;
      axi_drive_point();
      rready_request = 1'b0;
      done = waited < AXI_TIMEOUT;
    endtask

    // Write through the model, which gives the response, the effect and any pending table change
    static task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] expected;
      logic [1:0] response;
      logic done;
      logic command;
      logic enable_before;
      int call_edge;
      int kind;
      table_change_t change;
      axi_acquire();
      call_edge = cycle;
      expected = model.write_response(address, strobe);
      command = expected == RESP_OKAY && is_command(address) && data == 32'd1;
      if (command) begin
        pending_change = model.command_change(address, data);
        change_pending = 1'b1;
        foreach (outstanding[i]) begin
          logic known;
          outstanding[i].allow(model.lookup_with(outstanding[i].key, outstanding[i].tag, pending_change, known));
        end
      end
      enable_pending = address == ADDR_CONTROL && data[0];
      axi_write_raw(address, data, strobe, response, done);
      axi_busy = 1'b0;
      if (!done) begin
        enable_pending = 1'b0;
        change_pending = 1'b0;
        fail($sformatf("write %h not completed", address));
        return;
      end
      kind = cut_kind(write_accept_edge, write_response_edge);

      // Accepted after a core reset that began once the write was issued: judge against the reset state
      if (straddles_reset(call_edge, write_response_edge) && write_accept_edge > core_reset_edge + CORE_AXI_QUIET) begin
        expected = model.write_response(address, strobe);
        command = expected == RESP_OKAY && is_command(address) && data == 32'd1;
        if (command) pending_change = model.command_change(address, data);
      end else if (straddles_reset(call_edge, write_response_edge)) begin

        // Cut by a core reset: OKAY had its effect on the memories, SLVERR leaves the entry undefined
        if (!cut_response_ok(kind, response, expected))
          fail($sformatf("write %h = %h across the core reset at %0d: response %b, expected %s (accepted at %0d, answered at %0d)",
                         address, data, core_reset_edge, response, cut_expectation(kind, expected), write_accept_edge,
                         write_response_edge));
        change = pending_change;
        if (command && response === RESP_SLVERR) change.known = 1'b0;
        if (command && (response === RESP_SLVERR || response === RESP_OKAY)) void'(model.apply_change(change));
        enable_pending = 1'b0;
        change_pending = 1'b0;
        return;
      end

      if (response !== expected)
        fail($sformatf("write %h = %h strobe %b: response %b, expected %b (accepted at cycle %0d, answered at %0d)",
                       address, data, strobe, response, expected, write_accept_edge, write_response_edge));
      if (response === RESP_OKAY && expected == RESP_OKAY) begin
        enable_before = model.lookup_enable;
        model.write_register(address, data);
        if (enable_before && !model.lookup_enable) enable_clear_cycle = cycle;
        if (command) refresh_outstanding();
      end
      enable_pending = 1'b0;
      change_pending = 1'b0;
    endtask

    // Read through the model
    static task automatic reg_read(logic [15:0] address, output logic [31:0] data);
      logic [1:0] expected;
      logic [31:0] expected_data;
      logic known;
      logic [1:0] response;
      logic done;
      int call_edge;
      int kind;
      axi_acquire();
      call_edge = cycle;
      expected = model.read_register(address, expected_data, known);
      axi_read_raw(address, data, response, done);
      axi_busy = 1'b0;
      if (!done) begin
        fail($sformatf("read %h not completed", address));
        return;
      end
      kind = cut_kind(read_accept_edge, read_response_edge);
      if (straddles_reset(call_edge, read_response_edge) && read_accept_edge > core_reset_edge + CORE_AXI_QUIET) begin
        expected = model.read_register(address, expected_data, known);
      end else if (straddles_reset(call_edge, read_response_edge)) begin
        if (!cut_response_ok(kind, response, expected))
          fail($sformatf("read %h across the core reset at %0d: response %b, expected %s (accepted at %0d, answered at %0d)",
                         address, core_reset_edge, response, cut_expectation(kind, expected), read_accept_edge,
                         read_response_edge));
        if (response === RESP_SLVERR) return;
      end
      if (response !== expected) fail($sformatf("read %h: response %b, expected %b", address, response, expected));
      if (known && data !== expected_data)
        fail($sformatf("read %h: %h, expected %h", address, data, expected_data));
    endtask

    static task automatic reg_check(logic [15:0] address);
      logic [31:0] data;
      reg_read(address, data);
    endtask

    static task automatic reg_expect(logic [15:0] address, logic [31:0] value);
      logic [31:0] data;
      logic [1:0] response;
      logic done;
      axi_acquire();
      axi_read_raw(address, data, response, done);
      axi_busy = 1'b0;
      if (!done || response !== RESP_OKAY || data !== value)
        fail($sformatf("read %h: %h response %b, expected %h OKAY", address, data, response, value));
    endtask

    static task automatic raw_read(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      logic done;
      axi_acquire();
      axi_read_raw(address, data, response, done);
      axi_busy = 1'b0;
      if (!done || response !== RESP_OKAY) fail($sformatf("read %h: response %b", address, response));
    endtask

    // Table access
    static task automatic write_trie(int table_select, int level, int index, trie_entry_t entry);
      logic [31:0] index_value;
      logic [31:0] child_value;
      index_value = {15'd0, 1'(table_select), 2'd0, 2'(level), 1'b0, 11'(index)};
      child_value = {23'd0, entry.child_valid, 4'd0, entry.child};
      if (model.trie_index != index_value) reg_write(ADDR_TRIE_INDEX, index_value);
      if (model.trie_bitmap != entry.bitmap || !model.trie_staging_known) reg_write(ADDR_TRIE_BITMAP, entry.bitmap);
      if (model.trie_child != child_value || !model.trie_staging_known) reg_write(ADDR_TRIE_CHILD, child_value);
      reg_write(ADDR_TRIE_COMMAND, 32'd1);
    endtask

    static task automatic check_trie(int table_select, int level, int index);
      logic [31:0] index_value;
      index_value = {15'd0, 1'(table_select), 2'd0, 2'(level), 1'b0, 11'(index)};
      if (model.trie_index != index_value) reg_write(ADDR_TRIE_INDEX, index_value);
      reg_write(ADDR_TRIE_COMMAND, 32'd2);
      reg_check(ADDR_TRIE_BITMAP);
      reg_check(ADDR_TRIE_CHILD);
    endtask

    static task automatic write_mask(int tuple, logic [31:0] mask_register);
      reg_write(tuple_mask_address(tuple), mask_register);
    endtask

    static task automatic stage_rule_word(int bank, int offset, logic [31:0] value);
      if (model.rule_staging[bank][offset] != (value & RULE_WRITE_MASK[offset]) || !model.rule_staging_known[bank])
        reg_write(rule_address(bank, offset), value);
    endtask

    static task automatic commit_rule(int bank, int bucket, int way, rule_t rule);
      stage_rule_word(bank, RULE_INDEX, {23'd0, 1'(way), 8'(bucket)});
      if (rule.valid) begin
        for (int offset = RULE_KEY0; offset < RULE_COMMAND; offset++) stage_rule_word(bank, offset, rule_word(rule, offset));
      end else begin
        stage_rule_word(bank, RULE_META, 32'd0);
      end
      reg_write(rule_address(bank, RULE_COMMAND), 32'd1);
    endtask

    static task automatic check_rule(int bank, int bucket, int way);
      stage_rule_word(bank, RULE_INDEX, {23'd0, 1'(way), 8'(bucket)});
      reg_write(rule_address(bank, RULE_COMMAND), 32'd2);
      for (int offset = RULE_KEY0; offset < RULE_COMMAND; offset++) reg_check(rule_address(bank, offset));
    endtask

    // Store a rule at the model's bucket, or report that both ways hold valid rules
    static task automatic place_rule(rule_t rule, output logic placed);
      int bank;
      int bucket;
      int way;
      bank = int'(rule.tuple) % BANKS;
      bucket = model.rule_bucket(rule);
      way = -1;
      for (int w = 0; w < WAYS; w++)
        if (way < 0 && (!model.rule_known[bank][bucket][w] || !model.rules[bank][bucket][w].valid)) way = w;
      placed = way >= 0;
      if (!placed) return;
      commit_rule(bank, bucket, way, rule);
      if (!model.rule_known[bank][bucket][1 - way]) commit_rule(bank, bucket, 1 - way, '0);
    endtask

    // Define every entry and bucket way that a key will read
    static task automatic cover_key(key_t key);
      int level;
      int index;
      logic known;
      logic [31:0] tuples;
      int bank;
      int bucket;
      for (int table_select = 0; table_select < TRIES; table_select++)
        while (model.first_unknown_entry(table_select, table_select == 0 ? key.source : key.destination, level, index))
          write_trie(table_select, level, index, '0);
      tuples = model.feasible(key, known);
      for (int tuple = 0; tuple < TUPLES; tuple++) begin
        if (!tuples[tuple]) continue;
        bank = tuple % BANKS;
        bucket = model.probe_bucket(key, tuple);
        for (int way = 0; way < WAYS; way++)
          if (!model.rule_known[bank][bucket][way]) commit_rule(bank, bucket, way, '0);
      end
    endtask

    // Add a prefix with its bitmap at the given depth and child pointers above it
    static task automatic trie_insert(int table_select, logic [31:0] address, int depth, logic [31:0] bitmap);
      int index;
      trie_entry_t entry;
      trie_entry_t updated;
      index = int'(address[31:21]);
      for (int level = 0; level < depth; level++) begin
        entry = model.trie_known[table_select][level][index] ? model.trie[table_select][level][index] : '0;
        updated = entry;
        if (level == depth - 1) begin
          updated.bitmap = entry.bitmap | bitmap;
        end else if (!entry.child_valid) begin
          updated.child = 4'(next_node[table_select][level + 1]);
          updated.child_valid = 1'b1;
          next_node[table_select][level + 1] = (next_node[table_select][level + 1] + 1) % 16;
        end
        if (updated != entry || !model.trie_known[table_select][level][index])
          write_trie(table_select, level, index, updated);
        case (level)
          0: index = int'({updated.child, address[20:14]});
          1: index = int'({updated.child, address[13:7]});
          default: index = int'({updated.child, address[6:0]});
        endcase
      end
    endtask

    static task automatic set_enable(logic enable);
      reg_write(ADDR_CONTROL, {31'd0, enable});
    endtask

    // Test access port
    static task automatic tap_step(logic tms, logic tdi, output logic tdo);
      tms_request = tms;
      tdi_request = tdi;
      @(negedge tap_tck);
      @(posedge tap_tck);
      tdo = tap_tdo;
    endtask

    static task automatic tap_to_idle();
      logic tdo;
      repeat (5) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    static task automatic tap_load(logic [3:0] code);
      logic tdo;
      logic [3:0] captured;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
      tap_instruction = code;
    endtask

    // Scan a data register from Run-Test/Idle and note the clk cycle of Update-DR
    static task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                            output int update_cycle);
      logic tdo;
      data_out = '0;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
      tap_step(1'b1, 1'b0, tdo);
      tms_request = 1'b0;
      @(negedge tap_tck);
      update_cycle = cycle;
      @(posedge tap_tck);
    endtask

    static task automatic tap_trst(real length_ns);
      trst_request = 1'b0;
      @(posedge drive_clk);
      #(length_ns);
      trst_request = 1'b1;
      @(posedge drive_clk);
      tap_instruction = IR_IDCODE;
    endtask

    // Stop TCK low after its next falling edge and note the clk cycle of that edge
    static task automatic tap_hold(output int fall_cycle);
      @(negedge tap_tck);
      fall_cycle = cycle;
      tck_held = 1'b1;
    endtask

    // Run TCK again and return after its first rising edge
    static task automatic tap_release();
      tck_held = 1'b0;
      @(posedge tap_tck);
    endtask

    // Shift one bit into the data register from Run-Test/Idle and stop TCK after the falling edge in Update-DR
    static task automatic tap_update_held(logic value, output int update_cycle);
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, value, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tms_request = 1'b0;
      tap_hold(update_cycle);
    endtask

    static task automatic check_idcode();
      logic [63:0] data;
      int update_cycle;
      tap_data(64'd0, 32, data, update_cycle);
      if (data[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", data[31:0], IDCODE_VALUE));
    endtask

    // Load IDCODE and scan it out through every pause state, skipping the first shift state on the way
    static task automatic check_idcode_paused();
      logic tdo;
      logic [3:0] captured;
      logic [31:0] data;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, IR_IDCODE[i], captured[i]);
        if (i == 1) begin
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if (captured !== IR_CAPTURE) fail($sformatf("paused instruction scan captured %b", captured));
      tap_instruction = IR_IDCODE;

      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, data[i]);
        if (i == 15) begin
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if (data !== IDCODE_VALUE) fail($sformatf("paused IDCODE scan gave %h, expected %h", data, IDCODE_VALUE));
    endtask

    static task automatic tap_test_mode(logic value, output logic previous);
      logic [63:0] data;
      int update_cycle;
      if (tap_instruction != IR_TEST_MODE) tap_load(IR_TEST_MODE);
      tap_data({63'd0, value}, 1, data, update_cycle);
      previous = data[0];
    endtask

    static task automatic bist_status(output logic [25:0] status);
      logic [63:0] data;
      int update_cycle;
      if (tap_instruction != IR_BIST_STATUS) tap_load(IR_BIST_STATUS);
      tap_data(64'd0, 26, data, update_cycle);
      status = data[25:0];
    endtask

    static task automatic request_bist(output int update_cycle);
      logic [63:0] data;
      tap_load(IR_BIST_START);
      tap_data(64'd1, 1, data, update_cycle);
      if (data[0] !== 1'b0) fail("BIST_START captured 1");
      model.bist_active = 1'b1;
      bist_close_edge = update_cycle + TCK_CYCLES;
    endtask

    // Poll STATUS over AXI until BIST_DONE
    static task automatic wait_bist_done(int limit_cycles, output int done_cycle, output logic [31:0] status);
      int start;
      start = cycle;
      status = '0;
      done_cycle = -1;
      while (cycle - start < limit_cycles) begin
        raw_read(ADDR_STATUS, status);
        if (status[1]) begin
          bist_seen_done = 1'b1;
          done_cycle = read_response_edge;
          return;
        end
      end
      fail($sformatf("BIST not done after %0d cycles, STATUS %h", limit_cycles, status));
    endtask

    // Poll STATUS until it reads the value given, and return the edge of that read or -1
    static task automatic status_wait(logic [31:0] expected, int limit_cycles, string what, output int seen_edge);
      int start;
      logic [31:0] status;
      start = cycle;
      status = 'x;
      seen_edge = -1;
      while (cycle - start < limit_cycles) begin
        raw_read(ADDR_STATUS, status);
        if (status === expected) begin
          seen_edge = read_response_edge;
          return;
        end
      end
      fail($sformatf("%s: STATUS %h after %0d cycles, expected %h", what, status, limit_cycles, expected));
    endtask

    // Poll STATUS for a number of cycles, failing once if it leaves the value given and logging later changes
    static task automatic status_steady(logic [31:0] expected, int cycles, string what);
      int start;
      logic [31:0] status;
      logic [31:0] last;
      logic left;
      start = cycle;
      last = expected;
      left = 1'b0;
      while (cycle - start < cycles) begin
        raw_read(ADDR_STATUS, status);
        if (status !== last) begin
          if (!left)
            fail($sformatf("%s: STATUS %h %0d cycles in, expected %h throughout %0d cycles", what, status,
                           read_response_edge - start, expected, cycles));
          else
            $display("coucal_tb: %s: STATUS %h %0d cycles in", what, status, read_response_edge - start);
          last = status;
          left = 1'b1;
        end
      end
      if (!left) $display("coucal_tb: %s: STATUS held %h for %0d cycles", what, expected, cycle - start);
    endtask

    // Write a trie entry through all three staging registers and require OKAY for the command
    static task automatic trie_store(logic [31:0] index_value, logic [31:0] bitmap, logic [31:0] child, string what);
      logic [1:0] response;
      logic done;
      reg_write(ADDR_TRIE_INDEX, index_value);
      reg_write(ADDR_TRIE_BITMAP, bitmap);
      reg_write(ADDR_TRIE_CHILD, child);
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd1, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response === RESP_OKAY) model.write_register(ADDR_TRIE_COMMAND, 32'd1);
      else fail($sformatf("%s: write of trie entry %h answered %b, expected OKAY", what, index_value, response));
    endtask

    // Read a trie entry back and compare it with the value given
    static task automatic trie_expect(logic [31:0] index_value, logic [31:0] bitmap, logic [31:0] child, string what);
      logic [31:0] data;
      logic [1:0] response;
      logic done;
      reg_write(ADDR_TRIE_INDEX, index_value);
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd2, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response !== RESP_OKAY)
        fail($sformatf("%s: read of trie entry %h answered %b, expected OKAY", what, index_value, response));
      raw_read(ADDR_TRIE_BITMAP, data);
      if (data !== bitmap)
        fail($sformatf("%s: trie entry %h reads bitmap %h, expected %h", what, index_value, data, bitmap));
      model.trie_bitmap = data;
      raw_read(ADDR_TRIE_CHILD, data);
      if (data !== child)
        fail($sformatf("%s: trie entry %h reads child %h, expected %h", what, index_value, data, child));
      model.trie_child = data;
      model.trie_staging_known = 1'b1;
      $display("coucal_tb: %s: trie entry %h reads bitmap %h, child %h", what, index_value, model.trie_bitmap, data);
    endtask

    // Resets
    // Pulse rst_n and return once the core is in reset and the AXI side has closed
    static task automatic core_reset(int length);
      @(negedge clk);
      rst_request = 1'b0;
      core_reset_edge = cycle + 1;
      core_release_edge = 1 << 30;
      core_open_edge = 1 << 30;
      core_quiet_from = core_reset_edge + CORE_AXI_QUIET + 1;
      core_quiet_until = 1 << 30;
      wait_cycles(length);
      rst_request = 1'b1;
      core_release_edge = cycle + 1;
      core_open_edge = core_release_edge + CORE_RESET_EXIT + 1;
      core_quiet_until = core_open_edge;
      while (cycle < core_reset_edge + CORE_AXI_QUIET) @(negedge clk);
    endtask

    // Check that an access waiting through a core reset was taken as soon as the AXI side reopened
    static task automatic check_reopen(string what, int issue_cycle, int accept_edge);
      int latest;
      latest = core_release_edge + CORE_RESET_EXIT + CORE_AXI_REOPEN + 2;
      if (issue_cycle >= core_open_edge) fail($sformatf("%s issued after the AXI side could reopen", what));
      if (accept_edge > latest)
        fail($sformatf("%s accepted at %0d, the AXI side must reopen by %0d after rst_n was sampled high at %0d",
                       what, accept_edge, latest, core_release_edge));
      $display("coucal_tb: %s accepted at %0d, %0d edges after rst_n was sampled high", what, accept_edge,
               accept_edge - core_release_edge);
    endtask

    static task automatic axi_reset(int length);
      axi_abort = 1'b1;
      judge_axi = 1'b0;
      axi_drive_point();
      aresetn_request = 1'b0;
      awvalid_request = 1'b0;
      wvalid_request = 1'b0;
      arvalid_request = 1'b0;
      bready_request = 1'b0;
      rready_request = 1'b0;
      repeat (length) axi_drive_point();
      aresetn_request = 1'b1;
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      axi_abort = 1'b0;
      axi_busy = 1'b0;
      judge_axi = 1'b1;
    endtask

    // Apply all three resets at the start of every run
    static task automatic start_resets();
      rst_request = 1'b0;
      aresetn_request = 1'b0;
      trst_request = 1'b0;
      tms_request = 1'b1;
      core_reset_edge = 1;
      #40.0;
      trst_request = 1'b1;
      wait_cycles(12);
      rst_request = 1'b1;
      core_release_edge = cycle + 1;
      core_open_edge = core_release_edge + CORE_RESET_EXIT + 1;
      core_quiet_from = 0;
      core_quiet_until = core_open_edge;
      axi_drive_point();
      aresetn_request = 1'b1;
      judge_core = 1'b1;
      judge_axi = 1'b1;
      judge_axi_reset = 1'b1;
      judge_tap = 1'b1;
      tap_to_idle();
    endtask

    // Table scenarios
    static task automatic write_masks();
      for (int tuple = 0; tuple < TUPLES; tuple++) begin
        saved_masks[tuple] = random_mask();
        write_mask(tuple, saved_masks[tuple]);
      end
    endtask

    static task automatic restore_masks();
      for (int tuple = 0; tuple < TUPLES; tuple++)
        if (model.tuple_mask[tuple] != saved_masks[tuple]) write_mask(tuple, saved_masks[tuple]);
    endtask

    // Build flows with a distinct source prefix each, with random bitmaps when per_bank is 0
    static task automatic build_flows(int count, int per_bank, int rules_per_flow, int first_rule_id);
      key_t key;
      key_t destinations [4];
      logic [31:0] bitmap;
      logic [31:0] tuples;
      logic known;
      logic placed;
      int tuple;
      int rule_id;
      int base;
      rule_id = first_rule_id;
      base = $urandom_range(1000);
      for (int d = 0; d < 4; d++) begin
        destinations[d] = random_key();
        destinations[d].destination[31:21] = 11'(1024 + base + d);
        trie_insert(1, destinations[d].destination, 1 + d, 32'hFFFF_FFFF);
      end
      for (int f = 0; f < count; f++) begin
        key = random_key();
        key.source[31:21] = 11'(base + 4 * f + 7);
        key.source[20:14] = 7'(f);
        key.destination = destinations[f % 4].destination;
        key.zone = 16'(f % 3);
        key.protocol = f % 2 ? 8'd6 : 8'd17;
        bitmap = per_bank > 0 ? spread_bitmap(per_bank) : $urandom;
        trie_insert(0, key.source, 1 + (f % 2), bitmap);
        flows.push_back(key);
      end
      foreach (flows[f]) begin
        tuples = model.feasible(flows[f], known);
        for (int r = 0; r < rules_per_flow && tuples != 0; r++) begin
          do tuple = $urandom_range(31); while (!tuples[tuple]);
          place_rule(make_rule(flows[f], tuple, $urandom_range(15), rule_id), placed);
          rule_id++;
        end
      end
      foreach (flows[f]) cover_key(flows[f]);
    endtask

    static task automatic send_flows(int count, int max_gap);
      for (int i = 0; i < count; i++) send(with_ports(flows[$urandom_range(flows.size() - 1)]), max_gap > 0 ? $urandom_range(max_gap) : 0);
    endtask

    // Runs
    static task automatic test_workload();
      int window_start;
      int window_cycles;
      int window_accepts;
      real rate;
      write_masks();
      build_flows(16, 2, 3, 100);
      set_enable(1'b1);
      $display("coucal_tb: tables written at cycle %0d, starting sustained lookups", cycle);
      ready_mode = 0;
      log_accepts = 1'b1;
      feed_flows = 1'b1;
      wait (accept_count >= 100);
      window_start = cycle + 1;
      window_cycles = 2400;
      wait_cycles(window_cycles);
      window_accepts = 0;
      foreach (accept_edges[i]) if (accept_edges[i] >= window_start && accept_edges[i] < window_start + window_cycles) window_accepts++;
      feed_flows = 1'b0;
      rate = real'(window_accepts) / real'(window_cycles);
      $display("coucal_tb: %0d keys accepted in %0d cycles", window_accepts, window_cycles);
      $display("FIGURE lookups_per_cycle %0.4f", rate);
      if (window_accepts * 2 < window_cycles) fail($sformatf("sustained rate %0.4f below 0.5", rate));
      drain("workload");
      $display("coucal_tb: %0d lookups checked", result_count);
    endtask

    static task automatic test_latency();
      logic [31:0] bitmaps [$];
      int loads [$];
      key_t key;
      key_t destination;
      logic placed;
      logic [31:0] tuples;
      logic known;
      int largest;
      int tuple;
      bitmaps = '{32'h0000_0001, 32'h0000_0011, 32'h1111_1111, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_000F,
                  32'h0022_2200, 32'h8000_0000};
      write_masks();
      destination = random_key();
      trie_insert(1, destination.destination, 3, 32'hFFFF_FFFF);
      foreach (bitmaps[i]) begin
        key = random_key();
        key.destination = destination.destination;
        key.source[31:21] = 11'(200 + 3 * i);
        trie_insert(0, key.source, 1 + i % 4, bitmaps[i]);
        flows.push_back(key);
        tuples = model.feasible(key, known);
        if (tuples != 0) begin
          do tuple = $urandom_range(31); while (!tuples[tuple]);
          place_rule(make_rule(key, tuple, $urandom_range(100), 500 + i), placed);
        end
      end
      foreach (flows[f]) cover_key(flows[f]);
      set_enable(1'b1);
      wait_cycles(40);
      log_latencies = 1'b1;
      largest = 0;
      for (int pass = 0; pass < 2; pass++) begin
        foreach (flows[f]) begin
          tuples = model.feasible(flows[f], known);
          send(with_ports(flows[f]), 0, 1'b1);
          drain("latency");
          $display("coucal_tb: %0d tuples in the busiest bank (%0d feasible): latency %0d", busiest_bank_load(tuples),
                   $countones(tuples), latencies[latencies.size() - 1]);
          if (busiest_bank_load(tuples) > 0 && latencies[latencies.size() - 1] > largest)
            largest = latencies[latencies.size() - 1];
          wait_cycles(30);
        end
      end
      $display("FIGURE latency_cycles %0d", largest);
    endtask

    static task automatic test_bist();
      logic [63:0] data;
      logic previous;
      int update_cycle;
      int cycles;
      logic [31:0] status;
      logic [1:0] response;
      logic done;
      int index;

      // Check identification, bypass and test mode
      $display("coucal_tb: TAP identification and bypass");
      check_idcode();
      tap_load(IR_IDCODE);
      check_idcode();
      tap_load(IR_BYPASS);
      check_idcode_paused();
      for (int i = 0; i < 4; i++) begin
        logic [3:0] codes [4];
        codes = '{IR_BYPASS, 4'b0000, 4'b0111, 4'b1010};
        tap_load(codes[i]);
        tap_data(64'h0000_0000_0000_00B5, 9, data, update_cycle);
        if (data[8:0] !== 9'h16A) fail($sformatf("bypass with %b gave %h, expected 16A", codes[i], data[8:0]));
      end
      tap_test_mode(1'b1, previous);
      if (previous !== 1'b0) fail("test mode captured 1 after reset");
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b1) fail("test mode did not read back 1");
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b0) fail("test mode did not read back 0");
      bist_status(data[25:0]);
      if (data[25:0] !== 26'd0) fail($sformatf("BIST_STATUS %h before any run", data[25:0]));

      // Lookups in flight when the run is requested
      write_masks();
      build_flows(8, 0, 3, 300);
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 70;
      send_flows(40, 1);
      wait (accept_count >= 6);
      ready_mode = 2;
      fork
        begin
          request_bist(update_cycle);
          $display("coucal_tb: BIST requested at cycle %0d with %0d results waiting", update_cycle, outstanding.size());
          send_flows(20, 0);
        end
        begin
          wait (model.bist_active);
          wait_cycles(300);
          ready_mode = 1;
        end
      join

      // Table commands must be refused while the run is pending or running
      do raw_read(ADDR_STATUS, status); while (!status[0] && !status[1]);
      reg_write(ADDR_TRIE_COMMAND, 32'd1);
      reg_write(rule_address(2, RULE_COMMAND), 32'd1);
      reg_write(ADDR_TRIE_BITMAP, 32'h1234_5678);
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd1, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response !== RESP_SLVERR) fail($sformatf("trie command during BIST answered %b", response));

      // Time the run from Update-DR to done
      bist_seen_done = 1'b0;
      fork
        begin
          int done_cycle;
          wait_bist_done(40000, done_cycle, status);
          cycles = done_cycle - update_cycle;
        end
        begin
          logic [25:0] tap_status;
          int tap_polls;
          int running_polls;
          tap_polls = 0;
          running_polls = 0;
          tap_status = '0;
          while (!tap_status[0] && !(bist_seen_done && tap_polls > 0) && cycle - update_cycle < 40000) begin
            if (bist_seen_done) tap_polls++;
            bist_status(tap_status);
            if (tap_status === 26'b10) running_polls++;
          end
          if (tap_status !== 26'b01) fail($sformatf("BIST_STATUS %b, expected done only", tap_status));
          if (running_polls == 0) fail("BIST_STATUS never showed the run in progress");
          $display("coucal_tb: BIST_STATUS showed running in %0d polls", running_polls);
        end
      join
      if (status[2:0] !== 3'b010) fail($sformatf("STATUS %h after BIST, expected done only", status));
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles > BIST_LIMIT) fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
      if (accept_count != result_count + outstanding.size()) fail("accept count mismatch");
      if (outstanding.size() != 0) fail($sformatf("%0d results still waiting after BIST", outstanding.size()));
      model.finish_bist();
      enable_clear_cycle = cycle;
      bist_close_edge = 1 << 30;
      plan.delete();
      offered = null;
      wait_cycles(20);

      // Everything reads back zero
      $display("coucal_tb: reading tables back after BIST");
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_STATUS);
      for (int table_select = 0; table_select < TRIES; table_select++)
        for (int level = 0; level < LEVELS; level++) begin
          check_trie(table_select, level, 0);
          check_trie(table_select, level, 2047);
          check_trie(table_select, level, $urandom_range(2047));
        end
      foreach (flows[f]) check_trie(0, 0, int'(flows[f].source[31:21]));
      for (int bank = 0; bank < BANKS; bank++) begin
        check_rule(bank, $urandom_range(255), 0);
        check_rule(bank, $urandom_range(255), 1);
      end
      index = model.probe_bucket(flows[0], 0);
      check_rule(0, index, 0);
      check_rule(0, index, 1);
      for (int tuple = 0; tuple < TUPLES; tuple++) reg_check(tuple_mask_address(tuple));

      // Resume lookups on fresh tables
      flows.delete();
      build_flows(8, 2, 2, 400);
      set_enable(1'b1);
      ready_mode = 0;
      send_flows(60, 2);
      drain("after BIST");
    endtask

    // The memory models take their fault from plusargs, and +bist_fail gives the fail bits in the interface's order
    static task automatic test_bist_fault();
      logic [23:0] expected;
      logic [25:0] tap_status;
      logic [31:0] status;
      int update_cycle;
      int done_cycle;

      if (!$value$plusargs("bist_fail=%h", expected)) begin
        fail("bist_fault needs +bist_fail=HEX");
        return;
      end
      bist_status(tap_status);
      if (tap_status !== 26'd0) fail($sformatf("BIST_STATUS %h before any run", tap_status));

      // Run BIST on idle tables
      request_bist(update_cycle);
      $display("coucal_tb: BIST requested at cycle %0d, fail bits %h expected", update_cycle, expected);
      wait_bist_done(40000, done_cycle, status);
      if (done_cycle < 0) return;
      $display("FIGURE bist_cycles %0d", done_cycle - update_cycle);
      if (status[2:0] !== {|expected, 2'b10})
        fail($sformatf("STATUS %h after BIST, expected fail %b and done", status, |expected));

      // Read the fail bits once done has crossed into the TAP
      tap_status = '0;
      for (int poll = 0; poll < 4 && tap_status[0] !== 1'b1; poll++) bist_status(tap_status);
      $display("coucal_tb: BIST_STATUS fail bits %h, running %b, done %b", tap_status[25:2], tap_status[1],
               tap_status[0]);
      if (tap_status[1:0] !== 2'b01) fail($sformatf("BIST_STATUS running %b done %b, expected done only", tap_status[1],
                                                    tap_status[0]));
      for (int index = 0; index < 24; index++)
        if (tap_status[index + 2] !== expected[index])
          fail($sformatf("fail bit %0d is %b, expected %b", index, tap_status[index + 2], expected[index]));
      model.finish_bist();
      enable_clear_cycle = cycle;
      bist_close_edge = 1 << 30;
    endtask

    static task automatic test_reset_core();
      logic [1:0] response;
      logic done;
      rule_t rule;
      int bank;
      int bucket;
      logic [31:0] data;

      write_masks();
      build_flows(12, 0, 3, 600);
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 80;
      send_flows(200, 1);
      wait (accept_count >= 30);

      // Reset with a rule commit in flight
      $display("coucal_tb: core reset with a rule commit in flight at cycle %0d", cycle);
      bank = 1;
      bucket = $urandom_range(255);
      rule = make_rule(flows[0], 1, 3, 999);
      rule.tuple = 5'd5;
      for (int offset = RULE_INDEX; offset < RULE_COMMAND; offset++)
        reg_write(rule_address(bank, offset), offset == RULE_INDEX ? 32'(bucket) : rule_word(rule, offset));
      write_accepted = 1'b0;
      fork
        reg_write(rule_address(bank, RULE_COMMAND), 32'd1);
        begin
          wait (write_accepted);
          core_reset(10);
        end
      join
      $display("coucal_tb: commit accepted at %0d, answered at %0d, rst_n sampled low from %0d", write_accept_edge,
               write_response_edge, core_reset_edge);

      // Access in the first cycle after the reset
      begin
        int issue_cycle;
        issue_cycle = cycle;
        reg_check(ADDR_CONTROL);
        check_reopen("first read after the core reset", issue_cycle, read_accept_edge);
      end
      check_rule(bank, bucket, 0);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_TRIE_INDEX);
      reg_check(ADDR_TRIE_BITMAP);
      reg_check(ADDR_TRIE_CHILD);
      for (int tuple = 0; tuple < TUPLES; tuple++) reg_check(tuple_mask_address(tuple));
      for (int b = 0; b < BANKS; b++)
        for (int offset = RULE_INDEX; offset < RULE_REGISTERS; offset++) reg_check(rule_address(b, offset));

      // Memories kept
      foreach (flows[f]) if (f < 4) check_trie(0, 0, int'(flows[f].source[31:21]));
      for (int f = 0; f < 4; f++) begin
        for (int tuple = 0; tuple < TUPLES; tuple++) begin
          logic known;
          logic [31:0] tuples;
          tuples = model.feasible(flows[f], known);
          if (!tuples[tuple]) continue;
          bucket = model.probe_bucket(flows[f], tuple);
          check_rule(tuple % BANKS, bucket, 0);
          check_rule(tuple % BANKS, bucket, 1);
          break;
        end
      end

      // Lookups again with the masks restored
      restore_masks();
      foreach (flows[f]) cover_key(flows[f]);
      set_enable(1'b1);
      drain("after core reset");
      send_flows(100, 1);
      drain("after core reset");
      raw_read(ADDR_CONTROL, data);
    endtask

    static task automatic test_reset_axi();
      logic [1:0] response;
      logic done;
      logic [31:0] data;
      logic [31:0] old_bitmap;

      write_masks();
      build_flows(12, 0, 3, 700);
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 75;
      send_flows(400, 2);
      reg_write(rule_address(3, RULE_KEY0), 32'hAAAA_5555);
      reg_write(rule_address(1, RULE_KEY0), 32'h1234_0FED);
      wait (accept_count >= 20);

      // Reset while a bank register read is outstanding
      $display("coucal_tb: AXI reset during a bank read at cycle %0d", cycle);
      axi_acquire();
      fork
        axi_read_raw(rule_address(3, RULE_KEY0), data, response, done);
        begin
          wait (read_accepted || s_axi_arvalid && s_axi_arready === 1'b1);
          axi_reset(4);
        end
      join
      reg_check(rule_address(1, RULE_KEY0));
      $display("coucal_tb: first read after the reset returned at cycle %0d", read_response_edge);
      reg_check(rule_address(3, RULE_KEY0));

      // Reset with a staging write in flight, then a write in the first cycle
      old_bitmap = model.trie_bitmap;
      axi_acquire();
      fork
        axi_write_raw(ADDR_TRIE_BITMAP, 32'hC3C3_0F0F, 4'hF, response, done);
        begin
          wait (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1);
          axi_reset(4);
        end
      join
      raw_read(ADDR_TRIE_BITMAP, data);
      if (data !== old_bitmap && data !== 32'hC3C3_0F0F) fail($sformatf("TRIE_BITMAP %h after reset", data));
      model.trie_bitmap = data;
      reg_write(ADDR_TRIE_BITMAP, 32'h0000_0001);
      reg_check(ADDR_TRIE_BITMAP);

      // Reset during a rule readback
      axi_acquire();
      fork
        axi_write_raw(rule_address(2, RULE_COMMAND), 32'd2, 4'hF, response, done);
        begin
          wait (write_accepted);
          axi_reset(6);
        end
      join
      model.rule_staging_known[2] = 1'b0;
      for (int offset = RULE_INDEX; offset < RULE_COMMAND; offset++)
        reg_write(rule_address(2, offset), 32'h0);
      model.rule_staging_known[2] = 1'b1;
      for (int offset = RULE_INDEX; offset < RULE_REGISTERS; offset++) reg_check(rule_address(2, offset));

      // Idle reset, then a commit in the first cycle
      axi_reset(4);
      foreach (flows[f]) cover_key(flows[f]);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_ID);
      drain("after AXI resets");
      send_flows(100, 0);
      drain("after AXI resets");
    endtask

    static task automatic test_reset_tap();
      logic previous;
      int update_cycle;
      logic [31:0] status;
      logic [31:0] data;

      write_masks();
      build_flows(12, 0, 3, 800);
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 85;
      send_flows(300, 1);

      // TAP reset in mid-traffic with test mode set
      tap_test_mode(1'b1, previous);
      wait (accept_count >= 30);
      $display("coucal_tb: TAP reset in mid-traffic at cycle %0d", cycle);
      #3.1;
      tap_trst(25.0);
      tap_to_idle();
      check_idcode();
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b0) fail("test mode not cleared by the TAP reset");
      drain("TAP reset in traffic");

      // TAP reset during a BIST run
      request_bist(update_cycle);
      do raw_read(ADDR_STATUS, status); while (!status[0]);
      wait_cycles(2000);
      $display("coucal_tb: TAP reset during BIST at cycle %0d", cycle);
      tap_trst(30.0);
      tap_to_idle();
      wait_cycles(20);
      raw_read(ADDR_STATUS, status);
      if (status[0] !== 1'b0) fail($sformatf("STATUS %h after a TAP reset during BIST, still running", status));
      model.bist_active = 1'b0;
      bist_close_edge = 1 << 30;
      model.forget_tables();
      raw_read(ADDR_CONTROL, data);
      model.lookup_enable = data[0];
      set_enable(1'b0);
      check_idcode();
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b0) fail("test mode not 0 after the TAP reset");

      // Rebuild the tables and resume
      flows.delete();
      build_flows(10, 0, 3, 900);
      set_enable(1'b1);
      send_flows(150, 1);
      drain("after TAP reset");
    endtask

    static task automatic test_bist_reset();
      logic [31:0] status;
      logic [1:0] response;
      logic done;
      int update_cycle;
      int fall_cycle;
      int seen_edge;
      int done_cycle;
      int cycles;
      int accepted;

      // Run with TCK stopped once it reaches Run-Test/Idle
      request_bist(update_cycle);
      tap_hold(fall_cycle);
      $display("coucal_tb: BIST requested at cycle %0d, TCK stopped from cycle %0d", update_cycle, fall_cycle);
      wait_bist_done(40000, done_cycle, status);
      if (status !== 32'd2) fail($sformatf("STATUS %h at the end of the run, expected 00000002", status));
      $display("coucal_tb: run done %0d cycles after Update-DR", done_cycle - update_cycle);
      model.finish_bist();
      enable_clear_cycle = cycle;
      bist_close_edge = 1 << 30;

      // Core reset after the run, with one entry written
      trie_store(32'h0000_0007, 32'h0000_1234, 32'h0000_0103, "entry before the core reset");
      $display("coucal_tb: core reset after the run at cycle %0d", cycle);
      core_reset(4);
      status_steady(32'd0, QUIET_CYCLES, "after the core reset");
      trie_expect(32'h0000_0007, 32'h0000_1234, 32'h0000_0103, "entry written before the core reset");

      // Hold a result so that the next run stays pending
      set_enable(1'b1);
      ready_mode = 2;
      accepted = accept_count;
      send(random_key());
      wait (accept_count > accepted);
      wait_cycles(40);
      if (result_valid !== 1'b1) fail("no result waiting before the second request");
      tap_release();
      request_bist(update_cycle);
      tap_hold(fall_cycle);
      wait_cycles(300);

      // Core reset with the run pending
      // A refused table command shows that the request reached the core, and the result still waiting shows
      // that the run cannot have started.
      raw_read(ADDR_STATUS, status);
      if (status !== 32'd1) fail($sformatf("STATUS %h with the run pending, expected 00000001", status));
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd2, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response !== RESP_SLVERR)
        fail($sformatf("trie command with the run pending answered %b, expected SLVERR", response));
      if (result_valid !== 1'b1 || outstanding.size() != 1)
        fail($sformatf("result_valid %b with %0d results outstanding while the run is pending, expected 1 and 1",
                       result_valid, outstanding.size()));
      $display("coucal_tb: run pending with STATUS %h, core reset at cycle %0d", status, cycle);
      core_reset(4);
      ready_mode = 0;
      trie_store(32'h0000_1155, 32'h5500_00AA, 32'h0000_0105, "entry after the reset of a pending run");
      status_steady(32'd0, QUIET_CYCLES, "after the reset of a pending run");
      trie_expect(32'h0000_1155, 32'h5500_00AA, 32'h0000_0105, "entry after the reset of a pending run");

      // Core reset in the middle of a run
      tap_release();
      request_bist(update_cycle);
      tap_hold(fall_cycle);
      status_wait(32'd1, 1000, "run after the third request", seen_edge);
      wait_cycles(3000);
      raw_read(ADDR_STATUS, status);
      if (status !== 32'd1)
        fail($sformatf("STATUS %h %0d cycles after Update-DR, expected 00000001", status, read_response_edge - update_cycle));
      $display("coucal_tb: run in progress for %0d cycles, core reset at cycle %0d", cycle - seen_edge, cycle);
      core_reset(4);
      model.forget_tables();
      trie_store(32'h0001_27F0, 32'h8001_0002, 32'h0000_010E, "entry after a reset during the run");
      status_steady(32'd0, QUIET_CYCLES, "after a reset during the run");
      trie_expect(32'h0001_27F0, 32'h8001_0002, 32'h0000_010E, "entry after a reset during the run");

      // One more request with TCK running gives exactly one run
      tap_release();
      request_bist(update_cycle);
      $display("coucal_tb: BIST requested at cycle %0d with TCK running", update_cycle);
      status_wait(32'd1, 1000, "run after the last request", seen_edge);
      wait_bist_done(40000, done_cycle, status);
      if (status !== 32'd2) fail($sformatf("STATUS %h at the end of the run, expected 00000002", status));
      cycles = done_cycle - update_cycle;
      $display("coucal_tb: run done %0d cycles after Update-DR", cycles);
      if (cycles < BIST_SHORTEST || cycles > BIST_LIMIT)
        fail($sformatf("run took %0d cycles, expected %0d to %0d", cycles, BIST_SHORTEST, BIST_LIMIT));
      model.finish_bist();
      enable_clear_cycle = cycle;
      bist_close_edge = 1 << 30;
      status_steady(32'd2, QUIET_CYCLES, "after the last run");
      trie_expect(32'h0000_0007, 32'h0, 32'h0, "entry after the last run");
      trie_expect(32'h0001_27F0, 32'h0, 32'h0, "entry after the last run");
    endtask

    static task automatic test_tap_update_edge();
      logic [31:0] status;
      logic [1:0] response;
      logic done;
      logic previous;
      logic tdo;
      int update_cycle;
      int fall_cycle;
      int seen_edge;
      int done_cycle;

      // BIST_START with TCK stopped in Update-DR
      $display("coucal_tb: BIST_START with TCK stopped in Update-DR");
      tap_load(IR_BIST_START);
      tap_update_held(1'b1, update_cycle);
      model.bist_active = 1'b1;
      bist_close_edge = update_cycle + TCK_CYCLES;
      status_wait(32'd1, 300, "BIST_START with TCK stopped in Update-DR", seen_edge);

      // Let TCK run again if the request was not taken, so that the cases below start from a finished run
      if (seen_edge >= 0) $display("coucal_tb: run started %0d cycles after the falling edge", seen_edge - update_cycle);
      else tap_release();
      wait_bist_done(40000, done_cycle, status);
      if (status !== 32'd2) fail($sformatf("STATUS %h at the end of the run, expected 00000002", status));
      model.finish_bist();
      enable_clear_cycle = cycle;
      bist_close_edge = 1 << 30;
      if (tck_held) tap_release();
      status_steady(32'd2, 1000, "after TCK runs again");

      // TEST_MODE with TCK stopped in Update-DR
      $display("coucal_tb: TEST_MODE with TCK stopped in Update-DR");
      reg_write(ADDR_TRIE_INDEX, 32'h0000_1064);
      reg_write(ADDR_TRIE_BITMAP, 32'h5A5A_0000);
      reg_write(ADDR_TRIE_CHILD, 32'h0);
      tap_load(IR_TEST_MODE);
      tap_update_held(1'b1, fall_cycle);
      wait_cycles(200);
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd1, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("trie write in test mode answered %b, expected OKAY or SLVERR", response));
      $display("coucal_tb: trie write %0d cycles after the falling edge answered %b", write_response_edge - fall_cycle,
               response);
      tap_release();
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b1) fail($sformatf("test mode captured %b after the held update, expected 1", previous));
      wait_cycles(20);
      trie_expect(32'h0000_1064, 32'h0, 32'h0, "entry written in test mode");

      // Test-Logic-Reset with TCK stopped there
      $display("coucal_tb: Test-Logic-Reset with TCK stopped there");
      reg_write(ADDR_TRIE_INDEX, 32'h0001_20C8);
      reg_write(ADDR_TRIE_BITMAP, 32'h3C3C_0000);
      reg_write(ADDR_TRIE_CHILD, 32'h0);
      tap_test_mode(1'b1, previous);
      wait_cycles(20);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tms_request = 1'b0;
      tap_hold(fall_cycle);
      tap_instruction = IR_IDCODE;
      wait_cycles(200);
      axi_acquire();
      axi_write_raw(ADDR_TRIE_COMMAND, 32'd1, 4'hF, response, done);
      axi_busy = 1'b0;
      if (response === RESP_OKAY) model.write_register(ADDR_TRIE_COMMAND, 32'd1);
      else fail($sformatf("trie write after Test-Logic-Reset answered %b, expected OKAY", response));
      trie_expect(32'h0001_20C8, 32'h3C3C_0000, 32'h0, "entry written after Test-Logic-Reset");
      tap_release();
      tap_test_mode(1'b0, previous);
      if (previous !== 1'b0) fail($sformatf("test mode captured %b after Test-Logic-Reset, expected 0", previous));
    endtask

    // Restore one mask, with the write waiting through the core reset when there was one, and look up a key
    static task automatic recovery_check(key_t key, logic [31:0] mask_register, int tuple, logic after_reset = 1'b0);
      int issue_cycle;
      issue_cycle = cycle;
      write_mask(tuple, mask_register);
      if (after_reset) check_reopen("first write after the core reset", issue_cycle, write_accept_edge);
      foreach (flows[f]) cover_key(flows[f]);
      set_enable(1'b1);
      send(with_ports(key));
      send(with_ports(key), 3);
      drain("recovery");
    endtask

    static task automatic test_reset_min();
      key_t probe_key;
      rule_t rule;
      logic placed;
      logic [1:0] response;
      logic done;
      logic [31:0] data;
      int tuple;

      // Random traffic first
      write_masks();
      build_flows(10, 0, 3, 1000);
      probe_key = flows[0];
      tuple = 0;
      begin
        logic known;
        logic [31:0] tuples;
        tuples = model.feasible(probe_key, known);
        while (!tuples[tuple] && tuple < 31) tuple++;
        if (tuples != 0) begin
          rule = make_rule(probe_key, tuple, 0, 4242);
          rule.source_low = 0;
          rule.source_high = 16'hFFFF;
          rule.destination_low = 0;
          rule.destination_high = 16'hFFFF;
          place_rule(rule, placed);
        end
      end
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 70;
      send_flows(100, 2);
      wait (accept_count >= 25);

      // Core reset alone at its minimum
      $display("coucal_tb: rst_n for 4 cycles at cycle %0d", cycle);
      core_reset(4);
      plan.delete();
      for (int t = 0; t < TUPLES; t++) if (t != tuple) saved_masks[t] = '0;
      recovery_check(probe_key, saved_masks[tuple], tuple, 1'b1);

      // AXI reset alone at its minimum
      send_flows(60, 2);
      $display("coucal_tb: s_axi_aresetn for 4 cycles at cycle %0d", cycle);
      axi_acquire();
      fork
        axi_read_raw(ADDR_TUPLE_MASK, data, response, done);
        begin
          wait_cycles(3);
          axi_reset(4);
        end
      join
      reg_check(ADDR_CONTROL);
      drain("AXI reset");

      // TAP reset alone at its minimum
      send_flows(60, 2);
      $display("coucal_tb: tap_trst_n for 20 ns at cycle %0d", cycle);
      tap_trst(20.0);
      tap_to_idle();
      check_idcode();
      drain("TAP reset");

      // All three together
      send_flows(60, 0);
      wait_cycles(40);
      $display("coucal_tb: all resets at their minimum at cycle %0d", cycle);
      fork
        core_reset(4);
        axi_reset(4);
        tap_trst(20.0);
      join
      plan.delete();
      recovery_check(probe_key, saved_masks[tuple], tuple, 1'b1);
      tap_to_idle();
      check_idcode();

      // Core reset at each cycle offset of a table command, from before it is offered to after its response
      for (int offset = 0; offset < 22; offset++) begin
        int delay;
        int bank;
        int bucket;
        int index;
        logic [15:0] address;
        index = 1800 + offset;
        bank = offset % BANKS;
        bucket = 200 + offset;
        if (offset % 2 == 0) begin
          trie_entry_t entry;
          entry.bitmap = 32'hFACE_0000 | 32'(offset);
          entry.child = 4'(offset);
          entry.child_valid = 1'b1;
          reg_write(ADDR_TRIE_INDEX, {15'd0, 1'b0, 2'd0, 2'd3, 1'b0, 11'(index)});
          reg_write(ADDR_TRIE_BITMAP, entry.bitmap);
          reg_write(ADDR_TRIE_CHILD, {23'd0, entry.child_valid, 4'd0, entry.child});
          address = ADDR_TRIE_COMMAND;
        end else begin
          rule = make_rule(probe_key, bank + 4 * (offset % 8), 100 + offset, 4300 + offset);
          stage_rule_word(bank, RULE_INDEX, {23'd0, 1'b1, 8'(bucket)});
          for (int word = RULE_KEY0; word < RULE_COMMAND; word++) stage_rule_word(bank, word, rule_word(rule, word));
          address = rule_address(bank, RULE_COMMAND);
        end
        delay = offset - 8;
        write_accepted = 1'b0;
        fork
          begin
            if (delay < 0) wait_cycles(-delay);
            reg_write(address, 32'd1);
          end
          begin
            if (delay >= 0) begin
              @(negedge clk);
              wait (s_axi_awvalid);
              wait_cycles(delay);
            end
            core_reset(4);
          end
        join
        $display("coucal_tb: command accepted at k%0s%0d, answered %s at k+%0d, rst_n sampled low from k = %0d",
                 write_accept_edge < core_reset_edge ? "" : "+", write_accept_edge - core_reset_edge,
                 write_response_seen == RESP_OKAY ? "OKAY" : "SLVERR", write_response_edge - core_reset_edge,
                 core_reset_edge);
        if (offset % 2 == 0) check_trie(0, 3, index);
        else check_rule(bank, bucket, 1);
        recovery_check(probe_key, saved_masks[tuple], tuple);
      end
    endtask

    // Accesses cut by a core reset, driven channel by channel
    // Raise a channel's valid or ready and hold it until the handshake, at most CUT_ANSWER_LIMIT AXI cycles.
    // Give the handshake edge, or -1, with the response and read data on the pins at that edge.
    static task automatic cut_transfer(string channel, output int transfer_edge, output logic [1:0] response,
                                       output logic [31:0] data);
      int waited;
      axi_drive_point();
      cut_request(channel, 1'b1);
      transfer_edge = -1;
      waited = 0;
      while (transfer_edge < 0 && waited < CUT_ANSWER_LIMIT) begin
        @(posedge axi_sample_clk);
        waited++;
        if (cut_fires(channel)) transfer_edge = cycle + 1;
      end
      response = channel == "b" ? s_axi_bresp : s_axi_rresp;
      data = s_axi_rdata;
      axi_drive_point();
      cut_request(channel, 1'b0);
    endtask

    // Wait for a response that the master does not take yet
    static task automatic cut_await(string channel, output int seen_edge, output logic [34:0] payload);
      int waited;
      seen_edge = -1;
      waited = 0;
      payload = cut_payload(channel);
      while (seen_edge < 0 && waited < CUT_ANSWER_LIMIT) begin
        @(posedge axi_sample_clk);
        waited++;
        payload = cut_payload(channel);
        if (payload[34] === 1'b1) seen_edge = cycle + 1;
      end
    endtask

    // Watch a held response until cut_holding clears
    // AXI4-Lite keeps a response valid and unchanged until it is taken, so any change fails.
    static task automatic cut_hold(string channel, logic [34:0] payload, string what);
      logic [34:0] now;
      while (cut_holding) begin
        @(posedge axi_sample_clk);
        now = cut_payload(channel);
        if (cut_holding && now !== payload) begin
          fail($sformatf("%s: held %s response changed from %h to %h (rst_n sampled low from %0d)", what, channel,
                         payload, now, core_reset_edge));
          return;
        end
      end
    endtask

    // Wait until the AXI side must have reopened after the latest core reset
    static task automatic cut_wait_reopen();
      while (cycle < core_release_edge + CORE_RESET_EXIT + CORE_AXI_REOPEN + 2) @(negedge clk);
    endtask

    // Read back a register that the cut write must not have changed
    static task automatic cut_unchanged(logic [15:0] address, string what);
      logic [31:0] data;
      raw_read(address, data);
      if (data !== 32'd0) fail($sformatf("%s: register reads %h afterwards, expected its core reset value 0", what, data));
    endtask

    // Offer a write on both channels at once
    static task automatic cut_write_both(logic [15:0] address, logic [31:0] value, output int address_edge,
                                         output int data_edge);
      logic [1:0] unused_response;
      logic [31:0] unused_data;
      awaddr_request = address;
      wdata_request = value;
      wstrb_request = 4'hF;
      fork
        cut_transfer("aw", address_edge, unused_response, unused_data);
        cut_transfer("w", data_edge, unused_response, unused_data);
      join
    endtask

    // Reset the core while the master holds a response, up to the reopening if late
    static task automatic cut_reset_held(string channel, logic [34:0] held, logic late, string what);
      cut_holding = 1'b1;
      fork
        cut_hold(channel, held, what);
        begin
          wait_cycles(4);
          core_reset(4);
          if (late) cut_wait_reopen();
          cut_holding = 1'b0;
        end
      join
    endtask

    // Take the answer to a cut access, which must be SLVERR, and free the AXI side
    static task automatic cut_answer(string channel, int after_edge, string what, output int response_edge,
                                     output logic [1:0] response);
      logic [31:0] unused_data;
      cut_transfer(channel, response_edge, response, unused_data);
      axi_busy = 1'b0;
      if (response_edge < 0)
        fail($sformatf("%s: no %s response within %0d AXI cycles after edge %0d", what, text_if(channel == "b", "write", "read"),
                       CUT_ANSWER_LIMIT, after_edge));
      else if (response !== RESP_SLVERR)
        fail($sformatf("%s: %s response %s, expected SLVERR", what, text_if(channel == "b", "write", "read"),
                       response_name(response)));
    endtask

    // Write with one channel taken before a core reset and the other offered once the AXI side has reopened
    static task automatic cut_split_write(logic data_first, logic [15:0] address, logic [31:0] value);
      string what;
      string first;
      string second;
      string part;
      int first_edge;
      int second_edge;
      int response_edge;
      logic [1:0] response;
      logic [1:0] unused_response;
      logic [31:0] unused_data;
      first = "aw";
      second = "w";
      part = "address";
      if (data_first) begin
        first = "w";
        second = "aw";
        part = "data";
      end
      what = $sformatf("write %h with only its %s taken before the core reset", address, part);
      $display("coucal_tb: %s, from cycle %0d", what, cycle);
      axi_acquire();
      awaddr_request = address;
      wdata_request = value;
      wstrb_request = 4'hF;
      cut_transfer(first, first_edge, unused_response, unused_data);
      if (first_edge < 0) begin
        fail($sformatf("%s: %s channel not taken within %0d AXI cycles", what, first, CUT_ANSWER_LIMIT));
        axi_busy = 1'b0;
        return;
      end

      // Reset with the other channel held back
      wait_cycles(4);
      core_reset(4);
      cut_wait_reopen();
      cut_transfer(second, second_edge, unused_response, unused_data);
      if (second_edge < 0) begin
        fail($sformatf("%s: %s channel not taken within %0d AXI cycles once the AXI side had reopened (rst_n sampled high at %0d)",
                       what, second, CUT_ANSWER_LIMIT, core_release_edge));
        axi_busy = 1'b0;
        return;
      end

      // Take the answer
      cut_answer("b", second_edge, what, response_edge, response);
      if (response_edge < 0) return;
      $display("coucal_tb: %s channel at %0d, rst_n sampled low from %0d and high from %0d, %s channel at %0d, answered %s at %0d",
               first, first_edge, core_reset_edge, core_release_edge, second, second_edge, response_name(response),
               response_edge);
      cut_unchanged(address, what);
    endtask

    // Write taken on both channels behind a read response that the master holds across a core reset
    static task automatic cut_behind_read(logic late, logic [15:0] address, logic [31:0] value);
      string what;
      int read_edge;
      int seen_edge;
      int address_edge;
      int data_edge;
      int taken_edge;
      int response_edge;
      logic [34:0] held;
      logic [1:0] response;
      logic [31:0] data;
      what = $sformatf("write %h behind a held read of ID, read taken %s", address,
                       text_if(late, "after the AXI side reopened", "while the core is in reset"));
      $display("coucal_tb: %s, from cycle %0d", what, cycle);
      axi_acquire();
      araddr_request = ADDR_ID;
      cut_transfer("ar", read_edge, response, data);
      if (read_edge >= 0) cut_await("r", seen_edge, held);
      if (read_edge < 0 || seen_edge < 0) begin
        fail($sformatf("%s: read of ID not %s within %0d AXI cycles", what, text_if(read_edge < 0, "taken", "answered"),
                       CUT_ANSWER_LIMIT));
        axi_busy = 1'b0;
        return;
      end
      if (held[33:0] !== {RESP_OKAY, ID_VALUE})
        fail($sformatf("%s: read of ID answered %s with %h, expected OKAY with %h", what, response_name(held[33:32]), held[31:0],
                       ID_VALUE));

      // Write on both channels while the read response waits
      cut_write_both(address, value, address_edge, data_edge);
      if (address_edge < 0 || data_edge < 0)
        fail($sformatf("%s: write not taken on both channels within %0d AXI cycles while the read response waited (address at %0d, data at %0d)",
                       what, CUT_ANSWER_LIMIT, address_edge, data_edge));

      // Reset, then take the read response
      cut_reset_held("r", held, late, what);
      cut_transfer("r", taken_edge, response, data);
      if (taken_edge < 0 || {response, data} !== held[33:0])
        fail($sformatf("%s: held read response %s at %0d", what, text_if(taken_edge < 0, "gone", "changed"), cycle));
      if (address_edge < 0 || data_edge < 0) begin
        axi_busy = 1'b0;
        return;
      end

      // The write is answered next
      cut_answer("b", taken_edge, what, response_edge, response);
      if (response_edge < 0) return;
      $display("coucal_tb: write taken at %0d, rst_n sampled low from %0d and high from %0d, read response taken at %0d, write answered %s at %0d",
               address_edge > data_edge ? address_edge : data_edge, core_reset_edge, core_release_edge, taken_edge,
               response_name(response), response_edge);
      cut_unchanged(address, what);
    endtask

    // Read taken behind a write response that the master holds across a core reset
    static task automatic cut_behind_write(logic late, logic [15:0] address, logic [31:0] value);
      string what;
      int address_edge;
      int data_edge;
      int seen_edge;
      int read_edge;
      int taken_edge;
      int response_edge;
      logic [34:0] held;
      logic [1:0] response;
      logic [31:0] data;
      what = $sformatf("read of ID behind a held write to %h, write response taken %s", address,
                       text_if(late, "after the AXI side reopened", "while the core is in reset"));
      $display("coucal_tb: %s, from cycle %0d", what, cycle);
      axi_acquire();
      cut_write_both(address, value, address_edge, data_edge);
      seen_edge = -1;
      if (address_edge >= 0 && data_edge >= 0) cut_await("b", seen_edge, held);
      if (seen_edge < 0) begin
        fail($sformatf("%s: write not %s within %0d AXI cycles (address at %0d, data at %0d)", what,
                       text_if(address_edge < 0 || data_edge < 0, "taken", "answered"), CUT_ANSWER_LIMIT, address_edge,
                       data_edge));
        axi_busy = 1'b0;
        return;
      end
      if (held[33:32] !== RESP_OKAY) fail($sformatf("%s: write answered %s, expected OKAY", what, response_name(held[33:32])));

      // Read while the write response waits
      araddr_request = ADDR_ID;
      cut_transfer("ar", read_edge, response, data);
      if (read_edge < 0)
        fail($sformatf("%s: read not taken within %0d AXI cycles while the write response waited", what,
                       CUT_ANSWER_LIMIT));

      // Reset, then take the write response
      cut_reset_held("b", held, late, what);
      cut_transfer("b", taken_edge, response, data);
      if (taken_edge < 0 || response !== held[33:32])
        fail($sformatf("%s: held write response %s at %0d", what, text_if(taken_edge < 0, "gone", "changed"), cycle));
      if (read_edge < 0) begin
        axi_busy = 1'b0;
        return;
      end

      // The read is answered next
      cut_answer("r", taken_edge, what, response_edge, response);
      if (response_edge < 0) return;
      $display("coucal_tb: read taken at %0d, rst_n sampled low from %0d and high from %0d, write response taken at %0d, read answered %s at %0d",
               read_edge, core_reset_edge, core_release_edge, taken_edge, response_name(response), response_edge);
      cut_unchanged(address, what);
    endtask

    static task automatic test_axi_cut();
      // Write split across the reset, address first and data first
      cut_split_write(1'b0, tuple_mask_address(9), 32'h0003_2A15);
      if (errors > 0) return;
      cut_split_write(1'b1, rule_address(2, RULE_KEY0), 32'h5A5A_C3C3);
      if (errors > 0) return;

      // Write behind a held read response
      cut_behind_read(1'b0, tuple_mask_address(22), 32'h0001_1F07);
      if (errors > 0) return;
      cut_behind_read(1'b1, rule_address(1, RULE_ID), 32'h0000_4D2C);
      if (errors > 0) return;

      // Read behind a held write response
      cut_behind_write(1'b0, rule_address(3, RULE_KEY1), 32'h9E37_79B9);
      if (errors > 0) return;
      cut_behind_write(1'b1, rule_address(0, RULE_SOURCE_PORTS), 32'h0400_0100);
    endtask

    static task automatic test_tables();
      logic [31:0] data;
      logic [1:0] response;
      logic done;
      logic [15:0] unmapped [$];
      logic [31:0] read_data;
      logic [1:0] read_response;
      logic read_done;
      key_t key;
      key_t keys [$];
      rule_t rule;
      logic placed;
      logic [31:0] mask_register;
      int bucket;

      // Reset values and identity
      $display("coucal_tb: register map");
      reg_expect(ADDR_ID, ID_VALUE);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_TRIE_INDEX);
      reg_check(ADDR_TRIE_BITMAP);
      reg_check(ADDR_TRIE_CHILD);
      reg_check(ADDR_TRIE_COMMAND);
      for (int tuple = 0; tuple < TUPLES; tuple++) reg_check(tuple_mask_address(tuple));
      for (int bank = 0; bank < BANKS; bank++)
        for (int offset = 0; offset < RULE_REGISTERS; offset++) reg_check(rule_address(bank, offset));

      // Writable bits
      axi_jitter = 1'b1;
      for (int i = 0; i < 3; i++) begin
        logic [31:0] patterns [3];
        patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};
        reg_write(ADDR_CONTROL, patterns[i]);
        reg_check(ADDR_CONTROL);
        reg_write(ADDR_TRIE_INDEX, patterns[i]);
        reg_check(ADDR_TRIE_INDEX);
        reg_write(ADDR_TRIE_BITMAP, patterns[i]);
        reg_check(ADDR_TRIE_BITMAP);
        reg_write(ADDR_TRIE_CHILD, patterns[i]);
        reg_check(ADDR_TRIE_CHILD);
        for (int tuple = 0; tuple < TUPLES; tuple += 7) begin
          reg_write(tuple_mask_address(tuple), patterns[i] ^ 32'(tuple));
          reg_check(tuple_mask_address(tuple));
        end
        for (int bank = 0; bank < BANKS; bank++)
          for (int offset = 0; offset < RULE_COMMAND; offset++) begin
            reg_write(rule_address(bank, offset), patterns[i] ^ 32'(bank << offset));
            reg_check(rule_address(bank, offset));
          end
      end
      // Each staging register alone, read back with its neighbours and the same word of the other banks
      $display("coucal_tb: staging registers one at a time");
      for (int bank = 0; bank < BANKS; bank++)
        for (int offset = 0; offset < RULE_COMMAND; offset++) begin
          for (int word = 0; word < RULE_COMMAND; word++) stage_rule_word(bank, word, 32'h0);
          reg_write(rule_address(bank, offset), 32'hFFFF_FFFF);
          for (int word = 0; word < RULE_COMMAND; word++) reg_check(rule_address(bank, word));
          for (int other = 0; other < BANKS; other++) if (other != bank) reg_check(rule_address(other, offset));
        end

      reg_write(ADDR_ID, 32'h0);
      reg_expect(ADDR_ID, ID_VALUE);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_TRIE_COMMAND);
      for (int bank = 0; bank < BANKS; bank++) reg_check(rule_address(bank, RULE_COMMAND));

      // Unmapped and unaligned addresses
      $display("coucal_tb: unmapped, unaligned and narrow accesses");
      unmapped = '{16'h000C, 16'h0020, 16'h00FC, 16'h0180, 16'h0FFC, 16'h1024, 16'h10FC, 16'h1124, 16'h1400,
                   16'h2000, 16'h8004, 16'hFFFC, 16'h0005, 16'h0006, 16'h0007, 16'h0102, 16'h1001, 16'h1013};
      foreach (unmapped[i]) begin
        reg_check(unmapped[i]);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
      reg_check(ADDR_CONTROL);
      reg_check(tuple_mask_address(0));
      reg_check(rule_address(0, RULE_INDEX));
      reg_check(rule_address(0, RULE_KEY1));

      // Narrow strobes
      reg_write(ADDR_CONTROL, 32'd1, 4'b0001);
      reg_write(ADDR_TRIE_BITMAP, 32'hFFFF_FFFF, 4'b0111);
      reg_write(tuple_mask_address(3), 32'hFFFF_FFFF, 4'b1110);
      reg_write(rule_address(1, RULE_META), 32'hFFFF_FFFF, 4'b0000);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_TRIE_BITMAP);
      reg_check(tuple_mask_address(3));
      reg_check(rule_address(1, RULE_META));

      // Memory commands with narrow strobes or other values do nothing
      write_trie(0, 2, 77, '{bitmap: 32'h0F0F_0001, child: 4'd3, child_valid: 1'b1});
      write_trie(1, 3, 1999, '{bitmap: 32'h8000_1000, child: 4'd9, child_valid: 1'b0});
      reg_write(ADDR_TRIE_INDEX, {15'd0, 1'b0, 2'd0, 2'd2, 1'b0, 11'd77});
      reg_write(ADDR_TRIE_BITMAP, 32'h0);
      reg_write(ADDR_TRIE_CHILD, 32'h0);
      reg_write(ADDR_TRIE_COMMAND, 32'd1, 4'b0001);
      reg_write(ADDR_TRIE_COMMAND, 32'd3);
      reg_write(ADDR_TRIE_COMMAND, 32'd0);
      reg_write(ADDR_TRIE_COMMAND, 32'h0001_0001);
      check_trie(0, 2, 77);
      check_trie(1, 3, 1999);
      rule = '0;
      rule.valid = 1'b1;
      rule.tuple = 5'd6;
      rule.key = 88'hAB_CDEF_0123_4567_89AB_CDEF;
      rule.rule_priority = 15'h1234;
      rule.rule_id = 16'hBEEF;
      rule.source_high = 16'hFFFF;
      rule.destination_low = 16'h0101;
      rule.destination_high = 16'h8080;
      commit_rule(2, 200, 1, rule);
      commit_rule(2, 200, 0, '0);
      stage_rule_word(2, RULE_META, 32'h0);
      reg_write(rule_address(2, RULE_COMMAND), 32'd1, 4'b0111);
      reg_write(rule_address(2, RULE_COMMAND), 32'd0);
      reg_write(rule_address(2, RULE_COMMAND), 32'd5);
      check_rule(2, 200, 1);
      check_rule(2, 200, 0);
      axi_jitter = 1'b0;

      // A read and a write waiting together: the write is served first
      $display("coucal_tb: read and write together");
      for (int i = 0; i < 4; i++) begin
        logic [15:0] addresses [4];
        logic [31:0] value;
        addresses = '{ADDR_TRIE_BITMAP, ADDR_CONTROL, 16'h1108, 16'h0150};
        value = addresses[i] == ADDR_CONTROL ? 32'd0 : $urandom;
        axi_acquire();
        fork
          axi_write_raw(addresses[i], value, 4'hF, response, done);
          axi_read_raw(addresses[i], read_data, read_response, read_done);
        join
        axi_busy = 1'b0;
        model.write_register(addresses[i], value);
        if (response !== RESP_OKAY || read_response !== RESP_OKAY || read_data !== (value & (addresses[i] == 16'h0150 ? TUPLE_MASK_MASK : 32'hFFFF_FFFF)))
          fail($sformatf("write and read of %h together: read %h, written %h", addresses[i], read_data, value));
        if (read_response_edge <= write_response_edge - 2)
          fail($sformatf("read of %h answered before the write waiting with it", addresses[i]));
      end

      // Tables for lookups
      for (int tuple = 0; tuple < TUPLES; tuple++) begin
        saved_masks[tuple] = random_mask();
        write_mask(tuple, saved_masks[tuple]);
      end
      mask_register = make_mask(24, 16, 1'b1, 1'b0);
      saved_masks[6] = mask_register;
      saved_masks[13] = mask_register;
      write_mask(6, mask_register);
      write_mask(13, mask_register);

      // Three rules that differ only in ports, the third under a second tuple
      $display("coucal_tb: rules that differ only in ports");
      key = random_key();
      key.source[31:21] = 11'd1500;
      key.destination[31:21] = 11'd1600;
      trie_insert(0, key.source, 2, 32'h0000_2040);
      trie_insert(1, key.destination, 4, 32'hFFFF_FFFF);
      rule = make_rule(key, 6, 40, 2001);
      rule.source_low = 1000;
      rule.source_high = 1999;
      rule.destination_low = 0;
      rule.destination_high = 16'hFFFF;
      place_rule(rule, placed);
      if (!placed) fail("first rule not placed");
      rule.rule_priority = 30;
      rule.rule_id = 2002;
      rule.source_low = 2000;
      rule.source_high = 2999;
      place_rule(rule, placed);
      if (!placed) fail("second rule not placed");
      rule.rule_priority = 20;
      rule.rule_id = 2003;
      rule.source_low = 1500;
      rule.source_high = 2500;
      place_rule(rule, placed);
      if (placed) fail("third rule found room in a full bucket");
      rule.tuple = 5'd13;
      place_rule(rule, placed);
      if (!placed) fail("third rule not placed under the second tuple");
      cover_key(key);
      set_enable(1'b1);
      for (int i = 0; i < 8; i++) begin
        int ports [8];
        ports = '{1200, 1700, 2700, 2200, 3500, 999, 2500, 2501};
        key.source_port = 16'(ports[i]);
        send(key, 2);
      end
      drain("port rules");

      // Rules placed by the model's hash
      $display("coucal_tb: hash placement");
      keys.delete();
      for (int i = 0; i < 40; i++) begin
        logic known;
        logic [31:0] tuples;
        int tuple;
        key = random_key();
        key.source[31:21] = 11'(i * 13 + 5);
        trie_insert(0, key.source, 1 + i % 4, $urandom | 32'h0000_0100);
        trie_insert(1, key.destination, 1 + (i / 4) % 4, $urandom | 32'h0000_0100);
        tuples = model.feasible(key, known);
        do tuple = $urandom_range(31); while (!tuples[tuple]);
        rule = make_rule(key, tuple, $urandom_range(2000), 3000 + i);
        key.source_port = rule.source_low;
        key.destination_port = rule.destination_high;
        place_rule(rule, placed);
        keys.push_back(key);
      end

      // A rule in the wrong bucket must not match
      key = random_key();
      key.source[31:21] = 11'd1900;
      trie_insert(0, key.source, 1, 32'h0000_0100);
      trie_insert(1, key.destination, 1, 32'h0000_0100);
      rule = make_rule(key, 8, 1, 3999);
      rule.source_low = 0;
      rule.source_high = 16'hFFFF;
      rule.destination_low = 0;
      rule.destination_high = 16'hFFFF;
      bucket = model.rule_bucket(rule) ^ 1;
      commit_rule(0, bucket, 0, rule);
      keys.push_back(key);
      foreach (keys[i]) cover_key(keys[i]);
      foreach (keys[i]) send(keys[i], 1);
      drain("hash placement");

      // A trie write and a lookup on one entry
      $display("coucal_tb: trie write during lookups");
      key = keys[0];
      for (int i = 0; i < 30; i++) send(key, 2);
      wait_cycles(20);
      write_trie(0, 0, int'(key.source[31:21]), '0);
      drain("trie write");

      // Equal priorities in two banks, with bank 0 backlogged
      $display("coucal_tb: equal priorities in two banks");
      for (int order = 0; order < 2; order++) begin
        key_t heavy;
        heavy = random_key();
        heavy.source[31:21] = 11'(1700 + order);
        heavy.destination[31:21] = 11'(1750 + order);
        trie_insert(0, heavy.source, 1, 32'h1111_1113);
        trie_insert(1, heavy.destination, 1, 32'h1111_1113);
        key = heavy;
        key.source[20:0] = 21'h1234 + 21'(order);
        rule = make_rule(key, 28, 77, order ? 5009 : 5007);
        rule.source_low = 0;
        rule.source_high = 16'hFFFF;
        rule.destination_low = 0;
        rule.destination_high = 16'hFFFF;
        place_rule(rule, placed);
        rule = make_rule(key, 1, 77, order ? 5007 : 5009);
        rule.source_low = 0;
        rule.source_high = 16'hFFFF;
        rule.destination_low = 0;
        rule.destination_high = 16'hFFFF;
        place_rule(rule, placed);
        cover_key(heavy);
        cover_key(key);
        for (int i = 0; i < 6; i++) send(with_ports(heavy));
        send(with_ports(key));
        send(with_ports(key), 3);
        drain("equal priorities");
      end
    endtask

    static task automatic test_commit_load();
      int window_start;
      int window_accepts;
      int before_latency;
      int after_latency;
      int idle_before;
      int idle_after;
      int commits;
      key_t probe;
      key_t heavy_flows [$];
      logic [31:0] tuples;
      logic known;
      rule_t rule;
      int bucket;
      int longest;

      write_masks();
      build_flows(16, 2, 3, 1100);
      set_enable(1'b1);
      probe = flows[0];
      log_latencies = 1'b1;
      send(with_ports(probe), 0, 1'b1);
      drain("idle latency");
      idle_before = latencies[latencies.size() - 1];

      // Steady window without commits
      ready_mode = 0;
      log_accepts = 1'b1;
      feed_flows = 1'b1;
      wait (accept_count >= 100);
      window_start = cycle + 1;
      wait_cycles(1000);
      before_latency = 0;
      foreach (latencies[i]) if (latency_edges[i] >= window_start && latencies[i] > before_latency) before_latency = latencies[i];

      // Commits to unused buckets during the workload
      $display("coucal_tb: rule commits under load from cycle %0d", cycle);
      commits = 0;
      window_start = cycle + 1;
      for (int i = 0; i < 24; i++) begin
        int bank;
        bank = i % BANKS;
        do bucket = $urandom_range(255); while (model.rule_known[bank][bucket][0] || model.rule_known[bank][bucket][1]);
        rule = make_rule(flows[i % flows.size()], bank + 4 * (i % 8), $urandom_range(100), 6000 + i);
        commit_rule(bank, bucket, 0, rule);
        commits++;
      end
      window_accepts = 0;
      foreach (accept_edges[i]) if (accept_edges[i] >= window_start && accept_edges[i] < cycle + 1) window_accepts++;
      $display("coucal_tb: %0d commits in %0d cycles, %0d keys accepted", commits, cycle + 1 - window_start, window_accepts);
      if (window_accepts * 2 + 2 * commits + 2 < cycle + 1 - window_start)
        fail("admission lost more than one slot per commit");

      // Trie writes and readbacks under load, on level 1 entries that no flow reaches
      $display("coucal_tb: trie commands under load from cycle %0d", cycle);
      for (int i = 0; i < 8; i++) begin
        trie_entry_t entry;
        entry.bitmap = $urandom;
        entry.child = 4'($urandom);
        entry.child_valid = 1'($urandom);
        write_trie(i % 2, 0, 2040 + i, entry);
      end
      for (int i = 0; i < 8; i++) check_trie(i % 2, 0, 2040 + i);

      // Steady window after the commits
      wait_cycles(100);
      window_start = cycle + 1;
      wait_cycles(1000);
      window_accepts = 0;
      after_latency = 0;
      foreach (accept_edges[i]) if (accept_edges[i] >= window_start && accept_edges[i] < window_start + 1000) window_accepts++;
      feed_flows = 1'b0;
      drain("commit load");
      foreach (latencies[i]) if (latency_edges[i] >= window_start && latency_edges[i] < window_start + 1000 && latencies[i] > after_latency)
        after_latency = latencies[i];
      $display("coucal_tb: after commits %0d keys in 1000 cycles, latency %0d (before %0d)", window_accepts,
               after_latency, before_latency);
      if (window_accepts < 500) fail($sformatf("rate after commits %0d per 1000 cycles", window_accepts));
      if (after_latency != before_latency) fail("loaded latency changed after commits");
      send(with_ports(probe), 0, 1'b1);
      drain("idle latency");
      idle_after = latencies[latencies.size() - 1];
      if (idle_after != idle_before) fail($sformatf("idle latency %0d after commits, %0d before", idle_after, idle_before));

      // A commit to bank 0 while every lookup has eight tuples there
      $display("coucal_tb: commits to a saturated bank");
      for (int f = 0; f < 4; f++) begin
        key_t key;
        key = random_key();
        key.source[31:21] = 11'(1900 + f);
        trie_insert(0, key.source, 1, 32'h1111_1111);
        heavy_flows.push_back(key);
      end
      foreach (heavy_flows[f]) begin
        rule = make_rule(heavy_flows[f], 4 * int'($urandom_range(7)), $urandom_range(50), 6100 + f);
        begin
          logic placed;
          place_rule(rule, placed);
        end
        cover_key(heavy_flows[f]);
      end
      for (int i = 0; i < 400; i++) send(with_ports(heavy_flows[$urandom_range(3)]));
      wait_cycles(100);
      longest = 0;
      for (int i = 0; i < 4; i++) begin
        int start;
        do bucket = $urandom_range(255); while (model.rule_known[0][bucket][0]);
        rule = make_rule(heavy_flows[i], 4 * i, 9, 6200 + i);
        stage_rule_word(0, RULE_INDEX, {23'd0, 1'b0, 8'(bucket)});
        for (int offset = RULE_KEY0; offset < RULE_COMMAND; offset++) stage_rule_word(0, offset, rule_word(rule, offset));
        start = cycle;
        reg_write(rule_address(0, RULE_COMMAND), 32'd1);
        if (write_response_edge - start > longest) longest = write_response_edge - start;
        wait_cycles(50);
      end
      $display("coucal_tb: longest commit to the saturated bank took %0d cycles", longest);
      if (longest > 200) fail($sformatf("commit under saturation took %0d cycles", longest));
      drain("saturated bank");
    endtask

    static task automatic test_random();
      logic [31:0] data;
      key_t key;
      write_masks();
      build_flows(24, 0, 4, 7000);
      for (int i = 0; i < 12; i++) begin
        key = random_key();
        flows.push_back(key);
        cover_key(key);
      end
      set_enable(1'b1);
      ready_mode = 1;
      ready_percent = 70;
      stall_percent = 8;
      key_swap_percent = 10;
      axi_jitter = 1'b1;
      send_flows(1200, 3);
      $display("coucal_tb: 1200 random lookups with backpressure from cycle %0d", cycle);

      // Table traffic alongside the lookups
      for (int i = 0; i < 60 && plan.size() > 0; i++) begin
        case ($urandom_range(3))
          0: reg_check(ADDR_CONTROL);
          1: reg_check(rule_address($urandom_range(3), $urandom_range(7)));
          2: begin
            rule_t rule;
            logic placed;
            logic known;
            logic [31:0] tuples;
            int tuple;
            key = flows[$urandom_range(23)];
            tuples = model.feasible(key, known);
            if (tuples != 0) begin
              do tuple = $urandom_range(31); while (!tuples[tuple]);
              rule = make_rule(key, tuple, $urandom_range(15), 7500 + i);
              place_rule(rule, placed);
            end
          end
          default: reg_check(tuple_mask_address($urandom_range(31)));
        endcase
        wait_cycles($urandom_range(60));
      end
      drain("random");
      if (accept_count != result_count) fail($sformatf("%0d keys accepted, %0d results", accept_count, result_count));
      $display("coucal_tb: %0d lookups checked", result_count);
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Run selection

  typedef string name_list_t [$];

  // Split +test at its commas
  function automatic name_list_t split_tests(string names);
    name_list_t tests;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
    return tests;
  endfunction

  name_list_t test_list;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int table_select = 0; table_select < TRIES; table_select++)
      for (int level = 0; level < LEVELS; level++) next_node[table_select][level] = 0;
    bench::start_resets();
    $display("coucal_tb: test %s, seed %0d, clk period %0.4f ns, out of reset at cycle %0d", test_name, seed, period_ns,
             cycle);
    test_list = split_tests(test_name);
    foreach (test_list[i]) begin
      if (test_list.size() > 1) $display("coucal_tb: starting test %s at cycle %0d", test_list[i], cycle);
      case (test_list[i])
        "workload": bench::test_workload();
        "latency": bench::test_latency();
        "bist": bench::test_bist();
        "bist_fault": bench::test_bist_fault();
        "reset_core": bench::test_reset_core();
        "reset_axi": bench::test_reset_axi();
        "axi_cut": bench::test_axi_cut();
        "reset_tap": bench::test_reset_tap();
        "bist_reset": bench::test_bist_reset();
        "tap_update_edge": bench::test_tap_update_edge();
        "reset_min": bench::test_reset_min();
        "tables": bench::test_tables();
        "commit_load": bench::test_commit_load();
        "random": bench::test_random();
        default: fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    bench::drain("end of run");
    bench::wait_cycles(40);
    if (outstanding.size() != 0) fail("results outstanding at the end");
    bench::finish_run();
  end

endmodule

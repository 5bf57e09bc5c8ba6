// Two-way bucket read and match

module bucket_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         probe_valid,
  input  logic [4:0]   probe_lookup,
  input  logic [4:0]   probe_tuple,
  input  logic [87:0]  probe_key,
  input  logic [15:0]  probe_source_port,
  input  logic [15:0]  probe_destination_port,
  input  logic [7:0]   probe_bucket,

  input  logic         table_access,
  input  logic         table_write,
  input  logic         table_way,
  input  logic [7:0]   table_bucket,
  input  logic [124:0] table_rule,
  input  logic [63:0]  table_ports,
  output logic [124:0] readback_rule,
  output logic [63:0]  readback_ports,

  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_value,
  input  logic         bist_compare,
  input  logic         bist_compare_value,
  output logic [3:0]   bist_mismatch,

  output logic         resp_valid,
  output logic [4:0]   resp_lookup,
  output logic         resp_hit,
  output logic [14:0]  resp_priority,
  output logic [15:0]  resp_rule
);

  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [1:0]   memory_write;
  logic [127:0] rule_write_data;
  logic [63:0]  ports_write_data;
  logic [127:0] rule_read_data [2];
  logic [63:0]  ports_read_data [2];

  logic         addressed_valid;
  logic [4:0]   addressed_lookup;
  logic [4:0]   addressed_tuple;
  logic [87:0]  addressed_key;
  logic [15:0]  addressed_source_port;
  logic [15:0]  addressed_destination_port;

  logic         fetched_valid;
  logic [4:0]   fetched_lookup;
  logic [4:0]   fetched_tuple;
  logic [87:0]  fetched_key;
  logic [15:0]  fetched_source_port;
  logic [15:0]  fetched_destination_port;
  logic [124:0] fetched_rule [2];
  logic [63:0]  fetched_ports [2];

  logic [1:0]   way_hit;
  logic         matched_valid;
  logic [4:0]   matched_lookup;
  logic [1:0]   matched_hit;
  logic [30:0]  matched_order [2];

  logic         way1_wins;
  logic [30:0]  winner_order;

  // Share the memory port between BIST, table access and probes
  assign memory_enable = bist_enable || table_access || probe_valid;
  assign memory_address = bist_enable ? bist_address : (table_access ? table_bucket : probe_bucket);
  assign rule_write_data = bist_enable ? {128{bist_value}} : {3'b000, table_rule};
  assign ports_write_data = bist_enable ? {64{bist_value}} : table_ports;

  // Keep the tables unchanged in test mode so that scan capture cannot write them.
  for (genvar way = 0; way < 2; way++) begin : gen_write
    assign memory_write[way] = !test_mode && (bist_enable ? bist_write : (table_access && table_write && table_way == way));
  end

  // Way memories
  sram_256x128 u_rule_way0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write[0]),
    .address    (memory_address),
    .write_data (rule_write_data),
    .read_data  (rule_read_data[0])
  );

  sram_256x128 u_rule_way1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write[1]),
    .address    (memory_address),
    .write_data (rule_write_data),
    .read_data  (rule_read_data[1])
  );

  sram_256x64 u_ports_way0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write[0]),
    .address    (memory_address),
    .write_data (ports_write_data),
    .read_data  (ports_read_data[0])
  );

  sram_256x64 u_ports_way1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write[1]),
    .address    (memory_address),
    .write_data (ports_write_data),
    .read_data  (ports_read_data[1])
  );

  // Compare BIST reads on the memory outputs
  assign bist_mismatch[0] = bist_compare && (rule_read_data[0] != {128{bist_compare_value}});
  assign bist_mismatch[1] = bist_compare && (rule_read_data[1] != {128{bist_compare_value}});
  assign bist_mismatch[2] = bist_compare && (ports_read_data[0] != {64{bist_compare_value}});
  assign bist_mismatch[3] = bist_compare && (ports_read_data[1] != {64{bist_compare_value}});

  // Carry the probe past the address edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addressed_valid <= 1'b0;
    end else begin
      addressed_valid <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    addressed_lookup <= probe_lookup;
    addressed_tuple <= probe_tuple;
    addressed_key <= probe_key;
    addressed_source_port <= probe_source_port;
    addressed_destination_port <= probe_destination_port;
  end

  // Register the memory outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= addressed_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetched_lookup <= addressed_lookup;
    fetched_tuple <= addressed_tuple;
    fetched_key <= addressed_key;
    fetched_source_port <= addressed_source_port;
    fetched_destination_port <= addressed_destination_port;
    fetched_rule[0] <= rule_read_data[0][124:0];
    fetched_rule[1] <= rule_read_data[1][124:0];
    fetched_ports[0] <= ports_read_data[0];
    fetched_ports[1] <= ports_read_data[1];
  end

  // Select the way for readback
  assign readback_rule = table_way ? fetched_rule[1] : fetched_rule[0];
  assign readback_ports = table_way ? fetched_ports[1] : fetched_ports[0];

  // Match key, tuple and port ranges
  for (genvar way = 0; way < 2; way++) begin : gen_match
    logic source_in_range;
    logic destination_in_range;

    assign source_in_range = fetched_ports[way][63:48] <= fetched_source_port && fetched_source_port <= fetched_ports[way][47:32];
    assign destination_in_range = fetched_ports[way][31:16] <= fetched_destination_port && fetched_destination_port <= fetched_ports[way][15:0];
    assign way_hit[way] = fetched_valid && fetched_rule[way][124] && fetched_rule[way][123:119] == fetched_tuple && fetched_rule[way][118:31] == fetched_key && source_in_range && destination_in_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched_valid <= 1'b0;
      matched_hit <= 2'b00;
    end else begin
      matched_valid <= fetched_valid;
      matched_hit <= way_hit;
    end
  end

  always_ff @(posedge clk) begin
    matched_lookup <= fetched_lookup;
    matched_order[0] <= fetched_rule[0][30:0];
    matched_order[1] <= fetched_rule[1][30:0];
  end

  // Pick the lower priority, then the lower rule ID, then way 0
  assign way1_wins = matched_hit[1] && (!matched_hit[0] || matched_order[1] < matched_order[0]);
  assign winner_order = way1_wins ? matched_order[1] : matched_order[0];

  // Register the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_lookup <= '0;
      resp_hit <= 1'b0;
      resp_priority <= '0;
      resp_rule <= '0;
    end else begin
      resp_valid <= matched_valid;
      resp_lookup <= matched_valid ? matched_lookup : '0;
      resp_hit <= |matched_hit;
      resp_priority <= (|matched_hit) ? winner_order[30:16] : '0;
      resp_rule <= (|matched_hit) ? winner_order[15:0] : '0;
    end
  end

endmodule

// Lookup reorder tracker

module lookup_tracker
  import coucal_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         allocate,
  input  logic [TAG_WIDTH-1:0]         allocate_tag,
  output logic [4:0]                   allocate_lookup,
  output logic                         reorder_free,

  input  logic                         count_valid,
  input  logic [4:0]                   count_lookup,
  input  logic [5:0]                   count_value,

  input  logic [BANKS-1:0]             response_valid,
  input  logic [BANKS-1:0][4:0]        response_lookup,
  input  logic [BANKS-1:0]             response_hit,
  input  logic [BANKS-1:0][14:0]       response_priority,
  input  logic [BANKS-1:0][15:0]       response_rule,

  output logic                         result_valid,
  input  logic                         result_ready,
  output logic [RESULT_WIDTH-1:0]      result_data,

  output logic                         pipeline_empty
);

  localparam int ENTRIES = LOOKUPS;

  // Rank of a match: a lower value is better, and a miss ranks below every hit
  function automatic logic [31:0] rank(input logic hit, input logic [14:0] priority_value, input logic [15:0] rule);
    return {!hit, priority_value, rule};
  endfunction

  logic [ENTRIES-1:0]                allocated;
  logic [ENTRIES-1:0]                known;
  logic [ENTRIES-1:0][5:0]           outstanding;
  logic [ENTRIES-1:0]                best_hit;
  logic [ENTRIES-1:0][14:0]          best_priority;
  logic [ENTRIES-1:0][15:0]          best_rule;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0] tags;

  logic [5:0]                        entries_used;
  logic [5:0]                        entries_used_next;
  logic [ENTRIES-1:0]                head;
  logic [4:0]                        head_index;

  logic [BANKS-1:0][BANKS-1:0]       same_lookup;
  logic [BANKS-1:0][BANKS-1:0]       wins;
  logic [BANKS-1:0]                  keep;
  logic [BANKS-1:0][2:0]             merged_count;

  logic [BANKS-1:0]                  slot_valid;
  logic [BANKS-1:0][4:0]             slot_lookup;
  logic [BANKS-1:0]                  slot_hit;
  logic [BANKS-1:0][14:0]            slot_priority;
  logic [BANKS-1:0][15:0]            slot_rule;
  logic [BANKS-1:0][2:0]             slot_count;
  logic [BANKS-1:0][ENTRIES-1:0]     slot_select;
  logic [ENTRIES-1:0]                select_row;

  logic [ENTRIES-1:0]                incoming;
  logic [ENTRIES-1:0]                incoming_better;
  logic [ENTRIES-1:0]                incoming_hit;
  logic [ENTRIES-1:0][14:0]          incoming_priority;
  logic [ENTRIES-1:0][15:0]          incoming_rule;
  logic [ENTRIES-1:0][2:0]           incoming_count;

  logic                              head_known;
  logic [5:0]                        head_outstanding;
  logic                              head_hit;
  logic [14:0]                       head_priority;
  logic [15:0]                       head_rule;
  logic [TAG_WIDTH-1:0]              head_tag;
  logic [BANKS-1:0]                  head_slot;
  logic                              head_incoming;
  logic                              head_incoming_hit;
  logic [14:0]                       head_incoming_priority;
  logic [15:0]                       head_incoming_rule;
  logic [2:0]                        head_incoming_count;
  logic                              head_better;
  logic                              head_complete;
  logic                              retire;

  // Compare responses pairwise
  // Among responses for one lookup the best survives, ties going to the lower bank.
  for (genvar first = 0; first < BANKS; first++) begin : g_first
    for (genvar second = 0; second < BANKS; second++) begin : g_second
      assign same_lookup[first][second] = response_valid[first] && response_valid[second]
                                          && response_lookup[first] == response_lookup[second];
      if (first < second) begin : g_lower
        assign wins[first][second] = !(rank(response_hit[second], response_priority[second], response_rule[second])
                                       < rank(response_hit[first], response_priority[first], response_rule[first]));
      end else begin : g_higher
        assign wins[first][second] = rank(response_hit[first], response_priority[first], response_rule[first])
                                     < rank(response_hit[second], response_priority[second], response_rule[second]);
      end
    end

    // Keep only the best response of each lookup
    logic [BANKS-1:0] beaten;

    for (genvar second = 0; second < BANKS; second++) begin : g_beaten
      if (first == second) begin : g_self
        assign beaten[second] = 1'b0;
      end else begin : g_other
        assign beaten[second] = same_lookup[first][second] && !wins[first][second];
      end
    end

    assign keep[first] = response_valid[first] && !(|beaten);
    assign merged_count[first] = 3'(same_lookup[first][0]) + 3'(same_lookup[first][1])
                                 + 3'(same_lookup[first][2]) + 3'(same_lookup[first][3]);
  end

  // Register the merged responses
  // Each slot's lookup is also registered decoded, one bit per entry, because
  // decoding it after the register left the merge into the entries 36 ps
  // short of the cycle at the slow corner.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_select <= '0;
    end else begin
      slot_valid <= keep;
      for (int slot = 0; slot < BANKS; slot++) begin
        slot_select[slot] <= keep[slot] ? ENTRIES'(1) << response_lookup[slot] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_lookup <= response_lookup;
    slot_hit <= response_hit;
    slot_priority <= response_priority;
    slot_rule <= response_rule;
    slot_count <= merged_count;
  end

  // Route slots to entries
  // After the first merge every lookup has at most one slot, so the OR below selects.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      incoming[entry] = 1'b0;
      incoming_hit[entry] = 1'b0;
      incoming_priority[entry] = '0;
      incoming_rule[entry] = '0;
      incoming_count[entry] = '0;
      for (int slot = 0; slot < BANKS; slot++) begin
        select_row = slot_select[slot];
        incoming[entry] = incoming[entry] | select_row[entry];
        incoming_hit[entry] = incoming_hit[entry] | (slot_hit[slot] && select_row[entry]);
        incoming_priority[entry] = incoming_priority[entry] | (slot_priority[slot] & {15{select_row[entry]}});
        incoming_rule[entry] = incoming_rule[entry] | (slot_rule[slot] & {16{select_row[entry]}});
        incoming_count[entry] = incoming_count[entry] | (slot_count[slot] & {3{select_row[entry]}});
      end
      incoming_better[entry] = incoming[entry]
                               && rank(incoming_hit[entry], incoming_priority[entry], incoming_rule[entry])
                                  < rank(best_hit[entry], best_priority[entry], best_rule[entry]);
    end
  end

  // Read the head entry
  always_comb begin
    head_known = 1'b0;
    head_outstanding = '0;
    head_hit = 1'b0;
    head_priority = '0;
    head_rule = '0;
    head_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_known = head_known | (known[entry] && head[entry]);
      head_outstanding = head_outstanding | (outstanding[entry] & {6{head[entry]}});
      head_hit = head_hit | (best_hit[entry] && head[entry]);
      head_priority = head_priority | (best_priority[entry] & {15{head[entry]}});
      head_rule = head_rule | (best_rule[entry] & {16{head[entry]}});
      head_tag = head_tag | (tags[entry] & {TAG_WIDTH{head[entry]}});
    end
  end

  // Merge the head's own slot on the way out
  // This bypass lets a lookup leave in the cycle after its last response reaches a slot.
  always_comb begin
    head_incoming = 1'b0;
    head_incoming_hit = 1'b0;
    head_incoming_priority = '0;
    head_incoming_rule = '0;
    head_incoming_count = '0;
    for (int slot = 0; slot < BANKS; slot++) begin
      head_slot[slot] = slot_valid[slot] && slot_lookup[slot] == head_index;
      head_incoming = head_incoming | head_slot[slot];
      head_incoming_hit = head_incoming_hit | (slot_hit[slot] && head_slot[slot]);
      head_incoming_priority = head_incoming_priority | (slot_priority[slot] & {15{head_slot[slot]}});
      head_incoming_rule = head_incoming_rule | (slot_rule[slot] & {16{head_slot[slot]}});
      head_incoming_count = head_incoming_count | (slot_count[slot] & {3{head_slot[slot]}});
    end
  end

  assign head_better = head_incoming
                       && rank(head_incoming_hit, head_incoming_priority, head_incoming_rule)
                          < rank(head_hit, head_priority, head_rule);
  assign head_complete = head_known && head_outstanding == 6'(head_incoming_count);
  assign retire = head_complete && (!result_valid || result_ready);

  // Register the result
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (retire) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      if (head_better) begin
        result_data <= {head_tag, head_incoming_hit, head_incoming_priority, head_incoming_rule};
      end else begin
        result_data <= {head_tag, head_hit, head_priority, head_rule};
      end
    end
  end

  // Allocate and retire in order
  assign entries_used_next = entries_used + 6'(allocate) - 6'(retire);

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_used <= '0;
      reorder_free <= 1'b1;
      head <= ENTRIES'(1);
      head_index <= '0;
      allocate_lookup <= '0;
    end else begin
      entries_used <= entries_used_next;
      if (allocate) begin
        allocate_lookup <= allocate_lookup + 5'd1;
      end
      reorder_free <= entries_used_next != 6'(ENTRIES);
      if (retire) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
        head_index <= head_index + 5'd1;
      end
    end
  end

  assign pipeline_empty = entries_used == '0 && !result_valid && !allocate;

  // Update entries
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      known <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && allocate_lookup == 5'(entry)) begin
          allocated[entry] <= 1'b1;
          known[entry] <= 1'b0;
        end else if (retire && head[entry]) begin
          allocated[entry] <= 1'b0;
          known[entry] <= 1'b0;
        end else if (count_valid && count_lookup == 5'(entry)) begin
          known[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && allocate_lookup == 5'(entry)) begin
        tags[entry] <= allocate_tag;
        best_hit[entry] <= 1'b0;
        best_priority[entry] <= '0;
        best_rule[entry] <= '0;
      end else if (incoming_better[entry]) begin
        best_hit[entry] <= incoming_hit[entry];
        best_priority[entry] <= incoming_priority[entry];
        best_rule[entry] <= incoming_rule[entry];
      end
      if (count_valid && count_lookup == 5'(entry)) begin
        outstanding[entry] <= count_value;
      end else if (incoming[entry]) begin
        outstanding[entry] <= outstanding[entry] - 6'(incoming_count[entry]);
      end
    end
  end

`ifndef SYNTHESIS
  logic checks_enabled;

  check_enable u_check_enable (
    .clk    (clk),
    .reset  (reset),
    .enable (checks_enabled)
  );

  // Check responses against their entries
  always_ff @(posedge clk) begin
    if (checks_enabled) begin
      assert (entries_used <= 6'(ENTRIES));
      assert (!(allocate && entries_used == 6'(ENTRIES)));
      for (int bank = 0; bank < BANKS; bank++) begin
        if (response_valid[bank]) begin
          assert (allocated[response_lookup[bank]] && known[response_lookup[bank]]);
        end
      end
      if (count_valid) begin
        assert (allocated[count_lookup] && !known[count_lookup]);
      end
      for (int slot = 0; slot < BANKS; slot++) begin
        assert (slot_select[slot] == (slot_valid[slot] ? ENTRIES'(1) << slot_lookup[slot] : '0));
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (incoming[entry]) begin
          assert (allocated[entry] && known[entry]);
          assert (6'(incoming_count[entry]) <= outstanding[entry]);
          assert (!(count_valid && count_lookup == 5'(entry)));
        end
      end
    end
  end
`endif

endmodule

// Coucal-PCL packet classifier

module coucal_pcl
  import coucal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [119:0] key_data,
  input  logic [7:0]   key_tag,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [39:0]  result_data,

  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic                                    core_reset;
  logic                                    bank_reset_n;
  logic                                    axi_reset;
  logic                                    core_in_reset_axi;

  // Key and tries
  logic                                    lookup_start;
  logic [KEY_WIDTH-1:0]                    lookup_key;
  logic [TAG_WIDTH-1:0]                    lookup_tag;
  logic [4:0]                              allocate_lookup;
  logic                                    reorder_free;
  logic                                    dispatch_free;
  logic                                    source_valid;
  logic [TUPLES-1:0]                       source_set;
  logic                                    destination_valid;
  logic [TUPLES-1:0]                       destination_set;
  logic                                    feasible_valid;
  logic [TUPLES-1:0]                       feasible_set;

  // Dispatch and tracking
  logic                                    count_valid;
  logic [4:0]                              count_lookup;
  logic [5:0]                              count_value;
  logic [BANKS-1:0]                        probe_valid;
  logic [BANKS-1:0][KEY_WIDTH-1:0]         probe_key;
  logic [BANKS-1:0][4:0]                   probe_tuple;
  logic [BANKS-1:0][4:0]                   probe_lookup;
  logic [BANKS-1:0]                        probe_credit;
  logic [BANKS-1:0]                        response_valid;
  logic [BANKS-1:0][4:0]                   response_lookup;
  logic [BANKS-1:0]                        response_hit;
  logic [BANKS-1:0][14:0]                  response_priority;
  logic [BANKS-1:0][15:0]                  response_rule;
  logic                                    pipeline_empty;

  // Table access
  logic                                    source_trie_request;
  logic                                    destination_trie_request;
  logic                                    trie_write;
  logic [1:0]                              trie_level;
  logic [TRIE_ADDRESS_WIDTH-1:0]           trie_index;
  logic [TRIE_ENTRY_WIDTH-1:0]             trie_write_data;
  logic                                    source_trie_done;
  logic                                    destination_trie_done;
  logic [TRIE_ENTRY_WIDTH-1:0]             source_trie_read_data;
  logic [TRIE_ENTRY_WIDTH-1:0]             destination_trie_read_data;
  logic [BANKS-1:0]                        cfg_valid;
  logic                                    cfg_write;
  logic [CFG_ADDRESS_WIDTH-1:0]            cfg_address;
  logic [31:0]                             cfg_write_data;
  logic [BANKS-1:0]                        cfg_done;
  logic [BANKS*32-1:0]                     cfg_read_data;
  logic                                    lookup_enable;
  logic                                    slot_claim;
  logic                                    table_busy;

  // Test and BIST
  logic                                    tap_test_mode;
  logic                                    tap_bist_request;
  logic                                    tap_reset;
  logic                                    test_mode;
  logic                                    bist_request;
  logic                                    bist_abort;
  logic                                    bist_quiet;
  logic                                    bist_busy;
  logic                                    bist_done;
  logic                                    bist_launch;
  logic                                    banks_bist_done;
  logic [7:0]                              trie_bist_fail;
  logic [BANKS*4-1:0]                      bank_bist_fail_all;
  logic [23:0]                             bist_fail;
  logic                                    bist_enable;
  logic                                    bist_write;
  logic [TRIE_ADDRESS_WIDTH-1:0]           bist_address;
  logic                                    bist_value;
  logic                                    bist_compare;
  logic                                    bist_compare_value;
  logic [TRIE_LEVELS-1:0]                  source_mismatch;
  logic [TRIE_LEVELS-1:0]                  destination_mismatch;

  // Bank channels
  logic [BANKS-1:0]                        bank_rst_n;
  logic [BANKS-1:0]                        bank_probe_valid;
  logic [BANKS-1:0][KEY_WIDTH-1:0]         bank_probe_key;
  logic [BANKS-1:0][4:0]                   bank_probe_tuple;
  logic [BANKS-1:0][4:0]                   bank_probe_lookup;
  logic [BANKS-1:0]                        bank_probe_credit;
  logic [BANKS-1:0]                        bank_resp_valid;
  logic [BANKS-1:0][4:0]                   bank_resp_lookup;
  logic [BANKS-1:0]                        bank_resp_hit;
  logic [BANKS-1:0][14:0]                  bank_resp_priority;
  logic [BANKS-1:0][15:0]                  bank_resp_rule;
  logic [BANKS-1:0]                        bank_cfg_valid;
  logic [BANKS-1:0]                        bank_cfg_write;
  logic [BANKS-1:0][CFG_ADDRESS_WIDTH-1:0] bank_cfg_address;
  logic [BANKS-1:0][31:0]                  bank_cfg_write_data;
  logic [BANKS-1:0]                        bank_cfg_done;
  logic [BANKS-1:0][31:0]                  bank_cfg_read_data;
  logic [BANKS-1:0]                        bank_bist_start;
  logic [BANKS-1:0]                        bank_bist_done;
  logic [BANKS-1:0][3:0]                   bank_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][15:0]                  bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  reset_control u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aclk        (s_axi_aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .core_reset        (core_reset),
    .bank_reset_n      (bank_reset_n),
    .axi_reset         (axi_reset),
    .core_in_reset_axi (core_in_reset_axi)
  );

  // Key admission
  key_input u_key (
    .clk           (clk),
    .reset         (core_reset),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .lookup_enable (lookup_enable),
    .bist_busy     (bist_busy),
    .slot_claim    (slot_claim),
    .reorder_free  (reorder_free),
    .dispatch_free (dispatch_free),
    .lookup_start  (lookup_start),
    .lookup_key    (lookup_key),
    .lookup_tag    (lookup_tag)
  );

  // Tries
  prefix_trie u_source_trie (
    .clk                (clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .lookup_start       (lookup_start),
    .address            (lookup_key[103:72]),
    .set_valid          (source_valid),
    .tuple_set          (source_set),
    .table_request      (source_trie_request),
    .table_write        (trie_write),
    .table_level        (trie_level),
    .table_index        (trie_index),
    .table_write_data   (trie_write_data),
    .table_done         (source_trie_done),
    .table_read_data    (source_trie_read_data),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .bist_compare_value (bist_compare_value),
    .bist_compare       (bist_compare),
    .bist_mismatch      (source_mismatch)
  );

  prefix_trie u_destination_trie (
    .clk                (clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .lookup_start       (lookup_start),
    .address            (lookup_key[71:40]),
    .set_valid          (destination_valid),
    .tuple_set          (destination_set),
    .table_request      (destination_trie_request),
    .table_write        (trie_write),
    .table_level        (trie_level),
    .table_index        (trie_index),
    .table_write_data   (trie_write_data),
    .table_done         (destination_trie_done),
    .table_read_data    (destination_trie_read_data),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .bist_compare_value (bist_compare_value),
    .bist_compare       (bist_compare),
    .bist_mismatch      (destination_mismatch)
  );

  tuple_filter u_filter (
    .source_valid      (source_valid),
    .source_set        (source_set),
    .destination_valid (destination_valid),
    .destination_set   (destination_set),
    .feasible_valid    (feasible_valid),
    .feasible_set      (feasible_set)
  );

  // Dispatch
  probe_dispatch u_dispatch (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .store_write    (lookup_start),
    .store_key      (lookup_key),
    .store_lookup   (allocate_lookup),
    .dispatch_free  (dispatch_free),
    .feasible_valid (feasible_valid),
    .feasible_set   (feasible_set),
    .count_valid    (count_valid),
    .count_lookup   (count_lookup),
    .count_value    (count_value),
    .probe_valid    (probe_valid),
    .probe_key      (probe_key),
    .probe_tuple    (probe_tuple),
    .probe_lookup   (probe_lookup),
    .probe_credit   (probe_credit)
  );

  // Tracking
  lookup_tracker u_tracker (
    .clk               (clk),
    .reset             (core_reset),
    .allocate          (lookup_start),
    .allocate_tag      (lookup_tag),
    .allocate_lookup   (allocate_lookup),
    .reorder_free      (reorder_free),
    .count_valid       (count_valid),
    .count_lookup      (count_lookup),
    .count_value       (count_value),
    .response_valid    (response_valid),
    .response_lookup   (response_lookup),
    .response_hit      (response_hit),
    .response_priority (response_priority),
    .response_rule     (response_rule),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .pipeline_empty    (pipeline_empty)
  );

  // Channels
  probe_pipe u_pipe (
    .clk                 (clk),
    .reset               (core_reset),
    .probe_valid         (probe_valid),
    .probe_key           (probe_key),
    .probe_tuple         (probe_tuple),
    .probe_lookup        (probe_lookup),
    .probe_credit        (probe_credit),
    .response_valid      (response_valid),
    .response_lookup     (response_lookup),
    .response_hit        (response_hit),
    .response_priority   (response_priority),
    .response_rule       (response_rule),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_done            (cfg_done),
    .cfg_read_data       (cfg_read_data),
    .bist_start          (bist_launch),
    .bist_done           (banks_bist_done),
    .bist_fail           (bank_bist_fail_all),
    .bank_reset_n        (bank_reset_n),
    .bank_probe_valid    (bank_probe_valid),
    .bank_probe_key      (bank_probe_key),
    .bank_probe_tuple    (bank_probe_tuple),
    .bank_probe_lookup   (bank_probe_lookup),
    .bank_probe_credit   (bank_probe_credit),
    .bank_resp_valid     (bank_resp_valid),
    .bank_resp_lookup    (bank_resp_lookup),
    .bank_resp_hit       (bank_resp_hit),
    .bank_resp_priority  (bank_resp_priority),
    .bank_resp_rule      (bank_resp_rule),
    .bank_cfg_valid      (bank_cfg_valid),
    .bank_cfg_write      (bank_cfg_write),
    .bank_cfg_address    (bank_cfg_address),
    .bank_cfg_write_data (bank_cfg_write_data),
    .bank_cfg_done       (bank_cfg_done),
    .bank_cfg_read_data  (bank_cfg_read_data),
    .bank_bist_start     (bank_bist_start),
    .bank_bist_done      (bank_bist_done),
    .bank_bist_fail      (bank_bist_fail),
    .bank_rst_n          (bank_rst_n)
  );

  // Banks
  probe_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .probe_valid    (bank_probe_valid[0]),
    .probe_key      (bank_probe_key[0]),
    .probe_tuple    (bank_probe_tuple[0]),
    .probe_lookup   (bank_probe_lookup[0]),
    .probe_credit   (bank_probe_credit[0]),
    .resp_valid     (bank_resp_valid[0]),
    .resp_lookup    (bank_resp_lookup[0]),
    .resp_hit       (bank_resp_hit[0]),
    .resp_priority  (bank_resp_priority[0]),
    .resp_rule      (bank_resp_rule[0]),
    .cfg_valid      (bank_cfg_valid[0]),
    .cfg_write      (bank_cfg_write[0]),
    .cfg_address    (bank_cfg_address[0]),
    .cfg_write_data (bank_cfg_write_data[0]),
    .cfg_done       (bank_cfg_done[0]),
    .cfg_read_data  (bank_cfg_read_data[0]),
    .bist_start     (bank_bist_start[0]),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (bank_scan_out[0])
  );

  probe_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .probe_valid    (bank_probe_valid[1]),
    .probe_key      (bank_probe_key[1]),
    .probe_tuple    (bank_probe_tuple[1]),
    .probe_lookup   (bank_probe_lookup[1]),
    .probe_credit   (bank_probe_credit[1]),
    .resp_valid     (bank_resp_valid[1]),
    .resp_lookup    (bank_resp_lookup[1]),
    .resp_hit       (bank_resp_hit[1]),
    .resp_priority  (bank_resp_priority[1]),
    .resp_rule      (bank_resp_rule[1]),
    .cfg_valid      (bank_cfg_valid[1]),
    .cfg_write      (bank_cfg_write[1]),
    .cfg_address    (bank_cfg_address[1]),
    .cfg_write_data (bank_cfg_write_data[1]),
    .cfg_done       (bank_cfg_done[1]),
    .cfg_read_data  (bank_cfg_read_data[1]),
    .bist_start     (bank_bist_start[1]),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (bank_scan_out[1])
  );

  probe_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .probe_valid    (bank_probe_valid[2]),
    .probe_key      (bank_probe_key[2]),
    .probe_tuple    (bank_probe_tuple[2]),
    .probe_lookup   (bank_probe_lookup[2]),
    .probe_credit   (bank_probe_credit[2]),
    .resp_valid     (bank_resp_valid[2]),
    .resp_lookup    (bank_resp_lookup[2]),
    .resp_hit       (bank_resp_hit[2]),
    .resp_priority  (bank_resp_priority[2]),
    .resp_rule      (bank_resp_rule[2]),
    .cfg_valid      (bank_cfg_valid[2]),
    .cfg_write      (bank_cfg_write[2]),
    .cfg_address    (bank_cfg_address[2]),
    .cfg_write_data (bank_cfg_write_data[2]),
    .cfg_done       (bank_cfg_done[2]),
    .cfg_read_data  (bank_cfg_read_data[2]),
    .bist_start     (bank_bist_start[2]),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (bank_scan_out[2])
  );

  probe_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .probe_valid    (bank_probe_valid[3]),
    .probe_key      (bank_probe_key[3]),
    .probe_tuple    (bank_probe_tuple[3]),
    .probe_lookup   (bank_probe_lookup[3]),
    .probe_credit   (bank_probe_credit[3]),
    .resp_valid     (bank_resp_valid[3]),
    .resp_lookup    (bank_resp_lookup[3]),
    .resp_hit       (bank_resp_hit[3]),
    .resp_priority  (bank_resp_priority[3]),
    .resp_rule      (bank_resp_rule[3]),
    .cfg_valid      (bank_cfg_valid[3]),
    .cfg_write      (bank_cfg_write[3]),
    .cfg_address    (bank_cfg_address[3]),
    .cfg_write_data (bank_cfg_write_data[3]),
    .cfg_done       (bank_cfg_done[3]),
    .cfg_read_data  (bank_cfg_read_data[3]),
    .bist_start     (bank_bist_start[3]),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (bank_scan_out[3])
  );

  // Register interface
  axi_target u_axi (
    .s_axi_aclk                 (s_axi_aclk),
    .axi_reset                  (axi_reset),
    .core_in_reset_axi          (core_in_reset_axi),
    .s_axi_awvalid              (s_axi_awvalid),
    .s_axi_awready              (s_axi_awready),
    .s_axi_awaddr               (s_axi_awaddr),
    .s_axi_wvalid               (s_axi_wvalid),
    .s_axi_wready               (s_axi_wready),
    .s_axi_wdata                (s_axi_wdata),
    .s_axi_wstrb                (s_axi_wstrb),
    .s_axi_bvalid               (s_axi_bvalid),
    .s_axi_bready               (s_axi_bready),
    .s_axi_bresp                (s_axi_bresp),
    .s_axi_arvalid              (s_axi_arvalid),
    .s_axi_arready              (s_axi_arready),
    .s_axi_araddr               (s_axi_araddr),
    .s_axi_rvalid               (s_axi_rvalid),
    .s_axi_rready               (s_axi_rready),
    .s_axi_rdata                (s_axi_rdata),
    .s_axi_rresp                (s_axi_rresp),
    .clk                        (clk),
    .core_reset                 (core_reset),
    .source_trie_request        (source_trie_request),
    .destination_trie_request   (destination_trie_request),
    .trie_write                 (trie_write),
    .trie_level                 (trie_level),
    .trie_index                 (trie_index),
    .trie_write_data            (trie_write_data),
    .source_trie_done           (source_trie_done),
    .destination_trie_done      (destination_trie_done),
    .source_trie_read_data      (source_trie_read_data),
    .destination_trie_read_data (destination_trie_read_data),
    .cfg_valid                  (cfg_valid),
    .cfg_write                  (cfg_write),
    .cfg_address                (cfg_address),
    .cfg_write_data             (cfg_write_data),
    .cfg_done                   (cfg_done),
    .cfg_read_data              (cfg_read_data),
    .lookup_enable              (lookup_enable),
    .slot_claim                 (slot_claim),
    .table_busy                 (table_busy),
    .bist_busy                  (bist_busy),
    .bist_done                  (bist_done),
    .bist_fail_any              (|bist_fail)
  );

  // Test access port
  tap_controller u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .test_mode    (tap_test_mode),
    .bist_request (tap_bist_request),
    .tap_reset    (tap_reset),
    .bist_running (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Bring TAP levels onto the core clock
  sync_cell u_test_mode_sync (
    .clk      (clk),
    .data_in  (tap_test_mode),
    .data_out (test_mode)
  );

  sync_cell u_bist_request_sync (
    .clk      (clk),
    .data_in  (tap_bist_request),
    .data_out (bist_request)
  );

  sync_cell u_tap_reset_sync (
    .clk      (clk),
    .data_in  (tap_reset),
    .data_out (bist_abort)
  );

  // Memory BIST of the tries
  // The run starts only once every accepted key has left and no table command is open.
  assign bist_quiet = pipeline_empty && !table_busy;

  mbist_engine #(
    .ADDRESS_WIDTH (TRIE_ADDRESS_WIDTH),
    .MACROS        (2 * TRIE_LEVELS)
  ) u_bist (
    .clk           (clk),
    .reset         (core_reset),
    .start         (bist_request),
    .abort         (bist_abort),
    .quiet         (bist_quiet),
    .peer_done     (banks_bist_done),
    .peer_start    (bist_launch),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (trie_bist_fail),
    .mem_enable    (bist_enable),
    .mem_write     (bist_write),
    .mem_address   (bist_address),
    .mem_value     (bist_value),
    .compare       (bist_compare),
    .compare_value (bist_compare_value),
    .mismatch      ({destination_mismatch, source_mismatch})
  );

  assign bist_fail = {bank_bist_fail_all, trie_bist_fail};

endmodule

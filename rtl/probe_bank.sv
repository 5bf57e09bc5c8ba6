// Probe bank partition

module probe_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         probe_valid,
  input  logic [119:0] probe_key,
  input  logic [4:0]   probe_tuple,
  input  logic [4:0]   probe_lookup,
  output logic         probe_credit,

  output logic         resp_valid,
  output logic [4:0]   resp_lookup,
  output logic         resp_hit,
  output logic [14:0]  resp_priority,
  output logic [15:0]  resp_rule,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         cfg_done,
  output logic [31:0]  cfg_read_data,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic             reset;

  logic             pop;
  logic             pop_hold;
  logic [119:0]     head_key;
  logic [4:0]       head_tuple;
  logic [4:0]       head_lookup;
  logic [7:0]       head_local_select;

  logic [7:0][13:0] tuple_masks;
  logic             hashed_valid;
  logic [4:0]       hashed_lookup;
  logic [4:0]       hashed_tuple;
  logic [87:0]      hashed_key;
  logic [15:0]      hashed_source_port;
  logic [15:0]      hashed_destination_port;
  logic [7:0]       hashed_bucket;

  logic             table_access;
  logic             table_write;
  logic             table_way;
  logic [7:0]       table_bucket;
  logic [124:0]     table_rule;
  logic [63:0]      table_ports;
  logic [124:0]     readback_rule;
  logic [63:0]      readback_ports;

  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_value;
  logic             bist_compare;
  logic             bist_compare_value;
  logic [3:0]       bist_mismatch;

  assign reset = !rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Queue probes
  probe_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (probe_valid),
    .push_key          (probe_key),
    .push_tuple        (probe_tuple),
    .push_lookup       (probe_lookup),
    .hold              (pop_hold),
    .pop               (pop),
    .head_key          (head_key),
    .head_tuple        (head_tuple),
    .head_lookup       (head_lookup),
    .head_local_select (head_local_select)
  );

  // Return one credit per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_credit <= 1'b0;
    end else begin
      probe_credit <= pop;
    end
  end

  // Mask and hash
  key_hash u_hash (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .pop                     (pop),
    .key                     (head_key),
    .tuple                   (head_tuple),
    .lookup                  (head_lookup),
    .local_select            (head_local_select),
    .tuple_masks             (tuple_masks),
    .hashed_valid            (hashed_valid),
    .hashed_lookup           (hashed_lookup),
    .hashed_tuple            (hashed_tuple),
    .hashed_key              (hashed_key),
    .hashed_source_port      (hashed_source_port),
    .hashed_destination_port (hashed_destination_port),
    .hashed_bucket           (hashed_bucket)
  );

  // Read, compare and select
  bucket_match u_match (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .probe_valid            (hashed_valid),
    .probe_lookup           (hashed_lookup),
    .probe_tuple            (hashed_tuple),
    .probe_key              (hashed_key),
    .probe_source_port      (hashed_source_port),
    .probe_destination_port (hashed_destination_port),
    .probe_bucket           (hashed_bucket),
    .table_access           (table_access),
    .table_write            (table_write),
    .table_way              (table_way),
    .table_bucket           (table_bucket),
    .table_rule             (table_rule),
    .table_ports            (table_ports),
    .readback_rule          (readback_rule),
    .readback_ports         (readback_ports),
    .bist_enable            (bist_enable),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_value             (bist_value),
    .bist_compare           (bist_compare),
    .bist_compare_value     (bist_compare_value),
    .bist_mismatch          (bist_mismatch),
    .resp_valid             (resp_valid),
    .resp_lookup            (resp_lookup),
    .resp_hit               (resp_hit),
    .resp_priority          (resp_priority),
    .resp_rule              (resp_rule)
  );

  // Masks, staging and rule commands
  bank_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_done       (cfg_done),
    .cfg_read_data  (cfg_read_data),
    .tuple_masks    (tuple_masks),
    .pop_hold       (pop_hold),
    .table_access   (table_access),
    .table_write    (table_write),
    .table_way      (table_way),
    .table_bucket   (table_bucket),
    .table_rule     (table_rule),
    .table_ports    (table_ports),
    .readback_rule  (readback_rule),
    .readback_ports (readback_ports)
  );

  // Memory BIST
  /* verilator lint_off PINCONNECTEMPTY */
  mbist_engine #(
    .ADDRESS_WIDTH (8),
    .MACROS        (4)
  ) u_mbist (
    .clk           (clk),
    .reset         (reset),
    .start         (bist_start),
    .abort         (!bist_start),
    .quiet         (1'b1),
    .peer_done     (1'b1),
    .peer_start    (),
    .busy          (),
    .done          (bist_done),
    .fail          (bist_fail),
    .mem_enable    (bist_enable),
    .mem_write     (bist_write),
    .mem_address   (bist_address),
    .mem_value     (bist_value),
    .compare       (bist_compare),
    .compare_value (bist_compare_value),
    .mismatch      (bist_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Probe key mask and bucket hash

module key_hash (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pop,
  input  logic [119:0]     key,
  input  logic [4:0]       tuple,
  input  logic [4:0]       lookup,
  input  logic [7:0]       local_select,
  input  logic [7:0][13:0] tuple_masks,
  output logic             hashed_valid,
  output logic [4:0]       hashed_lookup,
  output logic [4:0]       hashed_tuple,
  output logic [87:0]      hashed_key,
  output logic [15:0]      hashed_source_port,
  output logic [15:0]      hashed_destination_port,
  output logic [7:0]       hashed_bucket
);

  logic [7:0][87:0] expanded_masks;
  logic [87:0]      field_mask;
  logic [87:0]      masked_key;

  // Expand all eight masks ahead of the select so that the prefix decode stays off the
  // queue read path.
  for (genvar local_tuple = 0; local_tuple < 8; local_tuple++) begin : gen_mask
    assign expanded_masks[local_tuple] = {
      {16{tuple_masks[local_tuple][13]}},
      coucal_pkg::prefix_mask(tuple_masks[local_tuple][11:6]),
      coucal_pkg::prefix_mask(tuple_masks[local_tuple][5:0]),
      {8{tuple_masks[local_tuple][12]}}
    };
  end

  // Select the mask of the local tuple
  always_comb begin
    field_mask = '0;
    for (int local_tuple = 0; local_tuple < 8; local_tuple++) begin
      field_mask = field_mask | (expanded_masks[local_tuple] & {88{local_select[local_tuple]}});
    end
  end

  // Mask zone, addresses and protocol
  assign masked_key = key[119:32] & field_mask;

  // Register the hashed probe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    hashed_lookup <= lookup;
    hashed_tuple <= tuple;
    hashed_key <= masked_key;
    hashed_source_port <= key[31:16];
    hashed_destination_port <= key[15:0];
  end

  // Hash after the register to keep the queue read, mask and key AND in one cycle. The
  // memory address path that follows has most of the cycle free.
  assign hashed_bucket = coucal_pkg::bucket_hash(hashed_tuple, hashed_key);

endmodule

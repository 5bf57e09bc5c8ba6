// Coucal-PCL shared definitions

`ifndef COUCAL_PROBE_QUEUE_DEPTH
`define COUCAL_PROBE_QUEUE_DEPTH 14
`endif

package coucal_pkg;

  // Probe queue depth per bank, 8 to 14
  localparam int PROBE_QUEUE_DEPTH = `COUCAL_PROBE_QUEUE_DEPTH;

  // Key fields
  localparam int KEY_WIDTH = 120;
  localparam int TAG_WIDTH = 8;
  localparam int RESULT_WIDTH = 40;

  // Tuples, banks and lookups in flight
  localparam int TUPLES = 32;
  localparam int BANKS = 4;
  localparam int TUPLES_PER_BANK = 8;
  localparam int LOOKUPS = 32;
  localparam int DISPATCH_ENTRIES = 8;

  // Trie tables
  localparam int TRIE_LEVELS = 4;
  localparam int TRIE_ADDRESS_WIDTH = 11;
  localparam int TRIE_ENTRY_WIDTH = 39;

  // Bank configuration words
  localparam int CFG_ADDRESS_WIDTH = 6;

  // Prefix mask with the top length bits set
  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    logic [31:0] mask;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      mask[bit_index] = (32 - bit_index) <= int'(length);
    end
    return mask;
  endfunction

  // Bucket index from tuple ID and masked key
  function automatic logic [7:0] bucket_hash(input logic [4:0] tuple, input logic [87:0] masked_key);
    logic [95:0] vector;
    logic [7:0] hash;
    logic [7:0] chunk;
    vector = {3'b000, tuple, masked_key};
    hash = 8'h00;
    for (int index = 0; index < 12; index++) begin
      chunk = vector[index*8 +: 8];
      hash = hash ^ ((chunk << (index % 8)) | (chunk >> ((8 - (index % 8)) % 8)));
    end
    return hash;
  endfunction

endpackage

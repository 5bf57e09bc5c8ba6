// Feasible tuple filter

module tuple_filter
  import coucal_pkg::*;
(
  input  logic              source_valid,
  input  logic [TUPLES-1:0] source_set,
  input  logic              destination_valid,
  input  logic [TUPLES-1:0] destination_set,
  output logic              feasible_valid,
  output logic [TUPLES-1:0] feasible_set
);

  // Keep tuples both tries allow
  assign feasible_valid = source_valid && destination_valid;
  assign feasible_set = source_set & destination_set;

endmodule

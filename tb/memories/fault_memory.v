// Memory array with an injected fault

module fault_memory #(
   parameter BITS = 39,
   parameter WORD_DEPTH = 2048,
   parameter ADDR_WIDTH = 11,
   parameter corrupt_mem_on_X_p = 1,
   parameter NAME = "fakeram"
) (
   output reg [BITS-1:0]   rd_out,
   input  [ADDR_WIDTH-1:0] addr_in,
   input                   we_in,
   input  [BITS-1:0]       wd_in,
   input                   clk,
   input                   ce_in
);

   localparam NONE = 0;
   localparam STUCK = 1;
   localparam TRANSITION = 2;
   localparam DECODER = 3;
   localparam COUPLING = 4;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];

   integer j;

   // Selected fault, from the plusargs
   integer fault_class = NONE;
   integer fault_address = 0;
   integer fault_bit = 0;
   integer second_address = 0;
   integer second_bit = 0;
   reg     fault_value = 1'b0;
   reg     trigger_value = 1'b0;
   reg     coupling_invert = 1'b0;

   // Name the macro instance without escapes, dropping this array and block from the path
   function automatic string macro_path(input string path);
      string plain;
      int dots;
      plain = "";
      for (int i = 0; i < path.len(); i++)
         if (path[i] != 8'd92 && path[i] != 8'd32) plain = {plain, path.substr(i, i)};
      dots = 0;
      for (int i = plain.len() - 1; i > 0; i--)
         if (plain[i] == 8'd46) begin
            dots++;
            if (dots == 2) return plain.substr(0, i - 1);
         end
      return plain;
   endfunction

   // Find the pieces of a pattern, split at '*', in order in a path
   // A flattened netlist can rename the hierarchy between a partition and its
   // memory (u_u_match in sign-off's gate-level bench), so a pattern such as
   // u_bank0.*u_rule_way1 names one memory in RTL and in every netlist.
   function automatic bit path_matches(input string text, input string pattern);
      int from;
      int start;
      bit found;
      string piece;
      from = 0;
      start = 0;
      for (int i = 0; i <= pattern.len(); i++)
         if (i == pattern.len() || pattern[i] == 8'd42) begin
            piece = "";
            if (i > start) piece = pattern.substr(start, i - 1);
            start = i + 1;
            found = piece.len() == 0;
            for (int k = from; !found && k + piece.len() <= text.len(); k++)
               if (text.substr(k, k + piece.len() - 1) == piece) begin
                  found = 1'b1;
                  from = k + piece.len();
               end
            if (!found) return 1'b0;
         end
      return 1'b1;
   endfunction

   task automatic refuse(input string message);
      $display("memory_fault: ERROR %s", message);
      $fatal(1, "memory_fault: bad fault selection");
   endtask

   initial begin : select_fault
      string kind;
      string wanted;
      string path;
      integer needs_second;
      if ($value$plusargs("memory_fault=%s", kind)) begin
         // Decode the kind
         needs_second = 0;
         if (kind == "stuck0" || kind == "stuck1") begin
            fault_class = STUCK;
            fault_value = kind == "stuck1";
         end else if (kind == "transition_up" || kind == "transition_down") begin
            fault_class = TRANSITION;
            fault_value = kind == "transition_up";
         end else if (kind == "decoder") begin
            fault_class = DECODER;
            needs_second = 1;
         end else if (kind == "coupling_up_invert" || kind == "coupling_down_invert") begin
            fault_class = COUPLING;
            trigger_value = kind == "coupling_up_invert";
            coupling_invert = 1'b1;
         end else if (kind == "coupling_up_0" || kind == "coupling_up_1" || kind == "coupling_down_0" ||
                      kind == "coupling_down_1") begin
            fault_class = COUPLING;
            trigger_value = kind == "coupling_up_0" || kind == "coupling_up_1";
            fault_value = kind == "coupling_up_1" || kind == "coupling_down_1";
         end else begin
            refuse($sformatf("unknown kind %s", kind));
         end
         if (fault_class == COUPLING) needs_second = 2;

         // Read the cells
         if (!$value$plusargs("memory_fault_path=%s", wanted)) refuse("+memory_fault needs +memory_fault_path");
         if (!$value$plusargs("memory_fault_address=%d", fault_address))
            refuse("+memory_fault needs +memory_fault_address");
         if (fault_class != DECODER && !$value$plusargs("memory_fault_bit=%d", fault_bit))
            refuse($sformatf("%s needs +memory_fault_bit", kind));
         if (needs_second > 0 && !$value$plusargs("memory_fault_address2=%d", second_address))
            refuse($sformatf("%s needs +memory_fault_address2", kind));
         if (needs_second > 1 && !$value$plusargs("memory_fault_bit2=%d", second_bit))
            refuse($sformatf("%s needs +memory_fault_bit2", kind));

         // Keep the fault only in the memory whose path matches
         path = macro_path($sformatf("%m"));
         if (!path_matches(path, wanted)) begin
            fault_class = NONE;
         end else begin
            if (fault_address < 0 || fault_address >= WORD_DEPTH || second_address < 0 || second_address >= WORD_DEPTH)
               refuse($sformatf("word out of range 0 to %0d in %s", WORD_DEPTH - 1, path));
            if (fault_bit < 0 || fault_bit >= BITS || second_bit < 0 || second_bit >= BITS)
               refuse($sformatf("bit out of range 0 to %0d in %s", BITS - 1, path));
            if (fault_class == DECODER && second_address == fault_address)
               refuse("decoder fault needs two different words");
            if (fault_class == COUPLING && second_address == fault_address && second_bit == fault_bit)
               refuse("coupling fault needs two different cells");
            case (fault_class)
               DECODER: $display("memory_fault: injected %s, word %0d reaches word %0d, in %s", kind, fault_address,
                                 second_address, path);
               COUPLING: $display("memory_fault: injected %s, word %0d bit %0d by word %0d bit %0d, in %s", kind,
                                  fault_address, fault_bit, second_address, second_bit, path);
               default: $display("memory_fault: injected %s, word %0d bit %0d, in %s", kind, fault_address, fault_bit,
                                 path);
            endcase
         end
      end
   end

   // Map the address through a faulty decoder
   function automatic [ADDR_WIDTH-1:0] reached(input [ADDR_WIDTH-1:0] address);
      if (fault_class == DECODER && address == fault_address) return second_address[ADDR_WIDTH-1:0];
      return address;
   endfunction

   // Apply a stuck cell to a word as it is read or stored
   function automatic [BITS-1:0] with_stuck(input [ADDR_WIDTH-1:0] address, input [BITS-1:0] word);
      with_stuck = word;
      if (fault_class == STUCK && address == fault_address) with_stuck[fault_bit] = fault_value;
   endfunction

   always @(posedge clk)
   begin : access
      reg [ADDR_WIDTH-1:0] target;
      reg [BITS-1:0]       word;
      if (ce_in)
      begin
         target = reached(addr_in);
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            // Corrupt the whole array on an unknown write enable or address
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in %s", we_in, addr_in, NAME);
         end
         else if (we_in)
         begin
            word = with_stuck(target, wd_in);

            // Block the faulty transition
            if (fault_class == TRANSITION && target == fault_address && mem[target][fault_bit] === !fault_value &&
                wd_in[fault_bit] === fault_value)
               word[fault_bit] = !fault_value;

            // Disturb the victim on the aggressor's transition
            if (fault_class == COUPLING && target == second_address && mem[target][second_bit] === !trigger_value &&
                wd_in[second_bit] === trigger_value)
            begin
               if (fault_address == target)
                  word[fault_bit] = coupling_invert ? !word[fault_bit] : fault_value;
               else
                  mem[fault_address][fault_bit] <= coupling_invert ? !mem[fault_address][fault_bit] : fault_value;
            end

            mem[target] <= word;
         end
         // Read the old word
         rd_out <= with_stuck(target, mem[target]);
      end
      else
      begin
         // Give unknown read data while disabled
         rd_out <= 'x;
      end
   end

endmodule

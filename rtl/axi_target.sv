// AXI4-Lite register target

module axi_target (
  input  logic         s_axi_aclk,
  input  logic         axi_reset,
  input  logic         core_in_reset_axi,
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
  input  logic         clk,
  input  logic         core_reset,
  output logic         source_trie_request,
  output logic         destination_trie_request,
  output logic         trie_write,
  output logic [1:0]   trie_level,
  output logic [10:0]  trie_index,
  output logic [38:0]  trie_write_data,
  input  logic         source_trie_done,
  input  logic         destination_trie_done,
  input  logic [38:0]  source_trie_read_data,
  input  logic [38:0]  destination_trie_read_data,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_address,
  output logic [31:0]  cfg_write_data,
  input  logic [3:0]   cfg_done,
  input  logic [127:0] cfg_read_data,
  output logic         lookup_enable,
  output logic         slot_claim,
  output logic         table_busy,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail_any
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] BLOCK_ID = 32'hC0CA0100;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONTROL = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_UNUSED = 3'd3;
  localparam logic [2:0] WORD_TRIE_INDEX = 3'd4;
  localparam logic [2:0] WORD_TRIE_BITMAP = 3'd5;
  localparam logic [2:0] WORD_TRIE_CHILD = 3'd6;
  localparam logic [2:0] WORD_TRIE_COMMAND = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    DECODED,
    WAIT_TRIE,
    WAIT_BANK
  } core_state_t;

  // AXI side
  logic        accepting;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_cut;
  logic        read_cut;
  logic        draining;
  logic        request;
  logic        request_write;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;

  // Core side
  core_state_t state;
  logic        reply;
  logic [1:0]  reply_response;
  logic [31:0] reply_data;
  logic        core_busy;
  logic        take;
  logic [15:0] payload_address;
  logic        aligned;
  logic        top_page;
  logic        mask_page;
  logic        rule_page;
  logic        rule_command_word;
  logic        trie_command_word;
  logic        command_value;
  logic        mapped;
  logic        access_write;
  logic        decode_error;
  logic        strobe_error;
  logic        top_access;
  logic [2:0]  top_word;
  logic        is_command;
  logic        is_trie_command;
  logic        bank_access;
  logic        command_read;
  logic [1:0]  access_bank;
  logic        bank_reply;
  logic [31:0] bank_reply_data;
  logic [31:0] local_read_data;
  logic        trie_done;
  // Entry bits 38:37 are always zero and are not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] trie_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Registers
  logic        lookup_enable_register;
  logic        trie_table;
  logic [31:0] trie_bitmap;
  logic [3:0]  trie_child_node;
  logic        trie_child_valid;

  // Gate the ready signals
  // After an AXI reset nothing is taken until the core side has finished the access it may still hold.
  assign accepting = !axi_reset && !draining && !core_in_reset_axi;
  assign s_axi_awready = accepting && !aw_held;
  assign s_axi_wready = accepting && !w_held;
  assign s_axi_arready = accepting && !ar_held;

  // Hold address and data
  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // Serve one access at a time
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_cut <= 1'b0;
      read_cut <= 1'b0;
      draining <= 1'b1;
      request <= 1'b0;
      request_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      draining <= draining && core_busy;

      // Take channel handshakes
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end

      // Mark accesses caught by a core reset
      if (core_in_reset_axi) begin
        write_cut <= write_cut || aw_held || w_held;
        read_cut <= read_cut || ar_held;
      end

      // Start the next access, writes first
      // A write still missing its address or data lets a waiting read go first, to avoid a deadlock.
      if (!request && !reply && !s_axi_bvalid && !s_axi_rvalid) begin
        if (aw_held && w_held) begin
          if (write_cut) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= SLVERR;
          end else begin
            request <= 1'b1;
            request_write <= 1'b1;
          end
        end else if (ar_held) begin
          if (read_cut) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end else begin
            request <= 1'b1;
            request_write <= 1'b0;
          end
        end
      end

      // Collect the reply
      if (request && reply) begin
        request <= 1'b0;
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= reply_response;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= reply_response;
          s_axi_rdata <= reply_data;
        end
      end

      // Release on response handshakes
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_cut <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        ar_held <= 1'b0;
        read_cut <= 1'b0;
      end
    end
  end

  // Decode the address
  assign payload_address = request_write ? write_address : read_address;
  assign aligned = (payload_address[1:0] == 2'b00);
  assign top_page = (payload_address[15:5] == 11'h000);
  assign mask_page = (payload_address[15:7] == 9'h002);
  assign rule_page = (payload_address[15:12] == 4'h1) && (payload_address[11:10] == 2'b00) && (payload_address[7:6] == 2'b00) && (!payload_address[5] || payload_address[4:2] == 3'd0);
  assign rule_command_word = rule_page && payload_address[5];
  assign trie_command_word = top_page && (payload_address[4:2] == WORD_TRIE_COMMAND);
  assign command_value = (write_data == 32'd1) || (write_data == 32'd2);
  assign mapped = aligned && ((top_page && payload_address[4:2] != WORD_UNUSED) || mask_page || rule_page);

  // Take a request and register its decode
  // The request is captured whole here, so the AXI side may reset while the core side finishes it.
  assign take = (state == IDLE) && request && !reply;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      cfg_address <= '0;
    end else if (take) begin
      access_write <= request_write;
      if (mask_page) begin
        cfg_address <= {3'b010, payload_address[6:4]};
      end else begin
        cfg_address <= {2'b00, payload_address[5:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      decode_error <= !mapped;
      strobe_error <= request_write && (write_strobe != 4'hF);
      top_access <= top_page;
      top_word <= payload_address[4:2];
      is_command <= request_write && (trie_command_word || rule_command_word) && command_value;
      is_trie_command <= trie_command_word;
      bank_access <= mask_page || (rule_page && !rule_command_word) || (rule_command_word && request_write && command_value);
      command_read <= (write_data == 32'd2);
      cfg_write_data <= write_data;
      if (mask_page) begin
        access_bank <= payload_address[3:2];
      end else begin
        access_bank <= payload_address[9:8];
      end
    end
  end

  assign cfg_write = access_write;

  // Read local registers
  always_comb begin
    local_read_data = '0;
    if (top_access) begin
      case (top_word)
        WORD_ID:          local_read_data = BLOCK_ID;
        WORD_CONTROL:     local_read_data[0] = lookup_enable_register;
        WORD_STATUS:      local_read_data[2:0] = {bist_fail_any, bist_done, bist_busy};
        WORD_TRIE_INDEX:  local_read_data = {15'd0, trie_table, 2'b00, trie_level, 1'b0, trie_index};
        WORD_TRIE_BITMAP: local_read_data = trie_bitmap;
        WORD_TRIE_CHILD:  local_read_data[8:0] = {trie_child_valid, 4'd0, trie_child_node};
        default: begin
        end
      endcase
    end
  end

  // Select the trie reply
  assign trie_done = trie_table ? destination_trie_done : source_trie_done;
  assign trie_read_data = trie_table ? destination_trie_read_data : source_trie_read_data;

  // Register the bank replies near the target
  // Replies cross the strip from the channel registers, so they get a stage of
  // their own. Only one bank access is outstanding, so the replies are ORed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_reply <= 1'b0;
    end else begin
      bank_reply <= |cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    bank_reply_data <= ({32{cfg_done[0]}} & cfg_read_data[31:0])
                       | ({32{cfg_done[1]}} & cfg_read_data[63:32])
                       | ({32{cfg_done[2]}} & cfg_read_data[95:64])
                       | ({32{cfg_done[3]}} & cfg_read_data[127:96]);
  end

  // Run the access
  always_ff @(posedge clk) begin
    source_trie_request <= 1'b0;
    destination_trie_request <= 1'b0;
    cfg_valid <= 4'd0;
    slot_claim <= 1'b0;
    if (core_reset) begin
      // Answer every request that meets the core in reset with SLVERR.
      state <= IDLE;
      reply <= request;
      reply_response <= SLVERR;
      reply_data <= '0;
      table_busy <= 1'b0;
      trie_write <= 1'b0;
      lookup_enable_register <= 1'b0;
      trie_table <= 1'b0;
      trie_level <= '0;
      trie_index <= '0;
      trie_bitmap <= '0;
      trie_child_node <= '0;
      trie_child_valid <= 1'b0;
    end else begin
      if (reply && !request) begin
        reply <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODED;
          end
        end

        DECODED: begin
          if (decode_error) begin
            state <= IDLE;
            reply <= 1'b1;
            reply_response <= DECERR;
            reply_data <= '0;
          end else if (strobe_error || (is_command && bist_busy)) begin
            state <= IDLE;
            reply <= 1'b1;
            reply_response <= SLVERR;
            reply_data <= '0;
          end else if (is_command && is_trie_command) begin
            state <= WAIT_TRIE;
            table_busy <= 1'b1;
            trie_write <= !command_read;
            source_trie_request <= !trie_table;
            destination_trie_request <= trie_table;
          end else if (bank_access) begin
            state <= WAIT_BANK;
            table_busy <= is_command;
            slot_claim <= is_command;
            cfg_valid[access_bank] <= 1'b1;
          end else begin
            state <= IDLE;
            reply <= 1'b1;
            reply_response <= OKAY;
            reply_data <= local_read_data;
            if (access_write && top_access) begin
              case (top_word)
                WORD_CONTROL: begin
                  lookup_enable_register <= cfg_write_data[0];
                end
                WORD_TRIE_INDEX: begin
                  trie_index <= cfg_write_data[10:0];
                  trie_level <= cfg_write_data[13:12];
                  trie_table <= cfg_write_data[16];
                end
                WORD_TRIE_BITMAP: begin
                  trie_bitmap <= cfg_write_data;
                end
                WORD_TRIE_CHILD: begin
                  trie_child_node <= cfg_write_data[3:0];
                  trie_child_valid <= cfg_write_data[8];
                end
                default: begin
                end
              endcase
            end
          end
        end

        WAIT_TRIE: begin
          if (trie_done) begin
            state <= IDLE;
            table_busy <= 1'b0;
            reply <= 1'b1;
            reply_response <= OKAY;
            reply_data <= '0;
            if (!trie_write) begin
              trie_bitmap <= trie_read_data[31:0];
              trie_child_node <= trie_read_data[35:32];
              trie_child_valid <= trie_read_data[36];
            end
          end
        end

        default: begin
          if (bank_reply) begin
            state <= IDLE;
            table_busy <= 1'b0;
            reply <= 1'b1;
            reply_response <= OKAY;
            reply_data <= bank_reply_data;
          end
        end
      endcase

      // Hold lookups off during BIST
      // The enable stays clear after the run, since the tables must be written again.
      if (bist_busy) begin
        lookup_enable_register <= 1'b0;
      end
    end
  end

  assign core_busy = (state != IDLE) || reply;
  assign lookup_enable = lookup_enable_register && !bist_busy;
  assign trie_write_data = {2'b00, trie_child_valid, trie_child_node, trie_bitmap};

endmodule

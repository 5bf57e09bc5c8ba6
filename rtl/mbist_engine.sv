// March C- memory test engine

module mbist_engine #(
  parameter int ADDRESS_WIDTH = 11,
  parameter int MACROS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                     abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic                     quiet,
  input  logic                     peer_done,
  output logic                     peer_start,
  output logic                     busy,
  output logic                     done,
  output logic [MACROS-1:0]        fail,
  output logic                     mem_enable,
  output logic                     mem_write,
  output logic [ADDRESS_WIDTH-1:0] mem_address,
  output logic                     mem_value,
  output logic                     compare,
  output logic                     compare_value,
  input  logic [MACROS-1:0]        mismatch
);

  logic                     marching;
  logic                     start_previous;
  logic                     start_edge;
  logic [2:0]               element;
  logic                     write_half;
  logic [ADDRESS_WIDTH-1:0] count;
  logic                     single_operation;
  logic                     word_finished;
  logic                     last_word;
  logic                     operation_write;
  logic                     operation_value;
  logic                     descending;

  // Detect start
  // start_previous follows start through a reset too, so a request that is still high when the
  // reset ends is not taken again. Only a rise seen out of reset starts a run.
  always_ff @(posedge clk) begin
    start_previous <= start;
  end

  assign start_edge = start && !start_previous;

  // Decode march step
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign word_finished = single_operation || write_half;
  assign last_word = &count;
  assign operation_write = (element == 3'd0) || (!single_operation && write_half);
  assign descending = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    if (operation_write) begin
      operation_value = (element == 3'd1) || (element == 3'd3);
    end else begin
      operation_value = (element == 3'd2) || (element == 3'd4);
    end
  end

  // Sequence the run
  // busy and peer_start are registers because they cross to the TAP and the banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      peer_start <= 1'b0;
      marching <= 1'b0;
      done <= 1'b0;
      element <= '0;
      write_half <= 1'b0;
      count <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      peer_start <= 1'b0;
      marching <= 1'b0;
    end else if (start_edge) begin
      busy <= 1'b1;
      peer_start <= 1'b0;
      marching <= 1'b0;
      done <= 1'b0;
      element <= '0;
      write_half <= 1'b0;
      count <= '0;
    end else if (marching) begin
      if (word_finished) begin
        write_half <= 1'b0;
        count <= count + 1'b1;
        if (last_word) begin
          element <= element + 3'd1;
          if (element == 3'd5) begin
            marching <= 1'b0;
          end
        end
      end else begin
        write_half <= 1'b1;
      end
    end else if (peer_start) begin
      // Wait for the last compare to reach fail, so that done never rises while a fail bit can still change.
      // The own march outlasts the delay to the peers, so peer_done no longer shows their last run when it is first read here.
      if (!mem_enable && !compare && peer_done) begin
        busy <= 1'b0;
        peer_start <= 1'b0;
        done <= 1'b1;
      end
    end else if (busy && quiet) begin
      peer_start <= 1'b1;
      marching <= 1'b1;
    end
  end

  // Register memory controls
  always_ff @(posedge clk) begin
    if (reset || abort || start_edge) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= marching;
      mem_write <= marching && operation_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_value <= operation_value;
    if (descending) begin
      mem_address <= ~count;
    end else begin
      mem_address <= count;
    end
  end

  // Compare read data
  always_ff @(posedge clk) begin
    if (reset || abort || start_edge) begin
      compare <= 1'b0;
    end else begin
      compare <= mem_enable && !mem_write;
    end
    compare_value <= mem_value;
  end

  // Collect failures
  always_ff @(posedge clk) begin
    if (reset || start_edge) begin
      fail <= '0;
    end else if (!abort) begin
      fail <= fail | (mismatch & {MACROS{compare}});
    end
  end

endmodule

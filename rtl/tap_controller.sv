// Test access port

module tap_controller (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        test_mode,
  output logic        bist_request,
  output logic        tap_reset,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [23:0] bist_fail
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] TEST_MODE = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C0CA001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] data_captured;
  logic        running_synced;
  logic        done_synced;
  logic        done_stable;
  logic        running_stable;
  logic [23:0] fail_synced;

  // Synchronise BIST status
  sync_cell u_running_sync (
    .clk      (tap_tck),
    .data_in  (bist_running),
    .data_out (running_synced)
  );

  sync_cell u_done_sync (
    .clk      (tap_tck),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  for (genvar index = 0; index < 24; index++) begin : g_fail_sync
    sync_cell u_fail_sync (
      .clk      (tap_tck),
      .data_in  (bist_fail[index]),
      .data_out (fail_synced[index])
    );
  end

  // Hold running and done back one more stage
  // The fail bits may settle on the same clk edge as done, so they are read only once done has been seen for a whole TCK period.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      running_stable <= 1'b0;
      done_stable <= 1'b0;
    end else begin
      running_stable <= running_synced;
      done_stable <= done_synced;
    end
  end

  // Select next state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Step the state machine
  // tap_reset rises on the edge that enters Test-Logic-Reset. It resets the test logic at once and
  // crosses into clk, so it is a register of its own.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= next_state;
      tap_reset <= (next_state == TEST_LOGIC_RESET);
    end
  end

  // Shift the instruction
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tap_tck or posedge tap_reset) begin
    if (tap_reset) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Capture data registers
  always_comb begin
    data_captured = '0;
    case (instruction)
      IDCODE:      data_captured = IDCODE_VALUE;
      TEST_MODE:   data_captured[0] = test_mode;
      BIST_STATUS: data_captured[25:0] = {done_stable ? fail_synced : 24'd0, running_stable, done_stable};
      default: begin
      end
    endcase
  end

  // Shift data registers
  // One shift register serves every instruction, with TDI entering at the length of the selected one.
  always_comb begin
    data_shifted = {tap_tdi, data_shift[31:1]};
    case (instruction)
      IDCODE: begin
      end
      BIST_STATUS: data_shifted[25] = tap_tdi;
      default:     data_shifted[0] = tap_tdi;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_captured;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Update test mode on the falling edge
  always_ff @(negedge tap_tck or posedge tap_reset) begin
    if (tap_reset) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && instruction == TEST_MODE) begin
      test_mode <= data_shift[0];
    end
  end

  // Request a BIST run
  // The request is high from the falling edge in Update-DR to the next falling edge, and the core
  // starts a run on its rise. With TCK stopped in between it stays high, and the core takes it once.
  always_ff @(negedge tap_tck or posedge tap_reset) begin
    if (tap_reset) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= (state == UPDATE_DR) && (instruction == BIST_START) && data_shift[0];
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule

// IEEE 1149.1 TAP driver

`timescale 1ns/1ps

module pcl_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import pcl_tb_pkg::*;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  int errors;
  bit known;
  realtime idle_entry_time;
  realtime update_ir_time;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    errors = 0;
    known = 1'b0;
    idle_entry_time = 0;
    update_ir_time = 0;
  end

  function automatic tap_state_t next_state(input tap_state_t now, input logic mode);
    case (now)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller and check tdo_en in every state
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      known <= 1'b1;
    end else begin
      if (known && tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
        errors++;
        $display("ERROR %t tap: tdo_en is %b in %s", $realtime, tdo_en, state.name());
      end
      // The instruction takes effect on the falling edge in Update-IR
      if (next_state(state, tms) == UPDATE_IR) begin
        update_ir_time = $realtime + 10.0;
      end
      if (state != RUN_TEST_IDLE && next_state(state, tms) == RUN_TEST_IDLE) begin
        idle_entry_time = $realtime;
      end
      state <= next_state(state, tms);
    end
  end

  // Drive one tck cycle and sample tdo at its rising edge
  task automatic step(input logic mode, input logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic go_idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Reach Test-Logic-Reset by tms alone, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // A shift cut by trst_n returns at once

  // Shift the instruction register from Run-Test/Idle, Test-Logic-Reset or an update state
  task automatic shift_ir(input logic [3:0] instruction, input bit end_in_idle);
    logic unused;
    logic [3:0] captured;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], captured[i]);
      if (trst_n !== 1'b1) return;
    end
    if (captured !== 4'b0001) begin
      errors++;
      $display("ERROR %t tap: Capture-IR shifted out %b, expected 0001", $realtime, captured);
    end
    step(1'b1, 1'b0, unused);
    if (end_in_idle) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Load an instruction, enter Run-Test/Idle and return the given time after the entry edge. Wait for the state to
  // follow that edge first, so that a delay of 0 acts after the edge has been taken, not in a race with it.
  task automatic shift_ir_hold(input logic [3:0] instruction, input realtime delay);
    shift_ir(instruction, 1'b1);
    wait (state == RUN_TEST_IDLE);
    if (delay > 0) begin
      #(delay);
    end
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle or an update state
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out, input bit end_in_idle);
    logic unused;
    data_out = '0;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
      if (trst_n !== 1'b1) return;
    end
    step(1'b1, 1'b0, unused);
    if (end_in_idle) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Shift the instruction register from Run-Test/Idle through Pause-IR twice, with no shift before the first pause
  task automatic shift_ir_paused(input logic [3:0] instruction);
    logic unused;
    logic [3:0] captured;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 1 || i == 3, instruction[i], captured[i]);
      if (i == 1) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    if (captured !== 4'b0001) begin
      errors++;
      $display("ERROR %t tap: Capture-IR shifted out %b through Pause-IR, expected 0001", $realtime, captured);
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Pass Capture-DR without a shift, then read IDCODE with a pause after 12 bits and one before Update-DR
  task automatic check_idcode_paused(input string when);
    logic unused;
    logic [31:0] value;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      step(i == 11 || i == 31, 1'b0, value[i]);
      if (i == 11) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    if (value !== IDCODE) begin
      errors++;
      $display("ERROR %t tap: IDCODE %s reads %08h through Pause-DR, expected %08h", $realtime, when, value, IDCODE);
    end
  endtask

  // Read IDCODE, which Test-Logic-Reset selects
  task automatic check_idcode(input string when);
    logic [63:0] value;
    shift_dr(32, 64'h0, value, 1'b1);
    if (value[31:0] !== IDCODE) begin
      errors++;
      $display("ERROR %t tap: IDCODE %s reads %08h, expected %08h", $realtime, when, value[31:0], IDCODE);
    end
  endtask

  // Check a one-bit bypass register: it captures 0 and delays tdi by one cycle
  task automatic check_bypass(input string name);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_b4d3;
    shift_dr(17, pattern, value, 1'b1);
    if (value[16:0] !== {pattern[15:0], 1'b0}) begin
      errors++;
      $display("ERROR %t tap: %s data register shifted out %05h, expected a one-bit bypass (%05h)", $realtime, name,
               value[16:0], {pattern[15:0], 1'b0});
    end
  endtask

endmodule

// Checks that each reset clears its own domain's registers within the cycle in which it falls and leaves the rest alone.
`timescale 1ns / 1ps

module abe_reset_tb;
  import abe_pkg::*;

  // CLOCKS
  localparam real CORE_PERIOD = 7.142;
  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_PHASE = 3.3;
  localparam real RESET_AT = 1.0;                // after a clk_core rising edge
  localparam real CHECK_AT = 6.5;                // before the next one
  localparam int  TRIALS = 36;
  localparam int  HUNTS = 240;

  // Domain numbers of the register list
  localparam int CORE = 0;
  localparam int CFG = 1;

  logic    clk_core = 1'b0;
  logic    clk_cfg = 1'b0;
  realtime cfg_rise = CFG_PHASE;                 // next clk_cfg rising edge

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(CFG_PHASE);
    forever begin
      clk_cfg = 1'b1;
      cfg_rise = $realtime + CFG_PERIOD;
      #(CFG_PERIOD / 2) clk_cfg = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // PORTS
  logic                    rst_core_n;
  logic                    rst_cfg_n;
  logic                    hit_valid;
  logic                    hit_sof;
  logic [HIT_WIDTH-1:0]    hit_data;
  logic                    trk_valid;
  logic                    trk_sof;
  logic [SEED_WIDTH-1:0]   trk_data;
  logic                    res_valid;
  logic                    res_sof;
  logic [RESULT_WIDTH-1:0] res_data;
  logic                    cfg_req;
  logic                    cfg_we;
  logic [15:0]             cfg_addr;
  logic [31:0]             cfg_wdata;
  logic                    cfg_ack;
  logic [31:0]             cfg_rdata;
  logic [8:0]              scan_out;

  abe dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .hit_valid  (hit_valid),
    .hit_sof    (hit_sof),
    .hit_data   (hit_data),
    .trk_valid  (trk_valid),
    .trk_sof    (trk_sof),
    .trk_data   (trk_data),
    .res_valid  (res_valid),
    .res_sof    (res_sof),
    .res_data   (res_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // REGISTER VISITS
  // The list of registers, their domains and reset values is written from
  // the elaborated RTL or the final netlists before the run.
  typedef enum {SNAPSHOT, CHECK, PROBE, HUNT} pass_t;

  pass_t         pass;
  bit            reset_fell [2];
  logic [4095:0] saved_value [string];
  bit            seen_away [string];
  bit            listed_held [string];           // every variable, and whether it has no reset
  bit            hunt_found;
  int            hunt_left;                      // variables the hunt can still see away
  int            away [2];                       // bits off their reset value before a reset
  int            trial_away;
  int            missed = 0;                     // bits off their reset value after it
  int            changed = 0;                    // bits that changed without their own reset
  int            errors = 0;

  function automatic void visit(input string name, input int domain, input bit held, input int width,
                                input logic [4095:0] actual, input logic [4095:0] expected,
                                input logic [4095:0] mask);
    bit clears;
    clears = reset_fell[domain] && !held;
    if (pass == HUNT) begin
      if (clears && !seen_away.exists(name)) begin
        hunt_left++;
        if (((actual ^ expected) & mask) !== '0) hunt_found = 1'b1;
      end
    end else if (pass == PROBE) begin
      saved_value[name] = actual;
    end else if (pass == SNAPSHOT) begin
      saved_value[name] = actual;
      listed_held[name] = held;
      if (!clears) return;
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        if (mask[bit_index] && actual[bit_index] !== expected[bit_index]) begin
          away[domain]++;
          trial_away++;
          seen_away[name] = 1'b1;
        end
      end
    end else if (clears) begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        if (mask[bit_index] && actual[bit_index] !== expected[bit_index]) begin
          missed++;
          if (missed <= 20) begin
            $error("%s[%0d] is %b, not its reset value %b, %0.1f ns after the reset fell",
                   name, bit_index, actual[bit_index], expected[bit_index], CHECK_AT - RESET_AT);
          end
        end
      end
    end else begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        if (actual[bit_index] !== saved_value[name][bit_index]) begin
          changed++;
          if (changed <= 20) begin
            $error("%s[%0d] changed from %b to %b, though %s", name, bit_index, saved_value[name][bit_index],
                   actual[bit_index], held ? "it has no reset" : "its own reset stayed high");
          end
        end
      end
    end
  endfunction

  `include "reset_registers.svh"

  // EVENT SOURCE
  // An event starts every EVENT_GAP cycles from FIRST_EVENT cycles after the
  // core reset rises, past the quiet window. After each slot a stray hit word
  // is dropped, and every second event has an early second start, so that the
  // error counters and the late path move too. A core reset abandons the
  // event in flight, as a source that is reset with the block would.
  localparam int FIRST_EVENT = 80;
  localparam int EVENT_GAP = SLOT_CYCLES + 160;

  int source_cycle = 0;
  int hit_words;
  int seed_words;

  always @(negedge clk_core) begin
    int position;
    int event_index;
    hit_valid = 1'b0;
    hit_sof = 1'b0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_data = '0;
    if (rst_core_n !== 1'b1) begin
      source_cycle = 0;
    end else begin
      source_cycle++;
      position = (source_cycle - FIRST_EVENT) % EVENT_GAP;
      event_index = (source_cycle - FIRST_EVENT) / EVENT_GAP;
      if (source_cycle >= FIRST_EVENT) begin
        if (position == 0) begin
          hit_words = $urandom_range(40, 300);
          seed_words = $urandom_range(4, 16);
        end
        if (position < seed_words) begin
          trk_valid = 1'b1;
          trk_sof = position == 0;
          trk_data = {8'(position), 8'($urandom_range(1, 255)), 7'($urandom_range(8, 32)),
                      7'($urandom_range(0, 127)), 7'($urandom_range(0, 127))};
        end
        if ((position % 2 == 0 && position / 2 < hit_words) || position == SLOT_CYCLES + 80
            || (event_index % 2 == 1 && position == 2 * hit_words + 2)) begin
          hit_valid = 1'b1;
          hit_sof = position == 0 || position == 2 * hit_words + 2;
          hit_data = {2'($urandom), 6'($urandom), 1'($urandom), 32'($urandom)};
        end
      end
    end
  end

  // REGISTER PORT MASTER
  // Reads of every register, BANDS writes and counter clears, with random
  // gaps. The master holds cfg_req low while rst_cfg_n is low, and for three
  // clk_cfg edges after it rises.
  typedef enum {MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE} master_state_t;

  master_state_t master_state = MASTER_IDLE;
  int            master_wait = 3;
  int            accesses = 0;

  always @(negedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1) begin
      cfg_req = 1'b0;
      master_state = MASTER_IDLE;
      master_wait = 3;
    end else if (master_wait > 0) begin
      master_wait--;
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if ($urandom_range(0, 2) == 0) begin
            cfg_addr = 16'($urandom_range(0, 6));
            cfg_we = $urandom_range(0, 2) == 0 && cfg_addr >= ADDR_BANDS && cfg_addr != ADDR_SLOT;
            cfg_wdata = {20'($urandom), 4'($urandom_range(3, 8)), 4'($urandom), 4'($urandom_range(0, 3))};
            cfg_req = 1'b1;
            master_state = MASTER_REQUEST;
          end
        end
        MASTER_REQUEST: begin
          if (cfg_ack) begin
            cfg_req = 1'b0;
            accesses++;
            master_state = MASTER_RELEASE;
          end
        end
        default: begin
          if (!cfg_ack) begin
            master_state = MASTER_IDLE;
          end
        end
      endcase
    end
  end

  // FRONT END VIEW OF THE CORE RESET
  // The front end sees rst_core_n through its own synchronizer, so its ready
  // flag must be low from the second clk_cfg edge after the fall until the
  // second edge after the rise. The flag is read through the register list,
  // which names it alike in the RTL and in the final netlist.
  localparam string CORE_READY = "u_cfg_port.u_core_ready.second_stage";

  task automatic check_core_ready(input logic expected, input string when);
    repeat (2) @(posedge clk_cfg);
    #(1.0);
    pass = PROBE;
    visit_registers();
    if (!saved_value.exists(CORE_READY)) begin
      errors++;
      $error("the register list has no %s", CORE_READY);
    end else if (saved_value[CORE_READY][0] !== expected) begin
      errors++;
      $error("the front end's core_ready is %b at the second clk_cfg edge after rst_core_n %s",
             saved_value[CORE_READY][0], when);
    end
  endtask

  // SEQUENCE
  // Trials run in the order rst_core_n, rst_cfg_n, both. A trial that pulls
  // the core reset waits for a point in the event pipeline, taken in turn
  // from the input slot, the dispatch, the sectors' passes, the finalize pass
  // and the output of an exact and of a late event. It then moves to a
  // clk_core edge with no clk_cfg edge before the check, pulls the reset just
  // after that edge and reads every register just before the next clk_core
  // edge.
  int core_trials = 0;
  int cfg_trials = 0;
  int both_trials = 0;
  int results = 0;

  always @(posedge clk_core) begin
    results += res_valid === 1'b1;
  end

  // Cycles after the first event's start. The second event's results are
  // late, because of its early start.
  function automatic int pipeline_point(input int turn);
    case (turn % 6)
      0:       return EVENT_GAP + $urandom_range(0, 600);
      1:       return SLOT_CYCLES + $urandom_range(2, 34);
      2:       return SLOT_CYCLES + $urandom_range(600, 1800);
      3:       return 2 * SLOT_CYCLES - $urandom_range(36, 70);
      4:       return 2 * SLOT_CYCLES + $urandom_range(0, 20) - 4;
      default: return EVENT_GAP + 2 * SLOT_CYCLES + $urandom_range(0, 20) - 4;
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    return kind == 0 ? "rst_core_n" : kind == 1 ? "rst_cfg_n" : "both";
  endfunction

  // Called RESET_AT after a clk_core edge with no clk_cfg edge before the check
  task automatic pull_resets(input int trial, input int kind, input string label);
    int missed_before;
    int changed_before;
    realtime fell;
    reset_fell[CORE] = kind != 1;
    reset_fell[CFG] = kind != 0;
    trial_away = 0;
    pass = SNAPSHOT;
    visit_registers();
    if (reset_fell[CORE]) rst_core_n = 1'b0;
    if (reset_fell[CFG]) rst_cfg_n = 1'b0;
    fell = $realtime;
    #(CHECK_AT - RESET_AT);
    missed_before = missed;
    changed_before = changed;
    pass = CHECK;
    visit_registers();
    $display("trial %0d (%s): %0d register bits away from reset, %0d left after it, %0d changed without their reset",
             trial, label, trial_away, missed - missed_before, changed - changed_before);
    core_trials += kind == 0;
    cfg_trials += kind == 1;
    both_trials += kind == 2;

    // Hold for the minimum length and more, then release at a random phase
    if (kind == 0) begin
      check_core_ready(1'b0, "fell");
    end
    #($urandom_range(160, 400) - ($realtime - fell));
    #($urandom_range(0, 7000) / 1000.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    if (kind == 0) begin
      check_core_ready(1'b1, "rose");
    end
  endtask

  // HUNTS
  // A register that sits at its reset value when a reset falls shows
  // nothing, and the trials above miss most one-cycle flags. A hunt follows
  // the traffic from the last release and pulls its reset at the first
  // allowed edge where a register not yet seen away from reset is away. It
  // gives up after HUNT_CYCLES edges, which take two events through to their
  // results. The kinds take turns as in the trials.
  //
  // The traffic after a core reset repeats its timing, so a hunt that pulls
  // rst_core_n starts looking HUNT_LEAD source cycles before the one at which
  // the last such hunt pulled. Looking costs a pass over every register, and
  // most of the flags are first set past the first slot. A hunt that gives up
  // lets the next one look from its first cycle. A kind is dropped when it
  // gives up looking from the first cycle or has nothing left to look for.
  //
  // In a final netlist each flop is a variable of its own, and random data
  // bits keep turning up one at a time near the end of the window.
  // HUNT_BUDGET bounds the cycles spent there at half again what the RTL
  // needs. Hunting also stops after HUNTS pulls or at the first failed trial.
  localparam int HUNT_CYCLES = 2 * EVENT_GAP + 2 * SLOT_CYCLES + 400;
  localparam int HUNT_LEAD = 64;
  localparam int HUNT_BUDGET = 600000;

  typedef enum {HUNT_NONE, HUNT_PULLED, HUNT_GAVE_UP} hunt_result_t;

  int hunt_trials = 0;
  int given_up = 0;
  int hunt_cycles = 0;

  task automatic hunt(input int trial, input int kind, inout int first_cycle, output hunt_result_t result);
    bit looked;
    result = HUNT_GAVE_UP;
    looked = 1'b0;
    for (int cycle = 0; cycle < HUNT_CYCLES; cycle++) begin
      @(posedge clk_core);
      hunt_cycles++;
      if (cfg_rise - $realtime < CHECK_AT + 0.5 || (looked && kind != 1 && source_cycle < first_cycle)) continue;
      looked = 1'b1;
      #(RESET_AT);
      reset_fell[CORE] = kind != 1;
      reset_fell[CFG] = kind != 0;
      hunt_found = 1'b0;
      hunt_left = 0;
      pass = HUNT;
      visit_registers();
      if (hunt_left == 0) begin
        result = HUNT_NONE;
        return;
      end
      if (hunt_found) begin
        result = HUNT_PULLED;
        if (kind != 1) first_cycle = source_cycle > HUNT_LEAD ? source_cycle - HUNT_LEAD : 0;
        pull_resets(trial, kind, $sformatf("%s, hunt at source cycle %0d", kind_name(kind), source_cycle));
        return;
      end
    end
  endtask

  initial begin
    int first_cycle;
    bit open_kinds [3];
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    #(200.0);
    rst_cfg_n = 1'b1;
    #(CORE_PERIOD * 1.3);
    rst_core_n = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      int kind;
      int target;
      kind = trial % 3;
      if (kind == 1) begin
        repeat ($urandom_range(100, 2000)) @(posedge clk_core);
      end else begin
        target = FIRST_EVENT + pipeline_point(core_trials + both_trials);
        while (target <= source_cycle + 2) target += EVENT_GAP;
        while (source_cycle < target) @(posedge clk_core);
      end
      do @(posedge clk_core); while (cfg_rise - $realtime < CHECK_AT + 0.5);
      #(RESET_AT);
      pull_resets(trial, kind, kind_name(kind));
    end

    first_cycle = 0;
    open_kinds = '{1'b1, 1'b1, 1'b1};
    for (int turn = 0; hunt_trials < HUNTS && hunt_cycles < HUNT_BUDGET && missed == 0 && changed == 0
                       && errors == 0 && (open_kinds[0] || open_kinds[1] || open_kinds[2]); turn++) begin
      int kind;
      hunt_result_t result;
      bit from_start;
      kind = turn % 3;
      if (!open_kinds[kind]) continue;
      from_start = kind == 1 || first_cycle == 0;
      hunt(TRIALS + hunt_trials, kind, first_cycle, result);
      if (result == HUNT_PULLED) begin
        hunt_trials++;
      end else if (result == HUNT_NONE) begin
        open_kinds[kind] = 1'b0;
      end else begin
        given_up++;
        if (from_start) open_kinds[kind] = 1'b0;
        else first_cycle = 0;
      end
    end

    // RESULT
    if (away[CORE] == 0 || away[CFG] == 0) begin
      errors++;
      $error("no register of the %s domain left its reset value, so the trials showed nothing",
             away[CORE] == 0 ? "clk_core" : "clk_cfg");
    end
    $display("%0d of %0d variables were seen away from reset, %0d results, %0d register accesses",
             seen_away.num(), REGISTER_VARIABLES, results, accesses);
    $display("%0d hunts pulled a reset, %0d gave up, %0d clk_core cycles of hunting", hunt_trials, given_up,
             hunt_cycles);
    foreach (listed_held[name]) begin
      if (!seen_away.exists(name)) begin
        $display("never away from reset: %s%s", name, listed_held[name] ? " (no reset)" : "");
      end
    end
    if (missed == 0 && changed == 0 && errors == 0) begin
      $display("RESET ASSERT PASS: %0d register bits, %0d away from reset over %0d trials (%0d rst_core_n, %0d rst_cfg_n, %0d both, %0d of them hunts), all cleared at once, none changed without its reset",
               REGISTER_BITS, away[CORE] + away[CFG], TRIALS + hunt_trials, core_trials, cfg_trials, both_trials,
               hunt_trials);
    end else begin
      $display("RESET ASSERT FAIL: %0d register bits not cleared, %0d changed without their reset, %0d other errors",
               missed, changed, errors);
    end
    $finish;
  end

endmodule

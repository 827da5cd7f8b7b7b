// Voxel bank reset bypass testbench
`timescale 1ns/1ps

// Bench the derivative's partition under its own top when GRID_1K is defined
`ifdef GRID_1K
`define RESET_BENCH voxel_bank_1k_test_reset_tb
`define RESET_DESIGN voxel_bank_1k
`define RESET_GRID_Y_BITS 5
`else
`define RESET_BENCH voxel_bank_test_reset_tb
`define RESET_DESIGN voxel_bank
`define RESET_GRID_Y_BITS 4
`endif

module `RESET_BENCH;

  localparam [1:0] OP_HIT = 2'd1;
  localparam [1:0] OP_TOKEN = 2'd2;

  // Grid: 16 rows in y for release 3.0, 32 for the derivative
  localparam integer GRID_Y_BITS = `RESET_GRID_Y_BITS;
  localparam integer WORD_BITS = GRID_Y_BITS + 5;
  localparam integer ADDRESS_BITS = WORD_BITS + 2;
  localparam integer RECORD_BITS = ADDRESS_BITS + 17;

  localparam integer UPDATE_CREDITS = 8;
  localparam integer OUTPUT_CREDITS = 4;
  localparam integer CLEAR_CYCLES = 4 << WORD_BITS;
  localparam integer SYNC_EDGES = 2;
  localparam integer SWEEP_LIMIT = 4 * CLEAR_CYCLES;
  localparam integer CYCLE_LIMIT = 20 * CLEAR_CYCLES;
  localparam integer MAX_ERRORS = 10;
  localparam integer ROUNDS = 4;
  localparam real    RESET_SETUP_NS = 20.0;

  // Voxel and records of the short frame
  localparam [1:0]  POINT_LANE = 2'd2;
  localparam [WORD_BITS-1:0]   POINT_WORD = 7;
  localparam [RECORD_BITS-1:0] POINT_RECORD = {1'b0, POINT_LANE, POINT_WORD, 16'd2};
  localparam [RECORD_BITS-1:0] END_RECORD = {1'b1, {(RECORD_BITS-1){1'b0}}};

  // Clock and reset
  real period_ns = 0.0;
  reg  clk;
  reg  clock_held;
  reg  rst_n;

  // Update channel
  reg        upd_valid;
  reg [1:0]  upd_op;
  reg [ADDRESS_BITS-1:0] upd_addr;
  wire       upd_credit;

  // Record channel
  wire        out_valid;
  wire [RECORD_BITS-1:0] out_data;
  reg         out_credit;
  wire        frame_sweeping;

  // Settings and test mode
  reg [7:0]  cfg_w_hit;
  reg [7:0]  cfg_w_exposure;
  reg [23:0] cfg_threshold;
  reg        scan_en;
  reg        scan_mode;
  reg [3:0]  scan_in;
  wire [3:0] scan_out;

  `RESET_DESIGN dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_addr       (upd_addr),
    .upd_credit     (upd_credit),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_credit     (out_credit),
    .frame_sweeping (frame_sweeping),
    .cfg_w_hit      (cfg_w_hit),
    .cfg_w_exposure (cfg_w_exposure),
    .cfg_threshold  (cfg_threshold),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  integer edges;
  integer release_edge;
  integer errors;

  // Channel state
  integer update_credits;
  integer pending_credits;
  integer records_received;
  reg [1:0]  send_op [0:2];
  reg [ADDRESS_BITS-1:0] send_address [0:2];
  integer    send_head;
  integer    send_tail;

  // Edges from the release to the first credit and to the end of the clear, by round
  integer credit_latency [0:ROUNDS-1];
  integer clear_latency [0:ROUNDS-1];

  function string mode_name(input test_mode);
    mode_name = test_mode ? "test" : "functional";
  endfunction

  function string describe(input [RECORD_BITS-1:0] record);
    begin
      if (record[RECORD_BITS-1])
        describe = "end of sweep";
      else
        describe = $sformatf("lane %0d word %0d hits %0d", record[RECORD_BITS-2 -: 2], record[WORD_BITS+15:16], record[15:0]);
    end
  endfunction

  // Report a failed check
  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR edge %0d: %s", edges, message);
      if (errors >= MAX_ERRORS) begin
        $display("%0d errors, stopping", errors);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic abort(input string message);
    begin
      errors = errors + 1;
      $display("ERROR edge %0d: %s", edges, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clock, with rising edges left out while the bench holds it low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clock_held)
        clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    edges = edges + 1;

  // Watchdog, in time so that a clock left held still ends the run
  initial begin
    wait (period_ns > 0.0);
    #(period_ns * CYCLE_LIMIT);
    abort($sformatf("watchdog: still running after %0d clock periods", CYCLE_LIMIT));
  end

  // Clear the channel state while the reset is asserted
  task automatic clear_channels;
    begin
      update_credits = 0;
      pending_credits = 0;
      records_received = 0;
      send_head = 0;
      send_tail = 0;
      upd_valid = 1'b0;
      upd_op = 2'd0;
      upd_addr = {ADDRESS_BITS{1'b0}};
      out_credit = 1'b0;
    end
  endtask

  // Check that no credit or record is offered
  task automatic check_outputs_low(input string when);
    begin
      if (upd_credit !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("upd_credit %b and out_valid %b %0s, both must be 0", upd_credit, out_valid, when));
    end
  endtask

  // One cycle of the crossbar and merge side, at the falling edge
  task automatic step;
    begin
      @(negedge clk);

      if (!rst_n) begin
        check_outputs_low("while the reset is asserted");
        clear_channels;
      end else begin
        // Catch unknowns
        if ((^{upd_credit, out_valid, frame_sweeping}) === 1'bx)
          fail("unknown value on upd_credit, out_valid or frame_sweeping");
        else if (out_valid && (^out_data) === 1'bx)
          fail("unknown value on out_data with out_valid");

        // Count update credits
        if (upd_credit) begin
          update_credits = update_credits + 1;
          if (update_credits > UPDATE_CREDITS)
            fail($sformatf("update credit %0d returned, only %0d exist", update_credits, UPDATE_CREDITS));
        end

        // Take a record and free its merge entry
        if (out_valid) begin
          records_received = records_received + 1;
          pending_credits = pending_credits + 1;
        end

        // Return one output credit per cycle
        out_credit = (pending_credits > 0);
        if (pending_credits > 0)
          pending_credits = pending_credits - 1;

        // Offer the next entry while a credit is held
        upd_valid = 1'b0;
        if (send_head != send_tail && update_credits > 0) begin
          upd_valid = 1'b1;
          upd_op = send_op[send_head];
          upd_addr = send_address[send_head];
          send_head = send_head + 1;
          update_credits = update_credits - 1;
        end
      end
    end
  endtask

  task automatic steps(input integer count);
    repeat (count) step;
  endtask

  // Change the reset between two edges. The clock is held low from the
  // falling edge until one scan_clk period after the change, the spacing that
  // test mode asks of the reset ports, and the same is done in functional mode
  // so that the two modes differ only in scan_mode.
  task automatic hold_clock_for_reset(input value);
    begin
      clock_held = 1'b1;
      #(period_ns / 4.0);
      rst_n = value;
    end
  endtask

  task automatic resume_clock;
    begin
      #(RESET_SETUP_NS);
      clock_held = 1'b0;
    end
  endtask

  // Release the reset, counting edges from here
  task automatic release_reset;
    begin
      hold_clock_for_reset(1'b1);
      release_edge = edges;
      resume_clock;
    end
  endtask

  // Assert the reset with no edge to come, so only its asynchronous path can clear the outputs
  task automatic assert_reset(input string what);
    integer held_edges;
    begin
      if (upd_credit !== 1'b1 && out_valid !== 1'b1)
        fail($sformatf("nothing offered before the reset was asserted %0s", what));
      held_edges = edges;
      hold_clock_for_reset(1'b0);
      #(period_ns / 32.0);
      check_outputs_low($sformatf("just after the reset was asserted %0s", what));
      if (edges != held_edges)
        abort("clock edge while the clock was held");
      $display("%0d: reset asserted %0s, outputs low with no edge since", edges, what);
      resume_clock;
      steps(2);
    end
  endtask

  // Measure the release, then assert the reset again with a credit or a record offered
  task automatic run_round(input integer round, input test_mode, input on_record);
    integer credits_in_row;
    begin
      // Change the mode only while the reset is asserted
      scan_mode = test_mode;
      steps(2);
      $display("%0d: round %0d, %0s mode, releasing the reset", edges, round, mode_name(test_mode));
      release_reset;

      // Wait out the clear, which ends at the fall of frame_sweeping
      credit_latency[round] = -1;
      clear_latency[round] = -1;
      while (credit_latency[round] < 0 || clear_latency[round] < 0) begin
        step;
        if (edges - release_edge > CLEAR_CYCLES + 64)
          abort($sformatf("clear not ended %0d edges after the release", edges - release_edge));
        if (credit_latency[round] < 0 && upd_credit)
          credit_latency[round] = edges - release_edge;
        if (clear_latency[round] < 0 && !frame_sweeping)
          clear_latency[round] = edges - release_edge;
        if (credit_latency[round] < 0 && out_valid)
          fail("record offered during the post-reset clear");
      end
      $display("%0d: %0s mode, first update credit %0d edges and frame_sweeping low %0d edges after the release",
               edges, mode_name(test_mode), credit_latency[round], clear_latency[round]);
      if (credit_latency[round] < CLEAR_CYCLES)
        fail($sformatf("update credit %0d edges after the release, before the %0d-cycle clear ended",
                       credit_latency[round], CLEAR_CYCLES));

      // Follow the credits, one per cycle
      credits_in_row = 1;
      while (credits_in_row < UPDATE_CREDITS && upd_credit) begin
        if (!on_record && credits_in_row == UPDATE_CREDITS / 2) begin
          assert_reset("with an update credit returned");
          credits_in_row = UPDATE_CREDITS;
        end else begin
          step;
          if (upd_credit)
            credits_in_row = credits_in_row + 1;
        end
      end
      if (on_record) begin
        if (credits_in_row != UPDATE_CREDITS || update_credits != UPDATE_CREDITS)
          fail($sformatf("%0d initial update credits in a row, %0d held, expected %0d", credits_in_row,
                         update_credits, UPDATE_CREDITS));
        run_frame(test_mode);
      end
    end
  endtask

  // Send two hits on one voxel and a token, and check both records
  task automatic run_frame(input test_mode);
    integer start;
    integer seen;
    begin
      send_op[0] = OP_HIT;
      send_address[0] = {POINT_LANE, POINT_WORD};
      send_op[1] = OP_HIT;
      send_address[1] = {POINT_LANE, POINT_WORD};
      send_op[2] = OP_TOKEN;
      send_address[2] = {ADDRESS_BITS{1'b0}};
      send_head = 0;
      send_tail = 3;
      pending_credits = OUTPUT_CREDITS;

      start = edges;
      seen = 0;
      while (seen < 2) begin
        step;
        if (edges - start > SWEEP_LIMIT)
          abort($sformatf("%0d of 2 records after %0d edges in %0s mode", seen, SWEEP_LIMIT, mode_name(test_mode)));
        if (out_valid) begin
          if (out_data !== (seen == 0 ? POINT_RECORD : END_RECORD))
            fail($sformatf("record %0d is %0s, expected %0s", seen, describe(out_data),
                           describe(seen == 0 ? POINT_RECORD : END_RECORD)));
          seen = seen + 1;
        end
      end
      $display("%0d: %0s mode, frame of one point swept in %0d edges", edges, mode_name(test_mode), edges - start);
      assert_reset("with the end-of-sweep record offered");
    end
  endtask

  // Compare the rounds of the two modes
  task automatic compare_modes(input integer functional_round, input integer test_round);
    begin
      if (credit_latency[functional_round] - credit_latency[test_round] != SYNC_EDGES)
        fail($sformatf("first update credit %0d edges after the release in functional mode and %0d in test mode, expected %0d apart",
                       credit_latency[functional_round], credit_latency[test_round], SYNC_EDGES));
      if (clear_latency[functional_round] - clear_latency[test_round] != SYNC_EDGES)
        fail($sformatf("clear ended %0d edges after the release in functional mode and %0d in test mode, expected %0d apart",
                       clear_latency[functional_round], clear_latency[test_round], SYNC_EDGES));
    end
  endtask

  // Sequence
  initial begin : main
    string test_name;
    clock_held = 1'b0;
    rst_n = 1'b0;
    cfg_w_hit = 8'd1;
    cfg_w_exposure = 8'd0;
    cfg_threshold = 24'd1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'd0;
    edges = 0;
    release_edge = 0;
    errors = 0;
    clear_channels;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bypass";
    if (test_name != "bypass")
      abort($sformatf("unknown run %0s", test_name));
    $display("%0s reset bypass run, clock %0.3f ns, clear %0d cycles", (GRID_Y_BITS == 5) ? "voxel_bank_1k" : "voxel_bank",
             period_ns, CLEAR_CYCLES);

    // Release in each mode, asserting again on a credit and then on a record
    steps(4);
    run_round(0, 1'b0, 1'b0);
    run_round(1, 1'b1, 1'b0);
    compare_modes(0, 1);
    run_round(2, 1'b0, 1'b1);
    run_round(3, 1'b1, 1'b1);
    compare_modes(2, 3);
    $display("%0d: release to first update credit, functional %0d and %0d edges, test %0d and %0d edges", edges,
             credit_latency[0], credit_latency[2], credit_latency[1], credit_latency[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

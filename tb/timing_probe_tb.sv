// Port timing probe
`timescale 1ns/1ps

// Probe the derivative's top when GRID_1K is defined
`ifdef GRID_1K
`define PROBE_DESIGN snook_cp_1k
`define PROBE_CORE dut.u_core
`define PROBE_GRID_Y_BITS 5
`else
`define PROBE_DESIGN snook_cp
`define PROBE_CORE dut
`define PROBE_GRID_Y_BITS 4
`endif

module timing_probe_tb;

  localparam integer GRID_Y_BITS = `PROBE_GRID_Y_BITS;
  localparam integer ROWS = 1 << GRID_Y_BITS;
  localparam integer VOXELS = 32 * ROWS * 16;
  localparam integer BUFFER_WORDS = (GRID_Y_BITS == 5) ? 1024 : 512;

  // Ring packets
  localparam [6:0] NODE = 7'h2C;
  localparam [7:0] REG_CONTROL = 8'h01;
  localparam [7:0] REG_STATUS = 8'h02;
  localparam [7:0] REG_PITCH = 8'h09;

  // Settings of the probe's frames
  localparam [15:0] BASE_X = 16'd100;
  localparam [15:0] BASE_Y = 16'd200;
  localparam [15:0] BASE_Z = 16'd300;
  localparam [23:0] THRESHOLD_PASS = 24'h000000;
  localparam [23:0] THRESHOLD_FAIL = 24'h7FFFFF;

  // Clocks and resets
  real period_ns = 8.7;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 11.3;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  // Design ports
  reg [31:0] det_tdata = 32'd0;
  reg det_tvalid = 1'b0;
  wire det_tready;
  wire [63:0] pnt_tdata;
  wire pnt_tvalid;
  wire pnt_tlast;
  reg pnt_tready = 1'b1;
  reg [143:0] pass_in = 144'd0;
  wire [143:0] pass_out;
  reg [7:0] ring_in = 8'd0;
  reg ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  wire [19:0] scan_out;

  `PROBE_DESIGN dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .pnt_tdata      (pnt_tdata),
    .pnt_tvalid     (pnt_tvalid),
    .pnt_tlast      (pnt_tlast),
    .pnt_tready     (pnt_tready),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Internal views, read only
  wire core_ready = `PROBE_CORE.core_ready;
  wire core_loaded = `PROBE_CORE.u_control_ring.core_loaded;
  wire geometry_pending = `PROBE_CORE.u_control_ring.geometry_pending;
  wire [7:0] core_pitch = `PROBE_CORE.u_control_ring.pitch;
  wire busy_seen = `PROBE_CORE.u_control_ring.busy_seen;
  wire ready_seen = `PROBE_CORE.u_control_ring.ready_seen;
  wire [1:0] frame_state = `PROBE_CORE.u_ingress.frame_state;

  // Results
  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("probe: MISS %s", message);
    end
  endtask

  // Random source
  reg [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic [31:0] next_random();
    reg [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    next_random = product[63:32];
  endfunction

  // Voxel choice draws from its own source, so that a frame's voxels do not
  // depend on how long the probes before it ran
  reg [63:0] choice_state = 64'd1;

  function automatic [31:0] next_choice();
    reg [63:0] product;
    choice_state = choice_state ^ (choice_state >> 12);
    choice_state = choice_state ^ (choice_state << 25);
    choice_state = choice_state ^ (choice_state >> 27);
    product = choice_state * 64'h2545_F491_4F6C_DD1D;
    next_choice = product[63:32];
  endfunction

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Core side: count edges, drive 0.3 of a period after each, sample at 0.8
  longint cycle = 0;
  integer offer_gap = 0;
  longint next_offer = 0;
  longint refused_cycles = 0;
  reg [31:0] det_queue[$];
  reg det_taken = 1'b0;
  longint words_taken = 0;
  longint marker_edge = 0;
  longint last_word_edge = 0;
  longint last_record_edge = 0;
  integer frames_received = 0;
  reg [63:0] records[$];
  reg [143:0] pass_history[0:7];

  // Reset release watch, in edges after rst_n rises
  longint release_edge = -1;
  longint ready_rise = -1;
  longint pass_rise = -1;
  longint core_ready_rise = -1;
  real core_ready_time = 0.0;
  reg pass_late = 1'b0;
  longint load_edge = -1;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Take the settings load as the core's copy of an offer
    if (release_edge >= 0 && load_edge < 0 && `PROBE_CORE.u_control_ring.u_copy_gate.enable === 1'b1)
      load_edge = cycle - release_edge;

    #(0.3 * period_ns);

    // Offer the next word
    if (det_tvalid && det_taken) begin
      det_tvalid = 1'b0;
      det_taken = 1'b0;
    end
    if (!det_tvalid && det_queue.size() > 0 && cycle >= next_offer) begin
      det_tdata = det_queue.pop_front();
      det_tvalid = 1'b1;
      next_offer = cycle + offer_gap;
    end
    pass_in = {next_random(), next_random(), next_random(), next_random(), next_random()};

    #(0.5 * period_ns);

    // Book transfers on the next edge
    pass_history[(cycle + 1) % 8] = pass_in;
    if (det_tvalid && det_tready !== 1'b1 && rst_n) refused_cycles = refused_cycles + 1;
    if (det_tvalid && det_tready === 1'b1 && rst_n) begin
      det_taken = 1'b1;
      words_taken = words_taken + 1;
      last_word_edge = cycle + 1;
      if (det_tdata[31]) marker_edge = cycle + 1;
    end
    if (pnt_tvalid === 1'b1 && pnt_tready && rst_n) begin
      records.push_back(pnt_tdata);
      if (pnt_tlast) begin
        last_record_edge = cycle + 1;
        frames_received = frames_received + 1;
      end
    end

    // Watch the outputs after a release
    if (release_edge >= 0) begin
      if (ready_rise < 0 && det_tready === 1'b1) ready_rise = cycle - release_edge;
      if (pass_rise < 0 && pass_out !== 144'd0) begin
        pass_rise = cycle - release_edge;
        pass_late = (pass_out === pass_history[(cycle - 1) % 8]);
      end
      if (core_ready_rise < 0 && core_ready === 1'b1) begin
        core_ready_rise = cycle - release_edge;
        core_ready_time = $realtime - 0.8 * period_ns;
      end
    end
  end

  task automatic clk_step(input integer count);
    repeat (count) @(posedge clk);
    #(0.3 * period_ns);
  endtask

  // Ring side
  longint ring_cycle = 0;
  longint status_ready_edge = -1;
  reg [31:0] busy_trace = 32'd0;
  longint busy_trace_from = -1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    // A read captured on this edge returns the values held before it
    if (busy_trace_from >= 0 && ring_cycle > busy_trace_from && ring_cycle <= busy_trace_from + 32)
      busy_trace[ring_cycle - busy_trace_from - 1] = busy_seen;
    if (core_ready_rise >= 0 && status_ready_edge < 0 && ready_seen === 1'b1)
      status_ready_edge = ring_cycle;
  end

  task automatic ring_to(input longint target);
    while (ring_cycle < target) begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  // Send one packet whose third byte is taken on edge capture
  task automatic ring_packet(input bit read, input [7:0] address, input [7:0] data,
                             input longint capture, output [7:0] value);
    if (ring_cycle > capture - 3) begin
      $display("probe: ring packet for edge %0d starts too late (edge %0d)", capture, ring_cycle);
      $finish;
    end
    ring_to(capture - 3);
    ring_in = {read, NODE};
    ring_in_frame = 1'b1;
    ring_to(capture - 2);
    ring_in = address;
    ring_in_frame = 1'b0;
    ring_to(capture - 1);
    ring_in = data;
    ring_to(capture);
    value = ring_out;
    ring_in = 8'd0;
  endtask

  task automatic ring_write(input [7:0] address, input [7:0] data);
    reg [7:0] unused;
    @(posedge ring_clk);
    #1;
    ring_packet(1'b0, address, data, ring_cycle + 3, unused);
  endtask

  task automatic ring_read(input [7:0] address, output [7:0] value);
    @(posedge ring_clk);
    #1;
    ring_packet(1'b1, address, 8'd0, ring_cycle + 3, value);
  endtask

  task automatic write_bytes(input [7:0] address, input integer count, input [31:0] value);
    integer index;
    for (index = 0; index < count; index = index + 1)
      ring_write(address + index[7:0], value[8*index +: 8]);
  endtask

  // Stage a whole set: the settings given, and the probe's geometry
  task automatic stage_set(input [23:0] threshold, input [7:0] pitch);
    write_bytes(8'h04, 1, 32'd1);
    write_bytes(8'h05, 1, 32'd0);
    write_bytes(8'h06, 3, {8'd0, threshold});
    write_bytes(8'h09, 1, {24'd0, pitch});
    write_bytes(8'h0A, 2, {16'd0, BASE_X});
    write_bytes(8'h0C, 2, {16'd0, BASE_Y});
    write_bytes(8'h0E, 2, {16'd0, BASE_Z});
    // Sensor at (0, 0, 527) voxels
    write_bytes(8'h10, 3, 32'd0);
    write_bytes(8'h13, 3, 32'd0);
    write_bytes(8'h16, 3, 32'd527 << 8);
    // dir0 (0, 0, -0.5), dirrow (0, 1/1024, 0), dircol (1/1024, 0, 0)
    write_bytes(8'h19, 2, 32'd0);
    write_bytes(8'h1B, 2, 32'd0);
    write_bytes(8'h1D, 2, 32'h8000);
    write_bytes(8'h1F, 2, 32'd0);
    write_bytes(8'h21, 2, 32'd64);
    write_bytes(8'h23, 2, 32'd0);
    write_bytes(8'h25, 2, 32'd64);
    write_bytes(8'h27, 2, 32'd0);
    write_bytes(8'h29, 2, 32'd0);
  endtask

  task automatic wait_busy_clear();
    reg [7:0] status;
    repeat (4) @(posedge ring_clk);
    status = 8'h01;
    while (status[0]) ring_read(REG_STATUS, status);
  endtask

  task automatic commit_and_wait();
    ring_write(REG_CONTROL, 8'h01);
    wait_busy_clear();
  endtask

  // With this geometry a word at row iy, column ix and range 1054 - 2 iz hits
  // voxel (ix, iy, iz): the range factor stays below 1 + 31/1024 on x and y.
  function automatic [31:0] voxel_word(input integer voxel);
    integer ix;
    integer iy;
    integer iz;
    ix = voxel % 32;
    iy = (voxel / 32) % ROWS;
    iz = voxel / (32 * ROWS);
    voxel_word = {1'b0, iy[5:0], ix[5:0], 7'd0, 12'(1024 + 2 * (15 - iz))};
  endfunction

  function automatic integer voxel_bank(input integer voxel);
    voxel_bank = ((voxel % 32) + ((voxel / 32) % ROWS) + voxel / (32 * ROWS)) % 4;
  endfunction

  function automatic [63:0] voxel_record(input integer voxel, input [7:0] pitch, input [15:0] hits);
    integer ix;
    integer iy;
    integer iz;
    ix = voxel % 32;
    iy = (voxel / 32) % ROWS;
    iz = voxel / (32 * ROWS);
    voxel_record = {hits, BASE_Z + 16'(iz * pitch), BASE_Y + 16'(iy * pitch), BASE_X + 16'(ix * pitch)};
  endfunction

  // Reset both domains, release the ring first and the core on a driven edge
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    clk_step(1);
    release_edge = -1;
    rst_n = 1'b1;
  endtask

  task automatic arm_release_watch();
    release_edge = cycle;
    words_taken = 0;
    ready_rise = -1;
    pass_rise = -1;
    core_ready_rise = -1;
    status_ready_edge = -1;
    load_edge = -1;
  endtask

  task automatic wait_core_ready();
    while (core_ready !== 1'b1) @(posedge clk);
    clk_step(4);
  endtask

  // Send one frame and wait for its last record
  task automatic run_frame(input integer word_count, input integer quiet_cycles);
    integer target;
    target = frames_received + 1;
    while (det_queue.size() > 0 || det_tvalid) @(posedge clk);
    clk_step(quiet_cycles);
    det_queue.push_back(32'h8000_0000);
    while (frames_received < target) @(posedge clk);
    clk_step(2);
  endtask

  // Item: reset release
  task automatic probe_release();
    integer index;
    reg [7:0] status;
    longint refused_edge;

    $display("probe: reset release and ingress buffer");
    reset_both();
    rst_n = 1'b0;
    for (index = 0; index < 3 * BUFFER_WORDS; index = index + 1) det_queue.push_back(voxel_word(index % VOXELS));
    clk_step(3);
    rst_n = 1'b1;
    arm_release_watch();

    // Nothing leaves the buffer: no set is committed, so the frame never starts
    while (det_tready !== 1'b0 || cycle - release_edge < 8) @(posedge clk);
    refused_edge = cycle - release_edge;
    clk_step(200);
    $display("FIGURE det_tready_rise_edge %0d", ready_rise);
    $display("FIGURE first_word_edge %0d", ready_rise + 1);
    $display("FIGURE pass_out_first_edge %0d carries_pass_in_two_late %0d", pass_rise, pass_late);
    $display("FIGURE words_before_refusal %0d (det_tready fell by edge %0d), %0d in the buffer and %0d read ahead",
             words_taken, refused_edge, `PROBE_CORE.u_ingress.u_buffer.fill,
             `PROBE_CORE.u_ingress.u_buffer.queue_count);
    check(ready_rise == 3, "det_tready rises at the third edge");
    check(pass_rise == 4 && pass_late, "pass_out carries pass_in from the fourth edge");

    wait_core_ready();
    while (status_ready_edge < 0) @(posedge ring_clk);
    $display("FIGURE core_ready_edge %0d", core_ready_rise);
    $display("FIGURE status_core_ready_ring_edges_after %0d", status_ready_count());
    ring_read(REG_STATUS, status);
    check(status[2] == 1'b1, "STATUS.core_ready reads 1 after the clear");
    det_queue.delete();
    det_tvalid = 1'b0;
    det_taken = 1'b0;
  endtask

  // Ring edges from the core's ready to the first edge whose read shows it
  function automatic integer status_ready_count();
    real edge_time;
    edge_time = ring_phase_ns + (status_ready_edge - 1) * ring_period_ns;
    status_ready_count = 0;
    while (edge_time > core_ready_time) begin
      status_ready_count = status_ready_count + 1;
      edge_time = edge_time - ring_period_ns;
    end
  endfunction

  // Bring the block to a committed, loaded set of pitch 5 and a ready core
  task automatic settle_set_a();
    reset_both();
    arm_release_watch();
    wait_core_ready();
    stage_set(THRESHOLD_PASS, 8'd5);
    commit_and_wait();
  endtask

  // Send one voxel twice and a marker, and return the frame's records
  task automatic probe_frame(input integer voxel, output [63:0] record, output integer count);
    integer first_record;
    first_record = records.size();
    det_queue.push_back(voxel_word(voxel));
    det_queue.push_back(voxel_word(voxel));
    run_frame(2, 400);
    count = records.size() - first_record;
    record = records[records.size() - 1];
  endtask

  // Item: a core reset with a set committed, a STATUS read and a commit
  task automatic probe_reset_commit(input integer read_k, input integer commit_k);
    longint fall_edge;
    reg [7:0] status;
    reg [7:0] unused;
    reg [63:0] record;
    integer count;
    bit taken;
    integer probe_voxel;
    reg [4:0] outputs_before;

    ring_write(REG_PITCH, 8'd9);
    @(posedge ring_clk);
    #1;
    fall_edge = ring_cycle + 6;
    status = 8'hFF;
    busy_trace = 32'd0;
    busy_trace_from = fall_edge;
    fork
      begin
        ring_to(fall_edge);
        #5;
        outputs_before = {det_tready, pnt_tvalid, pnt_tlast, |pnt_tdata, |pass_out};
        rst_n = 1'b0;
        #0.1;
        $display("FIGURE reset_fall outputs_before %b outputs_0.1ns_after %b", outputs_before,
                 {det_tready, pnt_tvalid, pnt_tlast, |pnt_tdata, |pass_out});
        check({det_tready, pnt_tvalid, pnt_tlast, |pnt_tdata, |pass_out} === 5'b0,
              "the outputs fall with rst_n, not on an edge of clk");
      end
      begin
        if (read_k > 0) ring_packet(1'b1, REG_STATUS, 8'd0, fall_edge + read_k, status);
        if (commit_k > 0) ring_packet(1'b0, REG_CONTROL, 8'h01, fall_edge + commit_k, unused);
      end
    join
    ring_to(fall_edge + 16);
    clk_step(1);
    rst_n = 1'b1;
    arm_release_watch();
    wait_core_ready();
    wait_busy_clear();
    taken = (core_pitch == 8'd9);

    // Frame 0 shows the set in use
    probe_voxel = 3 + 32 * 2 + 32 * ROWS * 1;
    probe_frame(probe_voxel, record, count);
    $display("FIGURE reset_commit read_edge %0d read_busy %0d commit_edge %0d commit_taken %0d frame0_record %h busy_by_edge %s",
             read_k, (read_k > 0) ? integer'(status[0]) : -1, commit_k, taken, record, trace_text(12));
    check(count == 1 && record == voxel_record(probe_voxel, taken ? 8'd9 : 8'd5, 16'd2),
          $sformatf("frame 0 after a reset uses the set in the core (record %h)", record));

    // Put set A back for the next trial
    ring_write(REG_PITCH, 8'd5);
    commit_and_wait();
    rst_n = 1'b0;
    clk_step(3);
    rst_n = 1'b1;
    arm_release_watch();
    wait_core_ready();
  endtask

  // STATUS.commit_busy as read on edges 1, 2, ... after the reset falls
  function automatic string trace_text(input integer count);
    integer index;
    trace_text = "";
    for (index = 0; index < count; index = index + 1)
      trace_text = {trace_text, busy_trace[index] ? "1" : "0"};
  endfunction

  // Item: how long STATUS.commit_busy stays 1 after the release
  task automatic probe_busy_end(input integer shift, input integer hold_edges = 12);
    longint fall_edge;
    real rise_time;
    real clear_time;

    @(posedge ring_clk);
    #1;
    fall_edge = ring_cycle + 1;
    ring_to(fall_edge);
    #5;
    rst_n = 1'b0;
    fork
      begin
        ring_to(fall_edge + hold_edges);
        clk_step(1 + shift);
        rst_n = 1'b1;
        rise_time = $realtime;
        arm_release_watch();
      end
      begin
        // The first edge after the reload on which a STATUS read returns commit_busy 0
        @(posedge ring_clk);
        while (busy_seen !== 1'b1) @(posedge ring_clk);
        while (busy_seen !== 1'b0) @(posedge ring_clk);
        clear_time = $realtime;
      end
    join
    $display("FIGURE busy_end hold_ring_edges %0d shift %0d load_edge %0d status_clear_cycles %0.1f",
             hold_edges, shift, load_edge, (clear_time - rise_time) / period_ns);
    wait_core_ready();
  endtask

  // Item: a ring reset while the core reloads after its own reset
  task automatic probe_ring_reset(input integer offset, input bit during_core_reset);
    longint fall_edge;
    reg [7:0] status;
    reg [63:0] record;
    integer count;
    bit had_set;
    integer probe_voxel;

    @(posedge ring_clk);
    #1;
    fall_edge = ring_cycle + 1;
    ring_to(fall_edge);
    #5;
    rst_n = 1'b0;
    if (during_core_reset) begin
      ring_to(fall_edge + 8);
      ring_rst_n = 1'b0;
      ring_to(fall_edge + 11);
      ring_rst_n = 1'b1;
      ring_to(fall_edge + 16);
      clk_step(1);
      rst_n = 1'b1;
      arm_release_watch();
    end else begin
      ring_to(fall_edge + 12);
      clk_step(1);
      rst_n = 1'b1;
      arm_release_watch();
      clk_step(offset);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
    end
    wait_core_ready();
    repeat (4) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    had_set = core_loaded;
    check((frame_state != 2'd0) == had_set, "after a ring reset in the reload frame 0 starts only where the set was taken");
    check(status[1] == 1'b0 && status[0] == 1'b0, "after the ring reset STATUS shows no commit and no busy");

    // Frame 0 runs on a taken set, and waits for a commit otherwise
    probe_voxel = 5 + 32 * 1 + 32 * ROWS * 2;
    det_queue.push_back(voxel_word(probe_voxel));
    det_queue.push_back(voxel_word(probe_voxel));
    det_queue.push_back(32'h8000_0000);
    count = frames_received;
    clk_step(3000);
    if (!had_set) begin
      check(frame_state == 2'd0 && frames_received == count && core_loaded == 1'b0,
            "without a set the frame waits in its start");
      stage_set(THRESHOLD_PASS, 8'd7);
      commit_and_wait();
    end
    while (frames_received == count) @(posedge clk);
    clk_step(50);
    record = records[records.size() - 1];
    $display("FIGURE ring_reset during_core_reset %0d offset_cycles %0d load_edge %0d core_had_set %0d status %02h frame0_record %h",
             during_core_reset, offset, load_edge, had_set, status, record);
    check(record == voxel_record(probe_voxel, had_set ? 8'd5 : 8'd7, 16'd2),
          $sformatf("frame 0 uses the set taken, or the next commit (record %h)", record));
  endtask

  // Item: with nothing committed, a commit during the core reset
  task automatic probe_commit_in_reset();
    reg [7:0] status;
    reg [63:0] record;
    integer count;
    integer probe_voxel;

    reset_both();
    arm_release_watch();
    wait_core_ready();
    rst_n = 1'b0;
    stage_set(THRESHOLD_PASS, 8'd11);
    ring_write(REG_CONTROL, 8'h01);
    repeat (4) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    clk_step(1);
    rst_n = 1'b1;
    arm_release_watch();
    wait_core_ready();
    probe_voxel = 7 + 32 * 3 + 32 * ROWS * 4;
    probe_frame(probe_voxel, record, count);
    $display("FIGURE commit_in_reset status_in_reset %02h load_edge %0d frame0_record %h", status, load_edge, record);
    check(count == 1 && record == voxel_record(probe_voxel, 8'd11, 16'd2), "a commit made during the reset is used by frame 0");
  endtask

  // Item: sweep length with voxels of two hits or more. At a threshold of 3
  // a voxel of two hits fails and one of three is a point.
  task automatic probe_sweep(input integer failing, input integer points, input integer single,
                             input integer only_bank = -1);
    integer order[];
    integer index;
    integer swap;
    integer other;
    integer hits;
    integer bank_failing[4];
    integer bank_points[4];
    integer first_record;
    integer voxel_count;
    reg [63:0] expected[$];
    integer matched;

    // Shuffle the grid
    choice_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(failing), 32'(points)};
    order = new[VOXELS];
    for (index = 0; index < VOXELS; index = index + 1) order[index] = index;
    for (index = VOXELS - 1; index > 0; index = index - 1) begin
      other = next_choice() % (index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    // Keep one bank's voxels at the front when asked
    if (only_bank >= 0) begin
      other = 0;
      for (index = 0; index < VOXELS; index = index + 1)
        if (voxel_bank(order[index]) == only_bank) begin
          swap = order[other];
          order[other] = order[index];
          order[index] = swap;
          other = other + 1;
        end
    end

    // Give the failing voxels two hits, the points three and the rest one
    for (index = 0; index < 4; index = index + 1) begin
      bank_failing[index] = 0;
      bank_points[index] = 0;
    end
    voxel_count = failing + points + single;
    for (index = 0; index < voxel_count; index = index + 1) begin
      hits = (index < failing) ? 2 : (index < failing + points) ? 3 : 1;
      if (hits == 2) bank_failing[voxel_bank(order[index])] = bank_failing[voxel_bank(order[index])] + 1;
      if (hits == 3) begin
        bank_points[voxel_bank(order[index])] = bank_points[voxel_bank(order[index])] + 1;
        expected.push_back(voxel_record(order[index], 8'd1, 16'd3));
      end
    end

    // Commit the frame's settings and geometry, then walk every word
    stage_set(24'd3, 8'd1);
    commit_and_wait();
    for (hits = 1; hits <= 3; hits = hits + 1)
      for (index = 0; index < voxel_count; index = index + 1)
        if (hits <= ((index < failing) ? 2 : (index < failing + points) ? 3 : 1))
          det_queue.push_back(voxel_word(order[index]));
    first_record = records.size();
    run_frame(0, 9 * BUFFER_WORDS + 2000);

    // Check the records against the chosen points
    matched = 0;
    for (index = first_record; index < records.size(); index = index + 1)
      for (other = 0; other < expected.size(); other = other + 1)
        if (records[index] == expected[other]) begin
          matched = matched + 1;
          expected.delete(other);
          break;
        end
    $display("FIGURE sweep failing %0d points %0d single %0d bank_failing %0d %0d %0d %0d bank_points %0d %0d %0d %0d records %0d cycles %0d",
             failing, points, single, bank_failing[0], bank_failing[1], bank_failing[2], bank_failing[3],
             bank_points[0], bank_points[1], bank_points[2], bank_points[3],
             records.size() - first_record, last_record_edge - marker_edge);
    check(expected.size() == 0 && matched == records.size() - first_record - ((points > 0) ? 0 : 1),
          "the sweep's records are the chosen points");
  endtask

  // Item: a stream of one-update detections across a frame end, one word
  // every gap cycles. At iz = 15 the walk toward the sensor leaves the grid
  // on its first step, so every detection makes its hit update alone.
  task automatic probe_rate(input integer gap, input integer failing = 0);
    integer index;
    integer frame;
    integer doubled;
    integer target;
    integer voxel;
    longint refused_before;

    stage_set(THRESHOLD_FAIL, 8'd1);
    commit_and_wait();
    while (frame_state == 2'd0) @(posedge clk);
    commit_and_wait();
    offer_gap = gap;
    refused_before = refused_cycles;
    target = frames_received + 2;
    // Keep the stream going through the first frame end's sweep and beyond it
    // Give the first frame's first failing voxels of bank 1 a second hit
    doubled = 0;
    for (frame = 0; frame < 2; frame = frame + 1) begin
      for (index = 0; index < ((frame == 0) ? 1 : 2 * BUFFER_WORDS / ROWS) * 31 * (ROWS - 1); index = index + 1) begin
        voxel = (1 + index % 31) + 32 * (1 + (index / 31) % (ROWS - 1)) + 32 * ROWS * 15;
        det_queue.push_back(voxel_word(voxel));
        if (frame == 0 && doubled < failing && voxel_bank(voxel) == 1) begin
          det_queue.push_back(voxel_word(voxel));
          doubled = doubled + 1;
        end
      end
      det_queue.push_back(32'h8000_0000);
    end
    while (frames_received < target - 1) @(posedge clk);
    $display("FIGURE rate gap %0d failing %0d sweep_cycles %0d refused_cycles_first_frame_end %0d", gap, failing,
             last_record_edge - marker_edge, refused_cycles - refused_before);
    while (frames_received < target) @(posedge clk);
    offer_gap = 0;
    clk_step(10);
  endtask

  // Item: the outputs when rst_n falls between two edges of clk, with a
  // record held on the point port and words being offered
  task automatic probe_reset_fall();
    reg [4:0] outputs_before;
    reg [4:0] outputs_after;

    stage_set(THRESHOLD_PASS, 8'd5);
    commit_and_wait();
    pnt_tready = 1'b0;
    det_queue.push_back(voxel_word(100));
    det_queue.push_back(voxel_word(100));
    det_queue.push_back(32'h8000_0000);
    while (pnt_tvalid !== 1'b1) @(posedge clk);
    for (int index = 0; index < 64; index = index + 1) det_queue.push_back(voxel_word(200));
    clk_step(5);
    #(0.25 * period_ns);
    outputs_before = {det_tready, pnt_tvalid, pnt_tlast, |pnt_tdata, |pass_out};
    rst_n = 1'b0;
    #0.1;
    outputs_after = {det_tready, pnt_tvalid, pnt_tlast, |pnt_tdata, |pass_out};
    $display("FIGURE reset_fall_held_record outputs_before %b outputs_0.1ns_after %b", outputs_before, outputs_after);
    check(outputs_before == 5'b11111 && outputs_after == 5'b00000,
          "det_tready, pnt_* and pass_out fall with rst_n between edges");
    det_queue.delete();
    clk_step(3);
    det_tvalid = 1'b0;
    det_taken = 1'b0;
    pnt_tready = 1'b1;
    rst_n = 1'b1;
    arm_release_watch();
    wait_core_ready();
    wait_busy_clear();
  endtask

  // Item: a second commit while records judged before the first wait
  task automatic probe_commit_hold();
    integer index;
    integer target;
    reg [7:0] status;
    real release_time;

    stage_set(24'd3, 8'd1);
    commit_and_wait();
    pnt_tready = 1'b0;
    target = frames_received + 1;
    for (index = 0; index < 3 * 700; index = index + 1) det_queue.push_back(voxel_word((index % 700) * 11 % VOXELS));
    det_queue.push_back(32'h8000_0000);
    while (det_queue.size() > 0 || det_tvalid) @(posedge clk);
    clk_step(9 * BUFFER_WORDS + 6000);

    // The first commit loads, and the records waiting now belong to the settings before it
    ring_write(REG_PITCH, 8'd2);
    commit_and_wait();
    ring_write(REG_PITCH, 8'd3);
    ring_write(REG_CONTROL, 8'h01);
    repeat (40) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    $display("FIGURE commit_hold busy_with_pnt_tready_low %0d", status[0]);
    check(status[0] == 1'b1, "a second commit waits while records judged before the first wait");

    // Release the output and time the end of the busy flag
    clk_step(1);
    pnt_tready = 1'b1;
    release_time = $realtime;
    @(posedge ring_clk);
    while (busy_seen !== 1'b0) @(posedge ring_clk);
    $display("FIGURE commit_hold busy_clear_cycles_after_pnt_tready %0.1f pitch_now %0d",
             ($realtime - release_time) / period_ns, core_pitch);
    check(core_pitch == 8'd3, "the held commit is taken once the records have left");
    while (frames_received < target) @(posedge clk);
    clk_step(10);
  endtask

  // Run the probes that the options ask for
  initial begin
    integer index;
    integer sizes[$];

    pnt_tready = 1'b1;
    if (!$test$plusargs("ring_only")) begin
      probe_release();
    end

    $display("probe: core reset with a set committed");
    settle_set_a();
    if (!$test$plusargs("ring_only")) begin
      for (index = 1; index <= 8; index = index + 1) probe_reset_commit(index, index + 3);
      for (index = 1; index <= 5; index = index + 1) probe_reset_commit(0, index);
    end
    for (index = 0; index < 8; index = index + 1) probe_busy_end(index);
    for (index = 0; index < 8; index = index + 1) probe_busy_end(index, index % 4);

    if (!$test$plusargs("ring_only")) begin
      $display("probe: ring reset in the reload");
      probe_ring_reset(0, 1'b1);
      for (index = 0; index <= 40; index = index + 4) begin
        settle_set_a();
        probe_ring_reset(index, 1'b0);
      end
      $display("probe: commit in a core reset with nothing committed");
      probe_commit_in_reset();
      probe_reset_fall();
    end

    if ($test$plusargs("sweep")) begin
      $display("probe: sweep lengths");
      settle_set_a();
      probe_sweep(0, 0, 0);
      probe_sweep(0, 0, 1000);
      if (GRID_Y_BITS == 5) sizes = '{293, 698, 1472};
      else sizes = '{290, 698, 1304};
      foreach (sizes[size_index]) probe_sweep(sizes[size_index], 0, 0);
      sizes = '{32, 182, 598};
      foreach (sizes[size_index]) probe_sweep(0, sizes[size_index], 0);

      // Such voxels in one bank alone
      sizes = '{4, 8, 12, 15, 16, 17, 24, 32};
      foreach (sizes[size_index]) probe_sweep(sizes[size_index], 0, 0, 1);
      sizes = '{2, 4, 6, 7, 8, 9, 12, 16};
      foreach (sizes[size_index]) probe_sweep(0, sizes[size_index], 0, 1);
      probe_sweep(8, 4, 0, 1);
      probe_sweep(4, 6, 0, 1);
      probe_sweep(10, 3, 100, 1);
      probe_commit_hold();
      probe_rate(3);
      probe_rate(4);
      probe_rate(4, 16);
      probe_rate(5);
    end

    $display("probe: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

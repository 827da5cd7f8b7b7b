// Ray engine walk testbench
`timescale 1ns/1ps

// Bench the derivative's engine, with 32 rows in y, under its own top when GRID_1K is defined
`ifdef GRID_1K
`define WALK_BENCH ray_engine_1k_walk_tb
`define WALK_GRID_Y_BITS 5
`else
`define WALK_BENCH ray_engine_walk_tb
`define WALK_GRID_Y_BITS 4
`endif

module `WALK_BENCH;

  // Grid and walk limits
  localparam integer GRID_Y_BITS = `WALK_GRID_Y_BITS;
  localparam integer ADDRESS_BITS = GRID_Y_BITS + 9;
  localparam integer GRID_X = 32;
  localparam integer GRID_Y = 1 << GRID_Y_BITS;
  localparam integer GRID_Z = 16;
  localparam integer PASS_LIMIT = 32;
  localparam integer STEP_CAP = 33;
  localparam integer SENSOR_LOW = -32768;
  localparam integer SENSOR_HIGH = 32767;

  // Largest product whose term after 32 steps, 65 times the product, fits in 37 bits
  localparam longint WIDE_PRODUCT = 64'd2114445438;

  // Run limits
  localparam integer CYCLE_LIMIT = 3000000;
  localparam integer QUIET_LIMIT = 3000;
  localparam integer DRAIN_LIMIT = 20000;
  localparam integer MAX_ERRORS = 10;

  // Ray kinds
  localparam integer KIND_NEAR = 0;
  localparam integer KIND_EDGE = 1;
  localparam integer KIND_FAR = 2;
  localparam integer KIND_EXTREME = 3;
  localparam integer KIND_TIE = 4;
  localparam integer KIND_FLAT = 5;
  localparam integer KIND_LONG = 6;
  localparam integer KIND_SHORT = 7;
  localparam integer KIND_WIDE = 8;
  localparam integer KINDS = 9;

  // Walk endings, then the six grid faces
  localparam integer END_STILL = 0;
  localparam integer END_SENSOR = 1;
  localparam integer END_LIMIT = 2;
  localparam integer END_FACE = 3;
  localparam integer ENDINGS = 9;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  // Ray offer
  logic        ray_offer;
  wire         ray_take;
  logic [ADDRESS_BITS-1:0] ray_voxel;
  logic [2:0]  ray_up;
  logic [17:0] ray_steps;
  logic [5:0]  ray_budget;
  logic [92:0] ray_product;
  wire         idle;

  // Update channel
  wire         upd_valid;
  wire         upd_hit;
  wire  [ADDRESS_BITS-1:0] upd_addr;
  logic        upd_accept;

  ray_engine #(
    .GRID_Y_BITS (GRID_Y_BITS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ray_offer   (ray_offer),
    .ray_take    (ray_take),
    .ray_voxel   (ray_voxel),
    .ray_up      (ray_up),
    .ray_steps   (ray_steps),
    .ray_budget  (ray_budget),
    .ray_product (ray_product),
    .idle        (idle),
    .upd_valid   (upd_valid),
    .upd_hit     (upd_hit),
    .upd_addr    (upd_addr),
    .upd_accept  (upd_accept)
  );

  // Run state
  integer seed;
  integer rays_per_phase;
  integer cycle;
  integer errors;
  string  phase_name;
  longint unsigned random_state;

  // Ray on offer and its planned updates, hit update first
  logic        offer_pending;
  integer      rays_made;
  integer      offer_number;
  logic [ADDRESS_BITS:0] planned [$];

  // Updates owed by the engine, oldest first
  logic [ADDRESS_BITS:0] owed [$];
  integer      owed_ray [$];
  integer      owed_index [$];

  // Handshake state
  logic        held;
  logic [ADDRESS_BITS:0] held_update;
  integer      last_progress;

  // Stimulus settings of the current phase
  integer rays_left;
  integer refuse_percent;
  integer refuse_low;
  integer refuse_high;
  integer refuse_hold;
  integer stall_per_mille;
  integer stall_longest;
  integer stall_left;
  integer gap_percent;
  integer gap_left;

  // Counts
  integer takes;
  integer busy_takes;
  integer accepted;
  integer phase_updates;
  integer phase_start;
  integer longest_stall;
  integer kind_count [KINDS];
  integer ending_count [ENDINGS];
  integer sign_count [27];
  integer tie_count [3];
  integer big_products;
  longint largest_term;

  // Draw from a 64-bit xorshift sequence, so that a run repeats for its seed
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic integer pick(input integer low, input integer high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return integer'(longint'(low) + longint'(next_random() % span));
  endfunction

  function automatic integer clip(input integer value, input integer low, input integer high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // Map a voxel to its bank, lane and word address
  function automatic logic [ADDRESS_BITS-1:0] address_of(input integer ix, input integer iy, input integer iz);
    logic [1:0] bank;
    bank = 2'((ix + iy + iz) % 4);
    return {bank, iz[1:0], ix[4:2], iy[GRID_Y_BITS-1:0], iz[3:2]};
  endfunction

  function automatic logic inside_grid(input integer ix, input integer iy, input integer iz);
    return ix >= 0 && ix < GRID_X && iy >= 0 && iy < GRID_Y && iz >= 0 && iz < GRID_Z;
  endfunction

  function automatic string describe(input logic [ADDRESS_BITS:0] update);
    return $sformatf("%s %04h (bank %0d lane %0d word %0d)", update[ADDRESS_BITS] ? "hit" : "pass",
                     update[ADDRESS_BITS-1:0], update[ADDRESS_BITS-1 -: 2], update[ADDRESS_BITS-3 -: 2],
                     update[ADDRESS_BITS-5:0]);
  endfunction

  // Report a failed check
  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d, phase %s: %s", cycle, phase_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic abort(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d, phase %s: %s", cycle, phase_name, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Plan the walk by the interface's rule
  // Each step goes to the axis with steps left and the least (2n + 1) * P,
  // ties to x, then y. The walk ends on the sensor voxel or outside the grid
  // without an update, or after the 32nd pass-through update.
  task automatic plan_walk(input integer hit [3], input integer direction [3], input integer distance [3],
                           input longint weight [3]);
    integer voxel [3];
    integer taken [3];
    integer axis;
    integer best;
    integer ending;
    integer updates;
    longint term;
    longint best_term;
    logic   done;

    planned.delete();
    planned.push_back({1'b1, address_of(hit[0], hit[1], hit[2])});
    voxel = hit;
    taken = '{0, 0, 0};
    updates = 0;
    ending = END_LIMIT;
    done = 1'b0;
    sign_count[(direction[0] + 1) + 3 * (direction[1] + 1) + 9 * (direction[2] + 1)]++;

    while (!done && updates < PASS_LIMIT) begin
      // Pick the least term
      best = -1;
      best_term = 0;
      for (axis = 0; axis < 3; axis++) begin
        if (taken[axis] < distance[axis]) begin
          term = longint'(2 * taken[axis] + 1) * weight[axis];
          if (best < 0 || term < best_term) begin
            best = axis;
            best_term = term;
          end else if (term == best_term) begin
            tie_count[best + axis - 1]++;
          end
        end
      end

      if (best < 0) begin
        ending = END_STILL;
        done = 1'b1;
      end else begin
        // Step and look where the walk is
        if (best_term > largest_term)
          largest_term = best_term;
        taken[best]++;
        voxel[best] += direction[best];
        if (taken[0] == distance[0] && taken[1] == distance[1] && taken[2] == distance[2]) begin
          ending = END_SENSOR;
          done = 1'b1;
        end else if (!inside_grid(voxel[0], voxel[1], voxel[2])) begin
          ending = END_FACE + 2 * best + (direction[best] > 0);
          done = 1'b1;
        end else begin
          planned.push_back({1'b0, address_of(voxel[0], voxel[1], voxel[2])});
          updates++;
        end
      end
    end
    ending_count[ending]++;
  endtask

  // Put a ray on offer as ingress forms it
  task automatic drive_ray(input integer hit [3], input integer distance [3], input logic [2:0] up,
                           input longint product [3]);
    integer axis;
    integer total;
    integer steps [3];

    total = 0;
    for (axis = 0; axis < 3; axis++) begin
      steps[axis] = (distance[axis] > STEP_CAP) ? STEP_CAP : distance[axis];
      total += steps[axis];
    end
    ray_voxel <= {4'(hit[2]), GRID_Y_BITS'(hit[1]), 5'(hit[0])};
    ray_up <= up;
    ray_steps <= {6'(steps[2]), 6'(steps[1]), 6'(steps[0])};
    ray_budget <= (total == 0) ? 6'd0 : ((total > PASS_LIMIT) ? 6'd32 : 6'(total - 1));
    ray_product <= {31'(product[2]), 31'(product[1]), 31'(product[0])};
    ray_offer <= 1'b1;
    if (product[0] >= 64'd1073741824 || product[1] >= 64'd1073741824 || product[2] >= 64'd1073741824)
      big_products++;
  endtask

  // Offer a ray from a hit voxel toward a sensor voxel
  // Ingress enters an axis that never steps into the products as 1, and the
  // model takes P from the stepping axes alone, as the interface states it.
  task automatic offer_sensor_ray(input integer hit [3], input integer sensor [3]);
    integer axis;
    integer other;
    integer distance [3];
    integer direction [3];
    integer operand [3];
    logic [2:0] up;
    longint weight [3];
    longint product [3];

    for (axis = 0; axis < 3; axis++) begin
      distance[axis] = (sensor[axis] >= hit[axis]) ? sensor[axis] - hit[axis] : hit[axis] - sensor[axis];
      direction[axis] = (sensor[axis] > hit[axis]) ? 1 : ((sensor[axis] < hit[axis]) ? -1 : 0);
      up[axis] = sensor[axis] >= hit[axis];
      operand[axis] = (distance[axis] == 0) ? 1 : distance[axis];
    end
    for (axis = 0; axis < 3; axis++) begin
      weight[axis] = 1;
      product[axis] = 1;
      for (other = 0; other < 3; other++) begin
        if (other != axis) begin
          product[axis] *= operand[other];
          if (distance[other] > 0)
            weight[axis] *= distance[other];
        end
      end
    end
    plan_walk(hit, direction, distance, weight);
    drive_ray(hit, distance, up, product);
  endtask

  // Offer a ray with free products, up to the width the terms allow
  // No detection gives such products, but the engine compares whatever it is
  // given, so this reaches the top bits of the 37-bit terms.
  task automatic offer_wide_ray(input integer hit [3]);
    integer axis;
    integer distance [3];
    integer direction [3];
    logic [2:0] up;
    longint product [3];
    longint top;

    top = WIDE_PRODUCT - longint'(pick(0, 1 << 20));
    for (axis = 0; axis < 3; axis++) begin
      distance[axis] = (pick(0, 4) == 0) ? 0 : pick(1, STEP_CAP);
      direction[axis] = (distance[axis] == 0) ? 0 : ((pick(0, 1) == 1) ? 1 : -1);
      up[axis] = (distance[axis] == 0) ? 1'(pick(0, 1)) : (direction[axis] > 0);
      case (pick(0, 3))
        0: product[axis] = top;
        1: product[axis] = WIDE_PRODUCT - longint'(pick(0, 1 << 24));
        2: product[axis] = 1 + longint'(next_random() % WIDE_PRODUCT);
        default: product[axis] = longint'(pick(1, 1 << 16)) * longint'(pick(1, 1 << 15));
      endcase
    end
    plan_walk(hit, direction, distance, product);
    drive_ray(hit, distance, up, product);
  endtask

  // Draw a ray of one kind
  task automatic offer_ray(input integer kind);
    integer hit [3];
    integer sensor [3];
    integer size [3];
    integer axis;
    integer side;
    integer base;
    integer steep;

    size = '{GRID_X, GRID_Y, GRID_Z};
    for (axis = 0; axis < 3; axis++)
      hit[axis] = pick(0, size[axis] - 1);
    kind_count[kind]++;

    case (kind)
      // Sensor a few voxels away, in the grid or just outside it
      KIND_NEAR: begin
        for (axis = 0; axis < 3; axis++)
          sensor[axis] = hit[axis] + pick(-6, 6);
      end

      // Hit next to one face and the sensor beyond it
      KIND_EDGE: begin
        for (axis = 0; axis < 3; axis++)
          sensor[axis] = hit[axis] + pick(-10, 10);
        axis = pick(0, 2);
        side = pick(0, 1);
        hit[axis] = side ? size[axis] - 1 - pick(0, 2) : pick(0, 2);
        if (pick(0, 3) == 0)
          sensor[axis] = side ? pick(size[axis], SENSOR_HIGH) : pick(SENSOR_LOW, -1);
        else
          sensor[axis] = side ? size[axis] + pick(0, 40) : -1 - pick(0, 40);
      end

      // Sensor anywhere, some axes level with the hit
      KIND_FAR: begin
        for (axis = 0; axis < 3; axis++)
          sensor[axis] = (pick(0, 4) == 0) ? hit[axis] : pick(SENSOR_LOW, SENSOR_HIGH);
      end

      // Sensor at the far corners, for products near 2^30
      KIND_EXTREME: begin
        for (axis = 0; axis < 3; axis++)
          sensor[axis] = pick(0, 1) ? SENSOR_HIGH - pick(0, 3) : SENSOR_LOW + pick(0, 3);
        if (pick(0, 3) == 0) begin
          axis = pick(0, 2);
          sensor[axis] = hit[axis];
        end
      end

      // Distances in odd ratios, so that terms meet exactly
      KIND_TIE: begin
        base = pick(0, 1) ? pick(1, 4) : pick(1, 4000);
        for (axis = 0; axis < 3; axis++) begin
          case (pick(0, 5))
            0, 1: steep = 1;
            2: steep = 3;
            3: steep = 5;
            4: steep = 7;
            default: steep = 0;
          endcase
          sensor[axis] = hit[axis] + (pick(0, 1) ? 1 : -1) * steep * base;
        end
      end

      // One or two axes level with the hit
      KIND_FLAT: begin
        for (axis = 0; axis < 3; axis++)
          sensor[axis] = pick(0, 1) ? hit[axis] + pick(-12, 12) : pick(SENSOR_LOW, SENSOR_HIGH);
        axis = pick(0, 2);
        sensor[axis] = hit[axis];
        if (pick(0, 1)) begin
          axis = (axis + pick(1, 2)) % 3;
          sensor[axis] = hit[axis];
        end
      end

      // Mostly along x from one end, so that the walk can reach 32 updates
      KIND_LONG: begin
        side = pick(0, 1);
        hit[0] = side ? GRID_X - 1 - pick(0, 3) : pick(0, 3);
        hit[1] = pick(5, 10);
        hit[2] = pick(5, 10);
        base = pick(40, 32000);
        sensor[0] = hit[0] + (side ? -base : base);
        sensor[1] = hit[1] + pick(-base / 4, base / 4);
        sensor[2] = hit[2] + pick(-base / 4, base / 4);
      end

      // Sensor on the hit voxel or a step or two from it
      KIND_SHORT: begin
        sensor = hit;
        for (side = pick(0, 3); side > 0; side--) begin
          axis = pick(0, 2);
          sensor[axis] += pick(0, 1) ? 1 : -1;
        end
      end

      default: begin
        offer_wide_ray(hit);
        return;
      end
    endcase

    for (axis = 0; axis < 3; axis++)
      sensor[axis] = clip(sensor[axis], SENSOR_LOW, SENSOR_HIGH);
    offer_sensor_ray(hit, sensor);
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Engine's neighbours, at the falling edge
  // The crossbar accepts only a valid update, and ingress holds a ray on
  // offer until it is taken. Ray inputs carry junk while no ray is offered.
  always @(negedge clk) begin : drive
    if (!rst_n) begin
      ray_offer <= 1'b0;
      upd_accept <= 1'b0;
    end else begin
      // Refuse updates at the phase's rate, with long stalls
      if (refuse_hold > 0 && cycle % refuse_hold == 0)
        refuse_percent = pick(refuse_low, refuse_high);
      if (stall_left > 0) begin
        stall_left--;
        upd_accept <= 1'b0;
      end else begin
        if (pick(0, 999) < stall_per_mille) begin
          stall_left = pick(stall_longest / 4, stall_longest);
          if (stall_left > longest_stall)
            longest_stall = stall_left;
        end
        upd_accept <= upd_valid && pick(0, 99) >= refuse_percent && stall_left == 0;
      end

      // Offer the next ray, back to back or after a gap
      if (!offer_pending) begin
        if (gap_left > 0 || rays_left == 0) begin
          gap_left = (gap_left > 0) ? gap_left - 1 : 0;
          ray_offer <= 1'b0;
          ray_voxel <= ADDRESS_BITS'(next_random());
          ray_up <= 3'(next_random());
          ray_steps <= 18'(next_random());
          ray_budget <= 6'(next_random());
          ray_product <= {29'(next_random()), 64'(next_random())};
        end else begin
          offer_ray(pick(0, KINDS - 1));
          offer_pending = 1'b1;
          offer_number = rays_made;
          rays_made++;
          rays_left--;
          if (pick(0, 99) < gap_percent)
            gap_left = pick(0, 1) ? pick(1, 3) : pick(4, 60);
        end
      end
    end
  end

  // Check the engine at the rising edge, on the values the edge acts on
  always @(posedge clk) begin : check
    integer index;
    logic [ADDRESS_BITS:0] seen;

    cycle++;
    if (cycle >= CYCLE_LIMIT)
      abort($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));

    if (!rst_n) begin
      held = 1'b0;
      last_progress = cycle;
    end else begin
      // Catch unknowns
      if ($isunknown({ray_take, idle, upd_valid}))
        fail("unknown value on ray_take, idle or upd_valid");
      else if (upd_valid && $isunknown({upd_hit, upd_addr}))
        fail("unknown value on upd_hit or upd_addr with upd_valid");

      // Hold a refused update
      seen = {upd_hit, upd_addr};
      if (held && (!upd_valid || seen != held_update))
        fail($sformatf("refused update %s %s before it was accepted", describe(held_update),
                       upd_valid ? $sformatf("changed to %s", describe(seen)) : "was withdrawn"));

      // Stay busy while updates are owed
      if (idle !== (owed.size() == 0))
        fail($sformatf("idle is %b with %0d updates owed", idle, owed.size()));

      // Take only an offered ray, and owe its updates from this edge
      if (ray_take && !ray_offer)
        fail("ray_take without ray_offer");
      if (ray_take && ray_offer) begin
        if (!offer_pending)
          fail("ray taken twice");
        if (owed.size() != 0)
          busy_takes++;
        for (index = 0; index < planned.size(); index++) begin
          owed.push_back(planned[index]);
          owed_ray.push_back(offer_number);
          owed_index.push_back(index);
        end
        offer_pending = 1'b0;
        takes++;
        last_progress = cycle;
      end

      // Compare every accepted update with the next owed one
      if (upd_valid && upd_accept) begin
        if (owed.size() == 0) begin
          fail($sformatf("update %s with none owed", describe(seen)));
        end else begin
          if (seen != owed[0])
            fail($sformatf("ray %0d update %0d: expected %s, seen %s", owed_ray[0], owed_index[0],
                           describe(owed[0]), describe(seen)));
          void'(owed.pop_front());
          void'(owed_ray.pop_front());
          void'(owed_index.pop_front());
        end
        accepted++;
        phase_updates++;
        last_progress = cycle;
      end
      held = upd_valid && !upd_accept;
      held_update = seen;

      // Watch for a walk that stops
      if ((owed.size() != 0 || offer_pending) && cycle - last_progress > QUIET_LIMIT)
        abort($sformatf("no take and no update for %0d cycles, %0d updates owed", QUIET_LIMIT, owed.size()));
    end
  end

  // Test steps
  task automatic run_phase(input string name, input integer low, input integer high, input integer hold,
                           input integer stalls, input integer longest, input integer gaps);
    phase_name = name;
    refuse_low = low;
    refuse_high = high;
    refuse_percent = low;
    refuse_hold = hold;
    stall_per_mille = stalls;
    stall_longest = longest;
    gap_percent = gaps;
    phase_updates = 0;
    phase_start = cycle;
    rays_left = rays_per_phase;
    $display("%0d: phase %s, refusal %0d to %0d%%, stalls %0d per mille up to %0d cycles, gaps after %0d%% of rays",
             cycle, name, low, high, stalls, longest, gaps);
    while (rays_left > 0 || offer_pending)
      @(negedge clk);
  endtask

  task automatic drain;
    integer waited;
    waited = 0;
    while (owed.size() != 0 || !idle) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        abort($sformatf("engine still busy %0d cycles after its last ray, %0d updates owed", DRAIN_LIMIT, owed.size()));
    end
    $display("%0d: phase %s done, %0d updates in %0d cycles", cycle, phase_name, phase_updates, cycle - phase_start);

    // Allow two cycles between rays when every update is accepted at once
    if (phase_name == "open" && cycle - phase_start > phase_updates + 2 * rays_per_phase + 10)
      fail($sformatf("%0d rays took %0d cycles for %0d updates", rays_per_phase, cycle - phase_start, phase_updates));
  endtask

  // Reset the engine in the middle of a walk
  // Ingress is reset with it, so the ray on offer and every owed update go.
  task automatic reset_in_walk;
    while (owed.size() < 6) begin
      if (rays_left == 0 && !offer_pending)
        rays_left = 1;
      @(negedge clk);
    end
    $display("%0d: reset with %0d updates owed", cycle, owed.size());
    rst_n = 1'b0;
    offer_pending = 1'b0;
    owed.delete();
    owed_ray.delete();
    owed_index.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Check what the walks reached
  task automatic check_reach;
    integer index;
    for (index = 0; index < 27; index++)
      if (sign_count[index] == 0)
        fail($sformatf("no walk with direction signs %0d, %0d, %0d", index % 3 - 1, (index / 3) % 3 - 1, index / 9 - 1));
    for (index = 0; index < ENDINGS; index++)
      if (ending_count[index] == 0)
        fail($sformatf("no walk with ending %0d", index));
    for (index = 0; index < 3; index++)
      if (tie_count[index] == 0)
        fail($sformatf("no tie between axes %s", index == 0 ? "x and y" : (index == 1 ? "x and z" : "y and z")));
    if (busy_takes == 0)
      fail("no ray was taken while updates were still owed");
    if (big_products == 0)
      fail("no product reached 2^30");
    if (largest_term < 64'h10_0000_0000)
      fail($sformatf("largest stepped term %0d stays under 2^36", largest_term));
  endtask

  initial begin : main
    integer index;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rays=%d", rays_per_phase))
      rays_per_phase = 500;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    for (index = 0; index < 8; index++)
      void'(next_random());

    cycle = 0;
    errors = 0;
    phase_name = "reset";
    offer_pending = 1'b0;
    rays_made = 0;
    offer_number = 0;
    held = 1'b0;
    last_progress = 0;
    rays_left = 0;
    refuse_percent = 0;
    refuse_low = 0;
    refuse_high = 0;
    refuse_hold = 0;
    stall_per_mille = 0;
    stall_longest = 0;
    stall_left = 0;
    gap_percent = 0;
    gap_left = 0;
    takes = 0;
    busy_takes = 0;
    accepted = 0;
    longest_stall = 0;
    big_products = 0;
    largest_term = 0;
    for (index = 0; index < KINDS; index++)
      kind_count[index] = 0;
    for (index = 0; index < ENDINGS; index++)
      ending_count[index] = 0;
    for (index = 0; index < 27; index++)
      sign_count[index] = 0;
    for (index = 0; index < 3; index++)
      tie_count[index] = 0;

    ray_offer = 1'b0;
    ray_voxel = {ADDRESS_BITS{1'b0}};
    ray_up = 3'd0;
    ray_steps = 18'd0;
    ray_budget = 6'd0;
    ray_product = 93'd0;
    upd_accept = 1'b0;
    $display("ray_engine walk run, grid 32 x %0d x 16, seed %0d, %0d rays per phase, clock %0.3f ns", GRID_Y, seed,
             rays_per_phase, period_ns);

    // Reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Walk under rising backpressure
    run_phase("open", 0, 0, 0, 0, 0, 0);
    drain;
    run_phase("light", 5, 30, 0, 0, 0, 20);
    drain;
    run_phase("half", 50, 50, 0, 2, 40, 10);
    drain;
    run_phase("heavy", 80, 95, 0, 3, 200, 10);
    drain;
    run_phase("stall", 95, 95, 0, 2, 600, 0);
    drain;
    run_phase("mixed", 0, 95, 37, 3, 400, 30);
    reset_in_walk;
    run_phase("after reset", 0, 95, 23, 3, 300, 15);
    drain;

    // Expect nothing more
    rays_left = 0;
    refuse_low = 0;
    refuse_high = 0;
    refuse_percent = 0;
    stall_per_mille = 0;
    repeat (100) @(negedge clk);
    if (owed.size() != 0 || !idle)
      fail("engine busy with no ray offered");

    check_reach;
    $display("%0d rays taken, %0d while updates were owed, %0d updates accepted, longest stall %0d cycles", takes,
             busy_takes, accepted, longest_stall);
    $display("endings: %0d still, %0d on the sensor, %0d at 32 updates, faces -x %0d +x %0d -y %0d +y %0d -z %0d +z %0d",
             ending_count[0], ending_count[1], ending_count[2], ending_count[3], ending_count[4], ending_count[5],
             ending_count[6], ending_count[7], ending_count[8]);
    $display("ties x=y %0d, x=z %0d, y=z %0d; %0d rays with a product of 2^30 or more; largest stepped term %0d",
             tie_count[0], tie_count[1], tie_count[2], big_products, largest_term);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Orders RFFE and learning refresh builds and arms the bank swap for the effective sample.
module dpd_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rffe_valid,
  input  logic [2:0]  rffe_state,
  input  logic [15:0] rffe_sample,
  input  logic        refresh_req,
  input  logic [2:0]  refresh_state,
  output logic        build_start,
  output logic [2:0]  build_state,
  input  logic        build_done,
  output logic        swap_arm,
  output logic [15:0] swap_sample,
  output logic        swap_now,
  input  logic        swap_done,
  input  logic [15:0] addr_count,
  output logic [2:0]  current_state,      // state of the latest message
  output logic [2:0]  active_state,       // state of the tables in use
  output logic        state_change,       // pulse when an RFFE swap took effect
  output logic        swap_pending,
  output logic        ev_overrun,
  output logic        ev_late,
  output logic        ev_build_done,
  output logic        refresh_swap_done
);

  // INPUT REGISTERS
  logic        message_valid;
  logic [2:0]  message_state;
  logic [15:0] message_sample;
  logic        refresh_valid;
  logic [2:0]  refresh_state_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_state <= '0;
      message_sample <= '0;
      refresh_valid <= 1'b0;
      refresh_state_hold <= '0;
    end else begin
      message_valid <= rffe_valid;
      message_state <= rffe_state;
      message_sample <= rffe_sample;
      refresh_valid <= refresh_req;
      refresh_state_hold <= refresh_state;
    end
  end

  // STATE
  logic        building;
  logic        build_refresh;
  logic [2:0]  build_state_hold;
  logic [15:0] build_sample;
  logic        swapping;
  logic        swap_refresh;
  logic [2:0]  swap_state;
  logic        slot_valid;
  logic [2:0]  slot_state;
  logic [15:0] slot_sample;

  // START DECISION
  // A message starts at once unless an RFFE build or a swap is under way, and it abandons a refresh
  // build. A refresh starts only when nothing of the RFFE side is running or waiting.
  logic        rffe_busy;
  logic        start_message;
  logic        start_slot;
  logic        start_refresh;
  logic        finish;
  logic        late;

  assign rffe_busy = (building && !build_refresh) || swapping;
  assign start_message = message_valid && !rffe_busy;
  assign start_slot = !message_valid && slot_valid && !rffe_busy;
  assign start_refresh = !message_valid && !slot_valid && !rffe_busy && refresh_valid
                         && (refresh_state_hold == current_state);

  assign build_start = start_message || start_slot || start_refresh;

  always_comb begin
    if (start_message)
      build_state = message_state;
    else if (start_slot)
      build_state = slot_state;
    else
      build_state = refresh_state_hold;
  end

  // The swap is on time only if sample N-1 has not yet reached the address stage when swap_arm
  // rises a cycle later, because N-1 reads both banks for the cross-term of N. So the passed
  // window (addr_count - (N - 1)) is counted from N-1 and is late in [1, 4096].
  assign finish = build_done && building && !build_start;

  // LATE PRECOMPUTE
  // addr_count comes from the actuator and is registered here first. The window test is made a
  // cycle ahead from that copy (two cycles old when the test is used) and the coming build
  // sample, for each of the three counts that addr_count can have advanced since. It moves by at
  // most one per cycle and restarts at zero with the same reset, so its two low bits tell which
  // outcome holds. This keeps the subtract off the swap registers and the actuator wires.
  logic [15:0] count_seen;                // addr_count of the previous cycle
  logic [1:0]  count_older;               // low bits of addr_count two cycles back
  logic [15:0] sample_next;
  logic [15:0] distance;                  // count_seen - N
  logic        unused_carry;
  logic        window_low;
  logic [2:0]  late_after;                // late if addr_count advanced by 0, 1, 2
  logic [1:0]  advance;

  assign sample_next = !build_start ? build_sample : (start_message ? message_sample : slot_sample);

  dpd_prefix_add #(.WIDTH(16)) u_distance (
    .a         (count_seen),
    .b         (~sample_next),
    .carry_in  (1'b1),
    .sum       (distance),
    .carry_out (unused_carry)
  );

  assign window_low = (distance[15:12] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_seen <= '0;
      count_older <= '0;
      late_after <= '0;
    end else begin
      count_seen <= addr_count;
      count_older <= count_seen[1:0];
      late_after[0] <= window_low;
      late_after[1] <= (distance == 16'hffff) || (window_low && (distance[11:0] != 12'hfff));
      late_after[2] <= (distance[15:1] == 15'h7fff) || (window_low && (distance[11:1] != 11'h7ff));
    end
  end

  assign advance = addr_count[1:0] - count_older;
  assign late = (advance == 2'd2) ? late_after[2] : ((advance == 2'd1) ? late_after[1] : late_after[0]);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      build_refresh <= 1'b0;
      build_state_hold <= '0;
      build_sample <= '0;
      swapping <= 1'b0;
      swap_refresh <= 1'b0;
      swap_state <= '0;
      swap_arm <= 1'b0;
      swap_sample <= '0;
      swap_now <= 1'b0;
      slot_valid <= 1'b0;
      slot_state <= '0;
      slot_sample <= '0;
      current_state <= '0;
      active_state <= '0;
      state_change <= 1'b0;
      ev_overrun <= 1'b0;
      ev_late <= 1'b0;
      ev_build_done <= 1'b0;
      refresh_swap_done <= 1'b0;
    end else begin
      swap_now <= 1'b0;
      state_change <= 1'b0;
      ev_overrun <= 1'b0;
      ev_late <= 1'b0;
      ev_build_done <= 1'b0;
      refresh_swap_done <= 1'b0;

      // Messages
      if (message_valid)
        current_state <= message_state;

      if (message_valid && rffe_busy) begin
        slot_valid <= 1'b1;
        slot_state <= message_state;
        slot_sample <= message_sample;
        ev_overrun <= slot_valid;
      end else if (start_message) begin
        slot_valid <= 1'b0;
        ev_overrun <= slot_valid;
      end else if (start_slot) begin
        slot_valid <= 1'b0;
      end

      // Builds
      if (build_start) begin
        building <= 1'b1;
        build_refresh <= start_refresh;
        build_state_hold <= build_state;
        build_sample <= start_message ? message_sample : slot_sample;
      end else if (finish) begin
        building <= 1'b0;
        ev_build_done <= 1'b1;
        swapping <= 1'b1;
        swap_refresh <= build_refresh;
        swap_state <= build_state_hold;
        if (build_refresh) begin
          swap_now <= 1'b1;
        end else if (late) begin
          swap_now <= 1'b1;
          ev_late <= 1'b1;
        end else begin
          swap_arm <= 1'b1;
          swap_sample <= build_sample;
        end
      end

      // Swaps
      if (swapping && swap_done) begin
        swapping <= 1'b0;
        swap_arm <= 1'b0;
        if (swap_refresh) begin
          refresh_swap_done <= 1'b1;
        end else begin
          state_change <= 1'b1;
          active_state <= swap_state;
        end
      end
    end
  end

  assign swap_pending = swapping;

endmodule

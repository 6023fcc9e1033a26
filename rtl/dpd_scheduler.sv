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

  // WAITING QUEUE
  // Entry 0 is the older message. A message that finds both entries full replaces entry 1.
  logic [1:0]  wait_valid;
  logic [2:0]  wait_state [2];
  logic [15:0] wait_sample [2];

  // START DECISION
  // Waiting messages go first, in arrival order, once the previous swap has taken effect. A message
  // abandons a refresh build, and a refresh starts only when nothing of the RFFE side runs or waits.
  logic rffe_busy;
  logic start_queue;
  logic start_message;
  logic start_refresh;
  logic push;
  logic kept_first;                     // entry 0 valid after this cycle's start
  logic kept_second;
  logic finish;
  logic finish_message;
  logic late;

  assign rffe_busy = (building && !build_refresh) || swapping;
  assign start_queue = !rffe_busy && wait_valid[0];
  assign start_message = !rffe_busy && !wait_valid[0] && message_valid;
  assign start_refresh = !rffe_busy && !wait_valid[0] && !message_valid && refresh_valid
                         && (refresh_state_hold == current_state);

  assign build_start = start_queue || start_message || start_refresh;

  always_comb begin
    if (start_queue)
      build_state = wait_state[0];
    else if (start_message)
      build_state = message_state;
    else
      build_state = refresh_state_hold;
  end

  assign push = message_valid && !start_message;
  assign kept_first = start_queue ? wait_valid[1] : wait_valid[0];
  assign kept_second = !start_queue && wait_valid[1];

  // Only a refresh build can be restarted, so the swap fields of a message build load without
  // waiting for the start decision.
  assign finish = build_done && building && !build_start;
  assign finish_message = build_done && building && !build_refresh;

  // LATE WINDOW
  // The swap is late when (addr_count - N) mod 2^16 lies in 0 to 4,095 in the cycle of build_done,
  // because sample N-1 has then passed the address stage before swap_arm can reach the banks. The
  // difference is registered from build_sample, which holds still for the whole build, and the window
  // is registered for each count that addr_count can reach two cycles later. At build_done the change
  // in the count's low bits picks one of them, so only a 2-bit subtract and a multiplexer are left in
  // front of the swap registers.
  logic [15:0] distance_next;
  logic [15:0] distance;                // addr_count - N of the previous cycle
  logic        unused_carry;
  logic [1:0]  count_seen;              // low bits of addr_count one cycle back
  logic [1:0]  count_older;             // and two cycles back
  logic [2:0]  late_after;              // late if addr_count has advanced by 0, 1, 2 since
  logic        window_low;
  logic [1:0]  advance;

  dpd_prefix_add #(.WIDTH(16)) u_distance (
    .a         (addr_count),
    .b         (~build_sample),
    .carry_in  (1'b1),
    .sum       (distance_next),
    .carry_out (unused_carry)
  );

  assign window_low = (distance[15:12] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= '0;
      count_seen <= '0;
      count_older <= '0;
      late_after <= '0;
    end else begin
      distance <= distance_next;
      count_seen <= addr_count[1:0];
      count_older <= count_seen;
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
      wait_valid <= '0;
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

      wait_valid[0] <= kept_first || push;
      wait_valid[1] <= kept_second || (push && kept_first);
      ev_overrun <= push && kept_second;

      // Builds
      if (build_start) begin
        building <= 1'b1;
        build_refresh <= start_refresh;
        build_state_hold <= build_state;
        build_sample <= start_queue ? wait_sample[0] : message_sample;
      end else if (finish) begin
        building <= 1'b0;
        ev_build_done <= 1'b1;
        swapping <= 1'b1;
        swap_refresh <= build_refresh;
        if (build_refresh) begin
          swap_now <= 1'b1;
        end else if (late) begin
          swap_now <= 1'b1;
          ev_late <= 1'b1;
        end else begin
          swap_arm <= 1'b1;
        end
      end

      if (finish_message) begin
        swap_state <= build_state_hold;
        swap_sample <= build_sample;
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

  // Queue entries carry no reset, because wait_valid marks them
  always_ff @(posedge clk) begin
    if (start_queue) begin
      wait_state[0] <= wait_state[1];
      wait_sample[0] <= wait_sample[1];
    end
    if (push && !kept_first) begin
      wait_state[0] <= message_state;
      wait_sample[0] <= message_sample;
    end
    if (push && kept_first) begin
      wait_state[1] <= message_state;
      wait_sample[1] <= message_sample;
    end
  end

  assign swap_pending = swapping;

endmodule

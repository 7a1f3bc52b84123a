// Aging scan pointer, visit interval and microsecond time base.
module aging_scanner
  import flow_tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        track_enable,
  input  logic [15:0] scan_interval,
  input  logic [7:0]  tick_cycles,
  input  logic [31:0] idle_timeout,
  input  logic        packet_valid,
  input  logic        packet_tracked,
  input  logic [31:0] packet_time,
  input  logic        hold,
  input  logic        grant,
  output logic        request,
  output logic [SET_BITS-1:0] set,
  output logic [31:0] idle_after,
  output logic [31:0] idle_until,
  output logic        idle_wraps
);

  // TIME BASE
  logic [31:0] now;
  logic [7:0]  tick_count;
  logic        tick;
  logic        time_load;
  logic        time_clock;

  // TICK_CYCLES of 0 ticks every cycle, like 1.
  assign tick = {1'b0, tick_count} + 9'd1 >= {1'b0, tick_cycles};
  assign time_load = packet_valid && packet_tracked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick ? 8'd0 : tick_count + 8'd1;
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_load || tick || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (time_load) begin
      now <= packet_time;
    end else begin
      now <= now + 32'd1;
    end
  end

  // VISIT INTERVAL
  logic [15:0] interval_count;
  logic        enabled;
  logic        pending;
  logic        set_clock;

  assign enabled = track_enable && scan_interval != 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      pending <= 1'b0;
    end else if (!enabled) begin
      interval_count <= '0;
      pending <= 1'b0;
    end else if ({1'b0, interval_count} + 17'd1 >= {1'b0, scan_interval}) begin
      interval_count <= '0;
      pending <= 1'b1;
    end else begin
      interval_count <= interval_count + 16'd1;
      if (grant) begin
        pending <= 1'b0;
      end
    end
  end

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (grant || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock or negedge rst_n) begin
    if (!rst_n) begin
      set <= '0;
    end else begin
      set <= set + SET_BITS'(1);
    end
  end

  // IDLE BOUNDS
  // Idle time is now - last_seen as a signed number, so a last-seen time
  // ahead of now is not idle. A record is idle for at least IDLE_TIMEOUT when
  // its last-seen time lies in [now + 2^31 + 1, now - IDLE_TIMEOUT] on the
  // 2^32 circle. The interval wraps exactly when now is at least the timeout
  // and below 2^31 - 1.
  // The bounds are read only in the cycle after a grant, and a grant comes
  // only while a visit is pending, so they load only then.
  logic bounds_clock;

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (test_mode),
    .gated_clk   (bounds_clock)
  );

  always_ff @(posedge bounds_clock) begin
    idle_after <= now + 32'h8000_0001;
    idle_until <= now - idle_timeout;
    idle_wraps <= now >= idle_timeout && now < 32'h7fff_ffff;
  end

  assign request = pending && !hold;

endmodule

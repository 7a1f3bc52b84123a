// Aging scan pointer, visit interval and microsecond time base.
module aging_scanner (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [8:0]  set,
  output logic [31:0] idle_after,
  output logic [31:0] idle_until,
  output logic        idle_wraps
);

  // TIME BASE
  logic [31:0] now;
  logic [7:0]  tick_count;
  logic        tick;

  // TICK_CYCLES of 0 ticks every cycle, like 1.
  assign tick = {1'b0, tick_count} + 9'd1 >= {1'b0, tick_cycles};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      tick_count <= '0;
    end else begin
      tick_count <= tick ? 8'd0 : tick_count + 8'd1;
      if (packet_valid && packet_tracked) begin
        now <= packet_time;
      end else if (tick) begin
        now <= now + 32'd1;
      end
    end
  end

  // IDLE BOUNDS
  // A record is idle for at least IDLE_TIMEOUT when its last-seen time lies in
  // [now + 1, now - IDLE_TIMEOUT] on the 2^32 circle. The interval wraps
  // exactly when now + 1 exceeds the timeout.
  always_ff @(posedge clk) begin
    idle_after <= now + 32'd1;
    idle_until <= now - idle_timeout;
    idle_wraps <= now >= idle_timeout && !(&now);
  end

  // VISIT INTERVAL
  logic [15:0] interval_count;
  logic        enabled;
  logic        pending;

  assign enabled = track_enable && scan_interval != 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      pending <= 1'b0;
      set <= '0;
    end else begin
      if (!enabled) begin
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

      if (grant) begin
        set <= set + 9'd1;
      end
    end
  end

  assign request = pending && !hold;

endmodule

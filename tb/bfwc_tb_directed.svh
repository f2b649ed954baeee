  // WORKLOAD INTERVAL
  // The schedule does not depend on the data, so the steady-state interval of the workload is exact for the lanes
  // built. A single extra stall per subband changes no weight and shows only here.
  localparam longint unsigned WORKLOAD_INTERVAL_3_LANES = 17091;

  task automatic check_workload_interval();
    int count;
    longint unsigned interval;
    if (LANES != 3)
      return;
    count = u_weights.last_cycles.size();
    for (int i = count - 3; i < count; i++) begin
      interval = u_weights.last_cycles[i] - u_weights.last_cycles[i - 1];
      if (interval != WORKLOAD_INTERVAL_3_LANES) begin
        fail($sformatf("precoder %0d: %0d clk cycles after the previous one, expected exactly %0d with three lanes", i,
                       interval, WORKLOAD_INTERVAL_3_LANES));
        // The run ends at the close of this time step, so wait rather than return to the pass line
        @(posedge clk);
      end
    end
  endtask

// Register bridge reset sweep

  localparam int KIND_CORE = 0;
  localparam int KIND_REGISTER = 1;
  localparam int KIND_BOTH = 2;

  // Acknowledge rises, stamped with their register clock edge
  bit sweep_watch = 0;
  real sweep_rises [$];

  always @(posedge host_ack)
    if (sweep_watch)
      sweep_rises.push_back($realtime);

  // Outcome counts by reset kind: acknowledged before the fall, inside the
  // synchronizer window, after the reset, abandoned
  int sweep_before [3];
  int sweep_window [3];
  int sweep_after [3];
  int sweep_abandoned [3];

  // Last reg_clk edge at which the bridge can still complete an access after a
  // reset falls at the current time. The bridge sees the core reset through the
  // core's synchronizer and then its own on reg_clk, and the register reset
  // through one synchronizer on reg_clk. An edge that meets the fall or a
  // synchronizer edge exactly is taken as missing it, so the bound is the late one.
  task automatic bridge_limit(bit core, output real limit);
    #0.001;
    if (core) begin
      @(posedge core_clk);
      @(posedge core_clk);
      #0.001;
    end
    @(posedge reg_clk);
    @(posedge reg_clk);
    limit = $realtime;
  endtask

  // One transfer with a reset of the given kind falling delay ns after host_req rises
  task automatic reset_transfer(int kind, real delay, bit write, int hold);
    logic [31:0] previous, value, rdata, id, got, expected;
    real fall, rise, ack_time, core_limit, register_limit, limit;
    bit core, register, raised, acked, abandoned, finished;
    int address, held, waited;
    string name, access, register_name, outcome;
    core = kind != KIND_REGISTER;
    register = kind != KIND_CORE;
    if (kind == KIND_CORE)
      name = "core";
    else if (kind == KIND_REGISTER)
      name = "register";
    else
      name = "both";

    // set up the register under test; a read needs a value that neither reset gives
    if (write) begin
      access = "write";
      register_name = "REGION0_BINS";
      address = A_REGION0;
      previous = {16'd0, 8'(brc_model::bin_step[0]), 8'(brc_model::bin_start[0])};
      do
        value = 32'(test_range(1, 65535));
      while (value == previous);
    end else begin
      access = "read";
      register_name = "AVG_SHIFT";
      address = A_AVG_SHIFT;
      previous = 32'(test_range(1, 7));
      if (previous >= 4)
        previous++;
      value = 0;
      host_write(A_AVG_SHIFT, previous);
    end

    raised = 0;
    acked = 0;
    abandoned = 0;
    finished = 0;
    ack_time = 0.0;
    core_limit = 0.0;
    register_limit = 0.0;
    rdata = 0;
    sweep_rises.delete();
    sweep_watch = 1;
    @(posedge reg_clk);
    fork
      // host: raise the request at the next edge, hold it hold cycles past the
      // acknowledge, and abandon it when its own reset falls
      begin
        #5.5;
        if (!(register && !reg_rst_n)) begin
          host_req = 1;
          host_we = write;
          host_addr = address[11:0];
          host_wdata = value;
          transfer_acks = 0;
          raised = 1;
          held = 0;
          waited = 0;
          while (!finished) begin
            @(posedge reg_clk);
            #0.5;
            waited++;
            if (waited > 400)
              fail($sformatf("%s reset %0.2f ns into a transfer: it never finished", name, delay));
            if (register && !reg_rst_n) begin
              abandoned = !acked;
              host_req = 0;
              finished = 1;
            end else if (!acked) begin
              if (host_ack) begin
                acked = 1;
                ack_time = $realtime - 0.5;
                rdata = host_rdata;
                if (hold == 0)
                  host_req = 0;
              end
            end else if (host_req) begin
              if (!host_ack)
                fail($sformatf("%s reset %0.2f ns into a transfer: host_ack fell while host_req was high", name, delay));
              held++;
              if (held >= hold)
                host_req = 0;
            end else if (!host_ack)
              finished = 1;
          end
        end
      end

      // reset at its minimum length, and the bridge's limits for completions
      begin
        #(5.5 + delay);
        fall = $realtime;
        fork
          pulse_reset(core, register);
          if (core)
            bridge_limit(1, core_limit);
          if (register) begin
            bridge_limit(0, register_limit);

            // host_ack is low from the next edge until the reset ends
            @(posedge reg_clk);
            #0.1;
            while ($realtime < fall + RESET_NS) begin
              if (host_ack)
                fail($sformatf("%s reset %0.2f ns into a transfer: host_ack high at %0.3f ns during the register reset",
                               name, delay, $realtime));
              @(posedge reg_clk);
              #0.1;
            end
          end
        join
        rise = $realtime;
      end
    join

    // check the acknowledges: none while the bridge holds the reset off
    sweep_watch = 0;
    limit = register ? register_limit : core_limit;
    foreach (sweep_rises[k])
      if (sweep_rises[k] > limit && sweep_rises[k] <= rise)
        fail($sformatf("%s reset %0.2f ns into a transfer: host_ack rose %0.3f ns after the fall, past the bridge's limit at %0.3f ns",
                       name, delay, sweep_rises[k] - fall, limit - fall));
    if (raised && !abandoned && sweep_rises.size() != 1)
      fail($sformatf("%s reset %0.2f ns into a transfer: %0d acknowledges", name, delay, sweep_rises.size()));
    if (abandoned && sweep_rises.size() > 1)
      fail($sformatf("%s reset %0.2f ns into an abandoned transfer: %0d acknowledges", name, delay, sweep_rises.size()));

    // first access after the reset: the request must not take a stale completion
    host_read(A_ID, id);
    if (id[31:8] != 24'hC0BA01)
      fail($sformatf("%s reset %0.2f ns into a transfer: ID reads %08h", name, delay, id));
    host_read(address, got);

    // compare with the outcome that the specification gives for the reset
    if (write) begin
      if (kind == KIND_CORE)
        expected = ack_time < rise ? 0 : value;
      else if (kind == KIND_REGISTER)
        expected = abandoned && got == previous ? previous : value;
      else
        expected = 0;
      if (got != expected)
        fail($sformatf("%s reset %0.2f ns into a write: REGION0_BINS is %08h after writing %08h over %08h, expected %08h",
                       name, delay, got, value, previous, expected));
    end else begin
      if (acked) begin
        expected = kind == KIND_CORE && ack_time > rise ? 4 : previous;
        if (rdata != expected)
          fail($sformatf("%s reset %0.2f ns into a read: the read gives %08h, expected %08h (AVG_SHIFT was %0d)",
                         name, delay, rdata, expected, previous));
      end
      expected = kind == KIND_REGISTER ? previous : 4;
      if (got != expected)
        fail($sformatf("%s reset %0.2f ns into a read: AVG_SHIFT is %0d after the reset, expected %0d", name, delay, got, expected));
    end

    // tally and report
    if (!raised || abandoned) begin
      sweep_abandoned[kind]++;
      outcome = "abandoned";
    end else if (ack_time < fall) begin
      sweep_before[kind]++;
      outcome = "acknowledged before the fall";
    end else if (ack_time <= limit) begin
      sweep_window[kind]++;
      outcome = $sformatf("acknowledged %0.1f ns after the fall", ack_time - fall);
    end else begin
      sweep_after[kind]++;
      outcome = $sformatf("served %0.1f ns after the reset", ack_time - rise);
    end
    $display("  %s reset %0.2f ns into a %s, hold %0d: %s, %s %0h", name, delay, access, hold, outcome, register_name, got);
    if (write)
      void'(brc_model::write_register(A_REGION0, got));
  endtask

  // Resets in every cycle of a transfer. The core reset and both together fall
  // in steps of 0.4 ns, so that every core cycle sees a write and a read; the
  // register reset, which reg_clk alone samples, falls once in each register cycle.
  task automatic test_reset_sweep();
    real phase;
    invalid_rate = 100;
    set_traffic(60, 60, 60, 100);
    bring_up(0, 4);
    wait_core(200);
    watchdog_cycles = 400000;
    phase = real'(test_range(0, 399)) / 1000.0;
    for (int kind = 0; kind < 3; kind++) begin
      sweep_before[kind] = 0;
      sweep_window[kind] = 0;
      sweep_after[kind] = 0;
      sweep_abandoned[kind] = 0;
    end

    for (int point = 0; point < 28; point++)
      reset_transfer(KIND_REGISTER, 5.0 * (point / 2) + 0.1 + 0.55 * (point % 8), point % 2 == 0, test_range(0, 3));
    for (int kind = 0; kind < 3; kind += 2)
      for (int point = 0; point < 168; point++)
        reset_transfer(kind, -5.5 + phase + 0.4 * point, point % 2 == 0, test_range(0, 3));

    $display("  core reset: %0d acknowledged before the fall, %0d inside the window, %0d served after the reset",
             sweep_before[KIND_CORE], sweep_window[KIND_CORE], sweep_after[KIND_CORE]);
    $display("  register reset: %0d acknowledged before the fall, %0d abandoned",
             sweep_before[KIND_REGISTER], sweep_abandoned[KIND_REGISTER]);
    $display("  both resets: %0d acknowledged before the fall, %0d abandoned",
             sweep_before[KIND_BOTH], sweep_abandoned[KIND_BOTH]);
  endtask

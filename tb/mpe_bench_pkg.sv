package mpe_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import mpe_model_pkg::*;

  // BENCH CONSTANTS
  localparam int LANES = mpe_pkg::LANES;
  localparam int PASSES = 12 / LANES;
  localparam int CREDITS = (LANES == 6) ? 5 : 4;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_DRIVE = 5.0;
  localparam int LOOP_LATENCY = 8;
  localparam int FLAG_WINDOW = 24;
  localparam int RESET_RING_CYCLES = 8;
  localparam int OPEN_RING_CYCLES = 40;
  localparam int BIST_CYCLES = 3000;
  localparam int MACROS = 13;
  localparam int RING_BITS = 126;
  localparam int MAX_ERRORS = 25;
  localparam int CMC_FORM_CYCLES = 16;
  localparam int CMC_LEAD = 40;         // allowance from forming a CMC record to its transfer
  localparam int CMC_WAIT = 32 * CMC_FORM_CYCLES + 64;
  localparam int BURST_GOAL = 32 * PASSES;
  localparam real FOREVER_NS = 1.0e15;

  // Wrapper instances in the order of the BIST_STATUS fail bits
  localparam string MACRO_NAMES[MACROS] = '{"u_state_lo", "u_state_hi", "u_env0", "u_env1", "u_env2",
                                            "u_hist0", "u_hist1", "u_hist2", "u_hist3",
                                            "u_hist4", "u_hist5", "u_hist6", "u_hist7"};

  // RECORDS AND STATES
  typedef enum int {CORE_RESET, CORE_LOADING, CORE_RUNNING, CORE_BIST_ENTRY, CORE_BIST} core_state_t;
  typedef enum int {TRANSFER_IDLE, TRANSFER_WAIT, TRANSFER_ARMED} transfer_state_t;

  typedef struct {
    longint cycle;
    logic [2:0] flags;
    bit hard;
  } flag_event_t;

  typedef struct {
    logic [63:0] record;
    logic [7:0] allowed;
    longint accepted;
  } loop_expect_t;

  typedef struct {
    logic [607:0] data;
    int gap;
    bit first;
  } dump_item_t;

  typedef struct {
    logic [95:0] data;
    int gap;
  } measurement_item_t;

  class mpe_bench;

    virtual mpe_bus bus;

    // RUN SETTINGS
    string test_name;
    int seed;
    real core_period;
    real core_start;
    real ring_start;
    real watchdog_ns;

    // COUNTERS AND FIGURES
    bit finished;
    int errors;
    longint cycle;
    int dumps_accepted;
    int measurements_accepted;
    int loop_records;
    int cmc_records;
    int envelope_records;
    int transfers_applied;
    int latency_max;
    int burst_cycles_max;
    longint burst_start_last;
    int credit_stalls;
    int workload_meas_closed;
    bit workload_window;
    int offset_hits[1:12];
    int last_cmc_channel;
    longint pending_since[CHANNELS];
    longint pending_quiet[CHANNELS];
    longint quiet_cycles;
    longint quiet_since;
    bit cmc_gap_reported;

    function string now_text();
      return $sformatf("%0.3f ns, core cycle %0d", $realtime, cycle);
    endfunction

    function void end_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("summary: %0d dumps, %0d measurements, %0d loop, %0d CMC and %0d envelope records, %0d transfers, %0d CMC records held to round-robin order",
               dumps_accepted, measurements_accepted, loop_records, cmc_records, envelope_records, transfers_applied, order_records);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    function void fail(string text);
      if (finished)
        return;
      errors++;
      if (errors <= MAX_ERRORS)
        $display("ERROR at %s: %s", now_text(), text);
      if (errors == MAX_ERRORS) begin
        $display("stopping after %0d errors", MAX_ERRORS);
        end_run();
      end
    endfunction

    function bit near_edge(real start, real period, real time_ns);
      real phase;
      if (time_ns < start)
        return (start - time_ns) < 0.3;
      phase = (time_ns - start) - period * $floor((time_ns - start) / period);
      return phase < 0.3 || phase > period - 0.3;
    endfunction

    // Waits a random time within span and then steps clear of both clocks'
    // rising edges, so that an asynchronous change never meets an edge.
    task random_phase_delay(real span);
      #($urandom_range(0, int'(span * 1000.0)) / 1000.0);
      while (near_edge(core_start, core_period, $realtime) || near_edge(ring_start, RING_PERIOD, $realtime))
        #0.37;
    endtask

    task watchdog();
      #(watchdog_ns);
      fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end_run();
    endtask

    // CASE FILES
    logic [11:0] case_dump_words[0:1023];
    logic [39:0] case_measurement_words[0:127];
    int case_dumps;
    int case_measurements;

    task load_cases();
      for (int k = 0; k < 1024; k++)
        case_dump_words[k] = '0;
      for (int k = 0; k < 128; k++)
        case_measurement_words[k] = '0;
      $readmemh("tests/cases/mpe_dumps.hex", case_dump_words);
      $readmemh("tests/cases/mpe_measurements.hex", case_measurement_words);
      case_dumps = int'(case_dump_words[0]);
      case_measurements = int'(case_measurement_words[0]);
      if (case_dumps < 1 || 1 + 50 * case_dumps > 1024)
        fail($sformatf("tests/cases/mpe_dumps.hex gives %0d dumps", case_dumps));
      if (case_measurements < 1 || 1 + 2 * case_measurements > 128)
        fail($sformatf("tests/cases/mpe_measurements.hex gives %0d measurements", case_measurements));
    endtask

    // STIMULUS HELPERS
    function logic [607:0] random_dump(int channel, logic [2:0] tag, int style);
      logic [607:0] data;
      logic [11:0] value;
      data = '0;
      for (int field = 0; field < 50; field++) begin
        case (style)
          0: value = 12'($urandom);
          1: value = 12'($urandom_range(0, 127)) - 12'd64;
          default: value = $urandom_range(0, 1) ? 12'h7ff : 12'h800;
        endcase
        data[12 * field +: 12] = value;
      end
      data[604:600] = 5'(channel);
      data[607:605] = tag;
      return data;
    endfunction

    function logic [607:0] case_dump(int index, int channel, logic [2:0] tag);
      logic [607:0] data;
      data = '0;
      for (int field = 0; field < 50; field++)
        data[12 * field +: 12] = case_dump_words[1 + 50 * (index % case_dumps) + field];
      data[604:600] = 5'(channel);
      data[607:605] = tag;
      return data;
    endfunction

    function logic [95:0] make_measurement(int channel, logic [10:0] epoch, longint sample);
      logic signed [39:0] carrier;
      logic signed [39:0] code;
      carrier = 40'(longint'($signed($urandom)) <<< 5);
      code = carrier + 40'(sample);
      return {code, carrier, 5'(channel), epoch};
    endfunction

    function logic [95:0] case_measurement(int index, int channel, logic [10:0] epoch);
      logic [39:0] code;
      logic [39:0] carrier;
      code = case_measurement_words[1 + 2 * (index % case_measurements)];
      carrier = case_measurement_words[2 + 2 * (index % case_measurements)];
      return {code, carrier, 5'(channel), epoch};
    endfunction

    // SCOREBOARD STATE
    mpe_model model;
    core_state_t core_state;
    transfer_state_t transfer_state;
    ring_word_t transfer_word;
    ring_word_t ring_update_register;
    real transfer_deadline;
    real open_deadline;
    real bist_deadline;
    real core_reset_end_time;
    real ring_reset_end_time;
    bit ring_in_reset;
    bit bist_run;
    bit checks_enabled;

    flag_event_t flag_history[CHANNELS][$];
    logic [63:0] cmc_states[CHANNELS][$];
    logic [2:0] reported_flags[CHANNELS];
    bit pending_change[CHANNELS];
    bit order_armed;
    int order_expected[$];
    longint order_cycle;
    int order_records;
    longint armed_cycle;
    loop_expect_t expected_loop[$];
    logic [63:0] expected_envelope[$];
    int outstanding;
    int outstanding_after_1;
    int outstanding_after_2;
    longint ready_low_last;
    longint last_measurement_cycle;
    int pacing_mark;
    longint pacing_mark_cycle;
    int pacing_mark_records;
    longint last_cmc_cycle;
    int phase_reference;
    int phase_expected;
    longint reset_release_cycle;
    bit res_previous_valid;
    bit res_previous_ready;
    logic [63:0] res_previous_data;

    // SOURCES
    dump_item_t dump_queue[$];
    measurement_item_t measurement_queue[$];
    bit dump_active;
    int dump_wait;
    bit dump_pause;
    bit dump_junk;
    bit measurement_active;
    int measurement_wait;
    bit meas_pause;
    bit measurement_junk;
    bit junk_offers;
    int res_ready_percent;

    // FLAG HISTORY
    // A loop record may carry the flags after any measurement of its channel
    // accepted in the 24 cycles before the dump. A transfer or reset is a hard
    // boundary because the core completes every measurement before it.
    function void note_flags(int c, bit hard);
      flag_event_t entry;
      entry.cycle = cycle;
      entry.flags = model.flags(c);
      entry.hard = hard;
      if (hard)
        flag_history[c].delete();
      flag_history[c].push_back(entry);
      while (flag_history[c].size() > 1 && flag_history[c][1].cycle <= cycle - FLAG_WINDOW)
        void'(flag_history[c].pop_front());
    endfunction

    function logic [7:0] allowed_flags(int c, longint accepted);
      logic [7:0] allowed;
      allowed = '0;
      for (int k = flag_history[c].size() - 1; k >= 0; k--) begin
        if (flag_history[c][k].cycle >= accepted && !flag_history[c][k].hard)
          continue;
        allowed[flag_history[c][k].flags] = 1'b1;
        if (flag_history[c][k].hard || flag_history[c][k].cycle <= accepted - FLAG_WINDOW)
          break;
      end
      return allowed;
    endfunction

    // CMC CANDIDATES
    // Entry 0 of a channel's list is the state of its last reported record;
    // later entries are every state since then, and a record must match one
    // of them that follows a change of flags.
    function void note_cmc_state(int c);
      logic [63:0] state;
      state = model.cmc_record(c);
      if (pending_change[c] || state[56:54] != reported_flags[c]) begin
        cmc_states[c].push_back(state);
        if (state[56:54] != reported_flags[c] && !pending_change[c])
          mark_pending(c);
      end
    endfunction

    function void mark_pending(int c);
      pending_change[c] = 1'b1;
      pending_since[c] = cycle;
      pending_quiet[c] = quiet_cycles;
    endfunction

    function void check_cmc_record(logic [63:0] got);
      int c;
      int found;
      bit changed;
      string order_text;
      c = int'(got[61:57]);

      // A channel pending for long before the previous record, with res_ready
      // high since then, must not be passed over.
      if (ready_low_last < last_cmc_cycle - 100)
        for (int z = (last_cmc_channel + 1) % CHANNELS; z != c; z = (z + 1) % CHANNELS)
          if (pending_change[z] && pending_since[z] < last_cmc_cycle - 100)
            fail($sformatf("CMC record of channel %0d after channel %0d passes over channel %0d, pending since cycle %0d",
                           c, last_cmc_channel, z, pending_since[z]));

      // exact round-robin order after a clean transfer
      if (order_expected.size() > 0) begin
        if (c != order_expected[0]) begin
          order_text = "";
          foreach (order_expected[k])
            order_text = $sformatf("%s %0d", order_text, order_expected[k]);
          fail($sformatf("CMC record of channel %0d after the transfer applied at cycle %0d, expected channel %0d (channels left in round-robin order after channel %0d:%s)",
                         c, order_cycle, order_expected[0], last_cmc_channel, order_text));
          order_expected.delete();
        end else begin
          void'(order_expected.pop_front());
          order_records++;
        end
      end
      last_cmc_channel = c;

      found = -1;
      changed = 1'b0;
      for (int k = 1; k < cmc_states[c].size(); k++) begin
        if (cmc_states[c][k][56:54] != reported_flags[c])
          changed = 1'b1;
        if (changed && cmc_states[c][k] == got) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("CMC record %016h of channel %0d (flags %03b epoch %0d M %0d V %0d) matches no state since its last record; model now flags %03b epoch %0d M %0d V %0d, last reported flags %03b",
                       got, c, got[56:54], got[53:43], $signed(got[42:27]), got[26:0],
                       model.flags(c), model.channel[c].last_epoch, model.channel[c].mean, model.channel[c].variance,
                       reported_flags[c]));
        cmc_states[c].delete();
        cmc_states[c].push_back(model.cmc_record(c));
        reported_flags[c] = got[56:54];
        pending_change[c] = 1'b0;
        return;
      end
      repeat (found)
        void'(cmc_states[c].pop_front());
      reported_flags[c] = got[56:54];
      pending_change[c] = 1'b0;
      for (int k = 1; k < cmc_states[c].size(); k++)
        if (cmc_states[c][k][56:54] != reported_flags[c] && !pending_change[c])
          mark_pending(c);
    endfunction

    function bit any_pending_change();
      for (int c = 0; c < CHANNELS; c++)
        if (pending_change[c])
          return 1'b1;
      return 1'b0;
    endfunction

    // MODEL EVENTS
    function void model_reset();
      model.clear();
      expected_loop.delete();
      expected_envelope.delete();
      outstanding = 0;
      outstanding_after_1 = 0;
      outstanding_after_2 = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        note_flags(c, 1'b1);
        cmc_states[c].delete();
        cmc_states[c].push_back(model.cmc_record(c));
        reported_flags[c] = '0;
        pending_change[c] = 1'b0;
      end
      transfer_state = TRANSFER_IDLE;
      order_armed = 1'b0;
      order_expected.delete();
      last_cmc_channel = CHANNELS - 1;
      last_cmc_cycle = cycle;
      phase_reference = -1;
      phase_expected = -1;
      res_previous_valid = 1'b0;
    endfunction

    function void apply_transfer(ring_word_t word);
      bit thresholds_changed;
      thresholds_changed = model.thresholds_differ(word);
      model.set_configuration(word);
      for (int c = 0; c < CHANNELS; c++)
        if (word.restart[c]) begin
          model.clear_channel(c);
          note_cmc_state(c);
        end
      if (thresholds_changed) begin
        model.reform_all_flags();
        for (int c = 0; c < CHANNELS; c++)
          note_cmc_state(c);
      end
      for (int c = 0; c < CHANNELS; c++)
        note_flags(c, 1'b1);
      if (word.env_request)
        model.envelope_records(int'(word.env_channel), expected_envelope);

      // The transfer forms the flags of every channel in one step, so when
      // nothing was pending before it and no measurement follows, its
      // changes leave in plain round-robin order after the last channel sent.
      if (order_armed) begin
        order_cycle = cycle;
        for (int k = 1; k <= CHANNELS; k++)
          if (pending_change[(last_cmc_channel + k) % CHANNELS])
            order_expected.push_back((last_cmc_channel + k) % CHANNELS);
        order_armed = 1'b0;
      end
      transfer_state = TRANSFER_IDLE;
      transfers_applied++;
    endfunction

    function void transfer_begin(ring_word_t word);
      if (core_state == CORE_RUNNING) begin
        order_expected.delete();
        order_armed = !any_pending_change() && cycle - last_measurement_cycle >= 40;
        transfer_state = TRANSFER_WAIT;
        transfer_word = word;
        transfer_deadline = $realtime + OPEN_RING_CYCLES * RING_PERIOD;
      end
    endfunction

    function void set_open_deadline();
      real start;
      start = core_reset_end_time;
      if (ring_reset_end_time > start)
        start = ring_reset_end_time;
      open_deadline = ring_in_reset ? FOREVER_NS : start + OPEN_RING_CYCLES * RING_PERIOD;
    endfunction

    // RECORD CHECKS
    function string loop_fields(logic [63:0] record);
      return $sformatf("%016h (channel %0d tag %0d flags %03b PQ %03h PI %03h out %07h)",
                       record, record[61:57], record[56:54], record[53:51], record[50:39], record[38:27], record[26:0]);
    endfunction

    function void check_loop_record(logic [63:0] got);
      loop_expect_t entry;
      int latency;
      loop_records++;
      if (expected_loop.size() == 0) begin
        fail($sformatf("loop record %s with no dump outstanding", loop_fields(got)));
        return;
      end
      entry = expected_loop.pop_front();
      outstanding--;
      latency = int'(cycle - entry.accepted);
      if (latency > latency_max)
        latency_max = latency;
      if ({got[63:54], got[50:0]} != {entry.record[63:54], entry.record[50:0]})
        fail($sformatf("loop record of the dump accepted at cycle %0d: got %s, expected %s",
                       entry.accepted, loop_fields(got), loop_fields(entry.record)));
      else if (!entry.allowed[got[53:51]])
        fail($sformatf("loop record of channel %0d accepted at cycle %0d carries flags %03b, allowed set %08b",
                       got[61:57], entry.accepted, got[53:51], entry.allowed));
    endfunction

    function void check_envelope_record(logic [63:0] got);
      logic [63:0] expected;
      envelope_records++;
      if (expected_envelope.size() == 0) begin
        fail($sformatf("envelope record %016h with no request", got));
        return;
      end
      expected = expected_envelope.pop_front();
      if (got != expected)
        fail($sformatf("envelope record: got %016h, expected %016h", got, expected));
    endfunction

    // CORE EDGE
    // Samples the ports at the rising edge (values from before the edge), runs
    // the model on what was transferred, and checks the port rules.
    function void core_edge();
      bit dump_fire;
      bit measurement_fire;
      bit result_fire;
      bit ports_closed;
      bit quiet;
      logic [63:0] record;
      int c;

      cycle++;
      dump_fire = bus.dmp_valid && bus.dmp_ready;
      measurement_fire = bus.meas_valid && bus.meas_ready;
      result_fire = bus.res_valid && bus.res_ready;
      if (!checks_enabled)
        return;

      // closed ports
      ports_closed = !bus.rst_core_n || core_state == CORE_RESET || core_state == CORE_BIST;
      if (ports_closed && (bus.dmp_ready || bus.meas_ready || bus.res_valid))
        fail($sformatf("port open while the core is in reset or BIST (dmp_ready %0b meas_ready %0b res_valid %0b)",
                       bus.dmp_ready, bus.meas_ready, bus.res_valid));

      if (core_state == CORE_BIST_ENTRY && $realtime >= bist_deadline) begin
        model_reset();
        core_state = CORE_BIST;
      end

      if (core_state == CORE_LOADING) begin
        if (bus.res_valid)
          fail("record offered before the ports opened after a reset");
        if (bus.meas_ready || bus.dmp_ready) begin
          if ($realtime > open_deadline)
            fail($sformatf("ports opened %0.1f ns after the reset ended, limit %0d ring cycles",
                           $realtime - open_deadline + OPEN_RING_CYCLES * RING_PERIOD, OPEN_RING_CYCLES));
          if (!bus.meas_ready)
            fail("dmp_ready rose before meas_ready after a reset");
          model.set_configuration(without_commands(ring_update_register));
          for (int k = 0; k < CHANNELS; k++)
            note_flags(k, 1'b1);
          core_state = CORE_RUNNING;
        end else if ($realtime > open_deadline && open_deadline < FOREVER_NS) begin
          fail($sformatf("ports still closed %0d ring cycles after the reset ended", OPEN_RING_CYCLES));
          open_deadline = FOREVER_NS;
        end
      end

      // configuration transfer
      if (core_state == CORE_RUNNING) begin
        if (transfer_state == TRANSFER_WAIT) begin
          if (!bus.meas_ready) begin
            transfer_state = TRANSFER_ARMED;
            armed_cycle = cycle;
            foreach (expected_loop[k])
              if (cycle - expected_loop[k].accepted >= 1 && cycle - expected_loop[k].accepted <= 12)
                offset_hits[int'(cycle - expected_loop[k].accepted)]++;
          end else if ($realtime > transfer_deadline) begin
            fail("the ports never closed for a configuration transfer");
            apply_transfer(transfer_word);
          end
        end else if (transfer_state == TRANSFER_ARMED && bus.meas_ready) begin
          apply_transfer(transfer_word);
        end
      end

      // loop record latency
      foreach (expected_loop[k])
        if (core_state == CORE_RUNNING && expected_loop[k].accepted + LOOP_LATENCY + 1 == cycle && ready_low_last <= expected_loop[k].accepted)
          fail($sformatf("loop record of the dump accepted at cycle %0d not transferred by A+%0d with res_ready high",
                         expected_loop[k].accepted, LOOP_LATENCY));

      // CMC records are owed only in quiet cycles: core running, res_ready
      // high, no dump whose loop record is still to come and no envelope
      // record due.
      quiet = core_state == CORE_RUNNING && bus.res_ready && expected_loop.size() == 0 && expected_envelope.size() == 0;
      if (!quiet)
        quiet_since = cycle + 1;
      else
        quiet_cycles++;

      // While a change is pending in quiet cycles, a record is formed at least
      // once every 16 cycles. A gap between two transfers is judged when the
      // cycles have been quiet since CMC_LEAD cycles before the earlier one,
      // which covers its forming, and the change is old enough to be in the
      // pending vector by then.
      if (quiet && !cmc_gap_reported && cycle - last_cmc_cycle > CMC_FORM_CYCLES && last_cmc_cycle - quiet_since >= CMC_LEAD)
        for (int k = 0; k < CHANNELS; k++)
          if (pending_change[k] && pending_since[k] <= last_cmc_cycle - CMC_LEAD - FLAG_WINDOW && !cmc_gap_reported) begin
            fail($sformatf("no CMC record for %0d quiet cycles after the one at cycle %0d, with channel %0d pending since cycle %0d",
                           int'(cycle - last_cmc_cycle), last_cmc_cycle, k, pending_since[k]));
            cmc_gap_reported = 1'b1;
          end

      // Round robin gives every pending channel its record within 32 records,
      // so within 32 times 16 quiet cycles and the time to form one.
      if (core_state == CORE_RUNNING && cycle % 16 == 0)
        for (int k = 0; k < CHANNELS; k++)
          if (pending_change[k] && quiet_cycles - pending_quiet[k] > CMC_WAIT) begin
            fail($sformatf("channel %0d has had a flag change pending since cycle %0d for %0d quiet cycles with no CMC record",
                           k, pending_since[k], quiet_cycles - pending_quiet[k]));
            pending_quiet[k] = quiet_cycles;
          end

      // results
      if (res_previous_valid && !res_previous_ready && core_state != CORE_BIST_ENTRY) begin
        if (!bus.res_valid)
          fail($sformatf("res_valid dropped before record %016h was transferred", res_previous_data));
        else if (bus.res_data != res_previous_data)
          fail($sformatf("res_data changed from %016h to %016h before the transfer", res_previous_data, bus.res_data));
      end
      if (result_fire) begin
        case (bus.res_data[63:62])
          RECORD_LOOP: check_loop_record(bus.res_data);
          RECORD_CMC: begin
            if (transfer_state == TRANSFER_ARMED)
              apply_transfer(transfer_word);
            cmc_records++;
            last_cmc_cycle = cycle;
            cmc_gap_reported = 1'b0;
            check_cmc_record(bus.res_data);
          end
          RECORD_ENVELOPE: begin
            if (transfer_state == TRANSFER_ARMED)
              apply_transfer(transfer_word);
            check_envelope_record(bus.res_data);
          end
          default: fail($sformatf("record %016h of type 00", bus.res_data));
        endcase
      end

      // slot phase
      if (bus.dmp_ready) begin
        if (phase_reference < 0) begin
          phase_reference = int'(cycle % PASSES);
          if (phase_expected >= 0 && phase_reference != phase_expected)
            fail($sformatf("first dmp_ready sampled at core edge %0d after the reset pin rose, so phase 0 did not start with the edge that ends the reset",
                           int'(cycle - reset_release_cycle)));
          phase_expected = -1;
        end else if (int'(cycle % PASSES) != phase_reference)
          fail("dmp_ready high outside the slot phase seen since the last reset");
      end
      if (core_state == CORE_RUNNING && bus.dmp_valid && !dump_junk && !bus.dmp_ready &&
          phase_reference >= 0 && int'(cycle % PASSES) == phase_reference && outstanding_after_2 >= CREDITS)
        credit_stalls++;

      // dump intake
      if (dump_fire) begin
        if (core_state != CORE_RUNNING && core_state != CORE_BIST_ENTRY)
          fail("dump accepted while the ports should be closed");
        if (expected_envelope.size() > 0)
          fail("dump accepted before the envelope records of a request were transferred");
        if (outstanding_after_2 >= CREDITS)
          fail($sformatf("dump accepted with %0d loop records outstanding before the slot", outstanding_after_2));
        if (dump_junk)
          fail("dump accepted in a cycle whose dmp_ready was low after the previous edge");
        c = int'(dump_channel(bus.dmp_data));
        record = model.dump(bus.dmp_data);
        expected_loop.push_back('{record, allowed_flags(c, cycle), cycle});
        outstanding++;
        dumps_accepted++;
        if (dump_active && dump_queue.size() > 0) begin
          if (dump_queue[0].first) begin
            if (burst_start_last >= 0 && int'(cycle - burst_start_last) > burst_cycles_max)
              burst_cycles_max = int'(cycle - burst_start_last);
            burst_start_last = cycle;
          end
          void'(dump_queue.pop_front());
        end
        dump_active = 1'b0;
        dump_wait = 0;
      end

      // measurement intake
      if (measurement_fire) begin
        if (core_state != CORE_RUNNING && core_state != CORE_BIST_ENTRY)
          fail("measurement accepted while the ports should be closed");
        if (expected_envelope.size() > 0)
          fail("measurement accepted before the envelope records of a request were transferred");
        if (measurement_junk)
          fail("measurement accepted in a cycle whose meas_ready was low after the previous edge");
        c = int'(measurement_channel(bus.meas_data));
        order_armed = 1'b0;
        order_expected.delete();
        model.measure(bus.meas_data);
        note_flags(c, 1'b0);
        note_cmc_state(c);
        last_measurement_cycle = cycle;
        measurements_accepted++;
        if (measurements_accepted == pacing_mark) begin
          pacing_mark_cycle = cycle;
          pacing_mark_records = cmc_records;
        end
        if (measurement_active && measurement_queue.size() > 0)
          void'(measurement_queue.pop_front());
        measurement_active = 1'b0;
        measurement_wait = 0;
      end
      if (workload_window && !bus.meas_ready)
        workload_meas_closed++;

      // history for the next edge
      outstanding_after_2 = outstanding_after_1;
      outstanding_after_1 = outstanding;
      if (!bus.res_ready)
        ready_low_last = cycle;
      res_previous_valid = bus.res_valid && core_state != CORE_BIST_ENTRY;
      res_previous_ready = bus.res_ready;
      res_previous_data = bus.res_data;
    endfunction

    // CORE DRIVE
    // Runs at the falling edge. dmp_ready and meas_ready are register
    // outputs, so their values now hold for the next edge, and junk is offered
    // only while they are low.
    function void core_drive();
      dump_junk = 1'b0;
      if (!dump_active && dump_queue.size() > 0 && !dump_pause) begin
        if (dump_wait >= dump_queue[0].gap) begin
          dump_active = 1'b1;
          dump_wait = 0;
        end else begin
          dump_wait++;
        end
      end
      if (dump_active && !dump_pause) begin
        bus.dmp_valid = 1'b1;
        bus.dmp_data = dump_queue[0].data;
      end else begin
        bus.dmp_valid = 1'b0;
      end
      if (junk_offers && !bus.dmp_ready && $urandom_range(0, 3) == 0) begin
        bus.dmp_valid = 1'($urandom);
        bus.dmp_data = random_dump($urandom_range(0, 31), 3'($urandom), 0);
        dump_junk = 1'b1;
      end

      measurement_junk = 1'b0;
      if (!measurement_active && measurement_queue.size() > 0 && !meas_pause) begin
        if (measurement_wait >= measurement_queue[0].gap) begin
          measurement_active = 1'b1;
          measurement_wait = 0;
        end else begin
          measurement_wait++;
        end
      end
      if (measurement_active && !meas_pause) begin
        bus.meas_valid = 1'b1;
        bus.meas_data = measurement_queue[0].data;
      end else begin
        bus.meas_valid = 1'b0;
      end
      if (junk_offers && !bus.meas_ready && $urandom_range(0, 3) == 0) begin
        bus.meas_valid = 1'($urandom);
        bus.meas_data = {$urandom, $urandom, $urandom};
        measurement_junk = 1'b1;
      end

      bus.res_ready = (res_ready_percent >= 100) || ($urandom_range(0, 99) < res_ready_percent);
    endfunction

    // Inputs change at the falling edge, half a cycle clear of the edge that
    // samples them, and no extra time step is spent on the drive.
    task run_core_side();
      forever begin
        @(posedge bus.clk_core);
        core_edge();
        @(negedge bus.clk_core);
        top_up_traffic();
        core_drive();
      end
    endtask

    // Test code changes the sources only here, between an edge and the drive.
    task core_sync();
      @(posedge bus.clk_core);
      #(core_period / 4.0);
    endtask

    task wait_core_cycles(int count);
      repeat (count)
        @(posedge bus.clk_core);
      #(core_period / 4.0);
    endtask

    // RING PORT
    task ring_sync();
      @(posedge bus.clk_ring);
      #(RING_DRIVE);
    endtask

    task ring_step(input logic sdi, input logic shift, input logic capture, input logic update,
                             output logic sdo);
      bus.ring_sdi = sdi;
      bus.ring_shift = shift;
      bus.ring_capture = capture;
      bus.ring_update = update;
      @(posedge bus.clk_ring);
      sdo = bus.ring_sdo;
      #(RING_DRIVE);
      bus.ring_sdi = 1'b0;
      bus.ring_shift = 1'b0;
      bus.ring_capture = 1'b0;
      bus.ring_update = 1'b0;
    endtask

    task ring_shift_word(input logic [125:0] value, output logic [125:0] read);
      logic sdo;
      for (int k = 0; k < RING_BITS; k++) begin
        ring_step(value[k], 1'b1, 1'b0, 1'b0, sdo);
        read[k] = sdo;
      end
    endtask

    task ring_capture_shift(input logic [125:0] value, output logic [125:0] status);
      logic sdo;
      ring_step(1'b0, 1'b0, 1'b1, 1'b0, sdo);
      ring_shift_word(value, status);
    endtask

    task ring_read(output logic [125:0] status);
      ring_sync();
      ring_capture_shift('0, status);
    endtask

    task check_readback(logic [125:0] status, ring_word_t expected, string where);
      if (status[123:0] != expected)
        fail($sformatf("%s: ring readback %031h, expected %031h", where, status[123:0], expected));
    endtask

    // Polls the status until busy is low, then checks the update register
    // (commands cleared) and core_open.
    task ring_wait_idle(string where);
      logic [125:0] status;
      int polls;
      polls = 0;
      forever begin
        ring_read(status);
        if (!status[124])
          break;
        polls++;
        if (polls > 8) begin
          fail($sformatf("%s: ring busy stayed high", where));
          break;
        end
      end
      ring_update_register = without_commands(ring_update_register);
      check_readback(status, ring_update_register, where);
      if (core_state == CORE_RUNNING && !status[125])
        fail($sformatf("%s: core_open low in a capture while the ports were open", where));
    endtask

    function bit cmc_quiet();
      return cycle - last_measurement_cycle >= 40 && cycle - last_cmc_cycle >= 16 && !any_pending_change();
    endfunction

    task wait_cmc_quiet();
      int waited;
      waited = 0;
      while (!cmc_quiet()) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 20000) begin
          fail("CMC records did not settle before a ring update");
          break;
        end
      end
    endtask

    task wait_transfer_applied();
      while (transfer_state != TRANSFER_IDLE)
        @(posedge bus.clk_core);
    endtask

    // Shifts the word in behind a capture until the capture shows busy low.
    task ring_capture_idle(input logic [125:0] value);
      logic [125:0] status;
      int tries;
      tries = 0;
      do begin
        ring_sync();
        ring_capture_shift(value, status);
        tries++;
        if (tries > 8) begin
          fail("ring busy stayed high before an update");
          break;
        end
      end while (status[124]);
    endtask

    // Writes a word through the ring: capture (busy must be low) while the
    // word is shifted in, then update. Measurements pause around the update so
    // that the first low meas_ready after it marks the transfer.
    task ring_write(input ring_word_t word, input bit wait_idle);
      logic [125:0] status;
      logic sdo;
      meas_pause = 1'b1;
      ring_capture_idle({2'b00, word});
      wait_cmc_quiet();
      ring_sync();
      ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
      ring_update_register = word;
      transfer_begin(word);
      wait_transfer_applied();
      meas_pause = 1'b0;
      if (wait_idle)
        ring_wait_idle("after an update");
      else
        repeat (10)
          ring_sync();
    endtask

    // Update without waiting for the core, for resets cut into a transfer.
    task ring_write_start(input ring_word_t word);
      logic [125:0] status;
      logic sdo;
      ring_capture_idle({2'b00, word});
      ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
      ring_update_register = word;
      transfer_begin(word);
    endtask

    // TAP
    task tap_step(input logic tms, input logic tdi, output logic tdo);
      bus.test_tms = tms;
      bus.test_tdi = tdi;
      @(posedge bus.clk_ring);
      tdo = bus.test_tdo;
      #(RING_DRIVE);
    endtask

    task tap_reset();
      logic tdo;
      ring_sync();
      repeat (5)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    endtask

    // From Run-Test/Idle through Capture, Shift and Update back to
    // Run-Test/Idle. Returns the edge that left Update.
    task tap_scan(input bit instruction, input int length, input logic [31:0] value,
                            output logic [31:0] captured, output real update_time);
      logic tdo;
      captured = '0;
      tap_step(1'b1, 1'b0, tdo);
      if (instruction)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in a Capture state");
      for (int k = 0; k < length; k++) begin
        tap_step(k == length - 1, value[k], tdo);
        captured[k] = tdo;
      end
      tap_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Exit1 state");
      tap_step(1'b0, 1'b0, tdo);
      update_time = $realtime;
      if (tdo !== 1'b0)
        fail("test_tdo high in an Update state");
    endtask

    task tap_instruction(input logic [3:0] code);
      logic [31:0] captured;
      real update_time;
      tap_scan(1'b1, 4, {28'd0, code}, captured, update_time);
      if (captured[3:0] != 4'b0001)
        fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
    endtask

    task bist_status(output logic [14:0] status);
      logic [31:0] captured;
      real update_time;
      tap_instruction(4'b1001);
      tap_scan(1'b0, 15, '0, captured, update_time);
      status = captured[14:0];
    endtask

    function void bist_start(real update_time);
      bist_run = 1'b1;
      if (core_state == CORE_RUNNING || core_state == CORE_LOADING) begin
        core_state = CORE_BIST_ENTRY;
        bist_deadline = update_time + 2 * RING_PERIOD;
        transfer_state = TRANSFER_IDLE;
      end
    endfunction

    function void bist_stop(real update_time);
      bist_run = 1'b0;
      if (core_state == CORE_BIST_ENTRY)
        model_reset();
      if (core_state == CORE_BIST || core_state == CORE_BIST_ENTRY) begin
        core_state = CORE_LOADING;
        core_reset_end_time = update_time + 2 * RING_PERIOD;
        set_open_deadline();
      end
    endfunction

    task bist_set_run(input logic run, output real update_time);
      logic [31:0] captured;
      tap_instruction(4'b1000);
      tap_scan(1'b0, 1, {31'd0, run}, captured, update_time);
      if (run)
        bist_start(update_time);
      else
        bist_stop(update_time);
    endtask

    // From Exit1 through two Pause cycles and Exit2 back to Shift, with
    // test_tdo low outside Shift.
    task tap_pause();
      logic tdo;
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Exit1 state");
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in a Pause state");
      tap_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in a Pause state");
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Exit2 state");
    endtask

    // As tap_scan, but Capture goes straight to Exit1 and pauses before the
    // first bit, again after bit pause_after, and once more after the last
    // bit before Exit2 leads to Update.
    task tap_scan_paused(input bit instruction, input int length, input int pause_after, input logic [31:0] value,
                         output logic [31:0] captured);
      logic tdo;
      captured = '0;
      tap_step(1'b1, 1'b0, tdo);
      if (instruction)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in a Capture state");
      tap_pause();
      for (int k = 0; k < length; k++) begin
        tap_step(k == length - 1 || k == pause_after, value[k], tdo);
        captured[k] = tdo;
        if (k == pause_after && k != length - 1)
          tap_pause();
      end
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Exit1 state");
      tap_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in a Pause state");
      tap_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Exit2 state");
      tap_step(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail("test_tdo high in an Update state");
    endtask

    // Clears run with BIST_CTRL already selected, in the six edges from
    // Run-Test/Idle through Update-DR and back.
    task bist_clear_run(output real update_time);
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      update_time = $realtime;
      bist_stop(update_time);
    endtask

    // Polls BIST_STATUS until done, with BIST_STATUS already selected.
    task bist_poll_done(output logic [14:0] status);
      logic [31:0] captured;
      real update_time;
      for (int polls = 0; polls <= 200; polls++) begin
        tap_scan(1'b0, 15, '0, captured, update_time);
        status = captured[14:0];
        if (status[13])
          break;
        if (status[12:0] != '0)
          fail($sformatf("BIST fail bits read %013b before done", status[12:0]));
      end
    endtask

    // Sets run, clears it delay ring cycles later and returns the done bit
    // that the run left.
    task bist_cut_run(input int delay, output bit done);
      logic [14:0] status;
      real run_time;
      real update_time;
      bist_set_run(1'b1, run_time);
      repeat (delay - 6)
        ring_sync();
      bist_clear_run(update_time);
      wait_running("after a run cleared");
      bist_status(status);
      if (status[14] || status[12:0] != '0)
        fail($sformatf("BIST_STATUS after a run cleared %0d ring cycles after it was set: %015b", delay, status));
      done = status[13];
    endtask

    // RESETS
    function void core_reset_begin();
      model_reset();
      core_state = CORE_RESET;
    endfunction

    // The reset ends at the third core edge after the pin rises (the first in
    // scan mode), and the cycle that this edge starts is phase 0.
    function void core_reset_end();
      int edges;
      edges = bus.test_mode ? 1 : 3;
      core_reset_end_time = $realtime + edges * core_period;
      // With run still set, BIST starts again and the slot phase follows its end instead.
      phase_expected = bist_run ? -1 : int'((cycle + edges + 1) % PASSES);
      reset_release_cycle = cycle;
      if (bist_run) begin
        core_state = CORE_BIST;
      end else begin
        core_state = CORE_LOADING;
        set_open_deadline();
      end
    endfunction

    function void ring_reset_begin();
      ring_in_reset = 1'b1;
      if (bist_run) begin
        bist_run = 1'b0;
        if (core_state == CORE_BIST_ENTRY)
          model_reset();
        if (core_state == CORE_BIST || core_state == CORE_BIST_ENTRY) begin
          core_state = CORE_LOADING;
          open_deadline = FOREVER_NS;
        end
      end
      // A transfer whose ports have closed is applied completely. The core may
      // also drop it, so its records are not held to an order.
      order_armed = 1'b0;
      order_expected.delete();
      if (transfer_state == TRANSFER_ARMED)
        apply_transfer(transfer_word);
      transfer_state = TRANSFER_IDLE;
      if (core_state == CORE_LOADING)
        open_deadline = FOREVER_NS;
    endfunction

    function void ring_reset_end();
      ring_in_reset = 1'b0;
      ring_reset_end_time = $realtime + 3 * RING_PERIOD;
      ring_update_register = ring_defaults();
      if (core_state == CORE_RUNNING)
        transfer_begin(ring_defaults());
      else if (core_state == CORE_LOADING)
        set_open_deadline();
    endfunction

    task core_reset_pulse(int ring_cycles);
      random_phase_delay(core_period);
      core_reset_pulse_now(ring_cycles);
    endtask

    // The same pulse, asserted at once: the caller keeps it clear of the edges.
    task core_reset_pulse_now(int ring_cycles);
      bus.rst_core_n = 1'b0;
      core_reset_begin();
      #(ring_cycles * RING_PERIOD);
      while (near_edge(core_start, core_period, $realtime) || near_edge(ring_start, RING_PERIOD, $realtime))
        #0.37;
      bus.rst_core_n = 1'b1;
      core_reset_end();
    endtask

    // With poke set, the ring commands are held high through the reset and the
    // three edges that end it, where they must all be ignored.
    task ring_reset_pulse(int ring_cycles, bit poke);
      random_phase_delay(RING_PERIOD);
      bus.rst_ring_n = 1'b0;
      ring_reset_begin();
      if (poke) begin
        bus.ring_sdi = 1'b1;
        bus.ring_shift = 1'b1;
        bus.ring_capture = 1'b1;
        bus.ring_update = 1'b1;
        bus.test_tms = 1'b0;
        bus.test_tdi = 1'b1;
      end
      fork
        repeat (ring_cycles - 1) begin
          @(posedge bus.clk_ring);
          #1.0;
          if (bus.ring_sdo !== 1'b0 || bus.test_tdo !== 1'b0)
            fail("ring_sdo or test_tdo high during a ring reset");
          if (poke) begin
            bus.ring_capture = 1'($urandom);
            bus.ring_shift = 1'($urandom);
          end
        end
      join_none
      #(ring_cycles * RING_PERIOD);
      while (near_edge(core_start, core_period, $realtime) || near_edge(ring_start, RING_PERIOD, $realtime))
        #0.37;
      bus.rst_ring_n = 1'b1;
      ring_reset_end();
      if (poke) begin
        bus.ring_update = 1'b1;
        repeat (3)
          @(posedge bus.clk_ring);
        #(RING_DRIVE);
        bus.ring_sdi = 1'b0;
        bus.ring_shift = 1'b0;
        bus.ring_capture = 1'b0;
        bus.ring_update = 1'b0;
      end
    endtask

    task wait_running(string where);
      int waited;
      waited = 0;
      while (core_state != CORE_RUNNING) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: ports never opened", where));
          end_run();
        end
      end
    endtask

    // Both resets from the start, then the core loads the defaults.
    task bring_up();
      bus.rst_core_n = 1'b0;
      bus.rst_ring_n = 1'b0;
      ring_in_reset = 1'b1;
      core_state = CORE_RESET;
      model_reset();
      repeat (2)
        @(posedge bus.clk_ring);
      checks_enabled = 1'b1;
      repeat (RESET_RING_CYCLES)
        @(posedge bus.clk_ring);
      random_phase_delay(RING_PERIOD);
      bus.rst_ring_n = 1'b1;
      ring_reset_end();
      random_phase_delay(RING_PERIOD);
      bus.rst_core_n = 1'b1;
      core_reset_end();
      wait_running("bring-up");
      ring_wait_idle("bring-up");
    endtask

    // TRAFFIC
    logic [2:0] last_tag[CHANNELS];
    logic [10:0] next_epoch[CHANNELS];
    longint sample_center[CHANNELS];
    longint sample_spread[CHANNELS];
    bit traffic_on;
    int traffic_channel_low;
    int traffic_channel_high;
    int traffic_dump_gap;
    int traffic_meas_gap;
    int traffic_dump_style;
    bit traffic_measurements;

    function logic [2:0] tag_for(int c);
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 4)
        last_tag[c] = last_tag[c];
      else if (choice < 8)
        last_tag[c] = last_tag[c] + 3'd1;
      else if (choice < 9)
        last_tag[c] = last_tag[c] + 3'd2;
      else
        last_tag[c] = 3'($urandom);
      return last_tag[c];
    endfunction

    function longint sample_for(int c);
      return sample_center[c] + longint'($urandom_range(0, 2 * int'(sample_spread[c]))) - sample_spread[c];
    endfunction

    function void queue_dump(int c, logic [2:0] tag, int gap, int style);
      dump_queue.push_back('{random_dump(c, tag, style), gap, 1'b0});
    endfunction

    function void queue_measurement(int c, int gap);
      measurement_queue.push_back('{make_measurement(c, next_epoch[c], sample_for(c)), gap});
      next_epoch[c] = next_epoch[c] + 11'd1;
    endfunction

    function void top_up_traffic();
      int c;
      if (traffic_on) begin
        while (dump_queue.size() < 4) begin
          c = $urandom_range(traffic_channel_low, traffic_channel_high);
          queue_dump(c, tag_for(c), $urandom_range(0, traffic_dump_gap), traffic_dump_style);
        end
        while (traffic_measurements && measurement_queue.size() < 4) begin
          c = $urandom_range(traffic_channel_low, traffic_channel_high);
          if ($urandom_range(0, 49) == 0)
            next_epoch[c] = next_epoch[c] + 11'($urandom_range(2, 5));
          queue_measurement(c, $urandom_range(0, traffic_meas_gap));
        end
      end
    endfunction

    task wait_dumps_sent();
      while (dump_queue.size() > 0)
        @(posedge bus.clk_core);
    endtask

    task wait_measurements_sent();
      while (measurement_queue.size() > 0)
        @(posedge bus.clk_core);
    endtask

    // Stops the sources, lets every record leave, and checks that nothing is
    // left over: every dump delivered, every envelope request complete, and
    // every channel's last CMC record carrying its final flags.
    task drain(string where);
      int waited;
      traffic_on = 1'b0;
      res_ready_percent = 100;
      core_sync();
      wait_dumps_sent();
      wait_measurements_sent();
      waited = 0;
      while (expected_loop.size() > 0 || expected_envelope.size() > 0 || transfer_state != TRANSFER_IDLE ||
             !cmc_quiet()) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 20000)
          break;
      end
      wait_core_cycles(64);
      if (expected_loop.size() > 0)
        fail($sformatf("%s: %0d loop records never arrived", where, expected_loop.size()));
      if (expected_envelope.size() > 0)
        fail($sformatf("%s: %0d envelope records never arrived", where, expected_envelope.size()));
      for (int c = 0; c < CHANNELS; c++)
        if (pending_change[c] || reported_flags[c] != model.flags(c))
          fail($sformatf("%s: channel %0d has a flag change since cycle %0d with no CMC record (last reported %03b, final %03b)",
                         where, c, pending_since[c], reported_flags[c], model.flags(c)));
    endtask

    function ring_word_t random_config();
      ring_word_t word;
      word = without_commands(ring_update_register);
      word.bin_i = 4'($urandom);
      word.bin_j = 4'($urandom);
      word.gain_k1 = 16'($urandom);
      word.gain_k2 = 16'($urandom);
      word.out_shift = 6'($urandom_range(8, 40));
      return word;
    endfunction

    function void set_samples(int c, longint center, longint spread);
      sample_center[c] = center;
      sample_spread[c] = spread;
    endfunction

    task request_envelope(int c);
      ring_word_t word;
      word = without_commands(ring_update_register);
      word.env_request = 1'b1;
      word.env_channel = 5'(c);
      ring_write(word, 1'b0);
    endtask

    // TEST: WORKLOAD
    // Back-to-back bursts of all 32 channels and a measurement every cycle,
    // each to another history macro than the one before.
    task test_workload();
      int order[32];
      int swap;
      int bursts;
      int k;
      real start_ns;
      bursts = 40;
      bring_up();
      res_ready_percent = 100;
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, longint'(c * 40) - 600, 300);
      core_sync();
      for (int burst = 0; burst < bursts; burst++) begin
        for (int i = 0; i < 32; i++)
          order[i] = i;
        for (int i = 31; i > 0; i--) begin
          k = $urandom_range(0, i);
          swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end
        for (int i = 0; i < 32; i++)
          dump_queue.push_back('{random_dump(order[i], 3'(burst), 0), 0, i == 0});
      end
      for (int m = 0; m < bursts * BURST_GOAL + 64; m++)
        queue_measurement(m % CHANNELS, 0);
      wait_core_cycles(40);
      start_ns = $realtime;
      workload_window = 1'b1;
      wait_dumps_sent();
      workload_window = 1'b0;
      $display("FIGURE workload_start_ns %0d", int'(start_ns));
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      core_sync();
      measurement_queue.delete();
      measurement_active = 1'b0;
      drain("workload");
      $display("FIGURE burst_cycles %0d", burst_cycles_max);
      $display("FIGURE disc_latency %0d", latency_max);
      if (burst_cycles_max > BURST_GOAL)
        fail($sformatf("burst of 32 dumps took %0d cycles, goal %0d", burst_cycles_max, BURST_GOAL));
      if (burst_cycles_max < 0)
        fail("no burst measured");
      if (latency_max > LOOP_LATENCY)
        fail($sformatf("discriminator latency %0d cycles, goal %0d", latency_max, LOOP_LATENCY));
      if (workload_meas_closed > 0)
        fail($sformatf("meas_ready low in %0d cycles of the workload, with every measurement to another macro and no flag change",
                       workload_meas_closed));
    endtask

    // TEST: GAPS
    // Random gaps of 0 to 8 idle cycles between dumps, random channels and
    // tags, junk offered whenever a ready is low.
    task test_gaps();
      bring_up();
      ring_write(random_config(), 1'b0);
      res_ready_percent = 90;
      junk_offers = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, 0, 2000);
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 8;
      traffic_meas_gap = 3;
      traffic_dump_style = 0;
      traffic_measurements = 1'b1;
      traffic_on = 1'b1;
      while (dumps_accepted < 700)
        @(posedge bus.clk_core);
      ring_write(random_config(), 1'b0);
      while (dumps_accepted < 1400)
        @(posedge bus.clk_core);
      traffic_on = 1'b0;
      core_sync();
      wait_dumps_sent();
      for (int c = 0; c < 3; c++)
        request_envelope($urandom_range(0, 31));
      drain("gaps");
    endtask

    // TEST: NEAR DUMPS OF ONE CHANNEL
    task near_patterns(int style);
      int others[4];
      for (int k = 0; k < 4; k++)
        others[k] = 20 + k;
      core_sync();

      // back to back, then one to three slots apart, idle between
      for (int spacing = 0; spacing < 4; spacing++)
        for (int k = 0; k < 4; k++)
          queue_dump(1, tag_for(1), spacing * PASSES, style);

      // one to three slots apart, other channels between
      for (int spacing = 1; spacing < 4; spacing++)
        for (int k = 0; k < 3; k++) begin
          queue_dump(2, tag_for(2), 0, style);
          for (int between = 0; between < spacing; between++)
            queue_dump(others[between], tag_for(others[between]), 0, style);
        end

      // several channels interleaved
      for (int k = 0; k < 24; k++) begin
        int c;
        c = 3 + (k % 3) + ((k / 6) % 2);
        queue_dump(c, tag_for(c), 0, style);
      end

      // envelope: same tag one slot apart, next tag, then a skipped epoch
      queue_dump(4, 3'd1, 0, style);
      queue_dump(4, 3'd1, 0, style);
      queue_dump(4, 3'd2, 0, style);
      queue_dump(4, 3'd2, PASSES, style);
      queue_dump(4, 3'd3, 0, style);
      queue_dump(4, 3'd5, 0, style);
      queue_dump(4, 3'd6, 2 * PASSES, style);
      last_tag[4] = 3'd6;
      wait_dumps_sent();
    endtask

    // Near dumps of two channels after a configuration update
    task bin_pair_dumps(ring_word_t word);
      ring_write(word, 1'b0);
      core_sync();
      for (int k = 0; k < 8; k++)
        queue_dump(10 + (k / 4), tag_for(10 + (k / 4)), (k % 4 == 3) ? PASSES : 0, k % 3);
      wait_dumps_sent();
    endtask

    task test_near();
      ring_word_t word;
      bit phase_sign;
      int first;
      int second;
      bring_up();
      res_ready_percent = 100;
      for (int c = 0; c < CHANNELS; c++)
        last_tag[c] = 3'($urandom);

      // defaults, random data and the extreme dumps
      near_patterns(0);
      near_patterns(2);
      core_sync();
      for (int k = 0; k < 2 * case_dumps; k++)
        dump_queue.push_back('{case_dump(k, 5 + (k % 2), 3'(k / 4)), 0, 1'b0});
      wait_dumps_sent();

      // extreme configurations
      word = ring_defaults();
      word.gain_k1 = 16'hffff;
      word.gain_k2 = 16'hffff;
      word.out_shift = 6'd0;
      ring_write(word, 1'b0);
      near_patterns(2);
      core_sync();
      for (int k = 0; k < case_dumps; k++)
        dump_queue.push_back('{case_dump(k, 7, 3'd0), 0, 1'b0});
      wait_dumps_sent();
      word.bin_i = 4'd13;
      word.bin_j = 4'd15;
      word.out_shift = 6'd63;
      ring_write(word, 1'b0);
      near_patterns(0);
      word.bin_i = 4'd6;
      word.bin_j = 4'd6;
      word.out_shift = 6'd17;
      ring_write(word, 1'b0);
      near_patterns(1);
      core_sync();
      for (int k = 0; k < case_dumps; k++)
        dump_queue.push_back('{case_dump(k, 8, 3'd1), 0, 1'b0});
      wait_dumps_sent();

      // Bins i and j in one lane, in both pass orders, and fields of 12 to 15
      // (bin 11) beside another bin of the last lane.
      for (int lane = 0; lane < LANES; lane++) begin
        first = $urandom_range(0, PASSES - 1);
        second = (first + $urandom_range(1, PASSES - 1)) % PASSES;
        for (int order = 0; order < 2; order++) begin
          word = random_config();
          word.bin_i = 4'(lane * PASSES + (order == 0 ? first : second));
          word.bin_j = 4'(lane * PASSES + (order == 0 ? second : first));
          bin_pair_dumps(word);
        end
      end
      word = random_config();
      word.bin_i = 4'($urandom_range(12, 15));
      word.bin_j = 4'(11 - $urandom_range(1, PASSES - 1));
      bin_pair_dumps(word);
      word.bin_j = word.bin_i;
      word.bin_i = 4'(11 - $urandom_range(1, PASSES - 1));
      bin_pair_dumps(word);
      word.bin_i = 4'($urandom_range(12, 15));
      word.bin_j = 4'($urandom_range(12, 15));
      bin_pair_dumps(word);

      // two dumps one slot apart, then the envelope after tags 1, 2 and 4
      core_sync();
      queue_dump(12, 3'd1, 0, 0);
      queue_dump(12, 3'd2, 0, 0);
      queue_dump(12, 3'd4, 0, 0);
      wait_dumps_sent();
      request_envelope(12);
      request_envelope(4);
      request_envelope(1);

      // 64-bit wrap of the phase: case dump 2 gives e = 3 * 2^23 with bins 0 and 1
      word = ring_defaults();
      word.bin_i = 4'd0;
      word.bin_j = 4'd1;
      word.gain_k1 = 16'hffff;
      word.gain_k2 = 16'hffff;
      word.out_shift = 6'd40;
      ring_write(word, 1'b0);
      phase_sign = 1'b0;
      core_sync();
      for (int k = 0; k < 3500; k++)
        dump_queue.push_back('{case_dump(2, 9, 3'd0), 0, 1'b0});
      while (dump_queue.size() > 0) begin
        @(posedge bus.clk_core);
        if (model.channel[9].phase < 0)
          phase_sign = 1'b1;
      end
      if (!phase_sign)
        fail("the phase of channel 9 never passed 2^63, so the wrap was not exercised");
      request_envelope(9);
      drain("near");
    endtask

    // TEST: RESULTS BACK-PRESSURE
    bit schedule_on;

    task ready_schedule();
      int percents[8] = '{50, 0, 20, 0, 90, 5, 0, 70};
      int lengths[8] = '{300, 150, 300, 400, 100, 300, 250, 200};
      while (schedule_on)
        for (int k = 0; k < 8 && schedule_on; k++) begin
          res_ready_percent = percents[k];
          wait_core_cycles(lengths[k]);
        end
    endtask

    task test_backpressure();
      ring_word_t word;
      bring_up();
      word = random_config();
      word.thr_mean = 16'd100;
      word.thr_var = 24'd3000;
      ring_write(word, 1'b0);
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, 100, 95);

      // results stalled as a burst starts
      res_ready_percent = 0;
      core_sync();
      for (int k = 0; k < 32; k++)
        queue_dump(k, 3'd0, 0, 0);
      wait_core_cycles(200);
      $display("stalled burst: %0d dumps accepted with res_ready held low", dumps_accepted);
      if (dumps_accepted == 0)
        fail("no dump accepted as the burst started");
      res_ready_percent = 100;
      wait_dumps_sent();

      // windows of channels 0 to 3 fill and their flags toggle
      schedule_on = 1'b1;
      fork
        ready_schedule();
      join_none
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 0;
      traffic_dump_style = 0;
      traffic_measurements = 1'b0;
      traffic_on = 1'b1;
      core_sync();
      for (int m = 0; m < 4 * 700; m++)
        queue_measurement(m % 4, 0);
      wait_measurements_sent();
      request_envelope(2);
      for (int m = 0; m < 4 * 200; m++)
        queue_measurement(m % 4, $urandom_range(0, 1));
      wait_measurements_sent();
      schedule_on = 1'b0;
      if (credit_stalls == 0)
        fail("dmp_ready never closed on loop record credits");
      if (cmc_records == 0)
        fail("no CMC record under back-pressure");
      drain("back-pressure");
    endtask

    // TEST: CMC STATISTICS
    // Thresholds at zero and then back form the flags of every full window
    // again, so that each reports its M, V and last epoch in a CMC record.
    task report_statistics();
      ring_word_t word;
      ring_word_t zero;
      word = without_commands(ring_update_register);
      zero = word;
      zero.thr_mean = '0;
      zero.thr_var = '0;
      ring_write(zero, 1'b0);
      ring_write(word, 1'b0);
    endtask

    // The intake takes a few measurements ahead of their macro, so the rate
    // is judged from the ninth acceptance on.
    task measure_paced(int channels[$], string what);
      int intervals;
      int cycles;
      int records;
      core_sync();
      pacing_mark = measurements_accepted + 9;
      foreach (channels[k])
        queue_measurement(channels[k], 0);
      wait_measurements_sent();
      intervals = channels.size() - 9;
      cycles = int'(last_measurement_cycle - pacing_mark_cycle);
      records = cmc_records - pacing_mark_records;
      if (cycles < 2 * intervals - 4 || cycles > 2 * intervals + 2 * records + 12)
        fail($sformatf("%0d measurements of %s after the first nine took %0d cycles with %0d CMC records, expected one every two cycles",
                       intervals, what, cycles, records));
    endtask

    task test_cmc();
      ring_word_t word;
      ring_word_t restart_word;
      int channels[$];
      int count_before;
      bring_up();
      word = ring_defaults();
      word.thr_mean = 16'd100;
      word.thr_var = 24'd3000;
      ring_write(word, 1'b0);

      // window start-up of all 32 channels together, with dumps in bursts
      for (int c = 0; c < CHANNELS; c++) begin
        longint centers[5] = '{0, 100, -100, 600, -700};
        longint spreads[3] = '{30, 95, 250};
        set_samples(c, centers[c % 5], spreads[c % 3]);
        next_epoch[c] = 11'($urandom_range(0, 2047));
      end
      next_epoch[6] = 11'd1900;
      next_epoch[14] = 11'd2040;
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 0;
      traffic_dump_style = 0;
      traffic_measurements = 1'b0;
      traffic_on = 1'b1;
      res_ready_percent = 100;
      core_sync();
      for (int round = 0; round < 262; round++)
        for (int c = 0; c < CHANNELS; c++)
          if (c == 7 || c == 15 || c == 23) begin
            measurement_queue.push_back('{case_measurement((c == 15) ? round : ((c == 7) ? 0 : 1), c, next_epoch[c]), 0});
            next_epoch[c] = next_epoch[c] + 11'd1;
          end else begin
            queue_measurement(c, 0);
          end
      wait_measurements_sent();
      for (int c = 0; c < CHANNELS; c++)
        if (model.channel[c].count != WINDOW)
          fail($sformatf("stimulus: channel %0d window not full", c));
      wait_cmc_quiet();
      if (cmc_records < CHANNELS)
        fail($sformatf("only %0d CMC records after all 32 windows filled", cmc_records));

      // threshold change through the ring while dumps keep coming
      count_before = cmc_records;
      word.thr_mean = 16'd650;
      word.thr_var = 24'd20000;
      ring_write(word, 1'b0);
      wait_core_cycles(200);
      if (cmc_records - count_before < 4)
        fail($sformatf("stimulus: the threshold change reported only %0d flag changes", cmc_records - count_before));

      // same-macro measurements back to back, on every history macro
      for (int macro = 0; macro < 8; macro++) begin
        channels.delete();
        for (int m = 0; m < 64; m++)
          channels.push_back(macro + 8 * (m % 4));
        measure_paced(channels, $sformatf("the four channels of macro %0d", macro));
        channels.delete();
        for (int m = 0; m < 32; m++)
          channels.push_back(macro + 8 * (macro % 4));
        measure_paced(channels, $sformatf("channel %0d alone", macro + 8 * (macro % 4)));
      end
      report_statistics();

      // restart of every channel with full windows and both envelope entries valid
      traffic_on = 1'b0;
      core_sync();
      wait_dumps_sent();
      core_sync();
      for (int c = 0; c < CHANNELS; c++)
        queue_dump(c, 3'd2, 0, 0);
      for (int c = 0; c < CHANNELS; c++)
        queue_dump(c, 3'd3, 0, 0);
      wait_dumps_sent();
      for (int c = 0; c < CHANNELS; c++)
        if (model.channel[c].count != WINDOW || model.flags(c) == 3'b000)
          fail($sformatf("stimulus: channel %0d has no full window before the restart", c));
      restart_word = without_commands(ring_update_register);
      restart_word.restart = '1;
      ring_write(restart_word, 1'b1);

      // Restarts of channel 0 and then channel 1 must leave the cleared
      // entries of every other channel as they are.
      restart_word.restart = 32'h0000_0001;
      ring_write(restart_word, 1'b1);
      restart_word.restart = 32'h0000_0002;
      ring_write(restart_word, 1'b1);

      // A dump with the tag of the cleared current entry must start from zero.
      core_sync();
      for (int c = 0; c < CHANNELS; c++) begin
        queue_dump(c, 3'd3, 0, 0);
        last_tag[c] = 3'd3;
      end
      wait_dumps_sent();
      for (int c = 0; c < CHANNELS; c++)
        request_envelope(c);

      // windows fill again from the restart
      core_sync();
      for (int round = 0; round < WINDOW + 4; round++)
        for (int c = 0; c < CHANNELS; c++)
          queue_measurement(c, 0);
      wait_measurements_sent();
      wait_core_cycles(100);
      for (int c = 0; c < CHANNELS; c++)
        if (model.channel[c].count != WINDOW)
          fail($sformatf("stimulus: channel %0d window not full again after the restart", c));
      traffic_on = 1'b1;

      // window restarts: a skipped epoch, a repeated epoch
      core_sync();
      next_epoch[1] = next_epoch[1] + 11'd1;
      next_epoch[2] = next_epoch[2] + 11'd7;
      next_epoch[4] = next_epoch[4] - 11'd1;
      for (int round = 0; round < 40; round++)
        for (int c = 0; c < CHANNELS; c++)
          queue_measurement(c, 0);
      wait_measurements_sent();
      drain("cmc");
    endtask

    // TEST: RECORDS AROUND A TRANSFER
    // Channels 2, 3, 30 and 31 hold a mean between the two thresholds used,
    // and channel 20 sends the last record before each change. The changes
    // then leave pending channels above and below the last one sent, and the
    // sweep reaches the highest ones last.
    task test_transfer_records();
      ring_word_t word;
      int changing[4] = '{2, 3, 30, 31};
      int restarted[$];
      int c;
      int close_offers;
      bit outlier_queued;
      logic sdo;
      bring_up();
      word = without_commands(ring_update_register);
      foreach (changing[k])
        set_samples(changing[k], 450, 40);
      set_samples(20, -30, 40);
      res_ready_percent = 100;

      // windows fill, channel 20 last
      core_sync();
      for (int round = 0; round < WINDOW; round++) begin
        foreach (changing[k])
          queue_measurement(changing[k], 0);
        if (round < WINDOW - 1)
          queue_measurement(20, 0);
      end
      wait_measurements_sent();
      wait_cmc_quiet();
      core_sync();
      queue_measurement(20, 0);
      wait_measurements_sent();
      wait_cmc_quiet();
      if (last_cmc_channel != 20 || model.flags(20) != 3'b001)
        fail($sformatf("stimulus: last CMC record from channel %0d, channel 20 flags %03b", last_cmc_channel, model.flags(20)));
      foreach (changing[k])
        if (model.flags(changing[k]) != 3'b011)
          fail($sformatf("stimulus: channel %0d flags %03b before the threshold change", changing[k], model.flags(changing[k])));

      // mean threshold above the four means, then back below them
      word.thr_mean = 16'd600;
      ring_write(word, 1'b1);
      wait_cmc_quiet();
      if (last_cmc_channel != 3)
        fail($sformatf("stimulus: last CMC record after the first change from channel %0d", last_cmc_channel));
      word.thr_mean = 16'd300;
      ring_write(word, 1'b1);
      drain("threshold changes");
      if (order_records != 8)
        fail($sformatf("stimulus: %0d CMC records checked against the round-robin order, expected 8", order_records));
      foreach (changing[k])
        if (reported_flags[changing[k]] != 3'b011)
          fail($sformatf("stimulus: channel %0d reported flags %03b after the second change", changing[k], reported_flags[changing[k]]));

      // Restart of a channel whose flags change just before the update. The
      // outlier that changes them is offered 0 to 96 ns after the ring edge
      // before the update edge, one offset per channel, so that some land in
      // the cycles where the core drains for the transfer. The cleared channel
      // must then be reported once, and its record never repeated.
      for (int k = 4; k < 30; k++)
        if (k != 20) begin
          restarted.push_back(k);
          set_samples(k, 206, 0);
        end
      core_sync();
      for (int round = 0; round < WINDOW; round++)
        foreach (restarted[k])
          queue_measurement(restarted[k], 0);
      wait_measurements_sent();
      wait_cmc_quiet();
      close_offers = 0;
      foreach (restarted[k]) begin
        c = restarted[k];
        if (model.flags(c) != 3'b001 || reported_flags[c] != 3'b001)
          fail($sformatf("stimulus: channel %0d flags %03b, reported %03b before its restart", c, model.flags(c), reported_flags[c]));
        set_samples(c, 32767, 0);
        word = without_commands(ring_update_register);
        word.restart = 32'(1) << c;
        ring_capture_idle({2'b00, word});
        wait_cmc_quiet();
        ring_sync();
        outlier_queued = 1'b0;
        fork
          begin
            #(4.0 * k);
            queue_measurement(c, 0);
            outlier_queued = 1'b1;
          end
        join_none
        ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
        ring_update_register = word;
        transfer_begin(word);
        wait (outlier_queued);
        wait_transfer_applied();
        wait_measurements_sent();
        if (armed_cycle > last_measurement_cycle && armed_cycle - last_measurement_cycle <= 12)
          close_offers++;
        ring_wait_idle("after a restart");
        wait_cmc_quiet();
      end
      drain("restarts");
      if (close_offers < 4)
        fail($sformatf("stimulus: only %0d outliers accepted in the 12 cycles before the ports closed", close_offers));
    endtask

    // A restart of one channel and an envelope channel with no request
    function ring_word_t command_word();
      ring_word_t word;
      word = without_commands(ring_update_register);
      word.restart = 32'(1) << $urandom_range(0, 31);
      word.env_channel = 5'($urandom_range(1, 31));
      return word;
    endfunction

    // TEST: RING
    task test_ring();
      logic [125:0] status;
      logic [125:0] read;
      logic [125:0] written;
      ring_word_t word;
      logic sdo;
      int iterations;
      bit covered;
      ring_word_t next_word;
      int busy_captures;
      int idle_captures;
      bring_up();

      // readback of the defaults, then precedence of the commands
      ring_read(status);
      check_readback(status, ring_defaults(), "defaults");
      if (status[124] || !status[125])
        fail($sformatf("idle capture after bring-up: busy %0b core_open %0b", status[124], status[125]));
      written = {2'b11, random_config()};
      ring_sync();
      ring_shift_word(written, read);
      ring_step(1'b1, 1'b1, 1'b1, 1'b0, sdo);
      ring_shift_word('0, read);
      check_readback(read, ring_defaults(), "capture with shift");
      word = random_config();
      written = {2'b10, word};
      ring_sync();
      ring_shift_word(written, read);
      wait_cmc_quiet();
      ring_sync();
      ring_step(1'b0, 1'b1, 1'b1, 1'b1, sdo);
      ring_update_register = word;
      transfer_begin(word);
      ring_shift_word('0, read);
      if (read != written)
        fail($sformatf("update with capture and shift changed the shift register: %032h, expected %032h", read, written));
      wait_transfer_applied();
      ring_wait_idle("update with capture");

      // updates at every offset of the dumps in flight
      traffic_channel_low = 0;
      traffic_channel_high = 5;
      traffic_dump_gap = 0;
      traffic_dump_style = 0;
      traffic_measurements = 1'b0;
      res_ready_percent = 100;
      traffic_on = 1'b1;
      for (int k = 1; k <= 12; k++)
        offset_hits[k] = 0;
      iterations = 0;
      covered = 1'b0;
      while (!covered && iterations < 40) begin
        ring_sync();
        repeat ($urandom_range(0, 6))
          ring_sync();
        ring_write(random_config(), iterations % 4 == 0);
        iterations++;
        covered = 1'b1;
        for (int k = 1; k <= LOOP_LATENCY; k++)
          if (offset_hits[k] < 2)
            covered = 1'b0;
      end
      if (!covered)
        fail("ring updates did not meet the dumps at every cycle offset");

      // an update while busy is ignored, and capture and shift with it too
      word = random_config();
      meas_pause = 1'b1;
      ring_capture_idle({2'b00, word});
      wait_cmc_quiet();
      ring_sync();
      ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
      ring_update_register = word;
      transfer_begin(word);
      ring_step(1'b0, 1'b0, 1'b1, 1'b0, sdo);
      ring_step(1'b1, 1'b1, 1'b0, 1'b0, sdo);
      ring_step(1'b0, 1'b1, 1'b1, 1'b1, sdo);
      ring_shift_word('0, read);
      if (read[125] != 1'b1 || read[122:0] != word[123:1])
        fail($sformatf("update, capture and shift while busy changed the shift register: %032h", read));
      if (read[123] != 1'b1)
        fail("busy low in a capture one ring cycle after an accepted update");
      wait_transfer_applied();
      meas_pause = 1'b0;
      ring_wait_idle("update while busy");
      drain("ring updates");

      // A capture in any ring cycle of a transfer shows the word as written
      // while busy is high, and without its commands once busy is low. The
      // restart and env_channel fields carry the commands, with no envelope
      // request, so nothing is queued.
      busy_captures = 0;
      idle_captures = 0;
      next_word = command_word();
      ring_capture_idle({2'b00, next_word});
      for (int delay = 0; delay < 12; delay++) begin
        word = next_word;
        next_word = command_word();
        meas_pause = 1'b1;
        wait_cmc_quiet();
        ring_sync();
        ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
        ring_update_register = word;
        transfer_begin(word);
        repeat (delay)
          ring_sync();
        ring_capture_shift({2'b00, next_word}, read);
        if (read[124]) begin
          busy_captures++;
          if (read[123:0] != word)
            fail($sformatf("capture %0d ring cycles after an update, busy high: update register %031h, expected %031h as written",
                           delay + 1, read[123:0], word));
        end else begin
          idle_captures++;
          if (read[123:0] != without_commands(word))
            fail($sformatf("capture %0d ring cycles after an update, busy low: update register %031h, expected %031h with the commands cleared",
                           delay + 1, read[123:0], without_commands(word)));
        end
        wait_transfer_applied();
        meas_pause = 1'b0;
        ring_update_register = without_commands(word);
      end
      if (busy_captures == 0 || idle_captures == 0)
        fail($sformatf("stimulus: captures after an update showed busy high %0d times and low %0d times",
                       busy_captures, idle_captures));

      // channel restart: windows, loop state and envelope of channel 5 cleared
      word = without_commands(ring_update_register);
      word.thr_mean = 16'd50;
      word.thr_var = 24'd100;
      ring_write(word, 1'b1);
      set_samples(5, 300, 200);
      set_samples(6, -300, 200);
      core_sync();
      for (int m = 0; m < 2 * 260; m++)
        queue_measurement(5 + (m % 2), 0);
      for (int k = 0; k < 12; k++)
        queue_dump(5 + (k % 2), 3'(k / 4), 0, 0);
      wait_measurements_sent();
      wait_dumps_sent();
      if (model.flags(5) == 3'b000)
        fail("stimulus: channel 5 flags not set before its restart");
      word = without_commands(ring_update_register);
      word.restart = 32'h0000_0020;
      ring_write(word, 1'b1);
      request_envelope(5);
      request_envelope(6);
      core_sync();
      for (int k = 0; k < 6; k++)
        queue_dump(5, 3'd3, 0, 0);
      for (int m = 0; m < 20; m++)
        queue_measurement(5, 0);
      wait_dumps_sent();
      wait_measurements_sent();

      // restart and envelope request in one word, then a restart under traffic
      word = without_commands(ring_update_register);
      word.restart = 32'h0000_0040;
      word.env_request = 1'b1;
      word.env_channel = 5'd6;
      ring_write(word, 1'b1);
      traffic_channel_low = 0;
      traffic_channel_high = 7;
      traffic_measurements = 1'b1;
      traffic_meas_gap = 1;
      traffic_on = 1'b1;
      wait_core_cycles(300);
      word = without_commands(ring_update_register);
      word.restart = 32'hf000_000f;
      ring_write(word, 1'b1);
      wait_core_cycles(300);
      traffic_on = 1'b0;
      request_envelope(3);
      drain("ring");
      ring_read(status);
      // Every transfer has completed after the drain, so the command fields read 0.
      check_readback(status, without_commands(ring_update_register), "final");
    endtask

    // Writes an envelope request, with the configuration unchanged, or with
    // full set also a restart of every channel and both thresholds one
    // higher. With reset_offset below 0, returns the core edges from the
    // first that samples meas_ready low to the first that samples an
    // envelope record on res_data with res_valid high (-1 if none comes
    // within 200). Otherwise asserts the core reset inside the cycle that
    // follows the edge reset_offset edges after the first low meas_ready,
    // and returns -1.
    task automatic envelope_apply_cycles(bit full, int reset_offset, output int span);
      ring_word_t word;
      int edges;
      word = without_commands(ring_update_register);
      word.env_request = 1'b1;
      word.env_channel = 5'($urandom_range(0, 31));
      if (full) begin
        word.restart = '1;
        word.thr_mean = word.thr_mean + 16'd1;
        word.thr_var = word.thr_var + 24'd1;
      end
      wait_cmc_quiet();
      core_sync();
      if (!bus.meas_ready)
        fail("core reset in an envelope request: meas_ready low before the update");
      ring_write_start(word);
      edges = 0;
      forever begin
        @(posedge bus.clk_core);
        if (!bus.meas_ready)
          break;
        edges++;
        if (edges > 2000) begin
          fail("core reset in an envelope request: meas_ready never fell");
          break;
        end
      end
      span = -1;
      for (int k = 0; k <= 200; k++) begin
        if (reset_offset < 0 && bus.res_valid && bus.res_data[63:62] == RECORD_ENVELOPE) begin
          span = k;
          break;
        end
        if (k == reset_offset) begin
          #1.0;
          random_phase_delay(core_period - 2.5);
          core_reset_pulse_now(RESET_RING_CYCLES);
          break;
        end
        @(posedge bus.clk_core);
      end
    endtask

    // TEST: CORE RESET
    task test_core_reset();
      logic [125:0] status;
      ring_word_t word;
      int span;
      int unused;
      string what;
      bring_up();
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, 0, 500);
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 2;
      traffic_meas_gap = 1;
      traffic_dump_style = 0;
      traffic_measurements = 1'b1;
      res_ready_percent = 90;

      // alone in mid-traffic, at the minimum length, after 0 to 3 updates
      for (int iteration = 0; iteration < 5; iteration++) begin
        for (int u = 0; u < iteration % 4; u++)
          ring_write(random_config(), 1'b0);
        traffic_on = 1'b1;
        wait_core_cycles($urandom_range(100, 600));
        if (iteration == 2) begin
          fork
            core_reset_pulse(3 * RESET_RING_CYCLES);
            begin
              repeat (12)
                @(posedge bus.clk_ring);
              ring_read(status);
              if (status[125])
                fail("core_open high in a capture while the core was in reset");
            end
          join
        end else begin
          core_reset_pulse(RESET_RING_CYCLES);
        end
        wait_running("core reset");
        wait_core_cycles(300);
      end
      drain("core reset in traffic");

      // in each cycle of a configuration transfer
      for (int offset = 0; offset < 12; offset++) begin
        word = random_config();
        if (offset % 3 == 1) begin
          word.env_request = 1'b1;
          word.env_channel = 5'($urandom_range(0, 31));
        end
        ring_write_start(word);
        #(offset * 25.0 + $urandom_range(0, 7000) / 1000.0);
        core_reset_pulse(RESET_RING_CYCLES);
        wait_running("core reset in a transfer");
        repeat (8)
          ring_sync();
        ring_wait_idle("core reset in a transfer");
        core_sync();
        for (int k = 0; k < 8; k++)
          queue_dump($urandom_range(0, 31), 3'd0, 0, 0);
        drain("core reset in a transfer");
      end

      // in each core cycle of an envelope request's apply
      // With no traffic and the same kind of word, an apply takes the same
      // number of core cycles each time, counted from the first edge that
      // samples meas_ready low. A request without a reset gives the count up
      // to the first envelope record offered; the reset then falls inside
      // each of those cycles in turn. The records that it cuts are discarded
      // and the command is lost, so none may be offered before the ports
      // reopen, nor after. The second sweep adds a restart of every channel
      // and a threshold change, so that the reset also falls in their cycles.
      for (int full = 0; full < 2; full++) begin
        envelope_apply_cycles(full[0], -1, span);
        if (span < 0) begin
          fail("core reset in an envelope request: no envelope record after the request");
          span = 0;
        end
        what = full ? "core reset in an envelope request with a restart and a threshold change" : "core reset in an envelope request";
        $display("%s: first record %0d edges after meas_ready low, reset cut into cycles 0 to %0d", what, span, span);
        ring_wait_idle("envelope request before the resets");
        drain("envelope request before the resets");
        for (int offset = 0; offset <= span; offset++) begin
          envelope_apply_cycles(full[0], offset, unused);
          wait_running("core reset in an envelope request");
          ring_wait_idle("core reset in an envelope request");
          drain("core reset in an envelope request");
        end
      end

      // scan mode passes the reset pin straight through the synchronizer
      bus.test_mode = 1'b1;
      traffic_on = 1'b1;
      wait_core_cycles(200);
      core_reset_pulse(RESET_RING_CYCLES);
      wait_running("core reset in scan mode");
      wait_core_cycles(300);
      drain("core reset in scan mode");
      bus.test_mode = 1'b0;
    endtask

    // TEST: RING RESET
    task test_ring_reset();
      logic [125:0] read;
      ring_word_t word;
      bring_up();
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, 0, 500);
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 1;
      traffic_meas_gap = 1;
      traffic_dump_style = 0;
      traffic_measurements = 1'b1;
      res_ready_percent = 95;

      // alone in mid-traffic; the core keeps its state and takes the defaults
      for (int iteration = 0; iteration < 3; iteration++) begin
        ring_write(random_config(), 1'b0);
        traffic_on = 1'b1;
        wait_core_cycles($urandom_range(200, 500));
        meas_pause = 1'b1;
        wait_cmc_quiet();
        ring_reset_pulse(RESET_RING_CYCLES, 1'b1);
        if (iteration == 0)
          ring_shift_word('0, read);
        else
          ring_capture_shift('0, read);
        wait_transfer_applied();
        meas_pause = 1'b0;
        if (iteration == 0) begin
          if (read != '0)
            fail($sformatf("shift register after a ring reset: %032h", read));
        end else begin
          check_readback(read, ring_defaults(), "first capture after a ring reset");
        end
        ring_wait_idle("ring reset");
        wait_core_cycles(300);
      end

      // both resets together, and released in either order
      for (int iteration = 0; iteration < 3; iteration++) begin
        ring_write(random_config(), 1'b0);
        wait_core_cycles($urandom_range(100, 400));
        random_phase_delay(RING_PERIOD);
        bus.rst_core_n = 1'b0;
        bus.rst_ring_n = 1'b0;
        core_reset_begin();
        ring_reset_begin();
        #(RESET_RING_CYCLES * RING_PERIOD);
        random_phase_delay(2.0);
        if (iteration == 1) begin
          bus.rst_core_n = 1'b1;
          core_reset_end();
          #(RING_PERIOD);
          random_phase_delay(2.0);
          bus.rst_ring_n = 1'b1;
          ring_reset_end();
        end else begin
          bus.rst_ring_n = 1'b1;
          ring_reset_end();
          if (iteration == 0)
            #(RING_PERIOD);
          random_phase_delay(2.0);
          bus.rst_core_n = 1'b1;
          core_reset_end();
        end
        wait_running("both resets");
        ring_wait_idle("both resets");
        wait_core_cycles(300);
      end
      drain("ring reset in traffic");

      // while the core takes a transfer
      for (int offset = 0; offset < 12; offset++) begin
        word = random_config();
        ring_write_start(word);
        #(offset * 25.0 + $urandom_range(0, 7000) / 1000.0);
        ring_reset_pulse(RESET_RING_CYCLES, 1'b0);
        repeat (12)
          ring_sync();
        ring_wait_idle("ring reset in a transfer");
        wait_transfer_applied();
        core_sync();
        for (int k = 0; k < 8; k++)
          queue_dump($urandom_range(0, 31), 3'd0, 0, 0);
        drain("ring reset in a transfer");
      end
    endtask

    // TEST: BIST
    task test_bist();
      logic [31:0] captured;
      logic [14:0] status;
      logic tdo;
      real update_time;
      real run_time;
      ring_word_t word;
      ring_word_t ignored;
      logic [125:0] ring_status;
      logic sdo;
      int polls;
      real not_done_time;
      int cut_low;
      int cut_high;
      int cut_middle;
      bit low_tried;
      bit done;
      bring_up();
      word = random_config();
      word.thr_mean = 16'd100;
      word.thr_var = 24'd3000;
      ring_write(word, 1'b1);

      // instruction capture and bypass
      tap_reset();
      tap_scan(1'b0, 16, 32'h0000_b5e3, captured, update_time);
      if (captured[15:0] != {16'hb5e3 << 1})
        fail($sformatf("BYPASS after Test-Logic-Reset shifted out %04h, expected %04h", captured[15:0], 16'hb5e3 << 1));
      tap_instruction(4'b0110);
      tap_scan(1'b0, 8, 32'h0000_00a7, captured, update_time);
      if (captured[7:0] != 8'h4e)
        fail($sformatf("BYPASS (0110) shifted out %02h, expected 4e", captured[7:0]));
      bist_status(status);
      if (status != '0)
        fail($sformatf("BIST_STATUS before any run: %015b", status));

      // Pause states: BIST_STATUS reads zero whatever test_tdi carries, and
      // BYPASS passes the pattern one bit late.
      tap_scan_paused(1'b1, 4, 1, 32'h0000_0009, captured);
      if (captured[3:0] != 4'b0001)
        fail($sformatf("Capture-IR with pauses gave %04b, expected 0001", captured[3:0]));
      tap_scan_paused(1'b0, 15, 6, 32'h0000_6d2b, captured);
      if (captured[14:0] != '0)
        fail($sformatf("BIST_STATUS with pauses before any run: %015b", captured[14:0]));
      tap_scan_paused(1'b1, 4, 2, 32'h0000_0006, captured);
      tap_scan_paused(1'b0, 16, 9, 32'h0000_b5e3, captured);
      if (captured[15:0] != {16'hb5e3 << 1})
        fail($sformatf("BYPASS with pauses shifted out %04h, expected %04h", captured[15:0], 16'hb5e3 << 1));

      // a run started in mid-traffic: windows 200 epochs into the fill
      for (int c = 0; c < CHANNELS; c++)
        set_samples(c, 100, 95);
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 0;
      traffic_dump_style = 0;
      traffic_measurements = 1'b0;
      res_ready_percent = 100;
      traffic_on = 1'b1;
      core_sync();
      for (int m = 0; m < 8 * 200; m++)
        queue_measurement(m % 8, 0);
      wait_measurements_sent();
      for (int m = 0; m < 8 * 400; m++)
        queue_measurement(m % 8, 0);
      wait_core_cycles(50);
      bist_set_run(1'b1, run_time);

      // Test-Logic-Reset keeps run, and the reload request keeps busy high
      tap_reset();
      ring_read(ring_status);
      if (!ring_status[124])
        fail("ring busy low while the core runs BIST");
      ignored = random_config();
      ring_sync();
      ring_shift_word({2'b00, ignored}, ring_status);
      ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
      polls = 0;
      not_done_time = run_time;
      tap_instruction(4'b1001);
      forever begin
        tap_scan(1'b0, 15, '0, captured, update_time);
        status = captured[14:0];
        if (status[13])
          break;
        not_done_time = update_time;
        if (update_time - run_time > (BIST_CYCLES + 8) * core_period + 30 * RING_PERIOD)
          fail($sformatf("BIST not done %0.0f ns after run was set", update_time - run_time));
        polls++;
        if (polls > 200) begin
          fail("BIST never finished");
          break;
        end
      end
      // The capture of a 15-bit scan comes 17 ring cycles before its update,
      // and done crosses through two more.
      cut_low = int'((not_done_time - run_time) / RING_PERIOD) - 20;
      cut_high = int'((update_time - run_time) / RING_PERIOD) - 16;
      if (cut_low < 7)
        cut_low = 7;
      if (status[12:0] != '0)
        fail($sformatf("BIST fail bits %013b", status[12:0]));
      if (!status[14])
        fail("BIST_STATUS run low while run is set");
      tap_instruction(4'b1000);
      tap_scan(1'b0, 1, 32'd1, captured, update_time);
      if (captured[0] != 1'b1)
        fail("BIST_CTRL capture shows run low while it is set");
      bist_set_run(1'b0, update_time);
      wait_running("after BIST");
      ring_wait_idle("after BIST");
      wait_measurements_sent();
      wait_core_cycles(200);
      bist_status(status);
      if (status != 15'b010_0000_0000_0000)
        fail($sformatf("BIST_STATUS after a finished run: %015b", status));
      tap_scan_paused(1'b0, 15, 12, 32'h0000_2c5a, captured);
      if (captured[14:0] != 15'b010_0000_0000_0000)
        fail($sformatf("BIST_STATUS with pauses after a finished run: %015b", captured[14:0]));

      // a core reset clears done
      core_reset_pulse(RESET_RING_CYCLES);
      wait_running("core reset after BIST");
      bist_status(status);
      if (status != '0)
        fail($sformatf("BIST_STATUS after a core reset: %015b", status));

      // a run ended early
      wait_core_cycles(300);
      bist_set_run(1'b1, run_time);
      wait_core_cycles(400);
      bist_set_run(1'b0, update_time);
      wait_running("after an ended BIST run");
      bist_status(status);
      if (status[12:0] != '0 || status[14])
        fail($sformatf("BIST_STATUS after an ended run: %015b", status));

      // a run cleared six ring cycles after it was set
      wait_core_cycles(300);
      bist_cut_run(6, done);
      if (done)
        fail("BIST done after a run cleared six ring cycles after it was set");

      // Runs cleared near their end, halving the interval between the polls
      // of the first run that saw done low and high, until two clears one ring
      // cycle apart fall on either side of the end.
      low_tried = 1'b0;
      while (cut_high - cut_low > 1) begin
        cut_middle = (cut_low + cut_high) / 2;
        bist_cut_run(cut_middle, done);
        if (done) begin
          cut_high = cut_middle;
        end else begin
          cut_low = cut_middle;
          low_tried = 1'b1;
        end
      end
      if (!low_tried)
        bist_cut_run(cut_low, done);

      // a core reset while run stays set restarts the run
      wait_core_cycles(300);
      bist_set_run(1'b1, run_time);
      wait_core_cycles(800);
      core_reset_pulse(RESET_RING_CYCLES);
      wait_core_cycles(400);
      bist_status(status);
      if (status[13] || !status[14])
        fail($sformatf("BIST_STATUS soon after a core reset with run set: %015b, expected a new run", status));
      tap_instruction(4'b1001);
      bist_poll_done(status);
      if (!status[13] || status[12:0] != '0)
        fail($sformatf("BIST_STATUS of the run after a core reset: %015b", status));
      bist_set_run(1'b0, update_time);
      wait_running("after the run restarted by a core reset");

      // a ring reset ends a run
      wait_core_cycles(300);
      bist_set_run(1'b1, run_time);
      wait_core_cycles(500);
      ring_reset_pulse(RESET_RING_CYCLES, 1'b0);
      repeat (3)
        @(posedge bus.clk_ring);
      #(RING_DRIVE);
      tap_step(1'b0, 1'b0, tdo);
      bist_status(status);
      if (status[14])
        fail("BIST run still set after a ring reset");
      wait_core_cycles(300);
      drain("bist");
      bist_macro_faults();
    endtask

    // One run for each macro with a stuck read-data bit planted in its model.
    // Exactly that macro's fail bit must be set.
    task bist_macro_faults();
      real update_time;
      for (int m = 0; m < MACROS; m++) begin
        int bit_index = $urandom_range(0, 63);
        logic value = 1'($urandom);
        logic [14:0] expected = {2'b11, 13'(1) << m};
        logic [14:0] status;

        mpe_sram_fault_pkg::plant(MACRO_NAMES[m], bit_index, value);
        bist_set_run(1'b1, update_time);
        tap_instruction(4'b1001);
        bist_poll_done(status);
        if (status != expected)
          fail($sformatf("BIST_STATUS with bit %0d of %s stuck at %0b: %015b, expected %015b",
                         bit_index, MACRO_NAMES[m], value, status, expected));
        bist_set_run(1'b0, update_time);
        mpe_sram_fault_pkg::remove();
        wait_running($sformatf("after the BIST run with a fault in %s", MACRO_NAMES[m]));
      end
    endtask

    // A core reset just before the Capture-DR edge of a BIST_STATUS read,
    // after a run that failed on one macro. The capture may show the finished
    // run or a cleared status, never done with other fail bits.
    task test_bist_reset();
      localparam real OFFSETS[8] = '{3.1, 16.7, 33.3, 48.9, 51.3, 67.9, 84.1, 97.3};
      logic [31:0] captured;
      logic [14:0] status;
      logic [14:0] finished_status;
      real update_time;
      real capture_edge;
      real reset_time;
      int macro;
      bring_up();
      ring_write(random_config(), 1'b1);
      tap_reset();
      for (int k = 0; k < $size(OFFSETS); k++) begin
        macro = (k == 0) ? 8 : $urandom_range(0, MACROS - 1);
        mpe_sram_fault_pkg::plant(MACRO_NAMES[macro], $urandom_range(0, 63), 1'($urandom));
        bist_set_run(1'b1, update_time);
        tap_instruction(4'b1001);
        bist_poll_done(finished_status);
        if (finished_status != {2'b11, 13'(1) << macro})
          fail($sformatf("BIST_STATUS with %s faulty: %015b", MACRO_NAMES[macro], finished_status));
        bist_set_run(1'b0, update_time);
        mpe_sram_fault_pkg::remove();
        wait_running($sformatf("after the run with %s faulty", MACRO_NAMES[macro]));
        tap_instruction(4'b1001);

        // The scan leaves Run-Test/Idle at the next ring edge and captures at
        // the third.
        capture_edge = $realtime - RING_DRIVE + 3 * RING_PERIOD;
        reset_time = capture_edge - OFFSETS[k];
        while (near_edge(core_start, core_period, reset_time))
          reset_time -= 0.37;
        fork
          tap_scan(1'b0, 15, '0, captured, update_time);
          begin
            #(reset_time - $realtime);
            bus.rst_core_n = 1'b0;
            core_reset_begin();
          end
        join
        status = captured[14:0];
        if (status[13] ? (status != {1'b0, finished_status[13:0]}) : (status != '0))
          fail($sformatf("BIST_STATUS captured %0.1f ns after a core reset asserted (run with %s faulty): %015b",
                         OFFSETS[k], MACRO_NAMES[macro], status));
        #((RESET_RING_CYCLES - 4) * RING_PERIOD);
        while (near_edge(core_start, core_period, $realtime) || near_edge(ring_start, RING_PERIOD, $realtime))
          #0.37;
        bus.rst_core_n = 1'b1;
        core_reset_end();
        wait_running("core reset at a BIST_STATUS capture");
        bist_status(status);
        if (status != '0)
          fail($sformatf("BIST_STATUS after the core reset: %015b", status));
      end
    endtask

    // MAIN
    task run();
      bus.rst_core_n = 1'b0;
      bus.rst_ring_n = 1'b0;
      bus.test_mode = 1'b0;
      bus.test_se = 1'b0;
      bus.test_si = '0;
      bus.test_tms = 1'b1;
      bus.test_tdi = 1'b0;
      bus.dmp_valid = 1'b0;
      bus.dmp_data = '0;
      bus.meas_valid = 1'b0;
      bus.meas_data = '0;
      bus.res_ready = 1'b0;
      bus.ring_sdi = 1'b0;
      bus.ring_shift = 1'b0;
      bus.ring_capture = 1'b0;
      bus.ring_update = 1'b0;
      errors = 0;
      finished = 1'b0;
      cycle = 0;
      dumps_accepted = 0;
      measurements_accepted = 0;
      loop_records = 0;
      cmc_records = 0;
      envelope_records = 0;
      transfers_applied = 0;
      latency_max = 0;
      burst_cycles_max = -1;
      burst_start_last = -1;
      credit_stalls = 0;
      workload_meas_closed = 0;
      workload_window = 1'b0;
      last_cmc_channel = CHANNELS - 1;
      order_armed = 1'b0;
      order_records = 0;
      checks_enabled = 1'b0;
      bist_run = 1'b0;
      ring_in_reset = 1'b1;
      core_reset_end_time = 0.0;
      ring_reset_end_time = 0.0;
      open_deadline = FOREVER_NS;
      transfer_deadline = FOREVER_NS;
      bist_deadline = FOREVER_NS;
      ready_low_last = 0;
      last_measurement_cycle = -1000;
      pacing_mark = -1;
      pacing_mark_cycle = 0;
      pacing_mark_records = 0;
      last_cmc_cycle = -1000;
      quiet_cycles = 0;
      quiet_since = 0;
      cmc_gap_reported = 1'b0;
      dump_active = 1'b0;
      dump_wait = 0;
      dump_pause = 1'b0;
      dump_junk = 1'b0;
      measurement_active = 1'b0;
      measurement_wait = 0;
      meas_pause = 1'b0;
      measurement_junk = 1'b0;
      junk_offers = 1'b0;
      res_ready_percent = 100;
      traffic_on = 1'b0;
      traffic_channel_low = 0;
      traffic_channel_high = 31;
      traffic_dump_gap = 0;
      traffic_meas_gap = 0;
      traffic_dump_style = 0;
      traffic_measurements = 1'b0;
      for (int k = 1; k <= 12; k++)
        offset_hits[k] = 0;
      ring_update_register = ring_defaults();
      transfer_word = ring_defaults();
      model = new();

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 7.272;
      void'($urandom(seed));
      core_start = 0.5 + $urandom_range(0, int'(core_period * 1000.0)) / 1000.0;
      ring_start = 0.5 + $urandom_range(0, int'(RING_PERIOD * 1000.0)) / 1000.0;
      for (int c = 0; c < CHANNELS; c++) begin
        last_tag[c] = 3'd0;
        next_epoch[c] = 11'($urandom_range(0, 2047));
        sample_center[c] = 0;
        sample_spread[c] = 1000;
        reported_flags[c] = '0;
        pending_change[c] = 1'b0;
        pending_since[c] = 0;
        pending_quiet[c] = 0;
      end
      case (test_name)
        "workload": watchdog_ns = 200.0e3;
        "near": watchdog_ns = 400.0e3;
        default: watchdog_ns = 3.0e6;
      endcase
      $display("mpe_tb: test %s, seed %0d, core period %0.3f ns, LANES %0d", test_name, seed, core_period, LANES);
      load_cases();

      fork
        run_core_side();
        watchdog();
      join_none

      case (test_name)
        "workload": test_workload();
        "gaps": test_gaps();
        "near": test_near();
        "backpressure": test_backpressure();
        "cmc": test_cmc();
        "transfer_records": test_transfer_records();
        "ring": test_ring();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "bist": test_bist();
        "bist_reset": test_bist_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      end_run();
    endtask

    function new(virtual mpe_bus bus);
      this.bus = bus;
    endfunction

  endclass

endpackage

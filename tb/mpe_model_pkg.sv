package mpe_model_pkg;

  // SIZES
  localparam int CHANNELS = 32;
  localparam int BINS = 12;
  localparam int WINDOW = 256;

  // RECORD TYPES
  localparam logic [1:0] RECORD_LOOP = 2'b01;
  localparam logic [1:0] RECORD_CMC = 2'b10;
  localparam logic [1:0] RECORD_ENVELOPE = 2'b11;

  // RING WORD
  // Field order follows shift register bits [123:0], bin_i at the bottom.
  typedef struct packed {
    logic [4:0]  env_channel;
    logic        env_request;
    logic [31:0] restart;
    logic [23:0] thr_var;
    logic [15:0] thr_mean;
    logic [5:0]  out_shift;
    logic [15:0] gain_k2;
    logic [15:0] gain_k1;
    logic [3:0]  bin_j;
    logic [3:0]  bin_i;
  } ring_word_t;

  function automatic ring_word_t ring_defaults();
    ring_word_t word;
    word = '0;
    word.bin_i = 4'd1;
    word.bin_j = 4'd3;
    word.gain_k1 = 16'h0400;
    word.gain_k2 = 16'h0040;
    word.out_shift = 6'd24;
    word.thr_mean = 16'h0100;
    word.thr_var = 24'h010000;
    return word;
  endfunction

  function automatic ring_word_t without_commands(ring_word_t word);
    word.restart = '0;
    word.env_request = 1'b0;
    word.env_channel = '0;
    return word;
  endfunction

  // ARITHMETIC HELPERS
  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint field12(logic [607:0] data, int lsb);
    logic signed [11:0] value;
    value = data[lsb +: 12];
    return longint'(value);
  endfunction

  // D(b) = EI^2 + EQ^2 - LI^2 - LQ^2
  function automatic longint bin_power(logic [607:0] data, int bin);
    longint ei, eq, li, lq;
    ei = field12(data, 48 * bin);
    eq = field12(data, 48 * bin + 12);
    li = field12(data, 48 * bin + 24);
    lq = field12(data, 48 * bin + 36);
    return ei * ei + eq * eq - li * li - lq * lq;
  endfunction

  function automatic int bin_select(logic [3:0] field);
    return (field > 4'd11) ? 11 : int'(field);
  endfunction

  function automatic logic [4:0] dump_channel(logic [607:0] data);
    return data[604:600];
  endfunction

  function automatic logic [2:0] dump_tag(logic [607:0] data);
    return data[607:605];
  endfunction

  function automatic logic [4:0] measurement_channel(logic [95:0] data);
    return data[15:11];
  endfunction

  function automatic logic [10:0] measurement_epoch(logic [95:0] data);
    return data[10:0];
  endfunction

  // CMC sample, the difference formed at 41 bits before saturation
  function automatic longint cmc_sample(logic [95:0] data);
    logic signed [39:0] carrier;
    logic signed [39:0] code;
    carrier = data[55:16];
    code = data[95:56];
    return sat16(longint'(code) - longint'(carrier));
  endfunction

  // CHANNEL STATE
  typedef struct {
    longint rate;
    longint phase;
    bit entry_valid[2];
    logic [2:0] entry_tag[2];
    longint entry_bin[2][BINS];
    int current_entry;
    int count;
    longint sum;
    longint square_sum;
    logic [10:0] last_epoch;
    longint history[WINDOW];
    longint mean;
    longint variance;
    logic [2:0] flags;
  } channel_t;

  // REFERENCE MODEL
  class mpe_model;

    ring_word_t config_word;
    channel_t channel[CHANNELS];

    function new();
      config_word = ring_defaults();
      clear();
    endfunction

    function void clear_channel(int c);
      channel[c].rate = 0;
      channel[c].phase = 0;
      for (int entry = 0; entry < 2; entry++) begin
        channel[c].entry_valid[entry] = 0;
        channel[c].entry_tag[entry] = '0;
        for (int b = 0; b < BINS; b++)
          channel[c].entry_bin[entry][b] = 0;
      end
      channel[c].current_entry = -1;
      channel[c].count = 0;
      channel[c].sum = 0;
      channel[c].square_sum = 0;
      channel[c].last_epoch = '0;
      channel[c].mean = 0;
      channel[c].variance = 0;
      channel[c].flags = '0;
    endfunction

    // The history contents are left as they are, as in the macros: a word
    // is read only after the window has rewritten it.
    function void clear();
      for (int c = 0; c < CHANNELS; c++)
        clear_channel(c);
    endfunction

    // DUMP
    // Returns the loop record with the flags field at zero.
    function logic [63:0] dump(logic [607:0] data);
      int c;
      int bin_i;
      int bin_j;
      longint power[BINS];
      longint error;
      longint product1;
      longint product2;
      longint shifted;
      logic [63:0] record;
      c = int'(dump_channel(data));
      bin_i = bin_select(config_word.bin_i);
      bin_j = bin_select(config_word.bin_j);
      for (int b = 0; b < BINS; b++)
        power[b] = bin_power(data, b);

      // discriminator and loop filter
      error = 2 * power[bin_i] - power[bin_j];
      product1 = error * longint'({48'd0, config_word.gain_k1});
      product2 = error * longint'({48'd0, config_word.gain_k2});
      channel[c].rate = channel[c].rate + product2;
      channel[c].phase = channel[c].phase + channel[c].rate + product1;
      shifted = channel[c].phase >>> config_word.out_shift;

      update_envelope(c, dump_tag(data), power);

      record = '0;
      record[63:62] = RECORD_LOOP;
      record[61:57] = dump_channel(data);
      record[56:54] = dump_tag(data);
      record[50:39] = data[599:588];
      record[38:27] = data[587:576];
      record[26:0] = shifted[26:0];
      return record;
    endfunction

    function void update_envelope(int c, logic [2:0] tag, longint power[BINS]);
      int entry;
      int other;
      longint start;
      longint last;
      entry = int'(tag[0]);
      other = 1 - entry;
      for (int b = 0; b < BINS; b++) begin
        if (channel[c].entry_valid[entry] && channel[c].entry_tag[entry] == tag) begin
          start = channel[c].entry_bin[entry][b];
        end else if (channel[c].entry_valid[other] && channel[c].entry_tag[other] == 3'(tag - 3'd1)) begin
          last = channel[c].entry_bin[other][b];
          start = last - (last >>> 2);
        end else begin
          start = 0;
        end
        channel[c].entry_bin[entry][b] = sat16(start + sat16(power[b] >>> 8));
      end
      channel[c].entry_valid[entry] = 1;
      channel[c].entry_tag[entry] = tag;
      channel[c].current_entry = entry;
    endfunction

    // MEASUREMENT
    function void measure(logic [95:0] data);
      int c;
      int slot;
      logic [10:0] epoch;
      longint sample;
      longint old;
      c = int'(measurement_channel(data));
      epoch = measurement_epoch(data);
      slot = int'(epoch[7:0]);
      sample = cmc_sample(data);
      if (channel[c].count == 0 || epoch != 11'(channel[c].last_epoch + 11'd1)) begin
        channel[c].sum = sample;
        channel[c].square_sum = sample * sample;
        channel[c].count = 1;
      end else begin
        old = (channel[c].count == WINDOW) ? channel[c].history[slot] : 0;
        channel[c].sum = channel[c].sum + sample - old;
        channel[c].square_sum = channel[c].square_sum + sample * sample - old * old;
        if (channel[c].count < WINDOW)
          channel[c].count++;
      end
      channel[c].history[slot] = sample;
      channel[c].last_epoch = epoch;
      form_statistics(c);
    endfunction

    function void form_statistics(int c);
      longint spread;
      spread = 256 * channel[c].square_sum - channel[c].sum * channel[c].sum;
      if (spread < 0)
        $display("MODEL ERROR negative spread on channel %0d", c);
      channel[c].mean = channel[c].sum >>> 8;
      channel[c].variance = spread / 65536;
      if (channel[c].variance > (longint'(1) << 27) - 1)
        channel[c].variance = (longint'(1) << 27) - 1;
      form_flags(c);
    endfunction

    function void form_flags(int c);
      logic ready;
      longint magnitude;
      ready = (channel[c].count == WINDOW);
      magnitude = (channel[c].mean < 0) ? -channel[c].mean : channel[c].mean;
      channel[c].flags[0] = ready;
      channel[c].flags[1] = ready && magnitude > longint'({48'd0, config_word.thr_mean});
      channel[c].flags[2] = ready && channel[c].variance > longint'({40'd0, config_word.thr_var});
    endfunction

    function logic [2:0] flags(int c);
      return channel[c].flags;
    endfunction

    function logic [63:0] cmc_record(int c);
      logic [63:0] record;
      record[63:62] = RECORD_CMC;
      record[61:57] = 5'(c);
      record[56:54] = channel[c].flags;
      record[53:43] = channel[c].last_epoch;
      record[42:27] = 16'(channel[c].mean);
      record[26:0] = 27'(channel[c].variance);
      return record;
    endfunction

    // CONFIGURATION
    function void set_configuration(ring_word_t word);
      config_word = without_commands(word);
    endfunction

    function bit thresholds_differ(ring_word_t word);
      return word.thr_mean != config_word.thr_mean || word.thr_var != config_word.thr_var;
    endfunction

    function void reform_all_flags();
      for (int c = 0; c < CHANNELS; c++)
        form_flags(c);
    endfunction

    // ENVELOPE RECORDS
    // Current entry groups 0 to 3, then the last epoch's groups 0 to 3.
    function void envelope_records(int c, ref logic [63:0] records[$]);
      int current;
      int other;
      bit valid[2];
      logic [2:0] tag[2];
      int entry[2];
      logic [63:0] record;
      current = channel[c].current_entry;
      if (current < 0) begin
        valid[0] = 0;
        valid[1] = 0;
        entry[0] = 0;
        entry[1] = 1;
      end else begin
        other = 1 - current;
        entry[0] = current;
        entry[1] = other;
        valid[0] = channel[c].entry_valid[current];
        valid[1] = channel[c].entry_valid[other] && valid[0] &&
                   channel[c].entry_tag[other] == 3'(channel[c].entry_tag[current] - 3'd1);
      end
      for (int which = 0; which < 2; which++) begin
        tag[which] = valid[which] ? channel[c].entry_tag[entry[which]] : 3'd0;
        for (int group = 0; group < 4; group++) begin
          record = '0;
          record[63:62] = RECORD_ENVELOPE;
          record[61:57] = 5'(c);
          record[56] = 1'(which);
          record[55] = valid[which];
          record[54:52] = tag[which];
          record[51:50] = 2'(group);
          if (valid[which]) begin
            record[15:0] = 16'(channel[c].entry_bin[entry[which]][3 * group]);
            record[31:16] = 16'(channel[c].entry_bin[entry[which]][3 * group + 1]);
            record[47:32] = 16'(channel[c].entry_bin[entry[which]][3 * group + 2]);
          end
          records.push_back(record);
        end
      end
    endfunction

  endclass

endpackage

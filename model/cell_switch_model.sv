// Reference model of forwarding, header rewrite, drops and counters of the cell switch
package cell_switch_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned cell_bytes_t [64];

  // Small generator of our own, so that every simulator draws the same traffic from one seed
  class model_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction
  endclass

  // One cell as the uplink sends it
  class switch_cell;
    int          uplink;
    int          number;
    cell_bytes_t data;

    function bit [31:0] header();
      return {data[0], data[1], data[2], data[3]};
    endfunction

    function int index();
      return data[3] | ((data[2] & 1) << 8);
    endfunction
  endclass

  // One copy that a channel must send
  class expected_copy;
    switch_cell  sent_cell;
    int          beam;
    cell_bytes_t data;
  endclass

  // Fate of one cell, for the conservation checks
  class cell_record;
    int copies;
    int delivered;
    int missed;
    bit uncertain;
  endclass

  class switch_model;
    int num_beams;

    // configuration as written over the ring
    bit [25:0] table_entry [512];
    bit        table_bad [512];
    bit [31:0] beam_map [4];
    bit [31:0] allowed_map [4];
    int        beam_limit [32];

    // scoreboard
    expected_copy pending [4][32][$];
    cell_record   records [4][int];
    bit           allow_skips;
    string        last_error;

    // counts kept by the model
    int sent [4];
    int partial_sent [4];
    int empty_sent [4];
    int uncorrectable_sent [4];
    int copies_expected [32];
    int delivered [32];
    int missed [32];
    int channel_received [4];
    int last_number [4][4][32];

    function new(int beams);
      num_beams = beams;
      for (int i = 0; i < 512; i++) begin
        table_entry[i] = '0;
        table_bad[i] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        beam_map[c] = '0;
        allowed_map[c] = '0;
      end
      for (int b = 0; b < 32; b++)
        beam_limit[b] = 64;
      for (int c = 0; c < 4; c++)
        for (int u = 0; u < 4; u++)
          for (int b = 0; b < 32; b++)
            last_number[c][u][b] = -1;
      allow_skips = 0;
      clear_counts();
    endfunction

    function int label_bits();
      return 26 - num_beams;
    endfunction

    function bit [31:0] beam_mask_all();
      return (num_beams >= 32) ? '1 : ((32'd1 << num_beams) - 1);
    endfunction

    // table entry as the ring writes it: mask in NUM_BEAMS-1:0, label above it
    function bit [31:0] entry_word(bit [31:0] mask, bit [31:0] label);
      bit [31:0] label_mask;
      label_mask = (32'd1 << label_bits()) - 1;
      return ((label & label_mask) << num_beams) | (mask & beam_mask_all());
    endfunction

    function bit [31:0] entry_mask(int index);
      return table_entry[index] & beam_mask_all();
    endfunction

    function bit [31:0] entry_label(int index);
      return table_entry[index] >> num_beams;
    endfunction

    function void set_entry(int index, bit [31:0] mask, bit [31:0] label);
      table_entry[index] = entry_word(mask, label);
      table_bad[index] = 0;
    endfunction

    function void set_map(int channel, bit [31:0] map);
      beam_map[channel] = map & beam_mask_all();
      allowed_map[channel] |= beam_map[channel];
    endfunction

    // forget maps of the past once no copy under them can still be on its way
    function void settle_maps();
      for (int c = 0; c < 4; c++)
        allowed_map[c] = beam_map[c];
    endfunction

    function bit beam_served(int beam);
      for (int c = 0; c < 4; c++)
        if (beam_map[c][beam])
          return 1;
      return 0;
    endfunction

    function int popcount(bit [31:0] value);
      int n;
      n = 0;
      for (int i = 0; i < 32; i++)
        n += value[i];
      return n;
    endfunction

    // header of one copy on the downlink: beam, reserved bits passed, label zero-extended
    function bit [31:0] copy_header(bit [31:0] uplink_header, int beam, bit [31:0] label);
      return {beam[4:0], uplink_header[26:16], label[15:0]};
    endfunction

    // the beams that a cell goes to, before limits
    function bit [31:0] destinations(switch_cell sent_cell);
      int index;
      index = sent_cell.index();
      if (table_bad[index])
        return '0;
      return entry_mask(index);
    endfunction

    // A cell fully sent: queue its copies. Returns the number of copies.
    function int expect_cell(switch_cell sent_cell);
      bit [31:0] mask;
      bit [31:0] header;
      bit [31:0] outgoing;
      cell_record record;
      int index;
      int copies;

      index = sent_cell.index();
      sent[sent_cell.uplink]++;
      if (table_bad[index]) begin
        uncorrectable_sent[sent_cell.uplink]++;
        return 0;
      end
      mask = entry_mask(index);
      if (mask == 0) begin
        empty_sent[sent_cell.uplink]++;
        return 0;
      end

      header = sent_cell.header();
      outgoing = entry_label(index);
      copies = 0;
      for (int b = 0; b < num_beams; b++) begin
        if (mask[b]) begin
          expected_copy copy;
          bit [31:0] rewritten;
          copy = new();
          copy.sent_cell = sent_cell;
          copy.beam = b;
          copy.data = sent_cell.data;
          rewritten = copy_header(header, b, outgoing);
          copy.data[0] = rewritten[31:24];
          copy.data[1] = rewritten[23:16];
          copy.data[2] = rewritten[15:8];
          copy.data[3] = rewritten[7:0];
          pending[sent_cell.uplink][b].push_back(copy);
          copies_expected[b]++;
          copies++;
        end
      end
      record = new();
      record.copies = copies;
      records[sent_cell.uplink][sent_cell.number] = record;
      return copies;
    endfunction

    // a malformed cell that must be dropped and counted as partial
    function void expect_partial(int uplink);
      partial_sent[uplink]++;
    endfunction

    // a cell cut by a reset or a restart: it may or may not arrive
    function void mark_uncertain(switch_cell sent_cell);
      if (records[sent_cell.uplink].exists(sent_cell.number))
        records[sent_cell.uplink][sent_cell.number].uncertain = 1;
    endfunction

    function bit copy_matches(expected_copy copy, cell_bytes_t data);
      for (int i = 0; i < 64; i++)
        if (copy.data[i] != data[i])
          return 0;
      return 1;
    endfunction

    function void note_missed(expected_copy copy);
      missed[copy.beam]++;
      if (records[copy.sent_cell.uplink].exists(copy.sent_cell.number))
        records[copy.sent_cell.uplink][copy.sent_cell.number].missed++;
    endfunction

    // A whole cell arrived on a channel. Returns 1 when it is an expected copy.
    function bit receive(int channel, cell_bytes_t data);
      bit [31:0] header;
      int beam;
      int uplink;
      int found;
      bit shared;

      header = {data[0], data[1], data[2], data[3]};
      beam = header[31:27];
      uplink = header[26:25];
      channel_received[channel]++;
      if (beam >= num_beams) begin
        $sformat(last_error, "channel %0d sent beam field %0d, above the beam count", channel, beam);
        return 0;
      end
      if (!allowed_map[channel][beam]) begin
        $sformat(last_error, "channel %0d sent a copy for beam %0d, which its map does not hold", channel, beam);
        return 0;
      end

      // A beam on several channels keeps its order on each channel only: a copy held
      // behind dlN_hold on one channel may leave after a later copy on another.
      shared = 0;
      for (int c = 0; c < 4; c++)
        if (c != channel && allowed_map[c][beam])
          shared = 1;

      found = -1;
      for (int i = 0; i < pending[uplink][beam].size(); i++) begin
        if (copy_matches(pending[uplink][beam][i], data)) begin
          found = i;
          break;
        end
        if (!allow_skips && !shared)
          break;
      end
      if (found < 0) begin
        if (pending[uplink][beam].size() == 0)
          $sformat(last_error, "channel %0d sent an unexpected copy for beam %0d (header %08h), nothing pending from uplink %0d",
                   channel, beam, header, uplink);
        else
          $sformat(last_error, "channel %0d sent copy for beam %0d header %08h, expected uplink %0d cell %0d header %02h%02h%02h%02h first",
                   channel, beam, header, uplink, pending[uplink][beam][0].sent_cell.number,
                   pending[uplink][beam][0].data[0], pending[uplink][beam][0].data[1],
                   pending[uplink][beam][0].data[2], pending[uplink][beam][0].data[3]);
        return 0;
      end

      if (shared) begin
        expected_copy copy;
        copy = pending[uplink][beam][found];
        pending[uplink][beam].delete(found);
        if (copy.sent_cell.number <= last_number[channel][uplink][beam]) begin
          $sformat(last_error, "channel %0d sent cell %0d of uplink %0d for beam %0d after cell %0d", channel,
                   copy.sent_cell.number, uplink, beam, last_number[channel][uplink][beam]);
          return 0;
        end
        last_number[channel][uplink][beam] = copy.sent_cell.number;
        delivered[beam]++;
        if (records[uplink].exists(copy.sent_cell.number))
          records[uplink][copy.sent_cell.number].delivered++;
        return 1;
      end

      for (int i = 0; i < found; i++)
        note_missed(pending[uplink][beam].pop_front());
      begin
        expected_copy copy;
        copy = pending[uplink][beam].pop_front();
        delivered[beam]++;
        if (records[uplink].exists(copy.sent_cell.number))
          records[uplink][copy.sent_cell.number].delivered++;
      end
      return 1;
    endfunction

    function int pending_count(int beam);
      int n;
      n = 0;
      for (int u = 0; u < 4; u++)
        n += pending[u][beam].size();
      return n;
    endfunction

    function int pending_total();
      int n;
      n = 0;
      for (int b = 0; b < 32; b++)
        n += pending_count(b);
      return n;
    endfunction

    // copies still pending on beams that some channel serves, of cells not cut by a reset
    function int pending_served();
      int n;
      n = 0;
      for (int b = 0; b < num_beams; b++)
        if (beam_served(b))
          for (int u = 0; u < 4; u++)
            for (int i = 0; i < pending[u][b].size(); i++) begin
              switch_cell sent_cell;
              sent_cell = pending[u][b][i].sent_cell;
              if (!(records[u].exists(sent_cell.number) && records[u][sent_cell.number].uncertain))
                n++;
            end
      return n;
    endfunction

    // records of one uplink, in no particular order
    function void uplink_records(int uplink, ref cell_record list[$]);
      int number;
      list.delete();
      if (records[uplink].first(number))
        do
          list.push_back(records[uplink][number]);
        while (records[uplink].next(number));
    endfunction

    // copies missed of cells that no reset cut
    function int missed_firm();
      int n;
      n = 0;
      for (int u = 0; u < 4; u++) begin
        cell_record list[$];
        uplink_records(u, list);
        foreach (list[i])
          if (!list[i].uncertain)
            n += list[i].missed;
      end
      return n;
    endfunction

    // the end of a window in which skips were allowed: copies left count as missed
    function void close_pending(int beam);
      for (int u = 0; u < 4; u++)
        while (pending[u][beam].size() > 0)
          note_missed(pending[u][beam].pop_front());
    endfunction

    // A reset or restart loses every cell in the switch
    function void flush_all();
      for (int u = 0; u < 4; u++)
        for (int b = 0; b < 32; b++)
          while (pending[u][b].size() > 0)
            note_missed(pending[u][b].pop_front());
    endfunction

    // cells of an uplink with at least one copy delivered, and with every copy missed
    function int cells_delivered(int uplink);
      int n;
      cell_record list[$];
      n = 0;
      uplink_records(uplink, list);
      foreach (list[i])
        if (list[i].delivered > 0)
          n++;
      return n;
    endfunction

    function int cells_lost(int uplink);
      int n;
      cell_record list[$];
      n = 0;
      uplink_records(uplink, list);
      foreach (list[i])
        if (list[i].delivered == 0 && list[i].missed == list[i].copies)
          n++;
      return n;
    endfunction

    function int cells_lost_before(int uplink, int number);
      int n;
      int key;
      n = 0;
      if (records[uplink].first(key))
        do
          if (key < number && records[uplink][key].delivered == 0 && records[uplink][key].missed == records[uplink][key].copies)
            n++;
        while (records[uplink].next(key));
      return n;
    endfunction

    function int cells_uncertain_lost(int uplink);
      int n;
      cell_record list[$];
      n = 0;
      uplink_records(uplink, list);
      foreach (list[i])
        if (list[i].uncertain && list[i].delivered == 0)
          n++;
      return n;
    endfunction

    function int cells_partly_delivered(int uplink);
      int n;
      cell_record list[$];
      n = 0;
      uplink_records(uplink, list);
      foreach (list[i])
        if (list[i].delivered > 0 && list[i].delivered < list[i].copies)
          n++;
      return n;
    endfunction

    // Start of a measured window: counters read back are compared with these
    function void clear_counts();
      for (int u = 0; u < 4; u++) begin
        sent[u] = 0;
        partial_sent[u] = 0;
        empty_sent[u] = 0;
        uncorrectable_sent[u] = 0;
        channel_received[u] = 0;
        records[u].delete();
      end
      for (int b = 0; b < 32; b++) begin
        copies_expected[b] = 0;
        delivered[b] = 0;
        missed[b] = 0;
      end
    endfunction
  endclass

endpackage

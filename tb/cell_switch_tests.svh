// Runs of the cell switch testbench, included into the class of cell_switch_tb

    task automatic traffic_unicast(int cells, int gap = 0);
      for (int u = 0; u < 4; u++) begin
        traffic_entries[u].delete();
        for (int b = 0; b < num_beams; b++)
          traffic_entries[u].push_back(unicast_entry(b));
        traffic_left[u] = cells;
      end
      traffic_gap = gap;
    endtask

    task automatic traffic_stop();
      for (int u = 0; u < 4; u++)
        traffic_left[u] = 0;
    endtask

    // wait until nothing is left to send and the channels have been silent
    task automatic wait_settled(int timeout_us, string phase);
      realtime limit;
      wait_sent(timeout_us);
      limit = $realtime + timeout_us * 1000.0;
      while (model.pending_served() > 0 && $realtime - last_delivery < 8000.0) begin
        #500.0;
        if ($realtime > limit) begin
          fail($sformatf("%s: channels still busy after %0d us", phase, timeout_us));
          break;
        end
      end
      #2000.0;
      for (int b = 0; b < num_beams; b++)
        if (model.beam_served(b))
          model.close_pending(b);
    endtask

    task automatic standard_setup();
      start_chip();
      write_unicast_entries();
      write_default_maps();
      enable_uplinks(4'hF);
    endtask

    // a short unicast run in which every count must be exact
    task automatic exact_traffic(int cells, string phase);
      counter_snapshot start_counts;
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 0;
      traffic_unicast(cells);
      wait_delivered(200, phase);
      check_counters_exact(start_counts, phase);
    endtask

    // a short unicast run checked by the scoreboard alone
    task automatic delivered_traffic(int cells, string phase);
      model.allow_skips = 0;
      traffic_unicast(cells);
      wait_delivered(200, phase);
      last_counts_valid = 0;
    endtask

    task automatic poll_status(input int bit_index, input int timeout_us, output bit seen);
      bit [31:0] value;
      realtime limit;
      limit = $realtime + timeout_us * 1000.0;
      seen = 0;
      while ($realtime < limit) begin
        ring_read(NODE_CHIP, 2, value);
        if (value[bit_index]) begin
          seen = 1;
          return;
        end
      end
    endtask

    function automatic int ceiling(real value);
      int whole;
      whole = $rtoi(value);
      if (whole < value)
        whole++;
      return whole;
    endfunction

    // groups of eight cells, each uplink on its own channel, a new permutation per group
    task automatic queue_permuted_cells(int cells_per_uplink);
      for (int k = 0; k < cells_per_uplink; k += 8) begin
        int permutation[4];
        for (int i = 0; i < 4; i++)
          permutation[i] = i;
        for (int i = 3; i > 0; i--) begin
          int j;
          int swap;
          j = rng.below(i + 1);
          swap = permutation[i];
          permutation[i] = permutation[j];
          permutation[j] = swap;
        end
        for (int j = k; j < k + 8 && j < cells_per_uplink; j++)
          for (int u = 0; u < 4; u++) begin
            int channel;
            int beams_here;
            channel = permutation[u];
            beams_here = (num_beams - channel + 3) / 4;
            void'(send_cell(u, unicast_entry(channel + 4 * rng.below(beams_here))));
          end
      end
    endtask

    // sustained line rate on all uplinks, no channel oversubscribed
    task automatic test_workload();
      int cells_per_uplink;
      counter_snapshot start_counts;
      realtime release_time;
      realtime last_end;
      real worst;
      int figure;

      if (!$value$plusargs("cells=%d", cells_per_uplink))
        cells_per_uplink = 100;
      start_chip();
      write_unicast_entries();
      write_default_maps();
      snapshot_now(start_counts);
      model.clear_counts();

      queue_permuted_cells(cells_per_uplink);

      // the channels start with a backlog of about five cells, so they never run dry
      set_holds(1);
      measuring = 1;
      enable_uplinks(4'hF);
      while (tx_cells[0] < 5)
        #100.0;
      release_time = $realtime;
      set_holds(0);
      wait_sent(400);
      last_end = $realtime;
      wait_delivered(200, "workload");
      measuring = 0;

      worst = 0;
      for (int u = 0; u < 4; u++) begin
        int n;
        real mean;
        n = uplink_start_times[u].size();
        if (n < 20) begin
          fail($sformatf("uplink %0d sent only %0d cells", u, n));
          continue;
        end
        mean = (uplink_start_times[u][n - 1] - uplink_start_times[u][4]) / (n - 5) / core_period_ns;
        note($sformatf("uplink %0d: %0d cells, mean interval %0.2f core cycles", u, n - 4, mean));
        if (mean > worst)
          worst = mean;
      end
      for (int c = 0; c < 4; c++) begin
        realtime first;
        realtime last;
        int n;
        real mean;
        n = 0;
        for (int i = 0; i < channel_sof_times[c].size(); i++)
          if (channel_sof_times[c][i] >= release_time + 3 * 1280.0 && channel_sof_times[c][i] <= last_end) begin
            if (n == 0)
              first = channel_sof_times[c][i];
            last = channel_sof_times[c][i];
            n++;
          end
        if (n < 20) begin
          fail($sformatf("channel %0d sent only %0d cells in the steady window", c, n));
          continue;
        end
        mean = (last - first) / (n - 1) / core_period_ns;
        note($sformatf("channel %0d: %0d cells, mean interval %0.2f core cycles", c, n, mean));
        if (mean > worst)
          worst = mean;
      end
      figure = ceiling(worst - 0.000001);
      $display("FIGURE cell_interval_cycles %0d", figure);
      check(figure <= 154, $sformatf("largest mean interval %0.2f core cycles is above 154", worst));
      check_counters_exact(start_counts, "workload");
    endtask

    // multicast: two beams on one channel, one beam on two channels
    task automatic test_multicast();
      int beam_a = 5;
      int beam_b = 1;
      bit [31:0] maps[4];
      int indices[$];
      bit [31:0] masks[$];
      bit [31:0] labels[$];
      counter_snapshot start_counts;
      int a_before;

      start_chip();
      maps[0] = (1 << 0) | (1 << 1) | (1 << 2) | (1 << beam_a);
      maps[1] = (1 << 4) | (1 << beam_a) | (1 << 6) | (1 << 7);
      maps[2] = 32'hF00;
      maps[3] = (1 << 3) | (model.beam_mask_all() & ~32'hFFF);
      write_maps(maps);
      write_limits(1023);

      indices = '{40, 41, 42, 43, 44, 45, 46, 47};
      masks = '{1 << beam_a, 1 << beam_b, (1 << beam_a) | (1 << beam_b), 32'h6, 32'h111 | 32'h8,
                model.beam_mask_all(), (1 << beam_a) | (1 << 6), (1 << 2) | (1 << beam_b) | (1 << beam_a)};
      for (int i = 0; i < 8; i++) begin
        bit [31:0] mask;
        mask = rng.next() & model.beam_mask_all();
        if (mask == 0)
          mask = 1 << 9;
        indices.push_back(48 + i);
        masks.push_back(mask);
      end
      foreach (indices[i])
        labels.push_back(rng.next());
      write_entries(indices, masks, labels);
      enable_uplinks(4'hF);
      snapshot_now(start_counts);
      model.clear_counts();

      // mixed fan-outs, holds toggling on channels 1 and 3
      traffic_entries[0] = '{40, 43, 46};
      traffic_entries[1] = '{41, 42, 43};
      traffic_entries[2] = '{42, 44, 47};
      traffic_entries[3] = '{45, 48, 49, 50, 51, 52, 53, 54, 55};
      traffic_gap = 60;
      traffic_idle = 5;
      for (int u = 0; u < 4; u++)
        traffic_left[u] = 16;
      hold_toggling = 1;
      fork
        while (hold_toggling) begin
          #(200.0 + rng.below(3000));
          if (hold_toggling) begin
            set_hold(1, !dl_hold_drive[1]);
            set_hold(3, rng.below(2));
          end
        end
      join_none
      wait_sent(400);
      hold_toggling = 0;
      #4000.0;
      set_holds(0);
      wait_delivered(400, "multicast mix");

      // beam A on channels 0 and 1 while beam B keeps channel 0 busy: A must still flow with channel 1 held
      traffic_gap = 0;
      traffic_idle = 0;
      traffic_entries[0] = '{40};
      traffic_entries[1] = '{41};
      traffic_entries[2] = '{42};
      traffic_left[0] = 20;
      traffic_left[1] = 20;
      traffic_left[2] = 12;
      #10000.0;
      set_hold(1, 1);
      a_before = beam_deliveries[beam_a];
      #15000.0;
      check(beam_deliveries[beam_a] > a_before + 2,
            $sformatf("beam %0d got %0d copies in 15 us with channel 1 held, channel 0 serves it too", beam_a,
                      beam_deliveries[beam_a] - a_before));
      set_hold(1, 0);
      wait_delivered(400, "one beam on two channels");
      check_counters_exact(start_counts, "multicast");
    endtask

    // queue limits: limit 0, a beam no channel serves, oversubscription
    task automatic test_oversub();
      bit [31:0] maps[4];
      counter_snapshot start_counts;
      counter_snapshot middle;
      bit [31:0] value;
      int indices[$];
      bit [31:0] masks[$];
      bit [31:0] labels[$];

      start_chip();
      write_unicast_entries();
      for (int c = 0; c < 4; c++)
        maps[c] = default_map(c);
      maps[2] &= ~(32'd1 << 2);
      write_maps(maps);
      write_limit(0, 8);
      write_limit(1, 0);
      write_limit(2, 3);
      write_limit(4, 16);
      write_limit(8, 20);
      indices = '{60, 61, 62, 63, 64};
      masks = '{1 << 1, (1 << 1) | (1 << 5), 1 << 2, (1 << 0) | (1 << 4), (1 << 0) | (1 << 8)};
      labels = '{11, 12, 13, 14, 15};
      write_entries(indices, masks, labels);
      enable_uplinks(4'hF);
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 1;

      // exact drops: limit 0 on beam 1, three cells kept for beam 2 that nobody serves
      for (int i = 0; i < 10; i++)
        void'(send_cell(0, 60));
      for (int i = 0; i < 6; i++)
        void'(send_cell(0, 61));
      for (int i = 0; i < 9; i++)
        void'(send_cell(1, 62, 0, 20));
      wait_sent(100);
      model.close_pending(1);
      wait_delivered(100, "limit 0");
      middle = new();
      read_counters(middle, 1, 0, 1, 1, 0);
      check(middle.length[2] == 3, $sformatf("beam 2 (limit 3, no channel) holds %0d descriptors", middle.length[2]));
      check(delta(middle.skips[1], start_counts.skips[1]) == 16, $sformatf("beam 1 (limit 0) skips %0d, expected 16", delta(middle.skips[1], start_counts.skips[1])));
      check(delta(middle.skips[2], start_counts.skips[2]) == 6, $sformatf("beam 2 skips %0d, expected 6", delta(middle.skips[2], start_counts.skips[2])));
      check(delta(middle.uplink[0][UPLINK_LIMIT], start_counts.uplink[0][UPLINK_LIMIT]) == 10,
            $sformatf("uplink 0 limit drops %0d, expected 10", delta(middle.uplink[0][UPLINK_LIMIT], start_counts.uplink[0][UPLINK_LIMIT])));
      check(delta(middle.uplink[1][UPLINK_LIMIT], start_counts.uplink[1][UPLINK_LIMIT]) == 6,
            $sformatf("uplink 1 limit drops %0d, expected 6", delta(middle.uplink[1][UPLINK_LIMIT], start_counts.uplink[1][UPLINK_LIMIT])));

      // four uplinks at line rate into channel 0
      for (int u = 0; u < 4; u++) begin
        traffic_entries[u] = '{63, 64, unicast_entry(0), unicast_entry(4), unicast_entry(8)};
        traffic_left[u] = 24;
      end
      traffic_gap = 0;
      for (int k = 0; k < 3; k++) begin
        #12000.0;
        ring_read(NODE_BEAMS, 'h40 + 0, value);
        check(value <= 8, $sformatf("beam 0 length %0d above its limit 8", value));
        ring_read(NODE_BEAMS, 'h40 + 4, value);
        check(value <= 16, $sformatf("beam 4 length %0d above its limit 16", value));
        ring_read(NODE_BEAMS, 'h40 + 8, value);
        check(value <= 20, $sformatf("beam 8 length %0d above its limit 20", value));
      end
      wait_settled(400, "oversubscription");

      // beam 2 gets a channel: exactly the first three cells sent to it leave
      model.allow_skips = 0;
      maps[3] |= 32'd1 << 2;
      write_maps(maps);
      while (model.delivered[2] < 3 && $realtime - last_delivery < 20000.0)
        #1000.0;
      #5000.0;
      check(model.delivered[2] == 3, $sformatf("beam 2 delivered %0d cells after it got a channel, expected 3", model.delivered[2]));
      model.close_pending(2);
      check_counters_conserved(start_counts, "oversubscription");
      ring_write(NODE_BEAMS, 'h80 + 1, 1);
      ring_read(NODE_BEAMS, 'h80 + 1, value);
      check(value == 0, $sformatf("beam 1 skips read %0d after a write", value));
      last_counts_valid = 0;
    endtask

    // backpressure: holds, full buffer, ready ignored, descriptor reserve
    task automatic watch_first_low();
      cells_at_first_low = -1;
      watch_ready = 1;
      fork
        while (watch_ready) begin
          @(negedge link_clk);
          #1.0;
          if (cells_at_first_low < 0)
            for (int u = 0; u < 4; u++)
              if (!ready_seen[u] && cells_at_first_low < 0)
                cells_at_first_low = tx_cells[0] + tx_cells[1] + tx_cells[2] + tx_cells[3];
        end
      join_none
    endtask

    // Cells of NUM_BEAMS copies on beams that no channel serves, then single copies, until fewer than
    // 8 times NUM_BEAMS descriptors are free: ready is high before that copy and low after it, so a
    // descriptor lost anywhere earlier in the run shows here. The queues must be empty at the start.
    task automatic fill_descriptors(int entry, int bulk_cells);
      counter_snapshot lengths;
      int start_cells;
      int threshold;
      int bulk;
      int in_use;

      start_cells = tx_cells[0] + tx_cells[1] + tx_cells[2] + tx_cells[3];
      threshold = (POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - 8 * num_beams) / num_beams + 1;
      bulk = (bulk_cells < threshold - 5 ? bulk_cells : threshold - 5) / 4 * 4;
      watch_first_low();
      for (int u = 0; u < 4; u++) begin
        traffic_entries[u] = '{entry};
        traffic_left[u] = bulk / 4;
      end
      wait_sent(100);
      for (int cells = bulk + 1; cells < threshold; cells++) begin
        #2000.0;
        for (int u = 0; u < 4; u++)
          check(ready_seen[u], $sformatf("ul%0d_ready low with %0d descriptors in use, %0d free", u, (cells - 1) * num_beams,
                                         POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - (cells - 1) * num_beams));
        void'(send_cell(cells % 4, entry));
        wait_sent(20);
      end
      in_use = (threshold - 1) * num_beams;
      while (POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - in_use >= 8 * num_beams) begin
        #2000.0;
        for (int u = 0; u < 4; u++)
          check(ready_seen[u], $sformatf("ul%0d_ready low with %0d descriptors in use, %0d free", u, in_use,
                                         POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - in_use));
        void'(send_cell(in_use % 4, unicast_entry(in_use % num_beams)));
        wait_sent(20);
        in_use++;
      end
      #2000.0;
      watch_ready = 0;
      for (int u = 0; u < 4; u++)
        check(!ready_seen[u], $sformatf("ul%0d_ready high with %0d descriptors free, fewer than %0d", u,
                                        POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - in_use, 8 * num_beams));
      check(cells_at_first_low - start_cells == threshold - 1 + in_use - (threshold - 1) * num_beams,
            $sformatf("ready fell after %0d cells, expected with the cell that took descriptor %0d", cells_at_first_low - start_cells, in_use));
      lengths = new();
      read_counters(lengths, 0, 0, 0, 1, 0);
      last_counts_valid = 0;
      for (int b = 0; b < num_beams; b++)
        check(lengths.length[b] == model.pending_count(b),
              $sformatf("beam %0d holds %0d descriptors with the pool nearly empty, %0d copies queued", b, lengths.length[b], model.pending_count(b)));
    endtask

    task automatic test_backpressure();
      counter_snapshot start_counts;
      int start_cells;
      int ignore_first[4];
      bit [31:0] maps[4];
      counter_snapshot end_counts;
      counter_snapshot lengths;
      int cuts;
      int dropped;
      int lost;
      int pool;

      standard_setup();
      write_limits(1023);
      start_counts = new();
      model.clear_counts();

      // holds toggled at random on every channel
      hold_toggling = 1;
      fork
        while (hold_toggling) begin
          #(50.0 + rng.below(2000));
          if (hold_toggling)
            set_hold(rng.below(4), rng.below(2));
        end
      join_none
      traffic_unicast(25);
      wait_sent(300);
      hold_toggling = 0;
      set_holds(0);
      wait_delivered(300, "holds");

      // The buffer fills while no channel serves any beam, so every accepted cell stays. Single cells
      // at the end give the exact level: ready high with 492 cells held, low from the 493rd on. Beam 0
      // takes 280 of the cells, so its queue length passes 256.
      for (int c = 0; c < 4; c++)
        maps[c] = 0;
      write_maps(maps);
      start_cells = tx_cells[0] + tx_cells[1] + tx_cells[2] + tx_cells[3];
      watch_first_low();
      for (int u = 0; u < 4; u++) begin
        traffic_entries[u] = '{unicast_entry(0)};
        traffic_left[u] = 70;
      end
      wait_sent(300);
      traffic_unicast(50);
      wait_sent(300);
      for (int held = 481; held <= BUFFER_CELLS - 11; held++) begin
        #3000.0;
        for (int u = 0; u < 4; u++)
          check(ready_seen[u], $sformatf("ul%0d_ready low with %0d of %0d buffer cells held", u, held - 1, BUFFER_CELLS));
        void'(send_cell(held % 4, unicast_entry(rng.below(num_beams))));
        wait_sent(20);
      end
      #3000.0;
      for (int u = 0; u < 4; u++)
        check(!ready_seen[u], $sformatf("ul%0d_ready high with %0d of %0d buffer cells held, fewer than 12 free", u,
                                        BUFFER_CELLS - 11, BUFFER_CELLS));
      check(cells_at_first_low - start_cells == BUFFER_CELLS - 11,
            $sformatf("ready fell after %0d cells, expected with cell %0d of %0d", cells_at_first_low - start_cells,
                      BUFFER_CELLS - 11, BUFFER_CELLS));

      // every queue length exact with the buffer full
      lengths = new();
      read_counters(lengths, 0, 0, 0, 1, 0);
      check(model.pending_count(0) > 256, $sformatf("beam 0 holds only %0d copies with the buffer full", model.pending_count(0)));
      for (int b = 0; b < num_beams; b++)
        check(lengths.length[b] == model.pending_count(b),
              $sformatf("beam %0d length %0d with the buffer full, %0d copies queued", b, lengths.length[b], model.pending_count(b)));

      // the 16 nibbles after ready fell are taken
      traffic_unicast(2);
      #4000.0;
      watch_ready = 0;
      note($sformatf("buffer full: ready fell after %0d cells, up to %0d nibbles sent after it", cells_at_first_low - start_cells,
                     max_nibbles_after_low[0]));
      check(max_nibbles_after_low[0] == READY_CREDIT, "the driver never used the 16 nibbles after ready fell");

      // beyond the 16 nibbles: a decoder that ignores ready may lose whole cells, never a cell sent before
      model.allow_skips = 1;
      for (int u = 0; u < 4; u++) begin
        ignore_first[u] = (tx_current[u] != null) ? tx_current[u].sent_cell.number : next_sequence[u];
        honour_ready[u] = 0;
      end
      traffic_unicast(8);
      wait_sent(200);
      for (int u = 0; u < 4; u++)
        honour_ready[u] = 1;

      // beam 0 drains on all four channels
      for (int c = 0; c < 4; c++)
        maps[c] = default_map(c) | 32'd1;
      write_maps(maps);
      wait_settled(400, "buffer full");
      for (int u = 0; u < 4; u++)
        check(model.cells_lost_before(u, ignore_first[u]) == 0,
              $sformatf("uplink %0d lost %0d cells that were sent while ready was honoured", u, model.cells_lost_before(u, ignore_first[u])));
      check_counters_conserved(start_counts, "buffer full and ready ignored", 0);
      write_default_maps();
      model.settle_maps();
      delivered_traffic(8, "after overflow");

      // The descriptor reserve: NUM_BEAMS copies a cell on beams that no channel serves. Ready is high
      // while 8 times NUM_BEAMS descriptors or more are free and falls with the cell that leaves fewer.
      for (int c = 0; c < 4; c++)
        maps[c] = 0;
      write_maps(maps);
      write_entry(70, model.beam_mask_all(), 70);
      snapshot_now(start_counts);
      model.clear_counts();
      fill_descriptors(70, 40);
      cuts = 0;
      check_counters_exact(start_counts, "descriptor reserve");

      // ready ignored with the descriptors short: cells are dropped whole and counted as pool
      start_counts = last_counts;
      for (int u = 0; u < 4; u++) begin
        honour_ready[u] = 0;
        traffic_entries[u] = '{70};
        traffic_left[u] = 4;
      end
      wait_sent(100);
      #5000.0;
      for (int u = 0; u < 4; u++)
        honour_ready[u] = 1;
      end_counts = new();
      read_counters(end_counts, 1, 0, 0, 1, 0);
      last_counts_valid = 0;
      dropped = model.pending_count(0) - end_counts.length[0];
      lost = 0;
      pool = 0;
      for (int u = 0; u < 4; u++) begin
        pool += delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL]);
        lost += delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL]) +
                delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]);
      end
      for (int b = 1; b < num_beams; b++)
        check(model.pending_count(b) - end_counts.length[b] == dropped,
              $sformatf("beam %0d lost %0d copies, beam 0 %0d, with every cell sent to all beams", b,
                        model.pending_count(b) - end_counts.length[b], dropped));
      check(pool >= 1, $sformatf("no pool drop with 16 cells of %0d copies sent past ready", num_beams));
      check(lost >= dropped && lost <= dropped + cuts,
            $sformatf("%0d cells dropped with the descriptors short, pool and partial counters give %0d", dropped, lost));
      note($sformatf("descriptors short: %0d cells dropped, %0d counted as pool", dropped, pool));
      decide_on_own_entry(70);
    endtask

    // With fewer than NUM_BEAMS descriptors free, each uplink in turn sends a cell of one copy while the
    // other three send cells of the wide entry, whose lookups come back while the single cell is still
    // arriving. The single cell must be taken on its own copy count and the wide ones dropped as pool.
    // The scrubber is off meanwhile, so that only these lookups read the table.
    task automatic decide_on_own_entry(int wide);
      counter_snapshot start_counts;
      counter_snapshot end_counts;
      int used;
      int free;

      start_counts = new();
      read_counters(start_counts, 1, 0, 0, 1, 0);
      used = 0;
      for (int b = 0; b < num_beams; b++)
        used += start_counts.length[b];
      free = POOL_DESCRIPTORS_BESIDE_QUEUES - num_beams - used;
      check(free >= 4 && free < model.popcount(model.entry_mask(wide)),
            $sformatf("%0d descriptors free before the single cells, between 4 and %0d needed", free,
                      model.popcount(model.entry_mask(wide)) - 1));
      ring_write(NODE_ECC, 9, 64 << 4);
      for (int u = 0; u < 4; u++)
        honour_ready[u] = 0;
      for (int u = 0; u < 4; u++) begin
        void'(send_cell(u, unicast_entry(u)));
        for (int v = 0; v < 4; v++)
          if (v != u)
            void'(send_cell(v, wide, 0, 40));
        wait_sent(20);
        #2000.0;
      end
      for (int u = 0; u < 4; u++)
        honour_ready[u] = 1;
      ring_write(NODE_ECC, 9, (64 << 4) | 1);

      end_counts = new();
      read_counters(end_counts, 1, 0, 0, 1, 0);
      for (int u = 0; u < 4; u++) begin
        check(delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]) == 1,
              $sformatf("uplink %0d took %0d cells with %0d descriptors free, its single cell expected", u,
                        delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]), free - u));
        check(delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL]) == 3,
              $sformatf("uplink %0d pool counter moved by %0d, its three wide cells expected", u,
                        delta(end_counts.uplink[u][UPLINK_POOL], start_counts.uplink[u][UPLINK_POOL])));
      end
      for (int b = 0; b < num_beams; b++)
        check(end_counts.length[b] == start_counts.length[b] + (b < 4 ? 1 : 0),
              $sformatf("beam %0d length %0d after the single cells, %0d before", b, end_counts.length[b], start_counts.length[b]));
    endtask

    // malformed frames: sof inside a cell, short last cells, empty masks
    task automatic test_malformed();
      counter_snapshot start_counts;
      counter_snapshot cleared;
      bit [31:0] maps[4];
      int positions[$];
      bit [31:0] value;

      standard_setup();
      write_entry(80, 0, 80);
      snapshot_now(start_counts);
      model.clear_counts();

      for (int u = 0; u < 4; u++) begin
        positions = '{1, 8, 63, 88, 120, 127};
        positions.push_back(2 + rng.below(125));
        positions.push_back(2 + rng.below(125));
        for (int i = positions.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = rng.below(i + 1);
          swap = positions[i];
          positions[i] = positions[j];
          positions[j] = swap;
        end
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[0]);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 0, 0));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[1], 0);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[2]);
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[3]);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        void'(send_cell(u, 80));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 30));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 3, 20));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 20, 0));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 20, 0));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 20, 0));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[4], 1, 30);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[5], 1);
        void'(send_cell(u, 80, 0, 0, 0, 1));
        void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, 0, 0, 0));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[6], 0);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        send_cut(u, unicast_entry(rng.below(num_beams)), positions[7], 1);
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
      end
      wait_delivered(300, "malformed");
      check_counters_exact(start_counts, "malformed");

      // every beam on every channel in turn
      snapshot_now(start_counts);
      model.clear_counts();
      for (int turn = 1; turn < 4; turn++) begin
        for (int c = 0; c < 4; c++)
          maps[c] = default_map((c + turn) % 4);
        write_maps(maps);
        traffic_unicast(6);
        wait_delivered(200, $sformatf("maps turned by %0d", turn));
        model.settle_maps();
      end

      // Channels released together after a backlog run in step and release several queue heads in one
      // cycle. Every descriptor must be back in the pool afterwards.
      write_default_maps();
      set_holds(1);
      queue_permuted_cells(24);
      #8000.0;
      set_holds(0);
      wait_delivered(200, "channels in step");
      model.settle_maps();
      check_counters_exact(start_counts, "turned maps and channels in step");

      // any write clears a counter, and only that one
      ring_write(NODE_UPLINK + 0, UPLINK_PARTIAL, 32'h1234);
      ring_write(NODE_UPLINK + 2, UPLINK_EMPTY, 0);
      ring_write(NODE_CHANNEL + 1, 1, 32'hFFFF);
      ring_read(NODE_UPLINK + 0, UPLINK_PARTIAL, value);
      check(value == 0, $sformatf("uplink 0 partial counter reads %0d after a write", value));
      ring_read(NODE_UPLINK + 2, UPLINK_EMPTY, value);
      check(value == 0, $sformatf("uplink 2 empty counter reads %0d after a write", value));
      ring_read(NODE_CHANNEL + 1, 1, value);
      check(value == 0, $sformatf("channel 1 cells counter reads %0d after a write", value));
      ring_read(NODE_UPLINK + 0, UPLINK_CELLS, value);
      check(value == last_counts.uplink[0][UPLINK_CELLS], $sformatf("uplink 0 cells counter reads %0d after another counter was cleared", value));

      // every other uplink and channel counter keeps its count
      cleared = new();
      read_counters(cleared, 1, 1, 0, 0, 0);
      for (int u = 0; u < 4; u++)
        for (int a = 0; a < 6; a++)
          if (!((u == 0 && a == UPLINK_PARTIAL) || (u == 2 && a == UPLINK_EMPTY)))
            check(cleared.uplink[u][a] == last_counts.uplink[u][a],
                  $sformatf("uplink %0d counter %0d reads %0d after writes to other counters, %0d before", u, a,
                            cleared.uplink[u][a], last_counts.uplink[u][a]));
      for (int c = 0; c < 4; c++)
        if (c != 1)
          check(cleared.channel[c] == last_counts.channel[c],
                $sformatf("channel %0d cells counter reads %0d after writes to other counters, %0d before", c,
                          cleared.channel[c], last_counts.channel[c]));
      last_counts_valid = 0;

      for (int c = 0; c < 4; c++)
        maps[c] = 0;
      write_maps(maps);
      write_limits(1023);
      write_entry(90, model.beam_mask_all(), 90);
      fill_descriptors(90, 64);
    endtask

    // memory errors injected through node 12
    function automatic bit [31:0] inject_word(int memory, int first, int second, bit two);
      return (32'd1 << 31) | (two << 24) | (second << 16) | (first << 8) | memory;
    endfunction

    task automatic read_ecc(counter_snapshot snapshot);
      read_counters(snapshot, 0, 0, 0, 0, 1);
    endtask

    // A restart may lose cells, but a cell that has started on a downlink must leave whole. With
    // own_channels every uplink sends to beam u alone, so each channel sends back to back and is inside a
    // cell when the restart comes.
    task automatic queue_restart(int memory, int first, int second, bit own_channels = 0);
      bit seen;
      bit [31:0] value;
      counter_snapshot ecc_before;
      counter_snapshot ecc_after;
      realtime armed;

      ecc_before = new();
      read_ecc(ecc_before);
      ring_write(NODE_CHIP, 2, 32'h4);
      if (own_channels)
        write_limits(1023);
      model.allow_skips = 1;
      model.clear_counts();
      for (int u = 0; u < 4; u++) begin
        traffic_entries[u].delete();
        if (own_channels)
          traffic_entries[u].push_back(unicast_entry(u));
        else begin
          for (int b = 0; b < num_beams; b++)
            traffic_entries[u].push_back(unicast_entry(b));
          traffic_entries[u].push_back(95);
        end
        traffic_left[u] = -1;
      end
      #10000.0;
      armed = $realtime;
      last_counts_valid = 0;
      ring_write(NODE_ECC, 0, inject_word(memory, first, second, 1));
      poll_status(2, 400, seen);
      check(seen, $sformatf("no queue memory restart after a double error in memory %0d", memory));
      for (int u = 0; u < 4; u++)
        ready_forbidden[u] = 1;
      traffic_stop();
      for (int u = 0; u < 4; u++)
        void'(abort_uplink(u, armed));
      ring_read(NODE_CHIP, 1, value);
      check(value[3:0] == 0, $sformatf("uplink enables read %h after the queue memory restart", value[3:0]));
      wait_init_done(100);
      ring_read(NODE_CHANNEL + 0, 0, value);
      check(value == model.beam_map[0], $sformatf("channel 0 map reads %08h after the restart, written %08h", value, model.beam_map[0]));
      ecc_after = new();
      read_ecc(ecc_after);
      check(delta(ecc_after.ecc[4 + memory], ecc_before.ecc[4 + memory]) >= 1,
            $sformatf("uncorrectable counter of memory %0d did not count", memory));
      #3000.0;
      downlink_quiet = 1;
      #5000.0;
      model.flush_all();
      ring_write(NODE_CHIP, 2, 32'h4);
      ring_read(NODE_CHIP, 2, value);
      check(value[2] == 0, "restart status bit does not clear");
      write_unicast_entries();
      write_entry(95, 32'h3 << 6, 95);
      enable_uplinks(4'hF);
      model.allow_skips = 0;
      if (memory == 3)
        exact_traffic(8, $sformatf("after the restart of memory %0d", memory));
      else
        delivered_traffic(8, $sformatf("after the restart of memory %0d", memory));
    endtask

    task automatic test_ecc();
      counter_snapshot start_counts;
      counter_snapshot ecc_before;
      counter_snapshot ecc_after;
      bit [31:0] value;
      bit [31:0] expected;
      realtime limit;

      standard_setup();
      write_entry(95, 32'h3 << 6, 95);
      ring_write(NODE_ECC, 9, 64 << 4);
      snapshot_now(start_counts);
      ecc_before = new();
      read_ecc(ecc_before);
      model.clear_counts();

      // one bit flipped in a table entry: corrected on every lookup
      ring_write(NODE_ECC, 0, inject_word(0, 4, 0, 0));
      ring_read(NODE_ECC, 0, value);
      check(value[31], "inject register not armed after the write");
      write_entry(100, 32'd1 << 6, 300);
      ring_read(NODE_ECC, 0, value);
      check(!value[31], "inject register still armed after the table write");
      for (int i = 0; i < 5; i++)
        void'(send_cell(0, 100));
      wait_delivered(100, "single table error");
      ecc_after = new();
      read_ecc(ecc_after);
      check(delta(ecc_after.ecc[0], ecc_before.ecc[0]) == 5,
            $sformatf("table corrected counter %0d after 5 lookups of a single error", delta(ecc_after.ecc[0], ecc_before.ecc[0])));
      check(delta(ecc_after.ecc[4], ecc_before.ecc[4]) == 0, "table uncorrectable counter moved on a single error");
      ring_read(NODE_TABLE, 100, value);
      expected = model.entry_word(32'd1 << 6, 300);
      check(value[25:0] == expected[25:0] && value[30] && !value[31],
            $sformatf("table entry 100 reads %08h with one bit flipped, expected %08h and bit 30", value, expected | (1 << 30)));

      // two bits flipped: the entry is uncorrectable and its cells are dropped
      ring_write(NODE_ECC, 0, inject_word(0, 3, 17, 1));
      write_entry(101, 32'd1 << 7, 301);
      model.table_bad[101] = 1;
      for (int i = 0; i < 4; i++)
        void'(send_cell(1, 101));
      wait_delivered(100, "double table error");
      ecc_after = new();
      read_ecc(ecc_after);
      check(delta(ecc_after.ecc[4], ecc_before.ecc[4]) == 4,
            $sformatf("table uncorrectable counter %0d after 4 lookups of a double error", delta(ecc_after.ecc[4], ecc_before.ecc[4])));
      check(delta(ecc_after.ecc[0], ecc_before.ecc[0]) inside {5, 6}, "table corrected counter moved on a double error");
      ring_read(NODE_TABLE, 101, value);
      check(value[31], $sformatf("table entry 101 reads %08h with two bits flipped, bit 31 expected", value));
      write_entry(101, 32'd1 << 7, 301);
      for (int i = 0; i < 3; i++)
        void'(send_cell(1, 101));
      wait_delivered(100, "table entry rewritten");
      check_counters_exact(start_counts, "table errors");

      // one bit flipped in descriptor memory 0 and in the reference counts, found by traffic or the scrubber
      ring_write(NODE_ECC, 9, (4 << 4) | 1);
      for (int memory = 1; memory <= 3; memory += 2) begin
        ecc_before = new();
        read_ecc(ecc_before);
        last_counts_valid = 0;
        ring_write(NODE_ECC, 0, inject_word(memory, 9, 0, 0));
        traffic_unicast(10);
        wait_delivered(200, $sformatf("single error in memory %0d", memory));
        ring_read(NODE_ECC, 0, value);
        check(!value[31], $sformatf("inject register still armed after traffic on memory %0d", memory));
        limit = $realtime + 150000.0;
        do begin
          ecc_after = new();
          read_ecc(ecc_after);
        end while (delta(ecc_after.ecc[memory], ecc_before.ecc[memory]) == 0 && $realtime < limit);
        check(delta(ecc_after.ecc[memory], ecc_before.ecc[memory]) >= 1,
              $sformatf("corrected counter of memory %0d did not count a single error", memory));
        check(delta(ecc_after.ecc[4 + memory], ecc_before.ecc[4 + memory]) == 0,
              $sformatf("uncorrectable counter of memory %0d moved on a single error", memory));
      end

      // two bits flipped in each descriptor memory and in the reference counts: queue memory restart
      queue_restart(1, 6, 20);
      queue_restart(2, 2, 21);
      queue_restart(3, 5, 14, 1);

      // no double error is injected from here on, so the uncorrectable counters stand
      ecc_before = new();
      read_ecc(ecc_before);
      scrub_under_lookups();
      scrub_rate();
      check_error_register_writes(ecc_before);
    endtask

    // table memory counters of node 12, read alone
    task automatic read_table_errors(output int corrected, output int uncorrectable);
      bit [31:0] value;
      ring_read(NODE_ECC, 1, value);
      corrected = value;
      ring_read(NODE_ECC, 5, value);
      uncorrectable = value;
    endtask

    task automatic wait_corrected(input int base, input int target, input real timeout_us, output realtime seen);
      bit [31:0] value;
      realtime limit;
      limit = $realtime + timeout_us * 1000.0;
      seen = 0;
      forever begin
        ring_read(NODE_ECC, 1, value);
        if (delta(value, base) >= target) begin
          seen = $realtime;
          check(delta(value, base) == target, $sformatf("table corrected counter moved by %0d, expected %0d", delta(value, base), target));
          return;
        end
        if ($realtime > limit) begin
          fail($sformatf("table corrected counter moved by %0d of %0d in %0.0f us", delta(value, base), target, timeout_us));
          return;
        end
      end
    endtask

    // cells cut after their first word on every uplink at random lengths, so lookups arrive about every
    // other cycle and at no fixed phase
    task automatic cut_traffic_start();
      cut_traffic_on = 1;
      fork
        while (cut_traffic_on) begin
          @(posedge link_clk);
          for (int u = 0; u < 4; u++)
            if (cut_traffic_on && tx_queue[u].size() < 3)
              send_cut(u, unicast_entry(rng.below(num_beams)), 8 + rng.below(4));
        end
      join_none
    endtask

    task automatic cut_traffic_stop();
      cut_traffic_on = 0;
      @(posedge link_clk);
      for (int u = 0; u < 4; u++)
        void'(send_cell(u, unicast_entry(rng.below(num_beams))));
    endtask

    // Single errors in idle entries, scrubbed while the uplinks keep the table busy with lookups:
    // each corrected word is written back once, so it is counted once and reads back clean.
    task automatic scrub_under_lookups();
      int entries[16];
      bit [31:0] words[16];
      ring_frame operations[$];
      ring_frame frame;
      counter_snapshot start_counts;
      bit [31:0] value;
      int corrected;
      int uncorrectable;
      int corrected_after;
      int uncorrectable_after;
      realtime started;
      realtime seen;

      ring_write(NODE_ECC, 9, 64 << 4);
      read_table_errors(corrected, uncorrectable);
      ring_write(NODE_ECC, 0, inject_word(0, 0, 0, 0));
      for (int k = 0; k < 16; k++) begin
        entries[k] = 130 + 23 * k;
        words[k] = model.entry_word(32'd1 << (k % num_beams), 500 + k);
        model.set_entry(entries[k], 32'd1 << (k % num_beams), 500 + k);
        frame = new(NODE_TABLE, RING_WRITE, entries[k], words[k]);
        operations.push_back(frame);
        if (k < 15) begin
          frame = new(NODE_ECC, RING_WRITE, 0, inject_word(0, (2 * k + 3) % 32, 0, 0));
          operations.push_back(frame);
        end
      end
      ring_many(operations);
      ring_read(NODE_ECC, 0, value);
      check(!value[31], "inject register still armed after the sixteen table writes");

      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 0;
      cut_traffic_start();
      #2000.0;
      started = $realtime;
      ring_write(NODE_ECC, 9, (1 << 4) | 1);
      wait_corrected(corrected, 16, 400, seen);
      note($sformatf("sixteen single errors scrubbed under lookups in %0.1f us", (seen - started) / 1000.0));
      ring_write(NODE_ECC, 9, 64 << 4);

      // Ring reads of entries that no cut cell uses, taken between their lookups: each returns its own entry
      // and never a lookup result that comes back while it waits.
      operations.delete();
      for (int k = 0; k < 16; k++) begin
        frame = new(NODE_TABLE, RING_READ, k == 0 ? 95 : k, 0);
        operations.push_back(frame);
      end
      ring_many(operations);
      foreach (operations[k])
        check(operations[k].reply_data == 32'(model.table_entry[operations[k].address]),
              $sformatf("table entry %0d reads %08h among the lookups, written %08h", operations[k].address,
                        operations[k].reply_data, model.table_entry[operations[k].address]));
      cut_traffic_stop();
      wait_delivered(100, "cells cut after one word");
      check_counters_exact(start_counts, "cells cut after one word");

      read_table_errors(corrected_after, uncorrectable_after);
      check(delta(corrected_after, corrected) == 16,
            $sformatf("table corrected counter %0d after scrubbing sixteen single errors", delta(corrected_after, corrected)));
      check(delta(uncorrectable_after, uncorrectable) == 0, "table uncorrectable counter moved while scrubbing single errors");
      for (int k = 0; k < 16; k++) begin
        ring_read(NODE_TABLE, entries[k], value);
        check(value == words[k], $sformatf("table entry %0d reads %08h after its single error was scrubbed, written %08h",
                                           entries[k], value, words[k]));
      end
      read_table_errors(corrected_after, uncorrectable_after);
      check(delta(corrected_after, corrected) == 16,
            $sformatf("table corrected counter %0d after reading back sixteen scrubbed entries", delta(corrected_after, corrected)));
    endtask

    // The scrubber comes back to an entry after one pass of 512 steps, interval cycles apart.
    task automatic scrub_rate();
      int interval;
      int corrected;
      int uncorrectable;
      int entry;
      realtime first;
      realtime second;
      real pass_ns;
      bit [31:0] value;

      interval = 32;
      entry = 505;
      pass_ns = 512.0 * interval * core_period_ns;
      read_table_errors(corrected, uncorrectable);
      ring_write(NODE_ECC, 0, inject_word(0, 7, 0, 0));
      write_entry(entry, 32'h21, 505);
      ring_write(NODE_ECC, 9, (interval << 4) | 1);
      wait_corrected(corrected, 1, pass_ns / 1000.0 + 20.0, first);
      ring_write(NODE_ECC, 0, inject_word(0, 11, 0, 0));
      write_entry(entry, 32'h21, 505);
      wait_corrected(corrected, 2, pass_ns / 1000.0 + 20.0, second);
      ring_write(NODE_ECC, 9, 64 << 4);
      note($sformatf("scrub pass at interval %0d: %0.1f us between corrections of one entry, %0.1f us expected",
                     interval, (second - first) / 1000.0, pass_ns / 1000.0));
      check(second - first > pass_ns - 6000.0 && second - first < pass_ns + 6000.0,
            $sformatf("one entry scrubbed again after %0.1f us, a pass of 512 steps of %0d cycles takes %0.1f us",
                      (second - first) / 1000.0, interval, pass_ns / 1000.0));
      ring_read(NODE_TABLE, entry, value);
      check(value == model.entry_word(32'h21, 505), $sformatf("table entry %0d reads %08h after the scrubber corrected it", entry, value));
    endtask

    // every node 12 register read back after each write: only the register written changes
    task automatic read_error_registers(output bit [31:0] values [10]);
      ring_frame operations[$];
      ring_frame frame;
      for (int a = 0; a < 10; a++) begin
        frame = new(NODE_ECC, RING_READ, a, 0);
        operations.push_back(frame);
      end
      ring_many(operations);
      for (int a = 0; a < 10; a++)
        values[a] = operations[a].reply_data;
    endtask

    task automatic check_error_register_writes(counter_snapshot standing);
      bit [31:0] expected [10];
      bit [31:0] values [10];
      bit [31:0] written;
      int order [10];
      int nonzero;

      order = '{0, 9, 1, 2, 3, 4, 5, 6, 7, 8};
      ring_write(NODE_ECC, 9, 64 << 4);
      read_error_registers(expected);
      nonzero = 0;
      for (int a = 1; a <= 8; a++)
        if (expected[a] != 0)
          nonzero++;
      note($sformatf("node 12 counters before the write sweep: %0d of 8 not zero", nonzero));
      for (int a = 5; a <= 8; a++)
        check(expected[a] == standing.ecc[a - 1], $sformatf("node 12 uncorrectable counter %03h reads %0d, %0d before the single errors",
                                                            a, expected[a], standing.ecc[a - 1]));
      for (int i = 0; i < 10; i++) begin
        int address;
        address = order[i];
        if (address == 0)
          written = inject_word(2, 13, 22, 1) & ~(32'd1 << 31);
        else if (address == 9)
          written = 32'h5A50;
        else
          written = 32'hFFFF;
        ring_write(NODE_ECC, address, written);
        if (address == 0)
          expected[0] = written;
        else if (address == 9)
          expected[9] = written & 32'hFFF1;
        else
          expected[address] = 0;
        read_error_registers(values);
        for (int a = 0; a < 10; a++)
          check(values[a] == expected[a], $sformatf("node 12 address %03h reads %08h after a write of %08h to address %03h, expected %08h",
                                                   a, values[a], written, address, expected[a]));
      end
      ring_write(NODE_ECC, 9, (64 << 4) | 1);
    endtask

    // link_rst_n alone while no uplink sends: cells in the channel buffers may be lost
    task automatic quiet_link_reset_assert();
      set_link_reset(0);
      forbid_ready_after(30.0);
      #20.0;
      downlink_quiet = 1;
    endtask

    task automatic quiet_link_reset_release();
      set_link_reset(1);
      downlink_quiet = 0;
      for (int u = 0; u < 4; u++)
        ready_forbidden[u] = 0;
    endtask

    // 1 ns after the next core edge whose count is the given phase
    task automatic wait_core_phase(int phase);
      do begin
        @(posedge core_clk);
        #1.0;
      end while (core_edges % 8 != phase);
    endtask

    // A cell enters its channel FIFO of 12 words as one burst of 8 words, so in steady traffic a cell
    // starts only on FIFO words 0, 8 and 4, and a link reset with the channels held cuts no burst. Here a
    // first reset empties the FIFOs with cells queued, and a second one cuts the burst that every channel
    // then takes, one core cycle later each time, so that the cells after the cuts start on every word.
    task automatic cut_first_bursts(ref int lost_allowance);
      int beams_here[4];

      for (int c = 0; c < 4; c++)
        beams_here[c] = (num_beams - c + 3) / 4;

      for (int delay = 19; delay <= 27; delay++) begin
        realtime asserted;
        int received[4];

        // a backlog behind the holds, uplink u to channel u
        set_holds(1);
        for (int u = 0; u < 4; u++)
          for (int k = 0; k < 6; k++)
            void'(send_cell(u, unicast_entry(u + 4 * rng.below(beams_here[u]))));
        wait_sent(100);
        #1000.0;

        // The release on phase 4 of the edge count, near the start of a bank slot, puts the channels' ready
        // in the middle of a matching window, so their first bursts are written on core edges 22 to 29
        // after it. The second reset blocks the writer two edges after it asserts, so delays of 19 to 27
        // cycles cut those bursts after 0 to 8 words.
        asserted = $realtime;
        quiet_link_reset_assert();
        #(asserted + 640.0 - $realtime);
        wait_core_phase(4);
        quiet_link_reset_release();
        repeat (delay)
          @(posedge core_clk);
        #1.0;
        asserted = $realtime;
        quiet_link_reset_assert();
        #(asserted + 640.0 - $realtime);
        quiet_link_reset_release();

        // at most two cells a channel in the full FIFOs at the first reset, and the cut one
        lost_allowance += 12;

        // three cells or more on every channel after the cut
        for (int c = 0; c < 4; c++)
          received[c] = rx_cells[c];
        set_holds(0);
        for (int u = 0; u < 4; u++)
          for (int k = 0; k < 2; k++)
            void'(send_cell(u, unicast_entry(u + 4 * rng.below(beams_here[u]))));
        wait_sent(100);
        for (int c = 0; c < 4; c++) begin
          realtime limit;
          limit = $realtime + 20000.0;
          while (rx_cells[c] < received[c] + 3 && $realtime < limit)
            #100.0;
          check(rx_cells[c] >= received[c] + 3,
                $sformatf("channel %0d sent %0d cells after a link reset %0d core cycles after the previous one, expected 3 or more",
                          c, rx_cells[c] - received[c], delay));
        end
      end
      wait_settled(300, "cut bursts");
      model.flush_all();
    endtask

    // One frame to each uplink node. Its reply carries the node's previous access, so reading the same
    // counter at every call gives each value one call late, at half the ring time of an access and its fetch.
    task automatic uplink_frames(bit [1:0] op, int address, output int values[4]);
      ring_frame frames[4];
      for (int u = 0; u < 4; u++) begin
        frames[u] = new(NODE_UPLINK + u, op, address, 0);
        ring_tx.push_back(frames[u]);
      end
      ring_wait(frames[3], ring_tx.size() + ring_flight.size());
      for (int u = 0; u < 4; u++) begin
        check(frames[u].replied && frames[u].reply_status == STATUS_OK,
              $sformatf("frame to uplink %0d registers gave status %b", u, frames[u].reply_status));
        values[u] = frames[u].reply_data;
      end
    endtask

    // A cell cut by link_rst_n counts once as partial, whatever its length and whether the uplink was idle
    // before it or had just sent a whole cell at line rate. Each reset cuts one cell on every uplink. Most
    // cuts end on one link edge, and the reset falls in the second link cycle after the edge that sampled
    // their last nibble. A late cut ends one edge later, so the reset falls before the receiver has had
    // another edge to frame its last nibble, and a cut of one nibble is then only its sof in the capture
    // register. Late cuts are made after idle only, since a whole cell sampled less than 3 link cycles
    // before the reset may be dropped with the cut. A fault can sit in one receiver alone, so each late
    // length has a reset of its own that cuts it on all four uplinks. The whole cells ahead of the cuts go
    // to beams that no channel serves, so none of them sits in a downlink buffer at the reset, and every
    // one must arrive once the beams are mapped again.
    //
    // The first resets come after a sof that ends a short cell. That sof opens a new frame, and the reset
    // falls in the next link cycle, so the ended cell and the new one count 2 together. Every uplink gets
    // two of the lengths from 1 to 7 nibbles.
    task automatic cuts_at_link_reset();
      int sweep[$];
      int late_lengths[$];
      int sof_lengths[$];
      int lengths[$];
      bit after_cell[$];
      bit first_cycle[$];
      bit sof_after[$];
      int held[4];
      int whole[4];
      int counts[4];
      int previous[4];
      int rise[4];
      string cases[4];
      bit [31:0] maps[4];
      counter_snapshot start_counts;

      // cases: cuts ended by a sof, the late cuts, the sweep after idle, then the sweep after a whole cell
      for (int n = 1; n <= 8; n++)
        sweep.push_back(n);
      sweep.push_back(12);
      sweep.push_back(16);
      sweep.push_back(20);
      for (int n = 24; n <= 120; n += 8)
        sweep.push_back(n);
      sweep.push_back(127);
      sof_lengths = '{1, 2, 3, 4, 8, 5, 6, 7, 9, 15, 16, 17, 64, 127, 1, 2};
      foreach (sof_lengths[i]) begin
        lengths.push_back(sof_lengths[i]);
        after_cell.push_back(0);
        first_cycle.push_back(1);
        sof_after.push_back(1);
      end
      late_lengths = '{1, 2, 7, 8, 9};
      foreach (late_lengths[i])
        repeat (4) begin
          lengths.push_back(late_lengths[i]);
          after_cell.push_back(0);
          first_cycle.push_back(1);
          sof_after.push_back(0);
        end
      foreach (sweep[i]) begin
        lengths.push_back(sweep[i]);
        after_cell.push_back(0);
        first_cycle.push_back(0);
        sof_after.push_back(0);
      end
      foreach (sweep[i]) begin
        lengths.push_back(sweep[i]);
        after_cell.push_back(1);
        first_cycle.push_back(0);
        sof_after.push_back(0);
      end

      // the highest beam of each channel is held
      for (int c = 0; c < 4; c++) begin
        held[c] = c + 4 * ((num_beams - 1 - c) / 4);
        maps[c] = default_map(c) & ~(32'd1 << held[c]);
      end
      write_maps(maps);
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 0;
      for (int u = 0; u < 4; u++) begin
        whole[u] = 0;
        rise[u] = 0;
      end
      uplink_frames(RING_READ, UPLINK_PARTIAL, previous);

      for (int g = 0; g < lengths.size(); g += 4) begin
        int cut[4];
        int span[4];
        int last_edge;
        bit late_cut;
        real fall;
        realtime limit;

        // cuts end on one edge, late ones on the next
        last_edge = 0;
        late_cut = 0;
        for (int u = 0; u < 4; u++) begin
          cut[u] = (g + u < lengths.size()) ? lengths[g + u] : 0;
          if (cut[u] > 0) begin
            span[u] = cut[u] + (after_cell[g + u] ? 128 : 0) + sof_after[g + u];
            if (span[u] - first_cycle[g + u] > last_edge)
              last_edge = span[u] - first_cycle[g + u];
            if (first_cycle[g + u])
              late_cut = 1;
          end
        end
        for (int u = 0; u < 4; u++)
          if (cut[u] > 0) begin
            int gap;
            gap = last_edge + first_cycle[g + u] - span[u];
            if (after_cell[g + u]) begin
              void'(send_cell(u, unicast_entry(held[u]), 0, gap));
              whole[u]++;
              send_cut(u, unicast_entry(u), cut[u]);
            end else
              send_cut(u, unicast_entry(u), cut[u], 1, 0, gap);
            if (sof_after[g + u])
              send_cut(u, unicast_entry(u), 1);
          end

        // reset after the edge that sampled the last nibble
        do
          @(posedge link_clk);
        while (!uplinks_idle());
        if (!late_cut)
          @(posedge link_clk);
        fall = 1.0 + rng.below(8000) / 1000.0;
        #(fall);
        quiet_link_reset_assert();
        #620.0;
        quiet_link_reset_release();

        limit = $realtime + 5000.0;
        while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3]) && $realtime < limit)
          @(negedge link_clk);
        check($realtime < limit, "uplinks not ready 5 us after a link reset");
        for (int u = 0; u < 4; u++) begin
          void'(send_cell(u, unicast_entry(u)));
          whole[u]++;
        end

        // The counts before this reset come back now, and this reset's with the next frames. The whole cells
        // are sent under the frames to save ring time. Each read takes a whole frame to reach its node, by
        // which time the cut has been counted and the whole cell has left the receiver.
        uplink_frames(RING_READ, UPLINK_PARTIAL, counts);
        wait_sent(20);
        limit = $realtime + 20000.0;
        while (model.pending_served() > 0 && $realtime < limit)
          #200.0;
        check($realtime < limit, $sformatf("%0d copies of the whole cells after a link reset still missing after 20 us",
                                           model.pending_served()));
        for (int u = 0; u < 4; u++) begin
          if (g > 0)
            check(delta(counts[u], previous[u]) == rise[u],
                  $sformatf("uplink %0d partial counter rose by %0d for %s, expected %0d", u, delta(counts[u], previous[u]),
                            cases[u], rise[u]));
          previous[u] = counts[u];
          rise[u] = cut[u] > 0 ? 1 + sof_after[g + u] : 0;
          if (cut[u] == 0) begin
            cases[u] = "a link reset with no cell cut";
            continue;
          end
          if (sof_after[g + u])
            cases[u] = $sformatf("a cell ended by a sof after %0d of 128 nibbles, its new frame cut after the sof alone", cut[u]);
          else if (after_cell[g + u])
            cases[u] = $sformatf("a cell cut by link_rst_n after %0d of 128 nibbles straight after a whole cell", cut[u]);
          else
            cases[u] = $sformatf("a cell cut by link_rst_n after %0d of 128 nibbles with the uplink idle before it", cut[u]);
          if (first_cycle[g + u])
            cases[u] = {cases[u], $sformatf(", link_rst_n falling %0.3f ns after the edge that sampled its last nibble", fall)};
        end
      end

      uplink_frames(RING_READ, UPLINK_CELLS, counts);
      for (int u = 0; u < 4; u++)
        check(delta(counts[u], previous[u]) == rise[u],
              $sformatf("uplink %0d partial counter rose by %0d for %s, expected %0d", u, delta(counts[u], previous[u]),
                        cases[u], rise[u]));
      uplink_frames(RING_NOP, 0, counts);
      for (int u = 0; u < 4; u++)
        check(delta(counts[u], start_counts.uplink[u][UPLINK_CELLS]) == whole[u],
              $sformatf("uplink %0d cells counter moved by %0d over the link resets, %0d whole cells sent", u,
                        delta(counts[u], start_counts.uplink[u][UPLINK_CELLS]), whole[u]));
      last_counts_valid = 0;

      // the held beams leave once they are mapped again
      write_default_maps();
      wait_delivered(100, "whole cells ahead of the cuts");
      model.settle_maps();
      note($sformatf("cells cut by link resets: %0d cuts of 1 to 127 nibbles in %0d resets, %0d of them with link_rst_n in the first link cycle after the last nibble and %0d of those ended by a new frame's sof",
                     lengths.size(), (lengths.size() + 3) / 4, 4 * late_lengths.size() + sof_lengths.size(), sof_lengths.size()));
    endtask

    // A second link reset that falls soon after one that cut cells must leave their partial counts alone,
    // so every cut still counts exactly once. Each pair cuts a cell of 1 to 7 nibbles on every uplink in the
    // first link cycle after its last nibble, and on half of the uplinks a new frame's sof ends the cell
    // first, which counts 2. link_rst_n falls again d link cycles and a part of a cycle after it rose,
    // before any nibble is sent. After the pair every uplink sends one whole cell, which must arrive.
    task automatic link_reset_after_cut();
      int delays[$];
      int counts[4];
      int previous[4];
      int rise[4];
      string cases[4];

      delays = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 2, 3, 4, 5};
      uplink_frames(RING_READ, UPLINK_PARTIAL, counts);
      foreach (delays[i]) begin
        int cut[4];
        bit sof_after[4];
        int last_edge;
        real offset;
        realtime limit;
        string length;

        // cuts that end on one link edge
        last_edge = 0;
        for (int u = 0; u < 4; u++) begin
          cut[u] = 1 + rng.below(7);
          sof_after[u] = (i + u) % 2;
          if (cut[u] + sof_after[u] > last_edge)
            last_edge = cut[u] + sof_after[u];
        end
        for (int u = 0; u < 4; u++) begin
          send_cut(u, unicast_entry(u), cut[u], 1, 0, last_edge - cut[u] - sof_after[u]);
          if (sof_after[u])
            send_cut(u, unicast_entry(u), 1);
        end
        do
          @(posedge link_clk);
        while (!uplinks_idle());
        #(1.0 + rng.below(8000) / 1000.0);
        quiet_link_reset_assert();
        #620.0;
        quiet_link_reset_release();

        // second reset
        offset = 0.5 + rng.below(9000) / 1000.0;
        #(delays[i] * 10.0 + offset);
        quiet_link_reset_assert();
        #620.0;
        quiet_link_reset_release();

        limit = $realtime + 5000.0;
        while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3]) && $realtime < limit)
          @(negedge link_clk);
        check($realtime < limit, $sformatf("uplinks not ready 5 us after a second link reset %0d link cycles after the first", delays[i]));
        for (int u = 0; u < 4; u++)
          void'(send_cell(u, unicast_entry(u)));

        // Each read returns the count of the read before it, so this one checks the previous pair. The
        // whole cells go under the frames to save ring time.
        uplink_frames(RING_READ, UPLINK_PARTIAL, counts);
        for (int u = 0; u < 4; u++) begin
          if (i > 0)
            check(delta(counts[u], previous[u]) == rise[u],
                  $sformatf("uplink %0d partial counter rose by %0d for %s, expected %0d", u, delta(counts[u], previous[u]),
                            cases[u], rise[u]));
          previous[u] = counts[u];
          rise[u] = 1 + sof_after[u];
          length = cut[u] == 1 ? "1 nibble" : $sformatf("%0d nibbles", cut[u]);
          if (sof_after[u])
            cases[u] = $sformatf("a cell of %s ended by a new frame's sof, that frame cut by a link reset", length);
          else
            cases[u] = $sformatf("a cell of %s cut by a link reset", length);
          cases[u] = {cases[u], $sformatf(", a second link reset %0d link cycles and %0.3f ns after it", delays[i], offset)};
        end

        wait_sent(20);
        limit = $realtime + 20000.0;
        while (model.pending_served() > 0 && $realtime < limit)
          #200.0;
        check($realtime < limit, $sformatf("%0d copies of the whole cells after a second link reset %0d link cycles after the first still missing after 20 us",
                                           model.pending_served(), delays[i]));
      end

      uplink_frames(RING_NOP, 0, counts);
      for (int u = 0; u < 4; u++)
        check(delta(counts[u], previous[u]) == rise[u],
              $sformatf("uplink %0d partial counter rose by %0d for %s, expected %0d", u, delta(counts[u], previous[u]),
                        cases[u], rise[u]));
      last_counts_valid = 0;
      note($sformatf("second link resets 0 to 8 link cycles after a link reset that cut cells: %0d pairs, %0d cuts of 1 to 7 nibbles, %0d of them ended by a new frame's sof",
                     delays.size(), 4 * delays.size(), 2 * delays.size()));
    endtask

    // A core reset that falls soon after a link reset clears the partial counts of that link reset, also
    // those that the receivers still owe when it falls. Each pair of resets cuts a cell of 2 to 8 nibbles
    // on every uplink in the first link cycle after its last nibble, and on half of the uplinks a sof ends
    // the cell first, so that its abort meets the link reset too. core_rst_n falls d link cycles after
    // link_rst_n rises. Nothing is sent after the core reset, so every partial counter must read 0.
    task automatic core_reset_after_cut();
      int delays[$];
      int counts[4];

      delays = '{0, 1, 2, 3, 4, 5, 6, 12};
      foreach (delays[i]) begin
        int cut[4];
        bit sof_inside[4];
        int last_edge;
        realtime limit;
        string cases[4];

        // cuts that end on one link edge
        last_edge = 0;
        for (int u = 0; u < 4; u++) begin
          cut[u] = 2 + rng.below(7);
          sof_inside[u] = (i + u) % 2;
          if (cut[u] + sof_inside[u] > last_edge)
            last_edge = cut[u] + sof_inside[u];
        end
        for (int u = 0; u < 4; u++) begin
          send_cut(u, unicast_entry(u), cut[u], 1, 0, last_edge - cut[u] - sof_inside[u]);
          if (sof_inside[u]) begin
            send_cut(u, unicast_entry(u), 1);
            cases[u] = $sformatf("the sof of a new frame that had ended a cell of %0d nibbles", cut[u]);
          end else
            cases[u] = $sformatf("a cell of %0d nibbles", cut[u]);
        end
        do
          @(posedge link_clk);
        while (!uplinks_idle());
        #(1.0 + rng.below(8000) / 1000.0);
        quiet_link_reset_assert();
        #620.0;
        quiet_link_reset_release();

        // the core reset, d link cycles after the link reset ends
        #(delays[i] * 10.0);
        set_core_reset(0);
        forbid_ready_after(30.0);
        last_counts = new();
        last_counts_valid = 1;
        downlink_quiet = 1;
        model.flush_all();
        #640.0;
        set_core_reset(1);

        // The uplinks are enabled while the control memories are initialized, which saves a ring access, and
        // the counters are read once every ulN_ready is high, so after initialization and with every uplink open.
        enable_uplinks(4'hF);
        limit = $realtime + 20000.0;
        while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3]) && $realtime < limit)
          @(negedge link_clk);
        check($realtime < limit, $sformatf("uplinks not ready 20 us after a core reset %0d link cycles after a link reset", delays[i]));
        uplink_frames(RING_READ, UPLINK_PARTIAL, counts);
        uplink_frames(RING_NOP, 0, counts);
        for (int u = 0; u < 4; u++)
          check(counts[u] == 0, $sformatf("uplink %0d partial counter reads %0d after a core reset %0d link cycles after a link reset, which cut %s, expected 0",
                                          u, counts[u], delays[i], cases[u]));
      end
    endtask

    // link reset alone, in mid-traffic with cells queued
    task automatic test_reset_link();
      counter_snapshot start_counts;
      counter_snapshot end_counts;
      int must_partial[4];
      int may_partial[4];
      int iterations;
      int lost_allowance;
      bit [31:0] value;
      bit [1:0] status;

      if (!$value$plusargs("resets=%d", iterations))
        iterations = 6;
      standard_setup();
      exact_traffic(6, "before the link resets");
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 1;
      for (int u = 0; u < 4; u++) begin
        must_partial[u] = 0;
        may_partial[u] = 0;
      end
      lost_allowance = 0;

      // Status bit 3 is cleared before the resets, so it must be the resets that set it. The second clear
      // is sent alone and node 0 sees no other frame until the status is read again, so the clear is
      // still the access held in node 0 while the resets set the bit.
      ring_write(NODE_CHIP, 2, 32'h8);
      ring_read(NODE_CHIP, 2, value);
      check(!value[3], "link reset status bit does not clear before the link resets");
      ring_post(NODE_CHIP, RING_WRITE, 2, 32'h8);

      for (int k = 0; k < iterations; k++) begin
        realtime asserted;
        set_holds(1);
        traffic_unicast(-1);
        #(6000.0 + rng.below(4000));

        // the moment: one word short of a full cell, just before a core edge, or anywhere
        if (k % 3 == 0) begin
          int start;
          start = 120 + rng.below(6);
          while (tx_current[0] == null || tx_current[0].position != start)
            @(posedge link_clk);
          #(2.5 + rng.below(7000) / 1000.0);
        end else if (k % 3 == 1) begin
          @(posedge core_clk);
          #(core_period_ns - 0.1 - rng.below(300) / 1000.0);
        end else
          #(rng.below(40000) / 1000.0);
        asserted = $realtime;
        set_link_reset(0);
        forbid_ready_after(30.0);
        traffic_stop();
        for (int u = 0; u < 4; u++) begin
          int cut;
          cut = abort_uplink(u, asserted - 400.0);
          if (cut >= 40)
            must_partial[u]++;
          if (cut > 0)
            may_partial[u]++;
        end
        #20.0;
        downlink_quiet = 1;
        // the last reset is held longer, for a ring access to the uplink registers inside it
        if (k == iterations - 1) begin
          ring_access(NODE_UPLINK, RING_READ, UPLINK_CELLS, 0, value, status);
          check(status == STATUS_OK, $sformatf("uplink 0 registers give status %b during a link reset", status));
        end
        if ($realtime < asserted + 640.0)
          #(asserted + 640.0 - $realtime);
        set_link_reset(1);
        downlink_quiet = 0;
        for (int u = 0; u < 4; u++)
          ready_forbidden[u] = 0;
        lost_allowance += 12;

        // queued cells must survive the reset
        traffic_unicast(-1);
        #(3000.0 + rng.below(2000));
        set_holds(0);
        #6000.0;
        traffic_stop();
        wait_settled(300, "link reset");
        model.flush_all();
      end
      cut_first_bursts(lost_allowance);

      for (int u = 0; u < 4; u++)
        partial_allowance[u] = 0;
      end_counts = new();
      read_counters(end_counts, 1, 1, 1, 1, 0);
      last_counts = end_counts;
      last_counts_valid = 1;
      check(model.missed_firm() <= lost_allowance,
            $sformatf("%0d copies of queued cells lost in the link resets, %0d allowed: at most 3 a channel may sit in a downlink buffer",
                      model.missed_firm(), lost_allowance));
      for (int u = 0; u < 4; u++) begin
        int cells;
        int partial;
        cells = delta(end_counts.uplink[u][UPLINK_CELLS], start_counts.uplink[u][UPLINK_CELLS]);
        partial = delta(end_counts.uplink[u][UPLINK_PARTIAL], start_counts.uplink[u][UPLINK_PARTIAL]);
        check(cells >= model.cells_delivered(u) && cells <= model.cells_delivered(u) + lost_allowance,
              $sformatf("uplink %0d cells counter %0d, %0d cells delivered", u, cells, model.cells_delivered(u)));
        check(partial >= must_partial[u] && partial <= may_partial[u] + model.cells_uncertain_lost(u),
              $sformatf("uplink %0d partial counter %0d, %0d to %0d cells cut by the resets", u, partial, must_partial[u],
                        may_partial[u] + model.cells_uncertain_lost(u)));
        for (int a = UPLINK_EMPTY; a <= UPLINK_LIMIT; a++)
          check(delta(end_counts.uplink[u][a], start_counts.uplink[u][a]) == 0, $sformatf("uplink %0d counter %0d moved in the link resets", u, a));
      end
      for (int b = 0; b < num_beams; b++) begin
        check(delta(end_counts.skips[b], start_counts.skips[b]) == 0, $sformatf("beam %0d skipped copies in the link resets", b));
        check(end_counts.length[b] == 0, $sformatf("beam %0d length %0d after the link resets", b, end_counts.length[b]));
      end
      ring_read(NODE_CHIP, 2, value);
      check(value[3], "status does not show the link reset");
      ring_write(NODE_CHIP, 2, 32'h8);
      ring_read(NODE_CHIP, 2, value);
      check(!value[3], "link reset status bit does not clear");
      model.allow_skips = 0;
      exact_traffic(8, "after the link resets");
      cuts_at_link_reset();
      link_reset_after_cut();
      core_reset_after_cut();
      test_mode_resets();
    endtask

    // test_mode changes only while all three resets are held
    task automatic switch_test_mode(bit value, int high_ps, int low_ps);
      ring_sender_paused = 1;
      set_core_reset(0);
      set_link_reset(0);
      set_ring_reset(0);
      forbid_ready_after(30.0);
      last_counts = new();
      last_counts_valid = 1;
      #1.0;
      ring_flush();
      downlink_quiet = 1;
      model.flush_all();
      #100.0;
      @(posedge core_clk);
      core_high_ps = high_ps;
      core_low_ps = low_ps;
      set_test_mode(value);
      clocks_joined = value;
      dl_period_ns = value ? 40.0 : 10.0;
      #1000.0;
    endtask

    // In test mode every reset follows its pad, core_clk runs at the scan rate of 25 MHz and drives every
    // domain. A copy held in each channel's buffer must be lost when core_rst_n and link_rst_n fall together
    // and rise in the same instant, and nothing may leave before the table and the uplinks are set again.
    task automatic test_mode_resets();
      ring_frame operations[$];
      ring_frame frame;
      bit [31:0] value;
      bit [31:0] identity;
      int saved_high;
      int saved_low;
      int nibbles_before;
      int busy_replies;
      ring_frame request;
      ring_frame fetch;

      saved_high = core_high_ps;
      saved_low = core_low_ps;
      ring_read(NODE_CHIP, 0, identity);
      switch_test_mode(1, 20000, 20000);
      @(posedge core_clk);
      #10.0;
      set_core_reset(1);
      set_link_reset(1);
      set_ring_reset(1);
      repeat (3)
        @(posedge ring_clk);
      ring_sender_paused = 0;
      ring_read(NODE_CHIP, 0, value);
      check(value == identity, $sformatf("identity reads %08h in test mode", value));
      wait_init_done(200);

      // one copy for each channel, held in its buffer
      set_holds(1);
      write_entry(110, 32'hF, 110);
      write_default_maps();
      enable_uplinks(4'h1);
      void'(send_cell(0, 110));
      wait_sent(40);
      #5000.0;
      for (int b = 0; b < 4; b++) begin
        frame = new(NODE_BEAMS, RING_READ, 'h40 + b, 0);
        operations.push_back(frame);
      end
      ring_many(operations);
      foreach (operations[b])
        check(operations[b].reply_data == 0, $sformatf("beam %0d still queues %0d descriptors in test mode with its channel held",
                                                        b, operations[b].reply_data));

      // both pads low, released together with the holds gone
      set_core_reset(0);
      set_link_reset(0);
      forbid_ready_after(30.0);
      last_counts = new();
      last_counts_valid = 1;
      #1.0;
      downlink_quiet = 1;
      model.flush_all();
      #1000.0;
      set_holds(0);
      nibbles_before = valid_nibbles[0] + valid_nibbles[1] + valid_nibbles[2] + valid_nibbles[3];
      @(posedge core_clk);
      #10.0;
      set_core_reset(1);
      set_link_reset(1);
      #8000.0;
      check(valid_nibbles[0] + valid_nibbles[1] + valid_nibbles[2] + valid_nibbles[3] == nibbles_before,
            $sformatf("%0d nibbles left the channels after core_rst_n and link_rst_n in test mode, every held copy must be lost",
                      valid_nibbles[0] + valid_nibbles[1] + valid_nibbles[2] + valid_nibbles[3] - nibbles_before));
      ring_read(NODE_CHIP, 1, value);
      check(value == 0, $sformatf("control reads %08h after the resets in test mode", value));

      // In test mode the core side sees the ring running through a core reset, so a read of uplink 3's
      // cells counter that reaches node 4's core side in the reset stays open until the reset ends. The
      // frames after it find node 4 busy, and a busy reply must carry data 0 (checked on every reply). The
      // read then ends on the cleared counter with status 01.
      request = new(NODE_UPLINK + 3, RING_READ, UPLINK_CELLS, 0);
      fetch = new(request.node, RING_NOP, 0, 0);
      ring_tx.push_back(request);
      ring_tx.push_back(fetch);
      while (request.sent_time == 0)
        @(posedge ring_clk);
      repeat (40)
        @(posedge ring_clk);
      #10.0;
      set_core_reset(0);
      forbid_ready_after(30.0);
      last_counts = new();
      last_counts_valid = 1;
      #960.0;
      set_core_reset(1);
      ring_wait(fetch, 2);
      busy_replies = 0;
      while (fetch.reply_status == STATUS_BUSY && busy_replies < 10) begin
        busy_replies++;
        fetch = new(request.node, RING_NOP, 0, 0);
        ring_tx.push_back(fetch);
        ring_wait(fetch, 1);
      end
      check(fetch.reply_status == STATUS_OK && fetch.reply_data == 0,
            $sformatf("read of uplink 3's cells counter across a core reset in test mode gave %08h status %b",
                      fetch.reply_data, fetch.reply_status));
      note($sformatf("busy replies of node 4 across a core reset in test mode: %0d, then status %b", busy_replies, fetch.reply_status));
      wait_init_done(200);

      // back to operation
      switch_test_mode(0, saved_high, saved_low);
      ring_sender_paused = 0;
      start_chip();
    endtask

    // core reset alone: mid-traffic, first-cycle accesses, during ring accesses
    task automatic core_reset_pulse(int mode, output realtime released);
      realtime asserted;
      if (mode == 0) begin
        @(posedge link_clk);
        #(9.8 - rng.below(500) / 1000.0);
      end else if (mode == 1) begin
        while (tx_current[0] == null || tx_current[0].position != 120 + rng.below(4))
          @(posedge link_clk);
      end else
        #(rng.below(40000) / 1000.0);
      asserted = $realtime;
      set_core_reset(0);
      last_counts = new();
      last_counts_valid = 1;
      forbid_ready_after(30.0);
      traffic_stop();
      for (int u = 0; u < 4; u++)
        void'(abort_uplink(u, asserted));
      fork
        begin
          #2500.0;
          model.flush_all();
          downlink_quiet = 1;
        end
      join_none
      // release just after a ring edge, so that the next frame starts in the first ring cycle after it
      #600.0;
      do
        @(posedge ring_clk);
      while ($realtime - asserted < 637.0);
      #(3.0 + rng.below(1000) / 1000.0);
      set_core_reset(1);
      released = $realtime;
    endtask

    // after a core reset alone the link reset bit must stay clear; with all resets together it may be set
    task automatic check_cleared_registers(bit link_also = 0);
      bit [31:0] value;
      ring_read(NODE_CHIP, 1, value);
      check(value == 0, $sformatf("control reads %08h after a core reset", value));
      ring_read(NODE_CHIP, 2, value);
      check(value[2:1] == 0 && (link_also || !value[3]), $sformatf("status reads %08h after a core reset", value));
      ring_read(NODE_CHANNEL + 1, 0, value);
      check(value == 0, $sformatf("channel 1 map reads %08h after a core reset", value));
      ring_read(NODE_BEAMS, 3, value);
      check(value == 64, $sformatf("beam 3 limit reads %0d after a core reset, reset value 64", value));
      ring_read(NODE_UPLINK + 2, UPLINK_CELLS, value);
      check(value == 0, $sformatf("uplink 2 cells counter reads %0d after a core reset", value));
      ring_read(NODE_ECC, 9, value);
      check(value[15:0] == ((64 << 4) | 1), $sformatf("scrub register reads %08h after a core reset", value));
    endtask

    // no cell may leave and no uplink may be ready until the table is written and the uplinks enabled
    task automatic reconfigure_after_reset();
      write_unicast_entries();
      write_default_maps();
      #4000.0;
      enable_uplinks(4'hF);
    endtask

    task automatic test_reset_core();
      realtime released;
      ring_frame request;
      ring_frame fetch;
      bit [31:0] value;
      bit [31:0] identity;
      bit [1:0] status;
      counter_snapshot zero;
      int outcomes[4];

      for (int i = 0; i < 4; i++)
        outcomes[i] = 0;
      standard_setup();
      ring_read(NODE_CHIP, 0, identity);
      exact_traffic(6, "before the core resets");

      // mid-traffic reset, then a table write in the first ring cycle after it
      traffic_unicast(-1);
      #(8000.0 + rng.below(5000));
      ring_sender_paused = 1;
      request = new(NODE_TABLE, RING_WRITE, 200, model.entry_word(32'h10, 200));
      fetch = new(NODE_TABLE, RING_NOP, 0, 0);
      ring_tx.push_back(request);
      ring_tx.push_back(fetch);
      core_reset_pulse(0, released);
      ring_sender_paused = 0;
      ring_wait(fetch, 2);
      check(request.sent_time - released < 5.0, $sformatf("table write started %0.1f ns after the reset ended", request.sent_time - released));
      check(fetch.reply_status == STATUS_FAILED,
            $sformatf("table write before initialization ended gave status %b, expected 11", fetch.reply_status));
      wait_init_done(50);
      ring_read(NODE_TABLE, 200, value);
      check(value == 0, $sformatf("table entry 200 reads %08h, the write before initialization ended must not be done", value));
      ring_write(NODE_TABLE, 200, model.entry_word(32'h10, 200));
      ring_read(NODE_TABLE, 200, value);
      check(value == model.entry_word(32'h10, 200), $sformatf("table entry 200 reads %08h after initialization", value));
      check_cleared_registers();
      reconfigure_after_reset();
      delivered_traffic(10, "after the first core reset");

      // mid-traffic reset with the assembler one word short, then an identity read in the first ring cycle
      traffic_unicast(-1);
      #(5000.0 + rng.below(5000));
      ring_sender_paused = 1;
      request = new(NODE_CHIP, RING_READ, 0, 0);
      fetch = new(NODE_CHIP, RING_NOP, 0, 0);
      ring_tx.push_back(request);
      ring_tx.push_back(fetch);
      core_reset_pulse(1, released);
      ring_sender_paused = 0;
      ring_wait(fetch, 2);
      check(request.reply_status inside {STATUS_OK, STATUS_FAILED}, $sformatf("identity read after the reset was not taken (%b)", request.reply_status));
      check(fetch.reply_status == STATUS_OK && fetch.reply_data == identity,
            $sformatf("identity read in the first ring cycle after a core reset gave %08h status %b", fetch.reply_data, fetch.reply_status));
      wait_init_done(50);
      reconfigure_after_reset();
      delivered_traffic(10, "after the second core reset");

      // core reset in each cycle around a ring read and a ring write
      for (int k = 0; k < 10; k++) begin
        bit [31:0] written;
        int offset;
        offset = 44 + 2 * k + rng.below(2);
        written = 32'h5A5 ^ (k << 2);
        if (k % 2 == 0)
          request = new(NODE_CHIP, RING_READ, 0, 0);
        else
          request = new(NODE_CHANNEL + 2, RING_WRITE, 0, written);
        fetch = new(request.node, RING_NOP, 0, 0);
        ring_tx.push_back(request);
        ring_tx.push_back(fetch);
        while (request.sent_time == 0)
          @(posedge ring_clk);
        repeat (offset)
          @(posedge ring_clk);
        #(rng.below(39000) / 1000.0);
        set_core_reset(0);
        last_counts = new();
        last_counts_valid = 1;
        forbid_ready_after(30.0);
        #640.0;
        set_core_reset(1);
        ring_wait(fetch, 2);
        while (fetch.reply_status == STATUS_BUSY) begin
          fetch = new(request.node, RING_NOP, 0, 0);
          ring_tx.push_back(fetch);
          ring_wait(fetch, 1);
        end
        outcomes[fetch.reply_status]++;
        if (k % 2 == 0)
          check((fetch.reply_status == STATUS_OK && fetch.reply_data == identity) || (fetch.reply_status == STATUS_FAILED && fetch.reply_data == 0),
                $sformatf("identity read with a core reset %0d ring cycles in gave %08h status %b", offset, fetch.reply_data, fetch.reply_status));
        else begin
          check(fetch.reply_status inside {STATUS_OK, STATUS_FAILED},
                $sformatf("map write with a core reset %0d ring cycles in gave status %b", offset, fetch.reply_status));
          wait_init_done(50);
          ring_read(NODE_CHANNEL + 2, 0, value);
          check(value == 0 || value == (written & model.beam_mask_all()),
                $sformatf("channel 2 map reads %08h after a write cut by a core reset, written %08h", value, written));
          ring_read(NODE_CHANNEL + 1, 0, value);
          check(value == 0, $sformatf("channel 1 map reads %08h after a write to channel 2 cut by a core reset", value));
        end
        wait_init_done(50);
      end
      note($sformatf("accesses cut by a core reset: %0d ended well, %0d failed", outcomes[STATUS_OK], outcomes[STATUS_FAILED]));
      check_cleared_registers();
      for (int u = 0; u < 4; u++)
        ready_forbidden[u] = 1;
      downlink_quiet = 1;
      reconfigure_after_reset();
      zero = new();
      model.clear_counts();
      traffic_unicast(8);
      wait_delivered(200, "after the core resets");
      check_counters_exact(zero, "after the core resets");
    endtask

    // ring reset alone during ring accesses, then all three resets together
    task automatic test_reset_ring();
      counter_snapshot start_counts;
      counter_snapshot zero;
      ring_frame request;
      ring_frame fetch;
      bit [31:0] value;
      bit [31:0] identity;
      bit [31:0] entry_300;
      bit [31:0] entry_0;
      realtime asserted;
      realtime released;
      int writes_done;

      standard_setup();
      write_entry(0, 32'h3, 77);
      write_entry(300, 32'h4, 88);
      entry_0 = model.entry_word(32'h3, 77);
      entry_300 = model.entry_word(32'h4, 88);
      ring_read(NODE_CHIP, 0, identity);
      check(ring_latency_cycles == 13, $sformatf("ring frames come back after %0d ring cycles, expected 13", ring_latency_cycles));
      snapshot_now(start_counts);
      model.clear_counts();
      traffic_unicast(-1, 200);
      writes_done = 0;

      for (int k = 0; k < 10; k++) begin
        int offset;
        bit [31:0] written;
        offset = 48 + 2 * k + rng.below(2);
        written = model.entry_word(32'd1 << (k % num_beams), 400 + k);
        if (k % 2 == 0)
          request = new(NODE_CHIP, RING_READ, 0, 0);
        else
          request = new(NODE_TABLE, RING_WRITE, 300, written);
        fetch = new(request.node, RING_NOP, 0, 0);
        ring_tx.push_back(request);
        ring_tx.push_back(fetch);
        while (request.sent_time == 0)
          @(posedge ring_clk);
        repeat (offset)
          @(posedge ring_clk);
        #(rng.below(39000) / 1000.0);
        asserted = $realtime;
        ring_sender_paused = 1;
        set_ring_reset(0);
        #1.0;
        ring_flush();

        // after the reset, a frame at the first edge that the ring takes: its reply is status 01 with data 0
        request = new(NODE_BEAMS, RING_READ, 5, 0);
        fetch = new(NODE_BEAMS, RING_NOP, 0, 0);
        ring_tx.push_back(request);
        ring_tx.push_back(fetch);
        #600.0;
        do
          @(posedge ring_clk);
        while ($realtime - asserted < 637.0);
        #(3.0 + rng.below(1500) / 1000.0);
        set_ring_reset(1);

        // the ring takes its first start bit on the third rising edge after the release
        repeat (2)
          @(posedge ring_clk);
        released = $realtime;
        ring_sender_paused = 0;
        ring_wait(fetch, 2);
        check(request.sent_time - released < 6.0, $sformatf("limit read started %0.1f ns after the second ring edge", request.sent_time - released));
        check(request.reply_status == STATUS_OK && request.reply_data == 0,
              $sformatf("first reply of node 9 after a ring reset is %08h status %b, expected 0 and 01", request.reply_data, request.reply_status));
        check(fetch.reply_status == STATUS_OK && fetch.reply_data == 64,
              $sformatf("limit read in the first ring cycle after a ring reset gave %0d status %b", fetch.reply_data, fetch.reply_status));

        // a write cut by the reset is done whole or not at all, and touches no other entry
        ring_read(NODE_TABLE, 300, value);
        if (value == written) begin
          entry_300 = written;
          writes_done++;
        end
        check(value == entry_300, $sformatf("table entry 300 reads %08h after a write cut by a ring reset (old %08h, written %08h)",
                                            value, entry_300, written));
        ring_read(NODE_TABLE, 0, value);
        check(value == entry_0, $sformatf("table entry 0 reads %08h after a ring reset, written %08h", value, entry_0));
        ring_read(NODE_CHIP, 0, value);
        check(value == identity, $sformatf("identity reads %08h after a ring reset", value));
      end
      note($sformatf("table writes cut by a ring reset: %0d of 5 done", writes_done));
      traffic_stop();
      wait_delivered(200, "ring resets");
      check_counters_exact(start_counts, "ring resets");

      // all three resets together in mid-traffic, at a random phase
      traffic_unicast(-1);
      #(6000.0 + rng.below(20000) / 1000.0);
      asserted = $realtime;
      ring_sender_paused = 1;
      set_core_reset(0);
      set_link_reset(0);
      set_ring_reset(0);
      last_counts = new();
      last_counts_valid = 1;
      #1.0;
      ring_flush();
      forbid_ready_after(30.0);
      traffic_stop();
      for (int u = 0; u < 4; u++)
        void'(abort_uplink(u, asserted));
      #40.0;
      downlink_quiet = 1;
      #600.0;
      set_core_reset(1);
      set_link_reset(1);
      set_ring_reset(1);
      repeat (3)
        @(posedge ring_clk);
      ring_sender_paused = 0;
      model.flush_all();
      ring_read(NODE_CHIP, 0, value);
      check(value == identity, $sformatf("identity reads %08h after all resets", value));
      wait_init_done(50);
      check_cleared_registers(1);
      ring_read(NODE_TABLE, 0, value);
      check(value == 0, $sformatf("table entry 0 reads %08h after all resets, the walk must empty it", value));
      reconfigure_after_reset();
      zero = new();
      model.clear_counts();
      traffic_unicast(12);
      wait_delivered(200, "after all resets");
      check_counters_exact(zero, "after all resets");
      slow_core_accesses();
    endtask

    // With core_clk at half its rate the core answers a ring access only after two ring cycles. Every
    // reply must still be the result of its own access, so reads of registers with different values
    // alternate on every node. An uplink at line rate still fits at this rate.
    task automatic slow_core_accesses();
      counter_snapshot counts;
      counter_snapshot start_counts;
      bit [31:0] value;
      bit [31:0] identity;
      int saved_high;
      int saved_low;

      counts = last_counts;
      ring_read(NODE_CHIP, 0, identity);
      saved_high = core_high_ps;
      saved_low = core_low_ps;
      core_high_ps = 8333;
      core_low_ps = 8333;
      #1000.0;
      for (int pass = 0; pass < 2; pass++) begin
        ring_read(NODE_CHIP, 0, value);
        check(value == identity, $sformatf("identity reads %08h with a slow core", value));
        ring_read(NODE_CHIP, 1, value);
        check(value == 32'hF, $sformatf("control reads %08h with a slow core", value));
        for (int u = 0; u < 4; u++) begin
          ring_read(NODE_UPLINK + u, UPLINK_CELLS, value);
          check(value == counts.uplink[u][UPLINK_CELLS],
                $sformatf("uplink %0d cells counter reads %0d with a slow core, %0d before", u, value, counts.uplink[u][UPLINK_CELLS]));
          ring_read(NODE_UPLINK + u, UPLINK_PARTIAL, value);
          check(value == counts.uplink[u][UPLINK_PARTIAL],
                $sformatf("uplink %0d partial counter reads %0d with a slow core, %0d before", u, value, counts.uplink[u][UPLINK_PARTIAL]));
        end
        for (int c = 0; c < 4; c++) begin
          ring_read(NODE_CHANNEL + c, 0, value);
          check(value == model.beam_map[c], $sformatf("channel %0d map reads %08h with a slow core", c, value));
          ring_read(NODE_CHANNEL + c, 1, value);
          check(value == counts.channel[c], $sformatf("channel %0d cells counter reads %0d with a slow core, %0d before", c, value, counts.channel[c]));
        end
        ring_write(NODE_BEAMS, 6, 100 + pass);
        ring_read(NODE_BEAMS, 6, value);
        check(value == 100 + pass, $sformatf("beam 6 limit reads %0d with a slow core, written %0d", value, 100 + pass));
        ring_read(NODE_BEAMS, 'h40 + 6, value);
        check(value == 0, $sformatf("beam 6 length reads %0d with a slow core", value));
        ring_read(NODE_TABLE, unicast_entry(3), value);
        check(value == model.table_entry[unicast_entry(3)], $sformatf("table entry %0d reads %08h with a slow core", unicast_entry(3), value));
        ring_read(NODE_TABLE, 0, value);
        check(value == 0, $sformatf("table entry 0 reads %08h with a slow core", value));
        ring_read(NODE_BIST, 1, value);
        check(value == 0, $sformatf("BIST status reads %08h with a slow core", value));
        ring_read(NODE_ECC, 9, value);
        check(value[15:0] == ((64 << 4) | 1), $sformatf("scrub register reads %08h with a slow core", value));
        ring_read(NODE_ECC, 1, value);
        check(value == 0, $sformatf("table corrected counter reads %0d with a slow core", value));
      end

      // With the slow core the start word after a cell cut after one word is taken before the cut
      // cell's lookup has returned, and the next cell must still get its own entry.
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 0;
      for (int u = 0; u < 4; u++)
        for (int k = 0; k < 8; k++) begin
          void'(send_cell(u, unicast_entry(rng.below(num_beams)), 0, k == 0 ? 30 * u : 0));
          send_cut(u, unicast_entry(rng.below(num_beams)), 8 + rng.below(4));
          void'(send_cell(u, unicast_entry(rng.below(num_beams))));
        end
      wait_delivered(300, "cut cells with a slow core");
      check_counters_exact(start_counts, "cut cells with a slow core");

      core_high_ps = saved_high;
      core_low_ps = saved_low;
      #1000.0;
      write_limit(6, 64);
    endtask

    // memory BIST from node 11, in idle and in mid-traffic
    task automatic run_bist(string phase, bit figures);
      bit [31:0] value;
      bit running_seen;
      bit chip_running_seen;
      realtime limit;
      realtime started;

      started = $realtime;
      last_counts_valid = 0;

      // In idle the last access to node 0 is an enable write whose result is never fetched, and node 0
      // sees no frame until the test has ended: the end of the test must still clear the enables.
      if (figures)
        ring_post(NODE_CHIP, RING_WRITE, 1, 4'hF);
      if (figures)
        $display("FIGURE bist_start_ns %0d", $rtoi($realtime));
      ring_write(NODE_BIST, 0, 1);
      running_seen = 0;
      chip_running_seen = figures;
      limit = $realtime + 4000000.0;
      forever begin
        ring_read(NODE_BIST, 1, value);
        if (value[0]) begin
          running_seen = 1;
          for (int u = 0; u < 4; u++)
            ready_forbidden[u] = 1;
        end
        if (value[1] && !value[0])
          break;
        if (!chip_running_seen && value[0]) begin
          ring_read(NODE_CHIP, 2, value);
          chip_running_seen = value[1];
          for (int u = 0; u < 4; u++)
            ready_forbidden[u] = 1;
          continue;
        end
        if ($realtime > limit) begin
          fail($sformatf("%s: memory BIST did not end", phase));
          return;
        end
      end
      if (figures)
        $display("FIGURE bist_end_ns %0d", $rtoi($realtime));
      note($sformatf("%s: memory BIST took %0.1f us", phase, ($realtime - started) / 1000.0));
      check(running_seen, $sformatf("%s: BIST status never showed running", phase));
      check(chip_running_seen, $sformatf("%s: chip status never showed memory BIST running", phase));
      check(value[2], $sformatf("%s: BIST status %08h, passed bit not set", phase, value));
      ring_read(NODE_BIST, 2, value);
      check(value[11:0] == 0, $sformatf("%s: BIST failures %03h", phase, value[11:0]));
      for (int u = 0; u < 4; u++)
        ready_forbidden[u] = 1;
      ring_read(NODE_CHIP, 1, value);
      check(value[3:0] == 0, $sformatf("%s: uplink enables read %h after memory BIST", phase, value[3:0]));
      wait_init_done(100);
    endtask

    // BIST uses no functional port of the macros, so an injection armed before it is taken by the first
    // write after it, the initialization walk's write of word 0, because the walk goes up from word 0 (Lookup
    // and assembly, section Init walk). The armed bit clears only then. Entry 0 of the table then reads as
    // the empty entry corrected, counted once. A queue memory word is read only inside the chip, so the
    // scrubber is run to find it.
    task automatic check_injection_after_bist(int memory, bit [31:0] armed, bit [31:0] corrected);
      ring_frame operations[$];
      ring_frame frame;
      int entries[$];
      bit [31:0] value;
      realtime limit;

      entries = '{0, 1, 2, 255, 511};
      frame = new(NODE_ECC, RING_READ, 0, 0);
      operations.push_back(frame);
      if (memory == 0)
        foreach (entries[i]) begin
          frame = new(NODE_TABLE, RING_READ, entries[i], 0);
          operations.push_back(frame);
        end
      ring_many(operations);
      check(operations[0].reply_data == (armed & ~(32'd1 << 31)),
            $sformatf("inject register reads %08h after memory BIST and the walk, armed with %08h", operations[0].reply_data, armed));

      if (memory == 0) begin
        for (int i = 1; i < operations.size(); i++)
          check(operations[i].reply_data == (operations[i].address == 0 ? 32'h4000_0000 : 0),
                $sformatf("table entry %0d reads %08h after memory BIST with bit %0d of the table armed, expected %08h",
                          operations[i].address, operations[i].reply_data, armed[12:8],
                          operations[i].address == 0 ? 32'h4000_0000 : 0));
        ring_read(NODE_ECC, 1, value);
        check(delta(value, corrected) == 1, $sformatf("table corrected counter moved by %0d for one read of entry 0, expected 1",
                                                      delta(value, corrected)));
      end else begin
        ring_write(NODE_ECC, 9, (1 << 4) | 1);
        limit = $realtime + 100000.0;
        do
          ring_read(NODE_ECC, 1 + memory, value);
        while (delta(value, corrected) == 0 && $realtime < limit);
        check(delta(value, corrected) == 1,
              $sformatf("corrected counter of memory %0d moved by %0d in a scrub pass after memory BIST with bit %0d armed, expected 1",
                        memory, delta(value, corrected), armed[12:8]));
      end
      ring_write(NODE_ECC, 9, (64 << 4) | 1);
    endtask

    task automatic test_bist();
      counter_snapshot start_counts;
      realtime began;
      int memory;
      bit [31:0] armed;
      bit [31:0] corrected;

      standard_setup();
      exact_traffic(6, "before memory BIST");

      // idle: the parallel test of all twelve macros, a queue memory armed
      memory = 1 + rng.below(3);
      armed = inject_word(memory, rng.below(32), 0, 0);
      ring_write(NODE_ECC, 9, 64 << 4);
      ring_read(NODE_ECC, 1 + memory, corrected);
      ring_write(NODE_ECC, 0, armed);
      downlink_quiet = 1;
      run_bist("idle", 1);
      check_injection_after_bist(memory, armed, corrected);
      model.flush_all();
      #3000.0;
      write_unicast_entries();
      #3000.0;
      enable_uplinks(4'hF);
      delivered_traffic(8, "after idle BIST");

      // mid-traffic: the drain, then the test, then traffic again once the table is rewritten. The table is
      // armed in the traffic, whose lookups only read it, with the scrubber off.
      write_entry(99, 32'h1 | (32'h1 << 5) | (32'h1 << 10), 99);
      model.allow_skips = 1;
      model.clear_counts();
      traffic_unicast(-1);
      for (int u = 0; u < 4; u++)
        traffic_entries[u].push_back(99);
      ring_write(NODE_ECC, 9, 64 << 4);
      ring_read(NODE_ECC, 1, corrected);
      armed = inject_word(0, rng.below(32), 0, 0);
      ring_write(NODE_ECC, 0, armed);
      #1000.0;
      began = $realtime;
      fork
        run_bist("mid-traffic", 0);
        begin
          realtime limit;
          limit = $realtime + 30000.0;
          while ((ready_seen[0] || ready_seen[1] || ready_seen[2] || ready_seen[3]) && $realtime < limit)
            @(negedge link_clk);
          check($realtime < limit, "uplinks still ready 30 us after memory BIST was started");
          traffic_stop();
          for (int u = 0; u < 4; u++)
            void'(abort_uplink(u, began - 2000.0));
          #8000.0;
          downlink_quiet = 1;
        end
      join
      check_injection_after_bist(0, armed, corrected);
      model.flush_all();
      write_unicast_entries();
      #3000.0;
      enable_uplinks(4'hF);
      model.allow_skips = 0;
      exact_traffic(8, "after mid-traffic BIST");
    endtask

    // power virus, second half: line-rate broadcast of alternating-bit payload
    task automatic test_broadcast();
      counter_snapshot start_counts;
      bit [31:0] maps[4];
      int cells;

      if (!$value$plusargs("cells=%d", cells))
        cells = 64;
      start_chip();
      write_entry(90, model.beam_mask_all(), 90);
      write_default_maps();
      write_limits(32);
      snapshot_now(start_counts);
      model.clear_counts();
      model.allow_skips = 1;
      for (int u = 0; u < 4; u++)
        for (int k = 0; k < cells; k++)
          void'(send_cell(u, 90, 1));
      enable_uplinks(4'hF);
      while (tx_cells[0] == 0)
        #100.0;
      $display("FIGURE broadcast_start_ns %0d", $rtoi($realtime));
      wait_sent(400);
      $display("FIGURE broadcast_end_ns %0d", $rtoi($realtime));
      for (int u = 0; u < 4; u++)
        check(tx_cells[u] == cells, $sformatf("uplink %0d sent %0d of %0d cells", u, tx_cells[u], cells));
      wait_settled(300, "broadcast");
      check_counters_conserved(start_counts, "broadcast");

      // every descriptor back in the pool after the broadcast
      for (int c = 0; c < 4; c++)
        maps[c] = 0;
      write_maps(maps);
      write_limits(1023);
      write_unicast_entries();
      model.allow_skips = 0;
      fill_descriptors(90, 64);
    endtask

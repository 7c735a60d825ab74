// ============================================================================
// spc_model_pkg.sv
// Reference model of the Rapakivi-SPC sector
// ============================================================================

package spc_model_pkg;

  localparam int ORBIT    = 3564;
  localparam int NO_SET   = -1;

  // Station and top counter numbers
  localparam int CNT_ACCEPTED      = 0;
  localparam int CNT_CORRECTED     = 1;
  localparam int CNT_UNCORRECTABLE = 2;
  localparam int CNT_LATE          = 3;
  localparam int CNT_OUT_OF_RANGE  = 4;
  localparam int CNT_DISCARDED     = 5;
  localparam int CNT_CANDIDATES    = 6;
  localparam int CNT_LOST          = 7;
  localparam int CNT_SEGMENTS      = 8;

  localparam int TOP_REALIGN  = 0;
  localparam int TOP_SEGMENTS = 1;
  localparam int TOP_MIRROR   = 2;
  localparam int TOP_OVERFLOW = 3;
  localparam int TOP_REFUSED  = 4;

  typedef struct {
    bit       valid;
    int       crossing;
    int       anchor_layer;
    int       anchor_cell;
    bit [3:0] present;
    int       offset[4];
    int       bin[4];
    int       drift[4];
  } candidate_t;

  typedef struct {
    bit          valid;
    bit          second;
    int          station;
    int          quality;
    int          lat;
    int          slope;
    int          votes;
    logic [79:0] data;
  } segment_t;

  // --------------------------------------------------------------------------
  // Coding, matching and ranking rules
  // --------------------------------------------------------------------------

  virtual class spc_rules;

    // ------------------------------------------------------------------------
    // SEC-DED
    // ------------------------------------------------------------------------

    static function automatic int data_position(int index);
      int position = 0;
      int count    = -1;
      while (count < index) begin
        position++;
        if ((position & (position - 1)) != 0)
          count++;
      end
      return position;
    endfunction

    static function automatic logic [4:0] check_bits(logic [25:0] data);
      logic [4:0] check = '0;
      for (int i = 0; i < 26; i++)
        if (data[i])
          check ^= 5'(data_position(i));
      return check;
    endfunction

    static function automatic logic [31:0] secded_encode(logic [25:0] data);
      logic [4:0] check = check_bits(data);
      logic       total = ^data ^ ^check;
      return {total, check, data};
    endfunction

    // Result 0 clean, 1 corrected, 2 double error
    static function automatic int secded_decode(logic [31:0] word, output logic [25:0] data);
      logic [4:0] syndrome = word[30:26] ^ check_bits(word[25:0]);
      logic       parity   = ^word;
      data = word[25:0];
      if (!parity && syndrome == 0)
        return 0;
      if (parity) begin
        if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0)
          for (int i = 0; i < 26; i++)
            if (data_position(i) == int'(syndrome))
              data[i] = ~data[i];
        return 1;
      end
      return 2;
    endfunction

    static function automatic logic [31:0] hit_word(int layer, int cell_number, int bx, int fine);
      logic [25:0] data = {2'(layer), 7'(cell_number), 12'(bx), 5'(fine)};
      return secded_encode(data);
    endfunction

    // ------------------------------------------------------------------------
    // Templates and segments
    // ------------------------------------------------------------------------

    static function automatic int tpl_offset(logic [63:0] tpl, int layer);
      logic [2:0] field = tpl[13*layer+10 +: 3];
      return $signed(field);
    endfunction

    static function automatic int tpl_bin(logic [63:0] tpl, int layer);
      return int'(tpl[13*layer+5 +: 5]);
    endfunction

    static function automatic int tpl_care(logic [63:0] tpl, int layer);
      return int'(tpl[13*layer +: 5]);
    endfunction

    static function automatic logic [63:0] make_template(int offset[4], int bin[4], int care[4],
                                                  int lat, int slope, int quality);
      logic [63:0] tpl = '0;
      for (int layer = 0; layer < 4; layer++) begin
        tpl[13*layer+10 +: 3] = 3'(offset[layer]);
        tpl[13*layer+5  +: 5] = 5'(bin[layer]);
        tpl[13*layer    +: 5] = 5'(care[layer]);
      end
      tpl[55:52] = 4'(lat);
      tpl[59:56] = 4'(slope);
      tpl[63:60] = 4'(quality);
      return tpl;
    endfunction

    // ------------------------------------------------------------------------
    // Match, histogram, winner and fit
    // ------------------------------------------------------------------------

    static function automatic bit template_matches(logic [63:0] tpl, candidate_t cand);
      if (tpl[63:60] == 0)
        return 0;
      for (int layer = 0; layer < 4; layer++) begin
        if (!cand.present[layer])
          continue;
        if (tpl_offset(tpl, layer) != cand.offset[layer])
          return 0;
        if (((tpl_bin(tpl, layer) ^ cand.bin[layer]) & tpl_care(tpl, layer)) != 0)
          return 0;
      end
      return 1;
    endfunction

    static function automatic bit bin_before(int votes_a, int quality_a, int lat_a, int slope_a,
                                      int votes_b, int quality_b, int lat_b, int slope_b);
      if (votes_a != votes_b)
        return votes_a > votes_b;
      if (quality_a != quality_b)
        return quality_a > quality_b;
      if (lat_a != lat_b)
        return lat_a < lat_b;
      return slope_a < slope_b;
    endfunction

    static function automatic logic [79:0] pack_segment(candidate_t cand, bit second, int quality,
                                                 int lat, int slope, int votes);
      logic [79:0] seg = '0;
      int weight[4];
      int count    = 0;
      int shift;
      int sum      = 0;
      int t0;
      int drift;
      int position;
      int layer_list[$];

      for (int layer = 0; layer < 4; layer++)
        if (cand.present[layer])
          layer_list.push_back(layer);
      count = layer_list.size();

      // Fit weights
      foreach (weight[i])
        weight[i] = 0;
      if (count == 4) begin
        weight = '{1, 3, 3, 1};
        shift  = 3;
      end else begin
        weight[layer_list[0]] = 1;
        weight[layer_list[1]] = 2;
        weight[layer_list[2]] = 1;
        shift  = 2;
      end
      for (int layer = 0; layer < 4; layer++)
        if (cand.present[layer])
          sum += weight[layer] * cand.drift[layer];
      t0    = (sum >> shift) - 256;
      drift = cand.drift[cand.anchor_layer] - t0;
      if (drift < 0)
        drift = 0;
      if (drift > 511)
        drift = 511;
      position = 64 * cand.anchor_cell + 32 + 32 * cand.anchor_layer;
      if (lat[cand.anchor_layer])
        position += drift >> 4;
      else
        position -= drift >> 4;

      // Fields
      seg[79:68] = 12'((cand.crossing % ORBIT + ORBIT) % ORBIT);
      seg[67:66] = 2'b00;
      seg[65]    = second;
      seg[64:61] = 4'(quality);
      seg[60:57] = 4'(lat);
      seg[56:53] = cand.present;
      seg[52:49] = 4'(slope);
      seg[48:42] = 7'(votes);
      for (int layer = 0; layer < 4; layer++)
        if (cand.present[layer])
          seg[30+3*layer +: 3] = 3'(cand.offset[layer]);
      seg[29:23] = 7'(cand.anchor_cell);
      seg[22:10] = 13'(position);
      seg[9:0]   = 10'(t0);
      return seg;
    endfunction

    // Best and second segment of one candidate against one template set
    static function automatic void classify(candidate_t cand, logic [63:0] tpl_set[64],
                                     bit second_enable, int min_quality,
                                     output segment_t best, output segment_t second);
      int votes[16];
      int quality[16];
      int lat[16];
      int order[$];

      best   = '{valid: 0, default: 0};
      second = '{valid: 0, default: 0};
      foreach (votes[i]) begin
        votes[i]   = 0;
        quality[i] = 0;
        lat[i]     = 0;
      end

      // Histogram
      for (int t = 0; t < 64; t++) begin
        int slope;
        int tq;
        int tl;
        if (!template_matches(tpl_set[t], cand))
          continue;
        slope = int'(tpl_set[t][59:56]);
        tq    = int'(tpl_set[t][63:60]);
        tl    = int'(tpl_set[t][55:52]);
        if (votes[slope] == 0 || tq > quality[slope] || (tq == quality[slope] && tl < lat[slope])) begin
          quality[slope] = tq;
          lat[slope]     = tl;
        end
        votes[slope]++;
      end

      // Winner
      for (int slope = 0; slope < 16; slope++) begin
        int place = 0;
        if (votes[slope] == 0)
          continue;
        while (place < order.size() &&
               bin_before(votes[order[place]], quality[order[place]], lat[order[place]], order[place],
                          votes[slope], quality[slope], lat[slope], slope))
          place++;
        order.insert(place, slope);
      end

      if (order.size() >= 1 && quality[order[0]] >= min_quality) begin
        int s = order[0];
        best = '{valid: 1, second: 0, station: 0, quality: quality[s], lat: lat[s], slope: s,
                 votes: votes[s], data: pack_segment(cand, 0, quality[s], lat[s], s, votes[s])};
      end
      if (second_enable && order.size() >= 2 && quality[order[1]] >= min_quality) begin
        int s = order[1];
        second = '{valid: 1, second: 1, station: 0, quality: quality[s], lat: lat[s], slope: s,
                   votes: votes[s], data: pack_segment(cand, 1, quality[s], lat[s], s, votes[s])};
      end
    endfunction

    // ------------------------------------------------------------------------
    // Mirror filter and ranker
    // ------------------------------------------------------------------------

    static function automatic bit segment_before(segment_t a, segment_t b);
      if (a.quality != b.quality)
        return a.quality > b.quality;
      if (a.votes != b.votes)
        return a.votes > b.votes;
      if (a.station != b.station)
        return a.station < b.station;
      return !a.second && b.second;
    endfunction

    // Ranks 1 to 4 in ranked[0] to ranked[3], with the counts of sent, mirror and overflow segments
    static function automatic void rank_crossing(segment_t best[4], segment_t second[4],
                                          bit [3:0] layers[4],
                                          output segment_t ranked[4],
                                          output int sent, output int mirrors, output int overflow);
      segment_t list[$];
      mirrors = 0;
      for (int s = 0; s < 4; s++) begin
        segment_t b = best[s];
        segment_t m = second[s];
        b.station = s;
        m.station = s;
        b.data[67:66] = 2'(s);
        m.data[67:66] = 2'(s);
        if (b.valid)
          list.push_back(b);
        if (m.valid) begin
          if (b.valid && ((4'(b.lat) ^ 4'(m.lat)) & layers[s]) == layers[s])
            mirrors++;
          else
            list.push_back(m);
        end
      end

      // Insertion sort
      for (int i = 1; i < list.size(); i++) begin
        segment_t key = list[i];
        int j = i - 1;
        while (j >= 0 && segment_before(key, list[j])) begin
          list[j+1] = list[j];
          j--;
        end
        list[j+1] = key;
      end

      sent     = list.size() > 4 ? 4 : list.size();
      overflow = list.size() - sent;
      for (int r = 0; r < 4; r++)
        ranked[r] = (r < list.size()) ? list[r] : '{valid: 0, default: 0};
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Station
  // --------------------------------------------------------------------------

  typedef struct {
    int layer;
    int cell_number;
    int bx;
    int fine;
  } stored_hit_t;

  typedef struct {
    longint      clock_edge;
    logic [31:0] word;
    bit          ready;
  } pending_hit_t;

  class spc_station_model;

    bit  enable        = 1;
    bit  require4      = 0;
    bit  second_enable = 1;
    int  min_quality   = 0;

    bit  configured    = 0;
    bit  closed_once   = 0;
    int  last_closed   = 0;
    int  settling      = 0;
    longint counter[9];

    stored_hit_t  buffer[$];
    pending_hit_t pending[$];

    function new();
      reset();
    endfunction

    function void reset();
      configured  = 0;
      closed_once = 0;
      last_closed = 0;
      settling    = 0;
      buffer.delete();
      pending.delete();
      foreach (counter[i])
        counter[i] = 0;
    endfunction

    function void set_config(logic [7:0] value);
      enable        = value[0];
      require4      = value[1];
      second_enable = value[2];
      min_quality   = int'(value[7:4]);
    endfunction

    function void count(int number, int amount = 1);
      counter[number] += amount;
      if (counter[number] > 65535)
        counter[number] = 65535;
    endfunction

    function bit ready();
      return configured && closed_once;
    endfunction

    // Hit transferred at this edge
    function void transfer(longint clock_edge, logic [31:0] word);
      pending.push_back('{clock_edge: clock_edge, word: word, ready: ready()});
    endfunction

    // Hits transferred two edges ago are judged against the next open window
    function void judge(longint clock_edge);
      while (pending.size() > 0 && pending[0].clock_edge <= clock_edge - 2) begin
        pending_hit_t hit = pending.pop_front();
        logic [25:0] data;
        int result = spc_rules::secded_decode(hit.word, data);
        int layer       = int'(data[25:24]);
        int cell_number = int'(data[23:17]);
        int bx          = int'(data[16:5]);
        int fine        = int'(data[4:0]);
        int next        = (last_closed + 1) % ORBIT;
        int ahead;

        if (result == 1)
          count(CNT_CORRECTED);
        if (!hit.ready || !enable) begin
          count(CNT_DISCARDED);
          continue;
        end
        if (result == 2) begin
          count(CNT_UNCORRECTABLE);
          continue;
        end
        if (bx > ORBIT - 1 || cell_number > 95) begin
          count(CNT_OUT_OF_RANGE);
          continue;
        end
        ahead = (bx - next + ORBIT) % ORBIT;
        if (ahead >= 1782) begin
          count(CNT_LATE);
          continue;
        end
        if (ahead >= 21) begin
          count(CNT_OUT_OF_RANGE);
          continue;
        end
        count(CNT_ACCEPTED);
        buffer.push_back('{layer: layer, cell_number: cell_number, bx: bx, fine: fine});
      end
    endfunction

    // Window close of a crossing of the bench's count. That count restarts at every
    // realignment, so the station keeps the hits' own bx and the last win_bx, and takes every
    // crossing difference modulo the orbit (Interface and Register Manual, section 4.1).
    function candidate_t close_window(int crossing);
      stored_hit_t window[$];
      candidate_t  cand;
      int          best_count = 0;
      int          best_index = -1;
      int          need;
      int          win_bx = (crossing % ORBIT + ORBIT) % ORBIT;

      cand = '{valid: 0, default: 0};
      foreach (cand.offset[i]) begin
        cand.offset[i] = 0;
        cand.bin[i]    = 0;
        cand.drift[i]  = 0;
      end
      cand.crossing = crossing;

      // Flush on a break in the crossing sequence. The first close and the
      // 15 after a break build no candidate.
      if (!closed_once || win_bx != (last_closed + 1) % ORBIT) begin
        count(CNT_DISCARDED, buffer.size());
        buffer.delete();
        settling = 16;
      end

      // Window contents, one hit per cell
      foreach (buffer[i]) begin
        stored_hit_t hit = buffer[i];
        int found = -1;
        int age   = (hit.bx - win_bx + ORBIT) % ORBIT;
        if (age > 15)
          continue;
        hit.fine = age * 32 + hit.fine;
        foreach (window[j])
          if (window[j].layer == hit.layer && window[j].cell_number == hit.cell_number)
            found = j;
        if (found < 0)
          window.push_back(hit);
        else if (hit.fine < window[found].fine)
          window[found] = hit;
      end

      // Free hits whose last window is this one
      for (int i = buffer.size() - 1; i >= 0; i--)
        if (buffer[i].bx == win_bx)
          buffer.delete(i);

      last_closed = win_bx;
      closed_once = 1;
      if (settling > 0) begin
        settling--;
        return cand;
      end

      // Anchor
      need = require4 ? 4 : 3;
      foreach (window[a]) begin
        int layers = 1;
        if (window[a].layer > 1)
          continue;
        for (int layer = window[a].layer + 1; layer < 4; layer++) begin
          bit present = 0;
          foreach (window[h])
            if (window[h].layer == layer && window[h].cell_number >= window[a].cell_number - 4 &&
                window[h].cell_number <= window[a].cell_number + 3)
              present = 1;
          layers += present;
        end
        if (layers < need)
          continue;
        if (best_index < 0 || layers > best_count ||
            (layers == best_count && anchor_before(window[a], window[best_index]))) begin
          best_index = a;
          best_count = layers;
        end
      end
      if (best_index < 0)
        return cand;

      // Layer hits
      cand.valid        = 1;
      cand.anchor_layer = window[best_index].layer;
      cand.anchor_cell  = window[best_index].cell_number;
      cand.present      = 4'b0001 << cand.anchor_layer;
      cand.drift[cand.anchor_layer] = window[best_index].fine;
      for (int layer = cand.anchor_layer + 1; layer < 4; layer++) begin
        int pick = -1;
        foreach (window[h]) begin
          if (window[h].layer != layer || window[h].cell_number < cand.anchor_cell - 4 ||
              window[h].cell_number > cand.anchor_cell + 3)
            continue;
          if (pick < 0 || layer_hit_before(window[h], window[pick], cand.anchor_cell))
            pick = h;
        end
        if (pick >= 0) begin
          cand.present[layer] = 1;
          cand.offset[layer]  = window[pick].cell_number - cand.anchor_cell;
          cand.drift[layer]   = window[pick].fine;
        end
      end
      for (int layer = 0; layer < 4; layer++)
        cand.bin[layer] = cand.drift[layer] >> 4;
      return cand;
    endfunction

    static function bit anchor_before(stored_hit_t a, stored_hit_t b);
      if (a.layer != b.layer)
        return a.layer < b.layer;
      if (a.cell_number != b.cell_number)
        return a.cell_number < b.cell_number;
      return a.fine < b.fine;
    endfunction

    static function bit layer_hit_before(stored_hit_t a, stored_hit_t b, int anchor);
      int da = a.cell_number > anchor ? a.cell_number - anchor : anchor - a.cell_number;
      int db = b.cell_number > anchor ? b.cell_number - anchor : anchor - b.cell_number;
      if (da != db)
        return da < db;
      if (a.cell_number != b.cell_number)
        return a.cell_number < b.cell_number;
      return a.fine < b.fine;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Template store contents
  // --------------------------------------------------------------------------

  class spc_sram_model;

    logic [31:0] word[8][256];
    bit          known[8][256];

    function new();
      foreach (known[i, j])
        known[i][j] = 0;
    endfunction

    function void write(int sram, int address, logic [31:0] data);
      word[sram][address]  = data;
      known[sram][address] = 1;
    endfunction

    // Template T of a set is bits [64k+63:64k] of row T/4
    function void template_set(int set, output logic [63:0] tpl[64]);
      for (int t = 0; t < 64; t++) begin
        int row = t / 4;
        int k   = t % 4;
        tpl[t] = {word[2*k+1][set*16+row], word[2*k][set*16+row]};
      end
    endfunction

    static function logic [31:0] row_word(logic [63:0] tpl[64], int row, int sram);
      logic [255:0] bits = {tpl[4*row+3], tpl[4*row+2], tpl[4*row+1], tpl[4*row]};
      return bits[32*sram +: 32];
    endfunction

  endclass

endpackage

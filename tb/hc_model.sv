// Router reference model

typedef bit [127:0] hc_beat;

typedef class hc_burst;

// Seeded random source
class hc_random;
  bit [63:0] state;

  function new(int unsigned seed);
    state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
    void'(next());
    void'(next());
  endfunction

  function bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function hc_beat beat();
    return {next(), next(), next(), next()};
  endfunction
endclass

// Memory of 16-byte words
class hc_memory;
  hc_beat word [longint];

  static function hc_beat fill(longint key);
    bit [63:0] mixed;
    mixed = key;
    mixed = mixed * 64'h9E3779B97F4A7C15;
    return {mixed, mixed ^ 64'hA5A5_0F0F_3C3C_6969};
  endfunction

  function hc_beat read(longint key);
    if (word.exists(key))
      return word[key];
    return fill(key);
  endfunction

  function void write(longint key, hc_beat data, bit [15:0] strobe);
    hc_beat value;
    value = read(key);
    for (int b = 0; b < 16; b++)
      if (strobe[b])
        value[b*8 +: 8] = data[b*8 +: 8];
    word[key] = value;
  endfunction
endclass

// Address map
class hc_map;
  int id;
  bit [2:0] granule;
  bit [31:0] mask [3];

  function new(int id, bit [2:0] granule, bit [31:0] mask0, bit [31:0] mask1, bit [31:0] mask2);
    this.id = id;
    this.granule = granule;
    mask[0] = mask0;
    mask[1] = mask1;
    mask[2] = mask2;
  endfunction

  function bit [2:0] channel(bit [39:0] address);
    int shift;
    bit [39:0] above;
    bit [2:0] select;
    shift = 6 + granule;
    above = {40{1'b1}} << (shift + 3);
    for (int k = 0; k < 3; k++)
      select[k] = address[shift + k] ^ (^(address & {mask[k], 8'd0} & above));
    return select;
  endfunction

  function bit [32:0] local_address(bit [39:0] address);
    int shift;
    bit [39:0] low;
    bit [39:0] high;
    bit [39:0] joined;
    shift = 6 + granule;
    low = address & ~({40{1'b1}} << shift);
    high = (address >> (shift + 3)) << shift;
    joined = high | low;
    return joined[36:4];
  endfunction

  function longint key(bit [39:0] address);
    longint value;
    value = channel(address);
    return (value << 33) | local_address(address);
  endfunction

  function bit same(hc_map other);
    return granule == other.granule && mask[0] == other.mask[0] && mask[1] == other.mask[1] && mask[2] == other.mask[2];
  endfunction

  function string text();
    return $sformatf("map %0d (granule %0d, masks %h %h %h)", id, granule, mask[0], mask[1], mask[2]);
  endfunction
endclass

// One channel command's share of a burst
class hc_piece;
  hc_burst burst;
  int index;
  int first_beat;
  int beats;
  bit [39:0] address;
  bit entered;
  int ready_cycle = -1;
  bit quiet;
  bit commanded;
  int command_cycle = -1;
  int channel;
  bit [32:0] local_address;
  bit [9:0] tag;
  hc_beat read_data [4];
  bit [1:0] read_resp [4];
  bit returned [4];
  int return_cycle [4];
  bit return_credits_held [4];
  bit acked;
  bit [1:0] write_resp;
  bit error_expected;

  function new(hc_burst burst, int index, int first_beat, int beats, bit [39:0] address);
    this.burst = burst;
    this.index = index;
    this.first_beat = first_beat;
    this.beats = beats;
    this.address = address;
  endfunction
endclass

// One AXI burst
class hc_burst;
  int serial;
  bit write;
  int port;
  bit [5:0] id;
  bit [39:0] address;
  int length;
  bit [2:0] size = 3'b100;
  bit [1:0] kind = 2'b01;
  hc_beat data [];
  bit [15:0] strobe [];

  int issue_cycle;
  int w_issue_cycle;
  bit w_early;
  int aw_after_beats = -1;
  bit address_sent;

  int accept_cycle = -1;
  int w_cycle [];
  int w_count;
  hc_piece pieces [$];
  int candidates [$];
  bit resolved;
  bit quiet;
  int beats_out;
  int out_cycle [];
  bit responded;
  int response_cycle = -1;
  bit [1:0] response;
  bit racy;
  longint keys [$];
  int key_touch [$];

  function new(int serial, bit write, int port, bit [5:0] id, bit [39:0] address, int length);
    this.serial = serial;
    this.write = write;
    this.port = port;
    this.id = id;
    this.address = address;
    this.length = length;
    data = new[length];
    strobe = new[length];
    w_cycle = new[length];
    out_cycle = new[length];
  endfunction

  function bit supported();
    return size == 3'b100 && kind == 2'b01;
  endfunction

  function bit [39:0] beat_address(int beat);
    return {address[39:4], 4'd0} + 40'd16 * beat;
  endfunction

  function bit done();
    if (write)
      return responded;
    return beats_out == length;
  endfunction

  function string text();
    return $sformatf("%s %0d port %0d id %0d addr %h len %0d", write ? "write" : "read", serial, port, id, address, length);
  endfunction
endclass

// Scoreboard state of one AXI port
class hc_port_state;
  hc_burst reads [$];
  hc_burst writes [$];
  hc_piece waiting_read [$];
  hc_piece waiting_write [$];
  hc_piece slot_piece [128];
  int slot_beat [128];
  hc_piece write_tag [128];
  int read_beats;
  int read_pieces;
  int write_pieces;
  int rready_low_cycle = -1;
endclass

class hc_model;
  int cycle;
  int errors;
  int failures [string];
  int serial;
  int tracked_ids = 16;

  hc_map maps [$];
  int candidates [$];
  int first_accept [int];
  int last_accept [int];

  hc_memory memory;
  int inflight [longint];
  int touched [longint];
  int touch_count;

  hc_port_state ports [8];
  hc_piece path [$];
  bit command_credit [8];
  bit write_credit [8];

  int request_worst [2];
  int request_checked [2];
  int data_worst;
  int data_checked;
  int beats_compared;
  int commands_seen;
  int wrapped_pieces;

  function new();
    hc_map default_map;
    default_map = new(0, 3'd0, 32'd0, 32'd0, 32'd0);
    maps.push_back(default_map);
    candidates.push_back(0);
    memory = new();
    foreach (ports[p])
      ports[p] = new();
  endfunction

  function void fail(string check, string text);
    errors++;
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    if (failures[check] <= 5)
      $display("[%0d] check %s failed: %s", cycle, check, text);
  endfunction

  // Map bookkeeping

  function hc_map add_map(bit [2:0] granule, bit [31:0] mask0, bit [31:0] mask1, bit [31:0] mask2);
    hc_map map;
    map = new(maps.size(), granule, mask0, mask1, mask2);
    maps.push_back(map);
    return map;
  endfunction

  function void apply_started(hc_map map);
    foreach (candidates[i])
      if (candidates[i] == map.id)
        return;
    candidates.push_back(map.id);
  endfunction

  function void apply_completed(hc_map map);
    candidates.delete();
    candidates.push_back(map.id);
  endfunction

  function hc_map active_map();
    return maps[candidates[candidates.size() - 1]];
  endfunction

  function bit map_possible(int id);
    foreach (candidates[i])
      if (candidates[i] == id)
        return 1;
    return 0;
  endfunction

  function bit map_settled();
    return candidates.size() == 1;
  endfunction

  function void note_resolved(hc_burst burst);
    int map;
    int time_accepted;
    int kept [$];
    map = burst.candidates[0];
    time_accepted = burst.accept_cycle;
    burst.resolved = 1;
    foreach (first_accept[other]) begin
      if (other < map && last_accept[other] >= time_accepted)
        fail("map_order", $sformatf("%s accepted at %0d uses map %0d, but a burst accepted at %0d used older map %0d", burst.text(), time_accepted, map, last_accept[other], other));
      if (other > map && first_accept[other] <= time_accepted)
        fail("map_order", $sformatf("%s accepted at %0d uses map %0d, but a burst accepted at %0d used newer map %0d", burst.text(), time_accepted, map, first_accept[other], other));
    end
    if (!first_accept.exists(map) || first_accept[map] > time_accepted)
      first_accept[map] = time_accepted;
    if (!last_accept.exists(map) || last_accept[map] < time_accepted)
      last_accept[map] = time_accepted;
    foreach (candidates[i])
      if (candidates[i] >= map)
        kept.push_back(candidates[i]);
    if (kept.size() > 0)
      candidates = kept;
  endfunction

  // Drop every transaction at a clk_mc reset

  function void clock_reset(bit apply_pending, hc_map staged);
    foreach (ports[p])
      ports[p] = new();
    path.delete();
    inflight.delete();
    touched.delete();
    first_accept.delete();
    last_accept.delete();
    candidates.delete();
    candidates.push_back(0);
    if (apply_pending && staged != null && staged.id != 0)
      candidates.push_back(staged.id);
  endfunction

  function void copy_memory(hc_memory source);
    foreach (source.word[key])
      memory.word[key] = source.word[key];
  endfunction

  // Split a burst at 64-byte boundaries

  function void make_pieces(hc_burst burst);
    int beat;
    int index;
    beat = 0;
    index = 0;
    while (beat < burst.length) begin
      bit [39:0] start;
      int count;
      hc_piece piece;
      start = burst.beat_address(beat);
      count = 4 - start[5:4];
      if (count > burst.length - beat)
        count = burst.length - beat;
      piece = new(burst, index, beat, count, start);
      burst.pieces.push_back(piece);
      beat += count;
      index++;
    end
  endfunction

  // True when two pieces of the burst would look alike under two of the maps
  function bit aliased(hc_burst burst, hc_map choices [$]);
    hc_burst probe;
    if (choices.size() < 2)
      return 0;
    probe = new(0, burst.write, burst.port, burst.id, burst.address, burst.length);
    make_pieces(probe);
    foreach (probe.pieces[i])
      foreach (probe.pieces[j])
        if (i != j && probe.pieces[i].beats == probe.pieces[j].beats)
          foreach (choices[a])
            foreach (choices[b])
              if (a != b && choices[a].key(probe.pieces[i].address) == choices[b].key(probe.pieces[j].address))
                return 1;
    return 0;
  endfunction

  function int distinct_ids(int port, hc_burst except);
    bit seen [int];
    foreach (ports[port].reads[i])
      if (ports[port].reads[i] != except)
        seen[ports[port].reads[i].id] = 1;
    foreach (ports[port].writes[i])
      if (ports[port].writes[i] != except)
        seen[ports[port].writes[i].id] = 1;
    return seen.size();
  endfunction

  function bit id_present(int port, hc_burst except);
    foreach (ports[port].reads[i])
      if (ports[port].reads[i] != except && ports[port].reads[i].id == except.id)
        return 1;
    foreach (ports[port].writes[i])
      if (ports[port].writes[i] != except && ports[port].writes[i].id == except.id)
        return 1;
    return 0;
  endfunction

  function bit credits_ready(hc_piece piece, bit write);
    foreach (piece.burst.candidates[i]) begin
      int channel;
      channel = maps[piece.burst.candidates[i]].channel(piece.address);
      if (!command_credit[channel])
        return 0;
      if (write && !write_credit[channel])
        return 0;
    end
    return 1;
  endfunction

  // A piece on the request path whose channel runs out of a credit it needs before its command
  // arrives is not held to the bound. The credit view at entry can lag the block's, because a
  // grant takes the block's credit two cycles before its data reaches the controller.
  function void credit_lost(int channel, bit write);
    foreach (path[i])
      if (path[i].burst.write || !write)
        foreach (path[i].burst.candidates[c])
          if (maps[path[i].burst.candidates[c]].channel(path[i].address) == channel)
            path[i].quiet = 0;
  endfunction

  // Enter the request path. A piece of another burst already there voids the latency check of both
  function void enter(hc_piece piece, bit room);
    bit alone;
    alone = 1;
    foreach (path[i])
      if (path[i].burst != piece.burst) begin
        path[i].quiet = 0;
        alone = 0;
      end
    piece.entered = 1;
    piece.ready_cycle = cycle;
    piece.quiet = alone && room && credits_ready(piece, piece.burst.write);
    path.push_back(piece);
  endfunction

  // AXI address handshake

  function void accept_address(hc_burst burst);
    hc_port_state state;
    bit room;
    state = ports[burst.port];
    burst.accept_cycle = cycle;
    burst.candidates = candidates;
    room = id_present(burst.port, burst) || distinct_ids(burst.port, burst) < tracked_ids;
    if (burst.supported())
      make_pieces(burst);
    if (burst.write) begin
      state.writes.push_back(burst);
      room = room && state.write_pieces + burst.pieces.size() <= 32;
      state.write_pieces += burst.pieces.size();
      burst.quiet = room;
      foreach (burst.pieces[i])
        state.waiting_write.push_back(burst.pieces[i]);
      mark_inflight(burst);
      complete_pieces(burst);
    end
    else begin
      room = room && state.read_beats + burst.length <= 128 && state.read_pieces + burst.pieces.size() <= 32;
      state.reads.push_back(burst);
      state.read_beats += burst.length;
      state.read_pieces += burst.pieces.size();
      burst.quiet = room;
      snapshot_read(burst);
      foreach (burst.pieces[i]) begin
        state.waiting_read.push_back(burst.pieces[i]);
        enter(burst.pieces[i], room);
      end
    end
  endfunction

  function void mark_inflight(hc_burst burst);
    touch_count++;
    foreach (burst.candidates[c])
      for (int beat = 0; beat < burst.length; beat++) begin
        longint key;
        if (!burst.supported())
          continue;
        key = maps[burst.candidates[c]].key(burst.beat_address(beat));
        burst.keys.push_back(key);
        if (inflight.exists(key))
          inflight[key]++;
        else
          inflight[key] = 1;
        touched[key] = touch_count;
      end
  endfunction

  function void release_inflight(hc_burst burst);
    foreach (burst.keys[i])
      if (inflight.exists(burst.keys[i])) begin
        inflight[burst.keys[i]]--;
        if (inflight[burst.keys[i]] == 0)
          inflight.delete(burst.keys[i]);
      end
    burst.keys.delete();
  endfunction

  function void snapshot_read(hc_burst burst);
    if (!burst.supported())
      return;
    foreach (burst.candidates[c])
      for (int beat = 0; beat < burst.length; beat++) begin
        longint key;
        key = maps[burst.candidates[c]].key(burst.beat_address(beat));
        burst.keys.push_back(key);
        burst.key_touch.push_back(touched.exists(key) ? touched[key] : 0);
        if (inflight.exists(key))
          burst.racy = 1;
      end
  endfunction

  // A read beat is compared with memory only if no write touched its word under any candidate
  // map since the read's AR. The keys are found by value, because the candidates can narrow
  // after the snapshot and their order then no longer matches it.
  function bit read_clean(hc_burst burst, int beat);
    if (burst.racy)
      return 0;
    foreach (burst.candidates[c]) begin
      longint key;
      int found;
      key = maps[burst.candidates[c]].key(burst.beat_address(beat));
      found = -1;
      foreach (burst.keys[i])
        if (burst.keys[i] == key)
          found = i;
      if (found < 0)
        return 0;
      if ((touched.exists(key) ? touched[key] : 0) != burst.key_touch[found])
        return 0;
    end
    return 1;
  endfunction

  // AXI write data

  function void accept_w(hc_burst burst, int beat);
    burst.w_cycle[beat] = cycle;
    burst.w_count++;
    if (burst.accept_cycle >= 0)
      complete_pieces(burst);
  endfunction

  function void complete_pieces(hc_burst burst);
    foreach (burst.pieces[i]) begin
      hc_piece piece;
      piece = burst.pieces[i];
      if (!piece.entered && burst.w_count >= piece.first_beat + piece.beats)
        enter(piece, burst.quiet);
    end
  endfunction

  // Commands at a channel port

  function hc_piece on_command(int channel, bit write, bit [32:0] address, bit [1:0] length, bit [9:0] tag);
    hc_port_state state;
    hc_piece piece;
    hc_burst burst;
    int found;
    int matching [$];
    int port;
    port = tag[9:7];
    state = ports[port];
    found = -1;
    commands_seen++;
    if (write) begin
      foreach (state.waiting_write[i]) begin
        matching_maps_into(state.waiting_write[i], channel, address, length, matching);
        if (matching.size() > 0) begin
          found = i;
          piece = state.waiting_write[i];
          break;
        end
      end
    end
    else begin
      foreach (state.waiting_read[i]) begin
        matching_maps_into(state.waiting_read[i], channel, address, length, matching);
        if (matching.size() > 0) begin
          found = i;
          piece = state.waiting_read[i];
          break;
        end
      end
    end
    if (found < 0) begin
      fail("command_map", $sformatf("channel %0d %s command addr %h len %0d tag %h matches no waiting piece of port %0d", channel, write ? "write" : "read", address, length, tag, port));
      return null;
    end
    if (write)
      state.waiting_write.delete(found);
    else
      state.waiting_read.delete(found);
    burst = piece.burst;
    if (write && !piece.entered)
      fail("write_data_order", $sformatf("command for %s piece %0d before its data completed at the AXI port", burst.text(), piece.index));
    burst.candidates = matching;
    if (matching.size() == 1 && !burst.resolved)
      note_resolved(burst);
    piece.commanded = 1;
    piece.command_cycle = cycle;
    piece.channel = channel;
    piece.local_address = address;
    piece.tag = tag;
    foreach (path[i])
      if (path[i] == piece) begin
        path.delete(i);
        break;
      end
    check_tag(piece, state, write);
    check_request_latency(piece);
    return piece;
  endfunction

  function void matching_maps_into(hc_piece piece, int channel, bit [32:0] address, bit [1:0] length, ref int result [$]);
    result.delete();
    if (piece.beats != length + 1)
      return;
    foreach (piece.burst.candidates[i]) begin
      hc_map map;
      map = maps[piece.burst.candidates[i]];
      if (map.channel(piece.address) == channel && map.local_address(piece.address) == address)
        result.push_back(map.id);
    end
  endfunction

  function void check_tag(hc_piece piece, hc_port_state state, bit write);
    bit [6:0] stamp;
    stamp = piece.tag[6:0];
    if (write) begin
      if (state.write_tag[stamp] != null)
        fail("tag_unique", $sformatf("write tag %h reused while %s piece %0d is outstanding", piece.tag, state.write_tag[stamp].burst.text(), state.write_tag[stamp].index));
      state.write_tag[stamp] = piece;
    end
    else begin
      if (stamp + piece.beats > 128)
        wrapped_pieces++;
      for (int n = 0; n < piece.beats; n++) begin
        bit [6:0] slot;
        slot = stamp + n;
        if (state.slot_piece[slot] != null)
          fail("tag_unique", $sformatf("read tag %h uses slot %0d still held by %s", piece.tag, slot, state.slot_piece[slot].burst.text()));
        state.slot_piece[slot] = piece;
        state.slot_beat[slot] = n;
      end
    end
  endfunction

  function void check_request_latency(hc_piece piece);
    int latency;
    bit write;
    write = piece.burst.write;
    if (!piece.quiet || piece.ready_cycle < 0)
      return;
    if (!write && piece.index != 0)
      return;
    latency = cycle - (write ? piece.ready_cycle : piece.burst.accept_cycle);
    request_checked[write]++;
    if (latency > request_worst[write])
      request_worst[write] = latency;
    if (latency > 8)
      fail(write ? "write_request_latency" : "read_request_latency", $sformatf("%s piece %0d reached channel %0d after %0d cycles", piece.burst.text(), piece.index, piece.channel, latency));
  endfunction

  // Controller side events

  function void check_write_data(hc_piece piece, hc_beat data [$], bit [15:0] strobe [$]);
    hc_burst burst;
    burst = piece.burst;
    if (data.size() != piece.beats) begin
      fail("write_data", $sformatf("%s piece %0d arrived with %0d beats, expected %0d", burst.text(), piece.index, data.size(), piece.beats));
      return;
    end
    for (int n = 0; n < piece.beats; n++) begin
      int beat;
      beat = piece.first_beat + n;
      beats_compared++;
      if (strobe[n] !== burst.strobe[beat])
        fail("write_strobe", $sformatf("%s beat %0d strobe %h, expected %h", burst.text(), beat, strobe[n], burst.strobe[beat]));
      for (int b = 0; b < 16; b++)
        if (burst.strobe[beat][b] && data[n][b*8 +: 8] !== burst.data[beat][b*8 +: 8]) begin
          fail("write_data", $sformatf("%s beat %0d data %h, expected %h", burst.text(), beat, data[n], burst.data[beat]));
          break;
        end
    end
  endfunction

  function void on_read_beat(int channel, bit [9:0] tag, hc_beat data, bit [1:0] resp, bit credits_held);
    hc_port_state state;
    hc_piece piece;
    hc_burst burst;
    int n;
    int port;
    port = tag[9:7];
    state = ports[port];
    piece = state.slot_piece[tag[6:0]];
    if (piece == null) begin
      fail("read_tag", $sformatf("channel %0d returned rtag %h for no outstanding slot", channel, tag));
      return;
    end
    n = state.slot_beat[tag[6:0]];
    state.slot_piece[tag[6:0]] = null;
    burst = piece.burst;
    piece.read_data[n] = data;
    piece.read_resp[n] = resp;
    piece.returned[n] = 1;
    piece.return_cycle[n] = cycle;
    piece.return_credits_held[n] = credits_held && state.reads.size() > 0 && state.reads[0] == burst && burst.beats_out == piece.first_beat + n;
  endfunction

  function void on_write_ack(int channel, bit [9:0] tag, bit [1:0] resp);
    hc_port_state state;
    hc_piece piece;
    hc_burst burst;
    state = ports[tag[9:7]];
    piece = state.write_tag[tag[6:0]];
    if (piece == null) begin
      fail("write_ack", $sformatf("channel %0d acknowledged btag %h with no outstanding write", channel, tag));
      return;
    end
    state.write_tag[tag[6:0]] = null;
    burst = piece.burst;
    piece.acked = 1;
    piece.write_resp = resp;
    if (resp != 2'b00)
      return;
    for (int n = 0; n < piece.beats; n++) begin
      longint key;
      key = piece.channel;
      key = (key << 33) | (piece.local_address + n);
      memory.write(key, burst.data[piece.first_beat + n], burst.strobe[piece.first_beat + n]);
    end
  endfunction

  // AXI responses

  function int find_burst(int port, bit write, bit [5:0] id);
    if (write) begin
      foreach (ports[port].writes[i])
        if (ports[port].writes[i].id == id)
          return i;
    end
    else
      foreach (ports[port].reads[i])
        if (ports[port].reads[i].id == id)
          return i;
    return -1;
  endfunction

  function void accept_r(int port, bit [5:0] id, hc_beat data, bit [1:0] resp, bit last);
    hc_port_state state;
    hc_burst burst;
    hc_piece piece;
    int index;
    int beat;
    int n;
    state = ports[port];
    index = find_burst(port, 0, id);
    if (index < 0) begin
      fail("read_response", $sformatf("port %0d R beat with id %0d and no outstanding read", port, id));
      return;
    end
    if (index != 0)
      fail("read_order_port", $sformatf("port %0d R beat for %s ahead of older %s", port, state.reads[index].text(), state.reads[0].text()));
    burst = state.reads[index];
    beat = burst.beats_out;
    if (last !== (beat == burst.length - 1))
      fail("read_last", $sformatf("%s beat %0d rlast %b", burst.text(), beat, last));
    if (!burst.supported()) begin
      if (resp !== 2'b10 || data !== '0)
        fail("read_slverr", $sformatf("%s beat %0d resp %b data %h, expected SLVERR and zero data", burst.text(), beat, resp, data));
    end
    else begin
      piece = null;
      foreach (burst.pieces[i])
        if (beat >= burst.pieces[i].first_beat && beat < burst.pieces[i].first_beat + burst.pieces[i].beats)
          piece = burst.pieces[i];
      n = beat - piece.first_beat;
      if (!piece.returned[n])
        fail("read_early", $sformatf("%s beat %0d left the port before its channel returned it", burst.text(), beat));
      else begin
        beats_compared++;
        if (data !== piece.read_data[n])
          fail("read_data", $sformatf("%s beat %0d data %h, channel %0d returned %h", burst.text(), beat, data, piece.channel, piece.read_data[n]));
        if (resp !== piece.read_resp[n])
          fail("read_resp", $sformatf("%s beat %0d resp %b, channel returned %b", burst.text(), beat, resp, piece.read_resp[n]));
        if (read_clean(burst, beat)) begin
          longint key;
          hc_beat expected;
          key = piece.channel;
          key = (key << 33) | (piece.local_address + n);
          expected = memory.read(key);
          if (data !== expected)
            fail("read_memory", $sformatf("%s beat %0d data %h, memory holds %h", burst.text(), beat, data, expected));
        end
        if (piece.return_credits_held[n] && state.rready_low_cycle < piece.return_cycle[n]) begin
          int latency;
          latency = cycle - piece.return_cycle[n];
          data_checked++;
          if (latency > data_worst)
            data_worst = latency;
          if (latency > 8)
            fail("read_data_latency", $sformatf("%s beat %0d took %0d cycles from channel %0d to the port", burst.text(), beat, latency, piece.channel));
        end
        if (n == piece.beats - 1)
          state.read_pieces--;
      end
    end
    burst.out_cycle[beat] = cycle;
    burst.beats_out++;
    state.read_beats--;
    if (burst.beats_out == burst.length) begin
      burst.response_cycle = cycle;
      state.reads.delete(index);
    end
  endfunction

  function void accept_b(int port, bit [5:0] id, bit [1:0] resp);
    hc_port_state state;
    hc_burst burst;
    bit [1:0] expected;
    int index;
    state = ports[port];
    index = find_burst(port, 1, id);
    if (index < 0) begin
      fail("write_response", $sformatf("port %0d B with id %0d and no outstanding write", port, id));
      return;
    end
    if (index != 0)
      fail("write_order_port", $sformatf("port %0d B for %s ahead of older %s", port, state.writes[index].text(), state.writes[0].text()));
    burst = state.writes[index];
    if (burst.w_count != burst.length)
      fail("write_response", $sformatf("%s got B after %0d of its W beats", burst.text(), burst.w_count));
    expected = 2'b00;
    if (!burst.supported())
      expected = 2'b10;
    foreach (burst.pieces[i]) begin
      if (!burst.pieces[i].acked)
        fail("write_response", $sformatf("%s got B before channel %0d acknowledged piece %0d", burst.text(), burst.pieces[i].channel, i));
      else if (burst.pieces[i].write_resp > expected)
        expected = burst.pieces[i].write_resp;
    end
    if (resp !== expected)
      fail("write_resp", $sformatf("%s B resp %b, expected %b", burst.text(), resp, expected));
    burst.responded = 1;
    burst.response = resp;
    burst.response_cycle = cycle;
    release_inflight(burst);
    state.write_pieces -= burst.pieces.size();
    state.writes.delete(index);
  endfunction

  // Drain

  function bit idle();
    foreach (ports[p])
      if (ports[p].reads.size() || ports[p].writes.size())
        return 0;
    return 1;
  endfunction

  function void report_outstanding();
    foreach (ports[p]) begin
      foreach (ports[p].reads[i])
        if (i < 3)
          fail("drain", $sformatf("%s never completed (%0d beats out)", ports[p].reads[i].text(), ports[p].reads[i].beats_out));
      foreach (ports[p].writes[i])
        if (i < 3)
          fail("drain", $sformatf("%s never got its B (%0d W beats in)", ports[p].writes[i].text(), ports[p].writes[i].w_count));
    end
  endfunction

  function void compare_memory(hc_memory channel_memory);
    foreach (channel_memory.word[key])
      if (memory.read(key) !== channel_memory.word[key])
        fail("memory", $sformatf("word %h: controller holds %h, expected %h", key, channel_memory.word[key], memory.read(key)));
  endfunction

  function void compare_expected(hc_memory channel_memory [8]);
    foreach (memory.word[key]) begin
      int channel;
      channel = key >> 33;
      if (channel_memory[channel].read(key) !== memory.word[key])
        fail("memory", $sformatf("word %h: controller holds %h, expected %h", key, channel_memory[channel].read(key), memory.word[key]));
    end
  endfunction
endclass

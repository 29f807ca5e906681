-- Link protocol model

const
  PORTS: 2;
  CHANNELS: 2;
  IDS: 2;
  BURSTS: 2;
  SECOND_BURSTS: 1;
  SHAPES: 3;
  MAXBEATS: 2;
  SHARED: 1;

  -- Set RESERVED to 0 to drop the write-only and read-only tracker entries, and JOIN_ANY
  -- to 1 to let a burst join an entry of the other direction. Both give a deadlock.
  RESERVED: 1;
  JOIN_ANY: 0;
  SLOTS: 4;
  PIECES: 2;
  WENTRIES: 2;
  PENDING: 2;
  CTRLQ: 1;
  WBUF: 1;
  RETBUF: 2;
  ENTRIES: SHARED + 2 * RESERVED;
  VERSIONS: PORTS * BURSTS;

type
  port_t: 0..PORTS-1;
  line_t: 0..CHANNELS-1;
  id_t: 0..IDS-1;
  shape_t: 0..SHAPES-1;
  slot_t: 0..SLOTS-1;
  went_t: 0..WENTRIES-1;
  entry_t: 0..ENTRIES-1;
  version_t: 0..VERSIONS;
  beats_t: 1..MAXBEATS;
  beat_t: 0..MAXBEATS;
  count_t: 0..BURSTS;
  total_t: 0..2 * MAXBEATS;
  floor_t: array[line_t] of version_t;

  -- Command on the request path and in the channel
  command_t: record
    full: boolean;
    write: boolean;
    port: port_t;
    line: line_t;
    beats: beats_t;
    tag: slot_t;
  end;

  -- Master side
  burst_t: record
    id: id_t;
    shape: shape_t;
    floor: floor_t;
    done: total_t;
  end;

  master_t: record
    budget: count_t;
    ar_valid: boolean;
    ar: burst_t;
    aw_valid: boolean;
    aw: burst_t;
    reads: array[0..BURSTS-1] of burst_t;
    read_count: count_t;
    writes: array[0..BURSTS-1] of burst_t;
    write_count: count_t;
  end;

  -- Port side
  lane_t: record
    busy: boolean;
    id: id_t;
    shape: shape_t;
    piece: 0..1;
    entry: entry_t;
  end;

  tracker_t: record
    id: id_t;
    reads: count_t;
    writes: count_t;
  end;

  slot_state_t: enum { free, waiting, filled };
  rob_slot_t: record
    state: slot_state_t;
    line: line_t;
    beat: beat_t;
    version: version_t;
  end;

  piece_t: record
    id: id_t;
    last: boolean;
    beats: beats_t;
    left: beat_t;
    entry: entry_t;
  end;

  wstate_t: enum { unused, issued, acked };
  wentry_t: record
    state: wstate_t;
    line: line_t;
    last: boolean;
    entry: entry_t;
    version: version_t;
  end;

  pstate_t: enum { nodata, granted };
  pend_t: record
    state: pstate_t;
    line: line_t;
    beats: beats_t;
    tag: went_t;
  end;

  port_state_t: record
    read_lane: lane_t;
    write_lane: lane_t;
    tracker: array[entry_t] of tracker_t;
    rob: array[slot_t] of rob_slot_t;
    head: slot_t;
    tail: slot_t;
    used: 0..SLOTS;
    pieces: array[0..PIECES-1] of piece_t;
    piece_count: 0..PIECES;
    wtable: array[went_t] of wentry_t;
    whead: went_t;
    wtail: went_t;
    wused: 0..WENTRIES;
    collect: floor_t;
    pend: array[0..PENDING-1] of pend_t;
    pend_count: 0..PENDING;
    read_command: command_t;
    write_command: command_t;
    write_turn: boolean;
  end;

  -- Channel and controller
  beat_msg_t: record
    port: port_t;
    slot: slot_t;
    line: line_t;
    beat: beat_t;
    version: version_t;
  end;

  wbuf_t: record
    full: boolean;
    port: port_t;
    tag: went_t;
  end;

  outbox_t: record
    full: boolean;
    port: port_t;
    slot: slot_t;
    beats: beats_t;
    sent: beat_t;
    version: version_t;
  end;

  channel_t: record
    xreg: array[port_t] of command_t;
    rr: port_t;
    cmd_credit: 0..CTRLQ;
    write_credit: 0..WBUF;
    read_credit: 0..RETBUF;
    ctrlq: array[0..CTRLQ-1] of command_t;
    ctrlq_count: 0..CTRLQ;
    wbuf: array[0..WBUF-1] of wbuf_t;
    outbox: outbox_t;
    retbuf: array[0..RETBUF-1] of beat_msg_t;
    retbuf_count: 0..RETBUF;
  end;

var
  master: array[port_t] of master_t;
  port: array[port_t] of port_state_t;
  channel: array[line_t] of channel_t;
  memory: array[line_t] of version_t;
  visible: floor_t;

-- Burst shapes
function shape_pieces(s: shape_t): 1..2;
begin
  if s = 2 then return 2; end;
  return 1;
end;

function piece_line(s: shape_t; k: 0..1): line_t;
begin
  if s = 0 then return 0; end;
  if s = 1 then return 1; end;
  return k;
end;

function piece_beats(s: shape_t; k: 0..1): beats_t;
begin
  if s = 0 then return 1; end;
  if s = 1 then return 2; end;
  if k = 0 then return 2; end;
  return 1;
end;

function shape_beats(s: shape_t): total_t;
begin
  if s = 0 then return 1; end;
  if s = 1 then return 2; end;
  return 3;
end;

-- Port 0 holds rready low while a write is open, port 1 holds bready low while a read is open
function r_allowed(p: port_t): boolean;
begin
  if p = 0 then
    return !master[p].aw_valid & master[p].write_count = 0;
  end;
  return true;
end;

function b_allowed(p: port_t): boolean;
begin
  if p = 1 then
    return !master[p].ar_valid & master[p].read_count = 0;
  end;
  return true;
end;

function drained(): boolean;
begin
  for p: port_t do
    if master[p].budget != 0 | master[p].ar_valid | master[p].aw_valid
       | master[p].read_count != 0 | master[p].write_count != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Tracker entry rules
function entry_takes(e: entry_t; write: boolean): boolean;
begin
  if e < SHARED then return true; end;
  if e = SHARED then return write; end;
  return !write;
end;

function find_entry(p: port_t; i: id_t; write: boolean): 0..ENTRIES;
begin
  for e: entry_t do
    if !isundefined(port[p].tracker[e].id) & port[p].tracker[e].id = i
       & (JOIN_ANY = 1 | entry_takes(e, write)) then
      return e;
    end;
  end;
  for e: entry_t do
    if isundefined(port[p].tracker[e].id) & entry_takes(e, write) then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure release_entry(p: port_t; e: entry_t);
begin
  if port[p].tracker[e].reads = 0 & port[p].tracker[e].writes = 0 then
    undefine port[p].tracker[e];
    port[p].tracker[e].reads := 0;
    port[p].tracker[e].writes := 0;
  end;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.full := false;
end;

-- Tag uniqueness per kind over every command still held by the fabric
function tag_count(write: boolean; p: port_t; t: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for c: line_t do
    for q: port_t do
      if channel[c].xreg[q].full & channel[c].xreg[q].write = write
         & channel[c].xreg[q].port = p & channel[c].xreg[q].tag = t then
        n := n + 1;
      end;
    end;
    for i: 0..CTRLQ-1 do
      if i < channel[c].ctrlq_count & channel[c].ctrlq[i].write = write
         & channel[c].ctrlq[i].port = p & channel[c].ctrlq[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  for q: port_t do
    if port[q].read_command.full & port[q].read_command.write = write
       & port[q].read_command.port = p & port[q].read_command.tag = t then
      n := n + 1;
    end;
    if port[q].write_command.full & port[q].write_command.write = write
       & port[q].write_command.port = p & port[q].write_command.tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Lane candidates for the command registers
function read_ready(p: port_t): boolean;
begin
  return port[p].read_lane.busy & !isundefined(port[p].read_lane.entry)
    & port[p].piece_count < PIECES
    & port[p].used + piece_beats(port[p].read_lane.shape, port[p].read_lane.piece) <= SLOTS;
end;

function write_ready(p: port_t): boolean;
begin
  return port[p].pend_count > 0 & port[p].pend[0].state = granted;
end;

-- Both command registers want the same crossbar register
function same_channel(p: port_t): boolean;
begin
  return port[p].read_command.full & port[p].write_command.full
    & port[p].read_command.line = port[p].write_command.line;
end;

startstate
begin
  for p: port_t do
    undefine master[p];
    if p = 0 then
      master[p].budget := BURSTS;
    else
      master[p].budget := SECOND_BURSTS;
    end;
    master[p].ar_valid := false;
    master[p].aw_valid := false;
    master[p].read_count := 0;
    master[p].write_count := 0;

    undefine port[p];
    port[p].read_lane.busy := false;
    port[p].write_lane.busy := false;
    for e: entry_t do
      port[p].tracker[e].reads := 0;
      port[p].tracker[e].writes := 0;
    end;
    for s: slot_t do
      port[p].rob[s].state := free;
    end;
    port[p].head := 0;
    port[p].tail := 0;
    port[p].used := 0;
    port[p].piece_count := 0;
    for w: went_t do
      port[p].wtable[w].state := unused;
    end;
    port[p].whead := 0;
    port[p].wtail := 0;
    port[p].wused := 0;
    for c: line_t do
      port[p].collect[c] := 0;
    end;
    port[p].pend_count := 0;
    clear_command(port[p].read_command);
    clear_command(port[p].write_command);
    port[p].write_turn := false;
  end;

  for c: line_t do
    undefine channel[c];
    for q: port_t do
      clear_command(channel[c].xreg[q]);
    end;
    channel[c].rr := 0;
    channel[c].cmd_credit := CTRLQ;
    channel[c].write_credit := WBUF;
    channel[c].read_credit := RETBUF;
    channel[c].ctrlq_count := 0;
    for i: 0..WBUF-1 do
      channel[c].wbuf[i].full := false;
    end;
    channel[c].outbox.full := false;
    channel[c].retbuf_count := 0;
    memory[c] := 0;
    visible[c] := 0;
  end;
end;

-- Master presents AR and AW
ruleset p: port_t; i: id_t; s: shape_t do
  rule "master presents AR"
    master[p].budget > 0 & !master[p].ar_valid
  ==>
  begin
    master[p].budget := master[p].budget - 1;
    master[p].ar_valid := true;
    master[p].ar.id := i;
    master[p].ar.shape := s;
  end;

  rule "master presents AW"
    master[p].budget > 0 & !master[p].aw_valid
  ==>
  begin
    master[p].budget := master[p].budget - 1;
    master[p].aw_valid := true;
    master[p].aw.id := i;
    master[p].aw.shape := s;
  end;
end;

ruleset p: port_t do

  -- AR handshake into the read lane
  rule "AR handshake"
    master[p].ar_valid & !port[p].read_lane.busy
  ==>
  var n: count_t;
  begin
    n := master[p].read_count;
    master[p].reads[n].id := master[p].ar.id;
    master[p].reads[n].shape := master[p].ar.shape;
    master[p].reads[n].floor := visible;
    master[p].reads[n].done := 0;
    master[p].read_count := n + 1;
    port[p].read_lane.busy := true;
    port[p].read_lane.id := master[p].ar.id;
    port[p].read_lane.shape := master[p].ar.shape;
    port[p].read_lane.piece := 0;
    undefine master[p].ar;
    master[p].ar_valid := false;
  end;

  rule "AW handshake"
    master[p].aw_valid & !port[p].write_lane.busy
  ==>
  var n: count_t;
  begin
    n := master[p].write_count;
    master[p].writes[n].id := master[p].aw.id;
    master[p].writes[n].shape := master[p].aw.shape;
    master[p].write_count := n + 1;
    port[p].write_lane.busy := true;
    port[p].write_lane.id := master[p].aw.id;
    port[p].write_lane.shape := master[p].aw.shape;
    port[p].write_lane.piece := 0;
    undefine master[p].aw;
    master[p].aw_valid := false;
  end;

  -- Tracker entry for a new burst
  rule "read lane takes tracker entry"
    port[p].read_lane.busy & isundefined(port[p].read_lane.entry)
    & find_entry(p, port[p].read_lane.id, false) < ENTRIES
  ==>
  var e: entry_t;
  begin
    e := find_entry(p, port[p].read_lane.id, false);
    port[p].tracker[e].id := port[p].read_lane.id;
    port[p].tracker[e].reads := port[p].tracker[e].reads + 1;
    port[p].read_lane.entry := e;
  end;

  rule "write lane takes tracker entry"
    port[p].write_lane.busy & isundefined(port[p].write_lane.entry)
    & find_entry(p, port[p].write_lane.id, true) < ENTRIES
  ==>
  var e: entry_t;
  begin
    e := find_entry(p, port[p].write_lane.id, true);
    port[p].tracker[e].id := port[p].write_lane.id;
    port[p].tracker[e].writes := port[p].tracker[e].writes + 1;
    port[p].write_lane.entry := e;
  end;

  -- Stamp a read piece into the read command register
  rule "stamp read piece"
    !port[p].read_command.full & read_ready(p)
  ==>
  var s: shape_t; k: 0..1; b: beats_t; n: 0..PIECES;
  begin
    s := port[p].read_lane.shape;
    k := port[p].read_lane.piece;
    b := piece_beats(s, k);
    for j: 0..MAXBEATS-1 do
      if j < b then
        assert port[p].rob[(port[p].tail + j) % SLOTS].state = free "reorder slot reused";
        port[p].rob[(port[p].tail + j) % SLOTS].state := waiting;
      end;
    end;
    n := port[p].piece_count;
    port[p].pieces[n].id := port[p].read_lane.id;
    port[p].pieces[n].last := k + 1 = shape_pieces(s);
    port[p].pieces[n].beats := b;
    port[p].pieces[n].left := b;
    port[p].pieces[n].entry := port[p].read_lane.entry;
    port[p].piece_count := n + 1;
    port[p].read_command.full := true;
    port[p].read_command.write := false;
    port[p].read_command.port := p;
    port[p].read_command.line := piece_line(s, k);
    port[p].read_command.beats := b;
    port[p].read_command.tag := port[p].tail;
    assert tag_count(false, p, port[p].tail) = 1 "read tag not unique";
    port[p].tail := (port[p].tail + b) % SLOTS;
    port[p].used := port[p].used + b;
    if k + 1 = shape_pieces(s) then
      undefine port[p].read_lane;
      port[p].read_lane.busy := false;
    else
      port[p].read_lane.piece := k + 1;
    end;
  end;

  -- Stamp a write piece into the write table and the pending FIFO
  rule "stamp write piece"
    port[p].write_lane.busy & !isundefined(port[p].write_lane.entry)
    & port[p].wused < WENTRIES & port[p].pend_count < PENDING
  ==>
  var s: shape_t; k: 0..1; w: went_t; n: 0..PENDING;
  begin
    s := port[p].write_lane.shape;
    k := port[p].write_lane.piece;
    w := port[p].wtail;
    assert port[p].wtable[w].state = unused "write table entry reused";
    port[p].wtable[w].state := issued;
    port[p].wtable[w].line := piece_line(s, k);
    port[p].wtable[w].last := k + 1 = shape_pieces(s);
    port[p].wtable[w].entry := port[p].write_lane.entry;
    port[p].wtail := (w + 1) % WENTRIES;
    port[p].wused := port[p].wused + 1;
    n := port[p].pend_count;
    port[p].pend[n].state := nodata;
    port[p].pend[n].line := piece_line(s, k);
    port[p].pend[n].beats := piece_beats(s, k);
    port[p].pend[n].tag := w;
    port[p].pend_count := n + 1;
    if k + 1 = shape_pieces(s) then
      undefine port[p].write_lane;
      port[p].write_lane.busy := false;
    else
      port[p].write_lane.piece := k + 1;
    end;
  end;

  -- Grant the pending head against a write credit; its data goes ahead
  rule "grant write piece"
    port[p].pend_count > 0 & port[p].pend[0].state = nodata
    & channel[port[p].pend[0].line].write_credit > 0
  ==>
  var c: line_t;
  begin
    c := port[p].pend[0].line;
    channel[c].write_credit := channel[c].write_credit - 1;
    for i: 0..WBUF-1 do
      if channel[c].wbuf[i].full then
        assert !(channel[c].wbuf[i].port = p & channel[c].wbuf[i].tag = port[p].pend[0].tag)
          "write data tag already held by the controller";
      end;
    end;
    assert exists i: 0..WBUF-1 do !channel[c].wbuf[i].full end "write buffer overrun";
    for i: 0..WBUF-1 do
      if !channel[c].wbuf[i].full
         & !exists j: 0..WBUF-1 do j < i & !channel[c].wbuf[j].full end then
        channel[c].wbuf[i].full := true;
        channel[c].wbuf[i].port := p;
        channel[c].wbuf[i].tag := port[p].pend[0].tag;
      end;
    end;
    port[p].pend[0].state := granted;
  end;

  -- Release the granted pending head into the write command register
  rule "release write piece"
    !port[p].write_command.full & write_ready(p)
  ==>
  begin
    port[p].write_command.full := true;
    port[p].write_command.write := true;
    port[p].write_command.port := p;
    port[p].write_command.line := port[p].pend[0].line;
    port[p].write_command.beats := port[p].pend[0].beats;
    port[p].write_command.tag := port[p].pend[0].tag;
    for j: 0..PENDING-1 do
      if j + 1 < PENDING then
        port[p].pend[j] := port[p].pend[j + 1];
      end;
    end;
    undefine port[p].pend[PENDING - 1];
    port[p].pend_count := port[p].pend_count - 1;
    assert tag_count(true, p, port[p].write_command.tag) = 1 "write tag not unique";
  end;

  -- Each lane loads the crossbar register of its own channel when it is empty. When both
  -- lanes want the same register they take turns, and the turn flips on every such load.
  rule "crossbar takes read command"
    port[p].read_command.full & !channel[port[p].read_command.line].xreg[p].full
    & !(same_channel(p) & port[p].write_turn)
  ==>
  begin
    if same_channel(p) then
      port[p].write_turn := !port[p].write_turn;
    end;
    channel[port[p].read_command.line].xreg[p] := port[p].read_command;
    clear_command(port[p].read_command);
  end;

  rule "crossbar takes write command"
    port[p].write_command.full & !channel[port[p].write_command.line].xreg[p].full
    & !(same_channel(p) & !port[p].write_turn)
  ==>
  begin
    if same_channel(p) then
      port[p].write_turn := !port[p].write_turn;
    end;
    channel[port[p].write_command.line].xreg[p] := port[p].write_command;
    clear_command(port[p].write_command);
  end;

  -- Beat from a return buffer into the reorder buffer, head slot first
  ruleset c: line_t; i: 0..RETBUF-1 do
    rule "response crossbar delivers beat"
      i < channel[c].retbuf_count & channel[c].retbuf[i].port = p
      & (channel[c].retbuf[i].slot = port[p].head
         | (!exists d: line_t do exists j: 0..RETBUF-1 do
              j < channel[d].retbuf_count & channel[d].retbuf[j].port = p
              & channel[d].retbuf[j].slot = port[p].head
            end end
            & !exists j: 0..RETBUF-1 do
              j < i & channel[c].retbuf[j].port = p
            end))
    ==>
    var b: beat_msg_t;
    begin
      b := channel[c].retbuf[i];
      if port[p].rob[b.slot].state != waiting then
        error "read beat for a slot that expects none";
      end;
      port[p].rob[b.slot].state := filled;
      port[p].rob[b.slot].line := b.line;
      port[p].rob[b.slot].beat := b.beat;
      port[p].rob[b.slot].version := b.version;
      for j: 0..RETBUF-1 do
        if j + 1 < RETBUF then
          if j >= i then
            channel[c].retbuf[j] := channel[c].retbuf[j + 1];
          end;
        end;
      end;
      undefine channel[c].retbuf[RETBUF - 1];
      channel[c].retbuf_count := channel[c].retbuf_count - 1;
      assert channel[c].read_credit < RETBUF "read credit returned twice";
      channel[c].read_credit := channel[c].read_credit + 1;
    end;
  end;

  -- R beat leaves the head of the reorder buffer
  rule "R handshake"
    port[p].rob[port[p].head].state = filled & r_allowed(p)
  ==>
  var h: slot_t; rid: id_t; n: 0..BURSTS; m: total_t; s: shape_t; k: 0..1;
      within: beat_t; last: boolean; e: entry_t;
  begin
    h := port[p].head;
    assert port[p].piece_count > 0 "reorder head without a piece";
    rid := port[p].pieces[0].id;

    -- Check against the oldest read of this ID
    n := BURSTS;
    for j: 0..BURSTS-1 do
      if n = BURSTS & j < master[p].read_count & master[p].reads[j].id = rid then
        n := j;
      end;
    end;
    if n = BURSTS then
      error "R beat with no read outstanding on its ID";
    end;
    s := master[p].reads[n].shape;
    m := master[p].reads[n].done;
    if m < piece_beats(s, 0) then
      k := 0;
      within := m;
    else
      k := 1;
      within := m - piece_beats(s, 0);
    end;
    assert port[p].rob[h].line = piece_line(s, k) "R beat from the wrong address";
    assert port[p].rob[h].beat = within "R beat out of order within its piece";
    assert port[p].rob[h].version >= master[p].reads[n].floor[port[p].rob[h].line]
      "read missed a write that completed before it";
    master[p].reads[n].done := m + 1;
    last := port[p].pieces[0].last & port[p].pieces[0].left = 1;
    assert last = (m + 1 = shape_beats(s)) "RLAST wrong";
    if last then
      for j: 0..BURSTS-1 do
        if j + 1 < BURSTS then
          if j >= n then
            master[p].reads[j] := master[p].reads[j + 1];
          end;
        end;
      end;
      undefine master[p].reads[BURSTS - 1];
      master[p].read_count := master[p].read_count - 1;
    end;

    -- Free the slot and step the piece
    undefine port[p].rob[h];
    port[p].rob[h].state := free;
    port[p].head := (h + 1) % SLOTS;
    port[p].used := port[p].used - 1;
    port[p].pieces[0].left := port[p].pieces[0].left - 1;
    if port[p].pieces[0].left = 0 then
      if port[p].pieces[0].last then
        e := port[p].pieces[0].entry;
        assert port[p].tracker[e].reads > 0 "tracker read count underflow";
        port[p].tracker[e].reads := port[p].tracker[e].reads - 1;
        release_entry(p, e);
      end;
      for j: 0..PIECES-1 do
        if j + 1 < PIECES then
          port[p].pieces[j] := port[p].pieces[j + 1];
        end;
      end;
      undefine port[p].pieces[PIECES - 1];
      port[p].piece_count := port[p].piece_count - 1;
    end;
  end;

  -- Write table head steps over acknowledged pieces
  rule "write table steps"
    port[p].wtable[port[p].whead].state = acked & !port[p].wtable[port[p].whead].last
  ==>
  var w: went_t;
  begin
    w := port[p].whead;
    if port[p].collect[port[p].wtable[w].line] < port[p].wtable[w].version then
      port[p].collect[port[p].wtable[w].line] := port[p].wtable[w].version;
    end;
    undefine port[p].wtable[w];
    port[p].wtable[w].state := unused;
    port[p].whead := (w + 1) % WENTRIES;
    port[p].wused := port[p].wused - 1;
  end;

  rule "B handshake"
    port[p].wtable[port[p].whead].state = acked & port[p].wtable[port[p].whead].last
    & b_allowed(p)
  ==>
  var w: went_t; e: entry_t;
  begin
    w := port[p].whead;
    e := port[p].wtable[w].entry;
    if port[p].collect[port[p].wtable[w].line] < port[p].wtable[w].version then
      port[p].collect[port[p].wtable[w].line] := port[p].wtable[w].version;
    end;
    assert master[p].write_count > 0 "B with no write outstanding";
    assert master[p].writes[0].id = port[p].tracker[e].id "B out of AW order";
    for c: line_t do
      if visible[c] < port[p].collect[c] then
        visible[c] := port[p].collect[c];
      end;
      port[p].collect[c] := 0;
    end;
    for j: 0..BURSTS-1 do
      if j + 1 < BURSTS then
        master[p].writes[j] := master[p].writes[j + 1];
      end;
    end;
    undefine master[p].writes[BURSTS - 1];
    master[p].write_count := master[p].write_count - 1;
    assert port[p].tracker[e].writes > 0 "tracker write count underflow";
    port[p].tracker[e].writes := port[p].tracker[e].writes - 1;
    release_entry(p, e);
    undefine port[p].wtable[w];
    port[p].wtable[w].state := unused;
    port[p].whead := (w + 1) % WENTRIES;
    port[p].wused := port[p].wused - 1;
  end;
end;

ruleset c: line_t do

  -- Channel sends one crossbar register a cycle, round-robin, against a command credit
  rule "command link"
    channel[c].cmd_credit > 0
    & exists q: port_t do channel[c].xreg[q].full end
  ==>
  var q: port_t; cmd: command_t;
  begin
    q := channel[c].rr;
    if !channel[c].xreg[q].full then
      q := (q + 1) % PORTS;
    end;
    cmd := channel[c].xreg[q];
    clear_command(channel[c].xreg[q]);
    channel[c].rr := (q + 1) % PORTS;
    channel[c].cmd_credit := channel[c].cmd_credit - 1;
    assert channel[c].ctrlq_count < CTRLQ "command queue overrun";
    if cmd.write then
      if !exists i: 0..WBUF-1 do
           channel[c].wbuf[i].full & channel[c].wbuf[i].port = cmd.port
           & channel[c].wbuf[i].tag = cmd.tag
         end then
        error "write command ahead of its data";
      end;
    end;
    channel[c].ctrlq[channel[c].ctrlq_count] := cmd;
    channel[c].ctrlq_count := channel[c].ctrlq_count + 1;
  end;

  -- Controller performs its oldest command (one address per channel, so all overlap)
  rule "controller performs write"
    channel[c].ctrlq_count > 0 & channel[c].ctrlq[0].write
  ==>
  var cmd: command_t; p: port_t; w: went_t;
  begin
    cmd := channel[c].ctrlq[0];
    p := cmd.port;
    w := cmd.tag;
    for i: 0..WBUF-1 do
      if channel[c].wbuf[i].full & channel[c].wbuf[i].port = p & channel[c].wbuf[i].tag = w then
        undefine channel[c].wbuf[i];
        channel[c].wbuf[i].full := false;
      end;
    end;
    assert channel[c].write_credit < WBUF "write credit returned twice";
    channel[c].write_credit := channel[c].write_credit + 1;

    -- Check AW order of one port's writes to this address
    for j: went_t do
      if port[p].wtable[j].state = issued & port[p].wtable[j].line = c & j != w
         & (j + WENTRIES - port[p].whead) % WENTRIES < (w + WENTRIES - port[p].whead) % WENTRIES then
        error "writes from one port to one address performed out of AW order";
      end;
    end;
    memory[c] := memory[c] + 1;
    if port[p].wtable[w].state != issued then
      error "write acknowledgement for an entry that expects none";
    end;
    port[p].wtable[w].state := acked;
    port[p].wtable[w].version := memory[c];

    for j: 0..CTRLQ-1 do
      if j + 1 < CTRLQ then
        channel[c].ctrlq[j] := channel[c].ctrlq[j + 1];
      end;
    end;
    clear_command(channel[c].ctrlq[CTRLQ - 1]);
    channel[c].ctrlq_count := channel[c].ctrlq_count - 1;
    assert channel[c].cmd_credit < CTRLQ "command credit returned twice";
    channel[c].cmd_credit := channel[c].cmd_credit + 1;
  end;

  rule "controller performs read"
    channel[c].ctrlq_count > 0 & !channel[c].ctrlq[0].write & !channel[c].outbox.full
  ==>
  var cmd: command_t;
  begin
    cmd := channel[c].ctrlq[0];
    channel[c].outbox.full := true;
    channel[c].outbox.port := cmd.port;
    channel[c].outbox.slot := cmd.tag;
    channel[c].outbox.beats := cmd.beats;
    channel[c].outbox.sent := 0;
    channel[c].outbox.version := memory[c];
    for j: 0..CTRLQ-1 do
      if j + 1 < CTRLQ then
        channel[c].ctrlq[j] := channel[c].ctrlq[j + 1];
      end;
    end;
    clear_command(channel[c].ctrlq[CTRLQ - 1]);
    channel[c].ctrlq_count := channel[c].ctrlq_count - 1;
    assert channel[c].cmd_credit < CTRLQ "command credit returned twice";
    channel[c].cmd_credit := channel[c].cmd_credit + 1;
  end;

  -- Read beat n returns with slot (stamp + n) mod SLOTS against a read credit
  rule "read beat link"
    channel[c].outbox.full & channel[c].read_credit > 0
  ==>
  var n: 0..RETBUF;
  begin
    channel[c].read_credit := channel[c].read_credit - 1;
    n := channel[c].retbuf_count;
    assert n < RETBUF "return buffer overrun";
    channel[c].retbuf[n].port := channel[c].outbox.port;
    channel[c].retbuf[n].slot := (channel[c].outbox.slot + channel[c].outbox.sent) % SLOTS;
    channel[c].retbuf[n].line := c;
    channel[c].retbuf[n].beat := channel[c].outbox.sent;
    channel[c].retbuf[n].version := channel[c].outbox.version;
    channel[c].retbuf_count := n + 1;
    if channel[c].outbox.sent + 1 = channel[c].outbox.beats then
      undefine channel[c].outbox;
      channel[c].outbox.full := false;
    else
      channel[c].outbox.sent := channel[c].outbox.sent + 1;
    end;
  end;
end;

-- Every budget is spent and nothing is open. This rule keeps that state from reading as a
-- deadlock, and no other state can be without an enabled rule unless the protocol hangs.
rule "quiescent"
  drained()
==>
begin
end;


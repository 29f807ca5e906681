-- Port pipeline model

const
  IDS: 2;
  BURSTS: 3;
  SHAPES: 2;
  MAXBEATS: 2;
  SKID: 2;
  SHARED: 1;
  JOIN_ANY: 0;

  -- APPLY_RULE 0 holds the port and loads once it has drained, which deadlocks. 1 loads at
  -- once and each hash lane keeps the map its burst started with. 2 loads at once without
  -- that copy, which splits a burst over two maps.
  APPLY_RULE: 1;

  -- LANE_TURN 0 lets both command registers load one crossbar register in the same cycle,
  -- as with no turn between them. The write then overwrites the read, which is lost.
  LANE_TURN: 1;
  SLOTS: 4;
  PIECES: 2;
  ROUT: 2;
  WENTRIES: 2;
  PENDING: 2;
  WBUF: 2;
  CHANNELS: 2;
  ENTRIES: SHARED + 2;

type
  serial_t: 0..BURSTS-1;
  id_t: 0..IDS-1;
  shape_t: 0..SHAPES-1;
  line_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  went_t: 0..WENTRIES-1;
  entry_t: 0..ENTRIES-1;
  beats_t: 1..MAXBEATS;
  index_t: 0..2 * MAXBEATS;
  piece_index_t: 0..1;

  -- Master transactions, numbered in the order the master presents them
  phase_t: enum { unused, presented, accepted, done };
  txn_t: record
    phase: phase_t;
    write: boolean;
    id: id_t;
    shape: shape_t;
    beats_done: index_t;
    w_sent: index_t;
    slverr: boolean;
  end;

  lane_t: record
    busy: boolean;
    serial: serial_t;
    piece: piece_index_t;
    version: 0..1;
  end;

  hashed_t: record
    full: boolean;
    serial: serial_t;
    piece: piece_index_t;
    line: line_t;
    version: 0..1;
  end;

  tracker_t: record
    id: id_t;
    reads: 0..BURSTS;
    writes: 0..BURSTS;
  end;

  slot_state_t: enum { free, waiting, issued, filled };
  rob_slot_t: record
    state: slot_state_t;
    serial: serial_t;
    index: index_t;
  end;

  piece_t: record
    id: id_t;
    last: boolean;
    left: 0..MAXBEATS;
    entry: entry_t;
  end;

  rbeat_t: record
    serial: serial_t;
    index: index_t;
    id: id_t;
    last: boolean;
    entry: entry_t;
  end;

  wstate_t: enum { empty, stamped, sent, acked };
  wentry_t: record
    state: wstate_t;
    slverr: boolean;
    last: boolean;
    entry: entry_t;
    serial: serial_t;
    data: 0..MAXBEATS;
  end;

  pstate_t: enum { queued, streaming, released };
  pend_t: record
    state: pstate_t;
    line: line_t;
    beats: beats_t;
    tag: went_t;
    serial: serial_t;
    first: index_t;
  end;

  wbeat_t: record
    serial: serial_t;
    index: index_t;
  end;

  command_t: record
    full: boolean;
    write: boolean;
    line: line_t;
    beats: beats_t;
    tag: slot_t;
  end;

  bout_t: record
    full: boolean;
    serial: serial_t;
    id: id_t;
    slverr: boolean;
    entry: entry_t;
  end;

  port_t: record
    -- Address skids
    ar_skid: array[0..SKID-1] of serial_t;
    ar_count: 0..SKID;
    aw_skid: array[0..SKID-1] of serial_t;
    aw_count: 0..SKID;

    -- Hash lanes
    read_lane: lane_t;
    write_lane: lane_t;
    read_hashed: hashed_t;
    write_hashed: hashed_t;
    read_entry: entry_t;
    write_entry: entry_t;

    tracker: array[entry_t] of tracker_t;

    -- Reorder buffer
    rob: array[slot_t] of rob_slot_t;
    head: slot_t;
    tail: slot_t;
    used: 0..SLOTS;
    pieces: array[0..PIECES-1] of piece_t;
    piece_count: 0..PIECES;
    rout: array[0..ROUT-1] of rbeat_t;
    rout_count: 0..ROUT;

    -- Write table, pending FIFO and W buffer
    wtable: array[went_t] of wentry_t;
    whead: went_t;
    wtail: went_t;
    wused: 0..WENTRIES;
    werror: boolean;
    bout: bout_t;
    pend: array[0..PENDING-1] of pend_t;
    pend_count: 0..PENDING;
    wbuf: array[0..WBUF-1] of wbeat_t;
    wbuf_count: 0..WBUF;
    stream_left: 0..MAXBEATS;

    -- Command registers
    read_command: command_t;
    write_command: command_t;

    -- Configuration
    hold: boolean;
    idle: boolean;
    version: 0..1;
  end;

var
  txn: array[serial_t] of txn_t;
  next_serial: 0..BURSTS;
  r_policy: boolean;
  apply_pending: boolean;
  applied: boolean;
  finished: boolean;
  st: port_t;
  xreg: array[line_t] of command_t;
  write_turn: boolean;

-- Burst shapes (line under the default map)
function shape_pieces(s: shape_t): 1..2;
begin
  if s = 1 then return 2; end;
  return 1;
end;

function piece_line(s: shape_t; k: piece_index_t): line_t;
begin
  if s = 0 then return 0; end;
  if s = 2 then return 1; end;
  return k;
end;

function piece_beats(s: shape_t; k: piece_index_t): beats_t;
begin
  if s = 0 then return 1; end;
  if s = 2 then return 2; end;
  if k = 0 then return 2; end;
  return 1;
end;

function piece_first(s: shape_t; k: piece_index_t): index_t;
begin
  if k = 0 then return 0; end;
  return piece_beats(s, 0);
end;

function shape_beats(s: shape_t): index_t;
begin
  return piece_first(s, shape_pieces(s) - 1) + piece_beats(s, shape_pieces(s) - 1);
end;

-- The second map swaps the two channels
function channel_of(line: line_t; version: 0..1): line_t;
begin
  return (line + version) % CHANNELS;
end;

-- Open transactions, for the two kinds of master
function write_open(): boolean;
begin
  return exists s: serial_t do (txn[s].phase = presented | txn[s].phase = accepted) & txn[s].write end;
end;

function read_open(): boolean;
begin
  return exists s: serial_t do (txn[s].phase = presented | txn[s].phase = accepted) & !txn[s].write end;
end;

function drained(): boolean;
begin
  return next_serial = BURSTS & forall s: serial_t do txn[s].phase = done end & !apply_pending;
end;

-- Tracker entry rules
function entry_takes(e: entry_t; write: boolean): boolean;
begin
  if e < SHARED then return true; end;
  if e = SHARED then return write; end;
  return !write;
end;

function find_entry(o: port_t; i: id_t; write: boolean): 0..ENTRIES;
begin
  for e: entry_t do
    if !isundefined(o.tracker[e].id) & o.tracker[e].id = i
       & (JOIN_ANY = 1 | entry_takes(e, write)) then
      return e;
    end;
  end;
  for e: entry_t do
    if isundefined(o.tracker[e].id) & entry_takes(e, write) then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure release_entry(e: entry_t);
begin
  if st.tracker[e].reads = 0 & st.tracker[e].writes = 0 then
    undefine st.tracker[e];
    st.tracker[e].reads := 0;
    st.tracker[e].writes := 0;
  end;
end;

-- Idle as the apply drain defines it
function port_idle(o: port_t): boolean;
begin
  return o.ar_count = 0 & o.aw_count = 0 & !o.read_lane.busy & !o.write_lane.busy
    & !o.read_hashed.full & !o.write_hashed.full & o.pend_count = 0
    & forall e: entry_t do isundefined(o.tracker[e].id) end;
end;

-- Stamp stage readiness
function read_stamp_ready(o: port_t): boolean;
var s: shape_t;
begin
  if !o.read_hashed.full then return false; end;
  if o.read_hashed.piece = 0
     & find_entry(o, txn[o.read_hashed.serial].id, false) = ENTRIES then
    return false;
  end;
  s := txn[o.read_hashed.serial].shape;
  return o.piece_count < PIECES & o.used + piece_beats(s, o.read_hashed.piece) <= SLOTS;
end;

function write_stamp_ready(o: port_t): boolean;
begin
  if !o.write_hashed.full then return false; end;
  if o.write_hashed.piece = 0
     & find_entry(o, txn[o.write_hashed.serial].id, true) = ENTRIES then
    return false;
  end;
  return o.wused < WENTRIES & o.pend_count < PENDING;
end;

-- Oldest master write still sending W beats
function next_w(): 0..BURSTS;
begin
  for s: serial_t do
    if txn[s].phase != unused & txn[s].phase != done & txn[s].write
       & txn[s].w_sent < shape_beats(txn[s].shape) then
      return s;
    end;
  end;
  return BURSTS;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.full := false;
end;

-- One master holds rready low while a write is open, the other holds bready low while a read is open
ruleset policy: boolean do
  startstate
  begin
    undefine txn;
    for s: serial_t do
      txn[s].phase := unused;
    end;
    next_serial := 0;
    r_policy := policy;
    apply_pending := false;
    applied := false;
    finished := false;

    undefine st;
    st.ar_count := 0;
    st.aw_count := 0;
    st.read_lane.busy := false;
    st.write_lane.busy := false;
    st.read_hashed.full := false;
    st.write_hashed.full := false;
    for e: entry_t do
      st.tracker[e].reads := 0;
      st.tracker[e].writes := 0;
    end;
    for s: slot_t do
      st.rob[s].state := free;
    end;
    st.head := 0;
    st.tail := 0;
    st.used := 0;
    st.piece_count := 0;
    st.rout_count := 0;
    for w: went_t do
      st.wtable[w].state := empty;
    end;
    st.whead := 0;
    st.wtail := 0;
    st.wused := 0;
    st.werror := false;
    st.bout.full := false;
    st.pend_count := 0;
    st.wbuf_count := 0;
    st.stream_left := 0;
    clear_command(st.read_command);
    clear_command(st.write_command);
    st.hold := false;
    st.idle := true;
    st.version := 0;
    for c: line_t do
      clear_command(xreg[c]);
    end;
    write_turn := false;
  end;
end;

-- Master presents its next burst; valid then stays up until the handshake
ruleset write: boolean; i: id_t; s: shape_t do
  rule "master presents burst"
    next_serial < BURSTS
    & !exists t: serial_t do
        txn[t].phase = presented & txn[t].write = write
      end
  ==>
  begin
    txn[next_serial].phase := presented;
    txn[next_serial].write := write;
    txn[next_serial].id := i;
    txn[next_serial].shape := s;
    txn[next_serial].beats_done := 0;
    txn[next_serial].w_sent := 0;
    txn[next_serial].slverr := false;
    next_serial := next_serial + 1;
  end;
end;

-- Software asks for a new map once
rule "apply request"
  !applied & !apply_pending
==>
begin
  apply_pending := true;
  applied := true;
end;

-- Toggle a flag once everything is done, so the final state is not taken for a deadlock
rule "drained"
  drained()
==>
begin
  finished := !finished;
end;

-- Fabric side. These rules fire between clock edges, so several beats or acknowledgements
-- can land in one cycle, which covers more orders than the crossbar allows.
ruleset c: line_t do
  rule "crossbar register drains"
    xreg[c].full
  ==>
  begin
    if xreg[c].write then
      st.wtable[xreg[c].tag].state := sent;
    else
      for j: 0..MAXBEATS-1 do
        if j < xreg[c].beats then
          assert st.rob[(xreg[c].tag + j) % SLOTS].state = waiting "read slot not waiting for its beat";
          st.rob[(xreg[c].tag + j) % SLOTS].state := issued;
        end;
      end;
    end;
    clear_command(xreg[c]);
  end;
end;

ruleset slot: slot_t do
  rule "read beat returns"
    st.rob[slot].state = issued
  ==>
  begin
    st.rob[slot].state := filled;
  end;
end;

ruleset w: went_t; failed: boolean do
  rule "write acknowledged"
    st.wtable[w].state = sent
  ==>
  begin
    st.wtable[w].state := acked;
    if failed then
      st.wtable[w].slverr := true;
      txn[st.wtable[w].serial].slverr := true;
    end;
  end;
end;

-- Grant starts the piece streaming at the next edge
rule "write grant"
  st.pend_count > 0 & st.pend[0].state = queued
  & st.wbuf_count >= st.pend[0].beats & st.stream_left = 0
==>
begin
  st.pend[0].state := streaming;
  st.stream_left := st.pend[0].beats;
end;

-- One clock cycle of the port
ruleset rready: boolean; bready: boolean; wvalid: boolean do
  rule "clock"
    (!rready | st.rout_count > 0 & (!r_policy | !write_open()))
    & (!bready | st.bout.full & (r_policy | !read_open()))
    & (!wvalid | next_w() < BURSTS)
  ==>
  var o: port_t; n: 0..BURSTS; s: serial_t; k: piece_index_t; b: beats_t; w: went_t;
      e: entry_t; same: boolean; read_handshake: boolean; write_handshake: boolean; pops: 0..WBUF;
      x: rbeat_t; line: line_t;
  begin
    o := st;

    -- AR and AW handshakes into the skids
    if !o.hold & o.ar_count < SKID then
      for t: serial_t do
        if txn[t].phase = presented & !txn[t].write then
          txn[t].phase := accepted;
          st.ar_skid[st.ar_count] := t;
          st.ar_count := st.ar_count + 1;
        end;
      end;
    end;
    if !o.hold & o.aw_count < SKID then
      for t: serial_t do
        if txn[t].phase = presented & txn[t].write then
          txn[t].phase := accepted;
          st.aw_skid[st.aw_count] := t;
          st.aw_count := st.aw_count + 1;
        end;
      end;
    end;

    -- W beat into the W buffer, and the streamed beat out of it
    pops := 0;
    if o.stream_left > 0 then
      pops := 1;
      assert o.wbuf_count > 0 "write beat streamed from an empty W buffer";
      assert o.wbuf[0].serial = o.pend[0].serial
             & o.wbuf[0].index = o.pend[0].first + o.pend[0].beats - o.stream_left
        "write beat does not belong to the granted piece";
      st.wtable[o.pend[0].tag].data := st.wtable[o.pend[0].tag].data + 1;
      for j: 0..WBUF-1 do
        if j + 1 < WBUF then
          st.wbuf[j] := st.wbuf[j + 1];
        end;
      end;
      undefine st.wbuf[WBUF - 1];
      st.wbuf_count := st.wbuf_count - 1;
      st.stream_left := o.stream_left - 1;
      if o.stream_left = 1 then
        st.pend[0].state := released;
      end;
    end;
    if wvalid & o.wbuf_count < WBUF then
      n := next_w();
      st.wbuf[st.wbuf_count].serial := n;
      st.wbuf[st.wbuf_count].index := txn[n].w_sent;
      st.wbuf_count := st.wbuf_count + 1;
      txn[n].w_sent := txn[n].w_sent + 1;
    end;

    -- Hand each command to the crossbar register of its channel, in turn when both share it
    same := o.read_command.full & o.write_command.full
      & o.read_command.line = o.write_command.line;
    read_handshake := o.read_command.full & !xreg[o.read_command.line].full
      & (LANE_TURN = 0 | !same | !write_turn);
    write_handshake := o.write_command.full & !xreg[o.write_command.line].full
      & (LANE_TURN = 0 | !same | write_turn);
    if same & (read_handshake | write_handshake) then
      write_turn := !write_turn;
    end;
    if read_handshake then
      xreg[o.read_command.line] := o.read_command;
      clear_command(st.read_command);
    end;
    if write_handshake then
      assert st.wtable[o.write_command.tag].data = o.write_command.beats "write command ahead of its data";
      assert o.wtable[o.write_command.tag].state = stamped "write command for an entry that expects none";
      xreg[o.write_command.line] := o.write_command;
      clear_command(st.write_command);
    end;

    -- Stamp a read piece into the read command register
    if (!o.read_command.full | read_handshake) & read_stamp_ready(o) then
      s := o.read_hashed.serial;
      k := o.read_hashed.piece;
      b := piece_beats(txn[s].shape, k);
      if k = 0 then
        e := find_entry(o, txn[s].id, false);
        st.tracker[e].id := txn[s].id;
        st.tracker[e].reads := st.tracker[e].reads + 1;
        st.read_entry := e;
      else
        e := o.read_entry;
      end;
      for j: 0..MAXBEATS-1 do
        if j < b then
          assert o.rob[(o.tail + j) % SLOTS].state = free "reorder slot reused";
          st.rob[(o.tail + j) % SLOTS].state := waiting;
          st.rob[(o.tail + j) % SLOTS].serial := s;
          st.rob[(o.tail + j) % SLOTS].index := piece_first(txn[s].shape, k) + j;
        end;
      end;
      st.tail := (o.tail + b) % SLOTS;
      st.used := st.used + b;
      st.pieces[st.piece_count].id := txn[s].id;
      st.pieces[st.piece_count].last := k + 1 = shape_pieces(txn[s].shape);
      st.pieces[st.piece_count].left := b;
      st.pieces[st.piece_count].entry := e;
      st.piece_count := st.piece_count + 1;
      st.read_command.full := true;
      st.read_command.write := false;
      st.read_command.line := o.read_hashed.line;
      st.read_command.beats := b;
      st.read_command.tag := o.tail;
      undefine st.read_hashed;
      st.read_hashed.full := false;
    end;

    -- Release the pending head into the write command register
    if (!o.write_command.full | write_handshake) & o.pend_count > 0 & o.pend[0].state = released then
      st.write_command.full := true;
      st.write_command.write := true;
      st.write_command.line := o.pend[0].line;
      st.write_command.beats := o.pend[0].beats;
      st.write_command.tag := o.pend[0].tag;
      for j: 0..PENDING-1 do
        if j + 1 < PENDING then
          st.pend[j] := st.pend[j + 1];
        end;
      end;
      undefine st.pend[PENDING - 1];
      st.pend_count := st.pend_count - 1;
    end;

    -- Stamp a write piece into the write table and the pending FIFO
    if write_stamp_ready(o) then
      s := o.write_hashed.serial;
      k := o.write_hashed.piece;
      if k = 0 then
        e := find_entry(o, txn[s].id, true);
        st.tracker[e].id := txn[s].id;
        st.tracker[e].writes := st.tracker[e].writes + 1;
        st.write_entry := e;
      else
        e := o.write_entry;
      end;
      w := o.wtail;
      assert o.wtable[w].state = empty "write table entry reused";
      st.wtable[w].state := stamped;
      st.wtable[w].slverr := false;
      st.wtable[w].last := k + 1 = shape_pieces(txn[s].shape);
      st.wtable[w].entry := e;
      st.wtable[w].serial := s;
      st.wtable[w].data := 0;
      st.wtail := (w + 1) % WENTRIES;
      st.wused := st.wused + 1;
      st.pend[st.pend_count].state := queued;
      st.pend[st.pend_count].line := o.write_hashed.line;
      st.pend[st.pend_count].beats := piece_beats(txn[s].shape, k);
      st.pend[st.pend_count].tag := w;
      st.pend[st.pend_count].serial := s;
      st.pend[st.pend_count].first := piece_first(txn[s].shape, k);
      st.pend_count := st.pend_count + 1;
      undefine st.write_hashed;
      st.write_hashed.full := false;
    end;

    -- Hash lanes split bursts into pieces, one a cycle
    if o.read_lane.busy & !st.read_hashed.full then
      s := o.read_lane.serial;
      k := o.read_lane.piece;
      st.read_hashed.full := true;
      st.read_hashed.serial := s;
      st.read_hashed.piece := k;
      if APPLY_RULE = 1 then
        st.read_hashed.version := o.read_lane.version;
      else
        st.read_hashed.version := o.version;
      end;
      if k > 0 then
        assert st.read_hashed.version = o.read_lane.version "read burst hashed under two maps";
      end;
      st.read_hashed.line := channel_of(piece_line(txn[s].shape, k), st.read_hashed.version);
      if k + 1 = shape_pieces(txn[s].shape) then
        undefine st.read_lane;
        st.read_lane.busy := false;
      else
        st.read_lane.piece := k + 1;
        st.read_lane.version := st.read_hashed.version;
      end;
    end;
    if !o.read_lane.busy & o.ar_count > 0 then
      st.read_lane.busy := true;
      st.read_lane.serial := o.ar_skid[0];
      st.read_lane.piece := 0;
      st.read_lane.version := o.version;
      for j: 0..SKID-1 do
        if j + 1 < st.ar_count then
          st.ar_skid[j] := st.ar_skid[j + 1];
        else
          undefine st.ar_skid[j];
        end;
      end;
      st.ar_count := st.ar_count - 1;
    end;

    if o.write_lane.busy & !st.write_hashed.full then
      s := o.write_lane.serial;
      k := o.write_lane.piece;
      st.write_hashed.full := true;
      st.write_hashed.serial := s;
      st.write_hashed.piece := k;
      if APPLY_RULE = 1 then
        st.write_hashed.version := o.write_lane.version;
      else
        st.write_hashed.version := o.version;
      end;
      if k > 0 then
        assert st.write_hashed.version = o.write_lane.version "write burst hashed under two maps";
      end;
      st.write_hashed.line := channel_of(piece_line(txn[s].shape, k), st.write_hashed.version);
      if k + 1 = shape_pieces(txn[s].shape) then
        undefine st.write_lane;
        st.write_lane.busy := false;
      else
        st.write_lane.piece := k + 1;
        st.write_lane.version := st.write_hashed.version;
      end;
    end;
    if !o.write_lane.busy & o.aw_count > 0 then
      st.write_lane.busy := true;
      st.write_lane.serial := o.aw_skid[0];
      st.write_lane.piece := 0;
      st.write_lane.version := o.version;
      for j: 0..SKID-1 do
        if j + 1 < st.aw_count then
          st.aw_skid[j] := st.aw_skid[j + 1];
        else
          undefine st.aw_skid[j];
        end;
      end;
      st.aw_count := st.aw_count - 1;
    end;

    -- R handshake from the output register
    if rready then
      x := o.rout[0];
      n := BURSTS;
      for t: serial_t do
        if n = BURSTS & txn[t].phase = accepted & !txn[t].write & txn[t].id = x.id then
          n := t;
        end;
      end;
      assert n = x.serial "R beat out of order for its ID";
      assert txn[n].beats_done = x.index "R beat out of order within its burst";
      assert x.last = (x.index + 1 = shape_beats(txn[n].shape)) "RLAST wrong";
      txn[n].beats_done := txn[n].beats_done + 1;
      if x.last then
        txn[n].phase := done;
        assert st.tracker[x.entry].reads > 0 "tracker read count underflow";
        st.tracker[x.entry].reads := st.tracker[x.entry].reads - 1;
        release_entry(x.entry);
      end;
      for j: 0..ROUT-1 do
        if j + 1 < ROUT then
          st.rout[j] := st.rout[j + 1];
        end;
      end;
      undefine st.rout[ROUT - 1];
      st.rout_count := st.rout_count - 1;
    end;

    -- Head loop: one slot a cycle into the R output register, never gated by rready
    if o.rob[o.head].state = filled & o.rout_count < ROUT then
      assert o.piece_count > 0 "reorder head without a piece";
      st.rout[st.rout_count].serial := o.rob[o.head].serial;
      st.rout[st.rout_count].index := o.rob[o.head].index;
      st.rout[st.rout_count].id := o.pieces[0].id;
      st.rout[st.rout_count].last := o.pieces[0].last & o.pieces[0].left = 1;
      st.rout[st.rout_count].entry := o.pieces[0].entry;
      st.rout_count := st.rout_count + 1;
      undefine st.rob[o.head];
      st.rob[o.head].state := free;
      st.head := (o.head + 1) % SLOTS;
      st.used := st.used - 1;
      if o.pieces[0].left = 1 then
        for j: 0..PIECES-1 do
          if j + 1 < PIECES then
            st.pieces[j] := st.pieces[j + 1];
          end;
        end;
        undefine st.pieces[PIECES - 1];
        st.piece_count := st.piece_count - 1;
      else
        st.pieces[0].left := o.pieces[0].left - 1;
      end;
    end;

    -- B handshake
    if bready then
      n := BURSTS;
      for t: serial_t do
        if n = BURSTS & txn[t].phase = accepted & txn[t].write then
          n := t;
        end;
      end;
      assert n = o.bout.serial "B out of AW order";
      assert txn[n].id = o.bout.id "BID wrong";
      assert txn[n].slverr = o.bout.slverr "BRESP is not the worst of its pieces";
      txn[n].phase := done;
      assert st.tracker[o.bout.entry].writes > 0 "tracker write count underflow";
      st.tracker[o.bout.entry].writes := st.tracker[o.bout.entry].writes - 1;
      release_entry(o.bout.entry);
      undefine st.bout;
      st.bout.full := false;
    end;

    -- Write table head steps over acknowledged pieces and loads B at the last one
    w := o.whead;
    if o.wtable[w].state = acked & (!o.wtable[w].last | !o.bout.full) then
      if o.wtable[w].last then
        st.bout.full := true;
        st.bout.serial := o.wtable[w].serial;
        st.bout.id := o.tracker[o.wtable[w].entry].id;
        st.bout.slverr := o.werror | o.wtable[w].slverr;
        st.bout.entry := o.wtable[w].entry;
        st.werror := false;
      else
        st.werror := o.werror | o.wtable[w].slverr;
      end;
      undefine st.wtable[w];
      st.wtable[w].state := empty;
      st.whead := (w + 1) % WENTRIES;
      st.wused := st.wused - 1;
    end;

    -- Apply: hold and drain, or load at once
    if apply_pending then
      if APPLY_RULE != 0 then
        st.version := 1;
        apply_pending := false;
      elsif !o.hold then
        st.hold := true;
      elsif o.idle then
        st.version := 1;
        st.hold := false;
        apply_pending := false;
      end;
    end;
    st.idle := port_idle(o) & o.hold;
  end;
end;

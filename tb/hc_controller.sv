// Channel controller model

class hc_command;
  bit write;
  bit [32:0] address;
  bit [1:0] length;
  bit [9:0] tag;
  hc_piece piece;
  int arrival;
endclass

class hc_write_entry;
  hc_beat data [$];
  bit [15:0] strobe [$];
  bit complete;
  int last_cycle;
endclass

class hc_return_beat;
  bit [9:0] tag;
  hc_beat data;
  bit [1:0] resp;
endclass

class hc_write_ack;
  bit [9:0] tag;
  bit [1:0] resp;
endclass

// Data bus states, with the causes of an idle cycle
typedef enum int {BUS_BEAT, BUS_EMPTY, BUS_WRITE, BUS_RETURN, BUS_PORT, BUS_CREDIT} hc_bus_state;

class hc_controller;
  int channel;
  hc_model model;
  hc_random random;
  hc_memory memory;

  int command_depth = 16;
  int write_depth = 8;
  int return_depth = 4;
  bit freeze;
  bit hold_reads;
  bit reorder;
  int write_errors;
  int read_errors;

  bit in_reset = 1;
  int edge_cycle;
  int credit_cycle;
  int command_credit_due;
  int write_credit_due;
  int command_credits_given;
  int commands_taken;
  int write_credits_given;
  int pieces_started;
  int command_history [4];
  int write_history [4];
  int read_credits;
  int read_credits_received;
  int beats_sent;
  int link_beats;
  int bus_state;

  hc_command queue [$];
  hc_write_entry entries [int];
  int previous_beat [int];
  bit tag_busy [int];
  hc_return_beat returns [$];
  hc_write_ack acks [$];
  int busy;

  bit cmd_credit;
  bit wcredit;
  bit rvalid;
  hc_beat rdata;
  bit [1:0] rresp;
  bit [9:0] rtag;
  bit bvalid;
  bit [1:0] bresp;
  bit [9:0] btag;

  function new(int channel, hc_model model, hc_random random);
    this.channel = channel;
    this.model = model;
    this.random = random;
    memory = new();
  endfunction

  function longint key(bit [32:0] address);
    longint value;
    value = channel;
    return (value << 33) | address;
  endfunction

  // Reset entry and release

  function void enter_reset();
    in_reset = 1;
    queue.delete();
    entries.delete();
    previous_beat.delete();
    tag_busy.delete();
    returns.delete();
    acks.delete();
    busy = 0;
    command_credit_due = 0;
    write_credit_due = 0;
    command_credits_given = 0;
    commands_taken = 0;
    write_credits_given = 0;
    pieces_started = 0;
    command_history = '{0, 0, 0, 0};
    write_history = '{0, 0, 0, 0};
    read_credits = 0;
    read_credits_received = 0;
    beats_sent = 0;
    freeze = 0;
    hold_reads = 0;
    write_errors = 0;
    read_errors = 0;
  endfunction

  function void leave_reset(int cycle, int reset_edge);
    in_reset = 0;
    edge_cycle = reset_edge;
    credit_cycle = cycle + 8;
    command_credit_due = command_depth;
    write_credit_due = write_depth;
  endfunction

  function bit idle();
    return queue.size() == 0 && entries.size() == 0 && returns.size() == 0 && acks.size() == 0 && busy == 0 &&
           (in_reset || (command_credit_due == 0 && write_credit_due == 0));
  endfunction

  // Credits that the block has certainly counted
  function int command_credits_settled();
    return command_history[3] - commands_taken;
  endfunction

  function int write_credits_settled();
    return write_history[3] - pieces_started;
  endfunction

  // Drive the link outputs for this cycle
  function void drive(int cycle, bit credit_check);
    cmd_credit = 0;
    wcredit = 0;
    rvalid = 0;
    bvalid = 0;
    for (int i = 3; i > 0; i--) begin
      command_history[i] = command_history[i - 1];
      write_history[i] = write_history[i - 1];
    end
    command_history[0] = command_credits_given;
    write_history[0] = write_credits_given;
    if (in_reset)
      return;
    if (cycle >= credit_cycle) begin
      if (command_credit_due > 0) begin
        cmd_credit = 1;
        command_credit_due--;
        command_credits_given++;
      end
      if (write_credit_due > 0) begin
        wcredit = 1;
        write_credit_due--;
        write_credits_given++;
      end
    end
    if (!hold_reads && returns.size() > 0 && read_credits > 0) begin
      hc_return_beat beat;
      bit credits_held;
      beat = returns.pop_front();

      // note that holding every credit no longer means an empty buffer, because a
      // credit can come back while its beat still waits for the response crossbar
      credits_held = credit_check && read_credits_received >= return_depth + beats_sent;
      rvalid = 1;
      rtag = beat.tag;
      rdata = beat.data;
      rresp = beat.resp;
      read_credits--;
      beats_sent++;
      link_beats++;
      model.on_read_beat(channel, beat.tag, beat.data, beat.resp, credits_held);
    end
    if (acks.size() > 0) begin
      hc_write_ack ack;
      ack = acks.pop_front();
      bvalid = 1;
      btag = ack.tag;
      bresp = ack.resp;
      tag_busy.delete(ack.tag);
      model.on_write_ack(channel, ack.tag, ack.resp);
    end
  endfunction

  // Take the block outputs of this cycle
  function void observe(int cycle, bit cmd_valid, bit cmd_write, bit [32:0] cmd_addr, bit [1:0] cmd_len, bit [9:0] cmd_tag,
                        bit wvalid, hc_beat wdata, bit [15:0] wstrb, bit wlast, bit [9:0] wtag, bit rcredit);
    if (in_reset) begin
      if (cmd_valid || wvalid || rcredit)
        model.fail("link_reset", $sformatf("channel %0d link active while its controller is in reset", channel));
      return;
    end
    if (rcredit) begin
      if (cycle < edge_cycle + 8)
        model.fail("credit_start", $sformatf("channel %0d rcredit %0d cycles after the reset edge", channel, cycle - edge_cycle));
      read_credits_received++;
      read_credits++;
      if (read_credits > return_depth)
        model.fail("rcredit_overrun", $sformatf("channel %0d holds %0d read credits for a %0d-beat buffer", channel, read_credits, return_depth));
    end
    if (wvalid) begin
      link_beats++;
      if (!entries.exists(wtag)) begin
        hc_write_entry entry;
        if (tag_busy.exists(wtag))
          model.fail("tag_unique", $sformatf("channel %0d write data with wtag %h before the previous piece's bvalid", channel, wtag));
        entry = new();
        entries[wtag] = entry;
        tag_busy[wtag] = 1;
        pieces_started++;
        if (pieces_started > write_credits_given)
          model.fail("wcredit_overrun", $sformatf("channel %0d piece %0d started with %0d write credits given", channel, pieces_started, write_credits_given));
      end
      else if (entries[wtag].complete)
        model.fail("tag_unique", $sformatf("channel %0d write data for wtag %h after its last beat", channel, wtag));
      else if (previous_beat[wtag] != cycle - 1)
        model.fail("write_stream_gap", $sformatf("channel %0d wtag %h beat after a gap of %0d cycles", channel, wtag, cycle - previous_beat[wtag] - 1));
      previous_beat[wtag] = cycle;
      entries[wtag].data.push_back(wdata);
      entries[wtag].strobe.push_back(wstrb);
      if (entries[wtag].data.size() > 4)
        model.fail("write_data", $sformatf("channel %0d wtag %h carries more than four beats", channel, wtag));
      if (wlast) begin
        entries[wtag].complete = 1;
        entries[wtag].last_cycle = cycle;
      end
    end
    if (cmd_valid) begin
      hc_command command;
      commands_taken++;
      if (commands_taken > command_credits_given)
        model.fail("cmd_credit_overrun", $sformatf("channel %0d command %0d with %0d credits given", channel, commands_taken, command_credits_given));
      command = new();
      command.write = cmd_write;
      command.address = cmd_addr;
      command.length = cmd_len;
      command.tag = cmd_tag;
      command.arrival = cycle;
      command.piece = model.on_command(channel, cmd_write, cmd_addr, cmd_len, cmd_tag);
      if (cmd_write) begin
        if (!entries.exists(cmd_tag) || !entries[cmd_tag].complete)
          model.fail("write_data_order", $sformatf("channel %0d write command tag %h before its last data beat", channel, cmd_tag));
        else if (command.piece != null)
          model.check_write_data(command.piece, entries[cmd_tag].data, entries[cmd_tag].strobe);
      end
      else
        foreach (queue[i])
          if (!queue[i].write && queue[i].tag == cmd_tag)
            model.fail("tag_unique", $sformatf("channel %0d read tag %h already queued", channel, cmd_tag));
      queue.push_back(command);
    end
  endfunction

  function bit overlaps(hc_command first, hc_command second);
    return first.address <= second.address + second.length && second.address <= first.address + first.length;
  endfunction

  // Perform one command when the data bus is free
  // bus_state tells why the bus moved no beat in this cycle, or BUS_BEAT
  function void perform(int cycle);
    int choice;
    hc_command command;
    bus_state = BUS_EMPTY;
    if (in_reset)
      return;
    if (busy > 0) begin
      bus_state = BUS_BEAT;
      busy--;
      return;
    end
    if (freeze || queue.size() == 0)
      return;
    choice = 0;
    if (reorder && queue.size() > 1) begin
      int eligible [$];
      foreach (queue[i]) begin
        bit blocked;
        blocked = 0;
        for (int j = 0; j < i; j++)
          if (overlaps(queue[j], queue[i]))
            blocked = 1;
        if (!blocked)
          eligible.push_back(i);
      end
      choice = eligible[random.below(eligible.size())];
    end
    command = queue[choice];
    bus_state = BUS_RETURN;
    if (!command.write && returns.size() > 2)
      return;
    bus_state = BUS_WRITE;
    if (command.write && !entries.exists(command.tag))
      return;
    bus_state = BUS_BEAT;
    queue.delete(choice);
    command_credit_due++;
    busy = command.length;
    if (command.write) begin
      hc_write_entry entry;
      hc_write_ack ack;
      entry = entries[command.tag];
      ack = new();
      ack.tag = command.tag;
      ack.resp = 2'b00;
      if (write_errors > 0) begin
        write_errors--;
        ack.resp = 2'b10;
      end
      else
        for (int n = 0; n < entry.data.size(); n++)
          memory.write(key(command.address + n), entry.data[n], entry.strobe[n]);
      entries.delete(command.tag);
      previous_beat.delete(command.tag);
      write_credit_due++;
      acks.push_back(ack);
    end
    else begin
      bit [1:0] resp;
      resp = 2'b00;
      if (read_errors > 0) begin
        read_errors--;
        resp = 2'b10;
      end
      for (int n = 0; n <= command.length; n++) begin
        hc_return_beat beat;
        beat = new();
        beat.tag = {command.tag[9:7], 7'(command.tag[6:0] + n)};
        beat.data = memory.read(key(command.address + n));
        beat.resp = resp;
        returns.push_back(beat);
      end
    end
  endfunction
endclass

// AXI master model

class hc_master;
  int port;
  hc_burst aw_queue [$];
  hc_burst ar_queue [$];
  hc_burst w_queue [$];
  hc_burst aw_current;
  hc_burst ar_current;
  bit w_presented;
  int w_beat;
  int w_gap;
  int w_last_cycle = -1000;
  int rready_percent = 100;
  int bready_percent = 100;
  int rready_low_until;
  int bready_low_until;
  int reads_sent;
  int writes_sent;

  function new(int port);
    this.port = port;
  endfunction

  function void clear();
    aw_queue.delete();
    ar_queue.delete();
    w_queue.delete();
    aw_current = null;
    ar_current = null;
    w_presented = 0;
    w_beat = 0;
  endfunction

  function bit idle();
    return aw_queue.size() == 0 && ar_queue.size() == 0 && w_queue.size() == 0 && aw_current == null && ar_current == null;
  endfunction

  function void send(hc_burst burst);
    if (burst.write) begin
      aw_queue.push_back(burst);
      w_queue.push_back(burst);
      writes_sent++;
    end
    else begin
      ar_queue.push_back(burst);
      reads_sent++;
    end
  endfunction
endclass

// IDE engine of one port as the gate sees it, with its sub-stream counts and verdicts.
typedef class tog_rand;
typedef class tog_tlp;
typedef class tog_port_model;

class tog_engine;

  int port;
  tog_rand rnd;
  tog_port_model model;

  // counts, cleared at each bind
  logic [15:0] count [256][3];

  // verdict policy per stream ID
  bit auto_verdict [256];
  int lag_min [256];
  int lag_max [256];
  int fail_percent [256];

  // scheduled verdicts, by due cycle
  longint due_q [$];
  bit pass_q [$];
  logic [1:0] class_q [$];
  logic [7:0] sid_q [$];
  logic [15:0] seq_q [$];

  function new(int port_value, tog_rand rnd_value, tog_port_model model_value);
    port = port_value;
    rnd = rnd_value;
    model = model_value;
    for (int s = 0; s < 256; s++) begin
      for (int k = 0; k < 3; k++)
        count[s][k] = 16'd0;
      auto_verdict[s] = 1'b0;
      lag_min[s] = 400;
      lag_max[s] = 400;
      fail_percent[s] = 0;
    end
  endfunction

  function void reset_counts(logic [7:0] sid);
    for (int k = 0; k < 3; k++)
      count[sid][k] = 16'd0;
  endfunction

  function logic [15:0] take_number(logic [7:0] sid, logic [1:0] cls);
    if (cls > 2)
      return 16'd0;
    count[sid][cls] = count[sid][cls] + 16'd1;
    return count[sid][cls];
  endfunction

  function void set_policy(logic [7:0] sid, bit enable, int lag_lo, int lag_hi, int fail_chance);
    auto_verdict[sid] = enable;
    lag_min[sid] = lag_lo;
    lag_max[sid] = lag_hi;
    fail_percent[sid] = fail_chance;
  endfunction

  function void schedule(longint due, bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq);
    int i;
    i = due_q.size();
    while (i > 0 && due_q[i-1] > due)
      i--;
    due_q.insert(i, due);
    pass_q.insert(i, pass);
    class_q.insert(i, cls);
    sid_q.insert(i, sid);
    seq_q.insert(i, seq);
  endfunction

  // last beat taken at the gate
  function void on_eop(tog_tlp tlp, longint now);
    int lag;
    bit pass;
    if (!tlp.t || !auto_verdict[tlp.sid])
      return;
    lag = rnd.range(lag_min[tlp.sid], lag_max[tlp.sid]);
    pass = !rnd.chance(fail_percent[tlp.sid]);
    schedule(now + longint'(lag), pass, tlp.cls, tlp.sid, tlp.engine_seq);
  endfunction

  // next due verdict, skipping streams with a write in flight
  function bit pick(longint at, output bit pass, output logic [1:0] cls, output logic [7:0] sid,
                    output logic [15:0] seq);
    pass = 1'b0;
    cls = 2'd0;
    sid = 8'd0;
    seq = 16'd0;
    for (int i = 0; i < due_q.size() && due_q[i] <= at; i++) begin
      if (model.verdict_allowed(sid_q[i])) begin
        pass = pass_q[i];
        cls = class_q[i];
        sid = sid_q[i];
        seq = seq_q[i];
        due_q.delete(i);
        pass_q.delete(i);
        class_q.delete(i);
        sid_q.delete(i);
        seq_q.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function int pending();
    return due_q.size();
  endfunction

  function bit pending_for(logic [7:0] sid);
    foreach (sid_q[i])
      if (sid_q[i] == sid)
        return 1'b1;
    return 1'b0;
  endfunction

  function void clear();
    due_q.delete();
    pass_q.delete();
    class_q.delete();
    sid_q.delete();
    seq_q.delete();
  endfunction

endclass

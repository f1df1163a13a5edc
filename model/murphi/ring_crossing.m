-- Register access from the ring node to the core register file across ring_clk and clk

const
  -- sizes and resets per run
  TAGS : 3;
  RING_RESETS : 2;
  CORE_RESETS : 2;

  -- clk edges between two ring_clk edges, or any interleaving when TIMED is 0
  TIMED : 1;
  CORE_MIN : 9;
  CORE_MAX : 11;

  -- crossing rules as in the RTL, 0 drops a rule to show what it guards
  READY_AFTER_LOW : 1;
  READY_ECHO : 1;
  START_ECHO : 1;
  WAIT_ACK_LOW : 1;
  CROSSING_RESET : 0;

  -- START_CONFIRM makes the core start only on the second clk edge that sees the request and the
  -- echo high, as the RTL does. READY_SETTLE, not in the RTL, makes the node ignore core_ready low
  -- for that many ring cycles after it raises the request.
  START_CONFIRM : 1;
  READY_SETTLE : 0;

  -- ring cycles allowed for an ERROR answer after a core reset, and for a whole access
  ERROR_GAP : 4;
  BUSY_LIMIT : 12;

type
  tag_t : 0..TAGS;
  value_t : 0..TAGS;
  gap_t : 0..ERROR_GAP;
  node_t : enum { NODE_IDLE, NODE_WAIT, NODE_REQUEST, NODE_SEND };
  core_t : enum { CORE_IDLE, CORE_PERFORM, CORE_READ, CORE_REPLY, CORE_ACK };
  status_t : enum { STATUS_OK, STATUS_ERROR };

  -- two-flop synchronizer, moved is set when its source changes
  sync_t : record
    s1 : boolean;
    s2 : boolean;
    moved : boolean;
  end;

var
  -- clocks
  core_edges : 0..CORE_MAX;

  -- ring master
  master_open : boolean;
  master_lost : boolean;
  master_tag : tag_t;
  last_tag : tag_t;

  -- ring node
  ring_in_reset : boolean;
  ring_resets : 0..RING_RESETS;
  rx_active : boolean;
  rx_count : 0..5;
  rx_tag : tag_t;
  rx_write : boolean;
  node : node_t;
  send_count : 0..6;
  settle : 0..READY_SETTLE;
  busy_edges : 0..BUSY_LIMIT;
  request : boolean;
  held_write : boolean;
  held_data : value_t;
  response_status : status_t;
  response_data : value_t;
  ack_sync : sync_t;
  ready_sync : sync_t;
  ack_last : boolean;

  -- core register file
  core_in_reset : boolean;
  core_resets : 0..CORE_RESETS;
  request_sync : sync_t;
  echo_sync : sync_t;
  confirm : boolean;
  request_last : boolean;
  core : core_t;
  core_ready : boolean;
  ack : boolean;
  reg : value_t;
  command_write : boolean;
  command_data : value_t;
  read_data : value_t;

  -- check state
  held_write_tag : tag_t;
  held_data_tag : tag_t;
  held_partial : boolean;
  held_moved : boolean;
  command_tag : tag_t;
  command_torn : boolean;
  read_data_moved : boolean;
  response_torn : boolean;
  taken_tag : tag_t;
  performed : array [tag_t] of boolean;
  live : array [tag_t] of boolean;
  seen : array [value_t] of boolean;
  taken_gap : gap_t;
  reset_since_take : boolean;
  core_quiet : gap_t;

procedure sample(var sync : sync_t; source : boolean; late : boolean);
begin
  sync.s2 := sync.s1;
  if !late then
    sync.s1 := source;
  end;
  sync.moved := false;
end;

procedure drive_request(level : boolean);
begin
  if request != level then
    request := level;
    request_sync.moved := true;
  end;
end;

procedure drive_ack(level : boolean);
begin
  if ack != level then
    ack := level;
    ack_sync.moved := true;
  end;
end;

procedure drive_ready(level : boolean);
begin
  if core_ready != level then
    core_ready := level;
    ready_sync.moved := true;
  end;
end;

procedure set_reg(value : value_t);
begin
  reg := value;
  if node != NODE_IDLE then
    seen[value] := true;
  end;
end;

procedure deliver();
begin
  assert master_open & !master_lost & master_tag = taken_tag
    "response for a request taken before a ring reset";
  if response_status = STATUS_OK then
    if held_write then
      assert performed[taken_tag] "write reported OK but not performed";
    else
      assert !response_torn & seen[response_data] "read response with stale data";
    end;
  else
    if held_write then
      assert !live[taken_tag] "write reported ERROR but performed since the last core reset";
    end;
    if TIMED = 1 then
      assert reset_since_take | taken_gap < ERROR_GAP
        "access answered ERROR long after the core reset ended";
    end;
  end;
  master_open := false;
  undefine master_tag;
end;

procedure node_idle();
begin
  node := NODE_IDLE;
  undefine settle;
  undefine busy_edges;
  send_count := 0;
  undefine response_status;
  undefine response_data;
  undefine response_torn;
  undefine seen;
  undefine taken_gap;
  undefine reset_since_take;
end;

procedure node_answer(status : status_t);
begin
  response_status := status;
  if status = STATUS_OK then
    response_data := read_data;
    response_torn := read_data_moved;
  else
    response_data := 0;
    response_torn := false;
  end;
  drive_request(false);
  node := NODE_SEND;

  -- The response reuses the packet buffer, so the data the core sees changes here.
  held_data := response_data;
  held_data_tag := 0;
  held_moved := true;
end;

startstate "both sides idle"
begin
  core_edges := 0;

  master_open := false;
  master_lost := false;
  undefine master_tag;
  last_tag := 0;

  ring_in_reset := false;
  ring_resets := 0;
  rx_active := false;
  rx_count := 0;
  undefine rx_tag;
  undefine rx_write;
  request := false;
  held_write := false;
  held_data := 0;
  ack_sync.s1 := false;
  ack_sync.s2 := false;
  ack_sync.moved := false;
  ready_sync.s1 := true;
  ready_sync.s2 := true;
  ready_sync.moved := false;
  ack_last := false;

  core_in_reset := false;
  core_resets := 0;
  request_sync.s1 := false;
  request_sync.s2 := false;
  request_sync.moved := false;
  echo_sync.s1 := true;
  echo_sync.s2 := true;
  echo_sync.moved := false;
  confirm := false;
  request_last := false;
  core := CORE_IDLE;
  core_ready := true;
  ack := false;
  reg := 0;
  undefine command_write;
  undefine command_data;
  read_data := 0;

  held_write_tag := 0;
  held_data_tag := 0;
  held_partial := false;
  held_moved := false;
  undefine command_tag;
  undefine command_torn;
  read_data_moved := false;
  taken_tag := 0;
  for t : tag_t do
    performed[t] := false;
    live[t] := false;
  end;
  core_quiet := ERROR_GAP;
  node_idle();
end;

-- ring_clk edge, with the master's packet and the ring reset as inputs
ruleset start : boolean; write : boolean; reset : boolean; ack_late : boolean; ready_late : boolean do
  rule "ring edge"
    (TIMED = 0 | core_edges >= CORE_MIN)
    & (start | !write)
    & (!start | (!reset & !rx_active & node = NODE_IDLE & (!master_open | master_lost)))
    & (!reset | ring_in_reset | ring_resets < RING_RESETS)
    & (!ack_late | ack_sync.moved)
    & (!ready_late | ready_sync.moved)
  ==>
  var
    ack_seen : boolean;
    ready_seen : boolean;
  begin
    ack_seen := ack_sync.s2;
    ready_seen := ready_sync.s2;
    sample(ack_sync, ack, ack_late);
    sample(ready_sync, core_ready, ready_late);
    if TIMED = 1 then
      core_edges := 0;
    end;
    if !core_in_reset & core_quiet < ERROR_GAP then
      core_quiet := core_quiet + 1;
    end;

    if reset then

      -- ring reset withdraws the request and drops any packet in flight
      if !ring_in_reset then
        ring_resets := ring_resets + 1;
      end;
      ring_in_reset := true;
      drive_request(false);
      node_idle();
      rx_active := false;
      rx_count := 0;
      undefine rx_tag;
      undefine rx_write;
      if master_open then
        master_lost := true;
      end;
      if CROSSING_RESET = 1 then
        ack_sync.s1 := false;
        ack_sync.s2 := false;
        ready_sync.s1 := false;
        ready_sync.s2 := false;
        held_write := false;
        held_data := 0;
        held_write_tag := 0;
        held_data_tag := 0;
        held_partial := false;
        held_moved := true;
      end;

    else
      ring_in_reset := false;

      -- answer sequence
      if TIMED = 1 & node != NODE_IDLE then
        assert busy_edges < BUSY_LIMIT "node still busy long after it took the request";
        busy_edges := busy_edges + 1;
      end;

      switch node
      case NODE_IDLE:
        -- acknowledge changes here belong to a withdrawn request and are dropped
      case NODE_WAIT:
        if !ready_seen then
          node_answer(STATUS_ERROR);
        elsif WAIT_ACK_LOW = 0 | !ack_seen then
          drive_request(true);
          node := NODE_REQUEST;
          settle := 0;
        end;
      case NODE_REQUEST:
        if !ack_seen & ack_last then
          error "acknowledge fell while the request was up";
        end;
        if ack_seen then
          node_answer(STATUS_OK);
        elsif !ready_seen & settle = READY_SETTLE then
          node_answer(STATUS_ERROR);
        end;
        if node != NODE_REQUEST then
          undefine settle;
        elsif settle < READY_SETTLE then
          settle := settle + 1;
        end;
      case NODE_SEND:
        if send_count = 5 then
          deliver();
        end;
        if send_count = 6 then
          node_idle();
        else
          send_count := send_count + 1;
        end;
      endswitch;

      -- packet from the master
      if start then
        rx_active := true;
        rx_count := 0;
        rx_tag := last_tag % TAGS + 1;
        rx_write := write;
        last_tag := rx_tag;
        master_open := true;
        master_lost := false;
        master_tag := rx_tag;
      end;
      if rx_active then
        switch rx_count
        case 0:
          held_write := rx_write;
          held_write_tag := rx_tag;
          held_moved := true;
        case 3:
          held_data := rx_write ? rx_tag : 0;
          held_data_tag := rx_tag;
          held_partial := true;
          held_moved := true;
        case 4:
          held_partial := false;
          held_moved := true;
        case 5:
          assert node = NODE_IDLE "packet taken while the node is busy";
          node := NODE_WAIT;
          if TIMED = 1 then
            busy_edges := 0;
          end;
          taken_tag := rx_tag;
          performed[taken_tag] := false;
          live[taken_tag] := false;
          for v : value_t do
            seen[v] := (v = reg);
          end;
          taken_gap := core_in_reset ? 0 : core_quiet;
          reset_since_take := false;
          rx_active := false;
          undefine rx_tag;
          undefine rx_write;
        endswitch;
        if rx_active then
          rx_count := rx_count + 1;
        else
          rx_count := 0;
        end;
      end;
    end;

    if ready_sync.s2 != ready_seen then
      echo_sync.moved := true;
    end;
    ack_last := ack_seen;
    read_data_moved := false;
  end;
end;

-- clk edge, with the core reset as input
ruleset reset : boolean; late : boolean; echo_late : boolean do
  rule "core edge"
    (TIMED = 0 | core_edges < CORE_MAX)
    & (!late | request_sync.moved)
    & (!echo_late | echo_sync.moved)
    & (!reset | core_in_reset | core_resets < CORE_RESETS)
  ==>
  var
    request_seen : boolean;
    echo_seen : boolean;
    was_ready : boolean;
    confirmed : boolean;
  begin
    request_seen := request_sync.s2;
    echo_seen := echo_sync.s2;
    was_ready := core_ready;
    confirmed := confirm;
    if START_CONFIRM = 1 then
      confirm := request_seen & echo_seen;
    end;
    sample(request_sync, request, late);
    sample(echo_sync, ready_sync.s2, echo_late);
    if TIMED = 1 then
      core_edges := core_edges + 1;
    end;

    -- With fixed clocks only a change at the last core edge can be sampled late.
    if TIMED = 1 then
      ack_sync.moved := false;
      ready_sync.moved := false;
      read_data_moved := false;
    end;

    if reset then

      -- core reset clears the register and the access in progress
      if !core_in_reset then
        core_resets := core_resets + 1;
      end;
      core_in_reset := true;
      core := CORE_IDLE;
      drive_ready(false);
      drive_ack(false);
      set_reg(0);
      undefine command_write;
      undefine command_data;
      undefine command_tag;
      undefine command_torn;
      for t : tag_t do
        live[t] := false;
      end;
      if node != NODE_IDLE then
        reset_since_take := true;
      end;
      core_quiet := 0;

    else
      core_in_reset := false;
      switch core
      case CORE_IDLE:
        -- ready once the request and the echo are low, start only while the echo is high
        if (READY_AFTER_LOW = 0 | !request_seen) & (READY_ECHO = 0 | !echo_seen) then
          drive_ready(true);
        end;
        if was_ready & request_seen & (START_ECHO = 0 | echo_seen)
           & (START_CONFIRM = 0 | confirmed) then
          command_write := held_write;
          command_data := held_data;
          command_tag := held_write_tag;
          command_torn := held_moved | (held_write & (held_partial | held_data_tag != held_write_tag));
          core := CORE_PERFORM;
        end;
      case CORE_PERFORM:
        if request_seen & !request_last then
          error "request rose while the core was busy";
        end;
        if command_write then
          assert !command_torn "write performed with torn address or data";
          assert command_tag = taken_tag "stale write performed after a new request was taken";
          set_reg(command_data);
          performed[command_tag] := true;
          live[command_tag] := true;
        end;
        core := CORE_READ;
      case CORE_READ:
        if request_seen & !request_last then
          error "request rose while the core was busy";
        end;
        core := CORE_REPLY;
      case CORE_REPLY:
        if request_seen & !request_last then
          error "request rose while the core was busy";
        end;
        if read_data != reg then
          read_data := reg;
          read_data_moved := true;
        end;
        drive_ack(true);
        undefine command_write;
        undefine command_data;
        undefine command_tag;
        undefine command_torn;
        core := CORE_ACK;
      case CORE_ACK:
        if request_seen & !request_last then
          error "request rose while the core was acknowledging";
        end;
        if !request_seen then
          drive_ack(false);
          core := CORE_IDLE;
        end;
      endswitch;
    end;

    request_last := request_seen;
    held_moved := false;
  end;
end;


-- reachability of the cases the checks are about
cover "a write is answered OK"
  node = NODE_SEND & held_write & response_status = STATUS_OK;
cover "an access is answered ERROR"
  CORE_RESETS = 0 | (node = NODE_SEND & response_status = STATUS_ERROR);
cover "a read is answered OK after a core reset"
  CORE_RESETS = 0 | (node = NODE_SEND & !held_write & response_status = STATUS_OK & reset_since_take);
cover "a ring reset withdraws a request that the core has seen"
  RING_RESETS = 0 | (ring_in_reset & !request & request_sync.s2);
cover "a stale core_ready low is seen while the request is up"
  READY_SETTLE = 0 | CORE_RESETS = 0 | TIMED = 0
  | (node = NODE_REQUEST & !ready_sync.s2 & settle < READY_SETTLE & core_ready);
cover "the core stays not ready until its echo falls"
  READY_ECHO = 0 | CORE_RESETS = 0
  | (!core_in_reset & !core_ready & !request_sync.s2 & echo_sync.s2);
cover "the core holds a request until its echo rises"
  START_ECHO = 0 | CORE_RESETS = 0
  | (!core_in_reset & core = CORE_IDLE & core_ready & request_sync.s2 & !echo_sync.s2);

-- runs for make model, each with its constant changes and expected result
-- run ring: => No error found
-- run ring-no-confirm: START_CONFIRM=0 => write performed with torn address or data
-- run ring-one-reset: CORE_RESETS=1 => No error found
-- run ring-one-reset-no-request-low: CORE_RESETS=1 READY_AFTER_LOW=0 => No error found
-- run ring-one-reset-no-ack-wait: CORE_RESETS=1 WAIT_ACK_LOW=0 => No error found
-- run ring-one-reset-crossing-reset: CORE_RESETS=1 CROSSING_RESET=1 => No error found
-- run ring-no-echo: READY_ECHO=0 START_ECHO=0 => write reported ERROR but performed since the last core reset
-- run ring-no-ready-echo: READY_ECHO=0 => write reported ERROR but performed since the last core reset
-- run ring-no-start-echo: START_ECHO=0 => write reported ERROR but performed since the last core reset
-- run ring-error-gap-3: CORE_RESETS=1 ERROR_GAP=3 => access answered ERROR long after the core reset ended
-- run ring-busy-11: CORE_RESETS=1 BUSY_LIMIT=11 => node still busy long after it took the request
-- run ring-any-ratio: TIMED=0 => write performed with torn address or data
-- run ring-confirm-ratio-3: START_CONFIRM=1 CORE_MIN=3 CORE_MAX=4 ERROR_GAP=7 BUSY_LIMIT=20 => No error found
-- run ring-confirm-ratio-2: START_CONFIRM=1 CORE_MIN=2 CORE_MAX=3 ERROR_GAP=9 BUSY_LIMIT=25 => write performed with torn address or data
-- run ring-settle: READY_ECHO=0 START_ECHO=0 START_CONFIRM=0 READY_SETTLE=2 ERROR_GAP=3 => No error found
-- run ring-settle-ready-on-reset: READY_ECHO=0 START_ECHO=0 START_CONFIRM=0 READY_SETTLE=2 ERROR_GAP=3 READY_AFTER_LOW=0 => write performed with torn address or data

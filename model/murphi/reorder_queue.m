-- Reorder queue of one stream, one rule firing per clk cycle

const
  -- slots stand for the 256 SRAM slots, PRBS for PRB_COUNT
  SLOTS : 4;
  PRBS : 7;
  SYMBOLS : 3;

  -- return order (0 ascending, 1 natural) and faults per run
  ORDER : 0;
  SKIPS : 1;
  DUPLICATES : 1;
  RESETS : 1;

  -- queue rules, 0 drops a rule to show what it guards
  SAME_SLOT_RULE : 1;
  BYPASS_WAIT : 1;

  -- 1 writes the slot valid bits at the SRAM edge instead of the decision edge
  VALID_LAG : 0;

type
  prb_t : 0..PRBS-1;
  count_t : 0..PRBS;
  slot_t : 0..SLOTS-1;
  high_t : 0..PRBS/SLOTS;
  symbol_t : 0..SYMBOLS-1;
  fill_t : 0..2;
  action_t : enum { SOURCE_IDLE, SOURCE_SEND, SOURCE_SKIP, SOURCE_REPEAT };
  filter_t : enum { FILTER_OFF, FILTER_FIRST, FILTER_DROP };

  entry_t : record
    symbol : symbol_t;
    prb : prb_t;
  end;

var
  -- FFT and compressor, one complete PRB offered at a time
  source_valid : boolean;
  source : entry_t;
  source_symbol : symbol_t;
  source_position : count_t;
  skips_left : 0..SKIPS;
  repeats_left : 0..DUPLICATES;
  resets_left : 0..RESETS;
  frozen : boolean;

  -- bins dropped after a core reset until the symbol changes
  filter : filter_t;
  filter_symbol : symbol_t;

  -- input register
  inbox_valid : boolean;
  inbox : entry_t;

  -- symbol state
  symbol_open : boolean;
  current : symbol_t;
  next_prb : count_t;
  complete : boolean;
  closing : boolean;
  skip_below : count_t;

  -- slot table and SRAM
  slot_valid : array [slot_t] of boolean;
  slot_high : array [slot_t] of high_t;
  sram : array [slot_t] of entry_t;

  -- SRAM port registers
  mem_request : boolean;
  mem_write : boolean;
  mem_address : slot_t;
  mem_data : entry_t;

  -- SRAM output, valid only in the cycle after the read edge
  read_valid : boolean;
  read_data : entry_t;

  -- bypass buffer, entry 0 is offered to the framer
  buffer_count : fill_t;
  buffer : array [0..1] of entry_t;

  -- check state
  expected : array [symbol_t] of array [prb_t] of boolean;
  taken : array [symbol_t] of array [prb_t] of boolean;
  unread : array [slot_t] of boolean;
  last_valid : boolean;
  last : entry_t;

function order_prb(position : count_t) : prb_t;
var
  first : count_t;
begin
  if ORDER = 0 then
    return position;
  end;
  -- natural FFT order, the DC PRB completed last when N is odd
  first := PRBS / 2 + PRBS % 2;
  if position < PRBS - first then
    return first + position;
  end;
  return position - (PRBS - first);
end;

procedure push(e : entry_t);
begin
  assert buffer_count < 2 "bypass buffer overflow";
  buffer[buffer_count] := e;
  buffer_count := buffer_count + 1;
end;

procedure leave();
var
  e : entry_t;
begin
  e := buffer[0];
  assert expected[e.symbol][e.prb] "PRB left twice or was never due";
  expected[e.symbol][e.prb] := false;
  if last_valid then
    if e.symbol = last.symbol then
      assert e.prb > last.prb "PRBs of a symbol left out of order";
    else
      assert e.symbol = (last.symbol + 1) % SYMBOLS "symbols left out of order";
      for p : prb_t do
        assert !expected[last.symbol][p] "a PRB of the previous symbol never left";
      end;
    end;
  end;
  last := e;
  last_valid := true;
  if buffer_count = 2 then
    buffer[0] := buffer[1];
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

procedure next_position();
begin
  if source_position = PRBS - 1 then
    source_position := 0;
    source_symbol := (source_symbol + 1) % SYMBOLS;
    for p : prb_t do
      assert !expected[source_symbol][p] "a PRB of an earlier symbol with this number never left";
      taken[source_symbol][p] := false;
    end;
  else
    source_position := source_position + 1;
  end;
end;

procedure clear_queue();
begin
  inbox_valid := false;
  undefine inbox;
  symbol_open := false;
  undefine current;
  next_prb := 0;
  complete := false;
  closing := false;
  skip_below := 0;
  for s : slot_t do
    slot_valid[s] := false;
    undefine slot_high[s];
    undefine sram[s];
    unread[s] := false;
  end;
  mem_request := false;
  mem_write := false;
  undefine mem_address;
  undefine mem_data;
  read_valid := false;
  undefine read_data;
  buffer_count := 0;
  undefine buffer;
end;

startstate "empty queue at a symbol boundary"
begin
  source_valid := false;
  undefine source;
  source_symbol := 0;
  source_position := 0;
  skips_left := SKIPS;
  repeats_left := DUPLICATES;
  resets_left := RESETS;
  frozen := false;
  filter := FILTER_OFF;
  undefine filter_symbol;
  clear_queue();
  for s : symbol_t do
    for p : prb_t do
      expected[s][p] := false;
      taken[s][p] := false;
    end;
  end;
  last_valid := false;
  undefine last;
end;

ruleset framer_ready : boolean; reset : boolean; action : action_t do
  rule "clk"
    (!reset | (resets_left > 0 & !frozen & action = SOURCE_IDLE))
    & (action != SOURCE_SKIP | skips_left > 0)
    & (action != SOURCE_REPEAT | repeats_left > 0)
    & (action = SOURCE_IDLE | !source_valid | !inbox_valid)
  ==>
  var
    next_slot : slot_t;
    next_high : high_t;
    next_held : boolean;
    in_flight : fill_t;
    room : boolean;
    do_read : boolean;
    do_skip : boolean;
    in_slot : slot_t;
    in_high : high_t;
    same_symbol : boolean;
    duplicate : boolean;
    do_drop : boolean;
    do_bypass : boolean;
    do_write : boolean;
    start_symbol : boolean;
    start_close : boolean;
    occupant : prb_t;
    lower : prb_t;
    captured : boolean;
    capture : entry_t;
    e : entry_t;
    was_empty : boolean;
  begin
    if reset then

      -- core reset clears the queue and the PRB in the compressor
      resets_left := resets_left - 1;
      clear_queue();
      source_valid := false;
      undefine source;
      filter := FILTER_FIRST;
      undefine filter_symbol;
      for s : symbol_t do
        for p : prb_t do
          expected[s][p] := false;
          taken[s][p] := false;
        end;
      end;
      last_valid := false;
      undefine last;

    else

      was_empty := !inbox_valid;

      -- read side, on the registered slot table
      next_slot := next_prb % SLOTS;
      next_high := next_prb / SLOTS;
      next_held := false;
      if symbol_open & !complete & slot_valid[next_slot] then
        next_held := slot_high[next_slot] = next_high;
      end;
      in_flight := 0;
      if mem_request & !mem_write then
        in_flight := in_flight + 1;
      end;
      if read_valid then
        in_flight := in_flight + 1;
      end;
      room := buffer_count + in_flight < 2;
      do_read := next_held & room;
      do_skip := symbol_open & !complete & !next_held & (closing | next_prb < skip_below);

      -- input side
      do_drop := false;
      do_bypass := false;
      do_write := false;
      start_symbol := false;
      start_close := false;
      if inbox_valid then
        in_slot := inbox.prb % SLOTS;
        in_high := inbox.prb / SLOTS;
        same_symbol := symbol_open & inbox.symbol = current;
        if same_symbol then
          duplicate := complete | inbox.prb < next_prb;
          if !duplicate & slot_valid[in_slot] then
            duplicate := slot_high[in_slot] = in_high;
          end;
          if duplicate then
            do_drop := true;
          elsif inbox.prb = next_prb then
            do_bypass := room & (BYPASS_WAIT = 0 | in_flight = 0);
          elsif !slot_valid[in_slot] then
            do_write := !do_read;
          elsif SAME_SLOT_RULE = 1 then
            occupant := slot_high[in_slot] * SLOTS + in_slot;
            lower := inbox.prb < occupant ? inbox.prb : occupant;
            if skip_below < lower then
              skip_below := lower;
            end;
          end;
        elsif !symbol_open | complete then
          start_symbol := true;
        elsif !closing then
          start_close := true;
        end;
      end;

      -- symbol state
      assert (do_read ? 1 : 0) + (do_skip ? 1 : 0) + (do_bypass ? 1 : 0) <= 1
        "two PRBs enter the output path in one cycle";
      if start_symbol then
        symbol_open := true;
        current := inbox.symbol;
        next_prb := 0;
        complete := false;
        closing := false;
        skip_below := 0;
      else
        if start_close then
          closing := true;
        end;
        if do_read | do_skip | do_bypass then
          next_prb := next_prb + 1;
          if next_prb = PRBS then
            complete := true;
            closing := false;
            skip_below := 0;
          end;
        end;
      end;

      -- SRAM edge for the access in the port registers
      captured := read_valid;
      if captured then
        capture := read_data;
      end;
      read_valid := false;
      undefine read_data;
      if mem_request then
        if mem_write then
          assert !unread[mem_address] "a held PRB is overwritten";
          sram[mem_address] := mem_data;
          unread[mem_address] := true;
          if VALID_LAG = 1 then
            slot_valid[mem_address] := true;
            slot_high[mem_address] := mem_data.prb / SLOTS;
          end;
        else
          assert unread[mem_address] "a slot is read that holds no PRB";
          read_valid := true;
          read_data := sram[mem_address];
          unread[mem_address] := false;
          undefine sram[mem_address];
          if VALID_LAG = 1 then
            slot_valid[mem_address] := false;
            undefine slot_high[mem_address];
          end;
        end;
      end;

      -- slot table written at the decision edge
      if VALID_LAG = 0 then
        if do_write then
          slot_valid[in_slot] := true;
          slot_high[in_slot] := in_high;
        end;
        if do_read then
          slot_valid[next_slot] := false;
          undefine slot_high[next_slot];
        end;
      end;

      -- SRAM port registers
      mem_request := do_read | do_write;
      mem_write := do_write;
      if do_read then
        mem_address := next_slot;
        undefine mem_data;
      elsif do_write then
        mem_address := in_slot;
        mem_data := inbox;
      else
        undefine mem_address;
        undefine mem_data;
      end;

      -- framer pop, then read capture, then bypass push
      if buffer_count > 0 & framer_ready then
        leave();
      end;
      if captured then
        push(capture);
      end;
      if do_bypass then
        push(inbox);
      end;

      -- input register
      if do_drop | do_bypass | do_write then
        inbox_valid := false;
        undefine inbox;
      end;
      if source_valid & was_empty then
        e := source;
        source_valid := false;
        undefine source;
        if filter = FILTER_FIRST then
          filter := FILTER_DROP;
          filter_symbol := e.symbol;
        elsif filter = FILTER_OFF | e.symbol != filter_symbol then
          filter := FILTER_OFF;
          undefine filter_symbol;
          inbox_valid := true;
          inbox := e;
          if !taken[e.symbol][e.prb] then
            taken[e.symbol][e.prb] := true;
            expected[e.symbol][e.prb] := true;
          end;
        end;
      end;

      -- the source offers its next PRB
      switch action
      case SOURCE_SEND:
        source_valid := true;
        source.symbol := source_symbol;
        source.prb := order_prb(source_position);
        next_position();
      case SOURCE_SKIP:
        skips_left := skips_left - 1;
        next_position();
      case SOURCE_REPEAT:
        repeats_left := repeats_left - 1;
        source_valid := true;
        source.symbol := source_symbol;
        source.prb := order_prb(source_position);
      endswitch;
    end;
  end;
end;

rule "no more resets"
  !frozen
==>
begin
  frozen := true;
end;

liveness "the queue drains"
  frozen & !source_valid & source_position = 0 & !inbox_valid & buffer_count = 0
  & !read_valid & !mem_request & (!symbol_open | complete);

-- reachability of the cases the checks are about
cover "a symbol is closed by the next one"
  SKIPS = 0 | closing;
cover "a skip is pending after two PRBs met in one slot"
  SAME_SLOT_RULE = 0 | SKIPS = 0 | PRBS < SLOTS + 2 | skip_below > next_prb;
cover "a duplicate waits to be dropped"
  DUPLICATES = 0 | (inbox_valid & symbol_open & inbox.symbol = current & inbox.prb < next_prb);
cover "bins are dropped after a core reset"
  RESETS = 0 | filter = FILTER_DROP;
cover "a slot holds a PRB of the upper range"
  exists s : slot_t do slot_valid[s] & slot_high[s] > 0 end;
cover "the buffer is full while a slot waits to be read"
  buffer_count = 2 & exists s : slot_t do slot_valid[s] end;
cover "the next PRB waits behind a read in flight"
  ORDER = 1 | SKIPS = 0 | PRBS < SLOTS + 3
  | (inbox_valid & symbol_open & inbox.symbol = current & inbox.prb = next_prb
     & (read_valid | (mem_request & !mem_write)));

-- runs for make model, each with its constant changes and expected result
-- run queue-ascending: => No error found
-- run queue-ascending-6: PRBS=6 => No error found
-- run queue-natural: ORDER=1 => No error found
-- run queue-natural-5: ORDER=1 PRBS=5 => No error found
-- run queue-natural-6: ORDER=1 PRBS=6 => No error found
-- run queue-two-resets: ORDER=1 RESETS=2 => No error found
-- run queue-valid-lag: VALID_LAG=1 => No error found
-- run queue-natural-valid-lag: ORDER=1 VALID_LAG=1 => No error found
-- run queue-ascending-skip: PRBS=6 DUPLICATES=0 RESETS=0 => No error found
-- run queue-ascending-skip-no-rule: PRBS=6 DUPLICATES=0 RESETS=0 SAME_SLOT_RULE=0 => "the queue drains" violated
-- run queue-natural-skip: ORDER=1 DUPLICATES=0 RESETS=0 => No error found
-- run queue-natural-skip-no-rule: ORDER=1 DUPLICATES=0 RESETS=0 SAME_SLOT_RULE=0 => "the queue drains" violated
-- run queue-natural-6-skip-no-rule: ORDER=1 PRBS=6 DUPLICATES=0 RESETS=0 SAME_SLOT_RULE=0 => "the queue drains" violated
-- run queue-no-bypass-wait: BYPASS_WAIT=0 => PRBs of a symbol left out of order

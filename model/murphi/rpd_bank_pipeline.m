-- =============================================================================
-- rpd_bank_pipeline.m : bank read-modify-write pipeline, cycle by cycle
-- =============================================================================

-- Every rule is one clock edge. The arbiter offers one vote or a bubble in
-- each cycle, chosen freely, and every stage updates from the values that the
-- registers held before the edge. The auxiliary read and the clear are left
-- out, because they run only while the pipeline is idle. Three addresses run
-- for about twelve minutes, so the model keeps two.

const
  ADDRESSES     : 2;
  COUNT_MAX     : 3;
  WITH_W2       : true;   -- false gives the pipeline without W2 (design review R1)
  COLLIDED_READ : 0;      -- 0 old word, 1 undefined word
  HISTORY_SHIFT : 0;      -- 0 every cycle, 1 only on a write

type
  address_t : 0..ADDRESSES-1;
  half_t    : 0..1;
  count_t   : 0..COUNT_MAX;
  word_t    : array [half_t] of count_t;

  -- R0 and R1: address only
  request_t : record
    valid   : boolean;
    address : address_t;
    half    : half_t;
  end;

  -- R2: request, registered compares and captured word
  update_t : record
    valid      : boolean;
    address    : address_t;
    half       : half_t;
    forward_r3 : boolean;
    forward_w1 : boolean;
    forward_w2 : boolean;
  end;

  -- R3, W1, W2: whole written word
  write_t : record
    valid   : boolean;
    address : address_t;
    data    : word_t;
  end;

var
  r0           : request_t;
  r1           : request_t;
  r2           : update_t;
  r3           : write_t;
  w1           : write_t;
  w2           : write_t;
  read_data    : word_t;      -- A_DOUT, valid in the cycle after R0
  read_capture : word_t;      -- register at the macro pins, used in R2
  memory       : array [address_t] of word_t;
  expected     : array [address_t] of word_t;

-- Idle fields
procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.address;
  undefine request.half;
end;

procedure clear_update(var update : update_t);
begin
  update.valid := false;
  undefine update.address;
  undefine update.half;
  undefine update.forward_r3;
  undefine update.forward_w1;
  undefine update.forward_w2;
end;

procedure clear_write(var entry : write_t);
begin
  entry.valid := false;
  undefine entry.address;
  undefine entry.data;
end;

function increment(count : count_t) : count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX;
  end;
  return count + 1;
end;

function matches_request(entry_valid : boolean; entry_address : address_t;
                         request : request_t) : boolean;
begin
  return request.valid & entry_valid & entry_address = request.address;
end;

function pipeline_empty() : boolean;
begin
  return !r0.valid & !r1.valid & !r2.valid & !r3.valid;
end;

-- One clock edge
procedure clock(vote_valid : boolean; vote_address : address_t; vote_half : half_t);
var
  next_r0           : request_t;
  next_r1           : request_t;
  next_r2           : update_t;
  next_r3           : write_t;
  next_w1           : write_t;
  next_w2           : write_t;
  next_read_data    : word_t;
  next_read_capture : word_t;
  next_memory       : array [address_t] of word_t;
  base              : word_t;
begin
  -- Arbiter grant into R0
  if vote_valid then
    next_r0.valid   := true;
    next_r0.address := vote_address;
    next_r0.half    := vote_half;
    expected[vote_address][vote_half] := increment(expected[vote_address][vote_half]);
  else
    clear_request(next_r0);
  end;

  -- R0: port A read, old word or undefined when port B writes the same word
  if r0.valid then
    if r3.valid & r3.address = r0.address & COLLIDED_READ = 1 then
      undefine next_read_data;
    else
      next_read_data := memory[r0.address];
    end;
  else
    undefine next_read_data;
  end;

  -- R1: capture and compares against R2, R3 and W1
  next_r1 := r0;
  if r1.valid then
    next_read_capture    := read_data;
    next_r2.valid        := true;
    next_r2.address      := r1.address;
    next_r2.half         := r1.half;
    next_r2.forward_r3   := matches_request(r2.valid, r2.address, r1);
    next_r2.forward_w1   := matches_request(r3.valid, r3.address, r1);
    next_r2.forward_w2   := WITH_W2 & matches_request(w1.valid, w1.address, r1);
  else
    undefine next_read_capture;
    clear_update(next_r2);
  end;

  -- R2: youngest match, then saturating increment
  if r2.valid then
    if r2.forward_r3 then
      base := r3.data;
    elsif r2.forward_w1 then
      base := w1.data;
    elsif r2.forward_w2 then
      base := w2.data;
    else
      base := read_capture;
    end;
    base[r2.half]   := increment(base[r2.half]);
    next_r3.valid   := true;
    next_r3.address := r2.address;
    next_r3.data    := base;
  else
    clear_write(next_r3);
  end;

  -- R3: port B write at the end of the cycle
  next_memory := memory;
  if r3.valid then
    next_memory[r3.address] := r3.data;
  end;

  -- W1 and W2 follow R3
  if HISTORY_SHIFT = 0 | r3.valid then
    next_w1 := r3;
    next_w2 := w1;
  else
    next_w1 := w1;
    next_w2 := w2;
  end;
  if !WITH_W2 then
    clear_write(next_w2);
  end;

  r0           := next_r0;
  r1           := next_r1;
  r2           := next_r2;
  r3           := next_r3;
  w1           := next_w1;
  w2           := next_w2;
  read_data    := next_read_data;
  read_capture := next_read_capture;
  memory       := next_memory;
end;

-- Arbiter input
ruleset address : address_t; half : half_t do
  rule "vote"
    true
  ==>
  begin
    clock(true, address, half);
  end;
end;

rule "bubble"
  true
==>
begin
  clock(false, 0, 0);
end;

-- Reset state after the bank clear
startstate "cleared"
begin
  clear_request(r0);
  clear_request(r1);
  clear_update(r2);
  clear_write(r3);
  clear_write(w1);
  clear_write(w2);
  undefine read_data;
  undefine read_capture;
  for address : address_t do
    for half : half_t do
      memory[address][half]   := 0;
      expected[address][half] := 0;
    end;
  end;
end;

-- Data: every vote counted exactly once
invariant "every vote counted once"
  pipeline_empty() -> memory = expected;

-- =============================================================================
-- rpd_votes.m : partition vote messages, credits and frame end
-- =============================================================================

-- Each rule is one step of one unit, so the units run at any relative speed.
-- A link register never holds a message back, so a command that arrives at a
-- full queue, a vote that arrives at a bank the control owns, or a response
-- that the top does not wait for is an error. One partition is modelled, and
-- PARAM commands, status counters, the ring and resets during traffic are
-- left out. The lane and bank pipelines are one register each.

const
  LANES           : 2;
  BANKS           : 2;
  WORDS           : 2;
  CANDIDATES      : 2;      -- per sample
  SAMPLES         : 3;      -- per frame at most
  QUEUE_DEPTH     : 3;      -- command queue entries and top credits
  REPLAY_DEPTH    : 2;      -- per bank
  PEAKS_AWAITED   : 1;      -- peak responses the top waits for
  STALL_FREE      : LANES;  -- lanes stall below this many free replay entries
  STALL_LATE      : false;  -- true takes the stall from the previous arbiter cycle
  HOLD_NEXT_FRAME : true;   -- false lets the top send a sample before the clear

type
  lane_t      : 0..LANES-1;
  bank_t      : scalarset(BANKS);   -- banks and words are symmetric
  word_t      : scalarset(WORDS);
  candidate_t : 0..CANDIDATES-1;
  frame_t     : 0..1;
  count_t     : 0..SAMPLES*CANDIDATES+1;
  queue_t     : 0..QUEUE_DEPTH;
  queue_slot  : 0..QUEUE_DEPTH-1;
  replay_t    : 0..REPLAY_DEPTH;
  replay_slot : 0..REPLAY_DEPTH-1;
  peak_t      : 0..PEAKS_AWAITED;

  opcode_t    : enum { OP_SAMPLE, OP_FRAME_END, OP_READBACK, OP_CLEAR };
  response_t  : enum { RESPONSE_PEAK, RESPONSE_COUNT, RESPONSE_DONE };

  -- Candidate: bank and word, or no vote when the height is out of range
  target_t : record
    in_range : boolean;
    bank     : bank_t;
    word     : word_t;
  end;

  command_t : record
    opcode     : opcode_t;
    frame      : frame_t;                         -- sample
    candidates : array [candidate_t] of target_t; -- sample
    bank       : bank_t;                          -- readback
    word       : word_t;                          -- readback
  end;

  vote_t : record
    valid : boolean;
    bank  : bank_t;
    word  : word_t;
    frame : frame_t;
  end;

  top_phase_t     : enum { TOP_WAIT_RESET, TOP_FRAME, TOP_WAIT_PEAK, TOP_READBACK,
                           TOP_WAIT_COUNT, TOP_CLEAR, TOP_WAIT_DONE };
  control_phase_t : enum { CONTROL_RESET_CLEAR, CONTROL_RESET_DONE, CONTROL_RESET_CREDITS,
                           CONTROL_IDLE, CONTROL_DRAIN, CONTROL_PEAK, CONTROL_COUNT,
                           CONTROL_CLEAR };

var
  -- Top: broadcast register, credit counter and frame sequence
  top_phase         : top_phase_t;
  top_frame         : frame_t;
  top_credits       : queue_t;
  top_samples       : 0..SAMPLES;
  top_peaks         : peak_t;
  top_early_sample  : boolean;
  top_sample        : command_t;
  top_picked        : 0..CANDIDATES;
  top_read_bank     : bank_t;
  top_read_word     : word_t;
  expected          : array [bank_t] of array [word_t] of count_t;
  expected_next     : array [bank_t] of array [word_t] of count_t;

  -- Links between the levels
  command_link      : array [queue_slot] of command_t;
  command_link_used : queue_t;
  credits_returning : queue_t;
  response_valid    : boolean;
  response_kind     : response_t;
  response_count    : count_t;

  -- Command queue
  queue             : array [queue_slot] of command_t;
  queue_used        : queue_t;

  -- Lanes: sample being split and the votes of one lane cycle
  lane_sample_valid : boolean;
  lane_sample       : command_t;
  lane_next         : 0..CANDIDATES;
  lane_votes_valid  : boolean;
  lane_votes        : array [lane_t] of vote_t;

  -- Arbiter replay queues and bank pipelines
  replay            : array [bank_t] of array [replay_slot] of vote_t;
  replay_used       : array [bank_t] of replay_t;
  stall_register    : boolean;
  bank_pipeline     : array [bank_t] of vote_t;
  counters          : array [bank_t] of array [word_t] of count_t;

  -- Control
  control_phase     : control_phase_t;
  control_frame     : frame_t;
  control_scanned   : boolean;
  control_read_bank : bank_t;
  control_read_word : word_t;

-- Idle fields
procedure clear_vote(var vote : vote_t);
begin
  vote.valid := false;
  undefine vote.bank;
  undefine vote.word;
  undefine vote.frame;
end;

procedure clear_command(var command : command_t);
begin
  undefine command;
end;

procedure clear_response();
begin
  response_valid := false;
  undefine response_kind;
  undefine response_count;
end;

procedure clear_counts(var counts : array [bank_t] of array [word_t] of count_t);
begin
  for bank : bank_t do
    for word : word_t do
      counts[bank][word] := 0;
    end;
  end;
end;

-- Channels
procedure send_command(command : command_t);
begin
  assert top_credits > 0 "command sent without a credit";
  assert command_link_used < QUEUE_DEPTH "command link overrun";
  top_credits := top_credits - 1;
  command_link[command_link_used] := command;
  command_link_used := command_link_used + 1;
end;

procedure return_credit();
begin
  assert credits_returning < QUEUE_DEPTH "more credits than queue entries";
  credits_returning := credits_returning + 1;
end;

procedure pop_queue();
begin
  for i : queue_slot do
    if i + 1 < queue_used then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_used := queue_used - 1;
  clear_command(queue[queue_used]);
  return_credit();
end;

procedure send_response(kind : response_t; count : count_t);
begin
  response_valid := true;
  response_kind  := kind;
  if kind = RESPONSE_COUNT then
    response_count := count;
  end;
end;

function lanes_idle() : boolean;
begin
  return !lane_sample_valid & !lane_votes_valid;
end;

function votes_drained() : boolean;
begin
  for bank : bank_t do
    if replay_used[bank] > 0 | bank_pipeline[bank].valid then
      return false;
    end;
  end;
  return lanes_idle();
end;

function replay_stall() : boolean;
begin
  for bank : bank_t do
    if REPLAY_DEPTH - replay_used[bank] < STALL_FREE then
      return true;
    end;
  end;
  return false;
end;

function lanes_stall() : boolean;
begin
  if STALL_LATE then
    return stall_register;
  end;
  return replay_stall();
end;

function sample_votes(command : command_t; first : candidate_t;
                      bank : bank_t; word : word_t; frame : frame_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  if command.opcode = OP_SAMPLE then
    if command.frame = frame then
      for candidate : candidate_t do
        if candidate >= first then
          if command.candidates[candidate].in_range then
            if command.candidates[candidate].bank = bank
               & command.candidates[candidate].word = word then
              total := total + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return total;
end;

function matches(vote : vote_t; bank : bank_t; word : word_t; frame : frame_t) : boolean;
begin
  return vote.valid & vote.bank = bank & vote.word = word & vote.frame = frame;
end;

-- Votes of one counter not yet written, wherever they are
function pending_votes(bank : bank_t; word : word_t; frame : frame_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for i : queue_slot do
    if i < command_link_used then
      total := total + sample_votes(command_link[i], 0, bank, word, frame);
    end;
    if i < queue_used then
      total := total + sample_votes(queue[i], 0, bank, word, frame);
    end;
  end;
  if lane_sample_valid then
    total := total + sample_votes(lane_sample, lane_next, bank, word, frame);
  end;
  if lane_votes_valid then
    for lane : lane_t do
      if matches(lane_votes[lane], bank, word, frame) then
        total := total + 1;
      end;
    end;
  end;
  for queue_bank : bank_t do
    for i : replay_slot do
      if i < replay_used[queue_bank] then
        if matches(replay[queue_bank][i], bank, word, frame) then
          total := total + 1;
        end;
      end;
    end;
  end;
  if matches(bank_pipeline[bank], bank, word, frame) then
    total := total + 1;
  end;
  return total;
end;

function partition_ready() : boolean;
begin
  return control_phase != CONTROL_RESET_CLEAR & control_phase != CONTROL_RESET_DONE
         & control_phase != CONTROL_RESET_CREDITS;
end;

-- ---------------------------------------------------------------------------
-- Top
-- ---------------------------------------------------------------------------

-- A sample's candidates are chosen one at a time, then the sample is sent.
function top_picking() : boolean;
begin
  return (top_phase = TOP_FRAME & top_samples < SAMPLES
          | (!HOLD_NEXT_FRAME & top_phase = TOP_WAIT_PEAK & !top_early_sample))
         & top_picked < CANDIDATES;
end;

ruleset bank : bank_t; word : word_t do
  rule "top picks a candidate with a vote"
    top_picking()
  ==>
  begin
    top_sample.candidates[top_picked].in_range := true;
    top_sample.candidates[top_picked].bank     := bank;
    top_sample.candidates[top_picked].word     := word;
    top_picked := top_picked + 1;
  end;
end;

rule "top picks a candidate out of range"
  top_picking()
==>
begin
  top_sample.candidates[top_picked].in_range := false;
  top_picked := top_picked + 1;
end;

rule "top sends a sample"
  top_phase = TOP_FRAME & top_picked = CANDIDATES & top_credits > 0
==>
begin
  top_sample.opcode := OP_SAMPLE;
  top_sample.frame  := top_frame;
  for candidate : candidate_t do
    if top_sample.candidates[candidate].in_range then
      expected[top_sample.candidates[candidate].bank][top_sample.candidates[candidate].word]
        := expected[top_sample.candidates[candidate].bank][top_sample.candidates[candidate].word] + 1;
    end;
  end;
  send_command(top_sample);
  clear_command(top_sample);
  top_picked  := 0;
  top_samples := top_samples + 1;
end;

-- Design review R3: a sample of the next frame sent before the clear
rule "top sends a sample of the next frame early"
  !HOLD_NEXT_FRAME & top_phase = TOP_WAIT_PEAK & top_picked = CANDIDATES & top_credits > 0
==>
begin
  top_sample.opcode := OP_SAMPLE;
  top_sample.frame  := 1 - top_frame;
  for candidate : candidate_t do
    if top_sample.candidates[candidate].in_range then
      expected_next[top_sample.candidates[candidate].bank][top_sample.candidates[candidate].word]
        := expected_next[top_sample.candidates[candidate].bank][top_sample.candidates[candidate].word] + 1;
    end;
  end;
  send_command(top_sample);
  clear_command(top_sample);
  top_picked       := 0;
  top_early_sample := true;
end;

rule "top sends the frame end"
  top_phase = TOP_FRAME & top_picked = 0 & top_credits > 0
==>
var
  command : command_t;
begin
  clear_command(command);
  command.opcode := OP_FRAME_END;
  send_command(command);
  top_phase := TOP_WAIT_PEAK;
  top_peaks := 0;
end;

ruleset bank : bank_t; word : word_t do
  rule "top sends a readback"
    top_phase = TOP_READBACK & top_credits > 0
  ==>
  var
    command : command_t;
  begin
    clear_command(command);
    command.opcode := OP_READBACK;
    command.bank   := bank;
    command.word   := word;
    send_command(command);
    top_read_bank := bank;
    top_read_word := word;
    top_phase     := TOP_WAIT_COUNT;
  end;
end;

rule "top sends the clear"
  top_phase = TOP_CLEAR & top_credits > 0
==>
var
  command : command_t;
begin
  clear_command(command);
  command.opcode := OP_CLEAR;
  send_command(command);
  top_phase := TOP_WAIT_DONE;
end;

rule "top takes a credit"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  top_credits       := top_credits + 1;
end;

-- The top accepts a response in every cycle, in any phase.
rule "top takes a response"
  response_valid
==>
begin
  switch top_phase
  case TOP_WAIT_RESET:
    if response_kind != RESPONSE_DONE then
      error "unexpected response while waiting for the reset clear";
    end;
    top_phase := TOP_FRAME;
  case TOP_WAIT_PEAK:
    if response_kind != RESPONSE_PEAK then
      error "unexpected response while waiting for the peak";
    end;
    top_peaks := top_peaks + 1;
    if top_peaks = PEAKS_AWAITED then
      undefine top_peaks;
      top_phase := TOP_READBACK;
    end;
  case TOP_WAIT_COUNT:
    if response_kind != RESPONSE_COUNT then
      error "unexpected response while waiting for a count";
    end;
    assert response_count = expected[top_read_bank][top_read_word]
      "readback differs from the votes sent";
    undefine top_read_bank;
    undefine top_read_word;
    top_phase := TOP_CLEAR;
  case TOP_WAIT_DONE:
    if response_kind != RESPONSE_DONE then
      error "unexpected response while waiting for the clear";
    end;
    top_phase        := TOP_FRAME;
    top_frame        := 1 - top_frame;
    top_samples      := 0;
    if top_early_sample then
      top_samples := 1;
    end;
    top_early_sample := false;
    expected := expected_next;
    clear_counts(expected_next);
  else
    error "response while the top sends commands";
  end;
  clear_response();
end;

-- ---------------------------------------------------------------------------
-- Partition: input register, command queue and lanes
-- ---------------------------------------------------------------------------

-- The input register writes into the queue whether or not it has room.
rule "command reaches the queue"
  command_link_used > 0
==>
begin
  if queue_used = QUEUE_DEPTH then
    error "command queue overflow";
  end;
  queue[queue_used] := command_link[0];
  queue_used := queue_used + 1;
  for i : queue_slot do
    if i + 1 < command_link_used then
      command_link[i] := command_link[i + 1];
    end;
  end;
  command_link_used := command_link_used - 1;
  clear_command(command_link[command_link_used]);
end;

-- Commands leave the queue in order, and only while the control is idle.
rule "queue issues a sample to the lanes"
  queue_used > 0 & queue[0].opcode = OP_SAMPLE & control_phase = CONTROL_IDLE
  & !lane_sample_valid
==>
begin
  lane_sample_valid := true;
  lane_sample       := queue[0];
  lane_next         := 0;
  pop_queue();
end;

rule "queue issues a command to the control"
  queue_used > 0 & queue[0].opcode != OP_SAMPLE & control_phase = CONTROL_IDLE
==>
begin
  switch queue[0].opcode
  case OP_FRAME_END:
    if control_scanned then
      error "frame end for a frame already scanned";
    end;
    control_phase := CONTROL_DRAIN;
  case OP_READBACK:
    if !control_scanned then
      error "readback before the frame end";
    end;
    control_phase     := CONTROL_COUNT;
    control_read_bank := queue[0].bank;
    control_read_word := queue[0].word;
  case OP_CLEAR:
    if !control_scanned then
      error "clear before the frame end";
    end;
    control_phase := CONTROL_CLEAR;
  end;
  pop_queue();
end;

-- Lane k takes candidate cycle * LANES + k
rule "lanes compute one cycle of votes"
  lane_sample_valid & !lane_votes_valid
==>
begin
  for lane : lane_t do
    clear_vote(lane_votes[lane]);
    if lane_next + lane < CANDIDATES then
      if lane_sample.candidates[lane_next + lane].in_range then
        lane_votes[lane].valid := true;
        lane_votes[lane].bank  := lane_sample.candidates[lane_next + lane].bank;
        lane_votes[lane].word  := lane_sample.candidates[lane_next + lane].word;
        lane_votes[lane].frame := lane_sample.frame;
      end;
    end;
  end;
  lane_votes_valid := true;
  if lane_next + LANES >= CANDIDATES then
    lane_sample_valid := false;
    clear_command(lane_sample);
    undefine lane_next;
  else
    lane_next := lane_next + LANES;
  end;
end;

-- ---------------------------------------------------------------------------
-- Partition: arbiter and banks
-- ---------------------------------------------------------------------------

-- One arbiter cycle: replay heads first, then the lanes unless they stall.
-- The guard on the bank pipelines lets a bank take one vote per cycle.
rule "arbiter grants"
  (exists bank : bank_t do replay_used[bank] > 0 endexists
   | (lane_votes_valid & !lanes_stall()))
  & (forall bank : bank_t do !bank_pipeline[bank].valid endforall)
==>
var
  granted : array [bank_t] of boolean;
  stall   : boolean;
  bank    : bank_t;
begin
  stall := lanes_stall();
  if STALL_LATE then
    stall_register := replay_stall();
  end;

  -- Replay heads
  for b : bank_t do
    granted[b] := false;
    if replay_used[b] > 0 then
      bank_pipeline[b] := replay[b][0];
      for i : replay_slot do
        if i + 1 < replay_used[b] then
          replay[b][i] := replay[b][i + 1];
        end;
      end;
      replay_used[b] := replay_used[b] - 1;
      clear_vote(replay[b][replay_used[b]]);
      granted[b] := true;
    end;
  end;

  -- Lane votes, lowest lane first, losers to the replay queue
  if lane_votes_valid & !stall then
    for lane : lane_t do
      if lane_votes[lane].valid then
        bank := lane_votes[lane].bank;
        if !granted[bank] then
          bank_pipeline[bank] := lane_votes[lane];
          granted[bank] := true;
        else
          if replay_used[bank] = REPLAY_DEPTH then
            error "replay queue overflow";
          end;
          replay[bank][replay_used[bank]] := lane_votes[lane];
          replay_used[bank] := replay_used[bank] + 1;
        end;
      end;
      clear_vote(lane_votes[lane]);
    end;
    lane_votes_valid := false;
  end;
end;

rule "arbiter idle cycle refreshes the late stall"
  STALL_LATE & stall_register != replay_stall()
==>
begin
  stall_register := replay_stall();
end;

ruleset bank : bank_t do
  rule "bank writes a vote"
    bank_pipeline[bank].valid
  ==>
  begin
    if control_phase != CONTROL_IDLE & control_phase != CONTROL_DRAIN then
      error "vote reaches a bank that the control is scanning or clearing";
    end;
    if bank_pipeline[bank].frame != control_frame | control_scanned then
      error "vote of the next frame counted in the current frame";
    end;
    counters[bank][bank_pipeline[bank].word] := counters[bank][bank_pipeline[bank].word] + 1;
    clear_vote(bank_pipeline[bank]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Partition: control
-- ---------------------------------------------------------------------------

rule "control clears the banks after reset"
  control_phase = CONTROL_RESET_CLEAR
==>
begin
  clear_counts(counters);
  control_phase := CONTROL_RESET_DONE;
end;

rule "control reports the reset clear"
  control_phase = CONTROL_RESET_DONE & !response_valid
==>
begin
  send_response(RESPONSE_DONE, 0);
  control_phase := CONTROL_RESET_CREDITS;
end;

rule "control returns the queue credits"
  control_phase = CONTROL_RESET_CREDITS
==>
begin
  for i : queue_slot do
    return_credit();
  end;
  control_phase := CONTROL_IDLE;
end;

-- Frame end: every earlier vote written, then the scan
rule "control scans after the drain"
  control_phase = CONTROL_DRAIN & votes_drained()
==>
begin
  for bank : bank_t do
    for word : word_t do
      assert counters[bank][word] = expected[bank][word]
        "frame end before every vote of the frame is counted";
    end;
  end;
  control_scanned := true;
  control_phase   := CONTROL_PEAK;
end;

-- One peak response, the partition's strongest bin
rule "control sends the peak"
  control_phase = CONTROL_PEAK & !response_valid
==>
begin
  send_response(RESPONSE_PEAK, 0);
  control_phase := CONTROL_IDLE;
end;

rule "control sends a count"
  control_phase = CONTROL_COUNT & !response_valid
==>
begin
  send_response(RESPONSE_COUNT, counters[control_read_bank][control_read_word]);
  undefine control_read_bank;
  undefine control_read_word;
  control_phase := CONTROL_IDLE;
end;

rule "control clears the banks"
  control_phase = CONTROL_CLEAR & !response_valid
==>
begin
  clear_counts(counters);
  send_response(RESPONSE_DONE, 0);
  control_scanned := false;
  control_frame   := 1 - control_frame;
  control_phase   := CONTROL_IDLE;
end;

-- ---------------------------------------------------------------------------
-- Release of rst_n
-- ---------------------------------------------------------------------------

startstate "reset released"
begin
  top_phase        := TOP_WAIT_RESET;
  top_frame        := 0;
  top_credits      := 0;
  top_samples      := 0;
  undefine top_peaks;
  top_early_sample := false;
  clear_command(top_sample);
  top_picked       := 0;
  undefine top_read_bank;
  undefine top_read_word;
  clear_counts(expected);
  clear_counts(expected_next);

  for i : queue_slot do
    clear_command(command_link[i]);
    clear_command(queue[i]);
  end;
  command_link_used := 0;
  credits_returning := 0;
  clear_response();
  queue_used := 0;

  lane_sample_valid := false;
  clear_command(lane_sample);
  undefine lane_next;
  lane_votes_valid := false;
  for lane : lane_t do
    clear_vote(lane_votes[lane]);
  end;

  -- SRAM contents are unknown until the reset clear
  for bank : bank_t do
    for i : replay_slot do
      clear_vote(replay[bank][i]);
    end;
    replay_used[bank] := 0;
    clear_vote(bank_pipeline[bank]);
    for word : word_t do
      undefine counters[bank][word];
    end;
  end;

  stall_register := false;
  if !STALL_LATE then
    undefine stall_register;
  end;

  control_phase   := CONTROL_RESET_CLEAR;
  control_frame   := 0;
  control_scanned := false;
  undefine control_read_bank;
  undefine control_read_word;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Ownership: every vote sent is held in one place or counted once
invariant "every vote is held once or counted once"
  (partition_ready() & top_frame = control_frame)
  -> forall bank : bank_t do forall word : word_t do
       expected[bank][word] = counters[bank][word] + pending_votes(bank, word, control_frame)
     endforall endforall;

-- Credits: free queue entries, commands in flight and credits add up
invariant "credits match the free queue entries"
  partition_ready()
  -> top_credits + credits_returning + command_link_used + queue_used = QUEUE_DEPTH;

-- Deadlock freedom: a frame can always complete
liveness "a frame always completes"
  top_phase = TOP_WAIT_DONE;

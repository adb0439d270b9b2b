-- ------------------------------------------------------------------------------
-- amo_lock_pipeline.m
-- Cycle model of the lock pipeline
-- ------------------------------------------------------------------------------

-- Each edge rule is one clock edge of the lock unit. Two banks hold three
-- slots: bank 0 has one set and bank 1 has two. Lines 0 and 2 share slot 0,
-- line 1 has slot 1 and line 3 has slot 2, and a two-line request takes line L
-- and line L+1 mod 4. Tags are the line numbers. A lookup that reads the banks
-- never follows another in the next cycle, because only a header with a beat
-- after it reads them. A reset clears every
-- register, so a reset in mid-traffic is a start from arbitrary RAM contents.
--
-- Left out: lookups during the table clear (the link is down then), cancelled
-- lookups (they read their banks like a refused lookup and change nothing
-- else), a flip of an entry written for a live holder, more than one corrupt
-- entry at a time, and the event counters. A release queue holds two entries
-- instead of four, to keep the check within the time limit of make model.

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  CONTEXTS    : 3;
  LINES       : 4;
  SLOTS       : 3;
  BANKS       : 2;
  SETS        : 2;
  QUEUE_DEPTH : 2;

-- ------------------------------------------------------------------------------
-- Mechanisms (false removes one)
-- ------------------------------------------------------------------------------

  LOOKUP_SPACING        : true;
  IN_FLIGHT_COMPARE     : true;
  BUSY_REFUSAL          : true;
  SETWRITE_OVER_RELEASE : true;
  SCRUB_CANCEL          : true;
  SCRUB_HOLDER_CHECK    : true;
  RELEASE_OVER_SCRUB    : true;
  RELEASE_COMPARE       : true;
  READ_CYCLE_COMPARE    : true;
  LIVE_ONLY_COMPARE     : true;
  SETWRITE_CANCEL       : true;
  CANCELLED_SILENT      : true;

-- The context unit sees a grant only once the decision is registered, so a
-- holder's release is offered at the edge after its decision and accepted one
-- edge later at the earliest. False lets it be accepted at the decision edge.
  LATE_OWN_RELEASE      : true;

-- True refuses every lookup of a bank whose set-write waits, as the design did
-- before lookups were spaced, instead of those of its slot only.
  BUSY_ON_BANK          : false;

type
  context_t : scalarset(CONTEXTS);
  line_t    : 0..LINES-1;
  slot_t    : 0..SLOTS-1;
  bank_t    : 0..BANKS-1;
  set_t     : 0..SETS-1;
  way_t     : 0..1;
  count_t   : 0..QUEUE_DEPTH;
  index_t   : 0..QUEUE_DEPTH-1;

  kind_t    : enum { EMPTY, HELD, CORRUPT };

  entry_t   : record
                kind : kind_t;
                line : line_t;
              end;

  -- owned is not a register. It records a live holder in the read cycle, for
  -- the check of free slots.
  lookup_t  : record
                valid    : boolean;
                context  : context_t;
                two      : boolean;
                line     : line_t;
                data     : array [way_t] of entry_t;
                released : array [way_t] of boolean;
                owned    : array [way_t] of boolean;
              end;

  -- fresh marks the first cycle of a set-write.
  write_t   : record
                valid : boolean;
                fresh : boolean;
                slot  : slot_t;
                line  : line_t;
              end;

  target_t  : record
                valid : boolean;
                slot  : slot_t;
              end;

  -- taken is not a register. It records that a later grant took the slot.
  queue_t   : record
                count : count_t;
                slot  : array [index_t] of slot_t;
                live  : array [index_t] of boolean;
                taken : array [index_t] of boolean;
              end;

  -- GRANTED lasts from the decision edge to the next one.
  phase_t   : enum { IDLE, WAITING, GRANTED, OWNING };

  owner_t   : record
                valid   : boolean;
                context : context_t;
                line    : line_t;
                written : boolean;
              end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  memory       : array [slot_t] of entry_t;
  clear_set    : 0..SETS;
  stage1       : lookup_t;
  stage2       : lookup_t;
  set_write    : array [bank_t] of write_t;
  written_last : array [bank_t] of target_t;
  release      : array [bank_t] of queue_t;
  scrub        : array [bank_t] of target_t;
  candidate    : target_t;
  held         : array [context_t] of array [way_t] of target_t;
  phase        : array [context_t] of phase_t;
  request_line : array [context_t] of line_t;
  request_two  : array [context_t] of boolean;
  owner        : array [slot_t] of owner_t;

-- ------------------------------------------------------------------------------
-- Hash
-- ------------------------------------------------------------------------------

function slot_of(line : line_t) : slot_t;
begin
  if line = 0 | line = 2 then
    return 0;
  elsif line = 1 then
    return 1;
  else
    return 2;
  endif;
end;

function bank_of(slot : slot_t) : bank_t;
begin
  if slot = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function set_of(slot : slot_t) : set_t;
begin
  if slot = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function way_line(line : line_t; way : way_t) : line_t;
begin
  if way = 0 then
    return line;
  else
    return (line + 1) % LINES;
  endif;
end;

-- ------------------------------------------------------------------------------
-- Table functions
-- ------------------------------------------------------------------------------

function clear_done() : boolean;
begin
  return clear_set = SETS;
end;

function held_by_any(slot : slot_t) : boolean;
begin
  return exists context : context_t do
           exists way : way_t do
             held[context][way].valid & held[context][way].slot = slot
           endexists
         endexists;
end;

function held_by(context : context_t; slot : slot_t) : boolean;
begin
  return exists way : way_t do
           held[context][way].valid & held[context][way].slot = slot
         endexists;
end;

function holding(context : context_t) : boolean;
begin
  return phase[context] = GRANTED | phase[context] = OWNING;
end;

-- A context waiting for its decision has only its request lines.
function release_room(context : context_t) : boolean;
begin
  if phase[context] = WAITING then
    return forall way : way_t do
             (way = 0 | request_two[context]) ->
               release[bank_of(slot_of(way_line(request_line[context], way)))].count
                 < QUEUE_DEPTH
           endforall;
  else
    return forall way : way_t do
             held[context][way].valid ->
               release[bank_of(held[context][way].slot)].count < QUEUE_DEPTH
           endforall;
  endif;
end;

-- Live entries only, unless that rule is removed
function release_queued(slot : slot_t) : boolean;
begin
  return exists i : index_t do
           i < release[bank_of(slot)].count
           & release[bank_of(slot)].slot[i] = slot
           & (release[bank_of(slot)].live[i] | !LIVE_ONLY_COMPARE)
         endexists;
end;

function live_queued(slot : slot_t) : boolean;
begin
  return exists i : index_t do
           i < release[bank_of(slot)].count
           & release[bank_of(slot)].slot[i] = slot
           & release[bank_of(slot)].live[i]
         endexists;
end;

function cancelled_queued(slot : slot_t) : boolean;
begin
  return exists i : index_t do
           i < release[bank_of(slot)].count
           & release[bank_of(slot)].slot[i] = slot
           & !release[bank_of(slot)].live[i]
         endexists;
end;

function cancelled_in(bank : bank_t) : boolean;
begin
  return exists i : index_t do
           i < release[bank].count & !release[bank].live[i]
         endexists;
end;

procedure clear_lookup(var stage : lookup_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_target(var target : target_t);
begin
  undefine target;
  target.valid := false;
end;

procedure empty_entry(var entry : entry_t);
begin
  undefine entry;
  entry.kind := EMPTY;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

-- The lock RAM keeps whatever it held before the reset.
ruleset start0 : 0..3 do
ruleset start1 : 0..2 do
ruleset start2 : 0..2 do
startstate "reset"
begin
  for slot : slot_t do
    empty_entry(memory[slot]);
  endfor;
  if start0 = 1 then
    memory[0].kind := CORRUPT;
  elsif start0 >= 2 then
    memory[0].kind := HELD;
    memory[0].line := (start0 = 2) ? 0 : 2;
  endif;
  if start1 = 1 then
    memory[1].kind := CORRUPT;
  elsif start1 = 2 then
    memory[1].kind := HELD;
    memory[1].line := 1;
  endif;
  if start2 = 1 then
    memory[2].kind := CORRUPT;
  elsif start2 = 2 then
    memory[2].kind := HELD;
    memory[2].line := 3;
  endif;

  clear_set := 0;
  clear_lookup(stage1);
  clear_lookup(stage2);

  for bank : bank_t do
    undefine set_write[bank];
    set_write[bank].valid := false;
    clear_target(written_last[bank]);
    undefine release[bank];
    release[bank].count := 0;
    clear_target(scrub[bank]);
  endfor;
  clear_target(candidate);

  for context : context_t do
    for way : way_t do
      clear_target(held[context][way]);
    endfor;
    phase[context] := IDLE;
    undefine request_line[context];
    undefine request_two[context];
  endfor;

  for slot : slot_t do
    undefine owner[slot];
    owner[slot].valid := false;
  endfor;
end;
endruleset;
endruleset;
endruleset;

-- ------------------------------------------------------------------------------
-- Clock edge
-- ------------------------------------------------------------------------------

-- Inputs of one cycle: a lookup (context, line, one or two lines) and a
-- release.
procedure edge(lookup_on       : boolean;
               lookup_context  : context_t;
               lookup_line     : line_t;
               lookup_two      : boolean;
               release_on      : boolean;
               release_context : context_t);
var
  clearing       : boolean;
  lookup_bank    : array [bank_t] of boolean;
  setwrite_was   : array [bank_t] of boolean;
  setwrite_go    : array [bank_t] of boolean;
  release_go     : array [bank_t] of boolean;
  scrub_go       : array [bank_t] of boolean;
  scrub_turn     : array [bank_t] of boolean;
  grant          : boolean;
  refuse         : boolean;
  all_free       : boolean;
  released       : boolean;
  other_refusal  : boolean;
  over_queued    : boolean;
  over_written   : boolean;
  bad            : array [way_t] of boolean;
  line           : line_t;
  slot           : slot_t;
  bank           : bank_t;
  next_stage1    : lookup_t;
  found          : array [way_t] of boolean;
  owned_now      : array [way_t] of boolean;
  next_scrub     : array [bank_t] of target_t;
  next_candidate : target_t;
  head           : slot_t;
begin

  for context : context_t do
    if phase[context] = GRANTED then
      phase[context] := OWNING;
    endif;
  endfor;

  -- Bank arbitration: clear > lookup > set-write > release > scrub
  -- Scrubs go one at a time, lowest bank first, so each one is counted.
  clearing := !clear_done();
  for b : bank_t do
    setwrite_was[b] := set_write[b].valid;
    lookup_bank[b] := false;
    if lookup_on & !clearing then
      for way : way_t do
        if (way = 0 | lookup_two)
           & bank_of(slot_of(way_line(lookup_line, way))) = b then
          lookup_bank[b] := true;
        endif;
      endfor;
    endif;
    scrub_turn[b] := scrub[b].valid
                     & forall lower : bank_t do lower < b -> !scrub[lower].valid endforall;
    release_go[b]  := release[b].count > 0 & !clearing & !lookup_bank[b]
                      & (!SETWRITE_OVER_RELEASE | !set_write[b].valid)
                      & (RELEASE_OVER_SCRUB | !(scrub_turn[b] & !set_write[b].valid));
    setwrite_go[b] := set_write[b].valid & !clearing & !lookup_bank[b]
                      & (SETWRITE_OVER_RELEASE | !release_go[b]);
    scrub_go[b]    := scrub_turn[b] & !clearing & !lookup_bank[b]
                      & !set_write[b].valid & !release_go[b]
                      & (!RELEASE_OVER_SCRUB | release[b].count = 0);
    if set_write[b].valid & lookup_bank[b] then
      cover "set-write slips behind a lookup" true;
    endif;
  endfor;

  -- Check-and-set
  -- Only registers feed the decision: the entries and release flags of stage
  -- 2, the set-write registers and the written record.
  grant := false;
  all_free := true;
  over_queued := false;
  over_written := false;
  bad[0] := false;
  bad[1] := false;
  if stage2.valid then
    refuse := false;
    for way : way_t do
      if way = 0 | stage2.two then
        line := way_line(stage2.line, way);
        slot := slot_of(line);
        bank := bank_of(slot);

        if READ_CYCLE_COMPARE then
          released := stage2.released[way];
        else
          released := RELEASE_COMPARE & release_queued(slot);
        endif;

        other_refusal := (IN_FLIGHT_COMPARE
                          & written_last[bank].valid & written_last[bank].slot = slot)
                         | (BUSY_REFUSAL & set_write[bank].valid
                            & (BUSY_ON_BANK | set_write[bank].slot = slot));

        if stage2.data[way].kind = CORRUPT then
          cover "parity refuses over a queued release" released;
          bad[way] := true;
          refuse := true;
        elsif stage2.data[way].kind = HELD then
          if released then
            over_queued  := over_queued | live_queued(slot);
            over_written := over_written | !live_queued(slot);
          else
            -- A live entry that the read cycle missed came in at edge 2.
            cover "release accepted at edge 2 refuses"
              live_queued(slot) & !other_refusal;
            cover "release accepted at edge 3 refuses"
              release_on & held_by(release_context, slot) & !other_refusal;
            cover "cancelled release refuses" cancelled_queued(slot);
            refuse := true;
          endif;
        endif;
        if IN_FLIGHT_COMPARE
           & written_last[bank].valid & written_last[bank].slot = slot then
          cover "in-flight compare refuses" stage2.data[way].kind = EMPTY;
          cover "in-flight compare refuses over a queued release"
            stage2.data[way].kind = HELD & released;
          refuse := true;
        endif;
        if BUSY_REFUSAL & set_write[bank].valid
           & (BUSY_ON_BANK | set_write[bank].slot = slot) then
          -- Spaced lookups leave a set-write at most one cycle in its
          -- register, so no decision can meet one of its own slot.
          assert false "a decision meets a waiting set-write of its slot";
          refuse := true;
        endif;

        -- Free: readable, no live holder and no set-write it could not see
        if stage2.data[way].kind = CORRUPT | owner[slot].valid | stage2.owned[way]
           | set_write[bank].valid
           | (written_last[bank].valid & written_last[bank].slot = slot) then
          all_free := false;
        endif;
      endif;
    endfor;
    grant := !refuse;

    assert grant | !all_free "lookup of free slots refused";
    if grant then
      cover "grant over a queued release" over_queued;
      cover "grant over a release written after the read" over_written;
      cover "two-line grant over a queued release" stage2.two & over_queued;
    else
      cover "two-line refusal over a queued release" stage2.two & over_queued;
    endif;
  endif;

  -- Release compare in the read cycle, from the queue registers only
  for way : way_t do
    found[way] := false;
    owned_now[way] := false;
    if stage1.valid & (way = 0 | stage1.two) then
      slot := slot_of(way_line(stage1.line, way));
      owned_now[way] := owner[slot].valid;
      found[way] := RELEASE_COMPARE & release_queued(slot);
    endif;
  endfor;

  -- Lock RAM reads at this edge
  clear_lookup(next_stage1);
  if lookup_on then
    next_stage1.valid   := true;
    next_stage1.context := lookup_context;
    next_stage1.two     := lookup_two;
    next_stage1.line    := lookup_line;
    for way : way_t do
      if way = 0 | lookup_two then
        next_stage1.data[way] := memory[slot_of(way_line(lookup_line, way))];
      endif;
    endfor;
  endif;

  -- Lock RAM writes at this edge
  if clearing then
    for s : slot_t do
      if set_of(s) = clear_set then
        empty_entry(memory[s]);
      endif;
    endfor;
    clear_set := clear_set + 1;
  endif;

  for b : bank_t do
    if setwrite_go[b] then
      slot := set_write[b].slot;
      assert !owner[slot].valid
             | (!owner[slot].written & owner[slot].line = set_write[b].line)
        "set-write over another grant of its slot";
      memory[slot].kind := HELD;
      memory[slot].line := set_write[b].line;
      if owner[slot].valid then
        owner[slot].written := true;
      endif;
    endif;

    if release_go[b] then
      head := release[b].slot[0];
      if release[b].live[0] | !CANCELLED_SILENT then
        assert !(owner[head].valid & owner[head].written)
          "queued invalid write erases a live holder's entry";
        empty_entry(memory[head]);
      endif;
      cover "cancelled entry leaves the queue" !release[b].live[0];
    endif;

    if scrub_go[b] then
      assert !(owner[scrub[b].slot].valid & owner[scrub[b].slot].written)
        "scrub erases a held lock";
      cover "scrub written" true;
      empty_entry(memory[scrub[b].slot]);
    endif;
  endfor;

  -- Cancel in the first cycle of a set-write
  for b : bank_t do
    if set_write[b].valid & set_write[b].fresh then
      if SETWRITE_CANCEL then
        for i : index_t do
          if i < release[b].count & release[b].slot[i] = set_write[b].slot
             & release[b].live[i] then
            assert release[b].taken[i]
              "release cancelled without a later grant of its slot";
            cover "set-write cancels a queued release" true;
            release[b].live[i] := false;
          endif;
        endfor;
      endif;
      set_write[b].fresh := false;
    endif;
  endfor;

  -- Set-write registers
  for b : bank_t do
    clear_target(written_last[b]);
    if setwrite_go[b] then
      written_last[b].valid := true;
      written_last[b].slot  := set_write[b].slot;
      undefine set_write[b];
      set_write[b].valid := false;
    endif;
  endfor;

  -- Scrub registers
  for b : bank_t do
    next_scrub[b] := scrub[b];
    if scrub_go[b] then
      clear_target(next_scrub[b]);
    endif;
  endfor;

  -- A parity error found at the previous edge is checked against the held
  -- table as it stands. No grant of its slot can come at this edge, because
  -- that lookup would have read the same corrupt entry.
  if candidate.valid then
    slot := candidate.slot;
    bank := bank_of(slot);
    if (!SCRUB_HOLDER_CHECK | !held_by_any(slot)) & !next_scrub[bank].valid then
      next_scrub[bank].valid := true;
      next_scrub[bank].slot  := slot;
    endif;
  endif;

  -- Decision and grant
  -- As in the design, a set-write loaded while the register was full in the
  -- cycle before has no first cycle.
  if stage2.valid then
    if grant then
      for way : way_t do
        if way = 0 | stage2.two then
          line := way_line(stage2.line, way);
          slot := slot_of(line);
          bank := bank_of(slot);
          assert !owner[slot].valid "two owners of one slot";
          assert !set_write[bank].valid "two set-writes pending on one bank";
          owner[slot].valid   := true;
          owner[slot].context := stage2.context;
          owner[slot].line    := line;
          owner[slot].written := false;
          set_write[bank].valid := true;
          set_write[bank].fresh := !setwrite_was[bank];
          set_write[bank].slot  := slot;
          set_write[bank].line  := line;
          held[stage2.context][way].valid := true;
          held[stage2.context][way].slot  := slot;
          for i : index_t do
            if i < release[bank].count & release[bank].slot[i] = slot then
              release[bank].taken[i] := true;
            endif;
          endfor;
          if SCRUB_CANCEL & next_scrub[bank].valid & next_scrub[bank].slot = slot then
            cover "grant cancels a pending scrub" true;
            clear_target(next_scrub[bank]);
          endif;
        endif;
      endfor;
      cover "two-line grant" stage2.two;
      phase[stage2.context] := GRANTED;
    else
      phase[stage2.context] := IDLE;
      undefine request_line[stage2.context];
      undefine request_two[stage2.context];
    endif;
  endif;

  -- Scrub candidate: the first corrupt line of a refused lookup
  clear_target(next_candidate);
  for way : way_t do
    if bad[way] & !next_candidate.valid then
      next_candidate.valid := true;
      next_candidate.slot  := slot_of(way_line(stage2.line, way));
    endif;
  endfor;

  scrub     := next_scrub;
  candidate := next_candidate;

  -- Release queues
  for b : bank_t do
    if release_go[b] then
      for i : index_t do
        if i < QUEUE_DEPTH - 1 & i + 1 < release[b].count then
          release[b].slot[i]  := release[b].slot[i + 1];
          release[b].live[i]  := release[b].live[i + 1];
          release[b].taken[i] := release[b].taken[i + 1];
        endif;
      endfor;
      undefine release[b].slot[release[b].count - 1];
      undefine release[b].live[release[b].count - 1];
      undefine release[b].taken[release[b].count - 1];
      release[b].count := release[b].count - 1;
    endif;
  endfor;

  -- A released slot has no live holder from here on, though its entry still
  -- reads held until the queued write is performed.
  if release_on then
    for way : way_t do
      if held[release_context][way].valid then
        slot := held[release_context][way].slot;
        bank := bank_of(slot);
        assert owner[slot].valid & owner[slot].context = release_context
          "release of a slot that its context does not own";
        assert !(set_write[bank].valid & set_write[bank].slot = slot)
          "a release reaches the queue before its own set-write";
        release[bank].slot[release[bank].count]  := slot;
        release[bank].live[release[bank].count]  := true;
        release[bank].taken[release[bank].count] := false;
        release[bank].count := release[bank].count + 1;
        undefine owner[slot];
        owner[slot].valid := false;
      endif;
      clear_target(held[release_context][way]);
    endfor;
    phase[release_context] := IDLE;
    undefine request_line[release_context];
    undefine request_two[release_context];
  endif;

  cover "release refused by a full queue"
    exists c : context_t do phase[c] = OWNING & !release_room(c) endexists;
  cover "release held back by a cancelled entry"
    exists c : context_t do
      phase[c] = OWNING & !release_room(c)
      & exists way : way_t do
          held[c][way].valid & cancelled_in(bank_of(held[c][way].slot))
        endexists
    endexists;

  -- Pipeline registers
  stage2 := stage1;
  if stage2.valid then
    for way : way_t do
      if way = 0 | stage2.two then
        stage2.released[way] := found[way];
        stage2.owned[way]    := owned_now[way];
      endif;
    endfor;
  endif;
  stage1 := next_stage1;

  if lookup_on then
    phase[lookup_context]        := WAITING;
    request_line[lookup_context] := lookup_line;
    request_two[lookup_context]  := lookup_two;
  endif;

end;

function lookup_allowed(context : context_t) : boolean;
begin
  return clear_done() & phase[context] = IDLE & (!LOOKUP_SPACING | !stage1.valid);
end;

function release_allowed(context : context_t) : boolean;
begin
  return (phase[context] = OWNING
          | (!LATE_OWN_RELEASE
             & (phase[context] = GRANTED
                | (phase[context] = WAITING & stage2.valid
                   & stage2.context = context))))
         & release_room(context);
end;

ruleset lookup_context : context_t do
ruleset lookup_line : line_t do
ruleset lookup_two : boolean do
ruleset release_context : context_t do
  rule "lookup and release"
    lookup_allowed(lookup_context) & release_allowed(release_context)
  ==>
    edge(true, lookup_context, lookup_line, lookup_two, true, release_context);
  endrule;
endruleset;
endruleset;
endruleset;
endruleset;

ruleset lookup_context : context_t do
ruleset lookup_line : line_t do
ruleset lookup_two : boolean do
  rule "lookup"
    lookup_allowed(lookup_context)
  ==>
    edge(true, lookup_context, lookup_line, lookup_two, false, lookup_context);
  endrule;
endruleset;
endruleset;
endruleset;

ruleset release_context : context_t do
  rule "release"
    release_allowed(release_context)
  ==>
    edge(false, release_context, 0, false, true, release_context);
  endrule;
endruleset;

-- The context here only fills the unused arguments.
ruleset context : context_t do
  rule "idle"
    true
  ==>
    edge(false, context, 0, false, false, context);
  endrule;
endruleset;

-- A parity flip lands between two edges, only while no other entry is
-- corrupt, and never on the entry of a live holder once its set-write has
-- been performed. An entry whose release is still queued can flip.
ruleset slot : slot_t do
  rule "flip"
    memory[slot].kind != CORRUPT & !(owner[slot].valid & owner[slot].written)
    & forall other : slot_t do memory[other].kind != CORRUPT endforall
  ==>
    memory[slot].kind := CORRUPT;
  endrule;
endruleset;

-- ------------------------------------------------------------------------------
-- Safety
-- ------------------------------------------------------------------------------

invariant "one owner per line"
  forall a : context_t do
    forall b : context_t do
      (a != b & holding(a) & holding(b))
        -> forall wa : way_t do
             forall wb : way_t do
               ((wa = 0 | request_two[a]) & (wb = 0 | request_two[b]))
                 -> way_line(request_line[a], wa) != way_line(request_line[b], wb)
             endforall
           endforall
    endforall
  endforall;

invariant "granted entry reads held until its release"
  forall slot : slot_t do
    (owner[slot].valid & owner[slot].written)
      -> (memory[slot].kind = HELD & memory[slot].line = owner[slot].line)
  endforall;

-- A released entry may still read held while its invalid write is queued.
invariant "no held entry without an owner"
  clear_done()
    -> forall slot : slot_t do
         memory[slot].kind = HELD
           -> (owner[slot].valid | live_queued(slot))
       endforall;

-- The release of the last holder stays live only until the first cycle of
-- the next grant's set-write has cancelled it.
invariant "live release only for a slot without a holder"
  forall slot : slot_t do
    (live_queued(slot) & owner[slot].valid)
      -> (set_write[bank_of(slot)].valid & set_write[bank_of(slot)].slot = slot
          & set_write[bank_of(slot)].fresh)
  endforall;

invariant "one live release per slot"
  forall bank : bank_t do
    forall i : index_t do
      forall j : index_t do
        (i < j & j < release[bank].count & release[bank].live[i] & release[bank].live[j])
          -> release[bank].slot[i] != release[bank].slot[j]
      endforall
    endforall
  endforall;

invariant "both locks or none"
  forall context : context_t do
    holding(context)
      -> forall way : way_t do
           (way = 0 | request_two[context])
             -> (owner[slot_of(way_line(request_line[context], way))].valid
                 & owner[slot_of(way_line(request_line[context], way))].context = context
                 & held[context][way].valid)
         endforall
  endforall;

invariant "held table empty unless owning"
  forall context : context_t do
    !holding(context)
      -> forall way : way_t do !held[context][way].valid endforall
  endforall;

-- ------------------------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------------------------

-- Every held lock is released and every queued write is performed: from any
-- state the unit can reach one with no owner and nothing queued.
liveness "every lock released and every write performed"
  (forall slot : slot_t do !owner[slot].valid endforall)
  & (forall bank : bank_t do
       !set_write[bank].valid & release[bank].count = 0 & !scrub[bank].valid
     endforall)
  & !candidate.valid;

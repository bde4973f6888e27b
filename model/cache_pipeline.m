-- Texel cache pipeline

const
  REQUESTS: 3;
  PARKED_DEPTH: 2;
  FILL_DEPTH: 4;
  RESULT_DEPTH: 3;
  RESETS: 1;
  INVALIDATIONS: 1;

type
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  bank_t: 0..1;
  -- Blocks A, B and C share set 0, so the tag is the block number.
  block_t: 0..2;
  version_t: 0..INVALIDATIONS;
  position_t: 0..1;
  park_t: 0..PARKED_DEPTH-1;
  park_count_t: 0..PARKED_DEPTH;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  result_count_t: 0..RESULT_DEPTH;

  -- A and B are read through bank 0 and C through bank 1, except that alias_a reads A through
  -- bank 1, as two overlapping descriptors can.
  pattern_t: enum { single_a, pair_ac, conflict_ab, corner_ac, alias_a };
  offer_t: enum { offer_none, offer_single_a, offer_pair_ac, offer_conflict_ab, offer_corner_ac,
                  offer_alias_a };
  slot_kind_t: enum { slot_idle, slot_read, slot_gap, slot_bubble, slot_clear };
  progress_t: enum { request_waiting, request_issued, request_done, request_dropped };

  word_t: record
    block: block_t;
    version: version_t;
  end;

  record_t: record
    valid: boolean;
    request: request_t;
  end;

  read_t: record
    valid: boolean;
    tag: block_t;
    data: word_t;
  end;

  list_entry_t: record
    block: block_t;
    bank: bank_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    request: request_t;
    second: boolean;
    read: array [bank_t] of boolean;
    result: array [bank_t] of read_t;
    fill: boolean;
    fill_index: fill_index_t;
    fill_data: word_t;
    carry: boolean;
    carry_entry: park_t;
  end;

  park_entry_t: record
    valid: boolean;
    request: request_t;
    present: array [position_t] of boolean;
    word: array [position_t] of word_t;
    wait: array [position_t] of fill_index_t;
    carried: boolean;
  end;

  merge_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    word: word_t;
  end;

  select_t: record
    valid: boolean;
    request: request_t;
    word: array [position_t] of word_t;
    parked: boolean;
    entry: park_t;
  end;

var
  -- Front end output and issue
  fe: record_t;
  skid: record_t;
  skid_phase: boolean;
  park_credits: park_count_t;
  result_credits: result_count_t;
  clear_busy: boolean;

  -- Slot pipeline: bank interface registers, SRAM output, registered words, texel select
  s1: slot_t;
  s2: slot_t;
  s3: slot_t;
  merge: merge_t;
  selected: select_t;

  -- One set in each of two banks
  tag_valid: array [bank_t] of boolean;
  tag: array [bank_t] of block_t;
  data: array [bank_t] of word_t;

  park: array [park_t] of park_entry_t;

  -- Outstanding-fill list in fill order: head, then entries loaded for sending, then returned
  list: array [fill_index_t] of list_entry_t;
  list_head: fill_index_t;
  list_count: fill_count_t;
  list_loaded: fill_count_t;
  list_returned: fill_count_t;

  address_valid: boolean;
  address_index: fill_index_t;
  fill_data_valid: boolean;
  fill_data_index: fill_index_t;
  fill_data: word_t;
  fill_data_ready: boolean;

  result_count: result_count_t;

  -- Fill source and memory
  source: array [fill_index_t] of block_t;
  source_count: fill_count_t;
  epoch: version_t;
  invalidate_pending: boolean;

  -- Checker state
  next_request: request_count_t;
  pattern: array [request_t] of pattern_t;
  progress: array [request_t] of progress_t;
  required_version: array [request_t] of version_t;
  outstanding: array [block_t] of boolean;
  resets_used: 0..RESETS;
  invalidations_used: 0..INVALIDATIONS;

-- Pattern helpers

function bank_at(p: pattern_t; position: position_t): bank_t;
begin
  if p = alias_a | (position = 1 & (p = pair_ac | p = corner_ac)) then
    return 1;
  else
    return 0;
  end;
end;

function fetched(p: pattern_t; position: position_t): boolean;
begin
  return position = 0 | p = pair_ac | p = conflict_ab | p = corner_ac;
end;

function block_at(p: pattern_t; position: position_t): block_t;
begin
  if position = 0 then
    return 0;
  else
    if p = conflict_ab then return 1; else return 2; end;
  end;
end;

function two_slots(p: pattern_t): boolean;
begin
  return p = conflict_ab | p = corner_ac;
end;

-- Texel in the conflict read slot
function in_second_slot(p: pattern_t; position: position_t): boolean;
begin
  return p = conflict_ab & position = 1;
end;

function list_slot(k: fill_count_t): fill_index_t;
begin
  return (list_head + k) % FILL_DEPTH;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := slot_idle;
  slot.fill := false;
  slot.carry := false;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure reset_cache();
begin
  clear_record(fe);
  clear_record(skid);
  skid_phase := false;
  park_credits := PARKED_DEPTH;
  result_credits := RESULT_DEPTH;
  clear_busy := true;
  clear_slot(s1);
  clear_slot(s2);
  clear_slot(s3);
  undefine merge;
  merge.valid := false;
  undefine selected;
  selected.valid := false;
  for e: park_t do
    undefine park[e];
    park[e].valid := false;
  end;
  undefine list;
  list_head := 0;
  list_count := 0;
  list_loaded := 0;
  list_returned := 0;
  address_valid := false;
  undefine address_index;
  fill_data_valid := false;
  undefine fill_data_index;
  undefine fill_data;
  fill_data_ready := false;
  result_count := 0;
  undefine source;
  source_count := 0;
  for b: block_t do
    outstanding[b] := false;
  end;
end;

startstate
begin
  reset_cache();

  -- Start with valid tags over another block's data, so a missed clear shows.
  for b: bank_t do
    tag_valid[b] := true;
    tag[b] := 0;
    data[b].block := 2;
    data[b].version := 0;
  end;

  epoch := 0;
  invalidate_pending := false;
  next_request := 0;
  for r: request_t do
    undefine pattern[r];
    progress[r] := request_waiting;
    undefine required_version[r];
  end;
  resets_used := 0;
  invalidations_used := 0;
end;

-- Reset in mid-traffic, together with the fill source and the result sink

rule "reset"
  resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  cover "reset while a fill is outstanding and a request is parked"
    list_count > 0 & exists e: park_t do park[e].valid end;
  reset_cache();
  for r: request_t do
    if progress[r] = request_issued then
      progress[r] := request_dropped;
    end;
  end;
end;

-- Invalidation: memory is rewritten first, then the cache is drained and cleared

rule "invalidate"
  invalidations_used < INVALIDATIONS & !invalidate_pending
==>
begin
  invalidations_used := invalidations_used + 1;
  invalidate_pending := true;
  epoch := epoch + 1;
end;

-- One tex_clk edge

ruleset offer: offer_t; address_ready: boolean; data_return: boolean; result_ready: boolean do
rule "edge"
  (!address_ready | address_valid)
  & (!data_return | (fill_data_ready & source_count > 0))
  & (!result_ready | result_count > 0)
==>
var
  candidate: record_t;
  phase: boolean;
  decision_hit: boolean;
  park_available: boolean;
  start: boolean;
  take: boolean;
  issue: slot_t;
  carry_available: boolean;
  carry_entry: park_t;
  p: pattern_t;
  hit: array [position_t] of boolean;
  word: array [position_t] of word_t;
  all_hit: boolean;
  free: boolean;
  entry: park_t;
  matched: boolean;
  block: block_t;
  pushed: 0..2;
  released: boolean;
  next_s1: slot_t;
  next_s2: slot_t;
  next_s3: slot_t;
  next_selected: select_t;
  next_park: array [park_t] of park_entry_t;
  next_fe: record_t;
  cache_empty: boolean;
begin
  -- Read the drain condition of an invalidation from the registers
  cache_empty := !fe.valid & !skid.valid & s1.kind = slot_idle & s2.kind = slot_idle
                 & s3.kind = slot_idle & !merge.valid & !selected.valid
                 & list_count = 0 & !address_valid & !fill_data_valid & source_count = 0;
  for e: park_t do
    cache_empty := cache_empty & !park[e].valid;
  end;

  next_park := park;
  released := false;
  undefine next_selected;
  next_selected.valid := false;

  -- Write the fill or the tag clear of the slot issued at the last edge
  if s1.fill then
    tag_valid[list[s1.fill_index].bank] := true;
    tag[list[s1.fill_index].bank] := list[s1.fill_index].block;
    data[list[s1.fill_index].bank] := s1.fill_data;
  end;
  if s1.kind = slot_clear then
    for b: bank_t do
      tag_valid[b] := false;
    end;
  end;

  -- Capture the fill written at the last edge, and release its list entry
  if s2.fill then
    if s2.fill_index != list_head then
      error "fill captured out of list order";
    end;
    for e: park_t do
      if park[e].valid then
        for k: position_t do
          if !park[e].present[k] & park[e].wait[k] = s2.fill_index then
            next_park[e].present[k] := true;
            next_park[e].word[k] := s2.fill_data;
            undefine next_park[e].wait[k];
          end;
        end;
      end;
    end;
    outstanding[list[list_head].block] := false;
    released := true;
  end;

  -- Take the miss decision of the slot issued three edges ago
  decision_hit := false;
  pushed := 0;
  if s3.kind = slot_read then
    p := pattern[s3.request];
    if p = conflict_ab & !s3.second then
      -- Hold the first slot of a conflict until the second one decides
      block := block_at(p, 0);
      merge.valid := true;
      merge.request := s3.request;
      merge.hit := s3.result[bank_at(p, 0)].valid & s3.result[bank_at(p, 0)].tag = block;
      if merge.hit then
        merge.word := s3.result[bank_at(p, 0)].data;
      else
        undefine merge.word;
      end;
    else
      all_hit := true;
      for k: position_t do
        undefine word[k];
        hit[k] := true;
        if fetched(p, k) then
          block := block_at(p, k);
          if in_second_slot(p, k) = s3.second then
            hit[k] := s3.result[bank_at(p, k)].valid & s3.result[bank_at(p, k)].tag = block;
            if hit[k] then
              word[k] := s3.result[bank_at(p, k)].data;
            end;
          else
            if !merge.valid | merge.request != s3.request then
              error "merge register lost the first slot";
            end;
            hit[k] := merge.hit;
            if hit[k] then
              word[k] := merge.word;
            end;
          end;
          if hit[k] & word[k].block != block then
            error "hit returned the data of another block";
          end;
        end;
        all_hit := all_hit & hit[k];
      end;
      cover "two-slot request hits in one slot and misses in the other"
        p = conflict_ab & hit[0] != hit[1];
      undefine merge;
      merge.valid := false;

      if all_hit then
        decision_hit := true;
        next_selected.valid := true;
        next_selected.request := s3.request;
        for k: position_t do
          if fetched(p, k) then
            next_selected.word[k] := word[k];
          end;
        end;
        next_selected.parked := false;
      else
        -- Park the request in a free entry
        free := false;
        for e: park_t do
          if !free & !park[e].valid then
            free := true;
            entry := e;
          end;
        end;
        if !free then
          error "miss decision found no free parked entry";
        end;
        next_park[entry].valid := true;
        next_park[entry].request := s3.request;
        next_park[entry].carried := false;
        for k: position_t do
          undefine next_park[entry].wait[k];
          undefine next_park[entry].word[k];
          if !fetched(p, k) then
            next_park[entry].present[k] := true;
          elsif hit[k] then
            next_park[entry].present[k] := true;
            next_park[entry].word[k] := word[k];
          else
            next_park[entry].present[k] := false;
            block := block_at(p, k);

            -- Wait for an outstanding fill of the block, or send one
            matched := false;
            for n: fill_index_t do
              if !matched & n < list_count then
                if list[list_slot(n)].block = block then
                  matched := true;
                  cover "request waits for a fill of its block sent for another bank"
                    list[list_slot(n)].bank != bank_at(p, k);
                  cover "parked request waits for a fill that another request sent" true;
                  cover "fill written between tag read and miss decision"
                    (s1.fill & s1.fill_index = list_slot(n)) | (s2.fill & s2.fill_index = list_slot(n));
                  next_park[entry].wait[k] := list_slot(n);
                  if s2.fill & s2.fill_index = list_slot(n) then
                    cover "miss decision takes the fill word straight into its entry" true;
                    next_park[entry].present[k] := true;
                    next_park[entry].word[k] := s2.fill_data;
                    undefine next_park[entry].wait[k];
                  end;
                end;
              end;
            end;
            if !matched then
              if outstanding[block] then
                error "block requested again while its fill is outstanding";
              end;
              if list_count + pushed - (released ? 1 : 0) >= FILL_DEPTH then
                error "outstanding-fill list overflow";
              end;
              outstanding[block] := true;
              list[(list_head + list_count + pushed) % FILL_DEPTH].block := block;
              list[(list_head + list_count + pushed) % FILL_DEPTH].bank := bank_at(p, k);
              next_park[entry].wait[k] := (list_head + list_count + pushed) % FILL_DEPTH;
              pushed := pushed + 1;
              cover "two blocks of one request in one set both missed" p = conflict_ab & pushed = 2;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Carry a completed parked entry into texel select
  if s3.carry then
    if !park[s3.carry_entry].valid | !park[s3.carry_entry].carried then
      error "carried entry is not parked";
    end;
    if next_selected.valid then
      error "texel select loaded twice in one edge";
    end;
    next_selected.valid := true;
    next_selected.request := park[s3.carry_entry].request;
    next_selected.word := park[s3.carry_entry].word;
    next_selected.parked := true;
    next_selected.entry := s3.carry_entry;
  end;

  -- Hand the selected words to the output path and check them
  if selected.valid then
    if progress[selected.request] != request_issued then
      error "result for a request that is not outstanding";
    end;
    p := pattern[selected.request];
    for k: position_t do
      if fetched(p, k) then
        if selected.word[k].block != block_at(p, k) then
          error "result carries the data of another block";
        end;
        if selected.word[k].version < required_version[selected.request] then
          error "result carries data older than the last invalidation";
        end;
      end;
    end;
    progress[selected.request] := request_done;
    if result_count = RESULT_DEPTH then
      error "result buffer overflow";
    end;
    result_count := result_count + 1;
    if selected.parked then
      undefine next_park[selected.entry];
      next_park[selected.entry].valid := false;
      park_credits := park_credits + 1;
    end;
  end;

  -- Return result credits on result transfers
  if result_ready then
    result_count := result_count - 1;
    result_credits := result_credits + 1;
  end;

  -- Choose the slot
  if skid.valid then
    candidate := skid;
  else
    candidate := fe;
  end;
  phase := skid.valid & skid_phase;
  park_available := park_credits > 0 | decision_hit;

  carry_available := false;
  for e: park_t do
    if !carry_available & park[e].valid & !park[e].carried
       & park[e].present[0] & park[e].present[1] then
      carry_available := true;
      carry_entry := e;
    end;
  end;

  clear_slot(issue);
  start := false;
  if clear_busy then
    issue.kind := slot_clear;
    clear_busy := false;
  elsif phase then
    issue.request := candidate.request;
    issue.second := true;
    if pattern[candidate.request] = conflict_ab then
      issue.kind := slot_read;
    else
      issue.kind := slot_gap;
      issue.fill := fill_data_valid;
      issue.carry := carry_available;
    end;
  elsif fill_data_valid then
    issue.kind := slot_bubble;
    issue.fill := true;
    issue.carry := carry_available;
  elsif carry_available then
    issue.kind := slot_bubble;
    issue.carry := true;
  elsif candidate.valid & !park_available then
    cover "request waits for a parked-queue entry" true;
  elsif candidate.valid & park_available & result_credits > 0 then
    start := true;
    issue.kind := slot_read;
    issue.request := candidate.request;
    issue.second := false;
  end;

  if issue.kind = slot_read then
    p := pattern[issue.request];
    for b: bank_t do
      issue.read[b] := false;
    end;
    for k: position_t do
      if fetched(p, k) & in_second_slot(p, k) = issue.second then
        issue.read[bank_at(p, k)] := true;
      end;
    end;
  end;
  if issue.fill then
    issue.fill_index := fill_data_index;
    issue.fill_data := fill_data;
    fill_data_valid := false;
    undefine fill_data_index;
    undefine fill_data;
  end;
  if issue.carry then
    cover "corner gap carries a parked corner entry"
      issue.kind = slot_gap & pattern[park[carry_entry].request] = corner_ac;
    issue.carry_entry := carry_entry;
    next_park[carry_entry].carried := true;
  end;

  -- Take the credits of a new request
  if start then
    result_credits := result_credits - 1;
  end;
  if start & !decision_hit then
    park_credits := park_credits - 1;
  elsif decision_hit & !start then
    park_credits := park_credits + 1;
  end;

  -- Update the skid buffer, which takes the cycle-11 record whenever it is empty
  take := fe.valid & !skid.valid;
  if skid.valid then
    if phase & issue.second then
      clear_record(skid);
      skid_phase := false;
    elsif start then
      if two_slots(pattern[skid.request]) then
        skid_phase := true;
      else
        clear_record(skid);
        skid_phase := false;
      end;
    end;
  elsif take then
    if start & !two_slots(pattern[fe.request]) then
      skid_phase := false;
    else
      skid := fe;
      skid_phase := start;
    end;
  end;

  -- Shift the pipeline and read the banks of the slot issued at the last edge
  next_s3 := s2;
  next_s2 := s1;
  if s1.kind = slot_read then
    for b: bank_t do
      if s1.read[b] then
        next_s2.result[b].valid := tag_valid[b];
        next_s2.result[b].tag := tag[b];
        next_s2.result[b].data := data[b];
      end;
    end;
  end;
  next_s1 := issue;

  -- Send fill addresses in list order
  if address_ready then
    if source_count = FILL_DEPTH then
      error "fill source overflow";
    end;
    source[source_count] := list[address_index].block;
    source_count := source_count + 1;
    address_valid := false;
    undefine address_index;
  end;
  if !address_valid & list_loaded < list_count then
    address_valid := true;
    address_index := list_slot(list_loaded);
    list_loaded := list_loaded + 1;
  end;

  -- Take a returning fill into the fill data register
  if data_return then
    fill_data_valid := true;
    fill_data_index := list_slot(list_returned);
    if source[0] != list[fill_data_index].block then
      error "fill data matched to another list entry";
    end;
    fill_data.block := source[0];
    fill_data.version := epoch;
    list_returned := list_returned + 1;
    for n: fill_index_t do
      if n + 1 < source_count then
        source[n] := source[n + 1];
      end;
    end;
    undefine source[source_count - 1];
    source_count := source_count - 1;
  end;
  fill_data_ready := !fill_data_valid & source_count > 0;

  -- Release the captured entry and add the new ones
  list_count := list_count + pushed;
  if released then
    undefine list[list_head];
    list_head := (list_head + 1) % FILL_DEPTH;
    list_count := list_count - 1;
    list_loaded := list_loaded - 1;
    list_returned := list_returned - 1;
  end;

  -- Present the next request from the front end
  if take then
    clear_record(next_fe);
  else
    next_fe := fe;
  end;
  cover "invalidation waits for an outstanding fill" invalidate_pending & list_count > 0;
  if invalidate_pending & cache_empty then
    invalidate_pending := false;
    clear_busy := true;
  end;
  if !next_fe.valid & offer != offer_none & next_request < REQUESTS
     & !invalidate_pending & !clear_busy then
    next_fe.valid := true;
    next_fe.request := next_request;
    switch offer
    case offer_single_a: pattern[next_request] := single_a;
    case offer_pair_ac: pattern[next_request] := pair_ac;
    case offer_conflict_ab: pattern[next_request] := conflict_ab;
    case offer_corner_ac: pattern[next_request] := corner_ac;
    case offer_alias_a: pattern[next_request] := alias_a;
    endswitch;
    progress[next_request] := request_issued;
    required_version[next_request] := epoch;
    next_request := next_request + 1;
  end;

  fe := next_fe;
  s1 := next_s1;
  s2 := next_s2;
  s3 := next_s3;
  selected := next_selected;
  park := next_park;
end;
endruleset;

-- Every request is answered while results are taken and fills return

liveness "every request completes"
  next_request = REQUESTS
  & forall r: request_t do progress[r] = request_done | progress[r] = request_dropped end;

-- Register port crossing

const
  TRANSFERS: 3;

  -- tex_clk edges in one cfg_clk period (937 ps against 5.0 ns)
  TEX_EDGES_MIN: 5;
  TEX_EDGES_MAX: 6;

  -- Edges at which the synchronized reset is high: the assertion plus the two-edge release.
  TEX_RESET_EDGES: 18;
  CFG_RESET_EDGES: 2;
  TEX_RESETS: 2;
  CFG_RESETS: 2;

  -- Execute a request that is still high after a tex reset, instead of acknowledging it without effect.
  RECOVER_EXECUTES: true;

  -- Let the held words follow the master only while the synchronized busy and acknowledge are low.
  HELD_WAITS_FOR_TEX: true;

type
  transfer_t: 0..TRANSFERS-1;
  value_t: 0..TRANSFERS;
  operation_t: enum { base_write, format_write, invalidate, read_access };
  bus_t: record
    transfer: transfer_t;
    operation: operation_t;
  end;
  master_phase_t: enum { master_idle, master_request, master_release };
  target_state_t: enum { recovering, ready, executing, committing, draining, clear_rising, clear_falling, acknowledging };

var
  -- Master on cfg_clk
  master_phase: master_phase_t;
  master_next: 0..TRANSFERS;
  reg_req: boolean;
  bus: bus_t;

  -- cfg_clk side of the crossing
  request: boolean;
  reg_ack: boolean;
  held: bus_t;
  reg_rdata: value_t;
  ack_first: boolean;
  ack_second: boolean;
  busy_first: boolean;
  busy_second: boolean;
  cfg_reset_left: 0..CFG_RESET_EDGES;
  cfg_resets_used: 0..CFG_RESETS;

  -- tex_clk side of the crossing
  state: target_state_t;
  request_first: boolean;
  request_second: boolean;
  acknowledge: boolean;
  busy: boolean;
  dropped: boolean;
  clear_start: boolean;
  clear_busy: boolean;
  captured: bus_t;
  read_data: value_t;
  staging: value_t;
  table_base: value_t;
  table_format: value_t;
  tex_reset_left: 0..TEX_RESET_EDGES;
  tex_resets_used: 0..TEX_RESETS;

  -- Relative clock phase and the values just before the last edge of each clock
  tex_edges: 0..TEX_EDGES_MAX;
  request_before: boolean;
  acknowledge_before: boolean;
  busy_before: boolean;
  read_data_loaded: boolean;

  -- Checker state
  master_current: transfer_t;
  master_saw_ack: boolean;
  executed: array [transfer_t] of 0..1;
  acked: array [transfer_t] of boolean;
  last_executed: value_t;
  read_transfer: transfer_t;
  read_value: value_t;
  reset_overlap: boolean;

startstate
begin
  master_phase := master_idle;
  master_next := 0;
  reg_req := false;
  undefine bus;

  request := false;
  reg_ack := false;
  undefine held;
  undefine reg_rdata;
  ack_first := false;
  ack_second := false;
  busy_first := true;
  busy_second := true;
  cfg_reset_left := 0;
  cfg_resets_used := 0;

  -- Both domains leave reset together, so the tex side starts in recovering with busy high.
  state := recovering;
  request_first := false;
  request_second := false;
  acknowledge := false;
  busy := true;
  dropped := false;
  clear_start := false;
  clear_busy := true;
  undefine captured;
  undefine read_data;
  staging := 0;
  table_base := 0;
  table_format := 0;
  tex_reset_left := 0;
  tex_resets_used := 0;

  tex_edges := 0;
  request_before := false;
  acknowledge_before := false;
  busy_before := true;
  read_data_loaded := false;

  undefine master_current;
  master_saw_ack := false;
  for t: transfer_t do
    executed[t] := 0;
    acked[t] := false;
  end;
  last_executed := 0;
  undefine read_transfer;
  undefine read_value;
  reset_overlap := false;
end;

-- Assert the resets at any point

rule "tex reset asserted"
  tex_resets_used < TEX_RESETS & tex_reset_left = 0
==>
begin
  cover "tex reset while a transfer is in flight" request;
  cover "tex reset while the acknowledge of a read crosses"
    acknowledge & !isundefined(held.operation) & held.operation = read_access;
  tex_reset_left := TEX_RESET_EDGES;
  tex_resets_used := tex_resets_used + 1;

  -- Count executions and their order afresh, because the reset clears what they wrote.
  for t: transfer_t do
    executed[t] := 0;
  end;
  last_executed := 0;
  if master_phase = master_request then
    reset_overlap := true;
  end;
end;

-- The master shares cfg_rst_n, so it gives up its transfer at once.
rule "cfg reset asserted"
  cfg_resets_used < CFG_RESETS & cfg_reset_left = 0
==>
begin
  cover "cfg reset while an invalidation waits for the cache" state = draining;
  cover "cfg reset while a commit waits for the front end" state = committing;
  cfg_reset_left := CFG_RESET_EDGES;
  cfg_resets_used := cfg_resets_used + 1;
  master_phase := master_idle;
  reg_req := false;
  undefine bus;
  undefine master_current;
  master_saw_ack := false;
  reset_overlap := false;
end;

-- tex_clk edge

ruleset metastable: boolean; progress: boolean; clear_progress: boolean; stretch: boolean do
rule "tex edge"
  tex_edges < TEX_EDGES_MAX
  & (!metastable | (tex_edges = 0 & request != request_before))
  & (!stretch | tex_reset_left = 1)
==>
var
  sample: boolean;
  capture: boolean;
  stays_high: boolean;
  start_commit: boolean;
  start_invalidate: boolean;
  table_write: boolean;
  done: boolean;
  next_state: target_state_t;
  next_acknowledge: boolean;
  next_busy: boolean;
  next_dropped: boolean;
  next_clear_start: boolean;
  next_clear_busy: boolean;
begin
  -- Sample the request, late if it has only just changed
  if metastable then
    sample := request_before;
  else
    sample := request;
  end;
  acknowledge_before := acknowledge;
  busy_before := busy;
  read_data_loaded := false;
  tex_edges := tex_edges + 1;

  if tex_reset_left > 0 then
    -- Reset the flops that have a reset
    state := recovering;
    acknowledge := false;
    busy := true;
    dropped := false;
    clear_start := false;
    clear_busy := true;
    table_base := 0;
    table_format := 0;
    if !stretch then
      tex_reset_left := tex_reset_left - 1;
    end;
  else
    capture := state = ready & request_second;
    stays_high := request_second & !dropped;
    start_commit := state = executing & captured.operation = format_write;
    start_invalidate := state = executing & captured.operation = invalidate;
    table_write := state = committing & progress;
    done := (state = executing & !start_commit & !start_invalidate)
            | table_write
            | (state = clear_falling & !clear_busy);

    next_state := state;
    next_acknowledge := acknowledge;
    next_busy := busy;
    next_dropped := dropped;
    next_clear_start := false;

    if !request_second then
      next_dropped := true;
    end;

    switch state
    case recovering:
      cover "request still high when the tex side leaves reset" request_second;
      if request_second & RECOVER_EXECUTES then
        if !request & !reg_ack & (!HELD_WAITS_FOR_TEX | (!ack_second & !busy_second)) then
          error "tex side captured the held words while the cfg side may change them";
        end;
        if isundefined(held.operation) then
          error "tex side captured words that no transfer presented";
        end;
        captured := held;
        next_state := executing;
        next_dropped := false;
      elsif request_second then
        next_state := acknowledging;
        next_acknowledge := true;
      else
        next_state := ready;
        next_busy := false;
      end;
    case ready:
      if capture then
        if !request & !reg_ack & (!HELD_WAITS_FOR_TEX | (!ack_second & !busy_second)) then
          error "tex side captured the held words while the cfg side may change them";
        end;
        if isundefined(held.operation) then
          error "tex side captured words that no transfer presented";
        end;
        captured := held;
        next_state := executing;
        next_busy := true;
        next_dropped := false;
      end;
    case executing:
      -- Execute each captured transfer once and in order
      if executed[captured.transfer] = 1 then
        error "transfer executed twice";
      end;
      if captured.transfer + 1 <= last_executed then
        error "older transfer executed after a newer one";
      end;
      executed[captured.transfer] := 1;
      last_executed := captured.transfer + 1;
      if captured.operation = base_write then
        staging := captured.transfer + 1;
      end;
      if captured.operation = read_access then
        read_data := table_format;
        read_data_loaded := true;
        read_transfer := captured.transfer;
        read_value := table_format;
      end;
      if start_commit then
        next_state := committing;
      elsif start_invalidate then
        next_state := draining;
      end;
    case committing:
    case draining:
      if progress & !clear_busy then
        next_state := clear_rising;
        next_clear_start := true;
      end;
    case clear_rising:
      if clear_busy then
        next_state := clear_falling;
      end;
    case clear_falling:
    case acknowledging:
      if !request_second then
        next_state := ready;
        next_acknowledge := false;
        next_busy := false;
      end;
    endswitch;

    if table_write then
      table_base := staging;
      table_format := captured.transfer + 1;
    end;

    -- Finish the operation
    if done then
      cover "operation finishes after its request was dropped" !stays_high;
      if stays_high then
        next_state := acknowledging;
        next_acknowledge := true;
      else
        next_state := ready;
        next_busy := false;
      end;
    end;

    -- Run the tag clear of the cache
    if clear_start then
      next_clear_busy := true;
    elsif clear_busy & clear_progress then
      next_clear_busy := false;
    else
      next_clear_busy := clear_busy;
    end;

    -- Check the request edges that the next state does not expect
    if next_state = acknowledging & request_first & !request_second then
      error "request rises while the tex side acknowledges";
    end;
    if next_state = ready & !request_first & request_second & state != acknowledging & !done then
      error "request falls while the tex side is idle";
    end;

    state := next_state;
    acknowledge := next_acknowledge;
    busy := next_busy;
    dropped := next_dropped;
    clear_start := next_clear_start;
    clear_busy := next_clear_busy;
  end;

  if state != executing & state != committing then
    undefine captured;
  end;

  -- Shift the request synchronizer, which has no reset
  request_second := request_first;
  request_first := sample;
end;
endruleset;

-- cfg_clk edge

ruleset ack_late: boolean; busy_late: boolean; start: boolean; operation: operation_t; stretch: boolean do
rule "cfg edge"
  tex_edges >= TEX_EDGES_MIN
  & (!ack_late | acknowledge != acknowledge_before)
  & (!busy_late | busy != busy_before)
  & (start | operation = base_write)
  & (!start | (master_phase = master_idle & master_next < TRANSFERS & cfg_reset_left = 0))
  & (!stretch | cfg_reset_left = 1)
==>
var
  ack_sample: boolean;
  busy_sample: boolean;
  idle: boolean;
  forward: boolean;
  complete: boolean;
  next_request: boolean;
  next_reg_ack: boolean;
begin
  -- Sample the tex levels, late if they have only just changed
  if ack_late then
    ack_sample := acknowledge_before;
  else
    ack_sample := acknowledge;
  end;
  if busy_late then
    busy_sample := busy_before;
  else
    busy_sample := busy;
  end;
  request_before := request;
  tex_edges := 0;

  -- Run the front end
  idle := !request & !reg_ack;
  if cfg_reset_left > 0 then
    next_request := false;
    next_reg_ack := false;
    if !stretch then
      cfg_reset_left := cfg_reset_left - 1;
    end;
  else
    forward := idle & reg_req & !ack_second & !busy_second;
    complete := request & ack_second;
    next_request := request;
    if forward then
      next_request := true;
    elsif complete then
      next_request := false;
    end;
    next_reg_ack := reg_ack;
    if complete then
      next_reg_ack := true;
      if held.operation = read_access then
        -- A word loaded at the tex edge next to this cfg edge, before or after, may be caught settling
        if read_data_loaded | (state = executing & captured.operation = read_access) then
          error "read data changes as the cfg side captures it";
        end;
        if isundefined(read_transfer) then
          error "read acknowledged before any read was executed";
        end;
        if read_transfer != held.transfer then
          error "read acknowledged with the read data of another transfer";
        end;
        reg_rdata := read_data;
      end;
    elsif !reg_req then
      next_reg_ack := false;
    end;
  end;

  -- Track the master's port while idle, also in reset
  if idle & (!HELD_WAITS_FOR_TEX | (!ack_second & !busy_second)) then
    if isundefined(bus.operation) then
      undefine held;
    else
      held := bus;
    end;
  end;

  -- Run the master's four-phase handshake
  switch master_phase
  case master_idle:
    if reg_ack & cfg_reset_left = 0 then
      error "reg_ack high without a request";
    end;
    if start then
      master_phase := master_request;
      master_current := master_next;
      master_next := master_next + 1;
      reg_req := true;
      bus.transfer := master_current;
      bus.operation := operation;
      reset_overlap := tex_reset_left > 0;
    end;
  case master_request:
    if !reg_ack & master_saw_ack then
      error "reg_ack fell while the master requests";
    end;
    if reg_ack then
      -- Check the transfer that was acknowledged
      if acked[master_current] then
        error "transfer acknowledged twice";
      end;
      acked[master_current] := true;
      -- A tex reset during the transfer may clear what it wrote, so check content only without one
      if !reset_overlap then
        if executed[master_current] = 0 then
          error "transfer acknowledged but never executed";
        end;
        switch bus.operation
        case base_write:
          if staging != master_current + 1 then
            error "acknowledged base word not staged";
          end;
        case format_write:
          if table_format != master_current + 1 | table_base != staging then
            error "acknowledged descriptor not in the table";
          end;
        case read_access:
          if read_transfer != master_current | reg_rdata != read_value then
            error "read data of another transfer";
          end;
        else
        endswitch;
      end;
      master_phase := master_release;
      reg_req := false;
      undefine bus;
    end;
  case master_release:
    if reg_ack & master_saw_ack = false then
      error "reg_ack rose again after the transfer";
    end;
    if !reg_ack then
      master_phase := master_idle;
      undefine master_current;
    end;
  endswitch;

  master_saw_ack := reg_ack;

  request := next_request;
  reg_ack := next_reg_ack;

  -- Shift the tex level synchronizers, which have no reset
  ack_second := ack_first;
  ack_first := ack_sample;
  busy_second := busy_first;
  busy_first := busy_sample;
end;
endruleset;

-- Every transfer completes once the resets are spent
liveness "every transfer completes"
  master_next = TRANSFERS & master_phase = master_idle;

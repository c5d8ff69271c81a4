-- Rate counter read-modify-write pipeline

-- One rule firing is one engine clock. The state variables are the registers
-- of rate_counter, the read slot and clearing control of rate_common and the
-- engine's cycle in the slice, and each rule computes their next values from
-- the present ones, as the RTL does.

const
  NADDR: 2;
  MAXC: 3;
  SLICE_CYCLES: 9;
  READ_CYCLE: 3;
  FIRST_SEED_CYCLE: 4;
  SECOND_SEED_CYCLE: 8;

type
  addr_t: 0..NADDR-1;
  count_t: 0..MAXC;
  cycle_t: 0..SLICE_CYCLES-1;
  clear_t: enum { CLEAR_IDLE, CLEAR_RUN, CLEAR_DONE };
  input_t: 0..NADDR;      -- NADDR means no request this cycle
  stage_t: record
    valid: boolean;
    addr: addr_t;
    increment: boolean;
    host: boolean;
    want: count_t;        -- the count this operation must write
  end;

var
  memory: array [addr_t] of count_t;
  expected: array [addr_t] of count_t;
  slice_cycle: cycle_t;

  stage1: stage_t;
  read_word: count_t;
  read_poisoned: boolean; -- read in the cycle of a write to its word
  stage2: stage_t;
  stored: count_t;
  stored_poisoned: boolean;
  stage3: stage_t;
  write_count: count_t;

  host_due: boolean;
  host_pending: boolean;
  host_waiting: boolean;
  host_crystal: addr_t;
  engine_waiting: boolean;

  clearing: boolean;
  clear_state: clear_t;
  clear_addr: addr_t;

function saturated_add(c: count_t; step: boolean): count_t;
begin
  if step & c < MAXC then return c + 1; endif;
  return c;
end;

procedure empty(var s: stage_t);
begin
  s.valid := false;
  undefine s.addr;
  undefine s.increment;
  undefine s.host;
  undefine s.want;
end;

startstate
begin
  for a: addr_t do
    memory[a] := 0;
    expected[a] := 0;
  endfor;
  slice_cycle := 0;
  empty(stage1);
  undefine read_word;
  read_poisoned := false;
  empty(stage2);
  undefine stored;
  stored_poisoned := false;
  empty(stage3);
  write_count := 0;
  host_due := false;
  host_pending := false;
  host_waiting := false;
  undefine host_crystal;
  engine_waiting := false;
  clearing := false;
  clear_state := CLEAR_IDLE;
  clear_addr := 0;
end;

-- The scrub address is chosen freely at every scrub, which covers the order
-- in which rate_common steps it
ruleset seed: input_t; scrub: addr_t; host: input_t; start: boolean do
  rule "engine clock"
    -- Seeds leave a store only in two fixed cycles of the slice. The engine
    -- asks one crystal at a time and holds it until the answer. It answers
    -- reads during the clearing itself, and a start cannot meet a read,
    -- because the register port takes one request at a time.
    (seed = NADDR | slice_cycle = FIRST_SEED_CYCLE | slice_cycle = SECOND_SEED_CYCLE)
    & (host = NADDR | (!engine_waiting & !clearing & !start)) & (!start | !engine_waiting)
  ==>
  var
    increment, read_slot, scrub_token, host_valid, issue_scrub, issue_host: boolean;
    clear_active, clear_done, write_enable, host_answered: boolean;
    read_addr: addr_t;
    result: count_t;
    next1, next2, next3: stage_t;
    next_read: count_t;
    next_poisoned: boolean;
  begin
    -- shared read slot, taken by a host read before the scrub
    read_slot := slice_cycle = READ_CYCLE & !clearing;
    scrub_token := read_slot & !host_due;

    -- pick the operation
    host_valid := host != NADDR;
    increment := seed != NADDR & !clearing;
    issue_host := host_pending & read_slot;
    issue_scrub := scrub_token;
    if increment then
      read_addr := seed;
    elsif host_pending then
      read_addr := host_crystal;
    else
      read_addr := scrub;
    endif;

    -- write port
    clear_active := clear_state = CLEAR_RUN;
    clear_done := clear_state = CLEAR_DONE;
    write_enable := stage3.valid & !clear_active;
    host_answered := stage3.valid & stage3.host;

    -- stage 2: add the increment to the word read
    if stage2.valid then
      if stored_poisoned then
        error "a word read in the cycle of its write was used";
      endif;
      result := saturated_add(stored, stage2.increment);
    else
      result := 0;
    endif;

    -- stage 3: the write and the answer
    if write_enable & write_count != stage3.want then
      error "an operation wrote a count other than the increments before it";
    endif;
    if host_answered & host_waiting & stage3.addr = host_crystal then
      if write_count != stage3.want then
        error "a read answered a count other than the increments before it";
      endif;
      engine_waiting := false;
    endif;

    -- the issued operation and what it must write
    empty(next1);
    if increment | issue_scrub | issue_host then
      next1.valid := true;
      next1.addr := read_addr;
      next1.increment := increment;
      next1.host := issue_host;
      if increment then
        expected[read_addr] := saturated_add(expected[read_addr], true);
      endif;
      next1.want := expected[read_addr];
    endif;
    next_read := memory[read_addr];
    next_poisoned := (write_enable & stage3.addr = read_addr) | (clear_active & clear_addr = read_addr);

    next2 := stage1;
    if clearing then empty(next2); endif;
    next3 := stage2;
    if clearing then empty(next3); endif;

    -- clock edge
    if write_enable then memory[stage3.addr] := write_count; endif;
    if clear_active then memory[clear_addr] := 0; endif;

    if clearing | !stage2.valid then write_count := 0; else write_count := result; endif;
    stage3 := next3;
    if stage1.valid then
      stored := read_word;
      stored_poisoned := read_poisoned;
    else
      undefine stored;
      stored_poisoned := false;
    endif;
    stage2 := next2;
    if next1.valid then
      read_word := next_read;
      read_poisoned := next_poisoned;
    else
      undefine read_word;
      read_poisoned := false;
    endif;
    stage1 := next1;

    host_due := host_valid | (host_due & !read_slot);
    host_pending := host_valid | (host_pending & !read_slot);
    host_waiting := (host_waiting | issue_host) & !host_answered & !clearing;
    if host_valid then
      host_crystal := host;
      engine_waiting := true;
    elsif !host_pending & !host_waiting & !engine_waiting then
      undefine host_crystal;
    endif;

    if slice_cycle = SLICE_CYCLES - 1 then slice_cycle := 0; else slice_cycle := slice_cycle + 1; endif;

    -- clearing control and the run state's clearing flag
    switch clear_state
      case CLEAR_IDLE:
        if clearing then clear_state := CLEAR_RUN; endif;
      case CLEAR_RUN:
        if clear_addr = NADDR - 1 then
          clear_state := CLEAR_DONE;
          clear_addr := 0;
        else
          clear_addr := clear_addr + 1;
        endif;
      case CLEAR_DONE:
        if !clearing then clear_state := CLEAR_IDLE; endif;
    endswitch;
    if start then
      clearing := true;
      for a: addr_t do expected[a] := 0; endfor;
    elsif clearing & clear_done then
      clearing := false;
    endif;
  end;
end;

invariant "an idle block holds the expected counts"
  (stage1.valid | stage2.valid | stage3.valid | clearing | clear_state != CLEAR_IDLE)
    | forall a: addr_t do memory[a] = expected[a] endforall;

invariant "a read is answered"
  !engine_waiting | host_pending | host_waiting | clearing;

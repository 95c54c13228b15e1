const
  SLOTS: 2;
  PN_MAX: 3;
  GENERATIONS: 2;
  GAP: 1;                      -- fewest cycles from one request to the next
  WRITE_REGISTERED: true;      -- the new word waits one cycle in a register before the store write
  FORWARD_WRITE_STAGE: true;   -- that register also feeds the execute stage
  BYPASS_CYCLES: 2;            -- cycles the last written word stays in the bypass register

type
  slot_t: scalarset(SLOTS);
  pn_t: 0..PN_MAX;
  generation_t: 0..GENERATIONS-1;
  gap_t: 0..GAP;
  age_t: 0..BYPASS_CYCLES;
  op_t: enum { NONE, NEW, RETRY, PN_SET, INSTALL, DELETE, READ };

  word_t: record
    counter: pn_t;
    generation: generation_t;  -- stands for key ID and cipher
  end;

  request_t: record
    op: op_t;
    slot: slot_t;
    value: pn_t;
    expect: word_t;            -- reference result in stream order
    expect_valid: boolean;
    expect_drop: boolean;
  end;

  write_t: record
    enable: boolean;
    slot: slot_t;
    word: word_t;
  end;

var
  -- STORE AND FLAGS
  store: array [slot_t] of word_t;
  read_data: word_t;
  slot_valid: array [slot_t] of boolean;

  -- PIPELINE
  read_stage: request_t;
  execute_stage: request_t;
  write_stage: write_t;
  bypass: write_t;
  bypass_age: age_t;
  since_request: gap_t;

  -- REFERENCE IN STREAM ORDER
  reference: array [slot_t] of word_t;
  reference_valid: array [slot_t] of boolean;
  last_new_pn: array [slot_t] of pn_t;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.op := NONE;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.enable := false;
end;

function next_generation(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

startstate
begin
  for s: slot_t do
    store[s].counter := 0;
    store[s].generation := 0;
    slot_valid[s] := false;
    reference[s].counter := 0;
    reference[s].generation := 0;
    reference_valid[s] := false;
    undefine last_new_pn[s];
  endfor;
  undefine read_data;
  clear_request(read_stage);
  clear_request(execute_stage);
  clear_write(write_stage);
  clear_write(bypass);
  bypass_age := 0;
  since_request := GAP;
end;

ruleset op: op_t; slot: slot_t; value: pn_t do
  rule "clock"
    (op = NONE | since_request = GAP) & (op = PN_SET | value = 0)
  ==>
  var
    word: word_t;
    request: request_t;
    result: write_t;
    next_store: array [slot_t] of word_t;
  begin
    -- EXECUTE STAGE: pick the newest copy of the word
    result.enable := false;
    if execute_stage.op != NONE then
      request := execute_stage;
      word := read_data;
      if bypass_age > 0 & bypass.slot = request.slot then
        word := bypass.word;
      endif;
      if WRITE_REGISTERED & FORWARD_WRITE_STAGE & write_stage.enable then
        if write_stage.slot = request.slot then
          word := write_stage.word;
        endif;
      endif;

      switch request.op
      case NEW:
        if !slot_valid[request.slot] then
          assert request.expect_drop "data: MPDU on a valid slot dropped";
        elsif word.counter = PN_MAX then
          assert request.expect_drop "data: PN exhaustion against stream order";
          assert word.counter = request.expect.counter "data: exhausted counter differs";
        else
          assert !request.expect_drop "data: MPDU dropped against stream order";
          word.counter := word.counter + 1;
          assert word.counter = request.expect.counter "data: new MPDU PN differs from the counter in stream order";
          assert word.generation = request.expect.generation "ownership: key ID or cipher of another install";
          if !isundefined(last_new_pn[request.slot]) then
            assert word.counter > last_new_pn[request.slot] "order: PN not above the previous new MPDU of the key";
          endif;
          last_new_pn[request.slot] := word.counter;
          result.enable := true;
          result.slot := request.slot;
          result.word := word;
        endif;
      case RETRY:
        if slot_valid[request.slot] then
          assert word.generation = request.expect.generation "ownership: retry reads key ID or cipher of another install";
        endif;
      case PN_SET:
        word.counter := request.value;
        undefine last_new_pn[request.slot];
        result.enable := true;
        result.slot := request.slot;
        result.word := word;
        assert word.generation = request.expect.generation "data: PN set rewrites key ID or cipher";
      case INSTALL:
        word.counter := 0;
        word.generation := request.expect.generation;
        slot_valid[request.slot] := true;
        undefine last_new_pn[request.slot];
        result.enable := true;
        result.slot := request.slot;
        result.word := word;
      case DELETE:
        slot_valid[request.slot] := false;
      case READ:
        assert word.counter = request.expect.counter "data: slot read does not return the counter as it stands";
        assert word.generation = request.expect.generation "data: slot read returns key ID or cipher of another install";
        assert slot_valid[request.slot] = request.expect_valid "data: slot read returns the wrong valid flag";
      endswitch;
    endif;
    if !result.enable then
      undefine result;
      result.enable := false;
    endif;

    -- STORE: read before write at the same edge
    next_store := store;
    if execute_stage.op != NONE then
      undefine read_data;
    endif;
    if read_stage.op != NONE then
      read_data := store[read_stage.slot];
    endif;
    if WRITE_REGISTERED then
      if write_stage.enable then
        next_store[write_stage.slot] := write_stage.word;
        bypass := write_stage;
        bypass_age := BYPASS_CYCLES;
      elsif bypass_age > 0 then
        bypass_age := bypass_age - 1;
      endif;
      write_stage := result;
    else
      if result.enable then
        next_store[result.slot] := result.word;
        bypass := result;
        bypass_age := BYPASS_CYCLES;
      elsif bypass_age > 0 then
        bypass_age := bypass_age - 1;
      endif;
    endif;
    store := next_store;
    if bypass_age = 0 then
      clear_write(bypass);
    endif;

    -- ADVANCE
    execute_stage := read_stage;
    clear_request(read_stage);
    if since_request < GAP then
      since_request := since_request + 1;
    endif;

    -- ISSUE: reference result in stream order
    if op != NONE then
      since_request := 1;
      read_stage.op := op;
      read_stage.slot := slot;
      read_stage.value := value;
      read_stage.expect_drop := false;
      switch op
      case NEW:
        if !reference_valid[slot] | reference[slot].counter = PN_MAX then
          read_stage.expect_drop := true;
        else
          reference[slot].counter := reference[slot].counter + 1;
        endif;
      case PN_SET:
        reference[slot].counter := value;
      case INSTALL:
        reference[slot].counter := 0;
        reference[slot].generation := next_generation(reference[slot].generation);
        reference_valid[slot] := true;
      case DELETE:
        reference_valid[slot] := false;
      endswitch;
      read_stage.expect := reference[slot];
      read_stage.expect_valid := reference_valid[slot];
    endif;
  end;
endruleset;

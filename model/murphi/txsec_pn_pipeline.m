Const
  SLOTS: 2;
  PN_MAX: 3;
  GENERATIONS: 2;
  GAP: 1;                      -- fewest cycles from one request to the next
  FORWARD_WRITE_STAGE: true;   -- the write stage feeds the execute stage
  BYPASS_CYCLES: 1;            -- cycles the last written word stays in the bypass register (0 or 1)

type
  slot_t: scalarset(SLOTS);
  pn_t: 0..PN_MAX;
  next_t: 0..PN_MAX+1;         -- PN_MAX+1 marks an exhausted counter
  generation_t: 0..GENERATIONS-1;
  gap_t: 0..GAP;
  op_t: enum { NONE, NEW, RETRY, PN_SET, INSTALL, DELETE, READ };

  -- the store keeps the PN of the next new MPDU, one above the counter
  word_t: record
    next: next_t;
    generation: generation_t;  -- stands for key ID and cipher
  end;

  request_t: record
    op: op_t;
    slot: slot_t;
    value: pn_t;
    forward_hit: boolean;      -- decided at issue
    bypass_hit: boolean;       -- decided at issue
    expect: word_t;            -- reference result in stream order, next = counter + 1
    expect_valid: boolean;
    expect_drop: boolean;
  end;

  -- the write stage holds the counter, and the store takes the counter plus one
  write_t: record
    enable: boolean;
    slot: slot_t;
    counter: pn_t;
    generation: generation_t;
  end;

  bypass_t: record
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
  bypass: bypass_t;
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

function written_word(w: write_t): word_t;
var
  word: word_t;
begin
  word.next := w.counter + 1;
  word.generation := w.generation;
  return word;
end;

function next_generation(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

startstate
begin
  for s: slot_t do
    store[s].next := 1;
    store[s].generation := 0;
    slot_valid[s] := false;
    reference[s].next := 1;
    reference[s].generation := 0;
    reference_valid[s] := false;
    undefine last_new_pn[s];
  endfor;
  undefine read_data;
  undefine bypass;
  clear_request(read_stage);
  clear_request(execute_stage);
  clear_write(write_stage);
  since_request := GAP;
end;

ruleset op: op_t; slot: slot_t; value: pn_t do
  rule "clock"
    (op = NONE | since_request = GAP) & (op = PN_SET | value = 0)
  ==>
  var
    word: word_t;
    counter: pn_t;
    request: request_t;
    result: write_t;
    next_store: array [slot_t] of word_t;
  begin
    -- EXECUTE STAGE: the hits taken at issue pick the newest copy of the word
    clear_write(result);
    if execute_stage.op != NONE then
      request := execute_stage;
      word := read_data;
      if request.bypass_hit then
        word := bypass.word;
      endif;
      if request.forward_hit then
        word := written_word(write_stage);
      endif;

      switch request.op
      case NEW:
        if !slot_valid[request.slot] then
          assert request.expect_drop "data: MPDU on a valid slot dropped";
        else
          result.enable := true;
          result.slot := request.slot;
          result.generation := word.generation;
          if word.next = PN_MAX + 1 then
            -- the all-ones counter is reported and written back unchanged
            assert request.expect_drop "data: PN exhaustion against stream order";
            assert request.expect.next = PN_MAX + 1 "data: exhausted counter differs";
            result.counter := PN_MAX;
          else
            assert !request.expect_drop "data: MPDU dropped against stream order";
            counter := word.next;
            assert counter + 1 = request.expect.next "data: new MPDU PN differs from the counter in stream order";
            assert word.generation = request.expect.generation "ownership: key ID or cipher of another install";
            if !isundefined(last_new_pn[request.slot]) then
              assert counter > last_new_pn[request.slot] "order: PN not above the previous new MPDU of the key";
            endif;
            last_new_pn[request.slot] := counter;
            result.counter := counter;
          endif;
        endif;
      case RETRY:
        if slot_valid[request.slot] then
          assert word.generation = request.expect.generation "ownership: retry reads key ID or cipher of another install";
        endif;
      case PN_SET:
        undefine last_new_pn[request.slot];
        result.enable := true;
        result.slot := request.slot;
        result.counter := request.value;
        result.generation := word.generation;
        assert word.generation = request.expect.generation "data: PN set rewrites key ID or cipher";
      case INSTALL:
        slot_valid[request.slot] := true;
        undefine last_new_pn[request.slot];
        result.enable := true;
        result.slot := request.slot;
        result.counter := 0;
        result.generation := request.expect.generation;
      case DELETE:
        slot_valid[request.slot] := false;
      case READ:
        assert word.next = request.expect.next "data: slot read does not return the counter as it stands";
        assert word.generation = request.expect.generation "data: slot read returns key ID or cipher of another install";
        assert slot_valid[request.slot] = request.expect_valid "data: slot read returns the wrong valid flag";
      endswitch;
    endif;

    -- HITS OF THE REQUEST AT ISSUE, from the stages as they stand before the edge
    if read_stage.op != NONE then
      read_stage.forward_hit := FORWARD_WRITE_STAGE & result.enable;
      if read_stage.forward_hit then
        read_stage.forward_hit := result.slot = read_stage.slot;
      endif;
      read_stage.bypass_hit := BYPASS_CYCLES > 0 & write_stage.enable;
      if read_stage.bypass_hit then
        read_stage.bypass_hit := write_stage.slot = read_stage.slot;
      endif;
    endif;

    -- STORE: read before write at the same edge
    next_store := store;
    if execute_stage.op != NONE then
      undefine read_data;
    endif;
    if read_stage.op != NONE then
      read_data := store[read_stage.slot];
    endif;
    if write_stage.enable then
      next_store[write_stage.slot] := written_word(write_stage);
      if BYPASS_CYCLES > 0 then
        bypass.slot := write_stage.slot;
        bypass.word := written_word(write_stage);
      endif;
    endif;
    write_stage := result;
    store := next_store;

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
      read_stage.forward_hit := false;
      read_stage.bypass_hit := false;
      read_stage.expect_drop := false;
      switch op
      case NEW:
        if !reference_valid[slot] | reference[slot].next = PN_MAX + 1 then
          read_stage.expect_drop := true;
        else
          reference[slot].next := reference[slot].next + 1;
        endif;
      case PN_SET:
        reference[slot].next := value + 1;
      case INSTALL:
        reference[slot].next := 1;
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

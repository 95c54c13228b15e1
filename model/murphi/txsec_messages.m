const
  SLOTS: 2;
  PN_MAX: 3;
  QUEUE_DEPTH: 2;
  GENERATIONS: 2;
  RETRY_PN: 1;
  IDLE_AFTER_PUSH: true;   -- an idle report counts only if it was made after the last job push

type
  slot_t: scalarset(SLOTS);
  pn_t: 0..PN_MAX;
  generation_t: 0..GENERATIONS-1;
  entry_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  kind_t: enum { NEW, RETRY, PN_SET, INSTALL, DELETE, READ };
  stage_t: enum { QUEUED, KEYED, RUNNING, ENCRYPTED, FREEING };
  front_t: enum { FRONT_READY, FRONT_WAIT_IDLE, FRONT_INSTALL };
  install_t: enum { KEYS_NONE, KEYS_WRITING, KEYS_WRITTEN };

  packet_t: record
    kind: kind_t;
    slot: slot_t;
    value: pn_t;              -- PN set value
  end;

  job_t: record
    stage: stage_t;
    slot: slot_t;
    drop: boolean;
    generation: generation_t; -- key generation that the job must use
  end;

  bank_t: record
    keys: generation_t;
    keys_complete: boolean;
    hash: generation_t;
  end;

var
  -- QUEUE MANAGER AND STREAM-ORDER REFERENCE
  ingress_full: boolean;
  ingress: packet_t;
  reference_counter: array [slot_t] of pn_t;
  reference_valid: array [slot_t] of boolean;
  reference_generation: array [slot_t] of generation_t;

  -- FRONT END
  front: front_t;
  install_slot: slot_t;
  counter: array [slot_t] of pn_t;
  slot_valid: array [slot_t] of boolean;

  -- JOB QUEUE
  jobs: array [entry_t] of job_t;
  head: entry_t;
  count: count_t;

  -- AES CORE AND ROUND-KEY BANKS
  bank: array [slot_t] of bank_t;
  install: install_t;
  install_start: boolean;
  install_done: boolean;
  idle_report: boolean;
  report_after_push: boolean;

function entry(offset: count_t): entry_t;
begin
  return (head + offset) % QUEUE_DEPTH;
end;

function jobs_idle(): boolean;
begin
  for offset: 0..QUEUE_DEPTH-1 do
    if offset < count then
      if jobs[entry(offset)].stage = QUEUED | jobs[entry(offset)].stage = KEYED | jobs[entry(offset)].stage = RUNNING then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function aes_idle(): boolean;
begin
  return jobs_idle() & install = KEYS_NONE & !install_start & !install_done;
end;

function next_generation(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

procedure check_keys(j: job_t);
begin
  assert bank[j.slot].keys_complete "ownership: round keys read while an install writes them";
  assert bank[j.slot].keys = j.generation "ownership: round keys of the wrong install";
end;

startstate
begin
  ingress_full := false;
  undefine ingress;
  front := FRONT_READY;
  undefine install_slot;
  for s: slot_t do
    reference_counter[s] := 0;
    reference_valid[s] := false;
    reference_generation[s] := 0;
    counter[s] := 0;
    slot_valid[s] := false;
    bank[s].keys := 0;
    bank[s].keys_complete := true;
    bank[s].hash := 0;
  endfor;
  for e: entry_t do
    undefine jobs[e];
  endfor;
  head := 0;
  count := 0;
  install := KEYS_NONE;
  install_start := false;
  install_done := false;
  idle_report := true;
  report_after_push := true;
end;

-- QUEUE MANAGER

ruleset kind: kind_t; slot: slot_t; value: pn_t do
  rule "send packet"
    !ingress_full & (kind = PN_SET | value = 0)
  ==>
  begin
    ingress_full := true;
    ingress.kind := kind;
    ingress.slot := slot;
    ingress.value := value;
  end;
endruleset;

-- FRONT END

rule "front end takes an MPDU"
  ingress_full & front = FRONT_READY & (ingress.kind = NEW | ingress.kind = RETRY) & count < QUEUE_DEPTH
==>
var
  s: slot_t;
  pn: pn_t;
  drop: boolean;
  expect_pn: pn_t;
  expect_drop: boolean;
begin
  s := ingress.slot;

  -- reference
  expect_pn := 0;
  expect_drop := false;
  if !reference_valid[s] then
    expect_drop := true;
  elsif ingress.kind = RETRY then
    expect_pn := RETRY_PN;
  elsif reference_counter[s] = PN_MAX then
    expect_drop := true;
    expect_pn := PN_MAX;
  else
    reference_counter[s] := reference_counter[s] + 1;
    expect_pn := reference_counter[s];
  endif;

  -- PN unit
  pn := 0;
  drop := false;
  if !slot_valid[s] then
    drop := true;
  elsif ingress.kind = RETRY then
    pn := RETRY_PN;
  elsif counter[s] = PN_MAX then
    drop := true;
    pn := counter[s];
  else
    counter[s] := counter[s] + 1;
    pn := counter[s];
  endif;
  assert drop = expect_drop "data: MPDU dropped or kept against stream order";
  assert pn = expect_pn "data: MPDU or status PN differs from the counter in stream order";

  jobs[entry(count)].stage := QUEUED;
  jobs[entry(count)].slot := s;
  jobs[entry(count)].drop := drop;
  jobs[entry(count)].generation := reference_generation[s];
  count := count + 1;
  report_after_push := false;
  ingress_full := false;
  undefine ingress;
end;

rule "front end takes a configuration packet"
  ingress_full & front = FRONT_READY & !(ingress.kind = NEW | ingress.kind = RETRY)
==>
var
  s: slot_t;
begin
  s := ingress.slot;
  switch ingress.kind
  case PN_SET:
    reference_counter[s] := ingress.value;
    counter[s] := ingress.value;
  case DELETE:
    reference_valid[s] := false;
    slot_valid[s] := false;
  case READ:
    assert counter[s] = reference_counter[s] "data: slot read does not return the counter as it stands";
    assert slot_valid[s] = reference_valid[s] "data: slot read returns the wrong valid flag";
  case INSTALL:
    reference_counter[s] := 0;
    reference_valid[s] := true;
    reference_generation[s] := next_generation(reference_generation[s]);
    front := FRONT_WAIT_IDLE;
    install_slot := s;
  endswitch;
  if ingress.kind != INSTALL then
    ingress_full := false;
    undefine ingress;
  endif;
end;

rule "front end starts the install"
  front = FRONT_WAIT_IDLE & idle_report & (report_after_push | !IDLE_AFTER_PUSH)
==>
begin
  front := FRONT_INSTALL;
  install_start := true;
end;

rule "front end takes install done"
  install_done
==>
begin
  assert front = FRONT_INSTALL "unexpected install done";
  install_done := false;
  counter[install_slot] := 0;
  slot_valid[install_slot] := true;
  front := FRONT_READY;
  ingress_full := false;
  undefine ingress;
  undefine install_slot;
end;

-- AES CORE

rule "AES reports idle"
  idle_report != aes_idle() | !report_after_push
==>
begin
  idle_report := aes_idle();
  report_after_push := true;
end;

rule "AES takes install start"
  install_start
==>
begin
  assert jobs_idle() & install = KEYS_NONE "unexpected install start: a job is still on the AES side";
  install_start := false;
  install := KEYS_WRITING;
  bank[install_slot].keys_complete := false;
  bank[install_slot].keys := next_generation(bank[install_slot].keys);
end;

rule "AES writes the round keys"
  install = KEYS_WRITING
==>
begin
  bank[install_slot].keys_complete := true;
  install := KEYS_WRITTEN;
end;

rule "AES writes the hash subkey"
  install = KEYS_WRITTEN
==>
begin
  bank[install_slot].hash := bank[install_slot].keys;
  install := KEYS_NONE;
  install_done := true;
end;

ruleset offset: 0..QUEUE_DEPTH-1 do
  rule "AES fetches rk0 and H"
    offset < count & jobs[entry(offset)].stage = QUEUED & !jobs[entry(offset)].drop
  ==>
  begin
    check_keys(jobs[entry(offset)]);
    assert bank[jobs[entry(offset)].slot].hash = jobs[entry(offset)].generation "ownership: hash subkey of the wrong install";
    jobs[entry(offset)].stage := KEYED;
  end;

  rule "AES takes a job"
    offset < count
    & (jobs[entry(offset)].stage = KEYED | (jobs[entry(offset)].stage = QUEUED & jobs[entry(offset)].drop))
    & forall other: 0..QUEUE_DEPTH-1 do
        other >= offset | jobs[entry(other)].stage = ENCRYPTED | jobs[entry(other)].stage = FREEING
      end
  ==>
  begin
    if jobs[entry(offset)].drop then
      jobs[entry(offset)].stage := ENCRYPTED;
    else
      jobs[entry(offset)].stage := RUNNING;
    endif;
  end;

  rule "AES computes a block"
    offset < count & jobs[entry(offset)].stage = RUNNING
  ==>
  begin
    check_keys(jobs[entry(offset)]);
    jobs[entry(offset)].stage := ENCRYPTED;
  end;
endruleset;

-- MERGE

rule "merge sends the oldest job"
  count > 0 & jobs[head].stage = ENCRYPTED
==>
begin
  jobs[head].stage := FREEING;
end;

rule "job queue takes merge done"
  count > 0 & jobs[head].stage = FREEING
==>
begin
  undefine jobs[head];
  head := entry(1);
  count := count - 1;
end;

invariant "at most one install in flight"
  install != KEYS_NONE -> front = FRONT_INSTALL;

invariant "job queue stays in order"
  forall offset: 0..QUEUE_DEPTH-2 do
    offset + 1 < count & jobs[entry(offset + 1)].stage = RUNNING
      -> (jobs[entry(offset)].stage = ENCRYPTED | jobs[entry(offset)].stage = FREEING)
  end;

-- Lahr-ORB ordering, one message at a time

const
  -- 0 clean, 1 count-based io ordering wait, 2 no GO wait,
  -- 3 conflict hold behind the oldest match
  FAULT : 0;

  ENTRIES : 2;
  LINES : 2;
  RESPONSES : 2;
  NONPOSTED_PLACES : 1;
  COMPLETION_PLACES : 1;

  -- the posted count of fault 1 wraps at COUNT_RANGE, and the pass cover
  -- asks for more passes than that
  COUNT_RANGE : 4;
  PASS_GOAL : 5;

type
  Entry : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Line : 0..LINES-1;
  Response : 0..RESPONSES-1;
  ResponseCount : 0..RESPONSES;
  Count : 0..COUNT_RANGE-1;
  Stage : enum { QUEUED, SENT };

  -- write side: one entry per posted write in the block
  WriteEntry : record
    valid : boolean;
    stage : Stage;
    line : Line;
    hold : boolean;
    hold_index : Entry;
    after_request : array [Entry] of boolean;
  end;

  -- request side: one entry per cache request in the block
  RequestEntry : record
    valid : boolean;
    stage : Stage;
    line : Line;
    hold : boolean;
    hold_index : Entry;
    go_wait : boolean;
    go_index : Response;
    after_posted : array [Entry] of boolean;
    after_response : array [Response] of boolean;
  end;

  -- non-posted request or completion
  IoEntry : record
    wait : boolean;
    wait_index : Entry;
    target : Count;
    after_posted : array [Entry] of boolean;
  end;

var
  write_side : array [Entry] of WriteEntry;
  write_head : Entry;
  write_count : EntryCount;

  request_side : array [Entry] of RequestEntry;
  request_head : Entry;
  request_count : EntryCount;

  nonposted : array [0..NONPOSTED_PLACES-1] of IoEntry;
  nonposted_count : 0..NONPOSTED_PLACES;
  completion : array [0..COMPLETION_PLACES-1] of IoEntry;
  completion_count : 0..COMPLETION_PLACES;

  response_head : Response;
  response_count : ResponseCount;

  posted_accepted : Count;
  posted_chosen : Count;

  -- checker state
  passes : 0..PASS_GOAL;
  draining : boolean;

-- ring positions

function write_at(k : EntryCount) : Entry;
begin
  return (write_head + k) % ENTRIES;
end;

function request_at(k : EntryCount) : Entry;
begin
  return (request_head + k) % ENTRIES;
end;

function response_at(k : Response) : Response;
begin
  return (response_head + k) % RESPONSES;
end;

function response_valid(s : Response) : boolean;
begin
  return (s + RESPONSES - response_head) % RESPONSES < response_count;
end;

-- oldest queued posted write, the head of the posted queue

function posted_queued() : boolean;
begin
  return exists k : Entry do
    k < write_count & write_side[write_at(k)].stage = QUEUED
  end;
end;

function posted_head() : Entry;
var j : Entry;
begin
  for k : Entry do
    if k < write_count then
      j := write_at(k);
      if write_side[j].stage = QUEUED then
        return j;
      endif;
    endif;
  end;
  error "posted queue is empty";
end;

function request_queued() : boolean;
begin
  return exists k : Entry do
    k < request_count & request_side[request_at(k)].stage = QUEUED
  end;
end;

function request_queue_head() : Entry;
var j : Entry;
begin
  for k : Entry do
    if k < request_count then
      j := request_at(k);
      if request_side[j].stage = QUEUED then
        return j;
      endif;
    endif;
  end;
  error "request queue is empty";
end;

-- io ordering wait

function io_ready(e : IoEntry) : boolean;
begin
  if FAULT = 1 then
    -- half-range compare of the chosen count against the recorded count
    return (posted_chosen + COUNT_RANGE - e.target) % COUNT_RANGE < COUNT_RANGE / 2;
  else
    return !e.wait;
  endif;
end;

procedure record_io_wait(var e : IoEntry);
var j : Entry;
begin
  e.wait := false;
  undefine e.wait_index;
  if FAULT = 1 then
    e.target := posted_accepted;
  else
    undefine e.target;
  endif;
  for k : Entry do
    if k < write_count then
      j := write_at(k);
      e.after_posted[j] := write_side[j].stage = QUEUED;
      if write_side[j].stage = QUEUED then
        e.wait := true;
        e.wait_index := j;
      endif;
    else
      e.after_posted[write_at(k)] := false;
    endif;
  end;
end;

-- pulses

procedure posted_choice_pulse(j : Entry);
begin
  for n := 0 to NONPOSTED_PLACES-1 do
    if n < nonposted_count then
      nonposted[n].after_posted[j] := false;
      if nonposted[n].wait & nonposted[n].wait_index = j then
        nonposted[n].wait := false;
        undefine nonposted[n].wait_index;
      endif;
    endif;
  end;
  for n := 0 to COMPLETION_PLACES-1 do
    if n < completion_count then
      completion[n].after_posted[j] := false;
      if completion[n].wait & completion[n].wait_index = j then
        completion[n].wait := false;
        undefine completion[n].wait_index;
      endif;
    endif;
  end;
  for r : Entry do
    if request_side[r].valid then
      request_side[r].after_posted[j] := false;
    endif;
  end;
end;

procedure response_choice_pulse(s : Response);
begin
  for r : Entry do
    if request_side[r].valid then
      request_side[r].after_response[s] := false;
      if request_side[r].go_wait & request_side[r].go_index = s then
        request_side[r].go_wait := false;
        undefine request_side[r].go_index;
      endif;
    endif;
  end;
end;

procedure request_choice_pulse(r : Entry);
begin
  for j : Entry do
    if write_side[j].valid then
      write_side[j].after_request[r] := false;
    endif;
  end;
end;

procedure write_free_pulse(j : Entry);
begin
  for r : Entry do
    if request_side[r].valid then
      if request_side[r].hold & request_side[r].hold_index = j then
        request_side[r].hold := false;
        undefine request_side[r].hold_index;
      endif;
    endif;
  end;
end;

procedure request_free_pulse(r : Entry);
begin
  for j : Entry do
    if write_side[j].valid then
      if write_side[j].hold & write_side[j].hold_index = r then
        write_side[j].hold := false;
        undefine write_side[j].hold_index;
      endif;
    endif;
  end;
end;

procedure clear_write(j : Entry);
begin
  undefine write_side[j];
  write_side[j].valid := false;
end;

procedure clear_request(r : Entry);
begin
  undefine request_side[r];
  request_side[r].valid := false;
end;

startstate
begin
  for j : Entry do
    clear_write(j);
    clear_request(j);
  end;
  write_head := 0;
  write_count := 0;
  request_head := 0;
  request_count := 0;
  undefine nonposted;
  nonposted_count := 0;
  undefine completion;
  completion_count := 0;
  response_head := 0;
  response_count := 0;
  posted_accepted := 0;
  posted_chosen := 0;
  passes := 0;
  draining := false;
end;

-- arrivals

ruleset line : Line do
  rule "posted write arrives"
    !draining & write_count < ENTRIES
  ==>
  var j : Entry;
  var r : Entry;
  begin
    j := write_at(write_count);
    if write_side[j].valid then
      error "posted write given a busy entry";
    endif;
    undefine write_side[j];
    write_side[j].valid := true;
    write_side[j].stage := QUEUED;
    write_side[j].line := line;
    write_side[j].hold := false;

    -- compare against the request side
    for k : Entry do
      r := request_at(k);
      write_side[j].after_request[r] := false;
      if k < request_count then
        if request_side[r].line = line then
          write_side[j].after_request[r] := request_side[r].stage = QUEUED;
          write_side[j].hold := true;
          write_side[j].hold_index := r;
        endif;
      endif;
    end;

    write_count := write_count + 1;
    if FAULT = 1 then
      posted_accepted := (posted_accepted + 1) % COUNT_RANGE;
    endif;
  end;

  rule "cache request arrives"
    !draining & request_count < ENTRIES
  ==>
  var r : Entry;
  var j : Entry;
  var found : boolean;
  begin
    r := request_at(request_count);
    if request_side[r].valid then
      error "cache request given a busy entry";
    endif;
    undefine request_side[r];
    request_side[r].valid := true;
    request_side[r].stage := QUEUED;
    request_side[r].line := line;
    request_side[r].hold := false;

    -- compare against the write side, youngest match wins
    found := false;
    for k : Entry do
      j := write_at(k);
      request_side[r].after_posted[j] := false;
      if k < write_count then
        if write_side[j].line = line then
          request_side[r].after_posted[j] := write_side[j].stage = QUEUED;
          if !(FAULT = 3 & found) then
            request_side[r].hold := true;
            request_side[r].hold_index := j;
          endif;
          found := true;
        endif;
      endif;
    end;

    -- GO wait on the youngest response
    for s : Response do
      request_side[r].after_response[s] := response_valid(s);
    end;
    request_side[r].go_wait := false;
    if response_count > 0 & FAULT != 2 then
      request_side[r].go_wait := true;
      request_side[r].go_index := response_at(response_count - 1);
    endif;

    request_count := request_count + 1;
  end;
end;

rule "non-posted request arrives"
  !draining & nonposted_count < NONPOSTED_PLACES
==>
begin
  record_io_wait(nonposted[nonposted_count]);
  nonposted_count := nonposted_count + 1;
end;

rule "completion arrives"
  !draining & completion_count < COMPLETION_PLACES
==>
begin
  record_io_wait(completion[completion_count]);
  completion_count := completion_count + 1;
end;

rule "cache response arrives"
  !draining & response_count < RESPONSES
==>
begin
  response_count := response_count + 1;
end;

-- choices; the link sees messages in choice order

rule "choose posted write"
  posted_queued() & !write_side[posted_head()].hold
==>
var j : Entry;
begin
  j := posted_head();
  assert !(exists r : Entry do write_side[j].after_request[r] end)
    "posted write passes an older cache request to its line";
  write_side[j].stage := SENT;
  if FAULT = 1 then
    posted_chosen := (posted_chosen + 1) % COUNT_RANGE;
  endif;
  posted_choice_pulse(j);

  -- a pass of a stalled non-posted request
  if nonposted_count > 0 then
    if !(exists k : Entry do nonposted[0].after_posted[k] end) & passes < PASS_GOAL then
      passes := passes + 1;
    endif;
  endif;
end;

rule "choose non-posted request"
  nonposted_count > 0 & io_ready(nonposted[0])
==>
begin
  assert !(exists j : Entry do nonposted[0].after_posted[j] end)
    "non-posted request passes an older posted write";
  for n := 0 to NONPOSTED_PLACES-1 do
    if n + 1 < NONPOSTED_PLACES then
      nonposted[n] := nonposted[n+1];
    endif;
  end;
  undefine nonposted[NONPOSTED_PLACES-1];
  nonposted_count := nonposted_count - 1;
  passes := 0;
end;

rule "choose completion"
  completion_count > 0 & io_ready(completion[0])
==>
begin
  assert !(exists j : Entry do completion[0].after_posted[j] end)
    "completion passes an older posted write";
  for n := 0 to COMPLETION_PLACES-1 do
    if n + 1 < COMPLETION_PLACES then
      completion[n] := completion[n+1];
    endif;
  end;
  undefine completion[COMPLETION_PLACES-1];
  completion_count := completion_count - 1;
end;

rule "choose cache request"
  request_queued()
  & !request_side[request_queue_head()].hold & !request_side[request_queue_head()].go_wait
==>
var r : Entry;
begin
  r := request_queue_head();
  assert !(exists j : Entry do request_side[r].after_posted[j] end)
    "cache request passes an older posted write to its line";
  assert !(exists s : Response do request_side[r].after_response[s] end)
    "cache request passes an older cache response";
  request_side[r].stage := SENT;
  request_choice_pulse(r);
end;

rule "choose cache response"
  response_count > 0
==>
begin
  response_choice_pulse(response_head);
  response_head := (response_head + 1) % RESPONSES;
  response_count := response_count - 1;
end;

-- last slot leaves, entry freed

rule "posted write leaves"
  write_count > 0 & write_side[write_head].stage = SENT
==>
begin
  write_free_pulse(write_head);
  clear_write(write_head);
  write_head := (write_head + 1) % ENTRIES;
  write_count := write_count - 1;
end;

rule "cache request leaves"
  request_count > 0 & request_side[request_head].stage = SENT
==>
begin
  request_free_pulse(request_head);
  clear_request(request_head);
  request_head := (request_head + 1) % ENTRIES;
  request_count := request_count - 1;
end;

-- mesh stop

rule "mesh stops sending"
  !draining
==>
begin
  draining := true;
end;

-- checks

invariant "entries are valid exactly inside their ring"
  forall k : Entry do
    write_side[write_at(k)].valid = (k < write_count)
    & request_side[request_at(k)].valid = (k < request_count)
  end;

invariant "a conflict hold names a live entry of the other side"
  forall j : Entry do
    (write_side[j].valid & write_side[j].hold -> request_side[write_side[j].hold_index].valid)
    & (request_side[j].valid & request_side[j].hold -> write_side[request_side[j].hold_index].valid)
  end;

invariant "no two entries hold each other"
  forall j : Entry do forall r : Entry do
    !(write_side[j].valid & write_side[j].hold & write_side[j].hold_index = r
      & request_side[r].valid & request_side[r].hold & request_side[r].hold_index = j)
  end end;

invariant "a GO wait names a response in the block"
  forall r : Entry do
    request_side[r].valid & request_side[r].go_wait -> response_valid(request_side[r].go_index)
  end;

invariant "an io ordering wait names a queued posted write"
  forall n : 0..NONPOSTED_PLACES-1 do
    n < nonposted_count & nonposted[n].wait
    -> write_side[nonposted[n].wait_index].valid & write_side[nonposted[n].wait_index].stage = QUEUED
  end;

invariant "an io request with no older posted write left is not held"
  (nonposted_count > 0 & !(exists j : Entry do nonposted[0].after_posted[j] end) -> io_ready(nonposted[0]))
  & (completion_count > 0 & !(exists j : Entry do completion[0].after_posted[j] end) -> io_ready(completion[0]));

cover "posted writes pass a stalled non-posted request more often than the count range"
  passes = PASS_GOAL;

cover "cache request held by a posted write and a response at once"
  exists r : Entry do
    request_side[r].valid & request_side[r].hold & request_side[r].go_wait
  end;

liveness "every message leaves once the mesh stops"
  draining & write_count = 0 & request_count = 0 & nonposted_count = 0
  & completion_count = 0 & response_count = 0;

-- Lahr-ORB ordering pipeline, one rule per core cycle

const
  -- 0 clean, 1 waits cleared by reading the valid bit, 2 freed entry kept in
  -- the compare, 3 match on the other port register ignored,
  -- 4 GO wait ignores a response transferred in the same cycle
  FAULT : 0;

  ENTRIES : 2;
  LINES : 2;
  RESPONSES : 2;

type
  Entry : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Line : 0..LINES-1;
  Response : 0..RESPONSES-1;
  ResponseCount : 0..RESPONSES;

  -- mesh inputs of one cycle
  IoInput : enum { IO_NONE, IO_POSTED_0, IO_POSTED_1, IO_NONPOSTED };
  RequestInput : enum { REQUEST_NONE, REQUEST_0, REQUEST_1 };
  Choice : enum { CHOOSE_NONE, CHOOSE_POSTED, CHOOSE_NONPOSTED, CHOOSE_REQUEST, CHOOSE_RESPONSE };

  -- slot stages that end in a free pulse
  SlotKind : enum { SLOT_OTHER, SLOT_WRITE, SLOT_REQUEST };
  Slot : record
    kind : SlotKind;
    index : Entry;
  end;

  IoPort : record
    valid : boolean;
    posted : boolean;
    line : Line;
  end;

  RequestPort : record
    valid : boolean;
    line : Line;
  end;

  WriteEntry : record
    valid : boolean;
    queued : boolean;
    line : Line;
    hold : boolean;
    hold_index : Entry;
    after_request : array [Entry] of boolean;
  end;

  RequestEntry : record
    valid : boolean;
    queued : boolean;
    line : Line;
    hold : boolean;
    hold_index : Entry;
    go_wait : boolean;
    go_index : Response;
    after_posted : array [Entry] of boolean;
    after_response : array [Response] of boolean;
  end;

  NonpostedEntry : record
    valid : boolean;
    wait : boolean;
    wait_index : Entry;
    after_posted : array [Entry] of boolean;
  end;

var
  io_port : IoPort;
  request_port : RequestPort;
  response_port : boolean;

  write_side : array [Entry] of WriteEntry;
  write_head : Entry;
  write_count : EntryCount;

  request_side : array [Entry] of RequestEntry;
  request_head : Entry;
  request_count : EntryCount;

  nonposted : NonpostedEntry;

  response_head : Response;
  response_count : ResponseCount;

  -- arbiter and slot pipeline
  data_pending : boolean;
  data_index : Entry;
  select_stage : Slot;
  read_stage : Slot;

  draining : boolean;

function write_at(k : EntryCount) : Entry;
begin
  return (write_head + k) % ENTRIES;
end;

function request_at(k : EntryCount) : Entry;
begin
  return (request_head + k) % ENTRIES;
end;

function response_valid(s : Response) : boolean;
begin
  return (s + RESPONSES - response_head) % RESPONSES < response_count;
end;

function frees(slot : Slot; kind : SlotKind) : 0..1;
begin
  if slot.kind = kind then
    return 1;
  endif;
  return 0;
end;

-- queue heads

function posted_head_exists() : boolean;
begin
  return exists j : Entry do write_side[j].valid & write_side[j].queued end;
end;

function posted_head() : Entry;
var j : Entry;
begin
  for k : Entry do
    j := write_at(k);
    if write_side[j].valid & write_side[j].queued then
      return j;
    endif;
  end;
  error "posted queue is empty";
end;

function request_head_exists() : boolean;
begin
  return exists r : Entry do request_side[r].valid & request_side[r].queued end;
end;

function request_queue_head() : Entry;
var r : Entry;
begin
  for k : Entry do
    r := request_at(k);
    if request_side[r].valid & request_side[r].queued then
      return r;
    endif;
  end;
  error "request queue is empty";
end;

-- registered ready; frees already past the arbiter are counted, because
-- nothing after the arbiter stalls

function posted_ready() : boolean;
var taken : 0..1;
begin
  taken := 0;
  if io_port.valid & io_port.posted then
    taken := 1;
  endif;
  return ENTRIES - write_count + frees(read_stage, SLOT_WRITE) + frees(select_stage, SLOT_WRITE) > taken;
end;

function nonposted_ready() : boolean;
begin
  return !nonposted.valid & !(io_port.valid & !io_port.posted);
end;

function request_ready() : boolean;
var taken : 0..1;
begin
  taken := 0;
  if request_port.valid then
    taken := 1;
  endif;
  return ENTRIES - request_count + frees(read_stage, SLOT_REQUEST) + frees(select_stage, SLOT_REQUEST) > taken;
end;

function response_ready() : boolean;
var taken : 0..1;
begin
  taken := 0;
  if response_port then
    taken := 1;
  endif;
  return response_count + taken < RESPONSES;
end;

-- a hold in force; the faulty variant reads the named entry's valid bit

function write_held(j : Entry) : boolean;
begin
  if FAULT = 1 then
    return write_side[j].hold & request_side[write_side[j].hold_index].valid;
  endif;
  return write_side[j].hold;
end;

function request_held(r : Entry) : boolean;
begin
  if FAULT = 1 then
    return request_side[r].hold & write_side[request_side[r].hold_index].valid;
  endif;
  return request_side[r].hold;
end;

-- eligibility at the arbiter

function choice_allowed(c : Choice) : boolean;
var j : Entry;
var r : Entry;
begin
  switch c
  case CHOOSE_NONE:
    return true;
  case CHOOSE_POSTED:
    if data_pending | !posted_head_exists() then
      return false;
    endif;
    j := posted_head();
    return !write_held(j);
  case CHOOSE_NONPOSTED:
    return !data_pending & nonposted.valid & !nonposted.wait;
  case CHOOSE_REQUEST:
    if data_pending | !request_head_exists() then
      return false;
    endif;
    r := request_queue_head();
    return !request_held(r) & !request_side[r].go_wait;
  case CHOOSE_RESPONSE:
    return !data_pending & response_count > 0;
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

procedure clear_slot(var slot : Slot);
begin
  undefine slot;
  slot.kind := SLOT_OTHER;
end;

startstate
begin
  undefine io_port;
  io_port.valid := false;
  undefine request_port;
  request_port.valid := false;
  response_port := false;
  for j : Entry do
    clear_write(j);
    clear_request(j);
  end;
  write_head := 0;
  write_count := 0;
  request_head := 0;
  request_count := 0;
  undefine nonposted;
  nonposted.valid := false;
  response_head := 0;
  response_count := 0;
  data_pending := false;
  undefine data_index;
  clear_slot(select_stage);
  clear_slot(read_stage);
  draining := false;
end;

ruleset io_input : IoInput; request_input : RequestInput; response_input : boolean; choice : Choice do
  rule "clock"
    choice_allowed(choice)
    & (io_input = IO_NONE | !draining & (io_input = IO_NONPOSTED -> nonposted_ready())
                                      & (io_input != IO_NONPOSTED -> posted_ready()))
    & (request_input = REQUEST_NONE | !draining & request_ready())
    & (!response_input | !draining & response_ready())
  ==>
  var old_write : array [Entry] of WriteEntry;
  var old_request : array [Entry] of RequestEntry;
  var old_write_head : Entry;
  var old_request_head : Entry;
  var freed_write : boolean;
  var freed_request : boolean;
  var freed_index : Entry;
  var chosen_write : boolean;
  var chosen_write_index : Entry;
  var chosen_request : boolean;
  var chosen_request_index : Entry;
  var chosen_response : boolean;
  var chosen_response_index : Response;
  var new_write_index : Entry;
  var new_request_index : Entry;
  var new_response_index : Response;
  var j : Entry;
  var r : Entry;
  begin
    -- registered state seen by this cycle
    old_write := write_side;
    old_request := request_side;
    old_write_head := write_head;
    old_request_head := request_head;

    -- free pulse of the slot loaded into the slot register
    freed_write := read_stage.kind = SLOT_WRITE;
    freed_request := read_stage.kind = SLOT_REQUEST;
    if read_stage.kind != SLOT_OTHER then
      freed_index := read_stage.index;
    endif;
    if freed_write then
      assert freed_index = write_head & write_side[freed_index].valid & !write_side[freed_index].queued
        "write entry freed out of order or before it was chosen";
      clear_write(freed_index);
      write_head := (write_head + 1) % ENTRIES;
      write_count := write_count - 1;
    endif;
    if freed_request then
      assert freed_index = request_head & request_side[freed_index].valid & !request_side[freed_index].queued
        "request entry freed out of order or before it was chosen";
      clear_request(freed_index);
      request_head := (request_head + 1) % ENTRIES;
      request_count := request_count - 1;
    endif;

    -- slot pipeline and arbiter
    read_stage := select_stage;
    clear_slot(select_stage);
    chosen_write := false;
    chosen_request := false;
    chosen_response := false;
    if data_pending then
      select_stage.kind := SLOT_WRITE;
      select_stage.index := data_index;
      data_pending := false;
      undefine data_index;
    endif;
    switch choice
    case CHOOSE_NONE:
    case CHOOSE_POSTED:
      j := posted_head();
      assert !(exists q : Entry do write_side[j].after_request[q] end)
        "posted write passes an older cache request to its line";
      chosen_write := true;
      chosen_write_index := j;
      write_side[j].queued := false;
      data_pending := true;
      data_index := j;
    case CHOOSE_NONPOSTED:
      assert !(exists q : Entry do nonposted.after_posted[q] end)
        "non-posted request passes an older posted write";
      undefine nonposted;
      nonposted.valid := false;
    case CHOOSE_REQUEST:
      r := request_queue_head();
      assert !(exists q : Entry do request_side[r].after_posted[q] end)
        "cache request passes an older posted write to its line";
      assert !(exists s : Response do request_side[r].after_response[s] end)
        "cache request passes an older cache response";
      chosen_request := true;
      chosen_request_index := r;
      request_side[r].queued := false;
      select_stage.kind := SLOT_REQUEST;
      select_stage.index := r;
    case CHOOSE_RESPONSE:
      chosen_response := true;
      chosen_response_index := response_head;
      response_head := (response_head + 1) % RESPONSES;
      response_count := response_count - 1;
    end;

    -- choice pulses: io ordering waits, GO waits, order record
    if chosen_write then
      if nonposted.valid then
        nonposted.after_posted[chosen_write_index] := false;
        if nonposted.wait & nonposted.wait_index = chosen_write_index then
          nonposted.wait := false;
          undefine nonposted.wait_index;
        endif;
      endif;
      for q : Entry do
        if request_side[q].valid then
          request_side[q].after_posted[chosen_write_index] := false;
        endif;
      end;
    endif;
    if chosen_request then
      for q : Entry do
        if write_side[q].valid then
          write_side[q].after_request[chosen_request_index] := false;
        endif;
      end;
    endif;
    if chosen_response then
      for q : Entry do
        if request_side[q].valid then
          request_side[q].after_response[chosen_response_index] := false;
          if request_side[q].go_wait & request_side[q].go_index = chosen_response_index then
            request_side[q].go_wait := false;
            undefine request_side[q].go_index;
          endif;
        endif;
      end;
    endif;

    -- conflict waits released
    for q : Entry do
      if write_side[q].valid & write_side[q].hold then
        if FAULT = 1 then
          if !old_request[write_side[q].hold_index].valid then
            write_side[q].hold := false;
            undefine write_side[q].hold_index;
          endif;
        elsif freed_request & write_side[q].hold_index = freed_index then
          write_side[q].hold := false;
          undefine write_side[q].hold_index;
        endif;
      endif;
      if request_side[q].valid & request_side[q].hold then
        if FAULT = 1 then
          if !old_write[request_side[q].hold_index].valid then
            request_side[q].hold := false;
            undefine request_side[q].hold_index;
          endif;
        elsif freed_write & request_side[q].hold_index = freed_index then
          request_side[q].hold := false;
          undefine request_side[q].hold_index;
        endif;
      endif;
    end;

    -- ring tails after this cycle's free
    new_write_index := write_at(write_count);
    new_request_index := request_at(request_count);
    new_response_index := (response_head + response_count) % RESPONSES;

    -- posted write from the io port register
    if io_port.valid & io_port.posted then
      j := new_write_index;
      assert !write_side[j].valid "posted write given a busy entry";
      assert !(select_stage.kind = SLOT_WRITE & select_stage.index = j)
        "write entry reused before its last slot is read";
      if freed_write & freed_index = j then
        cover "write index freed and taken in the same cycle" true;
      endif;
      undefine write_side[j];
      write_side[j].valid := true;
      write_side[j].queued := true;
      write_side[j].line := io_port.line;
      write_side[j].hold := false;
      for k : Entry do
        r := (old_request_head + k) % ENTRIES;
        write_side[j].after_request[r] := false;
        if old_request[r].valid & old_request[r].line = io_port.line then
          if freed_request & freed_index = r & FAULT != 2 then
            cover "posted write skips a request freed in its compare cycle" true;
          else
            write_side[j].hold := true;
            write_side[j].hold_index := r;
          endif;
          write_side[j].after_request[r] := old_request[r].queued & !(chosen_request & chosen_request_index = r);
        endif;
      end;
      write_count := write_count + 1;
      if request_port.valid & request_port.line = io_port.line then
        cover "posted write and cache request to one line in the same cycle" true;
      endif;
    endif;

    -- non-posted request from the io port register
    if io_port.valid & !io_port.posted then
      assert !nonposted.valid "non-posted request given a busy place";
      undefine nonposted;
      nonposted.valid := true;
      nonposted.wait := false;
      for k : Entry do
        j := write_at(k);
        nonposted.after_posted[j] := old_write[j].valid & old_write[j].queued
                                     & !(chosen_write & chosen_write_index = j);
        if nonposted.after_posted[j] then
          nonposted.wait := true;
          nonposted.wait_index := j;
        endif;
      end;
    endif;

    -- cache request from its port register
    if request_port.valid then
      r := new_request_index;
      assert !request_side[r].valid "cache request given a busy entry";
      assert !(select_stage.kind = SLOT_REQUEST & select_stage.index = r)
        "request entry reused before its slot is read";
      if freed_request & freed_index = r then
        cover "request index freed and taken in the same cycle" true;
      endif;
      undefine request_side[r];
      request_side[r].valid := true;
      request_side[r].queued := true;
      request_side[r].line := request_port.line;
      request_side[r].hold := false;

      -- table entries, oldest first, then the io port register
      for k : Entry do
        j := (old_write_head + k) % ENTRIES;
        request_side[r].after_posted[j] := false;
        if old_write[j].valid & old_write[j].line = request_port.line then
          if freed_write & freed_index = j & FAULT != 2 then
            cover "cache request skips a posted write freed in its compare cycle" true;
          else
            request_side[r].hold := true;
            request_side[r].hold_index := j;
          endif;
          request_side[r].after_posted[j] := old_write[j].queued & !(chosen_write & chosen_write_index = j);
        endif;
      end;
      if io_port.valid & io_port.posted & io_port.line = request_port.line then
        request_side[r].after_posted[new_write_index] := true;
        if FAULT != 3 then
          request_side[r].hold := true;
          request_side[r].hold_index := new_write_index;
        endif;
        if freed_write & freed_index = new_write_index then
          cover "cache request waits on a posted write that takes the freed index" true;
        endif;
      endif;

      -- GO wait on the youngest response
      for s : Response do
        request_side[r].after_response[s] := response_valid(s);
      end;
      request_side[r].go_wait := false;
      if response_port & FAULT != 4 then
        request_side[r].go_wait := true;
        request_side[r].go_index := new_response_index;
        request_side[r].after_response[new_response_index] := true;
      elsif response_count > 0 then
        request_side[r].go_wait := true;
        request_side[r].go_index := (response_head + response_count - 1) % RESPONSES;
      endif;
      if response_port then
        request_side[r].after_response[new_response_index] := true;
      endif;
      request_count := request_count + 1;
    endif;

    -- cache response from its port register
    if response_port then
      response_count := response_count + 1;
    endif;

    -- port registers capture this cycle's transfers
    undefine io_port;
    io_port.valid := io_input != IO_NONE;
    if io_input != IO_NONE then
      io_port.posted := io_input != IO_NONPOSTED;
      if io_input = IO_POSTED_0 then
        io_port.line := 0;
      elsif io_input = IO_POSTED_1 then
        io_port.line := 1;
      endif;
    endif;
    undefine request_port;
    request_port.valid := request_input != REQUEST_NONE;
    if request_input = REQUEST_0 then
      request_port.line := 0;
    elsif request_input = REQUEST_1 then
      request_port.line := 1;
    endif;
    response_port := response_input;
  end;
end;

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
    (write_side[j].valid & write_held(j) -> request_side[write_side[j].hold_index].valid)
    & (request_side[j].valid & request_held(j) -> write_side[request_side[j].hold_index].valid)
  end;

invariant "no two entries hold each other"
  forall j : Entry do forall r : Entry do
    !(write_side[j].valid & write_held(j) & write_side[j].hold_index = r
      & request_side[r].valid & request_held(r) & request_side[r].hold_index = j)
  end end;

invariant "a GO wait names a response in the block"
  forall r : Entry do
    request_side[r].valid & request_side[r].go_wait -> response_valid(request_side[r].go_index)
  end;

invariant "a non-posted request with no older posted write left is not held"
  nonposted.valid & !(exists j : Entry do nonposted.after_posted[j] end) -> !nonposted.wait;

liveness "every message leaves once the mesh stops"
  draining & !io_port.valid & !request_port.valid & !response_port
  & write_count = 0 & request_count = 0 & !nonposted.valid & response_count = 0;

-- This message model of the page and completion protocol leaves out the LUN, commands other
-- than READ and WRITE, overlapped tags and the task-management IU's own tag, and it takes a
-- sub-command as one page and a page as one data word. Each IU, TLP and bus item is taken by its
-- receiver in the step in which it is sent, so the TLP unit's order between data writes and
-- completion writes, and a TLP cut by a reset, are not checked here. Error completions, aborts
-- and soft resets together happen at most twice in a run, and grants other than the data-phase
-- owner's go in any order, so starvation under a stream of new commands is not checked.

const
  TAG_COUNT : 2;
  ENTRY_COUNT : 2;
  PAGE_COUNT : 2;
  BLOCKS : 2;
  STATUS_DEPTH : 3;
  FAULTS : 2;

type
  tag_t : scalarset(TAG_COUNT);
  entry_t : scalarset(ENTRY_COUNT);
  page_t : scalarset(PAGE_COUNT);
  slot_t : scalarset(PAGE_COUNT);
  block_t : 0..BLOCKS-1;
  length_t : 0..BLOCKS;
  gen_t : 0..1;
  direction_t : enum { READ, WRITE };

  -- ghost identity of a data word
  word_t : record
    tag : tag_t;
    gen : gen_t;
    block : block_t;
  end;

  -- host side
  host_phase_t : enum { HOST_IDLE, HOST_SENT, HOST_DATA, HOST_DONE };

  host_tag_t : record
    phase : host_phase_t;
    direction : direction_t;
    length : length_t;
    gen : gen_t;
    count : length_t;
    aborting : boolean;
  end;

  code_t : enum { GOOD, CHECK_CONDITION, TASK_SET_FULL, ABORT_RESPONSE };
  bus_kind_t : enum { BUS_READY, BUS_DATA, BUS_END, BUS_STATUS };

  bus_item_t : record
    kind : bus_kind_t;
    tag : tag_t;
    gen : gen_t;
    direction : direction_t;
    word : word_t;
    code : code_t;
  end;

  -- bridge side
  sub_state_t : enum { SUB_WAIT, SUB_GRANTED, SUB_FILLED, SUB_ISSUED, SUB_HELD, SUB_DONE, SUB_CANCELLED };
  status_state_t : enum { STATUS_NONE, STATUS_QUEUED, STATUS_LEFT };

  entry_rec_t : record
    used : boolean;
    live : boolean;
    failed : boolean;
    aborted : boolean;
    claimed : boolean;
    status : status_state_t;
    tag : tag_t;
    gen : gen_t;
    direction : direction_t;
    length : length_t;
    sub : array [block_t] of sub_state_t;
  end;

  page_rec_t : record
    busy : boolean;
    entry : entry_t;
    sub : block_t;
    full : boolean;
    word : word_t;
  end;

  -- closing means an end mark is pending (data-in) or words are being discarded (data-out)
  phase_rec_t : record
    busy : boolean;
    owned : boolean;
    entry : entry_t;
    next : length_t;
    closing : boolean;
    left : length_t;
  end;

  queue_item_t : record
    tagless : boolean;
    entry : entry_t;
    tag : tag_t;
    gen : gen_t;
    code : code_t;
  end;

  -- PCIe side, where stale marks traffic of commands ended by a soft reset
  tlp_kind_t : enum { TLP_WRITE, TLP_COMPLETION };

  tlp_t : record
    kind : tlp_kind_t;
    page : page_t;
    entry : entry_t;
    sub : block_t;
    success : boolean;
    word : word_t;
    stale : boolean;
  end;

  slot_rec_t : record
    busy : boolean;
    entry : entry_t;
    sub : block_t;
    direction : direction_t;
    page : page_t;
    word : word_t;
    wrote : boolean;
    stale : boolean;
  end;

var
  host : array [tag_t] of host_tag_t;
  host_in_open : boolean;
  host_in_tag : tag_t;

  entries : array [entry_t] of entry_rec_t;
  pages : array [page_t] of page_rec_t;
  data_in : phase_rec_t;
  data_out : phase_rec_t;
  status_queue : array [0..STATUS_DEPTH-1] of queue_item_t;
  status_count : 0..STATUS_DEPTH;

  slots : array [slot_t] of slot_rec_t;

  issue_enabled : boolean;
  queues_ready : boolean;
  faults_left : 0..FAULTS;

-- table queries and updates

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].used := false;
end;

procedure clear_page(p : page_t);
begin
  undefine pages[p];
  pages[p].busy := false;
end;

procedure clear_phase(var phase : phase_rec_t);
begin
  undefine phase;
  phase.busy := false;
end;

procedure clear_slot(k : slot_t);
begin
  undefine slots[k];
  slots[k].busy := false;
end;

function page_of(e : entry_t; s : block_t) : page_t;
begin
  for p : page_t do
    if pages[p].busy & pages[p].entry = e & pages[p].sub = s then
      return p;
    end;
  end;
  error "sub-command holds no page";
end;

function tagless_queued() : boolean;
begin
  for i : 0..STATUS_DEPTH-1 do
    if i < status_count & status_queue[i].tagless then
      return true;
    end;
  end;
  return false;
end;

function live_with_tag(t : tag_t) : boolean;
begin
  return exists e : entry_t do entries[e].used & entries[e].live & entries[e].tag = t end;
end;

function sub_issued(e : entry_t; s : block_t) : boolean;
begin
  return entries[e].used & s < entries[e].length & entries[e].sub[s] = SUB_ISSUED;
end;

function any_issued(e : entry_t) : boolean;
begin
  return exists s : block_t do sub_issued(e, s) end;
end;

function all_complete(e : entry_t) : boolean;
begin
  return forall s : block_t do
    s >= entries[e].length | entries[e].sub[s] = SUB_HELD | entries[e].sub[s] = SUB_DONE
  end;
end;

function all_sent(e : entry_t) : boolean;
begin
  return forall s : block_t do s >= entries[e].length | entries[e].sub[s] = SUB_DONE end;
end;

function phase_holds(phase : phase_rec_t; e : entry_t) : boolean;
begin
  return phase.busy & phase.owned & phase.entry = e;
end;

-- a data-phase owner that can still use a page
function owns_open_phase(e : entry_t) : boolean;
begin
  return (phase_holds(data_in, e) & !data_in.closing) | (phase_holds(data_out, e) & !data_out.closing);
end;

function first_waiting(e : entry_t) : length_t;
begin
  for s : block_t do
    if s < entries[e].length & entries[e].sub[s] = SUB_WAIT then
      return s;
    end;
  end;
  return entries[e].length;
end;

function wants_page(e : entry_t) : boolean;
begin
  return entries[e].used & entries[e].live
       & first_waiting(e) < entries[e].length
       & (entries[e].direction = WRITE | issue_enabled);
end;

-- The data-phase owner's next sub-command goes first. Otherwise the owner can wait for a page
-- held by a command that waits for the owner's data phase.
function grant_allowed(e : entry_t) : boolean;
begin
  return owns_open_phase(e)
       | !(exists o : entry_t do owns_open_phase(o) & wants_page(o) end);
end;

procedure push_status(item : queue_item_t);
begin
  assert status_count < STATUS_DEPTH "status queue overflow";
  status_queue[status_count] := item;
  status_count := status_count + 1;
end;

procedure push_entry_status(e : entry_t);
var item : queue_item_t;
begin
  undefine item;
  item.tagless := false;
  item.entry := e;
  push_status(item);
  entries[e].status := STATUS_QUEUED;
end;

procedure push_tagless(t : tag_t; g : gen_t; c : code_t);
var item : queue_item_t;
begin
  assert !tagless_queued() "second spare status entry in use";
  undefine item;
  item.tagless := true;
  item.tag := t;
  item.gen := g;
  item.code := c;
  push_status(item);
end;

procedure pop_status();
begin
  for i : 0..STATUS_DEPTH-2 do
    if i + 1 < status_count then
      status_queue[i] := status_queue[i + 1];
    end;
  end;
  status_count := status_count - 1;
  undefine status_queue[status_count];
end;

procedure issue(e : entry_t; s : block_t; p : page_t);
var placed : boolean;
begin
  placed := false;
  for k : slot_t do
    if !placed & !slots[k].busy then
      slots[k].busy := true;
      slots[k].entry := e;
      slots[k].sub := s;
      slots[k].direction := entries[e].direction;
      slots[k].page := p;
      slots[k].word.tag := entries[e].tag;
      slots[k].word.gen := entries[e].gen;
      slots[k].word.block := s;
      slots[k].wrote := false;
      slots[k].stale := false;
      placed := true;
    end;
  end;
  assert placed "more sub-commands at the SSD than pages";
  entries[e].sub[s] := SUB_ISSUED;
end;

procedure free_entry_if_done(e : entry_t);
begin
  if entries[e].used & !any_issued(e) then
    if (!entries[e].live & ((entries[e].aborted & entries[e].status != STATUS_QUEUED) | entries[e].status = STATUS_LEFT))
     | (entries[e].live & entries[e].status = STATUS_LEFT) then
      if phase_holds(data_in, e) then
        assert data_in.closing "entry freed inside its data-in phase";
        data_in.owned := false;
        undefine data_in.entry;
      end;
      if phase_holds(data_out, e) then
        assert data_out.closing "entry freed inside its data-out phase";
        data_out.owned := false;
        undefine data_out.entry;
      end;
      clear_entry(e);
    end;
  end;
end;

-- failed or aborted command gives up its pages not at the SSD and closes its data phases
procedure stop(e : entry_t);
begin
  entries[e].live := false;
  for s : block_t do
    if s < entries[e].length then
      switch entries[e].sub[s]
      case SUB_WAIT:
        entries[e].sub[s] := SUB_CANCELLED;
      case SUB_GRANTED, SUB_FILLED, SUB_HELD:
        clear_page(page_of(e, s));
        entries[e].sub[s] := SUB_CANCELLED;
      else
      end;
    end;
  end;

  -- a ready IU is never withdrawn, so a claimed phase is always closed on the bus
  if phase_holds(data_in, e) & !data_in.closing then
    data_in.closing := true;
  end;

  -- Bus words carry no tag, so a data-out phase stays open to the end of its transfer length
  -- and the rest of its words are dropped.
  if phase_holds(data_out, e) & !data_out.closing then
    data_out.closing := true;
    data_out.left := entries[e].length - data_out.next;
  end;
end;

procedure fail(e : entry_t);
begin
  assert entries[e].status = STATUS_NONE "failure after status";
  stop(e);
  entries[e].failed := true;
  push_entry_status(e);
end;

-- a queued status is cancelled in place and skipped when it reaches the head
procedure abort(e : entry_t);
begin
  stop(e);
  entries[e].aborted := true;
  free_entry_if_done(e);
end;

procedure complete(e : entry_t; s : block_t; success : boolean);
var p : page_t;
begin
  p := page_of(e, s);
  if entries[e].live & success then
    if entries[e].direction = READ then
      assert pages[p].full "completion overtook its data";
      entries[e].sub[s] := SUB_HELD;
    else
      clear_page(p);
      entries[e].sub[s] := SUB_DONE;
    end;
    if all_complete(e) then
      push_entry_status(e);
    end;
  elsif entries[e].live then
    clear_page(p);
    entries[e].sub[s] := SUB_DONE;
    fail(e);
  else
    clear_page(p);
    entries[e].sub[s] := SUB_DONE;
    free_entry_if_done(e);
  end;
end;

function status_eligible(item : queue_item_t) : boolean;
var e : entry_t;
begin
  if item.tagless then
    if item.code = ABORT_RESPONSE then
      return !(data_in.busy & data_in.closing) & !(data_out.busy & data_out.closing);
    end;
    return true;
  end;
  e := item.entry;
  if entries[e].aborted then
    return true;
  end;
  return !phase_holds(data_in, e) & !phase_holds(data_out, e)
       & (entries[e].failed | entries[e].direction = WRITE | all_sent(e));
end;

procedure mark_stale();
begin
  for k : slot_t do
    if slots[k].busy then
      slots[k].stale := true;
    end;
  end;
end;

function ssd_idle() : boolean;
begin
  return forall k : slot_t do !slots[k].busy end;
end;

procedure reset_host();
begin
  for t : tag_t do
    host[t].phase := HOST_IDLE;
    undefine host[t].direction;
    undefine host[t].length;
    undefine host[t].count;
    undefine host[t].aborting;
  end;
  host_in_open := false;
  undefine host_in_tag;
end;

procedure reset_core();
begin
  for e : entry_t do
    clear_entry(e);
  end;
  for p : page_t do
    clear_page(p);
  end;
  clear_phase(data_in);
  clear_phase(data_out);
  undefine status_queue;
  status_count := 0;
end;

-- one start state per fault budget, so a deadlock is also seen with no fault left to escape it
ruleset budget : 0..FAULTS do
  startstate "idle link"
  begin
    reset_host();
    for t : tag_t do
      host[t].gen := 0;
    end;
    reset_core();
    for k : slot_t do
      clear_slot(k);
    end;
    issue_enabled := true;
    queues_ready := true;
    faults_left := budget;
  end;
end;

-- host view

function host_out_open(t : tag_t) : boolean;
begin
  return host[t].phase = HOST_DATA & host[t].direction = WRITE & host[t].count < host[t].length;
end;

-- the host takes each bus item as it is sent and checks it against its own view
procedure host_receive(bus : bus_item_t);
var t : tag_t;
begin
  switch bus.kind
  case BUS_READY:
    t := bus.tag;
    assert host[t].phase = HOST_SENT & host[t].gen = bus.gen & host[t].direction = bus.direction
      "unexpected ready IU";
    if bus.direction = READ then
      assert !host_in_open "second data-in phase";
      host_in_open := true;
      host_in_tag := t;
    else
      assert !(exists u : tag_t do host_out_open(u) end) "second data-out phase";
    end;
    host[t].phase := HOST_DATA;

  case BUS_DATA:
    assert host_in_open "data-in word outside a data phase";
    t := host_in_tag;
    assert bus.word.tag = t & bus.word.gen = host[t].gen & bus.word.block = host[t].count
      "READ data out of order or from another command";
    host[t].count := host[t].count + 1;
    if host[t].count = host[t].length then
      host_in_open := false;
      undefine host_in_tag;
    end;

  case BUS_END:
    assert host_in_open "end mark outside a data phase";
    host_in_open := false;
    undefine host_in_tag;

  case BUS_STATUS:
    t := bus.tag;
    assert !(host_in_open & host_in_tag = t) "status or response inside the data-in phase";
    assert !host_out_open(t) "status or response inside the data-out phase";
    if bus.code = ABORT_RESPONSE then
      assert host[t].phase != HOST_IDLE & host[t].aborting & host[t].gen = bus.gen
        "unexpected abort response";
      host[t].phase := HOST_IDLE;
      undefine host[t].direction;
      undefine host[t].length;
      undefine host[t].count;
      undefine host[t].aborting;
    else
      assert (host[t].phase = HOST_SENT | host[t].phase = HOST_DATA) & host[t].gen = bus.gen
        "status for no outstanding command";
      if bus.code = GOOD then
        assert host[t].phase = HOST_DATA & host[t].count = host[t].length "GOOD status before all data";
      end;
      if bus.code = TASK_SET_FULL then
        assert host[t].phase = HOST_SENT "TASK SET FULL after a ready IU";
      end;
      if host[t].aborting then
        host[t].phase := HOST_DONE;
      else
        host[t].phase := HOST_IDLE;
        undefine host[t].direction;
        undefine host[t].length;
        undefine host[t].count;
        undefine host[t].aborting;
      end;
    end;
  end;
end;

procedure send_ready(e : entry_t);
var bus : bus_item_t;
begin
  undefine bus;
  bus.kind := BUS_READY;
  bus.tag := entries[e].tag;
  bus.gen := entries[e].gen;
  bus.direction := entries[e].direction;
  host_receive(bus);
end;

-- host requests, each taken by the bridge in the step in which the host sends it

procedure host_new_command(t : tag_t; d : direction_t; n : length_t);
begin
  host[t].phase := HOST_SENT;
  host[t].direction := d;
  host[t].length := n;
  host[t].gen := 1 - host[t].gen;
  host[t].count := 0;
  host[t].aborting := false;
end;

ruleset t : tag_t; d : direction_t; n : 1..BLOCKS do
  ruleset e : entry_t do
    rule "command IU accepted"
      host[t].phase = HOST_IDLE & !tagless_queued() & queues_ready & !entries[e].used
    ==>
    begin
      assert !live_with_tag(t) "command IU with a tag in use";
      host_new_command(t, d, n);
      entries[e].used := true;
      entries[e].live := true;
      entries[e].failed := false;
      entries[e].aborted := false;
      entries[e].claimed := false;
      entries[e].status := STATUS_NONE;
      entries[e].tag := t;
      entries[e].gen := host[t].gen;
      entries[e].direction := d;
      entries[e].length := n;
      for s : block_t do
        if s < n then
          entries[e].sub[s] := SUB_WAIT;
        end;
      end;
    end;
  end;

  rule "command IU refused, no free entry"
    host[t].phase = HOST_IDLE & !tagless_queued() & queues_ready
    & (forall e : entry_t do entries[e].used end)
  ==>
  begin
    assert !live_with_tag(t) "command IU with a tag in use";
    host_new_command(t, d, n);
    push_tagless(t, host[t].gen, TASK_SET_FULL);
  end;

  rule "command IU refused, queues not ready"
    host[t].phase = HOST_IDLE & !tagless_queued() & !queues_ready
  ==>
  begin
    host_new_command(t, d, n);
    push_tagless(t, host[t].gen, CHECK_CONDITION);
  end;
end;

ruleset t : tag_t do
  rule "ABORT TASK"
    (host[t].phase = HOST_SENT | host[t].phase = HOST_DATA) & !host[t].aborting
    & !tagless_queued() & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    host[t].aborting := true;
    for e : entry_t do
      if entries[e].used & entries[e].live & entries[e].tag = t then
        abort(e);
      end;
    end;
    push_tagless(t, host[t].gen, ABORT_RESPONSE);
  end;

  -- data-out is read only against granted page space
  rule "data-out word stored"
    host_out_open(t) & data_out.busy & !data_out.closing
    & entries[data_out.entry].sub[data_out.next] = SUB_GRANTED
  ==>
  var e : entry_t; s : block_t; p : page_t;
  begin
    e := data_out.entry;
    s := data_out.next;
    p := page_of(e, s);
    pages[p].full := true;
    pages[p].word.tag := t;
    pages[p].word.gen := host[t].gen;
    pages[p].word.block := host[t].count;
    host[t].count := host[t].count + 1;
    entries[e].sub[s] := SUB_FILLED;
    if issue_enabled then
      issue(e, s, p);
    end;
    data_out.next := data_out.next + 1;
    if data_out.next = entries[e].length then
      clear_phase(data_out);
    end;
  end;

  rule "data-out word discarded"
    host_out_open(t) & data_out.busy & data_out.closing
  ==>
  begin
    host[t].count := host[t].count + 1;
    data_out.left := data_out.left - 1;
    if data_out.left = 0 then
      clear_phase(data_out);
    end;
  end;

  rule "data-out word outside a data phase"
    host_out_open(t) & !data_out.busy
  ==>
  begin
    error "data-out word outside a data phase";
  end;
end;

-- page credits and issue

ruleset e : entry_t; p : page_t do
  rule "grant page"
    !pages[p].busy & wants_page(e) & grant_allowed(e)
  ==>
  var s : block_t;
  begin
    s := first_waiting(e);
    pages[p].busy := true;
    pages[p].entry := e;
    pages[p].sub := s;
    pages[p].full := false;
    if entries[e].direction = READ then
      issue(e, s, p);
    else
      entries[e].sub[s] := SUB_GRANTED;
    end;
  end;
end;

ruleset e : entry_t; s : block_t do
  rule "issue WRITE sub-command held back by a reset"
    entries[e].used & s < entries[e].length & entries[e].sub[s] = SUB_FILLED & issue_enabled
  ==>
  begin
    issue(e, s, page_of(e, s));
  end;
end;

-- data phases

ruleset e : entry_t do
  rule "claim data-in phase and send read-ready"
    !data_in.busy & entries[e].used & entries[e].live & entries[e].direction = READ
    & !entries[e].claimed & entries[e].sub[0] = SUB_HELD
  ==>
  begin
    data_in.busy := true;
    data_in.owned := true;
    data_in.entry := e;
    data_in.next := 0;
    data_in.closing := false;
    entries[e].claimed := true;
    send_ready(e);
  end;

  rule "claim data-out phase and send write-ready"
    !data_out.busy & entries[e].used & entries[e].live & entries[e].direction = WRITE
    & !entries[e].claimed & entries[e].sub[0] = SUB_GRANTED
  ==>
  begin
    data_out.busy := true;
    data_out.owned := true;
    data_out.entry := e;
    data_out.next := 0;
    data_out.closing := false;
    entries[e].claimed := true;
    send_ready(e);
  end;
end;

-- USB transmit in bus order, each item taken by the host at once

rule "send data-in word"
  data_in.busy & !data_in.closing
  & entries[data_in.entry].sub[data_in.next] = SUB_HELD
==>
var e : entry_t; s : block_t; p : page_t; bus : bus_item_t;
begin
  e := data_in.entry;
  s := data_in.next;
  p := page_of(e, s);
  assert pages[p].full "data-in from an empty page";
  undefine bus;
  bus.kind := BUS_DATA;
  bus.word := pages[p].word;
  clear_page(p);
  entries[e].sub[s] := SUB_DONE;
  data_in.next := data_in.next + 1;
  if data_in.next = entries[e].length then
    clear_phase(data_in);
  end;
  host_receive(bus);
end;

rule "send end mark"
  data_in.busy & data_in.closing
==>
var bus : bus_item_t;
begin
  undefine bus;
  bus.kind := BUS_END;
  clear_phase(data_in);
  host_receive(bus);
end;

rule "send status IU"
  status_count > 0 & status_eligible(status_queue[0])
==>
var item : queue_item_t; e : entry_t; bus : bus_item_t;
begin
  item := status_queue[0];
  pop_status();
  undefine bus;
  bus.kind := BUS_STATUS;
  if item.tagless then
    bus.tag := item.tag;
    bus.gen := item.gen;
    bus.code := item.code;
    host_receive(bus);
  else
    -- the entry goes only once its status IU has left the queue; an aborted one is skipped
    e := item.entry;
    entries[e].status := STATUS_LEFT;
    if !entries[e].aborted then
      bus.tag := entries[e].tag;
      bus.gen := entries[e].gen;
      if entries[e].failed then
        bus.code := CHECK_CONDITION;
      else
        bus.code := GOOD;
      end;
      host_receive(bus);
    end;
    free_entry_if_done(e);
  end;
end;

-- inbound TLPs, each taken by the TLP unit in the step in which the SSD sends it

procedure receive_tlp(tlp : tlp_t);
var p : page_t; owner : entry_t;
begin
  if tlp.kind = TLP_WRITE then
    p := tlp.page;
    if pages[p].busy then
      owner := pages[p].entry;
      if sub_issued(owner, pages[p].sub) then
        assert !tlp.stale "stale SSD write landed in a page";
        assert owner = tlp.entry & pages[p].sub = tlp.sub "SSD write landed in another sub-command's page";
        pages[p].full := true;
        pages[p].word := tlp.word;
      end;
    end;
  else
    if sub_issued(tlp.entry, tlp.sub) then
      assert !tlp.stale "stale completion matched an issued sub-command";
      complete(tlp.entry, tlp.sub, tlp.success);
    else
      assert tlp.stale "completion for no issued sub-command";
    end;
  end;
end;

-- SSD, serving sub-commands in any order

ruleset k : slot_t do
  rule "SSD writes READ data"
    slots[k].busy & slots[k].direction = READ & !slots[k].wrote
  ==>
  var tlp : tlp_t;
  begin
    undefine tlp;
    tlp.kind := TLP_WRITE;
    tlp.page := slots[k].page;
    tlp.entry := slots[k].entry;
    tlp.sub := slots[k].sub;
    tlp.word := slots[k].word;
    tlp.stale := slots[k].stale;
    receive_tlp(tlp);
    slots[k].wrote := true;
  end;

  rule "SSD completes READ"
    slots[k].busy & slots[k].direction = READ & slots[k].wrote
  ==>
  var tlp : tlp_t;
  begin
    undefine tlp;
    tlp.kind := TLP_COMPLETION;
    tlp.entry := slots[k].entry;
    tlp.sub := slots[k].sub;
    tlp.success := true;
    tlp.stale := slots[k].stale;
    receive_tlp(tlp);
    clear_slot(k);
  end;

  -- memory read of the page and its completion with data as one step
  rule "SSD reads WRITE data and completes"
    slots[k].busy & slots[k].direction = WRITE
  ==>
  var tlp : tlp_t; p : page_t;
  begin
    undefine tlp;
    tlp.kind := TLP_COMPLETION;
    tlp.entry := slots[k].entry;
    tlp.sub := slots[k].sub;
    tlp.stale := slots[k].stale;
    tlp.success := false;
    p := slots[k].page;
    if pages[p].busy then
      if sub_issued(pages[p].entry, pages[p].sub) then
        assert !slots[k].stale "stale SSD read served from a page";
        assert pages[p].full & pages[p].word = slots[k].word "WRITE data not from its own data-out words";
        tlp.success := true;
      end;
    end;
    receive_tlp(tlp);
    clear_slot(k);
  end;

  rule "SSD error completion"
    slots[k].busy & faults_left > 0
  ==>
  var tlp : tlp_t;
  begin
    faults_left := faults_left - 1;
    undefine tlp;
    tlp.kind := TLP_COMPLETION;
    tlp.entry := slots[k].entry;
    tlp.sub := slots[k].sub;
    tlp.success := false;
    tlp.stale := slots[k].stale;
    receive_tlp(tlp);
    clear_slot(k);
  end;
end;

-- soft resets and the software that follows them

rule "pcie soft reset"
  issue_enabled & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  issue_enabled := false;
  mark_stale();
  for e : entry_t do
    if any_issued(e) then
      for s : block_t do
        if sub_issued(e, s) then
          clear_page(page_of(e, s));
          entries[e].sub[s] := SUB_DONE;
        end;
      end;
      if entries[e].live then
        fail(e);
      else
        free_entry_if_done(e);
      end;
    end;
  end;
end;

rule "core soft reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  queues_ready := false;
  mark_stale();
  reset_core();
  reset_host();
end;

rule "software resets the SSD"
  (!issue_enabled | !queues_ready) & (exists k : slot_t do slots[k].busy end)
==>
begin
  for k : slot_t do
    clear_slot(k);
  end;
end;

rule "software enables issue"
  !issue_enabled & ssd_idle()
==>
begin
  issue_enabled := true;
end;

rule "software sets queues ready"
  !queues_ready & ssd_idle()
==>
begin
  queues_ready := true;
end;

-- properties

invariant "issued sub-command owns its page"
  forall k : slot_t do
    (slots[k].busy & !slots[k].stale)
    -> (pages[slots[k].page].busy
        & pages[slots[k].page].entry = slots[k].entry
        & pages[slots[k].page].sub = slots[k].sub
        & sub_issued(slots[k].entry, slots[k].sub))
  end;

invariant "page table matches the sub-commands"
  forall e : entry_t do
    forall s : block_t do
      (entries[e].used & s < entries[e].length)
      -> ((entries[e].sub[s] = SUB_GRANTED | entries[e].sub[s] = SUB_FILLED
           | entries[e].sub[s] = SUB_ISSUED | entries[e].sub[s] = SUB_HELD)
          = (exists p : page_t do pages[p].busy & pages[p].entry = e & pages[p].sub = s end))
    end
  end;

invariant "page owner is a used entry"
  forall p : page_t do
    pages[p].busy -> entries[pages[p].entry].used
  end;

invariant "queued status belongs to a used entry"
  forall i : 0..STATUS_DEPTH-1 do
    (i < status_count & !status_queue[i].tagless)
    -> (entries[status_queue[i].entry].used & entries[status_queue[i].entry].status = STATUS_QUEUED)
  end;

liveness "every command gets status or an abort response"
  forall t : tag_t do host[t].phase = HOST_IDLE end;

-- every case the model was built for is reached
cover "data-out words discarded to the transfer length"
  data_out.busy & data_out.closing;

cover "data-in phase closed by an end mark"
  data_in.busy & data_in.closing;

cover "TASK SET FULL queued"
  exists i : 0..STATUS_DEPTH-1 do
    i < status_count & status_queue[i].tagless & status_queue[i].code = TASK_SET_FULL
  end;

cover "abort response waits for a flush"
  status_count > 0 & status_queue[0].tagless & status_queue[0].code = ABORT_RESPONSE
  & !status_eligible(status_queue[0]);

cover "page priority decides between two waiting commands"
  (exists p : page_t do !pages[p].busy end)
  & exists o : entry_t do
      owns_open_phase(o) & wants_page(o)
      & exists e : entry_t do e != o & wants_page(e) end
    end;

cover "tag reused while its failed command still holds a page"
  exists e : entry_t do
    entries[e].used & !entries[e].live & any_issued(e)
    & exists f : entry_t do f != e & entries[f].used & entries[f].live & entries[f].tag = entries[e].tag end
  end;

cover "WRITE page filled while issue is disabled"
  !issue_enabled
  & exists e : entry_t do
      exists s : block_t do
        entries[e].used & s < entries[e].length & entries[e].sub[s] = SUB_FILLED
      end
    end;

cover "stale sub-command at the SSD after a reset"
  exists k : slot_t do slots[k].busy & slots[k].stale end;

cover "command refused while the queues are not ready"
  exists i : 0..STATUS_DEPTH-1 do
    i < status_count & status_queue[i].tagless & status_queue[i].code = CHECK_CONDITION
  end;

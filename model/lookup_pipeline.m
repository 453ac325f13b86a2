-- This cycle model of the tag lookup and the completion pipeline leaves out the LUN, the SQ and
-- PRP writes, the CQ head doorbell, the data phases (a READ status only waits for its pages to be
-- sent) and the soft resets, which the message model covers. The SSD completes at most one
-- sub-command every two cycles, the rate of the single-port CQ, and error completions and aborts
-- together happen at most twice in a run. IUs may arrive in every cycle, faster than the UAS unit
-- can parse them, so the lookup is checked under more pressure than it will see.

const
  ENTRY_COUNT : 2;
  SPARE_COUNT : 1;
  QUEUE_DEPTH : 3;
  TAG_COUNT : 2;
  PAGE_COUNT : 2;
  BLOCKS : 2;
  BOUND : 8;
  FAULTS : 2;

  -- encoded inputs of one cycle
  IU_CHOICES : 10;
  CQ_CHOICES : 4;
  BUILD_CHOICES : 2;
  USB_CHOICES : 3;

type
  entry_t : scalarset(ENTRY_COUNT);
  tag_t : scalarset(TAG_COUNT);
  page_t : scalarset(PAGE_COUNT);
  count_t : 0..BLOCKS;
  age_t : 0..BOUND;
  direction_t : enum { READ, WRITE };
  status_state_t : enum { STATUS_NONE, STATUS_QUEUED, STATUS_LEFT };
  code_t : enum { GOOD, CHECK_CONDITION, TASK_SET_FULL, ABORT_RESPONSE };
  page_state_t : enum { PAGE_FREE, PAGE_ISSUED, PAGE_HELD };

  entry_rec_t : record
    valid : boolean;
    live : boolean;
    failed : boolean;
    aborted : boolean;
    status : status_state_t;
    tag : tag_t;
    direction : direction_t;
    remaining : count_t;
    outstanding : count_t;
    unsent : count_t;
  end;

  page_rec_t : record
    state : page_state_t;
    entry : entry_t;
    at_ssd : boolean;
  end;

  item_t : record
    tagless : boolean;
    entry : entry_t;
    tag : tag_t;
    code : code_t;
  end;

  -- correlator stages, from the CQ second-word write to the status queue write
  completion_t : record
    valid : boolean;
    entry : entry_t;
    page : page_t;
    success : boolean;
    age : age_t;
  end;

  push_t : record
    valid : boolean;
    entry : entry_t;
    age : age_t;
  end;

  tagless_t : record
    valid : boolean;
    tag : tag_t;
    code : code_t;
  end;

  host_rec_t : record
    busy : boolean;
    aborting : boolean;
    answered : boolean;
  end;

  chip_t : record
    entries : array [entry_t] of entry_rec_t;
    pages : array [page_t] of page_rec_t;
    queue : array [0..QUEUE_DEPTH-1] of item_t;
    queue_count : 0..QUEUE_DEPTH;
    captured : completion_t;
    context : completion_t;
    push : push_t;
    tagless : tagless_t;
    host : array [tag_t] of host_rec_t;
    cq_written : boolean;
    faults_left : 0..FAULTS;
  end;

var
  chip : chip_t;

-- The n-th value of a scalarset in loop order. Together the choices still cover every value,
-- so symmetry reduction stays sound.

function nth_tag(n : 0..TAG_COUNT-1) : tag_t;
var i : 0..TAG_COUNT;
begin
  i := 0;
  for t : tag_t do
    if i = n then
      return t;
    end;
    i := i + 1;
  end;
  error "no such tag";
end;

function nth_page(n : 0..PAGE_COUNT-1) : page_t;
var i : 0..PAGE_COUNT;
begin
  i := 0;
  for p : page_t do
    if i = n then
      return p;
    end;
    i := i + 1;
  end;
  error "no such page";
end;

function nth_entry(n : 0..ENTRY_COUNT-1) : entry_t;
var i : 0..ENTRY_COUNT;
begin
  i := 0;
  for e : entry_t do
    if i = n then
      return e;
    end;
    i := i + 1;
  end;
  error "no such entry";
end;

-- table queries on a given chip state

function spare_in_use(c : chip_t) : boolean;
begin
  return c.tagless.valid
       | exists i : 0..QUEUE_DEPTH-1 do i < c.queue_count & c.queue[i].tagless end;
end;

function holds_data(c : chip_t; e : entry_t) : boolean;
begin
  return exists p : page_t do c.pages[p].state = PAGE_HELD & c.pages[p].entry = e end;
end;

function issued_pages(c : chip_t; e : entry_t) : 0..PAGE_COUNT;
var n : 0..PAGE_COUNT;
begin
  n := 0;
  for p : page_t do
    if c.pages[p].state = PAGE_ISSUED & c.pages[p].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function head_ready(c : chip_t) : boolean;
var e : entry_t;
begin
  if c.queue_count = 0 then
    return false;
  end;
  if c.queue[0].tagless then
    return true;
  end;
  e := c.queue[0].entry;
  return c.entries[e].aborted | c.entries[e].failed
       | c.entries[e].direction = WRITE | !holds_data(c, e);
end;

-- input legality, checked on the state at the start of the cycle

function iu_legal(c : chip_t; iu : 0..IU_CHOICES) : boolean;
var t : tag_t;
begin
  if iu = 0 then
    return true;
  end;
  if spare_in_use(c) then
    return false;
  end;
  if iu <= 8 then
    t := nth_tag((iu - 1) / 4);
    return !c.host[t].busy;
  end;
  t := nth_tag(iu - 9);

  -- an abort waits while the correlator updates the same entry in this cycle
  return c.host[t].busy & !c.host[t].aborting
       & !(c.context.valid & c.entries[c.context.entry].live & c.entries[c.context.entry].tag = t);
end;

function cq_legal(c : chip_t; cq : 0..CQ_CHOICES) : boolean;
var p : page_t;
begin
  if cq = 0 then
    return true;
  end;
  p := nth_page((cq - 1) / 2);
  return !c.cq_written & c.pages[p].state = PAGE_ISSUED & c.pages[p].at_ssd;
end;

-- aborts and error completions share one budget
function faults_needed(iu : 0..IU_CHOICES; cq : 0..CQ_CHOICES) : 0..2;
begin
  return (iu >= 9 ? 1 : 0) + (cq > 0 & (cq - 1) % 2 = 1 ? 1 : 0);
end;

function build_legal(c : chip_t; build : 0..BUILD_CHOICES) : boolean;
var e : entry_t;
begin
  if build = 0 then
    return true;
  end;
  e := nth_entry(build - 1);
  return c.entries[e].valid & c.entries[e].live & c.entries[e].remaining > 0
       & exists p : page_t do c.pages[p].state = PAGE_FREE end;
end;

function usb_legal(c : chip_t; usb : 0..USB_CHOICES) : boolean;
var p : page_t;
begin
  if usb = 0 then
    return true;
  end;
  if usb = 1 then
    return head_ready(c);
  end;
  p := nth_page(usb - 2);
  return c.pages[p].state = PAGE_HELD & c.entries[c.pages[p].entry].live;
end;

-- One core cycle. Every stage reads the state at the start of the cycle (old), and all writes
-- land together at its end (chip).

procedure deliver(var c : chip_t; t : tag_t; code : code_t);
begin
  if code = ABORT_RESPONSE then
    assert c.host[t].busy & c.host[t].aborting "unexpected abort response";
    c.host[t].busy := false;
    undefine c.host[t].aborting;
    undefine c.host[t].answered;
  else
    assert c.host[t].busy & !c.host[t].answered "status for no outstanding command, or a second one";
    c.host[t].answered := true;
    if !c.host[t].aborting then
      c.host[t].busy := false;
      undefine c.host[t].aborting;
      undefine c.host[t].answered;
    end;
  end;
end;

procedure push_item(var c : chip_t; item : item_t);
begin
  assert c.queue_count < QUEUE_DEPTH "status queue full at a push";
  c.queue[c.queue_count] := item;
  c.queue_count := c.queue_count + 1;
end;

procedure free_pages_held(var c : chip_t; old : chip_t; e : entry_t);
begin
  c.entries[e].unsent := 0;
  for p : page_t do
    if old.pages[p].state = PAGE_HELD & old.pages[p].entry = e then
      undefine c.pages[p];
      c.pages[p].state := PAGE_FREE;
    end;
  end;
end;

procedure cycle(iu : 0..IU_CHOICES; cq : 0..CQ_CHOICES; build : 0..BUILD_CHOICES; usb : 0..USB_CHOICES);
var
  old : chip_t;
  item : item_t;
  e : entry_t;
  p : page_t;
  t : tag_t;
  popped : boolean;
  correlator_push : boolean;
  decrement : array [entry_t] of 0..1;
  increment : array [entry_t] of 0..1;
begin
  old := chip;
  for x : entry_t do
    decrement[x] := 0;
    increment[x] := 0;
  end;

  -- entry release once its status is gone and no sub-command is left at the SSD
  for x : entry_t do
    if old.entries[x].valid & !old.entries[x].live & old.entries[x].outstanding = 0
       & (old.entries[x].status = STATUS_LEFT
          | (old.entries[x].aborted & old.entries[x].status = STATUS_NONE)) then
      undefine chip.entries[x];
      chip.entries[x].valid := false;
    end;
  end;

  -- the host's IU of this cycle goes out before anything it receives in this cycle
  if iu >= 1 & iu <= 8 then
    t := nth_tag((iu - 1) / 4);
    chip.host[t].busy := true;
    chip.host[t].aborting := false;
    chip.host[t].answered := false;
  elsif iu >= 9 then
    t := nth_tag(iu - 9);
    chip.host[t].aborting := true;
  end;

  -- status queue head leaves, or a held page is sent
  popped := false;
  if usb = 1 then
    item := old.queue[0];
    popped := true;
    if item.tagless then
      deliver(chip, item.tag, item.code);
    else
      e := item.entry;
      assert old.entries[e].valid & old.entries[e].status = STATUS_QUEUED "queued status of a free entry";
      -- the entry leaves the tag compare as its status IU leaves, so the host may reuse the tag at once
      chip.entries[e].status := STATUS_LEFT;
      chip.entries[e].live := false;
      if !old.entries[e].aborted then
        if old.entries[e].failed then
          deliver(chip, old.entries[e].tag, CHECK_CONDITION);
        else
          assert old.entries[e].outstanding = 0 & old.entries[e].remaining = 0 "GOOD status before the last completion";
          assert old.entries[e].unsent = 0 "GOOD status before all READ data was sent";
          deliver(chip, old.entries[e].tag, GOOD);
        end;
      end;
    end;
  elsif usb >= 2 then
    p := nth_page(usb - 2);
    e := old.pages[p].entry;
    undefine chip.pages[p];
    chip.pages[p].state := PAGE_FREE;
    chip.entries[e].unsent := chip.entries[e].unsent - 1;
  end;
  if popped then
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < old.queue_count then
        chip.queue[i] := old.queue[i + 1];
      end;
    end;
    chip.queue_count := old.queue_count - 1;
    undefine chip.queue[old.queue_count - 1];
  end;

  -- status queue write port, correlator first
  correlator_push := old.push.valid;
  if correlator_push then
    assert old.push.age < BOUND "status IU later than the bound";
    undefine item;
    item.tagless := false;
    item.entry := old.push.entry;
    push_item(chip, item);
  elsif old.tagless.valid then
    undefine item;
    item.tagless := true;
    item.tag := old.tagless.tag;
    item.code := old.tagless.code;
    push_item(chip, item);
    undefine chip.tagless;
    chip.tagless.valid := false;
  end;
  undefine chip.push;
  chip.push.valid := false;

  -- correlator update of count, page, failure and status
  if old.context.valid then
    e := old.context.entry;
    p := old.context.page;
    assert old.pages[p].state = PAGE_ISSUED & old.pages[p].entry = e & !old.pages[p].at_ssd
      "completion for a page its entry does not hold";
    decrement[e] := 1;
    if old.entries[e].live & old.context.success then
      if old.entries[e].direction = READ then
        chip.pages[p].state := PAGE_HELD;
        chip.entries[e].unsent := chip.entries[e].unsent + 1;
      else
        undefine chip.pages[p];
        chip.pages[p].state := PAGE_FREE;
      end;
      if old.entries[e].outstanding = 1 & old.entries[e].remaining = 0 then
        chip.entries[e].status := STATUS_QUEUED;
        chip.push.valid := true;
        chip.push.entry := e;
        chip.push.age := old.context.age + 1;
      end;
    elsif old.entries[e].live then
      undefine chip.pages[p];
      chip.pages[p].state := PAGE_FREE;
      free_pages_held(chip, old, e);
      chip.entries[e].live := false;
      chip.entries[e].failed := true;
      chip.entries[e].remaining := 0;
      chip.entries[e].status := STATUS_QUEUED;
      chip.push.valid := true;
      chip.push.entry := e;
      chip.push.age := old.context.age + 1;
    else
      undefine chip.pages[p];
      chip.pages[p].state := PAGE_FREE;
    end;
  end;

  -- context read
  chip.context := old.captured;
  if old.captured.valid then
    chip.context.age := old.captured.age + 1;
  end;

  -- CQ second-word write
  undefine chip.captured;
  chip.captured.valid := false;
  chip.cq_written := false;
  if cq > 0 then
    p := nth_page((cq - 1) / 2);
    chip.captured.valid := true;
    chip.captured.entry := old.pages[p].entry;
    chip.captured.page := p;
    chip.captured.success := (cq - 1) % 2 = 0;
    chip.captured.age := 0;
    chip.pages[p].at_ssd := false;
    chip.cq_written := true;
    if !chip.captured.success then
      chip.faults_left := chip.faults_left - 1;
    end;
  end;

  -- tag lookup, with compare, pick and context read in this cycle
  if iu >= 1 & iu <= 8 then
    t := nth_tag((iu - 1) / 4);
    assert !(exists x : entry_t do old.entries[x].valid & old.entries[x].live & old.entries[x].tag = t end)
      "command IU with a tag in use";
    if exists x : entry_t do !old.entries[x].valid end then
      e := nth_entry(0);
      for x : entry_t do
        if !old.entries[x].valid then
          e := x;
        end;
      end;
      chip.entries[e].valid := true;
      chip.entries[e].live := true;
      chip.entries[e].failed := false;
      chip.entries[e].aborted := false;
      chip.entries[e].status := STATUS_NONE;
      chip.entries[e].tag := t;
      if ((iu - 1) % 4) / 2 = 0 then
        chip.entries[e].direction := READ;
      else
        chip.entries[e].direction := WRITE;
      end;
      chip.entries[e].remaining := (iu - 1) % 2 + 1;
      chip.entries[e].outstanding := 0;
      chip.entries[e].unsent := 0;
    else
      chip.tagless.valid := true;
      chip.tagless.tag := t;
      chip.tagless.code := TASK_SET_FULL;
    end;
  elsif iu >= 9 then
    t := nth_tag(iu - 9);
    chip.faults_left := chip.faults_left - 1;
    for x : entry_t do
      if old.entries[x].valid & old.entries[x].live & old.entries[x].tag = t then
        chip.entries[x].live := false;
        chip.entries[x].aborted := true;
        chip.entries[x].remaining := 0;
        free_pages_held(chip, old, x);
      end;
    end;
    chip.tagless.valid := true;
    chip.tagless.tag := t;
    chip.tagless.code := ABORT_RESPONSE;
  end;

  -- builder issue onto a free page
  if build > 0 then
    e := nth_entry(build - 1);
    p := nth_page(0);
    for q : page_t do
      if old.pages[q].state = PAGE_FREE then
        p := q;
      end;
    end;
    chip.pages[p].state := PAGE_ISSUED;
    chip.pages[p].entry := e;
    chip.pages[p].at_ssd := true;
    increment[e] := 1;
    if chip.entries[e].remaining > 0 then
      chip.entries[e].remaining := chip.entries[e].remaining - 1;
    end;
  end;

  -- the sub-command count takes the builder's and the correlator's steps in one write
  for x : entry_t do
    if increment[x] + decrement[x] > 0 then
      chip.entries[x].outstanding := old.entries[x].outstanding + increment[x] - decrement[x];
    end;
  end;
end;

ruleset budget : 0..FAULTS do
  startstate "idle"
  begin
    undefine chip;
    for e : entry_t do
      chip.entries[e].valid := false;
    end;
    for p : page_t do
      chip.pages[p].state := PAGE_FREE;
    end;
    chip.queue_count := 0;
    chip.captured.valid := false;
    chip.context.valid := false;
    chip.push.valid := false;
    chip.tagless.valid := false;
    for t : tag_t do
      chip.host[t].busy := false;
    end;
    chip.cq_written := false;
    chip.faults_left := budget;
  end;
end;

ruleset iu : 0..IU_CHOICES; cq : 0..CQ_CHOICES; build : 0..BUILD_CHOICES; usb : 0..USB_CHOICES do
  rule "core cycle"
    faults_needed(iu, cq) <= chip.faults_left
    & iu_legal(chip, iu) & cq_legal(chip, cq) & build_legal(chip, build) & usb_legal(chip, usb)
  ==>
  begin
    cycle(iu, cq, build, usb);
  end;
end;

-- properties

invariant "sub-command count matches the issued pages"
  forall e : entry_t do
    chip.entries[e].valid -> chip.entries[e].outstanding = issued_pages(chip, e)
  end;

invariant "page held by a used entry"
  forall p : page_t do
    chip.pages[p].state != PAGE_FREE -> chip.entries[chip.pages[p].entry].valid
  end;

invariant "queued status belongs to a used entry"
  forall i : 0..QUEUE_DEPTH-1 do
    (i < chip.queue_count & !chip.queue[i].tagless)
    -> (chip.entries[chip.queue[i].entry].valid & chip.entries[chip.queue[i].entry].status = STATUS_QUEUED)
  end;

invariant "one spare in use at most"
  (chip.tagless.valid ? 1 : 0)
  + (chip.queue_count > 0 & chip.queue[0].tagless ? 1 : 0)
  + (chip.queue_count > 1 & chip.queue[1].tagless ? 1 : 0)
  + (chip.queue_count > 2 & chip.queue[2].tagless ? 1 : 0) <= SPARE_COUNT;

liveness "every command gets its status or abort response"
  forall t : tag_t do !chip.host[t].busy end;

cover "correlator and UAS unit meet at the write port"
  chip.push.valid & chip.tagless.valid;

cover "status queue full"
  chip.queue_count = QUEUE_DEPTH;

cover "completion update while sub-commands remain to issue"
  chip.context.valid & chip.entries[chip.context.entry].live
  & chip.entries[chip.context.entry].remaining > 0;

cover "aborted entry waits for its last completion"
  exists e : entry_t do chip.entries[e].valid & chip.entries[e].aborted & chip.entries[e].outstanding > 0 end;

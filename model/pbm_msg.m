-- BIRR-PBM message model: one index of one bank, reused by cell after cell

-- Commands from the queue manager reach the bank pins in the order of the
-- edges that register them, so they travel on one ordered channel. The
-- pipeline timing that makes a link write come before the read of its cell
-- (the pick counts a decision that is still in its register) is checked by
-- the pipeline model. Here the successor's enqueue is only possible while
-- the cell is still the tail of its sub-list.

const
  STAGE_DEPTH: 2;
  CHANNEL_SLOTS: 4;
  GENERATIONS: 4;

  -- each switch drops one ordering rule, to see the model fail
  RULE_FORWARD: true;
  RULE_BEHIND: true;

type
  gen_t: 0 .. GENERATIONS - 1;
  kind_t: enum { CMD_WRITE, CMD_LINK, CMD_READ, CMD_FREE };
  command_t: record
    kind: kind_t;
    gen: gen_t;
  end;
  bitmap_t: enum { BIT_FREE, BIT_OFFERED, BIT_USED };
  holder_t: enum { TOP_NONE, TOP_OFFERED, TOP_QUEUED, TOP_PICKED };
  stage_t: record
    count: 0 .. STAGE_DEPTH;
    gen: array [0 .. STAGE_DEPTH - 1] of gen_t;
  end;

var
  -- bank
  bitmap: bitmap_t;
  cell_sram: gen_t;
  link_sram: gen_t;
  cell_stage: stage_t;
  link_stage: stage_t;

  -- wires
  offer_flight: boolean;
  channel: array [0 .. CHANNEL_SLOTS - 1] of command_t;
  channel_count: 0 .. CHANNEL_SLOTS;
  reply_valid: boolean;
  reply_cell: gen_t;
  reply_link: gen_t;

  -- queue manager view of the cell that holds the index
  holder: holder_t;
  gen: gen_t;
  is_head: boolean;
  is_tail: boolean;
  linked: boolean;
  chase: boolean;

procedure send(kind: kind_t; g: gen_t);
begin
  assert channel_count < CHANNEL_SLOTS "command channel full";
  channel[channel_count].kind := kind;
  channel[channel_count].gen := g;
  channel_count := channel_count + 1;
end;

procedure pop_channel();
begin
  for i: 0 .. CHANNEL_SLOTS - 1 do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    else
      undefine channel[i];
    end;
  end;
  channel_count := channel_count - 1;
end;

procedure push_stage(var s: stage_t; g: gen_t);
begin
  assert s.count < STAGE_DEPTH "staging FIFO overflow";
  s.gen[s.count] := g;
  s.count := s.count + 1;
end;

procedure pop_stage(var s: stage_t);
begin
  for i: 0 .. STAGE_DEPTH - 1 do
    if i + 1 < s.count then
      s.gen[i] := s.gen[i + 1];
    else
      undefine s.gen[i];
    end;
  end;
  s.count := s.count - 1;
end;

-- value seen by a read, newest staged entry first
procedure read_newest(s: stage_t; sram: gen_t; var value: gen_t);
begin
  if RULE_FORWARD & s.count > 0 then
    value := s.gen[s.count - 1];
  elsif isundefined(sram) then
    undefine value;
  else
    value := sram;
  end;
end;

procedure clear_holder();
begin
  holder := TOP_NONE;
  undefine is_head;
  undefine is_tail;
  undefine linked;
  undefine chase;
end;

startstate "reset"
begin
  bitmap := BIT_FREE;
  undefine cell_sram;
  undefine link_sram;
  cell_stage.count := 0;
  undefine cell_stage.gen;
  link_stage.count := 0;
  undefine link_stage.gen;
  offer_flight := false;
  undefine channel;
  channel_count := 0;
  reply_valid := false;
  undefine reply_cell;
  undefine reply_link;
  gen := 0;
  clear_holder();
end;

-- bank offers the index
rule "bank offers"
  bitmap = BIT_FREE & !offer_flight
==>
begin
  bitmap := BIT_OFFERED;
  offer_flight := true;
end;

rule "top receives offer"
  offer_flight
==>
begin
  assert holder = TOP_NONE "index offered while the top holds it";
  offer_flight := false;
  holder := TOP_OFFERED;
end;

-- a decided cell takes the index, either into an empty sub-list (head)
-- or behind an older cell whose link will lead to it
ruleset head: boolean do
  rule "top takes the index"
    holder = TOP_OFFERED & channel_count < CHANNEL_SLOTS
  ==>
  begin
    gen := (gen + 1) % GENERATIONS;
    send(CMD_WRITE, gen);
    holder := TOP_QUEUED;
    is_head := head;
    is_tail := true;
    linked := false;
  end;
end;

rule "older cell's link returns"
  holder = TOP_QUEUED & !is_head
==>
begin
  is_head := true;
end;

rule "successor enqueued, link written"
  holder = TOP_QUEUED & is_tail & channel_count < CHANNEL_SLOTS
==>
begin
  send(CMD_LINK, gen);
  is_tail := false;
  linked := true;
end;

rule "pick"
  holder = TOP_QUEUED & is_head & channel_count < CHANNEL_SLOTS
==>
begin
  send(CMD_READ, gen);
  chase := linked;
  is_tail := false;
  holder := TOP_PICKED;
end;

rule "read returns, index freed"
  reply_valid & channel_count < CHANNEL_SLOTS
==>
begin
  assert holder = TOP_PICKED "read data with no read in flight";
  assert !isundefined(reply_cell) "read returned a cell never written";
  assert reply_cell = gen "read returned a stale cell";
  if chase then
    assert !isundefined(reply_link) "chased link was never written";
    assert reply_link = gen "read returned a stale link";
  end;
  reply_valid := false;
  undefine reply_cell;
  undefine reply_link;
  send(CMD_FREE, gen);
  clear_holder();
end;

-- a full FIFO holds back the write, as the pick's stall does in the design
function room(collide: boolean): boolean;
begin
  if channel_count = 0 then
    return false;
  end;
  switch channel[0].kind
  case CMD_WRITE:
    return !(collide | (RULE_BEHIND & cell_stage.count > 0)) | cell_stage.count < STAGE_DEPTH;
  case CMD_LINK:
    return !(collide | (RULE_BEHIND & link_stage.count > 0)) | link_stage.count < STAGE_DEPTH;
  else
    return true;
  end;
end;

-- bank takes the next command; a write may meet a read of another index
ruleset collide: boolean do
  rule "bank takes a command"
    room(collide)
  ==>
  var
    command: command_t;
    staged: boolean;
  begin
    command := channel[0];
    switch command.kind
    case CMD_WRITE:
      assert bitmap = BIT_OFFERED "cell write to an index that was not offered";
      staged := collide | (RULE_BEHIND & cell_stage.count > 0);
      if staged then
        push_stage(cell_stage, command.gen);
      else
        cell_sram := command.gen;
      end;
      bitmap := BIT_USED;
    case CMD_LINK:
      assert bitmap = BIT_USED "link write to an index that holds no cell";
      staged := collide | (RULE_BEHIND & link_stage.count > 0);
      if staged then
        push_stage(link_stage, command.gen);
      else
        link_sram := command.gen;
      end;
    case CMD_READ:
      assert bitmap = BIT_USED "read of an index that holds no cell";
      assert !reply_valid "second read in flight";
      reply_valid := true;
      read_newest(cell_stage, cell_sram, reply_cell);
      read_newest(link_stage, link_sram, reply_link);
    case CMD_FREE:
      assert bitmap = BIT_USED "free of an index that holds no cell";
      bitmap := BIT_FREE;
    end;
    pop_channel();
  end;
end;

-- staging FIFOs drain in cycles without a read
rule "cell FIFO drains"
  cell_stage.count > 0
==>
begin
  cell_sram := cell_stage.gen[0];
  pop_stage(cell_stage);
end;

rule "link FIFO drains"
  link_stage.count > 0
==>
begin
  link_sram := link_stage.gen[0];
  pop_stage(link_stage);
end;

invariant "index held by at most one owner"
  (holder = TOP_QUEUED | holder = TOP_PICKED) -> bitmap != BIT_FREE;

invariant "offered index is not in use"
  (offer_flight | holder = TOP_OFFERED) -> bitmap = BIT_OFFERED;

liveness "index returns to the bank"
  bitmap = BIT_FREE;

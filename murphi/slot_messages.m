-- Slot life cycle messages

const
  SLOTS: 2;
  PORTS: 2;
  BEATS: 3;
  CREDITS: 2;
  PAGE_IDS: 5;
  EXPECTED: 3;

type
  Slot: 0 .. SLOTS - 1;
  SlotCount: 0 .. SLOTS;
  Port: scalarset(PORTS);
  Beat: 0 .. BEATS - 1;
  BeatCount: 0 .. BEATS;
  CreditCount: 0 .. CREDITS;
  Patience: enum { NONE_PATIENT, ONE_PATIENT, ALL_PATIENT };
  Page: scalarset(PAGE_IDS);
  Mask: array [Port] of boolean;
  SlotList: array [Slot] of Slot;

  Word: record
    page: Page;
    beat: Beat;
  end;

  Descriptor: record
    valid: boolean;
    page: Page;
    mask: Mask;
  end;

  SlotEntry: record
    busy: boolean;
    page: Page;
    mask: Mask;
    beats_in: BeatCount;
  end;

  EgressIndex: 0 .. CREDITS - 1;
  EgressCount: 0 .. CREDITS;
  EgressBeat: record
    slot: Slot;
    beat: Beat;
    word: Word;
    last: boolean;
    ended: boolean;
  end;
  EgressLink: record
    beats: array [EgressIndex] of EgressBeat;
    count: EgressCount;
  end;

  PortEntry: record
    queue: SlotList;
    count: SlotCount;
    deliver: SlotCount;
    beat: Beat;
    credits: CreditCount;
  end;

  Ack: record
    valid: boolean;
    slot: Slot;
    meant: boolean;
  end;

  ExpectIndex: 0 .. EXPECTED - 1;
  ExpectCount: 0 .. EXPECTED;
  Expect: record
    page: Page;
    slot: Slot;
    acked: boolean;
  end;

  Tile: record
    patient: boolean;
    list: array [ExpectIndex] of Expect;
    count: ExpectCount;
    rx: ExpectCount;
    rx_beat: Beat;
  end;

var
  desc: Descriptor;
  slots: array [Slot] of SlotEntry;
  staging: array [Slot] of array [Beat] of Word;
  fetch: SlotList;
  fetch_count: SlotCount;
  ar_issued: SlotCount;
  bursts: array [Slot] of Page;
  burst_count: SlotCount;
  burst_beat: Beat;
  ports: array [Port] of PortEntry;
  egress: array [Port] of EgressLink;
  acks: array [Port] of Ack;
  tiles: array [Port] of Tile;

-- Helpers

function mask_empty(m: Mask): boolean;
begin
  return forall p: Port do !m[p] end;
end;

function in_queue(p: Port; s: Slot): boolean;
begin
  for i: Slot do
    if i < ports[p].count then
      if ports[p].queue[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_fetch(s: Slot): boolean;
begin
  for i: Slot do
    if i < fetch_count then
      if fetch[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_use(page: Page): boolean;
begin
  if desc.valid then
    if desc.page = page then return true; end;
  end;
  for s: Slot do
    if slots[s].busy then
      if slots[s].page = page then return true; end;
    end;
    for b: Beat do
      if !isundefined(staging[s][b].page) then
        if staging[s][b].page = page then return true; end;
      end;
    end;
  end;
  for i: Slot do
    if i < burst_count then
      if bursts[i] = page then return true; end;
    end;
  end;
  for p: Port do
    for i: EgressIndex do
      if i < egress[p].count then
        if !egress[p].beats[i].ended then
          if egress[p].beats[i].word.page = page then return true; end;
        end;
      end;
    end;
    for i: ExpectIndex do
      if i < tiles[p].count then
        if tiles[p].list[i].page = page then return true; end;
      end;
    end;
  end;
  return false;
end;

function lowest_free(): Slot;
begin
  for s: Slot do
    if !slots[s].busy then
      return s;
    end;
  end;
  error "no free slot";
end;

function can_send(p: Port): boolean;
begin
  if ports[p].credits = 0 then return false; end;
  if ports[p].deliver = ports[p].count then return false; end;
  return ports[p].beat < slots[ports[p].queue[ports[p].deliver]].beats_in;
end;

-- Oldest page that the tile has not acked, or EXPECTED if none
function oldest_unacked(p: Port): ExpectCount;
begin
  for i: ExpectIndex do
    if i < tiles[p].count then
      if !tiles[p].list[i].acked then
        return i;
      end;
    end;
  end;
  return EXPECTED;
end;

function quiescent(): boolean;
begin
  if desc.valid then return false; end;
  if fetch_count > 0 | burst_count > 0 then return false; end;
  for s: Slot do
    if slots[s].busy then return false; end;
  end;
  for p: Port do
    if ports[p].count > 0 | egress[p].count > 0 then return false; end;
    if acks[p].valid then return false; end;
    if tiles[p].count > 0 then return false; end;
  end;
  return true;
end;

-- Check a beat against the page that the tile is receiving
procedure check_beat(p: Port; e: EgressBeat);
begin
  if tiles[p].rx = tiles[p].count then
    error "beat of a page that the tile does not expect";
  end;
  if e.word.page != tiles[p].list[tiles[p].rx].page then
    error "beat from another page";
  end;
  if e.word.beat != tiles[p].rx_beat | e.beat != tiles[p].rx_beat then
    error "beat out of order";
  end;
  if e.slot != tiles[p].list[tiles[p].rx].slot then
    error "slot sideband does not match the page";
  end;
  if e.last != (e.beat = BEATS - 1) then
    error "last sideband does not match the beat";
  end;
  if tiles[p].rx_beat = BEATS - 1 then
    tiles[p].rx := tiles[p].rx + 1;
    tiles[p].rx_beat := 0;
  else
    tiles[p].rx_beat := tiles[p].rx_beat + 1;
  end;
end;

-- Reset

-- A patient tile acks a page only after its last beat and sends no stray
-- ack, so that the drain property also shows that delivery goes on
ruleset patience: Patience; chosen: Port do
  startstate "reset"
  begin
    undefine desc;
    desc.valid := false;
    for s: Slot do
      undefine slots[s];
      slots[s].busy := false;
    end;
    undefine staging;
    undefine fetch;
    fetch_count := 0;
    ar_issued := 0;
    undefine bursts;
    burst_count := 0;
    burst_beat := 0;
    for p: Port do
      undefine ports[p].queue;
      ports[p].count := 0;
      ports[p].deliver := 0;
      ports[p].beat := 0;
      ports[p].credits := CREDITS;
      undefine egress[p].beats;
      egress[p].count := 0;
      undefine acks[p];
      acks[p].valid := false;
      undefine tiles[p].list;
      tiles[p].patient := patience = ALL_PATIENT | (patience = ONE_PATIENT & p = chosen);
      tiles[p].count := 0;
      tiles[p].rx := 0;
      tiles[p].rx_beat := 0;
    end;
  end;
end;

-- Descriptor source

-- With two ports the masks are none, one port or both
ruleset page: Page; chosen: Port; consumers: 0 .. 2 do
  rule "source sends descriptor"
    !desc.valid & !in_use(page)
  ==>
  begin
    desc.valid := true;
    desc.page := page;
    for p: Port do
      desc.mask[p] := consumers = 2 | (consumers = 1 & p = chosen);
      if desc.mask[p] then
        if tiles[p].count = EXPECTED then
          error "tile expectation list overflow";
        end;
        tiles[p].list[tiles[p].count].page := page;
        tiles[p].list[tiles[p].count].acked := false;
        tiles[p].count := tiles[p].count + 1;
      end;
    end;
  end;
end;

-- Descriptor intake and allocation

rule "block takes descriptor"
  desc.valid & (mask_empty(desc.mask) | exists s: Slot do !slots[s].busy end)
==>
var s: Slot;
begin
  if mask_empty(desc.mask) then
    cover "descriptor dropped" true;
  else
    s := lowest_free();
    if in_fetch(s) | exists p: Port do in_queue(p, s) end then
      error "free slot still held by a burst or a port";
    end;
    if exists other: Slot do other != s & slots[other].busy end then
      cover "both slots busy" true;
    end;
    slots[s].busy := true;
    slots[s].page := desc.page;
    slots[s].mask := desc.mask;
    slots[s].beats_in := 0;
    fetch[fetch_count] := s;
    fetch_count := fetch_count + 1;
    for p: Port do
      if desc.mask[p] then
        ports[p].queue[ports[p].count] := s;
        ports[p].count := ports[p].count + 1;
        tiles[p].list[tiles[p].count - 1].slot := s;
      end;
    end;
  end;
  undefine desc;
  desc.valid := false;
end;

cover "descriptor waits for a slot"
  desc.valid & !mask_empty(desc.mask) & forall s: Slot do slots[s].busy end;

-- Page fetch

rule "memory accepts AR"
  ar_issued < fetch_count
==>
begin
  if burst_count = SLOTS then
    error "more bursts outstanding than slots";
  end;
  bursts[burst_count] := slots[fetch[ar_issued]].page;
  burst_count := burst_count + 1;
  ar_issued := ar_issued + 1;
end;

-- The block keeps m_axi_rready high, so a beat is written as it arrives
rule "memory returns R beat"
  burst_count > 0
==>
var word: Word; last: boolean; s: Slot; b: Beat;
begin
  word.page := bursts[0];
  word.beat := burst_beat;
  last := burst_beat = BEATS - 1;
  if last then
    for i: Slot do
      if i + 1 < burst_count then
        bursts[i] := bursts[i + 1];
      end;
    end;
    undefine bursts[burst_count - 1];
    burst_count := burst_count - 1;
    burst_beat := 0;
  else
    burst_beat := burst_beat + 1;
  end;

  if ar_issued = 0 then
    error "R beat with no read outstanding";
  end;
  s := fetch[0];
  if !slots[s].busy then
    error "R beat for a free slot";
  end;
  b := slots[s].beats_in;
  if last != (b = BEATS - 1) then
    error "rlast disagrees with the beat count";
  end;
  if exists p: Port do ports[p].deliver < ports[p].count & ports[p].queue[ports[p].deliver] = s end then
    cover "page read while it arrives" true;
  end;
  staging[s][b] := word;
  slots[s].beats_in := b + 1;
  if b = BEATS - 1 then
    for i: Slot do
      if i + 1 < fetch_count then
        fetch[i] := fetch[i + 1];
      end;
    end;
    undefine fetch[fetch_count - 1];
    fetch_count := fetch_count - 1;
    ar_issued := ar_issued - 1;
  end;
end;

-- Release

ruleset s: Slot do
  rule "block frees slot"
    slots[s].busy & mask_empty(slots[s].mask) & slots[s].beats_in = BEATS
  ==>
  begin
    undefine slots[s];
    slots[s].busy := false;
    undefine staging[s];
  end;
end;

cover "release waits for the burst"
  exists s: Slot do slots[s].busy & mask_empty(slots[s].mask) & slots[s].beats_in < BEATS end;

-- Egress, credits and acks

ruleset p: Port do
  rule "block sends beat"
    can_send(p)
  ==>
  var s: Slot; b: Beat;
  begin
    s := ports[p].queue[ports[p].deliver];
    b := ports[p].beat;
    if isundefined(staging[s][b].page) then
      error "beat read before it is written";
    end;
    if !exists i: ExpectIndex do
         i < tiles[p].count & tiles[p].list[i].page = slots[s].page
       end then
      error "beat of a page that the port does not hold";
    end;
    if egress[p].count = CREDITS then
      error "egress link overrun";
    end;
    egress[p].beats[egress[p].count].slot := s;
    egress[p].beats[egress[p].count].beat := b;
    egress[p].beats[egress[p].count].word := staging[s][b];
    egress[p].beats[egress[p].count].last := b = BEATS - 1;
    egress[p].beats[egress[p].count].ended := false;
    egress[p].count := egress[p].count + 1;
    ports[p].credits := ports[p].credits - 1;
    if ports[p].credits = 0 then
      cover "port out of credits" true;
    end;
    if b = BEATS - 1 then
      ports[p].deliver := ports[p].deliver + 1;
      ports[p].beat := 0;
    else
      ports[p].beat := b + 1;
    end;
  end;

  rule "block handles ack"
    acks[p].valid
  ==>
  var s: Slot; i: ExpectCount;
  begin
    i := oldest_unacked(p);
    if ports[p].count > 0 & ports[p].queue[0] = acks[p].slot then
      s := ports[p].queue[0];

      -- Judge the ack against the tile's own record
      if !acks[p].meant then
        if i = EXPECTED then
          error "block accepted a stray ack";
        end;
        if isundefined(tiles[p].list[i].slot) then
          error "block accepted a stray ack";
        end;
        if tiles[p].list[i].slot != acks[p].slot | i != 0 then
          error "block accepted a stray ack";
        end;
        cover "stray ack names a slot allocated since" true;
        tiles[p].list[0].acked := true;
      end;
      if !tiles[p].list[0].acked | tiles[p].list[0].slot != acks[p].slot |
         tiles[p].list[0].slot != s | tiles[p].list[0].page != slots[s].page then
        error "accepted ack for another page than the tile acked";
      end;
      if !slots[s].busy | !slots[s].mask[p] then
        error "accepted ack for a slot without this consumer";
      end;

      -- Clear the consumer and end delivery
      slots[s].mask[p] := false;
      for k: Slot do
        if k + 1 < ports[p].count then
          ports[p].queue[k] := ports[p].queue[k + 1];
        end;
      end;
      undefine ports[p].queue[ports[p].count - 1];
      ports[p].count := ports[p].count - 1;
      if ports[p].deliver = 0 then
        if ports[p].beat > 0 then
          cover "early ack ends delivery" true;
        end;
        ports[p].beat := 0;
      else
        ports[p].deliver := ports[p].deliver - 1;
      end;

      -- Check the beats still on the link, then let the tile drop the page
      for k: EgressIndex do
        if k < egress[p].count then
          if tiles[p].rx = 0 & !egress[p].beats[k].ended then
            if egress[p].beats[k].word.page = tiles[p].list[0].page then
              check_beat(p, egress[p].beats[k]);
              undefine egress[p].beats[k];
              egress[p].beats[k].ended := true;
              cover "early ack with beats on the link" true;
            end;
          end;
        end;
      end;
      if tiles[p].rx > 0 then
        tiles[p].rx := tiles[p].rx - 1;
      else
        tiles[p].rx_beat := 0;
      end;
      for k: ExpectIndex do
        if k + 1 < tiles[p].count then
          tiles[p].list[k] := tiles[p].list[k + 1];
        end;
      end;
      undefine tiles[p].list[tiles[p].count - 1];
      tiles[p].count := tiles[p].count - 1;
    else
      if acks[p].meant then
        error "block ignored the ack of the oldest page";
      end;
      if i < tiles[p].count then
        if !isundefined(tiles[p].list[i].slot) then
          if tiles[p].list[i].slot = acks[p].slot then
            error "block ignored an ack naming the oldest page's slot";
          end;
        end;
      end;
      cover "stray ack ignored" true;
    end;
    undefine acks[p];
    acks[p].valid := false;
  end;
end;

-- Tiles

ruleset p: Port do
  rule "tile receives beat"
    egress[p].count > 0
  ==>
  var e: EgressBeat;
  begin
    e := egress[p].beats[0];
    for i: EgressIndex do
      if i + 1 < egress[p].count then
        egress[p].beats[i] := egress[p].beats[i + 1];
      end;
    end;
    undefine egress[p].beats[egress[p].count - 1];
    egress[p].count := egress[p].count - 1;
    if !e.ended then
      check_beat(p, e);
    end;
    if ports[p].credits = CREDITS then
      error "credit return with the counter full";
    end;
    ports[p].credits := ports[p].credits + 1;
  end;

  rule "tile acks oldest page"
    !acks[p].valid & oldest_unacked(p) < tiles[p].count
  ==>
  var i: ExpectIndex;
  begin
    i := oldest_unacked(p);
    assume !isundefined(tiles[p].list[i].slot);
    if tiles[p].patient then
      assume i < tiles[p].rx;
    end;
    if i >= tiles[p].rx then
      cover "tile acks early" true;
    end;
    acks[p].valid := true;
    acks[p].slot := tiles[p].list[i].slot;
    acks[p].meant := true;
    tiles[p].list[i].acked := true;
  end;

  ruleset s: Slot do
    rule "tile sends stray ack"
      !tiles[p].patient & !acks[p].valid
    ==>
    var i: ExpectCount;
    begin
      i := oldest_unacked(p);
      if i < tiles[p].count then
        if !isundefined(tiles[p].list[i].slot) then
          assume tiles[p].list[i].slot != s;
        end;
      end;
      acks[p].valid := true;
      acks[p].slot := s;
      acks[p].meant := false;
    end;
  end;
end;

-- Properties

invariant "ownership: a free slot has no consumer, burst or data"
  forall s: Slot do
    !slots[s].busy ->
      (!in_fetch(s) &
       (forall p: Port do !in_queue(p, s) end) &
       (forall b: Beat do isundefined(staging[s][b].page) end))
  end;

invariant "ownership: consumer mask matches the port queues"
  forall s: Slot do
    slots[s].busy -> forall p: Port do slots[s].mask[p] = in_queue(p, s) end
  end;

invariant "ownership: a burst is tracked until its last beat"
  forall s: Slot do
    slots[s].busy -> ((slots[s].beats_in < BEATS) = in_fetch(s))
  end;

invariant "order: a port queue holds each slot once"
  forall p: Port do
    forall i: Slot do
      forall j: Slot do
        (i < j & j < ports[p].count) -> ports[p].queue[i] != ports[p].queue[j]
      end
    end
  end;

invariant "credits: counter and link add up to the maximum"
  forall p: Port do
    ports[p].credits + egress[p].count = CREDITS
  end;

invariant "model: a new page id is always available"
  !desc.valid -> exists page: Page do !in_use(page) end;

liveness "deadlock: every state can drain to idle"
  quiescent();

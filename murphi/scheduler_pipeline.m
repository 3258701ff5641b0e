-- Scheduler pipeline

const
  BANKS: 2;
  BEATS: 3;
  SLOTS: 2;
  PORTS: 2;
  CREDITS: 2;
  EXPECTED: 2;

  -- Freedom of the inputs, narrowed in each run so that it ends in time
  ANY_MASK: true;
  R_BUBBLES: true;
  STALLING_TILES: 2;
  EARLY_ACKS: true;

  -- Prove that every state can drain to idle (slow, so only on small runs)
  DRAIN: false;

type
  Bank: 0 .. BANKS - 1;
  Beat: 0 .. BEATS - 1;
  Slot: 0 .. SLOTS - 1;
  SlotCount: 0 .. SLOTS;
  Port: 0 .. PORTS - 1;
  CreditCount: 0 .. CREDITS;
  AckInput: 0 .. SLOTS;
  Mask: array [Port] of boolean;
  DescInput: 0 .. 3;
  AckInputs: array [Port] of AckInput;
  CreditInputs: array [Port] of boolean;
  SlotList: array [Slot] of Slot;

  Word: record
    slot: Slot;
    gen: boolean;
    beat: Beat;
  end;

  Position: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
  end;

  BeatRegister: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    word: Word;
  end;

  ReadCommand: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    ports: Mask;
    ended: Mask;
  end;

  BankRead: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    word: Word;
    ports: Mask;
    ended: Mask;
  end;

  Egress: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    word: Word;
    last: boolean;
    ended: boolean;
  end;

  Readiness: record
    ready_now: boolean;
    ready_next: boolean;
    granted: boolean;
    moved: boolean;
  end;

  AckRegister: record
    valid: boolean;
    slot: Slot;
  end;

  PortState: record
    queue: SlotList;
    count: SlotCount;
    deliver: SlotCount;
    beat: Beat;
    credits: CreditCount;
    credit_reg: boolean;
    ack: AckRegister;
    readiness: Readiness;
    egress: Egress;
  end;

  SlotState: record
    busy: boolean;
    gen: boolean;
    mask: Mask;
  end;

  Burst: record
    slot: Slot;
    gen: boolean;
  end;

  ExpectIndex: 0 .. EXPECTED - 1;
  ExpectCount: 0 .. EXPECTED;
  AckAge: 0 .. 2;
  Expect: record
    slot: Slot;
    gen: boolean;
    acked: boolean;
    ack_age: AckAge;
  end;

  Tile: record
    list: array [ExpectIndex] of Expect;
    count: ExpectCount;
    rx: ExpectCount;
    rx_beat: Beat;
    buffered: CreditCount;
  end;

  State: record
    desc: record
      valid: boolean;
      mask: Mask;
    end;
    slots: array [Slot] of SlotState;
    order: SlotList;
    order_count: SlotCount;
    ready: array [Slot] of array [Beat] of boolean;
    sram: array [Slot] of array [Beat] of Word;
    fetch: SlotList;
    fetch_count: SlotCount;
    write_beat: Beat;
    bursts: array [Slot] of Burst;
    burst_count: SlotCount;
    burst_beat: Beat;
    ingress: BeatRegister;
    write_reg: array [Bank] of BeatRegister;
    written: Position;
    read_cmd: array [Bank] of ReadCommand;
    bank_read: array [Bank] of BankRead;
    ports: array [Port] of PortState;
    tiles: array [Port] of Tile;
  end;

var
  st: State;

-- Helpers

function bank_of(b: Beat): Bank;
begin
  return b % BANKS;
end;

function position(p: PortState): Position;
var here: Position;
begin
  undefine here;
  here.valid := false;
  if p.deliver < p.count then
    here.valid := true;
    here.slot := p.queue[p.deliver];
    here.beat := p.beat;
  end;
  return here;
end;

function following(p: PortState): Position;
var there: Position;
begin
  undefine there;
  there.valid := false;
  if p.deliver < p.count then
    if p.beat < BEATS - 1 then
      there.valid := true;
      there.slot := p.queue[p.deliver];
      there.beat := p.beat + 1;
    elsif p.deliver + 1 < p.count then
      there.valid := true;
      there.slot := p.queue[p.deliver + 1];
      there.beat := 0;
    end;
  end;
  return there;
end;

function same_position(a: Position; b: Position): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  end;
  return a.slot = b.slot & a.beat = b.beat;
end;

function age_rank(s: State; slot: Slot): SlotCount;
begin
  for i: Slot do
    if i < s.order_count then
      if s.order[i] = slot then
        return i;
      end;
    end;
  end;
  error "slot without an allocation order";
end;

function in_queue(s: State; p: Port; slot: Slot): boolean;
begin
  for i: Slot do
    if i < s.ports[p].count then
      if s.ports[p].queue[i] = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_fetch(s: State; slot: Slot): boolean;
begin
  for i: Slot do
    if i < s.fetch_count then
      if s.fetch[i] = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight(s: State; p: Port): CreditCount;
var n: 0 .. 2 * BANKS + 1;
begin
  n := 0;
  for k: Bank do
    if s.read_cmd[k].valid then
      if s.read_cmd[k].ports[p] then n := n + 1; end;
    end;
    if s.bank_read[k].valid then
      if s.bank_read[k].ports[p] then n := n + 1; end;
    end;
  end;
  if s.ports[p].egress.valid then n := n + 1; end;
  if n > CREDITS then
    error "more beats in flight than credits";
  end;
  return n;
end;

function slot_referenced(s: State; slot: Slot): boolean;
begin
  for k: Bank do
    if s.read_cmd[k].valid then
      if s.read_cmd[k].slot = slot then return true; end;
    end;
    if s.bank_read[k].valid then
      if s.bank_read[k].word.slot = slot then return true; end;
    end;
    if s.write_reg[k].valid then
      if s.write_reg[k].word.slot = slot then return true; end;
    end;
  end;
  if s.ingress.valid then
    if s.ingress.word.slot = slot then return true; end;
  end;
  for i: Slot do
    if i < s.burst_count then
      if s.bursts[i].slot = slot then return true; end;
    end;
  end;
  for p: Port do
    if s.ports[p].egress.valid then
      if s.ports[p].egress.word.slot = slot then return true; end;
    end;
    for i: ExpectIndex do
      if i < s.tiles[p].count then
        if s.tiles[p].list[i].slot = slot then return true; end;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  if st.desc.valid | st.ingress.valid then return false; end;
  if st.fetch_count > 0 | st.burst_count > 0 then return false; end;
  for s: Slot do
    if st.slots[s].busy then return false; end;
  end;
  for k: Bank do
    if st.write_reg[k].valid | st.read_cmd[k].valid | st.bank_read[k].valid then
      return false;
    end;
  end;
  for p: Port do
    if st.ports[p].count > 0 | st.ports[p].egress.valid then return false; end;
    if st.ports[p].ack.valid | st.ports[p].credit_reg then return false; end;
    if st.tiles[p].count > 0 | st.tiles[p].buffered > 0 then return false; end;
  end;
  return true;
end;

-- Tile inputs

-- A tile acks its oldest page that it has not acked, once it holds every
-- beat or, with early acks, once it holds the first
function ack_allowed(p: Port; a: AckInput): boolean;
begin
  if a = SLOTS then
    return true;
  end;
  for i: ExpectIndex do
    if i < st.tiles[p].count then
      if !st.tiles[p].list[i].acked then
        return st.tiles[p].list[i].slot = a &
               (i < st.tiles[p].rx |
                (EARLY_ACKS & i = st.tiles[p].rx & st.tiles[p].rx_beat > 0));
      end;
    end;
  end;
  return false;
end;

-- A stalling tile holds its credits as long as it likes, and every other
-- tile returns each one in the cycle after the beat
function credit_allowed(p: Port; c: boolean): boolean;
begin
  if p < STALLING_TILES then
    return !c | st.tiles[p].buffered > 0;
  end;
  return c = (st.tiles[p].buffered > 0);
end;

-- Check a beat against the page that the tile is receiving
procedure expect(var t: Tile; slot: Slot; beat: Beat);
begin
  if t.rx = t.count then
    error "beat of a page that the tile does not expect";
  end;
  if slot != t.list[t.rx].slot | beat != t.rx_beat then
    error "beat out of order or from another page";
  end;
  if t.rx_beat = BEATS - 1 then
    t.rx := t.rx + 1;
    t.rx_beat := 0;
  else
    t.rx_beat := t.rx_beat + 1;
  end;
end;

-- Sample an egress register at the edge
procedure sample(var t: Tile; e: Egress);
begin
  if !e.ended then
    if t.rx = t.count then
      error "beat of a page that the tile does not expect";
    end;
    if e.word.slot != t.list[t.rx].slot | e.word.gen != t.list[t.rx].gen then
      error "beat from another page";
    end;
    if e.word.beat != t.rx_beat then
      error "beat out of order";
    end;
    if e.last != (e.beat = BEATS - 1) then
      error "last sideband does not match the beat";
    end;
    expect(t, e.slot, e.beat);
  end;
  if t.buffered = CREDITS then
    error "tile buffer overrun";
  end;
  t.buffered := t.buffered + 1;
end;

-- One core_clk edge

procedure clock(desc_in: DescInput; r_in: boolean; ack_in: AckInputs;
                credit_in: CreditInputs);
var
  cur: State;
  accepted: Mask;
  request: array [Port] of Position;
  granted: Mask;
  best: Position;
  blocked: boolean;
  here: Position;
  there: Position;
  free: boolean;
  slot: Slot;
  deliver: SlotCount;
  beat: Beat;
  hits: 0 .. BANKS;
  word: Word;
  ack_meets_grant: boolean;
  ack_meets_pipeline: boolean;
begin
  ack_meets_grant := false;
  ack_meets_pipeline := false;
  cur := st;

  -- Sample the egress registers and return credits
  for p: Port do
    if cur.ports[p].egress.valid then
      sample(st.tiles[p], cur.ports[p].egress);
    end;
    if credit_in[p] then
      st.tiles[p].buffered := st.tiles[p].buffered - 1;
    end;
    st.ports[p].credit_reg := credit_in[p];
  end;

  -- Judge the registered acks against the port queues
  for p: Port do
    accepted[p] := false;
    if cur.ports[p].ack.valid & cur.ports[p].count > 0 then
      accepted[p] := cur.ports[p].queue[0] = cur.ports[p].ack.slot;
    end;
  end;
  if forall p: Port do accepted[p] & cur.ports[p].queue[0] = cur.ports[0].queue[0] end then
    cover "acks of every port clear one slot in one cycle" true;
  end;

  -- Form the requests. After a grant a port uses its second lookup, and
  -- after an ack that moved it to its next slot it waits a cycle, because
  -- both lookups belong to the acked slot.
  for p: Port do
    here := position(cur.ports[p]);
    undefine request[p];
    request[p].valid := false;
    if here.valid & !cur.ports[p].readiness.moved then
      if cur.ports[p].readiness.granted then
        if cur.ports[p].readiness.ready_next then
          request[p] := here;
        end;
      elsif cur.ports[p].readiness.ready_now then
        request[p] := here;
      end;
    end;
  end;

  -- Grant one read per bank, oldest page first, then lowest beat
  for p: Port do
    granted[p] := false;
  end;
  for k: Bank do
    undefine best;
    best.valid := false;
    for p: Port do
      if request[p].valid then
        if !cur.ready[request[p].slot][BEATS - 1] then
          cover "page read while it arrives" true;
        end;
        if bank_of(request[p].beat) = k then
          if !best.valid then
            best := request[p];
          elsif age_rank(cur, request[p].slot) < age_rank(cur, best.slot) |
                (request[p].slot = best.slot & request[p].beat < best.beat) then
            best := request[p];
          end;
        end;
      end;
    end;
    blocked := false;
    if cur.ingress.valid then
      blocked := bank_of(cur.ingress.beat) = k;
    end;
    undefine st.read_cmd[k];
    st.read_cmd[k].valid := false;
    if best.valid & blocked then
      cover "read held back by a write" true;
    end;

    -- Check the earliest read of a beat, one written at the last edge. The
    -- write that it can meet is two beats on, in another bank from 3 banks.
    if best.valid & same_position(best, cur.written) then
      cover "read at the earliest cycle after its write" true;
      cover "read at the earliest cycle held back at 2 banks" BANKS >= 3 | blocked;
      if blocked & BANKS >= 3 then
        error "read at the earliest cycle held back by a write";
      end;
    end;
    if best.valid & !blocked then
      st.read_cmd[k].valid := true;
      st.read_cmd[k].slot := best.slot;
      st.read_cmd[k].beat := best.beat;
      for p: Port do
        st.read_cmd[k].ports[p] := same_position(request[p], best);
        st.read_cmd[k].ended[p] := false;
        if st.read_cmd[k].ports[p] then
          granted[p] := true;
        end;
      end;
      if forall p: Port do st.read_cmd[k].ports[p] end then
        cover "read shared by both ports" true;
      end;
    end;
  end;
  if exists p: Port do exists q: Port do
       p != q & request[p].valid & request[q].valid & granted[p] & !granted[q] &
       bank_of(request[p].beat) = bank_of(request[q].beat)
     end end then
    cover "two ports want one bank" true;
  end;

  -- Look up each port's next two beats and its credits
  for p: Port do
    here := position(cur.ports[p]);
    there := following(cur.ports[p]);
    st.ports[p].readiness.ready_now := false;
    st.ports[p].readiness.ready_next := false;
    if here.valid then
      st.ports[p].readiness.ready_now :=
        cur.ready[here.slot][here.beat] & cur.ports[p].credits >= 1;
    end;
    if there.valid then
      st.ports[p].readiness.ready_next :=
        cur.ready[there.slot][there.beat] & cur.ports[p].credits >= 2;
    end;
    st.ports[p].readiness.granted := granted[p];
    st.ports[p].readiness.moved := accepted[p] & cur.ports[p].deliver = 0;
  end;

  -- Advance the delivery pointers and credits, then apply the acks
  for p: Port do
    deliver := cur.ports[p].deliver;
    beat := cur.ports[p].beat;
    if granted[p] then
      if beat = BEATS - 1 then
        deliver := deliver + 1;
        beat := 0;
      else
        beat := beat + 1;
      end;
    end;
    if accepted[p] then
      if granted[p] & cur.ports[p].deliver = 0 then
        ack_meets_grant := true;
      end;
      for k: Slot do
        if k + 1 < cur.ports[p].count then
          st.ports[p].queue[k] := cur.ports[p].queue[k + 1];
        end;
      end;
      undefine st.ports[p].queue[cur.ports[p].count - 1];
      st.ports[p].count := cur.ports[p].count - 1;
      if cur.ports[p].deliver = 0 then
        deliver := 0;
        beat := 0;
      else
        deliver := deliver - 1;
      end;
    end;
    st.ports[p].deliver := deliver;
    st.ports[p].beat := beat;
    st.ports[p].credits := cur.ports[p].credits
                           - (granted[p] ? 1 : 0)
                           + (cur.ports[p].credit_reg ? 1 : 0);
    undefine st.ports[p].ack;
    st.ports[p].ack.valid := ack_in[p] < SLOTS;
    if ack_in[p] < SLOTS then
      st.ports[p].ack.slot := ack_in[p];
    end;
  end;

  -- Read the SRAM into the bank read registers
  for k: Bank do
    undefine st.bank_read[k];
    st.bank_read[k].valid := false;
    if cur.read_cmd[k].valid then
      if cur.write_reg[k].valid then
        error "read and write meet on one bank";
      end;
      slot := cur.read_cmd[k].slot;
      beat := cur.read_cmd[k].beat;
      if isundefined(cur.sram[slot][beat].beat) then
        error "beat read before it is written";
      end;
      word := cur.sram[slot][beat];
      if word.gen != cur.slots[slot].gen then
        error "beat read from an earlier page of the slot";
      end;
      if word.slot != slot | word.beat != beat then
        error "beat read from another address";
      end;
      st.bank_read[k].valid := true;
      st.bank_read[k].slot := slot;
      st.bank_read[k].beat := beat;
      st.bank_read[k].word := word;
      st.bank_read[k].ports := cur.read_cmd[k].ports;
      st.bank_read[k].ended := cur.read_cmd[k].ended;
    end;
  end;

  -- Select each port's bank into its egress register
  for p: Port do
    undefine st.ports[p].egress;
    st.ports[p].egress.valid := false;
    hits := 0;
    for k: Bank do
      if cur.bank_read[k].valid then
        if cur.bank_read[k].ports[p] then
          hits := hits + 1;
          st.ports[p].egress.valid := true;
          st.ports[p].egress.slot := cur.bank_read[k].slot;
          st.ports[p].egress.beat := cur.bank_read[k].beat;
          st.ports[p].egress.word := cur.bank_read[k].word;
          st.ports[p].egress.last := cur.bank_read[k].beat = BEATS - 1;
          st.ports[p].egress.ended := cur.bank_read[k].ended[p];
        end;
      end;
    end;
    if hits > 1 then
      error "two banks selected into one port";
    end;
  end;

  -- Write the SRAM, set the ready bit and move the ingress beat on
  undefine st.written;
  st.written.valid := false;
  for k: Bank do
    if cur.write_reg[k].valid then
      st.written.valid := true;
      st.written.slot := cur.write_reg[k].slot;
      st.written.beat := cur.write_reg[k].beat;
      st.sram[cur.write_reg[k].slot][cur.write_reg[k].beat] := cur.write_reg[k].word;
    end;
    undefine st.write_reg[k];
    st.write_reg[k].valid := false;
  end;
  if cur.ingress.valid then
    st.write_reg[bank_of(cur.ingress.beat)] := cur.ingress;
    st.ready[cur.ingress.slot][cur.ingress.beat] := true;
  end;

  -- Capture the R beat in the ingress register
  undefine st.ingress;
  st.ingress.valid := false;
  if r_in then
    if cur.fetch_count = 0 then
      error "R beat with no read outstanding";
    end;
    st.ingress.valid := true;
    st.ingress.slot := cur.fetch[0];
    st.ingress.beat := cur.write_beat;
    st.ingress.word.slot := cur.bursts[0].slot;
    st.ingress.word.gen := cur.bursts[0].gen;
    st.ingress.word.beat := cur.burst_beat;
    if cur.burst_beat = BEATS - 1 then
      for k: Slot do
        if k + 1 < cur.burst_count then
          st.bursts[k] := cur.bursts[k + 1];
        end;
      end;
      undefine st.bursts[cur.burst_count - 1];
      st.burst_count := cur.burst_count - 1;
      st.burst_beat := 0;
    else
      st.burst_beat := cur.burst_beat + 1;
    end;
    if cur.write_beat = BEATS - 1 then
      for k: Slot do
        if k + 1 < cur.fetch_count then
          st.fetch[k] := cur.fetch[k + 1];
        end;
      end;
      undefine st.fetch[cur.fetch_count - 1];
      st.fetch_count := cur.fetch_count - 1;
      st.write_beat := 0;
    else
      st.write_beat := cur.write_beat + 1;
    end;
  end;

  -- Clear acked consumers and free complete slots with no consumer left
  for s: Slot do
    if cur.slots[s].busy then
      for p: Port do
        if accepted[p] & cur.ports[p].queue[0] = s then
          st.slots[s].mask[p] := false;
        end;
      end;
      if cur.ready[s][BEATS - 1] & forall p: Port do !st.slots[s].mask[p] end then
        undefine st.slots[s].mask;
        st.slots[s].busy := false;
        for b: Beat do
          st.ready[s][b] := false;
        end;
        for k: Slot do
          if k < cur.order_count then
            if cur.order[k] = s then
              for m: Slot do
                if m >= k & m + 1 < st.order_count then
                  st.order[m] := st.order[m + 1];
                end;
              end;
              undefine st.order[st.order_count - 1];
              st.order_count := st.order_count - 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Allocate the lowest free slot to the descriptor
  free := false;
  for s: Slot do
    if !free & !cur.slots[s].busy & cur.desc.valid then
      free := true;
      slot := s;
    end;
  end;
  if free then
    if in_fetch(cur, slot) | exists p: Port do in_queue(cur, p, slot) end then
      error "free slot still held by a burst or a port";
    end;
    if exists s: Slot do s != slot & cur.slots[s].busy end then
      cover "both slots busy" true;
    end;
    st.slots[slot].busy := true;
    st.slots[slot].gen := !cur.slots[slot].gen;
    st.slots[slot].mask := cur.desc.mask;
    for b: Beat do
      st.ready[slot][b] := false;
      undefine st.sram[slot][b];
    end;
    st.order[st.order_count] := slot;
    st.order_count := st.order_count + 1;
    st.fetch[st.fetch_count] := slot;
    st.fetch_count := st.fetch_count + 1;
    st.bursts[st.burst_count].slot := slot;
    st.bursts[st.burst_count].gen := st.slots[slot].gen;
    st.burst_count := st.burst_count + 1;
    for p: Port do
      if cur.desc.mask[p] then
        st.ports[p].queue[st.ports[p].count] := slot;
        st.ports[p].count := st.ports[p].count + 1;
        if st.tiles[p].count = EXPECTED then
          error "tile expectation list overflow";
        end;
        st.tiles[p].list[st.tiles[p].count].slot := slot;
        st.tiles[p].list[st.tiles[p].count].gen := st.slots[slot].gen;
        st.tiles[p].list[st.tiles[p].count].acked := false;
        st.tiles[p].count := st.tiles[p].count + 1;
      end;
    end;
    undefine st.desc;
    st.desc.valid := false;
  end;

  -- Take a descriptor while the register is empty
  if desc_in > 0 then
    st.desc.valid := true;
    st.desc.mask[0] := desc_in != 2;
    st.desc.mask[1] := desc_in != 1;
  end;

  for p: Port do
    -- Check that each grant is for a page that the tile holds and acked at
    -- most one edge ago. A grant loaded at edge t + 2 reaches the port at
    -- edge t + 6.
    for k: ExpectIndex do
      if k < st.tiles[p].count then
        if st.tiles[p].list[k].acked & st.tiles[p].list[k].ack_age < 2 then
          st.tiles[p].list[k].ack_age := st.tiles[p].list[k].ack_age + 1;
        end;
      end;
    end;
    for k: Bank do
      if st.read_cmd[k].valid then
        if st.read_cmd[k].ports[p] then
          if !exists i: ExpectIndex do
               i < st.tiles[p].count &
               st.tiles[p].list[i].slot = st.read_cmd[k].slot &
               st.tiles[p].list[i].gen = st.slots[st.read_cmd[k].slot].gen &
               !(st.tiles[p].list[i].acked & st.tiles[p].list[i].ack_age = 2)
             end then
            error "grant after the ack: the beat reaches the port after edge t + 5";
          end;
        end;
      end;
    end;

    -- Check the beats already granted in the order they arrive, then drop
    -- the acked page from the tile's list
    if cur.ports[p].ack.valid & !accepted[p] then
      error "block ignored the ack of the oldest page";
    end;
    if accepted[p] then
      if st.tiles[p].count = 0 then
        error "accepted ack with no page at the tile";
      end;
      slot := st.tiles[p].list[0].slot;
      if slot != cur.ports[p].queue[0] | st.tiles[p].list[0].gen != cur.slots[slot].gen then
        error "accepted ack for another page than the tile's oldest";
      end;
      if !st.tiles[p].list[0].acked then
        error "accepted an ack that the tile did not send";
      end;
      if st.tiles[p].rx = 0 then
        if st.ports[p].egress.valid then
          if st.ports[p].egress.word.slot = slot & st.ports[p].egress.word.gen = cur.slots[slot].gen then
            expect(st.tiles[p], st.ports[p].egress.slot, st.ports[p].egress.beat);
            st.ports[p].egress.ended := true;
            ack_meets_pipeline := true;
          end;
        end;
        for k: Bank do
          if st.bank_read[k].valid & st.tiles[p].rx = 0 then
            if st.bank_read[k].ports[p] & st.bank_read[k].slot = slot &
               st.bank_read[k].word.gen = cur.slots[slot].gen then
              expect(st.tiles[p], st.bank_read[k].slot, st.bank_read[k].beat);
              st.bank_read[k].ended[p] := true;
            end;
          end;
        end;
        for k: Bank do
          if st.read_cmd[k].valid & st.tiles[p].rx = 0 then
            if st.read_cmd[k].ports[p] & st.read_cmd[k].slot = slot then
              expect(st.tiles[p], st.read_cmd[k].slot, st.read_cmd[k].beat);
              st.read_cmd[k].ended[p] := true;
            end;
          end;
        end;
      end;
      if st.tiles[p].rx > 0 then
        st.tiles[p].rx := st.tiles[p].rx - 1;
      else
        st.tiles[p].rx_beat := 0;
      end;
      for k: ExpectIndex do
        if k + 1 < st.tiles[p].count then
          st.tiles[p].list[k] := st.tiles[p].list[k + 1];
        end;
      end;
      undefine st.tiles[p].list[st.tiles[p].count - 1];
      st.tiles[p].count := st.tiles[p].count - 1;
    end;

    -- Record the ack that the tile sends at this edge
    if ack_in[p] < SLOTS then
      for k: ExpectIndex do
        if k < st.tiles[p].count then
          if !st.tiles[p].list[k].acked & st.tiles[p].list[k].slot = ack_in[p] &
             forall m: ExpectIndex do m < k -> st.tiles[p].list[m].acked end then
            st.tiles[p].list[k].acked := true;
            st.tiles[p].list[k].ack_age := 0;
          end;
        end;
      end;
    end;
  end;

  cover "ack and grant of one slot in one cycle" !EARLY_ACKS | ack_meets_grant;
  cover "early ack with a beat in the egress register" !EARLY_ACKS | ack_meets_pipeline;

  -- Forget the contents of free slots that nothing refers to any more
  for s: Slot do
    if !st.slots[s].busy & !slot_referenced(st, s) then
      st.slots[s].gen := false;
      undefine st.sram[s];
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  undefine st;
  st.desc.valid := false;
  for s: Slot do
    st.slots[s].busy := false;
    st.slots[s].gen := false;
    for b: Beat do
      st.ready[s][b] := false;
    end;
  end;
  st.order_count := 0;
  st.fetch_count := 0;
  st.write_beat := 0;
  st.burst_count := 0;
  st.burst_beat := 0;
  st.ingress.valid := false;
  st.written.valid := false;
  for k: Bank do
    st.write_reg[k].valid := false;
    st.read_cmd[k].valid := false;
    st.bank_read[k].valid := false;
  end;
  for p: Port do
    st.ports[p].count := 0;
    st.ports[p].deliver := 0;
    st.ports[p].beat := 0;
    st.ports[p].credits := CREDITS;
    st.ports[p].credit_reg := false;
    st.ports[p].ack.valid := false;
    st.ports[p].readiness.ready_now := false;
    st.ports[p].readiness.ready_next := false;
    st.ports[p].readiness.granted := false;
    st.ports[p].readiness.moved := false;
    st.ports[p].egress.valid := false;
    st.tiles[p].count := 0;
    st.tiles[p].rx := 0;
    st.tiles[p].rx_beat := 0;
    st.tiles[p].buffered := 0;
  end;
end;

-- Inputs sampled at each edge: a descriptor (none, port 0, port 1 or
-- both), an R beat, and an ack and a credit from each tile

ruleset desc_in: DescInput; r_in: boolean; ack0: AckInput; ack1: AckInput;
        credit0: boolean; credit1: boolean do
  rule "core_clk edge"
    (desc_in = 0 | !st.desc.valid & (ANY_MASK | desc_in = 3)) &
    (!r_in | st.burst_count > 0) &
    (r_in | R_BUBBLES | st.burst_beat = 0) &
    credit_allowed(0, credit0) & credit_allowed(1, credit1) &
    ack_allowed(0, ack0) & ack_allowed(1, ack1)
  ==>
  var acks: AckInputs; credits: CreditInputs;
  begin
    acks[0] := ack0;
    acks[1] := ack1;
    credits[0] := credit0;
    credits[1] := credit1;
    clock(desc_in, r_in, acks, credits);
  end;
end;

-- Properties

cover "release waits for the burst"
  !(EARLY_ACKS & R_BUBBLES) |
  exists s: Slot do
    st.slots[s].busy & !st.ready[s][BEATS - 1] & forall p: Port do !st.slots[s].mask[p] end
  end;

cover "port out of credits"
  exists p: Port do st.ports[p].credits = 0 end;

invariant "bank: a read never meets a write"
  forall k: Bank do !(st.write_reg[k].valid & st.read_cmd[k].valid) end;

invariant "ownership: a free slot has no consumer or burst"
  forall s: Slot do
    !st.slots[s].busy ->
      (!in_fetch(st, s) & forall p: Port do !in_queue(st, p, s) end)
  end;

invariant "ownership: consumer mask matches the port queues"
  forall s: Slot do
    st.slots[s].busy -> forall p: Port do st.slots[s].mask[p] = in_queue(st, p, s) end
  end;

invariant "credits: counter, pipeline, tile buffer and return add up"
  forall p: Port do
    st.ports[p].credits + in_flight(st, p) + st.tiles[p].buffered +
      (st.ports[p].credit_reg ? 1 : 0) = CREDITS
  end;

liveness "deadlock: every state can drain to idle"
  !DRAIN | quiescent();

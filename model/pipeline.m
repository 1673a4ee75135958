-- Giglio-LLC tag pipeline, cycle by cycle, against a request-order reference

-- Size A. The model target also checks sizes B, C and D, and the model-2m target the
-- 2 MB derivative's sizes, which rewrite these lines.
const
  SET_COUNT: 1;
  WAY_COUNT: 2;
  TAG_COUNT: 3;
  PART_COUNT: 1;
  AGE_DEPTH: 1;
  FILL_DEPTH: 5;
  SLOT_COUNT: 2;
  WRITEBACK_DEPTH: 2;
  SAMPLED_SETS: 1;
  WRITE_SETS: 1;
  INVALIDATE_SETS: 1;
  SAMPLED_PART: 0;
  WORK_LIMIT: 8 + 7 + 6 + 4 + 2 * FILL_DEPTH + WRITEBACK_DEPTH + WAY_COUNT * (1 + 2 * AGE_DEPTH);

type
  SetIndex: 0..SET_COUNT - 1;
  WayIndex: 0..WAY_COUNT - 1;
  TagValue: scalarset(TAG_COUNT);
  PartIndex: 0..PART_COUNT - 1;
  AgeValue: 0..3;
  AgeSlot: 0..AGE_DEPTH - 1;
  FillSlot: 0..FILL_DEPTH - 1;
  FillCount: 0..FILL_DEPTH;
  ShadowSlot: 0..SLOT_COUNT - 1;
  WritebackSlot: 0..WRITEBACK_DEPTH - 1;
  WritebackCount: 0..WRITEBACK_DEPTH;

  LineState: enum { INVALID, EXCLUSIVE, MODIFIED };
  Opcode: enum { RD, WR, INV };
  SlotKind: enum { SLOT_IDLE, SLOT_LOOKUP, SLOT_WRITE };
  SampleKind: enum { NO_SAMPLE, SAMPLE_TAKEN, SAMPLE_SKIPPED };
  ChangeKind: enum { NO_CHANGE, AGE_UPDATE, STATE_WRITE, FILL_WRITE };

  -- Tag, owner and age are undefined in an invalid word.
  Word: record
    state: LineState;
    tag: TagValue;
    owner: PartIndex;
    age: AgeValue;
  end;
  WordRow: array [WayIndex] of Word;
  WayMask: array [WayIndex] of boolean;

  Request: record
    op: Opcode;
    set: SetIndex;
    tag: TagValue;
    part: PartIndex;
  end;

  Outcome: record
    hit: boolean;
    way: WayIndex;
    prior: LineState;
    allocated: boolean;
    victim_valid: boolean;
    victim_dirty: boolean;
    victim_tag: TagValue;
    change: ChangeKind;
    mask: WayMask;
    row: WordRow;
  end;

  WriteEntry: record
    set: SetIndex;
    mask: WayMask;
    row: WordRow;
  end;

  AgeEntry: record
    valid: boolean;
    set: SetIndex;
    word: Word;
  end;

  ShadowEntry: array [ShadowSlot] of record
    valid: boolean;
    ptag: TagValue;
    recency: ShadowSlot;
  end;

  Writeback: record
    set: SetIndex;
    entry: ShadowEntry;
  end;

  ShadowResult: record
    found: boolean;
    recency: ShadowSlot;
    entry: ShadowEntry;
  end;

  Stage: record
    valid: boolean;
    req: Request;
    sample: SampleKind;
    row: WordRow;
    shadow: ShadowEntry;
  end;

var
  -- tag macros and the request-order reference
  tag_ram: array [SetIndex] of WordRow;
  reference: array [SetIndex] of WordRow;

  -- IS register: the slot the macros take at the next edge
  slot_kind: SlotKind;
  slot_req: Request;
  slot_sample: SampleKind;
  slot_write: WriteEntry;
  slot_drain: array [WayIndex] of AgeEntry;

  -- lookups in flight
  ram_stage: Stage;
  rc_stage: Stage;
  v1_stage: Stage;

  -- V2 result, forwarded into the next lookup's V1 input
  v2_valid: boolean;
  v2_write: WriteEntry;

  -- fill and state-write buffer, oldest at 0
  fill_buffer: array [FillSlot] of WriteEntry;
  fill_count: FillCount;

  -- per-way hit-age buffers
  age_buffer: array [WayIndex] of array [AgeSlot] of AgeEntry;

  -- utility monitor: one shadow entry per sampled set, valid flops, write-back buffer
  shadow_ram: array [SetIndex] of ShadowEntry;
  shadow_valid: array [SetIndex] of boolean;
  writeback: array [WritebackSlot] of Writeback;
  writeback_count: WritebackCount;
  shadow_reference: array [SetIndex] of ShadowEntry;

-- word compare, ignoring the fields of invalid words
function WordEqual(a: Word; b: Word): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = INVALID then
    return true;
  end;
  return a.tag = b.tag & a.owner = b.owner & a.age = b.age;
end;

function RowEqual(a: WordRow; b: WordRow): boolean;
begin
  for way: WayIndex do
    if !WordEqual(a[way], b[way]) then
      return false;
    end;
  end;
  return true;
end;

function InvalidWord(): Word;
var word: Word;
begin
  undefine word;
  word.state := INVALID;
  return word;
end;

-- every partition's quota is all ways, as after reset (12 in the block, 16 in the 2 MB derivative)
function Quota(part: PartIndex): 0..WAY_COUNT;
begin
  return WAY_COUNT;
end;

function OwnedCount(row: WordRow; part: PartIndex): 0..WAY_COUNT;
var count: 0..WAY_COUNT;
begin
  count := 0;
  for way: WayIndex do
    if row[way].state != INVALID & row[way].owner = part then
      count := count + 1;
    end;
  end;
  return count;
end;

-- oldest way among the candidates, lowest way on equal ages
function Oldest(row: WordRow; candidate: WayMask): WayIndex;
var best: WayIndex;
    found: boolean;
begin
  found := false;
  undefine best;
  for way: WayIndex do
    if candidate[way] then
      if !found then
        best := way;
        found := true;
      elsif row[way].age > row[best].age then
        best := way;
      end;
    end;
  end;
  assert found "victim search without a candidate";
  return best;
end;

-- replacement rules in their order; the result is valid when allocated
procedure ChooseVictim(row: WordRow; part: PartIndex; var allocated: boolean; var victim: WayIndex);
var candidate: WayMask;
    over: boolean;
begin
  allocated := true;
  undefine victim;

  if Quota(part) = 0 & OwnedCount(row, part) = 0 then
    allocated := false;
    return;
  end;

  for way: WayIndex do
    if row[way].state = INVALID then
      victim := way;
      return;
    end;
  end;

  over := false;
  for way: WayIndex do
    candidate[way] := OwnedCount(row, row[way].owner) > Quota(row[way].owner);
    over := over | candidate[way];
  end;

  if OwnedCount(row, part) < Quota(part) then
    if !over then
      for way: WayIndex do
        candidate[way] := true;
      end;
    end;
  else
    for way: WayIndex do
      candidate[way] := row[way].owner = part;
    end;
  end;
  victim := Oldest(row, candidate);
end;

-- one lookup against the words of its set, as the specification orders it
function Decide(row: WordRow; req: Request): Outcome;
var result: Outcome;
    hits: 0..WAY_COUNT;
    victim: WayIndex;
    allocated: boolean;
    raise: AgeValue;
begin
  undefine result;
  result.hit := false;
  result.allocated := false;
  result.victim_valid := false;
  result.victim_dirty := false;
  result.change := NO_CHANGE;
  for way: WayIndex do
    result.mask[way] := false;
  end;

  hits := 0;
  for way: WayIndex do
    if row[way].state != INVALID & row[way].tag = req.tag then
      hits := hits + 1;
      result.hit := true;
      result.way := way;
    end;
  end;
  assert hits <= 1 "one line in two ways";

  -- hits
  if result.hit then
    result.prior := row[result.way].state;
    result.row[result.way] := row[result.way];
    if req.op = INV then
      result.change := STATE_WRITE;
      result.row[result.way] := InvalidWord();
    elsif req.op = WR & row[result.way].state != MODIFIED then
      result.change := STATE_WRITE;
      result.row[result.way].state := MODIFIED;
      result.row[result.way].age := 0;
    elsif row[result.way].age != 0 then
      result.change := AGE_UPDATE;
      result.row[result.way].age := 0;
    end;
    if result.change != NO_CHANGE then
      result.mask[result.way] := true;
    end;
    return result;
  end;

  -- misses
  result.prior := INVALID;
  if req.op = INV then
    return result;
  end;
  ChooseVictim(row, req.part, allocated, victim);
  if !allocated then
    return result;
  end;
  result.allocated := true;
  result.way := victim;
  result.change := FILL_WRITE;
  result.mask[victim] := true;
  if row[victim].state != INVALID then
    result.victim_valid := true;
    result.victim_dirty := row[victim].state = MODIFIED;
    result.victim_tag := row[victim].tag;
  end;

  -- aging step: every way is written
  if result.victim_valid & row[victim].age < 3 then
    raise := 3 - row[victim].age;
    for way: WayIndex do
      result.mask[way] := true;
      result.row[way] := row[way];
      if row[way].state != INVALID then
        if row[way].age + raise > 3 then
          result.row[way].age := 3;
        else
          result.row[way].age := row[way].age + raise;
        end;
      end;
    end;
  end;

  result.row[victim].tag := req.tag;
  result.row[victim].owner := req.part;
  result.row[victim].age := 2;
  if req.op = RD then
    result.row[victim].state := EXCLUSIVE;
  else
    result.row[victim].state := MODIFIED;
  end;
  return result;
end;

function SameOutcome(a: Outcome; b: Outcome): boolean;
begin
  if a.hit != b.hit | a.allocated != b.allocated | a.change != b.change
     | a.prior != b.prior | a.victim_valid != b.victim_valid
     | a.victim_dirty != b.victim_dirty then
    return false;
  end;
  if (a.hit | a.allocated) & a.way != b.way then
    return false;
  end;
  if a.victim_valid & a.victim_tag != b.victim_tag then
    return false;
  end;
  return true;
end;

-- the words of a set as a lookup in RAM reads them: macro, write in flight,
-- waiting writes in order, then pending age entries
function PipelineRow(set: SetIndex): WordRow;
var row: WordRow;
begin
  row := tag_ram[set];
  for way: WayIndex do
    if slot_kind = SLOT_WRITE then
      if slot_write.set = set & slot_write.mask[way] then
        row[way] := slot_write.row[way];
      end;
    end;
    if slot_drain[way].valid then
      if slot_drain[way].set = set then
        row[way] := slot_drain[way].word;
      end;
    end;
    for entry: FillSlot do
      if entry < fill_count then
        if fill_buffer[entry].set = set & fill_buffer[entry].mask[way] then
          row[way] := fill_buffer[entry].row[way];
        end;
      end;
    end;
    for entry: AgeSlot do
      if age_buffer[way][entry].valid then
        if age_buffer[way][entry].set = set then
          row[way] := age_buffer[way][entry].word;
        end;
      end;
    end;
  end;
  return row;
end;

function LookupsInFlight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if slot_kind = SLOT_LOOKUP then count := count + 1; end;
  if ram_stage.valid then count := count + 1; end;
  if rc_stage.valid then count := count + 1; end;
  if v1_stage.valid then count := count + 1; end;
  return count;
end;

-- a lookup may issue only when the fill buffer has room for every lookup in flight and for it
function FillReserved(): boolean;
begin
  return fill_count + LookupsInFlight() >= FILL_DEPTH;
end;

function AgeCount(way: WayIndex): 0..AGE_DEPTH;
var count: 0..AGE_DEPTH;
begin
  count := 0;
  for entry: AgeSlot do
    if age_buffer[way][entry].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- an age entry may drain only when no write to its set and way waits in the fill buffer
function Drainable(way: WayIndex; entry: AgeSlot): boolean;
begin
  if !age_buffer[way][entry].valid then
    return false;
  end;
  for fill: FillSlot do
    if fill < fill_count then
      if fill_buffer[fill].set = age_buffer[way][entry].set & fill_buffer[fill].mask[way] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- way macro free for a drain in the next slot
function MacroFree(kind: SlotKind; way: WayIndex): boolean;
begin
  if kind = SLOT_LOOKUP then
    return false;
  end;
  if kind = SLOT_WRITE then
    return !fill_buffer[0].mask[way];
  end;
  return true;
end;

-- lowest-numbered eligible entry of a way, AGE_DEPTH if none or the macro is busy
function DrainPick(kind: SlotKind; way: WayIndex): 0..AGE_DEPTH;
begin
  if !MacroFree(kind, way) then
    return AGE_DEPTH;
  end;
  for entry: AgeSlot do
    if Drainable(way, entry) then
      return entry;
    end;
  end;
  return AGE_DEPTH;
end;

-- shadow entry update for a taken sample
function ShadowUpdate(entry: ShadowEntry; ptag: TagValue): ShadowResult;
var result: ShadowResult;
    target: ShadowSlot;
    placed: boolean;
begin
  undefine result;
  result.entry := entry;
  result.found := false;
  for slot: ShadowSlot do
    if entry[slot].valid then
      if entry[slot].ptag = ptag then
        result.found := true;
        result.recency := entry[slot].recency;
        target := slot;
      end;
    end;
  end;

  if result.found then
    for slot: ShadowSlot do
      if entry[slot].valid then
        if entry[slot].recency < result.recency then
          result.entry[slot].recency := entry[slot].recency + 1;
        end;
      end;
    end;
    result.entry[target].recency := 0;
    return result;
  end;

  placed := false;
  for slot: ShadowSlot do
    if !placed & !entry[slot].valid then
      target := slot;
      placed := true;
    end;
  end;
  if !placed then
    for slot: ShadowSlot do
      if entry[slot].recency = SLOT_COUNT - 1 then
        target := slot;
      end;
    end;
  end;
  for slot: ShadowSlot do
    if entry[slot].valid & slot != target then
      result.entry[slot].recency := entry[slot].recency + 1;
    end;
  end;
  result.entry[target].valid := true;
  result.entry[target].ptag := ptag;
  result.entry[target].recency := 0;
  return result;
end;

function EmptyShadow(): ShadowEntry;
var entry: ShadowEntry;
begin
  undefine entry;
  for slot: ShadowSlot do
    entry[slot].valid := false;
  end;
  return entry;
end;

function ShadowEqual(a: ShadowEntry; b: ShadowEntry): boolean;
begin
  for slot: ShadowSlot do
    if a[slot].valid != b[slot].valid then
      return false;
    end;
    if a[slot].valid then
      if a[slot].ptag != b[slot].ptag | a[slot].recency != b[slot].recency then
        return false;
      end;
    end;
  end;
  return true;
end;

-- a shadow entry as the monitor reads it: newest write-back, else the macro if valid
function MonitorEntry(set: SetIndex): ShadowEntry;
var entry: ShadowEntry;
begin
  entry := EmptyShadow();
  if shadow_valid[set] then
    entry := shadow_ram[set];
  end;
  for slot: WritebackSlot do
    if slot < writeback_count then
      if writeback[slot].set = set then
        entry := writeback[slot].entry;
      end;
    end;
  end;
  return entry;
end;

function Sampled(req: Request): boolean;
begin
  return req.op != INV & req.set < SAMPLED_SETS & req.part = SAMPLED_PART;
end;

function SamplesInFlight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if slot_kind = SLOT_LOOKUP & slot_sample = SAMPLE_TAKEN then count := count + 1; end;
  if ram_stage.valid & ram_stage.sample = SAMPLE_TAKEN then count := count + 1; end;
  if rc_stage.valid & rc_stage.sample = SAMPLE_TAKEN then count := count + 1; end;
  return count;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function NoLookupKind(): SlotKind;
begin
  if fill_count > 0 then
    return SLOT_WRITE;
  end;
  return SLOT_IDLE;
end;

-- Work left in the pipeline and its buffers. Every clock without a new lookup
-- lowers it unless all is idle, so no state can hold work forever.
function Work(): 0..WORK_LIMIT;
var work: 0..WORK_LIMIT;
begin
  work := 0;
  if slot_kind = SLOT_LOOKUP then work := work + 8; end;
  if slot_kind = SLOT_WRITE then work := work + 1; end;
  if ram_stage.valid then work := work + 7; end;
  if rc_stage.valid then work := work + 6; end;
  if v1_stage.valid then work := work + 4; end;
  work := work + 2 * fill_count + writeback_count;
  for way: WayIndex do
    if slot_drain[way].valid then work := work + 1; end;
    work := work + 2 * AgeCount(way);
  end;
  return work;
end;

function Idle(): boolean;
begin
  return Work() = 0;
end;

-- one clock edge; issue is what the IS register takes
procedure Clock(issue: SlotKind; req: Request; offset_write: boolean);
var next_rc: Stage;
    next_v1: Stage;
    next_ram: Stage;
    pick: 0..AGE_DEPTH;
    room: array [WayIndex] of boolean;
    drain_pick: array [WayIndex] of 0..AGE_DEPTH;
    result: Outcome;
    expected: Outcome;
    dropped: boolean;
    placed: boolean;
    shadow: ShadowResult;
    shadow_expected: ShadowResult;
    popped: WriteEntry;
    port_free: boolean;
    sample: SampleKind;
    set: SetIndex;
begin
  -- decisions on the state before the edge
  for way: WayIndex do
    room[way] := AgeCount(way) < AGE_DEPTH;
    drain_pick[way] := DrainPick(issue, way);
  end;
  port_free := !(slot_kind = SLOT_LOOKUP & slot_sample = SAMPLE_TAKEN);
  sample := NO_SAMPLE;
  if issue = SLOT_LOOKUP then
    if Sampled(req) then
      if writeback_count + SamplesInFlight() + 1 <= WRITEBACK_DEPTH then
        sample := SAMPLE_TAKEN;
      else
        sample := SAMPLE_SKIPPED;
      end;
    end;
  end;

  -- RAM
  ClearStage(next_ram);
  if slot_kind = SLOT_LOOKUP then
    next_ram.valid := true;
    next_ram.req := slot_req;
    next_ram.sample := slot_sample;
  end;

  -- RC: read word with forwarding
  ClearStage(next_rc);
  if ram_stage.valid then
    next_rc.valid := true;
    next_rc.req := ram_stage.req;
    next_rc.sample := ram_stage.sample;
    next_rc.row := PipelineRow(ram_stage.req.set);
    if ram_stage.sample = SAMPLE_TAKEN then
      next_rc.shadow := MonitorEntry(ram_stage.req.set);
    end;
  end;

  -- V1: the V2 result of the lookup two slots ahead replaces the ways it changed
  ClearStage(next_v1);
  if rc_stage.valid then
    next_v1.valid := true;
    next_v1.req := rc_stage.req;
    next_v1.sample := rc_stage.sample;
    next_v1.row := rc_stage.row;
    if v2_valid then
      if v2_write.set = rc_stage.req.set then
        for way: WayIndex do
          if v2_write.mask[way] then
            next_v1.row[way] := v2_write.row[way];
          end;
        end;
      end;
    end;
  end;

  -- macro writes of the IS register
  if slot_kind = SLOT_WRITE then
    for way: WayIndex do
      if slot_write.mask[way] then
        tag_ram[slot_write.set][way] := slot_write.row[way];
      end;
    end;
  end;
  for way: WayIndex do
    if slot_drain[way].valid then
      tag_ram[slot_drain[way].set][way] := slot_drain[way].word;
    end;
  end;

  -- monitor write-back drain in a cycle without a read
  if port_free & writeback_count > 0 then
    shadow_ram[writeback[0].set] := writeback[0].entry;
    shadow_valid[writeback[0].set] := true;
    for slot: WritebackSlot do
      if slot + 1 < writeback_count then
        writeback[slot] := writeback[slot + 1];
      end;
    end;
    undefine writeback[writeback_count - 1];
    writeback_count := writeback_count - 1;
  end;

  -- monitor update of the sample in RC
  if rc_stage.valid & rc_stage.sample = SAMPLE_TAKEN then
    set := rc_stage.req.set;
    shadow := ShadowUpdate(rc_stage.shadow, rc_stage.req.tag);
    shadow_expected := ShadowUpdate(shadow_reference[set], rc_stage.req.tag);
    assert ShadowEqual(rc_stage.shadow, shadow_reference[set]) "sample read a stale shadow entry";
    assert shadow.found = shadow_expected.found "shadow hit differs";
    if shadow.found then
      assert shadow.recency = shadow_expected.recency "hit counter index differs";
    end;
    shadow_reference[set] := shadow_expected.entry;

    assert writeback_count < WRITEBACK_DEPTH "write-back buffer overflow";
    writeback[writeback_count].set := set;
    writeback[writeback_count].entry := shadow.entry;
    writeback_count := writeback_count + 1;
  end;

  -- age drains for the next slot leave their buffers
  for way: WayIndex do
    undefine slot_drain[way];
    slot_drain[way].valid := false;
    pick := drain_pick[way];
    if pick < AGE_DEPTH then
      slot_drain[way] := age_buffer[way][pick];
      undefine age_buffer[way][pick];
      age_buffer[way][pick].valid := false;
    end;
  end;

  -- the next write leaves the fill buffer
  undefine popped;
  if issue = SLOT_WRITE then
    popped := fill_buffer[0];
    for slot: FillSlot do
      if slot + 1 < fill_count then
        fill_buffer[slot] := fill_buffer[slot + 1];
      end;
    end;
    undefine fill_buffer[fill_count - 1];
    fill_count := fill_count - 1;
  end;

  -- V2: the lookup in V1 decides
  v2_valid := false;
  undefine v2_write;
  if v1_stage.valid then
    set := v1_stage.req.set;
    assert RowEqual(v1_stage.row, reference[set]) "lookup saw words out of request order";
    result := Decide(v1_stage.row, v1_stage.req);
    expected := Decide(reference[set], v1_stage.req);
    assert SameOutcome(result, expected) "response differs from request order";

    dropped := result.change = AGE_UPDATE & !room[result.way];
    if !dropped then
      for way: WayIndex do
        if result.mask[way] then
          reference[set][way] := result.row[way];
        end;
      end;
    end;

    if result.change = AGE_UPDATE & !dropped then
      placed := false;
      for slot: AgeSlot do
        if !placed & !age_buffer[result.way][slot].valid then
          age_buffer[result.way][slot].valid := true;
          age_buffer[result.way][slot].set := set;
          age_buffer[result.way][slot].word := result.row[result.way];
          placed := true;
        end;
      end;
      assert placed "age buffer overflow";
    end;

    if result.change = STATE_WRITE | result.change = FILL_WRITE then
      -- the new word includes every pending age entry of its set and ways
      for way: WayIndex do
        if result.mask[way] then
          for slot: AgeSlot do
            if age_buffer[way][slot].valid then
              if age_buffer[way][slot].set = set then
                undefine age_buffer[way][slot];
                age_buffer[way][slot].valid := false;
              end;
            end;
          end;
        end;
      end;
      assert fill_count < FILL_DEPTH "fill buffer overflow";
      fill_buffer[fill_count].set := set;
      fill_buffer[fill_count].mask := result.mask;
      for way: WayIndex do
        if result.mask[way] then
          fill_buffer[fill_count].row[way] := result.row[way];
        end;
      end;
      fill_count := fill_count + 1;
    end;

    if result.change != NO_CHANGE & !dropped then
      v2_valid := true;
      v2_write.set := set;
      v2_write.mask := result.mask;
      for way: WayIndex do
        if result.mask[way] then
          v2_write.row[way] := result.row[way];
        end;
      end;
    end;
  end;

  -- shift
  v1_stage := next_v1;
  rc_stage := next_rc;
  ram_stage := next_ram;

  -- IS register
  slot_kind := issue;
  undefine slot_req;
  undefine slot_write;
  slot_sample := NO_SAMPLE;
  if issue = SLOT_LOOKUP then
    slot_req := req;
    slot_sample := sample;
  end;
  if issue = SLOT_WRITE then
    slot_write := popped;
  end;

  -- a sample-offset write empties the entry and drops its write-backs
  if offset_write then
    for set: SetIndex do
      shadow_valid[set] := false;
      shadow_reference[set] := EmptyShadow();
    end;
    for slot: WritebackSlot do
      undefine writeback[slot];
    end;
    writeback_count := 0;
  end;
end;

-- property helpers
function TagWordsMatch(): boolean;
var row: WordRow;
begin
  for set: SetIndex do
    row := PipelineRow(set);
    if !RowEqual(row, reference[set]) then
      return false;
    end;
  end;
  return true;
end;

function ShadowMatches(): boolean;
var entry: ShadowEntry;
begin
  for set: SetIndex do
    entry := MonitorEntry(set);
    if !ShadowEqual(entry, shadow_reference[set]) then
      return false;
    end;
  end;
  return true;
end;

ruleset op: Opcode; set: SetIndex; tag: TagValue; part: PartIndex do
  rule "lookup"
    !FillReserved()
    & !(slot_kind = SLOT_LOOKUP & slot_req.set = set)
    & (op != WR | set < WRITE_SETS)
    & (op != INV | set < INVALIDATE_SETS)
  ==>
  var req: Request;
  begin
    req.op := op;
    req.set := set;
    req.tag := tag;
    req.part := part;
    Clock(SLOT_LOOKUP, req, false);
  end;
end;

rule "no lookup"
  true
==>
var req: Request;
    before: 0..WORK_LIMIT;
begin
  before := Work();
  undefine req;
  Clock(NoLookupKind(), req, false);
  assert Idle() | Work() < before "no progress without new requests";
end;

-- a sample-offset write waits until every earlier lookup has passed V2
rule "offset write"
  LookupsInFlight() = 0
==>
var req: Request;
begin
  undefine req;
  Clock(NoLookupKind(), req, true);
end;

startstate "reset"
begin
  for set: SetIndex do
    for way: WayIndex do
      tag_ram[set][way] := InvalidWord();
    end;
  end;
  reference := tag_ram;

  slot_kind := SLOT_IDLE;
  undefine slot_req;
  slot_sample := NO_SAMPLE;
  undefine slot_write;
  for way: WayIndex do
    undefine slot_drain[way];
    slot_drain[way].valid := false;
  end;

  ClearStage(ram_stage);
  ClearStage(rc_stage);
  ClearStage(v1_stage);
  v2_valid := false;
  undefine v2_write;

  undefine fill_buffer;
  fill_count := 0;
  for way: WayIndex do
    for slot: AgeSlot do
      undefine age_buffer[way][slot];
      age_buffer[way][slot].valid := false;
    end;
  end;

  undefine shadow_ram;
  undefine writeback;
  writeback_count := 0;
  for set: SetIndex do
    shadow_valid[set] := false;
    shadow_reference[set] := EmptyShadow();
  end;
end;

invariant "tag words equal the request-order reference"
  TagWordsMatch();

invariant "one age entry per set and way"
  forall way: WayIndex do
    forall first: AgeSlot do
      forall second: AgeSlot do
        (first < second & age_buffer[way][first].valid & age_buffer[way][second].valid)
          -> age_buffer[way][first].set != age_buffer[way][second].set
      end
    end
  end;

invariant "fill buffer never short of room"
  fill_count + LookupsInFlight() <= FILL_DEPTH;

invariant "shadow entry equals the request-order reference"
  ShadowMatches();

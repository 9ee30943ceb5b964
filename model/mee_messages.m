-- ===========================================================================
-- mee_messages.m : walk, fill and write-back message protocol
-- ===========================================================================

const
  FIX_STALE_WALK : true;
  FIX_LOCK_DRAIN : true;

  MINOR_MAX      : 1;
  MAJOR_MAX      : 2;
  STAMP_MAX      : 5;
  REQUEST_BUDGET : 4;
  WRITE_BUDGET   : 2;
  REQUESTS       : 2;
  WALKS          : 2;
  SEQUENCER_TAG  : 4;

type
  Block          : enum { root, parent, leaf_a, leaf_b, leaf_c, leaf_d };
  Slot           : 0 .. 2;
  Minor          : 0 .. MINOR_MAX;
  Major          : 0 .. MAJOR_MAX;
  Stamp          : 0 .. STAMP_MAX;
  Way            : 0 .. 1;
  Level          : 0 .. 1;
  WalkIndex      : 0 .. WALKS - 1;
  RequestIndex   : 0 .. REQUESTS - 1;
  Tag            : 0 .. SEQUENCER_TAG;

  Image : record
    major        : Major;
    minor        : array [Slot] of Minor;
    mac          : Stamp;
  end;

  Entry : record
    valid        : boolean;
    block        : Block;
    dirty        : boolean;
    image        : Image;
  end;

  RequestPhase : enum { request_idle, request_lookup, request_miss, request_walk, request_write };

  Request : record
    phase        : RequestPhase;
    write        : boolean;
    leaf         : Block;
    stamp        : Stamp;
  end;

  WalkPhase : enum { walk_idle, walk_fetch, walk_fill };

  Walk : record
    phase        : WalkPhase;
    leaf         : Block;
    depth        : 1 .. 2;
    expect       : Stamp;
    issued       : array [Level] of boolean;
    arrived      : array [Level] of boolean;
    filled       : array [Level] of boolean;
    image        : array [Level] of Image;
    stale        : boolean;
  end;

  SequencerPhase : enum { sequencer_idle, sequencer_increment, sequencer_fetch,
                          sequencer_drain, sequencer_child, sequencer_child_fetch };

  Sequencer : record
    phase        : SequencerPhase;
    has_victim   : boolean;
    victim       : Block;
    victim_image : Image;
    has_held     : boolean;
    held         : Block;
    held_image   : Image;
    waiting      : boolean;
    target       : Block;
    fetched      : Image;
    child        : 0 .. 3;
  end;

  Lock : record
    active       : boolean;
    block        : Block;
  end;

  Reply : record
    valid        : boolean;
    block        : Block;
    image        : Image;
  end;

var
  dram           : array [Block] of Image;
  line           : array [Block] of Stamp;
  root_image     : Image;
  cache          : array [Way] of Entry;
  lru            : Way;
  request        : array [RequestIndex] of Request;
  walk           : array [WalkIndex] of Walk;
  sequencer      : Sequencer;
  lock           : Lock;
  reply          : array [Tag] of Reply;
  requests_left  : 0 .. REQUEST_BUDGET;
  writes_left    : 0 .. WRITE_BUDGET;

-- ---------------------------------------------------------------------------
-- Tree shape
-- ---------------------------------------------------------------------------

function is_leaf(b : Block) : boolean;
begin
  return b = leaf_a | b = leaf_b | b = leaf_c | b = leaf_d;
end;

function parent_of(b : Block) : Block;
begin
  if b = leaf_a | b = leaf_b then
    return parent;
  end;
  return root;
end;

function slot_of(b : Block) : Slot;
begin
  switch b
    case leaf_b, leaf_c : return 1;
    case leaf_d         : return 2;
    else                  return 0;
  end;
end;

function child_count(b : Block) : 0 .. 3;
begin
  switch b
    case root   : return 3;
    case parent : return 2;
    else          return 1;
  end;
end;

function child_at(b : Block; s : Slot) : Block;
begin
  if b = parent then
    if s = 0 then return leaf_a; end;
    return leaf_b;
  end;
  switch s
    case 0 : return parent;
    case 1 : return leaf_c;
    else     return leaf_d;
  end;
end;

-- x is b itself or one of its ancestors
function under(b : Block; x : Block) : boolean;
begin
  if b = x | x = root then
    return true;
  end;
  return b != root & parent_of(b) = x;
end;

function stamp_of(major : Major; minor : Minor) : Stamp;
begin
  return major * (MINOR_MAX + 1) + minor;
end;

-- ---------------------------------------------------------------------------
-- Where copies live
-- ---------------------------------------------------------------------------

function is_cached(b : Block) : boolean;
begin
  return exists v : Way do cache[v].valid & cache[v].block = b end;
end;

function way_of(b : Block) : Way;
begin
  for v : Way do
    if cache[v].valid & cache[v].block = b then
      return v;
    end;
  end;
  error "way_of called for an absent block";
end;

-- a block that the sequencer is reading is claimed from its lookup on
function in_sequencer(b : Block) : boolean;
begin
  return (sequencer.has_victim & sequencer.victim = b)
       | (sequencer.has_held & sequencer.held = b)
       | ((sequencer.phase = sequencer_fetch | sequencer.phase = sequencer_child_fetch)
          & sequencer.target = b);
end;

function copies(b : Block) : 0 .. 4;
var count : 0 .. 4;
begin
  count := 0;
  for v : Way do
    if cache[v].valid & cache[v].block = b then
      count := count + 1;
    end;
  end;
  if sequencer.has_victim & sequencer.victim = b then
    count := count + 1;
  end;
  if sequencer.has_held & sequencer.held = b then
    count := count + 1;
  end;
  return count;
end;

function newest(b : Block) : Image;
begin
  if b = root then
    return root_image;
  end;
  if is_cached(b) then
    return cache[way_of(b)].image;
  end;
  if sequencer.has_victim & sequencer.victim = b then
    return sequencer.victim_image;
  end;
  if sequencer.has_held & sequencer.held = b then
    return sequencer.held_image;
  end;
  return dram[b];
end;

function counter_for(b : Block) : Stamp;
var above : Image;
begin
  above := newest(parent_of(b));
  return stamp_of(above.major, above.minor[slot_of(b)]);
end;

function line_matches(b : Block) : boolean;
var image : Image;
begin
  image := newest(b);
  return line[b] = stamp_of(image.major, image.minor[0]);
end;

function same_image(b : Block; first : Image; second : Image) : boolean;
begin
  if first.major != second.major | first.mac != second.mac then
    return false;
  end;
  for s : Slot do
    if s < child_count(b) & first.minor[s] != second.minor[s] then
      return false;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Walk and request helpers
-- ---------------------------------------------------------------------------

function walk_block(w : WalkIndex; l : Level) : Block;
begin
  if l = 0 then
    return walk[w].leaf;
  end;
  return parent_of(walk[w].leaf);
end;

function walk_holds(w : WalkIndex; b : Block) : boolean;
begin
  return walk[w].phase != walk_idle
       & exists l : Level do l < walk[w].depth & walk_block(w, l) = b end;
end;

function walk_through(w : WalkIndex; x : Block) : boolean;
begin
  return walk[w].phase != walk_idle & under(walk[w].leaf, x);
end;

function walk_for(b : Block) : boolean;
begin
  return exists w : WalkIndex do walk[w].phase != walk_idle & walk[w].leaf = b end;
end;

function locked_above(b : Block) : boolean;
begin
  return lock.active & under(b, lock.block);
end;

function write_pending(b : Block) : boolean;
begin
  return exists r : RequestIndex do
    request[r].phase = request_write & request[r].leaf = b
  end;
end;

function walk_depth(b : Block) : 1 .. 2;
begin
  if parent_of(b) = root | is_cached(parent_of(b)) then
    return 1;
  end;
  return 2;
end;

function can_start(b : Block) : boolean;
begin
  if locked_above(b) | in_sequencer(b) then
    return false;
  end;
  if walk_depth(b) = 2 & in_sequencer(parent_of(b)) then
    return false;
  end;
  return forall w : WalkIndex do
    !walk_holds(w, b) & (walk_depth(b) = 1 | !walk_holds(w, parent_of(b)))
  end;
end;

function walk_settled(w : WalkIndex) : boolean;
begin
  return forall l : Level do
    l >= walk[w].depth | !walk[w].issued[l] | walk[w].arrived[l]
  end;
end;

function fill_level(w : WalkIndex) : Level;
begin
  if walk[w].depth = 2 & !walk[w].filled[1] then
    return 1;
  end;
  return 0;
end;

-- invalid way first, then the LRU way, never the locked block
function fill_way() : Way;
var v : Way;
begin
  if !cache[0].valid then
    return 0;
  end;
  if !cache[1].valid then
    return 1;
  end;
  v := lru;
  if lock.active & cache[v].block = lock.block then
    v := 1 - v;
  end;
  return v;
end;

function fill_blocked(w : WalkIndex) : boolean;
var v : Way;
begin
  if walk[w].stale | is_cached(walk_block(w, fill_level(w))) then
    return false;
  end;
  v := fill_way();
  return cache[v].valid & cache[v].dirty & sequencer.phase != sequencer_idle;
end;

function drained(x : Block) : boolean;
begin
  return (forall r : RequestIndex do
            !(request[r].phase = request_write & under(request[r].leaf, x))
          end)
       & (forall w : WalkIndex do
            !walk_through(w, x) | walk[w].stale
          end);
end;

-- ---------------------------------------------------------------------------
-- Shared actions
-- ---------------------------------------------------------------------------

procedure mark_stale(b : Block);
begin
  if FIX_STALE_WALK then
    for w : WalkIndex do
      if walk_holds(w, b) then
        walk[w].stale := true;
      end;
    end;
  end;
end;

procedure read_metadata(b : Block; t : Tag);
begin
  assert !(is_cached(b) & cache[way_of(b)].dirty)
         & !(sequencer.has_victim & sequencer.victim = b)
         & !(sequencer.has_held & sequencer.held = b
             & !same_image(b, sequencer.held_image, dram[b]))
    "order: metadata read passes a newer copy";
  assert !reply[t].valid "read tag reused while outstanding";
  reply[t].valid := true;
  reply[t].block := b;
  reply[t].image := dram[b];
end;

procedure write_metadata(b : Block; image : Image);
begin
  assert image.mac > dram[b].mac "data: block MAC counter repeated";
  dram[b] := image;
end;

procedure end_walk(w : WalkIndex; pass : boolean);
begin
  for r : RequestIndex do
    if request[r].phase = request_walk & request[r].leaf = walk[w].leaf then
      if pass then
        request[r].phase := request_lookup;
      else
        request[r].phase := request_miss;
      end;
    end;
  end;
  undefine walk[w];
  walk[w].phase := walk_idle;
end;

procedure end_request(r : RequestIndex);
begin
  undefine request[r];
  request[r].phase := request_idle;
end;

procedure begin_overflow(x : Block);
var image : Image;
begin
  image := newest(x);
  assert image.major < MAJOR_MAX "bound: major counter range too small";
  lock.active := true;
  lock.block := x;
  sequencer.phase := sequencer_drain;
  sequencer.child := 0;
  if FIX_LOCK_DRAIN then
    for w : WalkIndex do
      if walk_through(w, x) then
        walk[w].stale := true;
      end;
    end;
  end;
end;

-- victim is re-MACed under its parent's new counter and leaves the slot
procedure write_victim(new_stamp : Stamp);
begin
  sequencer.victim_image.mac := new_stamp;
  write_metadata(sequencer.victim, sequencer.victim_image);
  undefine sequencer.victim;
  undefine sequencer.victim_image;
  sequencer.has_victim := false;

  if sequencer.has_held then
    sequencer.victim := sequencer.held;
    sequencer.victim_image := sequencer.held_image;
    sequencer.has_victim := true;
    undefine sequencer.held;
    undefine sequencer.held_image;
    sequencer.has_held := false;
  else
    undefine sequencer;
    sequencer.phase := sequencer_idle;
    sequencer.has_victim := false;
    sequencer.has_held := false;
    sequencer.waiting := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Front end
-- ---------------------------------------------------------------------------

ruleset r : RequestIndex; b : Block do

  rule "front accepts read"
    request[r].phase = request_idle & is_leaf(b) & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    request[r].phase := request_lookup;
    request[r].write := false;
    request[r].leaf := b;
  end;

  rule "front accepts write"
    request[r].phase = request_idle & is_leaf(b) & requests_left > 0 & writes_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    request[r].phase := request_lookup;
    request[r].write := true;
    request[r].leaf := b;
    writes_left := writes_left - 1;
  end;

end;

ruleset r : RequestIndex do

  -- a read of a line waits for its pending MAC write
  rule "front read hit"
    request[r].phase = request_lookup & !request[r].write
    & !locked_above(request[r].leaf) & !write_pending(request[r].leaf)
    & is_cached(request[r].leaf)
  ==>
  var v : Way;
  begin
    v := way_of(request[r].leaf);
    lru := 1 - v;
    assert line[request[r].leaf] = stamp_of(cache[v].image.major, cache[v].image.minor[0])
      "data: genuine line failed its MAC check";
    end_request(r);
  end;

  rule "front write increment"
    request[r].phase = request_lookup & request[r].write
    & !locked_above(request[r].leaf) & !write_pending(request[r].leaf)
    & is_cached(request[r].leaf)
    & cache[way_of(request[r].leaf)].image.minor[0] < MINOR_MAX
  ==>
  var v : Way;
  begin
    v := way_of(request[r].leaf);
    lru := 1 - v;
    cache[v].image.minor[0] := cache[v].image.minor[0] + 1;
    cache[v].dirty := true;
    request[r].stamp := stamp_of(cache[v].image.major, cache[v].image.minor[0]);
    request[r].phase := request_write;
  end;

  -- the write stays parked in lookup until the lock is released
  rule "front write overflow"
    request[r].phase = request_lookup & request[r].write
    & !locked_above(request[r].leaf) & !write_pending(request[r].leaf)
    & is_cached(request[r].leaf)
    & cache[way_of(request[r].leaf)].image.minor[0] = MINOR_MAX
    & sequencer.phase = sequencer_idle
  ==>
  begin
    begin_overflow(request[r].leaf);
  end;

  rule "front miss"
    request[r].phase = request_lookup
    & !locked_above(request[r].leaf) & !is_cached(request[r].leaf)
  ==>
  begin
    request[r].phase := request_miss;
  end;

  rule "front line write"
    request[r].phase = request_write
  ==>
  begin
    assert request[r].stamp > line[request[r].leaf] "data: line counter repeated";
    line[request[r].leaf] := request[r].stamp;
    end_request(r);
  end;

  rule "front joins walk"
    request[r].phase = request_miss & walk_for(request[r].leaf)
  ==>
  begin
    request[r].phase := request_walk;
  end;

  rule "front retries lookup"
    request[r].phase = request_miss & is_cached(request[r].leaf)
  ==>
  begin
    request[r].phase := request_lookup;
  end;

end;

-- ---------------------------------------------------------------------------
-- Tree walker
-- ---------------------------------------------------------------------------

ruleset r : RequestIndex; w : WalkIndex do

  rule "walk starts"
    request[r].phase = request_miss & walk[w].phase = walk_idle
    & !is_cached(request[r].leaf) & !walk_for(request[r].leaf)
    & can_start(request[r].leaf)
  ==>
  var b : Block;
  begin
    b := request[r].leaf;
    undefine walk[w];
    walk[w].phase := walk_fetch;
    walk[w].leaf := b;
    walk[w].depth := walk_depth(b);
    walk[w].stale := false;
    for l : Level do
      walk[w].issued[l] := false;
      walk[w].arrived[l] := false;
      walk[w].filled[l] := false;
    end;
    if walk[w].depth = 1 then
      walk[w].expect := counter_for(b);
    else
      walk[w].expect := counter_for(parent_of(b));
    end;
    request[r].phase := request_walk;
  end;

end;

ruleset w : WalkIndex; l : Level do

  rule "walk reads block"
    walk[w].phase = walk_fetch & !walk[w].stale
    & l < walk[w].depth & !walk[w].issued[l]
  ==>
  begin
    read_metadata(walk_block(w, l), w * 2 + l);
    walk[w].issued[l] := true;
  end;

end;

ruleset w : WalkIndex do

  rule "walk restarts"
    walk[w].phase != walk_idle & walk[w].stale & walk_settled(w)
  ==>
  begin
    end_walk(w, false);
  end;

  rule "walk verifies"
    walk[w].phase = walk_fetch & !walk[w].stale
    & forall l : Level do l >= walk[w].depth | walk[w].arrived[l] end
  ==>
  var top : Level;
  begin
    top := walk[w].depth - 1;
    assert walk[w].image[top].mac = walk[w].expect
      "data: genuine block failed verification";
    if walk[w].depth = 2 then
      assert walk[w].image[0].mac
             = stamp_of(walk[w].image[1].major, walk[w].image[1].minor[slot_of(walk[w].leaf)])
        "data: genuine leaf failed verification";
    end;
    walk[w].phase := walk_fill;
  end;

  -- fills go top-down and wait for the sequencer only on a dirty victim
  rule "walk fills"
    walk[w].phase = walk_fill & !walk[w].stale & !walk[w].filled[fill_level(w)]
    & !fill_blocked(w)
  ==>
  var l : Level;
      b : Block;
      v : Way;
  begin
    l := fill_level(w);
    b := walk_block(w, l);
    if !is_cached(b) then
      v := fill_way();
      if cache[v].valid & cache[v].dirty then
        sequencer.phase := sequencer_increment;
        sequencer.has_victim := true;
        sequencer.victim := cache[v].block;
        sequencer.victim_image := cache[v].image;
      end;
      cache[v].valid := true;
      cache[v].block := b;
      cache[v].dirty := false;
      cache[v].image := walk[w].image[l];
      lru := 1 - v;
    end;
    walk[w].filled[l] := true;
  end;

  rule "walk ends"
    walk[w].phase = walk_fill & !walk[w].stale & walk[w].filled[0]
  ==>
  begin
    end_walk(w, true);
  end;

end;

-- ---------------------------------------------------------------------------
-- Metadata read returns, any order
-- ---------------------------------------------------------------------------

ruleset t : Tag do

  rule "metadata read returns"
    reply[t].valid
  ==>
  var w : WalkIndex;
      l : Level;
  begin
    if t = SEQUENCER_TAG then
      if !sequencer.waiting then
        error "read return that the sequencer does not expect";
      end;
      if sequencer.target != reply[t].block then
        error "read return that the sequencer does not expect";
      end;
      sequencer.fetched := reply[t].image;
      sequencer.waiting := false;
    else
      w := t / 2;
      l := t % 2;
      if walk[w].phase != walk_fetch | l >= walk[w].depth then
        error "read return that the walk does not expect";
      end;
      if !walk[w].issued[l] | walk[w].arrived[l] | walk_block(w, l) != reply[t].block then
        error "read return that the walk does not expect";
      end;
      walk[w].image[l] := reply[t].image;
      walk[w].arrived[l] := true;
    end;
    undefine reply[t];
    reply[t].valid := false;
  end;

end;

-- ---------------------------------------------------------------------------
-- Write-back sequencer
-- ---------------------------------------------------------------------------

rule "sequencer increments parent"
  sequencer.phase = sequencer_increment
==>
var x : Block;
    s : Slot;
    v : Way;
begin
  x := parent_of(sequencer.victim);
  s := slot_of(sequencer.victim);
  mark_stale(x);

  if x = root then
    if root_image.minor[s] < MINOR_MAX then
      root_image.minor[s] := root_image.minor[s] + 1;
      write_victim(stamp_of(root_image.major, root_image.minor[s]));
    else
      begin_overflow(root);
    end;

  elsif is_cached(x) then
    v := way_of(x);
    if cache[v].image.minor[s] < MINOR_MAX then
      cache[v].image.minor[s] := cache[v].image.minor[s] + 1;
      cache[v].dirty := true;
      write_victim(stamp_of(cache[v].image.major, cache[v].image.minor[s]));
    else
      begin_overflow(x);
    end;

  elsif sequencer.has_held & sequencer.held = x then
    if sequencer.held_image.minor[s] < MINOR_MAX then
      sequencer.held_image.minor[s] := sequencer.held_image.minor[s] + 1;
      write_victim(stamp_of(sequencer.held_image.major, sequencer.held_image.minor[s]));
    else
      begin_overflow(x);
    end;

  else
    read_metadata(x, SEQUENCER_TAG);
    sequencer.target := x;
    sequencer.waiting := true;
    sequencer.phase := sequencer_fetch;
  end;
end;

rule "sequencer verifies parent"
  sequencer.phase = sequencer_fetch & !sequencer.waiting
==>
var x : Block;
begin
  x := parent_of(sequencer.victim);
  assert sequencer.fetched.mac = counter_for(x) "data: genuine parent failed verification";
  sequencer.has_held := true;
  sequencer.held := x;
  sequencer.held_image := sequencer.fetched;
  undefine sequencer.fetched;
  undefine sequencer.target;
  sequencer.phase := sequencer_increment;
end;

rule "sequencer drained"
  sequencer.phase = sequencer_drain & drained(lock.block)
==>
begin
  sequencer.phase := sequencer_child;
end;

rule "sequencer overflow child"
  sequencer.phase = sequencer_child
==>
var x : Block;
    y : Block;
    image : Image;
    old_stamp : Stamp;
    new_stamp : Stamp;
    v : Way;
begin
  x := lock.block;
  image := newest(x);

  if sequencer.child < child_count(x) then
    old_stamp := stamp_of(image.major, image.minor[sequencer.child]);
    new_stamp := stamp_of(image.major + 1, 0);

    if is_leaf(x) then
      assert line[x] = old_stamp "data: genuine line failed its old-counter check";
      assert new_stamp > line[x] "data: line counter repeated";
      line[x] := new_stamp;
      sequencer.child := sequencer.child + 1;
    else
      y := child_at(x, sequencer.child);
      if is_cached(y) then
        cache[way_of(y)].dirty := true;
        sequencer.child := sequencer.child + 1;
      elsif sequencer.has_victim & sequencer.victim = y then
        sequencer.child := sequencer.child + 1;
      else
        mark_stale(y);
        read_metadata(y, SEQUENCER_TAG);
        sequencer.target := y;
        sequencer.waiting := true;
        sequencer.phase := sequencer_child_fetch;
      end;
    end;

  else
    image.major := image.major + 1;
    for s : Slot do
      if s < child_count(x) then
        image.minor[s] := 0;
      end;
    end;
    if x = root then
      root_image := image;
    elsif is_cached(x) then
      v := way_of(x);
      cache[v].image := image;
      cache[v].dirty := true;
    else
      assert sequencer.has_held & sequencer.held = x "locked block has no writable copy";
      sequencer.held_image := image;
    end;
    undefine lock;
    lock.active := false;
    sequencer.child := 0;
    if sequencer.has_victim then
      sequencer.phase := sequencer_increment;
    else
      undefine sequencer;
      sequencer.phase := sequencer_idle;
      sequencer.has_victim := false;
      sequencer.has_held := false;
      sequencer.waiting := false;
    end;
  end;
end;

rule "sequencer re-MACs child"
  sequencer.phase = sequencer_child_fetch & !sequencer.waiting
==>
var x : Block;
    y : Block;
    image : Image;
begin
  x := lock.block;
  y := child_at(x, sequencer.child);
  image := newest(x);
  assert sequencer.fetched.mac = stamp_of(image.major, image.minor[sequencer.child])
    "data: genuine child failed its old-counter check";
  sequencer.fetched.mac := stamp_of(image.major + 1, 0);
  write_metadata(y, sequencer.fetched);
  undefine sequencer.fetched;
  undefine sequencer.target;
  sequencer.child := sequencer.child + 1;
  sequencer.phase := sequencer_child;
end;

-- ---------------------------------------------------------------------------
-- Initial tree: every block zero and MACed under counter zero
-- ---------------------------------------------------------------------------

startstate
begin
  for b : Block do
    undefine dram[b];
    undefine line[b];
    if b != root then
      dram[b].major := 0;
      dram[b].mac := 0;
      for s : Slot do
        if s < child_count(b) then
          dram[b].minor[s] := 0;
        end;
      end;
    end;
    if is_leaf(b) then
      line[b] := 0;
    end;
  end;

  undefine root_image;
  root_image.major := 0;
  root_image.mac := 0;
  for s : Slot do
    root_image.minor[s] := 0;
  end;

  for v : Way do
    undefine cache[v];
    cache[v].valid := false;
  end;
  lru := 0;

  for r : RequestIndex do
    undefine request[r];
    request[r].phase := request_idle;
  end;

  for w : WalkIndex do
    undefine walk[w];
    walk[w].phase := walk_idle;
  end;

  undefine sequencer;
  sequencer.phase := sequencer_idle;
  sequencer.has_victim := false;
  sequencer.has_held := false;
  sequencer.waiting := false;

  undefine lock;
  lock.active := false;

  for t : Tag do
    undefine reply[t];
    reply[t].valid := false;
  end;

  requests_left := REQUEST_BUDGET;
  writes_left := WRITE_BUDGET;

  -- leaf_b starts one write-back short of a parent overflow
  dram[parent].minor[slot_of(leaf_b)] := MINOR_MAX;
  dram[leaf_b].mac := stamp_of(0, MINOR_MAX);
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: at most one writable copy of a block"
  forall b : Block do
    b = root | copies(b) <= 1
  end;

invariant "data: clean cached copy equals DRAM"
  forall v : Way do
    !cache[v].valid | cache[v].dirty
    | same_image(cache[v].block, cache[v].image, dram[cache[v].block])
  end;

-- children of the locked block move to the new counter one at a time
invariant "data: parent counter matches the MAC of an absent child"
  forall b : Block do
    b = root | is_cached(b) | in_sequencer(b)
    | (lock.active & parent_of(b) = lock.block)
    | counter_for(b) = dram[b].mac
  end;

invariant "data: leaf counter matches its line"
  forall b : Block do
    !is_leaf(b) | write_pending(b)
    | (lock.active & lock.block = b)
    | line_matches(b)
  end;

liveness "deadlock: the engine can always return to idle"
  sequencer.phase = sequencer_idle
  & (forall w : WalkIndex do walk[w].phase = walk_idle end)
  & (forall r : RequestIndex do request[r].phase = request_idle end);

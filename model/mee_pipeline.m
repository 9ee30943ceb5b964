-- ===========================================================================
-- mee_pipeline.m : counter-cache bank pipeline, cycle by cycle
-- ===========================================================================

const
  WRITE_SLOT_BUBBLE : true;

  VALUE_MAX         : 1;
  OP_BUDGET         : 5;

type
  SetIndex : 0 .. 1;
  Way      : 0 .. 1;
  Tag      : 0 .. 2;
  Value    : 0 .. VALUE_MAX;
  StageIndex : 1 .. 4;
  Op       : enum { op_lookup, op_incr, op_fill, op_write, op_dirty };

  Response : record
    hit          : boolean;
    overflow     : boolean;
    value        : Value;
    victim       : boolean;
    victim_tag   : Tag;
  end;

  Stage : record
    valid        : boolean;
    op           : Op;
    set          : SetIndex;
    tag          : Tag;
    data         : Value;
    expect       : Response;
    tag_word     : array [Way] of Tag;
    hit          : boolean;
    way          : Way;
    install      : boolean;
    victim_valid : boolean;
    victim_tag   : Tag;
    needs_row    : boolean;
    row          : Value;
  end;

  Line : record
    valid        : boolean;
    tag          : Tag;
    value        : Value;
    dirty        : boolean;
  end;

var
  tag_macro      : array [SetIndex] of array [Way] of Tag;
  data_macro     : array [SetIndex] of array [Way] of Value;
  valid_flop     : array [SetIndex] of array [Way] of boolean;
  dirty_flop     : array [SetIndex] of array [Way] of boolean;
  replace_flop   : array [SetIndex] of Way;

  tag_pending_valid : boolean;
  tag_pending_set   : SetIndex;
  tag_pending_word  : array [Way] of Tag;

  row_pending_valid : boolean;
  row_pending_set   : SetIndex;
  row_pending_way   : Way;
  row_pending_value : Value;

  stage          : array [StageIndex] of Stage;

  shadow         : array [SetIndex] of array [Way] of Line;
  shadow_replace : array [SetIndex] of Way;
  ops_left       : 0 .. OP_BUDGET;

-- ---------------------------------------------------------------------------
-- Reference: every op takes effect at its grant
-- ---------------------------------------------------------------------------

procedure reference(op : Op; set : SetIndex; tag : Tag; data : Value; var expect : Response);
var hit : boolean;
    way : Way;
begin
  undefine expect;
  hit := false;
  for w : Way do
    if shadow[set][w].valid & shadow[set][w].tag = tag then
      hit := true;
      way := w;
    end;
  end;
  expect.hit := hit;
  expect.overflow := false;
  expect.victim := false;

  if op = op_fill then
    if !hit then
      if !shadow[set][0].valid then
        way := 0;
      elsif !shadow[set][1].valid then
        way := 1;
      else
        way := shadow_replace[set];
        if shadow[set][way].dirty then
          expect.victim := true;
          expect.victim_tag := shadow[set][way].tag;
          expect.value := shadow[set][way].value;
        end;
      end;
      shadow[set][way].valid := true;
      shadow[set][way].tag := tag;
      shadow[set][way].value := data;
      shadow[set][way].dirty := false;
      shadow_replace[set] := 1 - way;
    end;
    return;
  end;

  if !hit then
    return;
  end;
  shadow_replace[set] := 1 - way;

  switch op
    case op_lookup :
      expect.value := shadow[set][way].value;
    case op_incr :
      if shadow[set][way].value < VALUE_MAX then
        shadow[set][way].value := shadow[set][way].value + 1;
        shadow[set][way].dirty := true;
      else
        expect.overflow := true;
      end;
      expect.value := shadow[set][way].value;
    case op_write :
      shadow[set][way].value := data;
      shadow[set][way].dirty := true;
    case op_dirty :
      shadow[set][way].dirty := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- One clock edge of the bank
-- ---------------------------------------------------------------------------

function writes_macro(s : Stage) : boolean;
begin
  return s.valid & (s.install | (s.hit & (s.op = op_incr | s.op = op_write)));
end;

procedure clock(var granted : boolean; op : Op; set : SetIndex; tag : Tag; data : Value);
var next_row_valid : boolean;
    next_row_set   : SetIndex;
    next_row_way   : Way;
    next_row_value : Value;
    next_tag_valid : boolean;
    next_tag_set   : SetIndex;
    next_tag_word  : array [Way] of Tag;
    row            : Value;
    victim_dirty   : boolean;
    advance        : boolean;
    incoming       : Stage;
    word           : array [Way] of Tag;
begin
  next_row_valid := false;
  next_tag_valid := false;
  undefine next_row_set;
  undefine next_row_way;
  undefine next_row_value;
  undefine next_tag_set;
  undefine next_tag_word;

  -- cycle 4: row forward, increment, dirty flops, bank output register
  advance := false;
  if stage[4].valid then
    alias s : stage[4] do
      if s.needs_row | s.install | (s.hit & s.op = op_write) then
        if s.needs_row then
          row := s.row;
          if row_pending_valid & row_pending_set = s.set & row_pending_way = s.way then
            row := row_pending_value;
          end;
        end;

        assert s.hit = s.expect.hit "stale tag: hit differs from the reference";

        if s.op = op_lookup & s.hit then
          assert row = s.expect.value "stale row: lookup value differs from the reference";
        end;

        if s.op = op_incr & s.hit then
          assert (row = VALUE_MAX) = s.expect.overflow "stale row: overflow differs from the reference";
          if row < VALUE_MAX then
            advance := true;
            row := row + 1;
            next_row_valid := true;
            next_row_set := s.set;
            next_row_way := s.way;
            next_row_value := row;
          end;
          assert row = s.expect.value "stale row: incremented value differs from the reference";
        end;

        if s.op = op_write & s.hit then
          next_row_valid := true;
          next_row_set := s.set;
          next_row_way := s.way;
          next_row_value := s.data;
        end;

        if s.install then
          victim_dirty := s.victim_valid & dirty_flop[s.set][s.way];
          assert victim_dirty = s.expect.victim "victim flag differs from the reference";
          if victim_dirty then
            assert s.victim_tag = s.expect.victim_tag "victim tag differs from the reference";
            assert row = s.expect.value "stale row: victim value differs from the reference";
          end;
          next_row_valid := true;
          next_row_set := s.set;
          next_row_way := s.way;
          next_row_value := s.data;
        end;
      else
        assert s.hit = s.expect.hit "stale tag: hit differs from the reference";
      end;

      if s.hit & (s.op = op_write | s.op = op_dirty
                  | advance) then
        dirty_flop[s.set][s.way] := true;
      end;
      if s.install then
        dirty_flop[s.set][s.way] := false;
      end;
    end;
  end;

  -- cycle 3: data macro read, tag write of a fill
  if stage[3].valid & stage[3].needs_row then
    assert !row_pending_valid "data macro read and written in one cycle";
    stage[3].row := data_macro[stage[3].set][stage[3].way];
  end;
  if row_pending_valid then
    data_macro[row_pending_set][row_pending_way] := row_pending_value;
  end;

  -- cycle 2: tag compare with the pending tag word forwarded
  if stage[2].valid then
    alias s : stage[2] do
      word := s.tag_word;
      if tag_pending_valid & tag_pending_set = s.set then
        word := tag_pending_word;
      end;
      s.hit := false;
      for w : Way do
        if valid_flop[s.set][w] & word[w] = s.tag then
          s.hit := true;
          s.way := w;
        end;
      end;
      s.install := s.op = op_fill & !s.hit;
      s.victim_valid := false;
      if s.install then
        if !valid_flop[s.set][0] then
          s.way := 0;
        elsif !valid_flop[s.set][1] then
          s.way := 1;
        else
          s.way := replace_flop[s.set];
          s.victim_valid := true;
          s.victim_tag := word[s.way];
        end;
        valid_flop[s.set][s.way] := true;
        next_tag_valid := true;
        next_tag_set := s.set;
        next_tag_word := word;
        next_tag_word[s.way] := s.tag;
      end;
      if (s.hit & s.op != op_fill) | s.install then
        replace_flop[s.set] := 1 - s.way;
      end;
      s.needs_row := (s.hit & (s.op = op_lookup | s.op = op_incr)) | s.victim_valid;
    end;
  end;

  -- the crossbar grants nothing to the bank while the op in cycle 3 will write
  if granted & WRITE_SLOT_BUBBLE & writes_macro(stage[2]) then
    granted := false;
  end;

  -- cycle 1: tag macro read
  if stage[1].valid then
    assert !tag_pending_valid "tag macro read and written in one cycle";
    stage[1].tag_word := tag_macro[stage[1].set];
  end;
  if tag_pending_valid then
    tag_macro[tag_pending_set] := tag_pending_word;
  end;

  -- advance
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  undefine incoming;
  incoming.valid := false;
  if granted then
    incoming.valid := true;
    incoming.op := op;
    incoming.set := set;
    incoming.tag := tag;
    incoming.data := data;
    reference(op, set, tag, data, incoming.expect);
  end;
  stage[1] := incoming;

  tag_pending_valid := next_tag_valid;
  undefine tag_pending_set;
  undefine tag_pending_word;
  if next_tag_valid then
    tag_pending_set := next_tag_set;
    tag_pending_word := next_tag_word;
  end;

  row_pending_valid := next_row_valid;
  undefine row_pending_set;
  undefine row_pending_way;
  undefine row_pending_value;
  if next_row_valid then
    row_pending_set := next_row_set;
    row_pending_way := next_row_way;
    row_pending_value := next_row_value;
  end;
end;

-- ---------------------------------------------------------------------------
-- Requests from any requester, one grant a cycle
-- ---------------------------------------------------------------------------

ruleset op : Op; set : SetIndex; tag : Tag; data : Value do
  rule "grant"
    ops_left > 0
    & (set = 0 | tag = 0)
    & (data = 0 | op = op_fill | op = op_write)
  ==>
  var accepted : boolean;
  begin
    accepted := true;
    clock(accepted, op, set, tag, data);
    if accepted then
      ops_left := ops_left - 1;
    end;
  end;
end;

rule "no grant"
  true
==>
var accepted : boolean;
begin
  accepted := false;
  clock(accepted, op_lookup, 0, 0, 0);
end;

-- ---------------------------------------------------------------------------
-- Empty bank after reset
-- ---------------------------------------------------------------------------

startstate
begin
  for set : SetIndex do
    for w : Way do
      tag_macro[set][w] := 0;
      data_macro[set][w] := 0;
      valid_flop[set][w] := false;
      dirty_flop[set][w] := false;
      undefine shadow[set][w];
      shadow[set][w].valid := false;
      shadow[set][w].dirty := false;
    end;
    replace_flop[set] := 0;
    shadow_replace[set] := 0;
  end;

  tag_pending_valid := false;
  undefine tag_pending_set;
  undefine tag_pending_word;
  row_pending_valid := false;
  undefine row_pending_set;
  undefine row_pending_way;
  undefine row_pending_value;

  for k : StageIndex do
    undefine stage[k];
    stage[k].valid := false;
  end;
  ops_left := OP_BUDGET;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function idle() : boolean;
begin
  return !tag_pending_valid & !row_pending_valid
       & forall k : StageIndex do !stage[k].valid end;
end;

invariant "bank state equals the reference once the pipeline is empty"
  !idle()
  | forall set : SetIndex do
      replace_flop[set] = shadow_replace[set]
      & forall w : Way do
          valid_flop[set][w] = shadow[set][w].valid
          & (!valid_flop[set][w]
             | (tag_macro[set][w] = shadow[set][w].tag
                & data_macro[set][w] = shadow[set][w].value
                & dirty_flop[set][w] = shadow[set][w].dirty))
        end
    end;

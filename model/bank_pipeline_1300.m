-- ============================================================================
-- bank_pipeline_1300.m : accumulate loop, forward select at capture
-- ============================================================================

-- A word value counts the deposits of each particle applied to it, so a lost
-- update reads as 0 and a repeated one as 2. The pipeline adds one per deposit.

const
  WORDS          : 4;
  PARTICLES      : 4;
  FORWARDING     : true;
  PENDING_CYCLES : 2;

type
  word_t     : 0..WORDS - 1;
  particle_t : 0..PARTICLES - 1;
  issued_t   : 0..PARTICLES;
  count_t    : 0..3;
  stage_t    : 0..3;
  age_t      : 0..7;
  value_t    : array [particle_t] of count_t;

var
  -- density array and captured word
  density    : array [word_t] of value_t;
  macro_out  : value_t;
  read_data  : value_t;

  -- frame in flight
  frame_valid    : boolean;
  frame_stage    : stage_t;
  frame_particle : particle_t;
  frame_zlo      : word_t;
  frame_zup      : word_t;
  forward_zlo    : boolean;
  forward_zup    : boolean;

  -- sums
  zlo_sum          : value_t;
  pending_valid    : boolean;
  pending_word     : word_t;
  pending_sum      : value_t;
  pending_particle : particle_t;
  pending_age      : age_t;

  -- particles sent to the bank
  issued    : issued_t;
  zlo_of    : array [particle_t] of word_t;

-- ============================================================================
-- Reference values
-- ============================================================================

function upper(w : word_t) : word_t;
begin
  return (w + 1) % WORDS;
end;

-- value holds exactly the deposits of particles before p that touch word w
function matches(v : value_t; w : word_t; p : issued_t) : boolean;
var
  count : count_t;
begin
  for q : particle_t do
    count := 0;
    if q < p then
      if zlo_of[q] = w | upper(zlo_of[q]) = w then
        count := 1;
      end;
    end;
    if v[q] != count then
      return false;
    end;
  end;
  return true;
end;

function bank_complete() : boolean;
begin
  for w : word_t do
    if !matches(density[w], w, issued) then
      return false;
    end;
  end;
  return true;
end;

function deposit(v : value_t; p : particle_t) : value_t;
var
  r : value_t;
begin
  r := v;
  if r[p] < 3 then
    r[p] := r[p] + 1;
  end;
  return r;
end;

function covers(new_value : value_t; old_value : value_t) : boolean;
begin
  for q : particle_t do
    if new_value[q] < old_value[q] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Array write with order checks
-- ============================================================================

procedure write_word(w : word_t; v : value_t; p : particle_t);
begin
  assert covers(v, density[w]) "write drops an older update of the word";
  assert matches(v, w, p + 1) "written word lacks an older deposit or repeats one";
  density[w] := v;
end;

-- ============================================================================
-- One clock cycle of the bank
-- ============================================================================

procedure clock();
var
  upper_sum : value_t;
  port_free : boolean;
begin
  port_free := true;

  -- accumulate zlo at F2, zup at F3
  if frame_valid & frame_stage = 2 then
    assert matches(read_data, frame_zlo, frame_particle) "zlo sum overtakes an older update";
    zlo_sum := deposit(read_data, frame_particle);
  end;
  if frame_valid & frame_stage = 3 then
    assert matches(read_data, frame_zup, frame_particle) "zup sum overtakes an older update";
    upper_sum := deposit(read_data, frame_particle);
  end;

  -- The capture register takes the pending sum in place of the array word
  -- when the read cycle's compare hit, zlo at F1 and zup at F2.
  if frame_valid & frame_stage = 1 then
    if forward_zlo then
      read_data := pending_sum;
    else
      read_data := macro_out;
    end;
    assert matches(read_data, frame_zlo, frame_particle) "zlo capture overtakes an older update";
  elsif frame_valid & frame_stage = 2 then
    if forward_zup then
      read_data := pending_sum;
    else
      read_data := macro_out;
    end;
    assert matches(read_data, frame_zup, frame_particle) "zup capture overtakes an older update";
  else
    undefine read_data;
  end;

  -- array port
  if frame_valid & frame_stage = 0 then
    port_free := false;
    macro_out := density[frame_zlo];
    forward_zlo := FORWARDING & pending_valid & pending_word = frame_zlo;
  elsif frame_valid & frame_stage = 1 then
    port_free := false;
    macro_out := density[frame_zup];
    forward_zup := FORWARDING & pending_valid & pending_word = frame_zup;
  elsif frame_valid & frame_stage = 3 then
    port_free := false;
    undefine macro_out;
    write_word(frame_zlo, zlo_sum, frame_particle);
    undefine zlo_sum;
  else
    undefine macro_out;
  end;

  -- pending zup word
  if pending_valid then
    if port_free then
      write_word(pending_word, pending_sum, pending_particle);
      pending_valid := false;
      undefine pending_age;
      undefine pending_particle;
    elsif pending_age < 7 then
      pending_age := pending_age + 1;
    end;
  end;
  if frame_valid & frame_stage = 3 then
    assert !pending_valid "pending register already holds an unwritten word";
    pending_valid := true;
    pending_word := frame_zup;
    pending_sum := upper_sum;
    pending_particle := frame_particle;
    pending_age := 0;
  end;

  -- frame stage
  if frame_valid then
    if frame_stage = 3 then
      frame_valid := false;
      undefine frame_stage;
      undefine frame_particle;
      undefine frame_zlo;
      undefine frame_zup;
      undefine forward_zlo;
      undefine forward_zup;
    else
      frame_stage := frame_stage + 1;
    end;
  end;

  -- The pending sum stays readable after its write until the next frame
  -- has captured both of its words, since either may take it at F1 or F2.
  if !pending_valid & !frame_valid then
    undefine pending_word;
    undefine pending_sum;
  end;
end;

-- ============================================================================
-- Start state and rules
-- ============================================================================

startstate "cleared bank"
begin
  for w : word_t do
    for q : particle_t do
      density[w][q] := 0;
    end;
  end;
  undefine macro_out;
  undefine read_data;
  frame_valid := false;
  undefine frame_stage;
  undefine frame_particle;
  undefine frame_zlo;
  undefine frame_zup;
  undefine forward_zlo;
  undefine forward_zup;
  undefine zlo_sum;
  pending_valid := false;
  undefine pending_word;
  undefine pending_sum;
  undefine pending_particle;
  undefine pending_age;
  issued := 0;
  undefine zlo_of;
end;

-- Frames of one bank start at least four cycles apart. A frame may begin in
-- the cycle after the previous F3 or after any number of idle cycles.
ruleset w : word_t do
  rule "frame starts"
    !frame_valid & issued < PARTICLES
  ==>
  begin
    frame_valid := true;
    frame_stage := 0;
    frame_particle := issued;
    frame_zlo := w;
    frame_zup := upper(w);
    forward_zlo := false;
    forward_zup := false;
    zlo_of[issued] := w;
    issued := issued + 1;
    clock();
  end;
end;

-- An empty cycle with nothing in flight repeats the same state, so it is left out.
rule "no frame starts"
  frame_valid | issued = PARTICLES | pending_valid
==>
begin
  clock();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "idle bank holds every deposit exactly once"
  !(frame_valid | pending_valid) ->
    bank_complete();

invariant "pending word written within two cycles"
  pending_valid -> pending_age <= PENDING_CYCLES;

liveness "bank drains after the last particle"
  issued = PARTICLES & !frame_valid & !pending_valid;

-- A frame's F0 cycle runs in the rule that starts it, so no state shows F0.
cover "zup read at F1 hits the unwritten pending word"
  frame_valid & frame_stage = 1 & pending_valid & pending_word = frame_zup;

cover "zlo captured from the pending register at F1"
  frame_valid & frame_stage = 1 & forward_zlo;

cover "zup captured from the pending register at F2"
  frame_valid & frame_stage = 2 & forward_zup;

cover "pending word written at F2"
  frame_valid & frame_stage = 2 & pending_valid;

cover "pending word written in an idle cycle"
  !frame_valid & pending_valid;

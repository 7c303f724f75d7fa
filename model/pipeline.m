-- Octans lane commit and forwarding pipeline

const
  INDEXES : 2;
  EXCESS_MODULUS : 4;

  -- rules under test, each switched off once by make to see a counterexample
  FORWARD_INTO_S7 : true;
  MEMBERS_ONLY : true;
  S2_BYPASS : true;

type
  index_t : scalarset(INDEXES);
  excess_t : 0 .. EXCESS_MODULUS - 1;
  step_t : -1 .. 1;
  stage_t : 2 .. 8;

  -- step is d*a, 0 for a non-member; excess is undefined while no word is held
  slot_t : record
    member : boolean;
    index : index_t;
    step : step_t;
    excess : excess_t;
    update : excess_t;
    accepted : boolean;
  end;

var
  pipe : array [stage_t] of slot_t;
  bank : array [index_t] of excess_t;
  shadow : array [index_t] of excess_t;

function add(value : excess_t; step : step_t) : excess_t;
begin
  return (value + step + EXCESS_MODULUS) % EXCESS_MODULUS;
end;

function takes_part(slot : slot_t) : boolean;
begin
  return slot.member | !MEMBERS_ONLY;
end;

function matches(slot : slot_t; source : slot_t) : boolean;
begin
  return takes_part(slot) & takes_part(source) & slot.index = source.index;
end;

startstate "empty pipeline"
begin
  for s : stage_t do
    pipe[s].member := false;
    pipe[s].step := 0;
    pipe[s].accepted := false;
    undefine pipe[s].excess;
    undefine pipe[s].update;
  end;
  for i : index_t do
    bank[i] := 0;
    shadow[i] := 0;
    for s : stage_t do
      pipe[s].index := i;
    end;
  end;
end;

-- One rule firing is one core_clk cycle: the candidate issued into S2 and the
-- accept decision taken into S8 are free inputs.
ruleset member : boolean; index : index_t; step : step_t; accept : boolean do
rule "cycle"
  member = (step != 0)
==>
var
  next : array [stage_t] of slot_t;
  broadcast : boolean;
  write_enable : boolean;
  read_enable : boolean;
  bypass : boolean;
  carried : excess_t;
  committed : array [index_t] of excess_t;
begin
  -- commit from S8 against the sequential reference
  broadcast := takes_part(pipe[8]) & pipe[8].accepted;
  write_enable := broadcast;
  committed := shadow;
  if write_enable then
    assert pipe[8].member "a non-member writes the bank";
    assert pipe[8].update = add(shadow[pipe[8].index], pipe[8].step) "a commit writes an excess that misses an earlier commit";
    committed[pipe[8].index] := add(shadow[pipe[8].index], pipe[8].step);
  end;

  -- S2 address and the compare with S8
  bypass := S2_BYPASS & matches(pipe[2], pipe[8]);
  read_enable := pipe[2].member & !bypass;
  if read_enable & write_enable then
    assert pipe[2].index != pipe[8].index "port A reads and port B writes one address at one edge";
  end;
  next[3] := pipe[2];
  if bypass then
    if pipe[8].accepted then
      next[3].excess := pipe[8].update;
    else
      next[3].excess := pipe[8].excess;
    end;
  elsif read_enable then
    next[3].excess := bank[pipe[2].index];
  end;

  -- S3 forward mux, whose output the penalty uses
  next[4] := pipe[3];
  if broadcast & matches(pipe[3], pipe[8]) then
    next[4].excess := pipe[8].update;
  end;
  if pipe[3].member then
    assert next[4].excess = committed[pipe[3].index] "a penalty sees other than the commits five or more cycles back";
  end;

  -- S4 to S6 replace only the carried excess
  for s := 4 to 6 do
    next[s + 1] := pipe[s];
    if broadcast & matches(pipe[s], pipe[8]) then
      next[s + 1].excess := pipe[8].update;
    end;
  end;

  -- S7 forms the new excess and takes the decision
  next[8] := pipe[7];
  if pipe[7].member then
    carried := pipe[7].excess;
    if broadcast & matches(pipe[7], pipe[8]) then
      carried := pipe[8].update;
    end;
    next[8].update := add(carried, pipe[7].step);
    if FORWARD_INTO_S7 then
      next[8].excess := carried;
    end;
  end;
  next[8].accepted := takes_part(pipe[7]) & accept;

  -- bank write at the end of the cycle
  if write_enable then
    bank[pipe[8].index] := pipe[8].update;
  end;

  -- issue into S2
  next[2].member := member;
  next[2].index := index;
  next[2].step := step;
  next[2].accepted := false;
  undefine next[2].excess;
  undefine next[2].update;

  pipe := next;
  shadow := committed;
end;
end;

invariant "the bank holds the sequential excess"
  forall i : index_t do bank[i] = shadow[i] end;

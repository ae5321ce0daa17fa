-- Lane-to-skew messages

const
  LANES : 2;
  DEPTH : 8;
  CAPACITY : 2 * DEPTH - 4;
  WORDS : 32;
  FIFTHS : 5 * WORDS + 1;
  HALF : (25 * WORDS + 5) / 50;

  -- guard of the moving timer, in cycles before the step
  -- The guard is the capacity and 1 cycle, as 540 is 508 and 32 at full size. The 32 cycles scale to 0.86 cycles here and are taken as 1.
  GUARD : CAPACITY + 1;

  -- largest skew between the lanes at reset, in 5-bit steps
  SPREAD : 5 * CAPACITY + 9;
  MOVES : 10;

  -- largest skew of a calm line, in 5-bit steps
  CALM_SPREAD : 5 * CAPACITY - 4;

  -- rules of the specification, each turned off only by a variant or fault target
  MISPHASE_CHECK : true;
  MOVING_TIMER : true;
  PHASE_TIMER : true;
  MOVED_STEP_HOLDS_PHASE : true;
  MOVED_STEP_JUDGES : false;
  DROP_STAMPS : true;
  MAP_DROP : true;
  CLOSING_ROUND : true;

  -- candidate rule for a lane that fails the misphase check in a step cycle
  STEP_MISS_MOVES : false;

  -- step grace of release 1.1: a lane one phase behind just after a step keeps its lock and sends no event
  STEP_GRACE : true;

  -- the moved step after a move by an event in the step cycle of the round of phase 4 steps the phase
  -- when its round holds an event within the guard after the old step; false gives release 1.1
  NO_FIT_TURN : true;

  -- a locked lane takes R again at a marker one phase behind R
  REFIX : true;

  -- only a lane placed at the place that fits no realign offset takes R again; true gives release 1.3
  REFIX_PLACED_ONLY : false;

  -- falls of the deskewed output allowed once the line is calm
  CALM_FALLS : 0;

  -- checks, readings and faults, changed only by the variant and fault targets
  MOVE_KEEPS_LOCK : true;
  MOVE_ONCE : true;
  CALM_LIVENESS : true;
  CALM_LOSS_COUNTS : false;
  DECODE_ERRORS : false;
  SECOND_NOT_GOOD : false;
  SLIP_LOCKED : false;
  NO_FIT_CHECK : true;
  AFTER_GROUP_CHECK : true;
  FAULT : 0;

type
  lane_t : 0 .. LANES - 1;
  number_t : 0 .. LANES - 1;
  fifth_t : 0 .. 4;
  timer_t : 0 .. WORDS + 2;
  time_t : 0 .. WORDS + 3;
  skew_t : 0 .. WORDS + 3;
  spread_t : -SPREAD .. SPREAD;
  wide_t : -1000 .. 1000;
  move_t : 0 .. MOVES - 1;
  lock_t : enum { SEARCH, CONFIRM, LOCKED };
  marker_t : enum { OWN, OTHER, UNKNOWN, BAD, LOSE };

  lane_r : record
    state : lock_t;
    next : timer_t;
    fifth : fifth_t;
    realign : fifth_t;
    number : number_t;
    reported : number_t;
    reported_valid : boolean;
    candidate : number_t;
    slipped : boolean;
    may_move : boolean;
    placed : boolean;
  end;

  stamp_r : record
    time : time_t;
    realign : fifth_t;
    number : number_t;
    number_valid : boolean;
    at_5p : boolean;
  end;

  setting_r : record
    latest : lane_t;
    skew : array [lane_t] of skew_t;
    map : array [lane_t] of number_t;
  end;

var
  -- line and lane partitions
  -- Positions count 5-bit steps, and the spread is lane 1's marker less lane 0's marker of the same round.
  -- A lane's next and fifth place its next marker on the line, in cycles from now and in fifths of a word.
  spread : spread_t;
  calm : boolean;
  lane : array [lane_t] of lane_r;

  -- skew partition
  am_lock : array [lane_t] of boolean;
  running : boolean;
  step_in : timer_t;
  carry : fifth_t;
  moved_step : boolean;
  moved_latest : lane_t;
  step_miss : boolean;
  no_fit_move : boolean;
  early_seen : boolean;
  no_fit_lane : lane_t;
  after_group : array [lane_t] of boolean;
  round_phase : fifth_t;
  step_age : 0 .. 2;
  moved_since_lock : array [lane_t] of boolean;
  stamp : array [lane_t] of stamp_r;
  second_event : boolean;
  moved_in_phase : array [lane_t] of boolean;
  deskewed : boolean;
  setting : setting_r;

  -- closes that dropped the output since the line became calm
  calm_falls : 0 .. CALM_FALLS;

  -- sticky loss flag of fault 5
  lost : boolean;

-- Helpers

function wrap5(x : wide_t) : fifth_t;
begin
  return ((x % 5) + 5) % 5;
end;

function offset(i : lane_t) : wide_t;
begin
  if i = 0 then
    return 0;
  endif;
  return spread;
end;

function step_due() : boolean;
begin
  if running then
    return step_in = 0;
  endif;
  return false;
end;

-- The coming step is a moved one that leaves the phase as it is
function step_holds() : boolean;
begin
  return moved_step & MOVED_STEP_HOLDS_PHASE & !(NO_FIT_TURN & no_fit_move & early_seen);
end;

-- Phase of the round that an event in the later of a confirming lane's two cycles would join
function later_phase(i : lane_t) : fifth_t;
begin
  if lane[i].next = 1 & step_due() & !step_holds() then
    return (round_phase + 1) % 5;
  endif;
  return round_phase;
end;

-- Cycles to the lane's next marker word after realignment
-- A marker that starts before the realign offset lies in the realigned word that began one cycle earlier.
-- A confirming lane takes the later cycle when that cycle's phase puts the marker there, and the earlier one otherwise.
function wait(i : lane_t) : timer_t;
var early : boolean;
begin
  early := false;
  if lane[i].next > 0 then
    if lane[i].state = LOCKED then
      early := lane[i].fifth < lane[i].realign;
    elsif lane[i].state = CONFIRM then
      early := lane[i].fifth < later_phase(i);
    endif;
  endif;
  if early then
    return lane[i].next - 1;
  endif;
  return lane[i].next;
end;

function idle() : boolean;
begin
  return !step_due() & forall j : lane_t do wait(j) != 0 endforall;
end;

function any_locked() : boolean;
begin
  return exists j : lane_t do am_lock[j] endexists;
end;

-- Lane a's event is later than lane b's
function later(a : lane_t; b : lane_t) : boolean;
begin
  if FAULT = 2 then
    return stamp[a].time > stamp[b].time;
  endif;
  if stamp[a].time != stamp[b].time then
    return stamp[a].time < stamp[b].time;
  endif;
  if stamp[a].realign != stamp[b].realign then
    return stamp[a].realign > stamp[b].realign;
  endif;
  return a < b;
end;

-- Skew that the line gives lane i against lane l, in 5-bit steps of the realigned words
function line_skew(l : lane_t; i : lane_t) : wide_t;
begin
  return offset(l) - offset(i) - lane[l].realign + lane[i].realign;
end;

-- Spreads taken after a move, in 5-bit steps
function moved(k : move_t) : spread_t;
begin
  switch k
  case 0:
    return 0;
  case 1:
    return 3;
  case 2:
    return -6;
  case 3:
    return 27;
  case 4:
    return 5 * CAPACITY - 2;
  case 5:
    return -5 * CAPACITY;
  case 6:
    return -5 * CAPACITY - 4;
  case 7:
    return 5 * CAPACITY + 6;
  case 8:
    return 5 * CAPACITY - 4;
  else
    return 4 - 5 * CAPACITY;
  endswitch;
end;

-- The line can settle with lane i at spread d and number n: skew within capacity, numbers apart
function settled(i : lane_t; d : spread_t; n : number_t) : boolean;
begin
  if d < -CALM_SPREAD | d > CALM_SPREAD then
    return false;
  endif;
  if lane[i].slipped | lane[LANES - 1 - i].slipped | lane[LANES - 1 - i].may_move then
    return false;
  endif;
  return n != lane[LANES - 1 - i].number;
end;

-- Place lane i on the line against the other lane
procedure place(i : lane_t);
var
  j : lane_t;
  units : wide_t;
begin
  j := LANES - 1 - i;
  units := 5 * lane[j].next + lane[j].fifth + offset(i) - offset(j);
  while units < 5 do
    units := units + FIFTHS;
  endwhile;
  while units >= 5 + FIFTHS do
    units := units - FIFTHS;
  endwhile;
  lane[i].next := units / 5;
  lane[i].fifth := units % 5;
end;

-- Skew partition

procedure drop_output();
begin
  -- count a fall by a loss of lock once the line is calm
  if CALM_LOSS_COUNTS & calm & deskewed then
    assert calm_falls < CALM_FALLS "deskewed output falls too often on a calm line, by a loss of lock";
    calm_falls := calm_falls + 1;
  endif;
  if FAULT != 3 then
    deskewed := false;
    undefine setting;
  endif;
end;

procedure skew_lock(i : lane_t);
begin
  if am_lock[i] then
    error "lock from a lane that is already locked";
  endif;

  -- restart the timer at the first lock
  if !any_locked() then
    running := true;
    step_in := HALF;
    carry := 0;
    moved_step := false;
    step_miss := false;
    no_fit_move := false;
    early_seen := false;
    step_age := 2;
  endif;
  am_lock[i] := true;
  moved_since_lock[i] := false;
  undefine moved_latest;
end;

procedure skew_event(i : lane_t; q : fifth_t; early : boolean);
var late : boolean;
begin
  if !am_lock[i] then
    error "marker event from a lane that is not locked";
  endif;

  -- refuse a second event of the lane in the round
  -- The old reading marks the round not good, and with stamps kept over a stopped timer the first event stays.
  if !isundefined(stamp[i].time) then
    if SECOND_NOT_GOOD then
      second_event := true;
    elsif DROP_STAMPS then
      error "second marker event of one lane in one round";
    endif;
  else
    moved_in_phase[i] := false;

    -- stamp the realigned marker word, counted back from the step
    -- Counting back from the step keeps every comparison inside one round, where the 18-bit time cannot wrap.
    -- Only a lane that confirms as the phase steps can find its marker word one cycle before the present one.
    late := q < lane[i].realign;
    if late & !early then
      stamp[i].time := step_in + 1;
    else
      stamp[i].time := step_in;
    endif;
    stamp[i].realign := lane[i].realign;
    stamp[i].number := lane[i].reported;
    stamp[i].number_valid := lane[i].reported_valid;
    stamp[i].at_5p := wrap5(q - round_phase - lane[i].realign) = 0;

    -- note an event early in the round that a move by a lane at the place ends
    -- Such a lane is in phase just after the old step, and the check below holds it to its lock.
    if moved_step & no_fit_move & HALF - step_in <= GUARD then
      early_seen := true;
      after_group[i] := stamp[i].at_5p;
    else
      after_group[i] := false;
    endif;
  endif;
end;

procedure skew_loss(i : lane_t);
begin
  if !am_lock[i] then
    error "lock loss from a lane that is not locked";
  endif;
  am_lock[i] := false;
  undefine moved_latest;
  moved_in_phase[i] := false;
  after_group[i] := false;

  drop_output();
  if FAULT = 5 then
    lost := true;
  endif;

  -- drop the lane's stamp in the open round
  if DROP_STAMPS then
    undefine stamp[i];
  endif;

  -- stop the timer with the last lock and discard the open round
  if !any_locked() then
    running := false;
    undefine step_in;
    undefine carry;
    undefine moved_step;
    undefine moved_latest;
    undefine step_miss;
    no_fit_move := false;
    early_seen := false;
    undefine no_fit_lane;
    step_age := 2;
    if DROP_STAMPS then
      undefine stamp;
      second_event := false;
    endif;
  endif;
end;

-- Close the round at the step
procedure close_round();
var
  latest : lane_t;
  found : boolean;
  good : boolean;
  bound : wide_t;
  skew : wide_t;
  bits : wide_t;
  same : boolean;
  moving : boolean;
  judged : boolean;
  hold : boolean;
  phase : fifth_t;
begin
  -- drop the events of a round that a moved step ends
  -- Its close leaves the output, the setting and the timer as they are, and a lane's event there moves nothing.
  judged := !moved_step | MOVED_STEP_JUDGES;

  -- pick the latest lane
  found := false;
  for j : lane_t do
    if judged & !isundefined(stamp[j].time) then
      if !found then
        latest := j;
        found := true;
      elsif later(j, latest) then
        latest := j;
      endif;
    endif;
  endfor;

  -- judge the round
  if FAULT = 7 then
    bound := CAPACITY + 1;
  else
    bound := CAPACITY;
  endif;
  good := found & !second_event & !lost;
  if good then
    for j : lane_t do
      if !am_lock[j] then
        good := false;
      elsif isundefined(stamp[j].time) then
        good := false;
      elsif !stamp[j].number_valid then
        good := false;
      elsif stamp[j].time - stamp[latest].time > bound then
        good := false;
      endif;
    endfor;
  endif;
  if good & FAULT != 6 then
    for a : lane_t do
      for b : lane_t do
        if a < b & stamp[a].number = stamp[b].number then
          good := false;
        endif;
      endfor;
    endfor;
  endif;

  if good then
    -- check the round holds the markers of one round of the line
    for j : lane_t do
      assert stamp[j].at_5p "good round holds a marker that is not at bit 5p";
      assert 5 * (stamp[0].time - stamp[j].time) + stamp[j].realign - stamp[0].realign = offset(j)
        "good round holds markers of different rounds";
    endfor;

    -- compare with the setting in use
    same := deskewed;
    for j : lane_t do
      skew := stamp[j].time - stamp[latest].time;
      bits := 25 * skew + 5 * (stamp[latest].realign - stamp[j].realign);
      assert bits >= 0 "skew in bits is negative";
      if deskewed then
        if setting.skew[j] != skew | setting.map[j] != stamp[j].number then
          same := false;
        endif;
      endif;
    endfor;

    -- load a new setting; the refill is not modelled
    if !same then
      setting.latest := latest;
      for j : lane_t do
        setting.skew[j] := stamp[j].time - stamp[latest].time;
        setting.map[j] := stamp[j].number;
      endfor;
      deskewed := true;
    endif;
  elsif judged then
    -- count a fall at a close once the line is calm
    if calm & deskewed then
      assert calm_falls < CALM_FALLS "deskewed output falls too often on a calm line, at a close";
      calm_falls := calm_falls + 1;
    endif;
    deskewed := false;
    undefine setting;
  endif;

  -- step the phase unless a moved step ends the round
  -- A moved step leaves the phase as it is, so a lane meets one phase step between two of its markers.
  hold := step_holds();

  -- release the lanes noted at a move by a lane at the place when its moved step turns
  -- The turn keeps the phase of the group just after the old step, and the lanes in phase with the lane
  -- at the place, that lane included, lock again.
  if NO_FIT_TURN & moved_step & no_fit_move & early_seen then
    for j : lane_t do
      moved_in_phase[j] := false;
    endfor;

    -- hold the lane at the place to its lock too, which it keeps by taking R again
    if am_lock[no_fit_lane] then
      after_group[no_fit_lane] := true;
    endif;
  endif;
  if hold then
    phase := round_phase;
  else
    phase := (round_phase + 1) % 5;
  endif;

  -- move the timer when the latest event came within the guard of the step
  moving := false;
  if MOVING_TIMER & found then
    moving := stamp[latest].time < GUARD;
  endif;
  -- check that a group is moved once
  -- The lane that was latest at the last move, with no lock or loss since, must not be moved again.
  if judged then
    if MOVE_ONCE & moving & !isundefined(moved_latest) then
      assert moved_latest != latest "timer moves one group twice";
    endif;
    if moving then
      moved_latest := latest;
    else
      undefine moved_latest;
    endif;
  endif;

  -- move the timer from the step when a lane failed the misphase check in the step cycle (candidate rule)
  if step_miss & judged then
    step_in := HALF;
    carry := 0;
  elsif moving then
    step_in := HALF - stamp[latest].time;
    carry := 0;

    -- note the lanes that the move must leave locked
    -- They are in phase and within capacity of the latest lane's marker of the same line round.
    -- When a moved step judges its round, as under an earlier rule, the round holds only lanes past the old step.
    -- The held phase drops those on purpose, so such a move notes none.
    if MOVE_KEEPS_LOCK & !moved_step then
      for j : lane_t do
        if !isundefined(stamp[j].time) then
          moved_in_phase[j] := stamp[j].at_5p & stamp[latest].at_5p
            & stamp[j].time - stamp[latest].time <= CAPACITY
            & 5 * (stamp[j].time - stamp[latest].time) + stamp[latest].realign - stamp[j].realign
              = offset(latest) - offset(j);
        endif;
      endfor;
    endif;
  elsif PHASE_TIMER then
    -- time the next round by its phase
    -- The round of phase 4 takes one cycle more, as a locked lane's realigned marker word does across the step into phase 0.
    if phase = 4 then
      step_in := WORDS + 1;
    else
      step_in := WORDS;
    endif;
  else
    -- time the next round in bits, carrying the remainder (earlier rule)
    step_in := (FIFTHS - carry + 4) / 5;
    carry := carry + 5 * step_in - FIFTHS;
  endif;

  -- note the moves and moved steps for the no-fit check, and the step of the phase for step grace
  if moving | (step_miss & judged) | hold then
    for j : lane_t do
      moved_since_lock[j] := true;
    endfor;
  endif;
  if hold then
    step_age := 2;
  else
    step_age := 0;
  endif;

  -- note a move by an event in the step cycle of the round of phase 4, a lane at the place
  if moving then
    no_fit_move := stamp[latest].time = 0 & round_phase = 4;
    no_fit_lane := latest;
  else
    no_fit_move := false;
    undefine no_fit_lane;
  endif;
  early_seen := false;

  -- open the next round
  round_phase := phase;
  moved_step := moving | (step_miss & judged);
  step_miss := false;
  if FAULT != 4 then
    undefine stamp;
  endif;
  second_event := false;
end;

-- Lane partitions

procedure decode(i : lane_t; m : marker_t);
var n : number_t;
begin
  if m = UNKNOWN then
    undefine lane[i].candidate;
  else
    if m = OWN then
      n := lane[i].number;
    else
      n := LANES - 1 - lane[i].number;
    endif;
    if !isundefined(lane[i].candidate) then
      if lane[i].candidate = n then
        lane[i].reported := n;
        lane[i].reported_valid := true;
      endif;
    endif;
    lane[i].candidate := n;
  endif;
end;

procedure lose_lock(i : lane_t);
begin
  lane[i].state := SEARCH;
  lane[i].placed := false;
  undefine lane[i].realign;
  lane[i].reported_valid := false;
  undefine lane[i].candidate;

  -- search from the true place after a slip
  if lane[i].slipped then
    lane[i].slipped := false;
    place(i);
  endif;
  lane[i].may_move := true;
  skew_loss(i);
end;

procedure lane_marker(i : lane_t; m : marker_t);
var
  q : fifth_t;
  early : boolean;
  valid : boolean;
  before : number_t;
  before_valid : boolean;
begin
  q := lane[i].fifth;
  early := lane[i].next = 1;
  valid := m != BAD & m != LOSE;

  -- predict the next marker one spacing later
  if q = 4 then
    lane[i].next := lane[i].next + WORDS + 1;
  else
    lane[i].next := lane[i].next + WORDS;
  endif;
  lane[i].fifth := (q + 1) % 5;

  switch lane[i].state
  case SEARCH:
    if valid then
      lane[i].state := CONFIRM;
      decode(i, m);
    endif;

  case CONFIRM:
    if valid then
      lane[i].state := LOCKED;
      if FAULT = 1 then
        lane[i].realign := wrap5(q - round_phase - 1);
      else
        lane[i].realign := wrap5(q - round_phase);
      endif;
      decode(i, m);
      if FAULT = 8 then
        skew_event(i, q, early);
        skew_lock(i);
      else
        skew_lock(i);

        -- give no event where neither phase fits and the word ends in the later cycle, past the step
        -- note a lane that confirms at the place, or in the step cycle of the round of phase 4
        -- The latter fits there and meets step grace at its next four markers. This model gives it an event at
        -- the confirming marker, which can move the timer at once, so it counts as placed from the confirmation.
        lane[i].placed := (early & q >= lane[i].realign) | (step_due() & round_phase = 4);
        if !(early & q >= lane[i].realign) then
          skew_event(i, q, early);
        endif;
      endif;
    else
      lane[i].state := SEARCH;
      if FAULT = 10 then
        skew_loss(i);
      endif;
    endif;

  case LOCKED:
    if STEP_GRACE & step_age = 1 & q >= lane[i].realign
       & wrap5(q - round_phase - lane[i].realign) != 0 & wrap5(q - round_phase + 1 - lane[i].realign) = 0 then
      -- keep a lane one phase behind in the first cycle after a step, and send no event
      -- Its marker of phase 4 comes in the step cycle of the long round and moves the timer.
      lane[i].placed := true;
      if valid then
        decode(i, m);
      endif;
      if m = LOSE then
        lose_lock(i);
      endif;
    elsif REFIX & MISPHASE_CHECK & (lane[i].placed | !REFIX_PLACED_ONLY) & wrap5(q - round_phase - lane[i].realign) != 0
          & wrap5(q - round_phase + 1 - lane[i].realign) = 0 then
      -- take R again in a lane one phase behind, keep its lock, and send no event
      lane[i].realign := wrap5(q - round_phase);
      lane[i].placed := false;
      after_group[i] := false;
      if valid then
        decode(i, m);
      endif;
      if m = LOSE then
        lose_lock(i);
      endif;
    elsif MISPHASE_CHECK & wrap5(q - round_phase - lane[i].realign) != 0 then
      -- drop a lane whose marker is not at bit 5p
      if MOVE_KEEPS_LOCK then
        assert !moved_in_phase[i] "timer move drops a lane that was in phase";
      endif;
      if NO_FIT_CHECK then
        assert moved_since_lock[i] "lane fails the misphase check with no timer move since its lock";
      endif;
      if AFTER_GROUP_CHECK then
        assert !after_group[i] "lane just after a step loses lock at a move by a lane at the place";
      endif;
      if STEP_MISS_MOVES & MOVING_TIMER & step_due() then
        step_miss := true;
      endif;
      lose_lock(i);
    else
      lane[i].placed := lane[i].placed & round_phase = 4;
      if valid then
        before := lane[i].reported;
        before_valid := lane[i].reported_valid;
        decode(i, m);
        if FAULT = 9 then
          skew_lock(i);
        endif;

        -- drop the output on a lane-map change
        if MAP_DROP & before_valid & lane[i].reported != before then
          drop_output();
        endif;
      endif;
      skew_event(i, q, early);
      if m = LOSE then
        lose_lock(i);
      endif;
    endif;
  endswitch;
end;

-- Reset

ruleset d : spread_t; f : fifth_t; settle : boolean do
  startstate "reset"
  begin
    spread := d;
    calm := settle & d >= -CALM_SPREAD & d <= CALM_SPREAD;
    for j : lane_t do
      lane[j].state := SEARCH;
      undefine lane[j].realign;
      lane[j].number := j;
      lane[j].reported := 0;
      lane[j].reported_valid := false;
      undefine lane[j].candidate;
      lane[j].slipped := false;
      lane[j].may_move := false;
      lane[j].placed := false;
      am_lock[j] := false;
      moved_in_phase[j] := false;
      moved_since_lock[j] := false;
      after_group[j] := false;
    endfor;
    lane[0].next := 1;
    lane[0].fifth := f;
    place(1);
    running := false;
    undefine step_in;
    undefine carry;
    undefine moved_step;
    undefine moved_latest;
    undefine step_miss;
    no_fit_move := false;
    early_seen := false;
    undefine no_fit_lane;
    round_phase := 0;
    step_age := 2;
    undefine stamp;
    second_event := false;
    deskewed := false;
    undefine setting;
    calm_falls := 0;
    lost := false;
  end;
endruleset;

-- Time

-- Order the work of one cycle: the lanes by number, then the step.
-- An event or a lock in the step cycle therefore belongs to the round that closes and sees its phase.
rule "round phase step"
  step_due()
  & (CLOSING_ROUND -> forall j : lane_t do wait(j) != 0 endforall)
==>
begin
  close_round();
end;

-- A lost lock stands for three bad markers in a row; single bad markers change nothing in the skew partition.
ruleset i : lane_t; m : marker_t do
  rule "marker"
    wait(i) = 0
    & (CLOSING_ROUND | !step_due())
    & (forall j : lane_t do j < i -> wait(j) != 0 endforall)
    & (m = LOSE -> lane[i].state = LOCKED)
    & (lane[i].slipped -> m = BAD | m = LOSE)
    & (DECODE_ERRORS | m = OWN | m = LOSE | (m = BAD & lane[i].state != LOCKED))
    & (calm -> m = OWN)
  ==>
  begin
    lane_marker(i, m);
  end;
endruleset;

rule "advance"
  idle()
  & (forall j : lane_t do !lane[j].may_move endforall)
==>
var delta : timer_t;
begin
  -- jump to the next marker word or step
  delta := wait(0);
  for j : lane_t do
    if wait(j) < delta then
      delta := wait(j);
    endif;
  endfor;
  if running then
    if step_in < delta then
      delta := step_in;
    endif;
    step_in := step_in - delta;
  endif;
  if step_age + delta >= 2 then
    step_age := 2;
  else
    step_age := step_age + delta;
  endif;
  for j : lane_t do
    lane[j].next := lane[j].next - delta;
  endfor;
end;

-- Line

-- Move a lane that has just lost lock, renumber it when decoding can fail, and let the line settle
ruleset i : lane_t; k : move_t; n : number_t; settle : boolean do
  rule "move after lock loss"
    lane[i].may_move
    & idle()
    & ((forall j : lane_t do !lane[j].slipped endforall) | moved(k) = spread)
    & (DECODE_ERRORS | n = lane[i].number)
    & (calm -> k = 0 & n = lane[i].number)
    & (settle -> settled(i, moved(k), n))
  ==>
  begin
    lane[i].may_move := false;
    lane[i].number := n;

    -- keep the lane in place once the line is calm
    if !calm & moved(k) != spread then
      spread := moved(k);
      place(i);
    endif;
    if settle then
      calm := true;
    endif;
  end;
endruleset;

-- Slip a locked lane; it keeps predicting the old place
ruleset i : lane_t; k : move_t do
  rule "slip while locked"
    SLIP_LOCKED
    & !calm
    & lane[i].state = LOCKED
    & moved(k) != spread
    & idle()
    & (forall j : lane_t do !lane[j].slipped & !lane[j].may_move endforall)
  ==>
  begin
    spread := moved(k);
    lane[i].slipped := true;
  end;
endruleset;

-- Properties

invariant "deskewed lanes are locked"
  deskewed -> forall j : lane_t do am_lock[j] & lane[j].state = LOCKED endforall;

invariant "deskewed reads take out the skew of the line"
  deskewed -> forall j : lane_t do
    !lane[j].slipped
    & setting.skew[j] <= CAPACITY
    & line_skew(setting.latest, j) = 5 * setting.skew[j]
  endforall;

invariant "deskewed map is a permutation"
  deskewed -> forall a : lane_t do forall b : lane_t do
    a != b -> setting.map[a] != setting.map[b]
  endforall endforall;

invariant "deskewed map follows the reported numbers"
  deskewed -> forall j : lane_t do
    lane[j].reported_valid & setting.map[j] = lane[j].reported
  endforall;

liveness "deskewed again once the line is calm"
  CALM_LIVENESS & calm -> deskewed;

-- Alignment loop of Itzehoe-FGX, one rule firing per core_clk cycle
--
-- Each lane writes one entry a cycle at most, and an entry carries the
-- far-end stream position n (modulo SPAN, two multiframes, so that a slip by
-- a whole multiframe shows). The buffer is cut to DEPTH entries, the margin
-- is the specification's 8, and a multiframe is MF entries. The register
-- stages are the ones of the interface specification's fixed latencies:
-- aln_wr, aln_mf and sts_wr_on leave the lane from registers, the aligner
-- captures them in one register, decides and loads the release register,
-- and the lane acts on aln_read and aln_join from its input register, with
-- the macro read at the end of that cycle. The write pipeline ahead of the
-- buffer is a fixed delay and is left out, as are the calendar and the
-- tagger. Frame lock, multiframe lock and loss of signal are one signal bit,
-- and the aligner sees it and LANE_EN without delay. The far end's stream
-- position src advances by at most one entry a cycle, and a lane that has
-- signal is between 0 and SKEW entries behind it.
--
-- Cut to finish in five minutes: lane 0 is always enabled and never loses
-- lock, so only lane 1 is added, removed, disabled while a member or lost.
-- A multiframe must stay longer than DEPTH plus the skew and the loop, as it
-- is in the design (2,688 entries at N = 1 against 320), so MF is 16 and
-- the abort limit is 3 entries. The skew reaches the limit, so a lane can be
-- beyond the tolerance, while one whose multiframe start trails the first
-- lane's by one entry is within it. Relock takes RELOCK cycles, not two
-- overhead frames. The check that every enabled lane with signal becomes a
-- member again was dropped for run time, and only "a pause ends" is
-- checked for progress.
--
-- Each FIX_* constant selects a corrected rule (true) or the rule as the
-- interface specification words it now (false). make model-findings runs
-- every false setting and expects its counterexample back.

const
  LANES: 2;
  DEPTH: 11;
  MARGIN: 8;
  LIMIT: DEPTH - MARGIN;
  MF: 16;
  SPAN: 2 * MF;
  SKEW: 3;
  BOUND: 2;
  RELOCK: 3;

  FIX_START: true;         -- the group starts without a lane that is late
  FIX_START_LOCKED: true;  -- the start also waits for a lane with lock whose write side is off
  FIX_PAUSE: true;         -- a pause also ends after LIMIT entries of the late lane

type
  lane_t: 0..LANES-1;
  n_t: 0..SPAN-1;
  fill_t: 0..DEPTH;
  count_t: 0..LIMIT;
  credit_t: 0..DEPTH + 4;
  pos_t: 0..MF-1;
  age_t: 0..BOUND + 1;
  mask_t: 0..(1 << LANES) - 1;
  -- DRAIN is a leave on the ports, kept apart only for the check.
  cmd_t: enum { NONE, READ, JOIN, LEAVE, DRAIN };

  lane_state: record
    -- lane
    en: boolean;
    sig: boolean;
    down: 0..RELOCK;
    arr: n_t;
    wr_n: n_t;
    wr_on: boolean;
    ovf: boolean;
    member: boolean;
    rd_n: n_t;
    fill: fill_t;
    p_wr: boolean;
    p_mf: boolean;
    p_on: boolean;
    mf_age: age_t;
    in_cmd: cmd_t;

    -- aligner
    c_wr: boolean;
    c_mf: boolean;
    c_on: boolean;
    a_member: boolean;
    credit: credit_t;
    has_marker: boolean;
    mcount: count_t;
    refused: boolean;
    waited: boolean;
    wcount: count_t;
    rel: cmd_t;

    -- Normal case of the group start, for the check alone. It holds only for
    -- a start from a stopped group (core reset, lanes enabled from idle).
    normal: boolean;
  end;

var
  src: n_t;
  lane: array [lane_t] of lane_state;
  running: boolean;
  idle: 0..2 * MF;
  gcount: pos_t;
  paused: boolean;

function bit(mask: mask_t; l: lane_t): boolean;
begin
  return (mask >> l) % 2 = 1;
end;

function distance(a: n_t; b: n_t): n_t;
var d: n_t;
begin
  d := (a - b + SPAN) % SPAN;
  if d > SPAN - d then
    return SPAN - d;
  else
    return d;
  endif;
end;

-- Latest multiframe start that the lane has written
function recorded_mf(l: lane_t): n_t;
var last: n_t;
begin
  last := (lane[l].wr_n + SPAN - 1) % SPAN;
  return last - last % MF;
end;

-- Entries written since the multiframe start of the current window
function lead(l: lane_t): n_t;
begin
  if isundefined(lane[l].arr) | !lane[l].wr_on | lane[l].arr >= MF then
    return 0;
  endif;
  return lane[l].arr;
end;

function marker_valid(l: lane_t): boolean;
begin
  return lane[l].has_marker & lane[l].mcount < LIMIT & lane[l].c_on;
end;

function skew_ok(mask: mask_t; tick: boolean): boolean;
var next_src: n_t;
begin
  next_src := (src + (tick ? 1 : 0)) % SPAN;
  for l: lane_t do
    if lane[l].sig then
      if (next_src + SPAN - (lane[l].arr + (bit(mask, l) ? 1 : 0))) % SPAN > SKEW then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure leave_lane(l: lane_t);
begin
  lane[l].member := false;
  undefine lane[l].rd_n;
  undefine lane[l].fill;
  undefine lane[l].wr_n;
  lane[l].ovf := false;
  lane[l].wr_on := false;
end;

ruleset valid: mask_t; tick: boolean do
rule "cycle"
  skew_ok(valid, tick)
==>
var read_n: n_t;
var reader: boolean;
var cmd: array [lane_t] of cmd_t;
var avail: array [lane_t] of credit_t;
var count: array [lane_t] of count_t;
var marker: array [lane_t] of boolean;
var valid_marker: array [lane_t] of boolean;
var drain: array [lane_t] of boolean;
var late: array [lane_t] of boolean;
var awaited: array [lane_t] of boolean;
var any_member: boolean;
var readable: boolean;
var start: boolean;
var abort: boolean;
var wait: boolean;
var next_on: array [lane_t] of boolean;
var next_wr: array [lane_t] of boolean;
var next_mf: array [lane_t] of boolean;
begin
  -- lane read side: act on the input register
  reader := false;
  undefine read_n;
  for l: lane_t do
    if lane[l].in_cmd = JOIN then
      assert !lane[l].member "join of a member";
      lane[l].member := true;
      lane[l].rd_n := recorded_mf(l);
      assert (lane[l].wr_n - lane[l].rd_n + SPAN) % SPAN <= DEPTH "the joined multiframe start was overwritten";
      lane[l].fill := (lane[l].wr_n - lane[l].rd_n + SPAN) % SPAN;
    endif;

    if lane[l].in_cmd = READ | lane[l].in_cmd = JOIN then
      assert lane[l].member "read of a lane that is not a member";
      assert lane[l].fill > 0 "read of an entry that was not written";
      if reader then
        assert lane[l].rd_n = read_n "members read different entries in one cycle";
      endif;
      if lane[l].in_cmd = JOIN then
        assert lane[l].rd_n % MF = 0 "a join reads an entry that is not a multiframe start";
      endif;
      reader := true;
      read_n := lane[l].rd_n;
      lane[l].rd_n := (lane[l].rd_n + 1) % SPAN;
      lane[l].fill := lane[l].fill - 1;
    endif;

    if lane[l].in_cmd = LEAVE | lane[l].in_cmd = DRAIN then
      assert lane[l].member "leave of a lane that is not a member";
      if lane[l].in_cmd = DRAIN then
        assert lane[l].fill = 0 "a draining member leaves with entries unread";
      endif;
      leave_lane(l);
    endif;
  endfor;

  -- lane write side
  for l: lane_t do
    next_wr[l] := false;
    next_mf[l] := false;
    if !lane[l].sig | (!lane[l].en & !lane[l].member) then
      lane[l].wr_on := false;
    elsif bit(valid, l) then
      if !lane[l].wr_on & !lane[l].member & lane[l].en & lane[l].arr % MF = 0 then
        lane[l].wr_on := true;
      endif;
      if lane[l].wr_on then
        if lane[l].member & lane[l].fill = DEPTH then
          lane[l].ovf := true;
          lane[l].wr_on := false;
        else
          next_wr[l] := true;
          next_mf[l] := lane[l].arr % MF = 0;
          lane[l].wr_n := (lane[l].arr + 1) % SPAN;
          if lane[l].member then
            lane[l].fill := lane[l].fill + 1;
          endif;
        endif;
      endif;
      lane[l].arr := (lane[l].arr + 1) % SPAN;
    endif;
    next_on[l] := lane[l].wr_on;
  endfor;

  -- a lane is beyond the tolerance once another lane's marker count
  -- reaches LIMIT - 1 before its own multiframe start is written
  for l: lane_t do
    if lead(l) = 0 & exists m: lane_t do m != l & lead(m) >= LIMIT - 1 endexists then
      lane[l].normal := false;
    endif;
  endfor;

  -- aligner: counts seen through the capture registers
  any_member := false;
  for l: lane_t do
    undefine avail[l];
    undefine count[l];
    marker[l] := false;
    valid_marker[l] := false;
    drain[l] := false;
    cmd[l] := NONE;
    if lane[l].a_member then
      any_member := true;
      avail[l] := lane[l].credit + (lane[l].c_wr ? 1 : 0);
      drain[l] := !lane[l].c_on & avail[l] = 0;
    else
      marker[l] := lane[l].has_marker;
      count[l] := lane[l].has_marker ? lane[l].mcount : 0;
      if lane[l].c_mf then
        marker[l] := true;
        count[l] := 1;
      elsif lane[l].c_wr & marker[l] & count[l] < LIMIT then
        count[l] := count[l] + 1;
      endif;
      valid_marker[l] := marker[l] & count[l] < LIMIT & lane[l].c_on;
    endif;
  endfor;

  -- aligner: entries of every lane that is not a member, counted from the start of a pause
  if paused then
    for l: lane_t do
      if !lane[l].a_member then
        if isundefined(lane[l].wcount) then
          lane[l].wcount := 0;
        endif;
        if lane[l].c_wr & lane[l].wcount < LIMIT then
          lane[l].wcount := lane[l].wcount + 1;
        endif;
      endif;
    endfor;
  endif;

  -- aligner: late lanes
  for l: lane_t do
    late[l] := false;
    if lane[l].en & !lane[l].a_member & !lane[l].refused & lane[l].sig & !valid_marker[l] then
      late[l] := lane[l].c_on;
    endif;
  endfor;

  -- aligner: decision
  wait := false;
  if !running then
    for l: lane_t do
      if FIX_START_LOCKED then
        awaited[l] := lane[l].en & !lane[l].refused & lane[l].sig;
      else
        awaited[l] := lane[l].en & !lane[l].refused & lane[l].c_on;
      endif;
    endfor;
    if FIX_START then
      start := exists l: lane_t do lane[l].en & valid_marker[l] & !lane[l].refused endexists
               & ((forall l: lane_t do awaited[l] -> valid_marker[l] endforall)
                  | exists l: lane_t do lane[l].en & valid_marker[l] & !lane[l].refused
                                        & count[l] >= LIMIT - 1 endexists);
    else
      start := exists l: lane_t do lane[l].en endexists
               & forall l: lane_t do lane[l].en -> valid_marker[l] & !lane[l].refused endforall;
    endif;
    if start then
      running := true;
      gcount := 1 % MF;
      for l: lane_t do
        if lane[l].en & valid_marker[l] & !lane[l].refused then
          cmd[l] := JOIN;
        endif;
      endfor;

      -- normal case: every lane with lock and within the tolerance joins with the first read
      for l: lane_t do
        if lane[l].normal then
          assert cmd[l] = JOIN "the group starts without a lane that has lock and is within the tolerance";
        endif;
      endfor;
    endif;
  else
    readable := forall l: lane_t do lane[l].a_member -> (avail[l] > 0 | !lane[l].c_on) endforall;
    for l: lane_t do
      if drain[l] then
        cmd[l] := DRAIN;
      endif;
    endfor;

    if readable & gcount = 0 then
      -- give up on a late lane
      abort := exists l: lane_t do lane[l].a_member & avail[l] >= LIMIT endexists;
      for l: lane_t do
        if lane[l].waited & !lane[l].sig then
          lane[l].refused := true;
        endif;
        if late[l] & (abort | (paused & FIX_PAUSE & lane[l].wcount >= LIMIT)) then
          lane[l].refused := true;
          late[l] := false;
        endif;
      endfor;
      wait := exists l: lane_t do late[l] endexists;
      paused := wait;
      for l: lane_t do
        lane[l].waited := late[l];
        if !wait | lane[l].a_member then
          undefine lane[l].wcount;
        elsif isundefined(lane[l].wcount) then
          lane[l].wcount := 0;
        endif;
      endfor;
    endif;

    if readable & !wait then
      for l: lane_t do
        if lane[l].a_member & !drain[l] then
          if gcount = 0 & !lane[l].en then
            cmd[l] := LEAVE;
          else
            cmd[l] := READ;
          endif;
        elsif gcount = 0 & !lane[l].a_member & lane[l].en & !lane[l].refused & valid_marker[l] then
          cmd[l] := JOIN;
        endif;
      endfor;
      gcount := (gcount + 1) % MF;
    endif;
  endif;

  -- pause bound: a waited lane whose marker is valid is released within BOUND cycles
  if paused & wait then
    for l: lane_t do
      if lane[l].waited & valid_marker[l] & !isundefined(lane[l].mf_age) then
        assert lane[l].mf_age <= BOUND "marker to release over the bound";
      endif;
    endfor;
  endif;

  -- aligner: credits and markers
  for l: lane_t do
    switch cmd[l]
    case JOIN:
      lane[l].a_member := true;
      lane[l].credit := count[l] - 1;
      lane[l].has_marker := false;
      undefine lane[l].mcount;
      lane[l].waited := false;
      undefine lane[l].wcount;
    case LEAVE, DRAIN:
      lane[l].a_member := false;
      undefine lane[l].credit;
      lane[l].has_marker := false;
      lane[l].mcount := 0;
    case READ:
      lane[l].credit := avail[l] - 1;
    else
      if lane[l].a_member then
        lane[l].credit := avail[l];
      else
        lane[l].has_marker := marker[l];
        lane[l].mcount := count[l];
      endif;
    endswitch;
  endfor;

  -- an empty group stops and starts again by the start rule
  if running & !exists l: lane_t do lane[l].a_member endexists then
    running := false;
    paused := false;
    for l: lane_t do
      lane[l].waited := false;
      undefine lane[l].wcount;
    endfor;
  endif;

  -- start: lane 0 writes at most 2 x MF entries while every enabled lane has lock
  if !running & forall l: lane_t do lane[l].en -> lane[l].sig endforall
     & exists l: lane_t do lane[l].en & !lane[l].refused endexists then
    if isundefined(idle) then
      idle := 0;
    endif;
    if lane[0].c_wr then
      assert idle < 2 * MF - 1 "the group does not start although every enabled lane has lock";
      idle := idle + 1;
    endif;
  else
    undefine idle;
  endif;

  -- n is only meaningful modulo SPAN and relative to the multiframe, so
  -- shift every position by MF to keep src in the first multiframe.
  src := (src + (tick ? 1 : 0)) % SPAN;

  -- normal case: the group is stopped and the lane is enabled, not refused
  -- and has signal when the far end sends its multiframe start, and keeps
  -- all that until the group starts
  for l: lane_t do
    if src = MF then
      lane[l].normal := !running & !exists m: lane_t do lane[m].member endexists
                        & lane[l].en & !lane[l].refused & lane[l].sig;
    else
      lane[l].normal := lane[l].normal & !lane[l].refused & !running;
    endif;
  endfor;

  if src >= MF then
    src := src - MF;
    for l: lane_t do
      if !isundefined(lane[l].arr) then
        lane[l].arr := (lane[l].arr + MF) % SPAN;
      endif;
      if !isundefined(lane[l].wr_n) then
        lane[l].wr_n := (lane[l].wr_n + MF) % SPAN;
      endif;
      if !isundefined(lane[l].rd_n) then
        lane[l].rd_n := (lane[l].rd_n + MF) % SPAN;
      endif;
    endfor;
  endif;

  -- registers
  for l: lane_t do
    lane[l].in_cmd := lane[l].rel;
    lane[l].rel := cmd[l];
    lane[l].c_wr := lane[l].p_wr;
    lane[l].c_mf := lane[l].p_mf;
    lane[l].c_on := lane[l].p_on;
    lane[l].p_wr := next_wr[l];
    lane[l].p_mf := next_mf[l];
    lane[l].p_on := next_on[l];
    if !lane[l].sig & lane[l].down < RELOCK then
      lane[l].down := lane[l].down + 1;
    endif;
    if !paused then
      undefine lane[l].mf_age;
    elsif next_mf[l] then
      lane[l].mf_age := 0;
    elsif !isundefined(lane[l].mf_age) & lane[l].mf_age <= BOUND then
      lane[l].mf_age := lane[l].mf_age + 1;
    endif;
  endfor;
end;
end;

-- Software and faults
ruleset l: lane_t do
rule "LANE_EN written 1"
  !lane[l].en & l != 0
==>
begin
  lane[l].en := true;
  undefine idle;
end;

rule "LANE_EN written 0"
  lane[l].en & l != 0
==>
begin
  lane[l].en := false;
  lane[l].refused := false;
  lane[l].waited := false;
  lane[l].normal := false;
  undefine idle;
end;

-- A write of LANE_EN that keeps a refused lane's bit at 1 retries it.
rule "LANE_EN rewritten 1"
  lane[l].en & lane[l].refused
==>
begin
  lane[l].refused := false;
  undefine idle;
end;

rule "lane loses lock or signal"
  lane[l].sig & l != 0
==>
begin
  lane[l].sig := false;
  undefine lane[l].arr;
  lane[l].down := 0;
  lane[l].wr_on := false;
  lane[l].normal := false;
end;
end;

ruleset l: lane_t; behind: 0..SKEW do
-- Relock needs two overhead frames, far longer than the loop.
rule "lane regains lock"
  !lane[l].sig & lane[l].down = RELOCK
==>
begin
  lane[l].sig := true;
  undefine lane[l].down;
  undefine idle;
  lane[l].arr := (src + SPAN - behind) % SPAN;
end;
end;

ruleset first: pos_t; enables: 0..1; spread: 0..SKEW do
startstate "reset"
begin
  src := first;
  for l: lane_t do
    lane[l].en := l = 0 | enables = 1;
    lane[l].sig := true;
    undefine lane[l].down;
    lane[l].arr := (first + SPAN - (l = 1 ? spread : 0)) % SPAN;
    lane[l].wr_on := false;
    lane[l].ovf := false;
    lane[l].member := false;
    undefine lane[l].rd_n;
    undefine lane[l].fill;
    undefine lane[l].wr_n;
    lane[l].p_wr := false;
    lane[l].p_mf := false;
    lane[l].p_on := false;
    undefine lane[l].mf_age;
    lane[l].in_cmd := NONE;
    lane[l].c_wr := false;
    lane[l].c_mf := false;
    lane[l].c_on := false;
    lane[l].a_member := false;
    undefine lane[l].credit;
    lane[l].has_marker := false;
    lane[l].mcount := 0;
    lane[l].refused := false;
    lane[l].waited := false;
    undefine lane[l].wcount;
    lane[l].rel := NONE;
    lane[l].normal := first = 0 & lane[l].en;
  endfor;
  running := false;
  undefine idle;
  gcount := 0;
  paused := false;
end;
end;

invariant "no member overflows"
  forall l: lane_t do !lane[l].ovf endforall;

liveness "a pause ends"
  !paused;

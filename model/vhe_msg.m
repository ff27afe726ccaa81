-- ============================================================================
-- vhe_msg.m : message-level protocol model of Ravenna-VHE
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_VH        : 2;
  NUM_TAGS      : 2;
  HOST_SLOTS    : 1;
  HREQ_DEPTH    : 1;
  NP_DEPTH      : 1;
  TRAP_DEPTH    : 1;
  HCPL_DEPTH    : 1;
  FABRIC_DEPTH  : 2;
  CPL_TIMEOUT   : 1;
  RESETS        : 1;

  -- VH 0 alone sends posted writes, closes its window and renumbers its
  -- buses. VH 1 opens its window once and then only reads.
  BUSY_VH       : 0;

  -- The fabric returns a completion within CPL_TIMEOUT ticks of its request
  -- or never. The reset quiet time and the reissue of timed-out tags both
  -- rest on this bound.
  FABRIC_LIFE   : CPL_TIMEOUT;

  -- Tags are issued once this many ticks have passed after rst_n
  QUIET_TICKS   : CPL_TIMEOUT + 1;

  -- Each vDSP owns two physical buses, 2v and 2v+1
  NUM_PHYS      : 2 * NUM_VH;
  UNMAPPED      : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  vh_t       : 0..NUM_VH-1;
  tag_t      : 0..NUM_TAGS-1;
  slot_t     : 0..HOST_SLOTS-1;
  phys_t     : 0..NUM_PHYS-1;
  offset_t   : 0..1;
  sec_t      : 0..2;
  bus_t      : 0..3;
  tag_age_t  : 0..CPL_TIMEOUT+1;
  fab_age_t  : 0..FABRIC_LIFE;
  quiet_t    : 0..QUIET_TICKS;

  kind_t     : enum { MEM_RD, MEM_WR, CFG_WIN, CFG_BUS };
  cpl_kind_t : enum { CPL_DATA, CPL_UR, CPL_CFG, CPL_CFG_BUS };
  owner_t    : enum { JOB_CFG, JOB_REG };

  request_t : record
    kind      : kind_t;
    vh        : vh_t;
    slot      : slot_t;
    epoch     : boolean;
    win_hit   : boolean;
    secondary : sec_t;
    expect    : boolean;
    routed    : boolean;
  end;

  tag_entry_t : record
    busy   : boolean;
    vh     : vh_t;
    slot   : slot_t;
    epoch  : boolean;
    age    : tag_age_t;
  end;

  fabric_item_t : record
    valid   : boolean;
    tag     : tag_t;
    vh      : vh_t;
    slot    : slot_t;
    epoch   : boolean;
    age     : fab_age_t;
    partial : boolean;
    orphan  : boolean;
  end;

  trap_item_t : record
    kind     : cpl_kind_t;
    vh       : vh_t;
    slot     : slot_t;
    epoch    : boolean;
    wait_job : boolean;
  end;

  hcpl_item_t : record
    kind  : cpl_kind_t;
    vh    : vh_t;
    slot  : slot_t;
    epoch : boolean;
    last  : boolean;
  end;

  window_t : record
    present   : boolean;
    win_hit   : boolean;
    secondary : sec_t;
  end;

  busmap_entry_t : record
    valid    : boolean;
    vh       : vh_t;
    host_bus : bus_t;
  end;

  job_t : record
    busy      : boolean;
    owner     : owner_t;
    vh        : vh_t;
    index     : offset_t;
    mapping   : sec_t;
  end;

  host_slot_t : record
    busy      : boolean;
    epoch     : boolean;
    expect    : boolean;
    timed_out : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host side
  host_slot      : array [vh_t] of array [slot_t] of host_slot_t;
  host_win_view  : array [vh_t] of boolean;
  host_cfg_busy  : array [vh_t] of boolean;

  -- management
  reg_busy       : boolean;
  reg_done       : array [vh_t] of boolean;

  -- request path
  hreq           : array [0..HREQ_DEPTH-1] of request_t;
  hreq_count     : 0..HREQ_DEPTH;
  np_queue       : array [0..NP_DEPTH-1] of request_t;
  np_count       : 0..NP_DEPTH;
  window         : array [vh_t] of window_t;

  -- tag pool
  tag_table      : array [tag_t] of tag_entry_t;
  quiet          : quiet_t;

  -- completions
  trap_queue     : array [0..TRAP_DEPTH-1] of trap_item_t;
  trap_count     : 0..TRAP_DEPTH;
  hcpl           : array [0..HCPL_DEPTH-1] of hcpl_item_t;
  hcpl_count     : 0..HCPL_DEPTH;

  -- bus map and its sequencer
  busmap         : array [phys_t] of busmap_entry_t;
  job            : job_t;

  -- fabric
  fabric         : array [0..FABRIC_DEPTH-1] of fabric_item_t;

  -- checker state
  map_allowed    : array [vh_t] of array [sec_t] of boolean;
  map_changes    : array [vh_t] of 0..2;
  resets_left    : 0..RESETS;
  host_paused    : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function mapping_of(v : vh_t) : sec_t;
begin
  if window[v].present & window[v].secondary != 0 then
    return window[v].secondary;
  end;
  return UNMAPPED;
end;

function np_in_flight() : 0..HREQ_DEPTH+NP_DEPTH;
var n : 0..HREQ_DEPTH+NP_DEPTH;
begin
  n := np_count;
  for i := 0 to HREQ_DEPTH-1 do
    if i < hreq_count & hreq[i].kind != MEM_WR then
      n := n + 1;
    end;
  end;
  return n;
end;

function np_credit() : 0..NP_DEPTH;
begin
  if np_in_flight() >= NP_DEPTH then
    return 0;
  end;
  return NP_DEPTH - np_in_flight();
end;

function fabric_used() : 0..FABRIC_DEPTH;
var n : 0..FABRIC_DEPTH;
begin
  n := 0;
  for i := 0 to FABRIC_DEPTH-1 do
    if fabric[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_tag_exists() : boolean;
begin
  return exists t : tag_t do !tag_table[t].busy end;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
end;

procedure clear_fabric_item(var f : fabric_item_t);
begin
  undefine f;
  f.valid := false;
end;

procedure compact_fabric();
begin
  for pass : 0..FABRIC_DEPTH-1 do
    for j := 0 to FABRIC_DEPTH-1 do
      if j < FABRIC_DEPTH-1 then
        if !fabric[j].valid & fabric[j+1].valid then
          fabric[j] := fabric[j+1];
          clear_fabric_item(fabric[j+1]);
        end;
      end;
    end;
  end;
end;

procedure clear_tag(var e : tag_entry_t);
begin
  undefine e;
  e.busy := false;
end;

procedure pop_hreq();
begin
  for i := 0 to HREQ_DEPTH-1 do
    if i < HREQ_DEPTH-1 then
      hreq[i] := hreq[i+1];
    end;
  end;
  clear_request(hreq[HREQ_DEPTH-1]);
  hreq_count := hreq_count - 1;
end;

procedure pop_np_queue();
begin
  for i := 0 to NP_DEPTH-1 do
    if i < NP_DEPTH-1 then
      np_queue[i] := np_queue[i+1];
    end;
  end;
  clear_request(np_queue[NP_DEPTH-1]);
  np_count := np_count - 1;
end;

procedure pop_trap_queue();
begin
  for i := 0 to TRAP_DEPTH-1 do
    if i < TRAP_DEPTH-1 then
      trap_queue[i] := trap_queue[i+1];
    end;
  end;
  undefine trap_queue[TRAP_DEPTH-1];
  trap_count := trap_count - 1;
end;

procedure pop_hcpl();
begin
  for i := 0 to HCPL_DEPTH-1 do
    if i < HCPL_DEPTH-1 then
      hcpl[i] := hcpl[i+1];
    end;
  end;
  undefine hcpl[HCPL_DEPTH-1];
  hcpl_count := hcpl_count - 1;
end;

procedure push_hcpl(kind : cpl_kind_t; v : vh_t; s : slot_t; e : boolean; last : boolean);
begin
  assert hcpl_count < HCPL_DEPTH "hcpl overflow";
  hcpl[hcpl_count].kind := kind;
  hcpl[hcpl_count].vh   := v;
  if kind = CPL_CFG | kind = CPL_CFG_BUS then
    undefine hcpl[hcpl_count].slot;
    undefine hcpl[hcpl_count].epoch;
  else
    hcpl[hcpl_count].slot  := s;
    hcpl[hcpl_count].epoch := e;
  end;
  hcpl[hcpl_count].last := last;
  hcpl_count := hcpl_count + 1;
end;

procedure start_job(owner : owner_t; v : vh_t);
begin
  job.busy    := true;
  job.owner   := owner;
  job.vh      := v;
  job.index   := 0;
  job.mapping := mapping_of(v);

  map_allowed[v][mapping_of(v)] := true;
  map_changes[v] := map_changes[v] + 1;
end;

-- A change of v has become visible to its owner
procedure settle_mapping(v : vh_t);
begin
  map_changes[v] := map_changes[v] - 1;
  if map_changes[v] = 0 then
    for m : sec_t do
      map_allowed[v][m] := (m = mapping_of(v));
    end;
  end;
end;

procedure reset_block();
begin
  for i := 0 to HREQ_DEPTH-1 do
    clear_request(hreq[i]);
  end;
  hreq_count := 0;
  for i := 0 to NP_DEPTH-1 do
    clear_request(np_queue[i]);
  end;
  np_count := 0;
  for t : tag_t do
    clear_tag(tag_table[t]);
  end;
  quiet := 0;
  undefine trap_queue;
  trap_count := 0;
  undefine hcpl;
  hcpl_count := 0;
  for v : vh_t do
    window[v].present   := false;
    window[v].win_hit   := false;
    window[v].secondary := 0;
  end;
  for p : phys_t do
    undefine busmap[p];
    busmap[p].valid := false;
  end;
  undefine job;
  job.busy := false;
  reg_busy := false;
end;

procedure reset_host();
begin
  for v : vh_t do
    for s : slot_t do
      host_slot[v][s].busy      := false;
      host_slot[v][s].timed_out := false;
      undefine host_slot[v][s].expect;
    end;
    host_win_view[v] := false;
    host_cfg_busy[v] := false;
    reg_done[v]      := false;
    for m : sec_t do
      map_allowed[v][m] := (m = UNMAPPED);
    end;
    map_changes[v] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state, after the initialisation sweep
-- ----------------------------------------------------------------------------

startstate "after sweep"
begin
  for v : vh_t do
    for s : slot_t do
      host_slot[v][s].epoch := false;
    end;
  end;
  for i := 0 to FABRIC_DEPTH-1 do
    clear_fabric_item(fabric[i]);
  end;
  resets_left := RESETS;
  host_paused := false;
  reset_block();
  reset_host();
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

-- The host reuses the tag of a read it has given up only once the block
-- holds no completion of it, because the two would be indistinguishable.
function completion_pending(v : vh_t; s : slot_t) : boolean;
begin
  return exists i : 0..HCPL_DEPTH-1 do
    i < hcpl_count & (hcpl[i].kind = CPL_DATA | hcpl[i].kind = CPL_UR)
    & hcpl[i].vh = v & hcpl[i].slot = s
  end;
end;

ruleset v : vh_t; s : slot_t do
  rule "host sends memory read"
    !host_paused & hreq_count < HREQ_DEPTH & np_credit() > 0 & !host_slot[v][s].busy
    & !completion_pending(v, s)
  ==>
  begin
    host_slot[v][s].busy      := true;
    host_slot[v][s].epoch     := !host_slot[v][s].epoch;
    host_slot[v][s].expect    := host_win_view[v];
    host_slot[v][s].timed_out := false;

    clear_request(hreq[hreq_count]);
    hreq[hreq_count].kind   := MEM_RD;
    hreq[hreq_count].vh     := v;
    hreq[hreq_count].slot   := s;
    hreq[hreq_count].epoch  := host_slot[v][s].epoch;
    hreq[hreq_count].expect := host_win_view[v];
    hreq_count := hreq_count + 1;
  end;
end;

rule "host sends memory write"
  !host_paused & hreq_count < HREQ_DEPTH
==>
begin
  clear_request(hreq[hreq_count]);
  hreq[hreq_count].kind   := MEM_WR;
  hreq[hreq_count].vh     := BUSY_VH;
  hreq[hreq_count].expect := host_win_view[BUSY_VH];
  hreq_count := hreq_count + 1;
end;

ruleset v : vh_t do

  -- The host configures a vDSP only after management has made it present
  ruleset hit : boolean do
    rule "host writes memory window"
      !host_paused & hreq_count < HREQ_DEPTH & np_credit() > 0 & !host_cfg_busy[v]
      & reg_done[v]
      & host_win_view[v] != hit & (hit | v = BUSY_VH)
    ==>
    begin
      host_cfg_busy[v] := true;
      host_win_view[v] := hit;

      clear_request(hreq[hreq_count]);
      hreq[hreq_count].kind    := CFG_WIN;
      hreq[hreq_count].vh      := v;
      hreq[hreq_count].win_hit := hit;
      hreq_count := hreq_count + 1;
    end;
  end;

end;

ruleset sec : 1..2 do
  rule "host writes bus numbers"
    !host_paused & hreq_count < HREQ_DEPTH & np_credit() > 0 & !host_cfg_busy[BUSY_VH]
    & reg_done[BUSY_VH]
  ==>
  begin
    host_cfg_busy[BUSY_VH] := true;

    clear_request(hreq[hreq_count]);
    hreq[hreq_count].kind      := CFG_BUS;
    hreq[hreq_count].vh        := BUSY_VH;
    hreq[hreq_count].secondary := sec;
    hreq_count := hreq_count + 1;
  end;
end;

rule "host takes completion"
  hcpl_count > 0
==>
var v : vh_t;
    s : slot_t;
begin
  v := hcpl[0].vh;
  switch hcpl[0].kind
  case CPL_DATA, CPL_UR:
    s := hcpl[0].slot;
    if host_slot[v][s].epoch != hcpl[0].epoch then
      error "host: completion for a read that is not outstanding";
    end;

    -- A completion that passed the tag lookup before the timeout still
    -- leaves, and the host discards it.
    if !host_slot[v][s].busy then
      if !host_slot[v][s].timed_out then
        error "host: completion for a read that is not outstanding";
      end;
    else
      if (hcpl[0].kind = CPL_DATA) != host_slot[v][s].expect then
        error "host: read answered by the wrong path";
      end;
      if hcpl[0].last then
        host_slot[v][s].busy := false;
        undefine host_slot[v][s].expect;
      end;
    end;
  case CPL_CFG, CPL_CFG_BUS:
    if !host_cfg_busy[v] then
      error "host: configuration completion not expected";
    end;
    host_cfg_busy[v] := false;
    if hcpl[0].kind = CPL_CFG_BUS then
      settle_mapping(v);
    end;
  else
    error "host: unknown completion";
  end;
  pop_hcpl();
end;

-- ----------------------------------------------------------------------------
-- Management, register port write of WIN_PORT.present
-- ----------------------------------------------------------------------------

ruleset v : vh_t do
  rule "register write makes vDSP present"
    !host_paused & !reg_busy & !reg_done[v] & !job.busy
  ==>
  begin
    window[v].present := true;
    reg_busy := true;
    start_job(JOB_REG, v);
  end;
end;

-- ----------------------------------------------------------------------------
-- Request path, window stage (classify, route, window update)
-- ----------------------------------------------------------------------------

rule "window stage"
  hreq_count > 0
  & !(hreq[0].kind != MEM_WR & np_count = NP_DEPTH)
  & !(hreq[0].kind = CFG_BUS & job.busy)
==>
var r : request_t;
    v : vh_t;
begin
  r := hreq[0];
  v := r.vh;
  pop_hreq();

  switch r.kind
  case MEM_RD, MEM_WR:
    r.routed := window[v].present & window[v].win_hit;
    if r.routed != r.expect then
      error "routed by a stale window";
    end;
  case CFG_WIN:
    if !window[v].present then
      error "configuration write to an absent vDSP";
    end;
    window[v].win_hit := r.win_hit;
    r.routed := true;
  case CFG_BUS:
    if !window[v].present then
      error "configuration write to an absent vDSP";
    end;
    window[v].secondary := r.secondary;
    r.routed := true;
    start_job(JOB_CFG, v);
  else
    error "window stage: unknown request";
  end;

  -- the fabric consumes posted requests at once
  if r.kind != MEM_WR then
    np_queue[np_count] := r;
    np_count := np_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Request path, tag stage
-- ----------------------------------------------------------------------------

rule "tag stage forwards read"
  np_count > 0 & np_queue[0].kind = MEM_RD & np_queue[0].routed
  & quiet = QUIET_TICKS & free_tag_exists() & fabric_used() < FABRIC_DEPTH
==>
var r : request_t;
    t : tag_t;
    found : boolean;
    placed : boolean;
begin
  r := np_queue[0];
  pop_np_queue();

  found := false;
  for candidate : tag_t do
    if !found & !tag_table[candidate].busy then
      t := candidate;
      found := true;
    end;
  end;

  tag_table[t].busy  := true;
  tag_table[t].vh    := r.vh;
  tag_table[t].slot  := r.slot;
  tag_table[t].epoch := r.epoch;
  tag_table[t].age   := 0;

  placed := false;
  for i := 0 to FABRIC_DEPTH-1 do
    if !fabric[i].valid & !placed then
      fabric[i].valid   := true;
      fabric[i].tag     := t;
      fabric[i].vh      := r.vh;
      fabric[i].slot    := r.slot;
      fabric[i].epoch   := r.epoch;
      fabric[i].age     := 0;
      fabric[i].partial := false;
      fabric[i].orphan  := false;
      placed := true;
    end;
  end;
end;

rule "tag stage hands request to trap"
  np_count > 0 & !(np_queue[0].kind = MEM_RD & np_queue[0].routed)
  & trap_count < TRAP_DEPTH
==>
var r : request_t;
begin
  r := np_queue[0];
  pop_np_queue();

  undefine trap_queue[trap_count];
  trap_queue[trap_count].vh := r.vh;
  switch r.kind
  case MEM_RD:
    trap_queue[trap_count].kind     := CPL_UR;
    trap_queue[trap_count].slot     := r.slot;
    trap_queue[trap_count].epoch    := r.epoch;
    trap_queue[trap_count].wait_job := false;
  case CFG_WIN:
    trap_queue[trap_count].kind     := CPL_CFG;
    trap_queue[trap_count].wait_job := false;
  case CFG_BUS:
    trap_queue[trap_count].kind     := CPL_CFG_BUS;
    trap_queue[trap_count].wait_job :=
      job.busy & job.owner = JOB_CFG & job.vh = r.vh;
  else
    error "tag stage: unknown request";
  end;
  trap_count := trap_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Trap completions into the hcpl merge
-- ----------------------------------------------------------------------------

rule "merge takes built completion"
  trap_count > 0 & !trap_queue[0].wait_job & hcpl_count < HCPL_DEPTH
==>
begin
  if trap_queue[0].kind != CPL_UR then
    push_hcpl(trap_queue[0].kind, trap_queue[0].vh, 0, false, true);
  else
    push_hcpl(trap_queue[0].kind, trap_queue[0].vh, trap_queue[0].slot,
              trap_queue[0].epoch, true);
  end;
  pop_trap_queue();
end;

-- ----------------------------------------------------------------------------
-- Bus map sequencer
-- ----------------------------------------------------------------------------

-- An entry that lies in both the old and the new range is written with its
-- new value and never cleared first. A clear in between would let a
-- completion pass with its physical bus number, which is neither mapping.
rule "bus map sequencer step"
  job.busy
==>
var p : phys_t;
    v : vh_t;
begin
  v := job.vh;
  p := 2 * v + job.index;

  if job.mapping = UNMAPPED then
    undefine busmap[p];
    busmap[p].valid := false;
  else
    busmap[p].valid    := true;
    busmap[p].vh       := v;
    busmap[p].host_bus := job.mapping + job.index;
  end;

  if job.index = 0 then
    job.index := 1;
  else
    for i := 0 to TRAP_DEPTH-1 do
      if i < trap_count then
        if trap_queue[i].kind = CPL_CFG_BUS & trap_queue[i].vh = v & job.owner = JOB_CFG then
          trap_queue[i].wait_job := false;
        end;
      end;
    end;
    if job.owner = JOB_REG then
      reg_busy := false;
      reg_done[v] := true;
      settle_mapping(v);
    end;
    undefine job;
    job.busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

ruleset i : 0..FABRIC_DEPTH-1; last : boolean; offset : offset_t do
  rule "fabric returns completion"
    fabric[i].valid & hcpl_count < HCPL_DEPTH & (last | !fabric[i].partial)
  ==>
  var t : tag_t;
      v : vh_t;
      p : phys_t;
      bus_ok : boolean;
      completer_mapped : boolean;
      completer_bus : bus_t;
  begin
    t := fabric[i].tag;
    v := fabric[i].vh;
    p := 2 * v + offset;

    -- tag lookup, bus map read and restore
    if !tag_table[t].busy then
      -- dropped and counted in CPL_DROP_COUNT
    else
      if fabric[i].orphan | tag_table[t].vh != v | tag_table[t].slot != fabric[i].slot
         | tag_table[t].epoch != fabric[i].epoch then
        error "completion delivered to a request that does not own its tag";
      end;

      completer_mapped := busmap[p].valid & busmap[p].vh = tag_table[t].vh;
      if completer_mapped then
        completer_bus := busmap[p].host_bus;
      end;
      bus_ok := false;
      for m : sec_t do
        if map_allowed[v][m] then
          if m = UNMAPPED then
            bus_ok := bus_ok | !completer_mapped;
          else
            bus_ok := bus_ok | (completer_mapped & completer_bus = m + offset);
          end;
        end;
      end;
      if !bus_ok then
        error "completer ID rewritten by neither the old nor the new bus map";
      end;

      push_hcpl(CPL_DATA, tag_table[t].vh, tag_table[t].slot, tag_table[t].epoch, last);
      if last then
        clear_tag(tag_table[t]);
      end;
    end;

    if last then
      clear_fabric_item(fabric[i]);
      compact_fabric();
    else
      fabric[i].partial := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host pause, for the deadlock check
-- ----------------------------------------------------------------------------

-- A paused host sends nothing new but still takes completions. It may
-- resume only once the block has drained. A paused state in which work is
-- stuck then only steps back to itself and is reported as a deadlock.
function drained() : boolean;
begin
  return hreq_count = 0 & np_count = 0 & trap_count = 0 & hcpl_count = 0
    & !job.busy & !reg_busy
    & (forall t : tag_t do !tag_table[t].busy end)
    & (forall v : vh_t do
         !host_cfg_busy[v] & (forall s : slot_t do !host_slot[v][s].busy end)
       end);
end;

rule "host pauses"
  !host_paused
==>
begin
  host_paused := true;
end;

rule "host resumes"
  host_paused & drained()
==>
begin
  host_paused := false;
end;

-- ----------------------------------------------------------------------------
-- Time, scrubber and reset
-- ----------------------------------------------------------------------------

-- A tick waits for the scrubber because it frees an expired tag well
-- inside one tick (512 of 1,024 cycles).
rule "tick"
  forall t : tag_t do !tag_table[t].busy | tag_table[t].age <= CPL_TIMEOUT end
==>
begin
  for t : tag_t do
    if tag_table[t].busy then
      tag_table[t].age := tag_table[t].age + 1;
    end;
  end;
  for i := 0 to FABRIC_DEPTH-1 do
    if fabric[i].valid then
      if fabric[i].age = FABRIC_LIFE then
        clear_fabric_item(fabric[i]);
      else
        fabric[i].age := fabric[i].age + 1;
      end;
    end;
  end;
  compact_fabric();

  if quiet < QUIET_TICKS then
    quiet := quiet + 1;
  end;
end;

ruleset t : tag_t do
  rule "scrubber frees expired tag"
    tag_table[t].busy & tag_table[t].age > CPL_TIMEOUT
  ==>
  begin
    -- host gives the read up
    host_slot[tag_table[t].vh][tag_table[t].slot].busy      := false;
    host_slot[tag_table[t].vh][tag_table[t].slot].timed_out := true;
    undefine host_slot[tag_table[t].vh][tag_table[t].slot].expect;
    for i := 0 to FABRIC_DEPTH-1 do
      if fabric[i].valid then
        if fabric[i].tag = t then
          fabric[i].orphan := true;
        end;
      end;
    end;
    clear_tag(tag_table[t]);
  end;
end;

rule "rst_n"
  !host_paused & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i := 0 to FABRIC_DEPTH-1 do
    if fabric[i].valid then
      fabric[i].orphan := true;
    end;
  end;
  reset_block();
  reset_host();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a tag is held by at most one request in the fabric"
  forall i : 0..FABRIC_DEPTH-1 do forall j : 0..FABRIC_DEPTH-1 do
    (i != j & fabric[i].valid & fabric[j].valid) -> fabric[i].tag != fabric[j].tag
  end end;

invariant "every live request in the fabric owns its tag"
  forall i : 0..FABRIC_DEPTH-1 do
    (fabric[i].valid & !fabric[i].orphan) ->
      (tag_table[fabric[i].tag].busy
       & tag_table[fabric[i].tag].vh = fabric[i].vh
       & tag_table[fabric[i].tag].slot = fabric[i].slot
       & tag_table[fabric[i].tag].epoch = fabric[i].epoch)
  end;

invariant "no host request is held behind the non-posted queue"
  np_in_flight() <= NP_DEPTH;

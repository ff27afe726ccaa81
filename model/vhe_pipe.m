-- ============================================================================
-- vhe_pipe.m : cycle model of the Ravenna-VHE request and completion paths
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_VH        : 2;
  NUM_TAGS      : 2;
  NP_DEPTH      : 1;
  FABRIC_DEPTH  : 1;
  CPL_TIMEOUT   : 1;
  CFG_SPACING   : 4;

  -- The fabric returns a completion within CPL_TIMEOUT ticks or never
  FABRIC_LIFE   : CPL_TIMEOUT;

  -- VH 0 alone sends posted writes, closes its window and renumbers its
  -- buses. Its vDSP owns physical buses 0 and 1, and completions of VH 1
  -- come from a bus outside the bus map.
  BUS_VH        : 0;
  UNMAPPED      : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  vh_t       : 0..NUM_VH-1;
  tag_t      : 0..NUM_TAGS-1;
  offset_t   : 0..1;
  sec_t      : 0..2;
  bus_t      : 0..3;
  tag_age_t  : 0..CPL_TIMEOUT+1;
  fab_age_t  : 0..FABRIC_LIFE;
  gap_t      : 0..CFG_SPACING-1;
  fab_pick_t : 0..FABRIC_DEPTH;

  kind_t     : enum { MEM_RD, MEM_WR, CFG_WIN, CFG_BUS };
  cpl_kind_t : enum { CPL_DATA, CPL_UR, CPL_CFG, CPL_CFG_BUS };
  offer_t    : enum { OFFER_NONE, OFFER_RD, OFFER_WR, OFFER_WIN_OPEN, OFFER_WIN_CLOSE,
                      OFFER_BUS };

  request_t : record
    valid     : boolean;
    kind      : kind_t;
    vh        : vh_t;
    epoch     : boolean;
    win_hit   : boolean;
    secondary : sec_t;
    expect    : boolean;
    routed    : boolean;
  end;

  window_t : record
    win_hit   : boolean;
    secondary : sec_t;
  end;

  write_buffer_t : record
    valid     : boolean;
    vh        : vh_t;
    word      : window_t;
  end;

  tag_entry_t : record
    vh     : vh_t;
    epoch  : boolean;
    age    : tag_age_t;
  end;

  -- stage 2 read data follows alive
  completion_t : record
    valid      : boolean;
    tag        : tag_t;
    vh         : vh_t;
    epoch      : boolean;
    last       : boolean;
    offset     : offset_t;
    orphan     : boolean;
    allowed    : array [sec_t] of boolean;
    alive      : boolean;
    owner_vh   : vh_t;
    owner_ep   : boolean;
    mapped     : boolean;
    host_bus   : bus_t;
  end;

  scrub_t : record
    valid   : boolean;
    tag     : tag_t;
    expired : boolean;
  end;

  trap_item_t : record
    valid    : boolean;
    kind     : cpl_kind_t;
    vh       : vh_t;
    epoch    : boolean;
    wait_job : boolean;
  end;

  busmap_entry_t : record
    valid    : boolean;
    host_bus : bus_t;
  end;

  job_t : record
    busy    : boolean;
    index   : offset_t;
    mapping : sec_t;
  end;

  fabric_item_t : record
    valid   : boolean;
    tag     : tag_t;
    vh      : vh_t;
    epoch   : boolean;
    age     : fab_age_t;
    partial : boolean;
    orphan  : boolean;
  end;

  host_read_t : record
    busy      : boolean;
    epoch     : boolean;
    expect    : boolean;
    timed_out : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- request path
  stage1        : request_t;
  stage2        : request_t;
  np_queue      : request_t;
  window        : array [vh_t] of window_t;
  write_buffer  : write_buffer_t;
  cfg_gap       : gap_t;

  -- tag pool
  tag_busy      : array [tag_t] of boolean;
  tag_table     : array [tag_t] of tag_entry_t;
  scrub         : scrub_t;

  -- completion path
  cpl1          : completion_t;
  cpl2          : completion_t;
  cpl3          : completion_t;
  trap          : trap_item_t;
  merge_turn    : boolean;

  -- bus map
  busmap        : array [offset_t] of busmap_entry_t;
  job           : job_t;

  -- fabric and host
  fabric        : array [0..FABRIC_DEPTH-1] of fabric_item_t;
  host_read     : array [vh_t] of host_read_t;
  host_win_view : array [vh_t] of boolean;
  host_cfg_busy : array [vh_t] of boolean;
  host_paused   : boolean;

  -- checker state
  map_allowed   : array [sec_t] of boolean;
  map_changes   : 0..1;
  map_target    : sec_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_np(r : request_t) : boolean;
begin
  return r.valid & r.kind != MEM_WR;
end;

function np_credit() : 0..NP_DEPTH;
var n : 0..4;
begin
  n := 0;
  if is_np(stage1) then n := n + 1; end;
  if is_np(stage2) then n := n + 1; end;
  if np_queue.valid then n := n + 1; end;
  if n >= NP_DEPTH then
    return 0;
  end;
  return NP_DEPTH - n;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_completion(var c : completion_t);
begin
  undefine c;
  c.valid := false;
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

procedure settle_mapping();
begin
  map_changes := 0;
  for m : sec_t do
    map_allowed[m] := (m = map_target);
  end;
  undefine map_target;
end;

-- Host side of a completion, read or configuration
procedure host_receive(kind : cpl_kind_t; v : vh_t; epoch : boolean; last : boolean);
begin
  switch kind
  case CPL_DATA, CPL_UR:
    if host_read[v].epoch != epoch then
      error "host: completion for a read that is not outstanding";
    end;
    if !host_read[v].busy then
      if !host_read[v].timed_out then
        error "host: completion for a read that is not outstanding";
      end;
    else
      if (kind = CPL_DATA) != host_read[v].expect then
        error "host: read answered by the wrong path";
      end;
      if last then
        host_read[v].busy := false;
        undefine host_read[v].expect;
      end;
    end;
  case CPL_CFG, CPL_CFG_BUS:
    if !host_cfg_busy[v] then
      error "host: configuration completion not expected";
    end;
    host_cfg_busy[v] := false;
    if kind = CPL_CFG_BUS then
      settle_mapping();
    end;
  else
    error "host: unknown completion";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state, after the initialisation sweep with both vDSPs present
-- ----------------------------------------------------------------------------

startstate "after sweep"
begin
  clear_request(stage1);
  clear_request(stage2);
  clear_request(np_queue);
  for v : vh_t do
    window[v].win_hit   := false;
    window[v].secondary := 0;
    host_read[v].busy      := false;
    host_read[v].epoch     := false;
    host_read[v].timed_out := false;
    undefine host_read[v].expect;
    host_win_view[v] := false;
    host_cfg_busy[v] := false;
  end;
  undefine write_buffer;
  write_buffer.valid := false;
  cfg_gap := 0;

  for t : tag_t do
    tag_busy[t] := false;
    undefine tag_table[t];
  end;
  undefine scrub;
  scrub.valid := false;

  clear_completion(cpl1);
  clear_completion(cpl2);
  clear_completion(cpl3);
  undefine trap;
  trap.valid := false;
  merge_turn := false;

  for o : offset_t do
    undefine busmap[o];
    busmap[o].valid := false;
  end;
  undefine job;
  job.busy := false;

  for i := 0 to FABRIC_DEPTH-1 do
    clear_fabric_item(fabric[i]);
  end;
  host_paused := false;
  map_changes := 0;
  undefine map_target;
  for m : sec_t do
    map_allowed[m] := (m = UNMAPPED);
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Every register is updated from the values before the edge. The stages are
-- worked from the outputs back to the inputs, so a stage sees whether the
-- next one is emptied at this edge.
ruleset offer : offer_t; offer_vh : vh_t; pick : fab_pick_t; last : boolean;
        offset : offset_t; tick : boolean do
rule "clock edge"
  -- host offer, one request or none
  (offer = OFFER_NONE -> offer_vh = 0)
  & (offer != OFFER_NONE -> !host_paused)
  & (offer = OFFER_RD -> !host_read[offer_vh].busy & np_credit() > 0)
  & (offer = OFFER_WIN_OPEN -> !host_cfg_busy[offer_vh] & !host_win_view[offer_vh]
                               & np_credit() > 0)
  & (offer = OFFER_WIN_CLOSE -> !host_cfg_busy[offer_vh] & host_win_view[offer_vh]
                                & np_credit() > 0 & offer_vh = BUS_VH)
  & (offer = OFFER_WR -> offer_vh = BUS_VH)
  & (offer = OFFER_BUS -> offer_vh = BUS_VH & !host_cfg_busy[offer_vh] & np_credit() > 0)

  -- fabric offer, a completion of one held request or none
  & (pick = FABRIC_DEPTH -> !last & offset = 0)
  & (pick < FABRIC_DEPTH -> fabric[pick].valid & (last | !fabric[pick].partial)
                            & (fabric[pick].vh != BUS_VH -> offset = 0))
==>
var old_busy       : array [tag_t] of boolean;
    freed          : array [tag_t] of boolean;
    take_cpl3      : boolean;
    take_trap      : boolean;
    cpl3_free      : boolean;
    cpl2_free      : boolean;
    cpl1_moves     : boolean;
    cpl1_free      : boolean;
    scrub_reads    : boolean;
    npq_leaves     : boolean;
    npq_free       : boolean;
    trap_free      : boolean;
    stage2_moves   : boolean;
    stage1_moves   : boolean;
    stage1_free    : boolean;
    window_read    : boolean;
    read_word      : window_t;
    t              : tag_t;
    found          : boolean;
    placed         : boolean;
    p              : fab_pick_t;
    bus_ok         : boolean;
    r              : request_t;
begin
  for i : tag_t do
    old_busy[i] := tag_busy[i];
    freed[i]    := false;
  end;

  -- ------------------------------------------------------------------
  -- Completion stage 3 and the merge
  -- ------------------------------------------------------------------

  -- Fabric and built completions are taken in turn when both wait
  take_cpl3 := false;
  take_trap := false;
  if cpl3.valid & trap.valid & !trap.wait_job then
    take_cpl3  := merge_turn;
    take_trap  := !merge_turn;
    merge_turn := !merge_turn;
  elsif cpl3.valid then
    take_cpl3 := true;
  elsif trap.valid & !trap.wait_job then
    take_trap := true;
  end;

  if take_cpl3 then
    -- a dead completion is dropped and counted
    if cpl3.alive then
      if cpl3.orphan | cpl3.owner_vh != cpl3.vh | cpl3.owner_ep != cpl3.epoch then
        error "completion delivered to a request that does not own its tag";
      end;
      if !tag_busy[cpl3.tag] then
        error "completion delivered after its tag was freed";
      end;
      if tag_table[cpl3.tag].vh != cpl3.vh | tag_table[cpl3.tag].epoch != cpl3.epoch then
        error "completion delivered after its tag was reissued";
      end;
      if cpl3.vh = BUS_VH then
        bus_ok := false;
        for m : sec_t do
          if cpl3.allowed[m] then
            if m = UNMAPPED then
              bus_ok := bus_ok | !cpl3.mapped;
            else
              bus_ok := bus_ok | (cpl3.mapped & cpl3.host_bus = m + cpl3.offset);
            end;
          end;
        end;
        if !bus_ok then
          error "completer ID rewritten by neither the old nor the new bus map";
        end;
      elsif cpl3.mapped then
        error "completer ID of another VH rewritten";
      end;
      host_receive(CPL_DATA, cpl3.owner_vh, cpl3.owner_ep, cpl3.last);
      if cpl3.last then
        tag_busy[cpl3.tag] := false;
        freed[cpl3.tag]    := true;
      end;
    end;
    clear_completion(cpl3);
  end;

  if take_trap then
    if trap.kind = CPL_UR then
      host_receive(trap.kind, trap.vh, trap.epoch, true);
    else
      host_receive(trap.kind, trap.vh, false, true);
    end;
    undefine trap;
    trap.valid := false;
  end;

  -- ------------------------------------------------------------------
  -- Scrubber free, read at the previous edge
  -- ------------------------------------------------------------------

  if scrub.valid then
    if scrub.expired & !freed[scrub.tag] then
      t := scrub.tag;
      if !tag_busy[t] then
        error "scrubber frees a free tag";
      end;
      tag_busy[t] := false;
      freed[t]    := true;

      -- host gives the read up
      host_read[tag_table[t].vh].busy      := false;
      host_read[tag_table[t].vh].timed_out := true;
      undefine host_read[tag_table[t].vh].expect;
      for i := 0 to FABRIC_DEPTH-1 do
        if fabric[i].valid then
          if fabric[i].tag = t then
            fabric[i].orphan := true;
          end;
        end;
      end;
    end;
    undefine scrub;
    scrub.valid := false;
  end;

  -- ------------------------------------------------------------------
  -- Completion stages 2 and 1
  -- ------------------------------------------------------------------

  -- A tag freed at this edge kills every completion of it still in the
  -- path, so that none meets the tag once it is reissued. This includes a
  -- completion held at stage 3 by the merge.
  if cpl3.valid then
    cpl3.alive := cpl3.alive & !freed[cpl3.tag];
  end;

  cpl3_free := !cpl3.valid;
  if cpl2.valid & cpl3_free then
    cpl3 := cpl2;
    cpl3.alive := cpl2.alive & !freed[cpl2.tag];
    clear_completion(cpl2);
  elsif cpl2.valid then
    cpl2.alive := cpl2.alive & !freed[cpl2.tag];
  end;

  cpl2_free  := !cpl2.valid;
  cpl1_moves := cpl1.valid & cpl2_free;
  if cpl1_moves then
    cpl2 := cpl1;
    cpl2.alive := old_busy[cpl1.tag] & !freed[cpl1.tag];
    if cpl2.alive then
      cpl2.owner_vh := tag_table[cpl1.tag].vh;
      cpl2.owner_ep := tag_table[cpl1.tag].epoch;
    else
      undefine cpl2.owner_vh;
      undefine cpl2.owner_ep;
    end;
    if cpl1.vh = BUS_VH then
      cpl2.mapped := busmap[cpl1.offset].valid;
      if cpl2.mapped then
        cpl2.host_bus := busmap[cpl1.offset].host_bus;
      else
        undefine cpl2.host_bus;
      end;
    else
      cpl2.mapped := false;
      undefine cpl2.host_bus;
    end;
    clear_completion(cpl1);
  end;

  -- fcpl input
  cpl1_free := !cpl1.valid;
  if pick < FABRIC_DEPTH & cpl1_free then
    p := pick;
    cpl1.valid  := true;
    cpl1.tag    := fabric[p].tag;
    cpl1.vh     := fabric[p].vh;
    cpl1.epoch  := fabric[p].epoch;
    cpl1.last   := last;
    cpl1.offset := offset;
    cpl1.orphan := fabric[p].orphan;
    if cpl1.vh = BUS_VH then
      cpl1.allowed := map_allowed;
    end;
    undefine cpl1.alive;
    if last then
      clear_fabric_item(fabric[p]);
      compact_fabric();
    else
      fabric[p].partial := true;
    end;
  end;

  -- The scrubber reads the tag table only at edges where the completion
  -- path does not, because both use the same single-port banks. It is
  -- taken to find an expired tag at its first read, and a read that finds
  -- nothing to free is not kept.
  scrub_reads := false;
  if !cpl1_moves then
    for candidate : tag_t do
      if !scrub_reads & tag_busy[candidate] & old_busy[candidate] then
        if tag_table[candidate].age > CPL_TIMEOUT then
          scrub_reads   := true;
          scrub.valid   := true;
          scrub.tag     := candidate;
          scrub.expired := true;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Request stage 4, non-posted queue and tag allocation
  -- ------------------------------------------------------------------

  npq_leaves := false;
  if np_queue.valid then
    if np_queue.kind = MEM_RD & np_queue.routed then
      -- tag_next avoids the banks read at this edge
      found := false;
      for candidate : tag_t do
        if !found & !old_busy[candidate]
           & !(cpl1_moves & cpl2.tag = candidate)
           & !(scrub_reads & scrub.tag = candidate) then
          t := candidate;
          found := true;
        end;
      end;
      if found & !fabric[FABRIC_DEPTH-1].valid then
        tag_busy[t]           := true;
        tag_table[t].vh       := np_queue.vh;
        tag_table[t].epoch    := np_queue.epoch;
        tag_table[t].age      := 0;
        placed := false;
        for i := 0 to FABRIC_DEPTH-1 do
          if !fabric[i].valid & !placed then
            fabric[i].valid   := true;
            fabric[i].tag     := t;
            fabric[i].vh      := np_queue.vh;
            fabric[i].epoch   := np_queue.epoch;
            fabric[i].age     := 0;
            fabric[i].partial := false;
            fabric[i].orphan  := false;
            placed := true;
          end;
        end;
        npq_leaves := true;
      end;
    else
      trap_free := !trap.valid;
      if trap_free then
        trap.valid := true;
        trap.vh    := np_queue.vh;
        switch np_queue.kind
        case MEM_RD:
          trap.kind     := CPL_UR;
          trap.epoch    := np_queue.epoch;
          trap.wait_job := false;
        case CFG_WIN:
          trap.kind     := CPL_CFG;
          undefine trap.epoch;
          trap.wait_job := false;
        case CFG_BUS:
          trap.kind     := CPL_CFG_BUS;
          undefine trap.epoch;
          trap.wait_job := job.busy;
        else
          error "tag stage: unexpected request";
        end;
        npq_leaves := true;
      end;
    end;
  end;
  if npq_leaves then
    clear_request(np_queue);
  end;

  -- ------------------------------------------------------------------
  -- Request stages 2 and 3, window data into the write buffer and pick
  -- ------------------------------------------------------------------

  -- Posted requests leave past a waiting non-posted one, forwarded or
  -- dropped
  npq_free := !np_queue.valid;
  window_read := false;
  stage2_moves := stage2.valid & (stage2.kind = MEM_WR | npq_free)
                  & !(stage2.kind = CFG_BUS & job.busy);

  -- stage 1 reads the window macro at this edge
  stage1_moves := stage1.valid & (stage2_moves | !stage2.valid)
                  & !(stage1.kind != MEM_RD & stage1.kind != MEM_WR & cfg_gap != 0);
  if stage1_moves then
    window_read := stage1.kind = MEM_RD | stage1.kind = MEM_WR;
  end;

  if window_read then
    read_word := window[stage1.vh];
    if write_buffer.valid & write_buffer.vh = stage1.vh then
      read_word := write_buffer.word;
    end;
    -- the write at stage 2 loads the buffer at this same edge
    if stage2_moves & (stage2.kind = CFG_WIN | stage2.kind = CFG_BUS)
       & stage2.vh = stage1.vh then
      if stage2.kind = CFG_WIN then
        read_word.win_hit := stage2.win_hit;
      else
        read_word.secondary := stage2.secondary;
      end;
    end;
  end;

  -- write-back at an edge without a window read
  if write_buffer.valid & !window_read then
    window[write_buffer.vh] := write_buffer.word;
    undefine write_buffer;
    write_buffer.valid := false;
  end;

  if stage2_moves then
    r := stage2;
    if r.kind = CFG_WIN | r.kind = CFG_BUS then
      if write_buffer.valid then
        if write_buffer.vh != r.vh then
          error "write buffer overflow";
        end;
      else
        write_buffer.valid := true;
        write_buffer.vh    := r.vh;
        write_buffer.word  := window[r.vh];
      end;
      if r.kind = CFG_WIN then
        write_buffer.word.win_hit := r.win_hit;
      else
        write_buffer.word.secondary := r.secondary;
        job.busy    := true;
        job.index   := 0;
        job.mapping := r.secondary;
        map_allowed[r.secondary] := true;
        map_changes := 1;
        map_target  := r.secondary;
        if cpl1.valid & cpl1.vh = BUS_VH then cpl1.allowed[r.secondary] := true; end;
        if cpl2.valid & cpl2.vh = BUS_VH then cpl2.allowed[r.secondary] := true; end;
        if cpl3.valid & cpl3.vh = BUS_VH then cpl3.allowed[r.secondary] := true; end;
      end;
    end;
    if r.kind != MEM_WR then
      np_queue := r;
    end;
    clear_request(stage2);
  end;

  -- ------------------------------------------------------------------
  -- Request stage 1, classify and configuration spacing
  -- ------------------------------------------------------------------

  if stage1_moves then
    r := stage1;
    if window_read then
      r.routed := read_word.win_hit;
      if r.routed != r.expect then
        error "routed by a stale window";
      end;
    else
      r.routed := true;
    end;
    stage2 := r;
    clear_request(stage1);
    if r.kind = CFG_WIN | r.kind = CFG_BUS then
      cfg_gap := CFG_SPACING - 1;
    end;
  elsif cfg_gap != 0 then
    cfg_gap := cfg_gap - 1;
  end;

  -- hreq input
  stage1_free := !stage1.valid;
  if offer != OFFER_NONE & stage1_free then
    clear_request(stage1);
    stage1.valid := true;
    stage1.vh    := offer_vh;
    switch offer
    case OFFER_RD:
      host_read[offer_vh].busy      := true;
      host_read[offer_vh].epoch     := !host_read[offer_vh].epoch;
      host_read[offer_vh].expect    := host_win_view[offer_vh];
      host_read[offer_vh].timed_out := false;
      stage1.kind   := MEM_RD;
      stage1.epoch  := host_read[offer_vh].epoch;
      stage1.expect := host_win_view[offer_vh];
    case OFFER_WR:
      stage1.kind   := MEM_WR;
      stage1.expect := host_win_view[offer_vh];
    case OFFER_WIN_OPEN, OFFER_WIN_CLOSE:
      host_cfg_busy[offer_vh] := true;
      host_win_view[offer_vh] := (offer = OFFER_WIN_OPEN);
      stage1.kind    := CFG_WIN;
      stage1.win_hit := (offer = OFFER_WIN_OPEN);
    case OFFER_BUS:
      host_cfg_busy[offer_vh] := true;
      stage1.kind := CFG_BUS;
      if window[offer_vh].secondary = 1 then
        stage1.secondary := 2;
      else
        stage1.secondary := 1;
      end;
    else
      error "hreq: unknown offer";
    end;
  end;

  -- ------------------------------------------------------------------
  -- Bus map sequencer, yields to the completion read
  -- ------------------------------------------------------------------

  if job.busy & !cpl1_moves then
    if job.mapping = UNMAPPED then
      undefine busmap[job.index];
      busmap[job.index].valid := false;
    else
      busmap[job.index].valid    := true;
      busmap[job.index].host_bus := job.mapping + job.index;
    end;
    if job.index = 1 then
      if trap.valid then
        trap.wait_job := false;
      end;
      undefine job;
      job.busy := false;
    else
      job.index := 1;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Tick of the timeout counter
  -- ------------------------------------------------------------------

  if tick then
    for i : tag_t do
      if tag_busy[i] & tag_table[i].age <= CPL_TIMEOUT then
        tag_table[i].age := tag_table[i].age + 1;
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
  end;

  -- free entries hold no data
  for i : tag_t do
    if !tag_busy[i] then
      undefine tag_table[i];
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Host pause, for the deadlock check
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return !stage1.valid & !stage2.valid & !np_queue.valid
    & !cpl1.valid & !cpl2.valid & !cpl3.valid & !trap.valid & !job.busy
    & (forall t : tag_t do !tag_busy[t] end)
    & (forall v : vh_t do !host_read[v].busy & !host_cfg_busy[v] end);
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
-- Properties
-- ----------------------------------------------------------------------------

invariant "every live request in the fabric owns its tag"
  forall i : 0..FABRIC_DEPTH-1 do
    (fabric[i].valid & !fabric[i].orphan) ->
      (tag_busy[fabric[i].tag]
       & tag_table[fabric[i].tag].vh = fabric[i].vh
       & tag_table[fabric[i].tag].epoch = fabric[i].epoch)
  end;

invariant "no posted request is held behind the non-posted queue"
  !(is_np(stage2) & np_queue.valid & stage1.valid & stage1.kind = MEM_WR);

-- =============================================================================
-- bin_pipeline.m : dispatcher, triangle path and merger by cycle
-- =============================================================================

const
  LANES       : 2;
  TILES       : 2;
  LIVE_LANES  : 2;
  BANKS       : 2;
  CREDITS     : 1;
  QUEUE_DEPTH : 4;
  MASK_BEATS  : 2;
  FIFO_DEPTH  : 4;
  SKID_DEPTH  : 2;
  CODES       : 16;

type
  lane_t   : 0..LANES-1;
  tile_t   : 0..TILES-1;
  bank_t   : 0..BANKS-1;
  number_t : 0..QUEUE_DEPTH-1;
  beat_t   : 0..MASK_BEATS-1;
  code_t   : 0..CODES-1;

  slot_t : enum { IDLE, SMP, CLOSE0, CLOSE1 };

  bank_state_t : enum { FREE, SPLAT, CLOSED, READY };

  bank_rec : record
    state   : bank_state_t;
    number  : number_t;
    samples : 0..1;
  end;

  tile_slot : record
    kind   : slot_t;
    number : number_t;
  end;

  -- One bus beat of a triangle; the tile takes the triangle with the second
  tri_beat : record
    valid  : boolean;
    second : boolean;
    tile   : tile_t;
    number : number_t;
  end;

  mask_beat : record
    valid  : boolean;
    number : number_t;
    index  : beat_t;
  end;

var
  -- Sample source
  source_open : array [lane_t] of boolean;

  -- Port skid buffer and dispatcher tables
  skid       : array [0..SKID_DEPTH-1] of array [lane_t] of slot_t;
  skid_count : 0..SKID_DEPTH;
  lane_tile  : array [lane_t] of tile_t;
  tile_open  : array [tile_t] of boolean;
  bank_count : array [tile_t] of 0..BANKS;
  lane_error : boolean;

  -- Bin-order queue; the head is the merger read pointer and tri_offset
  -- places the triangle read pointer behind it
  order       : array [0..QUEUE_DEPTH-1] of tile_t;
  order_count : 0..QUEUE_DEPTH;
  tri_offset  : 0..QUEUE_DEPTH;

  -- Triangle path
  tri_skid_count : 0..1;
  second_half    : tri_beat;
  tri_bus        : tri_beat;
  credit         : array [tile_t] of 0..CREDITS;

  -- Tile input and output flops
  slot_in    : array [tile_t] of tile_slot;
  tri_in     : array [tile_t] of tri_beat;
  request_in : array [tile_t] of boolean;
  credit_out : array [tile_t] of boolean;
  mask_out   : array [tile_t] of mask_beat;

  -- Tile state
  bank       : array [tile_t] of array [bank_t] of bank_rec;
  open_bank  : array [tile_t] of bank_t;
  splatting  : array [tile_t] of boolean;
  raster_ptr : array [tile_t] of bank_t;
  send_ptr   : array [tile_t] of bank_t;
  tri_queue  : array [tile_t] of array [0..CREDITS-1] of number_t;
  tri_count  : array [tile_t] of 0..CREDITS;
  requests   : array [tile_t] of 0..2;
  sent_beats : array [tile_t] of beat_t;

  -- Merger
  asked      : boolean;
  merge_beat : beat_t;
  fifo_count : 0..FIFO_DEPTH;
  returned   : array [tile_t] of boolean;

  -- Events of the last cycle, kept for the cover properties
  reopened     : boolean;
  close_and_tri : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function lane_slot(code : code_t; lane : lane_t) : slot_t;
var
  rest : 0..CODES-1;
begin
  rest := code;
  for l : lane_t do
    if l = lane then
      switch rest % 4
        case 0: return IDLE;
        case 1: return SMP;
        case 2: return CLOSE0;
        else    return CLOSE1;
      endswitch;
    endif;
    rest := rest / 4;
  endfor;
  return IDLE;
end;

function is_close(s : slot_t) : boolean;
begin
  return s = CLOSE0 | s = CLOSE1;
end;

function source_may_send(lane : lane_t; s : slot_t) : boolean;
begin
  if lane >= LIVE_LANES then
    return s = IDLE | s = SMP;
  elsif source_open[lane] then
    return s = IDLE | s = CLOSE1;
  else
    return s = IDLE | s = SMP | s = CLOSE0;
  endif;
end;

function tile_available(t : tile_t) : boolean;
begin
  return !tile_open[t] & bank_count[t] < BANKS;
end;

function needs_tile(l : lane_t) : boolean;
begin
  return l < LIVE_LANES & skid[0][l] != IDLE & isundefined(lane_tile[l]);
end;

-- Tile t belongs to the group of lane t mod L
function in_group(t : tile_t; l : lane_t) : boolean;
begin
  return t % LIVE_LANES = l;
end;

-- Lowest-numbered available tile of the lane's group, TILES if none
function group_pick(l : lane_t) : 0..TILES;
begin
  for t : tile_t do
    if in_group(t, l) & tile_available(t) then
      return t;
    endif;
  endfor;
  return TILES;
end;

function beat_fits() : boolean;
begin
  for l : lane_t do
    if needs_tile(l) & group_pick(l) = TILES then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_tri(var beat : tri_beat);
begin
  beat.valid := false;
  undefine beat.second;
  undefine beat.tile;
  undefine beat.number;
end;

procedure clear_mask(var beat : mask_beat);
begin
  beat.valid := false;
  undefine beat.number;
  undefine beat.index;
end;

procedure clear_bank(t : tile_t; b : bank_t);
begin
  bank[t][b].state := FREE;
  undefine bank[t][b].number;
  undefine bank[t][b].samples;
end;

-- Bin numbers are held relative to the merger's head
procedure retire_head();
begin
  for t : tile_t do
    for b : bank_t do
      if !isundefined(bank[t][b].number) then
        if bank[t][b].number = 0 then
          error "bin left while its bank still holds it";
        endif;
        bank[t][b].number := bank[t][b].number - 1;
      endif;
    endfor;
    for i : 0..CREDITS-1 do
      if i < tri_count[t] then
        if tri_queue[t][i] = 0 then
          error "bin left while a triangle of it is queued";
        endif;
        tri_queue[t][i] := tri_queue[t][i] - 1;
      endif;
    endfor;
    if !isundefined(slot_in[t].number) then
      slot_in[t].number := slot_in[t].number - 1;
    endif;
    if !isundefined(tri_in[t].number) then
      tri_in[t].number := tri_in[t].number - 1;
    endif;
    if mask_out[t].valid then
      mask_out[t].number := mask_out[t].number - 1;
    endif;
  endfor;
  if second_half.valid then
    second_half.number := second_half.number - 1;
  endif;
  if !isundefined(tri_bus.number) then
    tri_bus.number := tri_bus.number - 1;
  endif;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Every register is computed from the values before the edge. The choices are
-- the sample beat (code 0 is no beat), tri_valid and msk_ready.
ruleset code : code_t; tri_valid : boolean; msk_ready : boolean do
  rule "clock"
    (code != 0 -> skid_count < SKID_DEPTH
                  & forall l : lane_t do source_may_send(l, lane_slot(code, l)) endforall)
    & (tri_valid -> tri_skid_count = 0)
    & (msk_ready -> fifo_count > 0)
  ==>
  var
    old           : array [bank_t] of bank_rec;
    next_slot     : array [tile_t] of tile_slot;
    next_tri_in   : array [tile_t] of tri_beat;
    next_request  : array [tile_t] of boolean;
    next_credit   : array [tile_t] of boolean;
    next_mask     : array [tile_t] of mask_beat;
    next_returned : array [tile_t] of boolean;
    next_bus      : tri_beat;
    issue         : boolean;
    pop           : boolean;
    popped_tile   : tile_t;
    pick          : 0..TILES;
    t             : tile_t;
    b             : bank_t;
    drivers       : 0..TILES;
  begin
    reopened := false;
    close_and_tri := false;
    pop := false;
    undefine popped_tile;

    for u : tile_t do
      next_slot[u].kind := IDLE;
      undefine next_slot[u].number;
      clear_tri(next_tri_in[u]);
      next_request[u] := false;
      next_credit[u] := false;
      clear_mask(next_mask[u]);
      next_returned[u] := false;
    endfor;
    clear_tri(next_bus);

    -- Mask bus into the merger
    drivers := 0;
    for u : tile_t do
      if mask_out[u].valid then
        drivers := drivers + 1;
      endif;
    endfor;
    if drivers > 1 then
      error "two tiles drive the mask bus";
    endif;

    for u : tile_t do
      if mask_out[u].valid then
        if order_count = 0 | !asked | order[0] != u then
          error "mask beat from a tile that was not asked";
        endif;
        if mask_out[u].number != 0 then
          error "mask beat out of bin order";
        endif;
        if mask_out[u].index != merge_beat then
          error "mask beat out of beat order";
        endif;
        if fifo_count = FIFO_DEPTH then
          error "output FIFO overflow";
        endif;
        fifo_count := fifo_count + 1;
        if merge_beat = MASK_BEATS - 1 then
          if tri_offset = 0 then
            error "bin left before its triangle list ended";
          endif;
          merge_beat := 0;
          asked := false;
          pop := true;
          popped_tile := u;
          next_returned[u] := true;
        else
          merge_beat := merge_beat + 1;
        endif;
      endif;
    endfor;

    -- Output FIFO and sink
    if msk_ready then
      fifo_count := fifo_count - 1;
    endif;

    -- Merger request, one bin at a time and only with room for all its beats
    if !asked & order_count > 0 & !pop
       & fifo_count + MASK_BEATS <= FIFO_DEPTH then
      next_request[order[0]] := true;
      asked := true;
    endif;

    -- Tiles act on their state before the edge
    for u : tile_t do
      old := bank[u];

      -- mask beats, then the bank frees after the last one
      if requests[u] > 0 & old[send_ptr[u]].state = READY then
        b := send_ptr[u];
        next_mask[u].valid := true;
        next_mask[u].number := bank[u][b].number;
        next_mask[u].index := sent_beats[u];
        if sent_beats[u] = MASK_BEATS - 1 then
          sent_beats[u] := 0;
          requests[u] := requests[u] - 1;
          send_ptr[u] := (b + 1) % BANKS;
          bank[u][b].state := FREE;
          undefine bank[u][b].number;
        else
          sent_beats[u] := sent_beats[u] + 1;
        endif;
      endif;
      if request_in[u] then
        if requests[u] = 2 then
          error "third mask request at one tile";
        endif;
        requests[u] := requests[u] + 1;
      endif;

      -- raster takes the head of the queue once its bank is closed
      if tri_count[u] > 0 & old[raster_ptr[u]].state = CLOSED then
        b := raster_ptr[u];
        if tri_queue[u][0] != bank[u][b].number then
          error "triangle for another bin";
        endif;
        bank[u][b].state := READY;
        raster_ptr[u] := (b + 1) % BANKS;
        for i : 0..CREDITS-1 do
          if i + 1 < tri_count[u] then
            tri_queue[u][i] := tri_queue[u][i+1];
          else
            undefine tri_queue[u][i];
          endif;
        endfor;
        tri_count[u] := tri_count[u] - 1;
        next_credit[u] := true;
      endif;

      -- triangle input flop, second bus beat completes the triangle
      if tri_in[u].valid & tri_in[u].second then
        if tri_count[u] = CREDITS then
          error "triangle reaches a full queue";
        endif;
        tri_queue[u][tri_count[u]] := tri_in[u].number;
        tri_count[u] := tri_count[u] + 1;
        if is_close(slot_in[u].kind) then
          close_and_tri := true;
        endif;
      endif;

      -- slot input flop
      if slot_in[u].kind != IDLE then
        b := open_bank[u];
        if !splatting[u] then
          if old[b].state != FREE then
            error "slot opens a bin without a free bank";
          endif;
          bank[u][b].state := SPLAT;
          bank[u][b].samples := 0;
          splatting[u] := true;
        endif;
        if slot_in[u].kind = SMP then
          if bank[u][b].samples = 1 then
            error "more samples than the bin holds";
          endif;
          bank[u][b].samples := 1;
        endif;
        if is_close(slot_in[u].kind) then
          if bank[u][b].samples != (slot_in[u].kind = CLOSE0 ? 0 : 1) then
            error "bank holds samples of another bin";
          endif;
          bank[u][b].state := CLOSED;
          bank[u][b].number := slot_in[u].number;
          undefine bank[u][b].samples;
          splatting[u] := false;
          open_bank[u] := (b + 1) % BANKS;
        endif;
      endif;

      -- top takes the credit pulse
      if credit_out[u] then
        if credit[u] = CREDITS then
          error "credit returned beyond the queue";
        endif;
        credit[u] := credit[u] + 1;
      endif;
    endfor;

    -- Triangle bus, two beats a triangle
    if second_half.valid then
      next_bus := second_half;
      clear_tri(second_half);
      tri_skid_count := 0;
    elsif tri_skid_count = 1 & tri_offset < order_count then
      t := order[tri_offset];
      if credit[t] > 0 then
        next_bus.valid := true;
        next_bus.second := false;
        next_bus.tile := t;
        undefine next_bus.number;
        second_half.valid := true;
        second_half.second := true;
        second_half.tile := t;
        second_half.number := tri_offset;
        credit[t] := credit[t] - 1;
        tri_offset := tri_offset + 1;
      endif;
    endif;
    if tri_bus.valid then
      next_tri_in[tri_bus.tile] := tri_bus;
    endif;
    if tri_valid then
      tri_skid_count := 1;
    endif;

    -- Dispatcher: the head beat issues whole or waits
    issue := skid_count > 0 & beat_fits();
    if issue then
      for l : lane_t do
        if needs_tile(l) then
          pick := group_pick(l);
          if pick = TILES then
            error "opening lane has no tile of its group";
          endif;
          lane_tile[l] := pick;
          tile_open[pick] := true;
          bank_count[pick] := bank_count[pick] + 1;
          if returned[pick] then
            reopened := true;
          endif;
        endif;
      endfor;
      for l : lane_t do
        if skid[0][l] != IDLE then
          if l >= LIVE_LANES then
            lane_error := true;
          else
            t := lane_tile[l];
            next_slot[t].kind := skid[0][l];
            if is_close(skid[0][l]) then
              if order_count = QUEUE_DEPTH then
                error "bin-order queue overflow";
              endif;
              order[order_count] := t;
              next_slot[t].number := order_count;
              order_count := order_count + 1;
              tile_open[t] := false;
              undefine lane_tile[l];
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- Bank returns land after the openings of this cycle were decided
    for u : tile_t do
      if returned[u] then
        if bank_count[u] = 0 then
          error "bank returned that the dispatcher did not count";
        endif;
        bank_count[u] := bank_count[u] - 1;
      endif;
    endfor;

    -- Skid buffer
    if issue then
      for i : 0..SKID_DEPTH-1 do
        if i + 1 < skid_count then
          skid[i] := skid[i+1];
        else
          undefine skid[i];
        endif;
      endfor;
      skid_count := skid_count - 1;
    endif;
    if code != 0 then
      for l : lane_t do
        skid[skid_count][l] := lane_slot(code, l);
        if l < LIVE_LANES then
          if lane_slot(code, l) = SMP then
            source_open[l] := true;
          elsif is_close(lane_slot(code, l)) then
            source_open[l] := false;
          endif;
        endif;
      endfor;
      skid_count := skid_count + 1;
    endif;

    -- Registers take their next values
    tri_bus := next_bus;
    for u : tile_t do
      slot_in[u] := next_slot[u];
      tri_in[u] := next_tri_in[u];
      request_in[u] := next_request[u];
      credit_out[u] := next_credit[u];
      mask_out[u] := next_mask[u];
      returned[u] := next_returned[u];
    endfor;

    -- Numbers given this cycle were relative to the old head
    if pop then
      for i : 0..QUEUE_DEPTH-1 do
        if i + 1 < order_count then
          order[i] := order[i+1];
        else
          undefine order[i];
        endif;
      endfor;
      order_count := order_count - 1;
      tri_offset := tri_offset - 1;
      retire_head();
    endif;
  end;
endruleset;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for l : lane_t do
    source_open[l] := false;
    undefine lane_tile[l];
  endfor;
  undefine skid;
  skid_count := 0;
  lane_error := false;

  undefine order;
  order_count := 0;
  tri_offset := 0;

  tri_skid_count := 0;
  clear_tri(second_half);
  clear_tri(tri_bus);

  for t : tile_t do
    tile_open[t] := false;
    bank_count[t] := 0;
    credit[t] := CREDITS;
    slot_in[t].kind := IDLE;
    undefine slot_in[t].number;
    clear_tri(tri_in[t]);
    request_in[t] := false;
    credit_out[t] := false;
    clear_mask(mask_out[t]);
    for b : bank_t do
      clear_bank(t, b);
    endfor;
    open_bank[t] := 0;
    splatting[t] := false;
    raster_ptr[t] := 0;
    send_ptr[t] := 0;
    undefine tri_queue[t];
    tri_count[t] := 0;
    requests[t] := 0;
    sent_beats[t] := 0;
    returned[t] := false;
  endfor;

  asked := false;
  merge_beat := 0;
  fifo_count := 0;
  reopened := false;
  close_and_tri := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- With at most L lanes, every lane that opens in the head beat owns a tile
-- without an open bin. The group is restated here from the dealing rule.
invariant "opening lane finds a tile of its group"
  skid_count = 0
  | forall l : lane_t do
      needs_tile(l) -> exists t : tile_t do t % LIVE_LANES = l & !tile_open[t] endexists
    endforall;

invariant "lane uses only its own tiles"
  forall l : lane_t do
    !isundefined(lane_tile[l]) -> lane_tile[l] % LIVE_LANES = l
  endforall;

invariant "one open bin a tile"
  forall t : tile_t do
    tile_open[t] =
      exists l : lane_t do !isundefined(lane_tile[l]) & lane_tile[l] = t endexists
  endforall
  & forall l1 : lane_t do forall l2 : lane_t do
      (l1 != l2 & !isundefined(lane_tile[l1]) & !isundefined(lane_tile[l2]))
      -> lane_tile[l1] != lane_tile[l2]
    endforall endforall;

invariant "bank count covers the tile"
  forall t : tile_t do
    bank_count[t] >=
      (bank[t][0].state != FREE ? 1 : 0) + (bank[t][1].state != FREE ? 1 : 0)
      + (slot_in[t].kind != IDLE & !splatting[t] ? 1 : 0)
  endforall;

invariant "credits are conserved"
  forall t : tile_t do
    credit[t]
    + (second_half.valid & second_half.tile = t ? 1 : 0)
    + (tri_bus.valid & tri_bus.second & tri_bus.tile = t ? 1 : 0)
    + (tri_in[t].valid & tri_in[t].second ? 1 : 0)
    + tri_count[t]
    + (credit_out[t] ? 1 : 0)
    = CREDITS
  endforall;

cover "bank returned and reopened in one cycle" reopened;

cover "closing slot and triangle at one tile in one cycle" close_and_tri;

-- The head beat waits for one lane's group in the next cycle
cover "lane waits while another group has a tile"
  skid_count > 0
  & exists l : lane_t do
      needs_tile(l) & group_pick(l) = TILES
      & exists t : tile_t do !in_group(t, l) & tile_available(t) endexists
    endexists;

cover "opening beat held for one lane"
  skid_count > 0
  & exists l : lane_t do needs_tile(l) & group_pick(l) = TILES endexists
  & exists l : lane_t do needs_tile(l) & group_pick(l) != TILES endexists;

cover "lane holds a later tile of its group"
  exists l : lane_t do !isundefined(lane_tile[l]) & lane_tile[l] != l endexists;

-- No liveness property: the liveness pass does not finish at this size. Every
-- buffer here fills and no unit counts on its own, so a hang ends in a state
-- that every input leaves unchanged, which the deadlock check reports.

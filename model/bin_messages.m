-- =============================================================================
-- bin_messages.m : bin protocol messages between top and tiles
-- =============================================================================

const
  LANES       : 2;
  TILES       : 2;
  LIVE_LANES  : 2;
  BANKS       : 2;
  CREDITS     : 1;
  QUEUE_DEPTH : 4;
  MASK_BEATS  : 2;
  SKID_DEPTH  : 1;
  CODES       : 16;

type
  lane_t   : 0..LANES-1;
  tile_t   : 0..TILES-1;
  bank_t   : 0..BANKS-1;
  number_t : 0..QUEUE_DEPTH-1;
  beat_t   : 0..MASK_BEATS-1;

  -- Closing slots carry the bin's sample total as a check value
  slot_t : enum { IDLE, SMP, CLOSE0, CLOSE1 };

  -- A triangle with last set, or the marker of a bin with no triangle
  tri_t : enum { TRILAST, MARK0 };

  beat_code_t : 0..CODES-1;

  bank_state_t : enum { FREE, SPLAT, CLOSED, READY };

  bank_rec : record
    state   : bank_state_t;
    number  : number_t;
    samples : 0..1;
  end;

  tri_entry : record
    kind   : tri_t;
    number : number_t;
  end;

  mask_msg : record
    full   : boolean;
    tile   : tile_t;
    number : number_t;
    index  : beat_t;
  end;

var
  -- Sample source
  source_open : array [lane_t] of boolean;

  -- Port skid buffer
  skid       : array [0..SKID_DEPTH-1] of array [lane_t] of slot_t;
  skid_count : 0..SKID_DEPTH;

  -- Dispatcher tables
  lane_tile  : array [lane_t] of tile_t;
  tile_open  : array [tile_t] of boolean;
  bank_count : array [tile_t] of 0..BANKS;
  lane_error : boolean;
  stray_sent : boolean;

  -- Bin-order queue, head is the merger read pointer
  order       : array [0..QUEUE_DEPTH-1] of tile_t;
  order_count : 0..QUEUE_DEPTH;
  tri_offset  : 0..QUEUE_DEPTH;

  -- Slot channel to each tile
  slot_wire   : array [tile_t] of slot_t;
  slot_number : array [tile_t] of number_t;

  -- Triangle path
  tri_skid       : array [0..SKID_DEPTH-1] of tri_t;
  tri_skid_count : 0..SKID_DEPTH;
  credit         : array [tile_t] of 0..CREDITS;
  credit_return  : array [tile_t] of 0..CREDITS;

  -- Tiles
  bank       : array [tile_t] of array [bank_t] of bank_rec;
  open_bank  : array [tile_t] of bank_t;
  splatting : array [tile_t] of boolean;
  raster_ptr : array [tile_t] of bank_t;
  send_ptr   : array [tile_t] of bank_t;
  tri_queue  : array [tile_t] of array [0..CREDITS-1] of tri_entry;
  tri_count  : array [tile_t] of 0..CREDITS;
  requests   : array [tile_t] of 0..2;
  sent_beats : array [tile_t] of beat_t;

  -- Mask bus, merger and bank return
  mask_bus      : mask_msg;
  merge_asked   : 0..2;
  merge_beat    : beat_t;
  bank_returned : array [tile_t] of 0..BANKS;

-- =============================================================================
-- Helpers
-- =============================================================================

function lane_slot(code : beat_code_t; lane : lane_t) : slot_t;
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

function is_idle(s : slot_t) : boolean;
begin
  return s = IDLE;
end;

function is_close(s : slot_t) : boolean;
begin
  return s = CLOSE0 | s = CLOSE1;
end;

function slot_total(s : slot_t) : 0..1;
begin
  if s = CLOSE0 then return 0; else return 1; endif;
end;

-- Bin numbers are held relative to the merger's head, so the state does not
-- depend on how many bins have left.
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
        if tri_queue[t][i].number = 0 then
          error "bin left while a triangle of it is queued";
        endif;
        tri_queue[t][i].number := tri_queue[t][i].number - 1;
      endif;
    endfor;
    if !isundefined(slot_number[t]) then
      slot_number[t] := slot_number[t] - 1;
    endif;
  endfor;
end;

-- A lane's slot is legal for the source given the lane's open bin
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

procedure clear_bank(t : tile_t; b : bank_t);
begin
  bank[t][b].state := FREE;
  undefine bank[t][b].number;
  undefine bank[t][b].samples;
end;

-- =============================================================================
-- Sample source and port
-- =============================================================================

ruleset code : beat_code_t do
  rule "source sends a beat"
    skid_count < SKID_DEPTH
    & code != 0
    & forall l : lane_t do source_may_send(l, lane_slot(code, l)) endforall
  ==>
  begin
    for l : lane_t do
      skid[skid_count][l] := lane_slot(code, l);
      if l < LIVE_LANES then
        if lane_slot(code, l) = SMP then
          source_open[l] := true;
        elsif is_close(lane_slot(code, l)) then
          source_open[l] := false;
        endif;
      endif;
      if l >= LIVE_LANES & !is_idle(lane_slot(code, l)) then
        stray_sent := true;
      endif;
    endfor;
    skid_count := skid_count + 1;
  end;
endruleset;

-- =============================================================================
-- Dispatcher
-- =============================================================================

-- A lane that needs a tile has a non-idle slot and no open bin
function needs_tile(l : lane_t) : boolean;
begin
  return l < LIVE_LANES & !is_idle(skid[0][l]) & isundefined(lane_tile[l]);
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

-- The beat issues whole or waits, and only into empty slot wires
function beat_fits() : boolean;
var
  pick : 0..TILES;
begin
  for l : lane_t do
    if needs_tile(l) then
      pick := group_pick(l);
      if pick = TILES then
        return false;
      endif;
      if !is_idle(slot_wire[pick]) then
        return false;
      endif;
    elsif l < LIVE_LANES & !is_idle(skid[0][l]) then
      if !is_idle(slot_wire[lane_tile[l]]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Each opening lane takes the lowest available tile of its own group, from
-- the tables as they stand before the beat.
rule "dispatcher issues the head beat"
  skid_count > 0 & beat_fits()
==>
var
  pick : 0..TILES;
begin
  for l : lane_t do
    if needs_tile(l) then
      pick := group_pick(l);
      if pick = TILES then
        error "opening lane has no tile of its group";
      endif;
      lane_tile[l] := pick;
      tile_open[pick] := true;
      bank_count[pick] := bank_count[pick] + 1;
    endif;
  endfor;

  for l : lane_t do
    if !is_idle(skid[0][l]) then
      if l >= LIVE_LANES then
        lane_error := true;
      else
        slot_wire[lane_tile[l]] := skid[0][l];
        if is_close(skid[0][l]) then
          if order_count = QUEUE_DEPTH then
            error "bin-order queue overflow";
          endif;
          order[order_count] := lane_tile[l];
          slot_number[lane_tile[l]] := order_count;
          order_count := order_count + 1;
          tile_open[lane_tile[l]] := false;
          undefine lane_tile[l];
        endif;
      endif;
    endif;
  endfor;

  for i : 0..SKID_DEPTH-1 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    else
      undefine skid[i];
    endif;
  endfor;
  skid_count := skid_count - 1;
end;

-- =============================================================================
-- Tile: slots
-- =============================================================================

ruleset t : tile_t do
  rule "tile takes a slot"
    !is_idle(slot_wire[t])
  ==>
  var
    s : slot_t;
    b : bank_t;
  begin
    s := slot_wire[t];
    b := open_bank[t];

    if !splatting[t] then
      if bank[t][b].state != FREE then
        error "slot opens a bin without a free bank";
      endif;
      bank[t][b].state := SPLAT;
      bank[t][b].samples := 0;
      splatting[t] := true;
    endif;

    if s = SMP then
      if bank[t][b].samples = 1 then
        error "more samples than the bin holds";
      endif;
      bank[t][b].samples := bank[t][b].samples + 1;
    endif;

    if is_close(s) then
      if bank[t][b].samples != slot_total(s) then
        error "bank holds samples of another bin";
      endif;
      bank[t][b].state := CLOSED;
      undefine bank[t][b].samples;
      bank[t][b].number := slot_number[t];
      splatting[t] := false;
      open_bank[t] := (b + 1) % BANKS;
      undefine slot_number[t];
    endif;

    slot_wire[t] := IDLE;
  end;
endruleset;

-- =============================================================================
-- Triangle source and path
-- =============================================================================

ruleset k : tri_t do
  rule "source sends a triangle beat"
    tri_skid_count < SKID_DEPTH
  ==>
  begin
    tri_skid[tri_skid_count] := k;
    tri_skid_count := tri_skid_count + 1;
  end;
endruleset;

-- A beat goes only to a numbered bin whose tile has a credit
rule "triangle path sends the head beat"
  tri_skid_count > 0
  & tri_offset < order_count
  & credit[order[tri_offset]] > 0
==>
var
  t : tile_t;
begin
  t := order[tri_offset];
  credit[t] := credit[t] - 1;

  if tri_count[t] = CREDITS then
    error "triangle beat reaches a full queue";
  endif;
  tri_queue[t][tri_count[t]].kind := tri_skid[0];
  tri_queue[t][tri_count[t]].number := tri_offset;
  tri_count[t] := tri_count[t] + 1;

  tri_offset := tri_offset + 1;

  for i : 0..SKID_DEPTH-1 do
    if i + 1 < tri_skid_count then
      tri_skid[i] := tri_skid[i+1];
    else
      undefine tri_skid[i];
    endif;
  endfor;
  tri_skid_count := tri_skid_count - 1;
end;

ruleset t : tile_t do
  rule "top takes a triangle credit"
    credit_return[t] > 0
  ==>
  begin
    if credit[t] = CREDITS then
      error "credit returned beyond the queue";
    endif;
    credit[t] := credit[t] + 1;
    credit_return[t] := credit_return[t] - 1;
  end;
endruleset;

-- =============================================================================
-- Tile: triangles
-- =============================================================================

-- Only a bank whose closing slot is written is rasterized; an early triangle
-- waits at the head of the queue.
ruleset t : tile_t do
  rule "tile rasterizes a triangle beat"
    tri_count[t] > 0
    & bank[t][raster_ptr[t]].state = CLOSED
  ==>
  var
    b     : bank_t;
    entry : tri_entry;
  begin
    b := raster_ptr[t];
    entry := tri_queue[t][0];
    if entry.number != bank[t][b].number then
      error "triangle for another bin";
    endif;

    bank[t][b].state := READY;
    raster_ptr[t] := (b + 1) % BANKS;

    for i : 0..CREDITS-1 do
      if i + 1 < tri_count[t] then
        tri_queue[t][i] := tri_queue[t][i+1];
      else
        undefine tri_queue[t][i];
      endif;
    endfor;
    tri_count[t] := tri_count[t] - 1;
    credit_return[t] := credit_return[t] + 1;
  end;
endruleset;

-- =============================================================================
-- Merger and tile mask beats
-- =============================================================================

-- A second request goes out only to the tile that already holds the first, so
-- two tiles never drive the mask bus together.
rule "merger requests a bin"
  merge_asked < order_count
  & merge_asked < 2
  & (merge_asked = 0 | order[merge_asked] = order[0])
==>
var
  t : tile_t;
begin
  t := order[merge_asked];
  if requests[t] = 2 then
    error "third mask request at one tile";
  endif;
  requests[t] := requests[t] + 1;
  merge_asked := merge_asked + 1;
end;

ruleset t : tile_t do
  rule "tile sends a mask beat"
    requests[t] > 0
    & bank[t][send_ptr[t]].state = READY
    & !mask_bus.full
  ==>
  var
    b : bank_t;
  begin
    b := send_ptr[t];
    mask_bus.full := true;
    mask_bus.tile := t;
    mask_bus.number := bank[t][b].number;
    mask_bus.index := sent_beats[t];

    if sent_beats[t] = MASK_BEATS - 1 then
      clear_bank(t, b);
      send_ptr[t] := (b + 1) % BANKS;
      requests[t] := requests[t] - 1;
      sent_beats[t] := 0;
    else
      sent_beats[t] := sent_beats[t] + 1;
    endif;
  end;
endruleset;

rule "merger takes a mask beat"
  mask_bus.full
==>
var
  t : tile_t;
begin
  t := mask_bus.tile;
  if order_count = 0 | merge_asked = 0 | t != order[0] then
    error "mask beat from a tile that was not asked";
  endif;
  if mask_bus.number != 0 then
    error "mask beat out of bin order";
  endif;
  if mask_bus.index != merge_beat then
    error "mask beat out of beat order";
  endif;

  if merge_beat = MASK_BEATS - 1 then
    if tri_offset = 0 then
      error "bin left before its triangle list ended";
    endif;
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
    merge_asked := merge_asked - 1;
    merge_beat := 0;
    bank_returned[t] := bank_returned[t] + 1;
  else
    merge_beat := merge_beat + 1;
  endif;

  mask_bus.full := false;
  undefine mask_bus.tile;
  undefine mask_bus.number;
  undefine mask_bus.index;
end;

-- =============================================================================
-- Bank return
-- =============================================================================

ruleset t : tile_t do
  rule "dispatcher takes a bank return"
    bank_returned[t] > 0
  ==>
  begin
    if bank_count[t] = 0 then
      error "bank returned that the dispatcher did not count";
    endif;
    bank_count[t] := bank_count[t] - 1;
    bank_returned[t] := bank_returned[t] - 1;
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
  stray_sent := false;

  undefine order;
  order_count := 0;
  tri_offset := 0;

  undefine tri_skid;
  tri_skid_count := 0;

  for t : tile_t do
    tile_open[t] := false;
    bank_count[t] := 0;
    slot_wire[t] := IDLE;
    undefine slot_number[t];
    credit[t] := CREDITS;
    credit_return[t] := 0;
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
    bank_returned[t] := 0;
  endfor;

  mask_bus.full := false;
  undefine mask_bus.tile;
  undefine mask_bus.number;
  undefine mask_bus.index;
  merge_asked := 0;
  merge_beat := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- Ownership: the dispatcher's count covers every bank a tile holds
invariant "bank count covers the tile"
  forall t : tile_t do
    bank_count[t] >=
      (bank[t][0].state != FREE ? 1 : 0) + (bank[t][1].state != FREE ? 1 : 0)
  endforall;

invariant "one open bin a tile"
  forall t : tile_t do
    (tile_open[t] ->
       exists l : lane_t do !isundefined(lane_tile[l]) & lane_tile[l] = t endexists)
    & forall l1 : lane_t do forall l2 : lane_t do
        (l1 != l2 & !isundefined(lane_tile[l1]) & !isundefined(lane_tile[l2]))
        -> lane_tile[l1] != lane_tile[l2]
      endforall endforall
  endforall;

-- The group is restated here from the dealing rule
invariant "lane uses only its own tiles"
  forall l : lane_t do
    !isundefined(lane_tile[l]) -> lane_tile[l] % LIVE_LANES = l
  endforall;

invariant "credits match the queue"
  forall t : tile_t do
    credit[t] + credit_return[t] + tri_count[t] = CREDITS
  endforall;

-- A slot on a lane at or above L that has left the skid buffer set the error
invariant "stray lane raises the error"
  lane_error
  | !stray_sent
  | exists i : 0..SKID_DEPTH-1 do
      i < skid_count
      & exists l : lane_t do l >= LIVE_LANES & !is_idle(skid[i][l]) endexists
    endexists;

-- The closing slot is still on its way when the bin's triangle arrives
cover "triangle waits for its closing slot"
  exists t : tile_t do
    tri_count[t] > 0 & is_close(slot_wire[t]) & tri_queue[t][0].number = slot_number[t]
  endexists;

cover "two mask requests open at one tile"
  exists t : tile_t do requests[t] = 2 endexists;

liveness "bins drain"
  skid_count = 0
  & order_count = 0
  & tri_skid_count = 0
  & forall l : lane_t do isundefined(lane_tile[l]) endforall
  & forall t : tile_t do bank_count[t] = 0 & credit[t] = CREDITS endforall
  & (LANES > LIVE_LANES -> lane_error);

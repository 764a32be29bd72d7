const
  PROGRAM_LENGTH: 5;
  WEIGHT_QUEUE_DEPTH: 2;
  UNCLAIMED_LIMIT: 3;
  COMMAND_QUEUE_DEPTH: 2;
  FIFO_HALVES: 8;
  FP8_LINES: 2;
  BF16_LINES: 4;
  ROWS: 2;
  CHANNEL_DEPTH: 3;
  MAX_TILE: 5;

  -- rule switches, 1 for the specification's rule and 0 for the earlier one
  CLAIM_AT_DECODE: 1;
  HOLD_WHILE_TILE_WAITS: 1;
  CAP_UNCLAIMED: 1;

type
  tile_id: 0..MAX_TILE;
  line_count: 0..BF16_LINES;
  line_index: 0..BF16_LINES - 1;
  half_index: 0..2 * BF16_LINES - 1;
  fifo_slot: 0..FIFO_HALVES - 1;
  fifo_count: 0..FIFO_HALVES;
  sequence: 0..PROGRAM_LENGTH;
  row_index: 0..ROWS - 1;
  channel_slot: 0..CHANNEL_DEPTH - 1;
  channel_count: 0..CHANNEL_DEPTH;

  opcode: enum { WEIGHT_LOAD, MATMUL };

  instruction: record
    op: opcode;
    bf16: boolean;
    swap: boolean;
    expected: tile_id;
    number: sequence;
  end;

  half_line: record
    tile: tile_id;
    half: half_index;
  end;

  command: record
    swap: boolean;
    tile: tile_id;
    expected: tile_id;
    number: sequence;
  end;

  message_kind: enum { BEAT, VECTOR };

  message: record
    kind: message_kind;
    tile: tile_id;
    line: line_index;
    last: boolean;
    swap: boolean;
    expected: tile_id;
    number: sequence;
  end;

  shadow_status: enum { EMPTY, LOADING, LOADED };

var
  -- program and its reference outcome
  issued: sequence;
  program_ended: boolean;
  reference_unclaimed: 0..MAX_TILE;
  reference_loads: tile_id;
  reference_claims: tile_id;
  reference_current: tile_id;
  reference_matmuls: sequence;
  reference_errors: sequence;

  -- instruction port
  offered: boolean;
  pending: instruction;

  -- decode
  unclaimed: 0..MAX_TILE;
  next_tile: tile_id;
  next_claim: tile_id;
  error_count: sequence;
  decoded_matmuls: sequence;
  tile_bf16: array [tile_id] of boolean;

  -- weight queue and command issue
  weight_queue: array [0..WEIGHT_QUEUE_DEPTH - 1] of tile_id;
  weight_count: 0..WEIGHT_QUEUE_DEPTH;
  command_queue: array [0..COMMAND_QUEUE_DEPTH - 1] of command;
  command_count: 0..COMMAND_QUEUE_DEPTH;

  -- DMA and FIFO
  dma_tile: tile_id;
  dma_half: half_index;
  fifo: array [fifo_slot] of half_line;
  write_slot: fifo_slot;
  read_slot: fifo_slot;
  held: fifo_count;

  -- sequencer
  loading: boolean;
  load_tile: tile_id;
  load_line: line_index;
  shadow: shadow_status;
  shadow_owner: tile_id;
  loaded_through: tile_id;
  guard_pending: boolean;
  swap_left_row0: boolean;
  swapped_through: tile_id;

  -- array rows, each fed by an ordered channel from the row above
  channel: array [row_index] of array [channel_slot] of message;
  channel_used: array [row_index] of channel_count;
  shadow_tile: array [row_index] of tile_id;
  shadow_lines: array [row_index] of line_count;
  active_tile: array [row_index] of tile_id;
  matmuls_done: sequence;

function tile_lines(tile: tile_id): line_count;
begin
  if tile_bf16[tile] then
    return BF16_LINES;
  else
    return FP8_LINES;
  endif;
end;

function shadow_complete(row: row_index): boolean;
begin
  return shadow_tile[row] != 0 & shadow_lines[row] = tile_lines(shadow_tile[row]);
end;

procedure channel_push(row: row_index; item: message);
begin
  assert channel_used[row] < CHANNEL_DEPTH "channel overflow";
  channel[row][channel_used[row]] := item;
  channel_used[row] := channel_used[row] + 1;
end;

procedure channel_pop(row: row_index);
begin
  for slot: channel_slot do
    if slot + 1 < channel_used[row] then
      channel[row][slot] := channel[row][slot + 1];
    endif;
  endfor;
  channel_used[row] := channel_used[row] - 1;
  undefine channel[row][channel_used[row]];
end;

procedure command_pop();
begin
  for slot: 0..COMMAND_QUEUE_DEPTH - 2 do
    if slot + 1 < command_count then
      command_queue[slot] := command_queue[slot + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine command_queue[command_count];
end;

procedure weight_pop();
begin
  for slot: 0..WEIGHT_QUEUE_DEPTH - 2 do
    if slot + 1 < weight_count then
      weight_queue[slot] := weight_queue[slot + 1];
    endif;
  endfor;
  weight_count := weight_count - 1;
  undefine weight_queue[weight_count];
end;

procedure drop_instruction();
begin
  error_count := error_count + 1;
  offered := false;
  undefine pending;
end;

startstate
begin
  issued := 0;
  program_ended := false;
  reference_unclaimed := 0;
  reference_loads := 0;
  reference_claims := 0;
  reference_current := 0;
  reference_matmuls := 0;
  reference_errors := 0;
  offered := false;
  undefine pending;
  unclaimed := 0;
  next_tile := 1;
  next_claim := 1;
  error_count := 0;
  decoded_matmuls := 0;
  undefine tile_bf16;
  tile_bf16[0] := false;
  undefine weight_queue;
  weight_count := 0;
  undefine command_queue;
  command_count := 0;
  dma_tile := 1;
  dma_half := 0;
  undefine fifo;
  write_slot := 0;
  read_slot := 0;
  held := 0;
  loading := false;
  undefine load_tile;
  undefine load_line;
  shadow := EMPTY;
  undefine shadow_owner;
  loaded_through := 0;
  guard_pending := false;
  swap_left_row0 := false;
  swapped_through := 0;
  undefine channel;
  for row: row_index do
    channel_used[row] := 0;
    shadow_tile[row] := 0;
    shadow_lines[row] := FP8_LINES;
    active_tile[row] := 0;
  endfor;
  matmuls_done := 0;
end;

-- program source
ruleset op: opcode; bf16: boolean; swap: boolean do
  rule "offer instruction"
    !program_ended & !offered & issued < PROGRAM_LENGTH
    & (op = WEIGHT_LOAD -> !swap) & (op = MATMUL -> !bf16)
  ==>
  begin
    pending.op := op;
    pending.bf16 := bf16;
    pending.swap := swap;
    pending.number := issued;
    if op = WEIGHT_LOAD then
      if reference_unclaimed >= UNCLAIMED_LIMIT then
        reference_errors := reference_errors + 1;
        undefine pending.expected;
      else
        reference_loads := reference_loads + 1;
        reference_unclaimed := reference_unclaimed + 1;
        pending.expected := reference_loads;
      endif;
    elsif swap & reference_unclaimed = 0 then
      reference_errors := reference_errors + 1;
      undefine pending.expected;
    else
      if swap then
        reference_claims := reference_claims + 1;
        reference_unclaimed := reference_unclaimed - 1;
        reference_current := reference_claims;
      endif;
      reference_matmuls := reference_matmuls + 1;
      pending.expected := reference_current;
    endif;
    issued := issued + 1;
    offered := true;
  end;
endruleset;

rule "end program"
  !program_ended & !offered
==>
begin
  program_ended := true;
end;

-- decode
rule "decode weight load"
  offered & pending.op = WEIGHT_LOAD
  & (weight_count < WEIGHT_QUEUE_DEPTH
     | (CAP_UNCLAIMED = 1 & unclaimed >= UNCLAIMED_LIMIT))
==>
begin
  if CAP_UNCLAIMED = 1 & unclaimed >= UNCLAIMED_LIMIT then
    drop_instruction();
  else
    assert next_tile < MAX_TILE "tile numbers exhausted";
    tile_bf16[next_tile] := pending.bf16;
    weight_queue[weight_count] := next_tile;
    weight_count := weight_count + 1;
    next_tile := next_tile + 1;
    unclaimed := unclaimed + 1;
    offered := false;
    undefine pending;
  endif;
end;

rule "decode matmul"
  offered & pending.op = MATMUL & command_count < COMMAND_QUEUE_DEPTH
==>
var
  issue: command;
begin
  issue.swap := pending.swap;
  issue.number := pending.number;
  undefine issue.expected;
  undefine issue.tile;
  if pending.swap then
    if CLAIM_AT_DECODE = 1 then
      if unclaimed = 0 then
        drop_instruction();
        return;
      endif;
      issue.tile := next_claim;
      next_claim := next_claim + 1;
      unclaimed := unclaimed - 1;
    else
      -- earlier rule: a swap is legal only while a loaded tile waits
      if shadow != LOADED | shadow_owner < next_claim then
        drop_instruction();
        return;
      endif;
      issue.tile := shadow_owner;
      next_claim := shadow_owner + 1;
      unclaimed := unclaimed - 1;
    endif;
  endif;
  if isundefined(pending.expected) then
    error "decode keeps a matmul that the specification drops";
  endif;
  issue.expected := pending.expected;
  command_queue[command_count] := issue;
  command_count := command_count + 1;
  decoded_matmuls := decoded_matmuls + 1;
  offered := false;
  undefine pending;
end;

-- DMA writes the tiles of decoded loads in order
rule "dma half line"
  dma_tile < next_tile & held < FIFO_HALVES
==>
begin
  fifo[write_slot].tile := dma_tile;
  fifo[write_slot].half := dma_half;
  write_slot := (write_slot + 1) % FIFO_HALVES;
  held := held + 1;
  if dma_half + 1 = 2 * tile_lines(dma_tile) then
    dma_tile := dma_tile + 1;
    dma_half := 0;
  else
    dma_half := dma_half + 1;
  endif;
end;

-- sequencer
rule "start weight load"
  !loading & weight_count > 0
  & held >= 2 * tile_lines(weight_queue[0])
  & (HOLD_WHILE_TILE_WAITS = 1 -> shadow = EMPTY)
  & !guard_pending
==>
begin
  loading := true;
  load_tile := weight_queue[0];
  load_line := 0;
  shadow := LOADING;
  shadow_owner := weight_queue[0];
  weight_pop();
end;

rule "weight load beat"
  loading & channel_used[0] < CHANNEL_DEPTH
==>
var
  beat: message;
  next_slot: fifo_slot;
begin
  next_slot := (read_slot + 1) % FIFO_HALVES;
  if fifo[read_slot].tile != load_tile | fifo[read_slot].half != 2 * load_line
     | fifo[next_slot].tile != load_tile | fifo[next_slot].half != 2 * load_line + 1 then
    error "FIFO line read differs from the line written";
  endif;
  undefine fifo[read_slot];
  undefine fifo[next_slot];
  read_slot := (read_slot + 2) % FIFO_HALVES;
  held := held - 2;

  beat.kind := BEAT;
  beat.tile := load_tile;
  beat.line := load_line;
  beat.last := load_line + 1 = tile_lines(load_tile);
  undefine beat.swap;
  undefine beat.expected;
  undefine beat.number;
  channel_push(0, beat);

  if beat.last then
    loading := false;
    loaded_through := load_tile;
    shadow := LOADED;
    undefine load_tile;
    undefine load_line;
  else
    load_line := load_line + 1;
  endif;
end;

rule "issue matmul"
  command_count > 0 & channel_used[0] < CHANNEL_DEPTH
  & (!command_queue[0].swap | loaded_through >= command_queue[0].tile)
==>
var
  vector: message;
begin
  vector.kind := VECTOR;
  vector.swap := command_queue[0].swap;
  undefine vector.tile;
  if vector.swap then
    vector.tile := command_queue[0].tile;
  endif;
  vector.expected := command_queue[0].expected;
  vector.number := command_queue[0].number;
  undefine vector.line;
  undefine vector.last;
  if vector.swap then
    guard_pending := true;
  endif;
  channel_push(0, vector);
  command_pop();
end;

rule "swap leaves row 0"
  swap_left_row0
==>
begin
  swap_left_row0 := false;
  guard_pending := false;
  if shadow = LOADED then
    shadow := EMPTY;
    undefine shadow_owner;
  endif;
end;

-- array rows
ruleset row: row_index do
  rule "row takes message"
    channel_used[row] > 0
    & (row + 1 < ROWS -> channel_used[row + 1] < CHANNEL_DEPTH)
  ==>
  var
    item: message;
  begin
    item := channel[row][0];
    channel_pop(row);

    if item.kind = BEAT then
      if item.tile != shadow_tile[row] then
        if shadow_complete(row) & active_tile[row] != shadow_tile[row] then
          error "weight load overwrites shadow weights before their swap";
        endif;
        if item.tile < shadow_tile[row] | item.line != 0 then
          error "weight tiles reach a row out of DMA order";
        endif;
        shadow_tile[row] := item.tile;
        shadow_lines[row] := 0;
      endif;
      if item.line != shadow_lines[row] then
        error "weight lines reach a row out of order";
      endif;
      shadow_lines[row] := shadow_lines[row] + 1;
    else
      if item.swap then
        if shadow_tile[row] != item.tile | !shadow_complete(row) then
          error "swap reaches a row before the last line of its tile";
        endif;
        if item.tile <= active_tile[row] then
          error "swaps reach a row out of program order";
        endif;
        active_tile[row] := item.tile;
      endif;
      if active_tile[row] != item.expected then
        error "row uses weights other than the tile its swap claimed";
      endif;
      if row = ROWS - 1 then
        if item.number < matmuls_done then
          error "matmuls leave the array out of program order";
        endif;
        matmuls_done := matmuls_done + 1;
      endif;
      if row = 0 & item.swap then
        if swap_left_row0 then
          error "second swap leaves row 0 before the first is seen";
        endif;
        swap_left_row0 := true;
        swapped_through := item.tile;
      endif;
    endif;

    if row + 1 < ROWS then
      channel_push(row + 1, item);
    endif;
  end;
endruleset;

invariant "weight queue within depth"
  weight_count <= WEIGHT_QUEUE_DEPTH;

invariant "unclaimed loads within limit"
  CAP_UNCLAIMED = 1 -> unclaimed <= UNCLAIMED_LIMIT;

invariant "at most one waiting tile"
  loaded_through <= swapped_through + 1;

invariant "illegal instructions counted"
  program_ended & !offered -> error_count = reference_errors;

liveness "program completes"
  program_ended & !offered & command_count = 0 & !loading & !guard_pending
  & !swap_left_row0 & matmuls_done = reference_matmuls
  & (forall row: row_index do channel_used[row] = 0 end)
  & (weight_count = 0 | shadow = LOADED);

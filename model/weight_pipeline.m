const
  PROGRAM_LENGTH: 4;
  MAX_VECTORS: 1;
  WEIGHT_QUEUE_DEPTH: 2;
  UNCLAIMED_LIMIT: 3;
  COMMAND_QUEUE_DEPTH: 2;
  GROUPS: 2;
  FIFO_LINES: 4;
  FIFO_HALVES: 8;
  SKID_DEPTH: 2;
  SEQUENCE_MODULUS: 16;
  FP8_LINES: 2;
  BF16_LINES: 4;
  ROWS: 2;
  COLUMNS: 6;
  READ_LATENCY: 3;
  LOADER_LATENCY: 2;
  SWAP_DELAY: 4;
  MAX_TILE: 5;

  -- rule switches, 1 for the specification's rule and 0 for the earlier one
  HOLD_WHILE_TILE_WAITS: 1;
  GUARD_AFTER_SWAP: 1;
  SWAP_AFTER_LOADER: 1;

  WL_GUARD: COLUMNS;
  WAVE_LENGTH: ROWS + COLUMNS - 1;
  LOADER_SLOTS: ROWS + LOADER_LATENCY;
  AGE_LIMIT: READ_LATENCY + BF16_LINES + LOADER_LATENCY;

type
  tile_id: 0..MAX_TILE;
  line_count: 0..BF16_LINES;
  line_index: 0..BF16_LINES - 1;
  vector_count: 0..MAX_VECTORS;
  row_index: 0..ROWS - 1;
  column_count: 0..COLUMNS;
  half_slot: 0..FIFO_HALVES - 1;
  half_count: 0..FIFO_HALVES;
  half_value: 0..SEQUENCE_MODULUS - 1;
  latency: 0..LOADER_LATENCY;

  opcode: enum { NONE, WEIGHT_LOAD, MATMUL };

  instruction: record
    op: opcode;
    bf16: boolean;
    swap: boolean;
    vectors: vector_count;
  end;

  command: record
    swap: boolean;
    tile: tile_id;
    vectors: vector_count;
  end;

  beat: record
    tile: tile_id;
    last: boolean;
  end;

  landing: record
    tile: tile_id;
    count: 0..LOADER_LATENCY + 1;
  end;

  pending_swap: record
    tile: tile_id;
    countdown: 0..SWAP_DELAY - 1;
  end;

  wave: record
    tile: tile_id;
    age: 0..WAVE_LENGTH - 1;
  end;

  shadow_status: enum { EMPTY, LOADING, LOADED };

var
  -- program and decode
  issued: 0..PROGRAM_LENGTH;
  program_ended: boolean;
  port_valid: boolean;
  port: instruction;
  unclaimed: 0..MAX_TILE;
  next_tile: tile_id;
  next_claim: tile_id;
  error_count: 0..PROGRAM_LENGTH;
  tile_bf16: array [tile_id] of boolean;
  weight_queue: array [0..WEIGHT_QUEUE_DEPTH - 1] of tile_id;
  weight_count: 0..WEIGHT_QUEUE_DEPTH;
  command_queue: array [0..COMMAND_QUEUE_DEPTH - 1] of command;
  command_count: 0..COMMAND_QUEUE_DEPTH;

  -- command starts and swaps
  tile0_busy: vector_count;
  swap_pipe: array [0..1] of pending_swap;
  swap_pipe_count: 0..2;
  waves: array [0..1] of wave;
  wave_count: 0..2;
  since_swap: 0..WL_GUARD;
  swapped_through: tile_id;

  -- weight loads
  loading: boolean;
  load_tile: tile_id;
  load_line: line_index;
  started_through: tile_id;
  load_age: 0..AGE_LIMIT;
  loaded_through: tile_id;
  shadow: shadow_status;
  shadow_owner: tile_id;
  read_pipe: array [0..READ_LATENCY - 1] of beat;

  -- DMA, skid buffer and FIFO
  dma_ready: boolean;
  dma_owed: 0..2 * BF16_LINES * MAX_TILE;
  dma_sequence: half_value;
  skid: array [0..SKID_DEPTH - 1] of half_value;
  skid_count: 0..SKID_DEPTH;
  fifo: array [half_slot] of half_value;
  write_slot: half_slot;
  read_line: 0..FIFO_LINES - 1;
  read_sequence: half_value;
  held: half_count;

  -- loader and array rows
  loader: array [row_index] of array [0..LOADER_SLOTS - 1] of landing;
  shadow_tile: array [row_index] of tile_id;
  shadow_beats: array [row_index] of line_count;
  copied: array [row_index] of column_count;

function tile_lines(tile: tile_id): line_count;
begin
  if tile_bf16[tile] then
    return BF16_LINES;
  else
    return FP8_LINES;
  endif;
end;

function slot_group(slot: half_slot): 0..GROUPS - 1;
begin
  return (slot / 2) % GROUPS;
end;

function loader_empty(): boolean;
begin
  for row: row_index do
    for slot: 0..LOADER_SLOTS - 1 do
      if !isundefined(loader[row][slot].tile) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function pipe_empty(): boolean;
begin
  for stage: 0..READ_LATENCY - 1 do
    if !isundefined(read_pipe[stage].tile) then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  issued := 0;
  program_ended := false;
  port_valid := false;
  undefine port;
  unclaimed := 0;
  next_tile := 1;
  next_claim := 1;
  error_count := 0;
  undefine tile_bf16;
  tile_bf16[0] := false;
  undefine weight_queue;
  weight_count := 0;
  undefine command_queue;
  command_count := 0;
  tile0_busy := 0;
  undefine swap_pipe;
  swap_pipe_count := 0;
  undefine waves;
  wave_count := 0;
  since_swap := WL_GUARD;
  swapped_through := 0;
  loading := false;
  undefine load_tile;
  undefine load_line;
  started_through := 0;
  load_age := AGE_LIMIT;
  loaded_through := 0;
  shadow := EMPTY;
  undefine shadow_owner;
  undefine read_pipe;
  dma_ready := true;
  dma_owed := 0;
  dma_sequence := 0;
  undefine skid;
  skid_count := 0;
  undefine fifo;
  write_slot := 0;
  read_line := 0;
  read_sequence := 0;
  held := 0;
  undefine loader;
  for row: row_index do
    shadow_tile[row] := 0;
    shadow_beats[row] := FP8_LINES;
    copied[row] := COLUMNS;
  endfor;
end;

rule "end program"
  !program_ended & !port_valid
==>
begin
  program_ended := true;
end;

ruleset op: opcode; bf16: boolean; swap: boolean; vectors: vector_count;
        dma_valid: boolean; jitter0: latency; jitter1: latency do
  rule "cycle"
    (op = NONE -> (!bf16 & !swap & vectors = 0))
    & (op = WEIGHT_LOAD -> (!swap & vectors = 0))
    & (op = MATMUL -> (!bf16 & vectors > 0))
    & (op != NONE -> (!program_ended & issued < PROGRAM_LENGTH))
    & (isundefined(read_pipe[READ_LATENCY - 1].tile) -> (jitter0 = 0 & jitter1 = 0))
    & (dma_valid -> dma_owed > 0)
  ==>
  var
    wl_beat: beat;
    read_group: 0..GROUPS;
    start_load: boolean;
    start_command: boolean;
    lines: line_count;
    port_taken: boolean;
    new_swap: pending_swap;
    jitter: latency;
    column: 0..WAVE_LENGTH;
    shadow_before: shadow_status;
    swap_pending: boolean;
  begin
    -- the load start decision reads registers as they were at the clock edge
    shadow_before := shadow;
    swap_pending := swap_pipe_count > 0;

    -- swaps reaching row 0 this cycle
    for entry: 0..1 do
      if entry < swap_pipe_count & swap_pipe[entry].countdown = 0 then
        assert wave_count < 2 "more than two swap waves in the array";
        waves[wave_count].tile := swap_pipe[entry].tile;
        waves[wave_count].age := 0;
        wave_count := wave_count + 1;
        if shadow = LOADED & shadow_owner = swap_pipe[entry].tile then
          shadow := EMPTY;
          undefine shadow_owner;
        endif;
        swapped_through := swap_pipe[entry].tile;
      endif;
    endfor;

    -- swap waves copy shadow to active weights, (r, c) in cycle s + r + c
    for entry: 0..1 do
      if entry < wave_count then
        for row: row_index do
          if waves[entry].age >= row & waves[entry].age - row < COLUMNS then
            column := waves[entry].age - row;
            if shadow_tile[row] != waves[entry].tile
               | shadow_beats[row] != tile_lines(waves[entry].tile) then
              error "swap reaches a row before the last line of its tile";
            endif;
            assert copied[row] = column "swap passes columns out of order";
            copied[row] := column + 1;
          endif;
        endfor;
      endif;
    endfor;

    -- beat on the weight-load bus lands in each row within the loader window
    wl_beat := read_pipe[READ_LATENCY - 1];
    if !isundefined(wl_beat.tile) then
      for row: row_index do
        if row = 0 then
          jitter := jitter0;
        else
          jitter := jitter1;
        endif;
        if isundefined(loader[row][row + jitter].tile) then
          loader[row][row + jitter].tile := wl_beat.tile;
          loader[row][row + jitter].count := 1;
        else
          assert loader[row][row + jitter].tile = wl_beat.tile "two tiles land in one cycle";
          loader[row][row + jitter].count := loader[row][row + jitter].count + 1;
        endif;
      endfor;
      if wl_beat.last then
        loaded_through := wl_beat.tile;
      endif;
    endif;

    -- loader writes shadow registers, seen by swaps from the next cycle
    for row: row_index do
      if !isundefined(loader[row][0].tile) then
        if loader[row][0].tile != shadow_tile[row] then
          if copied[row] < COLUMNS then
            error "weight load overwrites shadow weights before their swap";
          endif;
          if loader[row][0].tile < shadow_tile[row] then
            error "weight tiles reach a row out of DMA order";
          endif;
          shadow_tile[row] := loader[row][0].tile;
          shadow_beats[row] := 0;
          copied[row] := 0;
        endif;
        shadow_beats[row] := shadow_beats[row] + loader[row][0].count;
      endif;
      for slot: 0..LOADER_SLOTS - 2 do
        loader[row][slot] := loader[row][slot + 1];
      endfor;
      undefine loader[row][LOADER_SLOTS - 1];
    endfor;

    -- age the waves
    for entry: 0..1 do
      if entry < wave_count then
        if waves[entry].age = WAVE_LENGTH - 1 then
          undefine waves[entry];
        else
          waves[entry].age := waves[entry].age + 1;
        endif;
      endif;
    endfor;
    if wave_count > 0 & isundefined(waves[0].tile) then
      waves[0] := waves[1];
      undefine waves[1];
      wave_count := wave_count - 1;
    endif;

    -- swap pipeline
    for entry: 0..1 do
      if entry < swap_pipe_count then
        if swap_pipe[entry].countdown = 0 then
          undefine swap_pipe[entry];
        else
          swap_pipe[entry].countdown := swap_pipe[entry].countdown - 1;
        endif;
      endif;
    endfor;
    if swap_pipe_count > 0 & isundefined(swap_pipe[0].tile) then
      swap_pipe[0] := swap_pipe[1];
      undefine swap_pipe[1];
      swap_pipe_count := swap_pipe_count - 1;
    endif;

    -- read pipeline shifts
    for stage: 1..READ_LATENCY - 1 do
      read_pipe[READ_LATENCY - stage] := read_pipe[READ_LATENCY - stage - 1];
    endfor;
    undefine read_pipe[0];

    -- weight load start
    start_load := false;
    if !loading & weight_count > 0 then
      lines := tile_lines(weight_queue[0]);
      start_load := held >= 2 * lines
        & (HOLD_WHILE_TILE_WAITS = 1 -> shadow_before = EMPTY)
        & shadow_before != LOADING
        & !swap_pending
        & (GUARD_AFTER_SWAP = 1 -> since_swap + READ_LATENCY >= WL_GUARD);
    endif;
    if start_load then
      loading := true;
      load_tile := weight_queue[0];
      load_line := 0;
      started_through := weight_queue[0];
      load_age := 0;
      shadow := LOADING;
      shadow_owner := weight_queue[0];
      for entry: 0..WEIGHT_QUEUE_DEPTH - 2 do
        if entry + 1 < weight_count then
          weight_queue[entry] := weight_queue[entry + 1];
        else
          undefine weight_queue[entry];
        endif;
      endfor;
      undefine weight_queue[WEIGHT_QUEUE_DEPTH - 1];
      weight_count := weight_count - 1;
    elsif load_age < AGE_LIMIT then
      load_age := load_age + 1;
    endif;

    -- FIFO read, one line a cycle
    read_group := GROUPS;
    if loading then
      read_group := read_line % GROUPS;
      if fifo[2 * read_line] != read_sequence
         | fifo[2 * read_line + 1] != (read_sequence + 1) % SEQUENCE_MODULUS then
        error "FIFO line read differs from the line written";
      endif;
      undefine fifo[2 * read_line];
      undefine fifo[2 * read_line + 1];
      read_sequence := (read_sequence + 2) % SEQUENCE_MODULUS;
      read_line := (read_line + 1) % FIFO_LINES;
      held := held - 2;
      read_pipe[0].tile := load_tile;
      read_pipe[0].last := load_line + 1 = tile_lines(load_tile);
      if read_pipe[0].last then
        loading := false;
        shadow := LOADED;
        undefine load_tile;
        undefine load_line;
      else
        load_line := load_line + 1;
      endif;
    endif;

    -- skid buffer writes its oldest half line unless that group is read
    if skid_count > 0 & slot_group(write_slot) != read_group then
      assert isundefined(fifo[write_slot]) "DMA write overruns an unread line";
      fifo[write_slot] := skid[0];
      write_slot := (write_slot + 1) % FIFO_HALVES;
      held := held + 1;
      if skid_count > 1 then
        skid[0] := skid[1];
      else
        undefine skid[0];
      endif;
      undefine skid[1];
      skid_count := skid_count - 1;
    endif;

    -- DMA beat accepted
    if dma_valid & dma_ready then
      assert skid_count < SKID_DEPTH "skid buffer overflow";
      skid[skid_count] := dma_sequence;
      skid_count := skid_count + 1;
      dma_sequence := (dma_sequence + 1) % SEQUENCE_MODULUS;
      dma_owed := dma_owed - 1;
    endif;
    dma_ready := skid_count < SKID_DEPTH & held + skid_count < FIFO_HALVES;

    -- command start, tile 0 takes one command at a time
    start_command := false;
    if tile0_busy > 0 then
      tile0_busy := tile0_busy - 1;
    elsif command_count > 0 then
      if !command_queue[0].swap then
        start_command := true;
      elsif started_through > command_queue[0].tile then
        start_command := true;
      elsif started_through = command_queue[0].tile & !(start_load) then
        lines := tile_lines(command_queue[0].tile);
        if SWAP_AFTER_LOADER = 1 then
          start_command := load_age - 1 + SWAP_DELAY >= READ_LATENCY + lines + LOADER_LATENCY;
        else
          start_command := load_age - 1 + SWAP_DELAY >= READ_LATENCY + lines;
        endif;
      endif;
    endif;
    if start_command then
      tile0_busy := command_queue[0].vectors - 1;
      if command_queue[0].swap then
        assert swap_pipe_count < 2 "more than two swaps in the command pipeline";
        new_swap.tile := command_queue[0].tile;
        new_swap.countdown := SWAP_DELAY - 1;
        swap_pipe[swap_pipe_count] := new_swap;
        swap_pipe_count := swap_pipe_count + 1;
      endif;
      for entry: 0..COMMAND_QUEUE_DEPTH - 2 do
        if entry + 1 < command_count then
          command_queue[entry] := command_queue[entry + 1];
        else
          undefine command_queue[entry];
        endif;
      endfor;
      undefine command_queue[COMMAND_QUEUE_DEPTH - 1];
      command_count := command_count - 1;
    endif;

    -- guard counter, cycles since the last swap on row 0
    if wave_count > 0 & waves[wave_count - 1].age = 1 then
      since_swap := 1;
    elsif since_swap < WL_GUARD then
      since_swap := since_swap + 1;
    endif;

    -- decode
    port_taken := false;
    if port_valid then
      if port.op = WEIGHT_LOAD then
        if unclaimed >= UNCLAIMED_LIMIT then
          error_count := error_count + 1;
          port_taken := true;
        elsif weight_count < WEIGHT_QUEUE_DEPTH then
          tile_bf16[next_tile] := port.bf16;
          weight_queue[weight_count] := next_tile;
          weight_count := weight_count + 1;
          dma_owed := dma_owed + 2 * tile_lines(next_tile);
          next_tile := next_tile + 1;
          unclaimed := unclaimed + 1;
          port_taken := true;
        endif;
      elsif port.swap & unclaimed = 0 then
        error_count := error_count + 1;
        port_taken := true;
      elsif command_count < COMMAND_QUEUE_DEPTH then
        command_queue[command_count].swap := port.swap;
        command_queue[command_count].vectors := port.vectors;
        if port.swap then
          command_queue[command_count].tile := next_claim;
          next_claim := next_claim + 1;
          unclaimed := unclaimed - 1;
        endif;
        command_count := command_count + 1;
        port_taken := true;
      endif;
    endif;

    -- instruction port
    if port_taken then
      port_valid := false;
      undefine port;
    endif;
    if op != NONE & !port_valid then
      port.op := op;
      port.bf16 := bf16;
      port.swap := swap;
      if op = MATMUL then
        port.vectors := vectors;
      endif;
      port_valid := true;
      issued := issued + 1;
    endif;
  end;
endruleset;

invariant "at most one waiting tile"
  loaded_through <= swapped_through + 1;

invariant "unclaimed loads within limit"
  unclaimed <= UNCLAIMED_LIMIT;

liveness "program completes"
  program_ended & !port_valid & command_count = 0 & tile0_busy = 0
  & swap_pipe_count = 0 & wave_count = 0 & !loading & pipe_empty() & loader_empty()
  & (weight_count = 0 | shadow = LOADED);

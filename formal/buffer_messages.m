-- run_models.sh sets one VARIANT constant to 1 to show that the model catches
-- an old design fault. Every variant is 0 in the design.

const
  VARIANT_BOTH_RULES_OLD_STATE: 0;
  VARIANT_LOSS_KEEPS_LATEST: 0;
  VARIANT_LIVE_MODE: 0;
  VARIANT_SINGLE_MARKER: 0;

  QUEUE_DEPTH: 2;
  MAX_OWED: 2;

type
  buffer_index: scalarset(3);
  frame_id: scalarset(4);
  source_mode: 1..2;
  age_rank: 0..3;
  owed_count: 0..MAX_OWED;
  queue_count: 0..QUEUE_DEPTH;

  source_phase: enum { SRC_LOST, SRC_BLANK, SRC_ACTIVE };
  writer_phase: enum { W_IDLE, W_ACTIVE, W_ENDED };
  flush_phase: enum { F_NONE, F_REQUEST, F_RELEASE };
  memory_phase: enum { MEM_RUN, MEM_INIT };
  content_state: enum { C_INVALID, C_PARTIAL, C_FULL };
  entry_kind: enum { E_WORDS, E_MARKER };

  fifo_entry: record
    kind: entry_kind;
    buffer: buffer_index;
    frame: frame_id;
    mode: source_mode;
    whole: boolean;
  end;

  -- pixels and map as held by the SDRAM and the tile-map store
  buffer_content: record
    pixels: content_state;
    pixel_frame: frame_id;
    pixel_mode: source_mode;
    map: content_state;
    map_frame: frame_id;
    age: age_rank;
    stale: boolean;
  end;

var
  -- source as seen by the core (mode detector and watchdog)
  source: source_phase;
  mode: 0..2;

  -- writer and classifier
  writer: writer_phase;
  writer_buffer: buffer_index;
  writer_frame: frame_id;
  writer_mode: source_mode;
  words_sent: boolean;
  map_written: boolean;
  classifier_busy: boolean;
  map_done_seen: boolean;
  owed: owed_count;

  -- buffer manager
  write: buffer_index;
  latest: buffer_index;
  latest_valid: boolean;
  read: buffer_index;
  read_valid: boolean;
  read_mode: source_mode;
  buffer_mode: array [buffer_index] of source_mode;
  black_pending: boolean;

  -- crossings between core_clk and mem_clk
  flush: flush_phase;
  flush_ack: boolean;
  memory: memory_phase;
  mem_ready: boolean;
  core_mem_up: boolean;
  queue: array [0..QUEUE_DEPTH - 1] of fifo_entry;
  queued: queue_count;
  ack_in_flight: boolean;

  -- ghost state for the checks
  content: array [buffer_index] of buffer_content;
  showing: boolean;
  shown_buffer: buffer_index;
  shown_frame: frame_id;
  last_age: age_rank;

function LinkUp(): boolean;
begin
  return flush = F_NONE & core_mem_up;
end;

function Other(a: buffer_index; b: buffer_index): buffer_index;
begin
  for c: buffer_index do
    if c != a & c != b then
      return c;
    end;
  end;
  error "no free buffer";
  return a;
end;

function FrameUnused(f: frame_id): boolean;
begin
  for b: buffer_index do
    if !isundefined(content[b].pixel_frame) & content[b].pixel_frame = f then
      return false;
    end;
    if !isundefined(content[b].map_frame) & content[b].map_frame = f then
      return false;
    end;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queued & !isundefined(queue[i].frame) & queue[i].frame = f then
      return false;
    end;
  end;
  if !isundefined(shown_frame) & shown_frame = f then
    return false;
  end;
  return true;
end;

procedure Push(kind: entry_kind; whole: boolean);
begin
  if queued = QUEUE_DEPTH then
    error "write FIFO full";
  end;
  queue[queued].kind := kind;
  queue[queued].buffer := writer_buffer;
  queue[queued].frame := writer_frame;
  queue[queued].mode := writer_mode;
  queue[queued].whole := whole;
  queued := queued + 1;
end;

procedure Pop();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

procedure ClearQueue();
begin
  undefine queue;
  queued := 0;
end;

procedure WriterIdle();
begin
  writer := W_IDLE;
  undefine writer_buffer;
  undefine writer_frame;
  undefine writer_mode;
  undefine words_sent;
  undefine map_written;
  classifier_busy := false;
  map_done_seen := false;
end;

procedure MarkAllStale();
begin
  for b: buffer_index do
    if content[b].pixels = C_FULL then
      content[b].stale := true;
    end;
  end;
end;

-- drop ghost frame identifiers that no later step can compare, or the states
-- explode: words of a discarded frame, a partial image or map whose frame is
-- no longer being written, and a map of another frame can never be shown
-- correctly, so they become invalid, which every display check rejects
function Queued(f: frame_id): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queued & !isundefined(queue[i].frame) & queue[i].frame = f then
      return true;
    end;
  end;
  return false;
end;

function Writing(f: frame_id): boolean;
begin
  return writer != W_IDLE & writer_frame = f;
end;

procedure Canonicalize();
begin
  -- the mode of a buffer is read only through latest
  for b: buffer_index do
    if !latest_valid | b != latest then
      undefine buffer_mode[b];
    end;
  end;

  for i: 0..QUEUE_DEPTH - 1 do
    if i < queued & !isundefined(queue[i].frame) then
      if !Writing(queue[i].frame) | (queue[i].kind = E_MARKER & !queue[i].whole) then
        undefine queue[i].frame;
        undefine queue[i].mode;
      end;
    end;
  end;

  for b: buffer_index do
    if content[b].pixels = C_PARTIAL & !Queued(content[b].pixel_frame) & !Writing(content[b].pixel_frame) then
      content[b].pixels := C_INVALID;
      undefine content[b].pixel_frame;
      undefine content[b].pixel_mode;
    end;
    if content[b].pixels = C_FULL & !isundefined(content[b].pixel_frame) & !Writing(content[b].pixel_frame)
       & !(showing & shown_buffer = b) & (content[b].stale | b = write) then
      -- never completed, from before a loss, or superseded and about to be overwritten
      if b = write then
        content[b].pixels := C_INVALID;
        undefine content[b].stale;
      end;
      undefine content[b].pixel_frame;
      undefine content[b].pixel_mode;
      content[b].age := 0;
      if content[b].map = C_FULL then
        content[b].map := C_INVALID;
        undefine content[b].map_frame;
      end;
    end;
    if content[b].map = C_PARTIAL & !Writing(content[b].map_frame) then
      content[b].map := C_INVALID;
      undefine content[b].map_frame;
    end;
    if content[b].map = C_FULL & content[b].pixels != C_INVALID & !isundefined(content[b].pixel_frame)
       & content[b].map_frame != content[b].pixel_frame
       & !Writing(content[b].map_frame) then
      content[b].map := C_INVALID;
      undefine content[b].map_frame;
    end;
    if content[b].map = C_FULL & content[b].pixels = C_INVALID & !Writing(content[b].map_frame) then
      content[b].map := C_INVALID;
      undefine content[b].map_frame;
    end;
  end;
end;

procedure StopShowing();
begin
  showing := false;
  undefine shown_buffer;
  undefine shown_frame;
end;

procedure ResetIndices();
begin
  -- any two distinct buffers, the reset values are symmetric
  for b: buffer_index do
    write := b;
  end;
  read := Other(write, write);
  undefine latest;
  latest_valid := false;
  read_valid := false;
  undefine read_mode;
  black_pending := false;
end;

-- display checks at an output frame start, after the buffer rule
procedure Display();
begin
  if !read_valid then
    StopShowing();
    return;
  end;

  if memory = MEM_INIT then
    -- no read is served until the core has seen mem_ready low, which blanks
    -- the display, so this frame shows nothing from the SDRAM
    showing := true;
    shown_buffer := read;
    undefine shown_frame;
    return;
  end;

  if content[read].pixels != C_FULL then
    error "data: displayed frame not completely written";
  end;
  if content[read].stale then
    error "data: frame completed before a loss or reset shown after it";
  end;
  if content[read].map != C_FULL | content[read].map_frame != content[read].pixel_frame then
    error "data: displayed frame shown with another frame's tile map";
  end;
  if read_mode != content[read].pixel_mode then
    error "data: displayed frame scaled with another mode";
  end;

  if showing & !isundefined(shown_frame) & shown_buffer = read & shown_frame = content[read].pixel_frame then
    -- repeat of the frame on display
  else
    if content[read].age <= last_age then
      error "order: displayed frame older than the frame shown before";
    end;
    last_age := content[read].age;
  end;

  showing := true;
  shown_buffer := read;
  shown_frame := content[read].pixel_frame;
end;

-- one core_clk cycle of the buffer manager, with or without an output frame start
procedure CoreCycle(frame_start: boolean);
var
  complete: boolean;
  old_read: buffer_index;
  new_latest: buffer_index;
begin
  complete := writer = W_ENDED & map_done_seen & owed = 0;
  old_read := read;

  -- rule 3 first
  if frame_start then
    if latest_valid & (!read_valid | latest != read) then
      read := latest;
      read_valid := true;
      if VARIANT_LIVE_MODE = 1 & mode != 0 then
        read_mode := mode;
      else
        read_mode := buffer_mode[latest];
      end;
    elsif black_pending then
      read_valid := false;
      undefine read_mode;
    end;
    black_pending := false;
  end;

  -- rule 1 then chooses write from the new read
  if complete then
    new_latest := write;
    buffer_mode[write] := writer_mode;
    if VARIANT_BOTH_RULES_OLD_STATE = 1 then
      write := Other(old_read, new_latest);
    else
      write := Other(read, new_latest);
    end;
    latest := new_latest;
    latest_valid := true;

    for b: buffer_index do
      if b != new_latest & content[b].age > 0 then
        content[b].age := content[b].age - 1;
      end;
    end;
    if last_age > 0 then
      last_age := last_age - 1;
    end;
    content[new_latest].age := 3;
    content[new_latest].stale := false;
    WriterIdle();
  end;

  if frame_start then
    Display();
  end;
  Canonicalize();
end;

startstate
begin
  source := SRC_LOST;
  mode := 0;
  WriterIdle();
  owed := 0;

  ResetIndices();
  undefine buffer_mode;

  flush := F_NONE;
  flush_ack := false;
  memory := MEM_INIT;
  mem_ready := false;
  core_mem_up := false;
  ClearQueue();
  ack_in_flight := false;

  for b: buffer_index do
    content[b].pixels := C_INVALID;
    undefine content[b].pixel_frame;
    undefine content[b].pixel_mode;
    content[b].map := C_INVALID;
    undefine content[b].map_frame;
    content[b].age := 0;
    undefine content[b].stale;
  end;
  StopShowing();
  last_age := 0;
end;

-- source

ruleset m: source_mode do
  rule "relock" source = SRC_LOST ==>
  begin
    source := SRC_BLANK;
    mode := m;
  end;
end;

rule "source frame start" source = SRC_BLANK ==>
var
  found: boolean;
begin
  source := SRC_ACTIVE;

  if writer = W_ACTIVE then
    error "frame start while a frame is being written";
  end;

  -- a frame start before completion discards the frame
  if writer = W_ENDED then
    WriterIdle();
  end;

  -- no port accepts a transfer while the logic behind it is flushed or in reset
  if LinkUp() then
    writer := W_ACTIVE;
    writer_buffer := write;
    writer_mode := mode;
    found := false;
    for f: frame_id do
      if !found & FrameUnused(f) then
        writer_frame := f;
        found := true;
      end;
    end;
    if !found then
      error "model has too few frame identifiers";
    end;
    words_sent := false;
    map_written := false;
    classifier_busy := true;
    map_done_seen := false;
  end;
  CoreCycle(false);
end;

rule "source words and map entries" source = SRC_ACTIVE & writer = W_ACTIVE & !words_sent & queued < QUEUE_DEPTH ==>
begin
  Push(E_WORDS, false);
  words_sent := true;

  if showing & shown_buffer = writer_buffer then
    error "ownership: tile map written while displayed";
  end;
  content[writer_buffer].map := C_PARTIAL;
  content[writer_buffer].map_frame := writer_frame;
  map_written := true;
  Canonicalize();
end;

-- a marker is acknowledged within a few lines, so no more than MAX_OWED are
-- outstanding when the next frame ends
ruleset good: boolean do
  rule "source frame end" source = SRC_ACTIVE & (writer != W_ACTIVE | (words_sent & queued < QUEUE_DEPTH & owed < MAX_OWED)) ==>
  begin
    source := SRC_BLANK;

    if writer = W_ENDED then
      error "second frame end without a frame start";
    end;

    if writer = W_ACTIVE then
      Push(E_MARKER, good);
      if VARIANT_SINGLE_MARKER = 1 then
        owed := 1;
      else
        owed := owed + 1;
      end;
      if good then
        writer := W_ENDED;
      else
        WriterIdle();
      end;
    end;
    CoreCycle(false);
  end;
end;

rule "source loss or mode change" source != SRC_LOST ==>
begin
  source := SRC_LOST;
  mode := 0;
  WriterIdle();
  if VARIANT_LOSS_KEEPS_LATEST = 0 then
    undefine latest;
    latest_valid := false;
  end;
  black_pending := true;
  MarkAllStale();
  CoreCycle(false);
end;

-- classifier

ruleset with_frame_start: boolean do
  rule "map done" classifier_busy & map_written ==>
  begin
    if writer = W_IDLE then
      error "map done without a frame";
    end;
    classifier_busy := false;
    map_done_seen := true;
    if content[writer_buffer].map = C_PARTIAL & content[writer_buffer].map_frame = writer_frame then
      content[writer_buffer].map := C_FULL;
    end;
    CoreCycle(with_frame_start);
  end;
end;

-- write acknowledge from mem_clk

ruleset with_frame_start: boolean do
  rule "write acknowledge" ack_in_flight ==>
  begin
    ack_in_flight := false;
    if LinkUp() then
      if owed = 0 then
        error "write acknowledge with no frame marker outstanding";
      end;
      owed := owed - 1;
    end;
    CoreCycle(with_frame_start);
  end;
end;

-- display

rule "output frame start" true ==>
begin
  CoreCycle(true);
end;

-- SDRAM side of the write FIFO, one marker acknowledged at a time because
-- markers are at least one line of words apart
rule "SDRAM write" memory = MEM_RUN & !flush_ack & queued > 0 & (queue[0].kind = E_WORDS | !ack_in_flight) ==>
var
  entry: fifo_entry;
begin
  entry := queue[0];
  Pop();

  if entry.kind = E_WORDS then
    if showing & shown_buffer = entry.buffer then
      error "ownership: buffer written while displayed";
    end;
    if isundefined(entry.frame) then
      content[entry.buffer].pixels := C_INVALID;
      undefine content[entry.buffer].pixel_frame;
      undefine content[entry.buffer].pixel_mode;
    else
      content[entry.buffer].pixels := C_PARTIAL;
      content[entry.buffer].pixel_frame := entry.frame;
      content[entry.buffer].pixel_mode := entry.mode;
    end;
    content[entry.buffer].age := 0;
    undefine content[entry.buffer].stale;
  else
    if entry.whole & !isundefined(entry.frame) & content[entry.buffer].pixels = C_PARTIAL
       & content[entry.buffer].pixel_frame = entry.frame then
      content[entry.buffer].pixels := C_FULL;
      content[entry.buffer].stale := true;
    end;
    ack_in_flight := true;
  end;
  Canonicalize();
end;

-- core_clk domain reset and its flush handshake

rule "core reset" true ==>
begin
  WriterIdle();
  owed := 0;
  ResetIndices();
  flush := F_REQUEST;
  MarkAllStale();
  StopShowing();
  Canonicalize();
end;

rule "mem sees flush request" flush = F_REQUEST & !flush_ack ==>
begin
  ClearQueue();
  flush_ack := true;
  Canonicalize();
end;

rule "core sees flush acknowledge" flush = F_REQUEST & flush_ack ==>
begin
  flush := F_RELEASE;
end;

rule "mem sees flush release" flush != F_REQUEST & flush_ack ==>
begin
  flush_ack := false;
end;

-- an acknowledge launched before the flush was seen arrives within three core
-- cycles, while the release handshake takes at least two more round trips
rule "core flush done" flush = F_RELEASE & !flush_ack & !ack_in_flight ==>
begin
  flush := F_NONE;
end;

-- mem_clk domain reset

rule "mem reset" true ==>
begin
  memory := MEM_INIT;
  mem_ready := false;
  flush_ack := false;
  ClearQueue();
  for b: buffer_index do
    content[b].pixels := C_INVALID;
    undefine content[b].pixel_frame;
    undefine content[b].pixel_mode;
    content[b].age := 0;
    undefine content[b].stale;
  end;
  Canonicalize();
end;

rule "core sees mem_ready low" !mem_ready & core_mem_up ==>
begin
  core_mem_up := false;
  WriterIdle();
  owed := 0;
  undefine latest;
  latest_valid := false;
  read_valid := false;
  undefine read_mode;
  black_pending := false;
  MarkAllStale();
  StopShowing();
  Canonicalize();
end;

-- initialization lasts far longer than the three cycles in which the core sees
-- mem_ready low, and the write FIFO is emptied before mem_ready is raised
rule "SDRAM initialized" memory = MEM_INIT & !core_mem_up ==>
begin
  memory := MEM_RUN;
  ClearQueue();
  mem_ready := true;
  Canonicalize();
end;

rule "core sees mem_ready high" mem_ready & !core_mem_up & !ack_in_flight ==>
begin
  core_mem_up := true;
end;

-- invariants

invariant "ownership: write is never the displayed buffer"
  read_valid -> write != read;

invariant "ownership: latest is never written"
  latest_valid -> write != latest;

invariant "data: displayed frame intact while the SDRAM runs"
  (showing & memory = MEM_RUN & !isundefined(shown_frame)) ->
    (content[shown_buffer].pixels = C_FULL & content[shown_buffer].pixel_frame = shown_frame);

invariant "writer addresses the write buffer"
  writer != W_IDLE -> writer_buffer = write;

liveness "writer drains every marker"
  writer = W_IDLE & owed = 0 & LinkUp();

liveness "newest frame reaches the display"
  showing & !isundefined(shown_frame) & content[shown_buffer].age = 3;

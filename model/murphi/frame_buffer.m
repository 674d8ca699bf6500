-- Frame buffer ownership across proc, mem and tx, at the smallest size where requests
-- collide. A row or packet shrinks to a start word and a last word. Every word carries its
-- row's identity as a ghost field, which the hardware sends only in the start word.
--
-- Production is bounded. The last frame is a closing frame that stands for the rest of an
-- endless acquisition. Faults stop before it, and it may stay open at the end of a run.
--
-- A word also carries the frame number that the hardware sees, which restarts at 0 with the
-- first frame after a proc reset. The writer decides on that number alone.

const
  FRAMES: 4;
  CHIRPS: 2;
  STREAMS: 2;
  ROW_WORDS: 2;
  IN_DEPTH: 1;
  OUT_DEPTH: 2;
  PACKET_BUFFERS: 1;
  RESETS: 1;
  LINK_DROPS: 1;
  POSITIONS: FRAMES * CHIRPS;
  PACKETS: FRAMES * CHIRPS * STREAMS;
  CLOSING_FRAME: FRAMES - 1;

type
  frame_t: 0..FRAMES-1;
  chirp_t: 0..CHIRPS-1;
  stream_t: 0..STREAMS-1;
  buffer_t: 0..1;
  position_t: 0..POSITIONS;
  word_index_t: 0..ROW_WORDS-1;
  packet_index_t: 0..PACKETS-1;
  kind_t: enum { START, BIN, LAST };

  word_t: record
    kind: kind_t;
    frame: frame_t;
    number: frame_t;
    chirp: chirp_t;
    stream: stream_t;
  end;

  in_queue_t: record
    count: 0..IN_DEPTH;
    entry: array [0..IN_DEPTH-1] of word_t;
  end;

  out_queue_t: record
    count: 0..OUT_DEPTH;
    entry: array [0..OUT_DEPTH-1] of word_t;
  end;

  producer_t: record
    position: position_t;
    word: word_index_t;
    peer_reset: boolean;
  end;

  consumer_state_t: enum { DISCARD, IDLE, IN_ROW };

  mover_t: record
    state: consumer_state_t;
    frame: frame_t;
    number: frame_t;
    chirp: chirp_t;
    count: word_index_t;
  end;

  committed_t: record
    full: boolean;
    stale: boolean;
    frame: frame_t;
    number: frame_t;
    chirp: chirp_t;
  end;

  buffer_state_t: enum { FREE, WRITING, FULL, READING };

  buffer_record_t: record
    state: buffer_state_t;
    frame: frame_t;
    valid: array [chirp_t] of array [stream_t] of boolean;
  end;

  writer_mode_t: enum { STORE, DROP };

  writer_t: record
    open: boolean;
    cut: boolean;
    frame: frame_t;
    number: frame_t;
    mode: writer_mode_t;
    last_rows: 0..STREAMS;
    waiting: array [stream_t] of boolean;
    seen: array [stream_t] of boolean;
    next: buffer_t;
    dropped: 0..FRAMES;
  end;

  reader_t: record
    busy: boolean;
    next: buffer_t;
    chirp: chirp_t;
    stream: stream_t;
    word: word_index_t;
    peer_reset: boolean;
  end;

  tx_t: record
    state: consumer_state_t;
    frame: frame_t;
    chirp: chirp_t;
    stream: stream_t;
    count: word_index_t;
    held: 0..PACKET_BUFFERS;
    packet: array [0..PACKET_BUFFERS-1] of packet_index_t;
    link: boolean;
  end;

var
  producer: array [stream_t] of producer_t;
  to_mem: array [stream_t] of in_queue_t;
  mover: array [stream_t] of mover_t;
  committed: array [stream_t] of committed_t;
  writer: writer_t;
  sdram_ready: boolean;
  buffer: array [buffer_t] of buffer_record_t;
  reader: reader_t;
  to_tx: out_queue_t;
  tx: tx_t;
  resets_left: 0..RESETS;
  link_drops_left: 0..LINK_DROPS;
  first_frame: frame_t;
  restart_notice: boolean;

  -- ghosts
  allocated: array [frame_t] of boolean;
  dropped: array [frame_t] of boolean;
  cut_row: array [stream_t] of position_t;
  cut_packet: packet_index_t;
  sent_any: boolean;
  last_sent: packet_index_t;

-- helpers

function kind_of(index: word_index_t): kind_t;
begin
  if index = 0 then
    return START;
  elsif index = ROW_WORDS - 1 then
    return LAST;
  else
    return BIN;
  endif;
end;

function packet_of(frame: frame_t; chirp: chirp_t; stream: stream_t): packet_index_t;
begin
  return (frame * CHIRPS + chirp) * STREAMS + stream;
end;

procedure in_clear(var queue: in_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure in_pop(var queue: in_queue_t);
begin
  for i := 0 to IN_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure out_clear(var queue: out_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure out_pop(var queue: out_queue_t);
begin
  for i := 0 to OUT_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure idle_mover(s: stream_t; state: consumer_state_t);
begin
  mover[s].state := state;
  undefine mover[s].frame;
  undefine mover[s].number;
  undefine mover[s].chirp;
  undefine mover[s].count;
end;

procedure empty_committed(s: stream_t);
begin
  committed[s].full := false;
  committed[s].stale := false;
  undefine committed[s].frame;
  undefine committed[s].number;
  undefine committed[s].chirp;
end;

procedure free_buffer(b: buffer_t);
begin
  buffer[b].state := FREE;
  undefine buffer[b].frame;
  undefine buffer[b].valid;
end;

procedure idle_reader();
begin
  reader.busy := false;
  undefine reader.chirp;
  undefine reader.stream;
  undefine reader.word;
end;

procedure close_writer();
begin
  writer.open := false;
  writer.cut := false;
  undefine writer.frame;
  undefine writer.number;
  undefine writer.mode;
  undefine writer.last_rows;
  for t: stream_t do
    writer.waiting[t] := false;
    writer.seen[t] := false;
  endfor;
end;

procedure idle_tx(state: consumer_state_t);
begin
  tx.state := state;
  undefine tx.frame;
  undefine tx.chirp;
  undefine tx.stream;
  undefine tx.count;
end;

-- mem ownership

procedure allocate(f: frame_t; number: frame_t; stale: boolean);
begin
  assert !allocated[f] "frame split over two allocations";
  allocated[f] := true;
  writer.open := true;
  writer.cut := stale;
  writer.frame := f;
  writer.number := number;
  writer.last_rows := 0;
  if sdram_ready & buffer[writer.next].state = FREE then
    writer.mode := STORE;
    buffer[writer.next].state := WRITING;
    buffer[writer.next].frame := f;
    for c: chirp_t do
      for t: stream_t do
        buffer[writer.next].valid[c][t] := false;
      endfor;
    endfor;
  else
    assert !sdram_ready | forall b: buffer_t do buffer[b].state != FREE endforall
      "frame dropped while a buffer is free";
    writer.mode := DROP;
    dropped[f] := true;
    if writer.dropped < FRAMES then
      writer.dropped := writer.dropped + 1;
    endif;
  endif;
end;

procedure close_frame();
begin
  if writer.mode = STORE then
    assert buffer[writer.next].state = WRITING "closing a buffer the writer does not own";
    buffer[writer.next].state := FULL;
    writer.next := 1 - writer.next;
  endif;
  close_writer();
end;

procedure next_row();
begin
  reader.word := 0;
  if reader.stream = STREAMS - 1 then
    if reader.chirp = CHIRPS - 1 then
      free_buffer(reader.next);
      reader.next := 1 - reader.next;
      idle_reader();
    else
      reader.chirp := reader.chirp + 1;
      reader.stream := 0;
    endif;
  else
    reader.stream := reader.stream + 1;
  endif;
end;

procedure open_row(s: stream_t; w: word_t);
begin
  mover[s].state := IN_ROW;
  mover[s].frame := w.frame;
  mover[s].number := w.number;
  mover[s].chirp := w.chirp;
  mover[s].count := 1;
end;

procedure open_packet(w: word_t);
begin
  tx.state := IN_ROW;
  tx.frame := w.frame;
  tx.chirp := w.chirp;
  tx.stream := w.stream;
  tx.count := 1;
end;

function resolved(): boolean;
begin
  return
    (forall s: stream_t do
       producer[s].position = POSITIONS & to_mem[s].count = 0 & !committed[s].full
     endforall)
    & !reader.busy & to_tx.count = 0 & tx.held = 0 & tx.link
    & (forall b: buffer_t do
         buffer[b].state = FREE | (buffer[b].state = WRITING & buffer[b].frame = CLOSING_FRAME)
       endforall)
    & (!writer.open | writer.frame = CLOSING_FRAME);
end;

-- Faults stop once a unit reaches the closing frame, so that both units deliver rows of it.
function before_closing_frame(): boolean;
begin
  return forall s: stream_t do producer[s].position < CLOSING_FRAME * CHIRPS endforall;
end;

-- the first chirp that neither FFT unit has started
function resume_position(): position_t;
var resume: position_t;
begin
  resume := 0;
  for s: stream_t do
    if producer[s].word > 0 then
      if producer[s].position + 1 > resume then
        resume := producer[s].position + 1;
      endif;
    elsif producer[s].position > resume then
      resume := producer[s].position;
    endif;
  endfor;
  return resume;
end;

procedure reset_mem();
begin
  for s: stream_t do
    in_clear(to_mem[s]);
    idle_mover(s, DISCARD);
    undefine cut_row[s];
    empty_committed(s);
  endfor;
  close_writer();
  writer.next := 0;
  writer.dropped := 0;
  restart_notice := false;
  sdram_ready := false;
  for b: buffer_t do
    free_buffer(b);
  endfor;
  idle_reader();
  reader.next := 0;
  reader.peer_reset := false;
  out_clear(to_tx);
  for f: frame_t do
    allocated[f] := false;
    dropped[f] := false;
  endfor;
end;

procedure reset_tx();
begin
  out_clear(to_tx);
  idle_tx(DISCARD);
  undefine cut_packet;
  tx.held := 0;
  undefine tx.packet;
end;

startstate "power-up"
begin
  for s: stream_t do
    producer[s].position := 0;
    producer[s].word := 0;
    producer[s].peer_reset := false;
  endfor;
  reset_mem();
  reset_tx();
  tx.link := true;
  resets_left := RESETS;
  link_drops_left := LINK_DROPS;
  first_frame := 0;
  sent_any := false;
  undefine last_sent;
end;

-- proc: two FFT units, each at most one row ahead of the other

ruleset s: stream_t do

  rule "proc writes a word"
    producer[s].position < POSITIONS & to_mem[s].count < IN_DEPTH & !restart_notice
    & (producer[s].word > 0 | producer[s].position <= producer[1 - s].position + 1)
  ==>
  var w: word_t;
  begin
    w.kind := kind_of(producer[s].word);
    w.frame := producer[s].position / CHIRPS;
    w.number := w.frame - first_frame;
    w.chirp := producer[s].position % CHIRPS;
    w.stream := s;
    to_mem[s].entry[to_mem[s].count] := w;
    to_mem[s].count := to_mem[s].count + 1;
    if producer[s].word = ROW_WORDS - 1 then
      producer[s].word := 0;
      producer[s].position := producer[s].position + 1;
    else
      producer[s].word := producer[s].word + 1;
    endif;
  end;

  rule "proc sees the mem reset and drops its row"
    producer[s].peer_reset
  ==>
  begin
    producer[s].peer_reset := false;
    if producer[s].word > 0 then
      producer[s].word := 0;
      cut_row[s] := producer[s].position;
      producer[s].position := producer[s].position + 1;
    endif;
  end;

-- mem: row mover with the start mark discipline

  rule "mem takes a word"
    to_mem[s].count > 0 & !committed[s].full
  ==>
  var w: word_t;
  begin
    w := to_mem[s].entry[0];
    in_pop(to_mem[s]);
    switch mover[s].state
    case DISCARD:
      if w.kind = START then
        open_row(s, w);
      endif;
    case IDLE:
      if w.kind = START then
        open_row(s, w);
      else
        error "word outside a row";
      endif;
    case IN_ROW:
      if w.kind = START then
        assert !isundefined(cut_row[s]) "start of row inside a row";
        assert cut_row[s] = mover[s].frame * CHIRPS + mover[s].chirp "start of row inside a row";
        undefine cut_row[s];
        open_row(s, w);
      else
        assert w.frame = mover[s].frame & w.chirp = mover[s].chirp "row mixed with another row";
        if mover[s].count = ROW_WORDS - 1 then
          assert w.kind = LAST "row longer than a row";
          committed[s].full := true;
          committed[s].stale := false;
          committed[s].frame := mover[s].frame;
          committed[s].number := mover[s].number;
          committed[s].chirp := mover[s].chirp;
          idle_mover(s, IDLE);
        else
          assert w.kind = BIN "row shorter than a row";
          mover[s].count := mover[s].count + 1;
        endif;
      endif;
    endswitch;
  end;

-- mem: writer and frame ownership

  -- Rows staged before a proc reset are handled first, and only they may join a frame
  -- opened before it.
  rule "mem writes a row"
    committed[s].full & !writer.waiting[s]
    & (committed[s].stale | forall t: stream_t do !committed[t].full | !committed[t].stale endforall)
  ==>
  var current: boolean;
  begin
    if !writer.open then
      allocate(committed[s].frame, committed[s].number, committed[s].stale);
    endif;
    current := !writer.cut | committed[s].stale;
    if current & committed[s].number != writer.number & !writer.seen[s]
       & committed[s].number < writer.number then
      -- tail of an earlier frame from a unit that lags, after a reset
      assert committed[s].frame < writer.frame "row of a later frame discarded as late";
      assert !allocated[committed[s].frame] "row of a stored frame discarded";
      empty_committed(s);
    elsif !current | committed[s].number != writer.number then
      assert committed[s].frame > writer.frame "unit went back to an earlier frame";
      writer.waiting[s] := true;
      if forall t: stream_t do writer.waiting[t] endforall then
        close_frame();
      endif;
    else
      assert committed[s].frame = writer.frame "row joins another frame";
      if writer.mode = STORE then
        assert sdram_ready "row written before the SDRAM is ready";
        assert buffer[writer.next].state = WRITING "row written to a buffer the writer does not own";
        assert buffer[writer.next].frame = writer.frame "row written to another frame's buffer";
        buffer[writer.next].valid[committed[s].chirp][s] := true;
      endif;
      writer.seen[s] := true;
      if committed[s].chirp = CHIRPS - 1 then
        writer.last_rows := writer.last_rows + 1;
        if writer.last_rows = STREAMS then
          close_frame();
        endif;
      endif;
      empty_committed(s);
    endif;
  end;

endruleset;

-- mem: the writer's idle time-out ends the open frame. Rows of one frame are never further apart
-- than the time-out, so it fires only once no row of the open frame is left to come and the
-- writer has no row to handle.

function open_frame_finished(): boolean;
begin
  return forall s: stream_t do
    producer[s].position >= (writer.frame + 1) * CHIRPS
    & (forall i: 0..IN_DEPTH-1 do
         i >= to_mem[s].count | to_mem[s].entry[i].frame != writer.frame
       endforall)
    & (mover[s].state != IN_ROW | mover[s].frame != writer.frame)
    & (!committed[s].full | writer.waiting[s])
  endforall;
end;

rule "mem closes the open frame after its idle time-out"
  writer.open & open_frame_finished()
==>
begin
  close_frame();
end;

-- mem: a proc reset reaches mem after the row FIFOs were cleared and before any new word

rule "mem sees the proc reset"
  restart_notice
==>
begin
  restart_notice := false;
  for s: stream_t do
    if committed[s].full then
      committed[s].stale := true;
    endif;
  endfor;
  if writer.open then
    writer.cut := true;
  endif;
end;

rule "mem closes a frame cut by a proc reset"
  writer.open & writer.cut & !restart_notice
  & forall s: stream_t do !committed[s].full | !committed[s].stale | writer.waiting[s] endforall
==>
begin
  close_frame();
end;

-- mem: the SDRAM becomes ready after power-up and after every mem reset

rule "mem finishes initialization"
  !sdram_ready
==>
begin
  sdram_ready := true;
end;

-- mem: reader

rule "mem starts reading a buffer"
  !reader.busy & buffer[reader.next].state = FULL
==>
begin
  buffer[reader.next].state := READING;
  reader.busy := true;
  reader.chirp := 0;
  reader.stream := 0;
  reader.word := 0;
end;

rule "mem skips a missing row"
  reader.busy & reader.word = 0 & !buffer[reader.next].valid[reader.chirp][reader.stream]
==>
begin
  next_row();
end;

rule "mem writes a packet word"
  reader.busy & buffer[reader.next].valid[reader.chirp][reader.stream]
  & (reader.word > 0 | OUT_DEPTH - to_tx.count >= ROW_WORDS)
==>
var w: word_t;
begin
  assert buffer[reader.next].state = READING "read from a buffer the reader does not own";
  assert to_tx.count < OUT_DEPTH "packet overflows the fifo";
  w.kind := kind_of(reader.word);
  w.frame := buffer[reader.next].frame;
  w.chirp := reader.chirp;
  w.stream := reader.stream;
  to_tx.entry[to_tx.count] := w;
  to_tx.count := to_tx.count + 1;
  if reader.word = ROW_WORDS - 1 then
    next_row();
  else
    reader.word := reader.word + 1;
  endif;
end;

rule "mem sees the tx reset and drops its packet"
  reader.peer_reset
==>
begin
  reader.peer_reset := false;
  if reader.busy then
    if reader.word > 0 then
      cut_packet := packet_of(buffer[reader.next].frame, reader.chirp, reader.stream);
      next_row();
    endif;
  endif;
end;

-- tx: packet buffers with the start mark discipline, and the link

rule "tx takes a word"
  to_tx.count > 0 & (tx.state = DISCARD | tx.held < PACKET_BUFFERS)
==>
var w: word_t;
begin
  w := to_tx.entry[0];
  out_pop(to_tx);
  switch tx.state
  case DISCARD:
    if w.kind = START then
      open_packet(w);
    endif;
  case IDLE:
    if w.kind = START then
      open_packet(w);
    else
      error "word outside a packet";
    endif;
  case IN_ROW:
    if w.kind = START then
      assert !isundefined(cut_packet) "start of packet inside a packet";
      assert cut_packet = packet_of(tx.frame, tx.chirp, tx.stream) "start of packet inside a packet";
      undefine cut_packet;
      open_packet(w);
    else
      assert w.frame = tx.frame & w.chirp = tx.chirp & w.stream = tx.stream "packet mixed with another row";
      if tx.count = ROW_WORDS - 1 then
        assert w.kind = LAST "packet longer than a row";
        tx.packet[tx.held] := packet_of(tx.frame, tx.chirp, tx.stream);
        tx.held := tx.held + 1;
        idle_tx(IDLE);
      else
        assert w.kind = BIN "packet shorter than a row";
        tx.count := tx.count + 1;
      endif;
    endif;
  endswitch;
end;

rule "tx sends a packet"
  tx.link & tx.held > 0
==>
begin
  if sent_any then
    assert tx.packet[0] > last_sent "packet out of order";
  endif;
  assert !dropped[tx.packet[0] / (CHIRPS * STREAMS)] "packet of a dropped frame sent";
  sent_any := true;
  last_sent := tx.packet[0];
  for i := 0 to PACKET_BUFFERS - 1 do
    if i + 1 < tx.held then
      tx.packet[i] := tx.packet[i + 1];
    endif;
  endfor;
  tx.held := tx.held - 1;
  undefine tx.packet[tx.held];
end;

rule "link goes down"
  tx.link & link_drops_left > 0 & before_closing_frame()
==>
begin
  tx.link := false;
  link_drops_left := link_drops_left - 1;
end;

rule "link comes up"
  !tx.link
==>
begin
  tx.link := true;
end;

-- resets, each domain alone

rule "proc reset"
  resets_left > 0 & before_closing_frame()
==>
var resume: position_t;
begin
  resets_left := resets_left - 1;
  -- production restarts at the next frame start, with frame number 0
  resume := (resume_position() + CHIRPS - 1) / CHIRPS * CHIRPS;
  first_frame := resume / CHIRPS;
  restart_notice := true;
  for s: stream_t do
    if mover[s].state = IN_ROW then
      cut_row[s] := mover[s].frame * CHIRPS + mover[s].chirp;
    endif;
    producer[s].position := resume;
    producer[s].word := 0;
    producer[s].peer_reset := false;
    in_clear(to_mem[s]);
  endfor;
end;

rule "mem reset"
  resets_left > 0 & before_closing_frame()
==>
begin
  resets_left := resets_left - 1;
  if tx.state = IN_ROW then
    cut_packet := packet_of(tx.frame, tx.chirp, tx.stream);
  endif;
  reset_mem();
  for s: stream_t do
    producer[s].peer_reset := true;
  endfor;
end;

rule "tx reset"
  resets_left > 0 & before_closing_frame()
==>
begin
  resets_left := resets_left - 1;
  reset_tx();
  reader.peer_reset := true;
end;

rule "run complete"
  resolved()
==>
begin
end;

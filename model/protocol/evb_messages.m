-- Shilka-EVB fragment queues and walk protocol, message level

-- Counts are held relative to the sequencer's next count to build, so one state
-- stands for every rotation of the count space and the wrap is covered. The
-- partition compares them modulo COUNT_SPACE, as the hardware compares 16-bit
-- counts modulo 65,536. The plain integers are the true counts that the checks use.

const
  SOURCES       : 2;
  PAGES         : 2;
  PAGE_LINES    : 2;
  MAX_LINES     : 3;
  QUEUE_DEPTH   : 2;
  SUMMARY_DEPTH : 2;
  COUNT_SPACE   : 16;
  HALF          : 8;
  FAR           : 20;

  -- 16,383 in 65,536 counts scales to 3 in 16, and WINDOW may be 1 to SPAN
  SPAN          : 3;
  WINDOW        : 1;

  -- span of the first proposal, measured from the count after the last request accepted
  SPAN_LIMIT    : 1;

  -- protocol as proposed, each one flipped gives the interface as written
  SPAN_CHECK     : true;
  STALE_AT_WALK  : true;
  ONE_AHEAD      : true;
  LATE_MARK      : true;

  -- checks the collision table's claim that a late header is stale only after a time-out
  TIMEOUT_CLAIM  : false;

  -- span rule of release 1.2, false gives the first proposal
  SPAN_ADOPTED   : true;

  -- span hold of release 1.2, false gives a broken rule that never sets it
  SPAN_HOLD      : true;

  -- counts seen before the first compare after a core reset lie within SPAN
  -- of each other, false lifts the limit
  FIRST_SPILL_IN_SPAN : true;

  -- a second partition that can start the walk and carry the walk end
  OTHER_PARTITION : true;

  -- sources send one steady stream of headers, each 0 to WINDOW above the last
  STEADY_STREAM : false;

type
  source_t  : 0..SOURCES-1;
  page_t    : 0..PAGES-1;
  lines_t   : 1..MAX_LINES;
  line_t    : 0..MAX_LINES-1;
  count_t   : -FAR..FAR;
  serial_t  : 0..QUEUE_DEPTH;
  slot_t    : 0..QUEUE_DEPTH-1;

  tag_t : record
    source : source_t;
    serial : serial_t;
    index  : line_t;
  end;

  page_rec : record
    free : boolean;
    link : page_t;
    data : array [0..PAGE_LINES-1] of tag_t;
  end;

  entry_t : record
    count   : count_t;
    first   : page_t;
    lines   : lines_t;
    serial  : serial_t;
    claimed : boolean;
    raced   : boolean;
  end;

  append_t : record
    active  : boolean;
    count   : count_t;
    lines   : lines_t;
    written : 0..MAX_LINES;
    first   : page_t;
    tail    : page_t;
    serial  : serial_t;
    late    : boolean;
    raced   : boolean;
  end;

  request_t : record
    count     : count_t;
    timed_out : boolean;
    present   : array [source_t] of boolean;
  end;

  summary_t : record
    count   : count_t;
    present : array [source_t] of boolean;
    lines   : array [source_t] of 0..MAX_LINES;
    serial  : array [source_t] of serial_t;
  end;

  line_msg_t : record
    tag  : tag_t;
    last : boolean;
  end;

var
  gate : boolean;

  -- partition store and queues
  page        : array [page_t] of page_rec;
  reserved    : 0..PAGES;
  window_set  : boolean;
  window_base : count_t;
  span_hold   : boolean;
  append      : array [source_t] of append_t;
  queue       : array [source_t] of array [slot_t] of entry_t;
  queue_len   : array [source_t] of 0..QUEUE_DEPTH;

  -- partition walk engine
  held          : array [0..1] of request_t;
  held_len      : 0..2;
  compared      : 0..2;
  walk_point    : count_t;
  walk_set      : boolean;
  accepted      : count_t;
  accepted_set  : boolean;
  stream_source : source_t;
  stream_line   : line_t;
  stream_page   : page_t;

  -- channels
  req_chan  : request_t;
  req_full  : boolean;
  sum_buf   : array [0..SUMMARY_DEPTH-1] of summary_t;
  sum_len   : 0..SUMMARY_DEPTH;
  line_chan : line_msg_t;
  line_full : boolean;

  -- window base of the other partition
  other_set  : boolean;
  other_base : count_t;

  -- sequencer, next count to build is 0
  seq_known   : boolean;
  seq_started : boolean;
  seq_active  : boolean;
  seq_follow  : boolean;
  seq_end     : count_t;
  in_flight   : 0..6;

  -- top merge
  top_expect : count_t;
  top_source : source_t;
  top_line   : line_t;

  -- ghosts: lowest and highest count seen until the first compare, and the
  -- last header of the steady stream
  first_low   : count_t;
  first_high  : count_t;
  stream_last : count_t;

-- Count arithmetic

function modulo(value : count_t) : 0..COUNT_SPACE-1;
begin
  return (value + 4 * COUNT_SPACE) % COUNT_SPACE;
end;

function below(a : count_t; b : count_t) : boolean;
begin
  return modulo(b - a) >= 1 & modulo(b - a) <= HALF - 1;
end;

function same(a : count_t; b : count_t) : boolean;
begin
  return modulo(b - a) = 0;
end;

-- at or below the last compared count, also exactly half the count space away
function at_or_below(a : count_t; c : count_t) : boolean;
begin
  return modulo(a - c) = 0 | modulo(a - c) >= HALF;
end;

function beyond_span(a : count_t; c : count_t) : boolean;
begin
  return modulo(a - c) > SPAN & modulo(a - c) < HALF;
end;

function distance(a : count_t; b : count_t) : 0..COUNT_SPACE-1;
begin
  if modulo(b - a) <= modulo(a - b) then
    return modulo(b - a);
  else
    return modulo(a - b);
  endif;
end;

function pages_of(lines : 0..MAX_LINES) : 0..PAGES;
begin
  return (lines + PAGE_LINES - 1) / PAGE_LINES;
end;

function free_pages() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if page[p].free then n := n + 1; endif;
  end;
  return n;
end;

-- modulo maximum of the window bases, at least one of them set
function partition_end() : count_t;
begin
  if !window_set then
    return other_base;
  elsif !other_set then
    return window_base;
  elsif below(window_base, other_base) then
    return other_base;
  else
    return window_base;
  endif;
end;

function walk_end() : count_t;
begin
  if seq_follow then
    return partition_end();
  else
    return seq_end;
  endif;
end;

-- walk_busy_*, which leaves out fragments already walked when they are marked
function busy_at_or_below(c : count_t) : boolean;
begin
  return exists s : source_t do
    append[s].active & !(LATE_MARK & append[s].late)
    & (same(append[s].count, c) | below(append[s].count, c))
  end;
end;

-- first queue slot that no compared request has claimed
function first_open(s : source_t) : 0..QUEUE_DEPTH;
var i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < queue_len[s] & queue[s][i].claimed do
    i := i + 1;
  end;
  return i;
end;

-- below the request waiting for its compare, or at or below the last count compared
function head_stale(c : count_t) : boolean;
begin
  return compared < held_len & below(c, held[compared].count)
         | walk_set & at_or_below(c, walk_point);
end;

-- before the first compare every count seen lies within SPAN of every other
function first_spill_ok(c : count_t) : boolean;
begin
  if !FIRST_SPILL_IN_SPAN | walk_set | isundefined(first_low) then
    return true;
  else
    return c <= first_low + SPAN & c >= first_high - SPAN;
  endif;
end;

procedure first_spill_seen(c : count_t);
begin
  if !walk_set then
    if isundefined(first_low) then
      first_low := c;
      first_high := c;
    elsif c < first_low then
      first_low := c;
    elsif c > first_high then
      first_high := c;
    endif;
  endif;
end;

function header_count(offset : count_t) : count_t;
begin
  if window_set then
    return window_base + offset;
  elsif seq_known then
    return offset;
  else
    return 0;
  endif;
end;

-- Renumbering

procedure move(var c : count_t; shift : count_t);
begin
  if !isundefined(c) then
    if c - shift < -FAR | c - shift > FAR then
      error "count outside the model's range";
    endif;
    c := c - shift;
  endif;
end;

procedure renumber(shift : count_t);
begin
  move(window_base, shift);
  move(other_base, shift);
  move(first_low, shift);
  move(first_high, shift);
  move(stream_last, shift);
  for s : source_t do
    move(append[s].count, shift);
    for i : slot_t do
      move(queue[s][i].count, shift);
    end;
  end;
  for i : 0..1 do
    move(held[i].count, shift);
  end;
  for i : 0..SUMMARY_DEPTH-1 do
    move(sum_buf[i].count, shift);
  end;
  move(walk_point, shift);
  move(accepted, shift);
  move(req_chan.count, shift);
  move(seq_end, shift);
  move(top_expect, shift);
end;

-- Page list

procedure free_page(p : page_t);
begin
  assert !page[p].free "page freed twice";
  page[p].free := true;
  undefine page[p].link;
  undefine page[p].data;
end;

procedure free_chain(e : entry_t);
var
  p    : page_t;
  next : page_t;
begin
  p := e.first;
  for k := 1 to pages_of(e.lines) do
    if k < pages_of(e.lines) then
      next := page[p].link;
      free_page(p);
      p := next;
    else
      free_page(p);
    endif;
  end;
end;

procedure remove_entry(s : source_t; i : slot_t);
var j : 0..QUEUE_DEPTH;
begin
  j := i;
  while j + 1 < QUEUE_DEPTH do
    queue[s][j] := queue[s][j + 1];
    j := j + 1;
  end;
  undefine queue[s][QUEUE_DEPTH - 1];
  queue_len[s] := queue_len[s] - 1;
end;

-- Spill gate

rule "spill gate falls"
  gate
==>
begin
  gate := false;
  seq_active := true;
  seq_follow := true;
  undefine seq_end;
end;

rule "spill gate rises"
  !gate
==>
begin
  gate := true;
  if seq_follow & seq_known then
    seq_end := partition_end();
  endif;
  seq_follow := false;
end;

-- Source ports and admission

-- lowest serial that no live fragment of the source holds, so that equal
-- histories give equal states
function free_serial(s : source_t) : serial_t;
var n : serial_t;
begin
  n := 0;
  while exists i : slot_t do i < queue_len[s] & queue[s][i].serial = n end do
    n := n + 1;
  end;
  return n;
end;

ruleset s : source_t; offset : -SPAN..SPAN+1; length : 1..MAX_LINES do
  -- one page or two, the second one part full
  rule "header arrives"
    (length = 1 | length = MAX_LINES) & !append[s].active
    & (window_set | seq_known | offset = 0)
    & (!window_set | offset >= -WINDOW)
    & first_spill_ok(header_count(offset))
    & (!STEADY_STREAM | isundefined(stream_last)
       | header_count(offset) >= stream_last
         & header_count(offset) <= stream_last + WINDOW)
  ==>
  var
    c          : count_t;
    in_window  : boolean;
    window_hit : boolean;
    advance    : boolean;
    stale      : boolean;
    moves      : boolean;
    late       : boolean;
    base       : count_t;
  begin
    c := header_count(offset);
    first_spill_seen(c);
    stale := walk_set & at_or_below(c, walk_point);
    window_hit := !window_set | distance(c, window_base) <= WINDOW;
    advance := !window_set | below(window_base, c);

    if !SPAN_CHECK then
      in_window := window_hit;
      moves := in_window & advance;
    elsif !SPAN_ADOPTED then
      -- span from the walk base, proposed
      in_window := window_hit;
      if in_window then
        if accepted_set then
          base := accepted + 1;
        elsif seq_known then
          base := 0;
        else
          base := c;
        endif;
        in_window := modulo(c - base) <= SPAN_LIMIT | below(c, base);
      endif;
      moves := in_window & advance;
    else
      -- span from the last count compared, with the span hold
      in_window := (window_hit | span_hold & advance & !stale)
                   & !(walk_set & beyond_span(c, walk_point));
      moves := in_window & advance & !(stale & !window_set);
      if SPAN_HOLD & advance & window_hit & walk_set & beyond_span(c, walk_point) then
        span_hold := true;
      endif;
      if moves then
        span_hold := false;
      endif;
    endif;

    -- a header of the steady stream inside the span is never refused
    if STEADY_STREAM then
      if (SPAN_ADOPTED | !SPAN_CHECK)
         & (!walk_set | !stale & !beyond_span(c, walk_point)) then
        assert in_window "header of a steady stream refused";
      endif;
      stream_last := c;
    endif;

    -- window base moves on every header in the window above it
    if moves then
      window_base := c;
      window_set := true;
      if other_set & !below(window_base, other_base) then
        other_set := false;
        undefine other_base;
      endif;
    endif;

    -- nothing but R is counted before the first admission
    if !seq_known & window_set then
      c := c - window_base;
      renumber(window_base);
    endif;

    -- a count already walked can never be sent, so it takes no store
    late := LATE_MARK & stale;

    if in_window & !late & length <= MAX_LINES & queue_len[s] < QUEUE_DEPTH
       & free_pages() - reserved >= pages_of(length) then
      reserved := reserved + pages_of(length);
      append[s].active := true;
      append[s].count := c;
      append[s].lines := length;
      append[s].written := 0;
      append[s].serial := free_serial(s);
      append[s].late := false;
      -- ghost for the time-out claim, left undefined when unchecked
      undefine append[s].raced;
      if TIMEOUT_CLAIM then
        append[s].raced := (req_full & same(req_chan.count, c) & !req_chan.timed_out)
                           | exists i : 0..1 do
                               i >= compared & i < held_len & same(held[i].count, c)
                               & !held[i].timed_out
                             end;
      endif;

      -- first walk after reset starts at the lowest count admitted
      if !seq_known then
        seq_known := true;
        renumber(c);
      elsif !seq_started & below(c, 0) then
        renumber(c);
      endif;
    endif;
  end;
end;

ruleset s : source_t do
  rule "line appended"
    append[s].active & append[s].written < append[s].lines
  ==>
  var
    k : line_t;
    p : page_t;
  begin
    k := append[s].written;
    if k % PAGE_LINES = 0 then
      -- allocate the lowest free page
      p := 0;
      while !page[p].free do
        p := p + 1;
      end;
      assert reserved > 0 "page allocated without a reservation";
      reserved := reserved - 1;
      page[p].free := false;
      if k = 0 then
        append[s].first := p;
      else
        page[append[s].tail].link := p;
      endif;
      append[s].tail := p;
    endif;
    p := append[s].tail;
    page[p].data[k % PAGE_LINES].source := s;
    page[p].data[k % PAGE_LINES].serial := append[s].serial;
    page[p].data[k % PAGE_LINES].index := k;
    append[s].written := k + 1;
  end;

  rule "index entry written"
    append[s].active & append[s].written = append[s].lines
  ==>
  var
    n : slot_t;
    e : entry_t;
  begin
    -- walked while still arriving, so stale at once
    if LATE_MARK & append[s].late then
      assert !TIMEOUT_CLAIM | !append[s].raced "stale fragment without a time-out";
      e.first := append[s].first;
      e.lines := append[s].lines;
      free_chain(e);
      undefine append[s];
      append[s].active := false;
      return;
    endif;

    assert queue_len[s] < QUEUE_DEPTH "index queue overrun";
    n := queue_len[s];
    queue[s][n].count := append[s].count;
    queue[s][n].first := append[s].first;
    queue[s][n].lines := append[s].lines;
    queue[s][n].serial := append[s].serial;
    queue[s][n].claimed := false;
    if TIMEOUT_CLAIM then
      queue[s][n].raced := append[s].raced;
    endif;
    queue_len[s] := n + 1;
    undefine append[s];
    append[s].active := false;
  end;
end;

-- Other partition

-- Its window base starts the walk while this partition has seen no header,
-- and rises by one count at a time inside its span while this partition's
-- window base is unset. It stops when this partition sets its own, and is
-- left out once this one reaches it, so the walk can pass this partition's
-- window base by less than the span.
rule "other partition moves its window base"
  OTHER_PARTITION & !window_set
  & (other_set | !seq_known)
  & (!other_set | (!walk_set | other_base + 1 <= walk_point + SPAN)
                  & first_spill_ok(other_base + 1))
==>
begin
  if other_set then
    other_base := other_base + 1;
  else
    other_set := true;
    other_base := 0;
    seq_known := true;
  endif;
  first_spill_seen(other_base);
end;

-- Walk sequencer

ruleset timed_out : boolean do
  rule "sequencer requests next count"
    seq_known & seq_active & !req_full & (!ONE_AHEAD | in_flight < 2)
    & (seq_follow | !isundefined(seq_end))
    & (same(0, walk_end()) | below(0, walk_end()))
    & busy_at_or_below(0) = timed_out
  ==>
  begin
    assert !(timed_out & exists s : source_t do
                           append[s].active & append[s].late
                           & !isundefined(append[s].count)
                           & (same(append[s].count, 0) | below(append[s].count, 0))
                         end)
      "second time-out on one fragment";
    req_chan.count := 0;
    if TIMEOUT_CLAIM then
      req_chan.timed_out := timed_out;
    endif;
    undefine req_chan.present;
    req_full := true;
    assert in_flight < 6 "model range of requests in flight";
    in_flight := in_flight + 1;
    if !seq_started then
      top_expect := 0;
    endif;
    seq_started := true;
    renumber(1);
  end;
end;

rule "walk ends"
  seq_active & gate & !seq_follow & (isundefined(seq_end) | below(seq_end, 0))
==>
begin
  seq_active := false;
  undefine seq_end;
end;

-- Partition walk engine

rule "request accepted"
  req_full & held_len < 2
==>
begin
  held[held_len] := req_chan;
  held_len := held_len + 1;
  accepted := req_chan.count;
  accepted_set := true;
  undefine req_chan;
  req_full := false;
end;

ruleset s : source_t do
  rule "stale head freed"
    first_open(s) < queue_len[s]
    & (STALE_AT_WALK & head_stale(queue[s][first_open(s)].count)
       | !STALE_AT_WALK & accepted_set
         & below(queue[s][first_open(s)].count, accepted))
  ==>
  var
    i : slot_t;
    limit : count_t;
  begin
    i := first_open(s);

    -- a fragment is stale only once its count has been walked
    if compared < held_len then
      limit := held[compared].count;
    else
      limit := walk_point + 1;
    endif;
    assert queue[s][i].count < limit "fragment freed before its count was walked";
    assert !TIMEOUT_CLAIM | !queue[s][i].raced "stale fragment without a time-out";

    free_chain(queue[s][i]);
    remove_entry(s, i);
  end;
end;

rule "request compared"
  compared < held_len
  & forall s : source_t do
      first_open(s) >= queue_len[s]
      | !below(queue[s][first_open(s)].count, held[compared].count)
    end
==>
var
  r : count_t;
  i : 0..QUEUE_DEPTH;
  sum : summary_t;
begin
  r := held[compared].count;
  sum.count := r;
  for s : source_t do
    i := first_open(s);
    if i < queue_len[s] then
      assert queue[s][i].count >= r "stale fragment left at the head";
    endif;
    if i < queue_len[s] & same(queue[s][i].count, r) then
      assert queue[s][i].count = r "fragment of another lap taken";
      queue[s][i].claimed := true;
      sum.present[s] := true;
      sum.lines[s] := queue[s][i].lines;
      sum.serial[s] := queue[s][i].serial;
    else
      sum.present[s] := false;
      sum.lines[s] := 0;
    endif;
    held[compared].present[s] := sum.present[s];
    if append[s].active & !append[s].late
       & (same(append[s].count, r) | below(append[s].count, r)) then
      append[s].late := true;
      if LATE_MARK then
        undefine append[s].count;
      endif;
    endif;
  end;
  if sum_len = SUMMARY_DEPTH then
    error "summary arrives while the top has no room";
  endif;
  sum_buf[sum_len] := sum;
  sum_len := sum_len + 1;
  walk_point := r;
  walk_set := true;
  undefine first_low;
  undefine first_high;

  -- a stream that the walk has passed while R is unset starts afresh
  if !window_set & !isundefined(stream_last) then
    if stream_last <= r then
      undefine stream_last;
    endif;
  endif;
  compared := compared + 1;
end;

rule "request without lines done"
  compared > 0 & forall s : source_t do !held[0].present[s] end
==>
begin
  held[0] := held[1];
  undefine held[1];
  held_len := held_len - 1;
  compared := compared - 1;
end;

rule "line read"
  compared > 0 & !line_full & exists s : source_t do held[0].present[s] end
==>
var
  s : source_t;
  k : line_t;
  p : page_t;
  e : entry_t;
begin
  -- cursor starts at the first present source
  if isundefined(stream_line) then
    s := 0;
    while !held[0].present[s] do s := s + 1; end;
    stream_source := s;
    stream_line := 0;
    stream_page := queue[s][0].first;
  endif;
  s := stream_source;
  k := stream_line;
  p := stream_page;
  e := queue[s][0];
  assert e.claimed "line read from an unclaimed fragment";
  assert !page[p].free "line read from a free page";
  if isundefined(page[p].data[k % PAGE_LINES].source) then
    error "line read before it was written";
  endif;

  line_chan.tag := page[p].data[k % PAGE_LINES];
  line_chan.last := false;
  line_full := true;

  -- page returns to the free list with its last line
  if k = e.lines - 1 then
    free_page(p);
    remove_entry(s, 0);
    held[0].present[s] := false;
    if exists t : source_t do held[0].present[t] end then
      s := 0;
      while !held[0].present[s] do s := s + 1; end;
      stream_source := s;
      stream_line := 0;
      stream_page := queue[s][0].first;
    else
      line_chan.last := true;
      undefine stream_source;
      undefine stream_line;
      undefine stream_page;
      held[0] := held[1];
      undefine held[1];
      held_len := held_len - 1;
      compared := compared - 1;
    endif;
  elsif k % PAGE_LINES = PAGE_LINES - 1 then
    stream_page := page[p].link;
    free_page(p);
    stream_line := k + 1;
  else
    stream_line := k + 1;
  endif;
end;

-- Top merge and framer

procedure close_event();
begin
  assert sum_buf[0].count = top_expect "event out of count order";
  top_expect := top_expect + 1;
  for i := 0 to SUMMARY_DEPTH - 2 do
    sum_buf[i] := sum_buf[i + 1];
  end;
  undefine sum_buf[SUMMARY_DEPTH - 1];
  sum_len := sum_len - 1;
  in_flight := in_flight - 1;
end;

rule "top closes empty event"
  sum_len > 0 & forall s : source_t do !sum_buf[0].present[s] end
==>
begin
  close_event();
end;

rule "top takes line"
  line_full
==>
var
  s : source_t;
  more : boolean;
begin
  -- events without fragments ahead of this line close first
  while sum_len > 0 & !exists t : source_t do sum_buf[0].present[t] end do
    close_event();
  end;
  if sum_len = 0 then
    error "line without a summary";
  endif;
  assert sum_buf[0].count = top_expect "event out of count order";

  -- position in the event
  if isundefined(top_line) then
    s := 0;
    while !sum_buf[0].present[s] do s := s + 1; end;
    top_source := s;
    top_line := 0;
  endif;
  s := top_source;
  assert line_chan.tag.source = s "line from the wrong source";
  assert line_chan.tag.serial = sum_buf[0].serial[s] "line from the wrong fragment";
  assert line_chan.tag.index = top_line "line out of stored order";

  more := top_line < sum_buf[0].lines[s] - 1
          | exists t : source_t do t > s & sum_buf[0].present[t] end;
  assert line_chan.last = !more "walk_line_last misplaced";

  if top_line < sum_buf[0].lines[s] - 1 then
    top_line := top_line + 1;
  elsif more then
    s := s + 1;
    while !sum_buf[0].present[s] do s := s + 1; end;
    top_source := s;
    top_line := 0;
  else
    undefine top_source;
    undefine top_line;
    close_event();
  endif;
  undefine line_chan;
  line_full := false;
end;

-- Core reset

startstate "core reset"
begin
  gate := true;
  for p : page_t do
    page[p].free := true;
    undefine page[p].link;
    undefine page[p].data;
  end;
  reserved := 0;
  window_set := false;
  undefine window_base;
  span_hold := false;
  other_set := false;
  undefine other_base;
  for s : source_t do
    undefine append[s];
    append[s].active := false;
    undefine queue[s];
    queue_len[s] := 0;
  end;
  undefine held;
  held_len := 0;
  compared := 0;
  undefine walk_point;
  walk_set := false;
  undefine accepted;
  accepted_set := false;
  undefine stream_source;
  undefine stream_line;
  undefine stream_page;
  undefine req_chan;
  req_full := false;
  undefine sum_buf;
  sum_len := 0;
  undefine line_chan;
  line_full := false;
  seq_known := false;
  seq_started := false;
  seq_active := false;
  seq_follow := false;
  undefine seq_end;
  in_flight := 0;
  undefine top_expect;
  undefine top_source;
  undefine top_line;
  undefine first_low;
  undefine first_high;
  undefine stream_last;
end;

-- Page ownership

function owners(p : page_t) : 0..2 * PAGES;
var
  n    : 0..2 * PAGES;
  q    : page_t;
  left : 0..PAGES;
begin
  n := 0;
  for s : source_t do
    -- fragment still arriving
    if append[s].active & append[s].written > 0 then
      q := append[s].first;
      left := pages_of(append[s].written);
      while left > 0 do
        if q = p then n := n + 1; endif;
        left := left - 1;
        if left > 0 then q := page[q].link; endif;
      end;
    endif;

    -- queued fragments, the one being read from its current page on
    for i : slot_t do
      if i < queue_len[s] then
        if i = 0 & !isundefined(stream_line) & stream_source = s then
          q := stream_page;
          left := pages_of(queue[s][0].lines) - stream_line / PAGE_LINES;
        else
          q := queue[s][i].first;
          left := pages_of(queue[s][i].lines);
        endif;
        while left > 0 do
          if q = p then n := n + 1; endif;
          left := left - 1;
          if left > 0 then q := page[q].link; endif;
        end;
      endif;
    end;
  end;
  return n;
end;

invariant "page free or owned by exactly one fragment"
  forall p : page_t do
    (page[p].free & owners(p) = 0) | (!page[p].free & owners(p) = 1)
  end;

function reserved_expected() : 0..2 * PAGES;
var n : 0..2 * PAGES;
begin
  n := 0;
  for s : source_t do
    if append[s].active then
      n := n + pages_of(append[s].lines) - pages_of(append[s].written);
    endif;
  end;
  return n;
end;

invariant "reservations covered by free pages"
  reserved <= free_pages()
  & reserved = reserved_expected();

-- Stored fragments are whole

function fragment_whole(s : source_t; e : entry_t) : boolean;
var
  q : page_t;
begin
  q := e.first;
  for k := 0 to MAX_LINES - 1 do
    if k < e.lines then
      if k > 0 & k % PAGE_LINES = 0 then q := page[q].link; endif;
      if page[q].free | isundefined(page[q].data[k % PAGE_LINES].source) then
        return false;
      endif;
      if page[q].data[k % PAGE_LINES].source != s
         | page[q].data[k % PAGE_LINES].serial != e.serial
         | page[q].data[k % PAGE_LINES].index != k then
        return false;
      endif;
    endif;
  end;
  return true;
end;

invariant "queued fragments are whole"
  forall s : source_t do
    forall i : slot_t do
      i >= queue_len[s]
      | (i = 0 & !isundefined(stream_line) & stream_source = s)
      | fragment_whole(s, queue[s][i])
    end
  end;

-- The modulo compare holds only while every count in play lies within half the
-- count space of the next count to build
invariant "counts within half the count space"
  !seq_known
  | ((!window_set | window_base > -HALF & window_base < HALF)
     & (!other_set | other_base > -HALF & other_base < HALF)
     & forall s : source_t do
         (!append[s].active | isundefined(append[s].count)
          | append[s].count > -HALF & append[s].count < HALF)
         & forall i : slot_t do
             i >= queue_len[s] | queue[s][i].count > -HALF & queue[s][i].count < HALF
           end
       end);

-- The store always drains once the sources pause
liveness "store drains"
  forall p : page_t do page[p].free end & held_len = 0 & sum_len = 0;

-- Once a request has been compared, no count more than SPAN above it is
-- admitted or becomes a window base
invariant "counts within the span of the last compare"
  !(SPAN_CHECK & SPAN_ADOPTED) | !walk_set
  | ((!window_set | window_base <= walk_point + SPAN)
     & forall s : source_t do
         (!append[s].active | isundefined(append[s].count)
          | append[s].count <= walk_point + SPAN)
         & forall i : slot_t do
             i >= queue_len[s] | queue[s][i].count <= walk_point + SPAN
           end
       end);

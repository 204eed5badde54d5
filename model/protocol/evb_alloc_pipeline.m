-- Shilka-EVB page allocator and walk engine, cycle by cycle

-- One rule is one core cycle. Its parameters are the inputs of that cycle: a
-- header completing on each source port, a line leaving each packer, a walk
-- request and walk_line_ready. Counts run from 0 to LAST_COUNT without wrap,
-- because the message model covers the modulo compare.

const
  SOURCES     : 2;
  PAGES       : 3;
  PAGE_LINES  : 2;
  MAX_LINES   : 3;
  QUEUE_DEPTH : 3;
  LAST_COUNT  : 2;
  OUT_DEPTH   : 2;

  -- protocol as proposed, each one false gives the interface as written
  ADMIT_IN_ORDER : true;
  ALLOC_IN_SLOT  : true;
  COMPARE_WAITS  : true;

type
  source_t : 0..SOURCES-1;
  page_t   : 0..PAGES-1;
  lines_t  : 1..MAX_LINES;
  line_t   : 0..MAX_LINES-1;
  count_t  : 0..LAST_COUNT+1;
  serial_t : 0..QUEUE_DEPTH;
  depth_t  : 0..QUEUE_DEPTH;

  tag_t : record
    source : source_t;
    serial : serial_t;
    index  : line_t;
  end;

  entry_t : record
    count  : count_t;
    first  : page_t;
    lines  : lines_t;
    serial : serial_t;
  end;

  append_t : record
    active   : boolean;
    count    : count_t;
    lines    : lines_t;
    written  : 0..MAX_LINES;
    first    : page_t;
    tail     : page_t;
    serial   : serial_t;
    buffered : boolean;
  end;

  head_t : record
    valid : boolean;
    entry : entry_t;
  end;

  out_t : record
    tag  : tag_t;
    last : boolean;
  end;

  -- header completing on a source port this cycle
  header_t : enum { no_header, short_now, long_now, short_next, long_next };

var
  walk_slot : boolean;

  -- free list with registered find-first
  free        : array [page_t] of boolean;
  first_free  : page_t;
  first_valid : boolean;
  reserved    : 0..2 * PAGES;

  -- link table and store
  link  : array [page_t] of page_t;
  store : array [page_t] of array [0..PAGE_LINES-1] of tag_t;

  -- sources, index memory and head flops
  append    : array [source_t] of append_t;
  index_mem : array [source_t] of array [0..QUEUE_DEPTH-1] of entry_t;
  index_len : array [source_t] of depth_t;
  head      : array [source_t] of array [0..1] of head_t;
  grant     : source_t;

  -- walk engine
  req_count   : count_t;
  req_valid   : boolean;
  req_stage   : 0..1;
  wait_count  : count_t;
  wait_valid  : boolean;
  present     : array [source_t] of boolean;
  walk_point  : count_t;
  walk_set    : boolean;
  read_source : source_t;
  read_line   : line_t;
  read_page   : page_t;

  -- stale chain being freed, one page a cycle
  stale_valid : boolean;
  stale_page  : page_t;
  stale_left  : 0..PAGES;

  -- partition output and the top
  out_fifo     : array [0..OUT_DEPTH-1] of out_t;
  out_len      : 0..OUT_DEPTH;
  next_request : count_t;
  top_present  : array [source_t] of boolean;
  top_lines    : array [source_t] of 0..MAX_LINES;
  top_serial   : array [source_t] of serial_t;
  top_source   : source_t;
  top_line     : line_t;
  top_open     : boolean;

function pages_of(lines : 0..MAX_LINES) : 0..PAGES;
begin
  return (lines + PAGE_LINES - 1) / PAGE_LINES;
end;

function free_count() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if free[p] then n := n + 1; endif;
  end;
  return n;
end;

function free_serial(s : source_t) : serial_t;
var n : serial_t;
begin
  n := 0;
  while exists i : 0..QUEUE_DEPTH-1 do
          i < index_len[s] & index_mem[s][i].serial = n
        end
        | append[s].active & append[s].serial = n do
    n := n + 1;
  end;
  return n;
end;

-- headers carry the next count to request or the one after, up to LAST_COUNT
function header_count_ok(h : header_t) : boolean;
begin
  if h = short_now | h = long_now then
    return next_request <= LAST_COUNT;
  else
    return next_request + 1 <= LAST_COUNT;
  endif;
end;

procedure pop_entry(s : source_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    index_mem[s][i] := index_mem[s][i + 1];
  end;
  undefine index_mem[s][QUEUE_DEPTH - 1];
  index_len[s] := index_len[s] - 1;
  head[s][0] := head[s][1];
  undefine head[s][1];
  head[s][1].valid := false;
end;

-- One core cycle

ruleset h0 : header_t; h1 : header_t; line0 : boolean; line1 : boolean;
        request : boolean; ready : boolean do
rule "core cycle"
  -- inputs that the sources and the top can give in this state
  (h0 = no_header | !append[0].active & header_count_ok(h0))
  & (h1 = no_header | !append[1].active & header_count_ok(h1))
  & (!line0 | append[0].active & !append[0].buffered
              & append[0].written < append[0].lines)
  & (!line1 | append[1].active & !append[1].buffered
              & append[1].written < append[1].lines)
  & (!request | next_request <= LAST_COUNT & !(req_valid & wait_valid))
==>
var
  headers    : array [source_t] of header_t;
  lines_in   : array [source_t] of boolean;
  freed      : array [page_t] of boolean;
  taken      : array [page_t] of boolean;
  claimed    : 0..2 * PAGES;
  need       : 0..PAGES;
  s          : source_t;
  k          : line_t;
  p          : page_t;
  e          : entry_t;
  found      : boolean;
  candidate  : head_t;
  stall      : boolean;
  next_first : page_t;
  next_valid : boolean;
  available  : 0..PAGES;
begin
  -- pages that admission may promise, from the registered bitmap
  available := free_count() - reserved;

  headers[0] := h0;
  headers[1] := h1;
  lines_in[0] := line0;
  lines_in[1] := line1;
  for q : page_t do
    freed[q] := false;
    taken[q] := false;
  end;

  -- find-first over this cycle's bitmap, registered at the edge
  next_valid := false;
  for q : page_t do
    if free[q] & !next_valid then
      next_first := q;
      next_valid := true;
    endif;
  end;

  -- output register towards the top
  if ready & out_len > 0 then
    -- top merge checks
    if !top_open then
      error "line without a summary";
    endif;
    assert out_fifo[0].tag.source = top_source "line from the wrong source";
    assert out_fifo[0].tag.serial = top_serial[top_source] "line from the wrong fragment";
    assert out_fifo[0].tag.index = top_line "line out of stored order";
    if top_line + 1 < top_lines[top_source] then
      top_line := top_line + 1;
      assert !out_fifo[0].last "walk_line_last early";
    else
      found := false;
      for t : source_t do
        if t > top_source & top_present[t] & !found then
          top_source := t;
          found := true;
        endif;
      end;
      if found then
        top_line := 0;
        assert !out_fifo[0].last "walk_line_last early";
      else
        assert out_fifo[0].last "walk_line_last missing";
        top_open := false;
        undefine top_source;
        undefine top_line;
        undefine top_present;
        undefine top_lines;
        undefine top_serial;
      endif;
    endif;
    for i := 0 to OUT_DEPTH - 2 do
      out_fifo[i] := out_fifo[i + 1];
    end;
    undefine out_fifo[OUT_DEPTH - 1];
    out_len := out_len - 1;
  endif;

  -- stale chain, one page a cycle
  if stale_valid then
    assert !free[stale_page] "stale page already free";
    freed[stale_page] := true;
    if stale_left > 1 then
      stale_page := link[stale_page];
      stale_left := stale_left - 1;
    else
      stale_valid := false;
      undefine stale_page;
      stale_left := 0;
    endif;
  endif;

  -- walk slot: one line read from the store
  if walk_slot & req_valid & req_stage = 1 & out_len < OUT_DEPTH
     & exists t : source_t do present[t] end then
    s := read_source;
    k := read_line;
    p := read_page;
    e := head[s][0].entry;
    assert head[s][0].valid & index_len[s] > 0 "walk without a head";
    assert !free[p] & !freed[p] "line read from a free page";
    if isundefined(store[p][k % PAGE_LINES].source) then
      error "line read before it was written";
    endif;
    out_fifo[out_len].tag := store[p][k % PAGE_LINES];
    out_fifo[out_len].last := false;
    if k = e.lines - 1 then
      freed[p] := true;
      pop_entry(s);
      present[s] := false;
      found := false;
      for t : source_t do
        if present[t] & !found then
          read_source := t;
          read_line := 0;
          read_page := head[t][0].entry.first;
          found := true;
        endif;
      end;
      if !found then
        out_fifo[out_len].last := true;
        undefine read_source;
        undefine read_line;
        undefine read_page;
      endif;
    elsif k % PAGE_LINES = PAGE_LINES - 1 then
      -- next page was read from the link table when this page started
      freed[p] := true;
      read_page := link[p];
      read_line := k + 1;
    else
      read_line := k + 1;
    endif;
    out_len := out_len + 1;
  endif;

  -- request done once its lines are read
  if req_valid & req_stage = 1 & !exists t : source_t do present[t] end then
    req_valid := false;
    undefine req_count;
    req_stage := 0;
    undefine present;
  endif;

  -- waiting request moves up
  if !req_valid & wait_valid & !top_open then
    req_valid := true;
    req_count := wait_count;
    req_stage := 0;
    wait_valid := false;
    undefine wait_count;
  endif;

  -- head already stale against the last compared count, freed in the background
  if !stale_valid & walk_set then
    found := false;
    for t : source_t do
      if !found & head[t][0].valid & head[t][0].entry.count < walk_point
         & !(req_valid & req_stage = 1 & present[t]) then
        e := head[t][0].entry;
        stale_valid := true;
        stale_page := e.first;
        stale_left := pages_of(e.lines);
        pop_entry(t);
        found := true;
      endif;
    end;
  endif;

  -- compare with the head flops, summary and first line address
  if req_valid & req_stage = 0 & !stale_valid & !top_open then
    stall := false;
    for t : source_t do
      candidate := head[t][0];
      -- stale first head, the second flop is compared in the same cycle
      if candidate.valid & candidate.entry.count < req_count & head[t][1].valid then
        candidate := head[t][1];
      endif;
      if candidate.valid & candidate.entry.count < req_count then
        stall := true;
      endif;
      if !candidate.valid & index_len[t] > (head[t][0].valid ? 1 : 0) & COMPARE_WAITS then
        stall := true;
      endif;
    end;
    if !stall then
      found := false;
      for t : source_t do
        if head[t][0].valid & head[t][0].entry.count < req_count & !found then
          -- stale first head: its chain is freed over the next cycles
          e := head[t][0].entry;
          stale_valid := true;
          stale_page := e.first;
          stale_left := pages_of(e.lines);
          pop_entry(t);
          found := true;
        endif;
      end;
      if !found then
        for t : source_t do
          present[t] := head[t][0].valid & head[t][0].entry.count = req_count;
          -- reference: an entry of this count already indexed must be taken
          if exists i : 0..QUEUE_DEPTH-1 do
               i < index_len[t] & index_mem[t][i].count = req_count
               & forall j : 0..QUEUE_DEPTH-1 do
                   j >= i | index_mem[t][j].count < req_count
                 end
             end then
            assert present[t] "indexed fragment missed by the compare";
          endif;
          top_present[t] := present[t];
          if present[t] then
            top_lines[t] := head[t][0].entry.lines;
            top_serial[t] := head[t][0].entry.serial;
          else
            top_lines[t] := 0;
          endif;
        end;
        top_open := exists t : source_t do present[t] end;
        if top_open then
          found := false;
          for t : source_t do
            if present[t] & !found then
              read_source := t;
              read_line := 0;
              read_page := head[t][0].entry.first;
              top_source := t;
              top_line := 0;
              found := true;
            endif;
          end;
        else
          undefine top_present;
          undefine top_lines;
          undefine top_serial;
        endif;
        walk_point := req_count;
        walk_set := true;
        req_stage := 1;
      endif;
    endif;
  endif;

  -- append slot: one line into the store, round robin
  if !walk_slot then
    found := false;
    for i := 0 to SOURCES - 1 do
      s := (grant + i) % SOURCES;
      if append[s].buffered & !found then
        found := true;
        k := append[s].written;
        if k % PAGE_LINES = 0 & (ALLOC_IN_SLOT | k > 0) then
          assert first_valid "no page on the free list";
          p := first_free;
          assert free[p] & !taken[p] "page allocated twice";
          taken[p] := true;
          assert reserved > 0 "page without a reservation";
          reserved := reserved - 1;
          if k = 0 then
            append[s].first := p;
          else
            link[append[s].tail] := p;
          endif;
          append[s].tail := p;
        endif;
        p := append[s].tail;
        store[p][k % PAGE_LINES].source := s;
        store[p][k % PAGE_LINES].serial := append[s].serial;
        store[p][k % PAGE_LINES].index := k;
        append[s].written := k + 1;
        append[s].buffered := false;
        grant := (s + 1) % SOURCES;
      endif;
    end;
  endif;

  -- index slot: entry written once the last line is stored, lowest source first
  if !walk_slot then
    found := false;
    for t : source_t do
      if append[t].active & append[t].written = append[t].lines & !found
         & !(append[t].buffered) then
        found := true;
        e.count := append[t].count;
        e.first := append[t].first;
        e.lines := append[t].lines;
        e.serial := append[t].serial;
        assert index_len[t] < QUEUE_DEPTH "index queue overrun";
        index_mem[t][index_len[t]] := e;
        index_len[t] := index_len[t] + 1;
        undefine append[t];
        append[t].active := false;
        append[t].buffered := false;
      endif;
    end;
  else
    -- refill slot: the index memory fills one head flop, lowest source first
    found := false;
    for t : source_t do
      if !found & !head[t][0].valid & index_len[t] > 0 then
        head[t][0].valid := true;
        head[t][0].entry := index_mem[t][0];
        found := true;
      elsif !found & head[t][0].valid & !head[t][1].valid & index_len[t] > 1 then
        head[t][1].valid := true;
        head[t][1].entry := index_mem[t][1];
        found := true;
      endif;
    end;
  endif;

  -- headers arriving in this cycle
  claimed := 0;
  for t : source_t do
    if headers[t] != no_header then
      e.lines := (headers[t] = short_now | headers[t] = short_next) ? 1 : MAX_LINES;
      e.count := (headers[t] = short_now | headers[t] = long_now) ? next_request : next_request + 1;
      need := pages_of(e.lines);
      if ADMIT_IN_ORDER then
        found := available - claimed >= need;
      else
        found := available >= need;
      endif;
      if found & index_len[t] < QUEUE_DEPTH then
        claimed := claimed + need;
        append[t].serial := free_serial(t);
        append[t].active := true;
        append[t].count := e.count;
        append[t].lines := e.lines;
        append[t].written := 0;
        append[t].buffered := false;
        undefine append[t].first;
        undefine append[t].tail;
        if !ALLOC_IN_SLOT then
          -- first page taken at admission
          assert first_valid "no page on the free list";
          p := first_free;
          assert free[p] & !taken[p] "page allocated twice";
          taken[p] := true;
          append[t].first := p;
          append[t].tail := p;
          claimed := claimed - 1;
        endif;
      endif;
    endif;
  end;
  reserved := reserved + claimed;

  -- packers fill their line buffers
  for t : source_t do
    if lines_in[t] then
      append[t].buffered := true;
    endif;
  end;

  -- walk request registered at the port
  if request then
    if !req_valid then
      req_valid := true;
      req_count := next_request;
      req_stage := 0;
    else
      wait_valid := true;
      wait_count := next_request;
    endif;
    next_request := next_request + 1;
  endif;

  -- bitmap and find-first register at the edge
  for q : page_t do
    assert !(freed[q] & taken[q]) "page freed and allocated in one cycle";
    if taken[q] then
      free[q] := false;
    endif;
    if freed[q] then
      free[q] := true;
      undefine link[q];
      undefine store[q];
    endif;
  end;
  if next_valid then
    first_free := next_first;
  else
    undefine first_free;
  endif;
  first_valid := next_valid;
  walk_slot := !walk_slot;
end;
end;

startstate "core reset"
begin
  walk_slot := false;
  for p : page_t do
    free[p] := true;
  end;
  first_free := 0;
  first_valid := true;
  reserved := 0;
  undefine link;
  undefine store;
  for s : source_t do
    undefine append[s];
    append[s].active := false;
    append[s].buffered := false;
    undefine index_mem[s];
    index_len[s] := 0;
    undefine head[s];
    head[s][0].valid := false;
    head[s][1].valid := false;
  end;
  grant := 0;
  undefine req_count;
  req_valid := false;
  req_stage := 0;
  undefine wait_count;
  wait_valid := false;
  undefine present;
  undefine walk_point;
  walk_set := false;
  undefine read_source;
  undefine read_line;
  undefine read_page;
  stale_valid := false;
  undefine stale_page;
  stale_left := 0;
  undefine out_fifo;
  out_len := 0;
  next_request := 0;
  undefine top_present;
  undefine top_lines;
  undefine top_serial;
  undefine top_source;
  undefine top_line;
  top_open := false;
end;

-- Page ownership

function owners(p : page_t) : 0..2 * PAGES;
var
  n    : 0..2 * PAGES;
  q    : page_t;
  left : 0..PAGES;
begin
  n := 0;
  if stale_valid then
    q := stale_page;
    left := stale_left;
    while left > 0 do
      if q = p then n := n + 1; endif;
      left := left - 1;
      if left > 0 then q := link[q]; endif;
    end;
  endif;
  for s : source_t do
    if append[s].active & !isundefined(append[s].first) then
      q := append[s].first;
      left := pages_of(append[s].written);
      if left = 0 then left := 1; endif;
      while left > 0 do
        if q = p then n := n + 1; endif;
        left := left - 1;
        if left > 0 then q := link[q]; endif;
      end;
    endif;
    for i : 0..QUEUE_DEPTH-1 do
      if i < index_len[s] then
        if i = 0 & req_valid & req_stage = 1 & !isundefined(read_source)
           & read_source = s then
          q := read_page;
          left := pages_of(index_mem[s][0].lines) - read_line / PAGE_LINES;
        else
          q := index_mem[s][i].first;
          left := pages_of(index_mem[s][i].lines);
        endif;
        while left > 0 do
          if q = p then n := n + 1; endif;
          left := left - 1;
          if left > 0 then q := link[q]; endif;
        end;
      endif;
    end;
  end;
  return n;
end;

invariant "page free or owned by exactly one fragment"
  forall p : page_t do
    (free[p] & owners(p) = 0) | (!free[p] & owners(p) = 1)
  end;

-- the register lags an allocation by one cycle, which the walk slot covers
invariant "registered find-first names a free page in the append slot"
  walk_slot | !first_valid | free[first_free];

invariant "head flops copy the index memory"
  forall s : source_t do
    forall i : 0..1 do
      !head[s][i].valid | i < index_len[s] & head[s][i].entry = index_mem[s][i]
    end
  end;


invariant "reservations covered by free pages"
  reserved <= free_count();

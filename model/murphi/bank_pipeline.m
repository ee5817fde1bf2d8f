const
  LANES: 3;
  SEQUENCES: 4;
  LATENCY: 3;
  IN_FLIGHT: 2;

type
  lane_t: 0..LANES - 1;
  sequence_t: 0..SEQUENCES - 1;
  age_t: 0..LATENCY;
  choice_t: 0..(1 << LANES) - 1;

  request_t: record
    valid: boolean;
    sequence: sequence_t;
    granted: boolean;
  end;

  stage_t: record
    valid: boolean;
    lane: lane_t;
    sequence: sequence_t;
  end;

  flight_t: record
    count: 0..IN_FLIGHT;
    sequence: array [0..IN_FLIGHT - 1] of sequence_t;
    age: array [0..IN_FLIGHT - 1] of age_t;
  end;

var
  request: array [lane_t] of request_t;
  last: lane_t;
  grant: stage_t;
  entry: stage_t;
  route: stage_t;

  next_sequence: array [lane_t] of sequence_t;
  wait: array [lane_t] of 0..LANES - 1;
  flight: array [lane_t] of flight_t;
  filled: boolean;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.lane;
  undefine stage.sequence;
end;

procedure clear_request(l: lane_t);
begin
  request[l].valid := false;
  undefine request[l].sequence;
  undefine request[l].granted;
  undefine wait[l];
end;

ruleset first: lane_t do
  startstate "reset"
  begin
    for l: lane_t do
      clear_request(l);
      next_sequence[l] := 0;
      flight[l].count := 0;
      undefine flight[l].sequence;
      undefine flight[l].age;
    end;
    last := first;
    clear_stage(grant);
    clear_stage(entry);
    clear_stage(route);
    filled := false;
  end;
end;

ruleset fill: boolean; present: choice_t do
  rule "cycle"
  var
    found: boolean;
    winner: lane_t;
    candidate: lane_t;
    seen: boolean;
    l: lane_t;
  begin
    -- grant seen by its lane
    if grant.valid then
      l := grant.lane;
      if !request[l].valid then
        error "grant with no request";
      end;
      if !request[l].granted | request[l].sequence != grant.sequence then
        error "grant for another request";
      end;
    end;

    -- entry at its lane
    if route.valid then
      l := route.lane;
      if flight[l].count = 0 then
        error "entry with no grant";
      end;
      if flight[l].sequence[0] != route.sequence then
        error "entry out of order";
      end;
      if flight[l].age[0] != LATENCY then
        error "entry not three cycles after its grant";
      end;
      for i := 1 to IN_FLIGHT - 1 do
        if i < flight[l].count then
          flight[l].sequence[i - 1] := flight[l].sequence[i];
          flight[l].age[i - 1] := flight[l].age[i];
        end;
      end;
      flight[l].count := flight[l].count - 1;
      undefine flight[l].sequence[flight[l].count];
      undefine flight[l].age[flight[l].count];
    end;

    -- arbitration
    found := false;
    if !fill then
      for step := 1 to LANES do
        candidate := (last + step) % LANES;
        if !found
           & request[candidate].valid
           & !(grant.valid & grant.lane = candidate) then
          found := true;
          winner := candidate;
        end;
      end;
    end;
    if found then
      if request[winner].granted then
        error "second grant";
      end;
    end;

    -- entries in flight
    for k: lane_t do
      for i := 0 to IN_FLIGHT - 1 do
        if i < flight[k].count then
          if flight[k].age[i] = LATENCY then
            error "entry lost";
          end;
          flight[k].age[i] := flight[k].age[i] + 1;
        end;
      end;
    end;

    -- lane request registers
    for k: lane_t do
      seen := grant.valid & grant.lane = k;
      if !request[k].valid | seen then
        clear_request(k);
        if ((present >> k) & 1) = 1 then
          request[k].valid := true;
          request[k].sequence := next_sequence[k];
          request[k].granted := false;
          wait[k] := 0;
          next_sequence[k] := (next_sequence[k] + 1) % SEQUENCES;
        end;
      elsif request[k].granted then
        error "request held after its grant";
      elsif found & winner = k then
        request[k].granted := true;
        undefine wait[k];
        if flight[k].count = IN_FLIGHT then
          error "too many entries in flight";
        end;
        flight[k].sequence[flight[k].count] := request[k].sequence;
        flight[k].age[flight[k].count] := 1;
        flight[k].count := flight[k].count + 1;
      elsif !fill then
        if wait[k] = LANES - 1 then
          error "lane waited too long";
        end;
        wait[k] := wait[k] + 1;
      end;
    end;

    -- pipeline registers
    route := entry;
    entry := grant;
    if found then
      last := winner;
      grant.valid := true;
      grant.lane := winner;
      grant.sequence := request[winner].sequence;
    else
      clear_stage(grant);
    end;
    filled := fill;
  end;
end;

invariant "fill wins"
  filled -> !grant.valid;

invariant "granted request held for one cycle"
  forall k: lane_t do
    request[k].valid & request[k].granted
    ->
    grant.valid & grant.lane = k & grant.sequence = request[k].sequence
  endforall;
